Specification of the SpaceWire memory bridge
============================================

The bridge connects eight SpaceWire links to 8 MB of SEC-DED protected SRAM
on an LFE5U-85F-8BG381. Instruments and processors on the links write and read
the memory with our own packet format, and a host processor controls the bridge
over SPI. Variant A has eight link slots. Variant B replaces slots 6 and 7 with
HDLC downlinks and keeps everything else, which we call the shell, unchanged.
The top level ``swb_top`` selects the variant with its ``VARIANT`` parameter.

The packet bytes, CRCs, the (72,64) code, the slot interface signals, the
register map, the top-level ports and the outcome of colliding requests are
fixed in the interface note (``doc/interface.rst``). This note describes how the
design produces them and derives its sizes.

Design
------

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Count A / B
     - Clocks
     - Contents
   * - Link interface
     - ``swb_link``, ``swb_link_io``
     - 8 / 6
     - ``clk_rx[i]``, ``clk_link``, ``clk_core``
     - DS codec, link state machine, credit, receive and transmit FIFOs
   * - Transaction port
     - ``swb_port`` (in ``swb_slot``)
     - 8 / 6
     - ``clk_core``
     - packet parse, CRCs, window and length checks, replies
   * - Ordering queue
     - ``swb_oq`` (in ``swb_slot``)
     - 8 / 6
     - ``clk_core``
     - write buffer, mask RAM, read buffer, overlap tracker
   * - Scheduler
     - ``swb_sched``
     - 1
     - ``clk_core``
     - arbitration, hazard table, merge, write-back calendar
   * - SRAM controller
     - ``swb_sram``
     - 1
     - ``clk_core``, ``clk_sram_out``
     - pin interface, SEC-DED decode, scrubber, fix queue, initialisation
   * - Host
     - ``swb_host``
     - 1
     - ``clk_core``, ``spi_sck``
     - SPI slave, registers, interrupts, error log, EDAC counters, mailbox
   * - Clocks and resets
     - ``swb_clkrst``
     - 1
     - all
     - two PLLs, reset sequencing, link-loss supervision
   * - Downlink
     - ``swb_dl``
     - 0 / 2
     - ``clk_core``, ``clk_link``
     - DMA engine and HDLC framer (not built yet)

Data flow
~~~~~~~~~

A received character crosses from the link's recovered clock into ``clk_core``
through the receive FIFO. The transaction port parses the command, checks the
header CRC, the target logical address, the window and the length, and stores
write words with their byte masks in the ordering queue's write buffer. A write
is accepted only when its data CRC and its EOP have been checked. A write that
is not accepted leaves no trace in memory.

The ordering queue hands accepted write words and read words to the scheduler
over the slot interface. The scheduler puts the accesses of all 19 requesters
in one global order and issues at most one SRAM access per cycle. Read data
comes back through the decoder in ``swb_sram`` into the queue's read buffer,
and the port builds the reply from there into the transmit FIFO.

Every buffer held in EBR carries a SEC-DED code. Words in the write and read
buffers use the (72,64) code, link FIFO characters the (14,9) code and mask
bytes the (13,8) code. Single errors are corrected silently.

- An uncorrectable write-buffer word or mask is not written, and the packet's
  reply carries status 0x10.
- An uncorrectable read-buffer word is sent as read, and the reply ends with
  trailer status 0x10 and EEP.
- An uncorrectable link FIFO character is replaced by EEP, which ends the
  packet it belongs to. A command then gets status 0x06, and a reply reaches
  the remote ended by EEP.

Slot interface
~~~~~~~~~~~~~~

The signals and their meaning are listed in the slot interface table of the
interface note. Two request channels (write words and read words) and two
return channels (write completions and read data) connect each queue to the
scheduler, plus a four-phase flush handshake.

- Requests travel through two register stages and land in a skid FIFO of
  ``SKID_DEPTH`` (8) entries per channel beside the scheduler. The queue starts
  with eight credits per channel and gets one back with every grant. The loop
  from a request to its returned credit is about six cycles, well inside the
  eight credits.
