# Link receiver out of context at 160 MHz

The SCLK logic of the link receiver (`link_core`) was placed and routed
alone with `flow/ooc/run_ooc.sh link 160`, which synthesizes the sources in
`flow/ooc/link.f` and runs nextpnr-ecp5 with `--out-of-context` on the
LFE5U-85F CABGA756. The product clock is 120 MHz, and 160 MHz leaves room for
the routing that the whole image will add. Out of context the clock is
routed in fabric, so these figures are a guide and not a sign-off.

## First runs

The first run reached 141.30 MHz on seed 1, speed 8. Its critical path ran
from a deskew queue's read pointer through the LUT RAM read, two 16-bit
compares with the idle and start words, and the pop logic into the queue
pointers. The aligner now marks idle and start words as it produces them
and stores the two flags with each word, so no compare sits behind the RAM
read.

The next limits came in turn from the framer's count compare, which fed the
deskew pop through `packet_end`, from the readout's last-sample compare,
which subtracted one from the sweep count, and from the block RAM's 4.26 ns
clock-to-output into the output queue. We took `packet_end` out of the pop
term (a pair popped in that cycle can only hold idle words), stored the last
index instead of the count, and added a register after the RAM with a deeper
output queue to keep full rate.

| Run, seed 1, speed 8 | Fmax (MHz) | Limiting path |
|---|---|---|
| first version | 141.30 | deskew LUT RAM read, word compares, queue pointers |
| idle and start flags stored with each word | 158.93 | framer count compare to deskew pop |
| `packet_end` out of the pop term | 153.66 | readout last-sample compare |
| last index stored | 158.81 | block RAM clock-to-output to output queue |
| register after the RAM | 169.12 | aligner window to deskew queue write |
| lock output registered (final) | 166.56 | framer to readout register enable |

## Final figures

```
       18   CCU2C
        4   DP16KD
      519   LUT4
      372   TRELLIS_FF
Info: 	        TRELLIS_COMB:     659/  83640     0%
Info: 	        TRELLIS_RAMW:      15/  10455     0%
Info: Max frequency for clock 'clk': 166.56 MHz (PASS at 160.00 MHz)
```

| Speed | Seed | Fmax (MHz) | Result at 160 MHz |
|---|---|---|---|
| 8 | 1 | 166.56 | pass |
| 8 | 2 | 182.98 | pass |
| 8 | 3 | 173.25 | pass |
| 7 | 1 | 151.10 | fail, still 26% above 120 MHz |

The unit uses 659 of its 1,500 LUT budget (TRELLIS_COMB, which counts carry
and LUT RAM cells as well) and exactly its 4 block RAMs.

## On the product pins

`flow/ooc/link.sh` places the whole `link_receiver`, with ECLKSYNCB, CLKDIVF,
DELAYF and IDDRX2F, on the product's link pins from `flow/ooc/link.lpf` and
puts its other ports on spare bank 6 pins. nextpnr promoted the edge clock to
bank 7 ECLK0, derived 240 MHz for it from the `link_clk` constraint, and
routed SCLK on a global net.

```
Info: Promoted 'eclk' to bank 7 ECLK0.
Info:     Derived frequency constraint of 240.0 MHz for net eclk
Info: Max frequency for clock '$glbnet$sclk$TRELLIS_IO_OUT': 168.10 MHz (PASS at 160.00 MHz)
```

## Not checked

The 240 MHz edge clock drives only the IDDRX2F capture, so nextpnr reports no
path on it, and the capture window at the data pins has no timing check in
this flow. Its budget needs the receiver board's skew figures, which we do
not have, and `DATA_DELAY` stays at 0 taps until then. The grade 7 run missed
160 MHz, and no run was made at grade 7 with the whole image.

## Sweep buffer through the block RAM output register

On grade 7 the receiver on its pins missed 160 MHz in the sweep buffer. Yosys
had inferred the buffer's four blocks without the DP16KD output register, so
the 5.05 ns clock-to-output of the block took most of the cycle before the
fabric register `stage_word`. Run with `SPEED=7 flow/ooc/run_ooc.sh link 160`
on 8394a01, seed 2:

```
Info:   clk-to-q  5.05  5.05 Source u_buffer.memory.0.1.DOB2
Info:      setup  0.00  6.32 Source u_buffer.stage_word_TRELLIS_FF_Q_10.DI
Info: 5.25 ns logic, 1.06 ns routing
```

The buffer now reads through `tbd_block_ram`, whose output register takes the
place of `stage_word`. The read still takes two cycles to the output queue,
so the credits and the latency stay as they were. `flow/ooc/link.sh` now
defines `SYNTHESIS` like the other flows, so it builds the placed blocks of
the wrapper and not its simulation model, and `flow/ooc/link.f` names the
wrapper.

