# Model unit tests and checker on planted faults

`make -C model test` runs the unit tests and then `model/tests/check_self.sh`. Both pass:

```
120 passed, 0 failed
15 passed, 0 failed
```

## Checker

`check_self.sh` generates the smoke scene, writes the model's own frames with `tbd_model predict` and gives them to `tbd_model check` as `received.txt`, first unchanged and then damaged. The checker must pass the first and fail every other. It caught each damaged file:

| received.txt | First failure reported |
|---|---|
| the model's frames | none, `166 passed, 0 failed` |
| one video byte changed | `port b rotation 1 row 13 line 40: video differs from byte 30` |
| one frame removed | `port b rotation 1 row 18: video missing` |
| one frame repeated | `port b line 51: extra video rotation 1 row 18` |
| one plot record changed | `port a rotation 2 row 5 line 89: plots differ` |
| one reply value changed | `reply line 165 differs, expected 5443000182...` |
| an unparsed line added | `received.txt line 167 not understood or not a valid packet` |
| empty file | `received.txt is empty`, then every mandatory packet missing |
| no file | `no received.txt` |

It then generates every scene in `tests/cases` and checks it against its own prediction, which all six pass.

To see the windows at work we built a copy of the model whose link relock comes later than the model assumes, generated the disrupt scene with it and gave its frames to the checker of the unchanged model. The sweeps were identical in both runs, so the copy stands for an image that is right but slower to relock.

| Relock after a watchdog expiry | Rows that differ | Checker result |
|---|---|---|
| 10 us, as the model assumes | none | `816 passed, 0 failed` |
| 130 us, one row later | visits 86 and 115 invalid | `814 passed, 0 failed` |
| 370 us, three rows later | visits 86 to 88 invalid, 89 past the window | `752 passed, 62 failed` |

A relock one row late falls inside the window, the checker takes the image's flags for those rows and every later row still compares exactly. Three rows late runs past the window and is reported. How the checker fares on real image output has not been tried, because the pin-level testbench had not produced a `received.txt` when this was run.

## Unit tests

`make -C model mutants` builds ten copies of the model, each with one line changed, and requires the unit tests to fail on every copy. All ten were caught:

| Fault | Unit test result |
|---|---|
| tie takes the higher candidate index | 112 passed, 8 failed |
| RECIP rounded up | 116 passed, 4 failed |
| azimuth table step at pair 88 | 102 passed, 18 failed |
| sequence distance 32,768 counted as new | 118 passed, 2 failed |
| local maximum ignores cells earlier in the same row | 118 passed, 2 failed |
| backtrack reads the next slot | 116 passed, 4 failed |
| clutter update with a logical shift | 116 passed, 4 failed |
| window rows always read from the current plane | 112 passed, 3 failed |
| slot taken from the unwrapped rotation | 119 passed, 1 failed |
| no saturation of `q` | 119 passed, 1 failed |

A seeding fault (seeding with `x` instead of `max(x, CMIN)`) was tried first and is equivalent: the divisor and the clutter update both floor at `CMIN` anyway, so no output changes. It was replaced by the `q` saturation fault.
