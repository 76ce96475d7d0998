# The image packed in CI

CI now takes the synthesized image through nextpnr's packer with the committed constraints (`flow/pack_only.sh`, `--pack-only` on the LFE5U-85F in CABGA756 at grade 8) and then checks that the register behind every SDRAM and RGMII pin sits in the I/O cell of that pin (`scripts/io_registers.py`). The figures below come from the RTL of commit 1a73c3c, on a machine whose load average stood between 19 and 23 on 15 cores for the whole time.

## Packer and I/O-cell check

| Step | Wall time | Result |
|---|---|---|
| `make packed` | 19 s | 158 TRELLIS_IO, 24 IOLOGIC, 2 SIOLOGIC, 25,404 TRELLIS_FF, 34,560 TRELLIS_COMB |
| `make io-registers IO_GROUP=rgmii` | 5 s | PASS, 22 of 22 in their I/O cells |
| `make io-registers IO_GROUP=sdram` | 5 s | FAIL, 2 of 242 in their I/O cells |
| `make io-registers-planted` | 61 to 84 s | 5 passed, 0 failed |

Every RGMII pin is served by its ODDRX1F or IDDRX1F, packed into the IOLOGIC of its own site:

```
eth_a_tx_ctl      output  IO CELL  eth_a_tx_ctl$tr_io$IOL at X126/Y38/IOLOGICB (ODDRX1F, net eth_a_tx_ctl$TRELLIS_IO_OUT), packed from u_eth_a.u_rgmii_tx.control_ddr
eth_b_rxd[2]      input   IO CELL  eth_b_rxd[2]$tr_io$IOL at X126/Y50/IOLOGICB (IDDRX1F), packed from u_eth_b.u_rgmii_rx.g_data[2].data_ddr
```

On the SDRAM buses only the two clock outputs (ODDRX1F) are in their I/O cells. The command, address, mask and data registers are fabric flops, and the enable of each DQ pin reaches the pad through an inverter that nextpnr adds:

```
sdram_a_dq[0]     output  FABRIC   fabric, from u_sdram_a.dq_out_q_TRELLIS_FF_Q (TRELLIS_FF)
sdram_a_dq[0]     enable  FABRIC   fabric, from sdram_a_dq[0]$tr_io$invert_T (TRELLIS_COMB)
sdram_a_dq[0]     input   FABRIC   fabric, captured by u_sdram_a.dq_in_q_TRELLIS_FF_Q_1 (TRELLIS_FF)
```

That stage (`io-sdram`) is listed in `tests/known_misses.txt`. We also ran the check on a copy of the tree whose SDRAM controller instantiates its pin flops as I/O-cell primitives (`OFS1P3DX`, `OFS1P3BX` and `IFS1P3DX` behind a `BB` and a `DELAYG`), a version that has not landed. There nextpnr packed them as input, output and tristate registers into the SIOLOGIC cells of all 114 SDRAM pins and the check passed with 264 of 264, so the stage will pass, and must leave the list, once that controller lands.

The planted copies of `tests/io_registers/planted.py` move port A's TX_CTL output register and port B's RXD[2] input register into fabric flops, take `eth_a_txd[3]` away and cut the netlist in half. The check fails on each (exit 1, 1, 1 and 2) and passes on the unedited netlist.

The check reads the routed netlist (`--write` after routing) as well as the packed one. On the routed netlist of the seed 1 run below it gives the same 22 of 22 and 2 of 242.

## Full place, route and bitstream

To see whether CI could end in a bitstream, we placed and routed the synthesized image once as a CI stage would, with the static placer, seed 1, grade 8 and `--no-tmdriv`, and packed it with `ecppack --bootaddr 0x800000`. No timing figure is taken from this run, and the timing report rejects it for `--no-tmdriv`. Without timing-driven placement it missed three clocks, and nextpnr then exits with status 1 because `--timing-allow-fail` is never given, so a stage would have to accept missed timing as `flow/pnr.sh` does.

| Step | Wall time |
|---|---|
| Synthesis (`make synth`, clean build) | 359 s (6.0 min) |
| nextpnr, reading, packing and static placement | 219 s |
| nextpnr, annealing refinement (`SA placement time`) | 255 s |
| nextpnr, routing (`Router1 time`) | 596 s |
| nextpnr in all (peak 1.4 GB) | 1,070 s (17.8 min) |
| `ecppack` | 3 s |

Synthesis and this run alone take about 24 minutes, beyond the twenty-minute aim before any other stage shares the machine. CI therefore stops at the packer and the I/O-cell check, and the bitstream is made only by the release run (`make release`, which packs the committed seed).

For comparison, the timing-driven run of `make pnr SEED=1 SPEED=8` on the same netlist took 3,830 s (annealing 436 s, routing 3,038 s) beside the run above.

## Hold slack from the SDF

That timing-driven run of seed 1 met every clock, with the same figures as seed 1 of run H in `runs/pnr-full-grade8.md` (update 117.03, SDRAM 106.26, RGMII transmit 149.59 and link SCLK 144.82 MHz). nextpnr listed no hold path. The timing report now walks the SDF of the run (`flow/pnr.sh` writes it with `--sdf`) and gives the worst hold slack of every clock:

| Clock | Worst hold slack | Endpoint |
|---|---|---|
| control | 0.359 ns | `u_registers.take_port_..._TRELLIS_FF_Q/M` |
| SDRAM | 0.359 ns | `u_sdram_b.dq_out_q_TRELLIS_FF_Q_30/M` |
| RGMII TX | 0.359 ns | `u_eth_b.u_tx.reply_mac_TRELLIS_FF_Q_39/M` |
| update | 0.359 ns | `u_normalizer.stage_quotient_TRELLIS_FF_Q_76/M` |
| RGMII RX A | 0.359 ns | `u_eth_a.u_rx.sender_mac_TRELLIS_FF_Q_39/M` |
| RGMII RX B | 0.359 ns | `u_eth_b.u_rx.sender_mac_TRELLIS_FF_Q_41/M` |
| link SCLK | 0.361 ns | `u_link_counters.copy.source_ready_..._TRELLIS_FF_Q/M` |
| oscillator | 0.359 ns | `u_boot.power_on_TRELLIS_FF_Q/M` |

Each worst path is a flop driving the M input of another in the same slice, 0.329 ns of clock to output and 0.261 ns of local routing against a hold time of 0.231 ns. The walk takes about 20 s and 650 MB on the whole image. With the hold time of the update clock's endpoint raised to 0.900 ns in a copy of the SDF, the report gives -0.310 ns and fails, and without the SDF it stops with an error.

## CI stages from a clean copy

A copy of the tree with this change and no build folder ran the new stages through `scripts/ci_stages.py`, with only synthesis and these stages selected, under `env -i HOME= PATH=/usr/bin:/bin CI=true` and the environment that `.ci/run` sets up:

```
ci: synth          PASS (exit 0, 348 s)
ci: pack           PASS (exit 0, 17 s)
ci: io-rgmii       PASS (exit 0, 5 s)
ci: io-planted     PASS (exit 0, 54 s)
ci: io-sdram       known miss: the SDRAM command, address, mask and data registers are still in the fabric, ...
4 passed, 0 failed
```

The new chain ends 419 s after the start, inside the longest chain that CI already has (smoke case, then planted faults, 525 and 581 s in the last two clean-clone runs of `runs/ci-clean-clone.md`).

## What was not run

The whole of `.ci/run` was not run from a clean clone with these stages, so the CI wall time with them is not measured. Grade 7 was not packed, and the full place and route was measured once, on one seed, under the load above.
