# Full image, place and route on grade 7

The netlist of run B in `runs/pnr-full-grade8.md` (commit e1ec86e) placed and routed with `--speed 7`, seed 1, the same flow and constraints. It gives the starting point of the second release, which keeps the board, the pinout and every rate. The pipeline restructuring that the second release needs has not started.

| Clock | Target (MHz) | Grade 8, run B | Grade 7 |
|---|---|---|---|
| update | 110 | 81.24 | 68.04 |
| SDRAM | 100 | 71.54 | 67.39 |
| RGMII TX | 125 | 135.48 | 121.71 |
| RGMII RX A / B | 125 | 172.68 / 186.36 | 155.11 / 144.84 |
| link SCLK | 120 | 135.01 | 114.38 |
| control | 50 | 86.21 | 70.44 |

Placement took 258 s and routing 2,235 s. nextpnr listed no hold violation.

```
Info:   clk-to-q  5.05  5.05 Source u_sweep_fifo.memory.0.0.DOB17
Info: 6.09 ns logic, 8.61 ns routing        (update, into the update counters' copy register)
Info:   clk-to-q  0.46  0.46 Source u_sdram_b.selected_TRELLIS_FF_Q_1.Q
Info: 3.11 ns logic, 11.73 ns routing       (SDRAM, round-robin choice into the client FIFOs of bus B)
```

On grade 7 a block RAM takes 5.05 ns from clock to data without its output register, so every path that starts at a FIFO or window block read loses half the cycle before any logic. The crossing FIFOs read their block RAM straight into the consumer's logic. The lane array already registers its window reads next to the blocks, and its out-of-context figure on grade 7 (152.5 MHz) holds. The link SCLK and RGMII transmit clocks, which pass on grade 8, fail here by 5% and 3%.

Next steps for the second release, in order: use the block RAM output registers in `tbd_async_fifo` and `tbd_sync_fifo` with a prefetch stage, give bus B's controller a registered request stage and place its crossing next to it, and register the remaining unit-to-unit streams. Seeds 2 to 4 were not run.
