Plane streamer and row sequencer
================================

Every closed row moves three streams between the update domain and the SDRAM buses: the prefetch of the previous version of row ``a + 3`` from a score plane on bus A, the write of the row's 16 score planes to the other plane, and the write of its backpointers to one of three slots on bus B. The row sequencer (``rtl/update/row_sequencer.sv``) decides which version goes where and keeps the row tag table that says which versions may be read. ``sdram_crossing`` carries each client's commands, data and completions between the 110 MHz update clock and the 100 MHz SDRAM clock, and ``sdram_controller`` runs one SDR bus. The rules come from the specification (Row flow, Row tags and memory, Backtrack) and the interface specification (SDRAM ports, Outcomes of resets at the ports). This document describes how we built them, what the two Murphi models checked and what we had to decide on the way.

Row flow
--------

A closed row waits in a single slot. A valid row is normalized first, because the lanes read the normalized amplitudes of a row from a buffer that the normalizer fills before the row starts. It then enters the lane stage, which reads the tags it needs, clears the tags of the versions it will overwrite and issues the row:

.. list-table:: Commands of row ``a`` at visit ``t``
   :header-rows: 1

   * - Client
     - Bus
     - Words
     - Address
     - Tag written on completion
   * - prefetch (read)
     - A, client 0
     - ``8 NR``
     - plane ``L[a+3]``, row ``a + 3``
     - none
   * - scores (write)
     - A, client 1
     - ``8 NR``
     - plane ``not L[a]``, row ``a``
     - plane tag and ``L[a]``
   * - backpointers (write)
     - B, client 0
     - ``4 NR``
     - slot ``(t / NAZ) mod 3``, row ``a``
     - slot tag

The row leaves the lane stage when its commands have been taken, the lanes report ``lanes_done`` and the last prefetch word has arrived. The sequencer counts prefetch words from the lane array's ``load_taken`` pulse, which reaches ``seen_prefetch_word`` three cycles after the window took the word (the lane flop, its copy in ``tbd_top`` and the sequencer's input flop). The lag only delays the row's exit. The count is cleared when the next row enters ``S_RUN``, at least nine cycles after this row left it, and that row's words cannot be taken before its own shift and command. Completions come later and are matched to the writes in order. The next row may start while the previous row's writes are still in flight.

An invalid row (``row_good`` low) has no amplitudes, because the binner sends none for it, so it runs neither the normalizer nor the lanes. It still gives one window shift and one prefetch, so that the window banks stay in step with the visits, clears both plane tags and its slot tag, and tells the extractor that it is invalid. A row that closes while another waits is dropped and counted in ``ROWS_OVERRUN``, not in ``ROWS_INVALID``. Its visit and backpointer slot go into a queue of 16 dropped rows in distributed RAM, and it passes the lane stage as an invalid row in visit order, with its shift, its prefetch, its tag clears and its start to the extractor. Rows dropped before the waiting row closed pass ahead of it, and rows dropped while it waits follow it, which the sequencer tracks with a count of the queued rows ahead of the waiting row. A dropped row never leaves the waiting slot, so it never reports its mask setting. If the dropped row was good, its amplitudes are still drained through the normalizer with the update bit low, because the binner holds them and marks every later row invalid until they are taken.

Dropped rows queue up only when rows come faster than the lanes, above 63 rpm in the product. A valid row holds the lane stage for about ``L`` cycles (its lane run) and a dropped row for about ``D`` (its load, at least ``16 NR``). With rows of ``P`` cycles the stage then passes ``k`` dropped rows between two valid rows, where ``k`` is the smallest number with ``L + k D <= (k + 1) P``, and about that many wait in the queue. At 146 rpm, the top of the lock range, ``P`` is 22,073 cycles. With ``L`` taken as 36,950 (the 36,902 cycles of the lanes in the full-grid scenes and a few dozen for the stage) and ``D`` as 16,500 (the load and an estimated hundred cycles of latency), ``k`` is 3. The queue of 16 would overflow only if ``D`` exceeded about 21,100 cycles. At the testbench grid the lanes take 9,216 cycles and a load at least 4,096, so rows of 60 us (6,600 cycles) give ``k = 2``. A row dropped while the queue is full is only counted and has its tags cleared by the drop op. It gives no window shift, no prefetch and no video packet, and the five rows after it lose the window rows that it would have loaded.

The lanes receive ``lanes_window_valid`` per window row. Bit ``d + 2`` is set when the block that holds row ``a + d`` was loaded at visit ``t - 3 + d`` from a version whose tag matched. The sequencer keeps the visit and tag result of its last five prefetches for this, so a row lost past a full queue costs only the rows it would have loaded. When ``integrate`` is low every bit is cleared, and the row is written from ``z`` alone.

Row tag table
-------------

The table holds, per azimuth row, two plane tags and three slot tags of 9 bits (valid and rotation bits 7:0), the plane select bit ``L`` and the clutter valid bit. It takes seven ``tbd_block_ram`` blocks, one per tag and one per flag bit, because each is written on its own. All of them share one address, and one op is served per cycle. The op is registered and the word comes from the block's output register, so its read data is seen two cycles later. A block is read in every cycle in which it is not written. A read in the cycle after a write of the same row would give an undefined word, so the written word is passed around the block and the read sees the table as if the write had landed first. The hit that selects the passed word is needed only when the read word leaves the output register, so we decide it a cycle after the read from copies of the last two port addresses and write enables. Comparing at the port instead would put the op decode and the address multiplexer in front of the compare, which limited the update clock on grade 7. A simulation assertion checks the hit against the compare at the port, and a simulation shadow of the table checks every word read.

.. list-table:: Tag port ops, highest priority first
   :header-rows: 1

   * - Op
     - Access
     - Source
   * - sweep
     - write every row in turn, one a cycle
     - azimuth unlock, ``sdram_a_lost``, ``sdram_b_lost``
   * - completion A, B, clutter
     - write the tag, and ``L`` for a score write
     - ``score_done``, ``pointer_done``, ``clutter_done``
   * - lane stage
     - read row ``a + 3``, read row ``a``, clear the overwritten tags of row ``a``
     - row start
   * - normalizer
     - read and clear the clutter bit of row ``a``
     - normalize start
   * - drop
     - clear both plane tags and the slot tag
     - overrun with the queue of dropped rows full
   * - query
     - read a slot tag
     - ``tag_query_valid``

Four rules keep a tag from ever naming data that is not in the SDRAM:

* A tag is invalidated when its version's write is issued and set only by the completion of that write. The completion queue has two entries per bus, and a command is taken only while its queue has room.
* A row does not start while a write of the same row is still pending on either bus. Otherwise two writes of one row and plane could be in flight, and the first completion would validate a plane that the second write is overwriting.
* A clear marks every pending entry dead (azimuth unlock) or drops the queue (loss of the bus), so a completion that arrives later sets nothing. The lane stage restarts its reads if a clear arrives during them, and no op is granted into the first cycle of a sweep, so no op is lost under it.
* During a slot sweep every query is answered with no match.

Handshakes with the neighbouring units
--------------------------------------

