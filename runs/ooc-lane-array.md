# Lane array out of context

Command: `flow/ooc/lane_array.sh 8`, then `RESYNTH=0 flow/ooc/lane_array.sh 7` on the same netlist. The script runs `synth_ecp5 -nowidelut` on the lane array at `RANGE_BITS` 10 and then `nextpnr-ecp5 --85k --package CABGA756 --speed <grade> --out-of-context --placer static --freq 146 --seed 1`. The target is the 110 MHz update clock plus a third. Out of context the clock is routed in fabric and there are no I/O buffers, so the figures are a guide for the unit and not a sign-off of the image. Only seed 1 was run. Times are wall clock on the shared machine, which was heavily loaded during runs 7 and 8.

## Result

The final RTL (run 9) meets the 146 MHz target at both grades.

| | Grade 8 | Grade 7 | Budget |
|---|---|---|---|
| Maximum frequency | 167.56 MHz | 152.51 MHz | 146 MHz |
| LUT4 after packing | 9,087 | same netlist | 28,000 |
| TRELLIS_FF | 7,706 | same netlist | |
| DP16KD | 98 | same netlist | 96 |
| MULT18X18D | 16 | same netlist | 16 |
| Synthesis | 43.9 s | reused | |
| Place and route | 247.4 s | 237.5 s | |

```
Info:     Total LUT4s:      9087/83640    10%
Info:      Total DFFs:      7706/83640     9%
Info: 	              DP16KD:      98/    208    47%
Info: 	          MULT18X18D:      16/    156    10%
grade 8  Info: Max frequency for clock 'clk': 167.56 MHz (PASS at 146.00 MHz)
grade 7  Info: Max frequency for clock 'clk': 152.51 MHz (PASS at 146.00 MHz)
```

The LUT count is a third of the budget. The block count is two over it, because the z row buffer (1,024 x 32) takes two blocks beyond the 96 of the window.

## Runs

| Run | Change | Grade 8 | Grade 7 | LUT4 | FF | Critical path |
|---|---|---|---|---|---|---|
| 1 | first RTL | 96.94 MHz | not run | 10,309 | 6,250 | slot / 3 and slot mod 3 in the lane select stage, built as 32-bit carry chains |
| 2 | rate and cross counters for the slot, small-width select logic, address and write registers per plane, block pick moved into the planes | 146.39 MHz | not run | 9,085 | 7,590 | lane best key through the MULT18X18D array (3.07 ns) into the product register |
| 3 | multiplier with its input and output registers | 151.84 MHz | 132.63 MHz | 9,084 | 7,384 | multiplier output to the score adder, 3.55 ns of routing from the DSP column |
| 4 | product registered next to the multiplier | 150.76 MHz | not run | 9,090 | 7,658 | output FIFO count through the drained test into `row_busy` |
| 5 | drained test registered | 159.77 MHz | 125.98 MHz | 9,088 | 7,659 | output FIFO pointers through the full test and the drop flag into `row_error` |
| 6 | drop flag registered | 155.79 MHz | 129.42 MHz | 9,082 | 7,660 | pair counter through the azimuth step compare into the lane row offset |
| 7 | azimuth step flags registered once in the array | 144.01 MHz | stopped | 9,089 | 7,662 | z buffer block output (4.26 ns) and 2.68 ns of routing to its register |
| 8 | z pair through two plain registers | 148.96 MHz | 142.63 MHz | 9,083 | 7,694 | pointers of the common FIFO through its full test into the LUT RAM write enable (both grades) |
| 9 | own output FIFO with registered space and data flags | 167.56 MHz | 152.51 MHz | 9,087 | 7,706 | window block output (4.26 ns at grade 8, 5.05 ns at grade 7) and 1.5 to 1.7 ns of routing to its register |

Runs 1 and 2 used an earlier form of the script with the same tool options. Every run used 98 DP16KD and 16 MULT18X18D. LUT4 is the total that nextpnr reports after packing, carry and distributed-RAM LUTs included. The grade 7 run of run 7 was stopped, because run 7 had already missed at grade 8.

## Cause and fix

