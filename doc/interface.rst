Interfaces of the SpaceWire memory bridge
=========================================

This note fixes what is seen at the bridge's pins, at its registers and on the
packets, and the internal formats that the units and the testbench share.
Numbers are given once here and are used by the RTL, the reference model and
the testbench.

Conventions
-----------

- Memory is 8 MB of data, organised as 1,048,576 words of 64 data bits.
  A byte address ``a`` (23 bits) selects word ``a >> 3`` and byte lane
  ``a & 7``. Lane ``n`` is data bits ``[8n+7:8n]``, so the word is
  little-endian.
- A stored word is 72 bits: data in bits ``[63:0]``, check bits in
  ``[71:64]``. SRAM 0 holds bits ``[35:0]`` and SRAM 1 holds ``[71:36]``.
- Multi-byte packet fields are sent most significant byte first.
- Word addresses are 20 bits. Byte masks are 8 bits, bit ``n`` enables lane ``n``.

SEC-DED (72,64) code
--------------------

The code is a Hsiao code. Column ``i`` of the H-matrix for data bit ``i``
is taken from the list of 8-bit vectors of odd weight of at least three, ordered
first by weight and then by numeric value: data bits 0 to 55 get the 56
vectors of weight 3 in increasing order (0x07, 0x0B, 0x0D, 0x0E, 0x13, ...), and
data bits 56 to 63 get the first eight vectors of weight 5 (0x1F, 0x2F, 0x37,
0x3B, 0x3D, 0x3E, 0x4F, 0x57). Check bit ``j`` has the unit column ``1 << j``.

- Encode: check bit ``j`` is the XOR of every data bit whose column has bit ``j`` set.
- Decode: the syndrome is the recomputed check byte XOR the stored check byte.
  A zero syndrome is clean. A syndrome equal to a data column flips that data bit,
  and a syndrome of weight one flips that check bit (both are *corrected*). Any
  other syndrome is *uncorrectable*; the data is returned as read.
- The all-zero word is a code word.

The same construction, with ``r`` check bits and ``k`` data bits, gives the
narrower codes of the buffers: (14,9) for link FIFO characters and (13,8) for
mask bytes, both with ``r = 5`` and weight-3 columns only. The modules
``swb_secded_enc`` and ``swb_secded_dec`` implement all widths from the same rule.

CRCs
----

.. list-table::
   :header-rows: 1

   * - Name
     - Use
     - Polynomial
     - Init
     - Reflected
     - Final XOR
     - Check ("123456789")
   * - CRC-16/PKT
     - header CRC and data CRC of packets
     - 0x1021
     - 0xFFFF
     - no
     - 0x0000
     - 0x29B1
   * - FCS-16
     - HDLC frames of variant B
     - 0x1021 (0x8408 reflected)
     - 0xFFFF
     - yes
     - 0xFFFF
     - 0x906E

The CRC is sent most significant byte first. A receiver checks by comparing the
received CRC with the CRC it computed over the covered bytes.

Packet format
-------------

Every packet starts with the target logical address. Bytes are numbered from
that first byte. A packet ends with EOP, or with EEP where stated.

Command header (13 bytes, every command):

.. list-table::
   :header-rows: 1

   * - Byte
     - Field
   * - 0
     - target logical address, must equal the port's logical address
   * - 1
     - protocol ID, 0xF5
   * - 2
     - command: 0x01 plain write, 0x02 masked write, 0x03 read
   * - 3
     - reply address, the first byte of the reply
   * - 4-5
     - transaction ID
   * - 6-8
     - byte address (24 bits, bit 23 must be zero)
   * - 9-10
     - length in memory bytes
   * - 11-12
     - header CRC (CRC-16/PKT over bytes 0 to 10)

Data field:

- Plain write: ``length`` data bytes (1 to 512) for consecutive byte
  addresses, then the data CRC (CRC-16/PKT over the data bytes), then EOP.
  Address and length may be unaligned.
- Masked write: the address must be 8-byte aligned and ``length`` a multiple of
  8 from 8 to 512. The data field is ``length / 8`` groups of nine bytes: a mask
  byte, then the eight bytes of lanes 0 to 7 of the word. Then the data CRC over
  the whole data field, then EOP. A zero mask byte is legal and writes nothing.
- Read: no data field. The header is followed directly by EOP. ``length`` is 1 to 65,535.

Reply header (10 bytes, every reply):

.. list-table::
   :header-rows: 1

   * - Byte
     - Field
   * - 0
     - reply address from the command
   * - 1
     - protocol ID, 0xF5
   * - 2
     - command byte with bit 7 set
   * - 3
     - header status
   * - 4-5
     - transaction ID
   * - 6-7
     - length of the data that follows (zero for writes and rejected reads)
   * - 8-9
     - header CRC (CRC-16/PKT over bytes 0 to 7)

