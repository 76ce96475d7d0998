# mindoro-tbd

A scan-to-scan track-before-detect integrator for a fast-scan coastal surveillance radar, built as an image for the LFE5U-85F in the CABGA756 package (speed grade 8, then 7). It bins the detected video of a 60 rpm antenna into a polar grid, normalizes it against a sea-clutter map, integrates 16 velocity hypotheses from scan to scan, and sends plots and integrated video to the host over two redundant gigabit Ethernet ports.

## Running the tests

`make test` runs what CI runs: lint, the pin-plan check, the unit testbenches and the model's unit tests, the model build, the top-level smoke case at reduced grid, the three boot scenes, full-size synthesis, the whole image through nextpnr's packer with the committed constraints (`flow/pack_only.sh`), the check that every SDRAM and RGMII pin register sits in the I/O cell of its pin (`scripts/io_registers.py`, one stage per interface, and its planted copies in `tests/io_registers/`), place and route of the link receiver alone on its own pins (`flow/ooc/link.sh`, which fails unless every clock meets its out-of-context target) and the planted-fault check. Full-size place and route, the timing report and the bitstream are make targets outside CI. The full bitstream packs only in the release run, because place and route of the image takes about 18 minutes even without timing-driven placement, which with synthesis ahead of it is past the twenty-minute aim for CI on its own (`runs/ci-pack.md`). Independent stages run in parallel, each writes its log to `build/ci/`, and the last line reads `N passed, N failed`. A stage listed in `tests/known_misses.txt` with its reason is reported as a known miss when it fails, and fails CI when it passes. `.ci/run` installs what is missing and then calls `make test`.

Single stages are make targets of their own:

| Target | What it does |
|---|---|
| `make lint` | Verilator lint of all RTL, with the primitive models for black boxes |
| `make pin-check` | checks `constraints/tbd.lpf` against the board rules and the device database |
| `make synth` | full-size synthesis, netlist and utilization in `build/flow/synth/` |
| `make pnr SEED=n SPEED=8` | place and route with the static placer, in `build/flow/pnr/` |
| `make packed` | the full image through the packer only, in `build/flow/packed/` |
| `make io-registers IO_GROUP=rgmii` | I/O-cell register check of the packed image (`sdram`, `rgmii` or `all`, and `IO_NETLIST` for a routed run) |
| `make timing-report` | clock and hold table of the routed run against the clock targets |
| `make pack` | bitstream of the golden image |
| `make faults` | plants every fault of `tests/faults/faults.csv` in a copy and runs its check |
| `make boot-cases` | the boot scenes `boot`, `flash` and `pll_loss` at the pins, with the golden and the update image |

A stage runs again only when the content of its inputs changes.

## Release runs

Full-size runs are outside CI and must be made from a clean checkout with an empty `build/`. `make release SPEED=8` synthesizes the golden and the update image, places and routes four seeds of the golden image and the first seed of the update side by side and reports all four seeds, packs the bitstream and builds the flash image. Beside that it runs the release targets of the testbench (the full-grid scenes at 60 and 63 rpm side by side, the preloaded plot scene, coverage, the netlist smoke test and the four-state run) and writes the model figures. It ends with `make model`, which checks the two Murphi models. `make release SPEED=7` does the same for the second release.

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
3. polls `STATUS` until the PLL, both SDRAM buses, the link and the azimuth are locked. Integration starts by itself, and because a track needs three scans, the first plots come about three scans after azimuth lock.

An update is loaded through `FLASH_ADDRESS`, `FLASH_DATA` and `FLASH_COMMAND` into 0x800000 to 0xFEFFFF, one 64 KiB erase and 256-byte programs with read-back, and then read back in full and compared. The host then sets the trial flag (command 4) and writes `REBOOT`. The golden image clears the flag and loads the update, which must hear from the host within 120 s. The host confirms the update simply by sending any command that is answered with status 0 or 1, and the update then sets the flag again so that it stays after the next power-up. A host that does not answer in time gets the golden image back, which it can tell from bit 31 of `BUILD`. The golden region below 0x800000 can never be erased or programmed over the network.

