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

Full-size runs are outside CI and must be made from a clean checkout with an empty `build/`. `make release SPEED=8` synthesizes the golden and the update image, places and routes four seeds of the golden image and the first seed of the update side by side and reports all four seeds, checks the I/O-cell registers of the routed committed seed, packs the bitstream and builds the flash image. A seed still placing or routing after `RELEASE_PNR_MINUTES` (210) is stopped and reported as not routed. Beside that it runs the release targets of the testbench (the full-grid scenes at 60 and 63 rpm in parts side by side, the preloaded plot scene, coverage, the netlist smoke test and the four-state run) and writes the model figures. It ends with `make model`, which checks the Murphi models of the streamer, the register commands and the mask page handover and runs the binner's bounded check, and only then fails if a seed did not route, the timing rule was missed, a seed's twenty worst paths of the update or SDRAM clock include one between two units or a scene failed. Those are the clocks whose unit boundaries `doc/boundaries.rst` requires to be flop to flop, and paths between units on the other clocks are listed but do not fail the release. `make release SPEED=7` does the same for the second release.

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

`make test` (or `.ci/run` on a fresh machine) runs the CI stages and ends with `N passed, N failed`. `make release SPEED=8` is the release run. It must start from a clean checkout with an empty `build/`. Its length is set by the two full-grid scenes, which `tb/top/full_grid.sh` runs in `PARTS` parts each (six unless set). Release 3.2 ran them in eight parts, sixteen simulations side by side that took about 2.1 hours beside the rest of the release runs, and it leaves the four timing tables, the bitstream, the flash image, the full-grid, plot-scene, coverage, netlist and four-state results and the model figures under `build/`. A release is recorded in `runs/` with its commit and wall time.

### What the host must do

At power-up the golden image loads from address 0. If the trial flag is set, it clears it and loads the update at once. The host then:

1. sends its first command as a resync read of `ID` on one port only, and checks `ID` (0x54424401) and `BUILD` (bit 31 set for the golden image),
2. writes `HOST_MAC`, `HOST_IP` and `HOST_PORT` of both ports so that plots and video are sent to it rather than broadcast, and any configuration register it does not leave at its reset value,
3. reads each PHY's identifier through `MDIO_COMMAND` and `MDIO_STATUS` and checks that the PHY's RGMII receive clock delay is off, turning it off where the board strap did not, with the commands for each PHY sent through the other port (`doc/host.rst`),
4. polls `STATUS` until the PLL, both SDRAM buses, the link and the azimuth are locked. Integration starts by itself, and because a track needs three scans, the first plots come about three scans after azimuth lock.

An update is loaded through `FLASH_ADDRESS`, `FLASH_DATA` and `FLASH_COMMAND` into 0x800000 to 0xFEFFFF, one 64 KiB erase and 256-byte programs with read-back, and then read back in full and compared. The host then sets the trial flag (command 4) and writes `REBOOT`. The golden image clears the flag and loads the update, which must hear from the host within 120 s. The host confirms the update simply by sending any command that is answered with status 0 or 1, and the update then sets the flag again so that it stays after the next power-up. A host that does not answer in time gets the golden image back, which it can tell from bit 31 of `BUILD`. The golden region below 0x800000 can never be erased or programmed over the network.

A slip-ring dropout needs nothing from the host. The link watchdog drops link lock when no good sweep arrives for two sweep periods, the missing ACP pulses drop azimuth lock, and the image relocks on its own. Rows without a good sweep are marked invalid and send no plots or video, and integration is back within two scans of relock. The host sees it in `STATUS` and in `LINK_RELOCKS`, `AZIMUTH_UNLOCKS`, `ROWS_INVALID` and `TAG_CLEARS`, and should not reset anything. A domain reset through `CONTROL` is for a fault that does not clear itself, and `doc/interface.rst` lists what each one loses.

## Status

