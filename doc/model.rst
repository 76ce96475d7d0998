Bit-exact model, scene generator and checker
============================================

The model in ``model/`` computes, from the sweeps that reach the image, exactly the bytes that the image sends: every video and plot packet and every register reply whose value is predictable. It follows the specification and the interface specification rule by rule at any grid size (``AZ_BITS``, ``RANGE_BITS``), so the same code checks the 32 by 256 testbench grid and produces the full-size detection figures. One program, ``tbd_model``, holds the model, the scene generator, the checker and the lane vector dump.

Design
------

The datapath is in ``core.cpp``. A closed row enters ``Integrator::process`` with its binned ``x`` row and its validity. The normalizer reads and updates the clutter map, the window rows ``d = -2`` to ``+2`` are looked up in the two score planes, the 16 hypotheses are computed with all 81 candidates, and a valid row is stored in its plane and backpointer slot with its tag. The stores are kept as the SDRAM holds them (two planes with the select bit ``L``, three slots, one clutter row per azimuth) and tags compare the low 8 bits of the rotation, as the RTL does. Visits are counted without the 16-bit wrap, and only packets and tags take the low bits, so the backpointer slot is simply the rotation modulo 3, which the image reaches with its wrap count.

One detail of the stores matters for bit-exactness. The window bank loads row ``a + d`` before the current rotation rewrites it, so the model keeps the last five window prefetches, each with the tag result from the moment it was made, and empties them on azimuth unlock, a loss of bus A and an update reset. A row whose tags are cleared after its prefetch is therefore still a source, as in the image.

The extractor keeps rows until two successors have closed, applies the threshold and the local-maximum rule by visit number (a missing or invalid neighbour counts as 0), limits detections to 32 a row and 8,192 a rotation, and runs the backtrack against the slot tags as they stand two rows later. Packets are built byte for byte as the interface specification gives them.

The recursion loops over range innermost, visiting the candidates in index order with a strict compare, so the lowest index wins a tie and the compiler vectorizes the loop. Hypotheses and range blocks are handed out to a fixed pool of ``std::thread`` workers. A plain one-state-at-a-time version of the recursion in the unit tests checks it on random windows. At full size one scan (2,048 x 1,024 x 16 states, 81 candidates) takes the time given in the figures run record.

``scene.cpp`` turns a scene file into a timeline and simulates the parts of the image that decide which rows exist and which are valid: antenna sync in 20 ns control cycles, link lock and the watchdog, sweep tagging, the register bus with its sequence rule, and domain resets. ``boot.cpp`` holds the boot flash and boot control behind the boot registers, and ``boot_scene.cpp`` runs boot scenes through them. ``generate.cpp`` synthesizes the sweep samples and runs the rows through the integrator. ``check.cpp`` reruns the same rows with the image's own flags where the scene allows it and compares.

Running
-------

.. list-table::
   :header-rows: 1

   * - Command
     - Does
   * - ``tbd_model generate <scene> <outdir>``
     - writes ``config.txt``, ``timeline.txt``, ``sweeps.hex`` and ``expected.txt``
   * - ``tbd_model check <outdir>``
     - compares ``received.txt`` with the model, ends with ``N passed, N failed``, exits non-zero on any failure
   * - ``tbd_model predict <outdir>``
     - writes ``predicted.txt``, the frames that the model expects, in the format of ``received.txt``
   * - ``tbd_model lanes <scene> <outdir>``
     - writes one lane vector file per valid row
   * - ``tbd_model figures <outdir> [threads]``
     - full-size detection figures on synthetic clutter
   * - ``tbd_model figures-m1 <outdir> <threads> <scans> <variant>...``
     - the wide blanking sector of the coast figures, scan by scan, in the variants ``m1``, ``never-blanked``, ``never-masked`` and ``silent-unmasked``
   * - ``tbd_model figures-settled <outdir> <threads> <scans> <first settled scan>``
     - the small craft of the figures run for more scans, scored on scans 3 to 9 and on the settled scans, with a sweep of ``THRESHOLD`` and two schedules of it scored scan by scan

