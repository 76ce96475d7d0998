# Release 2.1, grade 7, with grade 8 of the same commit

`make release SPEED=7` was run on commit 2e0f60a from a fresh clone with an empty `build/`, started at 12:55 UTC and ended at 17:15 UTC (15,620 s of wall time) with exit status 2, because the grade 7 timing rule was missed, the worst-path listing failed on seeds 1, 3 and 4 and the two full-grid scenes failed on records that a full disk cut (below). The four grade 8 seeds of the same commit were placed and routed in a second fresh clone (`make synth`, then `make -j4 release-seeds SPEED=8`, then `scripts/timing_report.py --release --speed 8` and the worst-path listing with the release's boundary clocks), side by side with the release. The update clock stays at 110 MHz on both grades.

The disk of the machine filled for about a minute at 13:31 UTC, while a separate run was being cloned. Four results of the release were cut short by it. Two were made again in the same checkout, from the same inputs, and the two full-grid scenes, four hours each, were not:

* Grade 7 seed 4 was routing, and its `report.json`, `routed.json` and `routed.sdf` were written short, so the release's timing report stopped (`Expecting value: line 1 column 1`) and so did the seed's listing. The seed was placed and routed again (`make pnr SEED=4 SPEED=7`, 1,213 s of routing against 1,322 s the first time) and gave the same figures as the first run's log (update 102.83 MHz, SDRAM 105.36 MHz, TX 143.31 MHz). The timing report and the listings of the four seeds were then made by hand with the release's own commands.
* The coverage run's `disrupt` scene failed on a line of its received packets written at that minute (`received.txt line 352 not understood`). `make -C tb coverage` was run again in the checkout after the other release stages had passed that point, and every scene passed.
* Each full-grid scene lost part of one line of its `received.txt` in that minute (line 534 at 60 rpm and 561 at 63 rpm, where a 17-character fragment of one packet record runs into the next). The check then fails on that line and on the video rows the lost record held: 4,122 passed and 3 failed at 60 rpm, 4,121 passed and 4 failed at 63 rpm. Both testbenches report 0 errors of their own and count 2,065 and 2,063 packets received on ports A and B, the same as in release 2.0, and every other row matches the model. The scenes are failures of this release as run, and they were not repeated.

The bitstream and the flash image were written in the same minute. Their sizes match release 2.0, and `flash layout` passed, but they were not compared byte by byte with a rebuild.

## Timing, grade 7

`build/flow/pnr/release-speed7.txt`:

```
Clock        Net                            Target         seed 1         seed 2         seed 3         seed 4
RGMII RX A   eth_a_rxc                      125.00    151.40   ok    142.25   ok    160.41   ok    149.72   ok
RGMII RX B   eth_b_rxc                      125.00    159.92   ok    135.04   ok    129.40   ok    147.36   ok
RGMII TX     clk_tx                         125.00    142.82   ok    101.02 FAIL    128.82   ok    143.31   ok
SDRAM        clk_sdram                      100.00    102.85   ok    100.49   ok     95.81 FAIL    105.36   ok
control      clk_control                     50.00     71.79   ok     73.78   ok     75.72   ok     71.06   ok
link SCLK    link_sclk                      120.00    142.39   ok    120.85   ok    132.87   ok    135.67   ok
oscillator   u_boot.oscillator                2.42    624.61   ok    738.55   ok    539.08   ok    464.90   ok
update       clk_update                     110.00    117.41   ok    112.63   ok    105.43 FAIL    102.83 FAIL
Release: FAIL (the first run and one of the others must pass)
```

Seed 1, the committed seed, meets every clock with hold, for the first time in a grade 7 release. No other seed does, so the rule is missed. Each miss is a path that the placement stretched over the die:

| Seed | Clock | Path | Routing |
|---|---|---|---|
| 2 | RGMII TX | transmitter B's state into its `payload_ready`, then payload FIFO B's pop, placed 47 columns away | 8.61 of 9.90 ns |
| 3 | update | `u_lanes.load_taken`, into which Yosys merged the window's `second_half`, placed by the sequencer, back to the window's load accept | 8.19 of 9.48 ns |
| 3 | SDRAM | crossing B client 3's orphan read flag into the read FIFO's accept and free count | 8.27 of 10.44 ns |
| 4 | update | the same `load_taken` path as seed 3 | 8.43 of 9.73 ns |

Hold slack is at least 0.295 ns on every clock of every seed, and every crossing between clocks routes within 3.63 ns against bounds of 8 ns or more. Routing took 562, 701, 366 and 1,213 s, against 1,338, 1,235, 6,470 and 323 s in release 2.0. The update image on seed 1 misses the update clock (100.39 MHz).

The worst-path listing passes on seed 2 and fails on seeds 1, 3 and 4. Each fails on SDRAM paths from the controller's `read_valid` flop into crossing B's read FIFO accept and free count, and on to the read gate's level flops (seed 3's two worst SDRAM paths among them, -0.437 and -0.367 ns). The controller's valid meets the crossing's logic before a flop, against the boundary rule.

