# Model figures at full size, default registers

Command: `make -C model figures` (`tbd_model figures build/model/figures 6`), 2,048 x 1,024 grid, 16 hypotheses, all registers at their reset values except the threshold, which the extractor rule is applied at several values to the same scores. Sweeps are not simulated. Each cell's `x` is the exact binner result of two sweeps of two samples, with K-distributed clutter of shape 2 (texture drawn per cell and scan, speckle per sample), a mean that varies by 6 dB across range and 3 dB across azimuth, and targets of constant amplitude added to the in-phase part of every sample of their cell. SNR is target amplitude over clutter RMS. The first scan seeds the clutter map and gives `z = 0` everywhere, so detections are scored from scan 3. A craft counts as detected in a scan when a plot lies within 2 cells and 1 row of its true cell, and a plot farther than 6 cells and 3 rows from every target is a false plot.

A craft is painted in the row where the antenna meets it, at the time of that row, so a craft that moves with the antenna is met one scan and one row later, also across north.

The recursion took 0.925 s per full scan on 6 threads in this run, with other jobs on the machine.

## A. Small fast craft (seed 1001)

128 craft between 3 and 14 km, range rates up to 45 m/s and cross-range speeds up to 12 m/s in either sense, 32 at each SNR, 10 scans.

| THRESHOLD | Pd 6 dB | Pd 9 dB | Pd 12 dB | Pd 15 dB | False plots per scan | Pfa per cell |
|---|---|---|---|---|---|---|
| 3,500 | 0.000 | 0.196 | 0.661 | 0.888 | 654.7 | 3.1e-4 |
| 4,000 | 0.000 | 0.098 | 0.545 | 0.804 | 92.3 | 4.4e-5 |
| 4,500 | 0.000 | 0.022 | 0.388 | 0.737 | 19.3 | 9.2e-6 |
| 5,000 | 0.000 | 0.000 | 0.228 | 0.661 | 6.0 | 2.9e-6 |
| 6,000 | 0.000 | 0.000 | 0.040 | 0.509 | 1.1 | 5.5e-7 |
| 12,000 | 0.000 | 0.000 | 0.000 | 0.000 | 0.0 | 0 |

The first reset value of `THRESHOLD`, 12,000, detects nothing. With `z` clipped at `ZCLIP` = 2,048 and `ALPHA` = 224 the highest score a cell can ever reach is 2,048 x 256 / 32 = 16,384, and 12,000 takes ten scans of clipped returns. This run set the reset value to 4,500. It gives about 19 false plots a scan over 2.1 M cells (Pfa 9.2e-6), which a plot tracker absorbs, and still needs three scans of clipped returns (2,048 x (1 + 7/8 + 49/64) = 5,408), so a single strong return is not enough. Each step of 500 below it multiplies the false plots by about five. These are start-up figures. After the scores settle the same sea gives 172 false plots a scan at 4,500, and E gives the settled figures with a threshold for the host.

## B. 30 kn crossing craft against range (seed 2002, finding R3)

16 crossing craft (15.4 m/s cross-range, 0.5 m/s range rate) and 16 radial craft (15.4 m/s range rate) at each range, 12 dB, 10 scans, scored on scans 3 to 9.

| Range (m) | Crossing, 3,500 | Radial, 3,500 | Crossing, 4,500 | Radial, 4,500 |
|---|---|---|---|---|
| 400 | 0.268 | 0.821 | 0.027 | 0.554 |
| 700 | 0.277 | 0.768 | 0.054 | 0.464 |
| 1,000 | 0.205 | 0.812 | 0.009 | 0.536 |
| 1,500 | 0.188 | 0.750 | 0.000 | 0.438 |
| 2,000 | 0.366 | 0.759 | 0.054 | 0.455 |
| 2,500 | 0.804 | 0.768 | 0.545 | 0.455 |
| 3,000 | 0.661 | 0.714 | 0.321 | 0.446 |
| 4,000 | 0.714 | 0.696 | 0.464 | 0.438 |
| 6,000 | 0.732 | 0.768 | 0.402 | 0.500 |
| 9,000 | 0.473 | 0.705 | 0.143 | 0.393 |

