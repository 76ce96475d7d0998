Interface specification
=======================

The image talks to five things on the board: the receiver board's video link, the antenna's ACP and ARP lines, two Ethernet PHYs, two SDR SDRAM buses and the boot flash. The host sees it only through UDP on either Ethernet port. This document gives what is seen at every pin, packet and register. The rules of the datapath are in ``doc/specification.rst``, pins and banks in ``doc/pin_plan.rst``.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Standard
     - Function
   * - ``clk25``
     - in
     - 1
     - LVCMOS33
     - 25 MHz board oscillator, on a PLL input pin
   * - ``link_clk``
     - in
     - 1
     - LVDS
     - forwarded link clock, 240 MHz, DDR (the port is the true pin of the pair)
   * - ``link_data``
     - in
     - 2
     - LVDS
     - link data lanes, 480 Mb/s each (true pins of their pairs)
   * - ``acp``, ``arp``
     - in
     - 1 each
     - LVCMOS25
     - azimuth change and reference pulses, active high
   * - ``eth_a_*``, ``eth_b_*``
     - 
     - 
     - LVCMOS25
     - RGMII of each PHY (below), plus ``mdc``, ``mdio``, ``phy_reset_n``, ``phy_int_n``
   * - ``sdram_a_*``, ``sdram_b_*``
     - 
     - 
     - LVCMOS33
     - SDR SDRAM bus of each plane store (below)
   * - ``flash_cs_n``, ``flash_dq[3:0]``
     - inout
     - 5
     - LVCMOS33
     - boot flash, clock through the configuration clock pin
   * - ``programn_out``
     - out
     - 1
     - LVCMOS33
     - open-drain drive of the PROGRAMN pin, low to reconfigure

RGMII ports of each PHY (``x`` is ``a`` or ``b``): ``eth_x_txc``, ``eth_x_tx_ctl``, ``eth_x_txd[3:0]`` out, ``eth_x_rxc``, ``eth_x_rx_ctl``, ``eth_x_rxd[3:0]`` in. The transmit clock leaves through an ODDRX1F edge-aligned with the data, and the PHY adds its internal 2 ns transmit clock delay. The PHY's receive clock delay must be turned off, so RXC and its data also change together at the pins, within 0.5 ns of each other. The clock network of the FPGA then delays RXC by about 2 ns towards the middle of the data. ``eth_x_mdc`` and ``eth_x_mdio`` are the PHY's clause 22 management interface (see `PHY management`_). ``eth_x_phy_reset_n`` is held low for 10 ms after power-up.

SDRAM ports of each bus (``x`` is ``a`` or ``b``): ``sdram_x_clk``, ``sdram_x_cke``, ``sdram_x_cs_n``, ``sdram_x_ras_n``, ``sdram_x_cas_n``, ``sdram_x_we_n``, ``sdram_x_ba[1:0]``, ``sdram_x_addr[12:0]``, ``sdram_x_dqm[3:0]`` out and ``sdram_x_dq[31:0]`` inout. Each bus is two x16 parts of 512 Mbit (4 banks, 8,192 rows, 1,024 columns), 128 MiB at 32 bits, run at 100 MHz with CAS latency 3 and burst length 1 (the controller streams column commands). Every SDRAM pin register sits in the I/O cell of its pin and runs on the rising edge. Read data passes a static input delay of 1.95 ns and is captured on the fourth rising edge after the READ leaves its register, which holds for a clock-and-data round trip of 1.85 to 7.15 ns. The refresh counter also counts the two refreshes of initialisation. The byte address ``A`` of the plane layout maps to column ``A[11:2]``, bank ``A[13:12]`` and row ``A[26:14]``.

Video link
----------

The receiver board sends a 240 MHz clock and two data lanes, each at 480 Mb/s double data rate. Each lane carries 16-bit words, most significant bit first, one word per 16 bit times. Word ``k`` of the stream goes on lane ``k mod 2``, and the two words of a lane pair are sent in the same bit times. Between packets both lanes send the idle word 0x00FF, whose rotations are all distinct from it, so a lane finds its word boundary by looking for eight consecutive idle words.

.. list-table:: Sweep packet
   :header-rows: 1

   * - Word
     - Content
   * - 0, 1
     - start words 0xA55A on both lanes, which also deskew the lanes
   * - 2
     - sweep sequence number, incrementing by one and wrapping
   * - 3
     - sample count, ``2 * NR`` (2,048)
   * - 4 to ``3 + 2 NR``
     - samples, range order, unsigned
   * - ``4 + 2 NR``, ``5 + 2 NR``
     - CRC, high word first

