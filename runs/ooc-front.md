# Binner, normalizer, extractor and packet tee out of context at 146 MHz

The four update-domain units of the front end (`sweep_binner`,
`clutter_normalizer`, `plot_extractor` and `packet_tee`) were placed and
routed one at a time with `flow/ooc/front.sh`. For each unit the script runs
`synth_ecp5 -nowidelut` on the unit and the shared package, then
`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer
static --freq 146`, and prints one line from the routed report through
`flow/ooc/front.py`. The update clock is 110 MHz, and 146 MHz leaves a
third for the routing that the whole image adds. The units were built at the
product grid (`AZ_BITS` 11, `RANGE_BITS` 10). Tools were Yosys 0.69 and
nextpnr-0.11.1, and every closure figure below is from seed 1 at speed 8.

Out of context the clock is routed in fabric and the unit's ports are not
timed, so these figures are a guide and not a sign-off. LUT below means the
`TRELLIS_COMB` cells, which include carry-chain halves and distributed-RAM
LUTs.

## First runs

The first binner reached 72.57 MHz. Its path ran from a block RAM output
(4.26 ns clock-to-output) through the bank multiplexer and the 21 by 17-bit
scaling product, built from two MULT18X18D and an adder, into the saturation
register. We now split the product at bit 10 so that each half fits one
multiplier, and register the operands, both halves, their sum and the
result. The next limit, at 110.99 MHz, was the read-add-write of the
accumulator itself. The block output is now registered before the add, each
pair is written a cycle after its odd sample, and the bank swap at the end
of a sweep waits for that last write.

The first normalizer reached 103.32 MHz. The clutter update (difference,
variable arithmetic shift, add and clamp) sat in one cycle in front of the
write FIFO's block RAM. It now takes three stages, the divider entry is
registered, and the bias and clip of z take one stage each.

The first extractor reached 44.67 MHz with 5,139 LUTs and 3 multipliers. The
base-3 decode of a backpointer used constant multiplies, which Yosys mapped to
MULT18X18D, chained with three compare-and-subtract steps. Each fix exposed
the next limit, as the table shows. The area came down at the same time: the
local-maximum test compares the centre with each of its 26 neighbours as the
borrow of a subtraction instead of building two maximum trees, the window
registers fill from eight leading zero columns instead of a synchronous
clear, neighbours are found from the visit gap stored with each row instead
of 27-bit visit compares, and the backtrack queue moved to block RAM.

| Extractor, seed 1, speed 8 | Fmax (MHz) | LUT | EBR | Limiting path |
|---|---|---|---|---|
| first version | 44.67 | 5,139 | 10 | backpointer decode by multiplies and division |
| decode by table, step split in two, queue in block RAM | 83.85 | 3,532 | 12 | queue block output to trace enables |
| queue head registered | 101.63 | 3,539 | 12 | slot table to centre pointer enable |
| centre choice registered | 118.23 | 3,565 | 12 | detection to queue and counter enables |
| detection registered, slot arithmetic by table | 123.84 | 3,499 | 12 | score block output through the slot multiplexer |
| score and pointer block outputs registered | 165.0 | 3,519 | 12 | backtrack address to trace register enables |
| backpointer slot registered | 73.86 | 3,521 | 12 | rotation modulo 3 as a chain of adders |
| rotation modulo 3 from nibble tables (final) | 168.44 | 3,463 | 12 | pointer block output to its register |

## Row decision and output credits

In the full image on grade 8 (run H of `runs/pnr-full-grade8.md`, seed 3)
the update clock reached 106.34 MHz on a path inside the binner, from the
link watchdog into the row's good decision and on to the output counters
and bank roles, with 1.29 ns of logic and 8.11 ns of routing. The watchdog
flop sits with its 24-bit idle counter and compare, while the close decision
enables about 30 flops around the bank RAMs, so the placer stretched that
one cycle across the unit.

The binner now keeps the slow part of the decision in one flop,
`row_qualified`, equal to `row_clean && row_lock && close_lock && row_link &&
!watchdog_expired && row_sweeps != 0` and worked out a cycle ahead from the
next value of each term. The close then needs only `row_qualified`,
`output_busy`, `row_open` and the three flops of `execute`, and the watchdog
feeds `row_qualified` alone. In the generic netlist the watchdog no longer
reaches `row_good`, the output counters or the bank roles, where it was 3 to
5 gate levels before. A simulation assertion checks the flop against its
terms in every cycle. The ports do not change, and the developer testbench
gives the same row, sweep and output counts on all five seeds as before.