Run 1 missed by a third. Its critical path started at the slot counter and went through the carry chains of a division by three and a remainder, which Yosys kept 32 bits wide because the lane computed `int'(slot) / 3 - 1` and compared signed integers. We now count the rate and cross offsets of the slot in their own 2-bit counters and build the plane index from 3-bit sums. In the same step each plane got its own read address and write port registers, each loaded only in the cycles that concern its plane, which keeps Yosys from merging the sixteen copies back into one. The choice between block `q` and block `q + 3` moved from the lanes into the planes, which halves the sources of a lane channel. Routing time fell from 386 s to 142 s, because the crossbar no longer sends all 96 block outputs across the die.

```
run 1  Info: 4.01 ns logic, 6.30 ns routing
run 1  ERROR: Max frequency for clock 'clk': 96.94 MHz (FAIL at 146.00 MHz)
run 2  Info: 3.64 ns logic, 3.19 ns routing
run 2  Info: Max frequency for clock 'clk': 146.39 MHz (PASS at 146.00 MHz)
```

Run 2 met the target with no margin, on a path through the multiplier array (`logic 3.07` at `product_MULT18X18D_P9.P9`). The score changes once in 36 cycles, so latency costs nothing, and run 3 instantiates MULT18X18D with its input and output registers (`lane_multiplier`), because Yosys does not pack fabric registers into the block. Run 3 then showed the long route from the DSP column to the lane (`routing 3.55` from (49,58) to (28,90)), and run 4 takes the product into a fabric register at once.

Runs 4 and 5 removed two control paths in which the pointer arithmetic of the common FIFO fed `row_busy` and `row_error` in the same cycle. Both flags now follow one cycle later, still before `row_busy` falls. Run 6 moved to the lane select stage, where the pair counter went through a comparison with the step pair of the hypothesis, the step, the row window test and the row offset (eight LUT levels at grade 7). Run 7 compares the pair once per cross index in the array, one stage early, and hands the lanes registered flags.

```
run 6  Info: 2.21 ns logic, 4.20 ns routing    (grade 8, pair to row_offset)
run 7  Info:   clk-to-q  4.26  4.26 Source z_buffer.0.0.DOB6
run 7  Info:    routing  2.68  6.94 Net z_read[6] (69,46) -> (13,47)
```

Run 7 missed because the placer put the register behind the z buffer block next to the lanes, 56 columns away. A DP16KD without its output register takes 4.26 ns from clock to data at grade 8, which leaves about 2.5 ns for the route. Run 8 passes the z pair through two more plain registers, so the first can stay next to the block.

Run 8 met grade 8 but missed grade 7 by 2.3% inside the common FIFO, where the difference of the two pointers decides the full flag and gates the LUT RAM write in the same cycle. Run 9 uses its own output FIFO (`lane_fifo`), which keeps a fill count and registers the space and data flags from the next count. After it, the worst path at both grades is a block read. The grade 7 slack histogram of run 9 starts at +292 ps.

## What limits timing now

The clock-to-data delay of the DP16KD read port. Every block feeds one capture register, and the critical path of run 9 is that delay plus the route to the register, at both grades. The blocks are inferred, and the Yosys memory library for DP16KD has no output register option, so the delay can only come down by instantiating the blocks with `OUTREG`. That moves one pipeline stage into the block and needs a DP16KD simulation model, which the project does not have yet. nextpnr reports only the worst path. At grade 7 run 9 has between 23 and 45 endpoints with less than 0.58 ns of slack (the worst has 0.29 ns), and which paths those are was not examined.

## Not checked

Seeds 2 to 4 were not run. Hold was not checked. The unit has not been placed with the rest of the design, where the 98 blocks share the EBR rows with the other units and the 59% LUT fill that the requirements expect will lengthen the crossbar routes. The run-to-run spread seen here (runs 4 to 7 differ by up to 16 MHz for small changes) means a single seed is a weak figure. The times include the effect of other jobs on the machine, which is why place and route took from 204 s to 1,463 s for designs of the same size.

## Block reads through the output register

The window blocks, the z buffer and both output FIFOs now read through `tbd_block_ram`, whose DP16KD output register (`REGMODE` `OUTREG`) takes the place of the fabric register that used to follow each block, so the pipeline keeps its stages. The output FIFOs moved from LUT RAM to a block with a four-place prefetch buffer. A staged word skips the block while the block and its reads in flight are empty, so an idle FIFO shows a word two cycles after its write, as before, and the row length does not change. These runs used a local stand-in for the wrapper with the same ports and timing.

