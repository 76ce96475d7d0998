# Full-grid plots from a preloaded state

A run from power-up needs three scans before its first plot, about 8 h of simulation at the full grid, so the full-grid runs of `runs/full-grid.md` never produced one. The scene `tests/cases/release/full_grid_preload.scene` instead starts from the model's stores after three scans. The model runs scans 0 to 2 and the first 2,016 rows of scan 3 (8,166 rows) and writes the planes, slots, clutter map and row tags for rows 2,008 to 47. The testbench loads them by backdoor and sets antenna sync to the even edge of row 2,016 of rotation 4, locked. The run then covers rows 2,016 to 2,047 of rotation 4 and rows 0 to 39 of rotation 5 at 60 rpm (ACP every 244 us). How the state is loaded, and what that leaves untested, is in the verification document (Starting from a preloaded state).

The run was `make -C tb full-grid-preload`, that is `CASE_TIMEOUT=7200 tests/run_case.sh tests/cases/release/full_grid_preload.scene`, on the RTL of commit 1a73c3c, with the testbench and model of the change that adds this record, one core.

## Result

| Scene | Simulated | Wall clock | Model comparison | Plot packets per port | Plots per port |
|---|---|---|---|---|---|
| `release/full_grid_preload` | 35.9 ms | 385 s (94 us/s) | 160 passed, 0 failed | 8 | 12 |

The comparison covers the video of 71 rows and 8 plot packets on each port and the two register replies. The last row's video had not left when the run ended, and each port also sent the invalid video of the row open since reset (rotation 0, row 0), which the checker accepts because it is zero. The model took 16 s to build and write the state, and the state files hold 1,441,792 words for bus A and 1,126,400 for bus B. The testbench's summary:

```
1 ns sdram a: 1441792 words preloaded from .../full_grid_preload/preload_a.hex
1 ns sdram b: 1126400 words preloaded from .../full_grid_preload/preload_b.hex
732010 ns tb: antenna sync set to rotation 4 count 4032, locked
732208 ns tb: row tags preloaded
tb: link sweeps 147, acp 144
tb: sdram a reads 589824 writes 581632 refreshes 9147 retention 0
tb: sdram b reads 36441 writes 327168 refreshes 9147 retention 0
tb: 0 errors
160 passed, 0 failed
PASS full_grid_preload (385 s)
```

The plots, decoded from `received.txt` of port A, with the three earlier positions as (row, range cell):

| Rotation, row | Range | Hypothesis | Score | Track | Target |
|---|---|---|---|---|---|
| 4, 2,040 | 404 | 9 | 5,408 | (2,039, 403) (2,038, 402) (2,038, 402) | craft at 400 |
| 4, 2,041 | 500 | 0 | 3,421 | (2,043, 503) (2,042, 503) (2,042, 505) | ship |
| 4, 2,041 | 505 | 4 | 3,374 | (2,043, 505) (2,042, 503) (2,042, 503) | ship |
| 4, 2,044 | 504 | 5 | 5,408 | (2,043, 504) (2,042, 504) (2,042, 506) | ship |
| 4, 2,044 | 515 | 9 | 5,408 | (2,043, 514) (2,042, 513) (2,042, 513) | small craft beside the ship |
| 4, 2,045 | 312 | 12 | 3,438 | (2,047, 309) (2,046, 306) (2,046, 304) | fast small craft |
| 4, 2,045 | 646 | 4 | 6,780 | (2,046, 647) (2,047, 648) (0, 649) | crossing against the antenna, across north |
| 4, 2,047 | 146 | 1 | 3,478 | (1, 150) (0, 150) (0, 149) | crossing with the antenna, across north |
| 5, 0 | 312 | 13 | 5,408 | (2,047, 309) (2,046, 306) (2,046, 304) | fast small craft, across north |
| 5, 0 | 892 | 0 | 6,780 | (1, 894) (2, 896) (3, 898) | crossing against the antenna |
| 5, 2 | 150 | 6 | 5,526 | (1, 150) (0, 150) (0, 149) | crossing with the antenna |
| 5, 6 | 696 | 4 | 6,780 | (7, 697) (8, 698) (9, 699) | crossing against the antenna |

None is broken. The plot at row 0 of rotation 5 reads row 2,047 of rotation 4 from slot 1, which the run itself wrote, and then row 2,046 of rotation 3 from slot 0, which was loaded. The plots of rotation 4 read slots 0 and 2, so every slot is read, and every step of every track moves to another slot.

## First failure and fix

The reduced-grid version of the scene (`tests/cases/preload.scene`, rows 28 to 31 and 0 to 7) ran first. It failed with 24 passed, 8 failed: the video of every row matched, but every plot had a broken track after its first step. The tag queries of the extractor found the slot tags of the loaded rows at zero, although `preload_tags.txt` had them. The testbench had read the tags with `$sscanf` into elements of an unpacked array, which Verilator left at zero for the slot columns and not for the plane columns. We now read into plain variables and copy them into a fixed-size table. The scene then passed with 32 passed, 0 failed, and the full-grid scene passed on its first run.

| Run | Grid | Result |
|---|---|---|
| slot tags read into array elements | 32 x 256 | 24 passed, 8 failed, every track broken after one step |
| slot tags read into variables | 32 x 256 | 32 passed, 0 failed |
| same, full grid, state files read with `$fscanf` | 2,048 x 1,024 | 160 passed, 0 failed in 431 s |
| same, state files checked character by character | 2,048 x 1,024 | 160 passed, 0 failed in 441 s, and in 385 s on a less loaded machine |

The state loader then changed, because `%h` in `$fscanf` takes x and z digits, which Verilator's two-state values turn into zero. A line `00000zz 00000012` was accepted as word 0. Every character is now checked, and the same line fails the run (`sdram a: ERROR unparsed line`). The last row of the table is the final testbench, and the result above is its second run.

## Checks seen failing

* The testbench fails on an unparsed state line, shown with the line above in a copy of the reduced-grid case.
* The testbench fails on a tag clear after the load, shown by adding a `CONTROL` write that resets SDRAM B in the middle of the reduced-grid case (`a tag clear after the preload`).
* The model's self-check (`make -C model test`) generates the reduced-grid scene and requires its check to fail with every loaded backpointer set to zero (22 passed, 8 failed) and with a tag file cut short, and to pass again with the files restored.
* The check that no row of the run closes before the tags are in was not seen failing.

## Not covered

The loaded rows never went through the SDRAM write path or the completions that set their tags, and the antenna never locked through its interval filter. Those are covered only by the scenes from power-up. The run was made at 60 rpm only, without lane busy times, link faults, resets or drifting clocks. The reduced-grid version runs in CI (23 s of simulation with the smoke testbench build).