Inside 2.5 km the crossing craft moves more than two rows a scan, the window does not follow it, and at 4,500 it is practically never detected. This matches the 2.5 km limit in the specification. Beyond 2.5 km crossing and radial craft do about equally well until 9 km, where the crossing craft moves only 0.56 rows a scan and sits in one cell for two scans at a time. The clutter map then takes in an eighth of its return each scan, which costs it integration gain.

## C. Saturating ship beside a small craft (seed 3003, finding R4)

16 ships of 60 dB covering 4 cells by 2 rows, moving 5 m/s out and 3 m/s across, each with a 12 dB craft that starts 150 m beyond it and closes at 15 m/s.

| THRESHOLD | Plots within 30 cells and 6 rows of a ship, per ship and scan | Craft Pd, scans 3 to 9 |
|---|---|---|
| 3,500 | 1.46 | 0.205 |
| 4,500 | 1.15 | 0.161 |
| 12,000 | 0.00 | 0.000 |

The local-maximum gate keeps the ship to about one plot a scan, so its halo does not flood the backtrack queue. The craft loses more than half its detections (0.161 against 0.388 for a lone 12 dB craft at 4,500), because the ship's halo reaches it and the gate suppresses any cell within four cells and two rows of a larger score.

## D. Coast and blanking sectors under the mask (seed 1001)

Run on commit 21e9cad with `make -C model figures THREADS=2`, which took 83 s of wall time. The same command on commit 0f54f97, before D was added, took 56 s, and this run reproduced its tables A to C line for line.

D keeps the sea and the 128 craft of A and adds three things. Land fills rows 1,024 to 1,535 from a coast near cell 880 (it wanders by about 70 cells) out to the last cell. A land cell's mean is 25 dB above the local sea mean with a fixed log-normal terrain spread of 4 dB per cell, and it varies from scan to scan by a log-normal factor of 6 dB, the same in all four samples of the row. Rows 300 to 303 and 800 to 803 are silent in every scan, and rows 1,700 to 1,955 in scans 0 to 4. A silent row holds receiver noise only, Rayleigh with a mean 20 dB below the sea. 48 craft of 15 dB cross the two narrow sectors at 1.5 rows a scan, 24 per sector from 3.0 to 5.8 km, half in each sense, and enter the sector in scan 5 or 6. Land and silent rows use the same random draws as the sea, so the sea everywhere else is the sea of A.

With the mask on, page 0 has land bits on every land cell and blanking bits on all three sectors, and page 1 the same without the wide sector. Page 0 is in use with both classes in scans 0 to 4 and page 1 from scan 5, when the wide sector transmits again. With the mask off no row has a mask. Registers are at their reset values (`THRESHOLD` 4,500), and the run is 12 scans long.

False plots per scan over scans 3 to 11, counted as in A. The wide sector is left out here and has its own table below.

| Mask | Open sea | Within 6 cells and 3 rows of land | On land | Within 3 rows of a narrow sector | In cells that the mask covers |
|---|---|---|---|---|---|
| off | 22.1 | 23.9 | 673.1 | 0.8 | 673.7 |
| on | 21.9 | 0.0 | 0.0 | 0.4 | 0.2 |

Unmasked land gives about 670 false plots a scan, and the tracks that it starts put about 24 more a scan into the sea along the coast. With the mask on both are gone. The 0.2 plots a scan in masked cells come from tracks that coast into them.

Pd of the craft of A that stay more than 12 cells and 4 rows from land and from every sector, scans 3 to 9 (727 meetings):

| Run | Pd 6 dB | Pd 9 dB | Pd 12 dB | Pd 15 dB |
|---|---|---|---|---|
| A | 0.000 | 0.026 | 0.354 | 0.724 |
| D, mask off | 0.000 | 0.026 | 0.354 | 0.724 |
| D, mask on | 0.000 | 0.026 | 0.354 | 0.724 |

Away from the mask the three runs agree to the third decimal, so neither the land nor the mask costs detection elsewhere. These meetings are a subset of A's, so the 12 dB figure differs from A's 0.388 over all meetings.