- A head must have been at the front of its skid FIFO for a full cycle before
  it can be granted, because its registered hazard compare belongs to the head
  of the previous cycle. A stream is therefore granted at most every other
  cycle (45 M words/s), still twice the rate of a link.
- Grants of one channel are in order, so counting credits tells the queue
  exactly which of its requests have issued. The tracker uses this count for
  the overlap rules below.
- A read is requested only against space already reserved in the read buffer,
  so read data returns without back-pressure, in issue order.
- The flush (``rf_req``, ``rf_ack``) serves the read abort. While ``rf_req`` is
  high the queue sends no read. The scheduler drops the slot's reads from its
  skid FIFO, returning a credit for each, waits until no read of the slot is in
  flight and then raises ``rf_ack``. The queue discards nothing itself after
  ``rf_ack``, because no ``rr_valid`` can follow it.

Scheduler pipeline
~~~~~~~~~~~~~~~~~~

The SRAMs are pipelined no-bus-latency parts on one address and control bus.
A read returns data two SRAM clocks after its address and write data follows
its address by two clocks, with no turnaround cycles. A read or a full-word
write takes one bus slot and a partial write takes two, its read and its
write-back.

We write ``L`` for ``SRAM_RD_LATENCY - 1`` (5 at the default latency of 6) and
``K = L + 4`` (9). Cycles count from the grant.

===== ======= ===================================================================
Stage Cycle   Work
===== ======= ===================================================================
ARB   0       pick one requester with a head request, no hazard, read-buffer
              credit and a free bus slot, and write its hazard entry at the end
              of the cycle
ISS   1       address and control into the I/O registers (``acc_valid``),
              write-back slot 1+K reserved for a read-modify-write
RD    1+L     read word in the input registers
DEC   2+L     syndrome and correction, ``rd_valid`` to the scheduler
MRG   3+L     merge the entry's accumulated bytes into the corrected word
ENC   4+L     new check bits
WB    1+K     write-back address in its reserved slot, data two clocks later
===== ======= ===================================================================

A full-word write with no merge needs no read. It is issued as a write in ISS
with its data already encoded.

Hazard table
~~~~~~~~~~~~

Every write and read-modify-write owns a hazard entry from its grant until its
data has been driven on the pins, about K+3 cycles, so the table has 12
entries. An entry holds the word address, the accumulated mask and data, its
stage and the set of requesters and packet tags merged into it. Reads do not
allocate entries.

The compare of a requester head against the table is cut in two to meet
timing. Each head is compared with the table one cycle ahead and the result is
registered. In ARB each head is compared again with the access in ISS, which is
the one grant that the registered result cannot have seen. Any hit either
merges or stalls the requester. Other requesters go on.

We do not rely on the SRAM's own read-after-write behaviour. A read that hits
an entry stalls until the entry retires.

Merge window
~~~~~~~~~~~~

A slot write word may merge into a read-modify-write entry (a partial write, a
scrub or a fix) only if its bytes land in the entry before the entry's read word
reaches RD. With the default latency that is a grant in cycles 1 to 5 after the
entry's own grant, the entry in ISS included. Bytes merge lane by lane and the
later write wins. A merge needs no bus slot, so it can be granted while ISS
holds a write-back.

- A write that hits an entry after the window stalls until the entry retires
  and then issues its own access.
- A write that hits a full-word write entry always stalls.
- At most one word of a slot merges into one entry. A second word of the same
  slot for the same word stalls.
- The mailbox, the scrubber and the fix queue never merge. They stall on a hit.
- Whether a full-word slot write merges or stalls is left to the scheduler,
  because the memory ends the same either way.

Write-back calendar
~~~~~~~~~~~~~~~~~~~

