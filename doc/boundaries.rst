Unit boundaries
===============

The update clock must reach 110 MHz with margin on grade 8 and hold on grade 7, and every worst update path recorded since release 1.0 ran from one top-level unit into another: the command handshake between the row sequencer and a crossing, crossing B's write FIFO accept into the lane array's pointer FIFO, and the binner's row decision placed 35 to 50 columns from the rest of the binner. Point fixes moved the worst path without closing the clock. This document sets one rule for every boundary instead, and shows how each kind of signal meets it. It is the plan of the change and, once built, its description.

The rule
--------

Every stream and control signal between two top-level units on the update and SDRAM clocks leaves a flop and enters a flop. No combinational path runs from a flop of one unit to a flop of another, so the placer may put two units apart by the width of the die and only a wire delay lands on the path. A unit here is an instance of ``tbd_top`` together with the slices and FIFOs that belong to it: the binner with the sweep FIFO read side and sweep slice, the row sequencer with its tag table, the normalizer and the lane array each with their read slices, the extractor, the packet tee with the payload FIFO write sides, each Ethernet port with its payload FIFO read side and payload slice, each crossing, each controller with its I/O cells, the counter bank and the clock and reset controller.

At 110 MHz a route across the die (about 120 columns) costs 3 to 4 ns on grade 8, so one wire and one flop set-up fit in the 9.09 ns cycle with room to spare, and a LUT level or two at each end still fit. The aim is 115.5 MHz on all four seeds, 5% over the target, because grade 7 takes that back.

Kinds of boundary
-----------------

Streams
~~~~~~~