## Timing, grade 8 of the same commit

```
Clock        Net                            Target         seed 1         seed 2         seed 3         seed 4
RGMII RX A   eth_a_rxc                      125.00    189.11   ok    166.31   ok    178.44   ok    173.46   ok
RGMII RX B   eth_b_rxc                      125.00    175.56   ok    161.45   ok    163.91   ok    168.29   ok
RGMII TX     clk_tx                         125.00    164.45   ok     98.41 FAIL    151.54   ok    155.38   ok
SDRAM        clk_sdram                      100.00    122.32   ok    118.88   ok    111.20   ok    123.03   ok
control      clk_control                     50.00     80.85   ok     84.18   ok     80.32   ok     85.39   ok
link SCLK    link_sclk                      120.00    151.58   ok    150.94   ok    153.52   ok    145.45   ok
oscillator   u_boot.oscillator                2.42    739.10   ok    705.72   ok    726.22   ok    551.57   ok
update       clk_update                     110.00    124.04   ok    131.22   ok    120.96   ok    115.94   ok
Release: PASS (the first run and one of the others must pass)
```

Grade 8 keeps the release rule, with seeds 1, 3 and 4 meeting every clock and hold (0.263 ns at worst). Seed 2 misses the transmit clock on the same payload pop as grade 7 seed 2. Routing took 326, 641, 3,226 and 335 s. The worst-path listing fails on all four seeds, on the same controller-to-crossing SDRAM paths as grade 7, with 1.2 to 2.3 ns of slack.

## I/O cells, bitstream and flash image

264 of 264 SDRAM and RGMII pin registers sit in the I/O cell of their pin on the routed grade 7 seed 1, PASS. Seed 1 packs into a 2,289,333-byte bitstream, and the flash image with the golden and the update image passes `flash layout`.

## Scenes

| Run | Result | Wall clock |
|---|---|---|
| `release/full_grid_60rpm` | 4,122 passed, 3 failed, the failures being the record cut by the full disk (above). Lanes busy 36,902 update cycles on every row against 53,680 (0.687), no row overran | 14,973 s |
| `release/full_grid_63rpm` | 4,121 passed, 4 failed, likewise. Lanes busy 36,902 cycles against 51,040 (0.723), no row overran | 14,253 s |
| `release/full_grid_preload` | 162 passed, 0 failed | 713 s |
| coverage, eight scenes (rerun) | 95.4% of lines (4,492 of 4,710) against 90%, 89.4% of lines with every branch point hit. smoke, north, commands, disrupt, resets, boot, flash and pll_loss all passed | |
| netlist smoke | 162 passed, 0 failed on the synthesized netlist | 619 s |
| four-state run | no unknown output or driver enable after reset | |
| model figures | unchanged: at THRESHOLD 4,500, Pd 0.388 at 12 dB and 0.737 at 15 dB with 19.3 false plots a scan (Pfa 9.2e-6), 1.15 plots per ship a scan; 0.385 s per full scan on 6 threads (`make -C model figures`, also run in the grade 8 checkout of the same commit) | |
| `make model` | passes: the streamer models of bus A, bus B and the sequencer and the register-command model (7.66 M states), with their planted variants each failing as expected | |

## Picture

`runs/placement-release-2.1-grade7-seed1.png` is the placement of grade 7 seed 1 with its legend. The lane array fills the lower left, the Ethernet ports the right edge, bus A the top left and bus B the top right and the bottom edge.

## After the release

Runs X and Y in `runs/pnr-full-grade7.md` cut each of the paths above at a flop, then the three shared flops that run X found (the transmit close, the crossings' counter close and the sequencer's serial tag compare), and add the per-unit copies of the update reset. Run Y (c86505a) meets the grade 7 release rule with seeds 1 and 3, and its listing passes on both, but it is a side run and not a release.

## Not checked

The bitstreams have not been loaded into a device, and the flash image has not been written to a flash. The grade 8 seeds were placed outside `make release`, so no grade 8 bitstream or I/O-cell check was made from this commit.
