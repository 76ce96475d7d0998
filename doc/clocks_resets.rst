Clocks and resets
=================

The image runs on ten clock domains. Four clocks come from two PLLs fed by the 25 MHz board oscillator, one from the internal oscillator for boot control, and three from outside the device: the forwarded video link clock and the receive clock of each Ethernet PHY. We treat every pair of clocks as unrelated, even the PLL outputs, because 110 MHz shares no VCO with 100 or 125 MHz and their nearest edges can be 0.36 ns apart. Every signal that goes from one domain to another must therefore pass through one of the crossing cells of ``rtl/common`` and appears in the crossing list at the end of this document.

Clock plan
----------

.. list-table::
   :header-rows: 1

   * - Clock
     - Net in ``tbd_top``
     - Frequency
     - Source
     - Domains
   * - Update
     - ``clk_update``
     - 110 MHz
     - update PLL, CLKOP
     - update
   * - SDRAM
     - ``clk_sdram``
     - 100 MHz
     - system PLL, CLKOP
     - SDRAM A, SDRAM B
   * - RGMII transmit
     - ``clk_tx``
     - 125 MHz
     - system PLL, CLKOS
     - transmit A, transmit B
   * - Control
     - ``clk_control``
     - 50 MHz
     - system PLL, CLKOS2
     - control
   * - Link edge clock
     - inside ``u_link``
     - 240 MHz
     - ``link_clk`` pin through ECLKSYNCB
     - IDDRX2F capture only
   * - Link SCLK
     - ``link_sclk``
     - 120 MHz
     - edge clock through CLKDIVF
     - link
   * - Receive A, receive B
     - ``clk_rx_a``, ``clk_rx_b``
     - 125 MHz (25 or 2.5 MHz at lower link speeds)
     - each PHY's RXC pin
     - receive A, receive B
   * - Boot oscillator
     - inside ``u_boot``
     - 2.42 MHz nominal
     - OSCG, DIV 128
     - boot timeout and PROGRAMN

Both PLLs use CLKOP as feedback. The divider values below keep the VCO inside its 400 to 800 MHz range and give every output exactly.

.. list-table::
   :header-rows: 1

   * - PLL
     - CLKI_DIV
     - CLKFB_DIV
     - Phase detector
     - VCO
     - Output dividers
   * - update (``u_update_pll``)
     - 5
     - 22
     - 5 MHz
     - 550 MHz
     - CLKOP 5
   * - system (``u_system_pll``)
     - 1
     - 4
     - 25 MHz
     - 500 MHz
     - CLKOP 5, CLKOS 4, CLKOS2 10

The update PLL is the one that ``ecppll -i 25 -o 110`` gives. For the system PLL, ``ecppll -i 25 -o 100 --clkout1 125 --clkout2 50`` picks a 600 MHz VCO for the 100 MHz output and then offers 150 MHz for the 125 MHz one, because it searches the secondary dividers only at the VCO chosen for the primary. 500 MHz is the one VCO in range that divides to 100, 125 and 50 MHz, so we set the dividers by hand and keep the loop filter attributes and the phase values (CPHASE 2, FPHASE 0 on every output) that ``ecppll`` writes. All outputs of one PLL then rise together.

The link clock is forwarded by the receiver board at 240 MHz with both edges centred on the data bits. It enters on the PCLK pin of bank 7, drives the bank's edge clock through ECLKSYNCB and is divided by two in CLKDIVF. Each data lane goes through a DELAYF into an IDDRX2F, which hands four bits a SCLK cycle to the fabric. The eye trainer of each lane (``link_eye_trainer``) steps the DELAYF with ``LOADN`` and ``MOVE`` from SCLK flops after every release of the link reset. The edge clock reaches no fabric register, so nextpnr reports no frequency for it, and its only timing is the capture window at the IDDRX2F.

Reset plan
----------

Every domain has its own active-high reset. It is asserted asynchronously and released through ``tbd_reset_sync`` (three stages) on the domain's own clock, so no flip-flop leaves reset close to a clock edge. Each port of a crossing cell takes the reset of its own side, and the close levels described below take the other side's reset into account.

A reset comes from one of four places:

* PLL lock loss, including power-up, resets every domain at once. The two LOCK outputs are combined without a register, because clk25 may be the clock that has gone.
* The register bus writes bit 8 to 13 of ``CONTROL``, which arrives at ``clock_reset`` as a one-cycle ``request_*`` pulse in the control domain. It resets the update, SDRAM A, SDRAM B, link, Ethernet A or Ethernet B domain. An Ethernet port's reset covers its transmit and receive domains together.
* The link relock sequencer resets the link domain (see `Link relock`_).
* A neighbour whose clock has stopped is reset together with the domain that is being reset (see `Stopped clocks`_).

The control domain is reset only by PLL lock loss, and its reset resets everything else too. That is what an outside observer sees as a restart of the whole image.

