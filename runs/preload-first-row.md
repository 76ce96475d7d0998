# Preloaded scenes after the binner's first-row change

Commit e90f200 made the binner open a row at its first antenna state after a reset only while azimuth lock is held. At power-up the antenna is unlocked, so no row opens until the testbench forces the preload state, and the row that state names is then the first row after reset and closes invalid (specification, Binning). The testbench of the preloaded scenes waited for the row open since reset to pass the lane stage before it loaded the row tags, and that row no longer exists. On b867812 the reduced-grid `preload` scene failed:

```
1980145 ns tb: ERROR a row of the preloaded run closed before the row tags were loaded
2260010 ns tb: ERROR the row open at the preloaded start never passed the lane stage
FAIL port b rotation 4 row 29 line 6: video differs from byte 10
FAIL port b rotation 5 row 0: plots missing
6 passed, 22 failed
```

We now open every preloaded run one row ahead of the scene's first row. The model puts the `preload` event at that row's even ACP edge, closes the row invalid and writes its stores from before it, so the rows that the scene names are still checked as good rows. The testbench loads the tag table three update cycles after the locked antenna state crosses into the update domain, once any whole-table clear has swept. It keeps the checks for a tag clear after the load and for a row of the run closing before it, and it also fails a run in which the sequencer serves any tag-port op before the load. How the state is loaded is in the verification document (Starting from a preloaded state).

## Result

| Scene | b867812 | This change |
|---|---|---|
| `preload` (32 x 256) | 6 passed, 22 failed | 32 passed, 0 failed, 66 s |
| `mask_preload` (32 x 256) | not run | 28 passed, 0 failed, 13 rows checked for the mask setting, 60 s |
| `release/full_grid_preload` (2,048 x 1,024) | not run | 162 passed, 0 failed, 960 s |
| `smoke` (32 x 256) | not run | 162 passed, 0 failed, 182 s |

The full-grid run was `CASE_TIMEOUT=7200 tests/run_case.sh tests/cases/release/full_grid_preload.scene` with one core, beside a testbench build on three. The model wrote 73 rows (72 valid), 71 video and 8 plot packets, and the run opens at row 2,015 of rotation 4:

```
full_grid_preload: 8165 rows before the start at rotation 4 row 2015, stores of rows 2007 to 47 written
5612010 ns tb: antenna sync set to rotation 4 count 4030, locked
5612099 ns tb: row tags preloaded
tb: 0 errors
162 passed, 0 failed
```

`make -C model test` gives 274 passed and 77 passed in its self-check.

## Checks seen failing

* In a copy of the testbench that waits 15,000 update cycles instead of three before the load, `preload` fails with 20 passed, 12 failed, and both load checks fire:

  ```
  1980145 ns tb: ERROR a row of the preloaded run closed before the row tags were loaded
  1980208 ns tb: ERROR the row tag table was used before the row tags were loaded
  1996435 ns tb: row tags preloaded
  ```

* A copy that waits 300 cycles passes (32 passed). The sequencer's first tag-port op comes only after the run's first row has closed, so a late load goes unseen until then, and the op check fires 63 ns after the row-close check rather than ahead of it.

## Not run

The full-grid scenes in parts (`make -C tb full-grid`), which also start from preloaded stores, were not run with this change, nor was CI as a whole. In those parts the row that a part opens ahead of its first is the last row of the part before, which checks it as a good row.

## Later

Commit d7318d0 makes the binner judge a row that an edge opens after an unlocked start like any other row, so the row that the preload state names is good. Commit b5c4426 therefore opens the run at the scene's first row again and checks it: `preload` gives 28 passed, 0 failed with 12 rows (12 valid) from row 28 of rotation 4, and `mask_preload` 26 passed, 0 failed (`runs/release-3.2.md`).
