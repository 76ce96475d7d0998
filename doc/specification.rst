Track-before-detect integrator specification
============================================

The integrator turns the detected video of a 60 rpm coastal radar into plots of small, fast craft that no single scan shows. Sweeps arrive over an LVDS link, are binned into a polar grid of 2,048 azimuth rows by 1,024 range cells and normalized against a sea-clutter map. Every cell then runs a recursion over 16 velocity hypotheses that keeps, for each hypothesis, the best score that a track ending in that cell can have. Cells whose best score crosses a threshold and is a local maximum are traced back three scans and sent to the host as plots, together with an integrated video picture, over two redundant gigabit Ethernet ports.

This document gives every rule that the bit-exact model and the RTL implement. Port, packet and register formats are in the interface specification (``doc/interface.rst``), clocks and resets in ``doc/clocks_resets.rst``.

Grid and visits
---------------

The grid has ``NAZ = 2**AZ_BITS`` azimuth rows and ``NR = 2**RANGE_BITS`` range cells, 2,048 by 1,024 in the product. These two sizes are the only build parameters. Every width, the hypothesis count and the lane count stay at full size in every build, so a reduced grid (the testbench uses 32 by 256) exercises the same logic. Range cell ``r`` covers 15 m, from ``15 r`` to ``15 (r + 1)`` metres. Two adjacent cells ``2p`` and ``2p + 1`` form range pair ``p``, and there are ``NP = NR / 2`` pairs.

Rows are numbered by a continuous visit counter ``t = rotation * NAZ + row``. The rotation count increments at north (azimuth row 0) and wraps at 2**16, and visit arithmetic is modulo 2**16 rotations. A row version is always named by its visit, so arithmetic on ``t`` handles north and the wrap with no special case. The one rule that needs the rotation past the wrap is the backpointer slot (`Row tags and memory`_). The predecessors of visit ``t`` come from visits ``t - NAZ + d`` with ``d`` from -2 to +2, which is the previous scan of rows ``row - 2`` to ``row + 2``.

"32 million states" in the requirements is 32 x 2**20 = 33,554,432 states per scan (2,048 x 1,024 x 16). At 60 rpm that is 33.55 M state updates per second, which is the rate we design to. We also carry a 5% rotation margin, so the row budget is set at 63 rpm: 1 s / (1.05 x 2,048) = 465 us, or 51,150 cycles of the 110 MHz update clock.

Antenna sync
------------

The antenna gives ``2 * NAZ`` azimuth change pulses (ACP) per revolution, 4,096 in the product, and one azimuth reference pulse (ARP) at north. Both are sampled in the control domain (50 MHz) through two-stage synchronizers, and only rising ACP edges count. ARP is sampled at each ACP rising edge. An ACP edge with ARP high sets the count to 0 and increments the rotation. Every other edge increments the count, and a count that reaches ``2 * NAZ`` wraps to 0 and also increments the rotation. This holds whether or not the antenna is locked. The azimuth row is ``count >> 1``, so the row changes on every even count. A row is closed by the ACP edge that changes its visit, either by moving the azimuth to another row or by incrementing the rotation while the azimuth stays in row 0.

The interval between ACP edges is measured in control cycles. The filtered period ``P`` starts at the first measured interval and then follows ``P <- P + (I - P) / 8`` (arithmetic shift, integer cycles) for every accepted interval ``I``.

Lock rules:

* Lock is declared at an ACP edge with ARP high after at least 8 consecutive intervals within ``[P/2, 3P/2]``. Rows numbered from that edge on carry azimuth lock.
* Lock is lost at once when an interval ends below ``P/2``, when no edge has arrived ``3P/2`` after the last one (a stopped or missing pulse), when ARP is high at any edge other than the ``2 * NAZ``-th after the last north, or when that edge comes without ARP.
* After a loss the interval history restarts, and lock needs the 8 intervals and a north again.

Loss of azimuth lock closes the current row as invalid, makes every row invalid until relock, and clears every plane and backpointer-slot tag, because rows numbered during the fault may be misplaced. The edge that loses lock closes the current row and, when it changes the azimuth row, opens the next one, which is invalid. A loss by time-out opens no row. Clutter tags are kept (see `Clutter map and normalizer`_). ACP intervals from 100 us to 1 ms hold lock, that is 15 to 146 rpm in the product. The rates of this document are met from 15 to 63 rpm. Above 63 rpm rows can overrun the lanes (see `Row flow`_).