``make -C model`` builds into ``build/model``. ``make -C model test`` runs the unit tests and the checker's own test, which feeds the checker the model's frames and then damaged copies (a changed video byte, a lost frame, a repeated frame, a changed plot record and reply, an unparsed line, an empty and a missing file) and fails unless it passes the first and fails every other. The same is done for a boot configuration, with PROGRAMN late or missing or where none is expected, the wrong next image, no result file, a changed, an extra and a missing flash page, another reply lost, and the update's ``REBOOT`` reply lost, which must pass. In the ``coast`` scene a changed read-back word, changed refusal bits of ``MASK_STATUS`` and an ``expected.txt`` without its ``mask_row`` lines must fail. It also generates every committed scene and checks it against its own prediction. ``make -C model cases`` generates the run files of every scene in ``tests/cases``. Outside CI, ``make -C model figures`` is the full-size run, ``make -C model figures-m1`` runs the four sector variants for ``M1_SCANS`` (40) scans, ``make -C model figures-settled`` runs the small craft for ``SETTLED_SCANS`` (40) scans and scores the settled ones from ``SETTLED_FROM`` (30), and ``make -C model mutants`` plants twenty-one faults in copies of the model, each of which the unit tests must catch. The unit tests check the sector's state in every scan of each variant, because a variant that silences or masks the wrong scans would still run and print plausible figures. They also check which craft the settled figures score, the threshold that they pick from the sweep and the ramp schedule. The settled run scores with detections and meetings looked up by visit, and it stops with an error unless that agrees with the plain scoring of the figures run at every threshold of its table.

Scene files
-----------

A scene is a text file of ``key = value`` lines, with ``#`` comments. Positions are in grid units: range cells and azimuth rows, with speeds in cells and rows per scan. Scan 0 is the first scan after the first north, and scan -1 holds the six rows before it.

.. list-table:: Settings
   :header-rows: 1

   * - Key
     - Default
     - Meaning
   * - ``az_bits``, ``range_bits``
     - 5, 8
     - grid size
   * - ``seed``
     - 1
     - seed of the synthetic clutter
   * - ``scans``
     - 2
     - scans after the first north, followed by 8 rows of tail
   * - ``acp_interval_us``
     - 60
     - ACP period, a row is two of them
   * - ``sweeps_per_row``, ``sweep_offset_us``
     - 2, 10
     - evenly spaced sweeps, the first this long after the start, up to 12 a row
   * - ``clutter``
     - ``rayleigh``
     - ``rayleigh`` or ``k``
   * - ``clutter_shape``, ``clutter_mean``
     - 2, 1000
     - K-distribution shape and mean amplitude in counts
   * - ``clutter_range_db``, ``clutter_azimuth_db``
     - 6, 3
     - slow variation of the mean across range (linear) and azimuth (one sine per scan)
   * - ``link_watchdog``
     - 2.5 sweep periods
     - ``LINK_WATCHDOG`` written at start-up, in update cycles
   * - ``rotation_start``
     - 0
     - rotation count after the control reset, which the testbench loads into the antenna sync (``param rotation_start``), so only RTL runs can use it
   * - ``register``
     - 
     - ``NAME VALUE``, a register written at start-up (port A, 200 us after the start, 3 us apart, after ``LINK_WATCHDOG``)
   * - ``target``
     - 
     - ``range row range_rate row_rate snr_db [cells] [first_scan] [last_scan]``
   * - ``preload``
     - 
     - ``scan row rows``, run ``rows`` rows from that row (scan 2 or later), with no events, after an invalid row ahead of it that starts from the stores of the scans before
   * - ``overrun``
     - 
     - ``scan row``, a row that closes while another still waits for the lanes. It is dropped as invalid, so it gives a video packet with flags 0 and one window shift and prefetch. The scene's timing must make the overrun certain, and the testbench fails when the sequencer drops any other row or a different number of rows
   * - ``phy_down``
     - 
     - ``port status|clock begin_us [end_us]``, that port's PHY sends in-band status with the link bit at 0 (``status``) or stops RXC (``clock``) from ``begin_us`` after power-up until ``end_us``, or to the end of the run. Frames to that port wait, and the port may lose packets meanwhile

SNR is the ratio of the target's amplitude to the clutter's RMS amplitude at that cell. Returns clip at 65,535.

