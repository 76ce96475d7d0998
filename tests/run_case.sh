#!/usr/bin/env bash
# Runs scenes through the model and the pin-level testbench: tests/run_case.sh <scene>...
set -uo pipefail
cd "$(dirname "$0")/.."
ROOT=$(pwd)
SIM=${SIM:-verilator}
BUILD_TB=${BUILD_TB:-$ROOT/build/tb}
CASE_TIMEOUT=${CASE_TIMEOUT:-1800}
STOP_NS=${STOP_NS:-}
MODEL=$ROOT/build/tb/model/tbd_model

passed=0
failed=0

finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
}

if [ $# -eq 0 ]; then
  echo "usage: tests/run_case.sh <scene>..."
  failed=1
  finish
fi

mkdir -p "$ROOT/build/tb"
if ! make -s -C model BUILD="$ROOT/build/tb/model" > "$ROOT/build/tb/model.log" 2>&1; then
  tail -20 "$ROOT/build/tb/model.log"
  echo "FAIL model build"
  failed=$#
  finish
fi

for scene in "$@"; do
  case "$scene" in
    */*) scene_file=$scene ;;
    *) scene_file=$ROOT/tests/cases/$scene.scene ;;
  esac
  name=$(basename "$scene_file" .scene)
  case_dir=$BUILD_TB/cases/$name
  rm -rf "$case_dir"
  mkdir -p "$case_dir"

  # Scene files from the model
  if ! "$MODEL" generate "$scene_file" "$case_dir" > "$case_dir/generate.log" 2>&1; then
    cat "$case_dir/generate.log"
    echo "FAIL $name: model generate"
    failed=$((failed + 1))
    continue
  fi
  az_bits=$(awk '$1 == "az_bits" { print $2 }' "$case_dir/config.txt")
  range_bits=$(awk '$1 == "range_bits" { print $2 }' "$case_dir/config.txt")

  # Testbench build for that grid, kept between runs
  if ! make -s -C tb top SIM="$SIM" BUILD="$BUILD_TB" AZ_BITS="$az_bits" RANGE_BITS="$range_bits" \
       > "$case_dir/build.log" 2>&1; then
    tail -30 "$case_dir/build.log"
    echo "FAIL $name: testbench build"
    failed=$((failed + 1))
    continue
  fi
  binary=$BUILD_TB/top_${SIM}_${az_bits}_${range_bits}/tb_top

  # Simulation, run from the case folder so coverage data lands there. A
  # stop time cuts the run short for the four-state check.
  arguments=("+case=$case_dir")
  [ -n "$STOP_NS" ] && arguments+=("+stop_ns=$STOP_NS")
  [ -n "${LANE_BUSY:-}" ] && arguments+=("+lane_busy=$case_dir/lane_busy.txt")
  if [ "$SIM" = icarus ]; then
    command=(vvp -n "$binary" "${arguments[@]}")
  else
    command=("$binary" "${arguments[@]}")
  fi
  start=$(date +%s)
  ( cd "$case_dir" && timeout "$CASE_TIMEOUT" "${command[@]}" ) > "$case_dir/sim.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  grep -E "ERROR|Error|FATAL|Fatal|^tb:" "$case_dir/sim.log" | head -40

  verdict=ok
  if [ "$status" -eq 124 ]; then
    echo "$name: simulation timed out after $CASE_TIMEOUT s"
    verdict=fail
  elif [ "$status" -ne 0 ]; then
    echo "$name: simulator exited with status $status"
    verdict=fail
  fi
  if ! grep -qx "errors 0" "$case_dir/tb_result.txt" 2>/dev/null; then
    echo "$name: testbench checks failed or did not finish"
    verdict=fail
  fi

  # Model comparison, which a shortened run cannot pass
  if [ -z "$STOP_NS" ]; then
    "$MODEL" check "$case_dir" > "$case_dir/check.log" 2>&1
    check_status=$?
    grep -E "FAIL|passed" "$case_dir/check.log" | head -40
    if [ "$check_status" -ne 0 ]; then
      echo "$name: model check failed"
      verdict=fail
    fi
  else
    echo "$name: stopped at $STOP_NS ns, model comparison not part of this run"
  fi

  if [ "$verdict" = ok ]; then
    echo "PASS $name ($seconds s)"
    passed=$((passed + 1))
  else
    echo "FAIL $name ($seconds s), logs in $case_dir"
    failed=$((failed + 1))
  fi
done

finish
