# Full image, place and route on grade 7

The netlists of runs B and H in `runs/pnr-full-grade8.md` (commits e1ec86e and b13b2fa) placed and routed with `--speed 7`, the same flow and constraints. The second release keeps the board, the pinout and every rate. Commit b13b2fa carries the grade 8 closure work (slices between units, the SDRAM launch stage and write buffers) but nothing aimed at grade 7 alone.

| Clock | Target (MHz) | Grade 8, run B | Grade 7, e1ec86e | Grade 7, b13b2fa seed 1 | Grade 7, b13b2fa seed 2 |
|---|---|---|---|---|---|
| update | 110 | 81.24 | 68.04 | 98.47 | 89.13 |
| SDRAM | 100 | 71.54 | 67.39 | 93.30 | 97.65 |
| RGMII TX | 125 | 135.48 | 121.71 | 124.63 | 119.90 |
| RGMII RX A / B | 125 | 172.68 / 186.36 | 155.11 / 144.84 | 149.48 / 154.94 | 158.83 / 143.55 |
| link SCLK | 120 | 135.01 | 114.38 | 120.89 | 125.83 |
| control | 50 | 86.21 | 70.44 | 75.25 | 74.02 |

For e1ec86e, placement took 258 s and routing 2,235 s. For b13b2fa, 275 s and 1,284 s on seed 1, 253 s and 3,075 s on seed 2. nextpnr listed no hold violation.

```
Info:   clk-to-q  5.05  5.05 Source u_sweep_fifo.memory.0.0.DOB17
Info: 6.09 ns logic, 8.61 ns routing        (update, into the update counters' copy register)
Info:   clk-to-q  0.46  0.46 Source u_sdram_b.selected_TRELLIS_FF_Q_1.Q
Info: 3.11 ns logic, 11.73 ns routing       (SDRAM, round-robin choice into the client FIFOs of bus B)
```

On grade 7 a block RAM takes 5.05 ns from clock to data without its output register, so every path that starts at a FIFO or window block read loses half the cycle before any logic. The crossing FIFOs read their block RAM straight into the consumer's logic. The lane array already registers its window reads next to the blocks, and its out-of-context figure on grade 7 (152.5 MHz) holds. The link SCLK and RGMII transmit clocks, which pass on grade 8, fail here by 5% and 3%.

On b13b2fa the update clock went from 68.04 to 98.47 MHz and the SDRAM clock from 67.39 to 93.30 MHz, and the link SCLK now passes. The limits moved into units and their FIFOs. The update path runs inside the lane array, from its score accounting (`lane_array.sv`, the drop decision) into the write side of a lane FIFO. The SDRAM path runs between the two ends of a crossing FIFO's write-side logic on bus B, 57 rows apart. The transmit clock misses by 0.3%, on a local path from a pointer synchronizer into the read side of an async FIFO. Seed 2 is slower on the update and transmit clocks (89.13 and 119.90 MHz, its update path inside the binner) and faster on the SDRAM clock (97.65 MHz), so the spread between seeds is about 10% here.

```
b13b2fa seed 1  ERROR: Max frequency for clock '$glbnet$clk_update': 98.47 MHz (FAIL at 110.01 MHz)
b13b2fa seed 1  Info: 3.08 ns logic, 7.07 ns routing   (lane_array score accounting -> lane_fifo write)
b13b2fa seed 1  ERROR: Max frequency for clock '$glbnet$clk_sdram': 93.30 MHz (FAIL at 100.00 MHz)
b13b2fa seed 1  Info: 1.71 ns logic, 9.01 ns routing   (tbd_async_fifo write side, (113,78) -> (87,21))
b13b2fa seed 1  ERROR: Max frequency for clock '$glbnet$clk_tx': 124.63 MHz (FAIL at 125.00 MHz)
```

The next steps below were written after the first grade 7 run. The first two are done for grade 8 in another form (slices outside the FIFOs rather than output registers inside them, and write buffers in the controller rather than a request stage).

Next steps for the second release, in order: use the block RAM output registers in `tbd_async_fifo` and `tbd_sync_fifo` with a prefetch stage, give bus B's controller a registered request stage and place its crossing next to it, and register the remaining unit-to-unit streams. Seeds 3 and 4 were not run on grade 7.

## Run P on grade 7, commit 4ece190

Seeds 1 and 2 of the grade 8 tree with the SDRAM pin stages and the link eye centring (`make pnr SEED=n SPEED=7`, side by side with the grade 8 seeds of run P in `runs/pnr-full-grade8.md`). Nothing in this tree was aimed at grade 7.

| Seed | update (110) | SDRAM (100) | RGMII TX (125) | link SCLK (120) | RX A, RX B (125) | Route |
|---|---|---|---|---|---|---|
| 1 | **89.77** | **97.13** | **123.87** | **116.84** | 149.54, 145.82 | 451 s |
| 2 | **95.21** | 102.25 | **121.71** | **114.34** | 137.38, 149.79 | 378 s |

Against b13b2fa the update clock gained 6 MHz on seed 2 and lost 9 on seed 1, SDRAM is within 0.5 MHz, and the link SCLK now misses too. The link's worst path on seed 1 runs from the deskew's output word into the framer's sweep checks (a chain of LUTs named after `sweep_bad`). Out of context the link receiver reaches 159.06 MHz on grade 7 against its 160 MHz target after the deskew change, limited by the sweep buffer's inferred block (5.05 ns clock to data). A sweep buffer on `tbd_block_ram` with the output register stopped the static placer of the out-of-context run, which held the block overlap at 50% for 50 minutes, so it was taken back. The limiting paths of the other clocks were not read.

## Run R on grade 7, commit 6751aa8

Seeds 1 and 2 of run R's tree (`make pnr SEED=n SPEED=7`), the first grade 7 run with work aimed at grade 7 in it.

| Seed | update (110) | SDRAM (100) | RGMII TX (125) | link SCLK (120) | RX A, RX B (125) | Route |
|---|---|---|---|---|---|---|
| 1 | 110.40 | 102.38 | 131.65 | **115.10** | 153.02, 156.64 | 386 s |
| 2 | **102.33** | 108.93 | 125.94 | **116.84** | 150.90, 165.51 | 515 s |

Seed 1 meets every clock but the link SCLK, and the update clock meets 110 MHz with 0.4% to spare. The link SCLK misses on both seeds, as in run P, and is the limit that grade 7 work has to take next. Hold was not judged for these seeds, and their limiting paths were not read.

## Runs S and T on grade 7, commits 2d24905 and 48f69e5

