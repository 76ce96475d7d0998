Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan, and a second reading of the plan found five more cases. The unit-boundary change of ``doc/boundaries.rst`` had a review of its own before its RTL was written, by a reader who had the requirements, the specification and that plan. The land and blanking mask had its section of the plan reviewed in the same way, and its design a review of its own before any of its RTL. Each row below gives the failing case as it stood in the plan, what the design does about it, and the test or run that covers it. The status of each test is kept in ``doc/verification.rst`` and the README's open list.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - 32 million states per scan is 32 x 2**20, so 33.55 M updates/s at 60 rpm. 81 reads per state at 24 reads a cycle and 110 MHz give 32.6 M/s, 3% short.
     - serious
     - Lanes compute range pairs, 54 reads per state, 36,864 cycles per row, 72% of the 63 rpm row. The external rate is kept.
     - Full-size Verilator run at 60 and 63 rpm reporting ``LANE_BUSY`` against ``ROW_PERIOD`` with no overrun
   * - R2
     - A pair whose cells have different azimuth displacements needs four rows per column, so 18 candidates would be lost.
     - serious
     - The azimuth table is indexed by pair and changes only between pairs.
     - Elaboration check in ``lane_array``, and the step at pair 87 in the lane vectors and the reduced-grid scenes (256 range cells)
   * - R3
     - A 30 kn crossing at 1.5 km moves 3.3 azimuth cells per scan and leaves its window.
     - serious
     - Five window rows kept. The displacement saturates at one cell and the specification states each hypothesis' limit (163 v metres).
     - Model run of detection probability against range for crossing targets
   * - R4
     - A ship's halo puts about 7,400 cells over threshold each scan, flooding the backtrack queue and hiding a small craft nearby.
     - serious
     - Local-maximum gate over four range cells and two rows, ``z`` clipped, bounded queues with drop counters.
     - Model run and scene with a saturating ship beside a small craft, checking the plot count and the craft's plot
   * - R5
     - A 100 ms ACP break misnumbers the following rows until the next ARP, and a stopped antenna never loses lock.
     - serious
     - Interval watchdog against a filtered period, ARP sampled on the ACP edge, all plane and slot tags cleared on unlock.
     - ``disrupt`` scene (dropped and extra ACP pulses, stopped antenna) and the antenna_sync unit testbench
   * - R6
     - A slip-ring break stops the forwarded link clock, so the framer reports nothing and empty rows close as valid.
     - serious
     - Link watchdog in the update domain, rows without a good sweep invalid, relock sequencer on the control clock.
     - ``disrupt`` scene with the link clock stopped and restarted with a phase step
   * - R7
     - A reset of SDRAM A in mid-row leaves a half-written row tagged valid and a FIFO written while its far side is in reset.
     - serious
     - Tags written only on completion, both sides of each crossing closed or reset together, tags of the bus cleared on its reset.
     - Per-domain reset cases in mid-traffic with an access in the first cycle after each, and the streamer protocol model
   * - R8
     - Fallback on CRC failure only, so an update that configures but cannot reach the host is loaded at every power-up.
     - serious
     - Golden image boots first and jumps only under a trial flag, the update confirms itself, a timeout reboots to golden.
     - ``boot`` and ``flash`` scenes at the pins (good, corrupt and silent updates, writes to the golden region)
   * - R9
     - PLL, DDR and multiplier primitives are black boxes in Yosys, so neither the pin-level testbench nor the netlist simulation elaborates.
     - minor
     - Behavioural models of every black-box primitive in ``sim/primitives``.
     - The top-level testbench and the netlist smoke test
   * - R10
     - 110 MHz shares no VCO with 100 or 125 MHz, so these clocks timed as related show false failures or hide missing synchronizers.
     - minor
     - Every pair of clocks is asynchronous, and every crossing is listed in the clock plan.
     - Crossing list in ``doc/clocks_resets.rst`` checked against the routed delays
   * - R11
     - Near north a backtrack reads the backpointer slot that is being written. The plan said this never happens.
     - minor
     - The read is safe because that row is rewritten about 2,000 rows later, and the specification says so.
     - Streamer protocol model, and a detection traced across north in the ``north`` scene
   * - R12
     - The row tag table was missing from the EBR total, bus B's spare space was 26 MiB and not 28, and 63 rpm was quoted as a requirement.
     - minor
     - Figures corrected in the specification.
     - Resource report of the full-size run

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - A FIFO's ready dropped asynchronously into a running domain can be seen as 1 by one flip-flop and 0 by another, and a streamer hangs with nothing in reset to repair it.
     - serious
     - Before a domain is reset, each neighbour closes its side of every crossing on its own clock and acknowledges. Only a neighbour whose clock is stopped is not waited for.
     - tbd_async_fifo unit testbench with random closes and resets, and the per-domain reset cases
   * - S2
     - Clearing the clutter tags at every dropout makes the normalizer seed each row from its own data, so a craft is normalized away and a low cell gives a false ``z`` for many scans.
     - serious
     - Clutter tags survive invalid rows and azimuth loss, and are cleared only at power-up or when SDRAM B may have lost its contents.
     - ``disrupt`` scene, where rows after relock are compared exactly with the model
   * - S3
     - The golden image clears the trial flag before jumping and nothing reads the confirmed flag, so a confirmed update is not started again after a power cycle.
     - serious
     - The update sets the trial flag again each time it has booted and answered the host. The golden image clears it before every jump.
     - ``boot`` scene, with a power cycle after confirmation and a second confirmation
   * - S4
     - Refresh at 64 ms plus a 60 ms pause below the 64 ms tag rule leaves rows 123 ms without refresh, and their decayed data is read as valid.
     - serious
     - Every row is refreshed within 32 ms, and a pause over 30 ms or any controller reset clears that bus's tags.
     - SDRAM model that corrupts rows left over 64 ms without refresh, with a refresh pause case
   * - S5
     - The timeout that returns a hung update to the golden image runs on the update's own PLL, so an update whose PLL never locks stays dead.
     - serious
     - The confirmation timeout and the PROGRAMN drive run from the internal oscillator with their own power-on reset.
     - ``pll_loss`` scene, with the board oscillator stopped from configuration and PLL lock lost in mid-run