.. list-table:: What each domain's reset does
   :header-rows: 1

   * - Domain
     - Logic held in reset
     - Sides closed first
   * - update
     - binner, row sequencer, normalizer, lanes, extractor, packet tee, update sides of every FIFO
     - link, SDRAM A, SDRAM B, transmit A and B sides towards update, control side of the antenna and configuration handshakes
   * - SDRAM A, SDRAM B
     - that controller and the SDRAM side of its crossings
     - update side of that bus's crossing, and for SDRAM B the control side of the mask crossing
   * - link
     - link receiver fabric logic and the write side of the sweep FIFO
     - update side of the sweep FIFO
   * - Ethernet A, Ethernet B
     - that port's transmit and receive logic and its FIFO sides
     - update side of its payload FIFO, control side of its command and reply FIFOs
   * - control
     - everything
     - none, every domain is reset at once

Close handshake
~~~~~~~~~~~~~~~

Before a domain D is reset on its own, every neighbour side of each crossing with D is closed on the neighbour's own clock. A closed FIFO side drops its handshake and clears its pointer synchronously, so a neighbour never sees ready fall in the middle of a transfer, and both sides later restart from pointer zero. ``reset_sequencer`` runs the handshake in the control clock, one domain at a time, taking pending requests lowest domain first in the order update, SDRAM A, SDRAM B, link, Ethernet A, Ethernet B. A request that arrives while another domain is in hand waits for it. A request for the domain in hand resets it once more afterwards. A host link reset during the relock sequence's restart steps merges with it.

.. list-table:: Sequence for one domain reset
   :header-rows: 1

   * - Step
     - State
     - Action
     - Ends when
   * - 1
     - CLOSING
     - raise the close request of every neighbour side of D
     - every such side is seen closed in the control clock, or its clock is seen stopped
   * - 2
     - DRAINING (SDRAM A and B only)
     - raise D's drain request
     - D's controller is seen drained in the control clock, or 256 control cycles (5.12 us) have passed
   * - 3
     - ASSERTING
     - raise D's reset request, and that of the owner of any stopped side
     - D's reset is seen asserted in the control clock, and then the drain request drops
   * - 4
     - HOLDING
     - keep the reset asserted
     - 128 control cycles (2.56 us) have passed and the relock sequencer does not hold the link
   * - 5
     - RELEASING
     - drop the reset request
     - 32 control cycles have passed and D's reset is seen released, or D's clock is seen stopped
   * - 6
     - REOPENING
     - wait
     - 8 control cycles (160 ns) have passed
   * - 7
     - SETTLING
     - drop the close requests of D's neighbours
     - every such side is seen open again, or its clock is seen stopped

Each close level leaves ``clock_reset`` through a two-stage synchronizer in the clock of the side it closes, which resets to closed with that side's own reset. The closed state comes back through a second synchronizer into the control clock, so step 1 ends only once the close has taken effect on the far clock. The sides in the control domain are driven straight from the request register. The Ethernet command and reply FIFOs take each close level, on every side, through one more flop of their own beside the FIFO, so they close one cycle of their clock after the level. On the control side that cycle comes before the Ethernet reset, because step 1 waits at least three control cycles for the closed state of the far side, and on reopening the copy only lengthens the overlap.

An SDRAM controller must not go into reset with a bank open, because the parts keep the row open through the reset and the restart, and tRAS max (120 us) could pass before the next precharge. Step 2 therefore asks the controller to drain. The drain level reaches the SDRAM clock through a two-stage synchronizer, the controller ends its turn, precharges every bank and raises ``drained``, which comes back through another synchronizer. In the drain testbench the reset asserted 0.23 us after the request. The wait is bounded, because a stopped SDRAM clock never answers, and the reset then goes ahead with a bank possibly open. That reset counts as a loss of the bus (`SDRAM contents`_), so its tags are cleared.

The SDRAM crossings copy each of their two close levels into one flop per client, which also resets to closed, so that no single flop drives the FIFOs and counters of every client. A client's side therefore closes one cycle of its own clock (10 ns at most) after the level. The sequencer sees the level closed only after two control-clock stages, at least 40 ns later, and asserts the reset a cycle after that, so the copies are closed well before the far side goes into reset. On reopening they follow a cycle late, which only lengthens the overlap below.

Both sides must be closed or in reset together for at least four cycles of the slower clock. The slowest clock that can be on either side is a 2.5 MHz RXC, whose four cycles take 1.6 us. The hold of step 4 alone is 2.56 us, and D's reset lasts at least that long while every neighbour side is already closed.

Between the close of one side of a ``tbd_async_fifo`` and the close or reset of the other, the running side sees the closed side's pointer fall back to zero. The difference of the two pointers means nothing then, and without a guard it wraps to counts far above the FIFO's size. Each side therefore sends an open flag beside its Gray pointer. The flag is a register that falls at the first edge of the side's close or reset, on the same edge as the pointer clears, and rises at the first edge after it. It crosses through a two-stage synchronizer of its own.

