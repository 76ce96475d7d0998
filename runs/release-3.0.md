# Release 3.0, grade 7, with grade 8 of the same commit

Release 3.0 is the image with the land and blanking mask. `make release SPEED=7` was run on commit f98801b from a fresh clone with an empty `build/`, started at 03:51 UTC. The four grade 8 seeds of the same commit were placed beside it in a second fresh clone (`make synth`, `make release-seeds SPEED=8` and the release's timing report). The full-grid scenes, both started from the model's stores after two scans with a coast and a silent sector preloaded as the mask page in use, are the longest part of the run. Where this record gives no result for a stage, that stage had not finished when the run was stopped, and the section says so.

An earlier start of the release, on commit 77aff57, was stopped after its grade 7 seed 1 and its grade 8 seeds had shown that Yosys merged the flop copies of that commit (run AC in `runs/pnr-full-grade7.md`).

## Timing, grade 7

`build/flow/pnr/release-speed7.txt`:

```
Clock        Net                            Target         seed 1         seed 2         seed 3         seed 4
RGMII RX A   eth_a_rxc                      125.00    152.44   ok    170.88   ok    140.29   ok    155.64   ok
RGMII RX B   eth_b_rxc                      125.00    150.76   ok    144.07   ok    154.58   ok    148.24   ok
RGMII TX     clk_tx                         125.00    141.64   ok    152.77   ok    134.10   ok    139.02   ok
SDRAM        clk_sdram                      100.00     95.43 FAIL    106.76   ok    104.25   ok     97.30 FAIL
control      clk_control                     50.00     75.32   ok     70.75   ok     71.42   ok     75.05   ok
link SCLK    link_sclk                      120.00    124.42   ok    143.08   ok    139.18   ok    136.17   ok
oscillator   u_boot.oscillator                2.42    896.06   ok    733.68   ok    879.51   ok    610.50   ok
update       clk_update                     110.00    103.64 FAIL    102.40 FAIL    100.47 FAIL    110.61   ok
Release: FAIL (the first run and one of the others must pass)
```

Grade 7 misses the release rule. No seed meets every clock. Hold slack is at least 0.228 ns on every clock of every seed, and every crossing between clocks routes within 3.48 ns against bounds of 8 ns or more. Routing took 587, 289, 2,004 and 336 s. The update image on seed 1 misses the SDRAM clock (97.13 MHz) and meets the others (update 116.65 MHz).

| Seed | Clock | Path | Routing |
|---|---|---|---|
| 1 | SDRAM | crossing B client 2's SDRAM-side take, from a flop by the controller into its orphan write sum | 8.27 of 10.48 ns |
| 1, 2, 3 | update | the lane array's compare tree, `cell_valid_6` and the window data into `pair_best_7` | 7.32 of 9.65, 7.64 of 9.77 and 7.62 of 9.95 ns |
| 4 | SDRAM | the mask crossing's SDRAM-side take into its orphan write sum | 7.92 of 10.28 ns |

The netlist has 34,014 LUT4, 36,368 flip-flops, 162 DP16KD and 18 MULT18X18D.

The worst-path listing passes on seeds 2 and 3. On seeds 1 and 4 it stops with `worst paths: ERROR, cell close_sdram_b_update_TRELLIS_FF_DI_4: may be in no instance, units none`: a cell named after a net of `tbd_top` itself could not be given a unit, and the listing counts that as a failure rather than a pass.

## Timing, grade 8 of the same commit

```
Clock        Net                            Target         seed 1         seed 2         seed 3         seed 4
RGMII RX A   eth_a_rxc                      125.00    187.48   ok    176.06   ok    175.07   ok    177.68   ok
RGMII RX B   eth_b_rxc                      125.00    171.17   ok    163.35   ok    164.77   ok    180.51   ok
RGMII TX     clk_tx                         125.00    169.03   ok    166.06   ok    158.33   ok    159.11   ok
SDRAM        clk_sdram                      100.00    109.58   ok    115.82   ok    118.36   ok    100.08   ok
control      clk_control                     50.00     82.89   ok     83.28   ok     82.91   ok     86.06   ok
link SCLK    link_sclk                      120.00    150.94   ok    162.31   ok    167.76   ok    157.55   ok
oscillator   u_boot.oscillator                2.42    854.70   ok    727.27   ok    841.04   ok    605.33   ok
update       clk_update                     110.00    115.09   ok    124.13   ok    126.15   ok    119.22   ok
Release: PASS (the first run and one of the others must pass)
```

Grade 8 keeps the release rule, with all four seeds meeting every clock and hold (0.359 ns at worst). Seed 4 meets the SDRAM clock by 0.08 MHz, on the controller's write buffer of place 1 (the clutter read, which never writes), whose accept sits by the crossing at the top of the die. Routing took 755, 534, 711 and 319 s. The worst-path listing was not run on the grade 8 seeds.

## Attempts on grade 7

The SDRAM and update clocks of the mask image have now had three changes aimed at them, each from the paths of the run before: the registered eligibility and end flags of bus B's controller (run AB), the crossing's write take from local copies and the normalizer's counted pair and mask word (run AC and this release), and the tie-off of bus B's unused directions (run AD). A fourth, the write offer through two slices, was placed after the release (run AE). The figures of each are in `runs/pnr-full-grade7.md`. The update misses of this release are in the lane array, which none of these changes touch.

## I/O cells, bitstream and flash image

264 of 264 SDRAM and RGMII pin registers sit in the I/O cell of their pin on the routed grade 7 seed 1, PASS. Seed 1 packs into a 2,303,241-byte bitstream, and the flash image with the golden and the update image passes `flash layout`.

## Scenes

| Run | Result | Wall clock |
|---|---|---|
| `release/full_grid_preload` | 162 passed, 0 failed, with plots and backtracks at the full grid | 1,281 s |
| coverage, fifteen scenes (`smoke`, `north`, `commands`, `disrupt`, `resets`, `boot`, `flash`, `pll_loss` and the seven mask scenes of the commit) | every scene passed. 95.6% of lines (4,977 of 5,206) against 90%, and 89.7% of lines with every branch point hit. The nine files below 90% are seven that hold only instances and wiring and have no coverage data, `tbd_sync_fifo` (88.2%) and `link_deskew` (89.0%) | |
| netlist smoke | 162 passed, 0 failed on the synthesized netlist | 806 s |
| four-state run | no unknown output or driver enable after reset, checked to 60,000 ns | |

The full-grid scenes at 60 and 63 rpm run 997 ms of simulated time each, one scan and a half from the preloaded stores, and at the rate of this run (about 650 rows an hour each, beside the place-and-route runs) they need about six hours. When this record was written, 3 h 10 min after they started, they had reached 512 and 508 ms. Their model comparison is made at the end, so it has no result here, and the run was stopped before they finished. Up to that point:

| Scene | Rows timed | Lane busy per row | Row period | Busy fraction | Testbench errors | Packet records |
|---|---|---|---|---|---|---|
| `release/full_grid_60rpm` | 1,039 | 36,902 cycles on every row | 53,680 cycles | 0.687 | 0 | 2,086 |
| `release/full_grid_63rpm` | 1,084 | 36,902 cycles on every row | 51,040 cycles | 0.723 | 0 | 2,172 |

The lanes' busy time and the row periods are those of releases 2.0 and 2.1, so the row rate is kept with the mask in use over these rows, and no row ran past its period. Whether any row was counted as an overrun (`ROWS_OVERRUN`) and whether video and plots match the model over the whole scenes is not known from this run. The model figures and `make model` come after the scenes in the release run and were not reached there. They were run instead in a third fresh clone of f98801b, after the release's place and route had ended:

| Run | Result | Wall clock |
|---|---|---|
| `make -C model figures` | tables A to D as in `runs/model-figures.md`: at THRESHOLD 4,500, Pd 0.388 at 12 dB and 0.737 at 15 dB with 19.3 false plots a scan (Pfa 9.2e-6), 1.15 plots per ship a scan, and under the mask no false plot from land and 7 to 9 a scan in the sector after it transmits again | 109 s |
| `make model` | passes: the streamer models of bus A (1.77 M states), bus B (4.78 M), the sequencer (7.89 M) and the mask page handover (6.26 M and 4.65 M), the register-command model (7.66 M), each of 21 planted model variants caught, and the binner's bounded check to depth 48 with each of its five planted faults caught | 702 s |

The two scenes were run again alone in a fresh clone of f98801b with `make -C tb full-grid`. On this machine they advanced only 2.0 to 2.2 ms of device time a minute, so each would have needed about eight hours, and they were stopped after 118 minutes. The checker then compared what had been received:

| Scene | Reached | Rows timed | Busy fraction | Testbench errors | Model comparison |
|---|---|---|---|---|---|
| `release/full_grid_60rpm` | 254 ms | 506 | 0.687 on every row | 0 | 1,022 passed, 3,046 failed. The 40 failures printed are missing video from rotation 3 row 532 on, the first row the run did not reach |
| `release/full_grid_63rpm` | 257 ms | 539 | 0.723 on every row | 0 | 1,084 passed, 2,980 failed. The 40 failures printed are missing video from rotation 3 row 565 on |

So every packet received up to the stop matched the model, but the second half of each scene has no result on this commit, and no full-grid scene passed whole on release 3.0. The full-grid target now runs each scene in four parts side by side, each part from the model's stores at its first row (`tb/top/full_grid.sh`, commit 7d75623).

## Picture

`runs/placement-release-3.0-grade7-seed1.png` is the placement of grade 7 seed 1 with its legend. The lane array fills the left half, bus A the top left, bus B the top right and the bottom edge, and the Ethernet ports the lower right.

## Not checked

The bitstreams have not been loaded into a device, and the flash image has not been written to a flash. The grade 8 seeds were placed outside `make release`, so no grade 8 bitstream or I/O-cell check was made from this commit.
