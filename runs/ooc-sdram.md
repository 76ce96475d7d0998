# SDRAM controller and row sequencer out of context

Command: `flow/ooc/sdram_controller.sh 8 1` and `flow/ooc/sdram_controller.sh 7 1`. The script synthesizes `sdram_controller` with four clients (bus B, the larger of the two) and `row_sequencer` at the full grid, and places and routes each with `nextpnr-ecp5 --85k --package CABGA756 --speed <grade> --out-of-context --placer static --seed 1`, at 133 MHz for the controller (100 MHz plus a third) and 146 MHz for the sequencer (110 MHz plus a third). Out of context the clock is routed in fabric, so the figures are a guide for the units and not a sign-off of the image. Only seed 1 was run.

Out of context the controller's ODDRX1F has no pad to drive and its I/O flops have no I/O cell, and nextpnr refuses both (`ODDRX1F 'u_clock_out' Q output must be connected only to a top level output`, `Failed to pack flipflop ... with 'syn_useioff' set into IOLOGIC`, then `cell type '$_TBUF_' is unsupported`). The script therefore turns the DQ pad buffers and input delays into wires before synthesis (`flow/ooc/sdram_controller.v`), and deletes the ODDRX1F and clears the I/O flop attributes after it, so the pin flops are placed in the fabric. The pin paths and the I/O flop packing are not timed by these runs.

Bus B with its crossing is also placed on its own pins by `flow/ooc/sdram_bus_b.sh`, described below.

## Result

| Unit | Grade 8 | Grade 7 | LUT4 | FF | DP16KD |
|---|---|---|---|---|---|
| sdram_controller, 4 clients | 169.29 MHz (target 133) | 142.63 MHz (target 133) | 1,113 | 864 | 0 |
| row_sequencer | 155.71 MHz (target 146) | 124.24 MHz, missed | 821 | 647 | 7 |

```
sdram_controller speed 8  Info: Max frequency for clock 'clk': 169.29 MHz (PASS at 133.00 MHz)
sdram_controller speed 7  Info: Max frequency for clock 'clk': 142.63 MHz (PASS at 133.00 MHz)
row_sequencer    speed 8  Info: Max frequency for clock 'clk': 155.71 MHz (PASS at 146.00 MHz)
row_sequencer    speed 7  ERROR: Max frequency for clock 'clk': 124.24 MHz (FAIL at 146.00 MHz)
```

The controller figures are from run 8 below, on the tree that adds the launch stage and write buffers. The sequencer figures are from its run 10 and its RTL has not changed since. Rerun with the same script on the later tree, the unchanged sequencer netlist gave 156.35 MHz at grade 8 and 138.56 MHz at grade 7 (810 LUT4), and the controller of commit a75c795 gave 140.45 MHz at grade 8 (1,052 LUT4, 505 FF) against the 141.08 MHz recorded for its run 3. The grade 7 figures move a lot between runs that differ by a few LUTs, so one seed says little there.

## Runs

| Run | Unit | Change | Grade 8 | Critical path |
|---|---|---|---|---|
| 1 | controller | first RTL | 117.97 MHz | client context multiplexed by `selected`, bank row compare and command decode into the bank state enables, 9 LUT levels |
| 2 | controller | selected context copied into turn registers, row hit registered in a CHECK state, contexts written back when a turn ends | 141.84 MHz | |
| 3 | controller | selects rewritten so that Icarus compiles the file, no change of logic | 141.08 MHz | |
| 4 | controller | launch stage ahead of the pin flops and one more read return stage, a `tbd_register_slice` on each client's write input, `read_ready`, `done` and `refresh_tick` registered | 136.48 MHz | |
| 5 | controller | two-word ring per client in place of the slice, launch data loaded every cycle | 150.56 MHz | |
| 6 | controller | one-hot copy of `selected`, registered busy flags for the column and read-to-write timers | 158.15 MHz | |
| 7 | controller | command split into strobes, so that the bank state and sequencing no longer decode the column decision | 177.27 MHz | |
| 8 | controller | `read_valid` leaves decoded from a flop, `done` waits for its WRITE to reach the pins | 169.29 MHz | |
| 1 | sequencer | first RTL | 31.94 MHz | `(t / NAZ) mod 3` of the 16-bit rotation built as a divider chain into the slot write enable |
| 2 | sequencer | slot from the sum of base-4 digits, registered with the drop | 77.40 MHz | the same sum, still serial, in the lane stage |
| 3 | sequencer | balanced sum, slot registered when the row closes | 120.24 MHz | tag RAM clock-to-out (4.10 ns) into the query compare |
| 4 | sequencer | RAM output register | 113.62 MHz | op priority and address multiplexer into the RAM address |
| 5 | sequencer | registered port | 124.27 MHz | op priority and port multiplexer into the port register |
| 6 | sequencer | op registered with the port combinational, `row + 3` registered | 135.54 MHz | waiting row compare against the pending queue into the lane stage state |
| 7 | sequencer | pending row check registered, load finish flag | 144.18 MHz | window flags: 27-bit visit subtract and compare into `lanes_window_valid` |
| 8 | sequencer | window visit compare registered during the tag reads | 164.61 MHz | |
| 9 | sequencer | `inside` and named struct patterns rewritten for Icarus, no change of logic | 153.40 MHz | |
| 10 | sequencer | an azimuth unlock during the tag reads makes the row invalid | 155.71 MHz | |
| 11 | sequencer | tag bypass hit decided a cycle after the read from copies of the port address and write enables | grade 7 only, see below | |