The first run of that change passed seeds 1 and 2 but gave 142.63 MHz on
seed 3, where the placer now stretched an older path: the output FIFO's
pointers through its count, the credit compare and `output_read` into the
bank read enables (1.91 ns of logic, 5.10 ns of routing, as in run B of the
full image). The credits in use are now counted in their own register,
raised by each bank read and lowered by each word taken at `x`, so a read is
issued from flops. A second assertion checks the count against the product
stages and the FIFO.

```
before seed 3  Info: Max frequency for clock 'clk': 157.48 MHz (PASS at 146.00 MHz)
first  seed 3  ERROR: Max frequency for clock 'clk': 142.63 MHz (FAIL at 146.00 MHz)
first  seed 3  Info: 1.91 ns logic, 5.10 ns routing   (u_output_fifo.write_pointer -> output_read -> g_bank[0] CEB)
after  seed 3  Info: Max frequency for clock 'clk': 153.73 MHz (PASS at 146.00 MHz)
```

| `sweep_binner`, speed 8 | Seed 1 | Seed 2 | Seed 3 | LUT | FF |
|---|---|---|---|---|---|
| before, commit 1a73c3c | 152.5 | 156.2 | 157.5 | 786 | 500 |
| `row_qualified` only | 154.1 | 151.8 | 142.63, fail | 795 | 501 |
| `row_qualified` and credit count (final) | 155.1 | 150.3 | 153.7 | 789 | 505 |

Every figure is routed Fmax in MHz from `SEED=<n> UNITS=sweep_binner
flow/ooc/front.sh` on the tree of commit 1a73c3c, with the change of each
row on top. All three final seeds are limited by paths that were there
before, the bank RAM output through the bank multiplexer into `committed`
(seeds 1 and 3) and the scaling product (seed 2). Out of context the new
path from the watchdog into `row_qualified` is not the limit on any seed.
At speed grade 7, seed 1, the binner gives 131.23 MHz against 133.16 MHz
before. The full image has not been placed and routed with this change.

## Final figures

```
sweep_binner: fmax 155.1 MHz (PASS at 146), 789 LUT, 505 FF, 6 EBR, 2 MULT18X18D, estimate 2500/8/4, within
clutter_normalizer: fmax 151.9 MHz (PASS at 146), 1268 LUT, 1140 FF, 2 EBR, 0 MULT18X18D, estimate 4000/12/8, within
plot_extractor: fmax 168.4 MHz (PASS at 146), 3463 LUT, 1916 FF, 12 EBR, 0 MULT18X18D, estimate 3500/10/4, over on EBR
packet_tee: fmax 401.8 MHz (PASS at 146), 50 LUT, 17 FF, 0 EBR, 0 MULT18X18D
```

The lines above are seed 1. Seeds 2 and 3 and one run at speed grade 7 were
made with the same script (`SEED=2`, `SEED=3`, `SPEED=7`). The binner's
figures are those of the row decision change above, and the other units'
come from the earlier tree.

| Unit | Speed 8, seed 1 | Speed 8, seed 2 | Speed 8, seed 3 | Speed 7, seed 1 |
|---|---|---|---|---|
| `sweep_binner` | 155.1 | 150.3 | 153.7 | 131.23, fail |
| `clutter_normalizer` | 151.9 | 157.8 | 153.4 | 121.82, fail |
| `plot_extractor` | 168.4 | 153.3 | 167.2 | 142.63, fail |
| `packet_tee` | 401.8 | 368.2 | 460.8 | 356.8 |

Figures are routed Fmax in MHz. Every speed 8 run meets 146 MHz. At speed 7
three units miss 146 MHz but stay 11% to 30% above the 110 MHz update clock.
The second release restructures for grade 7, and 146 MHz is not its target,
so the grade 7 column is recorded and not acted on here.

The extractor uses two block RAMs more than its estimate of 10. Six hold
`Smax` for the five rows of a neighbourhood and the row being received, four
hold `H` and `Bmax` for the rows still to be tested and the row being
received, and two hold the 64-entry backtrack queue. With the queue in
distributed RAM, Yosys reports 125 more LUT4 and 68 more distributed-RAM
cells, which would put the unit over its LUT estimate instead. The plan
leaves 51 of 208 block RAMs free and runs the fabric at 59%, so we spend the
block RAMs. The normalizer needs no multiplier, because its 16-stage divider
is made of carry chains.

## Not checked here