Video link and sweeps
---------------------

The link format is in the interface specification. A sweep packet carries ``2 * NR`` 16-bit samples at 7.5 m spacing and a CRC. A sweep is good when its CRC and its sample count (``2 * NR``) are right while both lanes are aligned. The sweep that completes lock is good. Only good sweeps are binned. The receiver takes the count word as the packet length. A count of 0 or above 2,048 ends the packet and counts as a CRC error, and the binner drops a sweep whose count is not ``2 * NR``. Four bad sweeps in a row drop link lock, and four unexpected words in a row between packets drop that lane's alignment, and link lock with it, which starts the relock sequence and trains both lanes again. A sweep that arrives while both halves of the receiver's sweep buffer are full is checked but not kept, and it is not counted. After every link reset the receiver trains the eye of both lanes for a fixed time before it aligns them, so no sweep is good during training, and a lane with fewer than 16 passing delay taps keeps the link unlocked until the relock timeout (interface specification, Video link). For row validity, link lock is held while the link watchdog has not expired.

The update domain tags each good sweep with the azimuth row current when its first sample reaches the binner. The binner sees the azimuth through a handshake from the control domain, a few cycles late, so the test scenes keep every sweep start at least 5 us away from an ACP edge that changes the row. The model uses the same assignment. Inside the update domain the binner registers the antenna word from the crossing twice, and its row decision is made two update cycles after the cycle in which the word leaves the crossing. A sweep whose first sample is accepted in that cycle or in either of the two after it is tagged with the old row. The rows switch in a later cycle, in which no sample is accepted, once the old row has no sweep in flight, and every first sample after that is tagged with the new row.

A link watchdog in the update domain drops link lock when no good sweep has arrived for ``LINK_WATCHDOG`` update cycles (default 68,750, two and a half sweep periods at 4,000 sweeps/s, so one lost sweep never trips it). A new ``LINK_WATCHDOG`` is taken when a row closes, or at once while no row is open. An update-domain reset restarts the watchdog, not expired. The relock sequence is in ``doc/clocks_resets.rst``.

Binning and range decimation
----------------------------

For row ``a`` let ``n`` be the number of good sweeps tagged with that row, counting at most the first 8. Further sweeps of the row are dropped and counted (``SWEEPS_EXTRA``). For each range cell ``r``

.. code-block:: text

   acc(r) = sum over the n sweeps of (s[2r] + s[2r+1])        (up to 21 bits)
   x(a, r) = min(65535, (acc(r) * RECIP[n]) >> 17)
   RECIP[n] = floor(65536 / n),  n = 1..8

so ``x`` is the mean of the two range samples and of the sweeps, rounded down, except that for ``n`` of 3, 5, 6 and 7 the truncated ``RECIP`` can make it one less (three sweeps of 1,000 give 999). A row is valid when ``n >= 1``, azimuth lock held from the edge that opened the row to the edge that closed it, link lock held for the same time, and no reset of the update or control domain fell inside it. Every other row is invalid. After an update-domain reset the binner opens the row of the current antenna state at once if azimuth lock is held, and that row is invalid because the edge that opened it was not seen. Without lock, and so at power-up and after a loss of lock, no row opens until an edge changes the azimuth row. A row's close waits for a sweep still arriving that is tagged to it, for at most ``8 * NR`` update cycles, after which that sweep is abandoned. One closed row is held for the normalizer. A row that closes while the previous one has not been read out closes as invalid. ``SWEEPS_GOOD`` counts every good sweep, binned or not.

Clutter map and normalizer
--------------------------

The clutter map holds one 16-bit value ``c(a, r)`` per cell in SDRAM B, with one tag per row (`Row tags and memory`_). For each closed row the normalizer reads the clutter row, computes ``z`` and, for a valid row, writes the updated clutter row back.

.. code-block:: text

   c0   = c(a, r)              if the clutter row tag is valid and c(a, r) >= CMIN
        = max(x, CMIN)         otherwise (seeding)
   q    = min(65535, floor(x * 256 / max(c0, CMIN)))
   z    = 0                                                       masked cells
        = min(ZCLIP, max(0, q - ZBIAS))                           other cells
   c1   = 0                                                       masked cells, valid rows only
        = min(65535, max(CMIN, c0 + ((x - c0) >>> CLUTTER_SHIFT)))     other cells, valid rows only