The tree carries the land and blanking mask of the third release, the mends of nine defects seen at the pins (release 3.1), the link deskew's shorter word enable and the binner's mend for the first row after an update reset without lock. Release 3.2 has the RTL of commit d7318d0, which is the tree's RTL. `make release-implementation SPEED=8` and `SPEED=7` ran on that commit from clean checkouts with an empty `build/`, and the release's simulation targets, the model figures and `make model` ran on commits b5c4426 and 3866b0a, which differ from it only in the model, the testbench and the documents (`runs/release-3.2.md`). Grade 8 meets the timing part of the release rule on seeds 1 and 3 and has its own bitstream and flash image, and its worst-path listing fails on seed 1. Grade 7 misses the rule, because seed 1 did not route within the time limit, although seed 2 meets every clock. The figures below come from release 3.2 unless a line names another run or release. The documents are `doc/specification.rst` (datapath rules), `doc/interface.rst` (pins, packets, registers, reset outcomes), `doc/clocks_resets.rst`, `doc/pin_plan.rst`, `doc/floorplan.rst`, `doc/timing_budget.rst`, `doc/boundaries.rst`, `doc/design_review.rst`, `doc/verification.rst`, `doc/model.rst`, `doc/lanes.rst`, `doc/streamer.rst` and `doc/host.rst`.

### Met