Run R's grade 7 misses came from three paths: the link framer's CRC and count compares, eight LUT levels from the deskew's word register into the framer's enables; the binner's accumulate loop on seed 2, from a bank's output register through the sum into the write port of a bank 42 block rows away; and the sequencer's slot, a mod-3 adder tree behind the copy of the closed row. Commit 2d24905 registers the framer's verdict (the CRC halves compared as they arrive, the count range checked in the deskew as the word is loaded), writes the binner's sums through a register placed by the adder, and copies the closed row twice on its way to the sequencer. Run S placed it on grade 7 and 8 (`make pnr SEED=n SPEED=s`, seeds side by side).

| Run, seed | update (110) | SDRAM (100) | RGMII TX (125) | link SCLK (120) | RX A, RX B (125) | control (50) |
|---|---|---|---|---|---|---|
| S, grade 7, 1 | 112.83 | **99.91** | 131.25 | **112.65** | 162.58, 149.84 | 75.84 |
| S, grade 7, 2 | **106.60** | **94.11** | **124.39** | 122.44 | 156.52, 145.94 | 74.00 |
| S, grade 8, 1 | 121.27 | 110.13 | 158.58 | 131.23 | 176.93, 166.44 | 85.15 |
| S, grade 8, 2 | 123.18 | **97.44** | 139.94 | 141.46 | 175.59, 161.73 | 87.10 |

The framer and binner paths left the lists. The two copies of the closed row did not help the sequencer, because the placer kept both next to the slot logic and its ten levels then limited grade 7 seed 1 on their own (0.23 ns of slack). The link moved to the eye trainer, from its position counter through the window and tap-end compares into its enables (-0.545 ns on seed 1). Out of context the receiver on its pins reached 183.42 MHz on grade 8 (166.22 before) and 157.60 on grade 7 (159.06 before), limited there by the sweep buffer's block read. The SDRAM misses ran from controller B's read valid across the die into crossing B's read orphan sum and through a zero detect built as a chain of five LUTs (8.50 ns of routing on grade 7 seed 2).

```
S grade 7 seed 2  u_sdram_b (57,29) -> u_crossing_b.g_client[0] read orphan sum (24,21) -> read_offer (30,60)
S grade 7 seed 2  Info: 2.12 ns logic, 8.50 ns routing
S grade 7 seed 1  row_rotation_sequencer -> u_sequencer.waiting_slot   Info: 2.70 ns logic, 6.16 ns routing
```

Commit 48f69e5 adds the slot from four-input remainder tables (four LUT levels, equal to the old function on every rotation and wrap count), both read orphan sums and their zero flags from local flops with the controller's valid picking one at the end, and the Ethernet receiver's own addresses in local flops. Run T placed it.

| Run, seed | update (110) | SDRAM (100) | RGMII TX (125) | link SCLK (120) | RX A, RX B (125) | control (50) |
|---|---|---|---|---|---|---|
| T, grade 7, 1 | **108.65** | 102.89 | 125.82 | **115.75** | 161.26, 160.82 | 72.37 |
| T, grade 7, 2 | **94.76** | 105.67 | **124.04** | 123.43 | 155.93, 163.96 | 71.79 |
| T, grade 8, 2 | 114.55 | 120.09 | 145.29 | 142.98 | 197.20, 180.86 | 84.47 |
| T, grade 8, 3 | **105.57** | 119.77 | 147.19 | 137.85 | 186.92, 188.68 | 86.43 |

The SDRAM clock now meets on all four (102.89 to 120.09 MHz) and the slot is gone from the lists. The update clock is where the seeds differ most. Its worst paths are local to a unit but long on the die: on grade 7 seed 2 the lane array's `shift_apply` into `row_error` (-1.46 ns) and the binner's sweep input through the sweep end into the row decision (-1.43 ns), on grade 8 seed 3 crossing B's update-side write orphan count (-0.38 ns), and on grade 7 seed 1 the binner's antenna compare into the row decision (-0.11 ns). The link on seed 1 is still the trainer path, which commit f44ac52 takes out after this run (`runs/link-eye-trainer-flags.md`). The transmit clock misses on grade 7 seed 2 by 0.04 ns, from the synchronized write pointer of payload FIFO B into its read enable. Hold was not judged for runs S and T.

## Run U on grade 7, the tree after release 2.0

Release 2.0 (commit a907eba, `runs/release-2.0.md`) met every grade 7 clock on no seed. Its limits were the update clock on seeds 1, 3 and 4 (the lane array's error flag, the binner's sweep input and antenna compare, the extractor's result close), and the transmit clock on seeds 2 and 3 (payload FIFO A's Gray decode of the write pointer, thirteen LUTs in series). The commits after it time the binner's sweep completion and antenna compare from flops set a cycle ahead (16226d7), split the payload FIFOs' Gray decode over a register (b3dbf85) and take the extractor's result close from flops (5a6774c), each cycle for cycle equal to the old unit except the payload FIFOs, whose read side sees a word one transmit cycle later. Run U placed that tree, the RTL of commit 5a6774c (`make pnr SEED=n SPEED=s`, side by side with the release's simulations).

| Run U, seed | update (110) | SDRAM (100) | RGMII TX (125) | link SCLK (120) | RX A, RX B (125) | control (50) | Hold (ns) | Route |
|---|---|---|---|---|---|---|---|---|
| grade 7, 1 | 110.72 | 104.34 | 138.64 | 128.58 | 170.39, 153.80 | 72.57 | 0.228 | 374 s |
| grade 7, 2 | **106.20** | 106.24 | 132.05 | 123.58 | 145.22, 164.93 | 74.61 | 0.295 | 634 s |
| grade 7, 4 | 115.92 | 101.46 | **115.74** | 133.60 | 157.65, 152.98 | 72.79 | 0.228 | 850 s |
| grade 7, 3 | **105.45** | 104.47 | 143.55 | **116.66** | 161.03, 150.94 | 76.10 | 0.394 | 1,915 s |
| grade 8, 3 | 119.55 | 117.70 | 141.02 | 148.59 | 189.65, 191.17 | 86.42 | 0.359 | 1,413 s |
| grade 8, 4 | 118.99 | 120.73 | 149.57 | 142.03 | 169.58, 159.16 | 90.06 | 0.329 | 1,346 s |

Grade 7 seed 1 meets every clock, hold included (`Timing: PASS`), the first grade 7 seed to do so. The two grade 8 seeds that missed the transmit clock in release 2.0 (116.05 and 121.04 MHz) now meet every clock. The worst-path listing passes with the release's boundary clocks on every seed above. Seed 2 misses the update clock in the lane array, from `shift_apply` into `row_error` (-0.326 ns), the path that also limited release 2.0 seed 1. Seed 4 misses the transmit clock on payload FIFO A's empty compare into its block read enable (-0.640 ns), after the decode that the split took out. Seed 3 misses the update clock in the sequencer, from `op` into `bypass_hit` (-0.393 ns, a path that sits near the limit on most seeds), and the link SCLK in a lane aligner, from its bit register into the enables of its slot search (-0.240 ns).

