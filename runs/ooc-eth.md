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

## Grade 7

The second release keeps RGMII at 125 MHz on grade 7, and earlier full-image runs on grade 7 left the transmit clock at 124.63 and 119.90 MHz (seeds 1 and 2, `runs/pnr-full-grade7.md`). We therefore hold the port out of context to the same 166.67 MHz targets on grade 7 as on grade 8, in both runs, with `SPEED=7 SEED=n flow/ooc/eth.sh`.

The script first had to be mended, because `tbd_async_fifo` now reads through `tbd_block_ram` and the harness did not read that file, so no run elaborated. It now reads the wrapper with `-D SYNTHESIS` as `flow/synth.sh` does, and writes each run's SDF. The figures marked a4654e7 are that commit's `rtl/eth` with the mended script.

On a4654e7, grade 7 seed 1 misses every target of the port. The worst paths in both runs start at a DP16KD output that has no output register. Yosys infers the packet store and the command ring as plain DP16KD, whose clock-to-output is 5.05 ns on grade 7 against 4.26 ns on grade 8, so a 6 ns cycle leaves about a nanosecond for the route into the next flop. In the pins run the transmit path runs from the reply count through the length compare into the enables of the reply header registers (2.27 ns logic, 4.22 ns routing).

```
a4654e7 grade 7 seed 1 loop   clk-to-q  5.05  5.05 Source u_eth.u_tx.payload_memory.0.0.DOB0
a4654e7 grade 7 seed 1 loop   clk-to-q  5.05  5.05 Source u_eth.u_rx.memory.0.0.DOB2
a4654e7 grade 7 seed 1 pins   Info: 2.27 ns logic, 4.22 ns routing   (reply_count compare -> reply register enables)
```

The fixes, in the order in which they were made:

* The packet store and the command ring are `tbd_block_ram` instances, read through the DP16KD output register (0.84 ns clock-to-output on grade 7). The store's two read edges are the two registers that the transmit pipeline already had. The ring read now takes two edges, and a word is still moved to the command FIFO every other cycle.
* The header fields of a reply or packet are loaded in blocks of their own, without the end-of-frame term. A stored reply or packet is judged in the cycle after its last byte, from a completion flag registered at that byte, and `ready` stays low for that cycle. The stores are cleared from a registered copy of the last FCS cycle.
* The 336-bit header shift register is loaded in the last preamble cycle from one registered select and shifts on every other cycle, so it has no enable.
* The IPv4 and UDP lengths are registered a cycle after `data_length`, the body after byte 41 is marked by a flag, and the header word mux has its own copy of the PREPARE index.
* On receive the ring fill is registered before its compare, the header-byte choice, the IPv4 length and the last payload byte are all compared a byte ahead, and the UDP length checks and commit sum are split over bytes 40 and 41.
* The received byte passes a second register in `eth_rgmii_rx`, because the first sits by the pins and a 1.78 ns route from it into the field checks failed seed 3.

| Step, grade 7 seed 1 | Loop TX | Loop RXC | Pins TX | Pins RXC | Limiting path of the worst clock |
|---|---|---|---|---|---|
| a4654e7 | 160.15 | 158.28 | 154.27 | 159.69 | store and ring DP16KD output; reply length compare |
| block RAM output registers (not committed) | 172.47 | 165.02 | 137.46 | 175.47 | end of frame into the reply header enables |
| header fields alone, registered end of frame, header load (not committed) | 155.67 | 172.06 | 171.61 | 179.60 | reply length compare into the count enable |
| judged a cycle after the last byte, c5e1711 | 180.25 | 188.11 | 177.02 | 183.35 | IPv4 length adder into the word mux |
| lengths registered, completion flags, b3d76dc | 178.86 | 191.83 | 173.28 | 186.32 | header word mux |
| second receive register, own index copy, f9205f1 | 184.43 | 181.26 | 187.48 | 168.35 | receive byte into the field checks |

Figures are MHz. On c5e1711 seeds 2 and 3 passed (loop TX 176.93 and 167.76, lowest RXC 178.00), and on b3d76dc seed 3 failed the loop RXC at 161.68 MHz, which the second receive register fixed.

## Grade 7 and 8 figures

`SEED=n SPEED=g flow/ooc/eth.sh`, every figure in MHz against 166.67 for TX and RXC and 66.67 for control. Before is a4654e7 with the mended script, after is f9205f1.

