Timing budget
=============

Every clock of the image is either a board input or a PLL output, and nextpnr times each one against its own frequency. The input clocks get a ``FREQUENCY`` constraint in ``constraints/tbd.lpf``, and nextpnr derives the PLL and divider outputs from the primitive parameters. Paths inside one clock domain are therefore signed off by nextpnr itself. Two things fall outside that: paths between clock domains, and the paths through the pins to the parts on the board. This document bounds both.

Clock targets
-------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Target
     - Constraint from
   * - ``clk25``
     - 25 MHz
     - ``FREQUENCY`` on the port
   * - Link ECLK (``link_clk``)
     - 240 MHz
     - ``FREQUENCY`` on the port, passed through ``ECLKSYNCB``
   * - Link SCLK
     - 120 MHz
     - derived through ``CLKDIVF`` (divide by 2)
   * - Update
     - 110 MHz
     - derived from the PLL
   * - SDRAM, and its shifted copies
     - 100 MHz
     - derived from the PLL
   * - RGMII TX
     - 125 MHz
     - derived from the PLL
   * - RGMII RX A and B
     - 125 MHz
     - ``FREQUENCY`` on ``eth_a_rxc`` and ``eth_b_rxc``
   * - Control
     - 50 MHz
     - derived from the PLL
   * - Internal oscillator (boot timeout)
     - its own constraint
     - derived from the ``OSCG`` divider (2.4 MHz at the default divide by 128)

``scripts/timing_report.py`` (``make timing-report``) reads the nextpnr log and JSON report of a run and writes one row per clock with its target, the constraint nextpnr used and the achieved frequency. It fails when a clock misses its target, when a constraint is below its target (a lowered ``FREQUENCY`` shows up here), when nextpnr lists a hold violation, when a clock it expects has no entry, or when a line it looks for cannot be parsed. It also rejects a run made without ``--placer static`` and the LPF, at another speed grade than asked for, or with an option that loosens the checks (``--timing-allow-fail``, ``--lpf-allow-unconstrained``, ``--ignore-loops``, ``--ignore-rel-clk``, ``--freq``, ``--sdc``). Note that nextpnr 0.11 prints hold paths only when their slack is negative, and neither its JSON report nor its Python API gives the cell timing. The report therefore takes the worst hold slack of every clock from the SDF file that ``flow/pnr.sh`` writes (``--sdf``), walking the earliest arrival from each register through the routed delays to every hold check of the same clock. The SDF gives every global clock pin zero delay, so the figure has no clock skew, as in nextpnr's own check, and a path between opposite clock edges is judged as if both were the same edge, which can only understate its slack. The report fails when a clock misses a hold figure, when the SDF or the routed netlist is missing or has a line it cannot parse, and when nextpnr lists a hold path with less slack than the SDF gives. On seed 1 of commit 1a73c3c at grade 8 the worst hold slack is 0.359 ns on every clock but link SCLK (0.361 ns), in each case a flop that feeds the next with no logic between (``runs/ci-pack.md``).

Worst paths
-----------

nextpnr prints one critical path per clock. ``scripts/worst_paths.py`` lists the twenty worst set-up endpoints of every clock, so that we can see whether the paths behind the critical one stay inside a unit. It reads the run's SDF, builds the timing graph from the wire and cell delays, and propagates the latest arrival of each launching clock in topological order from every flop, block RAM, multiplier and I/O register. The slack of an endpoint is its clock's period from ``report.json``, less that arrival and the set-up time. As in nextpnr, the global clock wires carry no delay, so launch and capture are taken at the same instant. Paths between two clocks that nextpnr does not relate (every pair in this design) are not timed, and the listing only counts their endpoints and gives the longest delay, which must match the ``Max delay`` line of the log. A related pair would be listed under the capturing clock against its period.