A write reply and a rejected read reply end after the header with EOP. An
accepted read reply continues with ``length`` data bytes from the command's
address upward, one trailer status byte, and a data CRC over the data bytes and
the trailer status byte. It ends with EOP, or with EEP when any word of it was
uncorrectable (trailer status 0x10). The data of an uncorrectable word is sent as
read from the SRAM.

Status codes:

.. list-table::
   :header-rows: 1

   * - Code
     - Meaning
     - Action
   * - 0x00
     - success
     - done
   * - 0x02
     - unknown command
     - nothing written, reply sent
   * - 0x03
     - outside the port's address window
     - nothing written or read, reply sent
   * - 0x04
     - bad length or alignment
     - nothing written or read, reply sent
   * - 0x05
     - data CRC error
     - nothing written, reply sent
   * - 0x06
     - data field shorter or longer than ``length``, or ended by EEP
     - nothing written, reply sent
   * - 0x10
     - uncorrectable word met (write: the bytes of this packet in that word were
       not written, every other word was; read: trailer status)
     - reply sent, read reply ends with EEP

A packet with a wrong header CRC, a wrong target logical address or a wrong
protocol ID is discarded without a reply and counted. A packet shorter than its
header is discarded and counted. A packet cut by a link drop is discarded and
logged, and no reply is sent.

Replies of one port leave in the order of their commands.

Slot interface
--------------

Each slot's ordering queue talks to the scheduler over two request channels,
two return channels and a flush handshake. Every signal is on ``clk_core``.
Requests use credits, so that register stages can be placed on either path
without changing the protocol. The scheduler keeps a skid FIFO of
``SKID_DEPTH`` entries (8) per request channel and the queue starts with that
many credits per channel. A credit pulse means that the request at the head of
the skid FIFO was granted (its write merged or its access issued). Because
grants of one channel are in order, the queue counts credits to know exactly
which of its requests have issued.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``wq_valid``
     - Q to S
     - 1
     - write word request
   * - ``wq_addr``
     - Q to S
     - 20
     - word address
   * - ``wq_mask``
     - Q to S
     - 8
     - byte mask, never zero (zero-mask words are not sent)
   * - ``wq_data``
     - Q to S
     - 64
     - data, lanes not in the mask are don't care
   * - ``wq_tag``
     - Q to S
     - 4
     - packet tag, returned with the completion
   * - ``wq_credit``
     - S to Q
     - 1
     - one write request granted
   * - ``wc_valid``
     - S to Q
     - 1
     - one write word completed (passed DEC in its own entry or in the entry it merged into)
   * - ``wc_tag``
     - S to Q
     - 4
     - its packet tag
   * - ``wc_err``
     - S to Q
     - 1
     - the word was uncorrectable and the packet's bytes in it were not written
   * - ``rq_valid``
     - Q to S
     - 1
     - read word request, sent only against space reserved in the read buffer
   * - ``rq_addr``
     - Q to S
     - 20
     - word address
   * - ``rq_credit``
     - S to Q
     - 1
     - one read request issued
   * - ``rr_valid``
     - S to Q
     - 1
     - read data returned, in issue order, never back-pressured
   * - ``rr_data``
     - S to Q
     - 64
     - corrected data
   * - ``rr_err``
     - S to Q
     - 1
     - the word was uncorrectable
   * - ``rf_req``
     - Q to S
     - 1
     - read flush request (level)
   * - ``rf_ack``
     - S to Q
     - 1
     - flush done (level): the skid FIFO's reads are dropped and no read of this
       slot is in flight, so no ``rr_valid`` follows

The flush is a four-phase handshake. While ``rf_req`` is high the queue sends
no read request, and the scheduler returns one ``rq_credit`` for each dropped
request. ``rf_ack`` falls after ``rf_req`` falls.

At most one write word of a slot is merged into one hazard entry, so a slot gets
at most one ``wc_valid`` per cycle.

Requesters
----------

The scheduler serves 19 requesters round-robin:

.. list-table::
   :header-rows: 1

   * - Index
     - Requester
   * - 0-7
     - write stream of slot 0 to 7
   * - 8-15
     - read stream of slot 0 to 7
   * - 16
     - scrubber (and the power-up initialisation)
   * - 17
     - fix queue
   * - 18
     - host mailbox

Scheduler to SRAM controller
----------------------------