Unit boundary review
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - B1
     - The prefetch buffer of three words cannot give a word every cycle. A read issued in cycle t is shown in t + 3 and frees its place in t + 4, so a reader that is always ready gets three words in four cycles, and the SDRAM write turns behind a crossing FIFO would carry a write in about half of their cycles.
     - serious
     - Four places in the buffer, with the issue rule counting entries and reads in flight against four.
     - FIFO unit testbenches with a reader that is always ready, no gap after the first word; SDRAM developer efficiency case
   * - B2
     - Today's bus already has a launch flop and the I/O register on each output, and the read return of 6 cycles counts both. Adding the input stage alone while growing the read return by two would hand every client the word of the next READ.
     - serious
     - Stages counted as 2 today, and the read return and the delay of ``done`` derived from ``OUT_STAGES`` and ``IN_STAGES``.
     - SDRAM developer testbench checking every word and its client, with the added stages
   * - B3
     - Clearing a write slice at a close drops words that the crossing already counts as owed, so the orphan count ends at the number dropped, and every later plane row is stored shifted by that many words with a valid tag.
     - serious
     - Write slices are never cleared, as today. The orphan path takes what the client still pushes.
     - Per-domain reset cases of the ``resets`` scene, with rows after the reset compared with the model
   * - B4
     - A ready flag registered from a free count that is itself registered lets three words in on a count of two and overwrites an unread word. The packet tee would also admit a packet one byte too long.
     - serious
     - The flag is registered from the next-state count, never from a registered count.
     - FIFO unit testbenches, writer every cycle with the reader stopped from empty to full, asserting that nothing is accepted when full
   * - B5
     - With the unlock copied to the extractor directly and the row start registered once more, a row issued two cycles before the unlock reaches the extractor with it and is scanned with invalid successors.
     - serious
     - The extractor takes the unlock from the sequencer, in order with the row starts.
     - ``disrupt`` scene (stopped antenna and dropped ACP pulses), plots compared with the model
   * - B6
     - The binner's row decision listed only the last-sample flag, the azimuth and the sweep count, so a watchdog expiry inside a row with three good sweeps would close the row as good.
     - minor
     - Every term of the decision (clean, lock, close lock, link, watchdog, output busy) is a local flop of the decision stage.
     - Binner developer testbench asserting the decision against its flags, and the link dropout of the ``disrupt`` scene
   * - B7
     - Loops that run per range cell were left out of the row budget. The binner's output credits of 8 cover an 8-cycle loop that becomes 11, costing 384 cycles a row, and the sweep buffer's limit of 6 drops it to 75%.
     - minor
     - Binner credits 11 and sweep buffer limit 9. About 600 cycles a row are added, against 14,251 left at 63 rpm.
     - Full-grid scenes at 60 and 63 rpm with the busy fraction and no overrun
   * - B8
     - Round trips of 1.85 and 7.15 ns are the edges of the capture window, where the margin is zero and the result depends on rounding.
     - minor
     - The testbench passes at 1.9, 3.6, 5.4 and 7.1 ns and must fail at 1.8 and 7.2 ns.
     - SDRAM developer testbench
   * - B9
     - Growing the read-to-write turn-around and the drain with the added stages costs two cycles at every turn and protects nothing, because command, data and output enable pass the same stages.
     - minor
     - Turn-around and drain stay as they are.
     - SDRAM developer testbench with its bus contention check, and the drain testbench
   * - B10
     - The tag table is read from requests granted in the same cycle, so its address cannot be issued a cycle earlier, and a third cycle of latency would leave the sequencer model out of step with the RTL.
     - minor
     - The existing fabric register after the block moves into the block's output register, and the read latency stays at two cycles.
     - Sequencer developer testbench and the streamer Murphi model (``make model``)

