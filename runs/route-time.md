# Route time of the whole image

Most seeds of the whole image route in 5 to 25 minutes, but grade 7 seed 3 of release 2.0 (commit a907eba) took 6,470 s, or 108 minutes. We looked for the cause in the routed netlists and logs of fourteen runs that already existed, without placing or routing again: release 2.0 on grade 7 and grade 8 (a907eba, seeds 1 to 4 each) and run W (f47b8da, grade 7 seeds 1 to 4 and grade 8 seeds 3 and 4). Every run used nextpnr 0.11.1 with the static placer and router1.

`scripts/route_congestion.py` reads the `ROUTING` attribute of every net in the routed JSON and counts, for each tile, the general routing wires that its switch box drives. Every tile starts 64 of them (8 of span 0, 8 of span 1, 32 of span 2, 16 of span 6), so a count of 58 means the tile is 90% full. The script then finds the busiest squares of 5 x 5 tiles, lists the units of the cells placed in each and the nets through it, ranks the nets by arc length (the distance from the driver to each sink in tiles, summed over the sinks) and reads router1's progress table from the log. It takes about 7 s on one run:

```
python3 scripts/route_congestion.py build/flow/pnr/speed7-seed3/routed.json \
  --log build/flow/pnr/speed7-seed3/nextpnr.log --map heat.png --tiles tiles.txt
```

## What the router did

Seeds 3 and 4 of release 2.0 on grade 7 route the same netlist. Seed 4 finishes in 323 s, puts 130,868 arcs back in the queue after rip-ups and never waits more than 12 s for a new low of arcs left. Seed 3 puts back almost three times as many, and from iteration 201,000 it makes no progress for 77 minutes:

```
Route time               6,470 s
Arcs                     172,621
Iterations               523,897
Arcs requeued by rip-up  351,276
Batches requeuing more than they routed  57, 1,867 s
Largest requeue          6,692 arcs in the batch ending at iteration 202,000
Slowest batch            301 s, ending at iteration 230,000
Longest stall            4,608 s from iteration 201,000 to 296,000, with 136,598 arcs left
```

In nextpnr's own table the stall opens with a jump of 5,692 remaining arcs in one batch of 1,000, and its batches then take up to 301 s:

```
Info:     201000 |    60395     140604 |  170   830 |    136598|       0.83    1390.46|
Info:     202000 |    60533     141466 |  138   862 |    142290|       0.79    1391.25|
Info:     229000 |    71893     157106 |  432   568 |    141456|      42.21    2574.89|
Info:     230000 |    72376     157623 |  483   517 |    141161|     301.46    2876.35|
Info:     296000 |    98582     197417 |  172   828 |    136051|       1.29    5998.88|
```

Router1 prints no overuse figures, so this table is all that the log shows of the struggle.

## Hot spots

Every run has two dense areas (`runs/route-heat-release-2.0-grade7-seed3.png` and `-seed4.png`, white for an empty tile, yellow at half the tracks, red towards 90% and dark red above, with the eight busiest squares outlined). One is the register bus beside the Ethernet ports (within X 92 to 106 and Y 53 to 69), the busiest square of all fourteen runs at 87 to 92% of the tracks, the fast ones too. The other is the lane array around block RAM row 46, which holds 42 of the lane window RAMs on seed 3 and 41 on seed 4. On seed 3 the normalizer was also placed into the east end of the lane array, and three of its eight squares mix the two:

| Square (seed 3) | Tracks | Cells | Busiest nets |
|---|---|---|---|
| X 99-103, Y 64-68 | 89% | `u_registers` 226, `u_eth_b` 61, `u_eth_a` 54 | `u_eth_a.mdio_write...` 78, `reset_control` 41 |
| X 39-43, Y 44-48 | 88% | `u_lanes` 226 | `reset_update` 79 |
| X 45-49, Y 44-48 | 86% | `u_normalizer` 190, `u_lanes` 77 | `reset_update` 89 |
| X 31-35, Y 45-49 | 83% | `u_lanes` 198 | `reset_update` 78 |
| X 51-55, Y 45-49 | 82% | `u_lanes` 158, `u_normalizer` 96 | `reset_update` 101 |
| X 45-49, Y 39-43 | 78% | `u_normalizer` 318, `u_lanes` 10 | `reset_update` 126 |

