# SDRAM bus B out of context

## Added pin stages

Bus B drives its address and command pins on bank 4 and its data pins on bank 1, 70 to 90 rows apart, from one controller. Every output group now passes one plain flop between the launch stage and its I/O register (`OUT_STAGES` = 1) and the read word one flop after the input register (`IN_STAGES` = 1), on both buses. The read return grows from 6 to 8 cycles, `done` from 2 to 3 cycles, and the crossing's `READ_STOP` from 24 to 27. The turn-around and the drain are as before.

The first netlist still had one added DQ release flop for all 32 pads. The four lanes were written as one kept 4-bit process, and Yosys merged its identical bits. Each lane now has a process of its own, and the netlist has four release flops (`stage_release[1]` on four different cells), at a cost of 3 flops and 1 LUT.

Runs of `OUT=build/ooc<grade> flow/ooc/sdram_bus_b.sh <grade> 1`, with the harness clocks a third over 100 and 110 MHz (133.33 and 146.67 MHz). Before is the tree of commit 60c27bc, whose figures are in `runs/ooc-sdram.md` (section "Drain before an SDRAM reset"). After is commit a052e61, the same tree with the added stages.

| Figure, MHz | Grade 8 before, seed 1 | Grade 8 before, mean of seeds 1 to 4 | Grade 8 after, seed 1 | Grade 7 after, seed 1 |
|---|---|---|---|---|
| SDRAM clock | 133.89 | 129.93 | 146.46 | 128.29 |
| update clock | 139.76 | 136.91 | 164.91 | 151.08 |
| LUT4, FF | | | 4,138, 5,042 | 4,138, 5,042 |

```
grade 8  Info: Max frequency for clock  '$glbnet$clk_sdram': 146.46 MHz (PASS at 133.33 MHz)
grade 8  Info: Max frequency for clock '$glbnet$clk_update': 164.91 MHz (PASS at 146.67 MHz)
grade 8  Info: 2.60 ns logic, 4.23 ns routing   (u_crossing_b.g_client[2].u_write_fifo read pointer -> fetch -> read count)
grade 7  ERROR: Max frequency for clock  '$glbnet$clk_sdram': 128.29 MHz (FAIL at 133.33 MHz)
grade 7  Info: Max frequency for clock '$glbnet$clk_update': 151.08 MHz (PASS at 146.67 MHz)
grade 7  Info: 3.10 ns logic, 4.70 ns routing   (u_crossing_b.g_client[0].u_write_fifo read pointer -> fetch -> read count)
```

On grade 8 the SDRAM clock gains 12.6 MHz on seed 1 and 16.5 MHz over the four-seed mean, and it meets the harness target again. No path through the controller's scheduler, launch stage or pin wires is on the limit any more. On both grades the SDRAM limit is now the read side of a crossing write FIFO (`tbd_async_fifo`), where the read pointer, the fetch decision and the read count form one cycle with a carry chain. On grade 7 that path misses the harness target by 5.0 MHz and still clears 100 MHz by 28 %. There is no grade 7 figure of the harness before the change to compare with.

## Checked in simulation

`make -C tb/dev/sdram` passes all its targets. The controller passes at round trips of 1.9, 3.6, 5.4 and 7.1 ns (`first`, `shortest`, `longest`, `last`) and fails at 1.8 ns (`early`) and 7.2 ns (`late`), as the Makefile requires. Both failures report only `read word taken outside the setup and hold window of the input flops`, once for each of the 46,907 reads. The capture window of 1.85 to 7.15 ns is the same as before, because the stages move only internal edges. The testbench now also matches every word with the READ that the parts saw and with its own client, with both clients reading neighbouring words at once, and it checks the pins for bus contention. The efficiency is 96.2 % as before, and a row of bus A takes 17,034 cycles, 2 more than before.

The new `contention` target builds the controller from a copy whose DQ release never lets go and must fail. It reports bus contention on every read (46,907). A first form of the target lowered `READ_TO_WRITE` instead, and with 4, 3, 2 and 1 the check stayed at zero. The testbench traffic therefore never brings a WRITE within five cycles of a READ at the pins, and the turn-around itself is not exercised by it.

