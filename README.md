# mindoro-tbd

A scan-to-scan track-before-detect integrator for a fast-scan coastal surveillance radar, built as an image for the LFE5U-85F in the CABGA756 package (speed grade 8, then 7). It bins the detected video of a 60 rpm antenna into a polar grid, normalizes it against a sea-clutter map, integrates 16 velocity hypotheses from scan to scan, and sends plots and integrated video to the host over two redundant gigabit Ethernet ports.

## Running the tests

`make test` runs what CI runs: lint, the pin-plan check, the unit testbenches and the model's unit tests, the MDIO testbench of the whole image and the testbench of its PHY model (`tb/dev/host`, `mdio` and `mdio_phy`), the model build, the top-level smoke case at reduced grid, the three boot scenes, full-size synthesis, the whole image through nextpnr's packer with the committed constraints (`flow/pack_only.sh`), the check that every SDRAM and RGMII pin register sits in the I/O cell of its pin (`scripts/io_registers.py`, one stage per interface, and its planted copies in `tests/io_registers/`), the worst-path listing on an out-of-context FIFO and on broken copies of its files (`tests/worst_paths/run.sh`), the congestion report on a small routed case and on broken copies of it (`tests/route_congestion/run.py`), place and route of the link receiver alone on its own pins (`flow/ooc/link.sh`, which fails unless every clock meets its out-of-context target), three cases of the link eye testbench (`make -C tb/dev/infra link_eye`, the link receiver behind a skewed, noisy transmitter), the binner's developer testbench with sweeps past the cap of eight at full rate (`make -C tb/dev/front sweep_binner_cap`), the binner's bounded check (`make -C formal/binner`, which fails when `sby` or its solver is missing or the proof is undecided), the SDRAM pin cases of both buses with the part model's bus-contention and read-to-write checks (`make -C tb/dev/sdram pins`), the async FIFO stream testbench and the planted-fault check. Full-size place and route, the timing report and the bitstream are make targets outside CI. The full bitstream packs only in the release run, because place and route of the image takes about 18 minutes even without timing-driven placement, which with synthesis ahead of it is past the twenty-minute aim for CI on its own (`runs/ci-pack.md`). Independent stages run in parallel, each writes its log to `build/ci/`, and the last line reads `N passed, N failed`. A stage listed in `tests/known_misses.txt` with its reason is reported as a known miss when it fails, and fails CI when it passes. `.ci/run` installs what is missing and then calls `make test`.

Single stages are make targets of their own:

| Target | What it does |
|---|---|
| `make lint` | Verilator lint of all RTL, with the primitive models for black boxes |
| `make pin-check` | checks `constraints/tbd.lpf` against the board rules and the device database |
| `make synth` | full-size synthesis, netlist and utilization in `build/flow/synth/` |
| `make pnr SEED=n SPEED=8` | place and route with the static placer, in `build/flow/pnr/` |
| `make packed` | the full image through the packer only, in `build/flow/packed/` |
| `make io-registers IO_GROUP=rgmii` | I/O-cell register check of the packed image (`sdram`, `rgmii` or `all`, and `IO_NETLIST` for a routed run) |
| `make timing-report` | clock and hold table of the routed run against the clock targets, and its twenty worst paths per clock with the unit at each end (`worst_paths.txt`) |
| `make route-congestion` | routing wires per tile of the routed run, its busiest squares with their units, the nets by arc length and the router's rip-ups (`route_congestion.txt`, with a heat map) |
| `make pack` | bitstream of the golden image |
| `make faults` | plants every fault of `tests/faults/faults.csv` in a copy and runs its check |
| `make boot-cases` | the boot scenes `boot`, `flash` and `pll_loss` at the pins, with the golden and the update image |

A stage runs again only when the content of its inputs changes.

## Release runs

Full-size runs are outside CI and must be made from a clean checkout with an empty `build/`. `make release SPEED=8` synthesizes the golden and the update image, places and routes four seeds of the golden image and the first seed of the update side by side and reports all four seeds, checks the I/O-cell registers of the routed committed seed, packs the bitstream and builds the flash image. A seed still placing or routing after `RELEASE_PNR_MINUTES` (210) is stopped and reported as not routed. Beside that it runs the release targets of the testbench (the full-grid scenes at 60 and 63 rpm side by side, the preloaded plot scene, coverage, the netlist smoke test and the four-state run) and writes the model figures. It ends with `make model`, which checks the Murphi models of the streamer, the register commands and the mask page handover and runs the binner's bounded check, and only then fails if a seed did not route, the timing rule was missed, a seed's twenty worst paths of the update or SDRAM clock include one between two units or a scene failed. Those are the clocks whose unit boundaries `doc/boundaries.rst` requires to be flop to flop, and paths between units on the other clocks are listed but do not fail the release. `make release SPEED=7` does the same for the second release.