.. list-table:: Running side of a FIFO whose other side has closed
   :header-rows: 1

   * - Running side
     - Sees
     - Does
     - Until
   * - read
     - ``write_open_seen`` low
     - issues no block read and reports ``read_count`` as 0. Words already in the prefetch buffer can still be taken.
     - the write side's flag is seen high again
   * - write
     - ``read_open_seen`` fall
     - holds ``write_ready`` low and ``write_free`` at 0, from the edge after the fall is seen
     - its own close or reset, or the read side's flag is seen high again

The flag and the pointer leave on the same edge, and either can resolve one cycle later than the other in its synchronizer. The read side uses the synchronizer's output directly, while the pointer reaches its compares only through the decode register, and the write side's ready flag and free count lag the decoded pointer by one more register, so the guard is always in place before the zero pointer arrives. A read side that is already closed when the write side leaves its own close or reset is not a fall, because both pointers are then at zero. A write in the first cycle after a write-domain reset is therefore accepted as before, while the read side is still closed. The closed side itself behaves as before, and the four-cycle rule is unchanged.

The FIFO's stream testbench (``make -C tb unit-async_fifo_stream``) checks that neither count goes above the FIFO's capacity while the other side is closed, in the four close and reset orders of the sequencer. On 3bea430 it passed 411 checks with 0 failures under each of the Verilator seeds 1 to 10. The parent commit failed 4 to 7 of those checks under every one of the same seeds (with seed 1, ``read_count`` 858 in a 512-word FIFO and 8,037 in a 4,096-word one, a write side closed in both cases), and in three of the ten seeds a split FIFO failed as well. The same commit passes ``make lint``, ``make unit``, the ``smoke``, ``resets`` and ``disrupt`` scenes and the developer testbenches of ``tb/dev/infra``, the SDRAM crossing and the host ports (``register_bus``, ``eth_port``, ``host``, ``mdio``).

At power-up every close request starts raised. Once every domain is out of reset or has a stopped clock, the sequencer waits 8 control cycles and opens them all.

Stopped clocks
~~~~~~~~~~~~~~

``clock_activity`` watches the link SCLK, both receive clocks and the SDRAM clock from the control clock. It samples bit 3 of a free-running counter in the watched clock and reports the clock stopped when that bit has not changed for 256 control cycles (5.12 us). Bit 3 moves every 3.2 us at 2.5 MHz, so a slow RXC still counts as running, and a watched clock that is a multiple of 50 MHz cannot alias to a constant level. The other PLL clocks are not watched, because they run whenever the PLLs are locked. The SDRAM clock should as well, but we watch it so that neither the drain of step 2 nor the release of step 5 can wait for ever on a stopped one.

A neighbour side whose clock has stopped cannot close, so the sequencer does not wait for it. Left alone, that side would keep a stale pointer and hand it to D when its clock returned, so the domain that owns the side is reset together with D instead. Its reset asserts without a clock and releases once the clock runs again. In the product this happens to the link when the update domain is reset during a link outage.

When D's own clock has stopped, its reset stays asserted after step 5, and its neighbours reopen while D is still in reset. That is safe, because D's side of every crossing is held in reset with its pointer at zero.

Link relock
~~~~~~~~~~~

``link_relock`` brings the video link up after power-up and again whenever ``watchdog_expired`` rises in the update domain, ``link_locked`` falls, or the host resets the link domain. It asks the sequencer for a link reset and, while the sequencer holds that reset, restarts the edge clock and the divider in the order below. Releasing the divider while the edge clock is stopped makes the first edge after the restart set the SCLK phase, and it resets the IDDRX2F gearing with it.

.. list-table::
   :header-rows: 1

   * - Step
     - ``divider_reset``
     - ``eclk_stop``
     - Length
   * - link domain in reset, update side closed
     - 1
     - unchanged
     - 8 control cycles
   * - stop the edge clock
     - 1
     - 1
     - 8 control cycles
   * - release the divider and the deserializers
     - 0
     - 1
     - 8 control cycles
   * - restart the edge clock, then let the sequencer release the link domain
     - 0
     - 0
     - 8 control cycles
   * - wait for ``link_locked``
     - 0
     - 0
     - up to 300,000 cycles (6 ms)

Once the link domain is out of reset, the receiver trains the eye of both lanes side by side, then aligns and deskews them and waits for a good sweep (interface specification, Video link). The timeout must cover the slowest lock. Training takes the same time at every release, 598,801 SCLK cycles or 4.990 ms at full size (the interface specification gives the count), because every tap gets its whole slot. Alignment needs eight idle words after the end of a packet, and the next packet to start after that comes within one sweep period and ends 34 us later, so lock follows training within two sweep periods (0.5 ms). The worst case is 5.49 ms, and ``clock_reset`` rounds it up to the next whole millisecond, 6 ms. The timeout counts control cycles of 20 ns and is not scaled with ``CONTROL_HZ``, because training keeps the link's own pace in a scaled simulation too.