A write-back never arbitrates. When a read-modify-write issues, its write-back
slot at ISS+K is marked in a K-bit calendar, and ARB grants nothing that would
need that slot. A scrub or fix entry that found a clean word, and any entry that
found an uncorrectable word with a mask that is not full, leaves its slot
unused and retires without a write-back.

Errors in a read-modify-write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A corrected word is merged, re-encoded and written back.
- An uncorrectable word is left as it was. The entry's write is dropped, the
  error is logged once with the set of merged slots, and every merged packet is
  told through ``wc_err``. Its reply carries status 0x10.
- If the accumulated mask is full, the word is written back whatever the
  syndrome says, because every byte is new. The error is still logged, but no
  packet gets ``wc_err``.
- A write completion (``wc_valid``) is sent when the entry has passed DEC, so
  a packet's reply status is final when its last completion arrives.

Scrub and fix
~~~~~~~~~~~~~

The scrubber (requester 16) issues one read-modify-write with an empty mask
every ``SCRUB_INTERVAL`` (256) cycles, at a priority above round-robin. It walks
the word addresses upward and counts a pass at the wrap. Its write-back is
issued only if the word was corrected or a write merged into it. The host can
stop it with the scrubber disable bit.

A read by a slot (requesters 8 to 15) or by the mailbox (18) that returns a
corrected word delivers the corrected data and pushes the address on the fix
queue (requester 17). A fix is a read-modify-write with an empty mask. When the
fix queue is full, further addresses are dropped, since the scrubber will reach
the word within one pass. The scrubber and the fix queue never push to the fix
queue.

Power-up initialisation
~~~~~~~~~~~~~~~~~~~~~~~

After the device reset the scrubber writes the all-zero code word to every one
of the 1,048,576 words before any link gets credit. These are full writes (op
``I`` in the issue trace), one per cycle, so the initialisation takes
1,048,576 / 90 MHz = 11.7 ms. Until ``init_done`` is set, every link is held in
ErrorReset and the SPI status reports not-ready.

``init_done`` is reset by the device reset only. A core reset leaves memory
alone and does not repeat the initialisation. If a core reset interrupts the
initialisation, it starts again from word 0 when the core reset ends.

Without the initialisation, the SRAM powers up with random contents and most
first partial writes would meet uncorrectable words.

Host access
~~~~~~~~~~~

The host reaches the registers through SPI frames and the memory through the
mailbox (requester 18). A mailbox write with a full mask is a full write, any
other mask gives a read-modify-write. A mailbox write with an empty mask
changes no data bit but still rewrites a correctable word corrected. The host
polls ``MB_CONTROL`` for done. A start written while the mailbox is busy is
ignored.

Every decoded access is reported on the scheduler's event port. ``swb_host``
counts corrected and uncorrectable words, logs them with their requester and
merged slots, and raises interrupts. ``swb_sram`` feeds its fix queue from the
same port.

An access that meets a core reset is refused and reported, never
acknowledged as done.

- During a core reset, the core side of the handshake follows the synchronized
  request and returns an acknowledge with an error bit set. The error bit is
  held like read data and is reported as status bit 3 of the next frame.
- A frame that starts with not-ready does not toggle the request, so no access
  is made and none is reported.
- A request that has not been acknowledged by the time its answer is needed is
  reported as status bit 4 of the next frame.

When the core reset ends, request and acknowledge are equal, so the handshake
is idle and the next frame is served normally.

Ordering rules
--------------

The memory is not sequentially consistent and does not give total store order.
These are the rules that every reply and the testbench's checker follow.

- The scheduler's issue order is the global order. A read returns, byte by byte,
  the data of the last write before it in that order. A write that merges into
  an entry is ordered at its own grant. No other access to that word can issue
  between the entry's grant and the merge, so the result is the same.
- Writes of one slot issue in order. Reads of one slot issue in order.
- A read may issue ahead of earlier writes of its own slot only where their byte
  ranges do not overlap.
