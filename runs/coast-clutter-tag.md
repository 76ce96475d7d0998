# Coast scene, clutter tag after a cut row

The `coast` scene failed on the merged mask tree (commit 2ea1ea9) with
one video packet off on both ports:

```
FAIL port a rotation 6 row 10 line 445: video differs from byte 165
FAIL port b rotation 6 row 10 line 446: video differs from byte 165
498 passed, 2 failed
```

Cells 153, 236 and 244 of that row came out one video count high (24, 9 and
9 against 23, 8 and 8). Every other packet matched, window flags included.

## Cause

The scene resets SDRAM B in rotation 5 row 10, which is the row being binned
at the loss. That row took its setting with the old loss count, so the
normalizer marked it and skipped its clutter write-back, and the model rightly
leaves its clutter tag clear, so rotation 6 row 10 must seed and give `z = 0`.
The sequencer instead pushed every normalized row into the clutter completion
queue at normalize start. The cut row's entry therefore sat at the head of the
queue, the completion of row 11's write set row 10's tag, and each later
completion validated the row before its own. Rotation 6 row 10 then read the
clutter row left in SDRAM B from rotation 4 (the testbench parts keep their
contents over a controller reset) against x at the sea mean, and a few cells
with a low learned level got `z > 0`.

The image was wrong. The specification says that only the completed
write-back sets a clutter tag and that a row whose clutter row is not written
is seeded on its next visit. The same fault follows any row that gives up its
clutter read or write on the bus B time-out.

## Fix

A row now enters the clutter completion queue when bus B takes the
normalizer's write command (`clutter_issued`, registered in `tbd_top` beside
`clutter_done`), so the queue holds exactly the writes in flight. The
normalizer is unchanged.

The sequencer developer testbench gained a behavioural write-back that one row
skips, and checks `normalize_seed` of every updating start against the tags
that the completions leave. On the old push point it reports
`row 1 starts with seed 0, its clutter tag is 0`.

## Results

| Check | Before (2ea1ea9) | After |
|---|---|---|
| `tests/run_case.sh coast` | 498 passed, 2 failed | 500 passed, 0 failed |
| Bus B reads in `coast` | 18,905 | 18,777, one clutter row fewer for the seeded row |
| `make -C tb/dev/sdram sequencer`, skipped write-back | not covered | PASS, fails on the old push point |

Also run after the fix: `make lint`, `make unit`, `make -C model test`,
`make -C tb/dev/front normalizer_mask clutter_normalizer`, and the `smoke`,
`resets` and `commands` scenes. Not run: synthesis and place and route of the
changed sequencer, and a top-level case with a bus B time-out.