A stream is ``valid`` and ``data`` forward and ``ready`` backward. The source drives ``valid`` and ``data`` from flops (the output stage of a FIFO, a slice or the unit's own pipeline). The destination takes them into a ``tbd_register_slice`` whose ``in_ready`` is the inverse of its spare flag, a flop, so the source sees a registered ``ready``. The slice's only logic ahead of its flops is the 2:1 choice between the input and the spare register.

Where the destination is a FIFO write side, the FIFO takes the word into its staging register (already there for the memory write) and its ``write_ready`` becomes a flag registered from the next-state free count, that is the count after this cycle's accept and release. A word accepted while the flag is high always has a place, because the flag was computed from a count that already includes every earlier accept. The flag therefore falls exactly when the FIFO is full, and ``write_free`` reports the same next-state count a cycle later. A flag registered from a count that is itself registered would let three words in on a count of two and overwrite an unread word, so the count is never registered ahead of the flag.

Credits
~~~~~~~

The crossing read gate is a credit counter in all but name: reads are issued only while the read FIFO has room for every word in flight. Today 8 words can be in flight uncounted (the 6-cycle read return and 2 cycles of count), which ``READ_STOP`` = 24 covers with a margin of 16. With the added bus stages the return is 8 cycles, and the words in flight are 8 + 2 + 1 for the registered free count, 11 in all. ``READ_STOP`` rises to 27 to keep the same margin of 16. For grade 7 the gate's two level compares were then registered a cycle ahead of the gate, which lets one more word in (12), and ``READ_STOP`` is 28. Each read word then passed a stage of its own ahead of the FIFO, so that the FIFO's accept and free count start at a flop beside it rather than at the orphan flag, which sits with the counters (95.81 MHz on the SDRAM clock, 2e0f60a, grade 7 seed 3). That is one more word in flight (13), and ``READ_STOP`` is 29. The write side keeps its owed-word counters. Each counter stays in one unit, counts only flops of that unit, and compares against constants, so it has no path to another unit.

Commands to the crossings
~~~~~~~~~~~~~~~~~~~~~~~~~

A client's command used to enter the crossing's slice through the slice's load enable, an AND of the client's valid and the slice's ready, so the client's flop still reached the crossing's counters through a LUT. The twenty-worst listing of the routed image showed that path among the worst update paths (``runs/worst-paths-grade8.md``). The crossing now takes the valid, the command and the ready it showed into flops every cycle, and accepts from them a cycle later. Its ready opens for one cycle at a time, only with the slice empty and nothing on its way, so the late accept always finds a place (``doc/streamer.rst``).

The offered flops take their D from the client, so the placer may still put them beside the client. In run W (f47b8da, grade 7 seed 4) the update clock reached 108.84 MHz on the path from crossing A's ``offered_valid``, placed beside the sequencer, through the accept and the word count into the owed write adders. The word count of an accepted write is therefore registered once more inside the crossing before the adders, and the owed words move to the orphans from the second cycle of a close, when that count has landed (``doc/streamer.rst``).

Pulses and levels that reach several units
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sweep end, the close levels, the clears, the row start and the lock flags each come from one flop at their source. Each destination gets a copy of its own, registered at the source unit's edge and kept from merging with ``(* keep *)``, so no single net crosses the die to several units. A copy costs one cycle. Today ``azimuth_unlock`` is formed by an AND gate in ``tbd_top`` from the antenna crossing's valid and its lock bit and goes straight into the sequencer and the extractor. It becomes a flop on the antenna crossing's target side with a copy for the sequencer. The extractor no longer takes it directly. It gets the unlock from the sequencer, in order with the row starts, so the sequencer alone decides which rows come before the unlock, as they do today. Two copies a cycle apart could otherwise let a row issued just before the unlock reach the extractor in the same cycle as the unlock and be scanned with invalid successors. The configuration word ``config_row`` follows the crossing, and each unit gets a copy of the fields it uses. A unit takes its copy into registers of its own at its row boundary: the binner when a row closes or while none is open, the normalizer and the lanes when they start a row, and the extractor while no scan runs. The sequencer reads ``integrate`` once, when it issues a row to the lanes. An assertion in each of the four units checks that those registers change only there, so no path from them has to be timed for a change inside a row.

Completion and status pulses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The crossings' ``done`` pulses, the row sequencer's handshakes with the normalizer, the lanes and the extractor (``normalize_start``, ``normalize_done``, ``lanes_start``, ``lanes_shift``, ``lanes_busy``, ``lanes_done``, ``lanes_error``, ``extract_row_start``, the tag query and answer) and the event pulses into the counter bank are registered at the source and taken into a flop at the destination before any logic. Each handshake therefore gains one cycle each way. The prefetch word count is the lane array's own ``load_taken`` flop, set for each word that the window takes from its load slice, and a kept copy in ``tbd_top`` carries it to the sequencer. The count used to be registered in ``tbd_top`` from the slice's valid and ready, which is also the function of the lane window's ``second_half`` flop. In the synthesized netlist of release 2.0 (a907eba) Yosys had merged the two into the kept flop in ``tbd_top``, which then drove the enables of 18 lane window flops through LUTs. In the netlist of e16ba20 the window's flop merges with ``load_taken`` inside the lane array, and the copy in ``tbd_top`` is a separate cell whose only load is the sequencer's ``seen_prefetch_word``.

Block RAM reads
---------------

A DP16KD without its output register gives its data 5.05 ns after the clock on grade 7, more than half the cycle. Every FIFO or window whose read feeds logic uses the block's output register (``REGMODE`` ``OUTREG``), which Yosys never infers, so a wrapper ``tbd_block_ram`` places ``DP16KD`` or ``PDPW16KD`` by hand with the register on, and a behavioural model of each primitive serves simulation. A read then takes two cycles from the address to the data.

A first-word-fall-through FIFO must show its head, so it keeps a prefetch buffer of four words in flops after the block. A read issued in cycle t reaches the buffer in t + 2, is shown in t + 3 and frees its place in t + 4, so each place is busy for four cycles. The FIFO issues a block read whenever it holds a word and the buffer's entries plus the reads in flight are fewer than four, so that a reader taking a word every cycle never sees a gap. The issue rule does not look at this cycle's ``read_ready``, which keeps the reader's ready out of the block's enable. ``read_valid`` and ``read_data`` come from the buffer's flops, and ``read_ready`` only pops the buffer. A word written into an empty FIFO shows at the output four cycles later than today on a single clock (staging, one cycle before the written word may be read, two block stages), 6 edges after its accept instead of 2, and three cycles later on two clocks, where the pointer synchronizer already covers the write-to-read rule. The wrapper treats a read at the write edge of the same word, or at the edge after it, as undefined, and the FIFO holds the read pointer back for that. A FIFO holds 2^``DEPTH_LOG2`` words in the block and four in the buffer, so a 512-word FIFO accepts 516. The read count includes the words in the buffer and in flight.

This covers ``tbd_sync_fifo``, ``tbd_async_fifo`` and with it every crossing FIFO, the sweep FIFO and the payload FIFOs, the lane array's window and FIFOs, the row tag table, the extractor's queues and row stores, and the link's sweep buffer. Where a unit reads a block at a fixed address ahead of its use (the lane window, the extractor's row stores), the unit issues the address one cycle earlier rather than taking a buffer. The tag table is read from requests granted in the same cycle, and already has a fabric register after the block, which moves into the block's output register, so its two-cycle read and the sequencer model stay as they are. The unit testbenches cover the added latency at full and empty, with a read in the first cycle after reset and after a close.

