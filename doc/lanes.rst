Update lanes
============

The lane array (``lane_array``) runs the recursion of one azimuth row. Eight
lanes work in lock-step on the same range pair. Lane ``n`` spends 36 cycles
on hypothesis ``2n`` and then 36 cycles on ``2n + 1``, so one pair takes 72
cycles and a full row of 512 pairs takes 36,864 cycles. In each cycle a lane
reads one window column of three rows from one neighbouring plane, which is
the 24 reads a cycle of the whole array. The candidates of the previous scan
sit in 96 window blocks, one DP16KD per plane and window row. The results of a
pair leave as score words, backpointer words and the best hypothesis of each
cell while the next pair is being read.

The RTL is in ``rtl/update``. ``lane_array.sv`` holds the schedule counters,
the read addresses, the z buffer and the output stage, ``lane_window.sv`` the
window blocks and the row load, ``lane_core.sv`` one lane,
``lane_multiplier.sv`` its registered multiplier and ``lane_fifo.sv`` the
output FIFOs. Simulation needs the MULT18X18D model in ``sim/primitives``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``reset``
     - in
     - 1
     - update clock, asynchronous reset (active high)
   * - ``alpha``
     - in
     - 8
     - forgetting factor, sampled at ``row_start``
   * - ``row_start``
     - in
     - 1
     - starts the row whose z values were the last complete set on ``z_*``
   * - ``window_shift``
     - in
     - 1
     - rotates the window rows once
   * - ``window_valid``
     - in
     - 5
     - bit ``d + 2`` is the validity of window row ``d``, sampled at ``row_start``
   * - ``row_busy``
     - out
     - 1
     - from the cycle after an accepted ``row_start`` until the last output has left
   * - ``row_done``
     - out
     - 1
     - one-cycle pulse as ``row_busy`` falls
   * - ``row_error``
     - out
     - 1
     - something was lost or misused in this row (below), cleared by the next accepted ``row_start``
   * - ``z_valid``, ``z_data``, ``z_last``
     - in
     - 1, 16, 1
     - z of the next row in range order, ``z_last`` on cell ``NR - 1``, never held off
   * - ``load_valid``, ``load_ready``, ``load_data``
     - in, out, in
     - 1, 1, 32
     - previous version of row ``a + 3``, ``8 NR`` words in (pair, hypothesis) order, word ``{S(2p+1,h), S(2p,h)}``
   * - ``load_close``
     - in
     - 1
     - crossing A's close, a copy of its own, which empties the load slice
   * - ``load_taken``
     - out
     - 1
     - flop, high for one cycle a cycle after the window takes a load word, counted by the sequencer
   * - ``score_valid``, ``score_ready``, ``score_data``
     - out, in, out
     - 1, 1, 32
     - 16 words per pair in hypothesis order, word ``{S(2p+1,h), S(2p,h)}``
   * - ``pointer_valid``, ``pointer_ready``, ``pointer_data``
     - out, in, out
     - 1, 1, 32
     - 8 words per pair, word ``{B(2p+1,h+1), B(2p,h+1), B(2p+1,h), B(2p,h)}`` for even ``h``
   * - ``best_valid``, ``best_range``, ``best_score``, ``best_hypothesis``, ``best_pointer``
     - out
     - 1, ``RANGE_BITS``, 16, 4, 8
     - ``Smax``, ``H`` and ``Bmax`` of each cell in range order, one cell per pulse, never held off

Window banks
------------

Each plane has six blocks. Five of them hold the previous versions of rows
``a - 2`` to ``a + 2`` and are read by the lanes, and the sixth is loaded with
the previous version of row ``a + 3`` while row ``a`` runs. A register ``top``
names the block that holds row ``d = -2``, so block ``x`` holds window
position ``w = (x - top) mod 6`` and position 5 is the load target. A shift
increments ``top``, which turns the freshly loaded block into ``d = +2`` and
the oldest block into the next load target. No data moves.

The lanes read every block through port A only (see the schedule below), so
port B of every block is left to the row load. A load word carries both cells
of one pair of one plane, which are two addresses of the same block, so each
word is written in two cycles and ``load_ready`` is low in the second. A full
row load therefore takes at least ``16 NR`` cycles, 16,384 at full size, which
is 44% of the 36,864-cycle lane row. The load counts words from zero after
every shift and takes no more than ``8 NR`` words before the next shift.

Every block carries a loaded flag, which is cleared when the block becomes the
load target and set when its last word has been taken. A window row counts as
a candidate source only when its ``window_valid`` bit is set and its block is
loaded.

The array also keeps the loaded flags by window position (``position_loaded``,
bit ``d + 2`` for row ``d`` and bit 5 for the load target). A shift moves them
down by one bit and clears bit 5, and the last word of a load sets bit 5. The
stale-row test for ``row_error`` uses these flags and is registered one cycle
ahead from the next valid and position flags, so it reaches ``row_error``
without the mux on ``top``. Simulation checks every cycle that both sets of
flags agree and that the registered test equals the test by block.