```
U grade 7 seed 2  u_lanes.shift_apply -> u_lanes.row_error (CE)          slack -0.326 ns
U grade 7 seed 4  u_payload_fifo_a.read_pointer -> u_memory u_block CEB  slack -0.640 ns
U grade 7 seed 3  u_sequencer.op -> u_sequencer.bypass_hit                slack -0.393 ns
U grade 7 seed 3  u_link g_align[0] bits -> slot search enable             slack -0.240 ns
```

Run U is a side run. Its tree has not been through a release, and its full-grid scenes were not run.

## Run V on grade 7, commit 626eb27

Run V adds the lane array's stale-row flag set a cycle ahead (b5c6074, `runs/ooc-lane-array.md`) to run U's tree and places the four grade 7 seeds from a clean clone.

| Run V, seed | update (110) | SDRAM (100) | RGMII TX (125) | link SCLK (120) | RX A, RX B (125) | control (50) | Route |
|---|---|---|---|---|---|---|---|
| 1 | **108.86** | 104.78 | **113.40** | 137.70 | 154.08, 155.64 | 73.45 | 556 s |
| 2 | **108.28** | 105.23 | 130.68 | 127.06 | 150.11, 155.79 | 72.76 | 299 s |
| 3 | 111.16 | 103.08 | **121.89** | 131.16 | 156.52, 155.11 | 77.02 | 592 s |
| 4 | **106.83** | 102.71 | **114.14** | 134.97 | 145.43, 180.18 | 77.28 | 571 s |

The lane array is gone from the update lists, and SDRAM and the link meet on every seed. What is left on the update clock is one path on every failing seed, inside the sequencer from `op` into `bypass_hit` (-0.096, -0.145 and -0.271 ns on seeds 1, 2 and 4), and on the transmit clock payload FIFO B's read side, from its read pointer into the block read enable (-0.818 ns on seed 1) or through its pop logic (-0.761 ns on seed 4), the compare that follows the split decode. Seed 1 of run U met every clock and seed 1 of run V does not, so seed to seed the update and transmit clocks still move by 3 to 5% around their targets on grade 7. The worst-path listing passes on seeds 1, 2 and 4. Hold was not judged for run V.

## Sequencer bypass hit on grade 7, commit e8b62df

Commit e8b62df decides the sequencer's tag bypass hit a cycle after the read from copies of the port address and write enables (`runs/ooc-sdram.md`, Sequencer bypass hit on grade 7), which takes `op` and the port multiplexer out of the path that limited run V. Its netlist (`flow/synth.sh`, 35,277 LUT4 and 30,354 flops) was placed on grade 7 seeds 2 and 4 with `SPEED=7 SEED=<seed> flow/pnr.sh`, the two seeds on which that path was worst.

| Seed | update (110) | SDRAM (100) | RGMII TX (125) | link SCLK (120) | RX A, RX B (125) | control (50) | Route |
|---|---|---|---|---|---|---|---|
| 2, run V | **108.28** | 105.23 | 130.68 | 127.06 | 150.11, 155.79 | 72.76 | 299 s |
| 2, e8b62df | 119.66 | 102.74 | **100.76** | 121.80 | 162.10, 159.90 | 71.20 | 455 s |
| 4, run V | **106.83** | 102.71 | **114.14** | 134.97 | 145.43, 180.18 | 77.28 | 571 s |
| 4, e8b62df | 118.65 | 104.25 | 128.97 | **118.15** | 169.20, 148.65 | 76.23 | 321 s |

The update clock now meets on both seeds with 0.73 and 0.66 ns to spare, and no sequencer path is among its 20 worst endpoints. The worst update paths are in the extractor (seed 2) and the lane window (seed 4). Neither seed meets every clock. Seed 2 misses the transmit clock on payload FIFO A's pop into its block read enable, and seed 4 misses the link SCLK from the link buffer's block RAM into its stage word. Neither unit changed, so these move with placement, as the transmit clock did between runs U and V.

```
e8b62df grade 7 seed 2  u_extractor.trace_steps -> u_extractor.offset_i                  slack  0.733 ns
e8b62df grade 7 seed 2  u_payload_fifo_a.pop -> u_memory.read_enable                      slack -1.925 ns
e8b62df grade 7 seed 4  u_lanes.u_window.load_count -> u_lanes.valid_next (CE)            slack  0.662 ns
e8b62df grade 7 seed 4  u_link.u_core.u_buffer.memory (CLKB) -> stage_word                slack -0.132 ns
```

The worst-path listing passes on both seeds. Seeds 1 and 3, grade 8 and hold were not run or judged for this commit.

## Run W on grades 7 and 8, commit f47b8da

Run W places the tree with every change after release 2.0: run V's tree, the sequencer's bypass hit from flops (8f7ac06), the split FIFO's issue flags (acc300a) and the split decode on the reply FIFOs (f47b8da), from a clean clone.

| Run W, seed | update (110) | SDRAM (100) | RGMII TX (125) | link SCLK (120) | RX A, RX B (125) | control (50) | Hold (ns) | Route |
|---|---|---|---|---|---|---|---|---|
| grade 7, 1 | 124.46 | 101.64 | 144.38 | 132.71 | 161.47, 154.68 | 73.42 | 0.228 | 764 s |
| grade 7, 2 | 121.30 | **95.94** | 133.92 | 137.34 | 158.81, 144.86 | 75.29 | 0.363 | 349 s |
| grade 7, 3 | 123.47 | 103.91 | 147.32 | 125.90 | 160.10, 156.76 | 76.62 | 0.228 | 513 s |
| grade 7, 4 | **108.84** | 106.63 | 126.53 | 139.30 | 162.63, 144.72 | 75.68 | 0.394 | 382 s |
| grade 8, 3 | 134.48 | 108.53 | 171.17 | 143.02 | 179.15, 180.70 | 84.90 | 0.263 | 390 s |
| grade 8, 4 | 137.78 | 117.10 | 143.25 | 153.54 | 184.71, 169.32 | 89.81 | 0.317 | 666 s |

Grade 7 seeds 1 and 3 meet every clock, hold included (`Timing: PASS`), which is the release rule on grade 7 for this tree, and grade 8 seeds 3 and 4, which missed the transmit clock in release 2.0, meet every clock. The update clock gains 10 to 15 MHz on three grade 7 seeds. Seed 2 misses SDRAM on crossing B's read orphan sum into `read_offer` (-0.423 ns), which is now the only path the two orphan sums and their zero flags leave between a local flop and the controller's ready. Seed 4 misses the update clock from the sequencer's score command valid into crossing A's write orphan count (-0.098 ns).