The link's sweep buffer on SCLK had a fabric register after its inferred block, and the block's output register now takes its place. A sample therefore still reaches the output queue two cycles after its read, the credit limit of 10 stays, and the receiver's latency is unchanged (135.5 ns from the last CRC bit at the transmitter to the first sample in the link testbench, before and after). The buffer is four blocks of 4,096 x 4 bits, one per nibble of the sample. Tiled in depth instead, the four blocks share every net except their enables, and the static placer kept two of them on one site until it was stopped (``runs/ooc-link.md``). The nibble split also leaves no row select between the output register and the queue. Each block takes its read enable from a flop of its own that holds ``buffer_full[read_select]`` for the next cycle, so no enable net runs from the credit compare to a block placed far away. A block therefore also reads while the credits hold the readout back. Such a read samples the next word early and never reaches the queue, because the output register has already taken the word of the last real read and a full half is never written.

Each side of ``tbd_async_fifo`` decodes the other side's synchronized Gray pointer into a register. For the 13-bit pointers of the 4,096-word payload FIFOs this decode is a serial XOR chain, and on grade 7 it missed the 125 MHz transmit clock: on a907eba, grade 7 seed 2, the path from ``u_payload_fifo_a.write_gray_sync.stage`` through 13 LUTs into the decoded-pointer register took 8.36 ns (2.75 ns logic, 5.61 ns routing, 119.65 MHz). The payload FIFOs therefore set ``SPLIT_DECODE``, which decodes the upper seven bits into one register and the lower six bits from it into the next. The two reply FIFOs, whose read side is on the transmit clock too, set it as well, because their 10-bit decode of eleven LUTs came next on that clock (0.28 ns of slack on grade 7 seed 2, -0.365 ns on seed 4 once the payload FIFOs were split). Every other FIFO keeps the single register.

The extra register costs one cycle of each side's own clock, and we checked what that changes:

* The read side sees a written word one transmit cycle (8 ns) later. ``eth_tx`` stores a packet whole and checks it before its frame starts, so a frame can start one cycle later, and no count or timer depends on when a word arrives.
* The write side sees a read one update cycle (9.09 ns) later, in which up to two words can be read, so ``write_free`` can be up to two words lower than with a single register. The packet tee takes a port's copy of a packet only when the free count covers the packet's length, so near full it can drop a copy that would just have fitted. The count never exceeds the free places, so the FIFO still cannot overflow, and the read side still issues only words that the write pointer covers, so it cannot underflow.
* Both split registers clear while their own side is closed, so the four cycles of the slower clock that the close rule holds still cover the pointer's return to zero.
* The pointer round trip grows by one cycle on each side. An 8-word split FIFO no longer covers it with its 12 places and leaves gaps at full rate in the unit testbench, so the split is meant for FIFOs of 16 words or more. The payload FIFOs have 4,096.

