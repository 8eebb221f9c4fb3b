Ustka-RFE interface
===================

The block takes outer IP fragments on a 256-bit AXI4-Stream port on its west
edge and sends rebuilt, re-fragmented datagrams on a second one on its east
edge. A 32-bit AXI4-Lite port on the north edge reaches the registers and
counters. Every port has a register at the boundary. The function behind the
ports is described in *Ustka-RFE specification*.

Ports
-----

Clocks and resets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 10 14 48

   * - Name
     - Width
     - Direction
     - Clock
     - Description
   * - ``clk``
     - 1
     - in
     -
     - Core clock, 1.35 GHz (740.7 ps)
   * - ``rst_n``
     - 1
     - in
     - ``clk``
     - Core reset, active low, synchronized inside the block
   * - ``ctrl_clk``
     - 1
     - in
     -
     - Control clock, ``clk`` divided by two with rising edges aligned
   * - ``ctrl_rst_n``
     - 1
     - in
     - ``ctrl_clk``
     - Control reset, active low, synchronized inside the block

Ingress stream
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 10 14 48

   * - Name
     - Width
     - Direction
     - Clock
     - Description
   * - ``rx_axis_tdata``
     - 256
     - in
     - ``clk``
     - Frame bytes, byte k of the beat in bits 8k+7 to 8k
   * - ``rx_axis_tkeep``
     - 32
     - in
     - ``clk``
     - Valid bytes, contiguous from bit 0, all ones except on the last beat
   * - ``rx_axis_tuser``
     - 16
     - in
     - ``clk``
     - Bits 7 to 0 flow metadata, bit 8 marks a packet that the classifier found
       bad, bits 15 to 9 ignored. Sampled on the frame's first beat.
   * - ``rx_axis_tlast``
     - 1
     - in
     - ``clk``
     - Last beat of the frame
   * - ``rx_axis_tvalid``
     - 1
     - in
     - ``clk``
     - Beat offered
   * - ``rx_axis_tready``
     - 1
     - out
     - ``clk``
     - Beat accepted. Low in core reset, never low for lack of a page, record
       or context.

Egress stream
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 10 14 48

   * - Name
     - Width
     - Direction
     - Clock
     - Description
   * - ``tx_axis_tdata``
     - 256
     - out
     - ``clk``
     - Frame bytes, same byte order as the ingress
   * - ``tx_axis_tkeep``
     - 32
     - out
     - ``clk``
     - Valid bytes, contiguous from bit 0, all ones except on the last beat
   * - ``tx_axis_tuser``
     - 16
     - out
     - ``clk``
     - Bits 7 to 0 the datagram's flow metadata, bits 15 to 8 zero, constant
       over the frame
   * - ``tx_axis_tlast``
     - 1
     - out
     - ``clk``
     - Last beat of the frame
   * - ``tx_axis_tvalid``
     - 1
     - out
     - ``clk``
     - Beat offered, held with its data until accepted. Low in core reset.
   * - ``tx_axis_tready``
     - 1
     - in
     - ``clk``
     - Beat accepted by the scheduler

Registers
~~~~~~~~~

The AXI4-Lite port has 12-bit byte addresses and 32-bit data. All its signals
are on ``ctrl_clk``.

.. list-table::
   :header-rows: 1
   :widths: 20 8 10 14 48

   * - Name
     - Width
     - Direction
     - Clock
     - Description
   * - ``s_axil_awaddr``
     - 12
     - in
     - ``ctrl_clk``
     - Write address
   * - ``s_axil_awvalid``
     - 1
     - in
     - ``ctrl_clk``
     - Write address valid
   * - ``s_axil_awready``
     - 1
     - out
     - ``ctrl_clk``
     - Write address taken, together with ``s_axil_wready``
   * - ``s_axil_wdata``
     - 32
     - in
     - ``ctrl_clk``
     - Write data
   * - ``s_axil_wstrb``
     - 4
     - in
     - ``ctrl_clk``
     - Byte strobes
   * - ``s_axil_wvalid``
     - 1
     - in
     - ``ctrl_clk``
     - Write data valid
   * - ``s_axil_wready``
     - 1
     - out
     - ``ctrl_clk``
     - Write data taken, together with ``s_axil_awready``
   * - ``s_axil_bresp``
     - 2
     - out
     - ``ctrl_clk``
     - Write response, OKAY or SLVERR
   * - ``s_axil_bvalid``
     - 1
     - out
     - ``ctrl_clk``
     - Write response valid
   * - ``s_axil_bready``
     - 1
     - in
     - ``ctrl_clk``
     - Write response accepted
   * - ``s_axil_araddr``
     - 12
     - in
     - ``ctrl_clk``
     - Read address
   * - ``s_axil_arvalid``
     - 1
     - in
     - ``ctrl_clk``
     - Read address valid
   * - ``s_axil_arready``
     - 1
     - out
     - ``ctrl_clk``
     - Read address taken
   * - ``s_axil_rdata``
     - 32
     - out
     - ``ctrl_clk``
     - Read data
   * - ``s_axil_rresp``
     - 2
     - out
     - ``ctrl_clk``
     - Read response, OKAY or SLVERR
   * - ``s_axil_rvalid``
     - 1
     - out
     - ``ctrl_clk``
     - Read data valid
   * - ``s_axil_rready``
     - 1
     - in
     - ``ctrl_clk``
     - Read data accepted