- A write may issue ahead of earlier reads of its own slot only where they do not
  overlap. A write waits until every earlier overlapping read of its slot has
  issued all its words.
- The tracker judges overlap in blocks of 64 bytes. A false overlap only adds a
  wait. Every wait points to an earlier command of the same slot, so waits
  cannot form a cycle.
- A write reply is sent only after every word of the write has passed DEC, so
  a flag written after that reply, on any link, is ordered after the data.
- Requests of different requesters have no order other than these rules and
  the replies. Which of two slots wins a word is free.

These rules give both producer-consumer guarantees of the requirements. A reader
that sees a flag also sees the data written before the flag's writer received
its reply, and a port never reads data older than its own earlier writes.

A write can pass an earlier read of another address. A remote that reads a
buffer and then releases it by writing an index elsewhere must therefore wait
for the read reply before it sends the release. Otherwise a producer can
refill the buffer before the read issues.

A write whose reply was not received may or may not have been done. This
covers link drops, slot resets and core resets.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source and settings
     - Frequency
     - Used for
   * - ``clk_osc``
     - board oscillator on a GPLL input pin
     - 25 MHz
     - PLL reference only
   * - ``clk_core``
     - PLL 1 CLKOP, CLKI_DIV 5, CLKFB_DIV 18, CLKOP_DIV 6, VCO 540 MHz,
       PFD 5 MHz
     - 90 MHz
     - core, scheduler, SRAM controller, slots, host registers
   * - ``clk_sram_out``
     - PLL 1 CLKOS, CLKOS_DIV 6, phase set by the SRAM I/O budget
     - 90 MHz
     - the two SRAM clock pins through ODDRX1F, nothing else
   * - ``clk_link``
     - PLL 2 CLKOP, CLKI_DIV 1, CLKFB_DIV 4, CLKOP_DIV 6, VCO 600 MHz,
       PFD 25 MHz
     - 100 MHz
     - link transmitters (ODDRX1F, two bits a cycle), link state machines,
       HDLC framers
   * - ``clk_rx[i]``
     - D xor S of link ``i`` through a DCCA, made in ``swb_link_io``
     - 100 MHz at 200 Mb/s
     - receiver of link ``i``, both edges
   * - ``spi_sck``
     - host, on a PCLK pin
     - 20 MHz
     - SPI shifter

One PLL cannot give both 90 and 100 MHz, because their lowest common VCO
frequency is 900 MHz, above the ECP5 range of 400 to 800 MHz. Variant A has 12
clocks beside ``clk_osc``.

Links start at 10 Mb/s, from ``clk_link`` with a clock enable every ten
cycles, and switch to 200 Mb/s in Run. A receive clock stops whenever its link
is silent, so no logic may need ``clk_rx[i]`` to run in order to recover from
a drop. The receiver's reset is asserted from ``clk_link`` and released on the
first receive edges.

Clock crossings
~~~~~~~~~~~~~~~

