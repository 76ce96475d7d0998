# Release 3.1, grade 7, with grade 8 of the same commit

Release 3.1 carries the mends of nine defects seen at the pins: the receive ring's room decision, RX_ER in the preamble, the ARP request count, the packet intake after a transmit-side close, the packet tee's link state, the overrun row's video packet and window, the configuration registers taken once a row, the binner's first row after a reset and the register ranges across 0x02F. Each has a top-level scene that failed on commit 88940ab and passes on the mended tree (`doc/verification.rst`, Ethernet host cases and Update-side scenes). `make release SPEED=7` was run on commit 7d75623 from a fresh clone with an empty `build/`, and `make release-implementation SPEED=8` on the same commit in a second fresh clone. Both ran beside each other, so route times are those of a loaded machine.

## Timing, grade 7

`build/flow/pnr/release-speed7.txt`:

```
Clock        Net                            Target         seed 1         seed 2         seed 3         seed 4
RGMII RX A   eth_a_rxc                      125.00    170.44   ok    142.53   ok    156.18   ok    161.34   ok
RGMII RX B   eth_b_rxc                      125.00    167.73   ok    136.89   ok    141.96   ok    158.63   ok
RGMII TX     clk_tx                         125.00    154.08   ok    157.83   ok    141.80   ok    144.57   ok
SDRAM        clk_sdram                      100.00    101.38   ok    101.83   ok    105.45   ok    103.32   ok
control      clk_control                     50.00     73.70   ok     78.78   ok     72.71   ok     73.37   ok
link SCLK    link_sclk                      120.00    111.94 FAIL    109.90 FAIL    118.79 FAIL    119.26 FAIL
update       clk_update                     110.00    104.59 FAIL    109.12 FAIL    111.51   ok    115.23   ok
Release: FAIL (the first run and one of the others must pass)
```

Grade 7 still misses the release rule, but the limit has moved. The SDRAM clock meets on all four seeds for the first time on a release commit (101.38 to 105.45 MHz, against 95.43 to 106.76 on release 3.0), and seeds 3 and 4 meet the update clock. Every seed now misses the link SCLK, which met on every seed of release 3.0 (124.42 to 143.08 MHz) with the same link RTL. Its worst path on seeds 1 to 3 runs through eight LUT levels into the clock enable of `u_link.u_core.u_deskew.word` (2.33 to 2.54 ns of logic and 6.09 to 6.56 ns of routing), the path that run AC showed first on its update image (`runs/pnr-full-grade7.md`). The placement picture shows link receiver cells spread from the left edge into the middle of the die. Seeds 3 and 4 fail only on that clock, seed 4 by 0.74 MHz. The update misses of seeds 1 and 2 are 104.59 and 109.12 MHz.

Hold slack is at least 0.228 ns on every clock of every seed. Routing took 1,288, 1,611, 1,132 and 3,043 s beside the grade 8 run and the release scenes. The update image on seed 1 misses the update clock (101.69 MHz) and meets the others (SDRAM 102.12, SCLK 138.87 MHz). The netlist has 32,422 LUT4, 35,582 flip-flops, 158 DP16KD and 18 MULT18X18D.

The worst-path listing passes on seeds 2 and 4 and fails on seeds 1 and 3, where paths from the lane array's window load (`u_lanes.loaded_next`, `load_count`) into a clock enable that the listing gives to crossing A are among the twenty worst of the update clock (ranks 3 and 19 on seed 1 at -0.444 ns, rank 11 on seed 3).

## Timing, grade 8 of the same commit

```
Clock        Net                            Target         seed 1         seed 2         seed 3         seed 4
RGMII RX A   eth_a_rxc                      125.00    186.99   ok    166.11   ok    157.26   ok    174.43   ok
RGMII RX B   eth_b_rxc                      125.00    173.70   ok    165.98   ok    158.81   ok    177.90   ok
RGMII TX     clk_tx                         125.00    188.82   ok    179.76   ok    176.46   ok    185.70   ok
SDRAM        clk_sdram                      100.00    117.01   ok    114.25   ok    111.38   ok    117.04   ok
control      clk_control                     50.00     85.75   ok     84.57   ok     87.87   ok     86.60   ok
link SCLK    link_sclk                      120.00    132.47   ok    122.73   ok    134.39   ok    136.26   ok
update       clk_update                     110.00    132.45   ok    134.61   ok    124.80   ok    125.34   ok
Release: PASS (the first run and one of the others must pass)
```

All four grade 8 seeds meet every clock, hold included (0.317 ns at worst). Routing took 1,328, 1,278, 1,081 and 2,474 s. The worst-path listing, run on the grade 8 seeds for the first time, passes on seeds 2 and 4 and fails on seeds 1 and 3. On seed 1 two update paths among the twenty worst start at `extract_row_rotation_copy`, the extractor's copy of the row start in `tbd_top`, and end in the extractor's `slot_after` logic (ranks 12 and 13, 1.9 ns of slack), so that copy reaches logic in the extractor rather than a flop. On seed 3 a path from the lane window's `load_count` into the crossing A enable is rank 5. So grade 8 meets the timing part of the release rule but not its unit-boundary part. The copy dates from commit d5f0378, and the grade 8 listing of release 3.0 was never made, so whether these paths were among the twenty worst before this release is not known.

