#!/usr/bin/env bash
# Developer runs of the lane array testbenches. "full" adds the 1,024-cell
# grid and the model vectors, and a case name runs that case alone.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${LANES_BUILD:-$root/build/lanes/sim}
rtl=${LANES_RTL:-$root/rtl}
mkdir -p "$build"

for tool in iverilog vvp yosys yosys-config; do
  command -v "$tool" > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

sources=(
  "$rtl/common/tbd_pkg.sv"
  "$rtl/common/tbd_block_ram.sv"
  "$rtl/common/tbd_register_slice.sv"
  "$rtl/update/lane_fifo.sv"
  "$rtl/update/lane_window.sv"
  "$rtl/update/lane_multiplier.sv"
  "$rtl/update/lane_core.sv"
  "$rtl/update/lane_array.sv"
  "$root/sim/primitives/MULT18X18D.v"
  "$root/tb/dev/lanes/lane_array_tb.sv"
)

# name range_bits rows seed ready_percent stall_row stale_row. The netlist
# case runs the ECP5 netlist from synth_ecp5 with the cell models of the
# installed Yosys and the project's multiplier model. The model case runs
# rows 29 to 36 of the lanes scene, written by tbd_model lanes, which cover
# window validity 0, 16, 24, 28, 30 and 31 and the pair 87 step. The stale
# case shifts a partly loaded row into a window whose valid bits differ.
cases=(
  "small 5 8 1 70 -1 -1"
  "stall 5 6 2 90 2 3"
  "medium 6 5 3 50 -1 -1"
  "step87 8 2 4 80 -1 -1"
  "stale 5 6 4 90 -1 3"
  "netlist 5 2 1 70 -1 -1"
)
cases+=("step261 10 2 5 80 -1 -1" "model 8 8 29 100 -1 -1")
only=${1:-default}

failed=0
ran=0
if [[ "$only" == "default" || "$only" == "full" || "$only" == "lint" ]]; then
  ran=$((ran + 1))
  if ! command -v verilator > /dev/null; then
    echo "FAIL  lint  (verilator not found)"
    failed=1
  elif verilator --lint-only -Wall --timescale 1ns/1ps "$root/tb/dev/lanes/lint.vlt" -v "${sources[8]}" \
      "${sources[@]:0:8}" --top-module lane_array > "$build/lint.log" 2>&1; then
    echo "pass  lint"
  else
    echo "FAIL  lint  (see $build/lint.log)"
    failed=1
  fi
fi
for entry in "${cases[@]}"; do
  read -r name bits rows seed ready stall stale <<< "$entry"
  case "$only" in
    default) [[ "$name" == "step261" || "$name" == "model" ]] && continue ;;
    full) ;;
    *) [[ "$name" == "$only" ]] || continue ;;
  esac
  ran=$((ran + 1))
  image="$build/$name.vvp"
  log="$build/$name.log"
  design=("${sources[@]}")
  defines=()
  if [[ "$name" == "netlist" ]]; then
    cells=$(yosys-config --datdir)/lattice
    [[ -f "$cells/cells_sim_ecp5.v" ]] || { echo "FAIL  $name  (no ECP5 cell models)"; failed=1; continue; }
    # The installed model file includes the flip-flop and I/O cells twice,
    # and declares DP16KD as an empty black box in place of the project's model
    grep -v '^`include "cells_\(ff\|io\).vh"' "$cells/cells_sim_ecp5.v" |
      awk '/^\(\* blackbox \*\)$/ { held = $0; next }
           /^module DP16KD\(/ { skip = 1 }
           !skip && held != "" { print held }
           { held = "" }
           !skip { print }
           skip && /^endmodule/ { skip = 0 }' > "$build/cells_sim_ecp5.v"
    if ! yosys -q -l "$build/netlist_synth.log" -p "read_slang -D SYNTHESIS -v $(yosys-config --datdir)/ecp5/cells_bb.v -G RANGE_BITS=$bits ${sources[*]:0:8} --top lane_array; synth_ecp5 -nowidelut -top lane_array; write_verilog -noattr $build/lane_array_netlist.v" > /dev/null 2>&1; then
      echo "FAIL  $name  (synthesis failed, see $build/netlist_synth.log)"
      failed=1
      continue
    fi
    design=("$build/lane_array_netlist.v" "$build/cells_sim_ecp5.v" "${sources[8]}" "$root/sim/primitives/DP16KD.v"
            "${sources[9]}")
    defines=(-DNETLIST "-I$cells")
  fi
  if [[ "$name" == "model" ]]; then
    model=$root/build/model/tbd_model
    vectors=$build/vectors
    [[ -x "$model" ]] || { echo "FAIL  $name  (no $model, build it with make -C model)"; failed=1; continue; }
    rm -rf "$vectors"
    if ! "$model" lanes "$root/tests/cases/lanes.scene" "$vectors" > "$build/vectors.log" 2>&1; then
      echo "FAIL  $name  (tbd_model lanes failed, see $build/vectors.log)"
      failed=1
      continue
    fi
    if ! iverilog -g2012 -s lane_vectors_tb -o "$image" "${sources[@]:0:8}" "$root/tb/dev/lanes/lane_vectors_tb.sv" > "$log" 2>&1; then
      echo "FAIL  $name  (does not build, see $log)"
      failed=1
      continue
    fi
    timeout 3600 vvp -n "$image" "+vectors=$vectors" "+first=$seed" "+count=$rows" > "$log" 2>&1 || true
  elif ! iverilog -g2012 -s lane_array_tb -o "$image" "${defines[@]}" \
      -Plane_array_tb.RANGE_BITS="$bits" -Plane_array_tb.ROWS="$rows" -Plane_array_tb.SEED="$seed" \
      -Plane_array_tb.READY_PERCENT="$ready" -Plane_array_tb.STALL_ROW="$stall" \
      -Plane_array_tb.STALE_ROW="$stale" "${design[@]}" > "$log" 2>&1; then
    echo "FAIL  $name  (does not build, see $log)"
    failed=1
    continue
  else
    timeout 1800 vvp -n "$image" > "$log" 2>&1 || true
  fi
  if grep -q "^PASS" "$log" && ! grep -qE "FAIL|ERROR|Error|error" "$log"; then
    echo "pass  $name  $(grep '^PASS' "$log")"
  else
    echo "FAIL  $name  (see $log)"
    grep -m 5 -E "FAIL|ERROR|Error|error" "$log" || tail -n 3 "$log"
    failed=1
  fi
done
if [[ $ran -eq 0 ]]; then
  echo "FAIL: no case named $only"
  exit 1
fi
exit $failed