Every path between two clocks is in this table. The crossing check of the
release run reads the routed design, fails on any path between clocks that is
not listed, and compares each listed path's routed delay with its bound, which
is one period of the faster clock or the Gray-code skew bound. Since nextpnr
ignores ``set_false_path``, that script is the check. Data read out of a FIFO's
EBR is covered by its pointer crossing.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Synchronizer
     - Bound
   * - ``clk_rx[i]``
     - ``clk_core``
     - receive FIFO write pointer (1024x14 FIFO in EBR)
     - Gray code, two flops
     - pointer skew below 10 ns
   * - ``clk_core``
     - ``clk_rx[i]``
     - receive FIFO read pointer
     - Gray code, two flops
     - pointer skew below 10 ns
   * - ``clk_rx[i]``
     - ``clk_link``
     - NULL, FCT and error events, activity
     - Gray-coded event counters and toggles, two flops
     - one ``clk_link`` period
   * - ``clk_link``
     - ``clk_rx[i]``
     - receiver reset
     - asynchronous assert, release synchronized on receive edges
     - none (reset)
   * - ``clk_core``
     - ``clk_link``
     - transmit FIFO write pointer (1024x14 FIFO in EBR)
     - Gray code, two flops
     - pointer skew below 10 ns
   * - ``clk_link``
     - ``clk_core``
     - transmit FIFO read pointer
     - Gray code, two flops
     - pointer skew below 10 ns
   * - ``clk_core``
     - ``clk_link``
     - FCT allowance from receive FIFO space
     - Gray counter, two flops
     - skew below one ``clk_link`` period
   * - ``clk_core``
     - ``clk_link``
     - ``link_enable``, ``link_hold``
     - two flops (levels)
     - one ``clk_link`` period
   * - ``clk_link``
     - ``clk_core``
     - link state, events, error pulses
     - two flops for levels, toggle handshake for pulses
     - one ``clk_link`` period
   * - ``spi_sck``
     - ``clk_core``
     - register request
     - toggle request, address and data held, two flops
     - one ``clk_core`` period
   * - ``clk_core``
     - ``spi_sck``
     - read data, error bit
     - toggle acknowledge, data held, two flops
     - one ``clk_core`` period
   * - ``clk_core``
     - ``spi_sck``
     - not-ready (``core_ready`` low)
     - two flops, valid from status bit 5
     - one ``clk_core`` period
   * - ``spi_cs_n``
     - ``spi_sck``
     - frame reset
     - asynchronous assert and release
     - none (SCK is low around both chip-select edges)
   * - stop request pins (variant B)
     - ``clk_link``
     - early end request of downlinks 6 and 7
     - two flops
     - none (asynchronous input)
   * - PLL lock, ``rst_n``
     - every domain
     - resets, ``pll1_lock`` and ``pll2_lock`` status
     - asynchronous assert, two-flop release
     - none (reset)

``clk_sram_out`` drives only the ODDRX1F of the SRAM clock pins, whose data
inputs are constant, so it has no crossing. SRAM read data is captured in input
registers on ``clk_core``. That path is covered by the SRAM I/O budget, not by
this table.

Resets
------

Every reset is asserted asynchronously or synchronously as stated and released
synchronously to its clock. No port accepts a transfer while the logic behind
it is in reset. PLL lock loss is not a cause of the device reset. Lock loss of
PLL 1 causes the core reset only, and lock loss of PLL 2 the link-clock reset
only.

.. list-table::
   :header-rows: 1

   * - Reset
     - Cause
     - What is reset
     - What is kept
     - What is lost
     - Ports meanwhile
   * - Device (``rst_dev``)
     - ``rst_n`` pin only
     - everything, then the SRAM is initialised
     - nothing
     - all memory contents (overwritten with zeros) and all registers
     - SRAM deselected, links silent, SPI answers not-ready, ``irq_n`` high
   * - Core (``rst_core``)
     - host soft reset, PLL 1 lock loss
     - everything on ``clk_core`` except ``init_done``, every link forced to
       ErrorReset
     - memory contents, ``init_done``, the SPI side of the host
     - registers (back to their reset values), counters, the error log,
       accepted writes not yet issued, every pending reply
     - no credit on any link, SPI answers not-ready, SRAM deselected
   * - Link ``i``
     - disconnect, parity, escape or credit error, host disable
     - link ``i`` codec, state machine and FIFOs, port ``i``'s partial packet,
       a read abort of slot ``i``
     - accepted writes of slot ``i``, which keep draining
     - the partial packet (logged), unissued reads, every pending reply of
       slot ``i``
     - no credit on link ``i``, other links unaffected
   * - Link clock (``rst_link``)
     - PLL 2 lock loss only
     - every link as in the row above
     - accepted writes of every slot (they keep draining), host access,
       scrubbing, memory
     - as above, for every slot
     - no credit on any link, SPI and registers work
   * - SPI frame
     - ``spi_cs_n`` high
     - SPI shifter and bit counter
     - request and acknowledge toggles, held data, status flags
     - a frame cut before its request toggled
     - none
   * - Slot ``i``
     - host, ``LINK_CONTROL(i)`` bit 1, held while set
     - port ``i`` and queue ``i``, after queue ``i``'s accepted writes have
       drained and a read abort
     - accepted writes (done before the reset)
     - the partial packet, unissued reads, pending replies
     - link ``i`` held in ErrorReset

