# mindoro-tbd

A scan-to-scan track-before-detect integrator for a fast-scan coastal surveillance radar, built as an image for the LFE5U-85F in the CABGA756 package (speed grade 8, then 7). It bins the detected video of a 60 rpm antenna into a polar grid, normalizes it against a sea-clutter map, integrates 16 velocity hypotheses from scan to scan, and sends plots and integrated video to the host over two redundant gigabit Ethernet ports.

## Running the tests

`make test` runs what CI runs: lint, the pin-plan check, the unit testbenches and the model's unit tests, the model build, the top-level smoke case at reduced grid, full-size synthesis, place and route of the committed seed, the timing report, the bitstream and the planted-fault check. Independent stages run in parallel, each writes its log to `build/ci/`, and the last line reads `N passed, N failed`. `.ci/run` installs what is missing and then calls `make test`.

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

A stage runs again only when the content of its inputs changes.

## Release runs

Full-size runs are outside CI and must be made from a clean checkout. `make release SPEED=8` places and routes four seeds side by side and reports all four, packs the bitstream, runs the release targets of the testbench (full-grid runs, coverage, netlist smoke test, four-state run), writes the model figures and runs `make model`, which checks the two Murphi models. `make release SPEED=7` does the same for the second release.

## Met

## Open