.. list-table:: Events, each ``key = scan row args``
   :header-rows: 1

   * - Key
     - Arguments
     - Effect
   * - ``crc_error``
     - sweep in row
     - that sweep is sent with a bad CRC
   * - ``link_stop``
     - rows, phase step in ps
     - forwarded clock and data stop 40 us into the row and restart that many rows later
   * - ``acp_drop``
     - 
     - the odd ACP edge of the row is not sent
   * - ``acp_extra``
     - 
     - an extra ACP edge 25 us after the row's first edge
   * - ``antenna_stop``
     - ACP intervals
     - every later ACP edge is late by that many intervals
   * - ``acp_intervals``
     - intervals in us
     - the ACP edges after the row's first edge come at these intervals, whole control cycles each, and then at ``acp_interval_us`` again
   * - ``reset``
     - domain, port
     - ``CONTROL`` write of bit 8 to 13 (``update``, ``sdram_a``, ``sdram_b``, ``link``, ``eth_a``, ``eth_b``), then a read of ``ID`` and the next three registers 8 us later on the reset port, or on the sending port for the other domains
   * - ``read``, ``write``
     - port, register, count or values
     - one command
   * - ``write_at``, ``reset_at``
     - time in us, then as for ``write`` or ``reset``
     - that command at that time after the row's first edge, outside the row's 4 us slots
   * - ``duplicate_read``, ``duplicate_write``
     - delay in ns, register, count or values
     - one command sent on port A and, after the delay, on port B with the same sequence number
   * - ``collide``
     - register, value A, value B
     - writes of both ports at the same time with consecutive sequence numbers
   * - ``late_copy``
     - how many commands back
     - an earlier command sent again on the other port
   * - ``malformed``
     - port
     - a command with opcode 3
   * - ``link_ppm``, ``rx_ppm``
     - ppm, or port and ppm
     - clock drift for the testbench

Commands placed in one row go out 35 us into the row and 4 us apart. The generator refuses a scene in which a sweep starts or ends within 5 us of an ACP edge. Datapath registers other than ``VIDEO_SHIFT`` may only be written before azimuth lock, and the generator refuses a scene that writes them later, changes a port address or clears integrate enable.

A ``VIDEO_SHIFT`` write after lock takes effect at a row boundary whose place depends on RTL latency. The generator applies it from the first row that closes after the write executes. The checker lets every row that closes from 400 us before the write to 10 us after it use the old or the new shift, but one shift for the whole packet, so a packet that changes shift between cells fails.

Land, blanking and the mask
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A scene can put a coast and blanking sectors into the synthetic video, give the contents of the two mask pages, and load, read back and select them through the mask registers. The names ``MASK_SELECT``, ``MASK_STATUS``, ``MASK_COMMAND``, ``MASK_ROW`` and ``MASK_DATA`` can also be used in any ``read`` or ``write`` line, for accesses that the keys below do not cover.

.. list-table:: Keys of the video and the pages
   :header-rows: 1

   * - Key
     - Arguments
     - Meaning
   * - ``land``
     - ``first_row rows first_range cells level_db [fluctuation_db]``
     - a block of land. Its return replaces the sea and has a steady mean ``level_db`` above ``clutter_mean``, multiplied by a log-normal factor of ``fluctuation_db`` (default 0) drawn per cell and scan. It is the same in every sweep of a row, and a target over land adds its amplitude to it
   * - ``blank``
     - ``first_row rows level_db [first_scan] [last_scan]``
     - rows in which the transmitter is silent in those scans (default every scan). Their video is receiver noise only, Rayleigh with a mean ``level_db`` against ``clutter_mean``, with no sea, land or target
   * - ``mask``
     - ``page class first_row rows [first_range cells]``, or ``page class scene``
     - sets the land or blanking bits (``class`` is ``land`` or ``blank``) of those cells of page 0 or 1, the whole row when no range is given. With ``scene`` the land bits cover every ``land`` cell and the blanking bits every cell of the ``blank`` rows. Lines add up, and a page starts with every bit clear
   * - ``mask_preload``
     - ``page classes``
     - preloaded scenes only. The page holds its contents and is loaded and in use with those classes from power-up, so the model's scans before the start use it as well. A scene that uses it says so in its opening comment

``classes`` is ``none``, ``land``, ``blank`` or ``both``, and a ``page`` in a select is ``none``, ``0`` or ``1``.

.. list-table:: Host actions, each ``key = scan row port args``
   :header-rows: 1

   * - Key
     - Arguments
     - Commands
   * - ``mask_open``
     - page
     - ``MASK_COMMAND`` 1 or 2
   * - ``mask_load``
     - page, first row, rows
     - the page's contents for those rows in order, each row as ``MASK_DATA`` writes of 16 words (one command on the testbench grid, four on the product)
   * - ``mask_close``
     - 
     - ``MASK_COMMAND`` 3
   * - ``mask_readback``
     - page, row
     - ``MASK_ROW``, ``MASK_COMMAND`` 4, one free slot, then ``MASK_DATA`` reads of the whole row, 16 words a command. The model predicts every word from what the loads wrote into SDRAM B
   * - ``mask_select``
     - page, classes
     - ``MASK_SELECT``