Each end of a path is given its top-level unit, as ``doc/boundaries.rst`` defines them. The table is in the script, and the two sides of the sweep and payload FIFOs are told apart by their clock. Finding the unit is not as easy as reading the cell name, because Yosys names a cell after a net it touches, and a flop that drives a port often takes the port's name from the next unit. The script therefore takes the cell's ``src`` attribute first (a module with one instance settles it), then the reset net of a duplicated unit (``reset_sdram_b`` rules out bus A), and only then lets the cell name and its nets vote, falling back to the nearest named neighbours for cells that lost every name. Names from the RTL vote ahead of the names Yosys builds from a neighbour's name and a cell type, because such a name can run along a chain of cells into the next unit. For example, a flop of port B's RX configuration synchronizer was called ``u_eth_b.u_rx.write_word_TRELLIS_FF_Q_8_DI_LUT4_Z_...``, while its input is ``g_port[1].u_rx_config_sync.held[167]``. The flops of the ``g_port`` generate block in ``tbd_top`` have only the top-level file as their source, so the script reads the block's lines from the checked-out RTL and gives a flop on those lines to ``g_port[0]`` or ``g_port[1]``. The listing must therefore run on the commit that built the routed run, and it stops when a flop's source line does not start a process. A cell with no clear answer stops the run with an error, so a guess never reaches the listing. A path whose ends lie in different units is marked ``CROSS``.

The worst path of every clock must agree with nextpnr's critical path delay within 0.15 ns, or the script fails. On the four grade 8 seeds of run N (commit fda7f90, ``runs/worst-paths-grade8.md``) every clock agrees within 0.009 ns, and a run takes about 12 s. The script also fails on an SDF line it cannot parse, on an SDF that ends inside an open group, and on a missing file, fmax section or critical path. ``make timing-report`` writes the listing to ``worst_paths.txt`` beside ``timing.txt``. ``--cross-unit-fails`` turns every marked path into a failure, or only those of the clocks named after it. The release names the update and SDRAM clocks (``BOUNDARY_CLOCKS`` in the Makefile), the two that the boundary rule covers, and ``make release`` fails unless every seed's listing ends in ``Worst paths: PASS``. On the RGMII receive clocks the listing still shows the paths from the receive reset synchronizers in the clock and reset unit to the reset pins of the port command FIFOs (3.40 ns of slack at worst on release 1.2 seed 3), which are not counted. ``make worst-paths-test`` runs it on the out-of-context FIFO and on broken copies of its files.

Clock crossings
---------------

nextpnr accepts ``set_false_path`` in an SDC file but does nothing with it. It times a path between two clocks only when it can relate them, and for two different PLL outputs or input pins it reports just the largest delay of each clock pair. We therefore never rely on a constraint to cut a crossing. Every crossing goes through a synchronizer of the common library, and the timing report checks the largest routed delay of each clock pair against a bound.

The bound is the shorter period of the two clocks. A Gray-coded FIFO pointer is safe when all its bits reach the far synchronizer within one period of the faster clock, because then at most one bit can be in flight at a capture edge. A maximum delay below that period bounds the skew as well, since no delay is negative. The four-phase handshake of ``tbd_bus_sync`` holds its word from the request until the acknowledge returns, which is at least two target cycles, so the same bound leaves it more than one cycle of margin. Single bits through ``tbd_bit_sync`` and ``tbd_pulse_sync`` only need the bound to keep their latency within one cycle.

.. list-table:: Bounds of the crossings at the top level
   :header-rows: 1

   * - From
     - To
     - Synchronizer
     - Bound
   * - Link SCLK
     - Update
     - ``tbd_async_fifo`` (sweep samples)
     - 8.33 ns
   * - Control
     - Update
     - ``tbd_bus_sync`` (antenna state, configuration), counter banks back
     - 9.09 ns
   * - Update
     - SDRAM
     - SDRAM crossings, both directions
     - 9.09 ns
   * - Update
     - RGMII TX
     - ``tbd_async_fifo`` (payload of each port)
     - 8.00 ns
   * - RGMII RX A, B
     - Control
     - ``tbd_async_fifo`` (commands), ``tbd_bit_sync`` (link up), counter banks
     - 8.00 ns
   * - Control
     - RGMII TX
     - ``tbd_async_fifo`` (replies), ``tbd_bus_sync`` (port addresses)
     - 8.00 ns
   * - Control
     - RGMII RX A, B
     - ``tbd_bus_sync`` (port addresses)
     - 8.00 ns
   * - Link SCLK
     - Control
     - ``tbd_bit_sync`` (link lock), counter bank
     - 8.33 ns