Craft crossing a 4-row blanking sector:

| Mask | Craft | Scans inside | Pd before the sector, from scan 3 | Plots at the craft while inside | Detected at the first meeting after it | At the second | Not again by scan 11 |
|---|---|---|---|---|---|---|---|
| off | 48 | 2.50 | 0.517 | 0.050 | 47 | 1 | 0 |
| on | 48 | 2.50 | 0.517 | 0.033 | 47 | 1 | 0 |

A craft coasts for 2.5 scans on average, its score falling by `ALPHA` (224/256) each scan, which leaves about 70% of it. 47 of the 48 are detected again at the first meeting after the sector and the last at the second. A narrow silent sector without the mask learns the noise floor and normalizes noise much like sea, so the two runs hardly differ for such craft. The mask only removes the few plots inside.

The M1 sequence, false plots per scan in rows 1,700 to 1,955, silent in scans 0 to 4 and transmitting from scan 5:

| Scan | 3 | 4 | 5 | 6 | 7 | 8 | 9 | 10 | 11 |
|---|---|---|---|---|---|---|---|---|---|
| Mask off | 0 | 0 | 6 | 1,748 | 5,746 | 5,334 | 4,934 | 4,747 | 4,687 |
| Mask on | 0 | 0 | 0 | 0 | 7 | 6 | 9 | 9 | 8 |

Without the mask the silent sector learns the noise floor. When the sea returns, `z` reaches `ZCLIP` in most of its cells, and from scan 7 the sector fills about two thirds of its row limit (256 rows of 32 detections). Six scans later it is still near 4,700 a scan, because the map closes only an eighth of the gap each scan. With the mask on, the masked cells wrote 0, the sector is seeded in scan 5 and gives no plot in scans 5 and 6. It then gives 6 to 9 false plots a scan, against about 2.7 for 256 rows of open sea over scans 3 to 11. The longer runs below show where that excess comes from and that it fades.

### The M1 sector over 40 scans

Run on commit 9a1c13d with `make -C model figures-m1 THREADS=4` (`tbd_model figures-m1 build/model/figures-m1 4 40 m1 never-blanked never-masked silent-unmasked`), which took 240 s of wall time. On the same commit `make -C model figures THREADS=4` reproduced tables A to D above line for line (78 s). Each variant is the scene of D with the mask on, run for 40 scans, and differs from the others only in the wide sector:

| Variant | Scans 0 to 4 | From scan 5 |
|---|---|---|
| m1 | silent, masked | sea, unmasked |
| never-blanked | sea, masked | sea, unmasked |
| never-masked | sea, unmasked | sea, unmasked |
| silent-unmasked | silent, unmasked | sea, unmasked |

The unit tests check each variant's sector, silent or not and masked or not, in every scan. They failed on both faults that `make -C model mutants` plants in the variants (never-blanked silent in scan 0, and the unmask one scan late), two checks each, in a mutants run on commit 1606203 that caught all 17 faults, and a run with an unknown variant or fewer than 7 scans stops with an error. m1 gives the sector the same plots as the mask-on run of D in scans 3 to 11, and never-blanked gives exactly the plots of m1 in all 40 scans, because a masked cell's data is never used. False plots a scan in rows 1,700 to 1,955, averaged over groups of scans:

| Scans | 5, 6 | 7 to 12 | 13 to 18 | 19 to 24 | 25 to 29 | 30 to 39 |
|---|---|---|---|---|---|---|
| m1 and never-blanked | 0.0 | 7.7 | 7.7 | 16.2 | 23.0 | 29.3 |
| m1, within 16 rows of the sector's edges | 0.0 | 7.3 | 2.7 | 1.3 | 1.2 | 0.2 |
| never-masked | 3.0 | 5.0 | 14.0 | 23.8 | 28.0 | 33.1 |
| silent-unmasked | 877 | 5,010 | 4,370 | 825 | 75.2 | 56.5 |
| Open sea per 256 rows, m1 run | 2.3 | 4.5 | 14.7 | 29.7 | 39.6 | 40.3 |