``CMIN`` is 16. Which cells are masked is given in `Land and blanking mask`_. A stored value below ``CMIN`` can only be the 0 that a masked cell wrote, and it counts as missing, so a cell that is unmasked later is seeded from its own data. ``>>>`` is an arithmetic shift of the signed 17-bit difference, which rounds toward minus infinity. ``ZBIAS`` (default 384, a ratio of 1.5), ``ZCLIP`` (default 2,048) and ``CLUTTER_SHIFT`` (default 3) are registers. A seeded row gives ``q = min(256, 16 x)`` and so ``z = 0`` whenever ``ZBIAS >= 256``. The clip on ``z`` keeps a ship's score within a small multiple of the threshold.

``ZBIAS``, ``ZCLIP`` and ``CLUTTER_SHIFT`` are taken when the row starts. If SDRAM B makes no progress for 2**17 update cycles, the normalizer finishes the row, seeds the cells whose clutter value is missing and skips the write-back. An invalid row writes no clutter values and leaves the clutter tag as it was. A row's clutter tag is cleared when its normalization starts and set when its clutter row write completes, so a row whose write-back is skipped (its clutter or mask read given up) stays invalid and is seeded at its next visit. Every clutter tag is cleared at power-up, after a pause of SDRAM B refresh longer than 30 ms, or when a reset of SDRAM B's controller or PLL lock loss may have lost the contents. A dropout of the link or of azimuth lock therefore keeps the learned map, and normalization is right from the first row after relock.

Land and blanking mask
----------------------

The mask keeps the normalizer from producing ``z`` where no craft can be seen. Land returns strong fixed echoes, and in a blanking sector the transmitter is silent, so neither gives a clutter level worth learning. Each cell has two bits, one for land and one for blanking, and ``MASK_SELECT`` enables each class. A cell is masked in a row when its land bit is set and land is enabled, or its blanking bit is set and blanking is enabled, both as given by the row's mask setting (below). A masked cell gives ``z = 0`` and, in a valid row, writes 0 as its clutter value. Nothing changes in the lanes or the extractor, so a track that runs into a masked cell keeps ``ALPHA`` times its best predecessor each scan. A craft crossing a blanked sector coasts and decays, and land starts no track.

Writing 0 matters when a cell is unmasked again. Had the cell kept the level it learned while the sector was silent, sea 20 dB above that noise floor would give ``z = ZCLIP`` in every cell of the sector for several scans, and the sector would fill the detection limit of its rows. With 0 stored, the cell is seeded in its first unmasked scan (``z = 0`` once) and learns the live level from then on.

Pages
~~~~~

The mask is kept in two pages in SDRAM B, in the spare region above the clutter map (`Row tags and memory`_). A page holds ``NAZ`` rows of ``NR / 4`` bytes. Row ``a`` of page ``m`` starts at byte ``NAZ*NR*50 + m * NAZ*NR/4 + a * NR/4``, and cell ``r`` is bit ``2 (r mod 4)`` (land) and bit ``2 (r mod 4) + 1`` (blanking) of byte ``r / 4`` of its row. In a little-endian word that is word ``r / 16``, bits ``2 (r mod 16)`` and ``2 (r mod 16) + 1``.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Product (2,048 x 1,024)
     - Testbench grid (32 x 256)
   * - Row
     - 256 bytes, 64 words
     - 64 bytes, 16 words
   * - Page
     - 512 KiB
     - 2 KiB
   * - Page 0, byte address
     - 0x0640_0000 (word 0x0190_0000)
     - 0x0006_4000 (word 0x0001_9000)
   * - Page 1, byte address
     - 0x0648_0000 (word 0x0192_0000)
     - 0x0006_4800 (word 0x0001_9200)
   * - End of page 1
     - 0x064F_FFFF, with 27 MiB of bus B left above it
     - 0x0006_4FFF

A mask row never crosses an SDRAM row, because 256 divides the 4 KiB column range of a bank row.

Each page has a state in the control domain:

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
     - Left by
   * - empty
     - contents unknown, at power-up and after every loss
     - an accepted open, to loading
   * - loading
     - a load is open on the page, and only the load writes it
     - a close with every row written and completed, to loaded. A loss or an open of the other page, to empty
   * - loaded
     - every row was written since the open and no loss came between open and close
     - an open, to loading. A loss, to empty

The host loads a page by opening it, writing its rows in order from row 0 through a row buffer in the control domain, and closing it. It can read any row back through the same buffer. The registers are in the interface specification.

