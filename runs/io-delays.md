# Routed I/O delays of the RGMII ports and the video link

The RGMII receive budget was not met as planned. It assumed that RXC reaches the `IDDRX1F` 2.0 ns later than its data, which with the PHY's receive delay on puts the capture edge in the middle of a data change. We measured the routed delays of every RGMII and link port to see how much of that difference the tools can account for, and chose the capture fix from the result.

`scripts/io_delays.py` loads the routed JSON of a run into nextpnr-ecp5 with itself as the `--run` script, reads the routed delay of every hop from a pad to its I/O register (or back) through nextpnr's Python API, and adds the pad buffer and I/O register figures of the Trellis timing database for the speed grade. The JSON report with `--detailed-timing-report` was no use here, because it lists only timed arcs, and nextpnr does not time `PADDI` or `IOLDO`.

## Runs

Every run is on the tree of commit 1a73c3c with the changes recorded here. Only run D synthesizes logic other than that commit's.

| Run | What | Command | Seed, grade |
|---|---|---|---|
| A | `eth_port` on the PHY A pins, pins run | `SEED=1 SPEED=8 OUT=build/io/runA flow/ooc/eth.sh` | 1, 8 |
| B | link receiver on its pins | the commands of `flow/ooc/link.sh` with `--write routed.json` added, then `scripts/io_delays.py <routed.json> --speed 8 --interfaces link` | 1, 8 |
| C | whole image | `make pnr SEED=1 SPEED=8`, then `scripts/io_delays.py build/flow/pnr/speed8-seed1/routed.json --speed 8` | 1, 8 |
| D | as A, with a `DELAYG` of 80 taps in front of each `IDDRX1F` (a copy of `eth_rgmii_rx` in the build folder, not kept) | | 1, 8 |
| E | as A on grade 7 | `SEED=1 SPEED=7 OUT=build/io/runE flow/ooc/eth.sh` | 1, 7 |
| F | as B on grade 7 | as B with `--speed 7` | 1, 7 |

Run A, receive side:

```
  port           site                      pad data route taps      clock pad clock route     clock - data
  eth_a_rx_ctl   X126/Y44/PIOA  0.826 to 0.876      0.050    0 0.826 to 0.876       0.250   0.150 to 0.250
  eth_a_rxd[0]   X126/Y44/PIOB  0.826 to 0.876      0.050    0 0.826 to 0.876       0.250   0.150 to 0.250
  ...
  clock - data at the IDDRX1F: 0.150 to 0.250 ns (input delay taps at 25 ps, assumed)
  IDDRX1F setup 0.305 ns, hold 0.197 ns
clock networks that nextpnr times as zero delay, not included above:
  $glbnet$clk_tx from $gbuf$clk_tx.CLKO (DCCA), timed at 0.000 ns
  $glbnet$eth_a_rxc$TRELLIS_IO_IN from $gbuf$eth_a_rxc$TRELLIS_IO_IN.CLKO (DCCA), timed at 0.000 ns
```

Run B:

```
  link_data[0]   X0/Y41/PIOA    0.437 to 0.437      0.150    0 0.437 to 0.437       0.350   0.200 to 0.200
  link_data[1]   X0/Y38/PIOA    0.437 to 0.437      0.150    0 0.437 to 0.437       0.350   0.200 to 0.200
  clock - data at the IDDRX2F: 0.200 to 0.200 ns (input delay taps at 25 ps, assumed)
  IDDRX2F setup 0.284 ns, hold 0.098 ns
clock networks that nextpnr times as zero delay, not included above:
  eclk$eclk7_0 from eclk$eclk7_0$buffer.ECLKO (TRELLIS_ECLKBUF), timed at 0.000 ns
```

Run C, PHY B and the lines that differ from A and B:

```
rgmii-b receive
  eth_b_rx_ctl   X126/Y47/PIOA  0.826 to 0.876      0.050    0 0.826 to 0.876       0.250   0.150 to 0.250
  ...
  eth_b_rxd[3]   X126/Y50/PIOC  0.826 to 0.876      0.050    0 0.826 to 0.876       0.250   0.150 to 0.250
rgmii-b transmit
  eth_b_txc      X126/Y53/PIOA        0.000 0.739 to 0.743  0.100 1.736 to 1.766   2.575 to 2.609
  ...
  eth_b_txd[3]   X126/Y59/PIOB        0.000 0.739 to 0.743  0.100 1.736 to 1.766   2.575 to 2.609
  pad skew over the 6 outputs: 0.034 ns, eth_b_txc - data -0.034 to 0.034 ns
clock networks that nextpnr times as zero delay, not included above:
  $glbnet$eth_b_rxc$TRELLIS_IO_IN from $gbuf$eth_b_rxc$TRELLIS_IO_IN.CLKO (DCCA), timed at 0.000 ns
  u_link.eclk$eclk7_0 from u_link.eclk$eclk7_0$buffer.ECLKO (TRELLIS_ECLKBUF), timed at 0.000 ns
```

In run C every RGMII and link register sits in the same I/O cell as in runs A and B, and every routed figure of PHY A and the link is the same as there. PHY B has the same figures on its own cells. The pins fix the I/O cells, and the routes between a pad and its I/O logic do not depend on the rest of the placement. Run C met timing with the same clock figures as run H seed 1 of `runs/pnr-full-grade8.md` (update 117.03 MHz, SDRAM 106.26, RGMII transmit 149.59, RX A and B 155.62 and 181.92, link SCLK 144.82, control 76.10), as expected for the same netlist and seed.