The crossings inside the clock and reset controller and the units themselves are listed in the clock and reset plan. The report checks them with the same rule, because it takes every clock pair that nextpnr lists. Asynchronous reset assertion is not a timed path, and the release of each domain's reset goes through ``tbd_reset_sync`` in that domain.

External interfaces
-------------------

nextpnr does not take input or output delay constraints for the ECP5, so the interface budgets below are worked by hand. Figures marked (assumed) are not from a datasheet of a part on the board, because the parts are not chosen yet. They must be replaced by the datasheet figures of the chosen parts and, for the FPGA, by the figures of the device data sheet for speed grades 8 and 7 before the pinout is released to the board.

.. list-table:: Assumed figures
   :header-rows: 1

   * - Figure
     - Value
   * - FPGA output register to pin, LVCMOS33 8 mA fast (assumed)
     - 3.0 to 4.0 ns
   * - FPGA input register window at the pin with a PLL clock, setup and hold (assumed)
     - 0.5 ns and 1.5 ns
   * - Pin-to-pin output skew within one bank (assumed)
     - 0.3 ns
   * - Trace delay, SDRAM bus A and the address and clock of bus B (assumed)
     - 0.3 to 0.5 ns
   * - Trace delay, data of bus B (assumed, the split adds length)
     - 0.3 to 0.9 ns
   * - SDRAM tIS, tIH, tAC at CAS 3, tOH (assumed, 133 MHz grade part)
     - 1.5, 0.8, 5.4 and 2.7 ns
   * - DELAYG step in ``USER_DEFINED`` mode, with no delay beyond the steps and the input register window above behind it (assumed)
     - 25 ps, 0 to 127 steps

SDRAM
~~~~~

Both buses run at 100 MHz (10 ns) with CAS latency 3. The controller launches command, address and write data from the SDRAM clock, and the clock pin is driven by an ``ODDRX1F`` with inverted data, so the SDRAM sees its rising edge at the internal falling edge.

Every register at the SDRAM pins sits in the I/O cell of its pin, on both buses. These are the output registers of command, CKE, address, bank, DQM and DQ, the DQ tristate register and the DQ input register, so the budget below starts and ends at the I/O cell. An I/O cell has one clock, one set or reset net and one clock enable for its input, output and tristate registers. All pin registers therefore run on the rising edge of the SDRAM clock, take the controller's asynchronous reset (cleared or preset to the idle level of the pin) and have no enable. The controller instantiates them one per pin (``OFS1P3DX``, ``OFS1P3BX``, ``IFS1P3DX``, ``BB`` and the ``DELAYG`` below), because Yosys merges identical inferred flops, such as the 32 DQ enables or the four DQM bits, and an inferred tristate puts an inverter between the enable flop and the pad. The primitives carry ``syn_useioff``, and nextpnr stops with an error when it cannot put such a register into its I/O cell, so a routed run is also the check that all 240 registers are in place.

Every output bound for the pins passes 2 + ``OUT_STAGES`` flops. The launch stage is loaded by the scheduler, ``OUT_STAGES`` plain flops copy it, and the I/O register copies the last of them, with no logic anywhere after the launch stage. Read words leave the I/O input register through ``IN_STAGES`` plain flops. Both parameters are 1 on both buses. Bus B has its address and command pins on bank 4 at the bottom of the die and its data and mask pins on bank 1 at the top, 70 to 90 rows apart, so the scheduler cannot sit next to both. With the added stage each group has two wires of a whole cycle between the launch stage and its pins, and because the added flops carry no logic the placer can put each group's flops halfway, near its own bank. The DQ enable has one added flop per byte lane, kept apart, so that no single flop drives the 32 enables along bank 1. The wire into each I/O cell is timed by nextpnr, and from the I/O register to the pad the path is fixed inside the cell.

Command, address, write data, masks and the DQ enable all pass the same number of stages, so the WRITE command and its data still reach the pins on the same edge, and every spacing between commands at the pins equals the spacing at issue. The read-to-write turn-around (``READ_TO_WRITE`` = 5) and the drain are therefore the same as without the stages. The cycles below count from the clock edge that ends the scheduler's decision, with one added stage each way.

