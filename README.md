# mindoro-tbd

A scan-to-scan track-before-detect integrator for a fast-scan coastal surveillance radar, built as an image for the LFE5U-85F in the CABGA756 package (speed grade 8, then 7). It bins the detected video of a 60 rpm antenna into a polar grid, normalizes it against a sea-clutter map, integrates 16 velocity hypotheses from scan to scan, and sends plots and integrated video to the host over two redundant gigabit Ethernet ports.

## Running the tests

`make test` runs what CI runs: lint, the pin-plan check, the unit testbenches and the model's unit tests, the model build, the top-level smoke case at reduced grid, the three boot scenes, full-size synthesis, place and route of the link receiver alone on its own pins (`flow/ooc/link.sh`, which fails unless every clock meets its out-of-context target) and the planted-fault check. Full-size place and route, the timing report and the bitstream are make targets outside CI. Independent stages run in parallel, each writes its log to `build/ci/`, and the last line reads `N passed, N failed`. `.ci/run` installs what is missing and then calls `make test`.

Single stages are make targets of their own:

| Target | What it does |
|---|---|
| `make lint` | Verilator lint of all RTL, with the primitive models for black boxes |
| `make pin-check` | checks `constraints/tbd.lpf` against the board rules and the device database |
| `make synth` | full-size synthesis, netlist and utilization in `build/flow/synth/` |
| `make pnr SEED=n SPEED=8` | place and route with the static placer, in `build/flow/pnr/` |
| `make timing-report` | clock table of the routed run against the clock targets |
| `make pack` | bitstream of the golden image |
| `make faults` | plants every fault of `tests/faults/faults.csv` in a copy and runs its check |
| `make boot-cases` | the boot scenes `boot`, `flash` and `pll_loss` at the pins, with the golden and the update image |

A stage runs again only when the content of its inputs changes.

## Release runs

Full-size runs are outside CI and must be made from a clean checkout. `make release SPEED=8` places and routes four seeds side by side and reports all four, packs the bitstream, runs the release targets of the testbench (full-grid runs, coverage, netlist smoke test, four-state run), writes the model figures and runs `make model`, which checks the two Murphi models. `make release SPEED=7` does the same for the second release.

## Status

Figures below come from the runs recorded in `runs/`, each naming the commit it was made on. The tests were run on the tree of this README's commit. The documents are `doc/specification.rst` (datapath rules), `doc/interface.rst` (pins, packets, registers, reset outcomes), `doc/clocks_resets.rst`, `doc/pin_plan.rst`, `doc/timing_budget.rst`, `doc/design_review.rst`, `doc/verification.rst`, `doc/model.rst`, `doc/lanes.rst`, `doc/streamer.rst` and `doc/host.rst`.

### Met