## Integration guide

### Build

The flow needs Yosys with `read_slang`, nextpnr-ecp5 with the Trellis database, ecppack and ecpmulti, Verilator, Icarus Verilog, Python 3 and g++. `.ci/run` installs what a Debian machine is missing and shows the packages. Make `build/` a link to a local disk if the checkout is on a slow one. Every stage is a make target and runs again only when the content of its inputs changes.

| Step | Command | Result |
|---|---|---|
| Golden image | `make synth` then `make pnr SEED=1 SPEED=8` and `make pack` | `build/flow/pack/tbd_top.bit` |
| Update image | `make synth IMAGE=update` then `make pnr IMAGE=update SEED=1 SPEED=8` | routed configuration in `build/flow/pnr-update/` |
| Flash image | `make flash-image` | `build/flow/flash/flash.bin`, 16 MiB, checked by `scripts/flash_layout.py` |
| Timing table | `make timing-report SEED=1` | `build/flow/pnr/speed8-seed1/timing.txt` |

The golden image goes to flash address 0 and the update to 0x800000. A board is programmed with the whole flash image once, and after that only the update region changes.

### Tests and the release run

`make test` (or `.ci/run` on a fresh machine) runs the CI stages and ends with `N passed, N failed`. `make release SPEED=8` is the release run. It must start from a clean checkout with an empty `build/`. Its length is set by the two full-grid scenes, about four hours each side by side (3.9 h in release 2.0), and it leaves the four timing tables, the bitstream, the flash image, the full-grid, plot-scene, coverage, netlist and four-state results and the model figures under `build/`. A release is recorded in `runs/` with its commit and wall time.

### What the host must do

At power-up the golden image loads from address 0. If the trial flag is set, it clears it and loads the update at once. The host then:

1. sends its first command as a resync read of `ID` on one port only, and checks `ID` (0x54424401) and `BUILD` (bit 31 set for the golden image),
2. writes `HOST_MAC`, `HOST_IP` and `HOST_PORT` of both ports so that plots and video are sent to it rather than broadcast, and any configuration register it does not leave at its reset value,
3. reads each PHY's identifier through `MDIO_COMMAND` and `MDIO_STATUS` and checks that the PHY's RGMII receive clock delay is off, turning it off where the board strap did not, with the commands for each PHY sent through the other port (`doc/host.rst`),
4. polls `STATUS` until the PLL, both SDRAM buses, the link and the azimuth are locked. Integration starts by itself, and because a track needs three scans, the first plots come about three scans after azimuth lock.

An update is loaded through `FLASH_ADDRESS`, `FLASH_DATA` and `FLASH_COMMAND` into 0x800000 to 0xFEFFFF, one 64 KiB erase and 256-byte programs with read-back, and then read back in full and compared. The host then sets the trial flag (command 4) and writes `REBOOT`. The golden image clears the flag and loads the update, which must hear from the host within 120 s. The host confirms the update simply by sending any command that is answered with status 0 or 1, and the update then sets the flag again so that it stays after the next power-up. A host that does not answer in time gets the golden image back, which it can tell from bit 31 of `BUILD`. The golden region below 0x800000 can never be erased or programmed over the network.

A slip-ring dropout needs nothing from the host. The link watchdog drops link lock when no good sweep arrives for two sweep periods, the missing ACP pulses drop azimuth lock, and the image relocks on its own. Rows without a good sweep are marked invalid and send no plots or video, and integration is back within two scans of relock. The host sees it in `STATUS` and in `LINK_RELOCKS`, `AZIMUTH_UNLOCKS`, `ROWS_INVALID` and `TAG_CLEARS`, and should not reset anything. A domain reset through `CONTROL` is for a fault that does not clear itself, and `doc/interface.rst` lists what each one loses.

## Status

