Host interface: Ethernet ports, register bus and boot control
=============================================================

The host reaches the image only through UDP on two redundant gigabit Ethernet ports. Each port (``eth_port``, ``u_eth_a`` and ``u_eth_b`` in ``tbd_top``) turns register command frames into a byte stream for the control domain, sends the replies back, answers ARP and sends the plot and video packets of the update domain. In the control domain one register bus (``register_bus``, ``u_registers``) takes the commands of both ports in turn and executes them, and boot control (``boot_control``, ``u_boot``) gives the host access to the boot flash and decides which image runs. The formats of frames, commands and registers are in the interface specification.

Ethernet port
-------------

A port works on three clocks and has four crossings of its own, listed below.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Job
   * - ``eth_rgmii_rx``
     - RXC of the PHY
     - five IDDRX1F, one byte per cycle with data valid and error
   * - ``eth_rx``
     - RXC of the PHY
     - preamble and SFD, FCS check, address and field checks, command ring buffer, ARP requests
   * - ``eth_tx``
     - 125 MHz transmit clock
     - reply and packet stores, ARP replies, frame assembly, FCS, inter-frame gap
   * - ``eth_rgmii_tx``
     - 125 MHz transmit clock
     - six ODDRX1F, one of them forwarding TXC
   * - ``eth_management``
     - 50 MHz control clock
     - PHY reset, MDC, MDIO master, link status
   * - ``u_arp_sync``
     - receive to transmit
     - ``tbd_bus_sync`` carrying the requester's MAC and IPv4 address (80 bits)
   * - ``u_arp_taken_sync``
     - transmit to receive
     - ``tbd_pulse_sync`` telling the receiver that the held ARP request has gone into a reply

RXC comes straight from its pin to ``rx_clk_out``, and nextpnr promotes it to a global clock. ``tbd_top`` feeds it back in as ``rx_clk`` and clocks the command FIFO with it.

Receive
~~~~~~~

The PHY's receive clock delay is turned off, so RXC and the data change together at the pins, and the clock network of the FPGA delays RXC towards the middle of each data half. The IDDRX1F registers therefore sample the data directly. The rising edge carries the low nibble and RX_DV, the falling edge the high nibble and RX_DV xor RX_ER. Between frames the PHY sends its in-band status, and bit 0 of it is taken as the link state.

``eth_rx`` checks a frame while it arrives. A one-hot position register covers the first 43 bytes, so every field check is one flip-flop and one byte compare. A frame is a register command when all of the following hold:

* the FCS is correct, the frame has at least 64 bytes and RX_ER was never asserted, from the first preamble byte on,
* the destination is our own MAC address,
* it is IPv4 with a 20-byte header, not a fragment (MF clear and offset 0, DF may be set), protocol 17, a correct header checksum and our own IPv4 address,
* the UDP destination port is 7000, and the UDP payload is 8 to 256 bytes long and fits in the IPv4 length and in the frame.

ARP requests are answered when their target is our own IPv4 address, whether they are broadcast or sent to our MAC address. ``eth_tx`` holds one request until its reply starts, and the receiver takes on a new request only when the transmitter has released the last one through ``u_arp_taken_sync``. A request that arrives before then is dropped. A reply takes two byte times more than its request, because the transmitter leaves fourteen idle bytes between frames, so of 200 requests back to back at line rate ``tb_eth_port`` sees 195 answered and 5 dropped. UDP checksums are not checked. IPv4 headers with options and fragments are dropped, because the host has no reason to send either.

A command's payload is written into a 2 KiB ring buffer (one DP16KD) behind a 12-byte source header, and the write pointer moves on only when the last check has passed, two cycles after the end of the frame. A frame that fails leaves nothing behind. The buffer is read into the command FIFO at most every other cycle, which is 62.5 MB/s against the 50 MB/s that the register bus takes. A frame is only started into the buffer when 268 bytes are free (header and the longest payload). That room is decided before the frame's first byte and kept until its commit, so a frame that began without room is never committed. The fill reaches the room flag two cycles after a commit decision, and a frame that starts before then gets no room, which the 12-byte gap and the preamble never allow. For example, a read of ``ID`` from host 02:00:00:00:01:0A at 192.168.1.100, source port 7000, leaves the port as these 24 bytes, with ``command_last`` on the final one::

   02 00 00 00 01 0A  C0 A8 01 64  1B 58  54 43 00 28 01 01 00 00 00 00 00 00