Every command of these keys takes one 4 us slot of its row, so ``mask_load = 0 29 a 0 0 16`` sends 16 rows of page 0 from 35 to 95 us into row 29 of scan 0. The generator refuses a row whose commands would run past 5 us before its end, and the ``port`` is ``a`` or ``b``. A small coastal scene reads:

.. code-block:: text

   land = 4 6 180 40 25 3        # rows 4 to 9, cells 180 to 219, 25 dB above the sea
   blank = 20 5 -20 0 2          # rows 20 to 24 silent in scans 0 to 2
   mask = 0 land scene
   mask = 0 blank scene
   mask_open = -1 29 a 0
   mask_load = -1 29 a 0 0 16
   mask_load = -1 30 a 0 16 16
   mask_close = -1 31 a
   mask_readback = -1 31 a 0 5
   mask_select = -1 31 a 0 both
   read = 0 3 a MASK_STATUS

The mask is predicted exactly only where its timing is certain, and the generator holds a scene to these rules:

* A select takes effect at the first north after it executes, so the generator refuses any write to ``0x060`` to ``0x064`` that executes within 10 us of a north.
* After a switch the old page is held until the first row of the new rotation has left the waiting slot. The model takes the page as released one row period after the first valid row of the new rotation closes. From the first close of a row of the new rotation until then bits 7:6 of ``MASK_STATUS`` are not compared and an open of the held page is refused by the generator.
* An SDRAM B reset (``reset = scan row sdram_b port``) is a loss when its ``CONTROL`` write executes. In the 10 us after an SDRAM B or update reset, bit 14 is not compared and the generator refuses an open. Rows of an SDRAM B reset window are exact rows, so a row cut off by the loss gives the same ``z`` (0) and leaves the same map for its next visit as one that used its mask, and the model treats as cut off every row with a page that is open at the loss or closed within two row periods before it.
* Bus B takes only four load rows until it has initialised, so the generator refuses ``MASK_DATA`` writes earlier than 450 us after power-up or a restart of the board oscillator in a boot scene, or 250 us after an SDRAM B reset. A PLL lock loss in a boot scene restarts the mask as at power-up.
* A mask command that could find a row still moving between the buffer and bus B is refused, that is within 4 us of the command that completed a load row and within 8 us of a read row command. A close, and a read-back of a row of the page being loaded, come 8 us or more after the last ``MASK_DATA`` write of that row.
* Bits 12 and 13 of ``MASK_STATUS`` are never compared, nor is ``MASK_DATA`` in the reply to a write or in a read-back that a loss may have cut.

Boot scenes
~~~~~~~~~~~

A scene with a ``boots`` line describes configurations of the device one after another, with no antenna, link traffic or targets. Its events read ``key = boot time_us args``, the time counted from that configuration. Power-up always loads the golden image, and the model works out which image each later configuration loads: after the golden image pulls PROGRAMN the update loads if its stand-in passes the CRC check and the golden image otherwise, after the update pulls it the golden image loads, and a power cycle loads the golden image. The model follows the boot registers, the flash and PROGRAMN as the interface specification gives them, and predicts every boot register value, the PROGRAMN window and the flash contents at the end of each configuration.

.. list-table:: Keys of boot scenes
   :header-rows: 1

   * - Key
     - Default
     - Meaning
   * - ``boots``
     - 0
     - number of configurations, which the model's chain must match
   * - ``flash_trial``, ``flash_update``
     - 0, ``none``
     - trial flag and update page (``none``, ``good`` or ``corrupt``) in the flash at the first power-up
   * - ``boot_timeout_s``
     - 2
     - ``BOOT_TIMEOUT_S`` of the testbench build

.. list-table:: Events of boot scenes, each ``key = boot time_us args``
   :header-rows: 1

   * - Key
     - Arguments
     - Effect
   * - ``read``, ``write``, ``duplicate_read``, ``duplicate_write``, ``late_copy``, ``malformed``
     - as above
     - as above, boot registers included
   * - ``raw``
     - port, hex bytes
     - a command payload as given
   * - ``write_page``
     - port, ``good`` or ``corrupt``
     - the stand-in update page, 252 bytes drawn from ``seed`` and their CRC, as four ``FLASH_DATA`` writes of 16 words 4 us apart. ``corrupt`` flips one bit after the CRC is taken
   * - ``clock_stop``, ``clock_start``
     - 
     - the 25 MHz board oscillator stops (at time 0 it never starts) or starts again
   * - ``power_cycle``
     - 
     - the configuration ends and the next is a power-up
   * - ``end``
     - 
     - the last configuration ends

