#!/bin/bash
# Plants one fault at a time in a copy of a unit and requires its testbench
# to fail. A fault whose text is not found exactly once stops the run.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/host/mutants}
mkdir -p "$out"

# file|testbench|original text|planted text
faults=(
  "rtl/control/register_bus.sv|register_bus|(sequence_ahead != 0 && !sequence_ahead[15])|(!sequence_ahead[15])"
  "rtl/control/register_bus.sv|register_bus|end else if (gap == 6'(GAP_CYCLES - 1)) begin|end else if (1'b0) begin"
  "rtl/control/register_bus.sv|register_bus|(arrived == 2'b11 && b_first)|(arrived == 2'b11 && !b_first)"
  "rtl/eth/eth_rx.sv|eth_port|assign fcs_ok = fcs_low && fcs_high && long_enough;|assign fcs_ok = long_enough;"
  "rtl/eth/eth_tx.sv|eth_port|if (reply_count >= 8'd23 && reply_header_ok && reply_count == reply_final) begin|if (reply_count >= 8'd23) begin"
  "rtl/eth/eth_tx.sv|eth_port|4'd4: sum_word = 16'h4011;|4'd4: sum_word = 16'h4010;"
  "rtl/eth/eth_tx.sv|eth_port|else payload_discard <= payload_close;|else payload_discard <= 1'b0;"
  "rtl/control/boot_control.sv|boot_control|assign golden_range = flash_address[23:0] < UPDATE_START;|assign golden_range = flash_address[23:0] < 24'h700000;"
  "rtl/control/boot_control.sv|boot_control|if (GOLDEN && word_in == TRIAL_WORD) begin|if (GOLDEN && word_in == TRIAL_WORD && 1'b0) begin"
  "rtl/control/boot_control.sv|flash_page|register_address == 3'd2 && !busy_sent[1])|register_address == 3'd2 && !busy)"
  "rtl/control/register_bus.sv|register_bus|base == 32'(MASK_DATA_ADDRESS)) return base;|base == 32'(FLASH_DATA)) return base;"
  "rtl/control/mask_control.sv|mask_page|if (north && waiting_valid && released) begin|if (north && waiting_valid) begin"
  "rtl/control/mask_control.sv|mask_page|else writes_owed <= writes_owed + 8'(load_accept) - 8'(load_done);|else writes_owed <= '0;"
  "rtl/control/mask_control.sv|mask_page|assign read_keep = read_word && read_stale == 0 && read_state == READ_WORDS;|assign read_keep = read_word && read_state == READ_WORDS;"
  "rtl/control/mask_control.sv|mask_control|if (load_state == LOAD_WAIT) load_state <= LOAD_IDLE;|if (load_state != LOAD_IDLE) load_state <= LOAD_IDLE;"
  "rtl/control/mask_control.sv|mask_control|assign read_keep = read_word && read_stale == 0 && read_state == READ_WORDS;|assign read_keep = read_word && read_state == READ_WORDS;"
  "rtl/control/mask_control.sv|mask_control|assign open_ok = !busy && !loss_unreported && setting.page != {open_page, !open_page}|assign open_ok = !busy && setting.page != {open_page, !open_page}"
  "rtl/control/mask_control.sv|mask_control|localparam int PAGE_SHIFT = AZ_BITS + RANGE_BITS - 2;|localparam int PAGE_SHIFT = AZ_BITS + RANGE_BITS - 1;"
  "rtl/control/mask_control.sv|mask_control|if (crossing_close) writes_owed <= '0;|if (1'b0) writes_owed <= '0;"
  "rtl/control/mask_control.sv|mask_control|&& held != {open_page, !open_page};|;"
  "rtl/eth/eth_rx.sv|eth_port|frame_room <= room;|frame_room <= 1'b1;"
  "rtl/eth/eth_rx.sv|eth_port|else if (!in_valid) bad <= 1'b0;|else if (state != FRAME) bad <= 1'b0;"
  "rtl/eth/eth_rx.sv|eth_port|assign arp_accept = decided && fcs_ok && arp_ok && !arp_waiting;|assign arp_accept = decided && fcs_ok && arp_ok;"
)

caught=0
index=0
for fault in "${faults[@]}"; do
  index=$((index + 1))
  IFS='|' read -r file bench original planted extra <<< "$fault"
  if [ -n "$extra" ]; then
    echo "FAIL fault $index: its texts hold a '|', which separates the fields"
    exit 1
  fi
  directory="$out/$index"
  rm -rf "$directory"
  mkdir -p "$directory/rtl"
  count=$(grep -cF -- "$original" "$root/$file")
  if [ "$count" != 1 ]; then
    echo "FAIL fault $index: text found $count times in $file"
    exit 1
  fi
  copy="$directory/rtl/$(basename "$file")"
  ORIGINAL="$original" PLANTED="$planted" python3 -c '
import os, sys
text = open(sys.argv[1]).read()
open(sys.argv[2], "w").write(text.replace(os.environ["ORIGINAL"], os.environ["PLANTED"]))
' "$root/$file" "$copy"
  # The testbench build takes the planted copy in place of the original file
  make -s -C "$root/tb/dev/host" BUILD="$directory/build" SUBSTITUTE="$root/$file=$copy" "$bench" \
    > "$directory/run.log" 2>&1
  status=$?

  # A copy that does not build has caught nothing
  if [ ! -x "$directory/build/$bench/run" ]; then
    echo "FAIL fault $index: planted copy of $(basename "$file") does not build, see $directory/run.log"
  elif [ $status -ne 0 ]; then
    caught=$((caught + 1))
    echo "caught fault $index in $(basename "$file") by tb_$bench"
  else
    echo "MISSED fault $index in $(basename "$file"): tb_$bench passed"
  fi
done

echo "faults caught: $caught of ${#faults[@]}"
test "$caught" -eq "${#faults[@]}"