Seed 3 has 47 tiles at 90% or more against 25 on seed 4. That alone does not explain the route time, though. Over the fourteen runs the count of full tiles follows the route time only loosely (rank correlation 0.36), and run W's grade 7 seed 2, with 48 full tiles, routed in 349 s. The SDRAM B controller and its pin stages appear in no busy square of any run.

## Cause

The net that stands out is `reset_update`. It is one flop, the last stage of `u_clock_reset.u_update_reset` (Yosys names it `reset_update_TRELLIS_FF_Q`), and it drives the LSR pin of 12,390 flip-flops, the reset of 16 multipliers and one data input over the whole update domain. By unit these 12,407 sinks are `u_lanes` 6,151, `u_extractor` 1,724, `u_normalizer` 1,026, `u_sequencer` 663, `u_crossing_b` 642, `u_update_counters` 530, `u_binner` 463, `u_crossing_a` 280 and 928 others, 614 of them cells that Yosys names after a top-level net. nextpnr 0.11.1 promotes only clock nets to the global network, so this net is routed on general wires. It makes 20 to 31% of the arc length of the whole design in every run. On seed 3 the placer put its flop at (97,40), east of the normalizer and the extractor, so its arcs average 58.1 tiles against 43.2 on seed 4, and its tree used 11,625 wires against 6,178. The head of the seed 3 list:

```
Net                              Driver                    Sinks   Length  Share   Mean  Tracks  Sinks by unit
reset_update                     top (97,40)               12407   720698    31%   58.1   11625  u_lanes 6151, u_extractor 1724, u_normalizer 1026
reset_sdram_a                    top (91,38)                1074    88240     4%   82.2    1699  u_crossing_a 609, u_sdram_a 434, top 25
reset_control                    g_port[0] (97,43)          2814    87808     4%   31.2    1533  u_registers 1355, u_clock_reset 255, u_boot 167
```

Router1 routes each arc on its own from the net's source, and when it takes a wire from another net it puts every arc that ran through that wire back in the queue. A wire near the root of `reset_update` carries hundreds or thousands of arcs, and each of them is a new search, 58 tiles long on average on seed 3, through the busiest part of the die. Only the reset nets have enough sinks to put thousands of arcs back in one batch, and `reset_update` is the only one with more than 2,814. The two largest requeues of seed 3 (6,692 arcs at iteration 202,000 and 6,350 at 261,000) both fall inside its stall.

| Run, grade, seed | Route (s) | Arcs requeued | Longest stall (s) | Tiles at 90% | `reset_update` driver | Mean arc (tiles) | Its wires |
|---|---|---|---|---|---|---|---|
| a907eba, 7, 1 | 1,338 | 178,111 | 468 | 40 | (87,51) | 51.5 | 8,796 |
| a907eba, 7, 2 | 1,235 | 194,327 | 498 | 29 | (82,51) | 47.5 | 9,766 |
| a907eba, 7, 3 | 6,470 | 351,276 | 4,608 | 47 | (97,40) | 58.1 | 11,625 |
| a907eba, 7, 4 | 323 | 130,868 | 12 | 25 | (82,54) | 43.2 | 6,178 |
| a907eba, 8, 1 | 418 | 141,563 | 32 | 34 | (82,49) | 47.3 | 6,106 |
| a907eba, 8, 2 | 322 | 97,230 | 12 | 33 | (82,52) | 47.6 | 5,631 |
| a907eba, 8, 3 | 810 | 201,960 | 101 | 46 | (93,44) | 54.2 | 7,914 |
| a907eba, 8, 4 | 376 | 122,900 | 6 | 26 | (76,53) | 39.9 | 6,534 |
| f47b8da, 7, 1 | 764 | 253,589 | 143 | 52 | (88,40) | 52.1 | 9,776 |
| f47b8da, 7, 2 | 349 | 137,311 | 10 | 48 | (68,44) | 38.3 | 6,711 |
| f47b8da, 7, 3 | 513 | 152,016 | 58 | 49 | (73,40) | 33.2 | 6,741 |
| f47b8da, 7, 4 | 382 | 148,594 | 32 | 30 | (53,43) | 35.9 | 7,602 |
| f47b8da, 8, 3 | 390 | 154,560 | 18 | 27 | (88,52) | 46.3 | 6,567 |
| f47b8da, 8, 4 | 666 | 160,424 | 182 | 26 | (52,54) | 35.5 | 8,305 |

