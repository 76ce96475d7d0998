#!/usr/bin/env bash
# Boot flash image: the golden bitstream at 0 and the update at 0x800000, in
# a 128 Mbit flash. ecpmulti writes 0x800000 into the golden bitstream as its
# next boot address, and 0 into the update. The image is padded with 0xFF to
# the size of the flash, so the flag sector is written erased.
set -euo pipefail
cd "$(dirname "$0")/.."

golden=${GOLDEN:-build/flow/pnr/speed8-seed1/tbd_top.config}
update=${UPDATE:-build/flow/pnr-update/speed8-seed1/tbd_top.config}
out=${OUT:-build/flow/flash}
mkdir -p "$out"

ecppack --input "$golden" --bit "$out/golden.bit"
ecppack --input "$update" --bit "$out/update.bit"
ecpmulti --flashsize 128 --input "$out/golden.bit" --input "$out/update.bit" --address 0x800000 \
  --output "$out/flash.tmp.bin"

size=$(stat -c %s "$out/flash.tmp.bin")
head -c $((0x1000000 - size)) /dev/zero | tr '\0' '\377' >> "$out/flash.tmp.bin"
mv "$out/flash.tmp.bin" "$out/flash.bin"

python3 scripts/flash_layout.py "$out/flash.bin" --golden "$golden" --update "$update"