Controller runs 4 to 8 were made on a tree after commit a75c795. Their changes were driven by the bus B runs below, where the limits show, and the controller alone only confirms that each step kept the unit's own paths short.

## Cause and fix

The first sequencer computed the backpointer slot as `rotation % 3` in the lane stage, and Yosys built it as a chain of carry blocks (`slot_write_LUT4_Z_2_D_CCU2C_COUT_CIN...`, 31.31 ns). Since 4 is 1 modulo 3, the slot is now the sum of the rotation's base-4 digits modulo 3, summed as a tree and registered when the row closes. The remaining runs moved the tag RAM behind registers on both sides. Its clock-to-out alone was 4.10 ns of the 6.85 ns cycle:

```
run 3  clk-to-q 4.10 4.10 g_slot_tags[1].memory.0.0.DOA4
run 3  ERROR: Max frequency for clock 'clk': 120.24 MHz (FAIL at 146.00 MHz)
run 8  Info: Max frequency for clock 'clk': 164.61 MHz (PASS at 146.00 MHz)
```

A registered op changes the arbitration: the op in service is not granted again, and nothing is granted into the first cycle of a sweep. Both rules are checked by the sequencer model in `formal/streamer`, whose planted variants for each were caught.

The first controller chose its command from the selected client's context through the client multiplexer, compared the row with the bank's open row and decoded the command in the same cycle, and the decoded command then enabled the bank state flops. The turn registers take the multiplexer out of that path and cost two cycles per turn, which the efficiency figure of the developer testbench (96.2 % with reads and writes mixed, `make -C tb/dev/sdram`) absorbs.

## Bus B on its pins

`flow/ooc/sdram_bus_b.sh <grade> <seed>` places `sdram_crossing` and `sdram_controller` with the four clients of bus B, connected as in `tbd_top`, on the bus B pins and the oscillator pin of `constraints/tbd.lpf`, with real I/O and clock routing. The clocks come from the project's `clock_pll` with the oscillator constrained at 33.333 MHz, so the SDRAM clock is timed at 133.33 MHz and the update clock at 146.67 MHz, a third over each. The clients are replaced by pseudo-random traffic in the update clock (clients 0 and 2 write, 1 and 3 read, as in the image), each through a register slice. Resets and close levels come from spare bank 6 pins through the same synchronizers as in `clock_reset`, and read data and completions fold into four output pins so that nothing is trimmed. The script fails when either clock misses its target or when the LPF does not give all 57 bus B ports a pin. Its utilization includes the traffic logic.

Bus B has its address, command and clock on bank 4 at the bottom of the die and its data and masks on bank 1 at the top, so this run reproduces the split that limits the image (run C of `runs/pnr-full-grade8.md`, 72.13 MHz). Before the change its worst path was a loop between the crossing and the controller, from a crossing counter through the read gate, the scheduler's choice and the write FIFO's pop back into the counters:

```
before seed 1  ERROR: Max frequency for clock  '$glbnet$clk_sdram': 88.90 MHz (FAIL at 133.33 MHz)
before seed 1  Info: 3.11 ns logic, 8.14 ns routing   (u_crossing_b counters -> u_sdram_b choice -> u_write_fifo pop)
after  seed 1  Info: Max frequency for clock  '$glbnet$clk_sdram': 136.07 MHz (PASS at 133.33 MHz)
after  seed 1  Info: 1.65 ns logic, 5.69 ns routing   (g_write_buffer[2] flags -> scheduler -> g_write_buffer[2] flags)
```

The steps, each on seed 1 unless more seeds are given. Runs A to C had the clients drive the crossing directly, and from run D on they pass a register slice, which is the harness as committed.