.. list-table:: Controller pipeline, in SDRAM cycles
   :header-rows: 1

   * - Event
     - Cycle
   * - command, address, DQM, write data and DQ enable in the launch stage
     - 1
   * - the same in the added output stage
     - 2
   * - the same in the I/O registers, and on the pins
     - 3
   * - the parts sample the command (our falling edge)
     - 3.5
   * - read word taken by the I/O input register on the rising edge, CAS 3
     - 7
   * - the word in the added input stage, ``read_valid`` and the word at the client
     - 8
   * - ``done`` of a command's last WRITE
     - 3

In general a READ leaves its I/O register 2 + ``OUT_STAGES`` cycles after it is chosen, its word is in the input register ``READ_CAPTURE`` + 1 = 4 cycles after that, and it leaves the input stages ``IN_STAGES`` cycles later. The tag that names the word's client therefore travels ``RETURN_STAGES`` = ``READ_CAPTURE`` + 3 + ``OUT_STAGES`` + ``IN_STAGES`` = 8 stages, and ``done`` is delayed by 2 + ``OUT_STAGES`` = 3 cycles, the edge on which the last WRITE reaches the pins. The stages move only the internal edges. The pin timing below starts at the I/O register, so in its frame the command still leaves on the internal rising edge at 0 ns and the read word is still taken on the fourth rising edge after that, at 40 ns.

Each DQ input passes a ``DELAYG`` in ``USER_DEFINED`` mode between the pad and the input register. Without it the read window would end 1.3 ns after the capture edge, and the assumed 1.5 ns of hold would not be met. With a delay of d ns, bus B keeps 3.7 - d ns of setup and d - 0.2 ns of hold. Both are positive from 9 to 127 steps of 25 ps, and they are equal at 1.95 ns, so ``READ_DELAY_TAPS`` is 78 on both buses. Bus A has 0.4 ns more setup and uses the same value.

.. list-table:: SDRAM budget
   :header-rows: 1

   * - Path
     - Arithmetic
     - Margin
   * - SDRAM clock at the part
     - 5.0 + 3.0 + 0.3 = 8.3 ns to 5.0 + 4.0 + 0.5 = 9.5 ns
     -
   * - Command and write data setup, bus A
     - 8.3 - (4.0 + 0.5) = 3.8 ns against tIS 1.5 ns
     - 2.3 ns
   * - Write data setup, bus B
     - 8.3 - (4.0 + 0.9) = 3.4 ns against tIS 1.5 ns
     - 1.9 ns
   * - Command and write data hold
     - (10.0 + 3.0 + 0.3) - 9.5 = 3.8 ns against tIH 0.8 ns
     - 3.0 ns
   * - Read data valid at the FPGA pins, bus A
     - from 9.5 + 20 + 5.4 + 0.5 = 35.4 ns to 8.3 + 30 + 2.7 + 0.3 = 41.3 ns
     -
   * - Read data valid at the FPGA pins, bus B
     - from 9.5 + 20 + 5.4 + 0.9 = 35.8 ns to 41.3 ns
     -
   * - Read data at the input register, 78 steps (1.95 ns)
     - bus A 37.35 to 43.25 ns, bus B 37.75 to 43.25 ns
     -
   * - Read capture on the fourth rising edge (40 ns), bus A
     - setup 39.5 - 37.35 = 2.15 ns, hold 43.25 - 41.5 = 1.75 ns
     - 1.75 ns
   * - Read capture on the fourth rising edge (40 ns), bus B
     - setup 39.5 - 37.75 = 1.75 ns, hold 43.25 - 41.5 = 1.75 ns
     - 1.75 ns

None of these rows moves with the added stages. Each path starts or ends at an I/O register, and the output and input registers still sit four rising edges apart around a READ, so the margins of 1.75 ns and the window below are the same as with two output flops and no input stage. What moves is inside the die. The read word now leaves the input register for the added input flop, which is an ordinary fabric path that nextpnr times against the full period, and the client sees it one cycle later. On the output side the wire from the launch stage to each I/O register is cut in two, and each half has a whole cycle.