Schedule
--------

Every lane visits its nine neighbouring planes in the same slot order, the
order of the candidate index. Slot ``s`` (0 to 8) covers ``di = s / 3 - 1``
and ``dj = s mod 3 - 1``, and each slot is four cycles, one per window column.
In slot ``s`` lane ``n`` reads plane ``h + 4 di + dj``, where ``h`` is the
lane's hypothesis of the moment. Because all lanes apply the same offset in a
slot and their hypotheses differ, no two lanes ever want the same plane in the
same cycle. This is stronger than the two lanes that the two ports of a block
could serve, and we use the spare port for the load. A neighbour outside the
velocity grid (``-``) leaves the lane idle in that slot.

.. list-table:: Plane read by each lane in each slot, hypotheses 2n (first 36 cycles of a pair)
   :header-rows: 1
   :stub-columns: 1

   * - Lane (h)
     - s0
     - s1
     - s2
     - s3
     - s4
     - s5
     - s6
     - s7
     - s8
   * - 0 (0)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 0
     - 1
     - ``-``
     - 4
     - 5
   * - 1 (2)
     - ``-``
     - ``-``
     - ``-``
     - 1
     - 2
     - 3
     - 5
     - 6
     - 7
   * - 2 (4)
     - ``-``
     - 0
     - 1
     - ``-``
     - 4
     - 5
     - ``-``
     - 8
     - 9
   * - 3 (6)
     - 1
     - 2
     - 3
     - 5
     - 6
     - 7
     - 9
     - 10
     - 11
   * - 4 (8)
     - ``-``
     - 4
     - 5
     - ``-``
     - 8
     - 9
     - ``-``
     - 12
     - 13
   * - 5 (10)
     - 5
     - 6
     - 7
     - 9
     - 10
     - 11
     - 13
     - 14
     - 15
   * - 6 (12)
     - ``-``
     - 8
     - 9
     - ``-``
     - 12
     - 13
     - ``-``
     - ``-``
     - ``-``
   * - 7 (14)
     - 9
     - 10
     - 11
     - 13
     - 14
     - 15
     - ``-``
     - ``-``
     - ``-``

.. list-table:: Plane read by each lane in each slot, hypotheses 2n + 1 (last 36 cycles of a pair)
   :header-rows: 1
   :stub-columns: 1

   * - Lane (h)
     - s0
     - s1
     - s2
     - s3
     - s4
     - s5
     - s6
     - s7
     - s8
   * - 0 (1)
     - ``-``
     - ``-``
     - ``-``
     - 0
     - 1
     - 2
     - 4
     - 5
     - 6
   * - 1 (3)
     - ``-``
     - ``-``
     - ``-``
     - 2
     - 3
     - ``-``
     - 6
     - 7
     - ``-``
   * - 2 (5)
     - 0
     - 1
     - 2
     - 4
     - 5
     - 6
     - 8
     - 9
     - 10
   * - 3 (7)
     - 2
     - 3
     - ``-``
     - 6
     - 7
     - ``-``
     - 10
     - 11
     - ``-``
   * - 4 (9)
     - 4
     - 5
     - 6
     - 8
     - 9
     - 10
     - 12
     - 13
     - 14
   * - 5 (11)
     - 6
     - 7
     - ``-``
     - 10
     - 11
     - ``-``
     - 14
     - 15
     - ``-``
   * - 6 (13)
     - 8
     - 9
     - 10
     - 12
     - 13
     - 14
     - ``-``
     - ``-``
     - ``-``
   * - 7 (15)
     - 10
     - 11
     - ``-``
     - 14
     - 15
     - ``-``
     - ``-``
     - ``-``
     - ``-``

A simulation check in ``lane_array`` recomputes, in every cycle, the plane
that each lane wants and the column it wants there, and fails when a plane is
wanted by more than one lane or when the address on that plane's port A is
not the wanted column. A check at elaboration in every lane confirms that the
azimuth table of ``tbd_pkg`` is a single step per hypothesis that falls
between two pairs, because the lane reads one set of three rows for both
cells of a pair (design review finding R2), and that the step depends on the
cross index alone, because the array compares the pair with the step once per
cross index. Elaboration stops with an error otherwise.

Crossbar
--------

On the address side we use the fact that all lanes of one range rate ``i``
(lanes ``2i`` and ``2i + 1``) want the same column, ``2p - dr_i - 1 + c`` for
column ``c`` of the pair. In slot ``s`` the planes of rate ``i`` are read only
by the lanes of rate ``i - di``. So there are four column streams, and each
plane has its own address register that takes one of three streams. The
register loads only in slots where a lane reads the plane, so the sixteen
registers stay separate in synthesis and each drives the port A of its own
six blocks. The write port of the row load is copied per plane in the same
way.