| Run | Change | SDRAM (MHz) | Update (MHz) | Limiting path on the SDRAM clock |
|---|---|---|---|---|
| A | tree of commit a75c795 | 91.26 | 123.30 | one client's read gate, the scheduler, another client's write FIFO pop, 8.58 ns of routing |
| B | controller run 4, the crossing offers a word only while one is owed | 96.30 | 120.45 | scheduler to the slice's flags beside the write FIFO, 2.27 ns on one wire |
| C | controller run 5 | 102.30 | 122.01 | client select through the decision into a buffer count |
| D | controller run 6 | 109.60 | 105.30 | buffer flag through the command decode into a bank row enable. Update: update-side orphan compare into `write_ready` and the owed adder |
| E | controller run 7 | 113.99 | 113.29 | crossing's owed compare, offer, take and owed adder, all in the crossing |
| F | owed and orphan compares of the SDRAM-side write counters kept as flops | 131.68 | 108.33 | buffer flag to the launch stage. Update: the same compare on the update side |
| G | update-side orphan flag kept as a flop | 129.30 | 132.52 | read orphan compare to the read FIFO's write side, 2.98 ns on one wire |
| H | read orphan flag kept as a flop, `read_valid` decoded from a flop (controller run 8 without the completion delay) | 121.42, seeds 2 to 4: 127.05, 126.79, 125.20 | 129.13 | scheduler to contexts. Seeds 2 and 3 start at `u_close_sdram.stage` and run through every client's offer and owed adder |
| I | close levels copied once per client on both sides, counter sums worked out ahead of the take | 136.76, 126.60, 136.89, 138.43 | 137.65, 149.86, 144.38, 141.82 | buffer flags and the scheduler |
| J | three-word ring whose ready does not wait for the take (dropped) | 126.77, 128.70, 139.63, 129.33 | 147.45, 148.59, 146.20, 144.86 | buffer flags and the scheduler, close copies |
| K | run I with controller run 8 (final) | see below | see below | buffer flags and the scheduler |

Final tree, grade 8, `OUT=... flow/ooc/sdram_bus_b.sh 8 <seed>`, against the tree of commit a75c795 with the same harness:

| Seed | SDRAM before | SDRAM after | Update before | Update after |
|---|---|---|---|---|
| 1 | 88.90 | 136.07 | 120.12 | 143.66 |
| 2 | 88.04 | 129.79 | 122.13 | 147.82 |
| 3 | 85.27 | 128.37 | 119.02 | 145.31 |
| 4 | 90.52 | 134.46 | 113.84 | 148.39 |

| Harness utilization | LUT4 | CCU2C | FF | DP16KD |
|---|---|---|---|---|
| before | 3,369 | 580 | 2,730 | 6 |
| after | 3,506 | 600 | 3,106 | 6 |

```
seed 2  ERROR: Max frequency for clock  '$glbnet$clk_sdram': 129.79 MHz (FAIL at 133.33 MHz)
seed 2  Info: 1.65 ns logic, 6.05 ns routing   (controller sequencing -> g_write_buffer[2] flags, (88,66) -> (86,49))
seed 3  ERROR: Max frequency for clock  '$glbnet$clk_sdram': 128.37 MHz (FAIL at 133.33 MHz)
seed 4  Info: Max frequency for clock  '$glbnet$clk_sdram': 134.46 MHz (PASS at 133.33 MHz)
seed 1  ERROR: Max frequency for clock '$glbnet$clk_update': 143.66 MHz (FAIL at 146.67 MHz)
```

The SDRAM clock reaches its third of margin on seeds 1 and 4 and 128 to 130 MHz on seeds 2 and 3, so the script fails on those two, and the update clock reaches it on seeds 2 and 4. Both clocks clear their real targets (100 and 110 MHz) by 28 % or more on every seed. What is left on the SDRAM clock is the loop between a client's write buffer flags and the scheduler: 1.65 ns of logic, but the placer stretches it between the write FIFO's block RAM and the scheduler (rows 49 to 83 on seed 2). On the update clock it is the command FIFO's free count through the command accept into the owed adder of the crossing's update side.

### Cause and fix on bus B

The scheduler's choice used each client's `write_valid` and `read_ready` straight from the crossing, and its WRITE popped the crossing's write FIFO in the same cycle, so one cycle held crossing logic, the scheduler and the FIFO's pointer logic with the wires between them. Everything bound for the pins also left the scheduler's logic straight into pin flops at the bottom and top of the die.

The controller now has a launch stage, so every pin flop copies a flop with no logic between, and the WRITE and its data still reach the pins in the same cycle. Write words wait in a two-word ring per client, `read_ready` is registered, `read_valid` and `done` leave from flops, and `done` follows its WRITE to the pins. The ring was first a `tbd_register_slice` (run B), but that slice loads its output and spare words on the take, so 64 data flop enables per client hung on the end of the scheduler's decision. In the ring a take moves only the read slot, the count and the two flags. The command is split into strobes, so that a column decision no longer reaches the bank state flops.