Release 2.0 is commit a907eba. Its figures come from `make release SPEED=7` run on that commit from a clean checkout with an empty `build/`, and from the four grade 8 seeds of the same commit placed in a second clean checkout (`runs/release-2.0.md`), unless a line names another run. On grade 8 it meets the release rule. On grade 7 it misses it: each seed meets every clock but one or two, the update clock on seeds 1, 3 and 4 and the transmit clock on seeds 2 and 3. The commits after it take those paths out of the units, and in their side run W (commit f47b8da, `runs/pnr-full-grade7.md`) grade 7 seeds 1 and 3 meet every clock, which is the release rule on grade 7 for that tree, though no release has been run on it yet. CI and the scenes named below were run on the later tree, and the release run was not. The documents are `doc/specification.rst` (datapath rules), `doc/interface.rst` (pins, packets, registers, reset outcomes), `doc/clocks_resets.rst`, `doc/pin_plan.rst`, `doc/floorplan.rst`, `doc/timing_budget.rst`, `doc/boundaries.rst`, `doc/design_review.rst`, `doc/verification.rst`, `doc/model.rst`, `doc/lanes.rst`, `doc/streamer.rst` and `doc/host.rst`.

### Met

* The grade 8 release rule, kept on the grade 7 tree. Seeds 1 and 2 of commit a907eba meet every clock on grade 8, hold included, and seeds 3 and 4 miss only the transmit clock (116.05 and 121.04 MHz). The update clock reaches 120.03 to 130.01 MHz and SDRAM 117.73 to 122.71 MHz on all four seeds, against 95.03 MHz at worst in release 1.2. Hold slack is at least 0.263 ns on every clock of every seed, and every crossing between clocks routes within 3.19 ns against bounds of 8 ns or more. The worst-path listing passes on all four seeds.
* On grade 7, the link SCLK meets on all four release seeds (123.50 to 133.69 MHz), SDRAM on three (102.22 to 112.11 MHz), the transmit clock on two (134.72 and 135.12 MHz), and the RGMII receive and control clocks on all four. Hold slack is at least 0.295 ns. In run W, after the release, grade 7 seeds 1 and 3 meet every clock, hold included (update 124.46 and 123.47, SDRAM 101.64 and 103.91, transmit 144.38 and 147.32, link 132.71 and 125.90 MHz), and so do grade 8 seeds 3 and 4.
* The unit boundaries of `doc/boundaries.rst`: every stream and control signal between units on the update and SDRAM clocks leaves a flop and enters a flop, except those that `doc/streamer.rst` lists and the two in the open list below, and the FIFOs, windows, tag table, extractor queues, Ethernet stores and the link's sweep buffer read their blocks through the DP16KD output register. Its review is in `doc/design_review.rst` (rows B1 to B10), and so is the review of the follow-up that took a client's command, the normalizer's input, boot control's read data and the Ethernet closes into flops (rows F1 to F4, each with a regression test).
* The video link centres each lane's input delay in its eye at every relock, on the idle words, with a training of fixed length that the interface specification gives and the model follows (`runs/link-eye.md`). The link eye testbench shows lock and correct data across the skews of the specification and a refused lock below the narrowest eye (3 passed, 0 failed in CI, 25 of 25 in the full sweep on commit 2780078), and the link budget closes against that narrowest eye with its assumed figures marked (`doc/timing_budget.rst`). With its sweep buffer read through the block's output register, the link receiver alone on its pins reaches 185.63 and 182.98 MHz on grade 8 and 164.20 and 166.97 MHz on grade 7 (seeds 1 and 2) against its 160 MHz out-of-context target (`runs/ooc-link.md`).
* A clause 22 MDIO master on each port, reached through `MDIO_COMMAND` and `MDIO_STATUS`, tested against a PHY model with a read and a write on each port, a command while busy and a control reset mid-frame (`make -C tb/dev/host mdio`). `doc/host.rst` gives the host's receive-delay check at power-up, and the pin plan gives the straps that the board must provide.
* The whole path runs end to end at full width under the pin-level testbench at the reduced grid (32 x 256 cells, 16 hypotheses, 8 lanes). In the release run's coverage pass, `smoke` gives 162 passed, 0 failed against the bit-exact model (video of every row, plots with their three-scan tracks, register replies on both ports), `north` 370, `commands` 193 (with the MDIO commands), `disrupt` 816 (CRC errors, the link clock stopped and restarted with a phase step and eye training, dropped and extra ACP pulses, a stopped antenna, drifting clocks) and `resets` 429 (each domain reset alone in mid-traffic, with an access in the first cycle after each), none failed. The `boot`, `flash` and `pll_loss` scenes pass over 17 configurations of the golden and the update image with 59, 118 and 43 checks.
* Backtracks and plots at the full grid: the preloaded scene `release/full_grid_preload` (2,048 x 1,024 x 16, 72 rows across north) gives the model's 9 plot packets, 162 passed, 0 failed (release run).
* Full-grid Verilator runs (2,048 x 1,024 x 16) at 60 and 63 rpm from power-up, one scan after north with the last 16 rows crossing it: the video of every row on both ports and the register replies match the model (4,124 passed, 0 failed in each scene), and the lanes are busy 36,902 cycles on every row, 0.687 of the row at 60 rpm and 0.723 at 63 rpm, so no row overran (release run, 14,110 s and 13,587 s side by side). The external rate of 33.55 M states/s is kept (finding R1), and the row budget is where release 1.0 had it.
* Line coverage of the RTL is 95.3% (4,345 of 4,559 lines) against the 90% target over the eight committed scenes (release run), and 89.6% of lines have every branch point hit. The nine files below 90% are seven that hold only instances and wiring, have no coverage data and count as uncovered, `tbd_sync_fifo` (88.2%) and `link_deskew` (89.0%).
* The smoke scene passes on the synthesized netlist (162 passed, 0 failed), and a four-state Icarus run of the netlist shows no unknown output or driver enable after reset (release run).
* Every SDRAM and RGMII pin register sits in the I/O cell of its pin, 264 of 264 on the routed grade 7 seed 1 of the release run, and CI checks the packed image for it. The SDRAM read capture takes the word on the rising edge behind a 78-tap input delay, with 1.75 ns of setup and hold over the assumed round trip of both buses, and the RGMII receive (PHY receive delay off) and transmit budgets close with margins from routed delays (`doc/timing_budget.rst`, `runs/io-delays.md`). The release packs seed 1 into a bitstream and builds the 16 MiB flash image with the golden image at 0 and the update at 0x800000 (`flash layout: PASS`).
* The streamer and register-command Murphi models pass (`make model` in the release checkout), each with planted variants that fail. The model figures at full size are unchanged in the release checkout: with THRESHOLD 4,500, Pd 0.39 at 12 dB and 0.74 at 15 dB for small fast craft with 19 false plots a scan (Pfa 9.2e-6), and 1.15 plots per saturating ship (`runs/model-figures.md`).
* The rotation wrap no longer breaks tracks (`wrap` scene, which passes on commit 71375b8), and an SDRAM domain reset drains its controller first, so no bank stays open past tRAS max through a sequenced reset (`doc/streamer.rst`).
* Every top-level port has its pin and I/O standard, checked against the device database (`make pin-check`).
* CI passes: a clean clone of commit a907eba, the release 2.0 tree, run with an empty HOME gave 20 passed, 0 failed and one known miss (`fifo-stream`) in 991 s beside the release run, and one of f47b8da, the tree of run W, the same in 739 s (`runs/ci-clean-clone.md`). CI synthesizes the image, packs it with the committed constraints, checks the I/O-cell registers, times the link receiver on its own pins, runs the worst-path listing on broken inputs and plants faults from a fixed table that must each be caught.