Only seed 1 was used for the closure steps above. The ports are untimed out
of context, so the paths into neighbouring units, for example the
extractor's packet bytes into the tee's register and the tee's copy enables
into the port FIFOs, are first timed in the full image.

## Block reads through the output register

The normalizer's clutter row and the extractor's row stores, queue and result memory now read through `tbd_block_ram` with its output register. The extractor's packet bytes leave through a register slice, and its tag query and read command come from flops. The result memory moved from LUT RAM into three blocks, so the extractor now takes 15 EBR against its estimate of 10. The runs below used a local stand-in for the wrapper with the same ports and timing, with `flow/ooc/front.sh` at seed 1.

The first extractor run at grade 8 reached 146.99 MHz with the row stores wired to an undriven enable, because `advance` was used before its declaration. With that fixed it missed at 142.53 MHz, from the queue block's DOA pins, which nextpnr timed as unregistered (4.10 ns) in the 36-bit mode with the output register set on port B only. The stand-in now sets it on both ports.

| Seed 1 | Grade 8 | Grade 7 | LUT | FF | EBR |
|---|---|---|---|---|---|
| `clutter_normalizer` | 152.5 | 129.84 | 1,289 | 1,095 | 2 |
| `plot_extractor` | 155.3 | 134.93 | 2,851 | 1,527 | 15 |
| `packet_tee` | 401.8 | 356.8 | 50 | 17 | 0 |

Grade 7 misses on both units, on paths that the change did not touch: the normalizer's divider entry (`cell_c0` through the divisor compare into `entry_saturated`, 3.10 ns logic and 4.61 ns routing) and the extractor's queue pop into the trace registers' enables (1.92 ns logic and 5.49 ns routing). Seeds 2 and 3 were not run.

## Grade 7 closure of the normalizer and the extractor

On the tree of commit a4654e7, with the real block wrapper, `flow/ooc/front.sh` at seed 1 gave these figures. They differ from the table above, which was made with a stand-in for the wrapper, and the normalizer now misses at grade 8 as well.

| Seed 1, commit a4654e7 | Grade 8 | Grade 7 | Limiting path |
|---|---|---|---|
| `clutter_normalizer` | 140.85, fail | 142.65, fail | grade 8: `cell_c0` through the divisor clamp and the saturation compare into `entry_saturated` (2.69 ns logic, 4.41 ns routing). Grade 7: the write FIFO's read pointer through its issue into its fill count (2.50 ns logic, 4.51 ns routing) |
| `plot_extractor` | 161.42 | 135.57, fail | the packet byte multiplexer, from the send byte count through seven LUT levels into the packet slice (1.92 ns logic, 5.46 ns routing at grade 7) |

Every fix below keeps the ports as they were. For each unit the developer testbench was run with a monitor that writes every output port at every clock, on the RTL before the change and after it, and the two traces were compared for all five seeds. They are equal, except that the normalizer's `write_data` now differs while `write_valid` is low. Detection, backtrack and packet timing therefore do not move, and neither does the row length.

In the normalizer the saturation test no longer waits for the clamp of the divisor. Both outcomes are worked out from `cell_c0` and `cell_x`, and the clamp, a test for a zero upper field because `CLUTTER_MIN` is 16, picks one. Two count compares left `x_ready` and `read_ready` (a flop for "the next cell's clutter word is readable", worked out for both outcomes of the feed, and one for "the clutter row has arrived"). The stall count now runs one cycle behind the handshakes, from registered progress and waiting flags, and is tested one count early, so a row still gives up after exactly 2**17 cycles. That gave 149.34 MHz at grade 7 on seed 1, but seed 3 then missed at 141.40 MHz in the write FIFO's read side, inside `tbd_sync_fifo`. A whole row is packed before its write command goes out, so the FIFO was only ever a row buffer. The row now sits in one block and is drained through the block's two read stages, which advance together and hold while the output slice is full. The drain fills once three pairs are packed, so no read meets a write of the same or the previous edge. The unit fell from 1,663 to 1,459 LUTs and from 1,364 to 1,147 flip-flops.

```
seed 3 grade 7, write FIFO  ERROR: Max frequency for clock 'clk': 141.40 MHz (FAIL at 146.00 MHz)
seed 3 grade 7, row drain   clutter_normalizer: fmax 169.6 MHz (PASS at 146), 1459 LUT, 1147 FF, 2 EBR
```

In the extractor the header and the plot records now leave from shift registers of 12 and 20 bytes, loaded whole before their first byte, so the packet slice sees a choice of three flops. Each following run at grade 7 seed 1 showed the next path of the same kind, a decision that starts with arithmetic on the sequence numbers or slots and then fans out to many enables. They were taken in turn:

| Grade 7, seed 1 | Fmax (MHz) | Limiting path |
|---|---|---|
| before | 135.57 | packet byte multiplexer |
| header and records from shift registers | 140.45 | `job_seq - center_seq` and its compare into `neighbour_present` |
| centre distances in flops, one per way the numbers can move | 121.92 | queue pop (head settle, empty test, result state) into the trace register enables |
| queue pop a flop, set from next-state terms | 137.70 | `row_visit - last_visit` into the row's slot gap |
| visit gap by equality with flops holding the last visit plus one and plus two, pipeline busy, rotation change and neighbour slots in flops | 143.18 | centre step into the neighbour slot flops through `center_seq == active_seq` |
| registered centre compare | 135.12 | `last_seq + 1` then the subtraction into `incoming_lead` |
| next sequence number in a flop of its own | 152.91 | row and scan full compares through the push into the queue count enables |
| row and scan full flags in flops (final) | 155.67 | queue head through the row compare into `queue_pop` |

The intermediate rows were made with a copy of `front.sh` that ran nextpnr with one thread and the same other options. The final row and every figure below come from `front.sh` itself. Assertions check the new flops against the terms they replace in every cycle of the testbench (centre distances, the centre compare, the next sequence number, the pop, the busy flag and the full flags), and a planted error in one of the distances was seen to fail. The unit grew from 2,908 to 3,185 LUTs and from 1,614 to 1,835 flip-flops, mostly the two shift registers.

| Unit, final | Grade 8, seeds 1, 2, 3 | Grade 7, seeds 1, 2, 3 | LUT | FF | EBR |
|---|---|---|---|---|---|
| `clutter_normalizer` (commit 22ce58f) | 190.9, 194.1, 194.3 | 156.9, 160.6, 169.6 | 1,459 | 1,147 | 2 |
| `plot_extractor` (commit 6c71d05) | 171.6, 174.9, 172.4 | 155.7, 150.8, 149.1 | 3,185 | 1,835 | 15 |

Every figure is routed Fmax in MHz from `SPEED=<grade> SEED=<seed> UNITS=<unit> flow/ooc/front.sh`, and every one meets 146 MHz. At grade 7 the normalizer is limited by `cell_c0` through the minimum test into `entry_divisor` (seed 1, 5.08 ns of its 6.37 ns in routing) and by `cells_fed` through the readable-flag compare (seeds 2 and 3), and at grade 8 by the clutter update's add and clamp into `clutter_new`. The extractor is limited by the queue head through the row compare into `queue_pop` (grade 7 seeds 1 and 2, grade 8 seed 2), by the send byte count through the record load into the 160-bit record register (grade 7 seed 3), by the trace step arithmetic (grade 8 seed 1) and by the scan's column test into the window (grade 8 seed 3). The extractor still takes 15 EBR against its estimate of 10.

The tee and the binner were not run again. Hold was not checked, and the full image has not been placed and routed with these changes.

## Merged tree, binner watchdog and normalizer input slice

`flow/ooc/front.sh` on commit 346fc41, seed 1, which has the binner's watchdog compare made from the running count alone, the normalizer's input slice and the grade 7 work on the normalizer and the extractor:

| Unit | Grade 8 (MHz) | Grade 7 (MHz) | Target |
|---|---|---|---|
| sweep_binner | 156.4 | **141.52** | 146 |
| clutter_normalizer | 193.5 | 166.0 | 146 |
| plot_extractor | 171.6 | 155.7 | 146 |

The binner misses on grade 7. Its limit is the antenna compare: `moved`, the 27-bit compare of the antenna state against the current or the next row's rotation and azimuth, feeds the switch event and the lock sample into `row_qualified` (seven LUTs, 1.92 ns of logic and 5.15 ns of routing). The compare cannot simply move a cycle earlier, because the row registers it reads change at the same edge as the antenna state, so this was left for the grade 7 work. The packet tee was not run.

## Binner sweep input and antenna compare for grade 7

In the grade 7 image runs of the release tree the binner had two groups of near-failing update paths. One started at the sweep slice's output flops in `tbd_top` and ran through the accept and the sweep completion into the watchdog (`watchdog_expired`, `idle_limit`) and the row decision (`row_qualified`). The other started at `antenna_seen` and ran through `moved`, the 27-bit compare of the antenna state against the current or the next row's rotation and azimuth, then `switch_event` and `lock_sample` into the same flops. Out of context the second one was the binner's limit on both grades.