The CRC is CRC-32 with polynomial 0x04C11DB7, initial value 0xFFFFFFFF, no reflection and no final inversion, over words 2 to ``3 + 2 NR``, most significant bit first. A sweep packet is ``2 NR + 6`` words, or ``NR + 3`` word times of each lane (2,054 words, 1,027 word times and 34 us of the 250 us sweep period at full size). The link must be idle for at least 8 words between packets, and on each lane a run of at least 64 idle words must begin in every ``NR + 76`` word times (1,100 at full size). At 4,000 sweeps a second every packet is followed by about 6,470 idle word times, so the rule holds with room to spare. Sweeps with a CRC error are discarded and counted.

Eye training
~~~~~~~~~~~~

After a link reset the receiver first centres its sampling point on each lane. It steps the lane's input delay from tap 0 to tap 127 and gives every tap a slot of the same length, with no early exit. A slot holds the step (``LOADN`` low for tap 0, one ``MOVE`` pulse for every later tap, each held for 3 SCLK cycles), 17 cycles of settling and a window in which the receiver watches for the idle word. Since the word boundary is not known yet, any rotation of 0x00FF counts. A tap passes when a run of 64 consecutive idle words begins within the first ``D`` word times of its window, the dwell, and the window stays open 251 cycles beyond the dwell so that such a run can end. We count a run from the first cycle in which the last 16 bits are idle, so 64 idle words give 252 cycles whatever their bit offset, and the window is ``4 D + 251`` cycles.

The lane is then set to the middle of its widest run of passing taps (the first of equally wide runs, and the upper of the two middle taps when the run is even). To get there it loads tap 0 and walks up in 127 further slots of 6 cycles, pulsing ``MOVE`` only in the slots below its centre, and settles for 17 cycles. Both lanes train side by side, so training ends exactly

   ``N = 128 (4 D + 272) + 785``

SCLK cycles after the release of the link reset, whatever the eye, the traffic and the chosen taps. The receiver declares link lock after both lanes are trained and word-aligned, the lanes are deskewed on a start pair, and one packet has passed its CRC. Alignment takes eight idle words, so the first sweep that can complete lock is the first whose start words reach the pins at least 1 us after the end of training. No sweep that starts earlier is taken, and a sweep already on the lanes when training ends is lost too. Test scenes keep every sweep start clear of the end of training, as they do for ACP edges, so that the first good sweep after each release is certain.

The dwell must hold the start of an idle run wherever it opens. If fewer than 64 idle words follow the opening, a packet starts within 64 word times and lasts at most ``NR + 3``, and the idle check sees the first whole idle word after it within 2 word times. A run therefore begins at most ``NR + 69`` word times into the dwell, and ``D = NR + 76`` leaves 7 word times spare. The transmitter rule above is the same bound seen from the other end.

.. list-table:: Eye training
   :header-rows: 1

   * - Figure
     - Full size (``NR`` 1,024)
     - Testbench grid (``NR`` 256)
     - ``link_receiver`` parameter
   * - Delay taps
     - 0 to 127, 25 ps each (assumed), 3.175 ns in all
     - same
     -
   * - Idle run that passes a tap
     - 64 words
     - 64 words
     - ``EYE_RUN_WORDS``
   * - Dwell per tap, ``D = NR + 76``
     - 1,100 word times (36.7 us)
     - 332 word times (11.1 us)
     - ``EYE_DWELL_WORDS``
   * - Slot per tap, ``4 D + 272`` SCLK cycles
     - 4,672 cycles (38.9 us)
     - 1,600 cycles (13.3 us)
     -
   * - Training time ``N``
     - 598,801 cycles (4.990 ms)
     - 205,585 cycles (1.713 ms)
     -
   * - Narrowest eye accepted
     - 16 passing taps (0.40 ns) on each lane
     - same
     - ``EYE_MIN_TAPS``

The eye is measured at the ``DELAYF`` output as the ``IDDRX2F`` sees it, so a tap passes only when the data is stable over the capture's own setup and hold around the sampling edge. The narrowest eye the receiver accepts is therefore 0.40 ns plus that setup and hold (0.382 ns on grade 8 and 0.420 ns on grade 7, see ``doc/timing_budget.rst``), about 0.78 ns of stable data. If the widest run of either lane is shorter than 16 taps, the receiver stays unlocked, and the relock timeout starts the sequence again. The chosen tap and run width of each lane are outputs of ``link_receiver`` (``eye_tap``, ``eye_width``, ``eye_trained`` and ``eye_narrow``) but are not yet readable through a register.

Ethernet
--------

