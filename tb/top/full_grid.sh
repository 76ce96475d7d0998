#!/usr/bin/env bash
# Full-grid runs at 60 and 63 rpm with the lanes' busy fraction of each row, outside CI
set -uo pipefail
cd "$(dirname "$0")/../.."
mkdir -p build/tb

# Both runs side by side, each about three hours
run() {
  local rpm=$1 name=full_grid_${1}rpm status=0
  LANE_BUSY=1 CASE_TIMEOUT=${CASE_TIMEOUT:-172800} tests/run_case.sh "tests/cases/release/$name.scene" || status=1
  python3 tb/top/lane_busy_report.py "build/tb/cases/$name/lane_busy.txt" "$rpm" || status=1
  return $status
}

run 60 > build/tb/full_grid_60rpm.log 2>&1 &
first=$!
run 63 > build/tb/full_grid_63rpm.log 2>&1 &
second=$!

status=0
wait $first || status=1
wait $second || status=1
cat build/tb/full_grid_60rpm.log build/tb/full_grid_63rpm.log
exit $status
