#!/usr/bin/env bash
# Full image through the nextpnr packer alone, with the committed constraints
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${NETLIST:-build/flow/synth/tbd_top.json}
out=${OUT:-build/flow/packed}
mkdir -p "$out"
rm -f "$out/tbd_top.json"

status=0
nextpnr-ecp5 --85k --package CABGA756 --speed "${SPEED:-8}" --lpf constraints/tbd.lpf --json "$netlist" \
  --pack-only --write "$out/tbd_top.tmp.json" --log "$out/nextpnr.log" > /dev/null 2>&1 || status=$?

# nextpnr can stop after packing with an error that still leaves a netlist
if [[ $status -ne 0 ]] || grep -q '^ERROR:' "$out/nextpnr.log" || [[ ! -s $out/tbd_top.tmp.json ]]; then
  echo "pack: FAIL, nextpnr exit $status (see $out/nextpnr.log)" >&2
  grep '^ERROR:' "$out/nextpnr.log" >&2 || true
  exit 1
fi
mv "$out/tbd_top.tmp.json" "$out/tbd_top.json"
grep -E '^Info:[[:space:]]+(TRELLIS_IO|IOLOGIC|SIOLOGIC|TRELLIS_FF|TRELLIS_COMB|DP16KD|MULT18X18D|EHXPLLL): ' "$out/nextpnr.log" || true
echo "pack: packed into $out/tbd_top.json"