The worst-path listing passes on seeds 1, 2 and 4 and fails on seed 3, where the update clock has so much slack that fifteen paths from the lane window's `load_count` into the enables of crossing A's read slice (1.34 to 1.42 ns of slack) fill its list. That is a ready computed in the lane window from its count and taken through logic into another unit, against the boundary rule, and it is the next one to register.

Run W is a side run: its full-grid scenes and the rest of the release were not run on f47b8da.

## Runs X and Y after release 2.1

Release 2.1 (commit 2e0f60a, `runs/release-2.1.md`) meets every clock only on grade 7 seed 1. Its three other seeds miss on paths that a placement can stretch over the die, and each was cut at a flop in commit bbe756d, placed as run X:

* The lane window's `second_half` equals the lane array's new `load_taken` pulse, Yosys merged the two, and the placer pulled the merged flop towards the sequencer (update 102.83 and 105.43 MHz on seeds 4 and 3). `second_half` is now kept as a flop of its own.
* The transmitter's `payload_ready` is logic of its own state, and the pop of payload FIFO B made a round trip over the die (TX 101.02 MHz on seed 2, 98.41 MHz on grade 8 seed 2). Each port now reads its payload FIFO through a transmit-clock slice.
* Crossing B's orphan read flag, placed with the counters, reached the read FIFO's free count over the die (SDRAM 95.81 MHz on seed 3). Read words now pass a stage ahead of the FIFO, with `READ_STOP` 29 for the added word in flight.

Run X moved the misses to three more shared flops, which commit be0b523 splits: one transmit close flop served both the payload FIFO's issue and the new slice (TX 116.27 and 120.03 MHz on seeds 4 and 1), the crossing counters' single close copy reached the owed read counters by the controller (SDRAM 93.73 MHz on seed 1), and the sequencer's load tag compare ran the plane select, the tag multiplexer and the compare in series after the tag block (update 107.91 MHz on seed 1). Run Y places be0b523 with the per-unit copies of the update reset (68fe6f9, `runs/route-time.md`), as commit c86505a, whose RTL is that of main after it.

| Run, grade, seed | update (110) | SDRAM (100) | RGMII TX (125) | link SCLK (120) | RX A, RX B (125) | control (50) | Route |
|---|---|---|---|---|---|---|---|
| X, 7, 1 | **107.91** | **93.73** | **120.03** | 143.29 | 149.50, 159.67 | 70.84 | 425 s |
| X, 7, 2 | 111.04 | 102.26 | 164.15 | 124.89 | 157.98, 156.10 | 69.89 | 419 s |
| X, 7, 3 | 116.41 | 106.03 | 133.33 | 129.87 | 137.78, 145.26 | 76.30 | 941 s |
| X, 7, 4 | 116.65 | 101.46 | **116.27** | 123.55 | 164.58, 152.65 | 71.03 | 621 s |
| X, 8, 2 | 140.41 | 119.95 | 177.97 | 149.72 | 176.52, 173.31 | 79.74 | 391 s |
| X, 8, 3 | 134.70 | 117.80 | 145.77 | 135.46 | 164.66, 176.18 | 81.62 | 774 s |
| Y, 7, 1 | 115.65 | 104.10 | 144.51 | 127.58 | 146.18, 141.70 | 75.24 | 722 s |
| Y, 7, 2 | **86.81** | 115.13 | 140.75 | 123.15 | 153.49, 151.84 | 77.05 | 209 s |
| Y, 7, 3 | 122.77 | 108.65 | 147.30 | 125.88 | 160.75, 148.77 | 72.80 | 445 s |
| Y, 7, 4 | **91.38** | 105.73 | 140.98 | **103.63** | 146.91, 144.65 | 69.36 | 983 s |
| Y, 8, 1 | 130.33 | 125.00 | 156.15 | 135.83 | 173.19, 167.17 | 84.08 | 597 s |
| Y, 8, 2 | **107.05** | 126.01 | 169.43 | 146.99 | 164.55, 170.71 | 85.40 | 269 s |

Run Y meets the release rule on grade 7: `scripts/timing_report.py --release --speed 7` gives `Release: PASS`, with seeds 1 and 3 meeting every clock and hold (0.228 ns at worst). Its worst-path listing passes on grade 7 seeds 1 and 3 and grade 8 seed 1. Grade 8 seeds 3 and 4 were not placed, so the grade 8 rule was not judged on c86505a.

The two update misses of run Y are one path, and it is new. The binner's `close_wait` counter (the wait before a row switch aborts a sweep, `sweep_binner.sv` line 349) is placed at the left edge of the die, 55 to 60 columns from the rest of the binner, and the path from the binner's `commit_request` crosses to the counter's enable LUT and back through the abort compare (4.43 and 4.44 ns of routing on seed 2, 3.63 and 3.97 ns on seed 4, and the same on grade 8 seed 2). The netlist of seed 2 puts the counter's flops and LUTs at X3 to X5, Y71 to Y73, driven by binner flops at X55 and X60. Around it, at X0 to X8 and Y66 to Y76, 229 of 390 placed cells are the extractor's and 47 the binner's. The counter is a 15-bit carry chain tied to the binner only by its clear, enable and limit compare, so the placer's spreading could move it as one piece, and the limit compare then runs over that distance on every path through `abort`. Holding the compare in a flop a cycle ahead would leave one wire on these paths. That change was not made. Seed 4 also misses the link SCLK from the sweep buffer's `in_flight` flop to the read enable of a nibble block placed 56 rows away, which the nibble split of the buffer allows. Both are open.

Run X's listings failed on three kinds of path that do not fail timing but cross units: the command-ready close copy of crossing B's client 0 (`ready_close`) reaching the sequencer's tag flops (seed 3 and grade 8 seed 3, 1.1 ns of slack at worst, possibly a sequencer flop merged into the kept copy, not checked), the extractor's configuration copies in `tbd_top` reaching the extractor (seed 2), and a crossing B close copy reaching the controller (seed 1). Run Y does not show them on its passing seeds. The configuration copies change only between rows, which no assertion ties to these paths yet.

Runs X and Y are side runs. Their full-grid scenes and the rest of the release were not run on bbe756d or c86505a. On c86505a, lint, the unit testbenches, the crossing, sequencer and pin cases of the SDRAM bench, the host benches, the lane cases and the scenes `smoke`, `commands`, `resets` and `disrupt` pass.

## Run Z on grade 7, commits e6adcea and 5d13437

Run Z takes out the two open misses of run Y. In the binner, `abort` now reads `close_expired`, a flop set on the edge that brings `close_wait` to its limit, so a path through `abort` no longer runs out to the counter and back (b41484b). The bounded check of `formal/binner` proves the flop equal to the old compare over 48 cycles, so the abort comes in the same cycle as before. In the link's sweep buffer, each nibble block takes its read enable from a kept flop of its own that holds `buffer_full[read_select]` for the next cycle (e6adcea). A block therefore also reads during a credit stall, which only samples the next word early and never reaches the output queue. The buffer's output and latency are unchanged (135.5 ns in the link testbench, before and after). Both changes were placed with `make pnr SEED=n SPEED=7` on seeds 2 and 4, side by side.