Notes on the rows:

- A soft reset first sets ``sched_quiesce``. ARB grants nothing more, the
  in-flight entries retire, and the core reset is asserted once ``sched_idle``
  is seen. PLL 1 lock loss asserts the core reset at once, because
  ``clk_core`` can no longer be trusted.
- The SRAM address and control registers go to deselect synchronously. The
  write-data pipeline and the DQ output enable are in no reset, so a write
  whose address has gone out always gets its own data two clocks later.
- Every reset that covers only part of a running domain (slot, link) is
  asserted synchronously at a transaction boundary.
- A read abort drops slot ``i``'s unissued reads, including those in its skid
  FIFO, through the flush, discards the data of granted reads when it returns,
  and frees the read buffer. The port takes no new command and the link does
  not leave ErrorReset until the abort is done. The abort takes about 20
  cycles (0.2 µs), well inside the 6.4 µs that the link spends in ErrorReset.
- A link restarts by itself after its reset if ``LINK_CONTROL(i)`` bit 0 is set,
  which is its reset value. The host needs to do nothing.
- When a link drops in mid-packet, it pulses ``link_lost`` before it delivers
  the EEP that closes the cut packet. The port therefore logs that packet as
  dropped (log kind 3) instead of answering it with status 0x06.
- Replies of commands received before a link reset, a slot reset or a core
  reset are never sent. Writes among those commands that were accepted still
  complete in order.
- The first access after any reset ends must be served normally. The
  top-level testbench checks this for every reset alone, in mid-traffic.

Pins and banks
--------------

The pin file ``flow/swb.lpf`` is written from the Project Trellis device
database for the LFE5U-85F in CABGA381. It serves both images. The figures
below were counted from that database.

- The package has 205 user pins. Banks 0 and 1 on the top have 60, banks 2 and 3
  on the right 67, banks 6 and 7 on the left 65, and bank 8 at the bottom 13.
  Bank 8 is the configuration bank and is left to the configuration flash.
- Every user bank runs at 2.5 V, because true LVDS outputs need that voltage.
- True LVDS outputs exist only on A/B pairs of banks 2, 3, 6 and 7. There are
  33 such pairs (16 on the left, 17 on the right) for the 16 link outputs.
- Links 0 to 3 sit on the left (banks 6 and 7) and links 4 to 7 on the right
  (banks 2 and 3). Each link takes two pin rows of its side. The A/B pairs of
  the two rows carry D and S out, and the C/D pairs of the same rows carry D and
  S in, so a link has 16 pins.
- The SRAM bus (106 pins) takes the top banks (60) and then free side pins (46).
- SPI (``spi_sck`` on a PCLK pin), ``irq_n``, ``clk_osc`` (on a GPLL input) and
  ``rst_n`` take free side pins.
- In variant B the output pairs of slots 6 and 7 carry downlink data and the
  forwarded clock, and their input pairs carry the modulator's stop request.

============================= ====== ===========================
Group                         Pins   Place
============================= ====== ===========================
Links 0 to 3                  32     left, banks 6 and 7
Links 4 to 7                  32     right, banks 2 and 3
SRAM                          106    top (60), sides (46)
SPI and ``irq_n``             5      sides
``clk_osc``, ``rst_n``        2      sides
Used                          177    of 192 outside bank 8
============================= ====== ===========================

The sides have 132 pins, of which the links use 64, leaving 68 for the 53 side
pins of the SRAM, SPI, clock and reset. The pin file uses 177 pins and leaves
15 side pins spare.