The ports are fixed by ``tbd_top``. Their timing is not given elsewhere, so we record what the sequencer assumes.

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning as used here
   * - ``normalize_start``
     - one-cycle pulse with ``normalize_azimuth``, ``normalize_seed`` (clutter tag invalid) and ``normalize_update`` (write the clutter row back). It is given only after the lanes have taken the row before, because both share the lanes' fill buffer.
   * - ``normalize_done``
     - one-cycle pulse when the normalizer has sent every ``z`` of the row
   * - ``clutter_issued``
     - one-cycle pulse when bus B takes the normalizer's clutter row write command. The row enters the clutter completion queue here, because a row that gives up its mask read or times out on bus B writes nothing, and an entry made at its start would be set by the next row's completion.
   * - ``clutter_done``
     - completion of the clutter row write, one per ``clutter_issued``
   * - ``lanes_shift``
     - one pulse per row, valid or invalid, ahead of the row's prefetch
   * - ``lanes_start``
     - one pulse per valid row, with ``lanes_window_valid``
   * - ``lanes_done``, ``lanes_error``
     - end of the row's lane run, and its error flag sampled at that pulse. A row with an error writes no tags.
   * - ``extract_row_start``
     - one pulse per row that passes the lane stage, with its visit, validity and window flags. A dropped row gives its pulse as an invalid row, and only a row dropped while the queue is full gives none.
   * - ``tag_query_valid``
     - one-cycle pulse. At the extractor's ports ``tag_answer_valid`` follows eight cycles later (a source flop and an input flop on the way in, five cycles in the sequencer, a copy on the way out), or later while higher ops or a plane sweep are served (at most about ``NAZ`` cycles more).
   * - ``sdram_a_lost``, ``sdram_b_lost``
     - one-cycle pulses in the update clock. A pulse that arrives while the lane stage waits for prefetch words ends the wait.

Boundaries in the update clock
------------------------------

Every signal between two top-level units in the update clock leaves a flop and enters a flop, so the placer can put the units far apart and only a wire lands on the path. A pulse or level that reaches several units gets one copy per destination unit, kept from merging with ``(* keep *)``. The sequencer takes every pulse from another unit into a flop of its own (the ``seen_`` flops) before any logic, and every output it sends is copied into a flop in ``tbd_top`` at its destination. Each handshake of the row's sequence therefore gains a cycle or two each way, which only delays the row. The unlock to the extractor leaves the sequencer a cycle after the row start of a row issued in the cycle the unlock is seen, and both pass the same copy stage, so a row that still runs as valid always reaches the extractor ahead of the unlock.