Because the controller now buffers words before their WRITEs, the crossing offers a word only while a command that the controller holds still owes one, and words in the buffer count as taken. The crossing's four `!= 0` compares on its write and read counters became flops worked out a cycle ahead, with the word taken in the cycle picking the outcome, and simulation assertions check each flop against its counter. Run H showed the SDRAM-side close level of the reset controller fanning out to every client, so each client now has its own copy on each side, which closes a cycle after the level. The update-side copy has no path report of its own behind it, and it was added so that both sides of a client close alike. The controller's reset was not duplicated, because no run showed a path from it.

Run J tried a three-word ring whose `write_ready` does not wait for the take, so that the FIFO pop no longer hangs on the decision at all. It was no better on four seeds, and the two-word ring was kept.

### Checked in simulation

`make -C tb/dev/sdram` passes on the final tree: the controller at round trips of 0 and 3.5 ns (efficiency 96.2 %, 38,499 words in 40,000 cycles with reads and writes mixed, against 38,497 before), the crossing with a reset of each side in mid-traffic, a command in the first cycle after each and a new case of words pushed ahead of their command across an update reset, the sequencer, and the expected failure at a 7 ns round trip. In a copy of the controller testbench that prints the time at the end of each phase, the reads and writes with gaps on both clients took 302.6 us against 641.6 us before, because a turn no longer ends every time the writer pauses for a cycle. That is why the refresh count printed mid-run fell from 436 to 349. The five scenes of the top-level testbench pass at the reduced grid (smoke 166, north 374, commands 191, disrupt 820 and resets 430 passed, 0 failed), as do `make unit` (7 of 7) and `make lint`.

Each new check was seen to fail on a planted fault in a copy of the tree: with the offer rule removed the crossing testbench stops on the counter assertion, and with the assertion also removed it reports `controller took words ahead of their command` and read-back errors; a wrong orphan flag update stops on the counter assertion; a column busy flag that stays clear after ACTIVE stops on the timer assertion; one return stage too few, and write data taken from the buffer instead of the launch stage, give read-back errors in the controller testbench; a close copy that never closes fails the update reset case.

The Murphi models in `formal/` do not model the controller's latency. The message model takes write words straight from the FIFO into the array and leaves completion delays unbounded, and the sequencer model reduces the SDRAM side to writes that finish in order some cycles after they are accepted, so `make model` was not rerun.

## Pin flops in the I/O cells

Every SDRAM pin flop of both buses now sits in the I/O cell of its pin, and the read word is taken there on the rising edge behind a static input delay of 78 steps (`doc/timing_budget.rst`, SDRAM). The figures below are from the working tree based on commit 1a73c3c with these changes, against commit 1a73c3c itself.

Before, the pin flops were inferred in the fabric, and nothing timed the wire from a flop to its pad. An I/O cell has one clock, one set or reset net and one clock enable for its three registers, so the falling-edge capture could not share a cell with the output and tristate flops of its pin. Yosys also merged identical inferred flops: the 32 DQ enables into one, and the four DQM flops into one. An inferred tristate puts an inverter LUT between the enable flop and the pad, so the enable cannot pack either. The controller now instantiates `OFS1P3DX`, `OFS1P3BX`, `IFS1P3DX`, `BB` and `DELAYG` per pin. All run on the rising edge with the controller reset and no enable, and the tristate flop drives T directly, high for released. `read_slang` takes `-v cells_bb.v`, which does not declare these cells, so `rtl/sdram/sdram_io_cells.sv` declares them for synthesis only. `synth_ecp5` then replaces the declarations with its own cells and maps them onto `TRELLIS_FF` and `TRELLIS_IO`, keeping `syn_useioff` on the flops.

The earlier record of the full image (`runs/pnr-full-grade8.md`, before run A) said that the bank 4 flops of bus B would not pack at all. That was not reproduced. With `syn_useioff` added to the old inferred command, address and bank flops of commit 1a73c3c, all 20 of them packed into the bank 4 cells of the bus B harness with their reset and preset. Only DQM failed, because its four flops had been merged into one flop driving four pads:

```
ERROR: Failed to pack flipflop 'sdram_b_dqm_TRELLIS_FF_Q' with 'syn_useioff' set into IOLOGIC.
Info: IOLOGIC component sdram_b_cs_n_TRELLIS_FF_Q connected to PIO Bel X114/Y95/PIOA      (DQM left out)
```

### Packing of the full image