| Grade, seed | Version | Loop TX | Loop RXC | Pins TX | Pins RXC | Control (loop, pins) | Result |
|---|---|---|---|---|---|---|---|
| 7, 1 | before | 160.15 | 158.28 | 154.27 | 159.69 | 225.48, 242.37 | fails |
| 7, 2 | before | 156.15 | 158.45 | 158.83 | 160.36 | 226.09, 228.89 | fails |
| 7, 3 | before | 152.04 | 161.86 | 162.00 | 159.69 | 202.14, 213.63 | fails |
| 8, 1 | before | 186.36 | 188.64 | 176.06 | 181.88 | 259.00, 254.58 | passes |
| 7, 1 | after | 184.43 | 181.26 | 187.48 | 168.35 | 203.29, 207.30 | passes |
| 7, 2 | after | 191.53 | 182.65 | 197.63 | 186.29 | 225.12, 250.56 | passes |
| 7, 3 | after | 200.92 | 178.25 | 185.77 | 186.19 | 230.26, 228.26 | passes |
| 8, 1 | after | 213.63 | 188.25 | 204.75 | 200.64 | 260.35, 257.33 | passes |
| 8, 2 | after | 228.89 | 222.67 | 222.47 | 210.75 | 249.69, 250.31 | passes |
| 8, 3 | after | 221.88 | 195.69 | 211.95 | 196.04 | 266.45, 255.89 | passes |

The lowest grade 7 figure is now 168.35 MHz (RXC, seed 1, pins run), 35% above 125 MHz. Its path starts at the second receive register, which the placer still put by the pins (X99, 30 columns from the checks), and goes through the byte compare against the expected address byte into the enable of an address check flag (1.50 ns logic, 4.44 ns routing). The worst transmit paths on grade 7 are the packet completion flag and the reply header enables, with 0.58 to 1.02 ns of slack.

`eth_port` synthesized alone on f9205f1 takes 1,695 LUT4, 318 CCU2C (2,331 LUTs by the whole-image count, 2,371 on a4654e7), 1,946 TRELLIS_FF, 16 TRELLIS_DPR16X4 and 2 DP16KD, so the two extra stages and the completion flags cost 49 flops and no block RAM.