Mask setting and switch
~~~~~~~~~~~~~~~~~~~~~~~

A mask setting is a page (none, 0 or 1) and the two class enables. The control domain keeps the setting in use and at most one waiting setting. A ``MASK_SELECT`` write with a loaded page, or with none, becomes the waiting setting and takes effect at north, the ACP edge that increments the rotation. The first row of the next rotation is therefore the first to use it. Selecting a page that is not loaded is refused.

The setting travels with the row. The control domain hands the setting in use to the update domain with the antenna state, so the rotation, the azimuth and the setting of a row come from the same transfer. Every row keeps the setting of the state that opened it through the binner, the waiting slot and the normalizer. Row 2,047 of a rotation can still be waiting for its last sweep (up to ``8 * NR`` update cycles) or for bus B (up to 2**17 cycles) well after north, and it still reads the old page.

Each setting carries a switch number, one bit that flips at every switch. The update domain reports the switch number of the last row that left the waiting slot. Rows leave the slot in visit order, and a row leaves only after its mask read has returned or been given up, so once the report equals the switch number in use, no row can read the old page again. Until then the old page is held: it stays loaded and cannot be opened. Invalid rows pass the waiting slot and report like valid ones. Only a row dropped as an overrun never enters it, and it never reports. An update-domain reset restarts the report at 0, which can release a held page early, but that reset has abandoned every row that could read it.

A switch waits at north until the previous switch has been reported and its old page released, so only one switch is outstanding at a time. Otherwise two switches with no row leaving the slot between them would bring the switch number back to the value of the report, and the first switch's old page would be released under rows that still read it. In normal operation a switch is reported within a few rows and the next north finds it done.

Rows and their mask read
~~~~~~~~~~~~~~~~~~~~~~~~

A row whose setting has a page and at least one class enabled reads its mask row (``NR / 16`` words) from bus B, issued at row start together with the clutter row read. The normalizer takes a cell only when both its clutter word and its mask word have arrived.

.. list-table::
   :header-rows: 1

   * - Row
     - Mask read
     - Outcome
   * - valid, setting none or no class enabled
     - none
     - no cell masked
   * - valid, mask row returned, row not marked by a loss
     - one row of its page
     - the rules above. A seeding row (clutter tag invalid) seeds its unmasked cells and writes 0 in its masked cells
   * - valid, mask read given up, or row marked by a loss
     - given up or dropped
     - ``z = 0`` in every cell not yet fed, and the clutter row is not written
   * - invalid
     - none
     - as before, no normalizer run
   * - dropped good row, drained
     - none
     - as before, no ``z`` used and no clutter written

The normalizer gives up the mask read when bus B makes no progress for 2**17 update cycles, the same time-out as the clutter row read. We cannot tell masked cells from the others in the rest of such a row. The feed takes a cell as soon as its clutter word and its mask word are in, so the cells fed before the time-out keep the ``z`` they were sent with, and every later cell gives ``z = 0``. That only lets their tracks coast for one scan, while ``z`` from land or a blanked sector could start false tracks. A row marked by a loss is cut off in the same way, and the cells it fed before the mark used words read before the loss reached the update domain, while the page was loaded and within its retention. For example, if bus B stops after 20 of a product row's 64 mask words, cells 0 to 319 keep their ``z`` and cells 320 to 1,023 give 0.

The row's clutter tag was cleared when the normalizer started it, and only the completed write-back sets it again. A row whose clutter row is not written therefore leaves its tag invalid, and its next visit is a seeding row, which gives ``z = 0`` once more in its unmasked cells and writes 0 again in its masked ones.

Words of a given-up read can still arrive later. The normalizer counts the mask words it is owed, and drops words that belong to an earlier read before it takes those of the current row. The close of bus B's update side drops every word in flight, so it also clears that count.

What loses the mask
~~~~~~~~~~~~~~~~~~~

Every event that clears the clutter tags can lose SDRAM B's contents, and so the mask. At such a loss the control domain at once sets both pages to empty and the setting in use to none, cancels a waiting switch and an open load, releases a held page, sets the loss bit of ``MASK_STATUS`` and counts the loss in a 2-bit loss count, which travels with the antenna state. These settings take effect at once, not at north. A new load, its close and a select are needed before any cell is masked again.