A slip-ring dropout needs nothing from the host. The link watchdog drops link lock when no good sweep arrives for two sweep periods, the missing ACP pulses drop azimuth lock, and the image relocks on its own. Rows without a good sweep are marked invalid and send no plots or video, and integration is back within two scans of relock. The host sees it in `STATUS` and in `LINK_RELOCKS`, `AZIMUTH_UNLOCKS`, `ROWS_INVALID` and `TAG_CLEARS`, and should not reset anything. A domain reset through `CONTROL` is for a fault that does not clear itself, and `doc/interface.rst` lists what each one loses.

## Status

Figures below come from the runs recorded in `runs/`, each naming the commit it was made on. The tests were run on the tree of this README's commit. The documents are `doc/specification.rst` (datapath rules), `doc/interface.rst` (pins, packets, registers, reset outcomes), `doc/clocks_resets.rst`, `doc/pin_plan.rst`, `doc/floorplan.rst`, `doc/timing_budget.rst`, `doc/design_review.rst`, `doc/verification.rst`, `doc/model.rst`, `doc/lanes.rst`, `doc/streamer.rst` and `doc/host.rst`.

### Met

* The whole path runs end to end at full width under the pin-level testbench at the reduced grid (32 x 256 cells, 16 hypotheses, 8 lanes): the `smoke` scene gives 166 passed, 0 failed against the bit-exact model (video of every row, plots with their three-scan tracks, register replies on both ports), `north` 374 passed, 0 failed (tracks across north, the pair 87 step, a ship beside a small craft), `commands` 191 passed, 0 failed (duplicates on both ports, colliding writes), `disrupt` 820 passed, 0 failed (CRC errors, the link clock stopped and restarted with a phase step, dropped and extra ACP pulses, a stopped antenna, drifting clocks) and `resets` 430 passed, 0 failed (each domain reset alone in mid-traffic, with an access in the first cycle after each).
* Boot control works at the pins (findings R8, S3 and S5). The `boot`, `flash` and `pll_loss` scenes take the device through 17 configurations of the golden and the update image, with the flash carried from one to the next, and pass with 59, 118 and 43 checks and none failed. The golden image installs and checks an update and starts it only under the trial flag, the update sets the flag again after every boot, a silent update and one whose PLLs never lock time out to the golden image, a corrupt update falls back at once, and every flash access that the interface specification refuses is refused. The `flash` scene found three faults in the RTL, which are fixed (`doc/verification.rst`).
* Line coverage of the RTL is 95.0% (3,681 of 3,875 lines) against the 90% target, over the eight committed scenes (`make -C tb coverage` on the RTL of commit b13b2fa), and 88.8% of lines have every branch point hit. The eight files below 90% hold only instances and wiring, have no coverage data and count as uncovered. The earlier figure of 85.7% came from a report that left out every line hit a million times or more and every partly covered line.
* Full-grid Verilator runs (2,048 x 1,024 x 16) at 60 and 63 rpm, one scan after north with the last 16 rows crossing it: the video of all 2,060 rows on both ports and the register replies matched the model (4,124 passed, 0 failed in each scene), and the lanes were busy 36,902 cycles on every row, 0.687 of the row at 60 rpm and 0.723 at 63 rpm, with no overrun over 2,053 rows (`runs/full-grid.md`, RTL of commit a75c795). The 63 rpm scene passes again on the RTL of commit a8d0ed1, after the SDRAM and slice changes. The external rate of 33.55 M states/s is kept (finding R1).
* Timing at full size on grade 8 is met on seeds 1 and 4 of commit b13b2fa, every clock at once: update 117.03 and 113.26 MHz against 110, SDRAM 106.26 and 104.98 MHz against 100, RGMII transmit 149.59 and 138.79 MHz against 125, link SCLK 144.82 and 138.81 MHz against 120 (run H of `runs/pnr-full-grade8.md`). The SDRAM clock passes on all four seeds, and the release rule of `scripts/timing_report.py` (the committed seed and one other of four) passes. Seeds 2 and 3 miss the update clock at 97.82 and 106.34 MHz, see Open. The image uses 34,560 LUT cells (41%), 25,404 FF, 148 DP16KD, 18 MULT18X18D and 158 I/O, every crossing between clocks routes within 2.9 ns against bounds of 8 ns or more, and seed 4 packs into a bitstream.
* Out of context on grade 8 each unit meets its clock plus a third: lane array 167.6 MHz (152.5 MHz on grade 7), binner, normalizer and extractor 146 to 168 MHz, link receiver 166 to 183 MHz, SDRAM controller 169 MHz, row sequencer 156 MHz (`runs/ooc-*.md`). Bus B's crossing and controller on their own pins reach 128 to 136 MHz over four seeds against a target of 133.
* The smoke scene passes on the synthesized netlist of commit b13b2fa (166 passed, 0 failed), and a four-state Icarus run of the same netlist shows no unknown output or driver enable after reset (`runs/netlist-sim.md`).
* The streamer and register-command Murphi models pass (`make model`), each with planted variants that fail.
* Every top-level port has its pin and I/O standard, checked against the device database (`make pin-check`).
* Model figures at full size with THRESHOLD 4,500: Pd 0.39 at 12 dB and 0.74 at 15 dB for small fast craft with 19 false plots a scan (Pfa 9.2e-6), 1.15 plots per saturating ship (`runs/model-figures.md`).
* CI passes: a clean clone of commit ae9282b run with an empty HOME gave 10 passed, 0 failed in 757 s (12 min 38 s with the checks of `.ci/run`) beside two full-grid simulations, and one of commit 86cc6c5 took 531 s beside full-size place and route runs. CI plants faults from a fixed table (`tests/faults/faults.csv`, two in the constraints) and fails unless each is caught, 11 of 11 in that run and in a run of `make faults-quick` on commit b13b2fa. An earlier clean-clone run, of commit 1def7f0, had missed four faults. One of them is now caught by a new counter-bank unit testbench and two by lint, which the check now also runs. The fourth (F004) was shown to change only an unspecified latency and is marked equivalent, as is F014 of the three rows drawn since, and each has a replacement.

