# Planted faults

`faults.csv` lists the faults that CI plants, one per row. `scripts/plant_faults.py draw --seed S --count N` adds rows: it picks a line of the RTL (`rtl/**/*.sv`), the constraints (`constraints/tbd.lpf`) or the place-and-route settings (`flow/pnr.sh`) and a fault from the fixed operators for that kind of file. It keeps only faults that still build.

| Kind | Operators | Check |
|---|---|---|
| RTL | `invert-condition`, `swap-operands`, `off-by-one`, `flip-bit`, `drop-reset-term` | `smoke` (top-level testbench) |
| Constraints | `change-io-type`, `move-locate` (to a free pin of another bank), `lower-frequency` (to 80%), `remove-constraint` | `pin-plan` |
| Flow settings | `drop-option`, `change-option` on `--speed`, `--placer` and `--lpf` | `timing` (place and route, then the timing report) |

`scripts/plant_faults.py check` (`make faults`) runs each check once on a clean copy of the tree, which must pass, and then once per fault on a copy with that fault applied. A fault is caught when its check fails. An RTL fault is first given to lint and to the unit testbenches (stopping at the first that fails), because CI fails on any of its checks, and the line of the result names the check that caught it. A fault in the link receiver (`rtl/link/`) that passes its own check is then given to the link eye testbench (`make -C tb/dev/infra link_eye`, CI stage `link-eye`), because the smoke scene's transmitter is clean and its link also locks with the input delay left at tap 0. For the timing check, which may miss its targets on the clean tree in CI, a fault is caught when the report rejects the run or gives a worse verdict than the clean run. The check fails unless every active fault is caught.

A row is found again by the fingerprint of its line, first in its own file and then in the other files of its kind. When the line has been rewritten, the most similar line to which the operator still applies takes the fault. Rows are never rewritten and later draws only add rows. A row leaves the table only when its fault no longer builds or its logic has been deleted. A fault shown to be equivalent to the design stays in the table with `status` set to `equivalent` and the reason in `note`, and a new row is drawn in its place.