The same capture can be read as one round trip R, which is the FPGA output delay and the clock trace out to the parts plus the data trace back. The word reaches the input register from 32.35 + R to 39.65 + R ns, so the capture holds for R from 1.85 to 7.15 ns. The assumed figures give R from 3.6 to 5.0 ns on bus A and 3.6 to 5.4 ns on bus B, which leaves 1.75 ns at both ends. A tap of anything from 3 to 47 ps would still meet the window, because 78 taps move it by 0.23 to 3.67 ns.

A capture on a shifted copy of the SDRAM clock would also have met the window. It was not chosen because it puts the input register on a second clock, which the I/O cell that holds the pin's output and tristate registers cannot have, and that register would then sit in the fabric.

The developer testbench (``make -C tb/dev/sdram``) makes the window real in a zero-delay simulation. Its board model delays the clock, command and write data to the parts by ``T_OUT`` and the read data back by ``T_IN``, the ``DELAYG`` model adds the 78 steps, and the testbench checks that every word handed to a client was stable at the input registers from 0.5 ns before to 1.5 ns after the edge that took it, which with one input stage is two edges before ``read_valid``. It also checks each word against the address of the READ that the parts saw in the same order and against its own client's next address, with both clients reading neighbouring words at once, and it fails on any instant at which our DQ drivers are on while the parts drive the pins. With the added stages the controller passes at R = 1.9, 3.6, 5.4 and 7.1 ns and fails at 1.8 and 7.2 ns, each 0.05 ns outside the window above (``runs/ooc-sdram-bus-b.md``). At 7.2 ns every word still has the right value and only the window check fails. The top-level testbench runs both buses at R = 4.4 ns (``T_OUT`` 3.9 ns, ``T_IN`` 0.5 ns).

RGMII
~~~~~

Both PHYs are set for their internal transmit clock delay and have their receive clock delay turned off. TXC and RXC are therefore each edge-aligned with their data at the FPGA pins, and the PHY's delay on transmit and our clock network on receive put each sampling edge inside the data. At 125 MHz each data half lasts 4.0 ns.

The figures below come from three places. The routes between each pad and its I/O register are nextpnr's, read from the routed design by ``scripts/io_delays.py``. nextpnr has no delay for the pad buffers or the I/O registers, so the script takes those from the Trellis timing database of the speed grade. Neither has a figure for the global clock network, which nextpnr times as zero delay, so that part stays assumed. The runs named here are those of ``runs/io-delays.md``, all with seed 1 on the tree of commit 1a73c3c: A is the Ethernet port on the PHY A pins and B the link receiver on its pins, both on grade 8, C the whole image on grade 8, D run A with a ``DELAYG`` in front of each ``IDDRX1F``, and E and F runs A and B on grade 7. The Trellis figures are given as smallest to largest over both edges and all corners.

.. list-table:: RGMII figures
   :header-rows: 1

   * - Figure
     - Grade 8
     - Grade 7
     - From
   * - LVCMOS25 input buffer, pad to I/O logic
     - 0.826 to 0.876 ns
     - 0.857 to 0.940 ns
     - Trellis
   * - LVCMOS25 output buffer, I/O logic to pad
     - 1.736 to 1.766 ns
     - 1.841 to 1.844 ns
     - Trellis
   * - ``ODDRX1F`` clock to output
     - 0.739 to 0.743 ns
     - 0.861 to 0.865 ns
     - Trellis
   * - ``IDDRX1F`` setup and hold
     - 0.305 and 0.197 ns
     - 0.353 and 0.215 ns
     - Trellis
   * - Route from RXD or RX_CTL pad to its ``IDDRX1F``
     - 0.05 ns
     - 0.05 ns
     - nextpnr, runs A, C and E
   * - Route from RXC pad to its DCC
     - 0.25 ns
     - 0.25 ns
     - nextpnr, runs A, C and E
   * - Route from ``ODDRX1F`` to its pad
     - 0.10 ns
     - 0.10 ns
     - nextpnr, runs A, C and E
   * - Primary clock network from the DCC to the I/O registers (assumed)
     - 1.8 ns
     - 1.8 ns
     -
   * - Clock skew between the I/O registers of one bank (assumed)
     - 0.3 ns
     - 0.3 ns
     -
   * - PHY receive output skew with its delay turned off (assumed)
     - 0.5 ns
     -
     -
   * - PHY internal transmit clock delay (assumed)
     - 1.5 to 2.5 ns
     -
     -
   * - PHY setup and hold after its delay (assumed)
     - 0.5 ns each
     -
     -
   * - RGMII trace mismatch (assumed)
     - 0.1 ns
     -
     -