### Open

* Grade 8 timing depends on the seed. Seed 2 of commit b13b2fa misses the update clock at 97.82 MHz, on a path from the close level of the link FIFO through the sweep slice, whose output is gated by its clear in the same cycle, across the die into the binner and the counter bank. Seed 3 misses it at 106.34 MHz inside the binner, whose link watchdog and row decision are spread apart. Letting the clear act at the next edge, as the FIFO behind it does, is the next change, not made here because the passing seeds would then need new runs.
* Grade 7 at full size is not met. On commit b13b2fa the update clock reaches 98.47 and 89.13 MHz against 110 (seeds 1 and 2), SDRAM 93.30 and 97.65 against 100 and RGMII transmit 124.63 and 119.90 against 125, and the other clocks pass (`runs/pnr-full-grade7.md`, from 68.04, 67.39 and 121.71 MHz on commit e1ec86e). The limits are now inside the lane array (score accounting into a lane FIFO) and across the write side of a bus B crossing FIFO. The second release's own restructuring has not started.
* The land and blanking mask (third release) is not built.
* The full-grid runs produce no plot (a track needs three scans, about 8 h of simulation), so backtracks have been run only at the reduced grid.
* The I/O timing budgets of `doc/timing_budget.rst` are not met. The SDRAM controller takes read words on the falling edge at 35 ns, which misses setup by 0.9 ns with the assumed part and board figures, the SDRAM pin flops sit in the fabric with an untimed wire to their pads, and the RGMII receive capture is short as planned. All three rest on assumed board figures, and nextpnr does not time I/O paths.
* Known weaknesses, each written up where it belongs: an SDRAM reset that comes without a drain (PLL lock loss, a stopped SDRAM clock, reconfiguration) can still leave a bank open past tRAS max, with the bus then counted as lost (`doc/streamer.rst`); the extractor queries the slot tag only before its backtrack read (safe because a slot row is rewritten about 2,000 rows later); the backpointer slots follow the 16-bit rotation wrap only while fewer than 32,768 rotations pass between two closed rows, so an update domain held in reset for 9 hours can break tracks for two scans; the 64-entry backtrack queue uses 2 EBR more than the extractor's estimate; the tag table uses 7 EBR against 5. The boot scenes run the update timeout at 2 ms rather than a scaled 120 s and stand the update bitstream in with one page and a CRC, so the device's own multiple boot is not simulated.