Scan
~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 10 14 48

   * - Name
     - Width
     - Direction
     - Clock
     - Description
   * - ``scan_en``
     - 1
     - in
     - shift
     - 0 in the ``func`` mode, 1 in the ``shift`` mode. Also the clock gates'
       test enable.
   * - ``scan_in``
     - 16
     - in
     - shift
     - Chain inputs
   * - ``scan_out``
     - 16
     - out
     - shift
     - Chain outputs, with no meaning in the ``func`` mode

Stream formats
--------------

Frames
~~~~~~

A frame on either stream is one outer IP packet, starting at the IP version
byte, with no link header. Packet byte 0 is ``tdata[7:0]`` of the first beat.
Inside the packet the byte order is the network's, so a 16-bit field at byte
offset o is {byte o, byte o + 1}. The streams keep the AXI4-Stream rules, so a
valid beat holds its data until it is accepted, and ``tlast`` marks the last beat
of each frame.

Ingress checks
~~~~~~~~~~~~~~

The ingress parses the outer header of every frame. A frame that fails any of
these checks is dropped alone and counted in ``DROP_HEADER``:

* ``rx_axis_tuser[8]`` is set, the version is neither 4 nor 6, or the frame is
  too short to hold its header.
* IPv4: the IHL is below 5 (the header is 20 to 60 bytes), the protocol is not 17,
  or the total length is not greater than the header length.
* IPv6: the next header is neither 17 (unfragmented, 40-byte header) nor 44 (a
  fragment header at bytes 40 to 47, 48-byte header), or the fragment header's
  next header is not 17.
* The frame's byte count differs from the IP length (IPv4 total length, or 40
  plus the IPv6 payload length). This is found at the frame's last beat.
* The payload is empty, or a fragment with MF (or M) set carries a payload that
  is not a multiple of 8 bytes.

An IPv4 frame is a fragment when MF is set or its offset is nonzero. An IPv6
frame is a fragment when it has a fragment header. A frame shorter than the
fixed header of its version (20 bytes for IPv4, 40 for IPv6) is not a fragment,
and neither is a frame of any other version. The key of an IPv4 fragment is
its source, destination, identification and protocol, and that of an IPv6
fragment its source, destination and identification. A fragment whose offset
and payload come to more than 16,383 bytes is dropped as too long.

The offset-0 fragment also gives the UDP and GTP-U fields that the completion
checks use (*Ustka-RFE specification*, section *Completion and checks*). The UDP
length is at payload bytes 4 and 5, the UDP checksum at 6 and 7, the GTP-U flags
at byte 8 (E is bit 2, S bit 1, PN bit 0) and the GTP-U length at bytes 10 and 11.

Output frames
~~~~~~~~~~~~~

Datagrams leave in completion order, and the fragments of a datagram leave in
offset order, back to back. Each output frame carries a new outer header built by
the rules in *Ustka-RFE specification*, section *Re-fragmentation*, followed by
its part of the rebuilt UDP datagram. The new headers are built from the header
of the datagram's offset-0 fragment, whichever fragment arrived first. The first
output fragment carries that header with all its IPv4 options. Every later one
carries only the options whose copied flag is set (IHL 5 when there are none),
and its payload is sized by its own header. Every frame of a datagram carries the flow
metadata of the datagram's first fragment to arrive.

Register map
------------

The registers are 32 bits wide at 4-byte aligned byte addresses, and address
bits 1 and 0 are ignored. They live on ``clk`` and are cleared by a core reset
only.

