# Region constraints on grade 8

We tried placement regions for the two units that the path reports of run H show spread across the die: the binner, and bus B's crossing against its controller. Each region was given to nextpnr through `constraints/regions.py` (`--pre-place`) in an otherwise unchanged run of `flow/pnr.sh`, with nextpnr 0.11.1, `--speed 8 --placer static`, and judged by `scripts/timing_report.py`. Figures are MHz. The binner regions were run on commit b13b2fa, and the bus B region on commit 5a7fe5b, after the SDRAM pin registers had moved into the I/O cells.

The binner runs used the netlist of commit b13b2fa synthesized again on this machine (`make synth`, 25,404 FF and 148 DP16KD as in run H). Run H seed 4 was placed and routed again without a region and gave exactly the figures of run H on every clock (update 113.26, SDRAM 104.98, RGMII TX 138.79, RX 181.55 and 172.65, link SCLK 138.81, control 85.54). We therefore compare every binner region run with the run H figure of its seed and did not rerun seeds 1 to 3.

During the binner runs up to five runs shared the machine with other jobs, so their place and route times are longer than in run H and do not compare with it. The routing of the repeated seed 4 took 992 s against 741 s in run H.

## Binner on commit b13b2fa

Run H seed 3 misses the update clock at 106.34 MHz inside the binner, from the link watchdog's idle counter into the row's good decision (1.29 ns of logic, 8.11 ns of routing). In the repeated seed 4 the binner's cells span X 26 to 85 (the middle 80%), because its input side stays by the sweep FIFO at X 23 and its output side follows the `u_x_slice` register to X 84 beside the normalizer. The binner has only 716 logic cells, 564 flip-flops, 6 block RAMs and 2 multipliers, so a box of 300 to 400 tiles holds it at a quarter of the sites.

Region A (X 16 to 34, Y 28 to 48) puts the binner and the sweep slice beside the link receiver, on EBR row 46 and multiplier row 34. Region B (X 18 to 38, Y 16 to 36) moves it up to EBR row 22, where nextpnr had put the binner's block RAMs in run H, because row 46 holds 48 of the lane array's block RAMs and all four payload FIFO blocks. Both regions took 1,293 cells:

```
regions: binner X16-34 Y28-48, 1293 cells constrained (DP16KD 6/8, MULT18X18D 2/8, TRELLIS_COMB 716/2888, TRELLIS_FF 564/2888, TRELLIS_RAMW 5/361)
regions: binner X18-38 Y16-36, 1293 cells constrained (DP16KD 6/9, MULT18X18D 2/9, TRELLIS_COMB 716/3192, TRELLIS_FF 564/3192, TRELLIS_RAMW 5/399)
```

In every routed run the binner's own path left the top of the report, but the update clock got worse on three of the five routed runs and the SDRAM clock on all five. Holding the binner to the left moved the units around it. In region A seed 4 the extractor and the packet tee went to the bottom left (X 17 to 40, Y 47 to 71) and the normalizer spread over X 37 to 103, and the worst paths became long wires of bus B and of the payload FIFOs:

```
A seed 4  ERROR: Max frequency for clock '$glbnet$clk_update': 93.07 MHz (FAIL at 110.01 MHz)
A seed 4  routing 3.36 3.76 Net close_update_sdram_b_TRELLIS_FF_DI_Q[0] (96,24) -> (39,40)     then crossing B command accept -> u_sequencer
A seed 4  Info: 1.48 ns logic, 9.27 ns routing
A seed 4  ERROR: Max frequency for clock '$glbnet$clk_sdram': 71.25 MHz (FAIL at 100.00 MHz)
A seed 4  routing 2.64 8.01 Net u_sdram_b.g_write_buffer[3].count_next... (117,79) -> (116,30)
A seed 4  routing 2.43 10.62 Net u_crossing_b.g_client[3].sdram_write_take (116,30) -> (116,79)
A seed 4  Info: 2.38 ns logic, 11.66 ns routing
A seed 3  routing 2.12 9.66 Net u_payload_fifo_a.memory.0.0_WEA[0] (33,45) -> (19,22)   update 102.11 MHz, 2.49 ns logic, 7.30 ns routing
B seed 3  ERROR: Max frequency for clock '$glbnet$clk_update': 108.53 MHz (FAIL at 110.01 MHz)
B seed 3  Info: 2.70 ns logic, 6.52 ns routing     (crossing B write FIFO accept -> u_lanes row_done -> pointer FIFO)
B seed 3  routing 3.92 4.32 Net close_sdram_b_update_TRELLIS_FF_DI_Q[2] (72,24) -> (111,65)   SDRAM 81.73 MHz
```