## What the tools give

nextpnr knows very little about these paths. Every pip between a pad and its I/O logic is charged a fixed 50 ps, so the RXC route to its DCC (0.25 ns) is five pips and each data route (0.05 ns) is one. The global clock nets and the bank 7 edge clock net are timed as zero delay, although their routes are in the routed JSON. The pad buffers carry no delay at all, and its SDF output gives the `IOLOGIC` a fixed 0.5 ns from clock to output and no setup or hold on the data input. The Trellis timing database has the pad buffer and I/O register figures per speed grade (for example LVCMOS25 pad to `PADDI` 0.826 to 0.876 ns on grade 8), and no figure for any clock network, `DCCA`, `ECLKSYNCB` or pip of the clock tree. So of the 2.0 ns that the plan assumed, the tools account for 0.15 to 0.25 ns, and the rest, the primary clock network from the DCC to the I/O registers, is still an assumption.

Run D shows that a `DELAYG` in front of an `IDDRX1F` packs on the right-side pins. nextpnr logs `IOLOGIC component u_eth.u_rgmii_rx.g_data[0].data_delay connected to PIO Bel X126/Y44/PIOB`, sets `DELAY.DEL_VALUE` to 80 in that I/O logic, and routes the delayed data out of `INDD` and back into `DI`, which makes the data route 0.15 ns instead of 0.05 ns. The Trellis database has configuration bits for `DEL_VALUE` only, so the clock-compensated delay modes cannot be built with these tools.

## Fix

We turned the PHY's receive clock delay off and left the RTL as it was. With RXC and its data edge-aligned at the pins, the delay of the clock network becomes the shift that centres the capture, and the budget holds for any primary network delay from 0.755 to 2.953 ns on grade 8. A `DELAYG` of 80 taps with the PHY delay on would hold only from 1.155 to 2.753 ns, and it adds the spread of its taps, which no tool gives. The interface specification now asks for the PHY's receive delay off, and the PHY model of the pin-level testbench calls its RXC lag the FPGA clock network rather than the PHY's delay.

| Budget | Before (hand figures) | After, grade 8 | After, grade 7 |
|---|---|---|---|
| RGMII receive | capture 2.0 ns after the data edge inside a data change, not met | capture 1.95 to 2.05 ns, margins 1.045 and 1.153 ns | capture 1.92 to 2.08 ns, margins 0.964 and 1.102 ns |
| RGMII transmit | margins 0.6 and 0.6 ns | margins 0.566 and 0.566 ns | margins 0.593 and 0.593 ns |
| Video link, `DATA_DELAY` 0 | eye 0.78 ns with an assumed 0.3 ns window, edge-aligned clock | eye 0.700 ns, hold margin 0.243 ns less the unmodelled edge clock delay, not met | eye 0.662 ns, hold margin 0.284 ns less the same |

The link figures assume the clock centred in the eye, which is what the clock and reset plan and the testbench's transmitter do. The earlier budget assumed an edge-aligned clock.

## Checks

`tb/dev/eth` (`make -C tb/dev/eth`, Icarus) drives `eth_rgmii_rx` with a 64-byte frame whose data is unknown over the PHY's 0.6 ns window widened by the `IDDRX1F` setup and hold, and passes all 12 cases: on each grade the frame is received with RXC 2.0 ns late and 5 ps inside either end of the allowed range (0.905 to 3.203 ns on grade 8, 0.953 to 3.185 ns on grade 7), and lost 5 ps outside either end and with the PHY delay on. On a copy of `eth_rgmii_rx` with the two nibbles of each byte swapped it fails (`tb_rgmii_capture: FAIL, 6 cases`). The reduced-grid scenes pass with the renamed PHY model parameter: `smoke` 166 passed, 0 failed and `commands` 191 passed, 0 failed (`tests/run_case.sh smoke commands`, Verilator).

`scripts/io_delays.py` was seen to fail on each of these inputs, with exit status 1:

* run A's routed JSON asked for `rgmii-a,rgmii-b` (`port eth_b_rxc is not in the routed design`)
* run A's routed JSON cut at 300,000 bytes (`nextpnr could not read the routes`, with nextpnr's `unexpected end of input`)
* a copy of the Trellis cell timing without the LVCMOS25 entry (`Trellis timing has 0 arcs PAD to PADDI for PIO:IOTYPE=LVCMOS25`)
* a routed JSON that does not exist, and an unknown interface name

## What failed or was not checked

Run E misses the out-of-context target of 166.67 MHz on both clocks (pins run 162.13 MHz on the transmit clock and 152.86 MHz on RXC), so `flow/ooc/eth.sh` exits with an error there. Its I/O figures were read all the same. Run F misses the harness's 160 MHz SCLK target on grade 7 (138.91 MHz after routing), which `flow/ooc/link.sh` would also fail on. Run A passes every clock (pins run 177.71 and 181.49 MHz, loop run 182.58 and 187.41 MHz), where the earlier record had the loop run fail on RXC.

Not measured by any tool: the primary clock network delay and its skew across the I/O registers of a bank, the delay of `ECLKSYNCB` and the bank 7 edge clock tree, and the size and spread of a `DELAYF` or `DELAYG` tap. The Trellis figures are the vendor's cell models as extracted by Project Trellis, not figures from the device data sheet, and the output buffer figure does not depend on slew rate or drive. The whole image was measured only on seed 1 of grade 8. No hold analysis of the I/O paths exists beyond the arithmetic in the timing budget.
