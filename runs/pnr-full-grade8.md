# Full image, place and route on grade 8

Full-size synthesis (`flow/synth.sh`, `synth_ecp5 -nowidelut`, AZ_BITS 11, RANGE_BITS 10) followed by `flow/pnr.sh` with `--speed 8 --placer static --seed 1` and the committed constraints, judged by `scripts/timing_report.py`. Only seed 1 was run. These runs decide the first closure steps and are not a release sign-off.

## Utilization

From the nextpnr log of run B.

| Resource | Used | Of | Plan |
|---|---|---|---|
| TRELLIS_COMB (LUT4, carry and LUT-RAM cells) | 33,787 | 83,640 (40%) | about 49,000 LUTs |
| TRELLIS_FF | 24,076 | 83,640 (28%) | |
| DP16KD | 148 | 208 (71%) | 157 |
| MULT18X18D | 18 | 156 (11%) | 32 |
| TRELLIS_IO | 158 | 365 | |
| EHXPLLL | 2 | 4 | |

Synthesis counts 30,342 LUT4 with a CCU2C as two. The image is smaller than the plan's estimate, mostly because the lane array needs 9,100 LUTs against 28,000.

## Runs

| Run | Tree | update (110) | SDRAM (100) | RGMII TX (125) | RX A / RX B (125) | link SCLK (120) | control (50) | Place / route |
|---|---|---|---|---|---|---|---|---|
| A | commit 1def7f0 | 77.74 | 62.20 | 144.80 | 181.79 / 177.30 | 139.33 | 71.26 | 282 s / 1,854 s |
| B | commit e1ec86e | 81.24 | 71.54 | 135.48 | 172.68 / 186.36 | 135.01 | 86.21 | 212 s / 747 s |
| C | commit bc831a8 | 85.76 | 72.13 | 144.32 | 179.86 / 173.40 | 137.23 | 82.97 | 197 s / 1,042 s |

Figures are MHz from `timing.txt`. nextpnr lists no hold violation in either run, but version 0.11 prints hold paths only when their slack is negative, so no hold slack figure exists. Every crossing between two clocks is routed within 2.4 ns against bounds of 8 ns or more (run B, 23 pairs).

Before run A the packer stopped on the SDRAM I/O flops (`Failed to pack flipflop ... with 'syn_useioff' set into IOLOGIC`): Yosys merges the 32 identical data-enable flops into one, an output flop with a reset or enable cannot share an I/O cell with the falling-edge capture flop, and the bank 4 flops of bus B would not pack at all. All SDRAM flops now stay in the fabric, which costs pin timing that `doc/timing_budget.rst` has to cover.

## Cause and fix

Run A's update path was the backpointer slot `(t / NAZ) mod 3` in the row sequencer. Yosys built the `%` operator as a divider of carry chains, 12.8 ns from the binner's rotation register. The SDRAM path went through the controller's round-robin choice, whose signed `% CLIENTS` also became a divider. Run B has a 32-entry remainder table for the slot and a client index that wraps in its own width.

```
run A  ERROR: Max frequency for clock '$glbnet$clk_update': 77.74 MHz (FAIL at 110.01 MHz)
run A  Info: 5.42 ns logic, 7.45 ns routing        (u_binner.row_rotation -> u_sequencer.waiting_slot)
run B  ERROR: Max frequency for clock '$glbnet$clk_update': 81.24 MHz (FAIL at 110.01 MHz)
run B  Info: 1.91 ns logic, 10.40 ns routing       (u_binner.stage_valid -> u_binner.g_bank[1].read_enable)
run B  ERROR: Max frequency for clock '$glbnet$clk_sdram': 71.54 MHz (FAIL at 100.00 MHz)
run B  Info: 2.69 ns logic, 11.29 ns routing       (close_sdram_b_update -> u_crossing_b client FIFOs)
```

Both paths of run B are now mostly wire. The binner's output FIFO was pulled 60 columns away from its bank RAMs toward the normalizer (columns 24 and 82), and its read enable loops back across that distance. Bus B's crossing and controller span the die, because the board puts its data on bank 1 at the top and its address and command on bank 4 at the bottom. Its critical path starts at a close level of the reset controller and runs through the fetch logic of three client FIFOs.

Run C registers the streams between units (a register slice on the binner's output, one stage on `z` and on the lanes' best outputs, with the normalizer's done delayed to match), which moved the update clock from 81.24 to 85.76 MHz.

```
run C  ERROR: Max frequency for clock '$glbnet$clk_update': 85.76 MHz (FAIL at 110.01 MHz)
run C  Info:   clk-to-q  4.26  4.26 Source u_sweep_fifo.memory.0.0.DOB17   (into the binner's sample logic)
run C  ERROR: Max frequency for clock '$glbnet$clk_sdram': 72.13 MHz (FAIL at 100.00 MHz)
run C  routing 2.62 10.21 u_sdram_b.command_LUT4_Z_C_LUT4_D_Z[3] (113,68) -> (105,27)
```

Run C's update path starts at the link FIFO's block RAM, whose 4.26 ns clock-to-data leaves half the cycle for the binner. We tried a register slice behind every crossing FIFO's block RAM, but the SDRAM crossing counts the words owed across a reset from the FIFO's own occupancy, and its developer testbench failed with the extra stage (42 errors), so that change was not run through place and route and is not in the tree. Still open: the FIFO output register with the crossing's accounting moved to match it, and for bus B a registered request stage in the controller's choice across four client FIFOs with the crossing placed next to the controller.

## Picture

`runs/placement-grade8-seed1.png`, drawn from run B's routed netlist by `scripts/placement_picture.py` (one square a tile, y downward). Red is the lane array, blue SDRAM A and its crossing, cyan SDRAM B and its crossing, green the binner and normalizer, purple the extractor, orange the row sequencer, pink the Ethernet ports, brown the link receiver, grey the control domain.

## Not checked

Seeds 2 to 4, hold slack as a figure, the I/O timing at the pins (nextpnr takes no I/O delay constraints, see `doc/timing_budget.rst`), and any run on grade 7 other than the one in `runs/pnr-full-grade7.md`.