`make synth` and then `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf constraints/tbd.lpf --json build/flow/synth/tbd_top.json --pack-only` finish without an error. nextpnr would stop on any flop with `syn_useioff` that it cannot put into an I/O cell. The netlist has 240 such flops, 120 per bus: 32 DQ output, 32 DQ tristate and 32 DQ input flops, 13 address, 2 bank, 4 DQM, CKE, CS_n, RAS_n, CAS_n and WE_n. After packing (`--write`), none of the 240 is left as a cell of its own. Each DQ cell holds the input, output and tristate registers and the delay, and every other SDRAM pin holds its output register:

```
before packing  Info:      Total DFFs:     25408/83640    30%
after packing   Info:           TRELLIS_FF:   25168/  83640    30%
                Info:             SIOLOGIC:     114/    141    80%     (2 before, the two clock ODDRX1F)
u_sdram_b.g_dq[0].u_pad$IOL  SIOLOGIC  MODE IREG_OREG  FF.INREGMODE FF  OUTREG.REGSET RESET  TSREG.REGSET SET
                             SRMODE ASYNC  DELAY.DEL_VALUE 78
sdram_b_cs_n$tr_io$IOL       SIOLOGIC  OUTREG.REGSET SET  SRMODE ASYNC
```

Synthesis gives 31,114 LUT4 and 25,408 flops against 31,099 and 25,404 before.

### Bus B on its pins and the controller alone

The bus B harness left the `clear` inputs of its eight register slices unconnected, and Yosys warned about them. They are now tied low, and the commit 1a73c3c tree was run again with the same harness, so both columns below use it. The figures recorded above for runs A to K were made with the inputs unconnected.

| Run | SDRAM clock before | SDRAM clock after | Update clock before | Update clock after |
|---|---|---|---|---|
| `flow/ooc/sdram_bus_b.sh 8 1` | 122.64 | 125.60 | 135.87 | 140.39 |
| `flow/ooc/sdram_bus_b.sh 8 2` | 121.91 | 128.57 | 132.08 | 140.49 |
| `flow/ooc/sdram_controller.sh 8 1`, controller | 169.29 | 160.21 | | |
| `flow/ooc/sdram_controller.sh 8 2`, controller | 172.06 | 155.91 | | |
| `flow/ooc/sdram_controller.sh 7 1`, controller, grade 7 | 142.63 | 137.91 | | |

The harness grew from 3,652 to 3,660 LUT4 and the controller alone went from 1,113 to 1,108 LUT4 and from 864 to 868 flops. Bus B still misses its third of margin (133.33 and 146.67 MHz) on both seeds, as it did before on the same harness, and clears 100 and 110 MHz by 25 % or more. Its limiting paths are in the crossing and the close level, not at the pins:

```
seed 1 SDRAM   close_sdram_update (81,59) -> (91,32), read_ready count, 2.00 ns logic, 5.96 ns routing
seed 2 SDRAM   close_sdram_update (90,59) -> (91,21) -> read FIFO write accept, 1.48 ns logic, 6.30 ns routing
seed 1 update  u_crossing_b.g_client[2].u_command_fifo read pointer compare, 2.70 ns logic, 4.42 ns routing
```

The wire from the launch stage into each I/O cell is now timed. `flow/ooc/sdram_bus_b.sh` asks nextpnr for the detailed net report, from which the longest routed net into an SDRAM I/O cell was taken. The longest is `launch_release`, which drives the 32 DQ tristate registers along bank 1, at 5.21 ns on seed 1 and 4.86 ns on seed 2, against the 7.5 ns period of the run. The controller reset into the I/O cells reaches 5.48 ns (a DQM cell) and 4.50 ns. CKE is the longest launch wire to bank 4, at 4.77 and 4.59 ns. None of these is on a critical path. If one becomes critical, the release flop can be copied per byte lane.

The controller alone lost 9 to 16 MHz on both seeds of grade 8 and 5 MHz on grade 7. Its critical path is the same one as before, the scheduler through the column address increment into the launch stage, with the same 1.48 ns of logic and 0.4 to 0.6 ns more routing. Out of context the 120 pin flops are fabric flops with nowhere to go, and the 32 release flops, once merged into one, now stay as 32. The figures are still 17 % (grade 8) and 4 % (grade 7) over the target.

### Checked in simulation

`make -C tb/dev/sdram` passes all its cases: the controller at round trips of 3.6 ns (`shortest`) and 5.4 ns (`longest`), the assumed extremes, and at 1.9 and 7.1 ns (`first`, `last`), the crossing and the sequencer. The cases `early` (1.8 ns) and `late` (7.2 ns) fail as they must. At 1.8 ns the word changes 1.45 ns after the capture edge, and at 7.2 ns it settles 0.45 ns before it, so the new window check reports `read word taken outside the setup and hold window of the input flops` on every read, while every word still has the right value at 7.2 ns. The efficiency figures did not change (96.2 %, 17,032 cycles for a row of bus A, refresh every 3,900.0 ns). The window check was first seen to pass everything, which showed two simulator traps that are now worked around in the testbench. Verilator runs `always @(x) t = $realtime` as combinational logic, so the change time was never recorded, and it evaluates the right-hand side of `y <= #d x` when the delay ends, so a board delay over half a clock period inverted the clock seen by the parts model.

