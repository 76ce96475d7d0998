# Ethernet port out of context at 166.7 MHz

`flow/ooc/eth.sh` places one `eth_port` on the PHY A pins of the pin plan, with the project's `clock_pll`, and routes it on the LFE5U-85F CABGA756, speed 8. The 25 MHz input is constrained at 33.333 MHz, so the PLL's 125 MHz transmit output is timed at 166.67 MHz and RXC is constrained at the same rate, a third over the product's 125 MHz. The control clock follows at 66.67 MHz. The script makes two runs. In the loop run, commands come back as replies through `tbd_async_fifo`, connected as in `tbd_top`. In the pins run, the command and reply streams go to spare bank 6 pins, which times the port's own paths alone. The script fails when any clock of either run misses its target. Utilization is from `eth_port` synthesized alone.

## First runs

The first version reached 78.12 MHz on the transmit clock and 105.51 MHz on RXC (seed 1, loop run). On transmit, the FCS was computed in the same cycle as the byte was picked from the block RAM output and the header, and the IPv4 header checksum added nine words in one cycle. On receive, the UDP length fed the payload-byte compare and the ring-buffer write address, and the whole frame decision fed the commit in the cycle the frame ended.

We put every transmitted byte through three registers (token with header byte and store read, selected byte, output with FCS), read the stores through the block RAM output register, summed the header one registered word a cycle, and precomputed the last-byte indices of replies and packets from their length fields. On receive, writes are registered, positions in the first 43 bytes are one-hot, expected address bytes are looked up one byte ahead, lengths are compared before the payload arrives, the frame decision is taken two cycles after the end, and the ring buffer is read at most every other cycle through an extra register. Both the reply and packet streams are registered on entry, because they come straight out of a FIFO block RAM.

| Run, seed 1, speed 8, loop | TX (MHz) | RXC (MHz) | Limiting paths |
|---|---|---|---|
| first version | 78.12 | 105.51 | RAM output to FCS; UDP length to buffer write |
| output pipeline, registered writes | 83.42 | 125.49 | nine-word header sum; frame decision to commit |
| sum one word a cycle, decision a cycle later | 137.16 | 157.23 | store RAM output to byte mux; field checks |
| store output registered, last-byte indices precomputed | 130.98 | 161.63 | header sum word mux; ring RAM to FIFO RAM |
| word mux registered, command output registered twice | 157.78 | 159.18 | FIFO read side; ring buffer pointer compare |
| one-hot positions, inputs registered, decision split | 154.92 | 159.74 | transmit state compares; address byte select |
| transmit state compares narrowed, expected bytes registered | 158.53 | 161.08 | FIFO read side; ring pointer compare |
| half-rate ring read | 154.08 | 160.31 | FIFO read side; FIFO write side |
| length sum registered, flags for IPv4 type and length | 165.02 | 175.10 | FIFO read side; receive position |
| address bytes looked up with the position as enable | 158.25 | 165.04 | FIFO read side; ring output stage |
| header byte picked from a 42-entry array | 130.53 | 171.23 | 42-way header mux (pins run 144.63) |
| header shifted out a byte per cycle (kept) | 156.08 | 158.63 | FIFO read side; ring output stage |
| ring output offered once per word, ready only on a D input | 157.38 | 146.56 | FIFO read side; FIFO write side |
| state assignments rewritten for Icarus (final) | 180.57 | 152.79 | FIFO write side |

The 42-entry array was a step back, because the index compare and the 42-way mux came to 13 logic levels, so the header now leaves through a shift register. In the final version every limiting path of the loop run is inside `tbd_async_fifo` (`u_loop`), and the RXC figure moved down because the FIFO's own write side is now what shows.

## Final figures

Final version, speed 8, `SEED=n flow/ooc/eth.sh` for seeds 1 to 3:

| Seed | Loop TX (MHz) | Loop RXC (MHz) | Pins TX (MHz) | Pins RXC (MHz) | Control (MHz, pins) | Result |
|---|---|---|---|---|---|---|
| 1 | 180.57 | 152.79 | 183.12 | 179.12 | 234.74 | pins pass, loop RXC fails |
| 2 | 181.00 | 139.45 | 185.87 | 181.75 | 265.32 | pins pass, loop RXC fails |
| 3 | 166.81 | 133.01 | 184.40 | 187.41 | 242.01 | pins pass, loop RXC fails |

Seed 1, pins run:

```
Info: 	              DP16KD:       2/    208     0%
Info: 	        TRELLIS_COMB:    2611/  83640     3%
Info: 	        TRELLIS_RAMW:      16/  10455     0%
Info: Max frequency for clock                  '$glbnet$clk_tx': 183.12 MHz (PASS at 166.67 MHz)
Info: Max frequency for clock             '$glbnet$clk_control': 234.74 MHz (PASS at 66.67 MHz)
Info: Max frequency for clock '$glbnet$eth_a_rxc$TRELLIS_IO_IN': 179.12 MHz (PASS at 166.69 MHz)
```

`eth_port` synthesized alone (`synth_ecp5 -nowidelut`), against the budget of 2,500 LUTs and 6 EBR per port:

| Cell | Count |
|---|---|
| LUT4 | 1,706 |
| CCU2C | 310 |
| LUTs counted as in the whole-image share (LUT4 + 2 CCU2C) | 2,326 |
| TRELLIS_DPR16X4 (reply store) | 16 |
| TRELLIS_FF | 1,823 |
| DP16KD | 2 |
| IDDRX1F, ODDRX1F | 5, 6 |

The control-domain units were synthesized alone in the same way. `register_bus` takes 1,396 LUT4, 58 CCU2C, 10 TRELLIS_DPR16X4 and 631 TRELLIS_FF, and `boot_control` 593 LUT4, 30 CCU2C, 32 TRELLIS_DPR16X4 and 234 TRELLIS_FF (each with `read_slang` and `synth_ecp5 -nowidelut` as its own top). That is 2,165 LUTs by the same count, over the 1,500 that the estimate gives for register bus, antenna sync and boot control together. Most of the register bus is the read mux of the 24 counters and the address registers.

## What failed or was not checked

`flow/ooc/eth.sh` exits with an error on every seed, because the loop run misses 166.67 MHz on RXC (133.01 to 152.79 MHz), and on earlier versions on the transmit clock too. Its limiting paths are inside `tbd_async_fifo`: on the write side from the synchronized read pointer through the Gray decode and the free-space subtract to `write_accept` and the RAM write enable, and on the read side from `read_pointer` through the empty compare to the read enable. The top level uses the FIFO in the same way for the command, reply and packet FIFOs of both ports. The port's own paths pass with at least 12 MHz to spare in the pins run. The fix belongs to the common library (register the decoded pointers) and is listed for its owner. At the product's 125 MHz every run passes.

Speed grade 7, hold analysis and the port inside the whole image were not run. Out of context the harness adds a PLL, a 208-bit address shift register per clock and the loop FIFO, which are not part of the port's figures.
