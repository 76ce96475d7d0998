Verification
============

The image is tested at its pins. The pin-level testbench ``tb/top/tb_top.sv`` holds ``tbd_top`` at the reduced grid (``AZ_BITS`` 5, ``RANGE_BITS`` 8, every width at full size) together with behavioural models of everything on the board: the receiver board's link transmitter, the antenna's ACP and ARP lines, two gigabit PHYs with the host behind them, both SDRAM buses and the boot flash. A scene file is turned by the bit-exact model into a timeline of pin events, the testbench plays it, and every UDP frame the image sends is written to a file that the model then compares byte for byte. The board models check their own side of every interface as they go, so a timing violation or a malformed frame fails the run even when the model would not notice it.

Unit testbenches in ``tb/unit/`` check the blocks whose rules can be tested more thoroughly in isolation: the crossing library, antenna sync, the register bus and the lane array.

How a case runs
---------------

``tests/run_case.sh <scene>...`` does the following for each scene and ends with ``N passed, N failed``:

#. ``tbd_model generate`` writes ``config.txt``, ``timeline.txt``, ``sweeps.hex`` and ``expected.txt`` into ``build/tb/cases/<scene>``.
#. ``make -C tb top`` builds the testbench for the grid named in ``config.txt``. Builds are kept per simulator and grid and redone only when a source changes.
#. The simulator runs with ``+case=<folder>`` under a time-out (``CASE_TIMEOUT``, 1,800 s by default).
#. The case passes only when the simulator exits normally, ``tb_result.txt`` reads ``errors 0``, and ``tbd_model check`` passes.

A missing file, an unparsed line in any of the three input files, an unknown timeline event, a crash or a time-out fails the case. ``SIM=icarus`` selects Icarus, ``STOP_NS`` ends the run early and leaves out the model comparison, and ``BUILD_TB`` points at another build folder.

A boot scene describes several configurations of the device in a row, and the model writes a folder of run files for each (``boot0``, ``boot1`` and so on) with ``boots.txt`` listing them and the image each one loads, and ``flash.txt`` holding the flash at the first power-up. Each configuration is one simulator run of its own, because a reconfiguration starts every register from its bitstream value, just as a new process does. The runs use the build of that configuration's image (``IMAGE=golden`` or ``IMAGE=update``, so ``GOLDEN`` 1 or 0), and each starts from the flash that the one before it left (``+flash_in`` and ``+flash_out``). A run ends when PROGRAMN falls, at a power cycle or at the end of the scene. The testbench then writes ``boot_result.txt`` with the time PROGRAMN fell and the image that the device loads next, and the checker compares both and every page of the flash with the model. The scene fails if any configuration fails.

The testbench plays the timeline as the model's documentation gives it. An ``acp`` event raises ACP for 1,000 ns and holds ARP at the given level from 500 ns before the edge to 500 ns after it. A ``sweep`` event queues one packet, which starts at the next word boundary of the link. A ``command`` event sends the payload in a UDP frame from the host's port 7000 to port 7000 of the image's address on that port. ``link_stop``, ``link_start``, ``link_ppm``, ``rx_ppm``, ``phy_down`` and ``phy_up`` act on the link transmitter and the PHY models.

Each frame from the image that passes the checks below becomes one line of ``received.txt``, ``<time_ns> <a|b> <udp_dst_port> <hex payload>``, where the time is the end of the frame.