The excess fades within eight scans of the unmask. Against the same rows never masked, the sector gives more plots only in scans 7 to 12 (46 against 30), and from scan 13 it gives fewer, until both settle near 30 a scan from about scan 30. The 2.7 of the twelve-scan run was not a settled rate. From power-up the open sea's false plots climb for about 25 scans, while the scores build up from zero at `ALPHA` = 224/256, and settle near 40 per 256 rows (33 in the sector's own rows). The sector restarts its scores at the unmask, so it trails that climb by about five scans.

The excess lies at the sector's edges and needs the single-scan seed. 44 of the 46 plots of scans 7 to 12 fall within 16 rows of an edge. There the first scans after the seed meet scores that the window carries in from the sea beside the sector, which has been integrating all along. Inside, the scores start from zero as they do everywhere at power-up, and the same map gives 2 plots in those six scans. The seeded map is no worse than the open sea's after power-up. k scans after its seed, its RMS error against the sea level is that of the open sea k scans after power-up (0.46 in the seed scan, 0.36 two scans later, 0.12 settled), and 12% of its cells start below half the level.

We checked both parts with two changes to a copy of the tree outside the repository, each run for 30 scans. Neither change is in the committed model, and both are experiments only. With neither change switched on, the copy gave the committed figures of m1 and never-masked.

| Run on a copy of 9a1c13d | Sector, scans 7 to 12 | 13 to 18 | 25 to 29 | Same rows never masked, 7 to 12 |
|---|---|---|---|---|
| Committed model, m1 | 46 | 46 | 115 | 30 |
| Masked cells keep learning the map (never-blanked) | 3 | 39 | 125 | not run |
| Map seeded as a running mean over the first eight scans (m1) | 4 | 32 | 108 | 15 |

The figures are total plots over each group of scans. With a map that has learned the sea while masked, the same edges give 2 plots in scans 7 to 12, so the scores carried in do not cause the excess on their own. Seeding over eight scans removes it as well. It also halves the plots of the rows never masked in scans 7 to 12, because it changes the seed at power-up too. With the committed rule the excess is small beside the flood that M1 prevents. Without the mask (silent-unmasked) the sector gives 3,700 to 5,700 plots a scan in scans 7 to 18, and in scans 30 to 39 still 56.5 a scan against 33.1 in the same rows never masked. We have not looked into that residue.

Still open:

* The open sea of this scene settles near 40 false plots per 256 rows a scan at 4,500, a Pfa near 1.5e-4 per cell. The same cells of A's sea without the coast settle at 20.5 (E), and we have not traced which part of the coast scene doubles the rate.
* The edge excess is left as it is. We expect it to scale with the two edges rather than with the sector's width, but only the 256-row sector was run.

## E. Small fast craft after the scores settle (seed 1001)

Run on commit ae1c920 with `make -C model figures-settled THREADS=2` (`tbd_model figures-settled build/model/figures-settled 2 40 30`), which took 81 s of wall time. Commit 8102dc7, without the schedules, gave the same figures. The run scores with detections and meetings looked up by visit, and it stops unless that scoring agrees with A's plain one at every threshold of its table. Two copies of 8102dc7 with a planted scoring fault (a hit window of one cell instead of two, and a false-plot window one visit short) stopped at 2,500 in an 11-scan run. The unit tests check which craft are scored, the pick from the sweep and the ramp below, and `make -C model mutants` on ae1c920 caught all 21 planted faults, the four for this target included. It is the sea and the 128 craft of A run for 40 scans and scored by A's rules. The recursion only looks back, so the first ten scans are those of A, and scans 3 to 9 of this run gave A's table line for line at every threshold. The settled figures are taken over scans 30 to 39, where the false plots have stopped climbing:

| Scans | 3 to 9 | 10 to 14 | 15 to 19 | 20 to 24 | 25 to 29 | 30 to 39 |
|---|---|---|---|---|---|---|
| False plots per scan at 4,500 | 19.3 | 53.4 | 100.0 | 140.2 | 161.8 | 172.0 |