``RX_PACKETS`` counts command frames committed and ARP requests answered. ``RX_DROPPED`` counts every other frame that started, including frames for other stations, bad frames, command frames that found the buffer full and ARP requests that found one still held.

Transmit
~~~~~~~~

``eth_tx`` keeps a 128-byte reply store in LUT RAM and a 2 KiB packet store (one DP16KD). Each is filled whole before its frame starts, because the IPv4 and UDP lengths go out ahead of the payload. When a store is full its ``ready`` stays low until the frame has been sent.

Both streams arrive from an asynchronous FIFO, and a reset of either side can close that FIFO in the middle of a reply or packet. The rest then arrives later behind the next one and would go out under a garbage header. An update reset closes the packet FIFO's transmit side, and that close also makes ``eth_tx`` discard the head of a packet it has already taken, so the next packet starts at its first byte and goes out whole. To avoid the garbage header, a reply is checked before it is sent: magic 0x5443, bit 7 of the opcode, a zero high status byte, and either status 2 or 3 and a length of 24 bytes, or a count of 1 to 16 and a length of exactly 24 bytes plus four per word. A malformed command's reply carries the count that arrived, which may be 0 or above 16. A plot or video packet must have magic 0x5442, type 1 or 2, a length that matches its count field (20 bytes per plot, one per video byte) and at most 1,472 bytes. Anything else is dropped without a count.

At a frame boundary a complete reply goes first, then a waiting ARP reply, then a complete packet. A reply goes to the MAC, IPv4 address and port of its 12-byte header from source port 7000. A packet goes to ``HOST_MAC``, ``HOST_IP`` and ``HOST_PORT`` of its port from source port 7001. Frames carry TTL 64, the don't-fragment flag, an identification that counts frames, a correct header checksum and a zero UDP checksum, and are padded to 60 bytes before the FCS. The header checksum is summed one word a cycle while the frame is prepared, and the frame bytes pass three registers on their way out so that the block RAM output and the CRC are never in one cycle. Preparing a frame takes fourteen cycles, so two frames are always at least fourteen idle bytes apart, two more than the minimum gap. TX_ER is never asserted.

TXC leaves through its own ODDRX1F with D0 high and D1 low, so it is edge-aligned with TXD and TX_CTL at the pins and the PHY adds its 2 ns delay. The clock ODDRX1F is not reset, so TXC keeps running while the transmit domain is in reset, and TX_CTL stays low.

Management and link
~~~~~~~~~~~~~~~~~~~

``phy_reset_n`` is held low for ``PHY_RESET_CYCLES`` control cycles after a control reset (500,000, that is 10 ms), and a testbench can shorten it. MDC runs at 2.5 MHz (control clock divided by 20).

The MDIO master sits in ``eth_management`` beside the MDC divider and steps through a frame one bit per MDC period. The register bus hands it a one-cycle write strobe with the 27 bits of ``MDIO_COMMAND``, and the master keeps the command, busy, refused and the read data itself, so the register bus only reads them back. The master changes its output and enable flops on the control cycle after MDC falls. ``eth_port`` drives the pin from them and brings the pin back through ``u_mdio_sync`` (two flops), and the master shifts in the synchronizer output on the cycle that raises MDC. The frame's own direction is held in ``writing`` from its first bit, because a new command can be taken in the half period between the last sample of a read and the end of that frame. ``link_up`` leaves the port already in the control clock. It is high while RXC runs (bit 6 of a receive-clock counter has toggled within 4,096 control cycles) and either the in-band status shows the link up or a good frame arrived within the last 2\ :sup:`24` control cycles (0.34 s). It drives ``STATUS`` bit 6 and, through ``u_link_up_tee_sync`` in the update clock, the packet tee. The tee drops a port's copy of every packet whose first byte arrives while that port's link is down and counts it in ``TX_DROPPED``, so a packet is sent or dropped whole however the link changes during it. Packets already in the port's payload FIFO or packet store when the link falls are still sent, which takes under 50 us (4 KiB and 1,472 bytes with their frame overhead).