`flow/lint.sh` passes. `make unit` passes (8 testbenches, 817 checks, 0 failed). `tests/run_case.sh smoke` passes (166 passed, 0 failed), and so does `tests/run_case.sh resets` (430 passed, 0 failed).

## Not run

Seeds 2 to 4 and the full image with the added stages were not placed and routed. The netlist smoke test and the four-state run were not repeated.

## Grade 7

The harness no longer synthesized on this tree. The crossing FIFOs read through `tbd_block_ram` since the block RAM wrapper, and `flow/ooc/sdram_bus_b.sh` did not list that file (`unknown module 'tbd_block_ram'`). With the file added (commit cdd8268), the tree of commit a4654e7 is the before column below. It is not the tree of the 128.29 MHz figure above, which had no block RAM reads in its FIFOs.

Runs of `OUT=... flow/ooc/sdram_bus_b.sh <grade> <seed>`, SDRAM clock target 133.33 MHz and update clock target 146.67 MHz. Before is commit cdd8268, after is commit 2fdf180.

| Grade, seed | SDRAM before | SDRAM after | Update before | Update after |
|---|---|---|---|---|
| 7, 1 | 120.99 | 134.32 | 152.65 | 160.13 |
| 7, 2 | 116.59 | 141.68 | 164.61 | 162.00 |
| 7, 3 | 122.16 | 140.75 | 164.88 | 157.41 |
| 7, 4 | 125.82 | 137.67 | 154.15 | 150.99 |
| 7, mean | 121.39 | 138.60 | 159.07 | 157.63 |
| 8, 1 | 135.89 | 156.08 | 189.57 | 185.60 |
| 8, 2 | 139.06 | 154.89 | 179.92 | 188.29 |
| 8, 3 | 141.12 | 163.00 | 184.64 | 178.13 |
| 8, 4 | 144.72 | 160.18 | 192.60 | 173.88 |
| 8, mean | 140.20 | 158.54 | 186.68 | 181.47 |

```
before grade 7 seed 1  ERROR: Max frequency for clock  '$glbnet$clk_sdram': 120.99 MHz (FAIL at 133.33 MHz)
before grade 7 seed 1  Info: 1.71 ns logic, 6.56 ns routing   (read_room -> data_ok -> column decision -> state enable)
before grade 7 seed 2  Info: 3.12 ns logic, 5.45 ns routing   (u_write_fifo read pointer -> read count -> write gate)
after  grade 7 seed 1  Info: Max frequency for clock  '$glbnet$clk_sdram': 134.32 MHz (PASS at 133.33 MHz)
after  grade 7 seed 1  Info: 1.71 ns logic, 5.74 ns routing   (decision flop -> write buffer take -> next data flag)
after  grade 7 seed 1  Info: Max frequency for clock '$glbnet$clk_update': 160.13 MHz (PASS at 146.67 MHz)
```

Every one of the eight runs after the change meets both targets. The harness grew from 5,736 to 5,751 LUT4 and from 7,051 to 7,103 flops.

### Cause and fix

Before the change, grade 7 seeds 2 to 4 and all four grade 8 seeds were limited by the path that the earlier record found, from a write FIFO's read pointer through the read count (a subtract and an add) into the compare with the owed words that sets the write gate. The write gate now compares the count of the cycle before. A word leaves the FIFO only while the gate is open, so while the gate is shut the old count can only be lower than the live one, and the gate never opens early and at most one cycle late. An assertion checks that the gate opens only on a count that the live count also reaches, and it stopped the crossing testbench on a copy that opened one word early. `tbd_async_fifo` was not changed.

That step raised the grade 7 mean to 127.06 MHz and moved every limit into the controller's column decision. Seed 1 had already been limited there, from `read_room` through the selected client's data flag, the column decision and the state enables, with the LUTs spread across 27 rows. The decision was decoded from the 4-bit state, the turn break, the bank timer, the read turn-around and a multiplexer over the clients' buffer flags. It is now one LUT of four flops, each registered from its next state, and the data flag works out both outcomes of the current cycle ahead. The decision is the same cycle for cycle, and the developer testbench gives the same figures as before the change (38,495 words in 40,000 cycles, 17,034 cycles a row of bus A). Assertions tie each flag to the terms it replaces in every STREAM cycle, and a copy whose data flag missed the word accepted in the same cycle stopped the controller testbench.

