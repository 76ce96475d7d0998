#!/bin/bash
# Plants one fault at a time in a copy of a unit and requires its testbench to fail
set -u

out=${1:?usage: mutants.sh BUILD_DIRECTORY}
root=$(cd "$(dirname "$0")/../../.." && pwd)
mkdir -p "$out"

# unit|testbench|defines|original text|planted text|occurrence|status. Without
# an occurrence the text must be unique in the file, so a rewritten line stops
# the run instead of passing silently. A row shown to be equivalent keeps its
# place with status equivalent and is reported, not counted.
faults=(
  "sweep_binner|tb_sweep_binner||(sweeps_counted < 4'(SWEEPS_MAX))|(sweeps_counted <= 4'(SWEEPS_MAX))"
  "sweep_binner|tb_sweep_binner||assign good_now = row_qualified && !output_busy;|assign good_now = row_qualified;"
  "sweep_binner|tb_sweep_binner||4'd7: return 17'd9362;|4'd7: return 17'd9363;"
  "sweep_binner|tb_sweep_binner||assign execute = switch_pending && !sweep_binning && !commit;|assign execute = switch_pending && !commit;"
  "clutter_normalizer|tb_clutter_normalizer||step <= difference >>> row_shift;|step <= difference >> row_shift;"
  # Weakening >= to > in the saturation test is equivalent, because the divider
  # itself returns 0xFFFF when x[15:8] equals the divisor, so the test's other
  # term is planted instead
  "clutter_normalizer|tb_clutter_normalizer||(cell_c0[15:8] == 8'd0) && (cell_x[15:8] >= cell_c0[7:0])|(cell_x[15:8] >= cell_c0[7:0])"
  "clutter_normalizer|tb_clutter_normalizer||else if (biased[15:0] > row_zclip) z_data <= row_zclip;|else if (biased[15:0] > row_zclip) z_data <= biased[15:0];"
  "plot_extractor|tb_plot_extractor||below_earlier[i] <= below(earlier_window[i], centre_window[4]);|below_earlier[i] <= !below(centre_window[4], earlier_window[i]);"
  "plot_extractor|tb_plot_extractor||localparam int ROW_LIMIT = 32;|localparam int ROW_LIMIT = 31;"
  "plot_extractor|tb_plot_extractor||- 3'(azimuth_step(|+ 3'(azimuth_step("
  "plot_extractor|tb_plot_extractor||read_data[8 * {trace_hypothesis[0], trace_range[0]} +: 8]|read_data[8 * {trace_range[0], trace_hypothesis[0]} +: 8]"
  "plot_extractor|tb_plot_extractor||sum = 3'(slot) + 3'd3 - 3'(back);|sum = 3'(slot) + 3'(back);"
  "plot_extractor|tb_plot_extractor||> 16'd255) ? 8'hFF|> 16'd256) ? 8'hFF"
  "plot_extractor|tb_plot_extractor|-DSCAN_LIMIT_CASE|localparam int SCAN_LIMIT = 8192;|localparam int SCAN_LIMIT = 8193;"
  "packet_tee|tb_packet_tee||(copy_free[port] >= 13'(packet_length))|(copy_free[port] > 13'(packet_length))"
  "packet_tee|tb_packet_tee||assign lost = copy_valid & ~copy_ready;|assign lost = 2'b00;"
  "packet_tee|tb_packet_tee||copy_open[port] && copy_link[port] &&|copy_open[port] &&"
  "clutter_normalizer|tb_clutter_normalizer||!write_issued && !write_lost && !read_lost|!write_issued && !write_lost"
  "clutter_normalizer|tb_clutter_normalizer||if (stalled && waiting_read) read_lost <= 1'b1;|if (1'b0) read_lost <= 1'b1;"
  # Reset values that only matter after a reset in mid-traffic, since the
  # simulator starts every register at zero
  # Holding incoming through a reset is equivalent. The stale row then closes
  # in the first cycle after the reset, while the job FIFO's registered
  # write_ready is still low, so no job is written. The slot it closes stays
  # marked not good, and the scan cannot reach its sequence number before the
  # slot is reused.
  "plot_extractor|tb_plot_extractor||incoming <= 1'b0;|incoming <= incoming;|1|equivalent"
  "plot_extractor|tb_plot_extractor||last_seq <= '1;|last_seq <= last_seq;"
  "clutter_normalizer|tb_clutter_normalizer||busy <= 1'b0;|busy <= busy;|1"
  "sweep_binner|tb_sweep_binner||started <= 1'b0;|started <= started;|1"
  # Full-rate faults that only the back-to-back cases reach: the commit bank
  # taken at the read instead of after the register, an antenna update lost
  # in a commit cycle, a one-sample sweep completing a cut sweep, and the
  # output freed at its last read instead of its last word
  "sweep_binner|tb_sweep_binner||assign committed = bank_data[bank_commit];|logic [1:0] bank_commit_read; always_ff @(posedge clk) if (accumulate_read) bank_commit_read <= bank_commit; assign committed = bank_data[bank_commit_read];"
  "sweep_binner|tb_sweep_binner||antenna_seen_valid <= antenna_input_valid;|antenna_seen_valid <= antenna_input_valid && !commit;"
  "sweep_binner|tb_sweep_binner||assign sweep_complete = sweep_valid && sweep_last && !sweep_first && complete_armed;|assign sweep_complete = sweep_valid && sweep_last && complete_armed;"
  "sweep_binner|tb_sweep_binner||else if (x_valid && x_ready && x_last) begin|else if (output_read && output_address == RANGE_BITS'(NR - 1)) begin"
  # Land and blanking mask of the normalizer: class bits swapped, a new loss
  # count ignored, late words not counted, a cell fed before its mask word,
  # later cells of a given-up row left unmasked, the count kept through a
  # close, a stored 0 used as a clutter value, the pages swapped, the finish
  # reported at start, and the blanking enable taken from land. A row cannot
  # hold a |, so a rule written with || is planted through another line.
  "clutter_normalizer|tb_normalizer_mask||assign mask_pair = mask_word[2 * fetch_column +: 2];|assign mask_pair = {mask_word[2 * fetch_column], mask_word[2 * fetch_column + 1]};"
  "clutter_normalizer|tb_normalizer_mask||assign mask_marked = waiting_mask && row_loss_count != loss_count;|assign mask_marked = 1'b0;"
  "clutter_normalizer|tb_normalizer_mask||assign abandon = waited && !waiting_issued && !voided;|assign abandon = 1'b0;"
  "clutter_normalizer|tb_normalizer_mask||mask_readable <= feed ? mask_words_received > mask_word_after : mask_words_received > mask_word_fed;|mask_readable <= 1'b1;"
  "clutter_normalizer|tb_normalizer_mask||feed_zero <= row_mask && mask_lost;|feed_zero <= 1'b0;"
  "clutter_normalizer|tb_normalizer_mask||owed <= '0;|owed <= owed;|2"
  "clutter_normalizer|tb_normalizer_mask||assign stored_missing = (stored_value >> \$clog2(CLUTTER_MIN)) == 16'd0;|assign stored_missing = 1'b0;"
  "clutter_normalizer|tb_normalizer_mask||row_mask_page <= mask_setting.page == 2'd2;|row_mask_page <= mask_setting.page == 2'd1;"
  "clutter_normalizer|tb_normalizer_mask||if (mask_settled && !mask_reported) begin|if (!mask_reported) begin"
  "clutter_normalizer|tb_normalizer_mask||row_blanking <= mask_setting.blanking;|row_blanking <= mask_setting.land;"
)

