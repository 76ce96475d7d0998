# mindoro-tbd

A scan-to-scan track-before-detect integrator for a fast-scan coastal surveillance radar, built as an image for the LFE5U-85F in the CABGA756 package (speed grade 8, then 7). It bins the detected video of a 60 rpm antenna into a polar grid, normalizes it against a sea-clutter map, integrates 16 velocity hypotheses from scan to scan, and sends plots and integrated video to the host over two redundant gigabit Ethernet ports.

## Running the tests

`make test` runs what CI runs: lint, the pin-plan check, the unit testbenches and the model's unit tests, the MDIO testbench of the whole image and the testbench of its PHY model (`tb/dev/host`, `mdio` and `mdio_phy`), the model build, the top-level smoke case at reduced grid, the three boot scenes, full-size synthesis, the whole image through nextpnr's packer with the committed constraints (`flow/pack_only.sh`), the check that every SDRAM and RGMII pin register sits in the I/O cell of its pin (`scripts/io_registers.py`, one stage per interface, and its planted copies in `tests/io_registers/`), the worst-path listing on an out-of-context FIFO and on broken copies of its files (`tests/worst_paths/run.sh`), place and route of the link receiver alone on its own pins (`flow/ooc/link.sh`, which fails unless every clock meets its out-of-context target), three cases of the link eye testbench (`make -C tb/dev/infra link_eye`, the link receiver behind a skewed, noisy transmitter), the binner's developer testbench with sweeps past the cap of eight at full rate (`make -C tb/dev/front sweep_binner_cap`) and the planted-fault check. Full-size place and route, the timing report and the bitstream are make targets outside CI. The full bitstream packs only in the release run, because place and route of the image takes about 18 minutes even without timing-driven placement, which with synthesis ahead of it is past the twenty-minute aim for CI on its own (`runs/ci-pack.md`). Independent stages run in parallel, each writes its log to `build/ci/`, and the last line reads `N passed, N failed`. A stage listed in `tests/known_misses.txt` with its reason is reported as a known miss when it fails, and fails CI when it passes. `.ci/run` installs what is missing and then calls `make test`.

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
| `make pack` | bitstream of the golden image |
| `make faults` | plants every fault of `tests/faults/faults.csv` in a copy and runs its check |
| `make boot-cases` | the boot scenes `boot`, `flash` and `pll_loss` at the pins, with the golden and the update image |

A stage runs again only when the content of its inputs changes.

## Release runs

Full-size runs are outside CI and must be made from a clean checkout with an empty `build/`. `make release SPEED=8` synthesizes the golden and the update image, places and routes four seeds of the golden image and the first seed of the update side by side and reports all four seeds, checks the I/O-cell registers of the routed committed seed, packs the bitstream and builds the flash image. A seed still placing or routing after `RELEASE_PNR_MINUTES` (210) is stopped and reported as not routed. Beside that it runs the release targets of the testbench (the full-grid scenes at 60 and 63 rpm side by side, the preloaded plot scene, coverage, the netlist smoke test and the four-state run) and writes the model figures. It ends with `make model`, which checks the two Murphi models, and only then fails if a seed did not route, the timing rule was missed, a seed's twenty worst paths of the update or SDRAM clock include one between two units or a scene failed. Those are the clocks whose unit boundaries `doc/boundaries.rst` requires to be flop to flop, and paths between units on the other clocks are listed but do not fail the release. `make release SPEED=7` does the same for the second release.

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

`make test` (or `.ci/run` on a fresh machine) runs the CI stages and ends with `N passed, N failed`. `make release SPEED=8` is the release run. It must start from a clean checkout with an empty `build/`. Its length is set by the two full-grid scenes, about three hours each side by side, and it leaves the four timing tables, the bitstream, the flash image, the full-grid, plot-scene, coverage, netlist and four-state results and the model figures under `build/`. A release is recorded in `runs/` with its commit and wall time.

### What the host must do

At power-up the golden image loads from address 0. If the trial flag is set, it clears it and loads the update at once. The host then:

1. sends its first command as a resync read of `ID` on one port only, and checks `ID` (0x54424401) and `BUILD` (bit 31 set for the golden image),
2. writes `HOST_MAC`, `HOST_IP` and `HOST_PORT` of both ports so that plots and video are sent to it rather than broadcast, and any configuration register it does not leave at its reset value,
3. reads each PHY's identifier through `MDIO_COMMAND` and `MDIO_STATUS` and checks that the PHY's RGMII receive clock delay is off, turning it off where the board strap did not, with the commands for each PHY sent through the other port (`doc/host.rst`),
4. polls `STATUS` until the PLL, both SDRAM buses, the link and the azimuth are locked. Integration starts by itself, and because a track needs three scans, the first plots come about three scans after azimuth lock.