The remaining paths ran from the decision at the command end of the controller to the write buffers beside the crossing and back. The four flops are now kept twice, one set for the command logic and one for the write buffers, and each set closes its own loop. The crossing drives the controller's `read_ready` from a flop of its own, the write offer takes its own close copy, and the read gate compares the registered free count with its levels a cycle ahead. That cycle lets one more read word in after the gate falls, so `READ_STOP` rises from 27 to 28 and keeps the margin of 16 (`doc/streamer.rst`, Crossings and resets).

| Step | Grade 7, seeds 1 to 4 | Grade 7 mean | Grade 8 mean |
|---|---|---|---|
| before (cdd8268) | 120.99, 116.59, 122.16, 125.82 | 121.39 | 140.20 |
| write gate from the registered count (6405664) | 133.51, 125.83, 126.33, 122.56 | 127.06 | seeds 1 and 2 only: 148.61, 143.62 |
| column decision from four flops (48a9527) | 130.79, 138.24, 136.00, 137.21 | 135.56 | 160.06 |
| both sets sharing one next state, not kept | 131.16, 133.17, 134.93, 133.60 | 133.22 | 157.54 |
| both sets kept, shared next state | 134.39, 129.82, 134.73, 136.04 | 133.75 | 153.58 |
| and `read_ready` from a flop, offer close copy | 131.61, 133.55, 143.29, 122.85 | 132.82 | 149.58 |
| each set with its own loop (91ffc7f) | 133.60, 134.72, 132.10, 145.84 | 136.57 | 152.86 |
| the same written as one generate block (b2ee811) | 134.77, 134.64, 134.26, 131.16 | 133.71 | 160.41 |
| read gate compares a cycle ahead (2fdf180) | 134.32, 141.68, 140.75, 137.67 | 138.60 | 158.54 |

The rows without a commit were not committed. The first of them failed to duplicate anything, because Yosys merged the unkept set into the kept one (7,091 flops with and without it). From the column decision on, a change of seed moves a figure by as much as most steps do, and only the last row has all four grade 7 seeds above the target. After the change the SDRAM limits are the data flag loop through a write buffer (grade 7 seeds 1 and 4), the read orphan sum into the new `read_ready` flop (grade 7 seeds 2 and 3), the write offer into the write FIFO's prefetch buffer (grade 8 seeds 1 and 2) and the scheduler's client choice into the command handshake (grade 8 seeds 3 and 4).

### Checked in simulation

`make -C tb/dev/sdram` passes every target on commit b2ee811: `shortest`, `longest`, `first` and `last` pass, `early` and `late` fail on the capture window, `undrained` fails on tRAS max and `contention` on bus contention as they must, and `drain`, `crossing` and `sequencer` pass. The `drain` target no longer builds from the Makefile alone. `clock_reset.sv` refers to `tbd_pkg` since commit a536c7a, and the target's source list lacks `rtl/common/tbd_pkg.sv`. It was run with that file added to `CONTROL` on the make command line, and the Makefile was left as it is. On commit 2fdf180, which changes only the crossing's read gate, the `crossing` target was run again and passes. `make lint` passes, `make unit` passes (10 testbenches, 0 failed, commit b2ee811), and `tests/run_case.sh smoke` (162 passed, 0 failed) and `tests/run_case.sh resets` (429 passed, 0 failed) pass on commit 2fdf180.

No testbench fills a read FIFO to its stop level, so the new `READ_STOP` rests on the count above. With `READ_STOP` at 4 the crossing testbench still passes.

### Not run

The full image was not placed and routed with the change, and the netlist smoke test, the four-state run, `make model` and the CI stage `fifo-stream` (a listed miss, in a FIFO that did not change) were not run. Seeds beyond 4 were not run.