The change was built without the bus B stages, so rows B2, B8 and B9 have not been exercised against added stages. The SDRAM developer testbench passes at the round trips of row B8 on today's stages. For the other rows, the tests named in the table were run on commit f877e51 or the commit before it, with these results. The FIFO unit testbenches give a word every cycle from full and from empty and accept exactly 2^``DEPTH_LOG2`` + 4 words, never one more (B1 and B4, ``sync_fifo`` 88 passed, ``async_fifo_stream`` 267 passed and 6 failed on the count at a one-sided close, a listed miss). The ``resets``, ``disrupt`` and ``north`` scenes pass against the model (B3 and B5). The binner testbench passes with its decision assertion (B6). The sequencer developer testbench passes with the tag table on the block (B10), and ``make model`` was not run. For B7 the binner's loop came out at 13 cycles, not 11, because a word takes six edges through the new FIFO, so its credits are 13, and the link sweep buffer's limit is 10 for the same reason. The full-grid scenes that cover B7 have not been run on the changed tree.

Boundary follow-up review
-------------------------

The worst-path listing of the routed image still showed paths that start in one unit and end in another: a client's command valid into the crossing's accept, the normalizer's feed decision into the binner's output slice, boot control's read mux into the register bus and the close synchronizers into the Ethernet FIFOs. Four changes were planned for them: the crossing takes a client's command, valid and the ready it saw into flops and accepts from them a cycle later behind a ready that opens for one cycle at a time, the normalizer takes the binner's stream through an input slice of its own, the register bus takes boot control's read data into a flop, and each Ethernet FIFO takes its close levels through a flop beside it. A reader who had no part in them got the requirements, the specification, the streamer and boundary documents and the RTL of commit 71375b8, and worked the cases below through it cycle by cycle in simulation.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1
     - A flash read finishes, busy falls, and the host's ``FLASH_DATA`` read is fetched in the first idle cycle. The register bus sends the copy of the cycle before, while busy was still high, so the host gets zero, but boot control decides the step on the busy of the fetch cycle and moves the read position. A host reading a page gets it rotated by one word, with no error. Polling 16 reads from 231 start offsets, 32 offsets failed at 71375b8 and none before the change.
     - medium
     - Boot control steps the read position on busy as it was when the value sent was read, two cycles before the strobe now that the register bus also registers its strobes.
     - ``make -C tb/dev/host flash_page`` (300 page reads polled across the busy edge, fails on 71375b8 and on a planted step on the present busy), and the register bus assertions (address held for the two cycles before a fetch, fetches at least three cycles apart)
   * - F2
     - A one-word write whose word the client pushed ahead of its command, with the command accepted in the last cycle before the update side closes. The owed count landed two cycles after the accept, so the move to the orphans came in two parts, first the negative owed count and then the accepted word. Each part set ``local_write`` with a total of zero, so it stayed set, the next orphan take wrapped the counter, and after reopening a 4-word write delivered no word.
     - low, no client of this image pushes a whole write ahead of its command
     - The accepted words are formed from the offered flops in the cycle after the client's accept, as before the change, so the close moves them with the owed words in one part.
     - Last case of ``make -C tb/dev/sdram crossing``: 16 words ahead of a write accepted in the last cycle before a close, then a 4-word write after reopening, which fails on 71375b8
   * - F3
     - The ready opens at best once every four cycles, not two as first written, since a command accepted in cycle n is followed by the next ready in n + 4.
     - note
     - The streamer document gives four cycles, about 12,800 commands a row per client against at most 64 for the extractor's backtrack reads.
     - none needed
   * - F4
     - The clock and reset plan said that the control-domain sides close straight from the request register, while the Ethernet FIFOs now close one cycle later.
     - note
     - The plan states the extra flop and why step 1 still covers it (at least three control cycles wait for the far side).
     - ``boot``, ``commands`` and ``resets`` scenes

