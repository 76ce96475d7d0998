#!/usr/bin/env bash
# Full-grid runs at 60 and 63 rpm with the lanes' busy fraction of each row, outside CI
set -uo pipefail
cd "$(dirname "$0")/../.."
mkdir -p build/tb/scenes

# Each scene runs in PARTS pieces side by side, each from the model's stores
# at its first row, because one piece of 2,032 rows takes about nine hours
# at 1.8 ms of device time a minute.
PARTS=${PARTS:-6}

run() {
  local rpm=$1 part=$2 name=full_grid_${1}rpm status=0
  local scene=build/tb/scenes/${name}_part$part.scene
  local scan row rows
  read -r scan row rows < <(awk '$1 == "preload" { print $3, $4, $5 }' "tests/cases/release/$name.scene")
  local size=$(( rows / PARTS ))
  local first=$(( row + (part - 1) * size ))
  [ "$part" -eq "$PARTS" ] && size=$(( rows - (PARTS - 1) * size ))

  # Rows past the end of the scan belong to the next one
  local naz=$(( 1 << $(awk '$1 == "az_bits" { print $3 }' "tests/cases/release/$name.scene") ))
  sed "s/^preload = .*/preload = $(( scan + first / naz )) $(( first % naz )) $size/" \
    "tests/cases/release/$name.scene" > "$scene"

  LANE_BUSY=1 CASE_TIMEOUT=${CASE_TIMEOUT:-172800} tests/run_case.sh "$scene" || status=1
  python3 tb/top/lane_busy_report.py "build/tb/cases/${name}_part$part/lane_busy.txt" "$rpm" || status=1
  return $status
}

pids=()
logs=()
for rpm in 60 63; do
  for part in $(seq 1 "$PARTS"); do
    log=build/tb/full_grid_${rpm}rpm_part$part.log
    run "$rpm" "$part" > "$log" 2>&1 &
    pids+=($!)
    logs+=("$log")
  done
done

status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
cat "${logs[@]}"
exit $status