.. list-table:: Crossings inside the port
   :header-rows: 1

   * - Crossing
     - From
     - To
     - Launch
     - Capture
     - Mechanism
   * - ARP request
     - receive
     - transmit
     - ``u_arp_sync.held``, ``u_arp_sync.request``
     - ``u_arp_sync.request_sync.stage``
     - bus handshake
   * - ARP acknowledge
     - transmit
     - receive
     - ``u_arp_sync.acknowledge``
     - ``u_arp_sync.acknowledge_sync.stage``
     - bus handshake
   * - ARP release
     - transmit
     - receive
     - ``u_arp_taken_sync.source_toggle``
     - ``u_arp_taken_sync.sync.stage``
     - toggle
   * - RXC activity, good frame, in-band link
     - receive
     - control
     - ``u_management.rx_divider[6]``, ``frame_toggle``, ``u_rx.inband_link``
     - ``u_management.levels_sync.stage``
     - level and toggle
   * - MDIO read data
     - PHY, launched from MDC
     - control
     - ``mdio`` pin
     - ``u_mdio_sync.stage``
     - level, sampled 40 ns before MDC rises

PHY receive delay at power-up
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The receive capture works only with the PHY's RGMII receive clock delay off. The board straps it off (pin plan), and the host checks it through MDIO after power-up and turns it off where the strap did not. Which register and bit hold that delay differs from one PHY to the next, so the host takes them from the PHY's own register map, chosen by the PHY identifier. Every MDIO access below is one write to ``MDIO_COMMAND`` followed by reads of ``MDIO_STATUS`` until bit 31 is clear, which takes about 26 us. A read of count 2 at offset 11 returns the command and the status together. If bit 30 is set, the command met a frame still running and must be written again.

For each port, after ``ID`` and ``BUILD`` have been checked, the host:

#. reads registers 2 and 3 of the PHY at its strapped address (commands 0x00220000 and 0x00230000 for address 1) and checks the identifier. 0xFFFF in both means that no PHY answered, because of a wrong address, a PHY still in its own reset or an open MDIO line, and the port is reported faulty,
#. reads the register that holds the receive clock delay in that PHY's map, and if the delay is on, writes the same value back with the delay bit cleared and every other bit unchanged,
#. reads that register again to confirm, and applies the change as the PHY's map requires (some PHYs take it only after a soft reset through bit 15 of register 0).

A PHY that reaches its delay control through an address and a data register takes two or more writes for step 2. Each is an ordinary MDIO command, and the sequence is the PHY's.

A port whose PHY came up with the delay on may corrupt or drop the commands it receives, while its transmit side still works. The host therefore sends the MDIO commands for PHY A on port B and those for PHY B on port A where it can, since each port's registers are reached from either port. When both PHYs come up with the delay on, no command can be relied on to arrive, which is why the board strap is required and the MDIO check only confirms it.

Register bus
------------

The register bus takes one whole command at a time from either port. Ports are served in the order their commands arrive at the bus, and when both arrive in the same control cycle port A goes first. While one port is served, the other's command waits in its FIFO and goes next, so a busy port cannot starve the other.

The bytes of a command are collected before anything is decided, with the write data in LUT RAM. A command is then handled in this order:

#. Fewer than 20 bytes (the 12-byte source header and 8 command bytes): dropped without a reply.
#. Bad magic, an opcode other than 1 or 2, a count outside 1 to 16, or a length other than 24 bytes for a read and 24 plus four per word for a write: status 2, no values.
#. Any address of the range not listed in the register map, including 0x055 to 0x057: status 3, no values.
#. New under the sequence rule: executed, ``L`` set, status 0. Otherwise status 1 and nothing written.