failures=0
equivalent=0
index=0
for fault in "${faults[@]}"; do
  index=$((index + 1))
  IFS='|' read -r unit bench defines original planted occurrence status <<< "$fault"
  directory="$out/$index"
  mkdir -p "$directory"
  source_file="$root/rtl/update/$unit.sv"
  count=$(grep -cF -- "$original" "$source_file")
  if { [ -z "$occurrence" ] && [ "$count" != 1 ]; } || [ "$count" -lt "${occurrence:-1}" ]; then
    echo "FAIL fault $index: '$original' found $count times in $unit.sv"
    failures=$((failures + 1))
    continue
  fi
  ORIGINAL="$original" PLANTED="$planted" OCCURRENCE="${occurrence:-1}" python3 -c '
import os, sys
text = open(sys.argv[1]).read()
original, planted = os.environ["ORIGINAL"], os.environ["PLANTED"]
at = -1
for _ in range(int(os.environ["OCCURRENCE"])):
    at = text.index(original, at + 1)
open(sys.argv[2], "w").write(text[:at] + planted + text[at + len(original):])
' "$source_file" "$directory/$unit.sv"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 $defines --top-module "$bench" \
       -Mdir "$directory/obj" -o sim "$root/rtl/common/tbd_pkg.sv" "$root/rtl/common/tbd_sync_fifo.sv" \
       "$root/rtl/common/tbd_block_ram.sv" "$root/rtl/common/tbd_register_slice.sv" \
       "$directory/$unit.sv" "$root/tb/dev/front/$bench.sv" > "$directory/build.log" 2>&1; then
    echo "FAIL fault $index: planted copy of $unit does not build"
    failures=$((failures + 1))
    continue
  fi
  caught=0
  for seed in 1 2; do
    timeout 900 "$directory/obj/sim" +seed=$seed > "$directory/run.$seed.log" 2>&1
    if ! grep -q "^PASS $bench\$" "$directory/run.$seed.log"; then caught=1; break; fi
  done
  if [ $caught = 1 ]; then
    echo "PASS fault $index in $unit caught by $bench"
  elif [ "$status" = equivalent ]; then
    echo "EQUIVALENT fault $index in $unit ($planted) not caught by $bench, as listed"
    equivalent=$((equivalent + 1))
  else
    echo "FAIL fault $index in $unit ($planted) not caught by $bench"
    failures=$((failures + 1))
  fi
done

if [ $failures != 0 ]; then
  echo "FAIL mutants: $failures of $index"
  exit 1
fi
echo "PASS mutants: $((index - equivalent)) of $index caught, $equivalent listed as equivalent"