## With the crossing's command flops

The grade 7 work above was made on a tree without the crossing's command flops (the client's command, valid and shown ready taken into flops and accepted a cycle later). On the merged tree, commit 346fc41, seed 1:

| Grade | SDRAM (target 133.33) | update (target 146.67) |
|---|---|---|
| 8 | 161.94 | 169.23 |
| 7 | 143.49 | 149.63 |

Both clocks meet their targets on both grades. Seeds 2 to 4 were not run on the merged tree.

## Eight places and the control-side crossing

Since the mask, `tbd_top` builds bus B from two crossings and one controller. `u_crossing_b` carries the five update-side clients behind `u_slices_b`, `u_crossing_b_control` carries the mask load and read-back (clients 5 and 6) from the 50 MHz control clock with `ROOM_WORDS` 64 and its SDRAM side never closed, and `u_sdram_b` has eight places, the last one idle. The harness still built the four-place controller of the first release, so none of this had been timed on its own. It now builds the three instances with the parameters, slices, close copies and tie-offs of `tbd_top` (commits 0174b31 and d8a892b). Each client is a pseudo-random source in its own clock that uses only its own direction (clients 0, 2 and 5 write, the others read), and the load waits for the crossing's `room` as the row buffer does. The control clock comes from the same PLL, so the harness runs it at 66.67 MHz, a third over 50 MHz, and its reset and close come from two more spare bank 6 pins. The script fails when a clock has no figure, and it did on a copy of a grade 8 log without the control clock's line (`sdram_bus_b: no figure for clk_control`, exit 1).

The first drafts of the traffic sources set the update clock themselves on grade 7. A writer's valid came from the compare of its word count (146.84 and 144.93 MHz on seeds 1 and 2), and a reader's ready was a shift-register bit that the command logic also used (136.84 MHz in one trial). Both are now flops of their own, and the figures below come from that harness.

### Results

Runs of `OUT=build/ooc<grade> flow/ooc/sdram_bus_b.sh <grade> <seed>` on the RTL of commit 77aff57, targets a third over 100, 110 and 50 MHz. The four-place rows are the previous harness on the same RTL, the eight-place rows the harness of commit d8a892b.

| Grade, seed | Places | SDRAM, MHz (133.33) | over 100 MHz | Update, MHz (146.67) | over 110 MHz | Control, MHz (66.67) |
|---|---|---|---|---|---|---|
| 8, 1 | four | 164.04 | 64.0 % | 192.86 | 75.3 % | |
| 8, 1 | eight | 144.95 | 44.9 % | 168.29 | 53.0 % | 179.92 |
| 8, 2 | eight | 140.45 | 40.4 % | 165.70 | 50.6 % | 174.43 |
| 7, 1 | four | 137.42 | 37.4 % | 159.01 | 44.6 % | |
| 7, 1 | eight | 124.24, missed | 24.2 % | 159.49 | 45.0 % | 157.93 |
| 7, 2 | eight | 121.17, missed | 21.2 % | 150.78 | 37.1 % | 152.98 |

The harness synthesizes to 10,114 LUT4, 1,272 CCU2C, 12,004 flops and 11 DP16KD, against 6,391, 810, 7,873 and 8 with four places. On grade 8 bus B keeps its third on both seeds, and the SDRAM clock lost 19.1 MHz to the eight places on seed 1. On grade 7 the SDRAM clock misses its target by 9.09 and 12.16 MHz, so bus B lacks its margin there and the script fails. It still clears 100 MHz by 21 %. The update and control clocks meet their targets on both grades.

