#!/usr/bin/env bash
# Full-size synthesis of tbd_top for the LFE5U-85F
set -euo pipefail
cd "$(dirname "$0")/.."

out=${OUT:-build/flow/synth}
golden=${GOLDEN:-1}
mkdir -p "$out"
flow/sources.sh > "$out/sources.f"

# Read the ECP5 cell declarations as a library, so that read_slang elaborates
# primitive parameters and leaves the cells as black boxes for nextpnr.
# SYNTHESIS leaves out the simulation-only checks of the units. GOLDEN 0
# builds the update image.
cells=$(yosys-config --datdir)/ecp5/cells_bb.v

yosys -q -l "$out/yosys.log" -p "
  read_slang -D SYNTHESIS -v $cells -f $out/sources.f --top tbd_top -G GOLDEN=$golden
  synth_ecp5 -nowidelut -top tbd_top -json $out/tbd_top.tmp.json
  tee -q -o $out/utilization.txt stat
"
mv "$out/tbd_top.tmp.json" "$out/tbd_top.json"

# Share of the device, a CCU2C counting as two LUTs
awk '
  /^=== / { top = ($2 == "tbd_top") }
  !top { next }
  $2 == "LUT4" { lut += $1 } $2 == "CCU2C" { lut += 2 * $1 } $2 == "TRELLIS_FF" { ff += $1 }
  $2 == "DP16KD" { ram += $1 } $2 == "MULT18X18D" { mult += $1 } $2 == "TRELLIS_DPR16X4" { lutram += $1 }
  END {
    printf "LUT4        %6d of 83640  %5.1f%%\n", lut, 100 * lut / 83640
    printf "TRELLIS_FF  %6d of 83640  %5.1f%%\n", ff, 100 * ff / 83640
    printf "DPR16X4     %6d\n", lutram
    printf "DP16KD      %6d of   208  %5.1f%%\n", ram, 100 * ram / 208
    printf "MULT18X18D  %6d of   156  %5.1f%%\n", mult, 100 * mult / 156
  }' "$out/utilization.txt" | tee "$out/share.txt"
