# Link receiver out of context at 160 MHz

The SCLK logic of the link receiver (`link_core`) was placed and routed
alone with `flow/ooc/run_ooc.sh link 160`, which synthesizes the sources in
`flow/ooc/link.f` and runs nextpnr-ecp5 with `--out-of-context` on the
LFE5U-85F CABGA756. The product clock is 120 MHz, and 160 MHz leaves room for
the routing that the whole image will add. Out of context the clock is
routed in fabric, so these figures are a guide and not a sign-off.

## First runs

The first run reached 141.30 MHz on seed 1, speed 8. Its critical path ran
from a deskew queue's read pointer through the LUT RAM read, two 16-bit
compares with the idle and start words, and the pop logic into the queue
pointers. The aligner now marks idle and start words as it produces them
and stores the two flags with each word, so no compare sits behind the RAM
read.

The next limits came in turn from the framer's count compare, which fed the
deskew pop through `packet_end`, from the readout's last-sample compare,
which subtracted one from the sweep count, and from the block RAM's 4.26 ns
clock-to-output into the output queue. We took `packet_end` out of the pop
term (a pair popped in that cycle can only hold idle words), stored the last
index instead of the count, and added a register after the RAM with a deeper
output queue to keep full rate.

| Run, seed 1, speed 8 | Fmax (MHz) | Limiting path |
|---|---|---|
| first version | 141.30 | deskew LUT RAM read, word compares, queue pointers |
| idle and start flags stored with each word | 158.93 | framer count compare to deskew pop |
| `packet_end` out of the pop term | 153.66 | readout last-sample compare |
| last index stored | 158.81 | block RAM clock-to-output to output queue |
| register after the RAM | 169.12 | aligner window to deskew queue write |
| lock output registered (final) | 166.56 | framer to readout register enable |

## Final figures

```
       18   CCU2C
        4   DP16KD
      519   LUT4
      372   TRELLIS_FF
Info: 	        TRELLIS_COMB:     659/  83640     0%
Info: 	        TRELLIS_RAMW:      15/  10455     0%
Info: Max frequency for clock 'clk': 166.56 MHz (PASS at 160.00 MHz)
```

| Speed | Seed | Fmax (MHz) | Result at 160 MHz |
|---|---|---|---|
| 8 | 1 | 166.56 | pass |
| 8 | 2 | 182.98 | pass |
| 8 | 3 | 173.25 | pass |
| 7 | 1 | 151.10 | fail, still 26% above 120 MHz |

The unit uses 659 of its 1,500 LUT budget (TRELLIS_COMB, which counts carry
and LUT RAM cells as well) and exactly its 4 block RAMs.

## On the product pins

`flow/ooc/link.sh` places the whole `link_receiver`, with ECLKSYNCB, CLKDIVF,
DELAYF and IDDRX2F, on the product's link pins from `flow/ooc/link.lpf` and
puts its other ports on spare bank 6 pins. nextpnr promoted the edge clock to
bank 7 ECLK0, derived 240 MHz for it from the `link_clk` constraint, and
routed SCLK on a global net.

```
Info: Promoted 'eclk' to bank 7 ECLK0.
Info:     Derived frequency constraint of 240.0 MHz for net eclk
Info: Max frequency for clock '$glbnet$sclk$TRELLIS_IO_OUT': 168.10 MHz (PASS at 160.00 MHz)
```

## Not checked

The 240 MHz edge clock drives only the IDDRX2F capture, so nextpnr reports no
path on it, and the capture window at the data pins has no timing check in
this flow. Its budget needs the receiver board's skew figures, which we do
not have, and `DATA_DELAY` stays at 0 taps until then. The grade 7 run missed
160 MHz, and no run was made at grade 7 with the whole image.