`make -C tb/dev/infra primitives` and `primitives_verilator` pass with the new I/O cell models. Copies of the models with the pad enable inverted, the preset clearing instead, and the input flop on the falling edge each fail it (4, 2 and 2 checks). `tests/run_case.sh smoke` passes with both top-level buses at a round trip of 4.4 ns (166 passed, 0 failed), as does `resets` (430 passed, 0 failed), which resets each domain in mid-traffic. `flow/lint.sh` passes.

The netlist smoke test (`make -C tb netlist-smoke`) first did not build. The netlist now holds a `TRELLIS_IO` for every DQ pin, and Verilator refuses the installed model of that cell (`Unsupported: tristate in top-level IO: 'T'`, from its compare of T with z). `sim/primitives/netlist/yosys_cells.v` now declares a plain model of it for Verilator ahead of the installed one. The Icarus four-state build then stopped on `Module BB was already declared`, because the headers that `yosys_cells.v` includes also bring Yosys's own models of `BB` and the I/O cell flops. The new models in `sim/primitives` are therefore left out when NETLIST is defined, which every netlist flow does. After both fixes the smoke scene passes on the netlist (`PASS smoke (673 s)`, 166 passed, 0 failed), and `make -C tb/dev/infra link_netlist` still passes.

The four-state checker (`tb/top/four_state_check.py`) looked only at generic tristate cells, so it would have lost the 64 SDRAM DQ enables. It now also checks T and I of every bidirectional `TRELLIS_IO`, 67 driver enables in all. `tb/top/four_state.sh` on the same netlist passes (reset released at 12,759 ns, checked to 60,000 ns, `four_state: PASS`). On a copy of the netlist with the T input of the `sdram_a_dq[0]` pad tied to x, a 3 us run reports `driver enable of sdram_a_dq[0] is unknown` from 1 ns on.

## Bus B harness after the slice clear

The harness in `flow/ooc/sdram_bus_b.sv` left the `clear` input of its client slices unconnected. The port was added to `tbd_register_slice` (commit c1c6600) after the runs above, and from then on Yosys reported `Wire ... u_write_slice.clear is used but has no driver` and folded `held_valid && !clear` to zero. On the tree of commit 1a73c3c the synthesized harness has `write_valid` tied to `0` on every client, so no write word reached the crossing and its write side was not timed. With that harness the update clock reached 150.63 to 158.91 MHz on seeds 1 to 4. Once the slice's `out_valid` came straight from its flop, the same harness carried writes again and the update clock fell to 132.57 to 137.29 MHz, which first looked like a loss from the slice change.

The harness now ties both slices' `clear` low. Runs of `OUT=... flow/ooc/sdram_bus_b.sh 8 <seed>` with that harness, on the tree of commit 1a73c3c (before) and on the same tree with the slice and crossing changes described in `doc/streamer.rst` (after):

| Seed | Update before | Update after | SDRAM before | SDRAM after |
|---|---|---|---|---|
| 1 | 135.87 | 137.67 | 122.64 | 126.12 |
| 2 | 132.08 | 135.78 | 121.91 | 127.34 |
| 3 | 135.87 | 133.33 | 118.89 | 126.68 |

```
after seed 1  ERROR: Max frequency for clock '$glbnet$clk_update': 137.67 MHz (FAIL at 146.67 MHz)
after seed 1  ERROR: Max frequency for clock  '$glbnet$clk_sdram': 126.12 MHz (FAIL at 133.33 MHz)
after seed 1  Info: 3.07 ns logic, 4.19 ns routing   (u_crossing_b.g_client[0].u_write_fifo free count -> write_accept -> write pointer)
```

Neither clock moves by more than a change of seed moves it, but with live writes neither meets its third of margin on any of these seeds, so the script fails. The update limit is the write side of a crossing FIFO (`tbd_async_fifo`), whose free count, accept and pointer increment form one cycle of two carry chains, in the write FIFO after the change and in the command FIFO before it. The SDRAM limit runs from the harness's SDRAM-side close register and from the controller's choice into the client logic. Both clocks still clear 100 and 110 MHz by more than 18 %. Seed 4 with the corrected harness and grade 7 were not run.

## Drain before an SDRAM reset