Events given the same time go out 4 us apart. The generator refuses a boot scene in which an event falls after the expected PROGRAMN or the update's timeout, a configuration ends while the flash is busy, the board oscillator stops during a flash operation, a command comes while the oscillator is stopped or within 40 us of its start, commands of the two ports come closer than 2 us, or a boot register access may fall either side of the end of a flash operation.

The committed scenes run on the 32 by 256 grid.

.. list-table::
   :header-rows: 1

   * - Scene
     - Locked scans
     - Content
   * - ``smoke``
     - 2
     - clean, four moving craft, plots from the second scan
   * - ``north``
     - 5
     - craft crossing north both ways and traced back across it, a close-in crossing at 3 rows a scan, craft either side of pair 87, a saturating ship with a craft 11 cells beyond
   * - ``commands``
     - 2
     - duplicated commands on both ports, colliding writes, late copies, malformed and out-of-map commands, reads of every predictable register
   * - ``disrupt``
     - 12
     - one and three CRC errors, the link stopped for 10 rows and restarted with a 1.3 ns phase step, a dropped and an extra ACP pulse, the antenna stopped for 20 intervals, drifting clocks
   * - ``resets``
     - 6
     - a reset of each of the six domains by ``CONTROL`` in mid-traffic, each followed by a read
   * - ``lanes``
     - 4
     - vectors for the lane array testbench
   * - ``preload``
     - 3 before the start, then 12 rows
     - started from the stores after three scans, 12 rows across north, a fast craft, a saturating ship with a small craft beside it, a craft crossing north
   * - ``coast``
     - 6
     - a coast and a blanked sector under the mask: page 0 loaded, read back and selected before lock, refused requests, the sector unmasked when its transmitter starts again, an SDRAM B reset that loses both pages, and page 1 loaded and selected after it
   * - ``boot``
     - none
     - seven configurations: an update written, checked and started, its confirmation after every boot, a power cycle, a reboot on request and a timeout
   * - ``flash``
     - none
     - refused flash accesses, a failed verify, a corrupt update and the fallback, malformed and out-of-map commands, a good update
   * - ``pll_loss``
     - none
     - eight configurations: an update with no board clock, and PLL lock loss in the golden image and in two updates

Image timing that the generator assumes
---------------------------------------

The generator predicts rows to the exact row wherever the specification fixes the outcome. Where it relies on a figure of the RTL, the figure is listed here and the rows near it are placed in a checker window (below).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ACP edges before the first north
     - 12, so lock comes at the first north and the first valid row is visit ``NAZ``
   * - Sweep duration on the link
     - ``(NR + 3) x 16`` bit times at 480 Mb/s (8.63 us for 518 words)
   * - Sweep tag time
     - end of the sweep on the link, when the framer has checked its CRC and the first sample reaches the binner
   * - Release of the link reset
     - within 10 us of power-up, of a watchdog expiry while locked, of a link reset and of a restart of the link clock. A watchdog expiry before lock does not restart the sequence.
   * - Link lock after a release
     - eye training of the interface specification at 120 MHz, give or take 500 ppm. Sweeps that start before its earliest end are lost, sweeps that start 1 us or more after its latest end are received, the first one included, and a sweep between the two stops the generator
   * - Relock after a stopped clock
     - within 4.5 ms of the restart (one timeout of the relock sequencer) or the training time and two rows, whichever is longer. The link clock must not stop during training.
   * - Watchdog reference
     - the last sample of the last good sweep reaching the binner, ``2 NR`` update cycles after the sweep ends
   * - Command arrival
     - frame time at 1 Gb/s plus 0.5 us, domain reset 1 us after arrival
   * - Row close to last packet
     - under 400 us
   * - Loss of frames by an Ethernet reset
     - within 20 us of the command
   * - Load row in the crossing, busy clear
     - within 4 us of the arrival of the command with the row's last word
   * - Read-back row in the buffer
     - within 8 us of the arrival of the read row command
   * - Held page released
     - one row period after the first row of the new rotation closes

Boot scenes rely on these figures, with the testbench's flash (20 us program, 200 us erase).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Control domain leaves reset
     - 8 to 20 us after configuration, 0.5 to 10 us after the board oscillator starts again
   * - Boot register access
     - from 0.5 us before to 5 us after the command's arrival
   * - Flag read after reset
     - up to 10 us
   * - Erase, program, read, set flag, clear flag
     - 200 to 320 us, 20 to 320 us, 20 to 160 us, 220 to 380 us, 20 to 80 us from the command
   * - PROGRAMN after a jump
     - up to 2.5 us after the flag is cleared or ``REBOOT`` executes
   * - Update timeout
     - ``boot_timeout_s`` ms from configuration, within 2%

