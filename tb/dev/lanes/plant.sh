#!/usr/bin/env bash
# Plants known faults in copies of the lane RTL and checks that the developer
# testbench fails on each one.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$root/build/lanes/plant

# name | file | case | original text | planted text
faults=(
  "tie-index|update/lane_core.sv|small|~cell_index_6[q][side]|cell_index_6[q][side]"
  "row-offset|update/lane_core.sv|small|2'(chosen + step - 3'd1)|2'(chosen - step - 3'd1)"
  "crossbar-address|update/lane_array.sv|small|column_address[reader[p]]|column_address[p / 4]"
  "block-pick|update/lane_array.sv|small|lowest = 3'd1 - cross_step|lowest = 3'd1 + cross_step"
  "saturation|update/lane_core.sv|small|sum[16] ? 16'hFFFF : sum[15:0]|sum[15:0]"
  "drop-flag|update/lane_array.sv|stall|assign drop = word_valid|assign drop = 1'b0 \&\& word_valid"
  "best-tie|update/lane_array.sv|small|word_score[16*side +: 16] > top_score[side]|word_score[16*side +: 16] >= top_score[side]"
  "stale-row|update/lane_array.sv|stall|window_valid_row[row_position[x]] \&\& row_loaded[x];|window_valid_row[row_position[x]];"
  "position-load|update/lane_window.sv|stall|LOAD_WORDS - 1)) position_loaded[5]|LOAD_WORDS - 1)) position_loaded[4]"
  "stale-shift|update/lane_array.sv|stale|shift_apply ? position_loaded[5:1] : position_loaded[4:0]|position_loaded[4:0]"
  "azimuth-table|common/tbd_pkg.sv|small|if (pair >= pair_limit(hypothesis)) return 0;|if (pair >= pair_limit(hypothesis) \|\| pair == 3) return 0;"
)

missed=0
for entry in "${faults[@]}"; do
  IFS='|' read -r name file case original planted <<< "$entry"
  original=${original//\\/}
  planted=${planted//\\/}
  copy=$work/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$root/rtl" "$copy/rtl"
  ORIGINAL="$original" PLANTED="$planted" python3 - "$copy/rtl/$file" <<'PY'
import os, sys
path = sys.argv[1]
text = open(path).read()
original, planted = os.environ["ORIGINAL"], os.environ["PLANTED"]
if text.count(original) != 1:
    sys.exit(f"{path}: expected one match of {original!r}, found {text.count(original)}")
open(path, "w").write(text.replace(original, planted))
PY
  if LANES_RTL=$copy/rtl LANES_BUILD=$copy/sim "$root/tb/dev/lanes/run.sh" "$case" > "$copy/run.txt" 2>&1; then
    echo "MISSED  $name"
    missed=1
  else
    echo "caught  $name  $(grep -m 1 -E 'FAIL|ERROR|error' "$copy/run.txt" "$copy"/sim/*.log 2>/dev/null | head -n 1 | cut -c1-150)"
  fi
done
exit $missed