On e6adcea the binner path was gone, and seed 2 met the update clock at 115.83 MHz. Seed 2 then missed the link SCLK by 0.013 ns on the new enable flops themselves. Their input ran from the read index through the `read_final` compare, `full_next` and `select_next` (eight LUT levels), so the flops placed by the far blocks took the whole compare:

```
e6adcea seed 2  u_buffer.read_final ... -> u_buffer.g_nibble[2].u_memory.read_enable_TRELLIS_FF_Q (M)  slack -0.013 ns
e6adcea seed 2  Info: 2.12 ns logic, 6.22 ns routing
e6adcea seed 4  u_lanes.shift_apply -> u_lanes.g_lane[3].u_lane.g_channel[1].cell_valid_5           slack -0.666 ns
```

Commit 5d13437 holds `read_final` in a flop as well, worked out a cycle ahead from the index before the last (a half that is not being read has its index at 0, so a commit to it only needs to know whether the sweep has one sample). The enable flops then take it through three LUT levels. Seed 4's update miss on e6adcea was the lane array's `shift_apply` path of runs T and U, which neither commit touches, and it did not come back on 5d13437.

| Run, seed | update (110) | SDRAM (100) | RGMII TX (125) | link SCLK (120) | RX A, RX B (125) | control (50) | Hold (ns) | Route |
|---|---|---|---|---|---|---|---|---|
| Y, 2 | **86.81** | 115.13 | 140.75 | 123.15 | 153.49, 151.84 | 77.05 | | 209 s |
| Y, 4 | **91.38** | 105.73 | 140.98 | **103.63** | 146.91, 144.65 | 69.36 | | 983 s |
| Z, e6adcea, 2 | 115.83 | 107.86 | 139.92 | **119.83** | 149.70, 152.49 | 74.28 | 0.394 | |
| Z, e6adcea, 4 | **102.50** | 111.62 | 130.67 | 129.30 | 140.86, 156.10 | 76.18 | 0.363 | |
| Z, 5d13437, 2 | 119.26 | 113.15 | 148.92 | 127.50 | 149.14, 140.19 | 70.28 | 0.363 | 1,092 s |
| Z, 5d13437, 4 | 120.82 | 104.91 | 134.75 | 132.63 | 153.23, 143.27 | 75.09 | 0.295 | 655 s |

On 5d13437 both seeds meet every clock, hold included (`Timing: PASS`), and the worst-path listing passes on both. No sweep buffer path and no close wait path is among the 20 worst of its clock. The worst update paths are the lane window's `load_accept` enable (seed 2, 0.705 ns of slack) and the sweep FIFO's block enable (seed 4, 0.813 ns), and the worst SCLK paths run from a lane aligner into the eye trainer (0.489 and 0.792 ns). The netlist of `make synth` on 5d13437 has 36,759 LUT4 and 32,031 flip-flops, against 36,692 and 32,030 on e6adcea.

The receiver on its pins out of context (`flow/ooc/link.sh`, seed 1) lost margin on grade 7. It went from 164.20 MHz on 0f54f97 to 147.25 on e6adcea and 155.76 on 5d13437, against its 160 MHz target, on the framer's CRC step from the deskew word into `crc` (1.92 ns logic, 4.50 ns routing). Neither commit changed that logic, and the receiver grew from 910 to 935 LUT4 and from 771 to 776 flip-flops. On grade 8 it passes at 176.65 MHz, and `link_core` alone on grade 7 seed 1 passes at 165.59 MHz (158.60 in `runs/ooc-link.md`). CI stage `link-pins-grade7` is listed as a known miss until the CRC path is registered.

Seeds 1 and 3 and grade 8 were not placed, so the release rule was not judged on 5d13437. The route times of e6adcea were not kept, because the runs of 5d13437 wrote over them. On 5d13437, lint, the link testbench, the binner's bounded check with its five planted faults, and the `smoke` (162) and `resets` (429) scenes pass. `make unit` (10 passed) and the binner's developer testbenches and mutants (25 of 26 caught, one listed as equivalent) passed on e6adcea, whose binner is that of 5d13437. Of `tb/dev/infra/mutants.sh` only the two new link faults were run. The link eye cases, the full-grid scenes and the four-state run were not run, and the link testbench on the netlist (`make -C tb/dev/infra link_netlist`) was stopped after 30 minutes without a result.

## Run AA, the mask merged (commit 2ea1ea9)

Commit 2ea1ea9 merges the land and blanking mask of both clock domains with the binner and sweep buffer changes of run Z. It was placed from a clean clone with `make synth`, then `make pnr` on grade 7 seeds 1 to 4 and grade 8 seeds 1 and 3 side by side, and `make timing-report` per seed. Synthesis maps 162 DP16KD of 208. The placement of grade 7 seed 3 is in `placement-mask-grade7-seed3.png`.

| Run, grade, seed | update (110) | SDRAM (100) | RGMII TX (125) | link SCLK (120) | RX A, RX B (125) | control (50) |
|---|---|---|---|---|---|---|
| AA, 7, 1 | 105.09 | 85.24 | 140.90 | 121.95 | 138.18, 160.90 | 71.88 |
| AA, 7, 2 | 99.25 | 84.64 | 128.17 | 124.10 | 157.21, 135.17 | 76.41 |
| AA, 7, 3 | 112.94 | 92.70 | 141.68 | 122.43 | 149.77, 164.85 | 73.39 |
| AA, 7, 4 | 97.30 | 81.33 | 166.03 | 127.98 | 156.74, 157.31 | 71.15 |
| AA, 8, 1 | 128.14 | 100.50 | 160.69 | 146.56 | 164.55, 181.92 | 85.95 |
| AA, 8, 3 | 110.28 | 102.28 | 174.86 | 133.53 | 177.84, 179.50 | 84.62 |

Hold slack is at least 0.228 ns on every clock of every seed. Grade 7 misses on every seed. The SDRAM paths run from crossing B's per-client `read_offer` flop into the controller's `staged_take` and on into `write_wait_next` and the command flops (11.7 to 12.3 ns on seeds 1 and 4), because bus B's controller now arbitrates eight client places (five update-side clients, the two mask clients and one idle place) against four before. The update misses are the normalizer's `mask_command_ready` into `mask_finished` (seed 1, -0.426 ns) and crossing B client 2's `orphan_write_next` carry chain (seed 4, -1.188 ns).