nextpnr charges a fixed 50 ps for each pip of these I/O routes, so its 0.05, 0.25 and 0.10 ns are one, five and two pips rather than figures of their own. The primary network figure is what remains of the 2.0 ns that was assumed before for the whole difference between the clock and data paths. The Trellis output buffer figure is one per I/O type and does not change with slew rate or drive.

On receive, RXC enters on its PCLK pin and reaches the five ``IDDRX1F`` through a DCC and the primary clock network, while RXD and RX_CTL go from their pads straight into the I/O logic. The capture edge therefore comes after the data edge at the pins by the clock path less the data path. On grade 8 that is (0.826 to 0.876 + 0.25 + 1.8) - (0.826 to 0.876 + 0.05), or 1.95 to 2.05 ns. The data at the pins changes within 0.5 + 0.1 = 0.6 ns of each RXC edge, so it is stable from 0.6 to 3.4 ns after it. The ``IDDRX1F`` needs the capture edge from 0.6 + 0.305 = 0.905 ns to 3.4 - 0.197 = 3.203 ns.

.. list-table:: RGMII receive budget, PHY receive delay off
   :header-rows: 1

   * - Grade
     - Capture edge after the data edge
     - Allowed
     - Setup margin
     - Hold margin
     - Primary network allowed
   * - 8
     - 1.95 to 2.05 ns
     - 0.905 to 3.203 ns
     - 1.045 ns
     - 1.153 ns
     - 0.755 to 2.953 ns
   * - 7
     - 1.92 to 2.08 ns
     - 0.953 to 3.185 ns
     - 0.964 ns
     - 1.102 ns
     - 0.836 to 2.902 ns

The last column is the range of the assumed primary network delay over which the capture still holds. ``tb/dev/eth`` checks the arithmetic on the RTL: it drives ``eth_rgmii_rx`` with data that is unknown over the PHY's window widened by the setup and hold above, and on both grades the frame is received when RXC reaches the registers 5 ps inside either end of the allowed range and lost 5 ps outside. It also loses the frame with the PHY delay on and no input delay, which was the arrangement before.

We turned the PHY's receive delay off rather than add a static input delay. With the delay on, the data is stable only 1.1 ns either side of RXC at the pins, and a ``DELAYG`` in front of each ``IDDRX1F`` would have to match the clock path within that window. With 80 taps (2.0 ns at an assumed 25 ps a tap) and the 0.15 ns route that the delay brings, the capture holds for a primary network delay from 1.155 to 2.753 ns on grade 8, a range 0.6 ns narrower than above, before any spread of the taps themselves. The clock-compensated modes of ``DELAYG``, in which the device matches the delay to its clock path, cannot be set with the open tools, because the Trellis database has configuration bits only for ``DEL_VALUE``. A ``DELAYG`` does pack in front of an ``IDDRX1F`` on these pins (run D): nextpnr puts both in the I/O logic of the pad, sets ``DEL_VALUE`` there and routes the delayed data out of ``INDD`` and back into ``DI``, which adds 0.10 ns to the data route.

On transmit, TXC and the five data outputs each leave through an ``ODDRX1F`` on the transmit clock. From the clock pin of each register to its pad takes 0.739 to 0.743 + 0.10 + 1.736 to 1.766 = 2.575 to 2.609 ns on grade 8 (2.802 to 2.809 ns on grade 7), the same for all six, so these parts differ by at most 0.034 ns. The six registers get their clock through the primary network, whose skew nextpnr does not model, so we keep 0.3 ns for it. The data at the PHY pins is stable from 0.334 + 0.1 = 0.434 ns to 3.566 ns after each TXC edge, and the PHY's delayed clock samples it 1.5 to 2.5 ns after that edge.