* The land and blanking mask is built: the `MASK_*` registers, page states, row buffer and switch at north in `rtl/control/mask_control.sv`, the load and read-back clients on a second bus B crossing from the control clock, the setting and loss count in the antenna state (sent again whenever it differs), the setting carried with each row through the binner and the waiting slot, the report back to the control domain, and the normalizer's mask read with the masked rule, the shared time-out, the loss mark and the owed-word count (which also fixes finding D1 for the clutter read). Its unit testbenches were written from the specification apart from the RTL: `make -C tb/dev/front normalizer_mask` (67 rows a seed, five seeds) and `make -C tb/dev/host mask_control mask_control_product` (both grids) pass, and their planted faults are caught (`doc/verification.rst`).
* The mask scenes at the pins pass against the bit-exact model: `mask_load` (load, read-back and select over Ethernet, classes in turn, requests on both ports), `mask_refused`, `mask_resets` (update and SDRAM B resets in mid-load with a command in the first control cycle after each), `mask_north` (switches with row 31 held past north), `mask_pll_loss` and `coast` (a coast and a silent sector, unmasked when it transmits, an SDRAM B reset and a reload) on commit 34d2a09 or its CI run, `mask_loss_waiting` and `mask_pll_waiting` (a loss while a switch waits), `mask_two_switches` and `mask_switch_none` (a switch to none with row 31 late and an SDRAM B loss counted two control cycles after a row edge) on 258a55f, and `mask_host` (K6 and K7), `mask_host_stream` and `mask_host_control` (K9, a load streamed from the first cycle after an SDRAM B reset or a lock loss) on 916f5e9. `coast` found a sequencer fault that set the wrong row's clutter tag after a row that wrote no clutter row, which also hit rows cut by a bus B time-out (`runs/coast-clutter-tag.md`, fixed). A 16-word `MASK_DATA` write takes 195 control cycles, so a product page loads in about 32 ms (`doc/host.rst`). Simulation assertions check that neither mask crossing nor the loss count's round trip lags by 40 control cycles (K3).
* The model figures with a coast and blanking sectors (`runs/model-figures.md`, D, commit 21e9cad): land gives 673 false plots a scan with the mask off and none with it on, false plots near the coast fall from 23.9 to 0, Pd away from the mask is unchanged (0.354 at 12 dB, 0.724 at 15 dB over the same meetings), and a craft crossing a 4-row silent sector coasts 2.5 scans and 47 of 48 are detected again at the first meeting after it.
* The fault table gains two faults drawn from `mask_control.sv` with a mask check (the unit testbench and the `coast` scene), and CI catches both (F016, F017).
* Nine defects seen at the pins are mended in release 3.1, each with a top-level scene that failed on commit 88940ab and passes with the mend (`doc/verification.rst`, Ethernet host cases and Update-side scenes): the receive ring keeps its room decision from a frame's start to its commit, so a full ring no longer replays stale commands (`host_ring`, 91 passed); RX_ER is seen from the first preamble byte (`host_preamble`); an ARP request that the port cannot answer is dropped and counted (`host_arp`); a read range may run from the counters into port A's registers (`host_ranges`, all 1,792 ranges from 0x000 to 0x06F); a port whose link is down drops its copy of every packet and counts it in `TX_DROPPED` (`host_link_down`, `host_rxc_stop`); an update reset that cuts a packet no longer loses the next one (`update_cut`); an overrun row gives its video packet with flags 0 and the rows after it keep their window (`update_overrun`, `mask_overrun`); every unit takes the configuration registers once a row, so a packet uses one `VIDEO_SHIFT` (`update_video_shift`); and an update reset while no row is open no longer closes the last visit again (`update_reopen`). The developer testbenches of the receive path, the packet tee, the sequencer, the binner, the extractor and the register bus gained cases for the same defects, and the host mutants now count a planted copy that does not build as a failure (23 of 23 caught).
* After an update reset without azimuth lock, the first row that an edge opens is judged like any other row, so a row opened by the north edge that brings lock back closes valid (release 3.2). `update_first_row` plays that case at the pins and fails on the binner of commit edc4826 (154 passed, 2 failed, row 0's flags 0x0000) and passes on d7318d0 (156 passed), and the binner's developer testbench gains the same case. A preloaded run now checks its first row too, because that row is opened by an edge after the unlocked state of power-up.
* The timing part of the grade 8 release rule: seeds 1 and 3 meet every clock, hold included (0.317 ns at worst), with the update clock at 127.89 and 124.27 MHz, SDRAM at 120.08 and 129.58 MHz and the link SCLK at 146.84 and 158.60 MHz. Seed 4 misses the update clock (below). The grade 8 update image meets every clock on seed 1, so grade 8 has a bitstream (2,293,969 bytes) and a flash image that passes `flash layout` for the first time. Its unit-boundary part is in the open list.
* On grade 7 seed 2 meets every clock, hold included (0.295 ns at worst): update 110.47, SDRAM 108.59 and link SCLK 130.17 MHz. The link SCLK meets on all three routed seeds (128.50 to 136.54 MHz, against 109.90 to 119.26 MHz on release 3.1), which is the deskew change. The grade 7 update image meets every clock on seed 1. Seed 2 packs into a bitstream, and its flash image with that update image passes `flash layout`, made by hand because the release target stops when seed 1 has not routed.
* The unit boundaries of `doc/boundaries.rst`: every stream and control signal between units on the update and SDRAM clocks leaves a flop and enters a flop, except those listed below and in `doc/streamer.rst`. Since release 2.0 the lane array and the normalizer hold their read slices (the normalizer's built to take a second read stream), the sequencer counts prefetch words from the lane array's own registered pulse (the release 2.0 netlist had merged the window's `second_half` into `tbd_top`'s copy, which is what the listing showed), the binner takes the antenna word into an input stage before its compare (the row decision comes two update cycles after the word, `doc/specification.rst`), and the crossings count accepted writes and decide their read orphan flags from local flops. Reviews are in `doc/design_review.rst`.
* The video link centres each lane's input delay in its eye at every relock (`runs/link-eye.md`), and the link eye testbench passes in CI. With the deskew's word enable taken from `in_packet`, `second_pending` and the head valid flags alone (57363e1), the link receiver alone on its pins reaches 166.97 and 160.85 MHz on grade 7 and 189.39 and 193.54 MHz on grade 8 (seeds 1 and 2) against its 160 MHz out-of-context target, where grade 7 missed before (155.76 and 149.52 MHz, `runs/ooc-link.md`). CI times it on both grades, and `link-pins-grade7` is no longer a known miss. In the whole image it meets on every routed seed of both grades of release 3.2.
* A clause 22 MDIO master on each port, reached through `MDIO_COMMAND` and `MDIO_STATUS`, tested against a PHY model (`make -C tb/dev/host mdio`). `doc/host.rst` gives the host's receive-delay check at power-up.
* The whole path runs end to end at full width under the pin-level testbench at the reduced grid (32 x 256 cells, 16 hypotheses, 8 lanes). In the release 2.1 checkout's coverage run, `smoke` gives 162 passed against the bit-exact model, `north` 370, `commands` 193, `disrupt` 816 and `resets` 429, none failed, and `boot`, `flash` and `pll_loss` pass over their configurations of the golden and the update image.
* Backtracks and plots at the full grid: `release/full_grid_preload` gives 162 passed, 0 failed with the model's plot packets on commit 3866b0a, in a fresh clone (1,199 s beside the full-grid parts), 72 rows (72 valid) from row 2,016 of rotation 4.
* Full-grid Verilator runs (2,048 x 1,024 x 16) at 60 and 63 rpm from the model's stores after two scans, with a coast and a silent sector preloaded as the mask page in use: both scenes match the model over all 2,032 rows, 4,074 and 4,068 passed, 0 failed, and the lanes are busy 36,902 cycles on every timed row, 0.687 of the row at 60 rpm and 0.723 at 63 rpm, so no row overran and the external rate of 33.55 M states/s is kept (commit b5c4426, each scene in eight parts side by side, about 7,500 s a part, `runs/release-3.2.md`). Release 3.0's scenes, run whole, matched the model up to where they were stopped at 254 and 257 ms (`runs/release-3.0.md`).
* Line coverage of the RTL is 96.0% (5,084 of 5,298 lines) against the 90% target over the 34 scenes of `CASES` on commit 3866b0a, every one of which passed, and 90.3% of lines have every branch point hit. The nine files below 90% are seven that hold only instances and wiring, have no coverage data and count as uncovered, `tbd_sync_fifo` (88.2%) and `lane_core` (89.6%). `disrupt` ran past its 1,800 s case time-out beside the full-grid parts and CI, so it was run again alone with 3,600 s (816 passed, 2,107 s) and the merge and report steps were run by hand (`runs/release-3.2.md`).
* The smoke scene passes on the synthesized netlist (162 passed, 0 failed, commit 3866b0a), and a four-state Icarus run of the netlist shows no unknown output or driver enable after reset, checked to 60,000 ns on 30 output pins and 69 driver enables (same commit).
* Every SDRAM and RGMII pin register sits in the I/O cell of its pin, 264 of 264 on the routed grade 8 seed 1 and grade 7 seed 2 of release 3.2, and CI checks the packed image for it. The I/O budgets close with margins from routed delays (`doc/timing_budget.rst`, `runs/io-delays.md`).
* `make model` passes on commit 3866b0a (release 3.2, 1,365 s) with every planted variant caught. On commit b867812 it ran the streamer models of bus A (1.77 M states), bus B (4.78 M), the sequencer with its queue of dropped rows in four runs (12.56 M, 7.61 M, 3.29 M and 2.90 M states) and the mask page handover (6.26 M and 4.65 M), the register-command model (7.66 M) and the binner's bounded check to depth 48, and every planted variant is caught (25 of the streamer models, four of the register model and five of the binner). The model figures are unchanged: with THRESHOLD 4,500, Pd 0.39 at 12 dB and 0.74 at 15 dB for small fast craft with 19 false plots a scan (Pfa 9.2e-6) in scans 3 to 9 after power-up, and 1.15 plots per saturating ship (`runs/model-figures.md`, and the release 3.2 run). Run for 40 scans, the same sea and craft give Pd 0.99 at 12 dB and 0.98 at 15 dB with 172 false plots a scan (Pfa 8.2e-5) at 4,500 in scans 30 to 39, and THRESHOLD 7,700 brings the settled false plots back to 18.9 a scan with Pd 0.04 at 12 dB and 0.875 at 15 dB (`runs/model-figures.md`, E, commit ae1c920).
* A `tbd_async_fifo` whose one side closes while the other runs no longer wraps the running side's count: each side sends an open flag beside its pointer, and the stream testbench passes on seeds 1 to 10 (CI stage `fifo-stream`, no longer a known miss).
* The SDRAM part model checks bus contention on DQ and the READ to WRITE rule at CAS latency 3, and two pin cases on both buses put WRITEs 5 cycles after READs and hold every reader at `READ_STOP` with no word lost or offered to a full FIFO (`make -C tb/dev/sdram pins`, in CI). Each check fails on its planted faults (`doc/verification.rst`).
* The route time has a found cause: the update reset was one flop driving 12,407 sinks on general wires, and route time followed its wire count (`runs/route-time.md`, `make route-congestion`). With per-unit copies it drives 162, and run Y's six seeds routed in 209 to 983 s.
* The rotation wrap, the SDRAM drain before a sequenced reset, and every top-level pin with its I/O standard (`make pin-check`), as before.
* CI passes: a clean clone of commit adefc69 run with an empty HOME gave 29 passed, 0 failed and no known miss in 3,502 s on an otherwise idle machine, and 3866b0a the same in 5,184 s beside the release runs (`runs/ci-clean-clone.md`). The planted fault F011 is caught by the link eye testbench.

### Open

* The full-grid scenes run in parts from the model's stores, because one scene run whole needs about eight hours on this machine (2.0 to 2.2 ms of device time a minute). The RTL's own stores are not carried across a part boundary, so a fault that shows only after hundreds of rows of its own history would be missed. The first row of each part is not timed.
* Grade 7 misses the release rule on release 3.2, because seed 1, the committed seed, did not route within the 210-minute limit (overuse stuck near 60,000 wires from iteration 350,000). Seed 2 meets every clock, seed 3 misses the update clock (108.48 MHz, in the normalizer from `difference` into `clutter_packed`) and seed 4 the SDRAM clock (96.84 MHz, a count in crossing B). Release 3.1 missed on the link SCLK of every seed, which the deskew change has mended, and runs AB to AG moved the update limit between units rather than removing it. The clock plan keeps 110, 100 and 120 MHz.
* The worst-path listing fails on release 3.2 grade 8 seed 1 and grade 7 seed 3, passes on grade 8 seeds 3 and 4 and grade 7 seeds 2 and 4, and was not made on the unrouted seeds. On grade 8 seed 1 the close of crossing A (`close_sdram_a_crossing` in `tbd_top`) reaches `u_sequencer.op` through logic (rank 19), and on grade 7 seed 3 `close_update_eth_a` reaches the first stage of `u_link_up_tee_sync` through logic (rank 18). Grade 8 therefore misses the unit-boundary part of the release rule, as it did on release 3.1 with the lane window's load paths, which are not among the failing paths this time. Grade 8 seed 4 misses the update clock on the lane window's `load_count` into the enable of its `write_data` (105.13 MHz).
* Route time on release 3.2 was 644 to 1,306 s on the routed seeds of both grades, with both grades, the full-grid parts, the coverage run and CI on the machine at once, but grade 7 seed 1 and grade 8 seed 2 did not route within 210 minutes, their overuse stuck near 60,000 and 114,000 wires. Why was not traced, because a stopped run leaves no routed netlist for `make route-congestion`.
* Bus B with its eight controller places and the control-side crossing misses its out-of-context margin on grade 7. `flow/ooc/sdram_bus_b.sh` reaches 124.24 and 121.17 MHz on the SDRAM clock on seeds 1 and 2 against 133.33 MHz, and meets every target on grade 8 (144.95 and 140.45 MHz). The seed 1 limit runs through the write buffer of a place that never writes, and tying off every direction that no client uses, in a copy of the harness, met all targets on both grade 7 seeds. The chip select launch flop is merged with a close copy of the control-side crossing, in the image too (`runs/ooc-sdram-bus-b.md`). Commit 18d2b7d ties those directions off and keeps the chip select flop apart in the image. The harness takes the same tie-off from `tbd_pkg` since d114ed0, and on grade 7 seed 1 it reaches 131.34 MHz against 133.33 MHz, on the mask crossing's write FIFO (grade 8 seed 1: 151.13 MHz).
* Mask cases not run: a refresh pause of SDRAM B (K1, K2, counterexamples 1 and 8), because the testbench cannot pause the refresh and the model has no refresh-pause event, a north that finds the previous switch unreported (counterexample 3, because a whole rotation of rows leaves the slot between two norths in a scene), a select and an open of one page from both ports in one cycle (the model refuses to generate it), and any mask scene on the netlist or under Icarus. The model does not predict a mask read given up by a bus B time-out, and compares `MASK_STATUS` bits 12 and 13 nowhere. The K6, K7 and K9 cases are played by a testbench host whose commands the model never sees, and checked against the interface specification. K9 showed that eight rows of a load fit in the crossing while bus B initialises, not the four that the documents gave after review row K1, and the documents now say eight.
* A row dropped as an overrun passes the lane stage as an invalid row from a queue of 16 in the sequencer, so it gives its video packet with flags 0 and the five rows after it keep their window (`update_overrun`, `mask_overrun`). A row dropped while that queue is full still gives no packet, against the specification (Row flow). At 146 rpm, the top of the lock range, that needs a dropped row to hold the lane stage for more than about 21,100 cycles (`doc/streamer.rst`, Row flow), and it can also happen while bus A holds the prefetch for longer than 16 rows. The Murphi model runs the queue at depths 1 and 2, and its planted variant `RESTART_ON_CLEAR` is no longer caught, because no run combines a full-queue drop with a fault (`doc/streamer.rst`).
* Limits of the mends, each written up where it belongs: a port answers one ARP request at a time, so of requests sent back to back at line rate about one in 40 is dropped and counted (a reply takes 86 byte times against 84 for a request, `doc/host.rst`); the ARP release assumes that a port's receive and transmit sides are reset together, as the image does; packets already in a port's buffer when its link drops are still sent, which takes under 50 us; a `THRESHOLD` write during a row's scan is checked only in the extractor's developer testbench, because the checker has no alternatives for plots; the model applies a `LINK_WATCHDOG` write at once, where the image takes it when a row closes; the testbench's preloaded start waits three update cycles for the unlock clear, from a reading of the RTL that nothing asserts.
* In the model's M1 sequence a blanked sector that transmits again under the mask gives more false plots than the same rows never masked for six scans (46 against 30 in scans 7 to 12), and fewer from then on. 44 of the 46 lie within 16 rows of the sector's edges, where the single-scan seed of the clutter map meets scores carried in from the open sea beside it. The excess is left as it is (`runs/model-figures.md`, D, commit 9a1c13d).
* The reset `THRESHOLD` of 4,500 was chosen from start-up scans. Settled, it gives nine times the false plots of scans 3 to 9 (172 a scan, Pfa 8.2e-5). The reset value stays, and the model figures recommend that the host raise `THRESHOLD` in five steps from scan 10 to 7,700 at scan 30, which holds about 19 false plots a scan throughout but costs the 12 dB craft most of their settled detections (`runs/model-figures.md`, E). The steps were fitted to the run that scores them, and the coast scene of D settles at twice the open-sea rate of A on the same cells for a reason not yet traced.
* CI is past its twenty-minute aim: 3,502 s on commit adefc69 alone on the machine, 5,184 s on 3866b0a beside the release runs, 3,392 s on a807163. `faults-quick` is the longest stage (2,504 s on adefc69), because F011 runs the link eye testbench after lint, the unit testbenches and the smoke scene (1,714 s), and the two mask faults each run the `coast` scene. An earlier start of a807163 beside the twelve full-grid parts failed `link-eye` on its 900 s time-out, so the stage time-outs leave little room on a loaded machine.
* The SDRAM controller's `READ_TO_WRITE` protects nothing today, because a change of client already takes five cycles (its planted fault is equivalent). Bus B never comes within 136 cycles of a READ to WRITE turn in the scenes, so only the pin cases exercise it there. Under Verilator two drivers on DQ combine as an OR, so contention is seen only on bits where the controller drives a one. No test takes a read orphan word in crossing B, so two planted faults of the negated orphan compare are not caught.
* Known weaknesses, each written up where it belongs: an SDRAM reset that comes without a drain can still leave a bank open past tRAS max (`doc/streamer.rst`); the extractor queries the slot tag only before its backtrack read; the extractor uses 15 EBR against its estimate of 10 and the tag table 7 against 5. The boot scenes run the update timeout at 2 ms and stand the update bitstream in with one page. The model of DELAYG delays with a nonblocking assignment, which Verilator does not apply to pulses shorter than the delay. Front mutant 19 is equivalent, shown by argument and a lockstep simulation, not by a proof. The link eye's step, skews and drift are assumed. The flash page regression runs on the RTL only. The split decode of the payload and reply FIFOs shows a word one transmit cycle later and can let the packet tee drop a port's copy that would just have fitted near full. The eye trainer's lockstep testbench is not in the repository. ABC's `&mfs` step aborts on an assertion during full-size synthesis after the mapped design has been written, which Yosys then reads (`runs/release-3.2.md`).
* The duplicate finder flags shapes left as they are: the async FIFO's two split decode blocks, the binner's two antenna register stages and the crossing's reset blocks.