* The whole path runs end to end at full width under the pin-level testbench at the reduced grid (32 x 256 cells, 16 hypotheses, 8 lanes): the `smoke` scene gives 166 passed, 0 failed against the bit-exact model (video of every row, plots with their three-scan tracks, register replies on both ports), `north` 374 passed, 0 failed (tracks across north, the pair 87 step, a ship beside a small craft), `commands` 191 passed, 0 failed (duplicates on both ports, colliding writes), `disrupt` 820 passed, 0 failed (CRC errors, the link clock stopped and restarted with a phase step, dropped and extra ACP pulses, a stopped antenna, drifting clocks) and `resets` 430 passed, 0 failed (each domain reset alone in mid-traffic, with an access in the first cycle after each).
* Boot control works at the pins (findings R8, S3 and S5). The `boot`, `flash` and `pll_loss` scenes take the device through 17 configurations of the golden and the update image, with the flash carried from one to the next, and pass with 59, 118 and 43 checks and none failed. The golden image installs and checks an update and starts it only under the trial flag, the update sets the flag again after every boot, a silent update and one whose PLLs never lock time out to the golden image, a corrupt update falls back at once, and every flash access that the interface specification refuses is refused. The `flash` scene found three faults in the RTL, which are fixed (`doc/verification.rst`).
* Line coverage of the RTL is 95.2% (3,595 of 3,776 lines) against the 90% target, over the eight committed scenes (`make -C tb coverage` on the tree that adds the boot scenes, parent commit a75c795). The seven files below 90% are those of primitive instances and wiring, which have no coverage data and count as uncovered. The earlier figure of 85.7% came from a report that left out every line hit a million times or more and every partly covered line. Read that way, this run gives 91.7%.
* Full-grid Verilator runs (2,048 x 1,024 x 16) at 60 and 63 rpm, one scan after north with the last 16 rows crossing it: the video of all 2,060 rows on both ports and the register replies matched the model (4,124 passed, 0 failed in each scene), and the lanes were busy 36,902 cycles on every row, 0.687 of the row at 60 rpm and 0.723 at 63 rpm, with no overrun over 2,053 rows (`runs/full-grid.md`, RTL of commit a75c795). The external rate of 33.55 M states/s is kept (finding R1).
* Full-size synthesis and place and route on grade 8 route, and the bitstream packs: 33,959 LUT cells (40%), 24,199 FF, 148 DP16KD, 18 MULT18X18D, 158 I/O (run C of `runs/pnr-full-grade8.md`). Every crossing between clocks routes within 2.4 ns against bounds of 8 ns or more.
* Out of context on grade 8 each unit meets its clock plus a third: lane array 167.6 MHz (152.5 MHz on grade 7), binner, normalizer and extractor 146 to 168 MHz, link receiver 166 to 183 MHz, SDRAM controller 141 MHz, row sequencer 156 MHz (`runs/ooc-*.md`).
* The smoke scene passes on the synthesized netlist (166 passed, 0 failed), and a four-state Icarus run of the netlist shows no unknown output or driver enable after reset (`runs/netlist-sim.md`).
* The streamer and register-command Murphi models pass (`make model`), each with planted variants that fail.
* Every top-level port has its pin and I/O standard, checked against the device database (`make pin-check`).
* Model figures at full size with THRESHOLD 4,500: Pd 0.39 at 12 dB and 0.74 at 15 dB for small fast craft with 19 false plots a scan (Pfa 9.2e-6), 1.15 plots per saturating ship (`runs/model-figures.md`).
* CI passes: a clean clone of commit 834beee run with an empty HOME gave 11 passed, 0 failed in 1,775 s on a loaded machine, and its place and route reproduced run C's figures. CI plants faults from a fixed table (`tests/faults/faults.csv`, two in the constraints) and fails unless each is caught, 11 of 11 in that run. An earlier clean-clone run, of commit 1def7f0, had missed four faults. One of them is now caught by a new counter-bank unit testbench and two by lint, which the check now also runs. The fourth (F004) was shown to change only an unspecified latency and is marked equivalent, as is F014 of the three rows drawn since, and each has a replacement.

### Open

* Timing at full size on grade 8 is not met: the update clock reaches 85.76 MHz against 110 MHz and the SDRAM clock 72.13 MHz against 100 MHz (run C of `runs/pnr-full-grade8.md`, commit bc831a8, seed 1 only). The other clocks pass. Two attempts have been run (removing two divider chains, then registering the streams between units) and a third was abandoned before place and route. What limits each clock and the next fixes are in that record. Seeds 2 to 4 have not been run.
* Grade 7 at full size: see `runs/pnr-full-grade7.md`. The second release's restructuring has not started.
* The land and blanking mask (third release) is not built.
* The full-grid runs produce no plot (a track needs three scans, about 8 h of simulation), so backtracks have been run only at the reduced grid.
* CI took 30 minutes on a loaded machine against the aim of twenty, 25 of them place and route. The boot scenes have since been added as a twelfth stage (about four minutes with the update image's build, in a heavy slot beside place and route), and no clean-clone CI run has been made with it.
* The I/O timing budgets of `doc/timing_budget.rst` show the SDRAM read capture short of hold by 0.2 ns and the RGMII receive capture short as planned. Both rest on assumed board figures.
* Known weaknesses, each written up where it belongs: an SDRAM controller reset held longer than about 17 us, such as PLL lock loss, can leave a bank open past tRAS max (`doc/streamer.rst`); the extractor queries the slot tag only before its backtrack read (safe because a slot row is rewritten about 2,000 rows later); backtracks across the 16-bit rotation wrap are reported broken once every 18 hours; the 64-entry backtrack queue uses 2 EBR more than the extractor's estimate; the tag table uses 7 EBR against 5. The boot scenes run the update timeout at 2 ms rather than a scaled 120 s and stand the update bitstream in with one page and a CRC, so the device's own multiple boot is not simulated.