.. list-table::
   :header-rows: 1

   * - Signal
     - Source unit and flop
     - Destination units and flop
     - Copies
   * - ``close_update_link``
     - reset controller, ``u_close_update``
     - binner (sweep FIFO read side and sweep slice), ``close_link_binner``
     - 1
   * - ``close_update_sdram_a``, ``close_update_sdram_b``
     - reset controller, ``u_close_update``
     - crossing, ``close_sdram_a_crossing`` (then the crossing's own copy per client), and the lane array's load slice, ``close_sdram_a_lanes``. For B the crossing, the client slices (``close_sdram_b_slices``) and the normalizer's read slice (``close_sdram_b_normalizer``).
     - 2 for A, 3 for B
   * - ``close_update_eth_a``, ``close_update_eth_b``
     - reset controller, ``u_close_update``
     - packet tee with its payload FIFO write side, ``close_eth_a_tee``, ``close_eth_b_tee``
     - 1 each
   * - ``sdram_a_lost``, ``sdram_b_lost``
     - reset controller, loss pulse flops
     - sequencer, ``sdram_a_lost_sequencer`` then ``seen_a_lost`` (the same for B)
     - 1 each
   * - antenna state and valid
     - antenna crossing, ``u_antenna_sync`` target flops
     - binner, ``antenna_input``, ``antenna_input_valid``
     - 1
   * - ``azimuth_unlock``
     - antenna crossing target side, ``azimuth_unlock``
     - sequencer, ``azimuth_unlock_sequencer``, and the extractor through the sequencer (``extract_unlock``, ``extract_unlock_copy``)
     - 1
   * - ``config_row`` fields
     - ``config_row``
     - ``integrate_sequencer``, ``link_watchdog_binner``, ``zbias_normalizer``, ``zclip_normalizer``, ``clutter_shift_normalizer``, ``alpha_lanes``, ``threshold_extractor``, ``video_shift_extractor``
     - 1 per unit
   * - ``row_closed``, ``row_rotation``, ``row_azimuth``, ``row_good``
     - binner, its row flops
     - sequencer, ``row_closed_sequencer`` and the others
     - 1
   * - ``sweeps_good_pulse``, ``sweeps_extra_pulse``
     - binner, pulse flops
     - counter bank, ``event_seen``
     - 1
   * - ``watchdog_expired``
     - binner, ``watchdog_expired``
     - reset controller, synchronizer in the control clock
     - 1
   * - x stream
     - binner, output FIFO read side
     - normalizer's input slice ``u_x_slice``
     - stream
   * - ``normalize_start``, ``normalize_azimuth``, ``normalize_seed``, ``normalize_update``
     - sequencer, its normalize flops
     - normalizer, ``normalize_start_copy`` and the others
     - 1
   * - ``normalize_done`` and the z stream
     - normalizer, ``done`` and z flops, then one stage in ``tbd_top``
     - sequencer, ``seen_normalize_done``, and the lanes
     - 1
   * - ``lanes_start``, ``lanes_shift``, ``lanes_window_valid``
     - sequencer, its lane flops
     - lane array, ``lanes_start_copy`` and the others
     - 1
   * - ``lanes_busy``, ``lanes_done``, ``lanes_error``
     - lane array, ``row_busy``, ``row_done``, ``row_error``
     - sequencer, ``seen_lanes_busy`` and the others
     - 1
   * - prefetch word count
     - lane array, ``load_taken`` (a word taken from its load slice), then ``prefetch_word_taken`` in ``tbd_top``
     - sequencer, ``seen_prefetch_word``
     - 1
   * - ``score_done``, ``pointer_done``, ``clutter_done``
     - crossings, ``score_done_source``, ``pointer_done_source``, ``clutter_done_source``
     - sequencer, ``seen_score_done`` and the others
     - 1
   * - ``extract_row_start`` and its row fields, ``extract_unlock``
     - sequencer, its extractor flops
     - extractor, ``extract_row_start_copy`` and the others, one stage for all
     - 1
   * - tag query
     - extractor, ``tag_query_source`` in ``tbd_top``
     - sequencer, ``seen_query_valid`` and the others
     - 1
   * - ``tag_answer_valid``, ``tag_answer_match``
     - sequencer, answer flops
     - extractor, ``tag_answer_valid_copy``, ``tag_answer_match_copy``
     - 1
   * - row, tag clear and detection counts, ``lane_busy_cycles``, ``row_period_cycles``
     - sequencer, extractor and tee, their pulse and value flops
     - counter bank, ``event_seen``, ``value_seen``
     - 1
   * - best cells
     - lane array, ``best_`` flops, then one stage in ``tbd_top``
     - extractor
     - 1

The lane window's ``load_ready`` and the normalizer's clutter ``read_ready`` are formed from several flops of their units, so their read slices sit inside the clients (``u_lanes.u_load_slice`` and ``u_normalizer.g_read_slice[0]``). The ready logic then ends at flops of its own unit, and the crossing sees the slice's registered ``in_ready``. Each of these slices is cleared by a kept close copy of its own in ``tbd_top``. The normalizer builds its read slices in a generate loop over its bus B read streams, with the clutter row as stream 0, so a second stream (the mask row) gets its own slice by raising the stream count and connecting one more client. The extractor's backtrack ``read_ready`` is a flop, so its slice stays in ``u_slices_b``. The crossings' ``read_valid`` is one AND of two crossing flops (the FIFO's head and the client's close copy). The normalizer's clutter write leaves through a slice of its own (``u_write_slice``), which a lost write or a new row clears, so its ``write_valid`` comes from a flop. The binner's stream enters the normalizer through a slice of the normalizer's own (``u_x_input``), so the normalizer's ``x_ready`` is a flop and its feed decision ends inside the unit. A sequencer client's command valid is still one LUT of the sequencer's state, but the crossing now takes it into a flop before any logic (below).

Crossings and resets
--------------------

Each client of ``sdram_crossing`` has a command FIFO of 4 entries, write and read FIFOs of 512 words and a completion FIFO of 4 entries, all ``tbd_async_fifo``. Write words are offered to the controller once 64 words or the rest of the command have arrived, and reads are allowed while the read FIFO has room for 128 words (down to 28). This keeps a slow producer from costing a row change per word. The write gate compares the FIFO's count of the cycle before, which keeps the FIFO's pointer arithmetic and the compare with the owed words in separate cycles. A word leaves only while the gate is open, so while it is shut that count can only be lower than the live one, and the gate opens at most one cycle late and never early. The read gate compares the registered free count with its two levels a cycle ahead. When it falls, up to 12 read words can still arrive uncounted: 8 cycles of read return, 2 for the gate and the controller's registered ready, 1 for the registered free count and 1 for the registered compare. The stop level of 28 keeps a margin of 16 words over them.

The controller takes write words into a buffer of two words per client before it issues their WRITEs. A write word is therefore offered only while a command that the controller has already taken still owes one. A client may push words before its command has crossed, and without that rule the buffer could hold words of a command that a close then drops, and the next command would write them. Words in the buffer count as taken by the crossing. Each side copies its close level into one flop per client (Clocks and resets, Close handshake).

A reset of one side is always preceded by a close of the other side (Clocks and resets, Close handshake). Each side of the crossing counts the words it still owes for the commands it has accepted, which is what lets it finish them when the other side goes away:

.. list-table::
   :header-rows: 1

   * - Event
     - Update side
     - SDRAM side
   * - SDRAM reset (update side closed)
     - write words still owed are taken and dropped. Owed read words and completions never come, and the sequencer gives up the prefetch on ``sdram_a_lost``.
     - in reset with its write buffers, controller initialises again
   * - update reset (SDRAM side closed)
     - in reset
     - the controller finishes the commands it holds. It writes the words already in its buffer and is fed zeros for the rest of a write, and its read words and completions are dropped, so none reaches the update side after it reopens.

In the update clock the clients sit far from the crossings, so every stream between them is registered on the way. Each crossing takes a client's ``command_valid``, its command and the ``command_ready`` that it showed into flops as they stand, every cycle, and forms the accept from those flops a cycle later. So the client's valid meets no logic of the crossing before a flop. The accepted command enters a ``tbd_register_slice`` before the command FIFO. Its word count, and the count less one, are registered once more (``accepted_words``, ``accepted_less``) before they reach the owed adders, so those adders start at flops of the crossing and not at the offered flops, which the placer tends to put beside the client. A write count therefore reaches ``owed_write`` two cycles after the client's accept. A word that the client pushed ahead of its command and that is taken in between makes the owed count one lower for a cycle, which the modular sum absorbs. ``command_ready`` is a flop (``command_open``) ANDed with the per-client close copy. It opens for one cycle at a time, and only while the slice is empty and no accept is on its way, so the one command that the client can take in that cycle always finds a place. A client therefore gets at most one command in every four cycles, about 12,800 in a row at 63 rpm, and the busiest client, the extractor's backtrack reads on bus B, needs at most 64 in a row. In ``tbd_top``, ``sdram_client_slices`` puts a slice on each client's write data and on the extractor's read data, the lane array and the normalizer hold the slices of their own reads, and the sweep FIFO of the link has one too. A write slice keeps its words, because the crossing has already counted them as owed and takes them as orphans. Each slice adds one update cycle to its stream. Inside the crossing the write FIFO sits by its block RAM and the owed counters by the command logic, and on bus B they can be placed far apart. Each side therefore forms the take of a write word from flops of its own: the FIFO's side from a kept copy of ``local_write`` (``local_write_copy``), the counters' side from a kept copy of the FIFO's ready flag (``write_ready_copy`` of ``tbd_async_fifo`` with ``READY_COPY``). Each copy has the next state of its original, so the two takes are the same in every cycle, and simulation assertions in the crossing and the FIFO check that. Yosys merges two flops with the same inputs, so the originals are kept as well as the copies. On the SDRAM side the word offer leaves through two slices in series, one that the placer puts by the FIFO and one by the controller. The crossing's take then starts at the first slice's ready flop, on its own side of the die, and only the second slice's handshake crosses the die, from flop to flop. A ready copy of a single slice (commit f98801b) did not do this, because the copy was placed by the controller. The second slice adds one SDRAM cycle before a word reaches the controller's write buffer, which the controller fills ahead of its WRITEs.

A read slice or a command slice drops what it holds at the first edge of a close, as the read side of a ``tbd_async_fifo`` does. Its ``out_valid`` comes straight from a flop, because a close level that gated it would have to reach every consumer across the die in the same cycle. A consumer can therefore still take the word at the head of the slice in the cycle the close rises, and from the next cycle on the slice offers nothing. For each consumer this means:

.. list-table::
   :header-rows: 1

   * - Slice
     - Word taken in the cycle the close rises
   * - read data (prefetch, clutter row, backtrack)
     - a word that the controller read before the far side's reset, taken by a client that cannot see the close. It is as good as the word before it, and the client still gives up on the loss pulse or its time-out for the words that never come.
   * - command
     - none, because the command FIFO behind the slice closes on the same per-client level and refuses it. Its words are already counted and go to the orphans.
   * - sweep samples
     - one more sample of the sweep in flight. Unless it is the last sample of a complete sweep, that sweep still ends short and is not binned.

The far domain is not yet in reset in that cycle (Clocks and resets, Close handshake), so no port accepts a transfer while the logic behind it is in reset. A word offered to a slice while it is cleared is dropped at the next edge with the others. The crossing drops the client's ``command_ready`` while its side is closed, so a client never sees a command taken there, and the command slice needs no gate on its input. A command that the client took in the last cycle before the close reaches the slice in the first cycle of the close and is dropped there. Its count lands in the second cycle of the close, so the owed write words move to the orphans only from that cycle on, while the close copy and a second copy one cycle behind it (``write_close_held``) are both high. A close lasts far longer than two cycles, and no command is accepted after its first cycle. The count then moves in the same cycle as the words that the client pushed ahead of it. If the move started in the first cycle, a command whose words had all been taken would move as minus its words in one cycle and plus its count in the next, and ``local_write``, which a move sets and only an orphan take clears, would stay set on empty orphans and take the next command's words. The developer testbench covers this case (a write accepted at the close after its words), and a simulation assertion checks in every cycle that the registered count, the owed, moved and orphan words add up to the words accepted less the words taken.

We chose not to deliver owed read words as zeros, because a prefetch that completes with zeros before the loss pulse arrives would become a valid window row. Every client that waits for read words gives up on the loss pulse or on a time-out.

SDRAM controller
----------------

The controller runs the two x16 parts of a bus as one 32-bit device at 100 MHz, with CAS latency 3 and burst length 1. Each client has a context with its word address and remaining count. The scheduler picks the next context round-robin among those that can move (a word in the client's write buffer, or read room), copies it into its own registers, opens the row and streams one READ or WRITE per cycle. A turn ends at the end of the command, when the data runs dry, or for a refresh, and the context keeps its place. ``done`` pulses two cycles after the last WRITE of a command is chosen, when that WRITE is on the pins.

Everything the scheduler sees from outside comes from flops. Each client's write words wait in a two-word ring, which takes a word from the crossing whenever a slot is free, and ``read_ready`` is registered, so one READ can follow its fall. The crossing drives ``read_ready`` from a flop of its own, loaded with the next state of the orphan flag, the close copy and the read gate. The orphan flag's next state is a compare of two flops and not a sum, because a read orphan sum is zero exactly when the orphans equal the negated move. The crossing therefore keeps negated copies of the owed read count, of the registered read count and of the moved words (``moved_read_negated``, and ``moved_read_less_negated`` for a word taken in the same cycle), which are 0 and 1 when nothing moves. The adders only feed the orphan counter itself, and simulation assertions tie every negated copy to the count it stands for. Each compare is built from kept nets (pairs of bits, groups of three pairs, then the flag ORed with the gate or the close), and ``sdram_local_read`` or the close copy is kept as one more flop (``orphan_read_open``), so the controller's read valid only picks between two flags at the fourth LUT level. Without the kept nets, the synthesis of the bus B harness (``flow/ooc/sdram_bus_b.sh``) mapped the same cone to six levels, because the mapper relaxes every path that is not the clock's worst one. Going out, the command, address, DQM, write data and DQ enable are loaded into a launch stage, copied unchanged through ``OUT_STAGES`` plain flops and then into the I/O registers of the pins. Read words pass ``IN_STAGES`` flops after the input registers. Both are 1, because bus B has its command pins at the bottom of the die and its data pins at the top, and each of those routes needs two wires of a whole cycle. A READ returns its word 8 cycles after it is chosen (Timing budget, SDRAM).

The column decision (a READ or WRITE in this cycle) is one LUT of four flops: STREAM, no turn break with the bank's column timer run out, no READ within ``READ_TO_WRITE`` cycles of a WRITE, and data in hand for the selected client. Each flag is registered from its next state, and the data flag has both outcomes of the current cycle worked out ahead, with and without a word taken. The four flops are kept twice. One set drives the command, address and launch logic, and the write buffers take their words on the other set, which the placer can put beside them and the crossing, so no single-cycle loop runs from one end of the controller to the other. The decision is cycle for cycle the same as the decoded one it replaced, which simulation assertions check in every STREAM cycle.

The data flag takes, for each client, the two outcomes worked out beside its write buffer (``buffer_taken_ok`` and ``buffer_kept_ok``, kept nets), and the selected client only picks one flag of each. Left to itself, the mapper built the flag from the counts and accepts of several buffers in series, and on bus B, with eight places, that cone ran from the scheduler to the buffers by the crossing and back.

The round-robin choice starts at flops of its own. ``eligible`` is registered from the next state of each context, its write buffer and the crossing's ``read_ready``, so it holds in every cycle exactly what it was decoded from before (active, and a word in hand for a write or read room for a read). The places after the selected one are a mask (``after_selected``) registered with the choice. The next place is the first eligible one in that mask, or else the first eligible one from place 0. That is the same order as the search that starts after the selected place and wraps, so a context still waits at most one turn of every other place, and the selected one itself comes last. Simulation assertions check ``eligible`` and the mask against the flags they stand for, and the choice against the wrapping search, in every cycle after the first reset. The developer testbench gives the same figures as before the change, so the bus B budget below is unchanged.

Each context also keeps two end flags (``context_last`` for a count of one and ``context_row_end`` for the last column of a row), registered from its own registers. The context chosen in PICK is active, so it takes no command in that cycle, and no turn is running, so LOAD finds both flags exact and picks one bit of each instead of a 15-bit count and a column behind the eight-way multiplexer. An assertion checks both flags in every LOAD cycle.

.. list-table:: Timing used by the controller (assumed part figures, at 10 ns)
   :header-rows: 1

   * - Parameter
     - Cycles
     - Part figure assumed
   * - tRP, tRCD, tRRD, tWR
     - 2
     - 15, 15, 14, 15 ns
   * - tRAS
     - 5
     - 37 ns
   * - tRC, tRFC
     - 7
     - 60, 66 ns
   * - tMRD
     - 2
     - 2 cycles
   * - READ to WRITE
     - 5
     - last read word off the bus (CAS 3 plus tOH 2.7 ns)
   * - refresh interval
     - 390
     - 8,192 refreshes in 32 ms
   * - initial wait
     - 20,000
     - 200 us after configuration and 102.4 us (10,240 cycles) after a later reset, then precharge all, two refreshes, mode register 0x030

The refresh timer runs freely from the end of initialisation, so a refresh that waits for a turn to end does not delay the next one. ``refresh_tick`` pulses with every AUTO REFRESH, the two of initialisation included.

Before the reset sequencer resets an SDRAM domain, it raises the controller's ``drain`` input (Clocks and resets, Close handshake). A drain breaks the turn in hand just as a due refresh does, and the two are ORed into one registered ``turn_break``, so the column decision sees no more logic than before. The controller then precharges every open bank and waits in HALTED with ``drained`` raised, issuing nothing, until the reset comes. ``command_ready`` is not gated by the drain, because the turn break keeps every context from streaming after it, and a command taken in the meantime is dropped by the reset. A drain during the power-up or restart wait cuts the wait short. The controller halts at once if it has never been initialised, because no bank can then be open, and otherwise after one precharge-all, without the refreshes and the mode register. A refresh already under way, or the last 20 cycles or so of initialisation, finish first and the controller halts after them. That keeps the drain out of the state decode of those steps, which the scheduler's own decision passes through. In the developer testbench the controller drained 3 to 4 cycles after the request.

The parts keep their power through a controller reset, and a bank opened before it stays open. The restart wait is therefore 102.4 us after any reset but the first, just over the part's 100 us power-up minimum. A drained reset leaves no bank open, so its length no longer matters. Without a drain, the 102.4 us keep a bank opened before a reset within tRAS max (120 us) only if the reset is shorter than about 17 us. A reset comes without a drain only at PLL lock loss, with the SDRAM clock stopped and at reconfiguration. In the first two cases every reset of the bus counts as a loss and its tags are cleared (Clocks and resets, SDRAM contents), and after reconfiguration the whole table starts empty.

The SDRAM clock leaves through an ODDRX1F with D0 = 0 and D1 = 1, so the parts see our falling edge as their rising edge, in the middle of the command and write data eye. Every pin register sits in the I/O cell of its pin and runs on the rising edge. Read data passes a static input delay of 78 steps (1.95 ns) and is taken by the input register on the fourth rising edge after the READ leaves its register, so the capture holds for a clock and data round trip from 1.85 to 7.15 ns (Timing budget, SDRAM).

Bus efficiency was measured with ``make -C tb/dev/sdram``, whose testbench drives the controller against its own part model (``dev_sdram_model``) at round trips from 1.9 to 7.1 ns. The figures below are from the run with the write buffers and the launch stage, and are the same as before them:

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - read and write streams of 4,096 and 8,192 words at once, 40,000 cycles
     - 96.2 % of cycles carry a word
   * - one row of bus A, 32 KiB read and 32 KiB write issued together
     - 17,032 cycles, 170.3 us, 36.6 % of the 465 us row at 63 rpm
   * - refresh
     - mean interval 3,900.0 ns, longest gap 4,030 ns

Model checking
--------------

Two Murphi models are checked with rumur by ``make -C formal/streamer``, which also runs one planted variant per fix and fails unless each is caught.

``streamer.m`` models the messages: the sequencer with its lanes, the command, data and completion FIFOs of both buses, the controllers, an extractor that reads backpointers of visits two to three scans back, SDRAM resets with the close of the update side, update resets with the close of the SDRAM side, azimuth unlocks and dropped rows. Any message that a state does not expect is an error. It checks that a valid tag names the data in its location, that a window load never returns a version its visit does not expect, that score words never belong to another row's command, that completions arrive in order and match the pending write, and that once faults stop every row completes and every queue drains (rumur liveness).

``sequencer.m`` models the lane stage and the tag port cycle by cycle, with the registered op, the read latency, the sweeps, the restart and the pending queue of the RTL, against an SDRAM that finishes writes in order. A row that closes while another waits goes into the queue of dropped rows, with the count of queued rows ahead of the waiting row and the two-cycle pending check of the next row, or is cleared by the drop op when the queue is full. One run adds the normalize stage, the drain of a dropped good row, the clutter bits and their completion queue. It checks the same tag property, the window load, that no op is lost under a sweep, and that every tag port request is served within 12 cycles. For dropped rows it checks that every closed row starts exactly once and in visit order unless it was lost past a full queue, that a row from the queue is one that was dropped into it, that no row starts with a write of its row pending (the RTL's own assertion), that after a dropped row's clear neither plane tag of its row is valid until that row starts again, and that no dropped row writes a clutter row or sets a clutter bit.

The model's queue holds one or two rows where the RTL holds 16. The queue's control depends on its depth only through the full compare and the widths of its pointers and counts, so two entries already give every case it decides: an empty, a part-full and a full queue, one row ahead of the waiting row and one behind it at once, and a row lost past the full queue. The wrap of the 4-bit pointers is left to the developer testbench, which drops 17 rows.

.. list-table:: Results of ``make -C formal/streamer THREADS=3``
   :header-rows: 1

   * - Run
     - Size
     - States
     - Time
   * - bus A
     - 3 rows, window +-1, rotations modulo 2, two words per plane row, two faults per trace, valid rows only
     - 1,767,842
     - 92 s
   * - bus B
     - 3 rows, window +-1, rotations modulo 6, one word per row, one fault per trace, valid rows only
     - 4,780,018
     - 198 s
   * - sequencer
     - 3 rows, rotations modulo 2, two faults per trace, no dropped rows
     - 12,556,763
     - 226 s
   * - sequencer, drop
     - as above with one fault and one dropped row, queue of one
     - 7,607,297
     - 148 s
   * - sequencer, queue
     - as above with no faults and three dropped rows, queue of two
     - 3,288,767
     - 66 s
   * - sequencer, clutter
     - as above with the normalize stage and clutter bits, no faults, one dropped row, queue of one, every lane run and score write in one cycle
     - 2,897,030
     - 91 s

The bus runs come from a first run of the target and the sequencer runs from a second, after the sequencer's planted variants were settled. The second took 11 min 24 s for the four sequencer runs and every planted variant, on a machine shared with other long runs, and the sequencer run is the longest at 226 s. The limit is 600 s, twice the longest run, so that a run on a loaded machine does not end in a time-out.

Planted variants, each caught by the run named: tags not invalidated at issue (bus A and bus B, tag property), no stall on a pending write of the same row (bus A, tag property, and sequencer, start with a write of its row pending), pending entry made at row start instead of at command acceptance (bus A, completion with no pending write), loss not seen by the sequencer (bus A, deadlock), no tag query after the backtrack read (bus B, backtrack property), the op in service granted again (sequencer, a completion served with no entry left), a grant into the first cycle of a sweep (sequencer, lost op), an invalid row that clears only the plane it would have written (sequencer drop, dropped row's tags), dropped rows cleared by the drop op instead of queued (sequencer queue, visit order), every queued row taken as ahead of the waiting row (sequencer queue, visit order), the pending check of the next row not held after the next row changes (sequencer queue, start with a write of its row pending) and a drain that writes its clutter row back (sequencer clutter, dropped row's clutter row). The restart of the lane stage on a clear has no variant any more. At 3 rows the window row ``a + 3`` is row ``a`` itself, so a window load can match only an aliased version. Before the queue, the sequencer run reached one through a row dropped by the drop op while an older write of its row was pending, whose completion set the tag again after the clear. A dropped row now passes the lane stage, which waits for that write, and the drop op is used only past a full queue, which no run combines with a fault. The variant ran through the sequencer run without an error.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The runs were cut down until each finished within five minutes, and this cost the following. The controller's write buffers and launch stage are not modelled. At this level they only lengthen the write FIFO by two words, which hold words of commands the controller already has, and delay completions, whose latency the models leave unbounded, so they did not need a new run. Invalid rows are not generated in the two message runs, though their clears are reached through drops and unlocks. Bus B allows one fault per trace. ``streamer.m`` still drops a row with the drop op alone, as the RTL did before the queue of dropped rows, and it models neither the clutter client, the normalizer nor the drain of a dropped row. ``sequencer.m`` has no slot tags, no mask read and no loss of bus B, it closes rows as good unless a dropped good row waits for its drain, it never has a fault and a full-queue drop in one trace, and its clutter run has no faults. Bus B is assumed to finish a clutter write before its row closes again and before two more clutter writes are taken, because the clutter completion queue has no stall of its own (Known weaknesses). None of the runs has refresh, the controller's row and bank state or the reset of the control domain. With rotations modulo 2 and 3 rows a stale tag two rotations old aliases, so bus A cannot show the alias that the clear of a dropped row's plane tags prevents, and no variant is planted for it. The tag query before the backtrack read is needed only when a read is issued for a version whose write has not completed, which at these sizes needs several drops in one trace, so it has no variant either. The extractor is assumed to get its read answered within one rotation of the model. In the product the round-robin controller answers a one-word read within one other command.

Counterexamples
~~~~~~~~~~~~~~~

The traces below were found by bus B runs of ``streamer.m`` before the fix each names, the first two at 4 rows with rotations modulo 6 and the third at 3 rows. They are written as cases for the top-level testbench.

1. **Backtrack read before the write completes.** The pointer write of visit 0 (row 0, slot 0) waits in its FIFO. Seven rows are dropped. The extractor reads row 0 of slot 0 for visit 0 and gets the old contents, then the write completes and sets the tag, and a query after the read matches. Fix: the extractor queries before the read and again after the data, and uses the backpointer only when both match. Test: stall SDRAM B while a detection's backtrack reads a row whose pointer write is still queued.

2. **Two writes of one row in flight.** The pointer write of visit 0 is still queued when eleven drops bring the sequencer to visit 12, which writes the same row and slot. The completion of visit 0 sets the tag while visit 12's write is overwriting the data. Fix: a row waits while any write of the same row is pending. Test: a 32-row grid with SDRAM B stalled for more than one rotation while rows keep closing.

3. **Backtrack across an aliased rotation.** With unbounded starvation of the extractor's read, the sequencer ran through six rotations, the tag field wrapped, and both queries matched data that had been rewritten. In the product the 8-bit field wraps after 256 rotations and the extractor times out long before, so we bounded the read's wait in the model instead of changing the design. Test: none needed beyond the extractor's time-out case.

The sequencer model found one more case in our first version of its invariant: a completion in service in the cycle of an ``sdram_a_lost`` pulse writes its tag just before the sweep, so for up to one sweep a tag names lost data. No op reads the table during a sweep, so we kept the RTL and stated the invariant outside sweeps.

Decisions
---------

* ``L[a]`` is set to the plane that was written when the write completes. The specification says it flips, which is the same only while one write per row is in flight, and the stall rule above makes that so.
* A row with ``row_good`` low runs no lanes and writes nothing, but still shifts the window and prefetches. A dropped good row is drained through the normalizer.
* Invalid and dropped rows clear both plane tags of their row, not only the one they would have written. The version in plane ``L`` was already loaded three visits earlier, and a row that is dropped in every rotation would otherwise alias after 256 rotations.
* The backpointer slot is the rotation modulo 3 counted past the 16-bit wrap, with the wrap count modulo 3 kept beside the tag table (a wrap is the top rotation bit falling between two closed rows) and the slot passed to the extractor with each row. Before that, rotations 65,535 and 0 both used slot 0, and backtracks across the wrap stopped once every 18 hours at 60 rpm.
* ``integrate`` low clears the window flags, so rows are still written and integration resumes from the next scan when it is set again.
* A row whose tag reads are under way when azimuth lock is lost is treated as invalid, like the row waiting in the slot.

Known weaknesses
----------------

* The lane array once dropped a score word when its output FIFO was full, which left the write command short, so the command took the next rows' words and every later plane row was stored shifted (seen in the ``resets`` scene while bus A initialised again). The lanes now count dropped words and send zero words in their place before the row can finish, and the row still reports an error and writes no tag.
* A reset of an SDRAM bus without a drain can leave a bank open past tRAS max: after PLL lock loss or a stopped SDRAM clock if the reset lasts longer than about 17 us, and after reconfiguration during the full 200 us wait. The bus then counts as lost, so no tag names its data, but the parts still see the violation.
* A row whose lanes report an error also marks the previous row's pending writes dead.
* The clutter completion queue holds two entries and nothing holds a row back while it is full or while a clutter write of the same row is pending. In ``sequencer.m`` without those assumptions, a third clutter write taken with two pending overflows the queue, and an old completion served after the next visit of its row cleared the clutter bit sets that bit while the new write is in flight. Both need bus B to hold a clutter write for two rows or for a whole rotation without being lost.
* The write gate of the crossing opens as soon as a word waits while nothing is owed, so the first words of a command that arrived ahead of it are offered without the 64-word wait. This is a loss of efficiency only, and it was so before the write buffers too.
* The tag table takes 7 block RAMs, not the 5 of the plan.
* The developer testbenches (``make -C tb/dev/sdram``) cover the controller against its own part model at round trips of 1.9, 3.6, 5.4 and 7.1 ns (and show a failure at 1.8 and 7.2 ns), the crossing with a reset of each side in mid-traffic, a command in the first cycle after each words pushed ahead of their command across an update reset, a write command accepted in the last cycle before a close, a write command offered all through a close and taken once after it, a drain in mid-write and in the restart wait (and the tRAS max failure without it), ``clock_reset`` with the controller through a drained reset and one with the SDRAM clock stopped, and the sequencer on an 8-row grid with behavioural neighbours: window flags over three rotations, plane selection and prefetch plane, slot tags and queries, an invalid row, a loss of bus A, an overrun with the start and the window of the rows after it, 17 rows dropped while the prefetch is held (16 start in order and one past the full queue never starts), a row that closes again right after itself and waits for its own pending write, and the 16-bit rotation wrap with an update-domain reset after it. Azimuth unlock, a loss of bus B, the drain of a dropped good row and lane errors are not exercised by them.

Land and blanking mask on bus B
-------------------------------

The mask of the third release adds three clients to bus B and one stream to the normalizer. The rules are in the specification (Land and blanking mask) and the registers in the interface specification. Both sides are built: the mask registers and the row buffer (``rtl/control/mask_control.sv``), clients 5 and 6 with their crossing, the setting and loss count in the antenna state and the loss events on the control side, and the normalizer's mask read (client 4), the setting carried with each row through the binner and the waiting slot, and the report from the update domain on the update side. This section records how the mask fits the streamer, the budgets, and what the Murphi model of the page handover found.

Clients
~~~~~~~

.. list-table:: Bus B clients with the mask
   :header-rows: 1

   * - Client
     - Crossing
     - Direction
     - Words per command
     - Source
   * - 0 backpointers
     - update
     - write
     - ``4 NR``
     - sequencer
   * - 1 clutter row
     - update
     - read
     - ``NR / 2``
     - normalizer
   * - 2 clutter row
     - update
     - write
     - ``NR / 2``
     - normalizer
   * - 3 backtrack
     - update
     - read
     - 1
     - extractor
   * - 4 mask row
     - update
     - read
     - ``NR / 16``
     - normalizer
   * - 5 mask load
     - control
     - write
     - ``NR / 16``
     - mask row buffer
   * - 6 mask read-back
     - control
     - read
     - ``NR / 16``
     - mask row buffer

The controller serves the clients round-robin as before. Its client index wraps in its own width, so the number of places must be a power of two, and bus B's controller gets eight. The update-side clients take the first places and clients 5 and 6 the next two (places 4 and 5 while the update side has four clients). An idle place is never eligible and costs no cycle. Each place moves words one way only (bus B's clients 0, 2 and 5 write, 1, 3, 4 and 6 read), and ``tbd_top`` ties off the other way between the crossings and the controller. Behind a crossing Yosys cannot see that a direction is idle, and it kept the controller's write buffers of the reading places and the crossing FIFOs of the unused directions, whose accept logic limited the SDRAM clock (grade 8 seed 4 of commit f98801b ran from write buffer 1, which the clutter read never fills). A simulation assertion in ``tbd_top`` checks in every SDRAM cycle that no word moves the way its place does not use.

Clients 5 and 6 cross between the 50 MHz control clock and the 100 MHz SDRAM clock in a second ``sdram_crossing`` (``u_crossing_b_control``), whose near side runs on the control clock. Its control side is one more neighbour side of SDRAM B in the close handshake (Clocks and resets, Close handshake), so the SDRAM B reset closes it first like the update side, and a word offered while it is closed waits. It is reset with the control domain, and its SDRAM side never closes, because the control domain is reset only together with every other domain. The clock plan gains its pointers and data as six crossings between the control and SDRAM clocks (Clocks and resets, Clock crossings).

The row buffer sends a row when its last word is appended. Its words go into the crossing's 512-word write FIFO at one a control cycle, so busy lasts about 64 control cycles plus the command, and the next data command cannot execute sooner than 176 control cycles later. The buffer starts a row only when the crossing has room for its command and all its words, and then sends the command and its words behind it. The crossing gives that room as a flop (``room`` of ``sdram_crossing``, set with ``ROOM_WORDS`` = ``NR / 16``). It is set when no command is held in the crossing's offer or slice, the command FIFO has a free place and the write FIFO has ``ROOM_WORDS + 1`` free words, the extra one for the word that its write slice can hold. The flag lags the buffer's own traffic by a few cycles, so after each row the buffer waits 7 control cycles before it trusts the flag again. With bus B stalled, the command FIFO fills after eight rows, four commands in its memory and four in the places of its read side, which take words whether or not the controller does. At the full grid the write FIFO is full after eight rows too (512 words, and four in its places). The ninth row waits in the buffer with busy set, and the host's next data write is refused.

Sending whole matters at a loss that closes nothing, such as a refresh pause. Had the loss cleared busy with part of a row in the crossing, the words without a command, or the command without all its words, would take the first words of the next load, and every row after them would land shifted, or the last row would never complete. A loss therefore clears busy at once only for a row that has not started. A row that has started is finished first, which takes at most 65 control cycles because the room was there. A close of the control side drops the rest of the row with everything else in the crossing. The read-back side counts the words it is owed, like the normalizer's mask read, and drops the words of a read-back given up at a loss, so that a later read-back does not take them as its own. The close of the control side clears that count.

Two streams cross between the update and control domains for the handover. The antenna state gains seven bits (page, two class enables, switch number and a 2-bit loss count) in its existing bus handshake. ``antenna_sync`` puts them into its word straight from the flops of ``mask_control``, which change on the edge that ends the ``north`` pulse. That is the edge on which the word takes the new rotation, so one transfer carries the rotation, azimuth and setting of a row. A new ``tbd_bus_sync`` carries the report back to the control domain: the switch number of the last row that left the waiting slot and the loss count that the update domain has seen.

Both crossings send their word again whenever it differs from the last word sent, not on a change pulse. For the antenna state ``tbd_top`` keeps the last word sent and forgets it when the update side closes, so the state goes out again after an update reset. A word can therefore arrive with the same rotation and azimuth as the one before, when only the loss count or the setting changed. The binner must not take it as an ACP edge. While azimuth is unlocked, where every antenna word closes the open row, such a word would close a row early and give an extra video packet. The change pulse that started the handshake before missed a pulse that came while a transfer was in flight, which two ACP edges, at least 100 us apart, never do. A loss can come at any time, and two rows can leave the slot within one transfer, for example a late row 2,047 and, right behind it, a row 0 that is invalid or has no page. A report missed that way is never sent again, because every later row reports the same switch number, so the old page would stay held and every later switch would wait. A missed loss count would reach the update domain only with the next ACP edge, after bus B has reopened.

Normalizer
~~~~~~~~~~

The normalizer issues the mask row read with the clutter row read at row start and writes the words into a mask row buffer of its own (one ``tbd_block_ram``). The feed takes a cell only when its clutter word and its mask word are readable, with the same registered test as the clutter word. Both reads share the 2**17-cycle progress time-out. The mask read is issued only for a row whose setting has a page and an enabled class, and a seeding row issues it too. A row marked by a new loss count stops waiting for its mask words at once. The count of mask words owed is cleared by the close of bus B's update side, which the normalizer takes from its client slice.

The mask row is stream 1 of the normalizer's read slices, cleared by a close copy of its own (``close_sdram_b_mask``). Each stream keeps a count of owed words. When a row stops waiting for a read whose command was accepted, the words that it has not taken are added to the count, and the stream drops that many before it serves a row again. A close drops every word in flight, so it clears the count and voids the read of the row in progress, and a read cut short by an SDRAM B reset owes nothing. A stream that waited has already issued its command, so the abandon test leaves out the command handshake of the current cycle, and the crossing's command ready, which comes from across the die, does not reach the owed count. An assertion checks that no handshake comes after a wait and that the abandon is the same as with the handshake. The clutter read takes the same count, which fixes D1 of the design review. A row that gives up its mask read, or is marked, also stops waiting for its clutter words, because every cell still to come gives ``z = 0`` and its clutter row is not written anyway. A row whose setting has no page or no enabled class reads no mask, so a new loss count does not mark it.

A masked cell enters the divider as ``x = 0``, which gives ``q = 0`` and so ``z = 0`` for any ``ZBIAS``, and it packs 0 as its clutter value. A stored value below ``CMIN`` is taken as missing and the cell is seeded from its own ``x``. Like every client of the bus, the mask read's command carries a byte address (``NAZ*NR*50 + m*NAZ*NR/4 + a*NR/4`` for row ``a`` of page ``m``), and the controller drops its two low bits.

The normalizer pulses ``mask_finished`` once for every row it starts, as soon as the mask read has returned in full, has been given up, or was not needed, and always before ``done``. The pulse passes the same stage in ``tbd_top`` as ``done``. The sequencer keeps a row that it has started in the waiting slot until it has seen that pulse, even when an azimuth unlock has made the row invalid in the meantime. When a row leaves the slot the sequencer takes its switch number into the report, beside the loss count last received with the antenna state. ``tbd_top`` sends the report to the control domain through a ``tbd_bus_sync`` whenever it differs from the last word sent, and once after every update reset so that the control domain sees it restart at 0.

The bus B controller takes a power of two clients. While only the update side of the mask is built, its instance has eight clients, the five of the update-side crossing and three held idle.

Bandwidth and row budget
~~~~~~~~~~~~~~~~~~~~~~~~

At 63 rpm 2,150.4 rows a second pass, one every 465 us.

.. list-table::
   :header-rows: 1

   * - Traffic
     - Per row
     - At 63 rpm
   * - backpointer write, clutter read and write
     - 16 + 2 + 2 KiB
     - 44.0 MB/s
   * - backtrack reads, at most 32 detections of two words
     - 256 bytes
     - 0.55 MB/s
   * - mask row read
     - 256 bytes
     - 0.55 MB/s
   * - mask read-back, or load, at most
     - 11.8 KB
     - 25.4 MB/s
   * - total, against 280 MB/s at 70% efficiency
     - 
     - 70.5 MB/s

The row buffer serves one of its two clients at a time, and the register bus feeds it at one byte a control cycle and sends each reply before it takes the next command. A loaded row takes four 16-word ``MASK_DATA`` writes of 88 bytes (the port's 12-byte source header and the 76-byte command), each answered with 88 bytes, so a load reaches at most 64 bytes in 176 control cycles, or 18.2 MB/s. A row read back takes a ``MASK_COMMAND`` write and its reply (28 bytes each) and four 16-word ``MASK_DATA`` reads of 24 bytes answered with 88, 504 control cycles for 256 bytes, or 25.4 MB/s. The read-back is therefore the larger, about 46 product rows in a row period.

In SDRAM cycles a row at 63 rpm has 46,500. Bus B spends about 4,100 on backpointers, 1,024 on the clutter row, 64 on the mask row, about 640 on 64 one-word backtrack reads with their row changes, about 830 on 119 refreshes, and at most about 3,230 on read-back words (2,950 words and a row change for each 64-word command), some 9,900 in all, or 21%. The mask read adds at most one 64-word turn of the round-robin, and clients 5 and 6 together one more, to the wait of a row's first clutter word, about 1.5 us. The normalizer of the next row runs while the lanes work on the row before, which takes 36,902 update cycles of the 51,150, so the added wait does not move the row budget.

Block RAM
~~~~~~~~~

Synthesis at full size (``make synth``) maps 156 DP16KD on commit 8394a01 and on commit 0f54f97, and 159 on commit 4b738d1, which adds the control side of the mask. The control-side crossing takes three blocks: the write FIFO of client 5 and both FIFOs of client 6. A read client's write FIFO is never written, but it still drives the controller's write valid, so Yosys keeps it, as it does for clients 1 and 3 of the update-side crossing. The row buffer of the control domain is LUT RAM (64 DPR16X4, because the load and the register read each have a read port), and the command and completion FIFOs of the new crossing have four entries and go into LUT RAM too. The update side will add the read FIFO of client 4 with its unused write FIFO and the normalizer's mask row buffer, so the mask is expected to come to 162 of 208 (78%).

The same two runs give these totals, a CCU2C counted as two LUTs:

.. list-table::
   :header-rows: 1

   * - Cell
     - 0f54f97
     - 4b738d1
   * - LUT4
     - 36,731
     - 40,443
   * - TRELLIS_FF
     - 32,025
     - 34,746
   * - DPR16X4
     - 146
     - 224
   * - DP16KD
     - 156
     - 159

Most of the 3,712 LUTs is the control-side crossing, whose per-client counters and close copies were built for the update clock. Synthesized alone with two clients and both directions in use it takes 2,819 LUT4, 428 CCU2C and 3,472 flops, and the image drops the unused directions. ``mask_control`` alone takes 578 LUT4, 37 CCU2C and 180 flops. No place and route has been run with the mask.

Model of the page handover
~~~~~~~~~~~~~~~~~~~~~~~~~~

``formal/streamer/mask.m`` models the host's loads and selects through the control domain, the antenna state with the setting, the binner's open row, the waiting slot, the normalizer's mask read and its time-out, the mask read client on the update crossing, the load client on the control crossing and the controller. Bus B can be reset, its refresh can pause, and the update domain can be reset, at any point. Memory words hold the number of the load that wrote them, which the design does not have, so a row that uses the wrong words is seen. It checks that a row uses only the words of the load that its page held when selected, read while that page was loaded and protected, and of its own row, that a load never writes a page in use, waiting or held, that those pages are always loaded, that after a loss the setting stays none until a load closes and a page is selected, and that a held page is released once faults stop (rumur liveness).

.. list-table:: Results of ``make -C formal/streamer THREADS=2`` on commit efc3dbe
   :header-rows: 1

   * - Run
     - Size
     - States
     - Time
   * - mask
     - 2 rows, two load opens, one fault of any kind per trace, valid rows only
     - 6,257,553
     - 35 s
   * - mask rows
     - 2 rows, two load opens, invalid rows, no faults
     - 4,649,210
     - 31 s

With the eleven planted variants the mask part of the target took 1 min 45 s. ``make model THREADS=2`` then passed as a whole on commit 9db0807 in 10 min 43 s, with the bus A, bus B, sequencer and register-command runs giving the state counts recorded above and in ``doc/host.rst``, and the mask results taken from the run before, since ``mask.m`` had not changed. A run with three load opens did not finish within five minutes (29.6 million states without faults, 100 million with one fault and still growing), so the runs use two.

Each planted variant turns one rule off and must be caught: the old page held after a switch, one switch at a time, reports from rows that leave the slot only, marking of rows on a new loss count, dropping of words owed to a given-up read, select of loaded pages only, open of unprotected pages only, emptying of both pages at a loss, load completions forgotten only at a close of the crossing, the loss count ahead of the reopen, and opens only after the loss count is reported. All eleven are caught.

Counterexamples
~~~~~~~~~~~~~~~

Each trace below was found with its rule turned off. The model found the first while the rule was still missing, and the others are the planted variants. Each is a case for the top-level testbench (Verification, Mask).

1. **Open right after a refresh pause.** Page 0 is loaded and in use, and the row of azimuth 0 has issued its mask read. SDRAM B's refresh pauses, the control domain empties both pages, and the host opens page 0 at once and writes row 0 of the new load before the new loss count reaches the update domain. The row is not yet marked and takes the new words. Fix: an open waits for the update domain to report the loss count. In the product the window is under a microsecond and an open and a row take at least four commands, but nothing else closed it.
2. **Old page freed at north.** Page 0 is in use, the host selects none, and north switches. Row 1 of the old rotation closes after north, still with page 0, and reads it after the page was freed. Fix: the old page is held until the report.
3. **Two switches with no row between them.** A switch from none to page 0 holds nothing. At the next north a switch to none takes place before any row of page 0 has left the slot, the switch number returns to the reported value, and page 0 is released under such a row. Fix: one switch at a time.
4. **Report from a dropped row.** After the switch the first row of the new rotation closes while the late row of the old one is still in the slot and is dropped. Had it reported, the old page would have been released under the late row. Fix: only rows that leave the slot report.
5. **Row not marked at a loss.** A row waits in the slot with page 0 when the refresh pauses. The pages are emptied and the contents decay, and row 1 reads them. Fix: a new loss count marks every row in flight.
6. **Late words of a given-up read.** Row 0 gives up its mask read. Its command is still in the crossing, its word arrives while row 1 reads, and row 1 takes row 0's mask. Fix: owed words are counted and dropped.
7. **Reopen before the loss count.** Bus B is reset while a row with page 1 waits, and reopens before the new loss count arrives. The row reads the emptied page. Fix: the timing rule of the specification, checked in the RTL by an assertion that the loss count has arrived when the update-side crossing reopens.
8. **Completions forgotten at a refresh pause.** A load row write is still in the crossing when the refresh pauses. With the owed count cleared, the host reopens page 0, closes it after its own rows and selects it, and the old write then lands in the selected page. Fix: the owed count is cleared only by a close of the crossing, which drops the writes.

Selecting a page that is not loaded, opening a protected page and keeping the pages at a loss break the state invariants at once.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

A row is one word and a page two rows, the row buffer and the read-back client are not modelled, and class enables are folded into the page (a setting with no class enabled behaves as none). The time-out is allowed at any point of a read, which covers the real 2**17 cycles. The report reaches the control domain at once, while in the RTL it lags by a synchronizer. Since the report changes only in visit order, a lagging value is an older one and only delays a release. The antenna handshake never drops a state, because ACP edges are at least 100 us apart. The two timing rules of the specification (loss count before the reopen, decay after it) are written into the model as guards, so the model shows that they are needed and the RTL must show that they hold. The control-domain reset restarts everything and is the initial state of the model. Three load opens and two faults in one trace did not fit in five minutes.
