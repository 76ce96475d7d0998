# Release 1.0, grade 8

`make release SPEED=8` was run on commit dcd6fbb from a fresh clone of the repository with an empty `build/`, started at 02:19 UTC and ended at 05:38 UTC (11,937 s of wall time) with exit status 2, because the timing rule failed. Place and route of the four seeds and of the update image ran side by side with the full-grid scenes, the plot scene, coverage and the netlist runs, on a 15-core machine that also ran other place-and-route trials, two CI runs and a few scenes. The timing rule's FAIL stopped the Makefile's place-and-route chain, so `make pack SEED=1`, `make flash-image` and the closing `make model` did not run from it. They were run by hand in the same checkout with the same targets, the first two at 04:46 after seed 1 and the update image had routed, and `make model` at 04:58. Commit 13d6e6d, after this release, lets the run finish every result and report a missed target at the end.

## Place and route

Full-size synthesis gave 23,653 LUT4, 25,941 flip-flops, 148 DP16KD and 18 MULT18X18D. In seed 1 nextpnr placed 34,644 logic cells (41%), 25,701 flip-flops (30%) and 158 of 365 I/O. Figures are MHz from `scripts/timing_report.py`, and the place time is that of the annealing step.

| Seed | update (110) | SDRAM (100) | RGMII TX (125) | RX A / RX B (125) | link SCLK (120) | control (50) | Place / route |
|---|---|---|---|---|---|---|---|
| 1 | 105.62 | 102.32 | 146.46 | 181.03 / 178.25 | 142.35 | 81.83 | 211 s / 1,009 s |
| 2 | 95.92 | 104.99 | 146.11 | 175.35 / 163.21 | 144.07 | 81.17 | 202 s / 2,277 s |
| 3 | 99.47 | 106.45 | 145.88 | 154.54 / 182.38 | 148.13 | 84.70 | 235 s / 8,291 s |
| 4 | 95.32 | 108.73 | 142.65 | 164.85 / 161.73 | 145.99 | 87.69 | 217 s / 7,573 s |
| update image, 1 | 94.26 | 109.59 | 136.11 | 171.70 / 157.38 | 130.87 | 87.04 | 199 s / 1,076 s |

The update clock misses its 110 MHz on every seed, so the release rule (the committed seed and one other) fails. Every other clock meets its target on all four seeds. The worst hold slack is 0.317 ns (update clock, seed 3), and at least 0.359 ns on every other clock of every seed, read from `routed.sdf` without clock skew. Every one of the 23 crossings between clocks routes within its bound, at most 2.93 ns (seed 4) against bounds of 8 ns or more. `make io-registers` on the routed netlist of seed 1 finds all 264 SDRAM and RGMII pin registers in the I/O cells of their pins:

```
sdram_a_dq[0]     input   IO CELL  u_sdram_a.g_dq[0].u_pad$IOL at X4/Y0/SIOLOGICA (input FF, net sa_read_data[0]), packed from u_sdram_a.g_dq[0].u_delay
sdram_b_dqm[0]    output  IO CELL  sdram_b_dqm[0]$tr_io$IOL at X94/Y0/SIOLOGICA (output FF, net sdram_b_dqm[0]$TRELLIS_IO_OUT), packed from u_sdram_b.g_mask[0].u_flop
eth_b_rxd[3]      input   IO CELL  eth_b_rxd[3]$tr_io$IOL at X126/Y50/IOLOGICC (IDDRX1F), packed from u_eth_b.u_rgmii_rx.g_data[3].data_ddr
io registers: 264 of 264 in their I/O cells (rgmii, sdram)
```

Two causes set the update clock. On seeds 2, 3 and 4 and on the update image the worst path is the command handshake between the row sequencer and a crossing: the sequencer's accept reuses the crossing's AND of valid and ready, which nextpnr places at the crossing, so the cycle crosses the die twice. On seed 1 it is the binner, from its commit flop through the input handshake and the antenna compare into the row decision, with the binner spread over 50 columns.