An update is loaded through `FLASH_ADDRESS`, `FLASH_DATA` and `FLASH_COMMAND` into 0x800000 to 0xFEFFFF, one 64 KiB erase and 256-byte programs with read-back, and then read back in full and compared. The host then sets the trial flag (command 4) and writes `REBOOT`. The golden image clears the flag and loads the update, which must hear from the host within 120 s. The host confirms the update simply by sending any command that is answered with status 0 or 1, and the update then sets the flag again so that it stays after the next power-up. A host that does not answer in time gets the golden image back, which it can tell from bit 31 of `BUILD`. The golden region below 0x800000 can never be erased or programmed over the network.

A slip-ring dropout needs nothing from the host. The link watchdog drops link lock when no good sweep arrives for two sweep periods, the missing ACP pulses drop azimuth lock, and the image relocks on its own. Rows without a good sweep are marked invalid and send no plots or video, and integration is back within two scans of relock. The host sees it in `STATUS` and in `LINK_RELOCKS`, `AZIMUTH_UNLOCKS`, `ROWS_INVALID` and `TAG_CLEARS`, and should not reset anything. A domain reset through `CONTROL` is for a fault that does not clear itself, and `doc/interface.rst` lists what each one loses.

## Status

Release 1.1 is commit 9265d94. Its figures come from `make release SPEED=8` run on that commit from a clean checkout with an empty `build/` (`runs/release-1.1.md`), unless a line names another run. It misses the release rule by 0.67 MHz on the SDRAM clock of its committed seed, while its other three seeds meet every clock. The commits after it merge the grade 7 work on the normalizer, extractor, lane array, bus B and the Ethernet ports, and fix one of the three kinds of cross-unit path that the release listed (the RX B command valid). Their side run R (commit 6751aa8, `runs/pnr-full-grade8.md`) meets every clock on grade 8 seeds 1, 2 and 3, so the release rule holds on that tree, and release 1.2, run from a clean checkout of commit fa25be2 whose RTL is that of 6751aa8, repeats it exactly (`runs/release-1.2.md`): `Release: PASS` with seeds 1, 2 and 3 meeting every clock and hold (update 133.03, 118.27 and 127.91 MHz, SDRAM 102.03 to 126.52 MHz), seed 4 missing SDRAM at 95.03 MHz, the full-grid scenes, coverage (95.4%), the netlist smoke test, the four-state run and `make model` passing, and the worst-path listing failing on every seed (a cross-unit wire on seed 1, a unit it cannot place on seeds 2 to 4). The lines below give release 1.1's figures. CI and the scenes named below were run on the later tree, and the release runs were not. The documents are `doc/specification.rst` (datapath rules), `doc/interface.rst` (pins, packets, registers, reset outcomes), `doc/clocks_resets.rst`, `doc/pin_plan.rst`, `doc/floorplan.rst`, `doc/timing_budget.rst`, `doc/boundaries.rst`, `doc/design_review.rst`, `doc/verification.rst`, `doc/model.rst`, `doc/lanes.rst`, `doc/streamer.rst` and `doc/host.rst`.

### Met