The scheduler drives one access per cycle into ``swb_sram``:
``acc_valid``, ``acc_write``, ``acc_addr[19:0]`` and, for writes,
``acc_wdata[71:0]`` (already encoded) in the same cycle as the address.
``swb_sram`` registers them into the I/O cells and delays the write data by the
SRAM's two clocks itself. Read results come back exactly ``SRAM_RD_LATENCY``
cycles after ``acc_valid`` as ``rd_valid``, ``rd_data[63:0]`` (corrected),
``rd_check[7:0]`` (as read), ``rd_syndrome[7:0]`` and ``rd_status[1:0]``
(0 clean, 1 corrected, 2 uncorrectable).

The scheduler reports every decoded access on the event port ``evt_valid``,
``evt_addr[19:0]``, ``evt_status[1:0]``, ``evt_syndrome[7:0]``,
``evt_requester[4:0]``. The host logs it and counts it, and the fix queue takes
corrected results of reads by requesters 8 to 15 and 18.

SPI frame and status byte
-------------------------

The host uses SPI mode 0, most significant bit first, with ``spi_cs_n`` low for
the whole frame:

- write: command 0x01, address (16 bits), data (32 bits);
- read: command 0x02, address (16 bits), one turnaround byte, data (32 bits).

The bridge shifts out the status byte while the command byte comes in. Later
bytes of a write frame read as zero; the turnaround byte reads as zero.

.. list-table::
   :header-rows: 1

   * - Bit
     - Status
   * - 7
     - always 1
   * - 6
     - always 0
   * - 5
     - not-ready: the core is in reset or still initialising the SRAM, so this
       frame's access is not done
   * - 4
     - the previous frame's access was not acknowledged in time
   * - 3
     - the previous frame's access met a core reset and was not done
   * - 2
     - interrupt pending
   * - 1-0
     - zero

Register map
------------

Registers are 32 bits wide and have 16-bit word addresses. Unlisted addresses
read zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x0000
     - ``ID``
     - R
     - 0x53574241 (A) / 0x53574242 (B)
     - bridge and variant
   * - 0x0001
     - ``CONTROL``
     - RW
     - 0
     - bit 0 core soft reset (self-clearing), bit 1 scrubber disable
   * - 0x0002
     - ``STATUS``
     - R
     -
     - bit 0 SRAM initialised, bit 1 PLL 1 locked, bit 2 PLL 2 locked
   * - 0x0003
     - ``IRQ_STATUS``
     - R/W1C
     - 0
     - bit 0 corrected error, bit 1 uncorrectable error, bit 2 error log not
       empty, bit 3 mailbox done, bits 8-15 link ``i`` dropped,
       bits 16-23 reserved for the downlinks
   * - 0x0004
     - ``IRQ_ENABLE``
     - RW
     - 0
     - same bits as ``IRQ_STATUS``
   * - 0x0010
     - ``EDAC_CORRECTED``
     - R
     - 0
     - corrected words found by any access, saturating
   * - 0x0011
     - ``EDAC_UNCORRECTABLE``
     - R
     - 0
     - uncorrectable words found by any access, saturating
   * - 0x0012
     - ``SCRUB_PASSES``
     - R
     - 0
     - completed scrub passes
   * - 0x0013
     - ``SCRUB_POSITION``
     - R
     - 0
     - word address of the next scrub read
   * - 0x0018
     - ``LOG_COUNT``
     - R
     - 0
     - bits 4:0 entries held (up to 16), bit 31 overflow (W1C)
   * - 0x0019
     - ``LOG_ENTRY``
     - R
     -
     - oldest entry, first word: bits 19:0 word address, bits 27:20
       syndrome, bits 29:28 kind (1 corrected, 2 uncorrectable, 3 dropped partial
       packet); reading ``LOG_POP`` removes it
   * - 0x001A
     - ``LOG_DETAIL``
     - R
     -
     - oldest entry, second word: bits 4:0 requester or link, bits 15:8 slot set
       of merged packets
   * - 0x001B
     - ``LOG_POP``
     - W
     -
     - any write removes the oldest entry
   * - 0x0020
     - ``MB_ADDR``
     - RW
     - 0
     - mailbox word address
   * - 0x0021
     - ``MB_DATA_LO``
     - RW
     - 0
     - mailbox data bits 31:0 (write data, or read data when done)
   * - 0x0022
     - ``MB_DATA_HI``
     - RW
     - 0
     - mailbox data bits 63:32
   * - 0x0023
     - ``MB_CONTROL``
     - RW
     - 0
     - bits 7:0 byte mask; writing bit 8 starts a write, bit 9 a read; bit 16
       busy, bit 17 done, bit 18 uncorrectable (read only)
   * - 0x0100 + 0x10 i
     - ``LINK_CONTROL(i)``
     - RW
     - 0x1
     - bit 0 link enabled (autostart), bit 1 slot reset (held while set)
   * - 0x0101 + 0x10 i
     - ``LINK_STATUS(i)``
     - R
     -
     - bits 2:0 link state (0 ErrorReset, 1 ErrorWait, 2 Ready, 3 Started,
       4 Connecting, 5 Run), bit 3 running at 200 Mb/s
   * - 0x0102 + 0x10 i
     - ``LINK_ERRORS(i)``
     - R
     - 0
     - saturating 8-bit counts: disconnect (7:0), parity (15:8), escape (23:16),
       credit (31:24)
   * - 0x0103 + 0x10 i
     - ``PORT_ADDRESS(i)``
     - RW
     - 0xFE
     - logical address of port ``i``
   * - 0x0104 + 0x10 i
     - ``WINDOW_BASE(i)``
     - RW
     - 0
     - lowest byte address of port ``i``'s window, 4 KB aligned
   * - 0x0105 + 0x10 i
     - ``WINDOW_LIMIT(i)``
     - RW
     - 0x800000
     - byte address one above the window, 4 KB aligned
   * - 0x0106 + 0x10 i
     - ``PORT_PACKETS(i)``
     - R
     - 0
     - commands executed, 32-bit wrapping
   * - 0x0107 + 0x10 i
     - ``PORT_ERRORS(i)``
     - R
     - 0
     - saturating 8-bit counts: discarded header (7:0), data CRC (15:8),
       length (23:16), dropped partial packet (31:24)