On the data side a lane needs three consecutive window rows, which sit in
blocks ``b``, ``b + 1`` and ``b + 2`` modulo 6. Their block indices are
distinct modulo 3, so channel ``q`` (0 to 2) of a lane always takes its row
from block ``q`` or block ``q + 3``, never from any other. Which of the two
depends only on ``top`` and the azimuth step of the lane that reads the plane,
so each plane makes that pick itself and presents three channels. A lane
channel is then an AND-OR multiplexer over the at most nine planes that the
lane can reach, with a registered one-hot select, and no rotation network is
needed. For example, with ``top = 4`` and an azimuth step of -1, lane rows
``d = 0, 1, 2`` sit in blocks 0, 1 and 2, and channel 0 carries block 0 as
``e = -1``. With ``top = 1`` the same rows sit in blocks 3, 4 and 5, and
channel 0 carries block 3.

Pair computation
----------------

For a pair ``p`` the two cells ``2p`` and ``2p + 1`` have 3x3 windows in each
neighbouring plane that overlap in two of four columns. Column ``c`` (0 to 3)
is range ``2p - dr_i - 1 + c``. Columns 0 to 2 feed the even cell with
``f + 1 = c``, and columns 1 to 3 feed the odd cell with ``f + 1 = c - 1``.
Each column read gives three rows, so each cycle brings at most three
candidates to each cell.

A candidate becomes a 24-bit key ``{1, score, ~k}``. The unsigned maximum of
keys is then the highest score with the lowest index ``k``, whatever the order
of the visits, and a key of zero stands for no candidate. A candidate is
dropped (key zero) when its plane is outside the velocity grid, its column is
outside the range axis, or its row is invalid or not loaded.

At the end of the 36 columns the best key gives ``M`` and ``K``, and

.. code-block:: text

   S = min(65535, ((alpha * M) >> 8) + z)        B = 0x80 | K, or 0x00 without a candidate

with one 8 x 16 multiplier per cell, 16 MULT18X18D for the array. The
multiplier is instantiated with its input and output registers, because on
its own it takes about 3 ns, half of the clock period.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 0
     - pair, phase, slot and column counters
   * - 1
     - column of each of the four range rates, read enable of each plane
   * - 2
     - address register of each plane
   * - 3
     - block read, azimuth step flag of each cross index, block pick of each plane, lane plane select, row offsets and range test of the column
   * - 4
     - block output register (``OUTREG`` of the DP16KD, through ``tbd_block_ram``)
   * - 5
     - picked block per plane and channel, candidate index and validity
   * - 6
     - lane channel multiplexer
   * - 7
     - larger of channels 0 and 1
   * - 8
     - larger of that and channel 2
   * - 9
     - running maximum over the 36 columns, best key at the last column, z of the pair
   * - 10, 11
     - multiplier input and output registers
   * - 12
     - product taken into the fabric next to the multiplier
   * - 13
     - saturated score and backpointer held per lane

Every stage holds one compare or one multiplexer level, and the only loop is
the running maximum at stage 9. After the second hypothesis of a pair has
reached stage 13, the output stage walks the 16 hypotheses in 16 cycles. It
pushes the score words into a 32-word FIFO and every second cycle a
backpointer word into another 32-word FIFO (``lane_fifo``). Each FIFO stages
a word, writes it to a block and reads it back into a prefetch buffer of four
places, from whose flops the head is shown. While the block and its reads in
flight are empty, the staged word goes straight into the buffer, so a word
reaches the head two cycles after its write, whether the FIFO holds a block
or not, and the row takes as many cycles as before. The space flag and the
issue of a block read come from flops. The array keeps the running best
hypothesis of both cells (strictly greater, so the lowest hypothesis wins a
tie). The two best cells leave two cycles later, cell ``2p`` first.

A pair puts 16 score words into its FIFO in 16 cycles and then nothing for
56 cycles. Starting from an empty FIFO, two pairs fit, so ``score_ready`` can
stay low for about 144 cycles (1.3 us) before a word is dropped. The
backpointer FIFO takes eight words a pair and lasts about twice as long. A
full row keeps ``row_busy`` high for 36,864 cycles plus about 40 cycles of
start and pipeline, when the consumers take every word at once.

The z values of the next row arrive while the current row runs. They are
written as pairs into one half of a 1,024 x 32 buffer (two blocks), and
``row_start`` swaps the halves. The pair address is issued at stage 6, the
block's output register holds the pair at stage 8 and one plain register
carries it to the lanes at stage 9.

Row control
-----------

A ``row_start`` while ``row_busy`` is high is ignored. A shift requested while
the current row's reads are still under way is held and applied after the
last read, and the load is held off until then. A shift requested in the
same cycle as a ``row_start`` is applied before that row begins, so the
sequencer may close a row with one shift and start the next row at once.