Board models
------------

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Model
     - Behaviour
     - Checks
   * - ``link_transmitter``
     - 240 MHz forwarded clock centred in the eye of two 480 Mb/s lanes, idle ``0x00FF``, start words, sequence number, sample count, samples and CRC-32 as the interface specification gives them, at least 8 idle words between packets. At the CI grid a packet takes 259 word times of a lane and packets start 1,800 word times apart, so an idle run of at least 64 words begins in every 332 word times, the dwell of eye training at that grid. A bad CRC has its lowest bit inverted. ``stop`` holds clock and data low and drops queued packets, ``start`` resumes after the phase step. Drift in ppm. For the link eye testbench it can also delay the data against the clock, and lane 1 further, and fill each bit outside a given eye with noise.
     - none (its output is checked by the board-model self-test)
   * - ``antenna_driver``
     - ACP pulses of 1,000 ns, ARP around the edge
     - none
   * - ``rgmii_phy``
     - RXC at 125 MHz with drift in ppm, changing with the data at the PHY and driven 2 ns late to stand in for the FPGA's clock network (``RX_CLOCK_LAG_NS``), in-band status of a 1000 Mb/s full-duplex link between frames. No clock while the image holds ``phy_reset_n`` low, link up 2 us after release. Host frames with preamble, FCS, IPv4 header checksum, padding to 60 bytes. An ARP request for the image's address and one for another address 10 us after link up. A clause 22 MDIO slave.
     - Samples TXD 2 ns after each TXC edge (the PHY's transmit clock delay). Preamble and SFD, FCS, length 64 to 1,518, inter-frame gap of 12 bytes, TX_ER, unknown values, IPv4 version, header length, total length, fragmentation, TTL 64, protocol, header checksum, source MAC and IP, UDP length, UDP checksum zero. ARP replies field by field, exactly one reply per request for our address and none for the other, within 100 us. TX_CTL idle while the transmit domain is in reset. A frame cut by a transmit reset is counted, not failed.
   * - ``sdram_bus``
     - One 32-bit bus of two x16 512 Mbit parts, 4 banks by 8,192 rows by 1,024 columns, CAS 3, burst 1, DQM read latency 2, storage allocated per row on first write
     - Initialisation order and the 100 us wait, mode register, bank state, tRCD, tRP, tRAS and its maximum, tRC, tRRD, tWR, tRFC, tMRD, unknown command, address and write data, a second driver on DQ while the parts hold it for read data, a WRITE too soon after a READ, no command while the controller is in reset. Every row holding data must be refreshed within 64 ms, and with ``+sdram_corrupt`` a row that was not has its contents inverted instead of failing the run.
   * - ``spi_flash``
     - 16 MiB, SPI mode 0, read, page program, 64 KiB and 4 KiB erase, status, write enable, clock from the ``USRMCLK`` model's net. Program and erase times are shortened to 20 us and 200 us. The contents are read from and written to a file of the pages that are not erased, so they carry over from one configuration to the next.
     - Program or erase inside the golden image (0x000000 to 0x7FFFFF), program or erase without write enable, any command other than a status read while busy
   * - ``tb_top``
     - Reads the scene files, plays the timeline, writes ``received.txt`` and ``tb_result.txt``. Can stop and restart the 25 MHz board oscillator, which holds both PLLs unlocked. Stands in for the device's configuration logic: PROGRAMN low ends the configuration, and the next one loads the update when the golden image pulled it and the update passes its check, and the golden image otherwise. The update bitstream is stood in for by one page at 0x800000 whose last four bytes are the video link's CRC-32 of the other 252, and a page that fails it makes the device fall back to the golden image.
     - Unknown value on any output or inout pin once every domain has left reset (four-state simulators only). Parameters in ``config.txt`` that it does not know, and an image or boot timeout other than its build's. Host frames still queued at the end. The image never leaving reset while the board oscillator ran.

The SDRAM figures are those of a 100 MHz, CAS 3 grade of a 512 Mbit x16 part and are assumed: tRCD 15 ns, tRP 15 ns, tRAS 37 ns to 120 us, tRC 60 ns, tRRD 14 ns, tWR 15 ns, tRFC 66 ns, tMRD 2 cycles, tAC 5.4 ns, tOH 2.7 ns, tLZ 1.0 ns, tHZ 5.4 ns.

The testbench builds ``tbd_top`` with ``CONTROL_HZ`` at 50,000, so every time the control domain derives from it runs 1,000 times faster. The model's scenes send their first commands 20 us after power-up, which needs the 10 ms PHY reset to shrink to 10 us in the same way. The boot timeout scales too, and the testbench also sets ``BOOT_TIMEOUT_S`` to 2 in place of 120, so an update times out 2 ms after its configuration and a boot scene stays short. The default of 120 s is therefore not run at the pins.

Resets and the first cycle after them
-------------------------------------

The interface specification's outcomes of resets at the ports are tested by the ``resets`` scene, which resets each domain alone through ``CONTROL`` bits 8 to 13 in mid-traffic and reads four registers 8 us later. The testbench adds an access in the first cycle after each reset ends, where the pins allow one:

* When ``reset_rx_a`` or ``reset_rx_b`` falls, that PHY sends a probe command so that its first nibble is on the first RXC edge after the release. When ``reset_control`` falls after power-up, both PHYs send one. The probe carries opcode ``0x7E``, so the image must answer it with status 2 and change nothing, and its reply is kept out of ``received.txt``. A probe left unanswered at the end fails the run.
* The link transmitter sends on every bit, so the first link clock after a link reset already carries traffic.
* The SDRAM models check every command, including the first after a controller reset, and fail any command issued while the controller is in reset.
* A transmit reset must leave ``TX_CTL`` idle, and the frame it cuts is counted.

An SDRAM domain reset is preceded by a drain of its controller, which precharges every bank. In the ``resets`` scene both SDRAM resets go through the drain with the SDRAM models checking every command around them, but those resets last only 2.56 us, so tRAS max would hold there without the drain too. A long reset and the failure without the drain are shown by the developer testbench of the controller. The stopped SDRAM clock, where the drain cannot answer, is checked only below the pins, because no scene can stop one PLL output: ``make -C tb/dev/sdram drain`` runs ``clock_reset`` with the real controller and its part model through one reset with the clock running and one with it stopped, and ``make -C tb/dev/infra clock_reset`` checks the bound on the wait and the lost pulse (Clocks and resets, What was checked).

The update domain has no pins, so its first cycle is seen only through the model comparison of the rows around it. The control domain can only be reset by PLL lock loss, which the ``pll_loss`` scene causes by stopping the board oscillator for 20 us in three configurations. Both PHYs then send a probe at the first receive clock edge after the reset, as above, but the scene has no radar traffic, so the datapath's restart after lock loss is not compared with the model.

Starting from a preloaded state
-------------------------------

A plot is traced back three scans, and at the full grid one scan takes close to three hours of simulation, so a scene can instead start from the model's stores. For a scene with a ``preload`` line the model runs the scans from the first north up to the row before the run's first row, then writes the two score planes, the three backpointer slots and the clutter map in the SDRAM layout of the specification (``preload_a.hex``, ``preload_b.hex``, one word address and word a line) and the row tag table with its plane select and clutter bits (``preload_tags.txt``). Only a band of rows is written, from 8 rows before the run's first row to 8 rows after the end, which is more than any window, prefetch or three-step backtrack of the run can reach. Every tag outside the band is written invalid. The model's expectations and the checker both continue from exactly these files, not from the model's own memory.

The testbench loads the state by backdoor:

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - State
     - Loaded into
     - When
   * - planes, slots and clutter map
     - the storage of both ``sdram_bus`` models, each loaded row counted as refreshed then
     - 1 ns after time 0
   * - antenna count, rotation, filtered period, run length of 8, locked, no interval history
     - the registers of ``antenna_sync``
     - at the ``preload`` timeline event, the even ACP edge of the run's first row, at least 400 us in so that the register writes come first
   * - plane and slot tags, plane select and clutter valid bits
     - the seven tag memories of ``row_sequencer``
     - three update cycles after the locked antenna state crosses into the update domain, once the last whole-table clear has ended

The tags cannot go in before the locked state arrives, because the power-up loss of both buses and every unlocked antenna state sweep the whole table. An unlocked word just ahead of the locked one reaches the sequencer's clear two cycles after the crossing, hence the wait of three. The binner opens no row while the antenna is unlocked, so the row that the ``preload`` event names is the first to open. It opens at an edge that the binner sees, because the binner started on the unlocked state at power-up, and it can be good (specification, Binning). For example, ``preload = 3 28 12`` on the reduced grid opens at row 28 of rotation 4 and checks rows 28 to 31 and 0 to 7 as good rows. The testbench fails the run if the sequencer serves any tag-port op before the load, if any tag clear comes after it or if a row of the run closes before it, and fails a state file with a line that does not parse. The backdoor needs the RTL, so a netlist run refuses a preloaded scene.

This leaves some things untested. The loaded rows never passed the SDRAM write path or the completion that sets their tags, and the antenna never locked through its interval filter, so those are covered only by the scenes that start from power-up. The window banks start empty, so the first five rows of a run have partial windows, as after any lock. Rows written during the run go through the RTL as usual, and backtracks read both kinds, for example row 2,047 of the run's first rotation and row 2,046 of the loaded one.

Cases
-----

Results are from ``tests/run_case.sh <scene>`` on the tree of the README's figures, or from the coverage run where noted. ``tbd_top`` passes ``PHY_RESET_CYCLES`` of ``CONTROL_HZ / 100`` to both Ethernet ports, so the PHY reset lasts 10 us in the testbench.

.. list-table::
   :header-rows: 1
   :widths: 12 38 18 32

   * - Scene
     - Content and what it checks
     - Finding or rule
     - Status
   * - ``smoke``
     - Two clean scans, four craft, two register writes. CI case, about 90 s of simulation and 70 s of build.
     - R9, both ARP replies, first rows after lock
     - Passes, 166 passed, 0 failed, no testbench error. It first failed (154 passed, 12 failed) while ``tbd_top`` held the PHYs in reset for 10 ms, which lost the register writes and with them the second scan's plots. The testbench also fails the run when the link relocks in a scene with no link fault, seen failing once with ``LINK_WATCHDOG`` reset to 2,000 cycles (three relocks) while the model comparison still passed.
   * - ``north``
     - Five scans, craft crossing north both ways and traced back across it, a crossing too fast for the window, craft either side of the pair 87 step, a saturating ship beside a small craft
     - R2, R3, R4, R11
     - Passes, 374 passed, 0 failed.
   * - ``wrap``
     - The craft of ``north`` with the rotation count loaded at 65,532, so that scans 3 and 4 are rotations 0 and 1 and their tracks reach back across the 16-bit wrap, some crossing north in the same step
     - backpointer slot across the wrap
     - Passes, 374 passed, 0 failed, on the tree of this change (parent commit 1a73c3c). On the RTL of commit 1a73c3c it fails with 354 passed, 20 failed: the plots of ten rows on both ports, row 31 of rotation 65,535 and nine rows of rotations 0 and 1, come out broken at the wrap.
   * - ``commands``
     - Duplicated commands on both ports, writes of both ports in one microsecond, late copies, malformed and out-of-map commands, an MDIO read, a refused MDIO command and an MDIO write against the PHY model, reads of every predictable register
     - sequence rule, duplicates on both ports, MDIO busy and refused
     - Passes, 195 passed, 0 failed, with the MDIO commands and whole port blocks (commit fee68aa). Before them it gave 191 passed, 0 failed. The PHY's read data is not compared, because the model has no PHY.
   * - ``disrupt``
     - Twelve scans: single and repeated CRC errors, link clock stopped for ten rows and restarted 1.3 ns late, a dropped and an extra ACP pulse, the antenna stopped for 20 intervals, link and receive clocks drifting by up to 150 ppm
     - R5, R6, drifting clocks
     - Passes, 820 passed, 0 failed. It first failed (750 passed, 72 failed) because the model judged window rows when they were used rather than when they were loaded, and did not close a row when the rotation changed while the azimuth stayed in row 0.
   * - ``resets``
     - Each domain reset alone in mid-traffic, then reads on the reset port, and the first-cycle probes above
     - R7, reset outcomes, first cycle after reset
     - Passes, 430 passed, 0 failed. It first failed (247 passed, 185 failed) because the lanes dropped score words while bus A initialised again, which shifted every later plane row, and the SDRAM model reported a bank open past tRAS max after a controller reset. The lanes now send zero words in place of dropped ones, and a controller reset after the first waits 102.4 us. With the drain before each SDRAM reset it passes again, 430 passed, 0 failed, on the tree of that change (parent commit 5a7fe5b), as do ``smoke`` (166), ``disrupt`` (820) and ``pll_loss`` (43 over eight configurations).
   * - ``boot``
     - Seven configurations without radar traffic. The golden image refuses ``REBOOT`` without the flag, erases, programs, reads back and verifies the update page, sets the flag and jumps. The update sets the flag after its first reply and outlives its timeout. After a power cycle the golden image jumps again, the update confirms itself again with a command sent on both ports and reboots on request, the golden image jumps a third time, and an update that never hears from the host times out, after which the golden image stays.
     - R8, S3
     - Passes, 59 passed, 0 failed over the seven configurations, 6.9 ms of simulated time in 62 s.
   * - ``flash``
     - Two configurations of the golden image. Refused are program and erase in the golden region (0x000100, 0x7FFFFF), commands above 16 MiB, codes 0, 6 and 7, a program with no data and one across a page end, every command, data write and ``REBOOT`` while busy, and a 65th data word. A data read while busy returns zero without moving on, a verify fails, reads run past the 64th word, and a corrupt update makes the device fall back to the golden image. There it answers bad magic, opcode, count 0 and 17, both length errors, commands of 10 and 6 bytes, five out-of-map reads and writes, writes to read-only registers, a resync, a duplicated and a late ``FLASH_DATA`` read, and installs a good update whose flag it sets, clears and sets again.
     - R8, register errors, boot register rules
     - Passes, 118 passed, 0 failed, 5.3 ms in 43 s. It first failed (98 passed, 5 failed) on three faults of the RTL: a ``FLASH_DATA`` read while busy moved the read position on, ``REBOOT`` while busy was dropped without setting bit 3, and the transmitter refused to send the status 2 reply of a command whose count was 0 or 17. All three are fixed.
   * - ``pll_loss``
     - Eight configurations. An update with the board oscillator stopped from configuration, so that no PLL locks, still times out and pulls PROGRAMN. The golden image restarts after a 20 us lock loss as at power-up, reads the flag that the host has just set and jumps. An update that loses lock before any reply times out on schedule, and one that loses lock after confirming itself confirms itself again and stays past its timeout.
     - S5, control reset
     - Passes, 43 passed, 0 failed, 8.3 ms in 61 s, 2 ms of it with the board oscillator stopped.
   * - ``release/full_grid_60rpm``, ``release/full_grid_63rpm``
     - Full grid, one scan and the 8-row tail, so the last 16 rows cross north with a full scan of predecessors, lane busy time and row period of every row. Since commit 2990600 both start from the model's stores after two scans with a mask page preloaded (Mask scenes, Preloaded mask), and the results in this row are those of the earlier power-up scenes
     - R1
     - Passes in the release run on commit dcd6fbb, with the same figures, and first on the RTL of commit a75c795 (``runs/full-grid.md``): 4,124 passed, 0 failed in each scene, the video of all 2,060 rows on both ports and the register replies, with the last 16 rows running from azimuth 2,038 of scan 1 to azimuth 5 of scan 2. Lanes busy 36,902 update cycles on every one of 2,053 timed rows, against 53,680 (0.687) at 60 rpm and 51,040 (0.723) at 63 rpm, no overrun. 1,006.5 ms of device time in 10,221 s and 957.0 ms in 9,756 s.

   * - ``preload``
     - Reduced grid from the stores after three scans, rows 28 to 31 and 0 to 7, a fast small craft, a saturating ship with a small craft beside it and a craft crossing north against the antenna. CI case, 23 s of simulation.
     - preloaded start, backtracks across north
     - Passes, 32 passed, 0 failed, six plots with unbroken tracks. It first failed (24 passed, 8 failed) with every track broken after one step, because the testbench read the slot tags into an array that Verilator's ``$sscanf`` left at zero.
   * - ``release/full_grid_preload``
     - Full grid from the stores after three scans, the last 32 rows of scan 3 and the first 40 of scan 4 at 60 rpm, with the same kinds of craft and a craft crossing north each way
     - plots and backtracks at full size, R2, R3
     - Passes in the release run on commit dcd6fbb, 160 passed, 0 failed in 496 s (``runs/release-1.0.md``). It first passed on the RTL of commit 1a73c3c (``runs/full-grid-plots.md``): 160 passed, 0 failed, the video of 71 rows and 12 plots in 8 packets on each port, three of them traced across north, in 385 s for 35.9 ms of device time.

The scenes are written with the model, and their rules (sweeps clear of ACP edges, datapath registers written only before lock) are in the model's documentation.

A scene can start its rotation count near the 16-bit wrap with ``rotation_start``. The model starts its count there, and the testbench loads the same value into ``rotation`` of the antenna sync (``dut.u_antenna``) by a hierarchical assignment 100 ns after ``reset_control`` falls, long before the first ACP edge. This backdoor load needs the RTL, so the netlist build of the testbench fails a scene that asks for it.

Unit testbenches
----------------

``make -C tb unit`` builds and runs every unit testbench under Verilator and prints ``N passed, N failed`` for each and a closing count. Each testbench exits non-zero on any failure.

.. list-table::
   :header-rows: 1
   :widths: 16 44 14 26

   * - Testbench
     - Checks
     - Finding or rule
     - Status (``make -C tb unit``)
   * - ``board_models``
     - The link transmitter into a reference deserializer (alignment from idles, CRC, samples, sequence, a bad CRC, 200 ppm drift, a stop and a restart with a phase step). Two PHY models back to back, four UDP frames checked by the receiving model, one after a drift change. SDRAM initialisation, write and read-back at CAS 3, a row left unrefreshed past a shortened retention, corrupted and read back. Flash program and read-back, a program without write enable.
     - the board models themselves
     - 14 passed, 0 failed (also under Icarus)
   * - ``async_fifo``
     - 40 close events of four kinds (both closed, one side reset and the other closed, both reset) under clock periods and stall rates changed at every event, held for at least four cycles of the slower clock. Words carry an epoch, so loss, duplication, reordering and stale words show. Handshakes while closed or in reset. An 8-word and a 512-word FIFO run with the single decode register, and a 16-word and a 512-word FIFO with ``SPLIT_DECODE``.
     - close rule, crossings
     - 48 passed, 0 failed. It first failed because ``write_ready`` stayed high while the write side was in reset and not closed, which the module now prevents. With a lower-bit decode that ignored the bit above, the split cases failed 7 checks (order, capacity, undefined block reads). In the split cases the module's assertions compare ``not_empty``, ``places_full`` and ``read_pointer_after`` with the compares they replace on every read edge. Each of three broken next-state forms (``places_full`` without ``!pop``, ``not_empty`` against ``read_pointer`` alone, the compare without the half-form encode) stopped the 16-word split case at its first mismatch.
   * - ``register_slice``
     - 400 phases of random stall rates, each ended by a clear of one to four cycles or an asynchronous reset in mid-traffic, then 200 cycles at full rate. A scoreboard checks order, loss and duplication, ``out_valid`` and ``in_ready`` against the words held in every cycle, ``out_valid`` unchanged when a clear rises between edges, a word taken in the cycle a clear rises, nothing offered from the second cycle of a clear or in reset, and one word a cycle at full rate.
     - close rule
     - 8 passed, 0 failed (4,116 words, 363 clears, 37 resets)
   * - ``bus_sync``
     - 4,000 words under changing clock ratios, exactly once, in order and within eight cycles of the slower clock. 100 resets of either side in mid-handshake, after which only sent words may appear.
     - crossings
     - 4 passed, 0 failed. It first failed because a source reset during an unanswered request made the target deliver the reset value of the held word, which in ``tbd_top`` would have read as an azimuth unlock. The held word now has no reset.
   * - ``counter_bank``
     - Random events on four counters and a changing value on a fifth, on a clock unrelated to the control clock, compared once the events stop, in three rounds and after a reset of the counting side
     - counters
     - 20 passed, 0 failed. Seen failing (0 passed, 20 failed) with the snapshot reset inverted.
   * - ``antenna_sync``
     - Lock at the first north after eight intervals, azimuth and rotation after every edge, a dropped pulse, an extra pulse, ARP at a wrong count, a north without ARP, a stopped antenna, 1 ms intervals, a ramp the filter follows, a reset with an edge in the first cycle after it. Unlock pulses counted against the reference, ``changed`` with every state change.
     - R5, lock rules
     - 6 passed, 0 failed (1,435 edges compared)
   * - ``register_bus``
     - A command in the first cycle after reset, every default of the map, counters, unused bits and read-only registers, duplicates across ports, late copies, the 32,767 and 32,768 boundaries, resync, wrap from 65,535 to 0, five malformed forms, out-of-map reads and writes, a command shorter than 8 bytes, both ports in one cycle, a duplicated reset request executed once, the sequence number forgotten after reset, ``TAG_CLEARS`` read into port A's ``MAC_HIGH``, and the status and length of every read from 0x000 to 0x06F with counts 1 to 16 (1,792 ranges, 531 of them listed) against the register map
     - sequence rule, collision order, listed addresses
     - 41 passed, 0 failed on commit e90f200. Its parent 88940ab gives 39 passed, 2 failed, with 117 ranges refused that run from 0x021 to 0x02F into port A
   * - ``lane_array``
     - Every row of the model's lane vectors from the ``lanes`` scene (136 rows, with saturation, ties, invalid window rows and the pair 87 step): score words, backpointer words and best cells, ``row_error``, under random output stalls. The vectors themselves are checked against a recursion written here from the specification.
     - R1 cycle count, R2
     - 817 passed, 0 failed, 9,251 to 9,254 cycles a row against 9,216 of schedule

MDIO masters
------------

``make -C tb/dev/host mdio`` builds ``tb/dev/host/tb_mdio.sv``, which holds the whole image at the reduced grid with the host models of ``host_phy.sv`` on both RGMII ports and a clause 22 PHY model (``tb/top/mdio_phy.sv``) on each MDIO pin. Every access goes through register commands and the register bus, as a host would make it. ``CONTROL_HZ`` stays at 50 MHz, so MDC runs at its real rate, and only ``PHY_RESET_CYCLES`` is cut to 100. The two ports run their sequences side by side, with one command on the wire at a time so that the sequence numbers stay in order.

On each port the testbench writes register 4 of its PHY and reads it back, reads the identifiers in registers 2 and 3, writes ``MDIO_COMMAND`` again while a frame runs (a read on port A, a write on port B) and then sends one more command. Every frame is checked for busy before and after the command, the fields that the PHY saw, the read data in ``MDIO_STATUS``, refused, the read-back of ``MDIO_COMMAND``, and a last bit no later than 65 MDC periods after the command's reply. A busy that falls before the PHY has seen the last bit, or stays set two periods after it, fails. After the refused command we check that the running frame is unchanged, that no second frame comes out within 70 periods and that the read data is left alone by a write frame. At the end the board oscillator is stopped while port A's PHY is sending read data and port B's master is in its header, so the PLLs drop lock and the control domain is reset. One control cycle later both lines must be released, and after the restart both registers read 0 and a new read succeeds on each port. The PHY models on ports A and B answer 100 ns and 290 ns after the rising edge, so a master that samples on the wrong edge fails on one of them. MDC must stay within 1% of 400 ns inside every frame.

The PHY model checks the preamble, start bits, opcode, both turnaround bits of a write, that the master has let go of the line in the turnaround and data of a read, and that MDIO changes only while MDC is low and within 100 ns of the falling edge. After every frame, and in the first turnaround bit of every read, it pulls the line low for 5 ns to see whether the master still drives a one, because two drivers resolve to their OR under Verilator. A frame cut short by ``phy_reset_n`` or by MDC stopping for 2 us is counted and dropped, and the model waits for the next preamble. The idle line is high, so a preamble is seen to be short only when a zero breaks it, and its length is bounded by the 65-period rule above. The model keeps its registers through a PHY reset, so a write that was cut short could be seen in them. ``make -C tb/dev/host mdio_phy`` runs the model against a bit-level master in ``tb_mdio_phy.sv``.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Run
     - Tree
     - Result
   * - ``mdio_phy``
     - this tree
     - Passes, 14 good and cut-short frames accepted without an error, and each of 14 malformed frames reported (broken preamble, start bits 00, opcodes 11 and 00, write turnarounds 11 and released, read turnarounds driven low, high and in the first bit only, read data driven by the master, a change while MDC is high, a change 150 ns after the falling edge, the line held high and held low after the frame)
   * - ``mdio``
     - this tree, which has no MDIO master
     - Fails, 132 errors. Both MDIO registers answer with status 3 and no frame reaches either PHY. This is the known miss ``mdio`` of CI.
   * - ``mdio``
     - this tree merged with commit 96fb0e8, which adds the masters
     - Passes. Seven frames on each port, MDC 400.0 ns in every frame, the last bit at most 24,420 ns after the command's reply, the reset taken with PHY A at edge 52 and PHY B at edge 45 of their frames.

The planted faults below were each made in a copy of ``eth_management`` of that merged tree and run with ``SUBSTITUTE``. They are not in ``mutants.sh`` yet, because the text they replace is not on this tree.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Planted fault
     - Result
   * - read data taken as MDC falls
     - 11 errors, read data shifted on port A (``1BC3`` for ``0DE1``)
   * - a command taken while busy
     - 13 errors, ``MDIO_COMMAND`` overwritten, the running frame broken on the wire, refused lost
   * - MDIO driven during a control reset
     - 2 errors, neither line released one control cycle into the reset
   * - first turnaround bit of a read driven
     - Fails on the PHY models' count (the testbench's one error), with the first turnaround probe reporting the driven line in 12 read frames on both ports
   * - refused not cleared by an accepted command
     - 4 errors, refused set after the next accepted command on both ports
   * - ``MDIO_COMMAND`` kept through a control reset
     - 2 errors, the old command read back on both ports after the reset
   * - read data taken from write frames too
     - 1 error, ``MDIO_STATUS`` data changed by port B's write frame

Not run: the testbench has not been run on the netlist, and ``mutants.sh`` of ``tb/dev/host`` has no MDIO fault yet.

Flash page reads and words ahead of a write
-------------------------------------------

``make -C tb/dev/host flash_page`` builds ``tb/dev/host/tb_flash_page.sv``, where ``register_bus`` and ``boot_control`` run together with the flash model and the commands go straight into port A of the register bus. We read one page of 64 distinct non-zero words 300 times. Each read writes ``FLASH_COMMAND`` 3 and then polls ``FLASH_DATA`` with 16-word reads until all 64 words are in, and the first poll starts from 300 down to 1 control cycle ahead of the cycle in which busy falls, so the busy edge meets every phase of the reply's fetches. Every reply word is paired with its fetch at boot control. A zero must leave the read position where it was, and any other word must be the next page word (0, 1, 2 and so on) with the position stepping by one. The run also fails when fewer than 75 replies hold both zeros and page words, because then the edge has moved out of the polling. It was seen to fail that way with the polling started 100 to 399 cycles after the edge. Busy falls 4,154 control cycles after the reply to the read command.

The crossing testbench (``make -C tb/dev/sdram crossing``) ends with a write whose 16 words were all pushed ahead of it and which is accepted in the last cycle before the update side closes for an SDRAM reset. Its words and its count cancel and must move to the orphans in the same cycle, or the orphan path stays on after the close and takes the words of the next write. Once the SDRAM side is reset and reopened, the controller must take exactly the 4 words of a 4-word write, the write must complete and the 4 words must read back. Verilator stops at the first failed assertion, so one that fires in the crossing fails the run.

