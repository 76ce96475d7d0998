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

# Runs started side by side share the model and testbench builds, so every
# build holds one lock
mkdir -p "$ROOT/build/tb"
LOCK=$ROOT/build/tb/build.lock
if ! flock "$LOCK" make -s -C model BUILD="$ROOT/build/tb/model" > "$ROOT/build/tb/model.log" 2>&1; then
  tail -20 "$ROOT/build/tb/model.log"
  echo "FAIL model build"
  failed=$#
  finish
fi

# Builds the testbench for a run folder's grid and image, runs the simulator
# in that folder and checks the result. Sets verdict to fail on any miss and
# adds the simulator's run time to seconds.
run_folder() {
  local folder=$1 image=$2
  shift 2
  local az_bits range_bits binary command status check_status start
  az_bits=$(awk '$1 == "az_bits" { print $2 }' "$folder/config.txt")
  range_bits=$(awk '$1 == "range_bits" { print $2 }' "$folder/config.txt")

  # Testbench build for that grid and image, kept between runs
  if ! flock "$LOCK" make -s -C tb top SIM="$SIM" BUILD="$BUILD_TB" AZ_BITS="$az_bits" RANGE_BITS="$range_bits" IMAGE="$image" \
       > "$folder/build.log" 2>&1; then
    tail -30 "$folder/build.log"
    echo "$name: testbench build failed"
    verdict=fail
    return
  fi
  binary=$BUILD_TB/top_${SIM}_${az_bits}_${range_bits}
  [ "$image" = update ] && binary=${binary}_update
  binary=$binary/tb_top

  # Simulation, run from the folder so coverage data lands there. A stop
  # time cuts the run short for the four-state check.
  arguments=("+case=$folder" "${scene_options[@]}" "$@")
  [ -n "$STOP_NS" ] && arguments+=("+stop_ns=$STOP_NS")
  [ -n "${LANE_BUSY:-}" ] && arguments+=("+lane_busy=$folder/lane_busy.txt")
  if [ "$SIM" = icarus ]; then
    command=(vvp -n "$binary" "${arguments[@]}")
  else
    command=("$binary" "${arguments[@]}")
  fi
  start=$(date +%s)
  ( cd "$folder" && timeout "$CASE_TIMEOUT" "${command[@]}" ) > "$folder/sim.log" 2>&1
  status=$?
  seconds=$(( seconds + $(date +%s) - start ))
  grep -E "ERROR|Error|FATAL|Fatal|^tb:" "$folder/sim.log" | head -40

  if [ "$status" -eq 124 ]; then
    echo "$name: simulation timed out after $CASE_TIMEOUT s"
    verdict=fail
  elif [ "$status" -ne 0 ]; then
    echo "$name: simulator exited with status $status"
    verdict=fail
  fi
  if ! grep -qx "errors 0" "$folder/tb_result.txt" 2>/dev/null; then
    echo "$name: testbench checks failed or did not finish"
    verdict=fail
  fi

  # Model comparison, which a shortened run cannot pass
  if [ -z "$STOP_NS" ]; then
    "$MODEL" check "$folder" > "$folder/check.log" 2>&1
    check_status=$?
    grep -E "FAIL|passed" "$folder/check.log" | head -40
    if [ "$check_status" -ne 0 ]; then
      echo "$name: model check failed"
      verdict=fail
    fi
  else
    echo "$name: stopped at $STOP_NS ns, model comparison not part of this run"
  fi
}

for scene in "$@"; do
  case "$scene" in
    */*) scene_file=$scene ;;
    *) scene_file=$ROOT/tests/cases/$scene.scene ;;
  esac
  name=$(basename "$scene_file" .scene)
  case_dir=$BUILD_TB/cases/$name
  rm -rf "$case_dir"
  mkdir -p "$case_dir"

  # Testbench options of the scene, from its "# testbench:" lines
  read -r -a scene_options <<< "$(sed -n 's/^# testbench: *//p' "$scene_file" | tr '\n' ' ')"

  # Scene files from the model
  if ! "$MODEL" generate "$scene_file" "$case_dir" > "$case_dir/generate.log" 2>&1; then
    cat "$case_dir/generate.log"
    echo "FAIL $name: model generate"
    failed=$((failed + 1))
    continue
  fi

  verdict=ok
  seconds=0
  if [ -f "$case_dir/boots.txt" ]; then
    # A boot scene runs one configuration of the device after another, each
    # starting from the flash that the one before left
    flash=$case_dir/flash.txt
    while read -r index image folder; do
      echo "$name: configuration $index, $image image"
      run_folder "$case_dir/$folder" "$image" "+flash_in=$flash" "+flash_out=$case_dir/$folder/flash_out.txt" < /dev/null
      flash=$case_dir/$folder/flash_out.txt
      [ -f "$flash" ] || { echo "$name: configuration $index left no flash file"; verdict=fail; break; }
    done < "$case_dir/boots.txt"
  else
    run_folder "$case_dir" golden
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