With the split decode the transmit clock's worst path moved to the read side's issue decision, the compare of ``write_pointer_seen`` with ``read_pointer`` and of ``reserved`` with four, which drives the block's ``CEB`` and the pointer and prefetch logic (run V of 626eb27, grade 7 seed 1, -0.818 ns from ``read_pointer`` into ``CEB``). A split FIFO therefore keeps both compares in flops, each formed from the next values of the registers it replaces:

.. list-table::
   :header-rows: 1

   * - Flag
     - Equals
     - Next value
   * - ``not_empty``
     - ``write_pointer_seen != read_pointer``
     - ``write_half_seen`` compared with the next read pointer, ``read_pointer_after`` after an issue and ``read_pointer`` otherwise, both encoded into the half-decoded form
   * - ``places_full``
     - ``reserved == 4``
     - ``!pop && (places_full || (issue && reserved == 3))``
   * - ``read_pointer_after``
     - ``read_pointer + 1``
     - counts with ``read_pointer``

The next ``write_pointer_seen`` is the lower decode of ``write_half_seen``. That decode is a bijection, so we compare ``write_half_seen`` with the read pointer encoded the other way (bit i of the lower six becomes ``p[i] ^ p[i+1]``), which is two XORs a bit and no chain. The flags clear on reset and close with the pointers. ``issue`` is then ``!read_close && write_open_seen && not_empty && !places_full``, four flops in one LUT, and the block sees it through one more LUT, the row select on the top pointer bit (``write_open_seen`` is the write side's open flag, see the close handshake in the clock and reset plan). A split FIFO still issues in the same cycles as before, and three simulation assertions compare each flag with the expression it replaces on every read clock edge after the first reset.

On 2e0f60a the transmit clock's worst path moved out of the FIFO, to its pop. The transmitter forms ``payload_ready`` from its own state, and with the FIFO's blocks placed across the die from the port the pop made a round trip over it (98.41 MHz on grade 8 seed 2, 101.02 MHz on grade 7 seed 2, 8.6 to 9.2 ns of routing). Each port therefore reads its payload FIFO through a ``tbd_register_slice`` on the transmit clock, which the read close clears as it clears the FIFO's buffer. The transmitter's ready now ends at the slice, and the FIFO's pop starts at the slice's registered ``in_ready``. A frame starts one transmit cycle later, which nothing counts.

One late term is left on the read side. ``pop`` is ``read_valid && read_ready``, and ``read_ready`` comes from ``eth_tx`` through one LUT of its own flops. It enables the prefetch places, moves ``reserved`` and feeds ``places_full``. When the FIFO's block RAMs are placed far from the port, the route there and back is the whole path (run V, grade 7 seed 4, 7.68 ns of routing from a place flop through the ``pop`` LUT by the port and back). The flags do not shorten it. That would need a registered ready from the port.

Bus B
-----

Bus B's data and mask pins are on the top edge (bank 1) and its address, command and clock pins on the bottom (bank 4), so one controller drives I/O cells 70 to 90 rows apart. Each pin group gets the stages its distance needs between the controller's logic and its I/O cells:

.. list-table::
   :header-rows: 1

   * - Group
     - Stages today
     - Stages after
   * - address, bank, command, CKE (bank 4)
     - 2 (launch flop and I/O register)
     - 2 + ``OUT_STAGES``
   * - write data, masks, output enable (bank 1)
     - 2 (launch flop and I/O register)
     - 2 + ``OUT_STAGES``
   * - read data (bank 1)
     - 1 (the I/O register)
     - 1 + ``IN_STAGES``

Both output groups get the same number of stages, so a WRITE and its word still leave on the same edge and the controller's command timing at the pins is unchanged. The output enable moves with the data. The read data is still captured by the I/O register behind the 78-tap input delay on the fourth rising edge after the READ leaves its I/O register, so the read capture budget at the pins is unchanged. The read return (``RETURN_STAGES``, 6 cycles today) and the delay of ``done`` (the WRITE on the pins) are both derived from the two parameters and grow by ``OUT_STAGES`` + ``IN_STAGES`` and by ``OUT_STAGES``, so a read word still reaches its own client. The read-to-write turn-around and the drain stay as they are, because command, data and output enable pass the same stages, so the spacing at the pins equals the spacing at issue, and ``drained`` reaches the reset through two control-clock stages, longer than one added stage. ``OUT_STAGES`` = 1 and ``IN_STAGES`` = 1 on both buses, one controller serving both, so the read return becomes 8 cycles. The SDRAM developer testbench must pass at round trips of 1.9, 3.6, 5.4 and 7.1 ns and must fail at 1.8 and 7.2 ns, just outside the capture window of 1.85 to 7.15 ns.

Binner
------

The binner decides at the end of each sweep whether its row is complete, and today that decision reads the antenna state, the watchdog and the sweep counters through several LUT levels that the placer spreads over 35 to 50 columns. The row decision and the sweep end are computed in one cycle from flops that sit together in the binner's own pipeline stage: the sweep's last-sample flag, the registered antenna azimuth, the sweep count, and the row's clean, lock, close-lock and link flags, the watchdog expiry (registered a cycle ahead as today) and the output bank's busy flag. The antenna word enters the binner through a plain register stage, and the compare of that stage with the row's 27-bit identity, held in the ``moved`` flop, starts there, so no logic follows the crossing's target flops. The row close, the row's azimuth and rotation and its good flag then go out through registered copies, one each to the counter bank, the normalizer's input slice and the sequencer. The cause of the spread is fixed by making the decision's inputs local, not by a placement region.

Reset, close and clear
----------------------

A read slice, a prefetch buffer or a registered copy that sits on a crossing's side is emptied by the same close level as the FIFO it belongs to, which now reaches it through its own kept copy one cycle after the level. Write slices are never cleared. The crossing has already counted the words of an accepted write command as owed, and its orphan path takes and drops whatever the client still pushes after a close, so a word dropped in a write slice would leave the orphan count short and shift every later row by that many words. The reset controller holds a close for at least four cycles of the slower clock before a reset, so a copy one cycle late closes well inside that window. A word held in a slice at a close is dropped, as one in the FIFO would be. Nothing changes in the reset order, and a domain reset still clears every stage of its own domain at once.

Row budget
----------

The lanes take 36,902 update cycles a row, and a row lasts 51,153 cycles at 63 rpm (110 MHz, 2,048 rows a scan, 0.952 s a scan), so 14,251 cycles are left. The change adds cycles in two ways. Each handshake in the row's sequence gains about 2 cycles each way, and each FIFO stream 3 cycles of block latency at its start. Loops that run per range cell gain more: the binner's output loop grows from 12 to 13 cycles with the FIFO's six-edge read (it was planned at 11 before the binner's own stages were counted), so its credits are 13 to keep one cell a cycle, and the link sweep buffer's limit rises from 6 to 10 for the same reason. With the credits raised, the clutter fetch through the prefetch buffer and the longer read return of bus B add about 600 cycles a row in all, which fits in the 14,251 left. The full-grid scenes at 60 and 63 rpm show the busy fraction and any overrun.

Routing congestion
------------------

Some seeds route for over two hours with 10,000 to 40,000 overused arcs. The router's log is read for the tiles that stay overused to the end, each is named with its unit and cause, and the cause is fixed. The route time before and after is recorded in ``runs/pnr-full-grade8.md``.