Region A also made routing much harder. Seeds 2 and 3 needed 4,582 s and 3,823 s of routing, and seed 1 still had 42,436 overused arcs after 4,126 s and was stopped unrouted. Region B improved the update clock on both seeds it ran, from 106.34 to 108.53 MHz on seed 3 (still short) and from 113.26 to 116.36 MHz on seed 4, but it cost the SDRAM clock 29 and 26 MHz. In both runs the SDRAM path is the one that run H seed 4 also shows, the write loop of bus B between the crossing and its controller, now stretched over 40 to 46 rows:

```
B seed 4  ERROR: Max frequency for clock '$glbnet$clk_sdram': 79.08 MHz (FAIL at 100.00 MHz)
B seed 4  routing 3.86 4.25 Net close_sdram_b_update_TRELLIS_FF_DI_Q[2] (77,43) -> (111,86)
B seed 4  routing 2.11 6.89 Net u_sdram_b.g_write_buffer[3].count_next... (111,86) -> (111,40)
B seed 4  routing 2.17 9.24 Net u_crossing_b.g_client[3].sdram_write_take (111,40) -> (111,80)
B seed 4  Info: 2.38 ns logic, 10.27 ns routing
```

| Seed | Run | update (110) | SDRAM (100) | RGMII TX (125) | link SCLK (120) | RX A / RX B (125) |
|---|---|---|---|---|---|---|
| 1 | run H | **117.03** | **106.26** | 149.59 | 144.82 | 155.62 / 181.92 |
| 1 | region A | not routed | | | | |
| 2 | run H | 97.82 | 110.24 | 139.00 | 134.81 | 184.95 / 170.07 |
| 2 | region A | 94.67 | 92.40 | 142.84 | 131.18 | 168.49 / 150.88 |
| 3 | run H | 106.34 | 110.95 | 142.73 | 133.94 | 186.95 / 172.27 |
| 3 | region A | 102.11 | 95.44 | 133.76 | 151.01 | 156.54 / 152.25 |
| 3 | region B | 108.53 | 81.73 | 147.93 | 132.71 | 162.89 / 155.79 |
| 4 | run H | **113.26** | **104.98** | 138.79 | 138.81 | 181.55 / 172.65 |
| 4 | region A | 93.07 | 71.25 | 145.67 | 130.89 | 148.37 / 157.83 |
| 4 | region B | 116.36 | 79.08 | 150.78 | 146.09 | 168.58 / 177.68 |

Bold marks a run in which every clock meets its target. The control clock stayed between 83 and 88 MHz against 50 in every run. Neither binner region is kept. Region B is worth trying again together with a bus B region, which is the subject of the next section.

## Bus B on commit 5a7fe5b

Since b13b2fa the SDRAM pin registers of both buses sit in the I/O cells, the sweep slice clear acts at the next edge, the binner's row decision and output credits are registered, and the row sequencer changed with the rotation wrap fix. The runs without a region are seeds 1 to 4 of `make release-seeds` on a separate checkout of commit 5a7fe5b, and every region run places and routes the same netlist (25,178 TRELLIS_FF, 34,525 TRELLIS_COMB and 148 DP16KD after packing). Seeds 2 and 3 were the two we planned for. Seeds 1 and 4 were added because the region runs routed in 5 to 12 minutes, and the combined region below was run on seeds 2, 3 and 4.

Without a region, bus B still spreads over the right side of the die. In seed 1 the controller spans Y 19 to 83 and the crossing Y 17 to 77, and the worst SDRAM path of seeds 1 and 3 is the write loop between them. It starts at the crossing's close copy, goes into a write buffer count of the controller, out to the crossing's write take and back into the count:

```
seed 3  ERROR: Max frequency for clock '$glbnet$clk_sdram': 90.49 MHz (FAIL at 100.00 MHz)
seed 3  routing 2.89 3.28 Net close_sdram_b_update_TRELLIS_FF_DI_Q[2] (78,50) -> (112,28)
seed 3  routing 1.50 5.32 Net u_sdram_b.g_write_buffer[3].count_next_LUT4_D_Z_TRELLIS_FF_DI_Q[2] (112,28) -> (101,16)
seed 3  routing 1.27 6.77 Net u_crossing_b.g_client[3].sdram_write_take (101,16) -> (112,23)
seed 3  Info: 2.38 ns logic, 8.68 ns routing
seed 1  routing 2.76 3.15 Net close_sdram_b_update_TRELLIS_FF_DI_Q[2] (89,50) -> (119,23)     SDRAM 101.14 MHz
```

