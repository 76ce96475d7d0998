# SDRAM controller and row sequencer out of context

Command: `flow/ooc/sdram_controller.sh 8 1` and `flow/ooc/sdram_controller.sh 7 1`. The script synthesizes `sdram_controller` with four clients (bus B, the larger of the two) and `row_sequencer` at the full grid, and places and routes each with `nextpnr-ecp5 --85k --package CABGA756 --speed <grade> --out-of-context --placer static --seed 1`, at 133 MHz for the controller (100 MHz plus a third) and 146 MHz for the sequencer (110 MHz plus a third). Out of context the clock is routed in fabric, so the figures are a guide for the units and not a sign-off of the image. Only seed 1 was run.

Out of context the controller's ODDRX1F has no pad to drive and its I/O flops have no I/O cell, and nextpnr refuses both (`ODDRX1F 'u_clock_out' Q output must be connected only to a top level output`, `Failed to pack flipflop ... with 'syn_useioff' set into IOLOGIC`, then `cell type '$_TBUF_' is unsupported`). The script therefore deletes the ODDRX1F, clears the attribute and maps the DQ tristates to plain drivers (`flow/ooc/sdram_controller.v`) after synthesis. The pin paths, the read capture on the falling edge and the I/O flop packing are not timed by these runs.

## Result

| Unit | Grade 8 | Grade 7 | LUT4 | FF | DP16KD |
|---|---|---|---|---|---|
| sdram_controller, 4 clients | 141.08 MHz (target 133) | 131.63 MHz, missed | 1,046 | 503 | 0 |
| row_sequencer | 155.71 MHz (target 146) | 124.24 MHz, missed | 821 | 647 | 7 |

```
sdram_controller speed 8  Info: Max frequency for clock 'clk': 141.08 MHz (PASS at 133.00 MHz)
row_sequencer    speed 8  Info: Max frequency for clock 'clk': 155.71 MHz (PASS at 146.00 MHz)
sdram_controller speed 7  ERROR: Max frequency for clock 'clk': 131.63 MHz (FAIL at 133.00 MHz)
row_sequencer    speed 7  ERROR: Max frequency for clock 'clk': 124.24 MHz (FAIL at 146.00 MHz)
```

Both units meet the third of margin at grade 8. At grade 7 both clear their real clocks (100 and 110 MHz) but miss the margin, which is listed as open for the second release. The grade 7 figures move a lot between netlists that differ by a few LUTs (the sequencer gave 140.81, 145.67 and 124.24 MHz at runs 8, 9 and 10), so one seed says little there.

## Runs

| Run | Unit | Change | Grade 8 | Critical path |
|---|---|---|---|---|
| 1 | controller | first RTL | 117.97 MHz | client context multiplexed by `selected`, bank row compare and command decode into the bank state enables, 9 LUT levels |
| 2 | controller | selected context copied into turn registers, row hit registered in a CHECK state, contexts written back when a turn ends | 141.84 MHz | |
| 3 | controller | selects rewritten so that Icarus compiles the file, no change of logic | 141.08 MHz | |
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

## Cause and fix

The first sequencer computed the backpointer slot as `rotation % 3` in the lane stage, and Yosys built it as a chain of carry blocks (`slot_write_LUT4_Z_2_D_CCU2C_COUT_CIN...`, 31.31 ns). Since 4 is 1 modulo 3, the slot is now the sum of the rotation's base-4 digits modulo 3, summed as a tree and registered when the row closes. The remaining runs moved the tag RAM behind registers on both sides. Its clock-to-out alone was 4.10 ns of the 6.85 ns cycle:

```
run 3  clk-to-q 4.10 4.10 g_slot_tags[1].memory.0.0.DOA4
run 3  ERROR: Max frequency for clock 'clk': 120.24 MHz (FAIL at 146.00 MHz)
run 8  Info: Max frequency for clock 'clk': 164.61 MHz (PASS at 146.00 MHz)
```

A registered op changes the arbitration: the op in service is not granted again, and nothing is granted into the first cycle of a sweep. Both rules are checked by the sequencer model in `formal/streamer`, whose planted variants for each were caught.

The first controller chose its command from the selected client's context through the client multiplexer, compared the row with the bank's open row and decoded the command in the same cycle, and the decoded command then enabled the bank state flops. The turn registers take the multiplexer out of that path and cost two cycles per turn, which the efficiency figure of the developer testbench (96.2 % with reads and writes mixed, `make -C tb/dev/sdram`) absorbs.

## Not run

Grade 7 was run at the last two controller netlists and the last three sequencer netlists only. Seeds other than 1, the full image with pins and the timing of the SDRAM pins were not run.
