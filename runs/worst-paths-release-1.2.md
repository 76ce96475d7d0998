# Worst paths of release 1.2 and run R on grade 7, with the port crossings placed

`scripts/worst_paths.py --cross-unit-fails` of commit 4ee1f87 was run on the routed folders of release 1.2 (commit fa25be2, grade 8, seeds 1 to 4) and of run R on grade 7 (commit 6751aa8, seeds 1 and 2), read in place without routing again. The RTL of both commits is the same. Each run took 15 to 18 s with six running side by side. The worst path of every clock agrees with nextpnr within 0.010 ns.

## Cause

On seeds 2, 3 and 4 the listing of commit 701fd96 stopped with an error on a flop it could not place:

```
worst paths: ERROR, cell u_eth_b.u_rx.write_word_TRELLIS_FF_Q_8_DI_LUT4_Z_..._TRELLIS_FF_Q_1: may be in ['g_port[1]', 'u_eth_b'], units ['Ethernet B', 'port B crossings']
worst paths: ERROR, cell u_eth_a.u_rx.frame_end_LUT4_Z_C_..._TRELLIS_FF_Q_1: may be in ['g_port[0]', 'u_eth_a'], units ['Ethernet A', 'port A crossings']
```

Both are `target_data` flops of a port's `u_rx_config_sync` (`tbd_bus_sync.sv` line 45), whose input is `g_port[1].u_rx_config_sync.held[167]` (and `held[127]` of port A). The bus synchronizer is a library module that `eth_port` uses too, and `reset_rx_b` leaves both the port and its crossings, so the cell name and the pins vote. Yosys had built the flop's name and its output net from `u_eth_b.u_rx.write_word` through a chain of 36 cells, so those two votes went to the port and the input and enable nets to the crossings, a tie. Once this flop was placed, seed 3 stopped on a second one, the last stage of the RX B reset synchronizer in the clock and reset controller, which had taken the name of a reset input of port B's command FIFO and tied with its own `u_clock_reset.u_rx_b_reset.chain[1]` input in the same way.

The flops of the `g_port` generate block itself (the close level copies) have `tbd_top.sv` as their only source and were listed as top level. On grade 7 seed 1 this marked the close copy of RX B into its own command slice as a cross-unit path.

## Fix

Names from the RTL now vote first, and the names that Yosys builds from a neighbour's name and a cell type join only when those give no single leader. A flop whose source line lies inside a named generate block of `tbd_top` belongs to that block's copies (`g_port[0]` or `g_port[1]`), which its reset or the vote then tell apart. The lines are read from the checked-out RTL, and a flop whose line does not start a process there stops the run. A flop that only built names point to still stops the run when they tie.

## Results

| Run | Before | After | Cross-unit paths after (clock, ranks) |
|---|---|---|---|
| grade 8 seed 1 | listed, FAIL | listed, FAIL, unchanged | update 4 (top level to sequencer) |
| grade 8 seed 2 | ERROR | listed, FAIL | RX B 2 (ranks 9, 10) |
| grade 8 seed 3 | ERROR | listed, FAIL | update 4, RX A 1 (rank 20), RX B 11 (ranks 5 to 19) |
| grade 8 seed 4 | ERROR | listed, FAIL | update 4, RX A 1 (rank 12) |
| grade 7 seed 1 | listed, FAIL | listed, FAIL | update 4, RX B 0 (was 1) |
| grade 7 seed 2 | listed, FAIL | listed, FAIL, unchanged | SDRAM 1 (crossing B to SDRAM B) |

The listings of grade 8 seed 1 and grade 7 seed 2 are identical before and after. On grade 7 seed 1 one line changed:

```
before     3   2.305 eth_b_rxc      top level              port B crossings       CROSS
after      3   2.305 eth_b_rxc      port B crossings       port B crossings
                from close_rx_b_control_TRELLIS_FF_DI/CLK
```

The new listings show two kinds of cross-unit path on the receive clocks. The RX configuration word leaves its synchronizer's flops and reaches the receiver's address compare through logic (seed 2 RX B at 3.59 ns of slack, seeds 3 and 4 RX A at 3.31 and 3.36 ns). On seed 3 the RX B reset synchronizer of the clock and reset controller drives the reset pins of port B's command FIFO at 3.40 to 3.52 ns of slack. Both have more than 40% of the 8 ns period in hand, and neither is changed here.

All TRELLIS_FF and DP16KD cells of grade 8 seeds 1 and 2 and grade 7 seed 1 were also placed with both versions of the script. The attributions that changed outside the listings were checked for the larger groups only (counter bank snapshot flops once put in the register bus, crossing A's `offered_command` named after crossing B, the close copies), and each now follows its RTL-named input or output register. The smaller groups were not checked one by one.