Status 2 and 3 commands execute nothing and leave ``L`` alone. A reply always carries magic 0x5443, the command's sequence number, opcode with bit 7 set, count and address, and fields that never arrived are sent as zero. Values are read as the reply goes out, after all writes of the command, so a write returns the values it left behind. Boot control's registers reach the read mux through a flop, so the value sent is that of the cycle before its fetch. The read address holds for four bytes before each fetch, so this changes no value.

As an example, with ``L`` at 41 the host writes 100 to ``ALPHA`` with sequence number 42 on both ports. Port A's copy arrives first, (42 - 41) mod 65536 = 1 is new, ALPHA becomes 100, ``L`` becomes 42 and port A gets status 0. Port B's copy gives (42 - 42) mod 65536 = 0, so it is answered with status 1 and the value 100. A copy of command 41 arriving later still gives 65535, is a duplicate, and never writes again.

``FLASH_DATA`` (0x052) is a data port. A command whose first address is 0x052 accesses it ``n`` times, so 16 words of a page go in one command. Only a new read command moves the flash read pointer on. A duplicate, or the value returned by a write, shows the next word without consuming it. Bits 8 to 13 of ``CONTROL`` give one-cycle ``request_*`` pulses and read back as zero.

``host_answered`` pulses once after the first reply with status 0 or 1 has been accepted by a reply FIFO, which is what confirms an update image.

Two time-outs keep one port from holding up the other. A command whose bytes stop for 16 control cycles before its last byte is dropped without a reply. This happens only when its port is reset under it, because a frame goes into the command FIFO from a complete copy in the port's buffer, faster than the bus reads it. A reply that cannot move for 65,536 control cycles (1.3 ms) is given up. Its tail is then rejected by the transmitter's reply check.

Boot control
------------

Boot control reaches the flash in single-bit SPI mode at 25 MHz (half the control clock) through USRMCLK. ``flash_dq[0]`` is MOSI, ``flash_dq[1]`` MISO, and WP_N and HOLD_N are held high. Boot control uses the commands 0x06, 0x05, 0x03, 0x02 and 0xD8 with three address bytes, and polls the busy bit after every program and erase. The three driven pins are released while the control domain is in reset, and MISO has no driver at all, which is the form in which synthesis keeps it as an input.

.. list-table:: Host flash commands
   :header-rows: 1

   * - ``FLASH_COMMAND``
     - Action
     - Refused (``BOOT_STATUS`` bit 3) when
   * - 1 erase
     - erases the 64 KiB sector holding ``FLASH_ADDRESS``
     - the address is below 0x800000 or above 16 MiB
   * - 2 program
     - programs the words appended to ``FLASH_DATA`` since the last program or read, at ``FLASH_ADDRESS``, then reads them back
     - below 0x800000, no words appended, or the bytes would cross a 256-byte page
   * - 3 read
     - reads 256 bytes at ``FLASH_ADDRESS`` into the buffer for ``FLASH_DATA`` reads
     - above 16 MiB
   * - 4 set trial flag
     - erases the flag sector, programs 0x54524941 and reads it back
     -
   * - 5 clear trial flag
     - programs 0x00000000 over the flag word and reads it back
     -

A command or a ``FLASH_DATA`` write while busy is ignored and sets bit 3. Bit 4 is set when a read-back differs. ``FLASH_ADDRESS`` is not changed by the commands. Clearing the flag needs no erase, because programming only takes bits from 1 to 0.

The golden image (``GOLDEN`` = 1) reads the flag word after every control reset. If it holds 0x54524941, boot control clears it, checks that it reads back clear, and then pulls PROGRAMN low, which loads the update. If the clear does not read back, it does not jump. The update image (``GOLDEN`` = 0) sets the flag again (erase, program, read back) as soon as ``host_answered`` first pulses. A watchdog pulls PROGRAMN if that has not happened within ``BOOT_TIMEOUT_S`` (120 s). ``REBOOT`` in the update image pulls PROGRAMN. In the golden image PROGRAMN would load the update whatever the flag says, so there ``REBOOT`` takes the boot decision again: with the flag set it clears it and jumps, without it the write is refused.