.. list-table::
   :header-rows: 1

   * - Event
     - Mask
   * - Power-up, PLL lock loss (the control-domain reset)
     - everything starts as at power-up: both pages empty, setting none, loss bit set
   * - SDRAM B refresh paused over 30 ms, SDRAM B controller reset (including ``CONTROL`` bit 10)
     - loss as above
   * - Update-domain reset
     - kept. Rows in flight are abandoned, a held page is released, and a load goes on
   * - SDRAM A, link or Ethernet reset, azimuth unlock, invalid rows
     - kept

Rows that took the old setting before the loss reached them must not use their page. When the update domain receives an antenna state with a new loss count, it marks every row that has taken its setting and not finished its mask read, and a marked row is handled as a given-up read. Two rules close the gaps around this:

* The new loss count must reach the update domain before bus B's update-side crossing reopens after an SDRAM B reset, or a row that opened just before could use words of the emptied page. The loss is counted when the reset is seen asserted, the reset sequence then holds and reopens for at least 168 control cycles (3.36 us), and the antenna transfer takes under 20 control cycles. A marked row's read may still be served after bus B reopens, and its words are dropped.
* A load may open only once the update domain has reported the new loss count. After a refresh pause nothing closes, so without this rule a load could rewrite a page that a row which had not yet seen the loss was reading.

The Murphi model of the handover (``doc/streamer.rst``) checks these rules: a row never uses mask words that are not those of the loaded page it was given, a load never writes a page in use, waiting or held, and after a loss the setting stays none until a load closes and a page is selected.

Hypotheses
----------

Hypothesis ``h = 4 i + j`` combines range-rate index ``i`` and cross-range index ``j``, each 0 to 3.

.. list-table::
   :header-rows: 1

   * - Index
     - 0
     - 1
     - 2
     - 3
   * - Range displacement ``dr_i`` (cells per scan)
     - -3
     - -1
     - +1
     - +3
   * - Range rate (m/s)
     - -45
     - -15
     - +15
     - +45
   * - Cross-range speed ``v_j`` (m/s)
     - -12
     - -4
     - +4
     - +12

A positive range displacement moves away from the radar. The 3 by 3 window around each prediction makes the four range hypotheses tile range rates from -60 to +60 m/s without gaps.

The azimuth displacement of a cross-range hypothesis depends on range because an azimuth cell grows with range. Cell width at the centre of pair ``p`` is ``W = 15 (2p + 1) * 2 pi / 2048`` metres, and the displacement is ``round(v_j / W)`` saturated to one cell. Worked in integers, it is

.. code-block:: text

   da_j(p) = sign(v_j)   if p < PAIR_LIMIT_j
           = 0           otherwise
   PAIR_LIMIT = {261, 87, 87, 261}   for j = 0..3

since ``|v| / W >= 1/2`` holds for ``2p + 1 <= |v| * 2048 / (15 pi)``, which is 521.5 for 12 m/s and 173.8 for 4 m/s. The table is indexed by pair, so it changes value only between pairs and both cells of a pair always read the same three rows. The window then spans rows ``-2`` to ``+2``.

Close in, the displacement is saturated at one cell, and the window follows a craft only while it moves at most two azimuth cells per scan. That holds beyond ``2048 v / (4 pi) = 163 v`` metres.

.. list-table:: Short-range limit of each cross-range hypothesis
   :header-rows: 1

   * - Cross-range speed
     - Displacement one cell inside
     - Followed beyond
   * - 4 m/s (7.8 kn)
     - 2,610 m (pair 87)
     - 652 m
   * - 12 m/s (23 kn)
     - 7,830 m (pair 261)
     - 1,956 m

A 30 kn (15.4 m/s) crossing is followed beyond 2.5 km. Closer in, it loses the integration gain. A score is never below its own ``z``, but ``z`` is clipped at ``ZCLIP``, below ``THRESHOLD``, so such a craft is detected only while the window follows it for about three scans. The default registers keep the clip for the false-alarm rate, and the model measures the loss against range.

Recursion
---------

For the state of visit ``t``, row ``a``, range cell ``r`` (pair ``p = r >> 1``) and hypothesis ``h = (i, j)`` the candidates are indexed by

.. code-block:: text

   k = 27 (di + 1) + 9 (dj + 1) + 3 (e + 1) + (f + 1)      di, dj, e, f in {-1, 0, +1}

Candidate ``k`` is the score of state (visit ``t - NAZ + d``, range ``r'``, hypothesis ``h'``) with