The first run missed at 128.07 MHz on the output FIFO's write side, where the write enable (the owed-word compare in the array) went through the fill count's adder into the space flag. The owed flags are now flops, and the FIFO works out the three possible next counts and both compares from flops, so the late accept only picks one. The second run missed at 123.55 MHz on the same count, now from the read issue (the unread count and place count compares). The issue now comes from two flags registered from the next counts.

```
run 10  ERROR: Max frequency for clock 'clk': 128.07 MHz (FAIL at 146.00 MHz)   drop -> u_pointer_fifo.occupied_next
run 11  ERROR: Max frequency for clock 'clk': 123.55 MHz (FAIL at 146.00 MHz)   u_score_fifo.issue -> occupied_next
run 12  Info: Max frequency for clock 'clk': 148.48 MHz (PASS at 146.00 MHz)    grade 8
run 12  ERROR: Max frequency for clock 'clk': 144.63 MHz (FAIL at 146.00 MHz)   grade 7
```

| Seed 1 | Grade 8 | Grade 7 | DP16KD | LUT4 | FF |
|---|---|---|---|---|---|
| run 9 | 167.56 | 152.51 | 98 | | 7,706 |
| run 12 | 148.48 | 144.63 | 100 | 7,462 | 6,457 |

Run 12 at grade 8 is limited by the read of the 32-bit output FIFO block, whose 36-bit mode was built in that synthesis with the output register on port B only, and nextpnr timed its DOA pins as unregistered (4.10 ns clock to data). The stand-in sets the register on both ports since then, and the grade 7 run was made with that. Its limit is the lane select stage (`column_4` through the `plane_ok` carry chain into `cell_valid_5`, 2.60 ns logic and 4.31 ns routing), a path that was already there. Seeds 2 to 4 were not run, and grade 8 was not run again with the stand-in that grade 7 used. The row length of 36,902 cycles was not measured in a full-grid scene.

## Grade 7 on three seeds

On the tree of commit a4654e7, with the real block wrapper, seed 1 gave 178.32 MHz at grade 8 and 146.50 MHz at grade 7, which meets 146 MHz by 0.3%. The grade 7 limit had moved to the output stage. `word_valid` went through the adder of the owed-word count and its test for zero into `score_owing`, which gates the score FIFO's write (2.33 ns logic, 4.50 ns routing). The lane select path of run 12 (`column_4` through the range test's carry chain into `cell_valid_5`) was the next one behind it.

Both paths now start from flops. `score_owing` and `pointer_owing` are set by a drop and cleared by the fill that pays the last owed word (count equal to 1), so the count's adder only feeds the count. A simulation assertion checks each flag against its count in every cycle. The lane's range test of the window column is worked out from `select_pair` and `select_column` in the select stage and registered beside the plane select (`in_range_4`), so the channel's valid flags take an AND of flops. Every output port of the array was compared cycle by cycle with the tree before the change in the `small`, `stall` and `medium` cases of the developer testbench (Icarus), and all were equal, dropped words of the `stall` case included. The row therefore takes as many cycles as before. The 36,902-cycle row was not measured again.

```
before grade 7 seed 1  Info: 2.33 ns logic, 4.50 ns routing      (word_valid -> score_owed_next -> score_owing)
before grade 7 seed 1  Info: Max frequency for clock 'clk': 146.50 MHz (PASS at 146.00 MHz)
after  grade 7 seed 1  Info: Max frequency for clock 'clk': 156.05 MHz (PASS at 146.00 MHz)
after  grade 7 seed 3  Info: Max frequency for clock 'clk': 151.45 MHz (PASS at 146.00 MHz)
```

| Run, commit 3d08f24 | Grade 8 | Grade 7 | Limiting path at grade 7 |
|---|---|---|---|
| before (a4654e7), seed 1 | 178.32 | 146.50 | `word_valid` through the owed count into `score_owing` |
| seed 1 | 161.68 | 156.05 | lane 5 key of stage 6 through the key compare into `pair_best_7`, 2.58 ns on one net |
| seed 2 | 180.05 | 152.98 | `slot_4`, shared by Yosys between lanes, through the candidate index into another lane's `cell_index_5` |
| seed 3 | 179.24 | 151.45 | as seed 2 |

