#!/usr/bin/env bash
# Link receiver on its own pins, to check that the edge clock, divider and
# deserializers place and that SCLK logic times with real clock routing.
# The sample and control ports go to spare bank 6 pins, listed from the
# Trellis database into the build folder for this run only.
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/flow/ooc/link_pins-speed${SPEED:-8}
mkdir -p "$out"
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
sources=$(grep -v -- '--top' flow/ooc/link.f | tr '\n' ' ')

yosys -q -l "$out/yosys.log" -p "
  read_slang -D SYNTHESIS -v $cells $sources rtl/link/link_receiver.sv --top link_receiver
  synth_ecp5 -nowidelut -top link_receiver -json $out/link_receiver.json
  tee -q -o $out/utilization.txt stat
"

python3 - "$out/spare.lpf" <<'PINS'
import json, sys
database = json.load(open("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"))
banks = {(m["col"], m["row"], m["pio"]): m["bank"] for m in database["pio_metadata"]}
package = database["packages"]["CABGA756"]
spare = sorted(p for p, i in package.items() if banks.get((i["col"], i["row"], i["pio"])) == 6)
ports = ["eclk_stop", "divider_reset", "reset", "sample_ready", "sample_valid", "sample_first",
         "sample_last", "locked", "crc_error_pulse", "sclk", "eye_trained", "eye_narrow"] + \
        [f"sample_data[{i}]" for i in range(16)] + [f"eye_tap[{i}]" for i in range(14)] + \
        [f"eye_width[{i}]" for i in range(16)]
if len(spare) < len(ports):
    sys.exit(f"bank 6 has {len(spare)} pins for {len(ports)} ports")
with open(sys.argv[1], "w") as lpf:
    lpf.write("BANK 6 VCCIO 2.5 V;\n")
    for port, pin in zip(ports, spare):
        lpf.write(f'LOCATE COMP "{port}" SITE "{pin}";\nIOBUF PORT "{port}" IO_TYPE=LVCMOS25;\n')
PINS

nextpnr-ecp5 --85k --package CABGA756 --speed "${SPEED:-8}" --placer static --seed "${SEED:-1}" \
  --lpf flow/ooc/link.lpf --lpf "$out/spare.lpf" --json "$out/link_receiver.json" \
  --report "$out/report.json" --log "$out/nextpnr.log" > /dev/null 2>&1 || true
grep -q '^Info: Routing complete' "$out/nextpnr.log" || { echo "link: did not route, see $out/nextpnr.log" >&2; exit 1; }

grep -E '^ +[0-9]+ +(LUT4|TRELLIS_FF|DP16KD|IDDRX2F|ECLKSYNCB|CLKDIVF|DELAYF)$' "$out/utilization.txt" || true
awk '/^Info: Routing complete/ { routed = 1 } routed && /Max frequency for clock/' "$out/nextpnr.log" | tee "$out/fmax.txt"
grep -q 'sclk.*PASS at' "$out/fmax.txt" || { echo "link: no passing SCLK figure, see $out/nextpnr.log" >&2; exit 1; }
if grep -q 'FAIL at' "$out/fmax.txt"; then
  echo "link: a clock misses its target" >&2
  exit 1
fi
