#!/usr/bin/env bash
# One Ethernet port in its harness on the PHY A pins, synthesized and placed
# with real I/O and clock routing. The harness ports other than the PHY go to
# spare bank 6 pins, listed from the Trellis database into the build folder.
# eth_port synthesized alone gives the budget figures.
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${OUT:-build/host/ooc}
mkdir -p "$out"
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
eth=$(ls rtl/eth/*.sv | grep -v '_pkg.sv$' | tr '\n' ' ')
common="rtl/common/tbd_pkg.sv rtl/eth/eth_pkg.sv rtl/common/tbd_bit_sync.sv rtl/common/tbd_reset_live.sv"
common+=" rtl/common/tbd_bus_sync.sv rtl/common/tbd_pulse_sync.sv rtl/common/tbd_block_ram.sv"

yosys -q -l "$out/eth_port.log" -p "
  read_slang -D SYNTHESIS -v $cells $common $eth --top eth_port
  synth_ecp5 -nowidelut -top eth_port
  tee -q -o $out/eth_port_utilization.txt stat
"

# Two runs: the loop through the top level's crossing FIFO, and the port's
# streams on pins, which times the port's own paths alone. MODES="payload"
# runs the loop with the packets through the payload FIFO as well.
modes=${MODES:-loop pins}
for mode in $modes; do
  defines=""
  [[ $mode == pins ]] && defines="-D ETH_PORT_PINS"
  [[ $mode == payload ]] && defines="-D ETH_PAYLOAD_FIFO"
  yosys -q -l "$out/yosys_$mode.log" -p "
    read_slang -D SYNTHESIS -v $cells $defines $common rtl/common/tbd_reset_sync.sv rtl/common/tbd_async_fifo.sv \
      rtl/control/clock_pll.sv $eth flow/ooc/eth.sv --top eth_ooc
    synth_ecp5 -nowidelut -top eth_ooc -json $out/eth_ooc_$mode.json
  "

  python3 - "$out/spare_$mode.lpf" "$mode" <<'PINS'
import json, sys
database = json.load(open("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"))
banks = {(m["col"], m["row"], m["pio"]): m["bank"] for m in database["pio_metadata"]}
package = database["packages"]["CABGA756"]
spare = sorted(p for p, i in package.items() if banks.get((i["col"], i["row"], i["pio"])) == 6)
ports = ["reset_pin", "config_tx_pin", "config_rx_pin", "payload_close", "payload_valid", "payload_ready", "payload_last",
         "link_up"] + [f"payload_data[{i}]" for i in range(8)] + [f"pulses[{i}]" for i in range(3)]
if sys.argv[2] == "pins":
    ports += ["command_valid", "command_ready", "command_last", "reply_valid", "reply_ready", "reply_last"]
    ports += [f"command_data[{i}]" for i in range(8)] + [f"reply_data[{i}]" for i in range(8)]
if len(spare) < len(ports):
    sys.exit(f"eth: {len(spare)} spare pins for {len(ports)} ports")
with open(sys.argv[1], "w") as lpf:
    for port, pin in zip(ports, spare):
        lpf.write(f'LOCATE COMP "{port}" SITE "{pin}";\nIOBUF PORT "{port}" IO_TYPE=LVCMOS25;\n')
PINS

  nextpnr-ecp5 --85k --package CABGA756 --speed "${SPEED:-8}" --placer static --seed "${SEED:-1}" \
    --lpf flow/ooc/eth.lpf --lpf "$out/spare_$mode.lpf" --json "$out/eth_ooc_$mode.json" \
    --report "$out/report_$mode.json" --write "$out/routed_$mode.json" --sdf "$out/routed_$mode.sdf" \
    --log "$out/nextpnr_$mode.log" \
    > /dev/null 2>&1 || true
  grep -q '^Info: Routing complete' "$out/nextpnr_$mode.log" \
    || { echo "eth: $mode run did not route, see $out/nextpnr_$mode.log" >&2; exit 1; }
done

echo "eth_port alone:"
grep -E '^ +[0-9]+ +(LUT4|TRELLIS_FF|DP16KD|TRELLIS_DPR16X4|CCU2C|IDDRX1F|ODDRX1F)$' "$out/eth_port_utilization.txt" || true
status=0
for mode in $modes; do
  echo "$mode run, placed and routed:"
  grep -E '^Info:[[:space:]]+(TRELLIS_COMB|DP16KD|TRELLIS_RAMW):' "$out/nextpnr_$mode.log" | head -3 || true
  awk '/^Info: Routing complete/ { routed = 1 } routed && /Max frequency for clock/' "$out/nextpnr_$mode.log"
  # Every clock must reach its target, the control clock included
  if awk '/^Info: Routing complete/ { routed = 1 } routed && /Max frequency for clock/ && /FAIL/' \
       "$out/nextpnr_$mode.log" | grep -q .; then
    echo "eth: a clock misses its target in the $mode run" >&2
    status=1
  fi
done

# Pad-to-register delays of the PHY A pins
if [[ " $modes " == *" pins "* ]]; then
  scripts/io_delays.py "$out/routed_pins.json" --speed "${SPEED:-8}" --interfaces rgmii-a || status=1
fi
exit $status