The watchdog and the PROGRAMN drive run on the internal oscillator (OSCG, DIV 128, 2.42 MHz nominal). Their reset is a four-stage shift register that takes its value from the bitstream, so they start at configuration even when no PLL ever locks or the control domain never leaves reset. ``answered`` and ``jump`` cross into that domain as registered levels. The oscillator's frequency tolerance goes straight into the 120 s. ``CONTROL_HZ`` below 50 MHz scales the timeout in proportion, which is how the testbench gets a 1.2 ms watchdog.

``programn_out`` is high when released, and the pin must be set ``OPENDRAIN=ON`` in the constraints so that high means high impedance.

Release settings
~~~~~~~~~~~~~~~~

The golden and update bitstreams are built from the same sources with ``GOLDEN`` 1 and 0. ``flow/flash_image.sh`` assembles the flash image with the multiple-boot tool of the installed Trellis tools, the golden bitstream at address 0 and the update at 0x800000, for a 128 Mbit flash::

   ecpmulti --flashsize 128 --input golden.bit --input update.bit --address 0x800000 --output flash.bin

This writes 0x800000 into the golden bitstream as its next boot address, so PROGRAMN in the golden image loads the update, and 0 into the update, so PROGRAMN in the update loads the golden image. The script then pads the image with 0xFF to 16 MiB, which leaves the flag sector erased.

``scripts/flash_layout.py`` checks the result. It rebuilds each bitstream from its routed configuration with ``ecppack --bootaddr`` (0x800000 for the golden image, 0 for the update) and requires the bytes from each preamble on to match, the golden image to start at 0 and end below 0x7F0000, the update to start at 0x800000 and end below 0xFF0000, every other byte to be 0xFF, including the whole flag sector, and the image to be exactly 16 MiB. It fails on an image assembled with the update at 0x400000, on one with the two configurations swapped, and on one with "TRIA" written into the flag word.

None of this has been run on a flash or a board. The boot addresses above are read from the bitstreams, and how the device acts on them must still be checked at the first bring-up. The multiple-boot mechanism is described in the Lattice technical note "Dual Boot and Multiple Boot Feature".

Land and blanking mask
----------------------

The mask tells the normalizer which cells to leave out: land, and sectors in which the transmitter is blanked. The host builds it, loads it into one of two pages in SDRAM B through a row buffer, and selects the page. The format and the rules are in the specification (Land and blanking mask), and the registers in the interface specification. This section is the procedure the host software follows, and the mask scenes of the top-level testbench follow it too (Verification, Mask scenes).

Building a mask
~~~~~~~~~~~~~~~

The mask uses the grid of the rest of the image. Azimuth row ``a`` covers bearings from ``a * 360 / 2048`` to ``(a + 1) * 360 / 2048`` degrees after north, counted in the direction the antenna turns, and range cell ``r`` covers ``15 r`` to ``15 (r + 1)`` metres. For every row the host fills 256 bytes. Cell ``r`` is in byte ``r / 4``, with its land bit at ``2 (r mod 4)`` and its blanking bit at ``2 (r mod 4) + 1``.

* For land, the host takes its coastline as a polygon in radar coordinates and sets the land bit of every cell that lies on land. A cell that the coastline cuts is best left as sea unless the shore is steep, because a land bit there also hides craft close inshore. For example, a headland 3 km due east of a radar whose antenna turns clockwise falls in row 512 (90 degrees) and cell 200.
* For a blanking sector from bearing ``b1`` to ``b2``, the host sets the blanking bit of every cell in rows ``floor(b1 * 2048 / 360)`` to ``ceil(b2 * 2048 / 360) - 1``, over the range cells that the sector covers, usually all of them. A sector of 30 to 45 degrees is rows 170 to 255.

The land bit and the blanking bit of a cell are independent, and ``MASK_SELECT`` enables each class on its own, so a host can drop the blanking sectors without a new load.

A ``MASK_DATA`` word is the SDRAM word itself, bytes ``4k`` to ``4k + 3`` of the row in little-endian order. Cell ``r`` is therefore bits ``2 (r mod 16)`` and ``2 (r mod 16) + 1`` of word ``r / 16``. A row of 1,024 cells is 64 words, sent as four commands of 16 words.