Each port answers ARP requests for its own IPv4 address and accepts IPv4 UDP frames addressed to its own MAC and IP on the command port, with command payloads of 8 to 256 bytes. IPv4 options and fragments are dropped, and the IPv4 header checksum is checked. ``RX_PACKETS`` counts forwarded commands and answered ARP requests, and ``RX_DROPPED`` counts every other frame. A reply or packet whose length disagrees with its own fields is not sent. The frame check sequence is checked on receive and generated on transmit. Transmitted IPv4 headers have TTL 64, no options and a correct checksum, and the UDP checksum is sent as zero. Received UDP checksums are not checked.

.. list-table:: UDP ports
   :header-rows: 1

   * - Port
     - Direction
     - Use
   * - 7000
     - host to image, and its replies
     - register commands
   * - 7001
     - image to ``HOST_PORT`` of that port
     - plot and video packets

Multi-byte fields in packets are big-endian.

Register commands
~~~~~~~~~~~~~~~~~

.. list-table:: Command and reply
   :header-rows: 1

   * - Offset
     - Size
     - Command
     - Reply
   * - 0
     - 2
     - magic 0x5443
     - magic 0x5443
   * - 2
     - 2
     - sequence number
     - same
   * - 4
     - 1
     - opcode: 1 read, 2 write
     - opcode with bit 7 set
   * - 5
     - 1
     - word count ``n``, 1 to 16
     - same
   * - 6
     - 2
     - flags: bit 0 resync
     - status
   * - 8
     - 4
     - first register address
     - same
   * - 12
     - 4 n
     - write data (writes only)
     - register values after the command

A command reads or writes ``n`` consecutive registers. Status 0 means executed, 1 a duplicate (not executed again, values read again), 2 a malformed command (bad magic, opcode, count or length, no values returned) and 3 an address outside the register map (nothing executed, no values returned). A malformed command is answered with magic 0x5443 and the rest of its first 12 bytes, opcode bit 7 set and status 2, and the count it carried, even one outside 1 to 16. A command of 8 to 11 bytes is answered the same way, and a UDP payload shorter than 8 bytes is dropped by the port and counted in ``RX_DROPPED``. Commands that reach the two ports in the same control cycle execute in port order, which cannot be seen from the pins, so a host that needs an order between two writes must wait for the first reply.

Every command from either port goes into one queue in the control domain and is executed whole before the next one. When both ports deliver a command in the same control cycle, port A's goes first. A reply goes out on the port that brought the command.

The host may send one command on both ports. The register bus keeps the last executed sequence number ``L``. A command is new when ``L`` is not yet set (after a control reset), when its resync flag is set, or when ``(seq - L) mod 65536`` is from 1 to 32,767. A new command is executed and sets ``L``. Any other command is a duplicate. So the second copy of a command is answered but not executed, and a late copy of an older, superseded command is answered with status 1 and never executed. Commands with status 2 or 3 execute nothing and leave ``L`` unchanged. The checks run in the order: malformed (2), outside the map (3), sequence (0 or 1). Fields that did not arrive are returned as zero. Writes from the two ports to one register therefore take effect in the order of their sequence numbers, and a duplicate never undoes a later write. Two rules on the host side keep this true, and the register-command model needs both: a resync command is sent on one port only, is never retransmitted under the same sequence number, and should be a read, and the host never sends a command 32,768 or more sequence numbers after a command of which a copy may still be in flight.

A command whose bytes stop for 16 control cycles is dropped without a reply, and a reply blocked for 65,536 control cycles is abandoned. A command whose first address is ``FLASH_DATA`` accesses that register ``n`` times.

Plot and video packets
~~~~~~~~~~~~~~~~~~~~~~

Both packet types start with the same 12-byte header.

.. list-table:: Header
   :header-rows: 1

   * - Offset
     - Size
     - Field
   * - 0
     - 2
     - magic 0x5442
   * - 2
     - 1
     - type: 1 plots, 2 video
   * - 3
     - 1
     - version, 1
   * - 4
     - 2
     - rotation (low 16 bits)
   * - 6
     - 2
     - azimuth row
   * - 8
     - 2
     - count: plots, or video bytes (``NR``)
   * - 10
     - 2
     - flags: bit 0 row valid, bit ``10 + d`` the validity of the predecessor row ``d`` (-2 to +2) used by the row, zero for an invalid row (video packets only)

A video packet follows with ``NR`` bytes of ``video(r)`` in range order. A plot packet follows with ``count`` records of 20 bytes, and is sent only for a row that has plots.