We now keep both slow terms in flops set a cycle ahead, and the binner's ports behave exactly as before.

* `complete_armed` equals `in_sweep && count_last && sweep_ready`. The accept picks between its two next values, one for a sample taken (only a sample that keeps the sweep open, at count `2*NR-2`, can arm it, which a new flag `count_penultimate` gives) and one for no sample. `sweep_complete` is then `sweep_valid && sweep_last && !sweep_first && complete_armed`, one LUT of the slice's three flops and one local flop.
* `moved` is a flop. The incoming antenna state is compared with each identity the row registers can hold after the edge (the state now in `antenna_seen`, the next row, the current row), and the terms that load those registers (start, execute, switch event) pick the result. The antenna state still reaches `antenna_seen` in the same cycle as before, because a later view of it moves sweeps near a row change into the wrong row.

Simulation assertions check `complete_armed`, `count_penultimate` and `moved` against the expressions they replace in every cycle. The developer testbench does not reach three of the cases that the next values have to handle (an execute cleared by an abort, an execute in the cycle after an armed sample, and an unlocked switch event just after the start), so a bounded check runs every assertion of the binner for 48 cycles from reset at `RANGE_BITS` 2 (`make -C formal/binner`). It passes, and a planted fault in each of those three cases fails it. The mutant table's cap fault followed its line, which an earlier commit had rewritten as `sweeps_counted < 4'(SWEEPS_MAX)`.

A monitor that wrote every output port at every clock was added to copies of the binner before and after the change, outside the tree. The traces are identical on seeds 1 to 8 of the developer testbench (301,346 to 309,371 cycles each) and on seeds 1 to 3 of the full-rate cap case.

| `sweep_binner`, seed 1 | Grade 7 (MHz) | Grade 8 (MHz) | LUT | FF |
|---|---|---|---|---|
| before, commit 1de5cdb | 148.77 | 153.33 | 802 | 586 |
| after, commit 1fdd116 | 154.23 | 175.96 | 810 | 589 |

Figures are from `SPEED=<grade> SEED=1 UNITS=sweep_binner flow/ooc/front.sh`. Before the change both grades were limited by `antenna_seen` through `moved` into the enables of the next row's identity (1.71 ns logic and 5.01 ns routing at grade 7). After it, grade 7 is limited by the scaling product (`operand_high` through the multiplier into `result`, 3.96 ns logic, 2.53 ns routing) and grade 8 by a bank read enable.

```
before, grade 7  Info: Max frequency for clock 'clk': 148.77 MHz (PASS at 146.00 MHz)
after,  grade 7  Info: Max frequency for clock 'clk': 154.23 MHz (PASS at 146.00 MHz)
after,  grade 8  Info: Max frequency for clock 'clk': 175.96 MHz (PASS at 146.00 MHz)
```

Out of context the binner's inputs are not timed, so the script does not see the paths from the sweep slice. We therefore also placed the binner at grade 7, seed 1, behind a local wrapper (outside the tree) that registers the sweep stream and the antenna state, as the slice and the antenna crossing do in the image. Both runs are limited by the scaling product (149.86 MHz before, 154.87 MHz after). The least slack at 146 MHz from the wrapper's flops is 2.67 ns before (`sweep_first` into the bank addresses) and 1.66 ns after (`sweep_first` into the sample count enables, logic that the change leaves alone), and the new compare from the antenna flops into `moved` has 4.33 ns. On one seed this shows only that the new input paths are short, not that the image's paths are shorter.

The full image has not been placed and routed with this change, so the grade 7 paths from the slice and from `antenna_seen` are not yet confirmed gone there. Note that the new compare takes `antenna` from the antenna crossing's output flops, which the image has not timed against the binner before. Only seed 1 was run out of context, and hold was not checked.

## Mask row in the normalizer

For the land and blanking mask the normalizer gained a second bus B read stream (the mask row), a mask row buffer in one more block RAM, a masked flag through the cell pipeline, and a count per stream of the words owed to reads that a row gave up. The first run of the unit on commit 94c63e8, grade 7, seed 1, missed by a wide margin:

```
ERROR: Max frequency for clock 'clk': 121.88 MHz (FAIL at 146.00 MHz)
```

That path ran from the read slice's valid through the drop, the subtract of the dropped word, the add of a given-up read's words and a 16-bit zero test into the owing flag, two carry chains and three LUT levels in 8.20 ns. We now add a given-up read's words a cycle after it is given up, with the count and the count less one both in flops, so the drop only picks one of them. The owing flag compares the count with the negated addend, an equality of flops and not a sum, as the SDRAM crossing does for its orphan reads. A simulation assertion ties the flag to the count in every cycle. With only that change (working tree before d3268b5), seed 3 reached 147.0 MHz on the clutter update's add and clamp into `clutter_new`, where the masked cell's zero had been put as one more term. The zero is now applied after the clamp, as the word is packed.

| `clutter_normalizer` | Grade 7 seed 1 | Grade 7 seed 2 | Grade 7 seed 3 | Grade 8 seed 1 | LUT | FF | EBR |
|---|---|---|---|---|---|---|---|
| before the mask, commit 346fc41 | 166.0 | not run | not run | 193.5 | | | |
| first mask version, commit 94c63e8 | 121.88, fail | not run | not run | not run | | | |
| owed count in flops, working tree | 158.2 | 157.8 | 147.0 | not run | 1,706 | 1,457 | 3 |
| zero after the clamp, commit d3268b5 | 160.4 | 150.2 | 156.9 | 192.6 | 1,720 | 1,458 | 3 |

Figures are routed Fmax in MHz from `SPEED=<grade> SEED=<seed> UNITS=clutter_normalizer flow/ooc/front.sh` at the product grid. Commit 128afe5, which changes only the constants of the mask address, gives the same four figures. The limits of d3268b5 are the existing ones: at grade 7 seed 2 `cells_fed` through the clutter word's readable compare (150.2 MHz), and elsewhere the clutter update. The unit now takes 1,720 LUTs and 3 EBR, within its estimate of 4,000 and 12. Grade 8 seeds 2 and 3 were not run, hold was not checked, and the full image has not been placed and routed with the mask.

## Row registers of the configuration

Commit e90f200 gives the extractor a scan register for `THRESHOLD` and `VIDEO_SHIFT`, loaded while no scan runs, and the binner a register for `LINK_WATCHDOG`, loaded when a row closes or while none is open. The normalizer and the lanes gained only simulation assertions, so their netlists are unchanged and were not run. The figures are grade 7 routed Fmax in MHz from `SPEED=7 SEED=<n> UNITS="sweep_binner plot_extractor" flow/ooc/front.sh`, on a copy of the parent commit 88940ab and on e90f200. Seed 4 was placed with the same nextpnr options and one thread, from the netlists of those runs, for the extractor only.

| Grade 7 | Seed 1 | Seed 2 | Seed 4 | LUT | FF |
|---|---|---|---|---|---|
| `sweep_binner`, 88940ab | 156.6 | 144.59, fail | | 858 | 655 |
| `sweep_binner`, e90f200 | 152.7 | 148.7 | | 862 | 680 |
| `plot_extractor`, 88940ab | 153.2 | 153.6 | 152.18 | 3,173 | 1,835 |
| `plot_extractor`, e90f200 | 154.7 | 136.05, fail | 151.24 | 3,168 | 1,855 |

The binner on e90f200 is limited by `moved` through `sweep_ready` into a bank read enable on seed 1, and on seed 2 by the watchdog's idle count through its increment and the limit compare into `idle_limit` (6.73 ns). That compare took its limit from an untimed port before, and now from the new register, but the count, the increment and the carry chain on the path were all there before. On 88940ab the binner is limited by `antenna_seen` into `moved` (seed 1) and by a bank read enable (seed 2). The extractor's miss on seed 2 runs from a flop that Yosys names after `stage_column` through a carry chain and three LUTs into `earlier_column` (2.12 ns of logic, 5.23 ns of routing, with one net of 2.55 ns across the unit), logic that the change did not touch, and seeds 1 and 4 of the same netlist meet 146 MHz.

```
88940ab seed 2  Info: Max frequency for clock 'clk': 153.56 MHz (PASS at 146.00 MHz)
e90f200 seed 2  ERROR: Max frequency for clock 'clk': 136.05 MHz (FAIL at 146.00 MHz)
e90f200 seed 4  Info: Max frequency for clock 'clk': 151.24 MHz (PASS at 146.00 MHz)
```

Out of context the unit's ports are untimed, so the old paths from the copies in `tbd_top` into the extractor's compare and video shift never showed here, while the new registers and their paths inside the unit do. Seed 3 was started on 88940ab and stopped after 40 minutes with the extractor's placer still iterating, so it has no figure for either commit. Hold was not checked, and the full image has not been placed and routed with this change.