At the testbench grid a row is 120 us (ACP every 60 us). Sweeps start 10 and 70 us into a row and are tagged 8.6 us later, so every tag falls 18 us or more from a row-changing edge. A watchdog expiry falls 150 us after the last good sweep has drained into the binner, 53 or 113 us into a row, which keeps it 6.7 us or more from an edge. The lanes need 128 pairs x 72 cycles = 9,216 cycles (84 us at 110 MHz) per row.

Run files
---------

``config.txt`` has ``az_bits N``, ``range_bits N`` and ``param NAME VALUE`` lines: ``acp_interval_ns``, ``acp_high_ns``, ``row_period_ns``, ``sweep_period_ns``, ``sweep_words``, ``link_watchdog``, ``command_port``, ``host_port``, ``ip_a``, ``ip_b``, ``mac_a``, ``mac_b``, ``end_ns``, ``image`` (``golden`` or ``update``) and ``boot_timeout_ns``, and one ``overrun`` line with the visit of each declared overrun row. A boot folder has only the nine from ``command_port`` to ``boot_timeout_ns``.

``timeline.txt`` is sorted by time, one ``<time_ns> <event> [args]`` a line: ``acp <arp>``, ``sweep <n> <crc_ok>``, ``link_stop``, ``link_start <phase_ps>``, ``command <a|b> <hex>``, ``link_ppm <ppm>``, ``rx_ppm <a|b> <ppm>``, ``phy_down <a|b> <status|clock>``, ``phy_up <a|b>``, ``clock_stop``, ``clock_start``, ``mask_preload <page> <select>`` and ``end``. ``sweeps.hex`` has one sweep a line, ``2 NR`` samples as 4-digit hex, and is empty in a boot folder.

A boot scene's folder holds ``boots.txt`` (``<n> <image> <folder>`` a line), ``flash.txt`` and one folder of run files per configuration. ``flash.txt`` and the testbench's ``flash_out.txt`` have one ``<address> <hex>`` line for each 256-byte page that is not erased. The testbench writes ``boot_result.txt`` with ``programn <time_ns>`` or ``programn none``, and ``next <image>``.

A preloaded scene starts at the even ACP edge of the row ahead of its first row, moved by whole rows to between 400 us and one row after power-up, and later if the link is still training then (to one sweep period after the latest end of training), and its timeline opens with ``<time_ns> preload <rotation> <count> <period>``, the antenna state that the testbench sets (count in ACP edges, period in 20 ns control cycles). The model closes the row that the state names invalid, although the binner, which has seen the unlocked states of power-up, judges it like any other row. In every committed preloaded scene that row closes inside a full window, so the checker takes its flags from the image. The run therefore has one row more than the scene's ``rows``, and every row that the scene names can be good. Before writing the run files the model runs the same scene from the first north to the row before the run's first row and writes its stores for the rows from 8 before the run's first row to 8 after the end. ``preload_tags.txt`` has ``next_visit`` and then one line per row, ``tag <row> <plane 0> <plane 1> <slot 0> <slot 1> <slot 2> <select> <clutter>``, each tag as three hex digits of valid bit and rotation bits 7:0. ``preload_a.hex`` and ``preload_b.hex`` hold ``<word address> <word>`` lines in 7 and 8 hex digits, the word address being the byte address of the specification's layout divided by 4. ``expected.txt`` then has a ``preload`` line, and the checker continues from these files. A scene with ``mask_preload`` also has its page words in ``preload_b.hex`` at the page's word addresses and a ``<time_ns> mask_preload <page> <select>`` line right after the ``preload`` line, with the ``MASK_SELECT`` value. The testbench then sets the control domain as after a load and a select that took effect: that page loaded, the other empty, the setting in use, no switch waiting, switch number and loss count 0 and ``MASK_STATUS`` bit 18 clear. The update domain must hold that setting before the first row opens. One full-grid start takes about 16 s.

``received.txt`` is written by the testbench, one UDP frame a line: ``<time_ns> <a|b> <udp_dst_port> <hex payload>``. Frames to UDP port 7001 are plot and video packets, and any other frame must be a register reply (magic 0x5443). The time is only used to excuse frames lost while a port is reset.

``expected.txt`` is read only by the checker:

.. list-table::
   :header-rows: 1

   * - Line
     - Content
   * - ``az_bits``, ``range_bits``, ``settings``, ``end_ns``
     - grid, datapath registers (``ALPHA ZBIAS ZCLIP CLUTTER_SHIFT THRESHOLD VIDEO_SHIFT``), end time
   * - ``setting <time_ns> <address> <value>``
     - a ``VIDEO_SHIFT`` write after lock and the time it executes
   * - ``port_down <a|b> <begin> <end>``
     - times in which that port may lose frames
   * - ``row <n> <visit> <valid> <abandoned> <marks> <open_ns> <close_ns> <sweeps> <sweep>...``
     - a closed row in close order, with its window marks
   * - ``mask_row <select> <cut> <hex>``
     - after the ``row`` line of a row whose setting has a page and a class enabled: the setting in ``MASK_SELECT`` form, 1 when a loss cut the row off, and its mask row as 32-bit words in hex
   * - ``unlock``, ``abandon``, ``clear_planes``, ``clear_slots``, ``clear_clutter``
     - azimuth unlock, update reset, tag clears, at their place among the rows
   * - ``video <visit> <hex>``, ``plots <visit> <hex>``
     - the model's packets (for reading, the checker computes its own)
   * - ``reply <group> <alternative> <port> <sequence> <hex> <mask>...``
     - register replies, with a mask per value word
   * - ``optional <group>``
     - a reply that a reconfiguration may cut off (the update's ``REBOOT``)
   * - ``boot_programn <lo> <hi>`` or ``boot_programn none``, ``boot_next <image>``
     - window in which PROGRAMN must fall, or that it must not, and the image loaded next
   * - ``boot_flash <address> <hex>``, ``boot_flash_end``
     - every page that is not erased at the end of the configuration
   * - ``end``
     - last line

Checking
--------

The checker compares video and plot packets of each port against the model, row by row in order, and every reply by port and sequence number. Each expected packet on each port is one check. A missing packet, an extra packet, a differing byte, a line that does not parse, an empty or missing ``received.txt`` and a cut-short ``expected.txt`` are failures. A port may lose a packet only when the other port sent it inside a ``port_down`` time of that port.

Rows near a disruption cannot be predicted to the row, so the generator marks them.

.. list-table::
   :header-rows: 1

   * - Mark
     - Rows
     - Rule
   * - full (1)
     - start-up, from 2 rows before an azimuth loss to 1 row after relock, from 1 row before a watchdog expiry or link reset to 2 rows after the next good sweep, from 1 row before a link stop to 4.5 ms after its restart, and about 8 rows around each update and SDRAM reset
     - the row-valid flag and predecessor bits come from the image's video packet and the rows are rerun with them. Video and plots are optional but compared when present. Invalid packets of rows the image numbered itself are accepted if their video is zero. No video at all means the row was abandoned, and its stores are taken as unknown, unless it had no good sweep, because such a row is never normalized.
   * - bits (2)
     - the next-scan readers of a full row (visit + ``NAZ`` - 2 to + 2)
     - predecessor bits come from the image, everything else is compared
   * - loose (4)
     - rows whose backtrack can reach a row of an update or SDRAM reset window
     - plot tracks and broken flags are not compared
   * - exact (8)
     - rows of update and SDRAM reset windows and their next-scan visit
     - the generator fills their sweeps with the clutter map value, so a lost clutter write cannot change the map
   * - tail (16)
     - rows closed in the last 640 us
     - packets optional, compared when present

Commands that arrive within 2 us of each other on the two ports may be executed in either order, so their replies are given for both orders and either set passes. The generator refuses a scene in which the two orders leave different register values. Reply words are compared under a mask, which is zero for ``STATUS`` and the counters, leaves bits 31 and 15:0 of ``BUILD``, and is zero for ``FLASH_DATA`` in the reply to a write and for page buffer words that no read has filled.

In a boot folder the checker also requires PROGRAMN inside its window or not at all, the next image as predicted, and every flash page equal to the model's with no page left over. An ``optional`` reply group may be missing, but not wrong. ``received.txt`` may be empty only when no reply is expected, as in a configuration whose board oscillator never starts.

Lane vectors
------------

``tbd_model lanes`` writes ``row_NNNNN.txt`` for every valid row and ``index.txt`` (file name and visit). Hex words are written 16 to a line after a ``<section> <count>`` header. Word orders follow the ports of ``lane_array``.

.. list-table::
   :header-rows: 1

   * - Section
     - Content
   * - ``az_bits``, ``range_bits``, ``visit``, ``rotation``, ``azimuth``, ``alpha``
     - one value each
   * - ``window_valid``
     - bit ``d + 2`` set when window row ``d`` is valid
   * - ``z NR``
     - the normalized row, 4 digits each
   * - ``window <d> <valid> 16*NP``
     - for ``d = -2`` to ``+2`` the loaded row as ``load_data`` carries it, word ``16 p + h`` = ``{S(2p+1, h), S(2p, h)}``. An invalid row holds whatever the plane held
   * - ``score 16*NP``
     - output words in (pair, hypothesis) order, word = ``{S(2p+1, h), S(2p, h)}``
   * - ``pointer 8*NP``
     - word ``8 p + h/2`` = ``{B(2p+1, h+1), B(2p, h+1), B(2p+1, h), B(2p, h)}`` for even ``h``
   * - ``best NR``
     - one line per cell in range order: ``range``, ``Smax`` (hex), ``H``, ``Bmax`` (hex)
   * - ``end``
     - last line

The ``lanes`` scene gives rows with saturated scores (``ALPHA`` 255, ``ZCLIP`` 65,535), ties and both sides of the pair 87 table step.

Points the specification leaves open
------------------------------------

The model decides these as follows, and the checker holds the image to the same decisions.

* The rotation count is 0 after a control reset (``rotation_start`` in a scene that sets it), so the first north gives rotation 1.
* No row is open at power-up, after an update-domain reset or after a loss of lock. A row opens at the next edge that changes the azimuth row, so a north that follows a wrap (count 0 twice) opens no row. This agrees with the specification (Binning) except after an update-domain reset with azimuth lock held, where the image opens the current row again, invalid, and the checker takes its video as an invalid row in the reset's window.
* After a loss the edge that caused it starts the new interval history, and after a timeout the next edge does. The first interval sets ``P`` and counts as the first of the 8. The interval that ends at the north edge counts.
* For row validity the link counts as locked while the watchdog has not expired. Every sweep with a good CRC and ``2 NR`` samples that arrives while the lanes are aligned is good, so the sweep that completes a relock is binned.
* An invalid row's video has flags 0, and bit ``8 + d + 2`` of a valid row's flags is window row ``d``.
* A broken track reports row and range 0xFFFF for each missing position.
* A malformed command of 8 or more bytes is answered with magic 0x5443 and the rest of its first 12 bytes, opcode bit 7 set and status 2, with the bytes that did not arrive as zero.
* Rows waiting in the extractor when azimuth lock is lost still send their video.
* A loss sets the whole mask setting to 0, so ``MASK_STATUS`` bits 3:2 read 0 after it, and it leaves bit 19 as it was.
* ``MASK_STATUS`` bits 31:20 keep their count after a close. They are compared after a control reset and from an accepted open to the next loss.
* ``MASK_ROW`` is compared in bit 12 and the row bits below ``AZ_BITS``.
* ``MASK_DATA`` reads are compared from an accepted read row until a word is appended. A ``MASK_COMMAND`` read returns 0 and refuses nothing.
* Invalid rows pass the waiting slot and report like valid ones (specification, Mask setting and switch), but the model does not time the report. A held page is released one row period after the first valid row of the new setting closes, and bits 7:6 are hidden from the first close of a row of the new rotation until then.
* A row cut off by a loss gives ``z = 0`` in every cell. The cells it fed before the cut may keep their ``z`` in the image, but every cut row is an exact row, whose ``z`` is 0 either way while ``ZBIAS`` is 256 or more. The generator refuses a scene that cuts rows off with a lower ``ZBIAS``.

Limits
------

* The backtrack queue is modelled as empty at the start of every row, so ``DROPPED_QUEUE`` is never predicted.
* Counters and ``STATUS`` are not predicted. Boot control is predicted only in boot scenes, and the datapath scenes write no boot register.
* ``CONTROL`` bit 0 at 0 is not modelled, and scenes keep it at 1.
* Datapath register writes other than ``VIDEO_SHIFT`` are only allowed before azimuth lock, because the row at which they take effect depends on RTL latency. ``THRESHOLD`` could be treated like ``VIDEO_SHIFT``, with old and new detections compared for the rows near a write, but the checker does not do that yet.
* An overrun is not predicted from the lane timing. A scene declares its overrun rows.
* A reset of the control domain (PLL lock loss) is only in boot scenes, which have no radar traffic.
* Boot scenes stand the update bitstream in with one page and a CRC, and run the update timeout at 2 ms.
* The framer drops lock after four bad sweeps in a row. Scenes send at most three.
* Tracks of loose rows are not compared, because the order of a slot-tag clear against the row writes around it is not visible from the ports.
* No scene holds bus B past the 2**17-cycle time-out, so a mask read given up that way is not predicted. The model's cut row, which a loss makes, gives the same ``z`` only when the time-out comes before the first mask word.