.. list-table:: Plot record
   :header-rows: 1

   * - Offset
     - Size
     - Field
   * - 0
     - 2
     - range cell
   * - 2
     - 1
     - hypothesis ``H``
   * - 3
     - 1
     - flags: bit 0 broken track
   * - 4
     - 2
     - score ``Smax``
   * - 6
     - 2
     - zero
   * - 8
     - 4
     - row and range one scan earlier
   * - 12
     - 4
     - row and range two scans earlier
   * - 16
     - 4
     - row and range three scans earlier

Registers
---------

Registers are 32 bits wide at word addresses. Writes to read-only registers and to unused bits are ignored. Addresses not listed give status 3. Configuration registers cross into the update domain and take effect at the next row boundary. A write takes effect from a row whose processing starts after the write reaches the update domain, which can be the row whose closing edge came up to 2 us before the write. Each row and its packets use one value of every register.

Counters are 32 bits and wrap. ``SWEEPS_CRC_ERROR`` is kept in the link domain, so it restarts at every relock. ``LINK_RELOCKS``, ``AZIMUTH_UNLOCKS`` and ``ROTATION`` are kept in the control domain, ``TX_PACKETS`` in its port's transmit domain, and ``RX_PACKETS`` and ``RX_DROPPED`` in its port's receive domain. All others, ``TX_DROPPED`` included, are kept in the update domain. A counter restarts from zero when its domain is reset, and those outside the control domain are copied to the register bus about once a microsecond.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - R
     - 0x54424401
     - image identifier
   * - 0x001
     - ``BUILD``
     - R
     - 
     - bit 31 golden image, bits 15:0 version
   * - 0x002
     - ``STATUS``
     - R
     - 
     - bit 0 PLL locked, 1 link locked, 2 azimuth locked, 3 SDRAM A ready, 4 SDRAM B ready, 5 Ethernet A link, 6 Ethernet B link. Bits 5 and 6 show a link at any speed, and the ports send and receive only at 1000 Mb/s
   * - 0x003
     - ``CONTROL``
     - RW
     - 0x1
     - bit 0 integrate enable. Writing 1 to bit 8, 9, 10, 11, 12 or 13 resets the update, SDRAM A, SDRAM B, link, Ethernet A or Ethernet B domain, and the bit reads back 0
   * - 0x010
     - ``ALPHA``
     - RW
     - 224
     - forgetting factor, bits 7:0
   * - 0x011
     - ``ZBIAS``
     - RW
     - 384
     - bits 15:0
   * - 0x012
     - ``ZCLIP``
     - RW
     - 2048
     - bits 15:0
   * - 0x013
     - ``CLUTTER_SHIFT``
     - RW
     - 3
     - bits 2:0
   * - 0x014
     - ``THRESHOLD``
     - RW
     - 4500
     - bits 15:0
   * - 0x015
     - ``VIDEO_SHIFT``
     - RW
     - 6
     - bits 3:0
   * - 0x016
     - ``LINK_WATCHDOG``
     - RW
     - 68750
     - bits 23:0, update cycles
   * - 0x020 to 0x02F
     - counters
     - R
     - 0
     - see below
   * - 0x030 + 16 x
     - port ``x`` (0 is A)
     - 
     - 
     - see below
   * - 0x050 to 0x054
     - boot control
     - 
     - 
     - see below
   * - 0x060 to 0x064
     - mask
     - 
     - 
     - see below

.. list-table:: Counters
   :header-rows: 1

   * - Address
     - Name
   * - 0x020
     - ``SWEEPS_GOOD``
   * - 0x021
     - ``SWEEPS_CRC_ERROR``
   * - 0x022
     - ``SWEEPS_EXTRA``
   * - 0x023
     - ``ROWS_VALID``
   * - 0x024
     - ``ROWS_INVALID``
   * - 0x025
     - ``ROWS_OVERRUN``
   * - 0x026
     - ``DETECTIONS``
   * - 0x027
     - ``DROPPED_ROW``
   * - 0x028
     - ``DROPPED_QUEUE``
   * - 0x029
     - ``DROPPED_SCAN``
   * - 0x02A
     - ``LINK_RELOCKS``, every relock start including retries and host link resets, but not the start after power-up
   * - 0x02B
     - ``AZIMUTH_UNLOCKS``
   * - 0x02C
     - ``LANE_BUSY``, update cycles the lanes spent on the last row
   * - 0x02D
     - ``ROW_PERIOD``, update cycles between the last two row closes
   * - 0x02E
     - ``ROTATION``
   * - 0x02F
     - ``TAG_CLEARS``, whole-table tag clears: one for each antenna state received while azimuth lock is lost, and one for each loss of SDRAM A or B