.. code-block:: text

   h' = 4 (i + di) + (j + dj)
   d  = e - da_j(p)                                        (-2 to +2)
   r' = r - dr_i + f

It is a candidate only when ``0 <= i + di <= 3``, ``0 <= j + dj <= 3``, ``0 <= r' < NR`` and the version of row ``(t - NAZ + d) mod NAZ`` held for visit ``t - NAZ + d`` is valid (`Row tags and memory`_). Every one of the up to 81 candidates is compared for every state.

.. code-block:: text

   M = max over candidates of S_prev          (0 when there is none)
   K = lowest k among candidates equal to M
   S = min(65535, ((ALPHA * M) >> 8) + z(a, r))
   B = 0x80 | K   when there is a candidate,  0x00 otherwise

Scores are unsigned 16 bits. ``ALPHA`` is an 8-bit register (default 224, that is 7/8), so scores stay bounded and an upset score decays within a few scans. It is taken when the lanes start a row. ``B`` is the backpointer byte. A state with no candidate still gets ``S = z``.

The update also gives, per cell, the best hypothesis for the extractor:

.. code-block:: text

   Smax(t, r) = max over h of S(t, r, h)
   H(t, r)    = lowest h with S = Smax
   Bmax(t, r) = B(t, r, H)

Throughput
~~~~~~~~~~

Eight lanes run in lock-step, lane ``n`` on hypotheses ``2n`` and ``2n + 1``. For each range pair a lane spends 36 cycles on hypothesis ``2n`` and then 36 on ``2n + 1``. The two cells of a pair share two of their four window columns in every neighbouring plane, so a pair needs 9 planes x 4 columns = 36 column reads of three rows, that is 54 reads per state instead of 81. Each lane makes three reads a cycle, 24 for the array.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Lane cycles per row
     - 2 x 512 x 36 = 36,864
   * - Capacity at 110 MHz
     - 48.9 M states/s
   * - Needed at 60 rpm, 63 rpm
     - 33.55, 35.23 M states/s
   * - Row period at 63 rpm
     - 51,150 cycles, so the lanes are busy 72%

The plain 81-read schedule would give 24 x 110 MHz / 81 = 32.6 M states/s, 3% short of the 60 rpm rate, which is why pairs are computed together.

Row flow
--------

A closed row goes through the binner, the normalizer, the lanes and the extractor in order. At most one closed row waits for the lanes. A row that closes while another is still waiting is dropped as invalid and counted (``ROWS_OVERRUN``).

For visit ``t`` in row ``a`` the lanes read the previous versions of rows ``a - 2`` to ``a + 2`` from the window banks and load the previous version of row ``a + 3`` into the sixth bank row. Each window row carries one validity flag, set when its version's tag matched at the time it was loaded. An update-domain reset clears every window flag, and so does a loss of SDRAM A or of azimuth lock. The five rows after a reset therefore use only window rows loaded after it. A row dropped as an overrun clears no window flag. A window row is a source only when that flag is set and all ``8 * NR`` words of its load have arrived. The load writes one score a cycle, so a row load takes at least ``16 * NR`` cycles. A valid row writes its 16 score planes to SDRAM A and its backpointers to SDRAM B, and passes ``Smax``, ``H`` and ``Bmax`` to the extractor. An invalid row writes nothing, clears both plane tags of its row and the slot tag it would have written, and passes zeros with its invalid flag. Clearing the older plane version too matters, because with 8-bit rotation fields a version left unwritten for 256 rotations would otherwise match again. Its window loads were already taken on chip. An invalid row runs neither the normalizer nor the lanes, but it still gives one window shift and one prefetch. A dropped good row has its amplitudes drained through the normalizer without a clutter update. Every closed row, including an overrun row, is announced to the extractor in visit order and gives one video packet. When ``CONTROL`` bit 0 (integrate) is clear, every window row is treated as invalid, and rows are still written.

Row tags and memory
-------------------

Every stored row version has a tag in an on-chip table: the low 8 bits of the rotation of its visit and a valid bit. The table has, per azimuth row, two score-plane tags, three backpointer-slot tags, one clutter tag (valid bit only) and the plane-select bit ``L``.

