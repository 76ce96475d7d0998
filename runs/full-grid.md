# Full-grid runs at 60 and 63 rpm

The two release scenes `tests/cases/release/full_grid_60rpm.scene` and `full_grid_63rpm.scene` ran through the pin-level testbench at the full grid (2,048 azimuths x 1,024 range cells x 16 hypotheses, `AZ_BITS` 11, `RANGE_BITS` 10), each with `LANE_BUSY=1 tests/run_case.sh <scene>`, which is what `make -C tb full-grid` runs. The RTL was that of commit a75c795, and the two scenes ran side by side, one core each. Each scene gives one scan after the first north and the 8-row tail, so its last 16 rows cross north with a full scan of predecessors.

## Result

| Scene | Simulated | Wall clock | Model comparison | Rows timed | Lane busy per row | Row period | Busy fraction |
|---|---|---|---|---|---|---|---|
| 60 rpm | 1,006.5 ms | 10,221 s | 4,124 passed, 0 failed | 2,053 | 36,902 cycles | 53,680 cycles | 0.687 |
| 63 rpm | 957.0 ms | 9,756 s | 4,124 passed, 0 failed | 2,053 | 36,902 cycles | 51,040 cycles | 0.723 |

The model comparison covers the video packet of every row on both ports (2,060 rows each) and the four register replies. No plot is expected, because a track needs three scans. The lanes took the same 36,902 update cycles on every row, so the busy fraction is the same on every row of a scene, and no row overran. At 63 rpm there is 28% of the row left. The last 16 rows at 60 rpm, as `tb/top/lane_busy_report.py` prints them, are azimuths 2,038 to 2,047 of scan 1 and 0 to 5 of scan 2:

```
60 rpm, last 16 rows
     time_ns     busy   period  fraction
   999041844    36902    53680     0.687
   ...
  1005874053    36902    53680     0.687
  1006362053    36902    53680     0.687
2053 rows, busy fraction at most 0.687
PASS full_grid_60rpm (10221 s)
```

The testbench's summary of the 60 rpm run:

```
tb: link sweeps 4125, acp 4125
tb: port a sent 4 received 2065 aborted 0 arp 1 probes 0
tb: port b sent 2 received 2063 aborted 0 arp 1 probes 0
tb: sdram a reads 16891904 writes 16834560 refreshes 258027 retention 0
tb: sdram b reads 3652 writes 9469440 refreshes 258027 retention 0
tb: 0 errors
```

## Second run on commit a8d0ed1

The 63 rpm scene was run again on the RTL of commit a8d0ed1, which adds the SDRAM launch stage and write buffers, the slices between the crossings and their clients and the boot control fixes. It passes as before: `PASS full_grid_63rpm (10270 s)`, 4,124 passed, 0 failed, lanes busy 36,902 cycles on every one of 2,053 rows (0.723). The 60 rpm scene on that tree had reached 964 ms of its 1,006.5 ms when this record was written, so it has no result here. The later changes to commit b13b2fa (the late count of write command words in the crossing and the transmitter's index compare) have been run at the reduced grid only.

## Verilator threads

The full-grid testbench was built three times from commit 166d6c3 with Verilator 5.046, as `make -C tb top AZ_BITS=11 RANGE_BITS=10` builds it for these scenes, once as it is and once each with `VERILATOR_TOP_FLAGS="--threads 2"` and `"--threads 4"`. Verilator accepts `--threads` together with `--timing`, and the threaded models have 2 and 4 threads with their eval split into mtasks. Each build took 36 s. The 60 rpm scene was generated once by `tbd_model generate`, copied into three folders, and the three binaries ran side by side for 480 s of wall time each, as `timeout 480 tb_top +case=<folder> +lane_busy=<folder>/lane_busy.txt`. Progress is the simulated time of the last row in `lane_busy.txt`, which is flushed at every row, sampled every 30 s. The rate is taken from 180 s to 481 s, when all three runs were past their first rows.

| Build | Simulated at 481 s | Rate, 180 s to 481 s | Against one thread |
|---|---|---|---|
| No `--threads` | 31.34 ms | 63.2 us/s | 1.00 |
| `--threads 2` | 21.58 ms | 40.5 us/s | 0.64 |
| `--threads 4` | 16.70 ms | 32.4 us/s | 0.51 |

The load average was 10.4 to 12.3 until 420 s and rose to 19.7 by the end, on 15 cores, and seven of those threads were the three runs. The 34 rows that the slowest run reached are the same in all three `lane_busy.txt` files, 22 of them with lane work of 36,902 busy cycles each, so the threaded models behave alike and are only slower. We expect that each edge of the five clock domains and the board models evaluates too small a part of the design to pay for the synchronization between threads, but this was not profiled. An earlier 90 s trial of `--threads 4` on the same scene gave 66 us/s against 105 us/s for one thread, which agrees. The full-grid scenes therefore stay on the single-threaded build. The smoke scene was not run with a threaded build, and no scene ran to its end in this comparison.

## Notes

The simulation ran at about 100 us of device time a second with two runs and other jobs on the machine.

Not covered by these runs: plots and backtracks at the full grid (they need three scans, about 8 h of simulation each), the clutter map read back over a whole scan (bus B saw 3,652 read words in the run), link faults, resets and drifting clocks, which the reduced-grid scenes cover.
