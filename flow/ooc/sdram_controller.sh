#!/usr/bin/env bash
# Out-of-context place and route of the SDRAM controller (bus B, four
# clients, at 133 MHz) and of the row sequencer (146 MHz), a third over their
# clocks. Arguments: speed grade (8 or 7) and seed.
set -euo pipefail
cd "$(dirname "$0")/../.."

speed=${1:-8}
seed=${2:-1}
out=build/stream/ooc
mkdir -p "$out"
cells=$(yosys-config --datdir)/ecp5/cells_bb.v

# Out of context there are no pads, so the DQ pad buffers and input delays
# become wires, the clock ODDRX1F is removed and the I/O flop attribute is
# cleared, which leaves the pin flops in the fabric. The pins are timed by
# sdram_bus_b.sh and in the full design.
yosys -q -l "$out/sdram_controller_synth.log" -p "
  read_slang -D SYNTHESIS -v $cells rtl/sdram/sdram_io_cells.sv rtl/sdram/sdram_controller.sv \
    --top sdram_controller -G CLIENTS=4
  techmap -map flow/ooc/sdram_controller.v t:BB t:DELAYG
  synth_ecp5 -nowidelut -top sdram_controller
  delete t:ODDRX1F
  setattr -unset syn_useioff
  setattr -unset ioff_dir
  opt_clean
  write_json $out/sdram_controller.json
  tee -q -o $out/sdram_controller_utilization.txt stat
"

nextpnr-ecp5 --85k --package CABGA756 --speed "$speed" --out-of-context --placer static \
  --freq 133 --seed "$seed" \
  --json "$out/sdram_controller.json" \
  --report "$out/sdram_controller_speed${speed}_seed${seed}.json" \
  --log "$out/sdram_controller_speed${speed}_seed${seed}.log" > /dev/null 2>&1 || true

yosys -q -l "$out/row_sequencer_synth.log" -p "
  read_slang -D SYNTHESIS -v $cells rtl/common/tbd_pkg.sv rtl/common/tbd_block_ram.sv rtl/update/pending_queue.sv \
    rtl/update/row_sequencer.sv --top row_sequencer
  synth_ecp5 -nowidelut -top row_sequencer -json $out/row_sequencer.json
  tee -q -o $out/row_sequencer_utilization.txt stat
"

nextpnr-ecp5 --85k --package CABGA756 --speed "$speed" --out-of-context --placer static \
  --freq 146 --seed "$seed" \
  --json "$out/row_sequencer.json" \
  --report "$out/row_sequencer_speed${speed}_seed${seed}.json" \
  --log "$out/row_sequencer_speed${speed}_seed${seed}.log" > /dev/null 2>&1 || true

# A unit that did not route, or that misses its target, fails the script
status=0
for unit in sdram_controller row_sequencer; do
  log=$out/${unit}_speed${speed}_seed${seed}.log
  echo "== $unit, speed $speed, seed $seed"
  grep -E '^ +[0-9]+ +(LUT4|TRELLIS_FF|DP16KD|CCU2C)$' "$out/${unit}_utilization.txt" || true
  if ! grep -q '^Info: Routing complete' "$log"; then
    echo "FAIL $unit did not route, see $log"
    status=1
    continue
  fi
  line=$(awk '/^Info: Routing complete/ { routed = 1 } routed && /Max frequency for clock/' "$log")
  echo "$line"
  grep -q 'PASS at' <<< "$line" || status=1
done
exit $status