Figures are routed Fmax in MHz from `flow/ooc/lane_array.sh <grade> <seed>` on one netlist (RTL of commit 3d08f24, script of 485c5f4, which names the place-and-route files by grade and seed). At grade 8 the limits are the running maximum into `best_9` (seed 1), the score FIFO's issue into its place count (seed 2) and `slot_4` into `cell_index_5` (seed 3, and the grade 8 run before the change). The netlist has 7,464 LUT4, 6,461 flip-flops, 100 DP16KD and 16 MULT18X18D, against 7,451 and 6,457 before. Place and route took 109 to 129 s a run.

Seeds 2 and 3 were not run before the change, so only seed 1 has a before figure. Hold was not checked, and the array has not been placed with the rest of the image on this tree.

## Stale-row test by window position

In routed grade 7 runs of the whole image before this change, the worst or second-worst update path ended at `row_error` (CE and DI) with negative slack: release 2.0 seed 1 (commit a907eba, -0.549 ns, from a select stage flop through nine LUT levels into the enable), run U seed 2 (RTL of 5a6774c, -0.326 ns) and run T seed 2 (commit 48f69e5, -1.463 ns), the last two from a flop named `shift_apply` (`runs/pnr-full-grade7.md`). Yosys names most of those LUTs and several flops from the `drop_seen` flop (`drop_TRELLIS_FF_DI_Q_...`) and from `shift_apply`, but `drop_seen` is already a flop, and the flops named `shift_apply_TRELLIS_FF_CE_...` are the window's `top`, whose enable is `shift_apply`. The depth came from the stale-row term. `window_stale` looked up `window_valid_row[row_position[x]]` for each of the six blocks, with `row_position` worked out from `top`, and ANDed it with the block's loaded flag, so the term was a rotation mux, a 5:1 mux per block and a six-way OR in front of the AND with `row_begin`.

The window now also keeps the loaded flags by position (`position_loaded`). A shift moves them down one bit and clears bit 5, and the last load word sets bit 5, so the flags need no mux on `top`. The array registers `window_stale` from the next-cycle valid flags (the start picks `window_valid`) and the next-cycle position flags (the shift picks bits 5:1). Nothing else moves bits 4:0 of the position flags. `row_error` therefore has the same value in every cycle, and two simulation assertions check this, the position flags against the block flags and the registered test against the old test by block. In the Yosys netlist of the whole image (`flow/synth.sh`) row_error's CE and DI are now at most three LUT levels from any flop, against ten before, where the deepest sources were `top` and `window_valid_row`. The new `window_stale` flop has five levels on its own D input. The array alone goes from six levels to three, with `row_start` one level and `window_shift` three levels from their ports. Levels were counted on the synthesized netlists of 5ed61b9 and 57b9bdc.

| Whole image, Yosys | Before (5ed61b9) | After (57b9bdc) |
|---|---|---|
| LUT levels into `row_error` CE and DI | 10 | 3 |
| LUT4 | 35,297 | 35,301 |
| TRELLIS_FF | 30,336 | 30,343 |

| Grade 7, seed 1 | Before (5ed61b9) | After (57b9bdc) |
|---|---|---|
| Maximum frequency | 156.05 MHz | 157.31 MHz |
| LUT4 | 7,464 | 7,475 |
| TRELLIS_FF | 6,461 | 6,468 |
| LUT levels into `row_error` CE (array alone) | 6 | 3 |
| Limiting path | lane 5 key into `pair_best_7` | lane 5 `row_offset` through `index` into a cell key |

```
before grade 7 seed 1  Info: Max frequency for clock 'clk': 156.05 MHz (PASS at 146.00 MHz)
after  grade 7 seed 1  Info: Max frequency for clock 'clk': 157.31 MHz (PASS at 146.00 MHz)
```

Out of context `row_start` and `window_shift` are ports, so `row_error` was never near the limit here and the Fmax change is within the seed spread. The whole image was not placed and routed with the change, so its effect on those routed paths is not measured. The developer testbench has a `stale` case (seed 4, stale row 3, no stall) because the `stall` case never shifts a partly loaded row into a window whose valid bits tell the two flag sets apart, and `plant.sh` plants a wrong load bit and a missing shift in the next-cycle flags. `make lint`, `make -C tb unit-lane_array` (763 passed), the seven default cases of `tb/dev/lanes/run.sh` and its full-size `step261` case, `plant.sh` (eleven faults caught) and the `smoke` and `lanes` scenes (162 and 458 checks passed) pass on this change. The `model` case was not run, because its model build was missing from this build folder. Seeds 2 to 4 and grade 8 were not run out of context.