A change outside the tree, commit a663c0d, registers each context's eligibility from its next state and the mask of places after the selected one. Its grade 7 seed 4 routed with SDRAM at 109.64 MHz, RGMII TX 144.20 MHz and update 97.43 MHz, from the end of its `nextpnr.log`. Run AB below takes it further.

## Run AB on grade 7, bus B with the mask clients

Run AA missed the SDRAM clock on every seed and the update clock on seeds 1, 2 and 4, and the causes were in bus B, which now has eight controller places (five update-side clients, the two control-side mask clients and one idle place) against four before. Every per-place selection of the controller is twice as wide, and the placer spreads it between the write buffers by the crossings at the top of the die and the command logic by bank 4 at the bottom.

- Seed 1, SDRAM. The `read_room` flops of the controller were placed by crossing B, and the round-robin search over eight places (seven LUT levels) started 3.88 ns of wire away from the scheduler.
- Seed 4, SDRAM. The data flag of the column decision was mapped from the counts and accepts of three write buffers in series, from the selected flop at the bottom to the buffers at the top and back (9.96 ns of routing).
- Seed 1, update. The crossing's command ready reached the normalizer's owed-word registers through the abandon test, five LUT levels after a 4.08 ns wire.
- Seed 4, update. Crossing B client 2's write take went from the owed counters to the write FIFO's accept LUT and back (4.22 and 4.55 ns of routing).

Commit a663c0d registers the eligibility of each place from its next state and keeps a registered mask of the places after the selected one, so the choice starts at controller flops. The data flag picks one kept flag per client, worked out beside each buffer. In the normalizer the abandon test leaves out the command handshake, which cannot come after a wait. Crossing B's slice ready is kept as a net of its own. Commit e1c01c8 adds registered end flags for each context, taken in LOAD instead of the count and column compares behind the eight-way multiplexer, which limited a663c0d on seed 4 (98.37 MHz). Each change is cycle for cycle the same as the logic it replaces. Simulation assertions check that in every cycle, and each was seen failing on a planted copy (`doc/verification.rst`). `make -C tb/dev/sdram` gives the same RESULT lines as on 2ea1ea9.

| Run, seed | update (110) | SDRAM (100) | RGMII TX (125) | link SCLK (120) | RX A, RX B (125) | control (50) | Hold (ns) |
|---|---|---|---|---|---|---|---|
| AA, 1 | **105.09** | **85.24** | 140.90 | 121.95 | 138.18, 160.90 | 71.88 | 0.394 |
| AA, 2 | **99.25** | **84.64** | 128.17 | 124.10 | 157.21, 135.17 | 76.41 | 0.394 |
| AA, 3 | 112.94 | **92.70** | 141.68 | 122.43 | 149.77, 164.85 | 73.39 | 0.228 |
| AA, 4 | **97.30** | **81.33** | 166.03 | 127.98 | 156.74, 157.31 | 71.15 | 0.394 |
| AB, a663c0d, 4 | **106.41** | **98.37** | 158.86 | 124.38 | 130.29, 147.82 | 74.26 | |
| AB, e1c01c8, 4 | **97.43** | 109.64 | 144.20 | 135.89 | 149.68, 143.72 | 76.59 | 0.394 |

The figures of a663c0d seed 4 are nextpnr's own, and its timing report was not made, because the next `make timing-report` placed the newer netlist in the same folder. Seed 1 of a663c0d was still routing after 3 h 21 min, with about 126,000 arcs overused, when it ended on a termination signal (exit 143), so it has no figures. Seed 1 of e1c01c8 was not run.

```
a663c0d seed 4  u_sdram_b.selected -> context multiplexers -> last_word / row_end     2.33 ns logic, 7.83 ns routing
a663c0d seed 4  u_lanes.u_window.load_count -> load_accept -> write_address (CE)      1.50 ns logic, 7.90 ns routing
e1c01c8 seed 4  u_crossing_b.g_client[2] slice_write_ready (85,28) -> write_accept -> orphan counters (49,80)
e1c01c8 seed 4  Info: 1.08 ns logic, 9.18 ns routing
```

On seed 4 the SDRAM clock went from 81.33 to 109.64 MHz and meets its target with 9.6% to spare. The update clock still misses on seed 4. On a663c0d it was limited by the lane window's `load_accept`, which none of these commits touch, and on e1c01c8 by crossing B client 2's write take again (97.43 MHz against 97.30 in run AA). The kept `slice_write_ready` did not help, because its LUT was placed by the write FIFO at the top of the die and the owed counters at the bottom, so the path still crosses twice. Holding the FIFO's write ready in a flop beside the counters would leave one wire, and that change was not made. The normalizer's path of seed 1 was not seen again, but seed 1 was not routed, so that fix is unconfirmed.

On e1c01c8, `make lint`, `make -C tb/dev/sdram` (all targets, including `pins`), `tb/dev/sdram/mutants.sh` (7 of 7), `make unit` (10 passed) and `tests/run_case.sh smoke resets` (162 and 429 passed) pass. `make -C tb/dev/front normalizer_mask clutter_normalizer normalizer_mask_late_clutter normalizer_mask_address` passes on a663c0d, whose normalizer is that of e1c01c8. The out-of-context runs of bus B and of the normalizer were not made (the bus B harness, `flow/ooc/sdram_bus_b.sh`, still builds four places), so the margin of a third over each clock is not shown. Seeds 2 and 3 and grade 8 were not placed, and the release rule was not judged.

## Run AC, the crossing take copies merged (commit 77aff57)

Commit 77aff57 merges run AB's controller changes with a change to crossing B's update-side write take: each side was to form the take from flops of its own, the write FIFO's side from a kept copy of `local_write` and the owed counters' side from a kept copy of the FIFO's ready flag. It was placed from a clean clone as the start of a release run (`make release SPEED=7`, grade 7 seeds 1 to 4 and the update image on seed 1) with grade 8 seeds 1 to 4 beside it. Grade 7 seeds 2 to 4 were stopped while still routing, once seed 1 and the grade 8 seeds had shown the causes below, and the release run was restarted on the next commit.

| Run, grade, seed | update (110) | SDRAM (100) | RGMII TX (125) | link SCLK (120) | RX A, RX B (125) | control (50) |
|---|---|---|---|---|---|---|
| AC, 77aff57, 7, 1 | **109.69** | **91.02** | 140.98 | 130.80 | 160.44, 163.08 | 71.68 |
| AC, 77aff57, 7, 1, update image | **103.12** | **96.26** | 148.50 | **112.83** | 163.56, 140.69 | 69.32 |
| AC, 77aff57, 8, 1 | 126.57 | 116.92 | 166.75 | 154.85 | 180.18, 181.29 | 84.30 |
| AC, 77aff57, 8, 2 | 120.03 | 119.01 | 152.49 | 153.37 | 173.79, 163.61 | 88.40 |
| AC, 77aff57, 8, 3 | 127.16 | 120.35 | 160.54 | 138.99 | 167.53, 164.23 | 83.63 |
| AC, 77aff57, 8, 4 | **105.71** | 120.73 | 168.01 | 151.19 | 175.41, 179.28 | 85.13 |