The controller now drains before a reset of its domain (Plane streamer and row sequencer, SDRAM controller). The drain and a due refresh are ORed into one registered turn break, which takes the place of the refresh flag in the column decision, and the drain enters the state decode only in the power-up or restart wait, the precharge-all after it and the close before a refresh. `command_ready` is unchanged. The bus B harness now drives `drain` from a tenth spare bank 6 pin through the same synchronizer as in `clock_reset` and folds `drained` into `ready_pin`, so that the drain logic is kept.

Runs of `OUT=... flow/ooc/sdram_bus_b.sh 8 <seed>` and `flow/ooc/sdram_controller.sh 8 <seed>`: before is the tree of commit 5a7fe5b, after is the same tree with the change, and the middle column is commit 5a7fe5b with only the harness's drain pin, synchronizer and a flop in place of the controller's `drained`.

| Seed | SDRAM before | SDRAM, harness only | SDRAM after | Update before | Update, harness only | Update after |
|---|---|---|---|---|---|---|
| 1 | 136.11 | 131.96 | 133.89 | 136.44 | 140.69 | 139.76 |
| 2 | 136.61 | 134.05 | 132.70 | 140.37 | 137.46 | 136.56 |
| 3 | 131.63 | 131.77 | 124.19 | 136.15 | 136.93 | 139.39 |
| 4 | 130.72 | 132.86 | 128.93 | 133.23 | 132.05 | 131.94 |
| mean | 133.77 | 132.66 | 129.93 | 136.55 | 136.78 | 136.91 |

| Controller alone, grade 8 | Before | After |
|---|---|---|
| seed 1 | 160.21 | 172.12 |
| seed 2 | 155.91 | 186.36 |
| LUT4, FF | 1,108, 868 | 1,127, 871 |

The update clock did not move. The SDRAM clock of the harness is 3.8 MHz lower on the mean of four seeds, 1.1 MHz of which the harness change alone gives, and seed 3 accounts for most of the rest. The controller alone is faster than before on both seeds, with the same critical path, the scheduler through the column address increment into the launch stage (1.48 and 1.29 ns of logic). No net named after the drain or the turn break is on a limiting path of the harness. Before, seeds 1 to 3 were limited by the harness's SDRAM-side close level into the crossing's counters, and seed 4 by `ready` through `command_ready` into the write FIFO of the crossing. After, seeds 1 to 3 run from the scheduler state into a write buffer count or the column address, and seed 4 has the same `ready` path as before, whose logic the change left as it was:

```
after seed 3  ERROR: Max frequency for clock  '$glbnet$clk_sdram': 124.19 MHz (FAIL at 133.33 MHz)
after seed 3  Info: 1.65 ns logic, 6.40 ns routing   (bank select -> column busy -> staged_take -> g_write_buffer[1] count)
after seed 1  Info: Max frequency for clock  '$glbnet$clk_sdram': 133.89 MHz (PASS at 133.33 MHz)
```

A first version also went to HALTED from the refresh run and from every step of initialisation, and it gave 132.33, 124.81, 127.86 and 123.37 MHz on seeds 1 to 4, with seed 4 limited by a path through the state decode. Taking the drain out of those steps gave the figures above. The controller alone of the first version reached 167.45 and 163.80 MHz on seeds 1 and 2.

Grade 7 and seeds beyond 4 were not run. The full image was not placed and routed with the change.

## Sequencer bypass hit on grade 7

In run V of the whole image on grade 7 (`runs/pnr-full-grade7.md`) the worst update path of every failing seed ran inside the sequencer from `op` into `bypass_hit`. The hit compared the address of the last tag port op with the address of the op in service, and that address is the port multiplexer over eight sources chosen by the decoded op. In the run V netlist the path was 10 LUT levels deep:

```
V grade 7 seed 4  u_sequencer.op[0] -> tag_address_LUT4_Z_4 -> port_address[3] -> ... -> bypass_hit_TRELLIS_FF_Q_4.DI
                  Info: 2.54 ns logic, 6.82 ns routing   slack -0.271 ns
```

The hit only selects the passed word when the read leaves the block's output register, one cycle after it is registered today. The sequencer now keeps a copy of the port address and write enables one cycle older (`bypass_address_last`, `bypass_write_last`) and forms the hit from flops in the cycle before `bypass_hit_out` takes it. `bypass_hit` therefore has the same value in every cycle as the old register, and a simulation assertion checks it against the compare at the port. The compare is kept in two-bit pieces (`pair_same`), because ABC otherwise mapped the 11-bit equality as a chain and left the hit 5 levels deep. In the whole-image netlist of commit e8b62df the D of every `bypass_hit_out` flop is 4 LUT levels from flops, against 10 levels into `bypass_hit` before. The change costs 18 flops and removes 7, and the image synthesizes to 35,277 LUT4 and 30,354 flops against 35,301 and 30,343.

