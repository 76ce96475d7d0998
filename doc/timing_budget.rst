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
   * - PHY internal clock delay (assumed)
     - 1.5 to 2.5 ns
   * - PHY internal setup and hold after its delay (assumed)
     - 0.5 ns each
   * - PHY output window around RXC at its pins, RGMII with internal delay (assumed)
     - 1.2 ns before and after
   * - RGMII trace mismatch (assumed)
     - 0.1 ns
   * - RX clock insertion delay less data input delay in the FPGA (assumed)
     - 2.0 ns
   * - FPGA input register setup and hold after that difference (assumed)
     - 0.2 ns each
   * - PHY output skew with its receive delay turned off (assumed)
     - 0.5 ns
   * - Link transmitter clock-to-data skew (assumed)
     - 0.2 ns
   * - Link channel skew, slip ring and cable between pairs (assumed)
     - 0.3 ns
   * - Link receiver sampling window, setup plus hold (assumed)
     - 0.3 ns
   * - DELAYF step (assumed)
     - 25 ps, 128 steps

SDRAM
~~~~~

Both buses run at 100 MHz (10 ns) with CAS latency 3. The controller launches command, address and write data from the SDRAM clock, and the clock pin is driven by an ``ODDRX1F`` with inverted data, so the SDRAM sees its rising edge at the internal falling edge.

Every output bound for the pins passes two flops in the controller. The launch stage is loaded by the scheduler, and the pin flop copies it a cycle later with no logic in between. Bus B has its address and command pins on bank 4 at the bottom of the die and its data and mask pins on bank 1 at the top, so the scheduler cannot sit next to both, and the launch stage gives each of these wires a whole cycle. The WRITE command and its data are launched in the same cycle and so reach the pins together. The pin flops and the falling-edge capture are unchanged, so the budget below starts at the pin flop as before. The cycles below count from the clock edge that ends the scheduler's decision.

.. list-table:: Controller pipeline, in SDRAM cycles
   :header-rows: 1

   * - Event
     - Cycle
   * - command, address, DQM, write data and DQ enable in the launch stage
     - 1
   * - the same in the pin flops, and on the pins
     - 2
   * - the parts sample the command (our falling edge)
     - 2.5
   * - read word taken on our falling edge, CAS 3
     - 5.5
   * - read word moved to the rising edge, with ``read_valid`` to its client
     - 6
   * - ``done`` of a command's last WRITE
     - 2

A READ therefore returns its word 6 cycles after it is chosen, one more than before the launch stage, and the tag that names the word's client travels 6 stages. In the frame below the command leaves the pin flop on the internal rising edge at 0 ns.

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
   * - Read capture on the fourth rising edge (40 ns), bus B
     - setup 39.5 - 35.8 = 3.7 ns, hold 41.3 - 41.5 = -0.2 ns
     - -0.2 ns
   * - Read capture on a shifted copy at 38.0 ns (-72 degrees), bus B
     - setup 37.5 - 35.8 = 1.7 ns, hold 41.3 - 39.5 = 1.8 ns
     - 1.7 ns

The read window ends 1.3 ns after the fourth rising edge, so a plain capture on that edge misses hold by 0.2 ns with the assumed input window. Two fixes keep CAS 3 and the inverted clock. The read data can be captured by a 100 MHz copy from the same PLL shifted to 38.0 ns and handed to the SDRAM clock on its falling edge (7 ns of setup and 3 ns of hold for that transfer). Or each DQ input can be delayed by about 1 ns with a static input delay, which moves the window to 36.8 to 42.3 ns and gives 2.7 ns of setup and 0.8 ns of hold on the fourth edge. The choice belongs to the SDRAM controller, and until it is made this budget is not met. The whole budget also assumes that every SDRAM output and input register sits in the I/O cell of its pin. A register left in the fabric adds its route to the pin, which can be a few nanoseconds, to the figures above. The SDRAM pin flops are such registers (the packer cannot put them in the I/O cells, see ``rtl/sdram/sdram_controller.sv``). The launch stage makes the wire into a pin flop a timed path, but the wire out of it to the pad is not timed, so nothing yet keeps the placer from pulling a pin flop away from its pad. This is open.

Note that the controller as built takes the read word on the internal falling edge 3.5 cycles after the READ leaves the pin flop, which is 35.0 ns in this frame, and not on the fourth rising edge that the table assumes. With the assumed figures the word is valid only from 35.4 ns, so that capture misses setup by 0.9 ns (35.4 + 0.5 - 35.0). The developer testbench passes it at a round trip of 3.5 ns and fails it at 7 ns. The launch stage leaves this as it was, and it is open.

