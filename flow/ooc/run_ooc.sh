#!/usr/bin/env bash
# Out-of-context synthesis and place-and-route of one unit.
# Usage: flow/ooc/run_ooc.sh <unit> <MHz>, with the unit's read_slang
# arguments (sources, --top, -G overrides) in flow/ooc/<unit>.f.
set -euo pipefail
cd "$(dirname "$0")/../.."

unit=${1:?unit name}
mhz=${2:?target MHz}
arguments=flow/ooc/$unit.f
[[ -f $arguments ]] || { echo "ooc: $arguments does not exist" >&2; exit 1; }
top=$(grep -oE -- '--top[[:space:]]+[A-Za-z_][A-Za-z0-9_]*' "$arguments" | awk '{ print $2 }')
[[ -n $top ]] || { echo "ooc: $arguments names no --top" >&2; exit 1; }
out=build/flow/ooc/$unit
mkdir -p "$out"
cells=$(yosys-config --datdir)/ecp5/cells_bb.v

yosys -q -l "$out/yosys.log" -p "
  read_slang -D SYNTHESIS -v $cells -f $arguments
  synth_ecp5 -nowidelut -top $top -json $out/$unit.json
  tee -q -o $out/utilization.txt stat
"

# Out of context there are no I/O buffers and no global clock routing, so
# the clock is routed in fabric and the figure is a guide, not a sign-off.
nextpnr-ecp5 --85k --package CABGA756 --speed "${SPEED:-8}" --placer static --seed "${SEED:-1}" \
  --out-of-context --freq "$mhz" --json "$out/$unit.json" --report "$out/report.json" \
  --log "$out/nextpnr.log" > /dev/null 2>&1 || true
grep -q '^Info: Routing complete' "$out/nextpnr.log" || { echo "ooc: $unit did not route, see $out/nextpnr.log" >&2; exit 1; }

grep -E '^ +[0-9]+ +(LUT4|TRELLIS_FF|DP16KD|MULT18X18D|CCU2C)$' "$out/utilization.txt" || true
awk '/^Info: Routing complete/ { routed = 1 } routed && /Max frequency for clock/' "$out/nextpnr.log"