```
seed 1  Info: 2.38 ns logic, 7.09 ns routing   (u_binner commit -> moved -> watchdog -> row decision)
seed 2  routing 2.35 5.95 Net u_crossing_b.g_client[2].update_command_accept_... (105,36) -> (105,78)
seed 2  routing 1.88 8.01 Net u_crossing_b.g_client[2].update_command_accept_LUT4_Z_D[1] (105,78) -> (105,37)
seed 3  routing 2.09 5.31 Net u_crossing_b.g_client[2].update_command_accept_... (101,23) -> (101,59)
seed 3  routing 2.07 7.56 Net u_crossing_b.g_client[2].update_command_accept_LUT4_Z_D[1] (101,59) -> (102,26)
seed 4  routing 1.60 5.30 Net u_crossing_a.g_client[1].update_command_accept_... (57,59) -> (57,25)
seed 4  routing 1.83 9.41 Net u_crossing_a.g_client[1].update_command_accept_LUT4_D_Z[1] (57,51) -> (58,85)
seed 4  Info: 1.84 ns logic, 8.66 ns routing
```

Commit a578c45, after this release, gives each client a `command_ready` of its own (run K of `runs/pnr-full-grade8.md`). Seed 1 packs into a 2,270,789-byte bitstream. `make flash-image` assembled the golden bitstream at 0 and the update at 0x800000 into 16 MiB, and `scripts/flash_layout.py` passed:

```
golden   0x000000  preamble 0x00011d  end 0x22a745  region end 0x7f0000
update   0x800000  preamble 0x80011d  end 0xa2a745  region end 0xff0000
flash layout: PASS
```

`runs/placement-release-grade8-seed1.png` is the placement of seed 1, with the colours of the floorplan document.

## Simulation

| Run | Result | Wall clock |
|---|---|---|
| `release/full_grid_60rpm` | 4,124 passed, 0 failed, the video of all rows on both ports and the register replies. Lanes busy 36,902 update cycles on every one of 2,053 timed rows against a row period of 53,680 (0.687), no overrun. 1,006.5 ms of device time | 11,768 s |
| `release/full_grid_63rpm` | 4,124 passed, 0 failed, the video of all rows on both ports and the register replies. Lanes busy 36,902 update cycles on every one of 2,053 timed rows against a row period of 51,040 (0.723), no overrun. 957.0 ms of device time | 11,312 s |
| `release/full_grid_preload` | 160 passed, 0 failed, 12 plots on each port matching the model | 496 s |
| coverage, eight scenes | 94.9% of lines (3,661 of 3,859) against 90%, 88.5% of lines with every branch point hit. smoke 166, north 374, commands 191, disrupt 820, resets 430, boot 59 over 7 configurations, flash 118 over 2, pll_loss 43 over 8, none failed | |
| netlist smoke | 166 passed, 0 failed | 175 s |
| four-state | pass, 30 outputs and 67 driver enables, every reset released at 12,759 ns, checked to 60,000 ns | |
| model figures | the figures of `runs/model-figures.md` again: at THRESHOLD 4,500, Pd 0.388 at 12 dB and 0.737 at 15 dB for small fast craft with 19.3 false plots a scan (Pfa 9.2e-6), 1.15 plots per ship a scan. The recursion took 0.442 s per full scan on 6 threads | 68 s |
| `make model` | passes: streamer models of bus A, bus B and the sequencer (1.8 M, 4.8 M and 7.9 M states) and the register-command model (7.7 M states), with their four and four planted variants each failing as expected | 9 min |

Both full-grid scenes give the same comparison and lane figures as on commit a75c795 (`runs/full-grid.md`), so the SDRAM drain, the I/O registers, the FIFO write stage and the wrap count change none of them. The two ran side by side at about 85 us of device time a second. The model figures were also run by hand at 05:22, ahead of the chain, with the same result, and the chain's own run gave 0.416 s per scan.

## Not run or not met

The update clock is not met on any seed, see above. Grade 7 and the land and blanking mask were not run. The full-grid scenes cover one scan after north from power-up, so their plots come only from the preloaded scene. The bitstreams have not been loaded into a device, and the flash image has not been written to a flash.