The older files were taken with ``git show 71375b8:<path>`` into the build folder and built with ``SUBSTITUTE`` (host) or ``CROSSING_RTL`` (crossing).

Two assertions back these tests in every simulation of the image. The register bus checks that its read address is the same in the two cycles before each fetch and that fetches are at least three cycles apart, which the boot read copy needs (``register_bus: read address ... changed`` and ``register_bus: fetch ... cycles after the last one``). The crossing checks that a command accepted from its offered flops always finds a place in the slice (``sdram_crossing: client ... command accepted without a place``). The crossing testbench ends with a case for the second: with the SDRAM side closed, client 0 offers reads back to back for 200 cycles, and at most the FIFO's four places and one in the slice may be taken (4 are). A copy of the crossing whose ready stays open stops there on the assertion. A copy of the register bus that fetches every second byte stops ``make -C tb/dev/host register_bus`` on the address assertion. Neither assertion has fired on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 16 36 48

   * - Run
     - RTL
     - Result
   * - ``flash_page``
     - commit 5c039a3
     - Passes. 300 page reads, 5,048 zero words, 126 replies with the busy edge inside, no read out of order
   * - ``flash_page``
     - ``register_bus`` and ``boot_control`` of commit 71375b8, where only boot control's read data went through a flop
     - Fails, 34 of 300 reads. With the polling started 299 cycles ahead, a zero moved the read position from 0 to 1 and the page came back a word ahead, 4,924 errors in all
   * - ``flash_page``
     - commit 5c039a3 with the read position stepped on busy as it is, not as it was two cycles before (fault 9 of ``mutants.sh``)
     - Fails, 68 of 300 reads, 9,848 errors
   * - ``crossing``
     - commit 5c039a3
     - Passes. The controller took 4 words of the write after the close and 4 read back, and the five earlier cases pass
   * - ``crossing``
     - ``sdram_crossing`` of commit 71375b8, where a write's words were counted two cycles after its accept
     - Fails. ``local_write differs from its counter`` fires at 478,075 ns and stops the run. Run on with ``+verilator+error+limit+1000000``, the controller takes none of the 4 words, the write never completes and the read returns the data of the case before, 7 errors

Not run: neither testbench has been run under Icarus or on the netlist, and ``tb_flash_page`` reads ``busy`` and the read position inside ``boot_control``, so it needs the RTL.

SDRAM turn-around and read stop
-------------------------------

The parts drive a read word from tLZ after the edge before it until tHZ after its own edge. At CAS latency 3 the word of a READ at edge n therefore holds DQ until tHZ after edge n + 3. One cycle is left for the turn-around, and our write data are driven for the cycle before their WRITE, so a WRITE must come at least 5 cycles after a READ, counted on the parts' clock. That is the controller's ``READ_TO_WRITE``. The part model ``sdram_bus`` fails a WRITE that comes sooner. It also holds each lane from tLZ to tHZ around every read word, driving zeros outside the word's valid time (tAC to tOH), and fails the run when the lane carries anything other than what the parts drive. Icarus shows our driver on a held lane as an unknown value. Verilator resolves two drivers to their OR, so there our driver is seen wherever it drives a one, and a lane that we drive with zeros goes unseen. At the end of every run the model prints its READ to WRITE turns, the closest one, and the shortest time from the end of a hold to the first one that we then drive on that lane.

As an example, with the model's board delays (``T_OUT`` 3.9 ns to the parts, ``T_IN`` 0.5 ns back) a WRITE 5 cycles after a READ starts driving DQ at our pins 50 - 5 - 3.9 - 30 - 5.4 - 0.5 = 5.2 ns after the read word has left them, because the parts' clock is ours inverted and delayed by ``T_OUT``. A WRITE one cycle earlier would overlap the read word by 4.8 ns.

In the scenes only bus A comes that close. On bus B no WRITE came within 136 cycles of a READ:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Scene
     - Bus A
     - Bus B
   * - ``smoke``
     - 411 turns, 7 at 5 cycles, write data 5.20 ns after the read data
     - 30 turns, the closest 136 cycles
   * - ``preload``
     - 76 turns, 1 at 5 cycles, 5.20 ns
     - 11 turns, the closest 136 cycles
   * - ``resets``
     - 1,164 turns, 13 at 5 cycles, 5.20 ns
     - 110 turns, the closest 136 cycles
   * - ``disrupt``
     - 1,753 turns, 23 at 5 cycles, 5.20 ns
     - 231 turns, the closest 136 cycles

The four scenes pass with the checks (162, 28, 429 and 816 passed) on the tree of commit 9e54dd8, and so do ``boot``, ``flash`` and ``pll_loss``, which have no SDRAM traffic.

``make -C tb/dev/sdram pins`` therefore builds ``tb/dev/sdram/sdram_pins_tb.sv``, which holds both buses, each with its crossing, controller and the part model of the top-level testbench, on a 110 MHz update clock and a 100 MHz SDRAM clock. The clients are those of the image: bus A reads on client 0 and writes on client 1, and bus B reads on clients 1 and 3 and writes on clients 0 and 2. Every word holds its own address and a one in every byte, so a lost, repeated or misplaced word fails the comparison and every lane that we drive is visible to the model. The run takes about 50 s, nearly all of it the Verilator build, and it is the CI stage ``sdram-pins``.

``turnaround``
   Each writer writes 48 blocks of 256 words with 20% gaps in its data, with no more than two blocks waiting for completion. Each reader reads every block once it has completed, with 10% gaps in ``read_ready``. Client 3 of bus B takes 16 reads of two words from random places in each block, as the backtrack does, so its turns are short. A writer's blocks alternate between two banks of its own and the rows stay open across turns. With the blocks spread over all four banks, bus B never came closer than 7 cycles, because every turn had to open a row. Each bus must show at least one WRITE within 5 cycles of a READ.

``read_stop``
   Each reader sends one read of 2,048 words that its writer has written, and holds ``read_ready`` low until the crossing's read FIFO has passed ``READ_STOP`` (its registered free count below 28) and 200 more SDRAM cycles. It then reads with 20% gaps, holds again after 700 words while its writer writes 2,048 more words elsewhere, and reads the rest. The crossing never looks at the FIFO's ``write_ready``, so the testbench fails any word offered to the FIFO while it is low, and it keeps the lowest free count. A missing or extra word, or one out of order, fails the comparison.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Case
     - Tree
     - Result
   * - ``turnaround``
     - commit 962e188
     - Passes. Bus A has 71 turns, 14 of them at 5 cycles, and bus B 156 turns, 7 at 5 cycles. On both buses our write data start 5.20 ns after the read data have left DQ, and no lane is driven twice.
   * - ``read_stop``
     - commit 962e188
     - Passes. All 2,048 words arrive in order on each of the three readers. The lowest free count is 16 of 512 on all three, so 12 words arrived after the gate had shut, as the crossing's stop level allows for, and 16 places were left. With the read word stage of bbe756d and ``READ_STOP`` 29 the lowest free count is again 16 of 512 on all three (13 words after the gate shut), and all seven planted faults behave as before.

The planted faults are in ``tb/dev/sdram/mutants.sh`` (``make -C tb/dev/sdram mutants``, about 6 min, outside CI). Each runs on a copy of the tree in the build folder and must fail with its message, or pass where the table says so.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Copy
     - Result
   * - ``READ_TO_WRITE`` 4 (``read_to_write_4``)
     - Passes with the same turns as the design (71 and 14, 156 and 7). The fault is equivalent. A turn change takes five cycles (STREAM, PICK, LOAD, CHECK, OPEN) before the next column command, so the parameter never holds a WRITE back today.
   * - PICK loads the next context itself, saving the LOAD cycle (``short_turn``)
     - Passes, the closest turn still at 5 cycles. Here ``READ_TO_WRITE`` is what holds the WRITE back.
   * - the same with ``READ_TO_WRITE`` 4 (``write_early``)
     - Fails. ``WRITE 4 cycles after a READ, 5 needed at CAS latency 3`` and ``DQ lane 1 driven by the controller while the parts hold it for read data`` on both buses (50 reports on bus A, 17 on bus B). Every word still reads back correctly.
   * - DQ release flop that never lets go (``release_stuck``)
     - Fails, ``DQ lane 1 driven by the controller while the parts hold it for read data`` on the first read.
   * - ``READ_STOP`` 0, so reads stop only past the FIFO's depth, that is never (``stop_none``)
     - Fails, ``client 0: read word offered to its full FIFO``.
   * - ``READ_STOP`` one word short of the words in flight (``stop_short``, 11 against 12 on 962e188, 12 against 13 since the read word stage)
     - Fails, ``client 0: read word offered to its full FIFO``.
   * - ``READ_STOP`` 600, beyond the FIFO's depth, so the gate never opens (``stop_past_depth``)
     - Fails, ``client 0: 0 of 700 read words`` on all three readers.

Not run: the testbench has not been run under Icarus or on the netlist, and it reads the crossing's FIFO ports and free count, so it needs the RTL. Of the scenes, ``smoke``, ``preload``, ``boot``, ``flash``, ``pll_loss``, ``resets`` and ``disrupt`` were run with the new model checks, the others and the full-grid runs were not, and the four-state run (Icarus, netlist) has not been repeated with the model.

Link eye testbench
------------------

``tb/dev/infra/tb_link_eye.sv`` checks that ``link_receiver`` centres the sampling point of each lane by itself, wherever the data sits against the forwarded clock. It drives the receiver at its pins from ``link_transmitter`` built with a skew and an eye. ``SKEW_NS`` delays both data lanes against the clock and ``LANE_SKEW_NS`` delays lane 1 further. Outside an eye of ``EYE_NS`` around the centre of each bit the line takes a new random value every 25 ps, one ``DELAYF`` step, so a sample taken there is random. Inside the eye the bit is clean, and the capture models have no setup or hold, so the eye seen at the ``DELAYF`` output is exactly ``EYE_NS``. ``set_drift`` moves the data of both lanes by a further delay while the transmitter runs.

The link domain is brought up in the order of the relock sequence, with steps of 160 ns (8 control cycles). The receiver runs at a reduced sweep and dwell:

.. list-table::
   :header-rows: 1

   * - Figure
     - Testbench
     - Product
   * - ``MAX_SAMPLES`` and samples per sweep
     - 32
     - 2,048
   * - Sweep period
     - 96 word times (3.2 us)
     - 7,500 word times (250 us)
   * - ``EYE_RUN_WORDS``
     - 64
     - 64
   * - ``EYE_DWELL_WORDS``
     - 160
     - 1,100
   * - ``EYE_MIN_TAPS``
     - 16
     - 16

A dwell holds a run of 64 idle words wherever it starts only while the last words of two such runs are at most ``EYE_DWELL_WORDS`` - 63 words apart. The testbench checks this on every transmitted word (97 allowed, 83 seen, since a sweep packet of 32 samples takes 19 word times on each lane).

A case with an eye of 0.45 ns (18 taps) or wider passes when all of these hold:

* ``locked`` rises within 997.5 us of the reset release. That is the training time of the interface specification at a dwell of 160 words, 128 (4 x 160 + 272) + 785 = 117,521 SCLK cycles of 8.33 ns (979.3 us), three sweep periods for alignment, deskew and the first good packet (9.6 us) and 8 SCLK cycles a tap as margin (8.5 us).
* Six sweeps then arrive in sequence, every sample and its first and last marks right.
* Six more arrive with the data drifted later by half the eye less 100 ps, and six more with it drifted as far earlier (0.5 ns each way for an eye of 1.2 ns). A tap at the centre of the eye keeps the data through both, and a tap near either edge does not.
* No CRC error, no loss of lock and no sample before lock.

An eye of 0.35 ns (14 taps) or narrower must not lock. The link is released twice, as the relock timeout would do, and any lock or sample within 997.5 us of either release fails the case (once in the CI cases). The testbench refuses eyes between 0.35 and 0.45 ns, because the tap grid can put them on either side of the minimum.

Icarus runs every case, because the ``DELAYF`` model delays with nonblocking assignments, which Verilator does not apply to pulses shorter than the delay, and the noise pulses are 25 ps. A case is named by its eye, skew and extra lane 1 skew in ps (``e1200-s0300-l1000``), is built with its own parameters, and three cases run side by side (``JOBS``).

.. list-table::
   :header-rows: 1

   * - Target
     - Cases
   * - ``make -C tb/dev/infra link_eye``, CI stage ``link-eye``
     - eye 1.2 ns at skews of 0 and 1.05 ns, eye 0.25 ns at 0.5 ns
   * - ``make -C tb/dev/infra link_eye_sweep``, outside CI
     - eye 1.2 ns at skews of 0 to 2.25 ns in steps of 0.15 ns, eye 0.6 ns at 0.3, 0.9, 1.5 and 2.2 ns, eye 0.45 ns at 0.7 ns, eye 1.2 ns at 0.3 ns with lane 1 1.0 ns later, eye 0.35 ns at 0.7 ns, eye 0.25 ns at 0 and 1.0 ns
   * - ``make -C tb/dev/infra link_eye_fixed``
     - the 16 skews of the 1.2 ns eye against a receiver without ``EYE_*`` parameters (``FIXED_DELAY_RECEIVER``)

``link_eye_fixed`` on commit 55c5872, before the receiver trained its delays, passes 2 of 16 skews in 95 s, because a fixed delay samples at the clock edge and keeps the data only while that edge is inside the eye:

.. list-table::
   :header-rows: 1

   * - Skew
     - Receiver with ``DATA_DELAY`` 0
   * - 0 and 2.1 ns
     - passes
   * - 0.15 to 0.45 ns and 2.25 ns
     - locks with good data, no sweep with the data 0.5 ns later, lock lost
   * - 0.6 to 1.35 ns
     - no lock within 696.5 us
   * - 1.5 to 1.95 ns
     - locks with good data, no sweep with the data 0.5 ns earlier, lock lost

Before the merge, the testbench's lock limit was 696.5 us, 128 dwells without the run of each tap that the specification adds, and its ``SCLK_NS`` was one edge clock period. Against the eye-centring receiver every case that must lock failed on it (``no lock 696.5 us after the reset release``). With the limit taken from the specification, ``link_eye`` passes 3 of 3 on commit a4654e7 and in CI (clean clone of 0ebe54c, 481 s). The 25 cases of ``link_eye_sweep`` pass on commit 2780078, whose link receiver is that of release 1.1 (25 passed, 0 failed, about 25 min with three side by side on a loaded machine). Every case that must lock locks 982.3 us after the reset release, 3 us after the fixed training ends, and the eyes of 0.35 and 0.25 ns do not lock in either attempt.