In 40 scans a craft of A moves up to 1.8 km. It could run off the end of the range axis, or come inside the short-range limit of its cross-range speed (163 m per m/s, so 1,956 m at 12 m/s), where the window no longer follows it. A meeting is therefore scored only while the craft's cell is on the range axis and the craft is beyond that limit. False plots are still judged against every meeting. All 128 craft met both rules at the start of every scan up to scan 39, so the rule made no difference in this run, and the settled scans hold 1,281 meetings against 896 in scans 3 to 9.

| THRESHOLD | Scans | Pd 6 dB | Pd 9 dB | Pd 12 dB | Pd 15 dB | False plots per scan | Pfa per cell |
|---|---|---|---|---|---|---|---|
| 3,500 | 3 to 9 | 0.000 | 0.196 | 0.661 | 0.888 | 654.7 | 3.1e-4 |
| 3,500 | 30 to 39 | 0.031 | 0.828 | 0.991 | 0.984 | 454.1 | 2.2e-4 |
| 4,000 | 3 to 9 | 0.000 | 0.098 | 0.545 | 0.804 | 92.3 | 4.4e-5 |
| 4,000 | 30 to 39 | 0.006 | 0.519 | 0.991 | 0.984 | 268.5 | 1.3e-4 |
| 4,500 | 3 to 9 | 0.000 | 0.022 | 0.388 | 0.737 | 19.3 | 9.2e-6 |
| 4,500 | 30 to 39 | 0.003 | 0.084 | 0.991 | 0.978 | 172.0 | 8.2e-5 |
| 5,000 | 3 to 9 | 0.000 | 0.000 | 0.228 | 0.661 | 6.0 | 2.9e-6 |
| 5,000 | 30 to 39 | 0.003 | 0.006 | 0.984 | 0.969 | 114.5 | 5.5e-5 |
| 6,000 | 3 to 9 | 0.000 | 0.000 | 0.040 | 0.509 | 1.1 | 5.5e-7 |
| 6,000 | 30 to 39 | 0.000 | 0.000 | 0.888 | 0.953 | 54.6 | 2.6e-5 |
| 12,000 | 3 to 9 | 0.000 | 0.000 | 0.000 | 0.000 | 0.0 | 0 |
| 12,000 | 30 to 39 | 0.000 | 0.000 | 0.000 | 0.028 | 0.0 | 0 |

Settling raises both the detections and the false plots. With `ALPHA` = 224/256 a steady track converges on eight times its mean `z`, against 2.6 times after three scans, so a 12 dB craft that A detected at one meeting in three is detected at nearly every meeting. The sea's own scores build up the same way, and at 4,500 the false plots rise ninefold. On the cells that D counts as open sea, A's settled sea gives 20.5 false plots per 256 rows a scan against D's 40, so the settled Pfa at 4,500 is 8.2e-5 rather than the 1.5e-4 that D suggested. The settled false plots are not spread evenly in range. At 4,500, 103 of the 172 a scan lie in cells 256 to 511, against 18 to 26 in each other quarter of the axis.

### Recommendation for the host

`THRESHOLD` acts only in the extractor and never changes a score, so the host can change it at any time. A sweep from 4,500 to 8,000 in steps of 50 on the same scores gives the lowest value whose settled false plots are no more than those of 4,500 in scans 3 to 9 (19.3 a scan):

| THRESHOLD | Settled false plots per scan | Settled Pd 12 dB | Settled Pd 15 dB | Scans 3 to 9, false plots per scan | Scans 3 to 9, Pd 12 dB | Scans 3 to 9, Pd 15 dB |
|---|---|---|---|---|---|---|
| 4,500 | 172.0 | 0.991 | 0.978 | 19.3 | 0.388 | 0.737 |
| 5,500 | 76.4 | 0.938 | 0.963 | 2.9 | 0.098 | 0.594 |
| 6,000 | 54.6 | 0.888 | 0.953 | 1.1 | 0.040 | 0.509 |
| 6,500 | 41.0 | 0.776 | 0.909 | 0.7 | 0.000 | 0.388 |
| 7,000 | 31.7 | 0.386 | 0.884 | 0.0 | 0.000 | 0.272 |
| 7,500 | 21.7 | 0.078 | 0.878 | 0.0 | 0.000 | 0.179 |
| 7,650 | 19.5 | 0.044 | 0.875 | 0.0 | 0.000 | 0.161 |
| 7,700 | 18.9 | 0.040 | 0.875 | 0.0 | 0.000 | 0.147 |
| 8,000 | 13.8 | 0.003 | 0.866 | 0.0 | 0.000 | 0.112 |