Loading and selecting
~~~~~~~~~~~~~~~~~~~~~

#. Read ``MASK_STATUS`` and ``MASK_SELECT`` and pick the page that is neither in use (bits 1:0), held (bits 7:6) nor waiting (bit 4 with the page of ``MASK_SELECT``). If bit 14 is set, wait until it clears. After a restart or a reset of SDRAM B, also wait until ``STATUS`` bit 4 (SDRAM B ready) is set, because only eight rows fit in the crossing while bus B initialises.
#. Write ``MASK_COMMAND`` with 1 (page 0) or 2 (page 1). Bit 19 of ``MASK_STATUS`` shows whether the open was refused.
#. Send every row in order from row 0, as ``MASK_DATA`` writes of 16 words (first address 0x064). Send each command again under the same sequence number when its reply is lost, never under a new one, or its words are appended twice.
#. To read a row back, write ``MASK_ROW`` with the page in bit 12 and the row, write 4 to ``MASK_COMMAND``, read ``MASK_STATUS`` until bit 12 clears, and read ``MASK_DATA`` 64 times. Read-back is allowed during the load and of a loaded page, even the page in use. During the load, wait until bit 13 clears before asking for a row, because a read-back can overtake the write of the same row.
#. Read ``MASK_STATUS`` until bit 13 clears. Bits 31:20 must show every row and bit 17 must be clear, or the load must be opened again. Then write 3 to ``MASK_COMMAND`` and check that the page reads loaded (bits 9:8 or 11:10 equal to 2).
#. Write ``MASK_SELECT`` with the page and the class enables. The page is used from the first row after the next north, and bits 1:0 of ``MASK_STATUS`` show it once it is in use. The old page stays held for a few rows more.

Only the reply with status 0 carries the words of a ``MASK_DATA`` read. A copy sent on the other port is a duplicate and returns the next word in every place, and a read sent again under the same sequence number does the same. When the status 0 reply is lost, ask for the row again with command 4 and read it from its first word.

A load takes 8,192 commands of 16 words. The top-level testbench measures the register bus at 193 control cycles for each of them, from the first byte it receives to the last byte of its reply (88 bytes in, a cycle of checks, 16 write cycles and 88 bytes out), in every mask scene that loads a page on the RTL of commit 70ed94d. The bus then needs two cycles to see and start the next command, so a host that keeps it busy gets one command through every 195 cycles, 3.9 us at 50 MHz. A command carries 16 words at every grid size, so the figure measured on the testbench's 32-row pages holds for the product, and a page takes 8,192 x 3.9 us = 32 ms of register-bus time. The row buffer adds nothing while bus B keeps up, because a product row goes into the crossing in about 65 cycles, while the next command takes 88 cycles to arrive. A host that waits for every reply before it sends the next command adds one round trip per command, which over 8,192 commands usually costs more than the bus time. No page has been loaded over a real link.

A blanked sector should be unmasked only after the transmitter radiates in it again. Once a cell is unmasked, its first scan seeds the clutter level from its own data, so a sector unmasked while still silent learns the noise floor, and sea returning later would show in every cell until the level catches up. Leave the blanking bit set, or the class enabled, for at least one scan after transmission resumes.

After a loss
~~~~~~~~~~~~

After a power-up, a PLL lock loss or any loss of SDRAM B, both pages are empty and the setting is none, and bit 18 of ``MASK_STATUS`` is set. The radar then runs without a mask until the host reloads. A host that restores its registers after a restart must load a page and close it before it writes ``MASK_SELECT``, because a select of an empty page is refused (bit 16). The host should read ``MASK_STATUS`` at least once a scan and reload when bit 18 is set or the page in use reads none against its intent.

Register-command model
----------------------

``formal/registers/registers.m`` is a Murphi model of register commands between one host and the register bus over both ports. ``make -C formal/registers`` checks it with rumur on two threads and then replays each recorded counterexample, and fails on any error, time-out or missing result.