With the pin registers in the I/O cells, the controller needs no fabric register at either edge. The read words go from the DQ input registers at the top straight into the crossing's read FIFOs, and every output leaves the launch stage with a whole cycle to its I/O register, at the top or at the bottom. We therefore put the controller, the crossing and the client slices of bus B in one box at the top right, over the data pins on bank 1 (X 76 to 114), with EBR row 22 for the crossing's four block RAMs. The box ends at Y 30, above multiplier row 34, so the update side of the crossing stays within reach of the normalizer and the row sequencer. Besides the three instances, the script takes the two close copies that Yosys names after the nets `close_update_sdram_b` and `close_sdram_b_update` (source `rtl/sdram/sdram_crossing.sv`):

```
regions: bus_b X80-121 Y1-30, 6598 cells constrained (DP16KD 4/19, TRELLIS_COMB 4127/9072, TRELLIS_FF 2439/9072, TRELLIS_RAMW 28/1134)
```

The box held the middle 80% of bus B within X 87 to 119 and Y 4 to 28 on every seed, and the write loop of bus B left the top of every report. Routing took 298 to 689 s against 758 to 3,817 s without the region. The update clock improved on the three seeds that can be compared, by 0.84 to 5.70 MHz, but stayed short of 110 on all four. The SDRAM clock improved on seeds 1 and 3 and lost 16.54 MHz on seed 2, and seed 4 missed the link SCLK, which no routed run without a region has done on this commit.

The SDRAM loss comes from bus A. With bus B in the top right corner, the lane array moved up (its span starting at Y 7 to 12, against Y 25 to 42 without the region) and pushed bus A to the left edge (starting at X 4 to 7, against X 28 or 29). The close copy of crossing A stayed between the reset controller in the middle of the die and bus A, and its wire grew to 46 to 71 columns. It is the worst SDRAM path of all four region runs:

```
bus B seed 2  ERROR: Max frequency for clock '$glbnet$clk_sdram': 92.54 MHz (FAIL at 100.00 MHz)
bus B seed 2  routing 3.90 4.30 Net close_sdram_a_update_TRELLIS_FF_DI_Q[2] (76,25) -> (5,12)
bus B seed 2  Info: 2.48 ns logic, 8.32 ns routing
bus B seed 3  routing 3.07 3.46 Net close_sdram_a_update_TRELLIS_FF_DI_Q[2] (61,24) -> (5,15)     SDRAM 99.76 MHz
bus B seed 1  routing 3.08 3.47 Net close_sdram_a_update_TRELLIS_FF_DI_Q[2] (51,27) -> (5,12)     SDRAM 103.14 MHz
bus B seed 4  routing 2.60 2.99 Net close_sdram_a_update_TRELLIS_FF_DI_Q[2] (59,17) -> (10,14)    SDRAM 104.64 MHz
```

The crossing keeps one close copy per client so that no flop fans out to every client's FIFOs and counters, but Yosys merges the identical copies. Each crossing has a single copy of its SDRAM-side close level in the netlist, with 277 loads on bus A and 553 on bus B. That copy starts the worst SDRAM path of every routed run on this commit, with or without a region, so the SDRAM clock is better served by keeping the copies apart in the RTL than by a region. Not changed here.

In seed 4 one of the link receiver's four buffer block RAMs went to X114/Y46, 83 columns from the logic that enables it at X31/Y12, and the binner spread over 31 rows again:

```
bus B seed 4  ERROR: Max frequency for clock '$glbnet$link_sclk': 115.19 MHz (FAIL at 120.02 MHz)
bus B seed 4  routing 4.65 8.43 Net u_link.u_core.u_buffer.read_enable (31,12) -> (114,46)
bus B seed 4  ERROR: Max frequency for clock '$glbnet$clk_update': 96.09 MHz (FAIL at 110.01 MHz)
bus B seed 4  routing 2.37 5.49 Net sweep_last_LUT4_B_Z[3] (49,6) -> (51,47)
bus B seed 4  routing 2.12 9.77 Net u_binner.watchdog_expired_TRELLIS_FF_Q_CE_LUT4_Z_C_LUT4_C_Z[1] (81,47) -> (74,18)
bus B seed 4  Info: 1.65 ns logic, 8.75 ns routing
```

Bus B together with binner region B (X 18 to 38, Y 16 to 36, as on b13b2fa) was run from a copy of the script with both entries, on seeds 2, 3 and 4. Only seed 3 routed, and it took 3,641 s. The binner stayed in its box, but the row sequencer followed it to the left (X 19 to 36), 55 columns from crossing B, and the command accept of crossing B into the sequencer became the worst update path. That seed gave the best SDRAM figure of seed 3 and the worst update figure:

