#!/usr/bin/env bash
# Bitstream of the golden image. PROGRAMN reconfiguration from it loads the
# update image at 0x800000, so that address is the next boot address.
set -euo pipefail
cd "$(dirname "$0")/.."

routed=${ROUTED:-build/flow/pnr/speed8-seed1}
out=${OUT:-build/flow/pack}
mkdir -p "$out"

ecppack --bootaddr 0x800000 --input "$routed/tbd_top.config" --bit "$out/tbd_top.tmp.bit"
mv "$out/tbd_top.tmp.bit" "$out/tbd_top.bit"
echo "pack: $(stat -c %s "$out/tbd_top.bit") bytes in $out/tbd_top.bit"