* The grade 8 release rule on the newest release. Release 1.2 (commit fa25be2, `runs/release-1.2.md`) meets every clock, hold included, on its committed seed 1 and on seeds 2 and 3, with the update clock at 133.03, 118.27 and 127.91 MHz, and its scenes, coverage, netlist runs and `make model` pass.
* Grade 8 timing on three of the four release seeds. In release 1.1, seeds 2, 3 and 4 meet every clock, hold included, with the update clock at 117.58, 117.14 and 123.11 MHz, and seed 1 reaches 118.78 MHz. The update clock is above 115.5 MHz, 5% over its target, on all four seeds, against 105.62 MHz at best in release 1.0. The update image meets every clock on seed 1. Hold slack is at least 0.317 ns on every clock of every seed, and every crossing between clocks routes within 3.04 ns against bounds of 8 ns or more.
* The unit boundaries of `doc/boundaries.rst`: every stream and control signal between units on the update and SDRAM clocks leaves a flop and enters a flop, except those that `doc/streamer.rst` lists, and the FIFOs, windows, tag table, extractor queues and Ethernet stores read their blocks through the DP16KD output register. The link's sweep buffer still reads its inferred block without it. Its review is in `doc/design_review.rst` (rows B1 to B10), and so is the review of the follow-up that took a client's command, the normalizer's input, boot control's read data and the Ethernet closes into flops (rows F1 to F4, each with a regression test).
* The video link centres each lane's input delay in its eye at every relock, on the idle words, with a training of fixed length that the interface specification gives and the model follows (`runs/link-eye.md`). The link eye testbench shows lock and correct data across the skews of the specification and a refused lock below the narrowest eye (3 passed, 0 failed in CI, 25 of 25 in the full sweep on commit 2780078), and the link budget closes against that narrowest eye with its assumed figures marked (`doc/timing_budget.rst`). The link receiver alone on its pins reaches 166.22 MHz on grade 8 against its 160 MHz out-of-context target.
* A clause 22 MDIO master on each port, reached through `MDIO_COMMAND` and `MDIO_STATUS`, tested against a PHY model with a read and a write on each port, a command while busy and a control reset mid-frame (`make -C tb/dev/host mdio`). `doc/host.rst` gives the host's receive-delay check at power-up, and the pin plan gives the straps that the board must provide.
* The whole path runs end to end at full width under the pin-level testbench at the reduced grid (32 x 256 cells, 16 hypotheses, 8 lanes). In the release run's coverage pass, `smoke` gives 162 passed, 0 failed against the bit-exact model (video of every row, plots with their three-scan tracks, register replies on both ports), `north` 370, `commands` 193 (with the MDIO commands), `disrupt` 816 (CRC errors, the link clock stopped and restarted with a phase step and eye training, dropped and extra ACP pulses, a stopped antenna, drifting clocks) and `resets` 429 (each domain reset alone in mid-traffic, with an access in the first cycle after each), none failed. The `boot`, `flash` and `pll_loss` scenes pass over 17 configurations of the golden and the update image with 59, 118 and 43 checks.
* Backtracks and plots at the full grid: the preloaded scene `release/full_grid_preload` (2,048 x 1,024 x 16, 72 rows across north) gives 9 plot packets on each port that match the model, 162 passed, 0 failed (release run).
* Full-grid Verilator runs (2,048 x 1,024 x 16) at 60 and 63 rpm from power-up, one scan after north with the last 16 rows crossing it: the video of every row on both ports and the register replies match the model (4,124 passed, 0 failed in each scene), and the lanes are busy 36,902 cycles on every row, 0.687 of the row at 60 rpm and 0.723 at 63 rpm, with no overrun (release run, 13,239 s and 13,018 s side by side). The external rate of 33.55 M states/s is kept (finding R1), and the boundary change left the row budget where release 1.0 had it.
* Line coverage of the RTL is 95.4% (4,132 of 4,333 lines) against the 90% target over the eight committed scenes (release run), and 89.1% of lines have every branch point hit. The eight files below 90% hold only instances and wiring, have no coverage data and count as uncovered.
* The smoke scene passes on the synthesized netlist (162 passed, 0 failed), and a four-state Icarus run of the netlist shows no unknown output or driver enable after reset (release run).
* Every SDRAM and RGMII pin register sits in the I/O cell of its pin, 264 of 264 on the routed seed 1 of the release run, and CI checks the packed image for it. The SDRAM read capture takes the word on the rising edge behind a 78-tap input delay, with 1.75 ns of setup and hold over the assumed round trip of both buses, and the RGMII receive (PHY receive delay off) and transmit budgets close with margins from routed delays (`doc/timing_budget.rst`, `runs/io-delays.md`). The release packs seed 1 into a bitstream and builds the 16 MiB flash image with the golden image at 0 and the update at 0x800000 (`flash layout: PASS`).
* The streamer and register-command Murphi models pass (`make model` in the release checkout), each with planted variants that fail. The model figures at full size are unchanged in the release checkout: with THRESHOLD 4,500, Pd 0.39 at 12 dB and 0.74 at 15 dB for small fast craft with 19 false plots a scan (Pfa 9.2e-6), and 1.15 plots per saturating ship (`runs/model-figures.md`).
* The rotation wrap no longer breaks tracks (`wrap` scene, which passes on commit 71375b8), and an SDRAM domain reset drains its controller first, so no bank stays open past tRAS max through a sequenced reset (`doc/streamer.rst`).
* Every top-level port has its pin and I/O standard, checked against the device database (`make pin-check`).
* CI passes: a clean clone of commit a907eba, the release 2.0 tree, run with an empty HOME gave 20 passed, 0 failed and one known miss (`fifo-stream`) in 991 s beside the release run, and one of 5ed61b9, with the unit changes after it, the same in 1,046 s (`runs/ci-clean-clone.md`). CI synthesizes the image, packs it with the committed constraints, checks the I/O-cell registers, times the link receiver on its own pins, runs the worst-path listing on broken inputs and plants faults from a fixed table that must each be caught.