Out of context, `flow/ooc/sdram_controller.sh 7 <seed>`, before on commit e0b471f with the script fix of commit 66bbb48 and after on commit e8b62df:

| Seed | Before (MHz) | After (MHz) | Critical path after |
|---|---|---|---|
| 1 | 137.51 | 137.57 | a lane stage flop into the `normalize_azimuth` enables, 6 LUTs |
| 2 | 142.07 | 150.33 | `op` into a tag block's read enable, 6 LUTs |
| 3 | 141.88 | 142.01 | `current_visit` into the window flags |
| 4 | 140.27 | 143.16 | a lane stage flop through the port multiplexer into a tag block's write address, 4 LUTs |
| LUT4, FF | 914, 705 | 888, 716 | |

Before, three of the four seeds ended at `bypass_hit` (7 LUTs on seeds 1 and 4, 6 on seed 3) and seed 2 at the `normalize_azimuth` enables. After, no seed ends at the hit, and the figures still miss the script's 146 MHz target on seeds 1, 3 and 4, so the script fails there. The sequencer's remaining paths run from its state and op through the port multiplexer into the tag blocks' address and enables, which were the same depth before. The sequencer part of the script had not built since the tag table moved onto `tbd_block_ram` (`unknown module 'tbd_block_ram'`), and commit 66bbb48 adds that file to its read.

The sequencer's developer testbench (`make -C tb/dev/sdram sequencer`) passes and hits the bypass 56 times, on every one of the seven blocks. With one address pair left out of the compare, the new assertion fires at 27,411 ns (`bypass hit 1000000 differs from the port compare 0000000`). `make -C tb/dev/sdram crossing`, `make lint` and the scenes smoke (162 passed), wrap (370 passed) and north (370 passed) pass on commit e8b62df. `make model` also passes there (streamer models bus A, bus B and the sequencer, and the register models with their expected counterexamples, 505 s), although its models read the sequencer's protocol and not its RTL. Grade 8 was not run out of context.

## Dropped-row queue on grade 7

Commit 494e4a8 keeps the rows dropped as an overrun in a queue of 16 in distributed RAM and passes each through the lane stage as an invalid row. The sequencer part of `flow/ooc/sdram_controller.sh` had not built since the mask was added (`unknown class or package 'tbd_pkg'`), and the commit adds `tbd_pkg.sv` to its read. Both columns below come from that script at grade 7 and 146 MHz, before on 88940ab with the fixed script and after on 494e4a8.

A first version of the queue kept the next row's pending-write check one cycle behind the queue read. Its worst path on seeds 3 to 5 ran from the head pointer through the distributed RAM, the select of the next row and the compare into `next_row_pending`:

```
seed 5  record_head -> record_memory (DPR16X4) -> next_visit -> row_pending compare -> next_row_pending
        Info: 1.71 ns logic, 5.73 ns routing      134.50 MHz
```

The check now runs from a registered copy of the next row and reads as pending for two cycles after any event that can change the next row (a row close, the waiting row leaving the slot, a queued row starting). A simulation assertion compares every start with the pending entries of that cycle, and it fires on a copy whose check is held low (`row 7 starts with a write of it pending` in the sequencer testbench).

| Seed | Before (MHz) | After (MHz) | Critical path after |
|---|---|---|---|
| 1 | 148.30 | 143.43 | `op` into a tag block address |
| 2 | 142.73 | 145.14 | `current_visit` into the window flags |
| 3 | 140.79 | 140.88 | `op` into a tag block address |
| 4 | 138.68 | 146.01 | `current_visit` into the window flags |
| 5 | 136.97 | 141.10 | `current_visit` into the window flags |
| 6 | 144.93 | 144.26 | `current_visit` into the window flags |
| 7 | 144.20 | 147.04 | `current_visit` into the window flags |
| 8 | 135.01 | 138.50 | `op` into a tag block address |
| LUT4, FF, DPR16X4 | 907, 744, 0 | 956, 787, 8 | |

The mean of the eight seeds moves from 141.45 to 143.30 MHz, and no worst path after the change ends in the queue. Six of the eight seeds miss the script's 146 MHz target after the change, and seven did before. Grade 8 and the whole image were not placed and routed with the change.

## Not run

Grade 7 was run at the last two controller netlists before run 4, at run 8, and at the last three sequencer netlists only. The bus B harness was run on grade 8 only. Full-size place and route with the pin flops in the I/O cells has not been run, only packing. nextpnr does not give the delay from an I/O register to its pad or from a pad to the input register, so the FPGA figures of the SDRAM budget stay assumed.