.. list-table:: Port registers (offset from 0x030 + 16 x)
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
   * - 0
     - ``MAC_HIGH``, bits 15:0
     - RW
     - 0x0200
   * - 1
     - ``MAC_LOW``
     - RW
     - 0x0000000A for A, 0x0000000B for B
   * - 2
     - ``IP``
     - RW
     - 192.168.1.10 for A, 192.168.2.10 for B
   * - 3
     - ``HOST_MAC_HIGH``
     - RW
     - 0xFFFF
   * - 4
     - ``HOST_MAC_LOW``
     - RW
     - 0xFFFFFFFF
   * - 5
     - ``HOST_IP``
     - RW
     - 255.255.255.255
   * - 6
     - ``HOST_PORT``
     - RW
     - 7001
   * - 7
     - ``TX_PACKETS``, every frame sent: replies, ARP replies, plot and video packets
     - R
     - 0
   * - 8
     - ``TX_DROPPED``
     - R
     - 0
   * - 9
     - ``RX_PACKETS``
     - R
     - 0
   * - 10
     - ``RX_DROPPED``
     - R
     - 0
   * - 11
     - ``MDIO_COMMAND``, bits 26:0
     - RW
     - 0
   * - 12
     - ``MDIO_STATUS``
     - R
     - 0

PHY management
~~~~~~~~~~~~~~

Each port has its own clause 22 MDIO master in the control domain, and the host reaches that port's PHY through ``MDIO_COMMAND`` and ``MDIO_STATUS``. The two masters are independent. A write to ``MDIO_COMMAND`` starts one frame unless the master is busy. The frame is 32 preamble ones, start 01, opcode 10 (read) or 01 (write), the PHY address, the register address, two turnaround bits and 16 data bits, most significant bit first. In a read the master releases MDIO for both turnaround bits and the data, and in a write it drives the turnaround as 1 then 0. Between frames MDIO is released and the pull-up holds it high.

.. list-table:: MDIO registers
   :header-rows: 1

   * - Register
     - Bits
     - Content
   * - ``MDIO_COMMAND``
     - 15:0
     - write data
   * - 
     - 20:16
     - register address
   * - 
     - 25:21
     - PHY address
   * - 
     - 26
     - operation, 1 write, 0 read
   * - ``MDIO_STATUS``
     - 31
     - busy
   * - 
     - 30
     - refused, set by a write to ``MDIO_COMMAND`` while busy and cleared when a command is taken
   * - 
     - 15:0
     - data of the last completed read

For example, a read of register 2 of the PHY at address 1 is the command 0x00220000, and a write of 0x1234 to register 16 of that PHY is 0x04301234.

.. list-table:: MDIO timing at the pins
   :header-rows: 1

   * - Quantity
     - Value
   * - MDC
     - 2.5 MHz (control clock divided by 20), high and low for 200 ns each, running whether or not a frame is sent
   * - MDIO driven by the master
     - changes one control cycle (20 ns) after MDC falls
   * - read data
     - taken when MDC rises, from a two-stage synchronizer, so it is MDIO as it was 40 ns before the rise
   * - frame start
     - the first falling edge of MDC after the command is taken, but never the falling edge that ends the previous frame
   * - frame
     - 64 MDC periods (25.6 us), plus up to one period to start
   * - ``busy``
     - set by the write that takes the command, so any later read shows it, and cleared on the rising edge that samples the last data bit (read) or when MDIO is released after the last bit (write)

The PHY drives each read bit after the rising edge of MDC, and the master takes it at the next rising edge. Clause 22 lets the PHY take up to 300 ns, and the master needs the bit by 360 ns after the edge, which leaves 60 ns for the pins and the board. A command taken in the half period between the last sample of a read and the end of that frame waits for the following falling edge, up to 1.5 periods, so the PHY has half a period to release MDIO after its last bit.

A write to ``MDIO_COMMAND`` while busy changes nothing on the wire and leaves the running frame intact. It only sets refused, and ``MDIO_COMMAND`` keeps reading back the last command that was taken. The read data changes only when a read frame completes. When no PHY answers (a wrong PHY address, or a PHY held in reset), MDIO stays at the board's pull-up through the whole data field and the read returns 0xFFFF. The master does not check the turnaround bit, so 0xFFFF is the only sign of a missing PHY. A command sent on both ports under one sequence number is executed once, so it starts one frame.

A control reset stops a frame at once. MDIO is released within one control cycle, MDC restarts, busy, refused and the read data read 0 and ``MDIO_COMMAND`` reads 0. The PHY sees a truncated frame, and the 32-bit preamble of the next frame resynchronizes it. A reset of an Ethernet port domain (``CONTROL`` bit 12 or 13) does not reach the master, which runs on the control clock.