The lanes cannot stall. A word that finds its output FIFO full is dropped.
``row_error`` is set by a dropped word, by a ``row_start`` while busy, by a
row started with a valid window row whose block was not completely loaded,
and by a fourth pending shift. ``row_busy`` stays high until both output FIFOs
are empty, so a consumer that never takes its words also holds the row open.

Resources and timing
--------------------

The figures below come from the section "Grade 7 on three seeds" of the lane
array out-of-context run record, made with ``flow/ooc/lane_array.sh`` at full
size on the RTL of commit 3d08f24. The requirements' budget is 3,500 LUTs and
12 blocks per lane, 28,000 LUTs and 96 blocks for the array with its
crossbar. The target is the 110 MHz update clock plus a third.

.. list-table::
   :header-rows: 1

   * - Resource
     - Lane array
     - Budget
   * - LUT4 after synthesis
     - 7,464
     - 28,000
   * - Flip-flops
     - 6,461
     -
   * - DP16KD
     - 100 (96 window, 2 z buffer, 2 output FIFOs)
     - 96
   * - MULT18X18D
     - 16
     - 16
   * - Maximum frequency, grade 8, seeds 1 to 3
     - 161.68, 180.05, 179.24 MHz
     - 146 MHz
   * - Maximum frequency, grade 7, seeds 1 to 3
     - 156.05, 152.98, 151.45 MHz
     - 146 MHz

The four blocks beyond the window are over the budget of 12 blocks per lane,
which the window alone uses up. The LUT count is about a quarter of the
budget. Every block is read through its output register, so no path starts
at a bare block output. At grade 7 the worst paths are the key compare of
the maximum tree (seed 1) and the candidate index of the lane select stage
(seeds 2 and 3), where Yosys shares one lane's ``slot_4`` flops with the
others and the route crosses between lanes. The owed-word flags of the
output FIFOs are set by a drop and cleared by the fill that pays the last
word, so the count's adder stays off the FIFO write enables.

Verification
------------

The developer testbench (``tb/dev/lanes``) compares every score word, every
backpointer word and every best cell with a plain loop over the 81 candidates
of each state, written from the recursion rules and the hypothesis table of
the specification. Scores are drawn from a small set of values half the time,
so ties are frequent, and the window validity, alpha and z are random. It
covers loads with gaps, shifts held across a running row, shifts in the same
cycle as a start, output back-pressure with dropped words and a partly loaded
window row. The ``step87`` case (``RANGE_BITS`` 8) crosses the azimuth step at
pair 87, and the ``step261`` case at full size crosses pair 261. The
``netlist`` case runs the ECP5 netlist from ``synth_ecp5`` at ``RANGE_BITS``
5. The ``model`` case runs eight rows of the lane vectors that ``tbd_model
lanes`` writes for the ``lanes`` scene (``RANGE_BITS`` 8, alpha 255, window
validity 0, 16, 24, 28, 30 and 31) through a second testbench that loads the
five window rows, the z row and the start exactly as the vector gives them.
The ``stale`` case shifts a partly loaded row into a window whose valid bits
differ before and after the shift, which the ``stall`` case never does.
``tb/dev/lanes/plant.sh`` plants eleven faults in copies of the RTL (tie
order, row offset, crossbar address, block pick, saturation, drop flag, best
hypothesis tie, stale row, the load bit of the position flags, the shift in the
next-cycle position flags and a two-step azimuth table) and fails unless each
one is caught.

.. list-table:: Results (``tb/dev/lanes/run.sh full`` and ``tb/dev/lanes/plant.sh``)
   :header-rows: 1

   * - Case
     - Grid
     - Rows
     - Result
   * - ``lint``
     - 
     - 
     - Verilator ``-Wall``, no warning
   * - ``small``
     - 32 cells
     - 8
     - pass
   * - ``stall``
     - 32 cells
     - 6
     - pass, row 2 drops words and flags ``row_error``, row 3 reads a partly loaded row as invalid
   * - ``medium``
     - 64 cells
     - 5
     - pass
   * - ``step87``
     - 256 cells
     - 2
     - pass
   * - ``stale``
     - 32 cells
     - 6
     - pass, row 3 reads a partly loaded row as invalid
   * - ``netlist``
     - 32 cells
     - 2
     - pass on the ECP5 netlist
   * - ``step261``
     - 1,024 cells
     - 2
     - pass
   * - ``model``
     - 256 cells
     - 8
     - pass, every word equal to ``tbd_model lanes``
   * - ``plant.sh``
     - 32 cells
     - 
     - eleven faults, each caught

Not covered: a reset in the middle of a row, the full-size case with output
back-pressure, the rows of the other model scenes, and coverage measurement.