```
7, 1  ERROR: Max frequency for clock   '$glbnet$clk_sdram': 124.24 MHz (FAIL at 133.33 MHz)
7, 1  Info:   clk-to-q  0.46  0.46 Source u_sdram_b.g_write_buffer[1].accept_LUT4_Z_D_TRELLIS_FF_Q.Q
7, 1  Info:    routing  1.65  2.11 Net u_sdram_b.g_write_buffer[1].accept_LUT4_Z_D[1] (81,57) -> (81,39)
7, 1  Info:    routing  1.57  3.89 Net u_sdram_b.buffer_kept_ok_LUT4_Z_3_B[1] (81,39) -> (82,59)
7, 1  Info: 1.71 ns logic, 6.34 ns routing
7, 2  ERROR: Max frequency for clock   '$glbnet$clk_sdram': 121.17 MHz (FAIL at 133.33 MHz)
7, 2  Info:    routing  1.76  6.04 Net u_sdram_b.ready_rise (100,78) -> (87,67)
7, 2  Info: 1.71 ns logic, 6.55 ns routing
8, 1  Info: Max frequency for clock   '$glbnet$clk_sdram': 144.95 MHz (PASS at 133.33 MHz)
8, 1  Info: 1.48 ns logic, 5.20 ns routing   (selected -> column address -> row and address flops)
```

### Cause and likely fix

Every grade 7 SDRAM limit is six LUT levels with 6.3 to 6.6 ns of routing, and the wires run between the controller and the crossings' places. On seed 1 the path is the data flag loop (`buffer_kept_ok`, `data_ok_kept`) from the write buffer of place 1, 18 rows away, back into the controller. Place 1 is the clutter read and never writes. Its crossing write FIFO is never written either, but it drives the controller's `write_valid`, so Yosys keeps the place's write buffer and its terms in the data flag. The same holds for places 3, 4 and 6, and on the update side for the read FIFOs of the writing clients, whose read side set the update clock on all four runs of the second draft (`u_crossing_b.g_client[2].u_read_fifo`, read pointer through `issue` into the Gray pointer enable). On seed 2 the path runs from the controller's initialisation count through `ready_rise` to a flop by crossing B's client 3, and on grade 8 seed 1 from `selected` through the column address into the command flops, the controller's known path, now behind an eight-way context multiplexer.