Memory map
----------

The memory holds 8 MB of data as 1,048,576 words of 64 bits, byte addresses
0x000000 to 0x7FFFFF. Word and lane numbering are given in the interface note.
Each port sees the memory through its window (``WINDOW_BASE(i)`` to
``WINDOW_LIMIT(i)``, 4 KB aligned), which covers all of it after reset. Windows
may overlap, and then the ordering rules above apply between the ports. The
mailbox is not windowed.

Sizes and margins
-----------------

SRAM slots
~~~~~~~~~~

One 72-bit access per cycle gives 90 M bus slots/s, or 720 MB/s of data.

The requirements state two figures, 504 MB/s at 70% efficiency and a worst
case of 480 MB/s made of 160 MB/s of partial writes and 160 MB/s of reads. The
first checks out (720 MB/s x 0.70 = 504 MB/s). The second adds to 320 MB/s of
payload, and reaches 480 MB/s only when each partial write is counted twice,
for its read and its write-back. We read 480 MB/s as bus traffic, which is
consistent with the rest.

- Load: 20 M partial-write words/s at two slots each, plus 20 M read words/s,
  gives 60 M slots/s, or 66.7% of the bus.
- Target: the scheduler must reach 70% (63 M slots/s), which leaves 3 M slots/s
  above the worst case.
- Scrubbing needs one read per 256 cycles (0.35 M slots/s) and at most as many
  write-backs, well inside that remainder.

Per-stream service
~~~~~~~~~~~~~~~~~~

The 19 requesters are served round-robin. A full round has at most 19 grants,
of which at most 11 (eight write streams, scrubber, fix queue, mailbox) take two
slots, so a round lasts at most 30 cycles (333 ns) and each stream gets at least
3.0 M words/s.

A link at 200 Mb/s sends 20 M characters/s raw. The FCTs for the opposite
direction take one 4-bit token per eight characters, 10 Mb/s, so 19 M
characters/s remain, or 2.375 M words/s of plain data (2.11 M for masked data).
Every stream therefore keeps up with its link with 26% margin.

A stream that stalls on a hazard entry waits at most about 13 cycles for the
entry to retire and then up to one round, so its worst case is 43 cycles per
word.

Reply latency
~~~~~~~~~~~~~

The requirement counts from the end of the command or of the link's previous
reply, whichever is later. Replies leave in command order, and a reply leaves
only after its own command has issued. At the start of the interval every
earlier command of the slot has therefore issued, and the reply waits only for
its own command.

- Read: the reply header leaves when 16 words are buffered, or the whole reply
  if it is shorter. That is at most 16 x 43 cycles = 7.6 µs. The receive path
  to the scheduler, the SRAM latency, the reply header and the transmit FIFO
  crossing add about 1 µs, so the bound is about 9 µs against 40 µs.
- Write: an unaligned 512-byte write spans 65 words, 65 x 43 cycles = 31.1 µs.
  With the same 1 µs the write reply bound is about 32 µs against 40 µs. A
  1 KB write limit would give about 63 µs, so the 512-byte limit must stay.

The plan derived 27 µs for reads by adding a whole write packet of the same
slot to the read's wait. That backlog cannot exist at the start of the
interval, for the reason above. The write reply is the binding case. Both
bounds assume that the remote gives credit.

Link buffers and credit
~~~~~~~~~~~~~~~~~~~~~~~

- Receive FIFO: 1024 characters, 18 times the 56 characters of credit that a
  link may have outstanding. Credit is given from free FIFO space.
- Transmit FIFO: 1024 characters.
- Write buffer: 1024 words (8 KB) with a mask RAM beside it. It holds 16
  aligned maximum packets (64 words each) or 15 unaligned ones (65 words), about
  430 µs of link time at 27.8 µs per 528-character packet. The 4-bit packet tag
  covers 16 packets in flight.