The reader also worked these cases, which held: a valid held while ready is low, back-to-back commands, a command accepted just before a close and commands during a close, an update or SDRAM reset in mid-traffic with an access in the first cycle after it, words arriving before their command reaches the FIFO, the command rate of every client, a page read streamed over several words, status and counter reads during a flash operation, the four-cycle rule of the close handshake against the extra flop, an Ethernet reset with a command in its first cycle, and the normalizer's extra cycle in the row budget (at most one cycle a row).

Mask plan review
----------------

The mask section of the plan was reviewed before design work by a reader who had only the requirements, the plan and the specification, interface and streamer documents as they then stood. Each row gives the failing case as it stood in the plan and the fix as the specification now gives it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - M1
     - A masked cell that keeps its clutter value keeps the level it learned before it was masked, which is the noise floor in a silent blanked sector. When the sector transmits again and is unmasked, sea 20 dB above that level gives ``z = ZCLIP`` in every cell, the window maximum passes ``THRESHOLD`` within a few scans, and the sector fills the detection limit of its rows, so real craft are dropped.
     - serious
     - A masked cell in a valid row writes 0 as its clutter value. A stored value below ``CMIN`` counts as missing, so an unmasked cell is seeded in its first scan (``z = 0`` once while ``ZBIAS >= 256``) and learns the live level from then on. Class enables change at north, like the page.
     - ``coast`` scene (a silent sector unmasked when it transmits again) passes against the model on 34d2a09, and the model figures give the sector's false plots after it transmits again (``runs/model-figures.md``, D). Over 40 scans on 9a1c13d the sector exceeds the same rows never masked only in scans 7 to 12, almost all within 16 rows of its edges
   * - M2
     - After power-up, PLL lock loss or a loss of SDRAM B both pages hold arbitrary data. A host that restores its saved registers selects one, random bits mask three quarters of the cells with both classes enabled, and the reply says executed. A loss between read-back and select, or while a switch waits, ends the same way.
     - serious
     - Each page is empty, loading or loaded in the control domain. Both are empty at power-up and after every loss, which also sets the mask to none, cancels a waiting switch and an open load, and sets ``MASK_STATUS`` bit 18. A page is loaded only by a close with every row written and completed and no loss since its open. A select of a page that is not loaded is refused (bit 16), and the reply shows the setting left behind.
     - ``mask_refused`` (a select after power-up with no load), ``mask_resets`` (an SDRAM B reset between read-back and select) and ``mask_pll_loss`` (a lock loss between read-back and select) pass, ``mask_refused`` and ``mask_resets`` on 34d2a09 and ``mask_pll_loss`` on 70ed94d. ``mask_loss_waiting`` (an SDRAM B reset while a switch from page 0 to page 1 waits, and another while a switch from none to page 0 waits) and ``mask_pll_waiting`` (a lock loss while each of two switches waits) pass on 258a55f. The handover model's invariant that the setting stays none after a loss until a load closes and a page is selected passed on efc3dbe
   * - M3
     - The control domain reaches north before the last row of the old rotation has read its mask, because row 2,047 can wait ``8 * NR`` update cycles for its last sweep and 2**17 for bus B. Taking the page at normalize start gives that row the new page, and freeing the old page at north lets a retried host write change it under the row's read.
     - minor
     - The setting travels with the row from the antenna transfer that opens it. The old page is held until the update domain reports that a row of the new switch number has left the waiting slot, and a switch waits at north until the one before has been reported. The handover is checked in ``formal/streamer/mask.m``.
     - ``make model`` (mask runs and eleven planted variants passed on efc3dbe), and ``mask_north`` (switches at two norths with row 31 held in the binner past north, passes on 34d2a09). ``mask_two_switches`` (switches at three norths in a row, each selected before the one before was reported, the last back to the held page) passes on 258a55f. ``mask_overrun`` drops the first row after the switch as an overrun and the old page stays held. Since 494e4a8 the dropped row gives its video packet with flags 0, and the model comparison fails on it because the model has no overrun. It is a listed miss
   * - M4
     - The register bus fetches a reply value four control cycles after addressing it, while a bus B read takes microseconds, so the host cannot read a page back directly. Had the SDRAM B reset closed only the update side of bus B, a control-side client could push into a FIFO whose far side is in reset.
     - minor
     - Load and read-back go through a 64-word row buffer in the control domain with a busy bit, as flash pages do, and a ``MASK_DATA`` value in a write reply is not defined. Clients 5 and 6 use a second ``sdram_crossing`` whose control side is one more neighbour of SDRAM B in the close handshake, and a row that the crossing cannot take waits in the buffer with busy set.
     - ``mask_load`` (load, read-back and select, passes on 70ed94d) and ``mask_resets`` (update and SDRAM B resets in mid-load, passes on 34d2a09)