.. list-table::
   :header-rows: 1
   :widths: 9 22 12 17 40

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5246_4501
     - 31:0 block identification
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - 0 ``ACCEPT_ZERO_V6_CSUM``, accept a zero UDP checksum over IPv6
   * - 0x008
     - ``TIMEOUT_TICK``
     - RW
     - 1,350,000 (0x14_9970)
     - 23:0 cycles a tick (1 ms at reset), 0 stops ageing
   * - 0x00C
     - ``AGE_LIMIT``
     - RW
     - 8
     - 3:0 ticks before a timeout, 0 never times out
   * - 0x010
     - ``MTU``
     - RW
     - 1,500 (0x5DC)
     - 10:0 largest output frame in bytes
   * - 0x014
     - ``FREE_PAGES``
     - RO
     - 512
     - 9:0 pages on the free lists
   * - 0x018
     - ``CONTEXTS_IN_USE``
     - RO
     - 0
     - 8:0 busy contexts, including completed ones not yet sent
   * - 0x01C
     - ``MTU_ALT``
     - reserved
     - 0
     - Reads 0. Second MTU in the ECO revision (RW, 1,500, 10:0).
   * - 0x100 to 0x140
     - counters
     - RO
     - 0
     - 31:0, see *Counters*

Every response is OKAY, except for an access cut by a core reset. Unmapped
addresses read 0 and ignore writes. Writes to read-only registers are ignored,
and bits outside a field read 0. ``s_axil_wstrb`` applies byte by byte to the
RW registers. The front end takes one access at a time. ``s_axil_awready`` and
``s_axil_wready`` are asserted together, in the cycle in which the write is
taken, which needs both valids.

A write to ``MTU`` applies to the datagrams whose job the gather takes after it.
A write to ``CONTROL`` applies to the completions after it.

Counters
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 9 22 69

   * - Offset
     - Name
     - Counts
   * - 0x100
     - ``RX_FRAMES``
     - Frames accepted, on their last beat
   * - 0x104
     - ``RX_FRAGMENTS``
     - Frames accepted that are fragments
   * - 0x108
     - ``TX_FRAMES``
     - Frames sent
   * - 0x10C
     - ``TX_DATAGRAMS``
     - Datagrams sent
   * - 0x110
     - ``DROPS``
     - Every drop event, of any reason
   * - 0x114
     - ``DROP_HEADER``
     - Frames that fail an ingress check (fragment alone)
   * - 0x118
     - ``DROP_TOO_LONG``
     - Fragments that end beyond 16,383 bytes (with their datagram)
   * - 0x11C
     - ``DROP_NO_CONTEXT``
     - Fragments that find no free context (fragment alone)
   * - 0x120
     - ``DROP_NO_RECORD``
     - A ninth fragment, or a fragment that needs a fifth run (with its
       datagram)
   * - 0x124
     - ``DROP_NO_PAGE``
     - Too few pages at the key event, or an allocation failure (with its
       datagram)
   * - 0x128
     - ``DROP_COLLISION``
     - Tag hit with a different key (fragment alone)
   * - 0x12C
     - ``DROP_DUPLICATE``
     - Fragments whose datagram completed while they were in flight (fragment
       alone)
   * - 0x130
     - ``DROP_CHECKSUM``
     - UDP checksum failed, at completion or in the overlap verify pass
       (datagram)
   * - 0x134
     - ``DROP_LENGTH``
     - UDP, GTP-U or inner IP length check failed (datagram)
   * - 0x138
     - ``DROP_TIMEOUT``
     - Age limit reached (datagram)
   * - 0x13C
     - ``DROP_DF``
     - IPv4 with DF set longer than the MTU (datagram)
   * - 0x140
     - ``DROP_MTU``
     - MTU too small to cut the datagram (datagram)

