# Release 3.2, grades 8 and 7

Release 3.2 carries one mend of the binner and the link deskew's word enable of commit 57363e1, which came after release 3.1, so the layout is that of the tree's RTL. After an update reset without azimuth lock the binner closed the first row that any edge opened as invalid, whatever its lock, because the row switch loaded the row's clean flag from a flag that only a row opened since the reset set. The specification makes such a row valid when lock and link lock held from the edge that opened it to the edge that closed it and no reset fell inside it (Binning). Commit d7318d0 loads the clean flag with 1 at every row switch. A locked first state after a reset still opens its row unclean, because the edge that opened it was not seen.

`make release-implementation SPEED=8` and `make release-implementation SPEED=7` ran side by side on commit d7318d0 in two fresh clones with an empty `build/`. `make -C tb full-grid` (`PARTS=8`) ran on b5c4426 in a third, and the other release targets of the testbench (`full-grid-preload`, `coverage`, `netlist-smoke`, `four-state`), `make -C model figures` and `make model` on 3866b0a in a fourth. The RTL, constraints and flow of all three commits are those of the release commit, and so are the model and the top-level testbench of the last two.

## The mend and its tests

`update_first_row` (in `UPDATE_CASES`) loses azimuth lock in scan 1 by the time-out, resets the update domain 7.2 us after the edge that opens row 31 and 112.8 us before north, and lets the north edge declare lock and open row 0 of scan 2. Row 0's two ACP intervals are 70 us, so it closes outside the checker's windows of the relock and the reset and its flags are compared with the model's.

| Run | RTL of edc4826 | RTL of d7318d0 |
|---|---|---|
| `tests/run_case.sh update_first_row` | 154 passed, 2 failed (`rotation 3 row 0: video differs from byte 11` on ports a and b, flags 0x0000), 258 s | 156 passed, 0 failed, 264 s |
| `make -C tb/dev/front sweep_binner`, with the reference following the rule and a reset before north that lock follows | seed 1 fails, `row 4/14 good 0, expected 4/14 good 1` and `row 5/0 good 0, expected 5/0 good 1` | seeds 1 to 5 pass, 134 rows closed, 78 to 80 good |
| `make -C formal/binner` | not run | passes at depth 48, five planted faults caught |

The preloaded start is the same case. The binner starts on the unlocked state of power-up, so the locked state that the testbench sets is an edge to it and the row it names is now good. Commit b5c4426 opens a preloaded run at the scene's first row again and checks that row as a good one, where release 3.1 opened one row ahead and closed that row invalid (`runs/preload-first-row.md`). `preload` gives 28 passed and `mask_preload` 26 passed, 0 failed each, with 12 rows (12 valid), and `make -C model test` 274 and 77 passed.

## Timing, grade 8

`build/flow/pnr/release-speed8.txt`:

```
Clock        Net                            Target         seed 1         seed 2         seed 3         seed 4
RGMII RX A   eth_a_rxc                      125.00    170.77   ok     not routed    172.03   ok    177.84   ok
RGMII RX B   eth_b_rxc                      125.00    173.01   ok     not routed    163.59   ok    173.64   ok
RGMII TX     clk_tx                         125.00    168.21   ok     not routed    169.38   ok    159.21   ok
SDRAM        clk_sdram                      100.00    120.08   ok     not routed    129.58   ok    119.89   ok
control      clk_control                     50.00     88.54   ok     not routed     90.26   ok     88.76   ok
link SCLK    link_sclk                      120.00    146.84   ok     not routed    158.60   ok    143.20   ok
update       clk_update                     110.00    127.89   ok     not routed    124.27   ok    105.13 FAIL
Release: PASS (the first run and one of the others must pass)
```

Seeds 1 and 3 meet every clock, hold included (0.317 ns at worst), so grade 8 meets the timing part of the release rule. Seed 4 misses the update clock at 105.13 MHz, inside the lane array, from the window's `load_count` into the clock enable of its `write_data` (slack -0.422 ns). Seed 2 did not route within the 210-minute limit: its overuse fell to about 114,000 wires by iteration 200,000 and stayed there until it was stopped at iteration 231,000. The update image on seed 1 meets every clock (update 125.49, SDRAM 112.35, SCLK 151.88 MHz, hold 0.263 ns), unlike release 3.1, where it did not route. Routing took 1,306, 644 and 756 s on seeds 1, 3 and 4 and 870 s on the update image.

The worst-path listing passes on seeds 3 and 4 and fails on seed 1. Its only path between units among the twenty worst of the update clock is rank 19 (slack 1.834 ns), from `close_sdram_a_crossing` in `tbd_top` into the logic in front of `u_sequencer.op`, so the close of crossing A reaches the sequencer through logic rather than a flop. Seed 2 has no listing. Grade 8 therefore misses the unit-boundary part of the release rule, as in release 3.1, on a different path.

## Timing, grade 7

`build/flow/pnr/release-speed7.txt`:

```
Clock        Net                            Target         seed 1         seed 2         seed 3         seed 4
RGMII RX A   eth_a_rxc                      125.00     not routed    163.51   ok    156.23   ok    150.38   ok
RGMII RX B   eth_b_rxc                      125.00     not routed    154.23   ok    151.29   ok    146.69   ok
RGMII TX     clk_tx                         125.00     not routed    144.63   ok    148.85   ok    140.17   ok
SDRAM        clk_sdram                      100.00     not routed    108.59   ok    114.65   ok     96.84 FAIL
control      clk_control                     50.00     not routed     70.71   ok     73.57   ok     73.61   ok
link SCLK    link_sclk                      120.00     not routed    130.17   ok    136.54   ok    128.50   ok
update       clk_update                     110.00     not routed    110.47   ok    108.48 FAIL    110.91   ok
Release: FAIL (the first run and one of the others must pass)
```