Mask design
-----------

These cases were found while the land and blanking mask was specified and its handover modelled, before any of its RTL. The first is in the present normalizer.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - D1
     - The clutter row read times out after 2**17 cycles without a close of bus B. Its command is still in the crossing, and when bus B moves again its words arrive while the next row reads. That row takes them as its own clutter values and writes them back with a valid tag. Only a stall without a reset can do this, such as an SDRAM clock that stops with the PLL still locked.
     - minor
     - The normalizer counts the words owed to a read it gave up and drops them, and the close of bus B's update side clears the count. The mask read is specified this way, and the clutter read takes the same rule when the mask RTL goes in.
     - Normalizer developer testbench (``make -C tb/dev/front clutter_normalizer``): a clutter read stopped after 100 words, given up, and its late words delivered while the next row reads. It fails without the owed count
   * - D2
     - A refresh pause empties both pages in the control domain at once, but a row that has not yet received the new loss count can still read page 0. A load opened and written within that window changes the words under the row.
     - minor, the window is under a microsecond against at least four commands
     - A load opens only once the update domain has reported the new loss count (``MASK_STATUS`` bit 14).
     - Murphi model variant ``OPEN_AFTER_LOSS_SEEN``, and the "open right after a loss" case
   * - D3
     - A row that opened just before an SDRAM B reset carries the old page. If the crossing reopened before the new loss count reached the update domain, the row would read the emptied page.
     - minor
     - The loss is counted when the reset is seen asserted, and the reopen comes at least 168 control cycles later, against a transfer of under 20. An RTL assertion checks the order.
     - Murphi model variant ``LOSS_BEFORE_REOPEN``, and the reopen assertion in every scene with an SDRAM B reset
   * - D4
     - The switch number is one bit. Two switches with no row leaving the slot between them bring it back to the reported value, and the first switch's old page is released under a row that still reads it.
     - minor
     - A switch waits at north until the previous one has been reported.
     - Murphi model variant ``ONE_SWITCH``, and ``mask_two_switches`` (passes on 258a55f), in which the previous switch is always reported before the next north, because a whole rotation of rows leaves the slot in between. A north that finds it unreported is not run