Boot control
~~~~~~~~~~~~

The boot flash is 16 MiB. The golden image occupies 0x000000 to 0x7EFFFF, the update image 0x800000 to 0xFEFFFF and the flag sector 0xFF0000 (the word at 0xFF0000 is 0x54524941, "TRIA", while the trial flag is set, and anything else clears it). Sectors are 64 KiB and pages 256 bytes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x050
     - ``BOOT_STATUS``
     - R
     - bit 0 golden image, 1 trial flag, 2 busy, 3 last command refused, 4 last verify failed
   * - 0x051
     - ``FLASH_ADDRESS``
     - RW
     - byte address of the next command
   * - 0x052
     - ``FLASH_DATA``
     - RW
     - writes append 4 bytes to the page buffer, reads return the next 4 bytes read. The most significant byte of a word goes to the lowest flash address
   * - 0x053
     - ``FLASH_COMMAND``
     - W
     - 1 erase sector, 2 program page from the buffer and verify, 3 read 256 bytes into the buffer, 4 set trial flag, 5 clear trial flag
   * - 0x054
     - ``REBOOT``
     - W
     - writing 0x52425430 reboots into the golden image

Erase and program commands whose range touches 0x000000 to 0x7FFFFF are refused and set bit 3, and flash commands are refused while busy. Program writes the words appended since the last program or read, within one page. Clearing the trial flag programs zeros, and setting it erases the flag sector first. The update image confirms itself, by setting the trial flag, after its first reply with status 0 or 1. In the golden image, ``REBOOT`` with the trial flag set clears it and jumps to the update, and without the flag it is refused.

The table below settles the cases that the rules above leave open. Every refusal sets bit 3. Bit 1 of ``BOOT_STATUS`` shows the flag as it was read at configuration. It changes only when a set or clear reads back right, and one that fails sets bit 4 and leaves bit 1 as it was.

.. list-table:: Host access to boot control
   :header-rows: 1

   * - Access
     - Outcome
   * - ``FLASH_COMMAND`` while idle
     - clears bits 3 and 4, then runs. Only bits 2:0 count, and codes 0, 6 and 7 are refused
   * - erase, program or read with ``FLASH_ADDRESS`` at 0x1000000 or above
     - refused
   * - erase
     - erases the 64 KiB sector that holds ``FLASH_ADDRESS``
   * - program with no word appended, or with more than fit between ``FLASH_ADDRESS`` and the end of its page
     - refused, and the appended words are kept
   * - read
     - 256 bytes from ``FLASH_ADDRESS`` into the page buffer. Reads then start at its first word, and so do appended words, which overwrite it
   * - 65th ``FLASH_DATA`` write since the last program or read
     - refused
   * - ``FLASH_COMMAND``, ``FLASH_DATA`` write or ``REBOOT`` while busy
     - refused
   * - ``FLASH_DATA`` read while busy
     - returns zero and leaves the read position
   * - ``FLASH_DATA`` read after the 64th word
     - starts again at the first word
   * - ``REBOOT`` with any other value
     - ignored
   * - ``FLASH_COMMAND`` and ``REBOOT`` read
     - zero
   * - ``FLASH_DATA`` in the reply to a write command
     - not defined, and the read position does not move
   * - duplicate of a ``FLASH_DATA`` read
     - returns the next word in every position and takes none

The update image reboots to the golden image when no reply with status 0 or 1 has gone out within ``BOOT_TIMEOUT`` of its configuration. Its first such reply sets the trial flag as soon as any host flash command has finished, and host flash commands are refused while the flag is being set. If that set does not read back, bit 4 is set, bit 1 stays clear and the update does not try again. The host can set the flag with command 4. ``REBOOT`` in the update pulls PROGRAMN about a microsecond after it executes, so its reply may be lost. The golden image has no timeout.

PLL lock loss resets boot control with the rest of the control domain, and it starts again as at configuration. The golden image reads the flag and jumps if it is set, and the update sets the flag again after its next reply. The timeout and the confirmation run on the internal oscillator and carry on through the reset, so an update that had confirmed itself stays, and one that had not reboots at its first deadline.

Land and blanking mask
~~~~~~~~~~~~~~~~~~~~~~