Lint, the host testbenches (`make -C tb/dev/host`, 6 passed including mdio), the RGMII capture testbench, the unit testbenches (10 passed) and `make smoke` pass on f9205f1, and `tb/dev/host/mutants.sh` catches 8 of 8 planted faults on f9205f1. The receive path from the pins to the command FIFO is two RXC cycles longer (the second receive register and the ring's output register), and a stored reply or packet waits one more transmit cycle before its frame starts. No figure in the documents depends on either.

## Payload FIFO in front of the port

In `tbd_top` the transmit clock also reads the two payload FIFOs (`tbd_async_fifo`, 4,096 words, two DP16KD with an output row mux). `MODES=payload flow/ooc/eth.sh` runs the loop with such a FIFO in front of the packet input, written on the PLL's update clock (146.67 MHz here). It is not one of the script's default runs, because its limits lie in the common FIFO and because the static placer did not converge on three of its five runs. The figures below are for the `rtl/eth` of f9205f1, with the harness of the commit that adds this record (the payload run of f9205f1 instantiated the update reset twice and did not elaborate).

| Grade, seed | TX | RXC | Update | Control | Limiting TX path |
|---|---|---|---|---|---|
| 7, 1 | 179.12 | 186.88 | 188.04 | 217.82 | `u_loop` Gray pointer synchronizer into its decode register |
| 7, 3 | 192.38 | 178.19 | 197.51 | 208.59 | the same |
| 7, 2; 8, 1; 8, 2 | | | | | placer stopped by hand after about 4,000 iterations, penalty still rising |

An earlier payload run of b3d76dc on grade 7 seed 1 reached 162.84 MHz on TX, limited inside the payload FIFO's read side (`read_pointer` through the empty compare and `issue` into the row enable of a DP16KD, 1.80 ns logic, 4.34 ns routing). With the write side on the control clock instead, the placer did not converge on either grade. The FIFO's read side therefore times between 162.84 MHz and well over 166.67 MHz on grade 7, depending on placement, which leaves at least 1.8 ns at 125 MHz.

## Whole image on grade 7

`make synth` and `make pnr SPEED=7 SEED=n` on f9205f1, seeds 1 and 2, routed with only the update and link clocks missing, and nextpnr listed no hold violation. Every RGMII clock passes, and none is limited by the port.

| Clock | Target (MHz) | b13b2fa seed 1 | b13b2fa seed 2 | f9205f1 seed 1 | f9205f1 seed 2 |
|---|---|---|---|---|---|
| RGMII TX | 125 | 124.63 | 119.90 | 133.21 | 131.63 |
| RGMII RX A / B | 125 | 149.48 / 154.94 | 158.83 / 143.55 | 143.78 / 164.45 | 178.28 / 158.70 |
| update | 110 | 98.47 | 89.13 | 96.85 | 92.40 |
| link SCLK | 120 | 120.89 | 125.83 | 113.92 | 114.65 |
| SDRAM | 100 | 93.30 | 97.65 | 100.54 | 102.07 |
| control | 50 | 75.25 | 74.02 | 77.05 | 71.66 |

The other clocks moved with the work on other units between the two commits. On both seeds the transmit path now runs inside `u_payload_fifo_b`, from the synchronized write pointer through its Gray decode of 13 bits into the decoded-pointer register (2.75 ns logic, 4.85 and 4.76 ns routing). The RX A path of seed 1 is the same decode on the write side of the command FIFO (`g_port[0].u_command_fifo`, 2.33 ns logic, 4.62 ns routing). Neither lies in `rtl/eth`.

```
seed 2  Info: Max frequency for clock                  '$glbnet$clk_tx': 131.63 MHz (PASS at 125.00 MHz)
seed 2  Info:   clk-to-q  0.46  0.46 Source u_payload_fifo_b.write_gray_sync.stage_TRELLIS_FF_Q.Q
seed 2  Info: 2.75 ns logic, 4.85 ns routing
seed 1  Info: Max frequency for clock '$glbnet$eth_a_rxc$TRELLIS_IO_IN': 143.78 MHz (PASS at 125.00 MHz)
```

## What failed or was not checked on grade 7

On f9205f1 every clock of both default runs passes on grades 7 and 8, seeds 1 to 3. Out of context, seed 4 and hold analysis were not run, and the whole image was run on grade 7 seeds 1 and 2 only. Grade 8 seeds 2 and 3 of a4654e7 were not rerun. The whole image still misses the update clock (96.85 and 92.40 MHz against 110) and the link SCLK (113.92 and 114.65 MHz against 120) on grade 7, outside the port. The payload run did not place on grade 7 seed 2 and grade 8 seeds 1 and 2, and the paths that limit it lie in `tbd_async_fifo`, which this work did not change.

## Split pointer decode in the payload FIFOs

On a907eba, grade 7 seed 2 of the whole image, the transmit clock missed at 119.65 MHz inside `u_payload_fifo_a`. The path ran from the synchronized write pointer through the 13-LUT serial Gray decode into the decoded-pointer register, placed in a corner of the die (tiles 97 to 99, rows 43 to 47).

```
Info: Max frequency for clock                  '$glbnet$clk_tx': 119.65 MHz (FAIL at 125.00 MHz)
Info:   clk-to-q  0.46  0.46 Source u_payload_fifo_a.write_gray_sync.stage_TRELLIS_FF_Q.Q
Info: 2.75 ns logic, 5.61 ns routing
```

The decode was already registered, so registering it again could not help. On 0f87823 the payload FIFOs set `SPLIT_DECODE`, which decodes the upper seven bits into a register and the lower six from it in the next cycle, on both sides. `doc/boundaries.rst` gives what the extra cycle costs.

The payload run of `flow/ooc/eth.sh` did not converge on grade 7 with the static placer on 0f87823. Its penalty rose by one per iteration, and we stopped seed 1 at iteration 6,635 and seed 3 at 2,750. We therefore placed the synthesized payload harness with `--placer heap`, seed 1, grade 7, once with the FIFO of 1de5cdb (single decode register) and once with that of 0f87823. Everything else was as in the script, and the figures are MHz after routing.

| Payload harness, grade 7, seed 1, heap placer | TX (166.67) | RXC (166.69) | Update (146.67) | Control (66.67) | Limiting TX path |
|---|---|---|---|---|---|
| 1de5cdb, single decode | 157.23 | 207.00 | 196.31 | 217.01 | `read_pointer` through the empty compare into a DP16KD `CEB` (1.80 ns logic, 4.56 ns routing) |
| 0f87823, split decode | 174.86 | 188.75 | 197.08 | 235.90 | `write_pointer_seen` through the same compare into a DP16KD `CEB` (1.80 ns logic, 3.92 ns routing) |

Out of context the decode chain was not the worst path in either run, because the harness places the FIFO compactly. Both remaining paths are the empty compare into the block enable, with at least 1.6 ns to spare at 125 MHz. The default loop and pins runs of 0f87823 (grade 7, seed 1, static placer) do not contain a split FIFO and passed every clock: loop TX 199.80, RXC 181.00, control 227.89, pins TX 186.74, RXC 172.12, control 208.51 MHz.

`make synth` and `make pnr SPEED=7 SEED=2` on b4974f3 (the RTL of 0f87823) routed the whole image with every clock met, and the log lists no hold violation. The synthesized netlist holds the 52 split registers of the two payload FIFOs.

| Clock, grade 7 seed 2 | Target (MHz) | a907eba | b4974f3 |
|---|---|---|---|
| RGMII TX | 125 | 119.65 | 129.60 |
| RGMII RX A / B | 125 | 165.40 / 153.80 | 154.51 / 148.21 |
| update | 110 | 110.64 | 113.90 |
| link SCLK | 120 | 131.53 | 129.65 |
| SDRAM | 100 | 102.22 | 100.73 |
| control | 50 | 78.30 | 72.30 |

The transmit clock is now limited by the same single-register decode in the reply FIFO of port A (`g_port[0].u_reply_fifo`, 10-bit pointers, 11 LUTs, 2.33 ns logic, 5.38 ns routing), which passes with 0.28 ns to spare and keeps the single register. Other seeds of the whole image and of the payload run were not run.

```
b4974f3 seed 2  Info: Max frequency for clock                  '$glbnet$clk_tx': 129.60 MHz (PASS at 125.00 MHz)
b4974f3 seed 2  Info: 2.33 ns logic, 5.38 ns routing
```


## Issue flags in the split FIFO

With the split decode, run V of 626eb27 on grade 7 missed the transmit clock inside payload FIFO B's read side, at the issue decision that compares `write_pointer_seen` with `read_pointer` and `reserved` with four. Seed 1 ran from `read_pointer` into a DP16KD `CEB` (-0.818 ns), and seed 4 from a place flop through the `pop` LUT, which the placer put by the port at X 109, and back into the FIFO at X 44 (-0.761 ns, 1.08 ns logic, 7.68 ns routing).

On f4f2551 a split FIFO registers both compares as `not_empty` and `places_full`, formed from the next values of the registers, so `issue` is three flops through one LUT (`doc/boundaries.rst`). The unsplit FIFO is unchanged, which `equiv_make`, `equiv_simple` and `equiv_induct` in Yosys prove against e0b471f at WIDTH 9, DEPTH_LOG2 12 (715 cells proven). The same script against the split FIFO reports 28 unproven cells. Alone, the split 4,096 x 9 FIFO grows from 274 to 308 LUT4, 35 to 42 CCU2C and 251 to 266 flops.

| Payload harness, grade 7, seed 1, heap placer | TX (166.67) | RXC (166.69) | Update (146.67) | Control (66.67) | Limiting TX path |
|---|---|---|---|---|---|
| e0b471f | 174.86 | 188.75 | 197.08 | 235.90 | `write_pointer_seen` through the empty compare into a DP16KD `CEB` (1.80 ns logic, 3.92 ns routing) |
| f4f2551 | 177.62 | 175.47 | 190.19 | 219.78 | the port's packet store, from its registered input through the store row write into a flop enable (1.29 ns logic, 4.34 ns routing) |

The e0b471f row repeats the 0f87823 figures exactly, because its FIFO is the same. Both runs synthesize the harness as `flow/ooc/eth.sh` does with `MODES=payload` and place it with `--placer heap`, seed 1.

`make synth` and `make pnr SPEED=7 SEED=n` on f4f2551 for the two seeds of run V that failed in the FIFO. The synthesized image grows by 52 LUT4, 11 CCU2C and 4 flops. Figures are MHz after routing, and bold ones miss.

| Clock, grade 7 | Target | run V seed 1 | f4f2551 seed 1 | run V seed 4 | f4f2551 seed 4 |
|---|---|---|---|---|---|
| RGMII TX | 125 | **113.40** | 142.29 | **114.14** | **119.55** |
| update | 110 | **108.86** | 117.32 | **106.83** | 116.12 |
| SDRAM | 100 | 104.78 | 102.76 | 102.71 | 106.48 |
| link SCLK | 120 | 137.70 | 122.91 | 134.97 | 127.73 |
| RGMII RX A / B | 125 | 154.08 / 155.64 | 152.63 / 160.33 | 145.43 / 180.18 | 154.58 / 163.96 |
| control | 50 | 73.45 | 74.34 | 77.28 | 78.62 |

Seed 1 meets every clock. On both seeds the payload FIFOs' worst transmit paths now end at the row read register of the block RAM wrapper, with 0.56 to 1.09 ns of slack, and start either there or at `close_tx_a_update` or `close_tx_b_update` in the clock and reset unit. `read_close` is therefore the one term of `issue` that still comes from another unit, and it is a flop. On seed 4 the transmit clock misses in the reply FIFO of port B, which keeps the single decode register, from its synchronized write pointer into the decoded-pointer register.

```
f4f2551 seed 4  1  -0.365 clk_tx  port B crossings  g_port[1].u_reply_fifo.write_gray_sync.stage -> decode register
f4f2551 seed 4  3   0.562 clk_tx  clock and reset   close_tx_a_update -> u_payload_fifo_a row read register
f4f2551 seed 1  1   0.972 clk_tx  Ethernet A        u_payload_fifo_a row read register -> itself
```

The update clock passed on both seeds here and failed on both in run V, although no update-clock logic changed, so that gain is placement and says nothing about the sequencer. Seeds 2 and 3, grade 8 and hold analysis were not run. The `pop` term from the port's ready still feeds the prefetch places and `places_full`, and on seed 4 here it comes 20th, with 1.50 ns of slack from a port flop into a place of FIFO B, where seed 4 of run V had it worst.

## Receive room, RX_ER and the ARP release

The receiver now keeps its ring room from the start of a frame to its commit, counts RX_ER from the first preamble byte, and takes on an ARP request only after the transmitter has released the last one through a pulse crossing (`u_arp_taken_sync`). We ran `SPEED=7 SEED=n flow/ooc/eth.sh` for seeds 1 and 2 on 88940ab (before) and on the commit that adds this section (after). Figures are MHz against 166.67 for TX and RXC and 66.67 for control.

| Grade 7, seed | Version | Loop TX | Loop RXC | Pins TX | Pins RXC | Control (loop, pins) | Result |
|---|---|---|---|---|---|---|---|
| 1 | before | 194.86 | 179.79 | 186.74 | 172.12 | 248.57, 208.51 | passes |
| 2 | before | 196.39 | **161.94** | 185.94 | 177.30 | 207.68, 224.47 | loop RXC fails |
| 1 | after | 173.91 | 183.39 | 188.15 | 184.20 | 212.13, 211.73 | passes |
| 2 | after | 191.46 | 189.32 | 201.13 | 180.08 | 209.03, 243.84 | passes |

The miss of seed 2 before the change is the receive byte into the field checks (`u_rgmii_rx.data` into `u_rx`, 1.29 ns logic, 3.52 ns routing), which the change does not touch, so both results are placement. After the change the lowest figure is loop TX on seed 1, from `payload_count` in the packet intake of `eth_tx` (2.33 ns logic, 3.42 ns routing). `eth_port` alone grows from 1,688 to 1,691 LUT4 and from 2,026 to 2,034 flops. Grade 8, seed 3 and the whole image were not run.

## Packet discard on a transmit-side close

The port now takes the close of its payload FIFO's transmit side (`payload_close`, the slice copy of `close_tx_?_update` in `tbd_top`) into one flop, `payload_discard`, which clears `payload_count` when no byte is being taken. The harness drives it from a spare pin. `flow/ooc/eth.sh` with `SPEED=7`, seeds 1 and 2, was run on a clean export of 88940ab (before) and on the tree of the commit that adds this section (after). Figures are MHz after routing.

| Seed | Run | Loop TX | Loop RXC | Pins TX | Pins RXC | Control (loop, pins) | Result |
|---|---|---|---|---|---|---|---|
| 1 | before | 194.86 | 179.79 | 186.74 | 172.12 | 248.57, 208.51 | passes |
| 2 | before | 196.39 | **161.94** | 185.94 | 177.30 | 207.68, 224.47 | fails |
| 1 | after | 169.95 | 168.58 | 199.76 | 195.58 | 232.61, 222.52 | passes |
| 2 | after | 193.16 | 188.39 | 194.17 | 193.20 | 237.81, 215.05 | passes |

Before the change the worst transmit path of three runs started at `read_address`. After it, three of the four start at `payload_count` and run through a carry chain and three LUTs into `payload_complete`, whose logic the change does not touch (loop seed 1: 2.33 ns logic, 3.55 ns routing, 0.12 ns of slack at 166.67 MHz and 2.12 ns at 125 MHz). `eth_port` alone goes from 1,688 to 1,681 LUT4 and from 2,026 to 2,027 flops.

The RXC miss of seed 2 before the change lies in the receive path, which this change leaves alone, and it passes after it, so it is placement. Grade 8, seeds 3 and 4 and the payload run were not run.
