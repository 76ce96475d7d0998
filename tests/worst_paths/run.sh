#!/usr/bin/env bash
# Worst-path listing on the out-of-context FIFO, on broken copies of its files and on single cells
set -uo pipefail
cd "$(dirname "$0")/../.."

out=build/tests/worst_paths
OUT=$out flow/ooc/fifo.sh 32 9 8 1 > /dev/null || { echo "worst paths test: FIFO run failed"; echo "0 passed, 1 failed"; exit 1; }

passed=0
failed=0

# check NAME EXPECTED_STATUS PATTERN FILE_OPTIONS...
check() {
  local name=$1 expected=$2 pattern=$3
  shift 3
  local files=(--sdf "$out/speed8_seed1.sdf" --netlist "$out/speed8_seed1_routed.json"
               --report "$out/speed8_seed1.json" --log "$out/speed8_seed1.log")
  python3 scripts/worst_paths.py "$out" --design fifo_ooc "${files[@]}" "$@" > "$out/$name.txt"
  local status=$?
  if [[ $status -eq $expected ]] && grep -q -- "$pattern" "$out/$name.txt"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $status, expected $expected and '$pattern'"
    failed=$((failed + 1))
  fi
}

check good 0 "^Worst paths: PASS"

# The FIFO's status compare feeds a register of the wrapper
check cross_unit 1 "cross-unit paths among the worst"  --cross-unit-fails

# Broken inputs
sdf=$out/speed8_seed1.sdf
head -n "$(( $(wc -l < "$sdf") / 2 ))" "$sdf" > "$out/cut_line.sdf"
check cut_at_line 2 "cut short" --sdf "$out/cut_line.sdf"

head -c "$(( $(wc -c < "$sdf") / 3 ))" "$sdf" > "$out/cut_byte.sdf"
check cut_in_line 2 "ERROR" --sdf "$out/cut_byte.sdf"

sed '0,/(IOPATH/s//(PATHPULSE/' "$sdf" > "$out/foreign.sdf"
check foreign_line 2 "unparsed SDF line" --sdf "$out/foreign.sdf"

grep -v "SETUPHOLD" "$sdf" > "$out/no_checks.sdf"
check no_checks 2 "no timing checks" --sdf "$out/no_checks.sdf"

check missing_report 2 "missing" --report "$out/absent.json"

sed '/Routing complete/,$ s/^Info: \([0-9.]*\) ns logic/Info: 9\1 ns logic/' "$out/speed8_seed1.log" > "$out/shifted.log"
check disagreement 1 "against nextpnr" --log "$out/shifted.log"

grep -v "Critical path report for clock" "$out/speed8_seed1.log" > "$out/no_critical.log"
check no_critical_path 2 "no critical path report" --log "$out/no_critical.log"

# Single cells of the image's port crossings, as the routed runs named them
python3 tests/worst_paths/units.py > "$out/units.txt"
status=$?
cat "$out/units.txt"
passed=$((passed + $(grep -c '^PASS' "$out/units.txt")))
failed=$((failed + $(grep -c '^FAIL' "$out/units.txt")))
if [[ $status -ne 0 ]] && ! grep -q '^FAIL' "$out/units.txt"; then
  echo "FAIL units: exit $status"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
