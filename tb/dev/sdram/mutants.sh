#!/usr/bin/env bash
# Planted faults for the pin cases of both SDRAM buses. Each runs on a copy of
# the tree and must fail with its message, or pass where the entry says pass.
# A sed that changes nothing, or a run that stops without its message, fails
# the run.
set -uo pipefail
cd "$(dirname "$0")"
root=$(cd ../../.. && pwd)
work=$root/build/stream/mutants
status=0

# The controller's turn change takes five cycles (STREAM, PICK, LOAD, CHECK,
# OPEN), so READ_TO_WRITE can only matter on a copy whose PICK loads the
# context itself and saves a cycle
read_to_write_4="s/parameter int READ_TO_WRITE = 5,/parameter int READ_TO_WRITE = 4,/"
pick_loads="s/^            state <= LOAD;/            address <= context_address[next_client];\n            left <= context_left[next_client];\n            writing <= context_write[next_client];\n            last_word <= (context_left[next_client] == WORDS_BITS'(1));\n            row_end <= (context_address[next_client][9:0] == 10'h3FF);\n            state <= CHECK;/"

# name # file # sed expression # make target # messages split by |, or pass
mutants=(
  "read_to_write_4#rtl/sdram/sdram_controller.sv#$read_to_write_4#turnaround#pass"
  "short_turn#rtl/sdram/sdram_controller.sv#$pick_loads#turnaround#pass"
  "write_early#rtl/sdram/sdram_controller.sv#$pick_loads;$read_to_write_4#turnaround#WRITE 4 cycles after a READ|driven by the controller while the parts hold it"
  "release_stuck#rtl/sdram/sdram_controller.sv#s/launch_release <= {4{!issue_write}};/launch_release <= 4'h0;/#turnaround#driven by the controller while the parts hold it"
  "stop_none#rtl/sdram/sdram_crossing.sv#s/localparam int READ_STOP = 29;/localparam int READ_STOP = 0;/#read_stop#offered to its full FIFO"
  "stop_short#rtl/sdram/sdram_crossing.sv#s/localparam int READ_STOP = 29;/localparam int READ_STOP = 12;/#read_stop#offered to its full FIFO"
  "stop_past_depth#rtl/sdram/sdram_crossing.sv#s/localparam int READ_STOP = 29;/localparam int READ_STOP = 600;/#read_stop#0 of 700 read words"
)

# MUTANTS can name a subset, for example MUTANTS="stop_none write_early"
for entry in "${mutants[@]}"; do
  IFS='#' read -r name file expression target message <<< "$entry"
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
  make -C "$copy/tb/dev/sdram" BUILD="$copy/build" "$target" > "$copy/run.log" 2>&1
  result=$?
  if [ "$message" = pass ]; then
    if [ $result -eq 0 ]; then
      echo "PASS $name: $target passed, as it should ($(grep -m1 "RESULT bus b:" "$copy/run.log" | cut -c8-110))"
    else
      echo "FAIL $name: $target failed, see $copy/run.log"
      status=1
    fi
  elif [ $result -eq 0 ]; then
    echo "FAIL $name: $target passed with the fault"
    status=1
  else
    missing=""
    IFS='|' read -ra wanted <<< "$message"
    for text in "${wanted[@]}"; do
      grep -q "$text" "$copy/run.log" || missing="$missing '$text'"
    done
    if ! grep -q "^FAIL sdram_pins_tb" "$copy/run.log" || [ -n "$missing" ]; then
      echo "FAIL $name: $target stopped without$missing, see $copy/run.log"
      status=1
    else
      for text in "${wanted[@]}"; do
        echo "PASS $name: $target failed as it should ($(grep -m1 "$text" "$copy/run.log" | cut -c1-110))"
      done
    fi
  fi
done
exit $status