Testbench and model files
-------------------------

All files are text, one record a line, fields separated by single spaces,
numbers in hexadecimal without prefix unless stated. Lines starting with ``#``
are comments.

Link script ``link<i>.stim`` (read by the SpaceWire node of link ``i``):

.. list-table::
   :header-rows: 1

   * - Record
     - Meaning
   * - ``P n b0 ... bn-1 END``
     - send a packet of ``n`` (decimal) bytes, then ``END``: ``EOP``, ``EEP``,
       ``DROP`` (disconnect instead of an end marker) or ``PERR`` (send a parity
       error instead of an end marker)
   * - ``W k``
     - wait until ``k`` (decimal) replies have arrived on this link in total
   * - ``D ns``
     - stay idle for ``ns`` (decimal) nanoseconds
   * - ``C 0`` / ``C 1``
     - stop / resume giving credit to the bridge
   * - ``Y n``
     - disconnect once ``n`` (decimal) more reply characters have arrived
   * - ``F name``
     - mark a point (``name``) in the trace of this link

Link monitor ``link<i>.rx`` (written by the node): ``R t n b0 ... bn-1 END``
for each packet received, ``t`` the arrival time of the end marker in ns
(decimal), ``END`` one of ``EOP``, ``EEP``, ``CUT`` (the link dropped first).
``E t kind`` for each link event seen by the node (``up``, ``down``).

SPI script ``spi.stim``: ``W a d`` (write), ``R a d`` (read, expect ``d``,
or ``-`` for no check), ``D ns`` (decimal wait). The SPI host writes ``spi.rx``:
``S status`` and ``R a d`` for every read.

Flip script ``flips.stim``: ``X t w m``: at time ``t`` ns (decimal), XOR the
72-bit mask ``m`` into stored word ``w`` of the SRAM models.

Issue trace ``issue.trc`` (written by the scheduler in simulation only, one line
per event, in cycle order, ``c`` the decimal ``clk_core`` cycle since the end of
the core reset):

.. list-table::
   :header-rows: 1

   * - Record
     - Meaning
   * - ``c G r op a m d t e``
     - grant of requester ``r`` (decimal): ``op`` R read, W full write, M partial
       write (RMW), S scrub, F fix, I initialisation write; word address ``a``,
       mask ``m``, data ``d`` (16 digits), tag ``t``, new hazard entry ``e``
       (decimal, ``-`` for reads)
   * - ``c J r a m d t e``
     - write of requester ``r`` merged into hazard entry ``e``
   * - ``c D e a s y``
     - entry ``e`` (or ``-`` for a plain read) decoded word ``a``: status ``s``
       (C clean, S corrected, U uncorrectable), syndrome ``y``
   * - ``c B e a w``
     - write-back of entry ``e`` to word ``a`` with the 72-bit word ``w``
   * - ``c K e a``
     - entry ``e`` retired without a write-back

SRAM access log ``sram.log`` (written by the SRAM models): ``c R a w`` and
``c W a w``, one line per access at the SRAM pins, ``w`` the 72-bit word read
or written, and ``c X a m`` for each injected flip. Here ``c`` counts rising
edges of ``sram_clk[0]``. Because the scheduler issues one access at a time in
trace order, the n-th SRAM access of the issue trace is the n-th ``R`` or ``W``
line of the log.

SRAM image ``sram.img``: ``a w`` for every word written at least once in the run.