Over the fourteen runs the route time follows the wires of `reset_update` with a rank correlation of 0.86, and its mean arc, which is fixed before routing starts, with 0.51. In the four grade 7 seeds of release 2.0 the mean arc follows the route time in exactly the same order. Note that the wire count is partly an effect: a tree that was ripped up and routed again arc by arc shares less. The log does not name the nets that were ripped up, so the link between this net and the stall rests on these figures and on router1's rip-up rule.

Putting the reset on a global is not an option with this nextpnr. In the device database (read with `nextpnr-ecp5 --run`) the slice's LSR mux takes globals 4 to 8, 14 and 15, but nextpnr hands the globals out lowest first and the eight clocks take 0 to 7, with `clk_tx`, `clk_control`, `clk_sdram` and `clk_update` on 4 to 7.

## Proposed change

The RTL change below is proposed and was not made. We would give each update-domain unit, and each of the eight lanes, its own copy of the reset: a flop kept apart with `(* keep *)`, as the close copies of the crossings are, set asynchronously by `reset_update` and cleared on the next `clk_update` edge. Every unit still leaves reset on one edge, one cycle later than today, and assertion stays asynchronous. The 928 other sinks would stay on `reset_update`. If each of the 16 copies sat at the median of its sinks on the seed 3 placement, the arc length of the reset would fall from 720,698 to 275,981 tiles and the largest reset net from 12,407 sinks to 1,724 (the extractor's). The placer would move the copies, so these figures are estimates from the placement, not results of a run. The reset benches, the `resets` scene and the four-state run would have to be run again, and `doc/clocks_resets.rst` would need the extra cycle.

A further step would take the reset off data registers whose valid bit already carries it. Many of the largest groups of sinks are data fields, for example `key` (768 flops in the lanes), `score` (512), `plane_data` (256) and the normalizer's `stage_divisor` (224). In `lane_core.sv`, for example, `cell_index_5` and `data_6` are reset together with their valid bits.

## Not run

No place and route was run for this record, so neither proposal is measured. Router2 and nextpnr's `--debug-router`, which would name the ripped nets, were not tried. The placement of the normalizer inside the lane array on seed 3 is a seed effect that the RTL change does not address.

## Change

The per-unit copies were made in b2f0485. Each update unit of `tbd_top`, with the flops of `tbd_top` in front of it, takes its reset from a flop of its own that `reset_update` sets and the next `clk_update` edge clears. The lane array takes `reset_update` and makes one such copy for each of its eight lanes, one for the window banks and one for the rest. All copies release on the same edge, so the units leave reset together, one cycle later than before. `doc/clocks_resets.rst` lists the copies and the places where that cycle meets logic that stays on `reset_update`. The worst-path listing puts each copy in the unit that it resets (5cda3e5). Reset is not taken off any data register.

Only synthesis was run. The sinks below are counted on the netlist of `make synth`, where `reset_update` has 12,529 sinks against the 12,407 of the routed a907eba.

| `make synth`, full size | 004be44 (before) | b2f0485 (after) |
|---|---|---|
| Sinks of `reset_update` | 12,529 | 162 |
| Largest update reset net | `reset_update`, 12,529 | `reset_extractor`, 1,836 |
| Next largest | | `u_lanes.window_reset` 1,379, `reset_normalizer` 1,156, `u_lanes.array_reset` 858, `reset_sequencer` 809, each lane 617 to 623 |
| LUT4 (a CCU2C counted as two) | 36,178 (43.3%) | 36,634 (43.8%) |
| TRELLIS_FF | 30,830 (36.9%) | 31,885 (38.1%) |

The 162 sinks left on `reset_update` are the 19 copies, the update sides of the antenna and configuration handshakes (124) and 19 flops of `u_clock_reset`, which are the update close synchronizer, both loss monitors' update sides and the reset-seen input. Of the 1,055 added flip-flops, 1,024 are in the lane cores. Yosys had merged schedule flops that several lanes hold with the same input (`valid_4`, `slot_4`, `cell_index_5` and the like) into one set shared between lanes. Their separate resets now keep one set in each lane, which adds about 550 LUTs in the lane array.

Lint, the unit testbenches (10 passed), the lane array's developer testbenches (lint and five cases) and the `smoke` (162), `resets` (429), `disrupt` (816) and `commands` (193) scenes pass on b2f0485, with none failed. On its synthesized netlist the smoke scene passes (162) and the four-state run finds no unknown output or driver enable after reset. Place and route was not run, so the route time, the arc length of the reset nets and the timing of the paths from the copies are not measured. The 275,981-tile estimate above assumed 16 copies on the seed 3 placement and is not a result.