If lock does not come within the timeout, the sequence starts again. A lane whose eye is narrower than 16 taps leaves the link unlocked until then. ``link_relock_pulse`` marks every start except the first one after a control reset, and feeds the ``LINK_RELOCKS`` counter. A link that stays down therefore counts one relock every timeout, about 166 a second in the product.

SDRAM contents
~~~~~~~~~~~~~~

``reset_sdram_monitor`` watches ``refresh_tick_a`` and ``refresh_tick_b``, which cross into the control clock through ``tbd_pulse_sync``. A gap of ``CONTROL_HZ * 3 / 100`` control cycles (30 ms) since the last tick, or a reset of that SDRAM domain, raises one ``sdram_a_lost`` or ``sdram_b_lost`` pulse in the update domain. Every SDRAM domain reset counts, drained or not. The gap is timed only from the first tick after a reset, which is one of the two refreshes of the controller's initialisation, because the reset has already counted as a loss. The pulse is carried by a level request and an acknowledge, so an update domain that is in reset when the loss happens still gets its pulse after it comes out. A control reset counts as a loss of both buses, because the monitor's request flop resets to raised. PLL lock loss resets every domain at once with no drain, so this is what clears the tags of both buses after it.

The monitor of bus B also gives each loss as a one-cycle pulse in the control clock (``sdram_b_lost_control``), when the reset is seen asserted or the gap runs out, and ``mask_control`` empties the mask pages on it. The control reset gives no such pulse, because it is the mask's power-up state.

``CONTROL_HZ`` scales the 30 ms refresh limit, so a testbench can shorten it. The hold, reopen and activity times stay in control cycles, because they depend on the clock ratios and not on time.

Copies of the update reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

``reset_update`` drives almost no logic of its own. Each unit of the update domain takes its reset from a copy, a flop on ``clk_update`` that ``reset_update`` sets asynchronously and that clears on the next edge. nextpnr gives the global network only to clocks, and the slice's reset input cannot reach the globals that the eight clocks leave free, so a single reset net to every flop of the domain was routed on general wires across the die. It made 20 to 31% of the routed arc length and set the route time (see the route time record). Each copy now serves one unit, and the placer puts it among its sinks. Yosys would merge the copies, so they are kept.

.. list-table:: Copies of ``reset_update``
   :header-rows: 1

   * - Copy
     - Logic it resets
   * - ``reset_binner``
     - binner, read side of the sweep FIFO, sweep and x slices, the binner's close and watchdog copies
   * - ``reset_sequencer``
     - row sequencer, the closed-row carries, the loss and unlock flops, the configuration row and the sequencer's copy of it
   * - ``reset_normalizer``
     - normalizer, its start, configuration and close copies, the z stage after it
   * - ``reset_lanes``
     - the start, shift, alpha, close and prefetch-count flops of ``tbd_top`` in front of the lane array
   * - ``u_lanes.array_reset``, ``u_lanes.window_reset``, ``u_lanes.g_lane[0..7].lane_reset``
     - inside the lane array: its schedule, load slice, output FIFOs and best-cell stage, the window banks, and each of the eight lane cores
   * - ``reset_extractor``
     - extractor, its row, tag-answer and configuration copies, the best-cell stage in front of it and the tag-query stage after it
   * - ``reset_tee``
     - packet tee, write sides of both payload FIFOs and their close copies
   * - ``reset_crossing_a``, ``reset_crossing_b``
     - update side of each SDRAM crossing, its client slices, close copies and completion flops
   * - ``reset_counters``
     - update side of ``u_update_counters``, including the source side of its copy handshake

The lane array takes ``reset_update`` itself and makes its copies inside, so they are one flop from ``reset_update`` like the others. Assertion is as asynchronous as before. Every copy releases on the same edge, one ``clk_update`` cycle (9.09 ns at 110 MHz) after ``reset_update`` falls, so the units leave reset together, one cycle later than they did on ``reset_update`` itself. The copies are ordinary ``clk_update`` flops, and nextpnr times the path from each copy to the reset pins of its unit like any other.

A few flops still take ``reset_update``: the update sides of the antenna and configuration handshakes (``u_antenna_sync``, ``u_config_sync``), and the update-side close synchronizer ``u_close_update`` and the update side of both SDRAM loss monitors in ``u_clock_reset``. They leave reset a cycle before the units. We went through every place where they, or the control clock, meet a unit. Counting the edges after ``reset_update`` falls, the copies clear on the first and the units run from the second:

* The close levels into the update domain reset to closed and can open on the second edge. The close copies in ``tbd_top`` are reset with their unit and follow on the third, so after an update reset alone a unit sees its close copy raised for its first two cycles, and the client copies inside an SDRAM crossing for three (three and four before the change). Nothing needs that overlap, because the unit's own reset has already cleared its pointers, owed counts and orphans. The crossing's rule that owed words move only from the second cycle of a close concerns a close that starts while the unit runs, and such a close still lasts far longer.
* An SDRAM loss pulse and the antenna and configuration words pass a two-stage synchronizer and one more flop after ``reset_update`` falls, so a unit can take the first of them on the fourth edge, when it has already run for two cycles. The control sides of both handshakes stay closed until step 7 of the sequence.
* The sequencer watches ``reset_update`` itself. The copies assert with it and release 9.09 ns after it, inside the 32 control cycles (640 ns) of step 5, so the neighbour sides reopen as before and the four-cycle rule holds.
* Every port of the update domain towards another domain is a FIFO or handshake side reset by the copy of the unit beside it (the sweep FIFO's read side, the payload FIFOs' write sides, the crossings' update sides, the counter handshake's source). No port accepts a transfer while the unit behind it is in reset, and the first access after an update reset simply comes a cycle later. The antenna and configuration targets only receive and have no ready.

Clock crossings
---------------

Every crossing below has its launch and capture registers named by hierarchical prefix in ``tbd_top``. The bound is the largest routed delay, from the launch register's clock pin to the capture register's data pin, that keeps the crossing correct, and a timing script must check each one against the routed design. The rules behind the bounds are these:

* A Gray-coded pointer may change by one bit only if all its bits arrive within one period of the faster of its two clocks, so its bound is that period.
* A FIFO's open flag must reach the running side no more than a cycle after the pointer that clears with it, so it takes the bound of that pointer.
* FIFO data is written at least two read-clock cycles before the read side sees the pointer, and a bus synchronizer's data is held from its request to its acknowledge. Their bound is one capture-clock period.
* A level or toggle synchronizer tolerates any delay, and its bound of one capture-clock period only keeps its latency known.
* Asynchronous reset assertion and the primitive controls ``eclk_stop`` and ``divider_reset`` are not timed. Their release is synchronous, or sequenced in steps of 8 control cycles.

The receive clocks are bounded at their 125 MHz period, which also covers the slower link speeds.