.. list-table:: RGMII transmit budget
   :header-rows: 1

   * - Grade
     - Data stable after the TXC edge
     - Setup margin
     - Hold margin
   * - 8
     - 0.434 to 3.566 ns
     - 1.5 - 0.434 - 0.5 = 0.566 ns
     - 3.566 - 2.5 - 0.5 = 0.566 ns
   * - 7
     - 0.407 to 3.593 ns
     - 0.593 ns
     - 0.593 ns

Both budgets are met with the figures above. What keeps them from being signed off is the primary network, whose insertion delay and skew no open tool models. The whole image (run C) puts every RGMII register in the same I/O cell as the port on its own pins, and its routed figures are the same for PHY A and PHY B.

Video link
~~~~~~~~~~

The link runs at 480 Mb/s per lane, a unit interval of 2.083 ns, with a 240 MHz forwarded clock. The transmitter sends the clock centred in the eye, as the clock and reset plan describes. Each lane is captured by an ``IDDRX2F`` on the edge clock of bank 7, behind a ``DELAYF`` that the receiver steps at every relock and sets to the middle of the lane's eye (eye training, in the interface specification). The clock goes from its PCLK pin through ``ECLKSYNCB`` and the bank's edge clock buffer to the ``ECLK`` pins.

.. list-table:: Video link figures
   :header-rows: 1

   * - Figure
     - Grade 8
     - Grade 7
     - From
   * - LVDS input buffer, pad to I/O logic
     - 0.437 ns
     - 0.465 to 0.467 ns
     - Trellis
   * - ``IDDRX2F`` setup and hold on ``ECLK``
     - 0.284 and 0.098 ns
     - 0.365 and 0.055 ns
     - Trellis
   * - Route from a data pad through its ``DELAYF`` to the ``IDDRX2F``
     - 0.15 ns
     - 0.15 ns
     - nextpnr, runs B, C and F
   * - Route from the clock pad to ``ECLKSYNCB``, and on to the edge clock buffer
     - 0.25 and 0.10 ns
     - 0.25 and 0.10 ns
     - nextpnr, runs B, C and F
   * - ``ECLKSYNCB`` and the edge clock tree to the ``IDDRX2F`` (E)
     - not modelled
     -
     -
   * - Transmitter clock-to-data skew (assumed)
     - 0.2 ns
     -
     -
   * - Channel skew, slip ring and cable between pairs (assumed)
     - 0.3 ns
     -
     -
   * - ``DELAYF`` step (assumed, as for the SDRAM read capture)
     - 25 ps, 128 steps
     -
     -

At the receiver pins each data edge lies within 0.2 + 0.3 = 0.5 ns of its place half a unit interval from the clock edge, so the data is stable for 2.083 - 2 x 0.5 = 1.083 ns around each clock edge. The ``IDDRX2F`` takes 0.382 ns of that for setup and hold on grade 8 (0.420 ns on grade 7), which leaves a range of 0.700 ns (0.662 ns) of data delay in which the capture holds. In taps of 25 ps that is 28 taps (26 on grade 7), against the 16 taps that the receiver needs to lock.

The routes, the input buffers and E add the same delay at every tap, so they move the passing range along the delay axis but do not change its width. The range comes back every unit interval, and the scan covers 127 x 25 ps = 3.175 ns, which is more than one unit interval plus the range (2.083 + 0.700 = 2.783 ns, and 2.745 ns on grade 7). One whole passing range therefore lies inside the scan for any E, and training finds it. This holds while the real step is at least 2.783 / 127 = 21.9 ps.

Training sets the lane to tap ``s + w / 2`` (rounded down) of a run that starts at tap ``s`` and has ``w`` passing taps. The capture then keeps at least ``w / 2 - 1`` taps (rounded up) of margin towards longer delay and ``w / 2`` (rounded down) towards shorter delay, beyond its own setup and hold, for the drift of board, connector and slip ring until the next relock. A range of 0.700 ns holds 28 or 29 taps, 0.662 ns holds 26 or 27.

.. list-table:: Video link budget after eye training
   :header-rows: 1

   * - Case
     - Passing range
     - Passing taps, at least
     - Margin towards longer delay
     - Margin towards shorter delay
   * - Grade 8, assumed skews
     - 0.700 ns
     - 28
     - 0.325 ns
     - 0.350 ns
   * - Grade 7, assumed skews
     - 0.662 ns
     - 26
     - 0.300 ns
     - 0.325 ns
   * - Narrowest eye the receiver accepts
     - 0.40 ns
     - 16
     - 0.175 ns
     - 0.200 ns

