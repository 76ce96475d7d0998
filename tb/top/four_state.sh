#!/usr/bin/env bash
# Four-state run of the smoke scene on a netlist: tb/top/four_state.sh <netlist.v> <folder> <stop_ns>
set -uo pipefail
if [ $# -ne 3 ]; then
  echo "usage: tb/top/four_state.sh <netlist.v> <folder> <stop_ns>"
  exit 2
fi
NETLIST=$1
FOLDER=$2
STOP_NS=$3
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
DATDIR=$(yosys-config --datdir)
MODEL=$ROOT/build/tb/model/tbd_model
TIMEOUT=${CASE_TIMEOUT:-1800}
mkdir -p "$FOLDER"

fail() {
  echo "FAIL four-state: $1"
  exit 1
}

[ -f "$NETLIST" ] || fail "no netlist $NETLIST"

# Checker from the netlist's pins and tristate drivers
python3 "$ROOT/tb/top/four_state_check.py" "$NETLIST" "$FOLDER/four_state_check.sv" "$ROOT/rtl/top/tbd_top.sv" \
  || fail "checker not generated"

# Icarus build with the checker as a second root
iverilog -g2012 -s tb_top -s four_state_check -DNETLIST -DUSRMCLK_NET=tb_top.flash_clock -I "$DATDIR/lattice" \
  -o "$FOLDER/tb_top.vvp" \
  "$ROOT/rtl/common/tbd_pkg.sv" "$NETLIST" "$ROOT/sim/primitives/netlist/yosys_cells.v" "$DATDIR/simcells.v" \
  "$ROOT"/sim/primitives/*.v \
  "$ROOT"/tb/top/{link_transmitter,antenna_driver,rgmii_phy,sdram_bus,spi_flash}.sv \
  "$ROOT/tb/top/tb_top.sv" "$FOLDER/four_state_check.sv" > "$FOLDER/build.log" 2>&1 \
  || { tail -30 "$FOLDER/build.log"; fail "Icarus build"; }

# Smoke scene from the model
make -s -C "$ROOT/model" BUILD="$ROOT/build/tb/model" > "$FOLDER/model.log" 2>&1 || fail "model build"
CASE=$FOLDER/cases/smoke
rm -rf "$CASE"
mkdir -p "$CASE"
"$MODEL" generate "$ROOT/tests/cases/smoke.scene" "$CASE" > "$CASE/generate.log" 2>&1 || fail "model generate"

start=$(date +%s)
( cd "$CASE" && timeout "$TIMEOUT" vvp -n "$FOLDER/tb_top.vvp" "+case=$CASE" "+stop_ns=$STOP_NS" ) > "$CASE/sim.log" 2>&1
status=$?
echo "simulated $STOP_NS ns in $(( $(date +%s) - start )) s"
grep -E "ERROR|FATAL|^tb:|four_state:" "$CASE/sim.log" | head -40

[ "$status" -eq 124 ] && fail "timed out after $TIMEOUT s"
[ "$status" -ne 0 ] && fail "vvp exited with status $status"
grep -qx "errors 0" "$CASE/tb_result.txt" 2>/dev/null || fail "testbench checks failed or did not finish"
grep -qx "four_state: PASS" "$CASE/sim.log" || fail "unknown values or reset window not covered"
echo "PASS four-state"
