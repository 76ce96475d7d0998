# Eye trainer enables from flags

On grade 7 the worst SCLK paths of the link ran through `link_eye_trainer`.
They started at the 13-bit `position` counter, went through the carry chains
of its window, step and slot compares (`in_window`, `position == TAP_CYCLES - 1`,
`position < STEP`, the two CENTRE compares) and then fanned out into the clock
enables of `run`, `index` and the pass and best registers.

We now keep each of those decisions in a flop. A flag is set from the counter
one cycle ahead, so `position == K - 1` registered stands for `position == K`,
and the window is opened and closed by two such equality flags. The first and
last index and the up-to-centre test are flags updated with `index`. The pass,
extend and narrow tests are registered compares, which is safe because the
best run only changes at the end of a tap slot and is read a slot later.
Every enable now starts at a flop and goes through one or two LUTs. The
training length and every output are unchanged.

## Equivalence

A lockstep testbench ran the previous trainer (commit 7f1a874, renamed in the
simulation build folder) and the new one on one clock, reset and nibble
stream, and compared `delay_loadn`, `delay_move`, `trained`, `narrow`, `tap`
and `width` every cycle. The stream mixes noise, full idle streams and idle
stretches placed within two cycles of the first and last full run that the
window allows, and each training's eye is drawn at random. Every training
starts with a reset from DONE, and every third one is cut by a reset at a
random cycle, every other time within CENTRE. The testbench needs the old
trainer, so it is not kept in the repository.

| Configuration (Icarus) | Seeds | Trainings | Cycles | Trained, narrow | Resets in SCAN, CENTRE | Mismatches |
|---|---|---|---|---|---|---|
| short (80 dwell words, 8 run words, 4 taps) | 1 to 4 | 48 | 2,807,693 | 41, 7 | 8, 8 | 0 |
| product size (1,100 dwell words, 64 run words, 16 taps), one eye tap in 16 on a window edge | 5, 6 | 12 | 8,862,732 | 7, 5 | 2, 2 | 0 |
| product size, one eye tap in 4 on a window edge, every cut reset at a random cycle | 1 to 4 | 24 | 16,734,972 | 3, 21 | 8 in all, not logged | 0 |

The testbench also asks for at least one trained lane in a run. Seeds 1 and 3
of the last row gave none, because the passing runs stayed short, so they
count as failed runs of the testbench although no output differed.

Each planted one-cycle slip in a copy of the new trainer failed the short
configuration (seed 1, four trainings):

| Slip | Mismatching cycles |
|---|---|
| window opens one cycle late | 637 |
| centre end one cycle late | 4 |
| step pulse one cycle longer | 864 |
| window closes one cycle early | 1,677 |

A window that closes one cycle late is not visible at the outputs, because
the run it allows completes on the same edge that judges the tap.

## Timing

All runs use seed 1. The trainer alone was placed with `flow/ooc/run_ooc.sh`
and a list file naming `tbd_pkg.sv` and `link_eye_trainer.sv`, and the whole
receiver with `flow/ooc/link.sh`, both at a 160 MHz target.

| Run | Grade | Before (7f1a874) | After (bf3a233) | Limiting path after |
|---|---|---|---|---|
| trainer alone | 7 | 183.79 MHz | 191.24 MHz | `pass_length + 1 > best_length` into `extends_best` |
| `flow/ooc/link.sh` | 7 | 157.60 MHz, fail | 158.05 MHz, fail | block RAM output of the sweep buffer into `stage_word` |
| `flow/ooc/link.sh` | 8 | 183.42 MHz | 182.42 MHz | IDDRX2F output through the idle check |

Before the change the trainer alone was limited by the same extend compare
feeding the `best_start` enable. On the receiver's pins no path into a
trainer enable limits either grade. At grade 8 the limit is the trainer's
idle check behind the IDDRX2F, which this change leaves alone. At grade 7 it
is in the sweep buffer (a carry chain before, the 5.05 ns block RAM
clock-to-output after):

```
Info:   clk-to-q  5.05  5.05 Source u_core.u_buffer.memory.0.1.DOB2
Info: 5.25 ns logic, 1.07 ns routing
ERROR: Max frequency for clock '$glbnet$sclk$TRELLIS_IO_OUT': 158.05 MHz (FAIL at 160.00 MHz)
```

The receiver grew from 918 to 948 LUT4 and from 795 to 833 flip-flops.

## Not run

The whole image was not placed again at grade 7 or 8, so the effect on the
full-image SCLK figure is not measured here. Only seed 1 was run out of
context.