.. list-table::
   :header-rows: 1

   * - Store
     - Bus
     - Byte address
     - Rule
   * - Score plane ``P`` (0, 1)
     - A
     - ``P * NAZ*NR*32 + a * NR*32 + (p*16 + h) * 4 + (r & 1) * 2``
     - row ``a`` is written to plane ``not L[a]``, and ``L[a]`` flips when the write completes
   * - Backpointer slot ``s`` (0 to 2)
     - B
     - ``s * NAZ*NR*16 + a * NR*16 + (p*16 + h) * 2 + (r & 1)``
     - visit ``t`` is written to slot ``(t / NAZ) mod 3``, with the rotation counted past the 16-bit wrap
   * - Clutter map
     - B
     - ``3 * NAZ*NR*16 + a * NR*2 + r * 2``
     - one 16-bit value per cell
   * - Land and blanking mask page ``m`` (0, 1)
     - B
     - ``NAZ*NR*50 + m * NAZ*NR/4 + a * NR/4 + r/4``
     - two bits per cell, bit ``2 (r mod 4)`` land and ``2 (r mod 4) + 1`` blanking

Multi-byte values are little-endian in SDRAM. A 32-bit score word holds both cells of one pair and hypothesis, and a 32-bit backpointer word holds both cells of hypotheses ``h`` and ``h + 1``. In the product, bus A holds two 64 MiB planes and is full, and bus B holds 96 MiB of backpointers, the 4 MiB clutter map and two mask pages of 512 KiB.

A tag is invalidated when its version's write is issued, and written only when the SDRAM domain reports that every word of that write has reached the array. ``L[a]`` is set to the plane that was written when that write completes. It is 0 at power-up and is kept through every reset. A row does not start while a write of the same row is still pending on either bus. A row cut short by a reset, a FIFO overflow or a stall is never marked valid. A version is read as valid only when its tag is valid and its rotation field equals the low 8 bits of the rotation expected for the visit in question. The window load for visit ``t`` reads the latest version of row ``a + 3``, which belongs to visit ``t - NAZ + 3``, from plane ``L[a + 3]``.

Near north a backtrack can read the backpointer slot that is being written, for example row 2,046 of slot ``R mod 3`` from row 1 of rotation ``R``. That read is safe, because the current rotation rewrites row 2,046 about 2,000 rows later.

The slot rule needs the rotation counted past the 16-bit wrap, because 65,536 is not a multiple of 3. Taken modulo 2**16, rotations 65,535 and 0 would both give slot 0, and rotation 0 would overwrite the backpointers that its own backtracks read. The row sequencer therefore keeps the number of wraps modulo 3, ``W``. Since 65,536 is 1 modulo 3, a row of 16-bit rotation ``R`` uses slot ``(R + W) mod 3``. A wrap is counted when the top bit of the rotation is set in one closed row and clear in the next. ``W`` and that last top bit start at 0 at power-up, when every tag is invalid, and they are kept through an update-domain reset, like the tag table, so that versions stored before the reset stay in the slots that their tags name.

Every row passes its slot to the extractor, and the extractor never derives a slot from a rotation. A backtrack step from ``t_n`` to ``t_(n+1)`` goes back ``k = (rotation(t_n) - rotation(t_(n+1))) mod 2**16`` rotations, which is 0, 1 or 2, and moves back ``k`` slots. For example, with ``W = 0`` before the wrap, rotation 65,535 uses slot 0, rotation 0 (``W = 1``) uses slot 1 and rotation 1 uses slot 2, and a track from rotation 1 reads its second step from slot 1 and its third from slot 0.

This is right for any number of wraps, provided that fewer than 32,768 rotations (9 hours at 60 rpm) pass between two closed rows. Rows close whether or not the antenna is locked, so only an update domain held in reset for that long could miss a wrap, and tracks could then break for up to two scans. A control-domain reset restarts the rotation at 0, which can count as a wrap, but it also clears every plane and slot tag.

Tags are cleared as follows:

.. list-table::
   :header-rows: 1

   * - Event
     - Plane and slot tags
     - Clutter tags
   * - Power-up, PLL lock loss
     - all
     - all
   * - Loss of azimuth lock
     - all
     - kept
   * - SDRAM A refresh paused over 30 ms, or bus A controller reset
     - plane tags
     - kept
   * - SDRAM B refresh paused over 30 ms, or bus B controller reset
     - slot tags
     - all
   * - Invalid row
     - both plane tags of its row and the slot tag it would have written
     - kept
   * - Valid row whose clutter write-back is skipped
     - as for any valid row
     - its own, until a later visit completes its write
   * - Update-domain reset
     - kept, rows in flight abandoned
     - kept