.. list-table:: What the model holds
   :header-rows: 1

   * - Part
     - In the model
   * - Host
     - six commands with sequence numbers from 5 upwards modulo 8 (so they wrap), at most two outstanding, each sent on A, B or both; one retransmission; gives up on a command once no copy or reply of it is left
   * - Resync
     - when the image keeps an ``L`` from an earlier session equal to the host's first number, the host opens with a resync read, alone on one port, after nothing else is in flight
   * - Port
     - frames in order on each port (wire and command FIFO, two deep), replies one deep, any frame lost at any time, one port reset in mid-traffic that empties both directions and cuts a command being read or a reply being written
   * - Register bus
     - one command at a time from either port in any order (which covers port A first on a tie), the sequence rule at modulo 8 with new meaning 1 to 3 ahead, reply on the port that brought the command
   * - Transmitter
     - drops the tail of a reply that a reset cut

The checks are that no command is executed twice, that no command is executed after a later one (so a duplicate never undoes a later write), that every command delivered to the bus gets exactly one reply on its own port unless that port is reset before it leaves, that the host never receives a reply it does not expect, and that no state other than the finished one is stuck. In the run of ``make -C formal/registers`` recorded for this document, the design step explored 7,656,542 states with 46,321,858 rules fired in 129 s on two threads, and the whole target, with the four replays, took 2 min 12 s.

Counterexamples
~~~~~~~~~~~~~~~

Each was found with the design or host rule missing, and each is kept as a variant that ``make -C formal/registers`` must still see fail.

.. list-table::
   :header-rows: 1

   * - Variant
     - Trace
     - Fix
     - Test
   * - ``duplicate_resync``
     - Host sends a resync command on both ports. A's copy executes and sets ``L``. B's copy, also flagged resync, is new again and executes a second time.
     - A resync command goes alone on one port, and the host sends nothing else until it is answered or can no longer be in flight.
     - ``tb_host``: resync read on port A only. Host-side rule, stated for the specification.
   * - ``no_lifetime``
     - Host sends command 0 on A and a retransmission on B, then sends 1 to 5 on A while B's copy of 0 waits. Command 5 executes. B's copy of 0 arrives 3 ahead modulo 8 and executes after 5.
     - The host never has a copy of a command in flight once it has sent the command 32,768 numbers later (half the sequence range).
     - ``tb_register_bus``: 32,768 ahead is a duplicate, 32,767 ahead is new. Host-side rule, stated for the specification.
   * - ``no_reply_check``
     - Resync read on A executes, the bus writes half its reply, port A is reset, the bus writes the rest into the reopened FIFO, and the host receives the tail as a frame.
     - The transmitter checks every reply against its own fields and drops the tail.
     - ``tb_eth_port``: a reply one byte short and a reply with a bad magic are not sent.
   * - ``no_gap_timeout``
     - Resync read on A is half read by the bus when port A is reset. The bus waits for the rest, no frame ever comes on A, and port B's commands are never served.
     - A command whose bytes stop for 16 control cycles is dropped.
     - ``tb_register_bus``: a command cut after 15 bytes, then a pause, then a whole command on the same port, which is answered. ``tb_host``: a write to ``CONTROL`` resets port B through its own port.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

The model abstracts bytes to whole messages with one cut point each, so it does not check the parsing, the reply format or the byte counts. It does not model time, so the gap timeout is assumed to fire between a reset and the next frame on the same port (a reset lasts at least 2.56 us and a frame needs at least 0.6 us to arrive), and the tie rule is not exercised as such. Reads and writes are not told apart, values are not modelled beyond the order of execution, and a control reset (which restarts everything) is not modelled. Liveness is checked only as the absence of stuck states, so starvation of one port is not covered by the model. It is covered by the arrival-order design and by ``tb_register_bus``. The sizes (six commands, modulus 8, two outstanding, one retransmission, one reset, queues of two and one) were chosen so that all four counterexamples appear. A version with seven commands and a reply queue of two ran for 14 minutes and was cut down to this one.

Verification
------------

The developer testbenches in ``tb/dev/host`` run under Verilator with the primitive models of ``sim/primitives`` and the flash model of the top-level testbench.