Grade 7 misses the release rule because seed 1, the committed seed, did not route within 210 minutes. Its overuse fell to about 60,000 wires by iteration 350,000 and stayed there to iteration 403,000. Seed 2 meets every clock on grade 7, hold included (0.295 ns). The link SCLK meets on all three routed seeds (128.50 to 136.54 MHz against 109.90 to 119.26 on release 3.1), which is the deskew change. Seed 3 misses the update clock at 108.48 MHz, in the normalizer from `difference` into `clutter_packed`, the path of run AG's seed 3, and seed 4 misses the SDRAM clock at 96.84 MHz inside crossing B, on the carry chain of a client's `sdram_orphan_write_kept` count. The update image on seed 1 meets every clock (update 111.26, SDRAM 105.65, SCLK 129.68 MHz, hold 0.295 ns). Routing took 910, 827 and 723 s on seeds 2 to 4 and 938 s on the update image.

The worst-path listing passes on seeds 2 and 4 and fails on seed 3, where rank 18 of the update clock (slack 0.377 ns) runs from `close_update_eth_a` in `tbd_top` into the logic in front of the first stage of `u_link_up_tee_sync`, a synchronizer stage with logic ahead of it.

The release target stops before the I/O-cell check, the bitstream and the flash image when seed 1 has not routed. To see whether the grade 7 image builds, they were made by hand in the same clone on seed 2: 264 of 264 SDRAM and RGMII pin registers sit in their I/O cells, seed 2 packs into a 2,293,969-byte bitstream, and the flash image of seed 2 with the update image of seed 1 passes `flash layout`. This is not the release rule's seed.

`scripts/timing_report.py --release` stopped with `missing .../report.json` on the seed that pnr.sh had stopped, so the release run wrote no table, although the flow is meant to report such a seed as not routed. It now reports a seed without the routed marker as a failed seed, `not routed` in every column. The tables above are its output, from the same run folders. On grade 7 it gives `Release: FAIL` and exit 1 because seed 1 is the one not routed.

## I/O cells, bitstream and flash image, grade 8

264 of 264 SDRAM and RGMII pin registers sit in the I/O cell of their pin on the routed grade 8 seed 1, PASS. Seed 1 packs into a 2,293,969-byte bitstream, and the flash image with the golden and the update image of grade 8 passes `flash layout`. This is the first release with a grade 8 flash image.

Synthesis logs one warning: ABC's `&mfs` step aborts with an assertion (`Abc_LitIsCompl`) after `&write` has written the mapped design, and Yosys reads that mapped design (32,374 LUTs from ABC). The same warning appears in the netlist of the testbench grid. Whether earlier releases had it was not checked.

## Scenes

| Run | Commit | Result | Wall clock |
|---|---|---|---|
| `make -C tb full-grid` with `PARTS=8`, 60 rpm | b5c4426 | 4,074 passed, 0 failed over 8 parts of 254 rows (254 valid each), 2,024 rows timed, each with the lanes busy 36,902 of 53,680 cycles (0.687) | 7,533 to 7,598 s a part |
| `make -C tb full-grid` with `PARTS=8`, 63 rpm | b5c4426 | 4,068 passed, 0 failed, 2,024 rows timed at 36,902 cycles (0.723) | 7,313 to 7,432 s a part |
| `release/full_grid_preload` | 3866b0a | 162 passed, 0 failed, 72 rows (72 valid) from row 2,016 of rotation 4, with plots and backtracks | 1,199 s |
| coverage | 3866b0a | all 34 scenes of `CASES` pass, 96.0% of lines (5,084 of 5,298) against 90%, 90.3% with every branch point hit | |
| netlist smoke | 3866b0a | 162 passed, 0 failed on the synthesized netlist | 1,027 s |
| four-state run | 3866b0a | no unknown output or driver enable after reset, checked to 60,000 ns on 30 output pins and 69 driver enables | |
| `make -C model figures` | 3866b0a | tables A to D as in `runs/model-figures.md`: at THRESHOLD 4,500, Pd 0.388 at 12 dB and 0.737 at 15 dB with 19.3 false plots a scan | |
| `make model` | 3866b0a | passes: the streamer, mask and register models, 25 planted streamer and mask variants and four register variants caught, the binner's bounded check at depth 48 with five planted faults caught | 1,365 s |

The full-grid parts now meet without overlap, and each part checks its first row, because that row is now good. The 16 parts ran beside both place-and-route runs, the coverage run and CI, with a load average of 21 to 24 on 15 cores, about 1 ms of device time a minute. The first row of each part is not timed. In the coverage run `disrupt` ran past its 1,800 s case time-out and left no coverage data, so the target failed on it. It was run again alone in the same coverage build with a 3,600 s time-out (816 passed, 0 failed, 2,107 s), and the target's merge and report steps were then run by hand. The nine files below 90% are the seven without coverage data, `tbd_sync_fifo` (88.2%) and `lane_core` (89.6%), as in release 3.1.

## Picture

`runs/placement-release-3.2-grade7-seed2.png` is the placement of grade 7 seed 2, the seed that meets every clock. The lane array fills the left half and the middle band, bus A the top left, bus B the top right and the bottom, and the Ethernet ports the right edge. The link receiver sits along the left edge.

## Not checked

The bitstreams have not been loaded into a device, and the flash images have not been written to a flash. Why seeds 1 (grade 7) and 2 (grade 8) stopped converging was not traced, because a run stopped at its time limit leaves no routed netlist for `make route-congestion`. The ABC abort was not traced.