The figures are nextpnr's own, from the end of each `nextpnr.log`. The timing report and the worst-path listing were not made, because the run folders were removed when the release run was restarted.

The SDRAM clock on bus B now meets grade 8 by 17% or more on all four seeds, where run AA reached 100.50 and 102.28 MHz. On grade 8 seed 4 the update clock missed on crossing B client 2's write take once more, and the netlist showed why: `counter_write_ready` and `slice_write_ready` were one net. Yosys had merged each original flop into its kept copy, because both had the same inputs, so the change had left the logic as it was:

```
77aff57 g8 s4  u_crossing_b.g_client[2] flop (55,88) -> slice_write_ready LUT (87,42) -> u_write_fifo.write_accept LUT -> orphan_write_next carry
77aff57 g8 s4  Info: 0.94 ns logic, 8.52 ns routing
77aff57 g7 s1  SDRAM: controller side flop -> u_crossing_b.g_client[2].sdram_orphan_write_sum carry chain   2.04 ns logic, 8.94 ns routing
77aff57 g7 s1  update: u_normalizer.cells_fed[0] -> pair_after adder -> readable compare (11 LUT and carry levels)  2.75 ns logic, 6.37 ns routing
77aff57 g7 s1, update image  link SCLK: framer count -> lane aligner word_idle -> u_deskew.word (CE)  2.33 ns logic, 6.53 ns routing
```

Commit f98801b keeps both flops of each pair, so they stay apart in the netlist (`counter_write_ready` no longer shares the net of `slice_write_ready`). On the SDRAM side, the crossing takes a word offer from the offer slice's ready copy (`READY_COPY` of `tbd_register_slice`), which the placer can put by the counters, where before the slice's own flop sat by the controller at the bottom of the die and fed the orphan write sum at the top. In the normalizer, the pair and the mask word after the cell in hand are counted in flops beside `cells_fed` (the pair after count n is n / 2 rounded up, and the mask word after it moves on at column 14), so the readable tests no longer start at an adder. Each new flop has an assertion that ties it to the logic it replaces, seen failing on a planted copy (`doc/verification.rst`). The link SCLK path of the update image is in the link core's framer and deskew, which none of these changes touch, and it was seen on this one run only.

The netlist of f98801b has 34,014 LUT4 and 36,368 flip-flops, against 32,845 and 36,332 on 77aff57. The added flops are the copies. The LUT count rose by 1,169 although only a few LUTs were added or removed by the change. The count per unit follows the names that ABC gives, which move between units, so where the LUTs went was not found.

## Run AD, bus B's unused directions tied off (commit 18d2b7d)

Release 3.0 (commit f98801b, `runs/release-3.0.md`) missed grade 7 on the SDRAM clock on seeds 1 and 4 and on the update clock on seeds 1 to 3, and grade 8 seed 4 met SDRAM by only 0.08 MHz. Its worst SDRAM paths started in write buffers of the controller that serve places which never write (place 1, the clutter read, on grade 8 seed 4), and in the orphan write sum of crossing B client 2, whose take from across the die entered the adder. The out-of-context harness of bus B with its eight places (`runs/ooc-sdram-bus-b.md`) had shown the same: Yosys cannot see that a direction is idle behind a crossing, so it keeps the controller's write buffers of the reading places and the crossing FIFOs of the unused directions.

Commit 18d2b7d ties off each place's unused direction between the crossings and the controller in `tbd_top`, keeps the controller's chip select launch flop apart from the crossing close copies that Yosys had merged it with, and keeps both orphan write sums of each crossing side as nets, so that a take only selects one. An assertion checks the tied-off directions in every SDRAM cycle (seen failing on a planted copy, `doc/verification.rst`). The netlist has 31,331 LUT4, 34,757 flip-flops and 158 DP16KD, against 34,014, 36,368 and 162 on f98801b. Grade 7 seeds 1 to 4 were placed from a clean clone with `make synth` and `make release-seeds SPEED=7` beside the release's simulations.

| Run, seed | update (110) | SDRAM (100) | RGMII TX (125) | link SCLK (120) | RX A, RX B (125) | control (50) | Hold (ns) | Route |
|---|---|---|---|---|---|---|---|---|
| 3.0, f98801b, 1 | **103.64** | **95.43** | 141.64 | 124.42 | 152.44, 150.76 | 75.32 | 0.228 | |
| 3.0, f98801b, 4 | 110.61 | **97.30** | 139.02 | 136.17 | 155.64, 148.24 | 75.05 | 0.363 | |
| AD, 18d2b7d, 1 | **104.61** | **90.34** | 137.12 | 128.27 | 150.67, 149.16 | 77.10 | 0.394 | 479 s |
| AD, 18d2b7d, 3 | **109.71** | **86.01** | **119.92** | 130.45 | 154.85, 159.77 | 73.91 | 0.394 | 564 s |
| AD, 18d2b7d, 4 | 114.25 | 104.08 | 137.67 | 134.34 | 133.53, 135.57 | 76.34 | 0.394 | 922 s |

Seed 4 meets every clock, hold included. Seeds 1 and 3 miss SDRAM by more than before, now on the mask crossing's write take:

```
18d2b7d s1  SDRAM  flop by the controller (52,81) -> u_crossing_b_control.g_client[0] take -> owed and FIFO pop logic (112,30)  2.04 ns logic, 9.03 ns routing
18d2b7d s3  SDRAM  the same path, (38,85) -> (110,27)                                                                      2.04 ns logic, 9.59 ns routing
18d2b7d s1  update u_lanes.u_window.load_count (48,63) -> load_accept (51,29) -> back to the lane array's load flags (48,63)   1.71 ns logic, 7.85 ns routing
18d2b7d s3  TX     close_tx_a_update -> payload FIFO A's write_open synchronizer                                             1.92 ns logic, 6.42 ns routing
```

The ready copy of the offer slice, which f98801b added so that the take would start on the crossing's side, was placed by the controller on these seeds, because its next state takes the controller's ready. The take therefore still crossed the die into several levels of the crossing's logic. Commit 971039d gives the offer two slices in series, so the take starts at the ready flop of the slice by the FIFO and only the handshake between the two slices crosses the die, from flop to flop (run AE below). The update misses of release 3.0 and AD are in the lane array: its compare tree from `cell_valid_6` into `pair_best_7` (seeds 1 and 2 of f98801b) and the window's `load_accept` (seed 1 of AD), each spread between the window memories at the top of the die and the lanes below them.

## Runs AE and AF, the write offer through two slices and the lane keys in flops (commits 971039d and b40dc28)