Mask design review
------------------

The mask design was reviewed before any of its RTL by a reader who had no part in it, from the requirements, the plan, the mask sections of the specification, the interface, streamer and host documents and the handover model ``formal/streamer/mask.m`` of commit 2c113e1, with the clock and reset plan and the RTL that the mask will extend (``clutter_normalizer``, ``row_sequencer`` and the antenna handshake in ``tbd_top``). The cases were worked through by hand, cycle by cycle where it mattered. Nothing was simulated or model-checked for this review, so every test below is planned. Where the fix column says so, the mask sections of the documents were changed with the row.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - K1
     - A load runs at full rate when SDRAM B's clock stops with the PLL still locked. The crossing's command FIFO takes four rows, and the fifth row's words go in while its command waits, so busy stays set. After 30 ms the refresh monitor declares a loss, which clears busy and cancels the load, and 64 words stay in the crossing without a command. When the clock returns the host loads again, the first command takes those words, row 0 holds a row of the old load, every other row lands one row late, and the close is accepted. With the command sent first, the short command takes the new load's first words instead, the last row never completes, and no close is ever accepted.
     - medium, needs a refresh-pause loss while a row is partly in the crossing
     - The buffer starts a row only when the crossing has room for its command and all its words, and sends it whole. A loss clears busy at once only for a row that has not started, and a close of the control side drops the rest of a row with everything else. The streamer document (Clients) and the interface specification (busy, and the resets in mid-load) were changed to say so, including that four rows fit while bus B is stalled, where the streamer document had said eight. That count left out the four places on the read side of the crossing's command FIFO, which take commands whether or not the controller does, and `mask_host_stream` found eight rows in the RTL. The documents now say eight (four commands in the FIFO's memory and four in its places, and at the full grid 512 words in the write FIFO and four in its places).
     - ``mask_control`` unit testbench (a loss before a row starts into the crossing and while one goes in, ``make -C tb/dev/host mask_control``). The top-level case with the SDRAM clock held past the scaled 30 ms is not run, because the testbench cannot pause SDRAM B's refresh and the model has no refresh-pause event to predict the loss from (verification document, Testbench host)
   * - K2
     - A read-back is under way when SDRAM B's clock stops. After 30 ms the loss clears busy. The host asks for another row before the clock returns, and when it does, the old read's words arrive first and fill the buffer. Every later read-back then returns the row asked for before it, until bus B is reset, so a host that checks its loads never passes one.
     - minor
     - The read-back side counts the words it is owed and drops those of a read-back given up at a loss, and the close of the control side clears the count, as for the normalizer's mask read. Streamer document changed.
     - ``mask_control`` unit testbench and ``mask_page`` developer testbench (a read-back given up at a loss, its late words behind a second read-back). The top-level case is not run, as for K1
   * - K3
     - Page 0 is in use and a switch to none takes place at north. Row 2,047 is late and leaves the waiting slot, and its report starts across. Row 0, already closed and with no page, enters the slot and leaves it within that transfer. The antenna handshake starts a transfer on a one-cycle change pulse and misses a pulse that comes during one, and a report sent the same way is never sent again, because every later row reports the same number. Page 0 stays held and every later switch waits. A loss that comes within about eight control cycles of an ACP edge's transfer is missed the same way, and its count reaches the rows only with the next edge, after bus B has reopened.
     - medium, the send rule was not stated and the existing handshake breaks it
     - The antenna state and the report are sent again whenever they differ from the last word sent, as the handover model assumes. Streamer document (Clients) changed.
     - The reopen assertion of D3 fails the ``resets`` scene on a copy that sends the antenna state only when its antenna fields differ. ``mask_north`` switches at two norths with row 31 delayed (none to page 0, page 0 to page 1) and passes on 34d2a09. ``mask_switch_none`` (passes on 258a55f) switches to none with row 31 delayed, though its row 0 leaves the slot about 110 us after row 31, not within one transfer, and counts an SDRAM B loss two control cycles after the antenna state of a row edge changed. A copy that sends the antenna state only when its antenna fields differ stops that scene at the reopen assertion. The 40-cycle assertions on both crossings and on the loss count's round trip are in ``tbd_top`` since eea5cc2, stay silent in ``mask_host``, ``mask_host_stream``, ``mask_host_control``, ``mask_resets``, ``resets``, ``smoke`` and ``mask_load``, and stop the run on copies that leave the loss count out of the antenna state's send rule (``mask_host``), send the report only on a new switch number (``mask_host``) or only on a new loss count (``mask_load``).
   * - K4
     - Bus B stops after 20 of a row's 64 mask words. The normalizer has already fed cells 0 to 319, because it takes a cell as soon as both its words are in, and sent their ``z`` to the lanes. After 2**17 cycles it gives up, and the specification asked for ``z = 0`` in every cell of the row, which the stream cannot give. A row marked by a loss after some of its words is cut off the same way.
     - minor
     - Cells fed before the time-out or the mark keep their ``z``, and every later cell gives ``z = 0``. Specification (Rows and their mask read) changed.
     - Normalizer developer testbench with the mask read held after part of its words, past the time-out (``make -C tb/dev/front normalizer_mask``), and a row marked after 9 words. Both pass on e1dae9f
   * - K5
     - A valid row gives up its mask read, so its clutter row is not written. The sequencer cleared the row's clutter tag at normalize start, and only the write-back's completion sets it, so the next visit seeds the whole row and gives ``z = 0`` in it a second time. The specification said that such a row kept the learned level in its unmasked cells. Its clutter section still lists only power-up and a possible loss of SDRAM B as the events that clear a clutter tag.
     - minor
     - Specification (Rows and their mask read) changed to say that the tag stays invalid and the next visit seeds the row. The clutter section's text and its table of tag clears give the same case, for the clutter read's own time-out too.
     - Sequencer developer testbench with a row whose write-back is skipped, checking the seed flag of every updating start (``make -C tb/dev/sdram sequencer``), and the ``coast`` scene, whose row in flight at the SDRAM B reset is cut off. Both pass on 28bd029. Before it the sequencer queued the row's completion at normalize start, so the next row's completion set the cut row's tag, and both checks failed
   * - K6
     - During a load the host writes row 5 and, once busy clears, asks for row 5 back. Busy clears when the row is in the crossing, and the read-back is another client of the round-robin, so the controller can serve it before the write, or between parts of the write when its words run dry. The buffer then holds the old contents or a mix, and a host that checks every row at once sees a mismatch on a good load. The interface gave no outcome for this meeting on one address.
     - minor
     - The order is free, and a read-back that must show the load waits until ``MASK_STATUS`` bit 13 is clear. Interface specification (where requests meet) and host guide changed.
     - ``mask_host`` (testbench host, case ``race``) writes row 0 in the first control cycle after an SDRAM B reset and reads it back at once, uncompared, then again after bit 13 clears, and passes on eea5cc2. The first read-back returned the old row, so bus B served it ahead of the write
   * - K7
     - The host reads 16 words of a row with one command sent on both ports. Port A's copy executes and takes words 0 to 15. Port B's copy is a duplicate and returns word 16 in all 16 places. A host that takes the first reply to arrive can take B's, and when A's reply is lost, words 0 to 15 are gone from the read position.
     - minor
     - Only the reply with status 0 carries the words. When it is lost, the host asks for the row again with command 4. Host guide changed.
     - ``mask_load`` reads back a row with a ``MASK_DATA`` read sent on both ports and passes on 70ed94d. ``mask_host`` (case ``lost``) drops port A's reply, checks port B's status 1 reply with word 0 in every place, asks again with command 4 and gets the row, and passes on eea5cc2
   * - K8
     - After one refresh-pause loss the loss count is 1. An update reset in mid-load restarts the report at 0, so bit 14 is set until the update domain has taken the antenna state again, and an open in the first cycle after the reset is refused, where the interface said it was handled normally. The interface also said that the reset releases a held page, which happens at once only when the switch number in use is 0.
     - minor
     - Interface specification (resets in mid-load) changed to give both outcomes as the specification and the model have them.
     - ``mask_resets`` has an update reset in mid-load with the loss count at 0 and another with it at 2, each with a command in the first control cycle after the reset, and passes on 34d2a09
   * - K9
     - A host opens a load in the first cycle after an SDRAM B reset, or after a control reset, and streams it at full rate. Bus B waits 102.4 us (200 us after configuration) before it takes a command, the crossing holds four rows, and the sixth row's first command arrives about 74 us after the first data command, while busy is still set. It is refused, and the load must be opened again. The interface said that the rows wait in the crossing.
     - low, only a host that streams without waiting for replies
     - The host waits for ``STATUS`` bit 4 (SDRAM B ready) before it opens. Interface specification (resets in mid-load) and host guide changed.
     - ``mask_resets`` sends a command in the first control cycle after each reset and passes on 34d2a09. ``mask_host_stream`` (after an SDRAM B reset) and ``mask_host_control`` (after a PLL lock loss) open in the first cycle and stream ten rows. Both failed on eea5cc2, because the RTL takes eight rows before bus B has initialised where the interface gave four, so the ninth row waits with busy set and the tenth is refused. The count of four was wrong (row K1), the documents and the host's check now give eight, and the two scenes were run again on the merged tree (results in the verification document). The close is refused as given, and the host's load after ``STATUS`` bit 4 passes in all three host scenes
   * - K10
     - A host sends a product row as commands of 12 words. The sixth command carries words 60 to 71, the 64th word sends the row, and words 64 to 71 arrive while busy, so they are refused and the load is lost.
     - note
     - The interface states that a load uses commands that end on a row boundary, which 16-word commands do at every grid size.
     - ``mask_refused`` has a command that runs past the end of a row and passes on 34d2a09

