#!/usr/bin/env bash
# Full-grid runs at 60 and 63 rpm with the lanes' busy fraction of each row, outside CI
set -uo pipefail
cd "$(dirname "$0")/../.."
status=0
for rpm in 60 63; do
  name=full_grid_${rpm}rpm
  LANE_BUSY=1 CASE_TIMEOUT=${CASE_TIMEOUT:-172800} tests/run_case.sh "tests/cases/release/$name.scene" || status=1
  python3 tb/top/lane_busy_report.py "build/tb/cases/$name/lane_busy.txt" "$rpm" || status=1
done
exit $status