Showing that the checks fail
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Check
     - Planted fault
     - Result
   * - link CRC in the self-test
     - ``+break=crc``, one sweep sent with a bad CRC
     - 13 passed, 1 failed
   * - frame checks of ``rgmii_phy``
     - ``+break=fcs``, one byte of a frame flipped on the wire
     - bad FCS reported, 12 passed, 2 failed
   * - SDRAM timing
     - ``+break=trcd``, write one cycle after activate
     - tRCD violation reported, 13 passed, 1 failed
   * - SDRAM retention
     - ``+break=retention``, corruption off
     - retention error reported, 12 passed, 2 failed
   * - golden region
     - ``+break=golden``, page program at 0x000100
     - reported, 12 passed, 2 failed
   * - ``async_fifo``
     - copy of ``tbd_async_fifo`` whose read side keeps its pointer when closed
     - 681 mismatches, a word lost, 3 passed, 3 failed
   * - ``register_slice``
     - copy of ``tbd_register_slice`` with ``out_valid`` gated by ``clear``, as before the slice followed the FIFO, and a copy that ignores ``clear``
     - 5 passed, 3 failed for each
   * - ``antenna_sync``
     - copy of ``antenna_sync`` with the short-interval limit at P/4
     - 115 of 1,435 edges differ
   * - ``lane_array``
     - ``+break=z``, one z value changed in the testbench's copy
     - both the recursion check and the RTL comparison fail
   * - link eye testbench
     - ``make -C tb/dev/infra link_eye_fixed``, a receiver whose delay stays at tap 0
     - 2 passed, 14 failed, as in the link eye results
   * - idle rule of the link eye testbench
     - ``link_eye`` on case ``e1200-s0000`` with ``EYE_FLAGS`` set to 64 samples, and to 64 samples every 140 words
     - no idle run of 64 words within 97 words of word 62, and of word 138
   * - tap choice and minimum eye of the link eye testbench
     - stand-in receivers written in the build folder to try the testbench, one taking the second passing tap and one accepting any eye width
     - 1.2 ns at 1.05 ns and 0.6 ns at 0.3 ns lose every sweep after the drift earlier, 0.25 ns at 0.5 ns locks, while the stand-in that takes the middle tap passed all 25 cases
   * - ``bus_sync``
     - none, because it failed against the RTL of its first version (a source reset during an unanswered request)
     - that first run failed, and the held word without a reset passes (4 passed, 0 failed)
   * - ``wrap`` scene
     - the RTL of commit 1a73c3c, whose slot is the 16-bit rotation modulo 3
     - 354 passed, 20 failed
   * - row sequencer developer testbench
     - copies of ``row_sequencer`` without the wrap count, and with the wrap count reset by the update-domain reset
     - both fail on the backpointer slot of the rows after the wrap, 3 passed, 1 failed
   * - READ to WRITE rule and DQ hold of ``sdram_bus``, and the read FIFO check of ``sdram_pins_tb``
     - ``make -C tb/dev/sdram mutants``: a WRITE a cycle early, a DQ driver that stays on, and three stop levels (SDRAM turn-around and read stop)
     - each fails with its own message, and ``READ_TO_WRITE`` 4 alone is equivalent
   * - tRAS max in the developer SDRAM model
     - ``make -C tb/dev/sdram undrained``, the controller testbench with ``DRAIN`` 0, so that the reset in mid-write comes without a drain and is held for 30 us
     - ``bank 2 open longer than tRAS max`` reported and the testbench fails, which the target requires
   * - drain before an SDRAM domain reset
     - ``make -C tb/dev/infra mutants``: a copy of ``clock_reset`` with no domain in the drain mask, and a copy of ``reset_sequencer`` whose drain wait has no bound
     - ``SDRAM A reset rose before bus A was drained``, and ``SDRAM A reset did not go ahead with the SDRAM clock stopped``
   * - ARP reply time-out of ``rgmii_phy``
     - an image whose Ethernet ports were stubs that never transmit
     - no ARP reply reported on both ports
   * - coverage report
     - a unit run at 85.5% line coverage, the five scenes' annotation with the target at 92%, and the same annotation with one ``%`` marker changed to ``#``
     - reported below target, exit 1 each time, and the changed line named as not understood
   * - boot register replies
     - the ``flash`` scene against the RTL before its three fixes
     - 98 passed, 5 failed
   * - PROGRAMN window and next image
     - copy of ``boot_control`` whose timeout is half as long, under ``pll_loss``. Copy whose golden image jumps on ``REBOOT`` without the flag, under ``boot``
     - PROGRAMN at 1,001,497 ns against 1,960,000 to 2,040,000 ns in two configurations. PROGRAMN at 79,484 ns against 1,430,672 to 1,498,672 ns, and the later replies missing
   * - boot checks of the checker
     - ``model/tests/check_self.sh``: PROGRAMN late, missing and unexpected, the wrong next image, no result file, a changed, an extra and a missing flash page, a lost reply
     - each fails, and a lost reply to the update's ``REBOOT`` passes
   * - lane busy report
     - a hand-written file with one row busy for 1.23 of its period, and one with an unparsed line
     - both fail
   * - ``register_bus``
     - copy of ``register_bus`` that takes any nonzero sequence difference as new
     - late copy and the 32,768 boundary fail, 31 passed, 2 failed
   * - I/O-cell register check (``scripts/io_registers.py``)
     - ``tests/io_registers/planted.py`` (``make io-registers-planted``, a CI stage) on copies of the packed image: port A's TX_CTL output register moved into a fabric flop, port B's RXD[2] input register moved out, ``eth_a_txd[3]`` taken away, and the netlist cut in half
     - each copy fails (exit 1, 1, 1 and 2) and the unedited netlist passes, 5 passed, 0 failed
   * - hold figures of the timing report
     - copies of the seed 1 image run of commit 1a73c3c, one with the hold time of the update clock's worst endpoint raised from 0.231 to 0.900 ns in the SDF and one without the SDF, and the SDF of a routed link receiver with a line added that is not SDF
     - a hold slack of -0.310 ns and ``Timing: FAIL``, an error for the missing file, and the added line named as not understood
   * - worst-path listing (``scripts/worst_paths.py``)
     - ``tests/worst_paths/run.sh`` (``make worst-paths-test``, a CI stage) on the out-of-context FIFO: the SDF cut at a line and inside a line, an ``IOPATH`` renamed ``PATHPULSE``, the checks taken out, the report missing, the log's critical path made 90 ns longer and taken out, and ``--cross-unit-fails`` on the FIFO's status compare into its wrapper, then six single cells of the image's port crossings as the release 1.2 runs named them (``tests/worst_paths/units.py``, ``tests/cases/worst_paths/port_cells.json``), one with only built names and one whose source line is no process
     - every broken copy fails (exit 2, or 1 for the longer critical path and the cross-unit paths) and the unedited run passes, the four port cells get their units and the last two stop with an error, 15 passed, 0 failed (the script of commit 701fd96 fails five of the six cells)
   * - congestion report (``scripts/route_congestion.py``)
     - ``tests/route_congestion/run.py`` (``make route-congestion-test``, a CI stage) on the hand-written routed case in ``tests/cases/route_congestion/``: the netlist cut in half and missing, a ``ROUTING`` string one field short, a pip without its tile, a pip without its arrow, a strength that is a word, every ``ROUTING`` taken out, every placement taken out, and the router's progress stopped inside its table, without its table, ending with arcs left, with a row cut short and missing
     - every broken copy fails with exit 2 and the unedited case passes with its wire counts, busiest square, arc lengths and rip-up figures, 15 passed, 0 failed. With the field count and strength checks taken out of the script, the two matching cases fail
   * - full-rate cases of the binner developer testbench
     - ``make -C tb/dev/front mutants``, faults 23 to 26: the commit bank taken when the read is issued, an antenna update lost in a commit cycle, a one-sample sweep completing a sweep cut one short, and the output freed at its last read rather than its last word
     - each fails in its own case (back to back, row close after the last sample, short and long sweeps, output stalls), and the testbench of commit 166d6c3 passes all four
   * - binner flags set a cycle ahead (``make -C formal/binner``, a bounded check of every assertion in ``sweep_binner`` over 48 cycles from reset, at ``RANGE_BITS`` 2 and ``AZ_BITS`` 4)
     - five planted faults: the next execute worked out without the abort, ``complete_armed`` set while the next cycle executes, ``moved`` compared with the new antenna state on an unlocked switch event that keeps the row, ``moved`` compared with the crossing's word instead of the binner's input stage, and ``close_expired`` set one count before the close wait limit
     - each ends in a failed assertion and the design passes. The developer testbench reaches none of the first three. The check runs in ``make model`` and as CI stage ``binner-bmc``, and fails when ``sby`` or its solver is missing, on an error or an undecided result, and after 600 s
   * - link developer testbench, framer cases
     - ``make -C tb/dev/infra mutants``: the CRC compare without its top bit and without its bottom bit, a count limit of 2,049, lock dropped on the third bad sweep, count errors left out of the bad-sweep run, CRC errors not counted while both halves are full, and a sweep kept only when both halves are free
     - each of the first six fails in its case (CRC halves, count words, three bad sweeps, four bad sweeps of both kinds, full buffer at the minimum gap), and the testbench of commit 166d6c3 passes all six. The last fails the minimum-gap case, and the older traffic case too, because no fault was found that only a gap of 8 idle words rather than 16 shows
   * - link sweep buffer, read enable flops of the nibble blocks and the ``read_final`` flop
     - ``make -C tb/dev/infra mutants``, faults ``block_read_late`` (each block's enable taken from ``buffer_full[read_select]`` of the current cycle instead of the next) and ``final_single_missed`` (a single-sample sweep committed to the half in ``read_select`` not marked as ending at its first sample)
     - the first fails with the first sample of a sweep unknown or stale, the second with ``sample_last`` missing on the one-sample sweep, and each fires its own assertion in the buffer
   * - link deskew's word flops, which also load in the cycle that leaves a packet
     - two copies of the tree edited with sed (not part of ``mutants.sh``): ``second_word`` taken from lane 0's head instead of lane 1's, and the same change in the assertion's reference form alone
     - both fail ``make -C tb/dev/infra link``, the first on ``word 0000 differs from the held form 0200`` and on the testbench's lock check, the second on the assertion alone, whose ``ERROR`` line the target counts as a failure. A third copy that takes the head pair ahead of a pending second word passes, because both heads are never valid while a second word waits (each lane brings one word every four cycles)
   * - bus B controller's registered eligibility and place mask, and the normalizer's abandon without the command handshake
     - four copies of the tree edited by hand (not a script): eligibility not cleared after a command's last word, the first eligible place searched from the top, the normalizer's mask command left valid after it was issued, and a context's last-word flag set at a count of two
     - the first two and the last stop ``make -C tb/dev/sdram shortest`` on the controller's eligibility, choice and end flag assertions, the third stops ``make -C tb/dev/front normalizer_mask`` on the handshake assertion, and the unedited tree passes both
   * - crossing's copies of ``local_write`` and of the write FIFO's ready flag
     - two copies of the tree edited by hand (not a script): the FIFO's ready copy set instead of cleared when the read side drops, and ``local_write_copy`` cleared instead of set by a move to the orphans
     - the first stops ``make -C tb unit-async_fifo`` on ``ready copy differs`` in the block FIFO case, which is built with ``READY_COPY``, the second stops ``make -C tb/dev/sdram crossing`` on ``a copy of local_write or of the write ready differs`` for client 1, and the unedited tree passes both
   * - bus B's tied-off directions in ``tbd_top``
     - a copy of the tree edited by hand (not a script) in which place 2, the clutter write, is left out of the writing places
     - ``tests/run_case.sh smoke`` stops at 1,983 us on ``bus B moved a word the way its place does not use (write 00000100, read 00000000)``, and the unedited tree passes
   * - normalizer's counted ``pair_after`` and ``mask_word_after``
     - two copies of the tree edited by hand (not a script): the pair after counted up on odd cells instead of even ones, and the mask word after counted up at column 15 instead of 14
     - the first stops ``make -C tb/dev/front clutter_normalizer`` on ``pair_after 0 differs at cell 1``, the second stops ``make -C tb/dev/front normalizer_mask`` on ``mask_word_after 0 differs at cell 15``, and the unedited tree passes both

   * - row registers of the configuration, commit e90f200
     - copies edited by hand (not a script) in which the binner's watchdog limit, the extractor's scan threshold, the normalizer's ``row_zbias`` and the lanes' ``alpha_row`` follow their inputs in every cycle. The normalizer and lane runs use copies of ``tb_clutter_normalizer`` and of the lane array's ``small`` case that flip the low bit of ``ZBIAS`` or ``ALPHA`` every 777 cycles
     - ``make -C tb/dev/front sweep_binner`` stops on ``watchdog limit changed inside a row``, ``plot_extractor`` on ``threshold or video shift changed during a scan``, and the two copied benches on ``row settings changed inside a row`` and ``alpha changed inside a row``. The unedited RTL passes all four, the copied benches included
   * - configuration writes inside a row, reset after a loss of lock, ranges into port A (commit e90f200)
     - the testbenches of e90f200 run on the RTL of its parent 88940ab, and the binner also with only its watchdog part of the change
     - ``tb_sweep_binner`` fails on ``watchdog 1 expected 0`` at the ``LINK_WATCHDOG`` write inside a row, and with only the watchdog part on ``row closed with none expected`` and a first row after the reset reported good. ``tb_plot_extractor`` fails on the video packet from byte 78 on (shift 2 where 6 was taken) and on 547 detections against 549. ``register_bus_tb`` fails 2 of 41. All pass on e90f200
   * - first row after an update reset without lock (commit d7318d0)
     - ``tb_sweep_binner`` with a reference that judges a row opened by an edge after the reset like any other, on the RTL of edc4826. The case after a loss of lock now expects its first row good, and a new case resets after unlocked rows up to row 31 and lets the north edge bring lock
     - seed 1 fails on ``row 4/14 good 0, expected 4/14 good 1`` and ``row 5/0 good 0, expected 5/0 good 1``. Seeds 1 to 5 pass on d7318d0 (134 rows closed, 78 to 80 good). With the old reference the testbench failed on d7318d0 (``row 4/14 good 1, expected 4/14 good 0``)

The fault copies live in the build folder or in a copy of the tree outside it. The self-test faults are selected with ``+break=<name>`` on ``build/tb/unit/board_models/run``, and the lane fault on ``build/tb/unit/lane_array/run``.

Mask
----

Both sides of the land and blanking mask are built, and the cases below are checked at the pins by nine scenes of our own and the model's ``coast`` scene, at the reduced grid, where a mask row is 16 words and a page 2 KiB. Every scene loads its pages through the registers as a host would, and the model predicts every register reply, video and plot packet around the loads, switches and losses, within the timing rules of the model's documentation (Land, blanking and the mask). The first eight cases come from the counterexamples of the Murphi model of the page handover (Plane streamer and row sequencer, Land and blanking mask on bus B), the rest from the specification and the interface specification. The plan asks for each case to be seen failing on a copy of the RTL with its rule removed, and so far that has been done only for the resend of the antenna state (``resets`` and ``mask_switch_none``).

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Case
     - What it checks
     - Status
   * - open right after a loss
     - a refresh pause of SDRAM B (stopped refresh over the ``CONTROL_HZ``-scaled 30 ms) while page 0 is in use and a row reads it, then an open of page 0 in the first cycle after the loss and a row written at once. The open must be refused while bit 14 is set, and the row must not use the new words
     - not run. No scene can pause the refresh of SDRAM B, and after an SDRAM B reset the generator refuses an open for 10 us, because the outcome depends on when bit 14 clears
   * - switch with row 31 delayed
     - a switch from page 0 to none while the last row of the rotation waits for its sweep and for bus B. The late row must use page 0, and an open of page 0 must be refused until the report releases it
     - ``mask_north``, passes. Row 31 closes 8.5 us after north with the old setting. The open of the held page is not in it, because the generator refuses one while the page may be held
   * - two switches in a row
     - a switch from none to page 0, and a select of none before the first row of page 0 has left the slot. The second switch must wait a rotation and bit 4 stay set
     - in part: ``mask_two_switches`` passes. Switches take place at three norths in a row (none to page 0, page 0 to page 1, page 1 back to the held page 0), each selected 35 us after the north before, when row 31 has closed late and no row of the new setting has left the slot. Bit 4 and the held page are compared then and four rows later. A north that finds the previous switch still unreported is not run, because a whole rotation of rows leaves the slot between two norths and the generator refuses a north while the report may be outstanding
   * - overrun at the switch
     - the first row after north closes while the late row of the old rotation is still being normalized and is dropped. The old page must stay held
     - ``mask_overrun`` (60 us rows, row 31 held past north, row 0 dropped) passes, with the dropped rows declared to the model (Overrun scene below). The page stays held as specified, which was read from the received replies by hand
   * - loss while a switch waits
     - page 1 selected while page 0 is in use, and a select of page 0 with the setting at none, each followed by an SDRAM B reset before north, then the same with PLL lock loss. The waiting switch must be cancelled, the setting none, ``MASK_STATUS`` bit 18 set, and video and plots must match the model across the loss
     - ``mask_loss_waiting`` (both SDRAM B cases) and ``mask_pll_waiting`` (both lock-loss cases, a boot scene with no antenna, so no video), pass
   * - switch to none with the late row
     - page 0 in use and a select of none, with row 31 held in the binner past north. Row 31 must read page 0 and row 0 nothing, page 0 must be held until the report and then released, and a later open, load and select of page 0 must take effect
     - ``mask_switch_none``, passes. Row 31 closes 8.5 us after north. Row 0 leaves the slot about 110 us after row 31 at this grid, so the two reports do not meet inside one antenna transfer as in the review case
   * - loss at a row edge
     - an SDRAM B reset whose loss is counted two control cycles after the antenna state of a row edge changed, while that state crosses. The new loss count must follow at once, and the reopen assertion must stay silent
     - ``mask_switch_none`` with ``+sdram_b_reset_at_edge=-820:2``, passes. A copy of the tree that sends the antenna state only when its antenna fields differ stops at the reopen assertion
   * - loss while a row waits
     - an SDRAM B reset (``CONTROL`` bit 10) and, separately, a refresh pause while a row with page 0 waits in the slot. The row must give ``z = 0`` in every cell and write no clutter row
     - in part: ``mask_resets`` resets SDRAM B twice while rows of a page are in flight, passes. The rows around a reset are exact rows, so a cut-off row is not told apart from one that used its mask. The refresh pause is not run
   * - late words after a given-up read
     - normalizer developer testbench, because no scene can hold bus B past the time-out without a close: the mask read client held for 2**17 cycles and then released. The next row must take its own mask words and drop the late ones, and the same for the clutter read
     - clutter read passes in ``tb_clutter_normalizer`` on commit 94c63e8 (five seeds) and fails on a copy without the owed count. Mask read passes in ``make -C tb/dev/front normalizer_mask normalizer_mask_late_clutter`` (Normalizer mask testbench below)
   * - reopen after an SDRAM B reset
     - an assertion in the RTL that the update domain holds the new loss count when bus B's update-side crossing reopens, run in every scene with an SDRAM B reset
     - the assertion is in ``tbd_top`` and stayed silent in ``mask_resets`` (two SDRAM B resets), ``resets`` and ``coast``
   * - load completions at a refresh pause
     - a refresh pause with a load row write still in the crossing, then an open, a full load, a close and a select of the same page. The close must wait for the old write, and the page must read back as loaded
     - not run, no scene can pause the refresh
   * - load, read-back and select
     - a whole page loaded and read back word for word, selected, with land and blanking bits in several rows, classes enabled one at a time. Video and plots compared with the model, the page load time measured
     - ``mask_load``, passes, with blanking, land and both enabled in scans 0, 1 and 2 and three rows read back. The load time is below
   * - unmasking a blanked sector
     - a sector masked for three scans with sea present, then unmasked. The first unmasked scan gives ``z = 0`` in the sector and no plot comes from it, compared with the model
     - the model's ``coast`` scene, with the sector silent for three scans and unmasked when it transmits again. The sector matches the model, and the scene fails later, at the row of its SDRAM B reset (below)
   * - refused requests
     - select of an empty page after power-up, select of a loading page, open of the page in use, waiting and held, ``MASK_DATA`` with no load and while busy, close with a row missing, read while a row is half appended, each with its status bit
     - ``mask_refused``, passes, every refusal followed by ``MASK_STATUS``, with a 12-word command that runs past a row and a read row with half a row appended. ``MASK_DATA`` while busy is not in it, because busy clears within microseconds
   * - requests on both ports
     - one ``MASK_DATA`` command sent on both ports (appended once), and a select and an open of the same page in one control cycle (only one accepted)
     - in part: ``mask_load`` sends a ``MASK_DATA`` write and a ``MASK_DATA`` read on both ports, passes. A select and an open from the two ports in one cycle is not run, because the generator refuses commands whose two orders leave different registers
   * - resets in mid-load
     - each of the control (through PLL lock loss), update and SDRAM B resets in the middle of a load, with an access in the first cycle after each, with the outcomes of the interface specification
     - ``mask_resets`` (update resets with loss count 0 and 2, SDRAM B resets between read-back and select and in mid-load) and ``mask_pll_loss`` (lock loss between read-back and select and in mid-load), both pass, each with a command in the first cycle after the reset
   * - read-back while in use
     - a read-back of the page in use while the normalizer reads it, with the model comparison unchanged
     - ``mask_load``, rows 23 and 13 of page 0 read back while it is in use, passes

The control side has developer checks of its own. ``make -C tb/dev/host mask_page`` builds ``tb/dev/host/tb_mask_page.sv``, where ``register_bus`` and ``mask_control`` run at a grid of 8 rows by 256 cells (16-word rows) and the commands go straight into port A. Bus B is a behavioural model that takes load rows and read-back commands four deep and can hold completions, load words and read words. The testbench checks, in this order:

* ``MASK_STATUS`` 0x0004_0000 after reset, and the refusal bits of a select of an empty page and of a ``MASK_DATA`` write with no load open
* a whole page loaded, a data write past the last row refused, a close refused while bit 17 is set, then the page loaded again and closed, with every word compared in bus B
* row 5 read back word for word, a duplicate ``MASK_DATA`` read that returns the next word in every position and leaves the position
* a select waiting for north and read back from ``MASK_SELECT``, the switch at north, a switch to none that holds page 0 and refuses its open, and a second switch that waits at north until the report releases the page
* a loss with load writes still owed: both pages empty, the setting none, the loss count counted, an open refused until the report shows the new count, and the close of the next load refused until the old writes complete (counterexample 8, seen from the control side)
* a read-back given up at a loss while its words are held, and a second read-back accepted behind it. The words of the first arrive while the second is waiting, and the buffer must hold only the second row (counterexample 6 for the read-back client)
* a close of the crossing while a load row is stalled halfway: busy and bit 13 clear at once, no row is counted, and a whole load after it closes normally

``make -C tb/dev/host register_bus`` also reads 0x060 to 0x064 in one command, reads ``MASK_DATA`` three times as a data port and again as a duplicate, writes it twice under one sequence number (appended once), and reads one register past it (status 3). ``make -C tb/dev/infra clock_reset`` checks that the control side of the mask crossing is closed before every SDRAM B reset and that the reset gives one loss pulse in the control clock, where power-up gives none.

The assertion of counterexample 7 is in ``tbd_top``. When bus B's update side reopens after a close, the loss count of the last antenna state in the update domain must equal the control domain's. It runs in every scene, and ``resets`` resets SDRAM B in mid-traffic.

Three more assertions in ``tbd_top`` bound both mask crossings (design review K3). Counted in control cycles, the antenna state in the update domain may differ from the control domain's, the report in the control domain from the update domain's, and the loss count in that report from the control domain's count, for at most 40 cycles in a row. Cycles in which either side of the crossing is in reset or closed do not count. A crossing that sends its word only on a change, as before K3, misses a second change during a transfer and then stays behind, which trips the bound. The loss count's round trip is what lets an open after a loss through within the reset's 160 cycles.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Run
     - RTL
     - Result
   * - ``mask_page``
     - commit 4b738d1
     - Passes
   * - ``mask_page``
     - commit 4b738d1 with the switch at north taken without the report
     - Fails, ``second switch taken before the first was reported``
   * - ``mask_page``
     - commit 4b738d1 with the owed load writes never counted
     - Fails, 3 errors, among them the close accepted with the old writes owed
   * - ``mask_page``
     - commit 4b738d1 with every read-back word taken, the owed count of a given-up read left out
     - Fails, the second read-back returns the words of row 2
   * - ``mask_page``
     - commit 4b738d1 with the close of the crossing left out of the load row
     - Fails, the model sees load words without a command after the reopen
   * - ``register_bus``
     - commit 4b738d1
     - Passes
   * - ``register_bus``
     - commit 4b738d1 with ``MASK_DATA`` stepped like an ordinary register
     - Fails, status 3 for the ``MASK_DATA`` reads
   * - ``resets`` scene
     - commit 4b738d1
     - Passes, 429 passed, 0 failed, the assertion silent
   * - ``resets`` scene
     - commit 4b738d1 with the antenna state resent only when its antenna fields differ
     - Fails. The assertion stops the run at 9,700,167 ns with ``bus B reopened with loss count 0 in the update domain, 1 in the control domain``
   * - ``mask_host``, ``mask_resets``, ``resets``, ``smoke`` and ``mask_load`` scenes
     - commit eea5cc2
     - Pass (160, 390, 429, 162 and 288 passed), every assertion silent, and silent too in the two failing host scenes. ``mask_resets`` ran with a build of the testbench a few minutes older, which differs only in a message, an unused constant and a cast
   * - ``mask_host`` scene
     - commit eea5cc2 with the antenna state sent only when a field other than the loss count differs
     - Fails. The assertion stops the run at 1,297,560 ns, 40 control cycles after the loss count of the first SDRAM B reset changed, with ``antenna state 018000804 not in the update domain 40 control cycles after it was set``
   * - ``mask_host`` scene
     - commit eea5cc2 with the report sent only when its switch number differs
     - Fails. The round-trip assertion stops the run at 1,297,560 ns with ``loss count 1 not reported back 40 control cycles after it was counted``, ahead of the report crossing's own, which counts from the later change in the update domain
   * - ``mask_load`` scene
     - commit eea5cc2 with the report sent only when its loss count differs
     - Fails. The report crossing's assertion stops the run at 901,000 ns, after the first switch at north, with ``mask report 4 not in the control domain 40 control cycles after it was set``

The first four planted faults of ``mask_control`` and ``register_bus`` above are in ``tb/dev/host/mutants.sh``, which catches all 13 of its faults on commit 8ed59c1. Not run: any of these testbenches on the netlist or under Icarus.

Before the control side of the mask was built, the update side ran in the top-level testbench with the mask setting forced at the binner's antenna input (page 0, both classes) and page 0 loaded through the SDRAM B model's backdoor, from a copy of ``tb_top`` outside the tree. On the RTL of commit 128afe5 the smoke scene passes the model comparison with a page of zeros (162 passed, 4,869 bus B read words against 3,885 without the mask). With every land bit set and only land enabled, every video byte from rotation 2 on is 0, and the comparison fails, as it must when the model is given no mask. The report and its crossing were not checked in those runs.

Mask scenes
~~~~~~~~~~~

.. list-table:: Mask scenes on the RTL of commit 70ed94d
   :header-rows: 1
   :widths: 16 52 12 20

   * - Scene
     - Content
     - Simulation
     - Result
   * - ``mask_load``
     - page 0 with land and a silent sector loaded before lock, one row on both ports, three rows read back (one of them with a ``MASK_DATA`` read on both ports while the page is in use), blanking, land and both classes selected in turn, craft on land and at sea, 3 scans
     - 257 s
     - passes, 288 passed
   * - ``mask_refused``
     - every refusal of the interface specification that the generator allows, each followed by ``MASK_STATUS``, then the page in use and a waiting page refused an open, 2 scans
     - 167 s
     - passes, 263 passed
   * - ``mask_resets``
     - page 1 in use, an update reset in mid-load, an SDRAM B reset between read-back and select and another in mid-load, an update reset in mid-load with the loss count at 2, each followed by a command in the first control cycle after it, 3 scans
     - 241 s
     - passes, 390 passed
   * - ``mask_north``
     - land across north, none to page 0 and page 0 to page 1 at the norths of scans 2 and 3 with row 31 held in the binner, 3 scans
     - 277 s
     - passes, 303 passed
   * - ``mask_pll_loss``
     - boot scene: a select refused after power-up, a load, read-back and lock loss before the select, a lock loss in mid-load, each followed by a command at the first receive clock edge after the control reset, then a load and a select that waits for a north
     - 42 s
     - passes, 99 passed
   * - ``coast``
     - the model's scene: a coast and a silent sector under the mask, unmasked when it transmits again, an SDRAM B reset and a reload, 6 scans
     - 474 s
     - fails on 70ed94d, 498 passed, 2 failed. First mismatch ``port a rotation 6 row 10: video differs from byte 165`` (24 against the model's 23, and two more bytes one apart), the next-scan visit of the row that was open at the SDRAM B reset of scan 4. The sequencer queued a clutter completion for a row that never wrote its clutter row, so the next row's completion set its tag (``runs/coast-clutter-tag.md``). Passes on 34d2a09, 500 passed

On commit 34d2a09, with that sequencer fix, the binner and sweep buffer changes and the mask merged with them, ``mask_refused``, ``mask_resets`` and ``mask_north`` were run again and pass with the same counts (263, 390 and 303 passed), and ``coast`` passes (500 passed). ``mask_load`` and ``mask_pll_loss`` run in CI.

``mask_load`` and ``mask_pll_loss`` are CI stages of their own, which adds about 5 min of simulation in the heavy slots. The others run in the coverage run (``MASK_CASES`` of ``tb/Makefile``), because together they would take CI well past its 20 minutes. ``coast`` is therefore not a CI stage and cannot go into ``tests/known_misses.txt``, which lists stages, so its miss is kept here. On the same commit ``smoke`` (162 passed), ``resets`` (429), ``disrupt`` (816) and ``commands`` pass, and the reopen assertion stayed silent in every scene above.

Five more scenes cover the review cases that had not been run (``doc/design_review.rst``, M2, M3, D4 and K3). They were written from the specification and the interface specification, and the first four joined ``MASK_CASES``.

.. list-table:: Later mask scenes on the RTL of commit 77aff57, testbench of commit 258a55f
   :header-rows: 1
   :widths: 16 52 12 20

   * - Scene
     - Content
     - Simulation
     - Result
   * - ``mask_loss_waiting``
     - page 0 in use, page 1 loaded and selected, an SDRAM B reset in row 9 before the switch. Page 0 loaded again in scan 2 and selected from none, and a second reset in row 24 before north. Land masked in scan 0 only, a craft over the land and one at sea, 3 scans
     - 271 s
     - passes, 346 passed
   * - ``mask_pll_waiting``
     - boot scene: page 0 loaded and selected, a lock loss while it waits and a select refused after it, then page 1 selected, cancelled by a select of none, selected again and cancelled by a second lock loss
     - 32 s
     - passes, 89 passed
   * - ``mask_two_switches``
     - none to page 0, page 0 to page 1 and page 1 to the held page 0 at the norths of scans 1, 2 and 3, each selected 35 us after the north before, with row 31 held in the binner past all three norths, 3 scans
     - 256 s
     - passes, 308 passed
   * - ``mask_switch_none``
     - an SDRAM B reset moved to two control cycles after the edge of row 13 while page 0 is in use, page 0 loaded again and selected, a switch to none at the north of scan 2 with row 31 held, then page 0 opened, loaded and selected again, 3 scans
     - 256 s
     - passes, 341 passed. The loss is counted at 2,340,100 ns, two control cycles after the edge at 2,340,000 ns
   * - ``mask_overrun``
     - 60 us rows, bad sweeps outside rows 28 to 31 of scan 1 and row 0 of scan 2, page 0 in use in scan 1 and a switch to none at the north of scan 2 with row 31 held, 2 scans
     - 98 s
     - listed miss, see below. The model comparison fails on the dropped row's flags (196 passed, 2 failed on 494e4a8)

Each of the four passing scenes was seen to fail on a bad input. For each of them a copy of the run folder had two predicted replies changed in ``expected.txt`` to what a broken switch would give, and ``tbd_model check`` on the copy failed on exactly those two replies while the unchanged folder passed. ``mask_switch_none`` also failed on a planted copy of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Scene
     - Bad input
     - Result
   * - ``mask_loss_waiting``
     - after the first reset, ``MASK_STATUS`` with bit 4 still set and ``MASK_SELECT`` still 0x302, as if the waiting switch had survived the loss
     - fails, 344 passed, 2 failed (``reply line 110 differs``, ``reply line 111 differs``)
   * - ``mask_pll_waiting``
     - after the first lock loss, ``MASK_STATUS`` with bit 4 set and ``MASK_SELECT`` 0x101
     - fails, 87 passed, 2 failed
   * - ``mask_two_switches``
     - at row 0 of scan 2, page 0 no longer held (0x0A0E for 0x0A4E), and the select of the held page refused (``MASK_SELECT`` 0x302 for 0x101)
     - fails, 306 passed, 2 failed
   * - ``mask_switch_none``
     - page 0 released at north (0x0200 for 0x0240 at row 0 of scan 2) and still held four rows later (0x0240 for 0x0200)
     - fails, 339 passed, 2 failed
   * - ``mask_switch_none``
     - a copy of the tree outside the repository whose ``tbd_top`` sends the antenna state only when its lock, rotation or azimuth differ, run to 2.7 ms
     - passes on 48ad7f3, 198 passed, 0 failed, with rows 0 and 2 of scan 2 declared as overruns and ``+row_packets``. On 258a55f the reopen assertion stopped the run at 2,343,522 ns with ``bus B reopened with loss count 0 in the update domain, 1 in the control domain``

``mask_overrun`` was seen failing on its undeclared overruns: without the two ``overrun`` lines the testbench fails on ``rotation 3 row 0 dropped as an overrun, which the scene does not declare`` and the model comparison on that row's flags (196 passed, 2 failed). The testbench of 258a55f moves the held command's force and release into two tasks shared with ``+first_cycle_commands``, and ``mask_resets`` passes on it as before (390 passed, four commands in the first control cycle after their resets).

Overrun scene
~~~~~~~~~~~~~

The lanes take 84 us a row at the reduced grid, so ``mask_overrun`` shortens rows to 60 us and keeps most of them invalid with bad sweeps. Only rows 28 to 31 of scan 1 and row 0 of scan 2 are valid, and row 31 is held in the binner until 5.5 us after north. Row 0 closes while row 31 still waits for the lanes and is dropped. Row 0 then holds the lane stage for its prefetch, so row 2 closes while row 1 waits and is dropped too, and the scene declares both (``overrun = 2 0`` and ``overrun = 2 2``).

Every closed row gives one video packet on both ports (78 each), the dropped rows with flags 0. That includes rotation 3 row 0 (the dropped row) and rotation 0 row 2 (an overrun at start-up, before the first north), for which the RTL sent no packet before the sequencer queued its dropped rows.

The model takes the declared rows as dropped, invalid rows with flags 0, and the testbench fails the run if the sequencer drops any other row or a different number. The link relocks twice during the runs of bad sweeps, as the model also predicts, and in those relock windows the checker takes the image's row flags. ``MASK_STATUS`` bits 7:6 are left out of the comparison there too. Read from ``received.txt``, ``MASK_STATUS`` is 0x0200_0240 35 us into row 1 of scan 2, so page 0 is still held after row 0 was dropped, and 0x0200_0200 in row 4, which is what the specification asks for. The scene is in ``MASK_CASES``.

A scene turns on testbench options in ``# testbench:`` lines, which ``tests/run_case.sh`` passes to the simulator. Every option needs the RTL, and a netlist run fails a scene that asks for one.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Option
     - Effect
   * - ``+first_cycle_commands``
     - After a ``CONTROL`` write that resets the update domain or SDRAM B, the next command of the same port is sent right behind it and held in that port's command FIFO from the reset request until the reset ends. The register bus must register its arrival in the first control cycle after the reset, or the run fails. After a PLL lock loss the next command goes out at the first receive clock edge after the control reset, because that reset empties the FIFOs. The model's prediction does not depend on the move, because the generator leaves bit 14 out of the comparison and refuses opens for 10 us after these resets.
   * - ``+binner_hold=<north>:<offset_ns>:<length_ns>``
     - The sweep stream into the binner is held from ``offset_ns`` after that north (0 is the first, a negative offset is before it) for ``length_ns``, so the last sweep of row 31 is binned after north and the row closes late. The hold must start inside a sweep and end after north, and the row must close after the hold, or the run fails. ``mask_north`` holds from 39 us before north for 45 us, and row 31 then closes 8.5 us after north, inside the binner's close wait of 8 NR update cycles (18.6 us).
   * - ``+sdram_b_reset_at_edge=<offset_ns>:<cycles>``
     - The scene's one SDRAM B reset is held in its port's command FIFO and let go ``offset_ns`` after the next ACP edge that starts a row. The control domain must count the loss exactly ``cycles`` control cycles after the antenna state of that edge changed, while that state is still crossing to the update domain, or the run fails. The offset stands for the fixed time from the FIFO to the loss count (about 1.2 us), so a change of that time fails the run rather than moving the loss. ``mask_switch_none`` lets go 820 ns before the edge and asks for 2 cycles.

   * - ``+row_packets``
     - Every row that the binner closes must close once, be counted once in ``ROWS_VALID`` or ``ROWS_INVALID`` (the count that comes with its announcement to the extractor) and give exactly one video packet on each port, read back from ``received.txt`` at the end. Rows closed from 400 us before an update reset to its end, and rows closed in the last two row periods and 400 us, may lack a packet. Declared overrun rows (the model's ``overrun`` key) are checked in every run: each row dropped by the sequencer must be declared, and ``ROWS_OVERRUN`` must count as many as the scene declares. See Update-side scenes.
   * - ``+mask_host=<case>:<n>``
     - The testbench's own host runs a case after the ``n``-th SDRAM B reset of the scene (``stream``, ``lost``, ``race``) or after the ``n``-th restart of the board oscillator (``stream_control``), counted from 0 (Testbench host below).

The first two options were seen failing on bad input: a ``CONTROL`` reset write with no command behind it on its port (``did not arrive in the first control cycle``), and a hold of 30 us that ends before north. A short scene with an update and an SDRAM B reset before lock passes with the first option (31 passed), the reads that the model sends after the resets arriving in the first control cycle. The third option failed ``mask_switch_none`` with an offset of -2,000 ns (``the loss was counted -57 control cycles after the row edge, 2 wanted``).
The fourth is seen failing in Testbench host below.

The first runs, on a trial merge of the two sides taken before commit 128afe5, failed from the first valid row of scan 1 on. In ``mask_load`` the first mismatch was ``port a rotation 2 row 9: video differs from byte 17``, and ``mask_refused`` failed the same way (203 passed, 60 failed). The normalizer read page 0 row 9 at 0x0019090, the page's word address, while bus B's commands carry byte addresses, so it took backpointer words as its mask, and a row that was never masked in the model gave ``z = 0`` in the RTL. Register replies and read-backs matched, because the load and the read-back both use byte addresses. With the normalizer's address changed to ``NAZ*NR*50 + page*NAZ*NR/4 + row*NR/4`` in a copy, ``mask_load``, ``mask_refused``, ``mask_resets`` and ``mask_north`` passed, and commit 128afe5 of the update side makes the same change.

Preloaded mask
~~~~~~~~~~~~~~

A preloaded scene can start with a mask page in use (``mask_preload`` in the model's documentation). The page words come with the other bus B stores in ``preload_b.hex``, at the page's word addresses. At the ``mask_preload`` event the testbench sets ``mask_control`` by hierarchical assignment, on the same control clock edge as the antenna state of the ``preload`` event: that page loaded and the other empty, the setting of the event with switch number 0, no switch waiting, no page held, loss count 0 and ``MASK_STATUS`` bit 18 clear. The rows written stay at 0, as in the model. The setting enters the antenna word at once, so the binner takes it with the rotation and azimuth of the run's first row. The testbench then checks that every row of the run, in the preloaded rotation or the next, closes with that setting in ``row_mask`` of the binner, and fails a run in which no row was checked. Like the other preloads, this needs the RTL.

Note that the model comparison cannot see a missing preload. The model masks the page from power-up, so every masked cell holds 0 in the preloaded clutter map, and a preloaded run visits each row only once. An unmasked cell whose stored value is below ``CMIN`` is seeded from its data with ``z = 0``, which is exactly what the mask gives, and the two would part only at the next visit of the row. The row check of the testbench is therefore what fails a bad preload.

.. list-table:: Preloaded mask, testbench of commit 2f26d02
   :header-rows: 1
   :widths: 24 46 30

   * - Run
     - Content
     - Result
   * - ``tests/run_case.sh mask_preload``
     - reduced grid from the stores after three scans, rows 28 to 31 and 0 to 7, page 0 in use with both classes, a coast across north with a craft on it, a silent sector in rows 2 to 4 and two craft at sea
     - passes, 26 passed, 12 rows checked, 67 s of simulation
   * - the same with ``dut.u_mask.setting`` left at none in a copy of ``tb_top``
     - bad input
     - fails with 12 errors, the first ``row 28 of rotation 4 closed with mask setting 00000, 01110 preloaded``, while the model comparison passes (26 passed)
   * - the same with the ``mask_preload`` line taken out of ``timeline.txt``
     - bad input, no setting in the RTL and no row check
     - passes the model comparison (26 passed), which shows the blind spot above

``smoke`` (162 passed) and ``preload`` (28 passed) pass with the same testbench, and ``make lint`` passes. ``mask_preload`` is not yet a CI stage and is not in ``MASK_CASES``. The new lines parse under Icarus 13.0, but the testbench as a whole does not, because Icarus stops at the assignment pattern of ``config_row`` in ``tbd_top`` and at a chained ``substr().atohex()`` in ``tb_top``, so no Icarus run was made.

The two full-grid scenes (``release/full_grid_60rpm`` and ``release/full_grid_63rpm``) now run with a mask in use, so that the busy fraction of the lanes is measured with the mask read in every row. Both have a coast in rows 200 to 599 over cells 900 to 1,023, 25 dB above the sea, and a silent sector in rows 1,000 to 1,005. Page 0 covers both and is preloaded with both classes enabled, and the targets near north at cells 300 and 700 stay clear of it. Because ``mask_preload`` is only for preloaded scenes, both scenes now start from the model's stores after two scans, at row 24 of scan 2, and run 2,032 rows, the most that a preload allows (``NAZ`` - 16). The last 16 rows still cross north, and every row now has a full scan of predecessors, where before only the last 16 had. Rows 0 to 23 of a scan are no longer run, and the antenna locks by backdoor instead of through its interval filter. The model writes each scene in about 20 s, with 0.57 GB of bus A stores and 0.45 GB of bus B stores, and now predicts plots (4 packets at 60 rpm and 2 at 63 rpm, where the last two at both rates come from the two craft near north). The figures in the table of cases and in the release records are those of the earlier scenes from power-up without a mask.

The full-grid runs with the mask were only started. Both scenes were generated on commit 2990600, and the 60 rpm scene ran for about 13 min of wall time with ``LANE_BUSY=1`` before it was stopped, reaching 39.1 ms of device time at about 21 s per ms on a loaded machine. A run of ``release/full_grid_preload`` with ``STOP_NS`` beside it ran at about the same rate, so the slowdown against the release records comes from the load and not from the mask. A whole run would take about 6 h at that load. The first 68 rows, cut from ``expected.txt`` with the received frames as they stood, pass the model comparison (138 passed, 0 failed, video of both ports and the two register replies). ``lane_busy_report.py`` gives 36,902 busy cycles against 53,680 (0.687) on all 66 timed rows, as without the mask. Those rows lie before the coast and the sector, and the testbench's summary line with the count of checked rows was lost when the simulator was stopped. The 63 rpm scene was only generated, and neither scene has run to the end.

Page load time
~~~~~~~~~~~~~~

The testbench counts the control cycles that the register bus spends on each executed ``MASK_DATA`` write of 16 words, from its first cycle in the receive state to the last byte of its reply, and prints them at the end of the run. It was 193 cycles for every one of the 32, 64, 74 and 136 such writes in ``mask_load``, ``mask_refused``, ``mask_pll_loss`` and ``mask_resets``. That is the 88 bytes in, one cycle of checks, 16 write cycles and the 88 bytes out. The host guide derives the product's page load time from it.

Not run for the mask: any scene on the netlist or under Icarus, the planted faults that the plan asks for (one rule removed from a copy of the RTL for each case), a whole CI run with the new stages, and the full grid to the end (Preloaded mask).

``make model`` runs the handover model with the streamer and register models. Its two mask runs and eleven planted variants passed on commit efc3dbe, and the whole target passed on commit 9db0807 (Plane streamer and row sequencer, Model of the page handover).

``make -C tb/dev/host mask_control mask_control_product`` tests ``mask_control`` on its own, at the testbench grid and at the product grid. A model of bus B's control-side crossing stands in for the bus, with four commands and 512 words of room, completions, read words with gaps, a stall and a close, and the update domain's report follows the setting and the loss count 12 cycles late unless the test holds it. The testbench fetches register values as the register bus does, two cycles before the read strobe, and checks the load and read-back addresses as the byte addresses that the SDRAM controller decodes (page 0 at 0x0006_4000 on the testbench grid). It covers the unit's share of the "refused requests" and "resets in mid-load" cases and of counterexamples 1, 2, 3 and 8, and the cases of design review rows K1, K2, K6, K8 and K10 that the unit decides. Bus B, the register bus and the update domain are not part of it.

Both grids pass on commit 7089e1c, with 75,992 checks at the testbench grid and 14,950,790 at the product grid (7 s of simulation). The testbench first ran against the RTL with word addresses and with the read value taken in the cycle after the strobe, and failed on both, at the first load command (0x0064000 for an expected 0x0019000) and at the first word read back. Both expectations were wrong for this bus and register bus, and were changed. Six planted faults of ``mask_control`` in ``tb/dev/host/mutants.sh`` are each caught:

.. list-table::
   :header-rows: 1

   * - Fault
     - First error
   * - a loss also cancels a row that has started into the crossing
     - the row cut by the loss never goes in whole
   * - words of a read-back given up at a loss are kept
     - the next read-back returns the words of the row given up
   * - an open is accepted while the loss count is not reported
     - ``MASK_STATUS`` after the refused open
   * - page 1 placed one page too high
     - the address of the first load command of page 1
   * - the close of the crossing leaves the owed completions
     - bit 13 still set after an SDRAM B reset
   * - an open of the held page is accepted
     - ``MASK_STATUS`` after the refused open

Testbench host
~~~~~~~~~~~~~~

Some host behaviour that the interface specification gives an outcome for cannot be written as a scene, because the generator refuses anything whose outcome depends on bus B's timing. For these cases ``tb_top`` has a small host of its own, turned on with ``+mask_host``. It sends commands that the model never sees, checks their replies against the interface specification, and keeps those replies out of ``received.txt``. The model still predicts the radar traffic and the scene's own commands around them, so the video, the plots and every scene reply are compared as usual.

The host must not disturb the sequence rule for the scene's commands. Each of its commands therefore carries the resync flag and the sequence number 1,000 below the last scene command sent, so it executes, and the next scene command is still new. The one exception is the ``MASK_DATA`` read that goes out on both ports, which needs a new number without the resync flag. It uses the number 16,384 above the scene's, and the host resets the register bus's number with a resync read before the scene sends again. The testbench fails the run if a scene command is sent in between. The scene must leave port B to the host, because every reply on port B goes to the host. The opens that must execute in the first cycle after a reset go on port A, like the scene's first-cycle commands, and are picked out by their sequence number.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Case
     - What the host does
     - Expected, from the interface specification
   * - ``stream``
     - opens page 0 in the first control cycle after an SDRAM B reset, held in port A's command FIFO through the reset, then sends rows 0 to 9 as one 16-word command each with a ``MASK_STATUS`` read after each, one command every 4 us, reads ``STATUS``, and sends a close. Once ``STATUS`` bit 4 is set and busy is clear it opens page 0 again, sends all 32 rows, one every 4 us, waits for bits 12 and 13 to clear, closes and reads row 7 back
     - rows 0 to 3 go into the crossing, row 4 waits with busy set, the words of rows 5 to 9 are refused (bit 17, rows written stays 5), ``STATUS`` bit 4 still clear, the close refused. The second open is accepted, the page written and loaded, and row 7 reads back as written (design review K9)
   * - ``stream_control``
     - the same, with the open sent at the first RXC edge after the control reset of a PLL lock loss
     - the same
   * - ``lost``
     - waits for ``STATUS`` bit 4 after an SDRAM B reset, loads page 0 as above, asks for row 20, and sends one ``MASK_DATA`` read of 16 words on port A and 1 us later on port B under one sequence number. Port A's reply is dropped. The host then asks for the row again with command 4 and reads it
     - port B's copy answers with status 1 and word 0 of the row in all 16 places, and the second read-back returns row 20 as written (design review K7)
   * - ``race``
     - opens page 0 in the first control cycle after an SDRAM B reset, writes row 0 with new words, and reads it back as soon as busy clears, while bus B is still initialising, so the write and the read-back wait in the crossing together. Once ``MASK_STATUS`` bit 13 is clear it reads the row back again
     - the first read-back's words are free and only counted as new, old or neither. The second returns the new row (design review K6). The run fails if bit 13 was already clear at the first read-back, because the case would not have arisen

The scenes are ``mask_host`` (``lost`` after its first SDRAM B reset and ``race`` after its second, 2 scans), ``mask_host_stream`` (``stream``, 1 scan) and ``mask_host_control`` (a boot scene with ``stream_control`` after a lock loss).

.. list-table:: Testbench host on the tree of commit eea5cc2
   :header-rows: 1
   :widths: 22 44 34

   * - Run
     - Result
     - Status
   * - ``mask_host``
     - 160 passed, 0 failed, 0 testbench errors, 189 s of simulation. In ``race`` the first read-back came with bit 13 set and returned the 16 old words, so bus B served the read-back ahead of the write. The second returned the new row
     - passes, in ``MASK_CASES``
   * - ``mask_host_stream``
     - 94 passed in the model comparison, 6 testbench errors, 102 s. Rows 0 to 7 all went into the crossing with busy clear, row 8 waited with busy set and row 9 was refused, with ``STATUS`` reading 0x0000_006D (bit 4 clear) after the last row. The close was refused, and the load after bit 4 passed
     - failed on eea5cc2, where the host expected four rows in the crossing. With the count of eight in the interface specification and the host's check, and a row waiting in the buffer not yet counted in bits 31:20, it passes on the merged tree (94 passed, 0 testbench errors, 119 s), in ``MASK_CASES``
   * - ``mask_host_control``
     - 3 passed in the model comparison (the reply before the lock loss), 6 testbench errors, 25 s. The open went out at the first RXC edge after the control reset and was accepted, and the rows behaved as in ``mask_host_stream``, with ``STATUS`` reading 0x0000_0061 (bit 4 clear) after the last row. The close was refused, and the load after bit 4 passed
     - failed on eea5cc2 for the same reason, and passes on the merged tree (3 passed, 0 testbench errors, 32 s), in ``MASK_CASES``

The eight rows are what the RTL does. Four commands fill the memory of the crossing's command FIFO and four more its read-side places, which take words whether or not the controller does, and at the full grid the write FIFO with its places is full after eight rows too. The count of four that design review K1 had put into the interface specification and the streamer document left the places out, so the documents now say eight. Bits 31:20 count a row once it is in the crossing, which the interface specification now says, so the waiting ninth row reads 8.

The host's checks were seen failing on bad input:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Planted fault
     - Result
   * - copy of ``mask_control`` whose read-back command addresses the row after the one asked for, under ``mask_host``
     - 19 testbench errors, while the model comparison still passes (160 passed): row 7 after the load, port B's duplicate (16 words, the word 0 of row 21 in place of row 20's), row 20 read again after the lost reply, and row 0 after bit 13 cleared each differ in all 16 words

The row checks of ``stream`` fail on the present RTL, as above. The copy lives in the build folder, outside the tree. ``+mask_host`` has not been run under Icarus or on the netlist, which it refuses. The host's opens go on port A because a ``force`` on ``command_valid[1]`` in ``tbd_top`` did not hold in Verilator 5.046 (port B's open executed during the SDRAM B reset with the force in place), so ``+first_cycle_commands`` would not hold a command behind a reset written on port B either. No scene does that today.

A refresh pause of SDRAM B at the pins (design review K1 and K2) is still not run, and we did not add a testbench means for it, for two reasons. The SDRAM clock is one net for both controllers and the SDRAM sides of every bus B crossing, and the controller has no clock enable, so pausing bus B alone with the PLL locked would need forces on the controller's internal state. More importantly, the model has no event for a refresh pause, so from the loss on it would predict the pages, the setting and the rows that read the mask wrongly, and the comparison would fail for the rest of the scene. A pause at the pins therefore needs a new scene event in the model, with the monitor's scaled 30 ms and the time-outs of the rows in flight, before the testbench can add one. The unit testbench of ``mask_control`` covers both cases below the pins.

Ethernet host cases
~~~~~~~~~~~~~~~~~~~

The Ethernet port's receive ring, its counters, the register map and the link state are checked at the pins by a second testbench host, turned on with ``+eth_host=<case>,...``. It starts 500 us after power-up, once the scene's start-up writes are answered, and runs its cases one after the other. Port B belongs to it in every case but ``drops``, and the counters of port B are read on port A, so that the host's own reads do not move them. Its commands carry on from the scene's last sequence number without the resync flag, so every command is new under the sequence rule, and a command that is executed again comes back as a duplicate or out of order. The scene must send nothing after the host starts, and the testbench fails the run if it does. The PHY model checks every reply of every scene against the command's sender (the host's MAC, IPv4 address and port 7000).

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Case
     - What the host does
     - Expected, from the interface specification and the host interface document
   * - ``ring``
     - sends 200 reads of the 16 counters (12-byte payload, first address 0x020) on port B, queued at once, so the PHY sends them back to back with the 12-byte minimum gap, and collects replies until none has come for 200 us
     - every reply is the first to its number, from the burst, with status 0, opcode 0x81, count 16 and 16 values. ``RX_PACKETS`` rises by the number answered and ``RX_DROPPED`` by the rest. At least one frame must find the ring full, or the case did not arise
   * - ``ring_mask``
     - the same with 200 ``MASK_DATA`` writes of 16 words (88-byte entries in the ring, which do not divide 2 KiB), with no load open
     - the same, with opcode 0x82 and first address 0x064. The words are refused by ``mask_control``, which the host does not look at
   * - ``arp``
     - sends 200 broadcast ARP requests for port B's address back to back
     - ``RX_PACKETS`` rises by the number of ARP replies and ``RX_DROPPED`` by the rest
   * - ``preamble``
     - sends a read of ``ID`` with RX_ER asserted in one byte (``RX_CTL`` low at the falling edge of RXC), once for each of the seven preamble bytes and the SFD, 50 us apart, then a clean read of ``ID``
     - only the clean read is answered (0x54424401). ``RX_PACKETS`` +1 and ``RX_DROPPED`` +8
   * - ``ranges``
     - waits for ``STATUS`` bits 6:0 to be set, reads every steady register alone, then for each start address from 0x000 to 0x06F sends the 16 reads of count 1 to 16 back to back, followed by reads of the counters, the port counters, ``STATUS`` and ``MASK_STATUS``
     - status 0 when every address of the range is listed, or the first address is a data port (0x052, 0x064), and status 3 otherwise. Steady registers return what they read alone, and that is the table's reset value where the table gives one and the scene does not write it. Counters lie between the reads around their batch, and ``STATUS``, ``LANE_BUSY``, ``ROW_PERIOD`` and ``MASK_STATUS`` equal one of them. Values of the data ports are not compared
   * - ``drops``
     - reads ``STATUS`` on port A while port B's PHY link is down, and near the end of the scene, in a gap of 30 us with no packet on either port, reads ``TX_DROPPED`` of both ports on port A
     - ``STATUS`` bit 6 clear. ``TX_DROPPED`` of port A is 0, and that of port B equals the packets that port A sent and port B did not, which must be at least one

The scene event ``phy_down`` (model document, Scene files) takes a PHY's link down, either with the in-band link bit at 0 while RXC runs (``status``) or with RXC stopped (``clock``). Frames to that port wait in the PHY model. From 200 us after the event until ``phy_up`` the PHY model fails the run on any plot or video packet that the port sends, since the image sees a stopped RXC within 4,096 control cycles. A port that has had a good frame keeps its link for 2\ :sup:`24` control cycles after the in-band bit falls, so for ``status`` the window then opens that much later. The model lets that port lose packets from 20 us before the event to 100 us after its end.

The scenes are ``host_ring`` (``ring`` then ``ring_mask``, 1 scan), ``host_arp`` and ``host_preamble`` (no scan after north), ``host_ranges`` (2 scans), ``host_link_down`` (port B's in-band link bit at 0 from power-up, with no frame sent to it, two scans with targets) and ``host_rxc_stop`` (port B's RXC stopped from 2.5 ms to 6.34 ms, one rotation, two scans with targets). They form ``HOST_CASES`` in ``tb/Makefile``, run by ``make -C tb host-cases``, and are part of the coverage run.

.. list-table:: Ethernet host cases, on the RTL of commit 88940ab and after the mends
   :header-rows: 1
   :widths: 20 56 24

   * - Scene
     - Result on 88940ab
     - Status
   * - ``host_ring``
     - model comparison 91 passed. Counter burst: 135 commands answered, 13 further replies replayed or out of the burst (numbers 53 to 59 and later with status 1 or 2), ``RX_PACKETS`` +154 and ``RX_DROPPED`` +46. ``MASK_DATA`` burst: 38 answered, 52 replayed or out of the burst (one to number 38,223), ``RX_PACKETS`` +88 and ``RX_DROPPED`` +112. 13 replies on port B went to addresses made of old payload bytes, for example MAC 0e:0a:74:3c:0e:0b, IP 127.57.14.12, port 35378. 104 s
     - fails on 88940ab. Passes on 59f8178, 91 passed, 0 failed
   * - ``host_arp``
     - model comparison 27 passed. 196 of 200 requests answered, ``RX_PACKETS`` +200, ``RX_DROPPED`` +0. 29 s
     - fails on 88940ab. Passes on 59f8178, 27 passed, 0 failed
   * - ``host_preamble``
     - model comparison 27 passed. All eight reads with RX_ER in the preamble or SFD were answered, ``RX_PACKETS`` +9, ``RX_DROPPED`` +0. 31 s
     - fails on 88940ab. Passes on 59f8178, 27 passed, 0 failed
   * - ``host_ranges``
     - model comparison 155 passed. 117 of the 1,792 ranges with the wrong status, all status 3 for starts 0x021 to 0x02F whose range reaches 0x030 to 0x03C (0x02F count 2 among them), and no wrong value. 164 s
     - fails on 88940ab. Passes on b74a7d1, 155 passed, 0 failed
   * - ``host_link_down``
     - model comparison 158 passed. ``STATUS`` read 0x0000_0039 at 503 us, bit 6 clear, yet port B sent all 72 packets that port A had sent by 8.63 ms, and 78 over the whole run, with ``TX_DROPPED`` 0 on both ports. 161 s
     - fails on 88940ab. Passes on 59f8178, 137 passed, 0 failed
   * - ``host_rxc_stop``
     - model comparison 158 passed. ``STATUS`` read 0x0000_003F at 2.80 ms, bit 6 clear, yet port B sent 30 packets while its RXC was stopped and all 72 of port A's by 8.63 ms, with ``TX_DROPPED`` 0 on both ports. 218 s
     - fails on 88940ab. Passes on 59f8178, 158 passed, 0 failed

Every one of these fails on the RTL of commit 88940ab in the way the check expects, which is the bad input that shows each check failing, and passes once the receive ring, RX_ER, ARP, register range and packet tee mends are in. The value checks of ``ranges`` have not been seen failing there, because every range with status 0 returned the right values. The table check was seen failing on a copy of ``host_ranges`` that writes ``ALPHA`` 225 at start-up (``register 010 reads 000000e1, the table gives 000000e0``). A range value that differs from its register's own read has not been planted, so that comparison has not been seen failing.

Not run: any of these cases under Icarus or on the netlist (``+eth_host`` needs the RTL), a PHY link that goes down with ``status`` after good frames, and a frame with RX_ER after the SFD at the pins.

Normalizer mask testbench
~~~~~~~~~~~~~~~~~~~~~~~~~

``tb/dev/front/tb_normalizer_mask.sv`` runs ``clutter_normalizer`` on its own at the testbench grid, against rules written into the testbench from the specification (Clutter map and normalizer, Land and blanking mask, Rows and their mask read). It holds SDRAM B's clutter rows and both mask pages, and serves the clutter and mask reads in command order with random gaps, as the crossing does, so the words of a read that was given up still arrive ahead of the next row's. Before each row starts, the testbench works out every ``z`` and every clutter value that the row must write. In the cycle after each start it scrambles the setting, loss count, azimuth and configuration inputs, so a value that is not taken with start shows up.

Each row is also checked for its number of clutter reads, mask reads and writes, for the mask row address of its page and azimuth, and for exactly one ``mask_finished`` pulse. That pulse must not come before the last mask word of a read that completes, must come 2**17 cycles after the last bus B transfer when the read times out, and within 16 cycles of a new loss count when the row is marked. A marked row must finish without waiting for the time-out.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Rows
   * - no mask read
     - setting none, none with both classes enabled, and a page with no class enabled
   * - classes and pages
     - 36 rows over land only, blanking only and both, on pages 0 and 1, including rows 0 and 31, with random bias, clip and shift and gaps in the mask, clutter and write streams
   * - seeding
     - a seeding row with both classes, then its next visit with no mask, whose cells that stored 0 are seeded
   * - below ``CMIN``
     - stored values from 0 to 15 in a row with land enabled and in a row with no mask
   * - invalid row
     - no start for 600 cycles while the setting, azimuth and loss count change. No transfer, ``z`` or ``mask_finished``
   * - drained row
     - ``seed`` set and ``update`` clear, with setting none and with a page. The count of ``z`` is checked but not their values, and a read is allowed but not required with a page
   * - time-out
     - the mask read held after 5 words, then after none on a seeding row. The 80 cells fed keep their ``z`` and the rest give 0, and no clutter row is written. The held words arrive behind the next row's command, or while no row runs, and must be dropped
   * - loss count
     - a count that differs at start, one that changes before the first mask word, and one that changes after 9 words, once the ``z`` of cells 0 to 143 has come out. A count that changes after the mask read has returned, or in a row with no mask read, must leave the row alone
   * - close
     - ``mask_read_close`` after a timed-out and after a marked row, with words still owed. The next row must take its own words
   * - slow mask words
     - about one mask word every 60 cycles, so the feed waits for each
   * - reset
     - the update reset with the close of bus B in the middle of a row with mask words owed, then a start in the first cycle after it
   * - late clutter words
     - ``normalizer_mask_late_clutter``: the clutter read held after 40 of 128 words with the mask row in. The row seeds cells 80 to 255, writes nothing, and the next row drops the 88 late words

Bus B takes byte addresses, as the clutter row read has always used, and every mask row read is checked against the byte address of the specification's layout.

.. list-table:: Results
   :header-rows: 1
   :widths: 35 65

   * - Run
     - Result
   * - ``normalizer_mask``, seeds 1 to 5, RTL of 94c63e8
     - the checks other than the address pass, 67 rows and 58 to 60 mask reads per seed. The address check fails at the first mask read: ``mask read at 00191f0``, which is page 0 row 31 as a word address, where bus B expects 0x00647C0
   * - ``normalizer_mask``, seeds 1 to 5, RTL of commit e593c01 (byte addresses since 128afe5)
     - passes, 67 rows and 58 to 60 mask reads per seed. No cycle of back-pressure from the normalizer was seen on the mask stream
   * - ``normalizer_mask_late_clutter``, seeds 1 and 2, both RTL versions
     - passes
   * - ``mutants``, RTL of 94c63e8
     - 35 of 36 caught and one listed as equivalent, as before. Each of the ten mask faults (27 to 36) is caught. The ignored loss count is seen only by the timing of the marked row, because a held read then times out with the same ``z``

The stage ``normalizer-mask`` runs both targets in CI. The testbench has not been run under Icarus or on the netlist, the normalizer's line coverage was not measured with it, and the mutants were not run again on e593c01. The normalizer's own back-pressure on the mask stream was never exercised, because its ready stays high whenever a word can arrive.

Update-side scenes
------------------

Five scenes check what the update side sends around update resets, overruns and ``VIDEO_SHIFT`` writes. Near an update reset or a loss of lock the checker takes the image's own rows and lets packets go, so the model comparison alone cannot see a lost or repeated packet there, and the scenes run with ``+row_packets``. They were written from the specification (Binning, Row flow) and the interface specification (Registers, Outcomes of resets at the ports). ``make -C tb update-cases`` runs them, and they are in the coverage run's ``CASES``. The first four failed on the RTL of commit 88940ab and pass on b74a7d1, which has the mends: ``update_cut`` 154 passed, ``update_overrun`` 156, ``update_video_shift`` 189 and ``update_reopen`` 158, none failed and no testbench error. ``update_first_row`` fails on the RTL of commit edc4826 and passes on d7318d0, whose binner has the mend.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Scene
     - Case and rule
     - Result on the RTL before the mend
   * - ``update_cut``
     - lock lost at a missing pulse of row 4 of scan 0, so the rows after it are invalid and leave the lanes at once. An update reset reaches the image 1.5 us after the edge that closes row 10, while that row's packet goes into the port buffers. Row 10's packet may be lost, row 11 (open at the reset and reopened) and every later row must give one packet on each port
     - fails, 2 testbench errors: ``rotation 1 row 11 closed at 2280145 ns and sent no video packet`` on ports a and b. Model comparison 154 passed, 0 failed, 168 s
   * - ``update_overrun``
     - rows of 61, 61, 63 and 52 us after row 9 of scan 1, so row 13 closes while row 12 still waits and is dropped (``overrun = 1 13``). Row 13 must give a packet with flags 0, and rows 14 to 18 compute with the scan 0 rows of their window, all valid (flags bits 12:8 at 0x1F)
     - fails, 2 testbench errors (``rotation 2 row 13 closed at 6057145 ns and sent no video packet`` on ports a and b), and model comparison 144 passed, 12 failed: row 13 missing and rows 14 to 18 differing from byte 10 on both ports, whose flags bits 12:8 read 0x00, 0x10, 0x18, 0x1C and 0x1E. The dropped row was the declared one (1 overrun seen). 172 s
   * - ``update_video_shift``
     - ``VIDEO_SHIFT`` written 32 times in scan 1, alternately 9 and 2, each 0.7 us later in its row than the one before, from 70 us after the close of row 0. Every video packet must be at one shift, old or new
     - fails, model comparison 183 passed, 6 failed: rows 25, 26 and 27 of rotation 2 on both ports. Row 25 has cells 0 to 21 at shift 9 and 34 on at shift 2, row 26 cells 2 to 106 at 2 and 110 on at 9, row 27 cells 6 to 186 at 9 and 188 on at 2 (cells that read the same at both shifts in between). 160 s
   * - ``update_reopen``
     - four pulses missing after row 20 of scan 0, so lock is lost and row 20 closes invalid, then an update reset 150 us after that row's first edge with no pulse coming. The visit must close once, and the first row to open is row 21
     - fails, 4 testbench errors: ``rotation 1 row 20 closed a second time``, counted a second time, and a second video packet of it on ports a and b. Model comparison 158 passed, 0 failed, because the second packet is invalid and zero inside the reset window. 185 s
   * - ``update_first_row``
     - four pulses missing after row 16 of scan 1, so lock is lost by the time-out. An update reset reaches the image 7.2 us after the edge that opens row 31, 112.8 us before north, so no row opens. The north edge declares lock and opens row 0 of scan 2, which no reset touches and which must close valid with its two sweeps. Its two ACP intervals are 70 us, so it closes 20 us after the full window of the relock ends and 12.8 us after that of the reset (model documentation, Checking), and its flags are compared with the model's
     - RTL of edc4826: fails, model comparison 154 passed, 2 failed (``rotation 3 row 0 line 143: video differs from byte 11`` on ports a and b, flags 0x0000 where 0x0001 is expected), no testbench error, 258 s. Bus A took 92,160 writes against 94,208 on d7318d0, one row of scores fewer. On d7318d0 it passes, 156 passed, 0 failed, no testbench error, 264 s

The overrun margins come from the lanes. On the RTL of 88940ab the video packets of rows 9 to 12 leave 84.28 us apart, the lanes' time for one row, and a row leaves the waiting slot when the lanes finish the row before it, a few microseconds before that row's packet leaves. Row 12 closes 6.8 us after row 10's packet leaves, so row 11 has left the slot, and row 13 closes 25.4 us before row 11's packet leaves, so row 12 still waits. The ACP intervals stay inside the lock window, with the first 30.5 us interval 25 control cycles above half the filtered period of 60 us and every later one at least 2.3 us inside, and every edge keeps 5 us from every sweep, which the generator checks.

A copy of ``smoke`` with ``+row_packets`` passes on that RTL (162 passed, 0 testbench errors, 79 closed rows checked), so the check holds on a clean scene. ``update_cut`` with its reset 60 us after the row edge, where no packet is cut, also passed (158 passed, 0 testbench errors).

In ``update_video_shift`` 26 packets on port a were whole at one shift in rows where the two shifts give different bytes, and 16 of them used the shift that the generator did not pick and passed as the other alternative. The checker does not hold the image to a particular row boundary, only to one shift a packet.

Not run: a ``THRESHOLD`` write during a row's scan at the pins, because the checker has no alternatives for plots yet (model documentation, Limits). The extractor's developer testbench covers it. None of the five runs under Icarus or on the netlist.

Release runs
------------

These are make targets in ``tb/Makefile``, outside CI.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Target
     - Run
     - Status
   * - ``make -C tb full-grid``
     - ``tb/top/full_grid.sh``: the two full-grid scenes with ``+lane_busy``, which records the update cycles the lanes were busy on each row and the cycles between row closes. ``tb/top/lane_busy_report.py`` prints the last 16 rows and fails if any row's busy time reaches its period. Dropped rows show in the model comparison. The two scenes run side by side, and each needed about 3.2 h in the release run, at about 85 us of device time a second.
     - Passes in the release run on commit dcd6fbb (``runs/release-1.0.md``), the two scenes side by side in 11,768 s and 11,312 s, with the figures of the cases table. It first passed on the RTL of commit a75c795.
   * - ``make -C tb coverage``
     - the eight committed scenes with ``--coverage-line``, each configuration of a boot scene a run of its own, merged, annotated and reported per RTL file by ``tb/top/coverage_report.py``, which fails below 90% in total. A line counts as covered when the simulation reached it, and the report also gives how many covered lines have a branch point that never was hit and the share of lines with every point hit. A file without coverage data counts as its statements, all uncovered, and an annotation line that the report does not understand fails it.
     - Passes at 94.9% (3,661 of 3,859 lines) in the release run on commit dcd6fbb (``runs/release-1.0.md``), all eight scenes passing under coverage, 245 covered lines with a branch point never hit and 88.5% of lines with every point hit. Before that it passed at 95.0% (3,681 of 3,875 lines) on the RTL of commit b13b2fa, all eight scenes passing under coverage. 241 of the covered lines have a branch point that was never hit, and 88.8% of lines have every point hit. The eight files below 90% are the ones without coverage data (``clock_pll``, ``clock_reset``, ``eth_port``, ``eth_rgmii_tx``, ``link_core``, ``link_receiver``, ``sdram_client_slices``, ``lane_multiplier``), which hold only instances and continuous assignments. The first run of the corrected report, on the tree that adds the boot scenes (parent commit a75c795), gave 95.2% (3,595 of 3,776 lines) in 23.6 min, with ``boot_control`` at 99.3% and ``register_bus`` at 92.0%. Until this run the report left out every line hit a million times or more and every partly covered line, which is how it gave 85.7% for the five datapath scenes (1,973 of 2,301 lines at commit 834beee). Read the corrected way, coverage data of those five scenes on the RTL of commit a75c795 gives 91.3% (3,454 of 3,782 lines). Read the old way, this run gives 91.7% (1,988 of 2,169 lines).
   * - ``make -C tb netlist-smoke``
     - ``smoke`` on the netlist that Yosys writes after ``synth_ecp5`` at the testbench grid, with the fabric cell models and the project's primitive models. Internal probes are left out (``NETLIST``).
     - Passes, 166 passed, 0 failed, in the release run on commit dcd6fbb (175 s of simulation). Earlier it passed on netlists synthesized before and after the register slices of commit bc831a8 (545 s of simulation, about 22 min in all, ``runs/netlist-sim.md``), and on a netlist of commit b13b2fa (715 s of simulation). It first stopped at time 0 because the DP16KD model refused the 512 x 36 pseudo-dual-port mode that ``synth_ecp5`` uses for 14 RAMs. The model now has that mode, checked against a reference array and against an RTL memory and its own netlist.
   * - ``make -C tb four-state``
     - ``tb/top/four_state.sh``: the netlist under Icarus from power-up to 60 us, checking every 1 ns that all 30 output pins and all 67 tristate enables are 0 or 1 wherever driven, and that the run goes at least 5 us past the last reset release. Icarus 13 cannot parse the RTL (``inside``, named structure literals), so this run uses the netlist.
     - Passes in the release run on commit dcd6fbb (every reset released at 12,759 ns, checked to 60,000 ns), and before that on both netlists of the time of commit bc831a8 and on a netlist of commit b13b2fa. Seen failing (70,880 unknown samples) on a netlist copy with the reset and power-up value of two flops removed. The flop models start at their reset value, so this run finds undriven nets and unknowns from the primitive models, not a register without a reset in the RTL.

Open items and weaknesses
-------------------------

* Of the 181 lines that the coverage run misses, 50 are in the files without coverage data. Most of the others cannot be reached from the pins or never run in simulation: the default arms of state machines, functions that are only evaluated at elaboration (the hypothesis table checks of ``lane_core``, the remainder table of ``row_sequencer``), the case arms of the register bus's address check, which Verilator does not count because the function is called from a continuous assignment, and the register bus paths listed below. The row overrun and drop path of ``row_sequencer`` and the restarts around it (about 20 lines) run only when a row closes before the lanes have finished the one before, which no scene of that run does (``update_overrun`` does, and was not in it), and neither does a scene send a frame with a broken preamble or misalign the link lanes after lock.
* The PHY model sends RXC and its data together, as the interface specification now asks, and drives RXC a fixed lag late to stand in for the clock network of the FPGA, which the zero-delay RTL does not have. The capture margin therefore comes from the timing budget and the capture testbench of ``tb/dev/eth``, not from the pin-level scenes.
* The flash model covers single-bit SPI only.
* The update-domain reset has no pin-level first-cycle access. The control-domain reset (PLL lock loss) is exercised only in boot scenes, which carry no radar traffic, so the datapath's restart after it is not compared with the model.
* The boot scenes run the update timeout at 2 ms (``BOOT_TIMEOUT_S`` of 2 with ``CONTROL_HZ`` of 50,000), so the 120 s default is checked only as a parameter value. The device's configuration logic is the testbench's: the next boot address of each image, the fallback to the golden image and a one-page stand-in for the update bitstream with a CRC of its own, none of which is the device's real multiple boot.
* Some register bus paths cannot be reached from the pins and are covered only by the ``register_bus`` unit testbench: a command whose bytes stop (the receiver hands over only whole, checked frames), a reply held up for 65,536 cycles (the transmitter always drains the reply FIFO), and a command under 8 bytes (the port drops it).
* The developer testbench ``tb/dev/host/tb_boot_control`` failed at commit a75c795 because it loaded the trial flag into the flash model at time 0, before the model's own initial block cleared its sector table. The model no longer has that initial block. Its Makefile does not rebuild a testbench when only its sources change.
* The X check runs only under a four-state simulator, and Icarus runs only on the netlist.
* The MDIO slave and the PHY's link-down behaviour in mid-frame are checked only through the image's traffic.
* The link transmitter of the scenes sends a clean eye, so every delay tap passes and training sets both lanes to tap 64. Narrowed eyes, training under traffic and an eye too narrow to lock are checked only by ``make -C tb/dev/infra link`` (Icarus, with unknown bits around every data edge and a dwell of 100 words), and the netlist run of that testbench covers the clean eye only. That testbench also checks that each of its nine trainings ends exactly the specification's number of SCLK cycles after the reset release.
* ``register_bus`` checks its datapath defaults against ``tbd_pkg``, not against the register table itself.
* ``eth_a_mdio`` and ``eth_b_mdio`` are driven by the MDIO masters, but the netlist smoke test and the four-state run have not been repeated since they were added, so the four-state run has not yet checked their driver enables. The netlist runs leave out the testbench's relock count and first-cycle probes.

* ``eth_a_mdio`` and ``eth_b_mdio`` are never driven, so synthesis makes them inputs and the four-state run has no driver to check there. The netlist runs leave out the testbench's relock count and first-cycle probes.
* The link eye testbench runs a dwell of 160 word times with 32-sample sweeps, not the product's 1,100 with 2,048. At full size a sweep packet takes 1,027 word times on each lane, so the last words of two idle runs of 64 are 1,091 words apart, more than the 1,037 that a dwell of 1,100 allows. A dwell that starts 10 to 63 words before a packet therefore sees no whole idle run, which happens at 54 of the 7,500 start positions of a sweep period, and such a tap inside the eye fails and can split the run of passing taps. A dwell of at least 1,154 word times holds a run wherever it starts.
* The testbench drives the relock order itself, so the timeout of ``link_relock`` is not checked against the training time here. Drift during training, a ppm offset, lane skew beyond one case and a setup and hold window at the capture are not tried.
* The testbench host's commands carry the resync flag under a number that the scene has used or will not reach, which the host rules of the interface specification do not allow a real host. The register bus treats them as any resync command, so the sequence rule for the scene's own commands is unchanged, but duplicates and late copies of scene commands near a host case would no longer be told apart, and no scene may combine them.
* A ``force`` on ``command_valid[1]`` of ``tbd_top`` does not hold in Verilator 5.046, so a first-cycle command behind a reset written on port B would execute during the reset. Every scene writes its resets on port A.
* The full-grid runs of the releases up to 2.1 started from power-up, covered one scan after north and produced no plot. The scenes now start from preloaded stores with a mask, and have not yet run to their end. Plots and backtracks at the full grid come only from the preloaded run, whose stores and tags were loaded by backdoor rather than written through the pins. Link faults, resets and drifting clocks at the full grid are left to the reduced-grid scenes.
