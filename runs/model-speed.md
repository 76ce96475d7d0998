# Model recursion speed at full size

The first version of `run_lanes` looped over range pairs outermost and rebuilt the list of valid candidates for every pair and hypothesis. On the full grid (2,048 x 1,024 x 16 states, 81 candidates) it needed 6.0 s per scan on 6 threads, which made the figures run take many minutes.

We turned the loop around. For each hypothesis and block of 256 cells the candidates are visited in index order, and range runs innermost with a strict compare, so the lowest index still wins a tie. The source rows and offsets depend only on the hypothesis and on which side of the azimuth table step a cell lies, so they are worked out twice per hypothesis instead of once per pair. GCC's `-O2` cost model did not vectorize the inner loop, so the Makefile adds `-fvect-cost-model=dynamic`.

Figures from a small benchmark that times `run_lanes` alone on random windows, and from `tbd_model figures`, which also includes the stores:

| Version | Threads | ms per row | s per scan |
|---|---|---|---|
| pair-outer loop, figures run | 6 | | 6.0 |
| range-inner loop, `-O2` | 1 | 2.06 | 4.22 |
| range-inner loop, `-O2` | 6 | 0.86 | 1.77 |
| range-inner loop, `-O2 -fvect-cost-model=dynamic` | 1 | 1.00 | 2.04 |
| range-inner loop, `-O2 -fvect-cost-model=dynamic` | 6 | 0.31 | 0.63 |
| same, two figures runs with other jobs on the machine | 6 | | 0.71 and 0.93 |

The pair-outer and range-inner versions gave identical `expected.txt` files for the smoke, north, commands, disrupt and resets scenes and identical lane vectors for the lanes scene. The unit tests also compare `run_lanes` with a plain one-state-at-a-time recursion on random windows with many ties. The benchmark is not committed, and its figures are from one run each.