The counters are 32 bits wide and wrap. Reading does not clear them.
``RX_FRAMES`` counts every frame taken at the port, and ``RX_FRAGMENTS`` those
of them that are fragments, also when they fail an ingress check. Each drop
decision is one event, whether it discards a fragment or a whole datagram, and
``DROPS`` adds the number of drop events in each cycle. In the base revision
``DROPS`` is therefore the sum of the twelve reason counters. In the ECO
revision it also counts the overlap rejections, which have no reason counter.
Fragments and datagrams dropped in reassembly are not counted in
``TX_DATAGRAMS``, and a dropped datagram's fragments stay counted in
``RX_FRAMES``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - AXI4-Lite read and write to one register in one cycle
     - The write is performed first, and the read returns the value after the
       write (with ``s_axil_wstrb`` applied). The write response comes no later
       than the read response.
   * - Counter increment and a read of that counter
     - The read returns the value before that increment. The increment is not
       lost.
   * - Register write and the logic that uses it
     - ``MTU`` is taken when the gather starts reading a job, ``CONTROL`` at each
       completion, ``TIMEOUT_TICK`` and ``AGE_LIMIT`` from the cycle after the
       write.
   * - Two or more drops in one cycle
     - ``DROPS`` adds the number of drop events in the cycle, and each reason
       counter adds its own. No event is lost.
   * - Ingress page write and gather read on one bank
     - The write proceeds, and the ingress never waits. The read is refused in
       that cycle and retried. The allocator keeps this rare by leaving the
       banks that the gather will read within eight cycles. The output data is
       unchanged, and at most a cycle of egress rate is lost. A datagram's first
       read can meet the first page of the fragment right behind its completing
       fragment, and its first output beat then comes later, by three cycles
       while unreserved pages are plentiful.
   * - Both gather reads on one bank
     - Read output 0 goes first, and the other is retried in the next cycle.
   * - Gather read of a row written in the cycle before
     - The read returns the new data. A write reaches its bank channel one cycle
       after the page buffer's port, through a trunk register for each group of
       four banks, so a read of the bank is refused in the cycle after the write.
       A read of a row in the same cycle as that row's write would return the
       old data. It cannot occur, because the gather reads a datagram only after
       its job, which follows the pages event of its last fragment, and a page is
       written again only after the release engine has freed it. An assertion in
       the page buffer checks it in every simulation.
   * - Egress buffer write and read on the same macro (even or odd)
     - The read takes the macro, and the write waits in a one-row holding
       register until its macro is free. No beat is lost or reordered, and the
       egress rate is unchanged.
   * - Context state read and write in one cycle
     - The read goes first, and the write waits in the two-entry write queue.
       Forwarding gives every fragment all earlier updates of its context.
   * - Link or record read and an earlier write to the same entry
     - The read returns the data of every earlier write. Queued writes are
       never dropped, and the page writer's link writes go first.
   * - Two fragments of one new datagram on consecutive key events
     - The second sees the tag that the first wrote, and joins its context.
   * - Timeout and an arriving fragment of the same datagram
     - A context is not timed out between a fragment's key event and its
       update. If the key event comes first, or in the same cycle as the
       timeout decision, the fragment is stored. After its update the datagram
       is either complete or is timed out at the scan's next visit. If the
       timeout comes first, the fragment misses the tag and starts a new
       context.
   * - Completion and a fragment with the same key
     - A fragment whose key event comes before the completing update, or in the
       same cycle, is dropped as a duplicate (``DROP_DUPLICATE``). A later one
       starts a new context.
   * - Core reset and an AXI4-Lite access
     - From the fourth ``clk`` edge that samples ``rst_n`` low until the reset
       ends, no access is taken, and ``s_axil_awready``, ``s_axil_wready`` and
       ``s_axil_arready`` are low after that edge. An access offered in that
       time waits, and is taken and performed normally after the reset. An
       access taken up to that edge and not yet acknowledged by the core when
       its reset is asserted is answered with SLVERR, and a read so answered
       returns 0. The registers hold their reset values after the reset, whether
       or not a cut write was performed. An access offered in the first cycle
       after the reset ends is taken and performed normally.
   * - Control reset and an AXI4-Lite access
     - After the fourth ``ctrl_clk`` edge that samples ``ctrl_rst_n`` low, and
       until the reset ends, all its ready and valid outputs are low. An access
       in flight gets no response. A cut write is performed wholly or not at all
       before the reset ends, and a cut read has no effect.
       An access offered in the first cycle after the reset ends is performed
       normally, once the acknowledge of the cut request has fallen.
   * - Core reset alone and stream traffic
     - ``rx_axis_tready`` and ``tx_axis_tvalid`` are registers that reset at the
       fourth ``clk`` edge that samples ``rst_n`` low, so no beat passes after
       that edge until the reset ends. Frames cut at either port are discarded on both sides, because the
       classifier and scheduler sides are reset with the core. Datagrams in
       reassembly are lost without a count, since the counters are cleared. A
       frame offered in the first cycle after the reset ends is accepted once
       ``rx_axis_tready`` rises, and is handled normally.
   * - Control reset alone and stream traffic
     - No effect on the streams, the datagrams in reassembly, the registers or
       the counters.