.. list-table:: Crossings in ``tbd_top``
   :header-rows: 1

   * - Crossing
     - From
     - To
     - Launch
     - Capture
     - Mechanism
     - Bound (ns)
   * - sweep FIFO write pointer
     - link
     - update
     - ``u_sweep_fifo.write_gray``
     - ``u_sweep_fifo.write_gray_sync.stage``
     - Gray pointer
     - 8.33
   * - sweep FIFO read pointer
     - update
     - link
     - ``u_sweep_fifo.read_gray``
     - ``u_sweep_fifo.read_gray_sync.stage``
     - Gray pointer
     - 8.33
   * - sweep FIFO data
     - link
     - update
     - ``u_sweep_fifo.memory``
     - ``u_sweep_fifo.read_data``
     - FIFO data
     - 9.09
   * - payload FIFO A, B write pointer
     - update
     - transmit
     - ``u_payload_fifo_?.write_gray``
     - ``u_payload_fifo_?.write_gray_sync.stage``
     - Gray pointer
     - 8.00
   * - payload FIFO A, B read pointer
     - transmit
     - update
     - ``u_payload_fifo_?.read_gray``
     - ``u_payload_fifo_?.read_gray_sync.stage``
     - Gray pointer
     - 8.00
   * - payload FIFO A, B data
     - update
     - transmit
     - ``u_payload_fifo_?.memory``
     - ``u_payload_fifo_?.read_data``
     - FIFO data
     - 8.00
   * - command FIFO A, B write pointer
     - receive
     - control
     - ``g_port[?].u_command_fifo.write_gray``
     - ``g_port[?].u_command_fifo.write_gray_sync.stage``
     - Gray pointer
     - 8.00
   * - command FIFO A, B read pointer
     - control
     - receive
     - ``g_port[?].u_command_fifo.read_gray``
     - ``g_port[?].u_command_fifo.read_gray_sync.stage``
     - Gray pointer
     - 8.00
   * - command FIFO A, B data
     - receive
     - control
     - ``g_port[?].u_command_fifo.memory``
     - ``g_port[?].u_command_fifo.read_data``
     - FIFO data
     - 20.0
   * - reply FIFO A, B write pointer
     - control
     - transmit
     - ``g_port[?].u_reply_fifo.write_gray``
     - ``g_port[?].u_reply_fifo.write_gray_sync.stage``
     - Gray pointer
     - 8.00
   * - reply FIFO A, B read pointer
     - transmit
     - control
     - ``g_port[?].u_reply_fifo.read_gray``
     - ``g_port[?].u_reply_fifo.read_gray_sync.stage``
     - Gray pointer
     - 8.00
   * - reply FIFO A, B data
     - control
     - transmit
     - ``g_port[?].u_reply_fifo.memory``
     - ``g_port[?].u_reply_fifo.read_data``
     - FIFO data
     - 8.00
   * - antenna state and configuration, request
     - control
     - update
     - ``u_antenna_sync.request``, ``u_config_sync.request``
     - ``*.request_sync.stage``
     - bus handshake
     - 9.09
   * - antenna state and configuration, acknowledge
     - update
     - control
     - ``u_antenna_sync.acknowledge``, ``u_config_sync.acknowledge``
     - ``*.acknowledge_sync.stage``
     - bus handshake
     - 20.0
   * - antenna state and configuration, data
     - control
     - update
     - ``u_antenna_sync.held``, ``u_config_sync.held``
     - ``*.target_data``
     - held data
     - 9.09
   * - mask report, request and data
     - update
     - control
     - ``u_mask_report_sync.request``, ``u_mask_report_sync.held``
     - ``u_mask_report_sync.request_sync.stage``, ``u_mask_report_sync.target_data``
     - bus handshake
     - 20.0
   * - mask report, acknowledge
     - control
     - update
     - ``u_mask_report_sync.acknowledge``
     - ``u_mask_report_sync.acknowledge_sync.stage``
     - bus handshake
     - 9.09
   * - port configuration, request and data
     - control
     - transmit, receive
     - ``g_port[?].u_tx_config_sync.request``, ``.held``, and the same in ``u_rx_config_sync``
     - ``*.request_sync.stage``, ``*.target_data``
     - bus handshake
     - 8.00
   * - port configuration, acknowledge
     - transmit, receive
     - control
     - ``g_port[?].u_?x_config_sync.acknowledge``
     - ``*.acknowledge_sync.stage``
     - bus handshake
     - 20.0
   * - counter copies, request and data
     - update, link, transmit, receive
     - control
     - ``u_*_counters.copy.request``, ``.held``
     - ``u_*_counters.copy.request_sync.stage``, ``.target_data``
     - bus handshake
     - 20.0
   * - counter copies, acknowledge
     - control
     - update, link, transmit, receive
     - ``u_*_counters.copy.acknowledge``
     - ``u_*_counters.copy.acknowledge_sync.stage``
     - bus handshake
     - 8.00
   * - Ethernet link up
     - receive
     - control
     - inside ``u_eth_a``, ``u_eth_b``
     - ``u_link_up_sync.stage``
     - level
     - 20.0
   * - Ethernet link up for the packet tee
     - control
     - update
     - ``u_eth_?.u_management.link_up``
     - ``u_link_up_tee_sync.stage``
     - level
     - 9.09
   * - link lock for ``STATUS``
     - link
     - control
     - ``u_link.u_core.u_framer.locked``
     - ``u_link_locked_sync.stage``
     - level
     - 20.0
   * - SDRAM command and write FIFOs, write pointer
     - update
     - SDRAM
     - ``u_crossing_?.g_client[?].u_command_fifo.write_gray``, and the same in ``u_write_fifo``
     - ``*.write_gray_sync.stage``
     - Gray pointer
     - 9.09
   * - SDRAM command and write FIFOs, read pointer
     - SDRAM
     - update
     - ``u_crossing_?.g_client[?].u_command_fifo.read_gray``, and the same in ``u_write_fifo``
     - ``*.read_gray_sync.stage``
     - Gray pointer
     - 9.09
   * - SDRAM command and write FIFOs, data
     - update
     - SDRAM
     - ``u_crossing_?.g_client[?].u_command_fifo.memory``, ``u_write_fifo.memory``
     - ``*.read_data``
     - FIFO data
     - 10.0
   * - SDRAM read and completion FIFOs, write pointer
     - SDRAM
     - update
     - ``u_crossing_?.g_client[?].u_read_fifo.write_gray``, and the same in ``u_done_fifo``
     - ``*.write_gray_sync.stage``
     - Gray pointer
     - 9.09
   * - SDRAM read and completion FIFOs, read pointer
     - update
     - SDRAM
     - ``u_crossing_?.g_client[?].u_read_fifo.read_gray``, and the same in ``u_done_fifo``
     - ``*.read_gray_sync.stage``
     - Gray pointer
     - 9.09
   * - SDRAM read FIFO data
     - SDRAM
     - update
     - ``u_crossing_?.g_client[?].u_read_fifo.memory``
     - ``*.read_data``
     - FIFO data
     - 9.09
   * - mask command and write FIFOs, write pointer
     - control
     - SDRAM
     - ``u_crossing_b_control.g_client[?].u_command_fifo.write_gray``, and the same in ``u_write_fifo``
     - ``*.write_gray_sync.stage``
     - Gray pointer
     - 10.0
   * - mask command and write FIFOs, read pointer
     - SDRAM
     - control
     - ``u_crossing_b_control.g_client[?].u_command_fifo.read_gray``, and the same in ``u_write_fifo``
     - ``*.read_gray_sync.stage``
     - Gray pointer
     - 10.0
   * - mask command and write FIFOs, data
     - control
     - SDRAM
     - ``u_crossing_b_control.g_client[?].u_command_fifo.memory``, ``u_write_fifo.memory``
     - ``*.read_data``
     - FIFO data
     - 10.0
   * - mask read and completion FIFOs, write pointer
     - SDRAM
     - control
     - ``u_crossing_b_control.g_client[?].u_read_fifo.write_gray``, and the same in ``u_done_fifo``
     - ``*.write_gray_sync.stage``
     - Gray pointer
     - 10.0
   * - mask read and completion FIFOs, read pointer
     - control
     - SDRAM
     - ``u_crossing_b_control.g_client[?].u_read_fifo.read_gray``, and the same in ``u_done_fifo``
     - ``*.read_gray_sync.stage``
     - Gray pointer
     - 10.0
   * - mask read FIFO data
     - SDRAM
     - control
     - ``u_crossing_b_control.g_client[?].u_read_fifo.memory``
     - ``*.read_data``
     - FIFO data
     - 20.0
   * - open flags of every ``tbd_async_fifo`` above
     - either side
     - the other side
     - ``*.write_open``, ``*.read_open``
     - ``*.write_open_sync.stage``, ``*.read_open_sync.stage``
     - level
     - as the FIFO's Gray pointer
   * - SDRAM ready for ``STATUS``
     - SDRAM
     - control
     - inside ``u_sdram_a``, ``u_sdram_b``
     - ``u_sdram_ready_sync.stage``
     - level
     - 20.0