Commit 971039d (run AE) gives the SDRAM-side write offer of each crossing client two slices in series, one that the placer puts by the crossing's FIFO and one by the controller, so the take starts at a flop on the crossing's side. Commit b40dc28 (run AF) adds to it the lane compare keys formed ahead of their flops, so the compare tree into `pair_best_7`, which limited the update clock on seeds 1 to 3 of release 3.0, starts at flops. Each commit was placed on grade 7 seeds 1 to 4 from a clean clone with `make synth` and `make release-seeds SPEED=7`, beside the release's simulations. AE's netlist has 31,547 LUT4 and 35,086 flip-flops, AF's 32,381 and 35,472, both with 158 DP16KD.

| Run, seed | update (110) | SDRAM (100) | RGMII TX (125) | link SCLK (120) | RX A, RX B (125) | control (50) | Hold (ns) | Route |
|---|---|---|---|---|---|---|---|---|
| AE, 971039d, 1 | 111.68 | **94.09** | 166.94 | 126.69 | 144.68, 160.05 | 73.17 | 0.228 | 509 s |
| AE, 971039d, 2 | 121.62 | **95.89** | 138.73 | 122.59 | 164.61, 144.03 | 74.32 | 0.228 | 415 s |
| AE, 971039d, 3 | 117.47 | 102.25 | 150.38 | 131.72 | 166.31, 142.51 | 73.94 | 0.363 | 360 s |
| AE, 971039d, 4 | **104.54** | **99.18** | 142.65 | 121.09 | 159.59, 167.67 | 73.95 | 0.394 | 1,774 s |
| AF, b40dc28, 1 | **99.85** | 106.02 | 128.82 | 138.56 | 146.97, 149.43 | 79.02 | 0.394 | 720 s |
| AF, b40dc28, 2 | **102.76** | 126.42 | 146.41 | 134.41 | 151.52, 131.61 | 70.33 | 0.394 | 1,191 s |
| AF, b40dc28, 3 | 113.26 | **94.89** | 141.36 | 130.02 | 159.46, 143.70 | 73.63 | 0.394 | 462 s |
| AF, b40dc28, 4 | **107.61** | 101.36 | 146.11 | 132.24 | 143.68, 153.89 | 74.61 | 0.295 | 381 s |

AE seed 3 meets every clock, hold included, and AE meets the update clock on three seeds where release 3.0 met it on one. Neither commit meets the release rule. The limits are now spread over many units, each a path stretched between blocks that the placer puts far apart, and they change with the seed more than with the changes:

```
971039d s1, s2  SDRAM  controller-side flop -> crossing B client 2's owed-word adders (6.23 and 6.25 ns wire, then a carry chain)
971039d s4      update u_sequencer.op -> block_write[0] (76,35) -> tag block CEB (105,69)              2.01 ns logic, 7.56 ns routing
b40dc28 s1      update u_lanes.u_window.load_count -> load_accept -> write_address (CE), four hops     1.50 ns logic, 8.52 ns routing
b40dc28 s2      update u_crossing_a.g_client[0] read FIFO row_read chain                               2.33 ns logic, 7.40 ns routing
b40dc28 s3      SDRAM  mask crossing's take into its owed-word adders (5.71 ns wire)                   2.04 ns logic, 8.50 ns routing
b40dc28 s4      update u_extractor.fetch_index -> byte_data                                            1.71 ns logic, 7.59 ns routing
```

The lane compare tree limits no seed of AF, but the update clock met on one seed of AF against three of AE, so the change is not shown to gain anything on that clock. The SDRAM limit of AE seeds 1 and 2 and AF seed 3 is the count of write words that the controller's command take adds to a crossing client's owed words. That count is registered once by the controller and then enters the adders at the crossing across the die. Registering it again on the crossing's side would move the owed count a cycle later, which the close and orphan rules of the crossing would have to allow, and that change was not made.

Tests on these commits: `make -C tb/dev/sdram crossing pins shortest longest` and the scenes `smoke`, `mask_load` and `resets` on 971039d, `make -C tb unit-lane_array` (763 vectors from the model) and `smoke` and `north` on b40dc28. The worst-path listing and the timing report of each seed were not made, the figures above are nextpnr's own, and no grade 8 seed was placed on either commit.

## Run AG, the deskew word enable

Release 3.1 (commit 7d75623) met the SDRAM clock on all four grade 7 seeds and the update clock on seeds 3 and 4, and every seed missed the link SCLK on the clock enable of `u_link.u_core.u_deskew.word` (`runs/release-3.1.md`). Commit 57363e1 takes that enable from `in_packet`, `second_pending` and the head valid flags alone, and the link receiver alone on its pins then meets 160 MHz on grade 7 (`runs/ooc-link.md`). Run AG places commit 572d44f, which has that change and the release's other RTL, on grade 7 seeds 1 and 3 with `make synth` and `make pnr SEED=n SPEED=7` in a fresh clone. Both ran beside the release scenes, CI and a coverage run, and were paused for 40 minutes while the full-grid parts finished.

| Run, seed | update (110) | SDRAM (100) | RGMII TX (125) | link SCLK (120) | RX A, RX B (125) | control (50) | Hold (ns) | Route |
|---|---|---|---|---|---|---|---|---|
| 3.1, 7d75623, 1 | **104.59** | 101.38 | 154.08 | **111.94** | 170.44, 167.73 | 73.70 | 0.295 | 1,288 s |
| 3.1, 7d75623, 3 | 111.51 | 105.45 | 141.80 | **118.79** | 156.18, 141.96 | 72.71 | 0.363 | 1,132 s |
| AG, 572d44f, 1 | **107.84** | 105.21 | 138.85 | 142.09 | 167.17, 152.84 | 70.81 | 0.228 | 3,230 s |
| AG, 572d44f, 3 | **105.82** | 103.62 | **122.93** | 129.53 | 149.57, 157.23 | 68.70 | 0.363 | 4,923 s |

The change removes the SCLK limit in the whole image: both seeds meet it with 8% and 18% to spare, where the release missed it on every seed. SDRAM meets on both, as in the release. Neither seed meets every clock, so run AG does not meet the release rule either. The update limit of seed 1 is inside the extractor, from `result_count` to `byte_data` (1.71 ns of logic, 7.57 ns of routing), and that of seed 3 inside the normalizer, from `difference` through its carry chain to `clutter_packed` (2.70 ns of logic, 6.75 ns of routing), both placement of paths that met on the release seeds. Seed 3 misses the RGMII transmit clock on a path from `close_tx_a_update` into the first stage of the payload FIFO's open-flag synchronizer (1.92 ns of logic, 6.22 ns of routing), which is worth a look, because a synchronizer's first stage should see no logic on its own clock. Route times include the pause.
