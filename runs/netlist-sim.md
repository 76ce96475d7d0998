# Smoke test and four-state run on the synthesized netlist

Both release runs on the netlist stopped at time 0. `synth_ecp5` maps 14 memories onto the 512 x 36 pseudo-dual-port mode of DP16KD (`DATA_WIDTH_A` and `DATA_WIDTH_B` 36): the three binner banks, six SDRAM crossing FIFOs, the extractor queue (two blocks), the lane z buffer and the normalizer's clutter row and write FIFO. Our DP16KD model accepted only widths up to 18 and stopped on each of them:

```
[0] %Fatal: DP16KD.v:334: Assertion failed in tb_top.dut.u_binner.g_bank[0].memory.0.0:
DP16KD tb_top.dut.u_binner.g_bank[0].memory.0.0: data width must be 1, 2, 4, 9 or 18
```

We added the 36-bit mode to the model. Port A writes a 36-bit word, with DIA as bits 17:0 and DIB as bits 35:18, at ADA[13:5], and ADA0 to ADA3 enable the four 9-bit groups. Port B reads it on DOA (bits 17:0) and DOB (bits 35:18), or reads a narrower width on DOB. The pin roles are those of the installed Yosys map for `$__PDPW16KD_`. The header of `sim/primitives/DP16KD.v` says what was relied on, and the order of the halves has not been confirmed on a device.

The four-state run also needed its own flow, because the check has to look inside the netlist at the tristate drivers. `tb/top/four_state.sh` builds the netlist testbench under Icarus with a second top module, `four_state_check`, which `tb/top/four_state_check.py` writes from the netlist. Every nanosecond from power-up it requires each of the 30 output pins to be 0 or 1, and the enable of each of the 67 tristate drivers to be 0 or 1 with a known value wherever it is driven. It records when all nine domain resets and both PHY resets have been released. The run passes only if vvp exits normally, `tb_result.txt` reads `errors 0`, nothing was unknown, and the run went on at least 5 us past the last release.

## Results

Netlists from `make -C tb netlist BUILD=build/netsim` at `AZ_BITS` 5, `RANGE_BITS` 8, `CONTROL_HZ` 50,000 (`PHY_RESET_CYCLES` 500). We synthesized twice, once from the tree as it stood before the register slices between far units went in and once after. Synthesis took 4 to 5 min with no warnings. The second netlist has 22,546 LUT4, 23,724 TRELLIS_FF, 137 DP16KD (14 of them at width 36), 18 MULT18X18D and 67 `$_TBUF_`.

| Run | Before | First netlist | Second netlist |
|---|---|---|---|
| `make -C tb netlist-smoke` (Verilator) | fatal at time 0, 0 passed, 1 failed | `PASS smoke (545 s)`, model check 166 passed, 0 failed, 21 min with the build | `PASS smoke (546 s)`, 166 passed, 0 failed, 23 min with synthesis and build |
| `make -C tb four-state` (Icarus, 60 us) | fatal at time 0 on 14 DP16KD instances | `PASS four-state`, 60 us in 474 s, 18 min with the 10 min build | `PASS four-state`, reset released at 12,759 ns, 60 us in 510 s, 23 min with the build |

The smoke scene was run once more on a netlist of commit b13b2fa, which adds the register slices between the SDRAM crossings and their clients, the SDRAM launch stage and write buffers, and the boot control fixes: `PASS smoke (715 s)`, 166 passed, 0 failed, with other jobs on the machine. The four-state run on the same netlist passes too, every reset released at 12,759 ns and checked to 60,000 ns (`four_state: PASS`).

```
tb: port a sent 4 received 86 aborted 0 arp 1 probes 0
tb: port b sent 2 received 84 aborted 0 arp 1 probes 0
tb: 0 errors
166 passed, 0 failed
PASS smoke (545 s)

four_state: 30 output pins, 67 driver enables, 2 inouts without a driver (eth_a_mdio eth_b_mdio)
four_state: reset released at 12759 ns, checked to 60000 ns
four_state: PASS
```

## Checks of the checks

`make -C tb netlist` runs two testbenches on the model after synthesis. `sim/primitives/test/dp16kd_pdp_tb.sv` compares the 36-bit mode with a reference array (initial contents, 3,000 random writes and reads with random group enables, 9-bit reads of the same block, CEB, OCEB and both reset modes). `sim/primitives/test/pdp_probe_tb.sv` compares a 512 x 36 RTL memory with its own `synth_ecp5` netlist, which uses one DP16KD in this mode. Each was run on a wrong model as well.

| Check | Input | Result |
|---|---|---|
| `dp16kd_pdp_tb`, Icarus and Verilator | extended model | 4,406 and 4,637 passed, 0 failed |
| `dp16kd_pdp_tb` | copy of the model with DOA and DOB swapped on a 36-bit read | 2,395 passed, 2,011 failed |
| `pdp_probe_tb` | extended model | 2,499 passed, 0 failed |
| `pdp_probe_tb` | the same swapped copy | fails |
| `pdp_probe_tb` | the committed model | stops at time 0 on width 36 |
| `four-state` | copy of the netlist in which the `eth_a_mdc` flop and the SDRAM A `dq_oe_q` flop are generic flops with no reset and no power-up value | `FAIL four-state`, 70,880 unknown samples, and 2,000 errors from the testbench's own pin check after 20 us |
| `four_state.sh` | missing netlist, netlist without the reset nets | fails before building |

The faulty copy was made in the build folder from the netlist above, by replacing the two `TRELLIS_FF` cells with `$_DFFE_PP_` and `$_DFF_P_` from the Yosys generic cell library. MDC toggles through its own flop, so its unknown value never clears, while the output enable clears on the first SDRAM clock.

```
1 ns four_state: ERROR eth_a_mdc is unknown
1 ns four_state: ERROR driver enable of sdram_a_dq[0] is unknown
20001 ns tb: ERROR unknown value on an output pin
four_state: reset released at 12759 ns, checked to 60000 ns
four_state: FAIL, 70880 unknown samples
FAIL four-state: testbench checks failed or did not finish
```

## Open items

* `tb/dev/infra/tb_primitive_reject.sv` still expects `DATA_WIDTH_A` 36 to be rejected (`FAIL DP16KD_WIDTH was accepted` in `make -C tb/dev/infra reject`). Its case should move to a setting the model still refuses, such as `DATA_WIDTH_B` 36 with an 18-bit port A.
* The MDIO pins of both Ethernet ports have no driver in the RTL, so synthesis keeps them as inputs and the four-state run cannot check a driver there.
* A read and a write of the same word on one edge return old or new data by simulator event order, not X. Yosys adds bypass logic where the RTL needs a defined result, so the smoke result does not depend on it, but the model would not expose a design that relied on it.
* The ECP5 flop models start at their reset value, as GSR sets them in the device, so the four-state run finds unknowns only where a net is undriven, a primitive model leaves an output unknown, or a board input is unknown. It cannot find a register that lacks a reset in the RTL.
* Only the smoke scene was run on the netlist. `doc/verification.rst` still lists both runs as failing at time 0.