The first version used one 16-bit wrapper of 4,096 words, which tiles four
blocks of 1,024 x 18 in depth. The static placer never legalized it. With
`SPEED=7 flow/ooc/run_ooc.sh link 160`, seeds 1 and 2, the RAM overlap fell
to 25% (one block of four) by iteration 399 and stayed there, while the logic
spread fully:

```
Info: overlap: COMB=0.0%, FF=0.0%, RAM=25.0%, MUL=0.0%
Info: iter=8351 steplen=1.825157 a=4178.489746 penalty=[7997.59, 7997.59, 7997.59, 7997.59]
```

Both runs were stopped after about three and a half minutes, where the
inferred buffer had finished placing at iteration 399. The four depth-tiled
blocks share every address, data and output net and differ only in their
enables, so the placer sees no force that pulls two of them apart once they
sit together. The buffer is now four wrappers of 4,096 x 4 bits, one per
nibble, each a single block on its own data nets, and every run since has
placed. This layout also leaves no row select after the output register.

## Before and after

`flow/ooc/link.sh` places the whole receiver on its pins at 160 MHz. Before is
8394a01 and after is 30876f7, the sweep buffer on `tbd_block_ram` by nibble.

| Grade | Seed | Before (MHz) | After (MHz) |
|---|---|---|---|
| 7 | 1 | 158.05, fail | 164.20, pass |
| 7 | 2 | 156.54, fail | 166.97, pass |
| 8 | 1 | 182.42, pass | 185.63, pass |
| 8 | 2 | 169.75, pass | 182.98, pass |

The receiver went from 948 to 910 LUT4 and from 833 to 771 flip-flops, with
4 DP16KD before and after. On grade 7 seed 1 the worst SCLK path after the
change ends at a clock enable of a deskew queue entry (1.71 ns logic,
4.38 ns routing), and no path through the sweep buffer
limits either grade 7 run.

`flow/ooc/run_ooc.sh link 160` places `link_core` alone with its clock in
fabric:

| Grade | Seed | Before (MHz) | After (MHz) | Limiting path after |
|---|---|---|---|---|
| 7 | 1 | 161.89, pass | 158.60, fail | framer count through `commit_count - 1` into `sweep_final` |
| 7 | 2 | 158.28, fail | 164.26, pass | deskew enable into a queue word's clock enable |
| 8 | 1 | 185.84, pass | 184.67, pass | aligner bits into a deskew enable |
| 8 | 2 | 190.44, pass | 180.31, pass | deskew word into a deskew enable |

The grade 7 seed 1 miss after the change is a routing spread (2.27 ns logic,
4.04 ns routing) on the sweep count subtract at commit, which the product
pins run does not show. It stays open.

The link testbench (`make -C tb/dev/infra link`) passes before and after, and
reports the same latency of 135.5 ns from the last CRC bit at the transmitter
to the first sample. On 30876f7 the three CI cases of `link_eye`, `make lint`,
`make unit` (10 passed) and the `smoke` and `disrupt` scenes pass, and the
full-size synthesis of `tbd_top` gives 156 DP16KD.

The link netlist testbench (`make -C tb/dev/infra link_netlist`), which now
builds the wrapper's placed blocks, had not finished when this record was
written. No whole-image place and route was run with this change, and the
depth-tiled buffer was not tried on the receiver's pins.

## Read enable flops of the sweep buffer

In the whole image on grade 7 (run Y, seed 4) a nibble block was placed 56 rows from the credit compare, and its read enable missed the SCLK. Each block now takes its enable from a flop of its own, and `read_final` is held in a flop too (commits e6adcea and 5d13437, `runs/pnr-full-grade7.md`, run Z). The out-of-context runs on 5d13437, seed 1:

| Run | Grade | 0f54f97 (MHz) | e6adcea (MHz) | 5d13437 (MHz) |
|---|---|---|---|---|
| `flow/ooc/link.sh` | 7 | 164.20, pass | 147.25, fail | 155.76, fail |
| `flow/ooc/link.sh` | 8 | | 188.71, pass | 176.65, pass |
| `flow/ooc/run_ooc.sh link 160` | 7 | 158.60 on 30876f7, fail | | 165.59, pass |

The receiver grew from 910 to 935 LUT4 and from 771 to 776 flip-flops. Its grade 7 miss on the pins runs through the framer's CRC step, which did not change:

```
Info:   clk-to-q  0.46  0.46 Source u_core.u_deskew.word_TRELLIS_FF_Q_3.Q
Info:      setup  0.00  6.42 Source u_core.u_buffer.commit_..._TRELLIS_FF_Q.DI   (link_framer.sv, crc)
Info: 1.92 ns logic, 4.50 ns routing
```

The grade 8 run of 0f54f97 and the `link_core` runs of e6adcea were not made.

## Deskew word enables

In the whole image of 7d75623 on grade 7 the link SCLK reached 111.94, 109.90 and 118.79 MHz on seeds 1 to 3 against its 120 MHz target. On every seed the worst SCLK path ends at a clock enable of `u_deskew.word`. Yosys had named its LUTs after the eye trainer's `state`, but the source lines of the cells in `routed.json` put the whole cone in `link_deskew` and `link_lane_align`. On seed 1 it starts at the queue fill flags, the idle and start bits of the queue heads, `in_packet`, `second_pending` and the aligners' `aligned` and `word_valid` flops, and the same net also feeds the D input of `word_valid` (rank 18 of the listing, -0.093 ns).

```
7d75623 g7 s1  Info:   clk-to-q  0.46  0.46 Source u_link.g_lane[1].u_trainer.state_..._TRELLIS_FF_CE_1.Q   (link_deskew.sv:83, queue fill)
7d75623 g7 s1  Info:      setup  0.00  8.93 Source u_link.u_core.u_deskew.word_TRELLIS_FF_Q_9.CE
7d75623 g7 s1  Info: 2.54 ns logic, 6.39 ns routing
```

The word enable was the packet's exit test (`packet_end`, both lanes aligned, no queue overflow) together with the pair pop. The overflow term went through the general `pop`, whose hunt branch reads the heads' idle and start flags, and ABC kept that branch although `in_packet` masks it. The exit test now has an overflow term of its own for the packet, where both queues pop together (`pair_pop`). The word flops (`word`, `word_count_ok` and `second_word`) load from `in_packet`, `second_pending` and the two head valid flags alone, so they also load in the cycle that leaves a packet. `word_valid` stays low in that cycle and the framer reads the word flops only with `word_valid`, so the framer sees the same words in the same cycles as before. A simulation-only copy of the flops in their held form checks `word` and `word_count_ok` in every cycle with `word_valid` (`doc/verification.rst`). Counted in the netlist that `flow/ooc/link.sh` synthesizes, the word enables went from 7 LUT levels to 1 and the D inputs of the deskew's control flops from 7 to 5.

`flow/ooc/link.sh` at 160 MHz, before on b867812 and after on 57363e1:

| Grade | Seed | Before (MHz) | After (MHz) | Limiting path after |
|---|---|---|---|---|
| 7 | 1 | 155.76, fail | 166.97, pass | queue fill to a queue entry's enable, 1.71 ns logic, 4.28 ns routing |
| 7 | 2 | 149.52, fail | 160.85, pass | lane 1's bit history through the aligner's idle compares to an aligner enable, 1.71 ns logic, 4.51 ns routing |
| 8 | 1 | 176.65, pass | 189.39, pass | queue fill to a queue entry's data input |
| 8 | 2 | 172.83, pass | 193.54, pass | queue fill to a queue entry's enable |

The receiver went from 935 to 941 LUT4 with 776 flip-flops before and after. To see whether the deskew enable path is still among the worst, each run was placed again with `--write` and `--sdf` added (same netlist, grade and seed, same figure) and listed with `scripts/worst_paths.py`. Before the change the word enables were 13 of the 20 worst endpoints on grade 7 seed 2 and 18 of 20 on grade 8 seed 1, while grade 7 seed 1 was limited by the framer's CRC step and the aligner enables. After it no word enable is among the 20 worst on grade 7 seed 1 or grade 8 seeds 1 and 2, whose lists are led by the queue entries' enables and data inputs (18, 19 and 16 of 20). The listing stopped on the IDDRX2F cell on grade 7 seed 2 after and grade 8 seed 2 before (`instance link_data is in no unit`), so for those two only nextpnr's critical path is known.

On grade 7 seed 2 the margin is 0.85 MHz over the 160 MHz target, and CI times seed 1 only. The stage `link-pins-grade7` passes and has left `tests/known_misses.txt`. The whole image was not placed with this change, so its SCLK figure on grade 7 is still that of 7d75623.

On 57363e1 `make lint`, `make -C tb/dev/infra link` (latency 135.5 ns, as before), `link_eye` (3 passed) and the `smoke` scene (162 passed) pass. `tb/dev/infra/mutants.sh` with `count_limit` (the deskew's only fault) and the four eye faults catches all five. The link netlist testbench, the eye sweep cases and the other mutants of `tb/dev/infra/mutants.sh` were not run.