.. list-table:: Crossings inside ``u_clock_reset``
   :header-rows: 1

   * - Crossing
     - From
     - To
     - Launch
     - Capture
     - Mechanism
     - Bound (ns)
   * - PLL lock loss
     - PLL LOCK pins
     - every domain
     - ``u_pll``
     - every ``u_*_reset.chain``, ``u_lock_sync.stage``
     - asynchronous assert, synchronous release
     - not timed
   * - domain reset requests
     - control
     - each domain
     - ``u_sequencer.reset_request``
     - ``u_*_reset.chain``
     - asynchronous assert, synchronous release
     - not timed
   * - domain resets seen
     - each domain
     - control
     - ``u_*_reset.chain``
     - ``u_reset_seen.stage``
     - level
     - 20.0
   * - close levels
     - control
     - update, link, SDRAM, transmit, receive
     - ``u_sequencer.close_request``
     - ``u_close_*.stage``
     - level
     - 8.00
   * - closed state seen
     - update, link, SDRAM, transmit, receive
     - control
     - ``u_close_*.stage``
     - ``u_close_seen.stage``
     - level
     - 20.0
   * - drain levels
     - control
     - SDRAM
     - ``u_sequencer.drain_request``
     - ``u_drain_a.stage``, ``u_drain_b.stage``
     - level
     - 10.0
   * - drained state seen
     - SDRAM
     - control
     - ``u_sdram_a.drained``, ``u_sdram_b.drained``
     - ``u_drained_seen.stage``
     - level
     - 20.0
   * - clock activity
     - link, receive, SDRAM
     - control
     - ``u_*_activity.divider``
     - ``u_*_activity.u_level_sync.stage``
     - level
     - 20.0
   * - watchdog and link lock
     - update, link
     - control
     - ``u_binner`` (``watchdog_expired``), ``u_link.u_core.u_framer.locked``
     - ``u_link_status_sync.stage``
     - level
     - 20.0
   * - refresh ticks
     - SDRAM
     - control
     - ``u_sdram_?_monitor.u_tick_sync.source_toggle``
     - ``u_sdram_?_monitor.u_tick_sync.sync.stage``
     - toggle
     - 20.0
   * - lost request
     - control
     - update
     - ``u_sdram_?_monitor.request``
     - ``u_sdram_?_monitor.u_request_sync.stage``
     - level with acknowledge
     - 9.09
   * - lost acknowledge
     - update
     - control
     - ``u_sdram_?_monitor.taken``
     - ``u_sdram_?_monitor.u_acknowledge_sync.stage``
     - level
     - 20.0
   * - edge clock stop, divider reset
     - control
     - link primitives
     - ``u_relock.eclk_stop``, ``u_relock.divider_reset``
     - ECLKSYNCB STOP, CLKDIVF RST, IDDRX2F RST
     - sequenced in 8-cycle steps
     - not timed