### Open

* Grade 7 misses the release rule on release 2.0: no seed meets every clock. The update clock misses on seeds 1, 3 and 4 (103.75, 106.77 and 107.24 MHz, with 110.64 on seed 2), the transmit clock on seeds 2 and 3 (119.65 and 123.43 MHz), and SDRAM on seed 3 (96.64 MHz). The update clock has had four attempts aimed at grade 7: the unit restructure of the normalizer, extractor, lane array and bus B (run R, 110.40 and 102.33 MHz), the binner's write register, the sequencer's slot tables and crossing B's read side (runs S and T and the release), the binner's, extractor's and lane array's flags set a cycle ahead (runs U and V), and the sequencer's bypass hit from flops (run W). In run W it meets on grade 7 seeds 1 to 3 (121.30 to 124.46 MHz) and misses on seed 4 (108.84 MHz, from the sequencer's score command valid into crossing A's write orphan count), and SDRAM misses on seed 2 (95.94 MHz, crossing B's read orphan sum into `read_offer`). The clock plan keeps the update clock at 110 MHz on grade 7, and no lower clock was derived. No release has been run on the tree of run W.
* Grade 8 seeds 3 and 4 of release 2.0 miss the transmit clock on payload FIFO A's read pointer compare (116.05 and 121.04 MHz). In runs U and W, with the split payload decode, the same two seeds meet every clock.
* The worst-path listing fails on release 2.0 grade 7 seed 1, with six update paths from `prefetch_word_taken` of `tbd_top` into flops that it gives to the lane array. Yosys may have merged the copy flop with a lane flop of the same function, which the listing cannot tell apart; this was not checked in the netlist. Run W's grade 7 seed 3 fails on fifteen paths of the lane window's ready, the first of the two below. The release counts cross-unit paths only on the update and SDRAM clocks, which the boundary rule covers, and on the RGMII receive clocks it lists but does not count the paths from the receive reset synchronizers into the port command FIFOs (3.40 ns of slack at worst).
* Two paths between units on the update clock pass through logic, against the boundary rule. The lane window's ready, made from its load count, reaches the enables of crossing A's read slice through logic (run W's listing, 1.34 ns of slack; whether the release tree has it too was not checked). Since commit 16226d7 the binner compares the antenna crossing's output flops with its row identity (27 bits) before its own flop, to keep the antenna path free of latency; out of context that path has 4.33 ns of slack, and no whole-image listing has shown it yet.
* Routing took 5 to 108 minutes on release 2.0 (grade 7 seed 3 took 6,470 s), 5 to 32 minutes in runs U, V and W. The update domain's reset is one flop driving 12,407 sinks on general wires, 20 to 31% of the design's arc length, and the route time follows its wire count over fourteen runs (rank correlation 0.86). On the slow seed its driver sat east of the normalizer, which itself was placed into the lane array (`runs/route-time.md`). Since b2f0485 every update unit and each lane takes a registered copy of the reset, which leaves `reset_update` with 162 sinks in the synthesized netlist and its largest copy with 1,836. No place and route has been run on it, so its effect on route time is not measured.
* `link_core` placed alone with its clock in fabric (`flow/ooc/run_ooc.sh link 160`) misses 160 MHz on grade 7 seed 1 (158.60 MHz, on the sweep count subtract at commit) and meets it on seed 2. The receiver on its pins meets it on both seeds. CI times the receiver on grade 8 only.
* The land and blanking mask (third release) is not built.
* The SDRAM testbench traffic never puts a WRITE within five cycles of a READ at the pins, so the read-to-write turn-around is not exercised, and no testbench fills a crossing's read FIFO to its stop level (`READ_STOP` 28 rests on the count of words in flight).
* Known weaknesses, each written up where it belongs: an SDRAM reset that comes without a drain (PLL lock loss, a stopped SDRAM clock, reconfiguration) can still leave a bank open past tRAS max, with the bus then counted as lost (`doc/streamer.rst`); the extractor queries the slot tag only before its backtrack read (safe because a slot row is rewritten about 2,000 rows later); the extractor uses 15 EBR against its estimate of 10; the tag table uses 7 EBR against 5. The boot scenes run the update timeout at 2 ms rather than a scaled 120 s and stand the update bitstream in with one page and a CRC, so the device's own multiple boot is not simulated. The model of DELAYG delays with a nonblocking assignment, which Verilator does not apply to pulses shorter than the delay. A `tbd_async_fifo` whose one side closes while the other runs reports a wrapped count on the running side for one or two cycles (CI stage `fifo-stream`, a listed miss). Front mutant 19 (the extractor's `incoming` held through reset) is equivalent, shown by argument and by a lockstep simulation, not by a proof. The link eye's 25 ps step, the transmitter and channel skews and the drift between relocks are assumed, and the chosen taps are not readable through a register. The flash page regression reads signals inside boot control, so it runs on the RTL only.
* The eye trainer's cycle-for-cycle equivalence with its earlier version was shown by a lockstep testbench that needs the old copy and is not in the repository (`runs/link-eye-trainer-flags.md`). The binner's bounded check (`make -C formal/binner`, 48 cycles from reset) is not part of CI or `make model`. The split decode of the payload and reply FIFOs shows a word one transmit cycle later and can let the packet tee drop a port's copy that would just have fitted near full (`doc/boundaries.rst`).