These cases worked out as the documents give them. A load while rows are normalized can only open the page that no row can read, the two pages never share an address, and the row's mask read and the load's writes are each one more turn of bus B's round-robin. An invalid row in a masked sector runs no normalizer and reads no mask, so its clutter values and tag stay as they were. A seeding row reads its mask, seeds its unmasked cells and writes 0 in its masked ones. A command sent on both ports executes once, apart from the read replies of K7, and a select and an open of one page in the same control cycle leave the page waiting or loading, never both. A control reset in mid-load ends with ``MASK_STATUS`` at 0x0004_0000 and the refusals of the interface. An SDRAM B reset cancels the load, and bit 14 is clear again long before the reset ends, because the reset holds at least 160 control cycles after the loss is counted and the two transfers take under 40.

The handover model takes the close of bus B's crossings and the loss as one step, while the reset sequence closes them in step 1 and counts the loss in step 3, up to about 5.5 us later. The owed load completions are cleared by the close, so a close of the load can be accepted in that window for a page whose last row was dropped. That still holds, because no mask read can complete while both crossings are closed, and the loss empties the page before the crossings reopen.

We recomputed the budgets at 63 rpm, 2,150.4 rows a second. On bus B the backpointers and the clutter row take 44.0 MB/s, backtracks at most 0.55 MB/s, mask rows 0.55 MB/s and a load or read-back at most 36.4 MB/s, which is 81.5 of 280 MB/s. In SDRAM cycles that is about 10,900 of a row's 46,500, and a load reaches 18.2 MB/s in practice, 176 control cycles per 16-word command, so a page takes 28.8 ms of register-bus time. The mask read and one control-side turn add about 1.5 us to the wait for a row's first clutter word. The normalizer only has to finish within a row period, ahead of the lanes, so the lanes' 36,902 of 51,150 update cycles do not move. Block RAM comes to 161 of 208, the 156 that the streamer document records for synthesis of 8394a01 plus the mask's five.

Two places outside the mask sections disagreed with them when the review was made. The clock and reset plan described the RTL of that time, in which the SDRAM B reset closed only the update side of bus B's crossing, and it gained the control side of the mask crossing with the mask RTL. The clutter section of the specification listed the clutter tag clears without the skipped write-back of K5, and now gives it in its text and in the table of tag clears.
