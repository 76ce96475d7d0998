# Release 2.0, grade 7, with grade 8 of the same commit

`make release SPEED=7` was run on commit a907eba from a fresh clone with an empty `build/`, started at 05:06 UTC and ended at 09:13 UTC (14,801 s of wall time) with exit status 2, because the grade 7 timing rule was missed and the worst-path listing failed on grade 7 seed 1. Every scene, the model figures and `make model` passed. The four grade 8 seeds of the same commit were placed and routed in a second fresh clone (`make synth` and `make -j4 release-seeds SPEED=8`, then `scripts/timing_report.py --release --speed 8` and the worst-path listing with the release's boundary clocks), side by side with the release's simulations. The clock plan is the same on both grades, with the update clock at 110 MHz.

## Timing, grade 7

`build/flow/pnr/release-speed7.txt`:

```
Clock        Net                            Target         seed 1         seed 2         seed 3         seed 4
RGMII RX A   eth_a_rxc                      125.00    170.68   ok    165.40   ok    166.97   ok    161.08   ok
RGMII RX B   eth_b_rxc                      125.00    146.58   ok    153.80   ok    154.46   ok    155.96   ok
RGMII TX     clk_tx                         125.00    134.72   ok    119.65 FAIL    123.43 FAIL    135.12   ok
SDRAM        clk_sdram                      100.00    112.11   ok    102.22   ok     96.64 FAIL    104.78   ok
control      clk_control                     50.00     71.85   ok     78.30   ok     75.73   ok     73.00   ok
link SCLK    link_sclk                      120.00    133.69   ok    131.53   ok    129.38   ok    123.50   ok
oscillator   u_boot.oscillator                2.42    738.55   ok    735.29   ok    749.63   ok    448.23   ok
update       clk_update                     110.00    103.75 FAIL    110.64   ok    106.77 FAIL    107.24 FAIL
Release: FAIL (the first run and one of the others must pass)
```

No grade 7 seed meets every clock, so the release rule is missed on grade 7. The link SCLK, which limited every earlier grade 7 run, now meets on all four seeds (123.50 to 133.69 MHz) after the framer's registered verdict and the eye trainer's flags. SDRAM meets on three seeds. Each seed misses on one or two clocks, on these paths:

| Seed | Clock | Slack (ns) | Path |
|---|---|---|---|
| 1 | update | -0.549 | lane array, a lane's select stage through the stale-row test into `row_error` |
| 2 | RGMII TX | -0.358 | payload FIFO A, the Gray decode of the write pointer, thirteen LUTs in series |
| 3 | update | -0.276 | binner, the antenna compare into the x stream's last flag |
| 3 | RGMII TX | -0.102 | payload FIFO A, the read pointer compare into the block read enable |
| 3 | SDRAM | -0.348 | crossing B, the read orphan sum into `read_offer` |
| 4 | update | -0.235 | extractor, `center_eligible` into the read and result decisions |

Hold slack is at least 0.295 ns on every clock of every seed, and every crossing between clocks routes within 4.09 ns against bounds of 8 ns or more. Routing took 1,338, 1,235, 6,470 and 323 s. Seed 3 had the slowest router of any run so far. The update image on seed 1 misses update (104.57 MHz) and SDRAM (99.26 MHz).

The worst-path listing fails on seed 1, with six update paths from `prefetch_word_taken` of `tbd_top` into flops that the listing gives to the lane array, and passes on seeds 2, 3 and 4.

## Timing, grade 8 of the same commit

```
Clock        Net                            Target         seed 1         seed 2         seed 3         seed 4
RGMII RX A   eth_a_rxc                      125.00    191.53   ok    187.41   ok    175.87   ok    178.00   ok
RGMII RX B   eth_b_rxc                      125.00    170.91   ok    166.09   ok    160.33   ok    164.80   ok
RGMII TX     clk_tx                         125.00    137.74   ok    137.87   ok    116.05 FAIL    121.04 FAIL
SDRAM        clk_sdram                      100.00    122.23   ok    122.71   ok    121.09   ok    117.73   ok
control      clk_control                     50.00     83.66   ok     87.21   ok     84.88   ok     82.75   ok
link SCLK    link_sclk                      120.00    137.36   ok    161.97   ok    143.93   ok    155.71   ok
oscillator   u_boot.oscillator                2.42    878.73   ok   1024.59   ok    896.06   ok    734.21   ok
update       clk_update                     110.00    123.24   ok    130.01   ok    127.11   ok    120.03   ok
Release: PASS (the first run and one of the others must pass)
```

Grade 8 keeps the release rule: seeds 1 and 2 meet every clock, hold included. Seeds 3 and 4 miss only the transmit clock, on the read pointer compare of payload FIFO A into its block read enable (-0.617 ns on seed 3). Against release 1.2 the SDRAM clock went from 95.03 to 126.52 MHz over four seeds to 117.73 to 122.71 MHz, and the update clock from 118.27 to 133.03 to 120.03 to 130.01 MHz. Hold slack is at least 0.263 ns, crossings route within 3.19 ns, and routing took 418, 322, 810 and 376 s. The worst-path listing passes on all four seeds.

## I/O cells, bitstream and flash image

264 of 264 SDRAM and RGMII pin registers sit in the I/O cell of their pin on the routed grade 7 seed 1, PASS. Seed 1 packs into a 2,289,333-byte bitstream, and the flash image with the golden and the update image passes `flash layout`.

## Scenes

| Run | Result | Wall clock |
|---|---|---|
| `release/full_grid_60rpm` | 4,124 passed, 0 failed. Lanes busy 36,902 update cycles on every row against 53,680 (0.687), no row overran | 14,110 s |
| `release/full_grid_63rpm` | 4,124 passed, 0 failed. Lanes busy 36,902 cycles against 51,040 (0.723), no row overran | 13,587 s |
| `release/full_grid_preload` | 162 passed, 0 failed, with the model's 9 plot packets | 591 s |
| coverage, eight scenes | 95.3% of lines (4,345 of 4,559) against 90%, 89.6% of lines with every branch point hit. smoke 162, north 370, commands 193, disrupt 816, resets 429, boot, flash and pll_loss over 17 configurations, none failed | |
| netlist smoke | 162 passed, 0 failed on the synthesized netlist | 191 s |
| four-state run | no unknown output or driver enable after reset (30 output pins, 69 driver enables, checked to 60 us) | |
| model figures | unchanged: at THRESHOLD 4,500, Pd 0.388 at 12 dB and 0.737 at 15 dB with 19.3 false plots a scan (Pfa 9.2e-6), 1.15 plots per ship a scan; 0.370 s per full scan on 6 threads | |
| `make model` | passes: streamer models of bus A, bus B and the sequencer and the register-command model (7.7 M states), with their planted variants each failing as expected | |

## Picture

`runs/placement-release-2.0-grade7-seed1.png` is the placement of grade 7 seed 1 with its legend. The lane array fills the left half, the Ethernet ports the right edge, and bus B again spans the top and bottom edges.

## After the release

Runs U and V in `runs/pnr-full-grade7.md` place the commits after a907eba, which take out the limits of the table above (the binner's and extractor's cones, the split payload decode, the lane array's stale-row flag). In run U grade 7 seed 1 meets every clock and grade 8 seeds 3 and 4 now meet the transmit clock. In run V the update clock is left with the sequencer's `op` into `bypass_hit` and the transmit clock with payload FIFO B's read pointer compare. Neither run is a release.

## Not checked

The bitstreams have not been loaded into a device, and the flash image has not been written to a flash. The grade 8 seeds were placed outside `make release`, so no grade 8 bitstream or I/O-cell check was made from this commit.
