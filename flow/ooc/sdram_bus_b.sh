#!/usr/bin/env bash
# SDRAM bus B with its eight controller places and both crossings on the bus
# B pins, with real I/O and clock routing, a third over every clock.
# Arguments: speed grade (8 or 7) and seed.
# OUT moves the build folder, so that seeds can run side by side.
set -euo pipefail
cd "$(dirname "$0")/../.."

speed=${1:-8}
seed=${2:-1}
out=${OUT:-build/stream/ooc}
mkdir -p "$out"
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
sources=(rtl/common/tbd_pkg.sv rtl/common/tbd_bit_sync.sv rtl/common/tbd_reset_sync.sv rtl/common/tbd_reset_live.sv rtl/common/tbd_async_fifo.sv
  rtl/common/tbd_block_ram.sv rtl/common/tbd_register_slice.sv rtl/control/clock_pll.sv rtl/sdram/sdram_crossing.sv
  rtl/sdram/sdram_client_slices.sv rtl/sdram/sdram_io_cells.sv rtl/sdram/sdram_controller.sv flow/ooc/sdram_bus_b.sv)

yosys -q -l "$out/sdram_bus_b_synth.log" -p "
  read_slang -D SYNTHESIS -v $cells ${sources[*]} --top sdram_bus_b_ooc
  synth_ecp5 -nowidelut -top sdram_bus_b_ooc -json $out/sdram_bus_b.json
  tee -q -o $out/sdram_bus_b_utilization.txt stat
"

# Bus B and the oscillator keep their constraints from the image. The PLL
# outputs scale with the input, so 33.33 MHz times the SDRAM clock at
# 133.3 MHz, the update clock at 146.7 MHz and the control clock at 66.7 MHz.
{
  grep -E '^BANK [146] VCCIO' constraints/tbd.lpf
  grep -E '"(clk25|sdram_b_[a-z_]+(\[[0-9]+\])?)"' constraints/tbd.lpf | grep -v '^FREQUENCY'
  echo 'FREQUENCY PORT "clk25" 33.333 MHZ;'
} > "$out/sdram_bus_b.lpf"

# The harness ports other than the bus go to spare bank 6 pins
python3 - "$out/sdram_bus_b_spare.lpf" <<'PINS'
import json, sys
database = json.load(open("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"))
banks = {(m["col"], m["row"], m["pio"]): m["bank"] for m in database["pio_metadata"]}
package = database["packages"]["CABGA756"]
spare = sorted(p for p, i in package.items() if banks.get((i["col"], i["row"], i["pio"])) == 6)
ports = ["update_reset_pin", "sdram_reset_pin", "control_reset_pin", "update_close_pin", "sdram_close_pin"]
ports += ["control_close_pin", "ready_pin", "drain_pin"] + [f"check_pin[{i}]" for i in range(7)]
if len(spare) < len(ports):
    sys.exit(f"sdram_bus_b: {len(spare)} spare pins for {len(ports)} ports")
with open(sys.argv[1], "w") as lpf:
    for port, pin in zip(ports, spare):
        lpf.write(f'LOCATE COMP "{port}" SITE "{pin}";\nIOBUF PORT "{port}" IO_TYPE=LVCMOS25;\n')
PINS

# All 57 bus B ports must have their pins, or nextpnr would place them anywhere
pins=$(grep -c '^LOCATE COMP "sdram_b_' "$out/sdram_bus_b.lpf" || true)
[[ $pins -eq 57 ]] || { echo "sdram_bus_b: $pins bus B pins in constraints/tbd.lpf, 57 expected" >&2; exit 1; }

log=$out/sdram_bus_b_speed${speed}_seed${seed}.log
nextpnr-ecp5 --85k --package CABGA756 --speed "$speed" --placer static --seed "$seed" \
  --lpf "$out/sdram_bus_b.lpf" --lpf "$out/sdram_bus_b_spare.lpf" --json "$out/sdram_bus_b.json" \
  --report "$out/sdram_bus_b_speed${speed}_seed${seed}.json" --detailed-timing-report --log "$log" > /dev/null 2>&1 || true
grep -q '^Info: Routing complete' "$log" || { echo "sdram_bus_b: did not route, see $log" >&2; exit 1; }

echo "== sdram_bus_b, speed $speed, seed $seed"
grep -E '^ +[0-9]+ +(LUT4|TRELLIS_FF|DP16KD|CCU2C|ODDRX1F)$' "$out/sdram_bus_b_utilization.txt" || true
lines=$(awk '/^Info: Routing complete/ { routed = 1 } routed && /Max frequency for clock/' "$log")
echo "$lines"

# Every clock must be listed and reach its target
status=0
for clock in clk_sdram clk_update clk_control; do
  grep -q "'[^']*$clock'" <<< "$lines" || { echo "sdram_bus_b: no figure for $clock" >&2; status=1; }
done
grep -q 'FAIL at' <<< "$lines" && status=1
exit $status
