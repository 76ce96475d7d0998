#!/usr/bin/env bash
# Each developer testbench must fail on a copy of its unit with one planted
# fault. A mutant that passes, a sed that changes nothing, or a run that
# stops before the simulation reports a failed check fails the run.
set -uo pipefail
cd "$(dirname "$0")"
root=$(cd ../../.. && pwd)
work=$root/build/infra/mutants
status=0

# name # file # sed expression # make target
mutants=(
  "pll_phase#sim/primitives/EHXPLLL.v#s/phase_eighths\[index\] \/ 8.0/phase_eighths[index] \/ 4.0/#primitives"
  "iddr_order#sim/primitives/IDDRX2F.v#s/assign Q0 = word\[3\];/assign Q0 = word[0];/#primitives"
  "hold_short#rtl/control/clock_reset.sv#s/localparam int HOLD_CYCLES = 128;/localparam int HOLD_CYCLES = 0;/#clock_reset"
  "no_close_eth#rtl/control/clock_reset.sv#s/17'b0_0000_1000_0000_1000/17'b0_0000_0000_0000_1000/#clock_reset"
  "crc_tap#rtl/link/link_framer.sv#s/32'h04C1_1DB7/32'h04C1_1DB6/#link"
  "keep_full#rtl/link/link_framer.sv#s/storing <= !buffer_full\[select\];/storing <= 1'b1;/#link"
  "crc_top_bit#rtl/link/link_framer.sv#s/high_match <= word == crc\[31:16\];/high_match <= word[14:0] == crc[30:16];/#link"
  "crc_bottom_bit#rtl/link/link_framer.sv#s/low_match <= word == crc\[15:0\];/low_match <= word[15:1] == crc[15:1];/#link"
  "count_limit#rtl/link/link_deskew.sv#s/value <= 16'(MAX_SAMPLES)/value <= 16'(MAX_SAMPLES + 1)/#link"
  "lock_three#rtl/link/link_framer.sv#s/if (bad_run == 2'd3) good_seen/if (bad_run == 2'd2) good_seen/#link"
  "lock_crc_only#rtl/link/link_framer.sv#s/end else if (sweep_bad) begin/end else if (sweep_bad \&\& crc_check) begin/#link"
  "full_bad_uncounted#rtl/link/link_framer.sv#s/crc_error_pulse <= sweep_bad;/crc_error_pulse <= sweep_bad \&\& (storing || state == COUNT);/#link"
  "keep_both_empty#rtl/link/link_framer.sv#s/storing <= !buffer_full\[select\];/storing <= !buffer_full[select] \&\& !buffer_full[!select];/#link"
  "block_read_late#rtl/link/link_sweep_buffer.sv#s/else block_read\[nibble\] <= full_next\[select_next\];/else block_read[nibble] <= buffer_full[read_select];/#link"
  "final_single_missed#rtl/link/link_sweep_buffer.sv#s/else if (commit \&\& write_buffer == read_select) final_next = commit_single;/else if (commit \&\& write_buffer == read_select) final_next = 1'b0;/#link"
  "eye_edge#rtl/link/link_eye_trainer.sv#s/best_start + (best_length >> 1)/best_start/g#link"
  "eye_any_width#rtl/link/link_eye_trainer.sv#s/too_narrow <= best_length < 8'(MIN_TAPS);/too_narrow <= 1'b0;/#link"
  "eye_run_in_dwell#rtl/link/link_eye_trainer.sv#s/(TAP_CYCLES - 2)) in_window/(TAP_CYCLES - RUN_CYCLES - 1)) in_window/#link"
  "eye_fixed_length#rtl/link/link_eye_trainer.sv#s/(2 \* STEP - 2) \&\& !last_index/(2 * STEP - 2) \&\& index != centre/#link"
  "late_limit#rtl/control/antenna_sync.sv#s/assign late_limit = /assign late_limit = 2 * /#antenna"
  "north_check#rtl/control/antenna_sync.sv#s/(arp_seen != last_edge_of_turn)/(arp_seen \&\& !last_edge_of_turn)/#antenna"
  "no_drain#rtl/control/clock_reset.sv#s/DRAIN_MASK = (DOMAINS'(1) << SDRAM_A) | (DOMAINS'(1) << SDRAM_B);/DRAIN_MASK = '0;/#clock_reset"
  "drain_unbounded#rtl/control/reset_sequencer.sv#s/if (count != 0 \&\& !drained\[target\])/if (!drained[target])/#clock_reset"
  "gap_unarmed#rtl/control/reset_sdram_monitor.sv#s/ || !armed) gap/) gap/;s/(armed \&\& !tick/(!tick/#clock_reset"
)

# MUTANTS can name a subset, for example MUTANTS="lock_three count_limit"
for entry in "${mutants[@]}"; do
  IFS='#' read -r name file expression target <<< "$entry"
  if [ -n "${MUTANTS:-}" ] && [[ " $MUTANTS " != *" $name "* ]]; then continue; fi
  copy=$work/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$root/rtl" "$root/sim" "$root/tb" "$copy/"
  sed -i "$expression" "$copy/$file"
  if cmp -s "$root/$file" "$copy/$file"; then
    echo "FAIL $name: the fault was not planted"
    status=1
    continue
  fi
  if make -C "$copy/tb/dev/infra" ROOT="$copy" BUILD="$copy/build" "$target" > "$copy/run.log" 2>&1; then
    echo "FAIL $name: $target passed with the fault"
    status=1
  elif ! grep -qE '^(FAIL [0-9]|FATAL: )' "$copy/run.log"; then
    echo "FAIL $name: $target stopped without a failed check, see $copy/run.log"
    status=1
  else
    echo "PASS $name: $target failed as it should ($(grep -m1 -E 'FAIL|FATAL|rror' "$copy/run.log" | cut -c1-100))"
  fi
done
exit $status