- Read buffer: 1024 words (8 KB). It holds the tail of one reply and the head
  of the next, so back-to-back replies leave no gap.

Scrub period
~~~~~~~~~~~~

1,048,576 words x 256 cycles / 90 MHz = 2.98 s per pass, against the 10 s of
the requirements (3.4 times faster). A scrub that stalls on a hazard entry
delays the pass by at most a few cycles.

EBRs
~~~~

============================ ===== ======= ==========================================
Unit                         Each  Total   Contents
============================ ===== ======= ==========================================
Link interface               2     16      receive and transmit FIFO, 1024x14 each
Transaction port             1     8       estimate
Ordering queue               10    80      write buffer 4, mask RAM 1, read buffer 4,
                                           tracker 1
Scheduler                    6     6       estimate
SRAM controller              2     2       estimate
Host                         4     4       estimate
Clocks and resets            0     0
Downlink (B only)            8     16      estimate
============================ ===== ======= ==========================================

A 1024x72 buffer takes four EBRs in their 1024x18 shape. The totals are for
variant A, and variant B has six slots and two downlinks.

Variant A needs 116 of 208 EBRs (56%), variant B 106 (51%). The LUT estimates
of the requirements give 49,300 (A) and 46,900 (B) of 83,640 LUTs (59% and
56%). These figures are estimates, and nothing is padded or cut to match them.
Two of the four PLLs are used.

Variant B
---------

Slots 6 and 7 become HDLC downlinks. Each has a DMA engine and a framer in
``swb_dl``, placed in the regions of slots 6 and 7. The unit is not built yet.

- The DMA engine is a read-only requester on the same slot interface. Its
  write channel is idle (``wq_valid`` low), and its reads follow the rules of
  a slot's read stream.
- The engine reads a block of frames from memory and hands them to the framer
  through the slot's transmit FIFO.
- The framer adds flags, zero-bit insertion and the FCS-16 of the interface
  note, and sends at 10 Mb/s from ``clk_link`` with a clock enable every ten
  cycles. The forwarded 10 MHz clock leaves at 50% duty from the same output
  registers as the data.
- Interrupts are raised on completion, early end and error.

Early end. The framer asks for an early end on its stop input or on a host
stop. The engine breaks the block the same way as the end-of-process input of
the controller in *DMA Controller for a Credit-Card Size Satellite Onboard
Computer* (Meier et al., section 3.2), with this rule:

- The current frame is the frame on the line. The framer finishes it and
  stops after it.
- The transmit FIFO and the read buffer are flushed, and the engine's unissued
  reads are dropped with the read abort of the slot interface.
- The engine reports the count of frames actually sent, which includes the
  frame that was on the line.

An uncorrectable word aborts the frame on the line and ends the block with an
error. That frame is not counted as sent.

Spare-word remap
----------------

A word that keeps showing corrected errors is copied to a spare word, and a
remap table redirects its address. The remap is not built yet.

- Every requester, the scrubber and the fix queue included, carries logical
  word addresses. The hazard table compares logical addresses, which is exact
  because the remap is one-to-one.
- The address is translated once per issued access, in ISS or the stage before
  it, so one lookup serves all 19 requesters. One lookup of 16 entries is about
  190 LUTs, within the tenth (500 LUTs) that the scheduler may grow.
- The word being copied is held as a hazard entry until the copy retires.
- The top 4 KB of memory (words 0xFFE00 to 0xFFFFF) is reserved in remap
  builds, of which 16 words are the spares. The reserve is a whole 4 KB so that
  the windows' own granularity keeps it out of reach. The capacity left is
  8 MB - 4 KB = 8,384,512 bytes.
- In remap builds ``WINDOW_LIMIT`` resets to 0x7FF000 and the mailbox refuses
  word addresses in the reserve. The scrubber walks the logical words below
  the reserve, 1,048,064 words, still 2.98 s per pass. A spare word in use is
  scrubbed through its logical address.