At 7,700 the settled sea gives 18.9 false plots a scan (Pfa 9.0e-6), and settled Pd is 0.875 at 15 dB, 0.040 at 12 dB and 0 at 6 and 9 dB from 5,450 up. Settled Pd at 12 dB crosses 0.5 near 6,900 (0.495 there), so it falls from 0.78 to 0.04 between 6,500 and 7,700. The reset value stays at 4,500, and the RTL and the specification are unchanged.

The scores climb for about 25 scans after power-up, so a single value is either too low later or too high early. We scored two schedules on the same run as sequences. The ramp goes in a straight line from 4,500 at scan 10 to 7,700 at scan 30. The steps give each group of five scans the lowest value of the sweep whose false plots in that group are no more than 19.3 a scan.

| Scans | Ramp THRESHOLD | False plots per scan | Pd 12 dB | Pd 15 dB | Steps THRESHOLD | False plots per scan | Pd 12 dB | Pd 15 dB |
|---|---|---|---|---|---|---|---|---|
| 3 to 9 | 4,500 | 19.3 | 0.388 | 0.737 | 4,500 | 19.3 | 0.388 | 0.737 |
| 10 to 14 | 4,500 to 5,140 | 37.8 | 0.938 | 0.950 | 5,600 | 18.6 | 0.562 | 0.906 |
| 15 to 19 | 5,300 to 5,940 | 44.0 | 0.900 | 0.944 | 6,750 | 18.6 | 0.156 | 0.894 |
| 20 to 24 | 6,100 to 6,740 | 33.4 | 0.627 | 0.900 | 7,350 | 19.2 | 0.037 | 0.875 |
| 25 to 29 | 6,900 to 7,540 | 21.4 | 0.169 | 0.894 | 7,450 | 18.2 | 0.037 | 0.875 |
| 30 to 39 | 7,700 | 18.9 | 0.040 | 0.875 | 7,700 | 18.9 | 0.040 | 0.875 |

The ramp lags the climb and gives twice the budget in scans 10 to 19. The steps hold it in every group. Pd at 6 and 9 dB is 0 from scan 10 under the steps and from scan 15 under the ramp. We recommend that the host keep `THRESHOLD` at 4,500 for scans 0 to 9 after power-up, then set 5,600 at scan 10, 6,750 at scan 15, 7,350 at scan 20, 7,450 at scan 25 and 7,700 from scan 30, and hold it there while the sea is like this one. A host whose tracker can take about 40 false plots a scan can end at 6,500 instead and keep 0.78 at 12 dB. The host should set the final value from its own plot rate, because the settled rate depends on the sea and the coast (D gave twice A's rate on the same cells).

Still open:

* The steps were fitted to the run that scores them, so their false plots are at the budget by construction, and a new sea will scatter around it. They were not scored on another seed.
* Only one sea (K shape 2, seed 1001) was settled, and only scans 30 to 39 were scored. Each settled Pd rests on about 320 meetings, so its standard error is up to about 0.03, and each settled false plot figure on 10 scans.
* Why the settled false plots gather in cells 256 to 511, and why D's coast scene doubles them on open sea, has not been looked into.
* B and C were not run past 10 scans.

## Not covered

Swerling fluctuation, more than two sweeps a row and the antenna pattern are not modelled. The land of D is a log-normal model of our own and not a measured coast, and D has no mask read given up by a bus B time-out and no loss of the mask. Each Pd figure rests on about 224 (A) or 112 (B, C) meetings, so its standard error is about 0.03 to 0.05. A's first table, B and C come from scans early after power-up, before the scores have settled, and only A has settled figures (E).