.. list-table:: Crossings inside other units
   :header-rows: 1

   * - Crossing
     - From
     - To
     - Launch
     - Capture
     - Mechanism
     - Bound (ns)
   * - ACP and ARP
     - antenna pins
     - control
     - ``acp``, ``arp``
     - ``u_antenna.u_input_sync.stage``
     - level, sampled on the ACP edge
     - not timed
   * - link data
     - link pins, edge clock
     - link SCLK
     - ``link_data``
     - ``u_link.g_lane[?].u_deserializer``
     - IDDRX2F gearing
     - capture window at the pin
   * - MDIO read data, port A and B
     - PHY pins, launched from MDC
     - control
     - ``eth_a_mdio``, ``eth_b_mdio``
     - ``u_eth_a.u_mdio_sync.stage``, ``u_eth_b.u_mdio_sync.stage``
     - level, sampled 40 ns before MDC rises
     - not timed
   * - ARP request, request and data, port A and B
     - receive
     - transmit
     - ``u_eth_?.u_arp_sync.request``, ``u_eth_?.u_arp_sync.held``
     - ``u_eth_?.u_arp_sync.request_sync.stage``, ``u_eth_?.u_arp_sync.target_data``
     - bus handshake
     - 8.00
   * - ARP request, acknowledge, port A and B
     - transmit
     - receive
     - ``u_eth_?.u_arp_sync.acknowledge``
     - ``u_eth_?.u_arp_sync.acknowledge_sync.stage``
     - bus handshake
     - 8.00
   * - ARP reply taken, port A and B
     - transmit
     - receive
     - ``u_eth_?.u_arp_taken_sync.source_toggle``
     - ``u_eth_?.u_arp_taken_sync.sync.stage``
     - toggle
     - 8.00
   * - RXC activity, good frame and in-band link (3 bits), port A and B
     - receive
     - control
     - ``u_eth_?.u_management.rx_divider[6]``, ``u_eth_?.u_management.frame_toggle``, ``u_eth_?.u_rx.inband_link``
     - ``u_eth_?.u_management.levels_sync.stage``
     - level and toggle
     - 20.0
   * - host answered, reboot jump
     - control
     - boot oscillator (2.42 MHz)
     - ``u_boot.answered``, ``u_boot.jump``
     - ``u_boot.u_oscillator_sync.stage``
     - level
     - 413

Boot control runs its boot timeout and the PROGRAMN drive on the internal oscillator (OSCG, DIV 128), with a power-on reset of its own, so they work when no PLL locks. The register bus has no crossing of its own. The completion FIFOs carry no data, only their pointers.

What was checked
----------------

``make -C tb/dev/infra clock_reset`` runs ``tb_clock_reset`` with ``CONTROL_HZ`` at 50,000. It checks the order and overlap of every close level against the reset across its crossing, for each domain reset alone, two requests in one cycle, a 2.5 MHz receive clock, a stopped link clock, a stopped receive clock, a stopped SDRAM clock and PLL lock loss. A stand-in controller on bus A drains 12 SDRAM cycles after the request, and its reset must not rise before that. With the SDRAM clock stopped, the reset must rise between 5.12 and 7 us after the request (5.22 us in the run), the sequencer must finish with bus A still in reset, and bus A must get exactly one lost pulse and bus B none. Lock loss must give one lost pulse per bus. It also checks the relock sequence with its retries and the refresh pause limit from both sides. ``make -C tb/dev/infra mutants`` plants one fault in a copy of each unit and expects its testbench to fail. Two of them remove the drain (reported as a reset before the drain) and its bound (reported as a reset that never came with the SDRAM clock stopped). ``make -C tb/dev/sdram drain`` runs the same sequence against the real controller and its part model (Plane streamer and row sequencer, SDRAM controller). At the pins, the ``pll_loss`` scene stops the 25 MHz board oscillator, from configuration in one update and for 20 us in three other configurations, and checks that the boot timeout and the PROGRAMN drive work without a PLL and that the control domain restarts as at power-up. ``make timing-report`` and the release run check every routed run with ``scripts/timing_report.py``. It reads nextpnr's largest routed delay between each pair of clocks and fails the run when that delay exceeds the shorter of the two clock periods. Each bound above follows from the rules as the period of one of its crossing's two clocks, so none is below the shorter one, and the check holds every crossing to its bound. Where a row names several capture clocks, its figure is the shortest of their periods, and each pair of clocks is held to the shorter of its own two. Delays that nextpnr gives with ``<async>`` at either end are left out.

The copies of the update reset were checked on b2f0485 in simulation only. ``make lint``, ``make unit`` (10 passed), the lane array's developer testbenches (``tb/dev/lanes/run.sh``, lint and five cases) and the ``smoke`` (162 passed), ``resets`` (429), ``disrupt`` (816) and ``commands`` (193) scenes pass, none failed, with the same counts as release 2.0. The ``resets`` scene resets the update domain alone in mid-traffic, and the model comparison covers the rows around it. On the synthesized netlist the smoke scene gives 162 passed, 0 failed, and the four-state run finds no unknown value on the 30 output pins and 69 driver enables from the release of every reset (12,759 ns) to 60 us. No place and route was run, so the paths from the copies to their units have not been timed.