```
bus B and binner seed 3  ERROR: Max frequency for clock '$glbnet$clk_update': 94.61 MHz (FAIL at 110.01 MHz)
bus B and binner seed 3  routing 3.00 5.12 Net u_sequencer.current_good_TRELLIS_FF_Q_DI_LUT4_Z_C_LUT4_Z_C[1] (29,9) -> (84,18)
bus B and binner seed 3  routing 2.78 9.44 Net u_crossing_b.g_client[0].update_command_accept_LUT4_D_Z[1] (84,18) -> (22,16)
bus B and binner seed 3  Info: 1.84 ns logic, 8.73 ns routing
```

Seeds 2 and 4 of the combined region were stopped unrouted to free the machine for the release run, after 1,337 s and 1,992 s of routing with 115,925 and 91,819 arcs still overused. Seed 4 without a region was stopped at the same time after 4,076 s with 111,395 arcs overused. None of the three was run again.

| Seed | Run | update (110) | SDRAM (100) | RGMII TX (125) | link SCLK (120) | RX A / RX B (125) | Place / route |
|---|---|---|---|---|---|---|---|
| 1 | no region | 104.41 | 101.14 | 151.56 | 130.34 | 173.67 / 176.80 | 165 s / 3,817 s |
| 1 | bus B | 109.78 | 103.14 | 145.24 | 135.50 | 187.86 / 164.99 | 176 s / 689 s |
| 2 | no region | 108.40 | 109.08 | 134.70 | 131.60 | 163.24 / 169.87 | 134 s / 758 s |
| 2 | bus B | 109.24 | 92.54 | 138.14 | 133.28 | 179.47 / 164.69 | 209 s / 529 s |
| 2 | bus B and binner B | not routed | | | | | |
| 3 | no region | 102.89 | 90.49 | 128.55 | 135.80 | 172.59 / 172.09 | 154 s / 1,701 s |
| 3 | bus B | 108.59 | 99.76 | 145.18 | 133.62 | 177.75 / 162.36 | 160 s / 298 s |
| 3 | bus B and binner B | 94.61 | 109.36 | 148.57 | 139.45 | 161.08 / 146.39 | 169 s / 3,641 s |
| 4 | no region | not routed | | | | | |
| 4 | bus B | 96.09 | 104.64 | 144.32 | 115.19 | 172.21 / 172.44 | 151 s / 402 s |
| 4 | bus B and binner B | not routed | | | | | |

No run on this commit meets every clock, with or without a region. The control clock stayed between 81 and 91 MHz against 50. Every routed run keeps at least 0.317 ns of hold slack on every clock, and routes every clock crossing within 3.2 ns against bounds of 8 ns or more. Up to seven place and route runs and other jobs shared the machine, so the times compare only roughly.

`runs/floorplan-busb-grade8-seed1.png` is the placement of bus B seed 1, drawn by `scripts/placement_picture.py --regions constraints/regions.py`, with the box outlined in black. The colours are those of the floorplan document.

## Result

No region is kept. The bus B region does what it was meant to do: bus B stays in its box, its write loop leaves the reports, and routing is two to six times faster. It does not improve every clock, though. The update clock still misses on all four seeds, the SDRAM clock loses 16.54 MHz on seed 2, and the link SCLK misses on seed 4. Adding binner region B made the update clock worse on the one seed that routed and made routing hard on the others, as region A did on b13b2fa. `PRE_PLACE` therefore stays empty in the Makefile, and `constraints/regions.py` holds the bus B region for further trials. The binner regions A and B of b13b2fa were not kept either (section above).

The paths point at the RTL more than at the floorplan. The worst SDRAM path of every routed run on this commit starts at a crossing's merged close copy. The worst update paths are a command handshake between the row sequencer and a crossing (seed 1 without a region, bus B seed 3, combined seed 3), the binner's spread (seed 2 without a region, bus B seed 4), a write into a payload FIFO (seed 3 without a region, bus B seed 1) and the normalizer's clutter row RAM placed 67 columns from its logic (bus B seed 2). Keeping the per-client close copies from being merged is an RTL change and was not made here.

## Not checked

Seed 4 without a region and seeds 2 and 4 of the combined region, which were stopped unrouted. Grade 7 with any region. Other boxes for bus B, such as one without the client slices or one at the middle of the right edge, and any region for bus A or for the close copies. The wire from the launch stage to the bank 4 I/O registers is timed by nextpnr but was never the worst SDRAM path, so no figure of its own was taken. The region script was seen to stop nextpnr on a renamed instance (`u_slices_bb`, "matches no fabric cell"), and its overlap and capacity checks were not tried on a bad table in this round. `scripts/unit_spans.py` was seen to fail on a missing file, on a truncated JSON and on the unplaced synthesis netlist.