The mask format, the pages and the rules of the switch are in the specification (Land and blanking mask). The host reaches the pages through a row buffer of 64 words in the control domain, as boot control stages flash pages, because a bus B access takes longer than the register bus allows for a reply. ``MASK_DATA`` is a data port like ``FLASH_DATA``: a command whose first address is 0x064 accesses it ``n`` times, so one command carries a quarter of a product row.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x060
     - ``MASK_SELECT``
     - RW
     - 0
     - bits 1:0 page (0 none, 1 page 0, 2 page 1), bit 8 land enable, bit 9 blanking enable. A write asks for this setting from the next north. Reads the waiting setting, or the setting in use when none waits
   * - 0x061
     - ``MASK_STATUS``
     - R
     - 0x0004_0000
     - see below
   * - 0x062
     - ``MASK_COMMAND``
     - W
     - 
     - 1 open page 0, 2 open page 1, 3 close, 4 read row. Reads 0
   * - 0x063
     - ``MASK_ROW``
     - RW
     - 0
     - bits 10:0 row, bit 12 page, for command 4. Row bits from ``AZ_BITS`` to 10 read back as written and are ignored
   * - 0x064
     - ``MASK_DATA``
     - RW
     - 
     - writes append a word to the row buffer, reads return the next word of the buffer

.. list-table:: ``MASK_STATUS``
   :header-rows: 1

   * - Bits
     - Content
   * - 1:0
     - page in use (0 none, 1 page 0, 2 page 1)
   * - 3:2
     - class enables in use (bit 2 land, bit 3 blanking)
   * - 4
     - a switch waits for north
   * - 7:6
     - page held after a switch until the update domain reports (0 none, 1 page 0, 2 page 1)
   * - 9:8, 11:10
     - state of page 0 and page 1 (0 empty, 1 loading, 2 loaded)
   * - 12
     - busy, a row is moving between the buffer and bus B
   * - 13
     - row writes of the open load not yet completed
   * - 14
     - a loss not yet reported by the update domain (opens are refused)
   * - 16
     - select refused, set by a refused ``MASK_SELECT`` write and cleared by an accepted one
   * - 17
     - write refused, set by a refused ``MASK_DATA`` write and cleared by an accepted open
   * - 18
     - loss, set by every loss and by the control-domain reset, cleared by an accepted open
   * - 19
     - command refused, set by a refused ``MASK_COMMAND`` write and cleared by an accepted one
   * - 31:20
     - rows written since the open, 0 to ``NAZ``. A row counts once it is in the crossing to bus B, so a full row that waits in the buffer with busy set is not yet counted

A load is a sequence of ``MASK_DATA`` writes. The 64th word of a row (``NR / 16`` words on a reduced grid) sends the buffer to the next row of the open page, and busy stays set until its words and its command are in the crossing to bus B. The row goes in whole, once the crossing has room for its command and all its words, so busy stays set while bus B is stalled with eight rows queued. A loss clears busy at once when the row has not started to go in, and otherwise as soon as it is in. Words of a command that go past the last word of a row arrive while busy and are refused, so a load uses commands that end on a row boundary, as the 16-word commands do.

.. list-table:: Host access to the mask
   :header-rows: 1

   * - Access
     - Outcome
   * - ``MASK_SELECT`` with page none, or a loaded page
     - accepted. It becomes the waiting setting, replacing one that waits. A setting equal to the one in use cancels a waiting switch instead
   * - ``MASK_SELECT`` with an empty or loading page, or page field 3
     - refused, nothing else changes
   * - open of a page in use, waiting or held
     - refused
   * - open while busy, or while bit 14 is set
     - refused
   * - open accepted
     - clears bits 17 and 18, sets the page to loading, rows written to 0 and the buffer empty. A load open on the other page is abandoned and that page becomes empty. An open of the page already loading starts its load again
   * - ``MASK_DATA`` write with no load open, with every row written, or while busy
     - refused, the word is dropped
   * - close with no load open, fewer than ``NAZ`` rows written, bit 17 set, busy, or bit 13 set
     - refused, the load stays open
   * - close accepted
     - the page becomes loaded
   * - read row while busy, or with 1 to ``NR / 16 - 1`` words appended
     - refused
   * - read row accepted
     - busy until the row of ``MASK_ROW`` is in the buffer. Reads then start at its first word, and so do appended words, which overwrite it
   * - ``MASK_DATA`` read while busy
     - returns zero and leaves the read position
   * - ``MASK_DATA`` read after the last word of the row
     - starts again at the first word
   * - ``MASK_DATA`` in the reply to a write
     - not defined, and the read position does not move
   * - duplicate of a ``MASK_DATA`` read
     - returns the next word in every position and takes none
   * - ``MASK_COMMAND`` read
     - zero, nothing refused
   * - ``MASK_COMMAND`` with any other code
     - refused