### Open

* Release 1.1 misses the release rule: its committed seed 1 reaches 99.33 MHz on the SDRAM clock against 100, on a path inside controller B (2.02 ns of logic, 8.05 ns of routing), because the controller sits beside both its data pins on the top edge and its command pins on the bottom. The bus B work after the release (column decision in flops, crossing gates from registered counts) gives the harness 158.54 MHz on grade 8 over four seeds (`runs/ooc-sdram-bus-b.md`), and run R meets SDRAM on seeds 1 to 3 (102.03 to 126.52 MHz) and misses on seed 4 (95.03 MHz). Release 1.2 of that tree meets the release rule on grade 8. Attempts on the SDRAM clock so far: the drain and write buffers, the pin stages of bus B, and the column decision in flops.
* The twenty-worst listing still has paths between units on three release seeds: a copy flop of `tbd_top` placed beside the binner and wired 7 to 8 ns to the sequencer (seed 1, and seed 1 of run R), `prefetch_word_taken` of `tbd_top` into the lane window's enables (seed 3), and the RX B port's command valid into its FIFO's ready flag (seed 4, fixed by commit 8d34134). On release 1.2's seeds 2, 3 and 4 the listing stopped with an error, because it could not place a flop of the RX configuration synchronizer between the port and its crossings. The script now places it, and these seeds list two more kinds of cross-unit path, the RX configuration word into the receiver's address compare (3.31 to 3.59 ns of slack) and the RX B reset synchronizer into port B's command FIFO (seed 3). Seed 1 and run R on grade 7 list as before, except that the RX B close copy on grade 7 seed 1 now counts with port B's crossings (`runs/worst-paths-release-1.2.md`).
* Routing took 12 to 45 minutes in release 1.1 (3 to 10 minutes in run N, 5 to 13 in run R). The slow seeds had the lowest placer estimates, and router1 gives no tile locations, so their congested tiles are not named.
* Grade 7 is not met. Run R (6751aa8) on grade 7 meets every clock on seed 1 except the link SCLK (115.10 MHz against 120), and on seed 2 misses the update clock (102.33) and the link SCLK (116.84). Each unit out of context now meets its grade 7 target except the binner (141.52 MHz against 146, limited by its antenna compare into the row decision) and the link receiver (159.06 MHz against 160, limited by the sweep buffer's block read without its output register). A sweep buffer on the output register stopped the static placer of the out-of-context link run. Release 2.0 has not been run.
* The land and blanking mask (third release) is not built.
* The SDRAM testbench traffic never puts a WRITE within five cycles of a READ at the pins, so the read-to-write turn-around is not exercised, and no testbench fills a crossing's read FIFO to its stop level (`READ_STOP` 28 rests on the count of words in flight).
* Known weaknesses, each written up where it belongs: an SDRAM reset that comes without a drain (PLL lock loss, a stopped SDRAM clock, reconfiguration) can still leave a bank open past tRAS max, with the bus then counted as lost (`doc/streamer.rst`); the extractor queries the slot tag only before its backtrack read (safe because a slot row is rewritten about 2,000 rows later); the extractor uses 15 EBR against its estimate of 10; the tag table uses 7 EBR against 5. The boot scenes run the update timeout at 2 ms rather than a scaled 120 s and stand the update bitstream in with one page and a CRC, so the device's own multiple boot is not simulated. The model of DELAYG delays with a nonblocking assignment, which Verilator does not apply to pulses shorter than the delay. A `tbd_async_fifo` whose one side closes while the other runs reports a wrapped count on the running side for one or two cycles (CI stage `fifo-stream`, a listed miss). Front mutant 19 (the extractor's `incoming` held through reset) is equivalent, shown by argument and by a lockstep simulation, not by a proof. The link eye's 25 ps step, the transmitter and channel skews and the drift between relocks are assumed, and the chosen taps are not readable through a register. The flash page regression reads signals inside boot control, so it runs on the RTL only.