With the assumed figures the budget is met on both grades, whatever the edge clock delay E, which no longer needs a bound. It still rests on the assumed step of 25 ps, on the assumed skews of the transmitter and the channel, and on drift between relocks staying within the margins above. None of these has been measured on a board. The ECLK-to-SCLK gearing of the ``IDDRX2F`` is timed by nextpnr as part of the 120 MHz domain, and ``MOVE`` and ``LOADN`` of each ``DELAYF`` are driven from SCLK flops (``runs/link-eye.md``).

Antenna pulses
~~~~~~~~~~~~~~

ACP and ARP are asynchronous to every clock of the image. They are sampled at 50 MHz through two-stage synchronizers, so a pulse must stay high for more than two control cycles (40 ns) to be seen for sure. The shortest ACP interval that holds lock is 100 us, and the encoder's pulses are assumed to be at least 1 us wide (assumed), which is 25 times that. The sampling adds at most 60 ns of latency, against 244 us between ACP edges at 60 rpm.

MDIO
~~~~

MDC and MDIO run at 2.5 MHz from control-domain flops in the fabric. The master changes MDIO 20 ns after MDC falls, so at the PHY a bit is stable for about 180 ns before and 220 ns after each rising edge of MDC, less the skew between the two pins (below 10 ns, assumed). Clause 22 asks for 10 ns of setup and hold.

On a read the PHY may take up to 300 ns after the rising edge of MDC at its pin to drive the next bit. The master takes that bit from the two-stage synchronizer on the control edge that raises MDC, which is the pin as it was 40 ns before that edge and 360 ns after the previous one. The MDC output delay and the way back through the board and the input buffer (below 30 ns together, assumed) come out of the 60 ns left, so 30 ns remain. A line that the PHY leaves undriven must also rise to a high level within a period, which the external pull-up of the pin plan provides.

Boot flash
~~~~~~~~~~

The flash clock leaves a control-domain flop through ``USRMCLK`` at 25 MHz (half the control clock), so each half period lasts 20 ns. Boot control changes MOSI and takes MISO on the control edge that makes SCK fall. The flash drives each MISO bit after a falling edge of SCK at its pin, and boot control takes that bit at the next falling edge, one SCK period (40 ns) after the edge that launched it. The round trip is the SCK flop, ``USRMCLK`` and the board out to the flash, the flash's clock-to-output time, and the board, the input buffer and the capture flop's setup on the way back. It is below 20 ns in all (assumed), which leaves 20 ns of the 40 ns period. For hold, MISO changes only a round trip after the capture edge itself, because that edge also launches the falling edge that moves the flash on, so the margin is the shortest round trip less the capture flop's hold time, a few nanoseconds (assumed).

MOSI changes as SCK falls and the flash takes it as SCK rises, a half period later. With the skew at the pins between MOSI and the clock out of ``USRMCLK`` below 5 ns and the flash's setup and hold below 5 ns (both assumed), MOSI keeps at least 10 ns of setup and of hold. The flash must also take its read command 0x03 at 25 MHz, which common parts allow (33 MHz or more, assumed).

What was run
------------

The RGMII and link figures come from nextpnr routes and Trellis cell figures of the runs in ``runs/io-delays.md`` (``scripts/io_delays.py``), together with the assumed values marked above, and ``make -C tb/dev/eth`` checks the RGMII receive capture on the RTL. The other interface figures are worked by hand from the assumed values and have not been measured. The crossing bounds and the clock table are checked by ``make timing-report`` on every routed run. The SDRAM controller with its I/O registers was placed and routed on the bus B pins by ``flow/ooc/sdram_bus_b.sh`` (``runs/ooc-sdram.md``, and with the added stages ``runs/ooc-sdram-bus-b.md``), which times the wire from the launch stage into each I/O cell, and the full image was packed to show that all 240 SDRAM pin registers sit in their I/O cells. The read window in the developer testbench rests on the same assumed figures as the table.