The SDRAM controllers refresh every SDRAM row within 32 ms (one auto refresh every 3.9 us, 8,192 per 32 ms). A refresh pause of up to 30 ms therefore leaves every row within its 64 ms retention. A reset of a controller re-runs the SDRAM initialisation and counts as a possible loss, because the pause cannot be bounded from inside the domain being reset.

Threshold and local maximum
---------------------------

The extractor runs two rows behind the lanes on ``Smax``. Cell ``(t, r)`` is a detection when its row is valid, ``Smax(t, r) >= THRESHOLD``, and it is the local maximum of the neighbourhood of visits ``t - 2`` to ``t + 2`` and cells ``r - 4`` to ``r + 4``: it must be strictly greater than every neighbour that comes before it in (visit, range) order and greater than or equal to every neighbour after it. Cells outside the range axis and invalid or missing rows count as 0. Ties thus give exactly one detection. When azimuth lock is lost, rows still waiting for their two successors are dropped without detections. Whether the row whose second successor is the row that the loss closes still counts as waiting is free, so its detections may go out or be dropped.

Detections are taken in range order. At most 32 a row are queued. Further ones are dropped and counted (``DROPPED_ROW``), as are detections beyond 8,192 in one rotation (``DROPPED_SCAN``). The backtrack queue holds 64 entries besides the one being traced, and a detection that finds it full is dropped and counted (``DROPPED_QUEUE``). ``DETECTIONS`` counts every detection. The limits are checked in the order row, rotation (counting the queued detections of the detection's rotation), queue.

Backtrack
---------

A detection at visit ``t``, range ``r`` starts a track at ``h0 = H(t, r)`` with backpointer ``b0 = Bmax(t, r)``. Each step decodes a valid backpointer ``b = 0x80 | k`` into ``(di, dj, e, f)``, and moves from state ``(t_n, r_n, h_n = (i, j))`` to

.. code-block:: text

   t_(n+1) = t_n - NAZ + e - da_j(r_n >> 1)
   r_(n+1) = r_n - dr_i + f
   h_(n+1) = h_n + 4 di + dj

The first step uses ``b0``. The second and third steps read the backpointer byte of state ``(t_1, r_1, h_1)`` and then ``(t_2, r_2, h_2)`` from the slot of ``t_n`` (`Row tags and memory`_) in SDRAM B. That is two SDRAM reads per detection, giving the positions of three earlier scans. A read is used only when that row's slot tag is valid and matches the rotation of ``t_n``. A backpointer is invalid when its valid bit is clear, when ``k > 80``, or when it leads outside the hypothesis grid or the range axis. When a backpointer is invalid or its tag does not match, the track stops there, the remaining positions are reported as 0xFFFF and the plot's broken flag is set.

Plots and video
---------------

A plot reports the detection's range cell, hypothesis, score and flags and the (row, range) of its three earlier positions. Plots of one row go out in one packet after all their backtracks are finished. Every closed row also gives one video packet with

.. code-block:: text

   video(r) = min(255, Smax(t, r) >> VIDEO_SHIFT)          (VIDEO_SHIFT default 6)

which is all zeros for an invalid row. The extractor takes ``THRESHOLD`` and ``VIDEO_SHIFT`` when it starts the scan that a completed row triggers, so the row's video packet and the detections of the older row tested in that scan each use one value. Both Ethernet ports send every plot and video packet. Each port drops its own copy when its link is down or its transmit buffer cannot take the whole packet, and never holds back the other port or the update domain.

Boot and field update
---------------------

The boot flash holds the golden image at address 0 and one update image, with a flag sector. The layout and the register commands are in the interface specification. Power-on always loads the golden image.

* The golden image jumps to the update only while the trial flag is set. It clears the flag, reads it back, and then drives PROGRAMN low with the update's address as the next boot address.
* The update image sets the trial flag again once it has booted and answered a host command. A confirmed update is therefore started again after every power cycle, and a bad boot costs exactly one attempt.
* The update image reboots to the golden image if it has not answered a host command within ``BOOT_TIMEOUT`` (default 120 s, the top-level parameter ``BOOT_TIMEOUT_S``). The timeout and the PROGRAMN drive run from the internal oscillator with their own power-on reset, so they work when the update's PLL never locks.
* Boot control programs and erases only the update region and the flag sector, refuses every command that touches the golden region, and reads back and checks every page it programs.