Where requests meet, the outcomes are these:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a load open on the page in use, waiting or held
     - refused, so no load write ever reaches a page that a row can read
   * - ``MASK_SELECT`` of a page that is not loaded
     - refused, the setting in use and the waiting one are kept
   * - ``MASK_SELECT`` while a switch waits
     - the new setting replaces the waiting one if accepted. A refused select leaves the waiting one
   * - ``MASK_SELECT`` of the held page
     - accepted, since the page is still loaded. The switch waits until the page is released
   * - a select and an open of the same page from the two ports in one control cycle
     - executed in port order. Either the select makes the page wait and the open is refused, or the open makes it loading and the select is refused, so the page is never both
   * - a read-back while the normalizer reads the same page
     - both are reads from different bus B clients, served in either order, and neither changes the page
   * - a read-back of a row whose load write has not completed (bit 13 set)
     - the write and the read-back are different bus B clients, served in either order, so the buffer can hold the row as it was before the write, or part of each. A read-back that must show the load waits until bit 13 is clear
   * - the same command on both ports
     - executed once under the sequence rule and answered on both. A ``MASK_DATA`` write sent twice under one sequence number appends its words once. A host that sends it again under a new number appends them twice, and the row is shifted
   * - north while the previous switch is not yet reported
     - the switch waits for a later north and bit 4 stays set

The host should poll busy before a read and check bits 13, 17 and 31:20 before a close, rather than rely on the refusals.

Outcomes of resets at the ports
-------------------------------

No port accepts a transfer while the logic behind it is in reset. A packet or sweep in flight when its domain is reset is lost. A command that arrives in the first cycle after a reset is handled normally.

.. list-table::
   :header-rows: 1

   * - Reset
     - Seen outside
   * - Update domain
     - the current and waiting rows are invalid, and rows closed during the reset are invalid. Plots and video of those rows are not sent. Integration continues from the stored planes.
   * - SDRAM A or B
     - that bus's tags are cleared (clutter map relearned for B). A row in flight on that bus keeps the validity of its video and its count in ``ROWS_VALID`` or ``ROWS_INVALID``. Only its version on that bus is never marked valid, and words written for it after the reset are undefined. Write words still owed for accepted commands are taken and dropped, and owed read words and completions never arrive, so the clients give up on the loss or a time-out. After an update reset the controller finishes the commands it holds with zero data and drops their read words and completions.
   * - Link
     - sweeps are lost until relock, which trains the eye of both lanes again. Rows without a good sweep are invalid.
   * - Ethernet port
     - that port loses frames in flight and its counters restart from zero. A frame being sent stops at once, so the PHY sends it cut short and its FCS fails. A ``CONTROL`` write that resets the port that carried it executes, and its reply is lost. A copy under the same number gets status 1 and resets nothing. The other port is not affected.
   * - Control
     - the whole image restarts, as at power-up, except that the SDRAM contents are not trusted and the boot timeout and confirmation carry on (see `Boot control`_)

A reset in the middle of a mask load has these outcomes. The control domain is reset only by PLL lock loss, so those two rows are one case.

.. list-table::
   :header-rows: 1

   * - Reset during a load
     - Mask
     - Access in the first cycle after the reset ends
   * - Control, PLL lock loss
     - both pages empty, setting none, no load open, bit 18 set
     - ``MASK_STATUS`` reads 0x0004_0000. A select of a page and a ``MASK_DATA`` write are refused. An open is accepted, and its first eight rows wait in the crossing until bus B has finished its initialisation. Later rows wait in the buffer with busy set, so a host waits for ``STATUS`` bit 4 before it opens
   * - Update
     - nothing changes in the load, which runs between the control domain and bus B. Rows in flight are abandoned and the setting is kept. The report restarts at 0, which releases a held page at once when the switch number in use is 0, and otherwise when the first row after the reset leaves the slot
     - handled normally, except that when the loss count is not 0, bit 14 is set and an open refused until the update domain has taken the antenna state again, under 20 control cycles after the update reset ends
   * - SDRAM B
     - a loss: the load is cancelled and its page is empty, busy is cleared, row writes and a read-back in flight are dropped, and the row buffer is not defined
     - a ``MASK_DATA`` write is refused (no load open), a select of a page is refused (both empty), and an open is refused until bit 14 clears, about a microsecond after the loss. Bus B's control-side crossing may still be closed for its 8-cycle reopen wait, and words that reach it then wait. As after a control reset, only eight rows fit in the crossing before bus B has finished its initialisation
   * - SDRAM A, link, Ethernet
     - nothing changes. An Ethernet reset can cut a command, which is then dropped unexecuted, and the host sends it again under the same sequence number
     - handled normally