The likely fix is to tie off the direction that each place never uses between the crossings and the controller in `tbd_top`: `write_valid` of places 1, 3, 4 and 6 and `read_valid` of places 0, 2 and 5. The clients never use those directions, so nothing changes at the ports, and Yosys can then drop those write buffers, FIFOs and their logic. We tried it on a copy of the harness in the build folder (two masks on the controller's ports, nothing committed):

| Grade 7 | SDRAM before | SDRAM tied off | Update before | Update tied off |
|---|---|---|---|---|
| seed 1 | 124.24 | 134.99 | 159.49 | 164.77 |
| seed 2 | 121.17 | 134.54 | 150.78 | 151.49 |
| LUT4, flops, DP16KD | 10,114, 12,004, 11 | 8,565, 10,398, 7 | | |

Both seeds then meet all three targets on grade 7, by 1.66 and 1.21 MHz. On the two drafts of the harness the same trial gave 126.60 and 134.08 MHz, then 131.22 and 129.84 MHz, so over six runs it gained 0.5 to 15.3 MHz, and it cannot be called a fix until the image shows it. It also drops four block RAMs, the write FIFOs of clients 1, 3, 4 and 6, which the image holds too.

### Merged chip select flop

The control crossing's SDRAM side never closes, so each of its close copies is set by the reset and cleared on the first edge after it. The controller's `launch_cs_n` does exactly the same, and Yosys merges it into the kept `offer_sdram_close` of the load client. One flop then drives both the chip select stage by the bank 4 pins and the crossing's write offer. The full-image netlist of commit 77aff57 (`make synth`) has the same merge, there with client 1's copy:

```
u_sdram_b.launch_cs_n ['u_crossing_b_control.g_client[1].offer_sdram_close', 'u_sdram_b.launch_cs_n'] fanout 2
```

In the first draft of the harness this flop started the SDRAM limit on seed 1 of both grades, with a wire of 3.05 ns on grade 7 (112.40 MHz) and 2.46 ns on grade 8 (134.83 MHz), and in the second draft on grade 7 seed 2. In the final runs it is on no limiting path, and its wire to the stage flop is 1.96 to 3.19 ns. A copy with `launch_cs_n` in a kept process of its own gave 130.46 MHz on grade 7 seed 1 (124.24 without) and 149.21 MHz on grade 8 seed 1 (144.95), and on the second draft 130.70 and 147.93 MHz (124.86 and 149.75 without). Keeping `launch_cs_n`, or the launch stage, is a one-line change that removes the hazard, but it does not bring grade 7 to its target alone.

### Pin wires

The longest wire from the output stage into an SDRAM I/O cell is 3.82 and 2.98 ns on grade 7 seeds 1 and 2 (the chip select and DQ 31) and 2.66 and 2.48 ns on grade 8, against the 7.5 ns period of the run. The controller reset reaches the DQM and DQ I/O cells in up to 7.20 ns (grade 7 seed 2, `sdram_b_dqm[3]`), which no reported path contains.

## Normalizer out of context

The normalizer already has its harness in `flow/ooc/front.sh`, which builds `clutter_normalizer` alone at full size, now with the mask row read. Runs of `UNITS=clutter_normalizer SPEED=<grade> SEED=1 flow/ooc/front.sh` on commit 77aff57, at the script's 146 MHz (110 MHz plus a third is 146.67):

| Grade | Fmax, MHz | over 110 MHz | LUT (TRELLIS_COMB) | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|
| 8 | 189.39 | 72.2 % | 1,723 | 1,458 | 3 | 0 |
| 7 | 161.00 | 46.4 % | 1,723 | 1,458 | 3 | 0 |

```
grade 8  Info: Max frequency for clock 'clk': 189.39 MHz (PASS at 146.00 MHz)
grade 8  Info: 1.81 ns logic, 3.47 ns routing   (mask stream flop -> its owed-word adder -> owing)
grade 7  Info: Max frequency for clock 'clk': 161.00 MHz (PASS at 146.00 MHz)
grade 7  Info:   clk-to-q  0.84  0.84 Source u_clutter_row.g_row[0].g_column[0].u_block.DOB11
grade 7  Info:    routing  1.97  4.98 Net feed_stored_TRELLIS_FF_DI_Q[2] (61,44) -> (68,29)
grade 7  Info: 1.67 ns logic, 4.54 ns routing   (clutter word -> half select and CMIN test -> cell_c0)
```

The normalizer keeps its margin on both grades. On grade 7 the limit is the stored clutter word from the row buffer, through the choice of its half and the test against `CMIN`, into `cell_c0`, with one wire of 1.97 ns across 15 rows.

## Not run

Seeds 3 and 4 of bus B were not run, the four-place harness ran on seed 1 only, and the normalizer on seed 1 only. The full image was not placed and routed, because nothing in the RTL changed. Neither tie-off trial is committed or simulated. The harness is not simulated, and its traffic was checked only by Verilator lint and by its synthesized size. It contains neither the real clients nor the mask row buffer, so paths from the units into the crossings are timed only in the full image.

## Harness with the image's tie-off (RTL of commit 7b03d7b)

Commit 18d2b7d tied off each place's unused direction between the crossings and the controller in `tbd_top`, but the harness above kept its own wiring without it. The tie-off masks now live in `tbd_pkg` (`BUS_B_WRITES`, `BUS_B_READS`), and both `tbd_top` and the harness take them from there. `flow/ooc/sdram_bus_b.sh` on seed 1 of each grade, with the RTL of the tree after run AF (the two-slice write offer included):

| Grade, seed | SDRAM (133.33) | Update (146.67) | Control (66.67) | LUT4, flops, DP16KD |
|---|---|---|---|---|
| 8, 1 | 151.13 | 174.52 | 173.64 | 8,706, 10,607, 7 |
| 7, 1 | **131.34** | 150.83 | 151.17 | 8,706, 10,607, 7 |

```
grade 7 seed 1  u_crossing_b_control.g_client[0] read gate flop -> u_write_fifo row_read chain -> place_data   1.71 ns logic, 5.91 ns routing
```

Grade 7 now misses its third of margin on the SDRAM clock by 2.0 MHz (124.24 MHz before the tie-off), and the script fails on it as it should. The limit is inside the mask crossing's write FIFO on its SDRAM side. Seed 2 and the normalizer were not run again.