.. list-table::
   :header-rows: 1

   * - Command
     - What it checks
   * - ``make -C tb/dev/host register_bus``
     - every register group, statuses 0 to 3, the eight-byte limit, duplicates, a late copy, the half-range boundary, resync, ``CONTROL`` pulses, ``FLASH_DATA`` port and duplicate, the tie, a cut command, replies under back-pressure, ``host_answered`` once
   * - ``make -C tb/dev/host eth_port``
     - a command in the first cycle after the receive reset, six kinds of dropped frame, a 76-byte and an 8-byte command back to back, counters, ARP for us and for another address, replies and packets with every header field and checksum checked, cut replies and a bad packet not sent, a packet cut by a close of its FIFO's transmit side dropped and the next one sent, a packet whose last byte meets the close sent, a reply between two packets, receive and transmit resets in mid-frame, PHY reset, MDC period, MDIO released, inter-frame gap, RX_ER in the first preamble byte, the preamble and the SFD, 200 reads into a ring that the command side drains slowly (each out once and in order, or dropped and counted), 200 ARP requests back to back (replies equal to the ``RX_PACKETS`` increase, the rest in ``RX_DROPPED``)
   * - ``make -C tb/dev/host boot_control``
     - five images: golden with and without the flag, refused golden-region program and erase, program with read-back, failed read-back, read, page crossing, erase, set flag, golden ``REBOOT``, update confirmation, watchdog, and the watchdog of an update held in reset
   * - ``make -C tb/dev/host host``
     - both ports, their crossing FIFOs, the register bus and boot control end to end: resync, one write on both ports executed once, a port reset requested through the same port and retransmitted on the other without a second reset, a late older write
   * - ``make -C tb/dev/host mask_control mask_control_product``
     - ``mask_control`` alone at the testbench grid and at the product grid, against a model of bus B's control-side crossing (four commands, 512 words, ``load_room``, completions, read words with gaps, a stall and a close) and of the update domain's report: every register and refusal of the host access table, every ``MASK_STATUS`` bit, the page addresses of both pages, loads with stalls and restarts, read-back with its words compared, the switch at north only and one at a time, a held page released by the report, losses with a load open, with a row held before the crossing, with a row going in, with a read-back or load writes owed, an SDRAM B reset, update resets at both switch numbers, and control resets with accesses in the first cycle
   * - ``tb/dev/host/mutants.sh``
     - plants faults in copies and requires each to be caught: sequence rule, gap timeout, tie order, FCS check, reply check, header checksum, packet discard on a transmit-side close, golden range, golden jump, a frame committed without room, RX_ER cleared outside the frame, an ARP request taken without a release, and for ``mask_control`` the six listed in the verification document (Mask)

The planted FCS fault first passed, because the bad frame of ``tb_eth_port`` was corrupted in the IPv4 flags, which another check also rejects. The corruption was moved into the payload and the fault is now caught. All twelve are caught.

The RTL compiles in Icarus (``iverilog -g2012``), but the testbenches use queues of arrays that Icarus 13 does not support and run under Verilator only. Not yet run or checked: the top-level testbench with these units, a control reset in mid-traffic, the ports on a divided or stopped RXC, 10 and 100 Mb/s links (not supported), the real 120 s timeout, and anything on a board or flash. The MDIO master has no developer testbench here yet. Its two registers are checked by the register bus unit testbench with a stand-in master, and its frames only at the pins by the ``commands`` scene, where a read, a refused command and a write run against the PHY model and the read data is not compared, because the model has no PHY.

Known weaknesses
~~~~~~~~~~~~~~~~

* Replies and packets that fail the transmit checks are dropped without a count.
* A reply given up after the 1.3 ms stall leaves its head in the FIFO, and the next reply on that port is lost with it.
* The receive buffer is read at half rate. That is enough for the register bus, but a long queue of commands drains at 62.5 MB/s.
* The boot timeout follows the OSCG frequency, whose tolerance is not derived here.
* A golden image whose flag clear fails to read back stays in the golden image with the flag still set and reports bit 4, but retries only when the host asks.
* The out-of-context run meets 166 MHz for the port's own paths, but not through the common asynchronous FIFO as the top level connects it (see the out-of-context run record for the Ethernet port).