RGMII
~~~~~

Both PHYs are set for their internal transmit and receive clock delays, so clock and data are edge-aligned at the FPGA pins in both directions. At 125 MHz each data half lasts 4.0 ns.

On transmit, TXC and the data leave through ``ODDRX1F`` cells of one bank on the same clock edge. The data is stable at the PHY pins from 0.3 + 0.1 = 0.4 ns to 3.6 ns after each edge, and the PHY's delayed clock samples it at 1.5 to 2.5 ns. That leaves 1.5 - 0.4 - 0.5 = 0.6 ns of setup and 3.6 - 2.5 - 0.5 = 0.6 ns of hold.

On receive, the PHY's delayed RXC puts each edge in the middle of the data, which is stable from 1.2 - 0.1 = 1.1 ns before to 1.1 ns after the edge at the FPGA pins. RXC reaches the ``IDDRX1F`` through a primary clock network, while the data goes straight from its pin. With the assumed 2.0 ns more delay on the clock, the capture point lands 2.0 ns after the pin edge and needs the data from 1.8 to 2.2 ns, but the data changes at 1.1 ns and settles again only at 2.9 ns. This budget is therefore not met as planned. A static input delay of 2.0 ns on RXD and RX_CTL moves the data to 0.9 to 3.1 ns and leaves 0.9 ns on each side. Turning off the PHY's receive delay also works, because the clock network then provides the shift, and data stable from 0.5 to 3.5 ns leaves 1.3 ns on each side. Note that the interface specification asks for the PHY's receive delay, so the second fix changes it. The insertion delay must be measured on the routed design before either is chosen, because nextpnr does not report it for an I/O path.

Video link
~~~~~~~~~~

The link runs at 480 Mb/s per lane, a unit interval of 2.083 ns, with a 240 MHz forwarded clock. Each lane is captured by an ``IDDRX2F`` on the edge clock of bank 7, behind a ``DELAYF``. We assume the transmitter sends clock and data edge-aligned. The eye left at the receiver is 2.083 - 2 x 0.2 - 2 x 0.3 - 0.3 = 0.78 ns, and the ideal sampling point is half a unit interval (1.04 ns) after the data edge, plus whatever fixed skew the board and slip ring add.

The receiver as built loads a fixed ``DEL_VALUE`` into each ``DELAYF`` and never moves it. That value places the sampling point once for every board, so the fixed skew of board, connector and slip ring must be known to within half the eye (0.39 ns) and must not drift by more than that over temperature and rotation. If it cannot be bounded that tightly, the delay has to be moved at lock time to the centre of the eye. With 25 ps steps a placement within 2 steps of the centre keeps 0.34 ns on each side, and the 128 steps (3.2 ns) span more than one unit interval, so a centre can always be found. The ECLK-to-SCLK gearing of the ``IDDRX2F`` is timed by nextpnr as part of the 120 MHz domain.

Antenna pulses
~~~~~~~~~~~~~~

ACP and ARP are asynchronous to every clock of the image. They are sampled at 50 MHz through two-stage synchronizers, so a pulse must stay high for more than two control cycles (40 ns) to be seen for sure. The shortest ACP interval that holds lock is 100 us, and the encoder's pulses are assumed to be at least 1 us wide (assumed), which is 25 times that. The sampling adds at most 60 ns of latency, against 244 us between ACP edges at 60 rpm.

Boot flash
~~~~~~~~~~

The flash clock is driven through ``USRMCLK`` from the control domain. At a clock of 12.5 MHz (control clock divided by 4, assumed) each half period lasts 40 ns. The round trip through ``USRMCLK``, the board and the flash output (assumed below 20 ns in all) fits in the half period before the capture edge with 20 ns to spare, so the flash interface needs no further budget at that rate.

What was run
------------

The interface figures above are worked by hand from the assumed values and have not been measured. The crossing bounds and the clock table are checked by ``make timing-report`` on every routed run. The SDRAM controller's launch stage and pin flops were placed and routed on the bus B pins by ``flow/ooc/sdram_bus_b.sh`` (``runs/ooc-sdram.md``), which times the wire from the launch stage to each pin flop but, like every nextpnr run, not the path from a pin flop to its pad.