The update image of grade 8 seed 1 did not route: after 53 minutes its overuse stayed at about 147,500 wires from iteration 120,000 on, and it was stopped. The grade 8 run therefore has no bitstream or flash image, as in release 3.0, where the grade 8 seeds were placed outside the release.

## I/O cells, bitstream and flash image

264 of 264 SDRAM and RGMII pin registers sit in the I/O cell of their pin on the routed grade 7 seed 1, PASS. Seed 1 packs into a 2,293,969-byte bitstream, and the flash image with the golden and the update image passes `flash layout`.

## Scenes

In the release run the coverage build did not compile, the four-state run did not elaborate under Icarus, and every preloaded scene failed, each because of the testbench. The coverage build failed in Verilator's C++ (`'__Vfork_5__sync' was not declared`), because Verilator split the long main initial block of `tb_top` and left a fork's join apart from its sync variable. Icarus 13 cannot elaborate the arrays of queues that the PHY link windows used. The preloaded start waited for the row open since power-up to leave the lane stage, and since the binner no longer opens a row at power-up without lock, no such row came (`the row open at the preloaded start never passed the lane stage`), so `release/full_grid_preload` failed from its first rows and every part of the full-grid scenes with it. Commit b5b42ec starts a preloaded run one row earlier, at a row that closes invalid and that the scene does not check, and loads the tags before any row opens (`runs/preload-first-row.md`). Commit 112df62 plays the scene from an initial block of its own and counts the link windows in a fixed-size array. The RTL of both commits is that of the release. The runs were then made again in fresh clones:

| Run | Commit | Result | Wall clock |
|---|---|---|---|
| netlist smoke (release run) | 7d75623 | 162 passed, 0 failed on the synthesized netlist | |
| `make -C model figures` (release run) | 7d75623 | tables A to D as in `runs/model-figures.md`: at THRESHOLD 4,500, Pd 0.388 at 12 dB and 0.737 at 15 dB with 19.3 false plots a scan | |
| `make model` (release run) | 7d75623 | passes, each planted variant caught | |
| `make model` | b867812 | passes with the sequencer model of the overrun queue (four runs, 12.56 M states at most), 25 planted streamer variants, four register-model variants and five binner faults caught | |
| `release/full_grid_preload` | b5b42ec | 162 passed, 0 failed, with plots and backtracks at the full grid | 2,211 s |
| coverage | 572d44f | stopped after three scenes (`smoke`, `commands`, `north`, all passed), because with the full-grid parts, CI and a place-and-route run beside it a scene took up to 1,665 s against the 1,800 s case time-out | |
| coverage | a807163 | all 33 scenes of `CASES` pass. 96.0% of lines (5,087 of 5,301) against 90%, and 90.3% of lines with every branch point hit. The nine files below 90% are seven with no coverage data, `tbd_sync_fifo` (88.2%) and `lane_core` (89.6%). The target was started three at a time, stopped after seven scenes, and the other 26 were run eight at a time with the same build and the target's merge steps. `disrupt` ran past its 1,800 s case time-out in the first batch and ran again alone with 3,600 s (816 passed, 1,383 s) | |
| four-state run | 572d44f | no unknown output or driver enable after reset, checked to 60,000 ns on 30 output pins and 69 driver enables | |

The full-grid scenes ran with `PARTS=6 make -C tb full-grid` in a fresh clone of b5b42ec, each scene in six parts side by side, each part from the model's stores at its first row. Every part opens one row ahead of its first checked row, so the row where two parts meet is checked by the earlier part and opened unchecked by the later one.

| Scene | Parts | Model comparison | Rows timed | Lane busy per row | Busy fraction | Wall clock |
|---|---|---|---|---|---|---|
| `release/full_grid_60rpm` | 6 | 4,086 passed, 0 failed | 2,014 | 36,902 cycles on every row | 0.687 | 6,763 to 6,847 s |
| `release/full_grid_63rpm` | 6 | 4,080 passed, 0 failed | 2,014 | 36,902 cycles on every row | 0.723 | 6,535 to 6,637 s |

Every video and plot packet of the 2,032 rows of each scene matches the model on both ports, with the mask page in use, so no row overran at 63 rpm. The lane time and the row periods are those of releases 2.0 to 3.0. The first two rows of each part are not timed, because their busy time runs from the preloaded start.

## Picture

`runs/placement-release-3.1-grade7-seed3.png` is the placement of grade 7 seed 3, the seed that misses only the link SCLK. The lane array fills the left half, bus A the top left, bus B the top right and the bottom edge, and the Ethernet ports the lower right. Link receiver cells lie along the left edge and also in a scattered band across the middle of the die, where the deskew enable's cone was placed.

## After the release

Commit 57363e1 takes the deskew's word enables from `in_packet`, `second_pending` and the head valid flags alone (`runs/ooc-link.md`), so the link receiver on its pins meets 160 MHz on grade 7 seeds 1 and 2 (166.97 and 160.85 MHz). The whole image with it is run AG in `runs/pnr-full-grade7.md`.

## Not checked

The bitstream has not been loaded into a device, and the flash image has not been written to a flash. Grade 8 has no bitstream, I/O-cell check or flash image from this release, because its update image did not route. The worst-path listing's crossing A attribution of the lane window paths was not traced further by hand.
