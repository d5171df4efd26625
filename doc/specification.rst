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
     - two PLLs, reset sequencing, soft reset
   * - Downlink
     - ``swb_dl``, ``swb_dl_io``
     - 0 / 2
     - ``clk_core``, ``clk_link``
     - DMA engine, frame FIFO and HDLC framer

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
bytes the (13,8) code. Single errors are corrected, and the data goes on
unchanged.

- An uncorrectable write-buffer word or mask is not written, and the packet's
  reply carries status 0x10.
- An uncorrectable read-buffer word is sent as read, and the reply ends with
  trailer status 0x10 and EEP.
- An uncorrectable link FIFO character is replaced by EEP, which ends the
  packet it belongs to. A command then gets status 0x06, and a reply reaches
  the remote ended by EEP.
- A word that the scheduler returns with ``rr_err`` is marked in the read
  buffer (see Transaction port and ordering queue) and leaves with trailer
  status 0x10 and EEP. Marked words are not counted as buffer errors.

A payload team reads ``BUFFER_CORRECTED`` and ``BUFFER_UNCORRECTABLE`` to
follow the radiation environment, so every upset found in a buffer word or
FIFO character is counted, also when several are found in one cycle. Each
slot reports a count of upsets per cycle on ``evt_buffer_corrected`` and
``evt_buffer_uncorrectable``, four bits each. In one cycle a link slot can
find:

- up to four in the queues: the write-buffer data word and its mask word,
  which the write stream decodes together, a read-buffer word and a reply
  queue entry
- one in a receive FIFO character, decoded on ``clk_core``
- up to three in transmit FIFO characters, decoded on ``clk_link``

A downlink slot of variant B finds at most one in its read buffer and up to
three in frame FIFO characters, which are also decoded on ``clk_link``. A
link slot therefore reports at most eight a cycle and a downlink slot four.

Upsets decoded on ``clk_link`` reach ``clk_core`` through ``swb_upset_cross``.
It keeps a 3-bit Gray count per event kind on ``clk_link``, which is never
reset, so that a reset of either clock cannot make the other side see a
jump. ``clk_core`` takes the counts through two flops and reports the
difference from its previous sample. The source adds at most one a
``clk_link`` cycle, and two samples lie 11.1 ns apart with up to 10 ns of
skew between the Gray bits, so at most three events separate two samples. A
2-bit difference holds that, and the 3-bit count cannot wrap between samples.

The counts cross the device through two register stages like the slot
interface. The host adds the eight counts into a 7-bit register, because up
to 8 x 8 = 64 upsets can arrive in one cycle, and adds that register to the
32-bit counters in the next cycle. The extra stage keeps the eight-input sum
apart from the 32-bit add at ``clk_core``. A counter stops adding at
0xFFFFFFC0 (2^32 - 64), so it never wraps and ends between 0xFFFFFFC0 and
0xFFFFFFFF.

Links
~~~~~

A link starts by itself while ``link_enable`` (``LINK_CONTROL(i)`` bit 0) is
set. It then goes from Ready to Started without waiting for the remote's NULLs,
which also answers a remote that starts on its own. With ``link_enable`` clear
the link waits in Ready. Links start at 10 Mb/s, from ``clk_link`` with a clock
enable every ten cycles, and switch to 200 Mb/s in Run.

The transmit side holds rather than discards. While the link is not in Run,
``tx_ready`` stays low and the port waits. Characters still queued when the
link leaves Run are flushed, and the port cuts its own reply when it sees
``link_lost``.

The receive side delivers characters only while ``link_running`` is high.
``link_lost`` is taken from the link state captured on ``clk_core``, so every
exit from Run gives exactly one pulse, including the link-clock reset. When
the link leaves Run, the characters still in the receive FIFO are discarded,
because the link reset owns the FIFO. The drop then runs as follows.

1. ``link_lost`` pulses. The port starts its abort and logs the packet it had
   begun, if any.
2. The receiver is reset halfway through ErrorReset, 3.2 µs after the stop,
   when its FIFO writes have long been closed. After the reset it looks for
   the first NULL only among bits received since the line restarted, because
   the bits left from before the silence can look like a NULL.
3. Once the FIFO is empty and ``link_hold`` is low, the link delivers one EEP
   for the packet that the port had begun, and a second EEP for a packet that
   began among the discarded characters and was cut. The first arrives about
   3.3 µs after ``link_lost``. Then one character 0x103 follows for each whole
   packet among the discarded characters.
4. The core side seals the FIFO. The link leaves ErrorReset only after the
   seal.

The port counts each cut packet once. An EEP that arrives while
``link_running`` is low is a drop. It is logged unless the abort has already
logged the same packet. If the link delivers a remote's EEP before
``link_running`` falls, the port counts a length error, and no reply leaves
because the abort suppresses it. A lone EEP between packets while the link is
up counts as a discarded header.

Other rules of the link:

- Time-codes are discarded.
- N-Chars received before Run enter the FIFO but are never delivered.
- A character completed just before a disconnect can be lost, because its
  last three bits are still in the sampling stages when the line stops and
  its FIFO write needs one more receive edge.
- A flipped data bit is delivered before its parity error is seen, because the
  parity bit that covers it arrives with the next character.
- The credit error check works on synchronized counts, so it detects an error
  a few cycles late and never early.

A link-clock reset (``rst_link``) can arrive while ``clk_link`` is stopped.
It presets ``link_clearing``, which the core sees after two flops. The core
closes both FIFO ports in that cycle and holds its FIFO halves one cycle later,
and that hold is the acknowledge. Only then are the ``clk_link`` and ``clk_rx``
halves cleared. A character can be taken at the first two ``clk_core`` edges
after ``rst_link`` rises and never later. No ``clk_core`` flop of the link has
an asynchronous reset. The sequence and the receive window are derived in the
link timing note (``doc/link_timing.rst``).

Every link reset clears D and S together without finishing the character in
progress, as the transmitter of ECSS-E-ST-50-12C does in ErrorReset. Where the
two lines differ, the line that falls is one more bit at the remote, which may
then see a parity error instead of a disconnect. Both are link errors that
send the remote to ErrorReset, and the lines stay low for at least the 6.4 µs
of ErrorReset.

Transaction port and ordering queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When a command has more than one fault, the port reports the first in the
order of the status codes in the interface note, which is also the reference
model's order.

Admitting a command into the queue's tracker takes up to 17 cycles, and
retiring it takes 2 cycles. The tracker holds
16 write packets (the 4-bit tag) and 16 reads. It judges overlap in 64-byte
blocks over the whole range of a command, so a long read holds every later
overlapping write of its slot until the read's last word has issued.

A write's tag is freed once the write has retired and all its words have
completed, in tag order, and not when its reply leaves. Tags therefore limit
only the writes in flight to the scheduler, never the replies that wait. The
port numbers its accepted writes (9 bits, from zero after a reset) and keeps
the number in the write's reply entry. The queue counts freed writes the same
way and keeps the numbers of the failed ones, up to 16, until the port has
read their replies. A write reply leaves once the queue's count has passed its
number, with status 0x10 if its number is among the failed ones. When 16
failed writes wait, the next failed one keeps its tag until a reply has left.

Replies wait in the port's reply queue, 256 entries in one EBR in its 512x36
shape, two rows per entry. An entry holds the reply address, command byte,
status (3 bits), transaction ID, read length or write number, and the byte
offset, 56 bits padded to 64 and protected by the (72,64) code. The port
reads the two rows, registers the syndrome and corrects the entry in five
cycles before a reply starts. A corrected entry is counted as a corrected
buffer word. An uncorrectable entry can no longer be matched with its read
data or its write status, so the port skips it, counts it and starts the read
abort as at a link loss. The link then drops, and every later reply of the
slot is lost. The queue depth is derived under Link buffers and credit.

A word that the scheduler returns with ``rr_err`` is stored in the read
buffer with its check bits XORed with 0x7F. That syndrome has odd weight and
is no column of the code, so the word decodes as uncorrectable and leaves
with trailer status 0x10 and EEP. One upset of any bit adds an odd column and
gives an even syndrome, which the code never corrects, so the word still
leaves as uncorrectable, with the upset bit as read from the buffer. A marked
word without an upset is not counted as a buffer error, and one with an upset
is counted as uncorrectable. An even mark cannot work. With 0xFF, used at
first, an upset of data bits 48 to 63 turned the syndrome into a data column,
and the word left as good data.

Whole packets that wait in the receive FIFO when the link drops are
discarded. The link counts them as it empties the FIFO and, after the EEPs of
the drop, hands the port one character 0x103 for each. The port reports each
with ``evt_drop`` and ``evt_header_discard`` in the same cycle, a pair that no
other case gives, and the host counts it in ``LINK_STATUS(i)`` bits 15:8.

.. list-table::
   :header-rows: 1

   * - Stream
     - Rate
     - Limit
   * - write words to the scheduler
     - one word per 6 cycles (15 M words/s)
     - two-stage decode of each buffer word
   * - read words to the scheduler
     - one word per cycle
     - space reserved in the read buffer

The queue holds a request until every earlier command of the other channel
on the same word has been credited. The rule is symmetric, so the scheduler
needs no order check between the two channels of one slot.

Read abort. A link loss, a slot reset or an uncorrectable reply entry starts an
abort.

1. The queue raises ``rf_req`` and sends no more reads.
2. The abort ends when ``rf_ack`` is high and all 8 read credits are back.
   A credit during the flush means granted or dropped, and the queue treats
   every read it sent as resolved.
3. The read buffer is cleared, and every reply queued before the abort is
   dropped.

Accepted writes keep draining through the abort, and their completions are
expected even though their replies are lost. ``link_hold`` stays high during
the abort, during a slot reset and until ``init_done``, which keeps the link
in ErrorReset. A slot reset waits until every accepted write has completed,
then clears the port and the queue while ``slot_reset`` is held.

Slot interface
~~~~~~~~~~~~~~

The signals and their meaning are listed in the slot interface table of the
interface note. Two request channels (write words and read words) and two
return channels (write completions and read data) connect each queue to the
scheduler, plus a four-phase flush handshake.

- Requests travel through two register stages (``SLOT_STAGES``) and land in
  a skid FIFO of ``SKID_DEPTH`` (8) entries per channel beside the scheduler.
  The queue starts with eight credits per channel and gets one back with every
  grant. From a pop to the pop of the request that its returned credit lets
  through takes 7 + 2 x ``SLOT_STAGES`` cycles (11, or 13 with three stages),
  so 3 or 4 credits keep a stream at one grant every fourth cycle, and the
  eight credits cover both.
- Grants of one channel are in order, so counting credits tells the queue
  exactly which of its requests have issued. The tracker uses this count for
  the overlap rules.
- A read is requested only against space already reserved in the read buffer,
  so read data returns without back-pressure, in issue order.
- While ``rf_req`` is high, the scheduler grants no read of the slot, drops
  the reads in its skid FIFO with a credit each, and raises ``rf_ack`` once no
  read of the slot is in flight. No ``rr_valid`` can follow ``rf_ack``.

Scheduler pipeline
~~~~~~~~~~~~~~~~~~

The SRAMs are pipelined no-bus-latency parts on one address and control bus.
A read returns data two SRAM clocks after its address and write data follows
its address by two clocks. The parts need no turnaround cycle, but the I/O
timing does, so no read follows a write in the next cycle (see Write-back
calendar). A read or a full-word write takes one bus slot and a partial write
takes two, its read and its write-back.

We write ``LAT`` for ``SRAM_RD_LATENCY`` (6), the cycles from ``acc_valid``
to ``rd_valid``, and ``K = LAT + 3`` (9) for the cycles from the read of a
read-modify-write to its write-back. Cycles count from the grant. The
scheduler needs ``LAT`` of at least 4, and elaboration stops below that.

===== ============ ===============================================================
Stage Cycle        Work
===== ============ ===============================================================
CMP   -2           every head compared with the table and the entry in SEL
JUDGE -1           eligibility of every head from the registered compare, the
                   valid and window bits, the members, the entry in SEL, the
                   calendar, and the turn and skip of the shared position
ARB   0            grant one requester among the heads judged eligible, a due
                   scrub first and then round-robin, and the compare with the
                   entry in SEL
POP   1            the granted head compared with what the grant in SEL
                   allocates, the skid FIFO popped or the grant killed, the
                   address selected
SEL   2            mask, data, check bits and tag of the grant are selected,
                   and the entry is written at the end of the cycle
ISS   3            address, control and encoded write data to ``swb_sram``
                   (``acc_valid``), write-back slot ISS+K reserved
DEC   3+LAT        ``rd_valid`` with the corrected word and its status
MRG   4+LAT        the entry's bytes merged into the corrected word
ENC   5+LAT        new check bits
WB    3+K          write-back address in its reserved slot, data two clocks later
===== ============ ===============================================================

The grant leaves ARB only through registers beside the arbiter. The skid
FIFO pops, the credits, the ``*_ready`` pulses and the address mux all work
from the registered grant in POP.

Read data (``rr_*``), write completions (``wc_*``), ``mb_done`` and the event
port (``evt_*``) are registered and leave one cycle after ``rd_valid``. A
full-word write needs no read. It is issued in ISS with check bits encoded
from its skid FIFO head a cycle ahead, and it raises ``wc_valid`` in the same
cycle position but no event.

Hazard table
~~~~~~~~~~~~

Every write and read-modify-write owns a hazard entry from its grant until the
cycle after its last access was in ISS. For a read-modify-write that is cycle
4+K (13). The table has ``K + 3`` (12) entries, taken in turn by a pointer that
advances every cycle. The pointer is read in POP and the entry is written at
the end of SEL, so an entry is free whenever the pointer reaches it, and it
stays free until SEL writes it. CMP relies on this, and simulation stops if
the entry at the pointer is ever valid. An
entry holds the word address, the accumulated mask and data, the merge window
bit, the set of slots with a word in it and their packet tags. Reads do not
allocate entries.

Each head is compared with the table two cycles before ARB and judged in the
next cycle, which keeps the compare tree off the grant path. The head is
popped in POP, one cycle after its grant, so a requester is not eligible in
the three cycles after its own grant and a stream is granted at most every
fourth cycle (22.5 M words/s). The scrubber, the fix queue and the mailbox
hand their requests over with valid and ready. Their ``*_ready`` is registered
and comes two cycles after the grant, and the next request is then compared
and judged, so each of them is granted at most every fifth cycle.

Until a new entry is written at the end of SEL, CMP, JUDGE, ARB and POP
compare with it as the entry in SEL. A grant is checked against every earlier
entry as follows, where k is the number of cycles between the two grants:

- k = 1: POP, against what the earlier grant allocates unless POP killed or
  merged it. That is exact wherever it decides anything, because a head that
  hits a killed or merged grant has already hit the older entry behind it in
  ARB. The kill stays out of the pop path this way.
- k = 2: ARB, against the entry in SEL.
- k = 3: JUDGE, against the entry in SEL.
- k = 4: CMP, against the entry in SEL, registered with the table compare.
- k of 5 and more: CMP, against the table.

A write that hits the entry in SEL in ARB or POP merges into it if the entry
is a read-modify-write. Any other hit kills the grant. A killed grant pops
nothing, its cycle carries no access, and its requester waits three cycles
like any other granted requester. A grant that was already to merge ignores
the compare in POP, since no second entry can exist for its word.

We do not rely on the SRAM's own read-after-write behaviour. A read that hits
an entry stalls until the entry retires.

Merge window
~~~~~~~~~~~~

A slot write merges into a read-modify-write entry (a partial write, a scrub,
a fix or a partial mailbox write) if it is granted in cycles 1 to ``LAT``
(1 to 6) after the entry's grant. Its bytes, mask and member bit land at the
end of SEL, two cycles after its own grant, and so before the entry's read
result reaches DEC. The entry's window bit is set at the end of SEL and
cleared at the end of cycle ``LAT`` - 1 (5), which is the last JUDGE that leads
to a grant in cycle ``LAT``. Bytes merge lane by lane and the later write wins.
A merge needs no bus slot, but like every head it is not granted for the ISS
cycle of a write-back or the one after it (see Per-stream service).

- Only read-modify-write entries take merges. A slot write with a full mask
  merges in the window like any other slot write, because the merge is
  decided before the mask is looked at. Only a full-mask write that does not
  merge becomes a full-word write.
- A write that hits an entry after its window stalls until the entry retires
  and then issues its own access.
- A write that hits a full-word write entry always stalls.
- At most one word of a slot merges into one entry. A write in SEL already
  counts as a member. A second word of the same slot for the same word stalls.
- The mailbox, the scrubber and the fix queue never merge. They stall on a hit.
- Completions of one slot can leave in a different order from its grants,
  because a later write may merge into an older entry. The queue matches them
  by tag.

Scheduler timing
~~~~~~~~~~~~~~~~

Out of context at the 120 MHz target (``make sched-ooc`` at 64026fa) the
scheduler reaches 132.63 MHz on seed 1, 130.46 MHz on seed 2, 121.89 MHz on
seed 3 and 130.58 MHz on seed 4, with 7,226 LUT4 and no EBR
(``runs/ooc_sched.md``). The grant loads only registers beside the arbiter.
The turn and the skip of the shared position are registers beside JUDGE,
and a scrub grant only holds the pointer, so nothing was added to ARB, POP or
SEL for them. The worst paths run from the eligibility through the carry
chain and the grant to the POP registers, and from the entry index at DEC
through the entry's mask to ``wc_err``. Most of their delay is routing.

Write-back calendar
~~~~~~~~~~~~~~~~~~~

A write-back never arbitrates. When a read-modify-write is in SEL, its
write-back slot is marked in a calendar of K bits, and no head that needs
that slot is judged eligible. A scrub or fix entry that found a clean word, and
any entry that found an uncorrectable word with a mask that is not full, leaves
its slot unused and retires without a write-back.

No read is presented to ``swb_sram`` in the cycle directly after a write, so
that the FPGA has released DQ for a whole cycle before the SRAM drives it.
Writes are full-word writes, initialisation writes and write-backs, those of
scrubs and fixes included. Reads are plain reads of a slot or the mailbox and
the read of every read-modify-write.

- No head, merges and full writes included, is judged eligible when the
  calendar holds a write-back in its ISS cycle or the cycle before it. A
  reserved slot counts even when its write-back is later skipped, because the
  skip is known only at DEC.
- A full write in POP holds back the grant of that cycle, merges included, so
  the ISS cycle after the write carries no granted access. The held requester
  keeps its eligibility and its turn in the round-robin. Killing the read
  instead would send it to the back of the round, and a read that always
  follows the same full-write stream could then wait for ever.
- Simulation stops on a read in the cycle after a write, both in
  ``swb_sched`` and in its testbench. In the top-level testbench such a read
  also shows as contention at the SRAM pins, because the board model delays
  our DQ drivers by the output skew against ``sram_oe_n``. That check needs no
  signal inside ``swb_top``, so it holds for the netlist as well.

Errors in a read-modify-write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A corrected word is merged, re-encoded and written back.
- An uncorrectable word is left as it was. The entry's write is dropped, the
  error is logged once with the set of merged slots, and every merged packet is
  told through ``wc_err``. Its reply carries status 0x10.
- If the accumulated mask is full, the word is written back whatever the
  syndrome says, because every byte is new. The error is still logged, but no
  packet gets ``wc_err``.
- A write completion is sent when the entry has passed DEC, so a packet's
  reply status is final when its last completion arrives.

SRAM controller
~~~~~~~~~~~~~~~

Every SRAM pin that carries a signal is driven or sampled by a register in its
own I/O cell (``syn_useioff`` and ``keep``). ``sram_adv`` is tied low because
we never burst, so 105 of the 106 pins are registered. The address register
loads only with an access, which keeps synthesis from merging a fabric copy
into it.

``SRAM_RD_LATENCY`` is 6 and ``clk_sram_out`` lags ``clk_core`` by 5.32 ns
(172.5 degrees, ``SRAM_CLK_PHASE`` = 23). Every DQ input passes a DELAYG of
``SRAM_DQ_DELAY`` = 127 taps in the I/O logic before its input register,
which moves the read sample later without moving the capture edge. The
phase and the delay are chosen in the SRAM timing note
(``doc/sram_timing.rst``), whose margin table is written by
``scripts/sram_margins.py`` from the interface figures and these parameters.
Those figures are assumed. With them, the jitter and both ``tCO`` corners the
smallest margin is 0.98 ns (read hold), against a bar of 0.5 ns. The
scheduler presents no read in the cycle after a write, because the SRAM would
turn on as our drivers turn off and the output skew alone would leave -0.2 ns
at the SRAM pins. Such a read would also return its word too late through the
input delay. With the rule the hand-over margin is φ + tKQLZ - sk - ``J``/2,
5.98 ns. ``swb_sram`` warns of such a read when the simulation is started with
``+sram_turnaround_check``, which every top-level RTL run sets. Reads in
flight when a reset asserts return no ``rd_valid``.

Scrub and fix
~~~~~~~~~~~~~

The scrubber (requester 16) issues one read-modify-write with an empty mask
every ``SCRUB_INTERVAL`` (256) cycles, at a priority above round-robin. It walks
``SCRUB_WORDS`` words upward from 0 and counts a pass at the wrap. Its
write-back is issued only if the word was corrected or a write merged into it.

- The interval timer runs freely while ``memory_valid`` is set and restarts
  from zero when it is set again. A tick that comes while the previous request
  still waits is lost, which needs a grant that takes 256 cycles or more.
- The scrubber disable bit stops new requests. A pending request still
  completes, and the bit has no effect on the initialisation.
- The scrub position and the pass count are reset by the core reset.

A read by a slot (requesters 8 to 15) or by the mailbox (18) that returns a
corrected word delivers the corrected data and pushes the address on the fix
queue (requester 17). A fix is a read-modify-write with an empty mask. The
queue has 8 entries and skips an address equal to its newest entry. When it is
full, the new address is dropped and counted in ``FIX_DROPPED``, since the
scrubber will reach the word within one pass. The scrubber and the fix queue
never push to the fix queue.

Power-up initialisation
~~~~~~~~~~~~~~~~~~~~~~~

After the device reset the scrubber writes the all-zero code word to each of
the ``INIT_WORDS`` (1,048,576) words before any link gets credit. These are
full writes (op ``I`` in the issue trace). The scrubber's request is taken
two cycles after its grant, in the scheduler's POP stage, and its next address
is compared and judged in the two cycles after that, so it is granted every
fifth cycle (issue trace of the top smoke run). A full initialisation
therefore takes 1,048,576 x 5 / 90 MHz = 58.25 ms, measured as 5,242,878
cycles by ``make sram-full`` (``runs/sram_full.md``). Until ``init_done`` is set, ``link_hold`` keeps every link in
ErrorReset and the SPI status reports not-ready.

``init_done`` is cleared only by the device reset. A core reset leaves memory
alone and does not repeat the initialisation. If a core reset interrupts the
initialisation, it starts again from word 0 when the core reset ends.

Without the initialisation, the SRAM powers up with random contents and most
first partial writes would meet uncorrectable words.

Memory valid and re-initialisation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``memory_valid`` tells the host that every word holds a code word written by
the bridge. ``init_done`` keeps its meaning (the power-up initialisation has
finished since the device reset), so a host that waits for a
re-initialisation polls ``memory_valid`` instead.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Event
     - ``memory_valid``
     - Note
   * - Device reset
     - cleared
     - the power-up initialisation follows
   * - Engine start (line or pattern test)
     - cleared
     - the engine's words overwrite memory
   * - Re-initialisation start
     - cleared
     - the words are zeroed under the host's data
   * - Last word of an initialisation or re-initialisation taken
     - set
     -
   * - Core reset (soft reset, PLL 1 lock loss)
     - kept
     - an unfinished pass restarts at word 0

A re-initialisation is started by ``reinit_start`` and writes the all-zero
code word to each of the ``INIT_WORDS`` physical words, exactly as the
power-up pass does and through the scheduler as requester 16 (op ``I``). It
bypasses the remap table. The scrubber ignores the start while an
initialisation runs or the engine is busy. ``init_running`` is high during
both kinds of pass. A core reset clears the scrubber's request, so the pass
starts again from word 0 once the reset ends, and the re-initialisation flag
itself is cleared only by the device reset or the last word. At 5 cycles a
word the pass takes 58.25 ms, like the power-up initialisation.

While ``memory_valid`` is clear the scrubber raises no scrub read (its timer
holds at zero, and a waiting request is dropped with the clear), and the fix
queue offers neither fixes nor copies to the scheduler. Its entries stay
queued and go out once the flag is set. Link release waits for the flag as
well, so the only other requester that can reach memory in this time is the
mailbox.

SRAM test engine
~~~~~~~~~~~~~~~~

The engine (``swb_sram_test``) sits in ``swb_sram`` in front of the I/O
registers. On a start it raises ``engine_hold``, which swb_top ORs into the
scheduler's quiesce, and waits until ``sched_idle`` has been seen from the
fourth cycle of the hold on. It then owns the bus through a multiplexer on
the I/O inputs. Its reads never reach ``rd_valid`` or the event path, because
the read return pipeline follows the scheduler's own accesses. Compares are
raw, on the 72 bits of the DQ input registers, without correction. A single
bad data line would be corrected away, and a bad address line returns a
whole code word from the wrong place, so the code hides both.

A start is ignored while the engine is busy or an initialisation runs. The
engine clears the done bits of both tests at every start, and the fail
bitmaps (line test) or the mismatch count (pattern test) of the test it runs.
A core reset stops a test, drops the hold and leaves its done bit clear. Only
the device reset clears the results otherwise.

We added a byte lane input (``acc_lanes``) to ``swb_sram_io``. The scheduler
always writes whole words with all eight lanes, and the engine sets them
per access. Lane ``j`` covers DQ ``9j`` to ``9j+8``, so ``sram_bw_n[3:0]`` belong
to chip 0 (DQ 0 to 35) and ``sram_bw_n[7:4]`` to chip 1 (DQ 36 to 71).

Held accesses
^^^^^^^^^^^^^

The line test runs before the trims are set, so its result must not depend on
the clock phase or the input delay. Every line test access is therefore held
for eight bus cycles with the same address and data:

- A write presents two writes with every lane off, four with its lanes on and
  two more with every lane off. The address and data change only while the
  bus is idle, and the FPGA drives the data for the whole eight cycles, so a
  lane enable that is sampled late can only write the same data again or
  nothing.
- A read presents eight reads of one address. The SRAM puts the same word on
  DQ for eight clocks, and the engine compares the return of the fifth read,
  four cycles after it was presented. The capture can move by three cycles
  either way before it leaves the held word. This assumes that an SRAM output
  which keeps its level does not glitch between clocks, which the datasheet
  figures (tKQX, tKQ) do not state.
- Every access is followed by at least two idle cycles, which meets the
  turnaround rule with a cycle to spare.

With the step that loads the access, a held write takes 10 cycles and a held
read 13 (its compare is in by the twelfth).

Line test
^^^^^^^^^

The groups run in this order. Addresses 0x00000 and 0xFFFFF are called A0 and
A1.

.. list-table::
   :header-rows: 1
   :widths: 18 50 16 16

   * - Group
     - Accesses per item
     - Items
     - Cycles
   * - DQ lines
     - write ``1 << i`` to A0, write its complement to A1, read A0, read A1
     - 72
     - 3,312
   * - Byte lanes
     - write zero to A0 with all lanes, write ones to A0 with lane ``j`` only,
       read A0
     - 8
     - 264
   * - Address writes
     - write the tag of 0, then of ``1 << k`` for k = 0 to 19
     - 21
     - 210
   * - Address reads
     - read the 21 words back in the same order
     - 21
     - 273

The walking one goes to A0 and the walking zero to A1 in the same item. The
second write also leaves a different word on the bus before each read, so an
SRAM that does not drive reads back no stale bus charge as good data. A line
that differs in any DQ compare is set in ``test_fail_dq``, and a stuck or
shorted DQ line is named exactly.

The byte lane compare skips DQ lines that already failed. A lane other than
``j`` that changed shows a write line stuck on, and lane ``j`` unchanged shows
a dead one. A dead write line also makes all nine lines of its lane fail the
DQ group. At the end of the test every lane whose nine lines all failed is
set in ``test_fail_control`` and cleared from ``test_fail_dq`` unless all 72
failed. One broken write line is far likelier than nine broken data lines.

The tag of address ``X`` is ``{~X[11:0], X, ~X, X}``, so each address bit is
held on three DQ lines. A word read back is decoded from the first of the
three copies whose line passed the DQ group and is accepted if every good line
agrees with the tag of the decoded address. An accepted tag of another address
sets the differing bits in ``test_fail_addr``. A line stuck at either level
names itself, since the write to address 0 or to ``1 << k`` lands on the other
of the two. Two shorted lines read as one and both are named. A word that is
not a tag (power-up contents, or too many bad DQ lines) blames no address
line, so the address result holds only while ``test_fail_dq`` is nearly
clear.

The test can see chip enable, write enable and output enable only together.
Any of them stuck inactive, or write enable stuck active, stops every read
from returning written data, so all 72 DQ lines fail. In that case the engine
sets bits 8, 9 and 10 of ``test_fail_control`` and keeps ``test_fail_dq`` all
ones. Output enable or chip enable stuck active cannot be seen. The first
lets the SRAM fight our drivers, which still reads back correct data, and the
second turns idle cycles into reads of the held address.

A full line test takes 4,059 cycles of accesses. From the start pulse to
``test_busy`` falling we measured 4,067 cycles, 45.2 µs at 90 MHz.

Pattern test
^^^^^^^^^^^^

The pattern test writes every word from ``test_first`` to ``test_last`` at
full rate, one per cycle with all lanes, leaves three idle cycles and reads
them back at full rate. A read word that differs from the written one in any
of its 72 bits adds one to ``test_mismatch``, which saturates at
0xFFFFFFFF. The word for address ``a`` and seed ``s`` is built from
``low = s ^ {a[11:0], a}`` as ``{low[7:0] ^ low[31:24] ^ a[19:12], high,
low}``, where ``high = ~{low[24:0], low[31:25]} ^ {a[7:0], a, a[19:16]}``. A
first address above the last ends the test at once with no access, and
``memory_valid`` is still cleared.

The test holds no access, so it sees the read window at the trims in force.
It takes ``2N + 19`` cycles for N words (300 words in 619 cycles in the
testbench). All 1,048,576 words take 2,097,171 cycles, 23.3 ms at 90 MHz.

Testbench results
^^^^^^^^^^^^^^^^^

``make sram-engine`` runs ``tb/unit/sram/tb_sram_test.v`` against two SRAM
models whose byte lanes work, whose output stays steady over repeated reads
of one word, and which sample an address or lane enable that changes within
its setup or hold time as unknown. The figures below are from commit
3eed5eb, and the RTL and testbench are unchanged at eacf9f5.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Result
   * - Clean SRAM pair
     - all bitmaps zero
   * - DQ 13 (chip 0) stuck at 0
     - ``test_fail_dq`` bit 13 only
   * - DQ 50 (chip 1) stuck at 1
     - bit 50 only
   * - DQ 67 (check bit) stuck at 0
     - bit 67 only
   * - DQ 40 and 41 shorted
     - bits 40 and 41 only
   * - A7 stuck at 1, then at 0
     - ``test_fail_addr`` bit 7 only, both times
   * - A3 and A12 shorted
     - bits 3 and 12 only
   * - Byte write line 5 dead
     - ``test_fail_control`` bit 5 only
   * - Pattern test, 300 words, 0 and 5 words flipped
     - 0 and 5 mismatches
   * - Memory valid
     - cleared by a start, no scrub read while clear, set by a
       re-initialisation that a core reset restarted at word 0

The line test also passes with all bitmaps zero and no SRAM model error at
five timing corners where the full-rate pattern test counts all 300 words as
mismatches: phase 14 steps with fast outputs and 15 ps taps, no input delay,
127 taps of 60 ps with slow outputs, and phase 0 and 47 steps. The nine bad
copies of the engine and of ``memory_valid`` in ``tb/unit/sram/plant.sh``
(compare without check bits or after correction, one tag for every address,
a single unheld read, writes without masked guards, start that keeps
``memory_valid``, a re-initialisation ended by a core reset, a scrub timer
that runs while the memory is not valid, engine reads into the read return)
each make ``sram-engine`` fail (``make sram-plant`` at 600fd9b, plants 25 to
33, all 34 plants caught). ``make sram-full`` at the same commit still passes
with the initialisation in 5,242,878 cycles and the scrub pass in 268,435,458.

Out of context (``make sram-engine-ooc`` at 3eed5eb, ``synth_ecp5
-nowidelut``, nextpnr-ecp5 at 120 MHz, seed 1) the engine takes 1,473 LUT4,
630 flip-flops and no EBR, and reaches 148.7 MHz against the 120 MHz bar.
The multiplexer in front of the I/O registers adds a logic level on the
paths into them. In the ``make sram-io`` fixture, whose source registers are
placed freely, the clock reached 120.77 MHz at 600fd9b, down from 153.47 MHz
before the engine.

Host access
~~~~~~~~~~~

The host reaches the registers through SPI frames and the memory through the
mailbox (requester 18). A mailbox write with a full mask is a full write, and
any other mask, zero included, gives a read-modify-write. A write with an empty
mask changes no data bit but still rewrites a correctable word corrected. While
the mailbox is busy, a start and any write to ``MB_ADDR``, ``MB_DATA_LO``,
``MB_DATA_HI`` or the mask are ignored. The host polls ``MB_CONTROL`` for done.

Every decoded access is reported on the scheduler's event port. ``swb_host``
counts corrected and uncorrectable words, logs them with their requester and
merged slots, and raises interrupts. ``swb_sram`` feeds its fix queue from the
same port. A dropped packet is logged with its link number. When a decoder
event and drops arrive in the same cycle, the decoder event is logged first and
the drops wait, one per link.

An access that meets a core reset is refused and reported, never
acknowledged as done.

- During a core reset, the core side of the handshake follows the synchronized
  request and returns an acknowledge with an error bit set. The error bit is
  held like read data and is reported as status bit 3 of the next frame.
- A frame that starts with not-ready, or while the previous access is still
  unacknowledged, does not toggle the request, so no access is made.
- A request that has not been acknowledged by the time its answer is needed is
  reported as status bit 4 of the next frame.

When the core reset ends, request and acknowledge are equal, so the handshake
is idle and the next frame is served normally. The SPI-side handshake flops
are never reset. Every flop of the host has a power-up value equal to its
reset value, so a start without reset edges shows no unknown output.
``spi_miso`` is driven at all times and ``irq_n`` is preset by the host's
copy of the core reset, two ``clk_core`` edges after ``rst_core``.

The host keeps its wiring to the slots short to avoid long routes across the
device:

- Slot status and event pulses are registered once at the host, so a pulse
  is counted one cycle after it arrives.
- The register read multiplexer takes two cycles. The worst register read in
  ``host-test`` takes 4 of the 24 cycles of its budget.
- The host's settings (port address and window) reach each slot
  through a register placed beside the slot. So does the link release
  (``REMAP_CONTROL`` bit 1). It is ANDed with ``init_done`` at the slot's
  input, so ``link_hold`` stays high until both are set. In a downlink slot
  of variant B the registered release holds the engine's reset
  (``rst_engine``) instead.
- The remap table and the copy status come from the scheduler's flip-flops
  and are registered once at the host. The host's read multiplexer selects
  ``REMAP_ENTRY(j)`` from that copy.
- A ``REMAP_ENTRY`` write is checked against every entry through the same
  multiplexer, one entry a cycle, and the load strobe follows 18 cycles
  after the write. The next register access waits for it. The load is
  dropped if a copy waited, was in flight or committed at any time during
  the check.
- The log takes one entry a cycle. A decoder event goes first, then a
  remap refused for want of a spare, then the dropped packets. A refusal
  waits in one register, so a second refusal before the first is logged
  replaces it. Both are counted in ``REMAP_STATUS``.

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

The rules were model-checked in Murphi before the RTL was written, with a
message model of two slots and the scheduler (``model/murphi/slot_messages.m``)
and a cycle model of the scheduler pipeline (``model/murphi/sched_pipeline.m``).
Their sizes, results and cuts are recorded in ``doc/design_review.rst``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source and settings
     - Frequency
     - Used for
   * - ``clk_osc``
     - board oscillator on pin A4 (GPLL input)
     - 25 MHz
     - PLL 1 reference only
   * - ``clk_osc_link``
     - board oscillator on pin H2 (PCLK input)
     - 25 MHz
     - PLL 2 reference only
   * - ``clk_core``
     - PLL 1 CLKOP, CLKI_DIV 5, CLKFB_DIV 18, CLKOP_DIV 6, CLKOP_CPHASE 5,
       VCO 540 MHz, PFD 5 MHz
     - 90 MHz
     - core, scheduler, SRAM controller, slots, host registers
   * - ``clk_sram_out``
     - PLL 1 CLKOS, CLKOS_DIV 6, CLKOS_CPHASE 7, CLKOS_FPHASE 7, 5.32 ns after
       ``clk_core``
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
clocks beside ``clk_osc`` and ``clk_osc_link``. Each PLL reference enters on a
pad with a dedicated wire to its own PLL, so the board must bring the 25 MHz
oscillator to both pins, through a clock buffer or from a second oscillator.

The phase of ``clk_sram_out`` is set by the ``swb_top`` parameter
``SRAM_CLK_PHASE`` in eighths of a VCO period (231 ps). Its value of 23 gives
CLKOS_CPHASE = 5 + 23 / 8 and CLKOS_FPHASE = 23 mod 8. The PLL loop settings
(charge pump current, loop filter resistor) are those of the simulation model
and have not been checked on hardware.

A receive clock stops whenever its link is silent, so no logic may need
``clk_rx[i]`` to run in order to recover from a drop. The receiver's reset is
asserted from ``clk_link`` and released on the first receive edges. D is
sampled on a fabric copy of D xor S (``RX_SAMPLE`` = 1 of ``swb_link_io``,
the default), so every delay of the sampling window is reported by nextpnr.
Each edge of the copy writes two sampling flops in turn, and each sample is
handed to ``clk_rx[i]`` on the same edge one period later, which adds three
edges of latency. Only that hand-over depends on the insertion delay G of the
global network, which no tool here reports. Every link must hold for G from
0 to 6 ns with 0.5 ns to spare, and the link timing note gives the range for
each routed link. The slot pointers of the copy and of ``clk_rx[i]`` are
cleared from ``clk_link`` once the line has been silent for 6.4 µs, which
every restart contains, so a runt seen by one copy of the clock or an upset
pointer lasts until the next such silence.

Clock crossings
~~~~~~~~~~~~~~~

Every path between two clocks is in the tables below. The crossing check of
the release run reads the routed design and the list ``flow/crossings.tsv``,
fails on any path between clocks that is not listed, and compares each listed
path's routed delay with its bound. Since nextpnr ignores ``set_false_path``,
that script is the check. Data read out of a FIFO's EBR is covered by its
pointer crossing. A row that names a variant is dropped for the other variant
and must match at least one endpoint in its own, so the downlink rows (one per
slot) are checked in B and cannot cover a path in A.

- The first flop of a synchronizer is named ``*_meta`` and the second
  ``*_sync``. Both carry ``(* ASYNC_REG = "TRUE" *)`` where the unit sets it.
- The bound is one period of the faster clock (10 ns against ``clk_link``
  and ``clk_rx``, 11.1 ns between ``clk_core`` and ``spi_sck``). For a Gray
  pointer it keeps the skew between its bits below one period.
- For a held bus the sender keeps the value stable from before the toggle or
  request that announces it until the receiver has taken it.
- A reset that is asserted asynchronously and released through a synchronizer
  has a bound on its routing only.

Link ``i`` (instance ``g_slot[i].g_link.u_link``, one set per link slot):

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals (endpoint)
     - Synchronizer
     - Bound
   * - ``clk_rx[i]``
     - ``clk_core``
     - receive FIFO write pointer (``u_rx_fifo.wr_gray_meta``)
     - Gray code, two flops
     - 10 ns
   * - ``clk_core``
     - ``clk_rx[i]``
     - receive FIFO read pointer (``u_rx_fifo.rd_gray_meta``)
     - Gray code, two flops
     - 10 ns
   * - ``clk_rx[i]``
     - ``clk_link``
     - received character count (``rx_wr_gray_meta``) and FCT count
       (``fct_gray_meta``, 3 bits)
     - Gray code, two flops
     - 10 ns
   * - ``clk_rx[i]``
     - ``clk_link``
     - NULL, parity, escape and overrun flags, activity toggles of both edges
       (``rx_flags_meta``)
     - two flops
     - 10 ns
   * - ``clk_link``
     - ``clk_rx[i]``
     - receiver stop (``rx_stop_meta``)
     - two flops
     - 10 ns
   * - ``clk_link``
     - ``clk_rx[i]``
     - receiver reset (``rx_rst_meta``), FIFO write-side clear
       (``rx_fifo_rst_meta``)
     - asynchronous assert, release on ``clk_rx[i]``
     - 10 ns, routing only
   * - ``clk_rx[i]``
     - ``clk_link``
     - take slot pointer as an activity toggle (``slot_meta``)
     - two flops
     - 10 ns
   * - ``clk_link``
     - ``clk_rx[i]``
     - slot pointer clear (``slot_clear`` to ``slot_rise``, ``slot_fall``,
       ``slot_take``)
     - asynchronous, raised and released while the line is silent
     - 10 ns, routing only
   * - ``clk_core``
     - ``clk_link``
     - transmit FIFO write pointer (``u_tx_fifo.wr_gray_meta``), receive FIFO
       read pointer for the FCT allowance (``rx_rd_gray_meta``)
     - Gray code, two flops
     - 10 ns
   * - ``clk_core``
     - ``clk_link``
     - FIFO hold, status acknowledge, sealed, enable and block levels
       (``core_ctrl_meta``)
     - two flops
     - 10 ns
   * - ``clk_link``
     - ``clk_core``
     - transmit FIFO read pointer (``u_tx_fifo.rd_gray_meta``)
     - Gray code, two flops
     - 10 ns
   * - ``clk_link``
     - ``clk_core``
     - transmit FIFO upset counts (``u_tx_upsets.corrected_meta``,
       ``u_tx_upsets.uncorrectable_meta``, 3 bits each)
     - Gray code, two flops
     - 10 ns
   * - ``clk_link``
     - ``clk_core``
     - FIFO clear request (``link_clearing``), receiver stop and reset levels,
       four error toggles, status request toggle (``link_evt_meta``)
     - two flops
     - 10 ns
   * - ``clk_link``
     - ``clk_core``
     - link state and speed (``status_hold`` into ``status_capt``)
     - held bus, taken after the status request toggle
     - 10 ns

Host (instance ``u_host``):

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals (endpoint)
     - Synchronizer
     - Bound
   * - ``spi_sck``
     - ``clk_core``
     - register request (``req_meta``)
     - toggle, two flops
     - 11.1 ns
   * - ``spi_sck``
     - ``clk_core``
     - write flag, address and data (``access_write``, ``access_addr``,
       ``access_data``)
     - held bus, announced by the request toggle
     - 11.1 ns
   * - ``clk_core``
     - ``spi_sck``
     - acknowledge (``u_spi.ack_meta``)
     - toggle, two flops
     - 11.1 ns
   * - ``clk_core``
     - ``spi_sck``
     - error bit and read data (``u_spi.ack_error_capture``,
       ``u_spi.ack_data_capture``)
     - held bus, announced by the acknowledge toggle
     - 11.1 ns
   * - ``clk_core``
     - ``spi_sck``
     - not-ready (``u_spi.ready_meta``, valid from status bit 5) and interrupt
       pending (``u_spi.irq_meta``)
     - two flops
     - 11.1 ns
   * - ``spi_cs_n`` pin
     - ``spi_sck``
     - frame reset
     - asynchronous assert and release
     - none, SCK is low around both chip-select edges
   * - PLL lock
     - ``clk_core``
     - ``STATUS`` bits 1 and 2 (``pll1_meta``, ``pll2_meta``)
     - two flops
     - none, asynchronous input

Clocks and resets (instance ``u_clkrst``):

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals (endpoint)
     - Synchronizer
     - Bound
   * - ``rst_n`` pin
     - ``clk_core``
     - device reset (``dev_sync``)
     - asynchronous assert, four-flop release
     - none, asynchronous input
   * - ``rst_n`` pin, PLL 1 lock
     - ``clk_core``
     - core reset (``core_sync``)
     - asynchronous assert, four-flop release
     - none, asynchronous input
   * - ``rst_n`` pin, PLL 2 lock
     - ``clk_link``
     - link-clock reset (``link_sync``)
     - asynchronous assert, four-flop release
     - none, asynchronous input

Downlink ``k`` (variant B, instance ``g_slot[6 + k].g_downlink.u_dl``):

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals (endpoint)
     - Synchronizer
     - Bound
   * - ``clk_core``
     - ``clk_link``
     - frame FIFO write pointer (``u_fifo.wr_gray_meta``)
     - Gray code, two flops
     - 10 ns
   * - ``clk_core``
     - ``clk_link``
     - block parity, busy, run, primed, host stop and stop enable levels
       (``u_hdlc.core_ctrl_meta``)
     - two flops
     - 10 ns
   * - ``clk_link``
     - ``clk_core``
     - frame FIFO read pointer (``u_fifo.rd_gray_meta``, ``u_dma.pop_gray_meta``)
     - Gray code, two flops
     - 10 ns
   * - ``clk_link``
     - ``clk_core``
     - frame FIFO upset counts (``u_frame_upsets.corrected_meta``,
       ``u_frame_upsets.uncorrectable_meta``, 3 bits each)
     - Gray code, two flops
     - 10 ns
   * - ``clk_link``
     - ``clk_core``
     - line down, active, ended and frame toggle (``u_dma.line_meta``)
     - two flops
     - 10 ns
   * - ``clk_link``
     - ``clk_core``
     - end cause (``u_dma.cause``)
     - held bus, stable from a symbol before ended rises
     - 10 ns
   * - stop request pin
     - ``clk_link``
     - early end request (``u_hdlc.stop_in_meta``)
     - two flops
     - none, asynchronous input

``clk_sram_out`` drives only the ODDRX1F of the SRAM clock pins, whose data
inputs are constant, so it has no crossing. SRAM read data is captured in input
registers on ``clk_core``. That path is covered by the SRAM timing note, not by
these tables.

Resets
------

Every reset is asserted asynchronously or synchronously as stated and released
synchronously to its clock. No port accepts a transfer while the logic behind
it is in reset. Each reset chain of ``swb_clkrst`` is cleared asynchronously by
its sources, because the clock may be stopped. ``rst_dev`` and ``rst_link``
are released four edges after the last source has gone, and ``rst_core`` five
edges after, since it is registered once more behind the soft-reset logic. PLL lock loss is not a cause of the device reset.
Lock loss of PLL 1 causes the core reset only, and lock loss of PLL 2 the
link-clock reset only.

``rst_core`` drives no unit directly. It reaches every region of the core
through two synchronous register stages in ``swb_top``, a copy per region and
then a copy per unit, so that no reset net spans the device. Every unit's
reset input rises at the second ``clk_core`` edge after ``rst_core`` rises and
falls at the second edge after it falls, so all units enter and leave the core
reset on the same cycle. The device reset takes the same two stages to the
SRAM controller, so that its read pipeline is never cleared while the
scheduler, not yet in reset, waits for read data. It also takes them to the
remap table in the scheduler and to the link release in the host, the two
states that survive the core reset. The copies carry the
``keep`` attribute, because yosys would otherwise merge registers that share
their input.

.. list-table::
   :header-rows: 1

   * - Region
     - First stage
     - Second stage
     - Units reset
   * - Scheduler
     - ``rst_region_sched``
     - ``rst_sched``
     - ``u_sched``
   * - SRAM controller
     - ``rst_region_sram``
     - ``rst_sram``
     - ``u_sram`` with the scrubber and the fix queue
   * -
     - ``rst_region_dev``
     - ``rst_dev_sram``
     - the device reset of ``u_sram``
   * -
     - ``rst_region_table``
     - ``rst_table``
     - the remap table of ``u_sched``
   * - Host
     - ``rst_region_dev_host``
     - ``rst_dev_host``
     - ``REMAP_CONTROL`` bit 1 of ``u_host``
   * - Host
     - ``rst_region_host``
     - ``rst_host``
     - ``u_host``, and the not-ready answer of the SPI side
   * - Slot ``i``
     - ``g_slot[i].rst_region``
     - ``g_slot[i].rst_unit``
     - core side of link ``i``
   * -
     -
     - ``g_slot[i].g_downlink.rst_engine``
     - downlink engine of variant B, also held while ``REMAP_CONTROL`` bit 1
       is clear
   * -
     -
     - ``g_slot[i].rst_pipe``
     - valid and handshake bits of the slot interface stages
   * -
     -
     - ``u_slot.rst_port``, ``u_slot.rst_queue``
     - port ``i`` with the slot reset sequence, queue ``i``

In the slots, the downlinks and the slot interface stages, flops that hold
only data are not reset. This covers the fields that travel beside a valid
bit, the header and word registers of the ports, the write and read words of
the queues and the RAM read registers. Valid bits, states,
counters, pointers, credits and everything readable from a port or register
keep their reset.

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
     - host soft reset, PLL 1 lock loss, ``rst_n``
     - everything on ``clk_core`` except ``init_done``, every link forced to
       ErrorReset
     - memory contents, ``init_done``, the SPI side of the host
     - registers (back to their reset values), counters, the error log, the
       scrub position and pass count, accepted writes not yet issued, every
       pending reply
     - no credit on any link, SPI answers not-ready, SRAM deselected
   * - Link ``i``
     - disconnect, parity, escape or credit error, host disable
     - link ``i`` codec, state machine and FIFOs, port ``i``'s partial packet,
       a read abort of slot ``i``
     - accepted writes of slot ``i``, which keep draining
     - the partial packet (logged), whole packets still in the receive FIFO
       (counted in ``LINK_STATUS(i)``), unissued reads, every pending reply of
       slot ``i``
     - no credit on link ``i``, other links unaffected
   * - Link clock (``rst_link``)
     - PLL 2 lock loss, ``rst_n``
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

The soft reset is set by the parameters of ``swb_clkrst``:

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Meaning
   * - ``SRAM_CLK_PHASE``
     - 23 (from ``swb_top``)
     - ``clk_sram_out`` delay in eighths of a VCO period
   * - ``QUIESCE_CYCLES``
     - 1024
     - longest wait for ``sched_idle`` before a soft reset asserts
   * - ``SOFT_RESET_CYCLES``
     - 16
     - cycles for which a soft reset holds ``rst_core``

Notes on the rows:

- A soft reset first sets ``sched_quiesce``. ARB grants nothing more, the
  in-flight entries retire, and the core reset is asserted once ``sched_idle``
  is seen, from the third cycle on, or after ``QUIESCE_CYCLES`` if the
  scheduler never drains. The units take ``rst_core`` two cycles later, and
  the scheduler has granted nothing since ``sched_quiesce`` rose. The reset
  lasts ``SOFT_RESET_CYCLES`` at every unit.
- PLL 1 lock loss asserts ``rst_core`` at once, because ``clk_core`` can no
  longer be trusted. The units follow at the second ``clk_core`` edge and keep
  running on whatever clock the PLL gives until then. ``irq_n`` rises at the
  second edge and the SRAM is deselected at the third, since the SRAM
  controller resets synchronously. If ``clk_core`` stops, the units enter reset
  at the second edge after it restarts. ``rst_core`` is released four edges
  after lock returns, so every unit still sees at least four cycles of reset.
- The SRAM address and control registers go to deselect synchronously. The
  write-data pipeline and the DQ output enable are in no reset, so a write
  whose address has gone out always gets its own data two clocks later.
- Every reset that covers only part of a running domain (slot, link) is
  asserted synchronously at a transaction boundary.
- A read abort drops slot ``i``'s unissued reads and frees the read buffer.
  The port takes no new command and the link does not leave ErrorReset until
  the abort is done. The abort takes about 20 cycles (0.2 µs), well inside the
  6.4 µs that the link spends in ErrorReset.
- A link restarts by itself after its reset if ``LINK_CONTROL(i)`` bit 0 is set,
  which is its reset value. The host needs to do nothing.
- Replies of commands received before a link reset, a slot reset or a core
  reset are never sent. After a link, slot or link-clock reset the accepted
  writes among those commands still complete in order. A core reset clears
  the queues, so its accepted writes that have not issued are lost, as the
  table states.
- The two ODDRX1F cells of each link clear from a copy of ``rst_link``
  registered beside them, one ``clk_link`` edge after ``rst_link`` rises, so D
  and S both go low at once. With ``clk_link`` stopped they keep their last
  bits, which the remote sees as silence. On a link whose D and S
  differed, only one line moves, and the remote can take it as one more bit.
  The top-level testbench sees this as a parity error or a stray EEP at the
  device reset and at the PLL 2 lock loss (``runs/top_resets.md``). It is
  open.
- The first access after any reset ends must be served normally, and the
  top-level testbench must show it for every reset alone, in mid-traffic.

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
- SPI (``spi_sck`` on a PCLK pin), ``irq_n``, ``clk_osc`` and ``clk_osc_link``
  (each on a pad with a dedicated wire to its PLL) and ``rst_n`` take free side
  pins.
- In variant B the output pairs of slots 6 and 7 carry downlink data and the
  forwarded clock, and their input pairs carry the modulator's stop request.

============================= ====== ===========================
Group                         Pins   Place
============================= ====== ===========================
Links 0 to 3                  32     left, banks 6 and 7
Links 4 to 7                  32     right, banks 2 and 3
SRAM                          106    top (60), sides (46)
SPI and ``irq_n``             5      sides
Clocks and ``rst_n``          3      sides
Used                          178    of 192 outside bank 8
============================= ====== ===========================

The sides have 132 pins, of which the links use 64, leaving 68 for the 54 side
pins of the SRAM, SPI, clocks and reset. The pin file uses 178 pins and leaves
14 side pins spare.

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
- A killed grant leaves its cycle unused. Kills need a hit on the access
  granted in the cycle before, so they are rare outside same-word traffic.

The turnaround rule keeps reads off the cycle after each write, so it costs at
most one slot per write. The worst-case load has no full writes, 20 M
write-backs/s from partial writes and at most 0.35 M reserved write-back slots
from scrubs.

- Worst case: every write-back loses the next slot, 20.35 M slots/s. The bus
  then carries 60.7 M + 20.35 M = 81.05 M slots/s (90.1%), and 8.95 M slots/s
  remain. At saturation with this mix, 60.7 of every 81.05 slots carry an
  access, so the scheduler reaches 74.9% efficiency against the 70% target.
- Expected: a write-back loses the next slot unless another write-back takes
  it. Another write-back follows in about 22.6% of cycles (20.35 M of 90 M),
  so about 15.8 M slots/s are lost, and the bus carries about 76.5 M slots/s
  (85%).
- A full write always loses one slot, to the held grant.

The bus load bench measured these figures (``make bus-load`` at d179fcf,
seed 1, ``runs/bus_load.md``). Under the worst-case mix the bus carried
61.5 M accesses/s (68.3% of cycles), and 11.3 M slots/s were lost to the
turnaround rule. With every slot stream backlogged the efficiency was 95.0%,
not 74.9%, with 4.1 M slots/s lost at 28.4 M write-backs/s. Round-robin
grants the eight write streams one after another, so their write-backs
follow in one run and only the cycle after the last one is lost. The 74.9%
stays the figure that the design relies on.

The SRAM input delay costs no bus slot. It moves the read sample within the
cycle, and the word is still captured at the same clock edge, so the calendar,
the turnaround rule and ``SRAM_RD_LATENCY`` are unchanged. ``make bus-load``
at c386520 gave bus traces identical to those of the commit before it on all
three runs (``runs/bus_load.md``). The alternative, no write in the cycle
after a read, would have cost each write-back the slot before it as well, so
the worst-case mix would need 60.7 M + 2 × 20.35 M = 101.4 M slots/s of the
90 M.

Per-stream service
~~~~~~~~~~~~~~~~~~

The round-robin has 17 positions: the eight write streams, the eight read
streams and one position that the fix queue and the mailbox share. When both
wait they take turns, and the turn passes with each grant of either. The
shared position sits out the pass after each of its grants, where a pass
begins with a round-robin grant at or below the one before it. The skip also
ends when no slot head waits. The scrubber is outside the round. A due scrub
is granted first and leaves the round-robin pointer where it was, and the
scrubber raises at most one request per ``SCRUB_INTERVAL`` (256) cycles. No
head is judged eligible for the ISS cycle of a write-back or the one after
it, merges and full writes included, because a grant there would move the
pointer past the heads that read.

A read takes one slot. A read-modify-write takes three: its read, its
write-back and the slot after the write-back, which no head may take. With
every requester waiting:

- A round without the shared position lasts at most 8 + 8 x 3 = 32 cycles,
  and a round with it 35 cycles. Since the shared position is granted in at
  most every other round, n rounds in a row hold at most ceil(n/2) of its
  grants.
- A due scrub adds 3 cycles, at most once per 256 cycles.
- A write-back reaches the SRAM 12 cycles after its grant, so the write-backs
  of grants made up to 10 cycles before a stream's grant can fall into its
  next wait. They add at most 10 cycles to any run of rounds, once.

A single wait of a stream is therefore at most 35 + 10 = 45 cycles, or 48 with
a due scrub. n rounds in a row take at most 32 n + 3 ceil(n/2) + 3 s + 10
cycles, where s is at most ceil(T/256) + 1 for the T cycles that they take.
Over many rounds a stream gets a word every 33.5 / (1 - 3/256) = 33.9 cycles,
or 2.65 M words/s.

A link at 200 Mb/s sends 20 M characters/s raw. The FCTs for the opposite
direction take one 4-bit token per eight characters, 10 Mb/s, so 19 M
characters/s remain, or 2.375 M words/s of plain data (2.11 M for masked data).
The 2.65 M words/s of the round give every stream 11.8% margin over its link.
The queue's write stream (15 M words/s) and the scheduler's limit of one grant
per stream every fourth cycle (22.5 M words/s) are well above both. A round
has at least 16 grants when every requester is waiting, so the fourth-cycle
limit never lengthens it.

The fix queue and the mailbox get the shared position in turn, in every other
pass. When both always wait, a fix or a mailbox access at the head waits at
most 4 rounds, which is at most 166 cycles (1.8 µs) with one hazard stall. When
the other one is idle it waits at most 2 rounds. Under full load the fix queue
is served once in two rounds, about 1.3 M fixes/s. A corrected read that finds
the queue full is dropped and counted, and the scrubber reaches the word
within its pass (see Scrub and fix).

A stream that stalls on a hazard entry waits at most 16 cycles after the
entry's grant, until the entry has retired (cycle 4+K) and the head has been
compared and judged again, and then up to one round. We count one stall for
every word. This is derived, not measured.

The bus load bench (``make bus-load`` at d179fcf, ``runs/bus_load.md``)
measured the interval between two grants of a stream whose next word was
already waiting, against one wait of 48 cycles and one hazard stall, 64
cycles. On seeds 1 to 4 it reached at most 35 cycles under the worst-case
mix, 62 with every stream backlogged and 56 with 65-word write packets and
the fix queue and the mailbox always waiting. The 62 cycles came with a
hazard stall. A 65-word write took at most 2,182 cycles from its offer to
its last completion, against the 3,271 of Reply latency. Before a merge was
kept off the cycles next to a write-back, a write that merged there moved
the pointer past the heads held back, and backlogged streams waited up to
129 cycles (design review W15).

Reply latency
~~~~~~~~~~~~~

The requirement counts from the end of the command or of the link's previous
reply, whichever is later. Replies leave in command order, and a reply leaves
only after its own command has issued. At the start of the interval every
earlier command of the slot has therefore issued, and the reply waits only for
its own command. Each word of the command costs one round and one hazard stall
of 16 cycles. The receive path, the admission (up to 17 cycles), the SRAM
latency, the reply header and the transmit FIFO crossing add about 1 µs.

An unaligned 512-byte write spans 65 words, and its reply leaves after the
last of them. A read reply leaves when 16 words are buffered, or the whole
reply if it is shorter.

.. list-table::
   :header-rows: 1

   * - Term
     - Write, 65 words
     - Read, 16 words
   * - rounds without the shared position, 32 cycles each
     - 2,080
     - 512
   * - hazard stalls, 16 cycles a word
     - 1,040
     - 256
   * - shared position in every other round, 3 cycles each
     - 99 (33)
     - 24 (8)
   * - write-backs of grants before the first word
     - 10
     - 10
   * - due scrubs, 3 cycles each
     - 42 (14)
     - 15 (5)
   * - total
     - 3,271 cycles, 36.3 µs
     - 817 cycles, 9.1 µs
   * - bound with the fixed 1 µs
     - 37.3 µs
     - 10.1 µs

The scrub counts are ceil(T/256) + 1 for the totals T. The write reply bound
of 37.3 µs is 2.7 µs (6.6%) inside the 40 µs of the requirements, and the
write reply is the binding case. A 1 KB write limit would give about 73 µs, so
the 512-byte limit must stay.

The plan derived 27 µs for reads by adding a whole write packet of the same
slot to the read's wait. That backlog cannot exist at the start of the
interval, for the reason above. Both bounds assume that the remote gives
credit.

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
- Reply queue: 256 replies. Replies leave in command order, so every command
  that arrives while a long read reply waits or is on the line needs an entry
  until that reply has ended. The port stops reading when the queue is full,
  and a credit stall follows once the receive FIFO is full too.

We size the queue for a 4 KB read followed by the shortest commands back to
back, with both directions of the link full (19.05 M characters/s, see Link
rate):

- The 4 KB reply is 4,110 characters (10 header, 4,096 data, trailer, CRC and
  EOP), 215.7 µs on the line.
- Its header leaves at most about 9 µs after the command (Reply latency),
  171 characters of forward time.
- The shortest command is a read, 13 header bytes and EOP, 14 characters.
- In 4,281 characters of forward time the node can send about 306 such
  commands. The receive FIFO holds 1,024 characters of them, so 233 must be
  taken by the port. With the long read itself the queue needs 234 entries
  against 256.
- The 233 one-word reads reserve 233 words of the read buffer beside the 512
  of the long read, 745 of 1,024.

With 255 entries behind it, the bar of Link rate holds for reads of up to
4,409 bytes followed by 14-character commands, and up to 7,214 bytes followed
by one-word masked writes (25 characters). A 65,535-byte reply lasts 3.44 ms,
in which the node can send about 65,700 characters, so no queue of reasonable
size covers it. The bar still applies to it and is missed. Behind such a read,
commands sent back to back see a credit stall of up to 3.2 ms (14-character
reads) or 3.1 ms (one-word masked writes). The 256 entries fill one EBR in its
512x36 shape, so a smaller queue would save nothing.

A node whose reads ask for more reply characters than its commands take, a
stream of short reads for example, fills the return line whatever the queue
depth, and its forward line then waits for the return line.

Scrub period
~~~~~~~~~~~~

1,048,576 words x 256 cycles / 90 MHz = 2.98 s per pass, against the 10 s of
the requirements (3.4 times faster). A scrub that stalls on a hazard entry
delays the pass by at most a few cycles.

EBRs
~~~~

The estimate is that of the requirements. The measured figures are the
DP16KD counts of the out-of-context runs in ``runs/``.

============================ ======== ======== ==========================================
Unit                         Estimate Measured Contents
============================ ======== ======== ==========================================
Link interface               2        2        receive and transmit FIFO, 1024x14 each
Transaction port             1        1        reply queue, 256 entries of two 36-bit rows
Ordering queue               10       9        write buffer 4, mask RAM 1, read buffer 4,
                                               tracker in distributed RAM
Scheduler                    6        0        entry data and tags in distributed RAM
SRAM controller              2        0        no buffer in EBR
Host                         4                 not yet recorded, error log in
                                               distributed RAM
Clocks and resets            0        0
Downlink (B only)            8        1        frame FIFO 1024x14
============================ ======== ======== ==========================================

A 1024x72 buffer takes four EBRs in their 1024x18 shape. With the estimates,
variant A needs 116 of 208 EBRs (56%) and variant B 106 (51%). The units
measured so far take 96 EBRs in variant A (eight links and eight slots, the
slot measured with 10 DP16KD out of context). The slot regions 0 and 4 of the
floorplan hold 12 block RAM sites each, so the ten fit. The
LUT estimates of the requirements give 49,300 (A) and 46,900 (B) of 83,640
LUTs (59% and 56%). These figures are estimates, and nothing is padded or cut
to match them. Two of the four PLLs are used.

Link rate
~~~~~~~~~

The requirements ask every link to sustain 200 Mb/s. At the pins we take
this to mean that the bridge never holds a ready node back, so each direction
carries N-Chars at the line rate less the overhead that the standard imposes.
A node is ready in the forward direction while it has characters queued to
send, and in the return direction while it is owed a reply and has credit out
to the bridge. Time in which the node itself withholds credit or has nothing
to send does not count against the bridge.

A data character takes 10 bits, EOP, EEP and FCT take 4 and a NULL takes 8.
Each FCT allows 8 characters, so a direction that receives at full rate sends
one FCT for every 8 characters it receives. With both directions full, 8 data
characters (80 bits) travel with one FCT (4 bits), and N-Chars fill 80/84 of
the line, 190.5 Mb/s or 19.05 M characters/s. EOPs count as N-Chars here.

The criterion is measured by the nodes of the top-level testbench:

- Over the whole run, and in every 100 µs in which a node is ready for at
  least half the time, the N-Chars in that direction take at least 98% of the
  line bits that the FCTs leave free in the ready time (186.7 Mb/s, or 18.7 M
  characters/s, with both directions full). NULLs may take the other 2%.
- A reply whose command arrives while the link owes no other reply cannot
  start before its latency, so that latency counts against the latency bar
  below and not as return time.
- A credit stall (a ready node in Run with no credit from the bridge) lasts at
  most 2 µs, and so does a gap between two characters of one reply while the
  node has credit out. Either would alone use the 2% of a 100 µs window.
- The first reply character leaves within 40 µs of the end of the command or
  of the link's previous reply, whichever is later (the requirements). Write
  replies must also stay within 34 µs, a bar set from an earlier derivation
  and kept, which is tighter than the 37.3 µs now derived under Reply
  latency.
- When one link drops mid-packet, no other link stalls longer than 50 µs (the
  requirements), and the dropped link is in Run again within 40 µs with no
  host action.

Stalls and latencies are counted on the node's ready clock, which stops while
the node has given no credit. Credit comes from free space in the
1024-character receive FIFO, which the port drains at up to one character a
cycle, so a credit stall needs the port to stop reading for 54 µs. The port
stops when its reply queue holds 256 replies. Replies leave in command order,
so every command that arrives while a long read reply is on the line adds to
that queue. The queue is sized for a 4 KB read followed by the shortest
commands (see Link buffers and credit). Behind a longer read a node that sends
back to back can meet a credit stall, up to 3.2 ms behind a 65,535-byte read,
which misses the bar and stays open.

The load that eight full links can bring is below the worst case under SRAM
slots. A masked write carries a mask byte with each word, so a 512-byte
packet takes 592 characters (header, 64 groups of 9, CRC and EOP). At 19.05 M
characters/s that is 2.06 M partial words/s a link, 16.5 M words/s (132 MB/s)
for eight links, or 33.0 M bus slots/s. Read replies fill the return lines
with up to 19.0 M words/s (152 MB/s). Together they need about 52 M slots/s,
58% of the bus. The 160 MB/s of partial writes in the requirements would need
180 M characters/s on the links against the 152 M that eight links carry, so
the 60 M slots/s worst case is a figure of the scheduler, not of the links.
The full-load run must still keep the bus below the 70% that the scheduler is
sized for.

The scrubber is granted once every ``SCRUB_INTERVAL`` cycles under load. A
scrub that meets a hazard entry waits at most 15 cycles (see Per-stream
service), so no interval between scrub grants may exceed ``SCRUB_INTERVAL`` +
15 cycles, and the mean interval must give a pass within the 10 s of the
requirements.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
   * - N-Char share of the free line bits, every 100 µs, each direction
     - at least 98%
   * - longest credit stall
     - 2 µs
   * - longest gap inside a reply
     - 2 µs
   * - reply latency
     - 40 µs
   * - write reply latency
     - 34 µs
   * - longest stall of another link at a drop
     - 50 µs
   * - restart after a drop
     - 40 µs
   * - SRAM bus busy
     - at most 70% of cycles
   * - interval between scrub grants
     - ``SCRUB_INTERVAL`` + 15 cycles

Variant B
---------

Slots 6 and 7 become HDLC downlinks. Each has a DMA engine, a frame FIFO and a
framer in ``swb_dl``, placed in the regions of slots 6 and 7, and its output
registers in ``swb_dl_io``. With ``VARIANT`` = "B", ``swb_top`` puts them under
``g_slot[6].g_downlink`` and ``g_slot[7].g_downlink`` and the host adds the
downlink registers and interrupts.

- The DMA engine is a read-only requester on the same slot interface. Its
  write channel is idle (``wq_valid`` low), and its reads follow the rules of
  a slot's read stream.
- The engine reads a block of frames from memory into a 16-word read buffer
  and unpacks it into the frame FIFO (1024x14 with the (14,9) code). The read
  buffer stores each word with its (72,64) check bits, and a word returned
  with ``rr_err`` with the mark 0x7F XORed into them, as the queues' read
  buffers do (design review W3). The engine decodes each word when it takes
  it from the buffer, in two registered steps (syndrome, then correction),
  which cost two cycles a word against the eight that unpacking takes. A
  single error is corrected silently. An uncorrectable word, a marked one
  included, is handled as a word returned with ``rr_err``: an abort entry
  takes the place of its first byte in line order.
- Upsets in a downlink read buffer and in its frame FIFO are counted in
  ``BUFFER_CORRECTED`` and ``BUFFER_UNCORRECTABLE`` as for a link slot's
  buffers, one a word or character, and are not logged. Memory errors that the downlink's reads meet are logged and
  counted as for any slot read.
- The framer adds flags, zero-bit insertion and the FCS-16 of the interface
  note, and sends at 10 Mb/s from ``clk_link`` with a clock enable every ten
  cycles. The forwarded 10 MHz clock leaves at 50% duty from the same output
  registers as the data.
- Interrupts are raised on completion, early end and error.

A core reset clears the engine without a flush handshake, because the
scheduler is reset with it.

Frame FIFO
~~~~~~~~~~

The engine writes payload bytes into the frame FIFO and marks the ends with
control entries (bit 8 set):

============ ========================================
Entry        Meaning
============ ========================================
0x100        end of frame
0x101        abort (uncorrectable word)
0x102        end of block
0x103        format error
============ ========================================

The framer reaches each control entry in line order, so the engine reports a
block as done only once its last frame has left, and the first cause in line
order is the one reported.

The FIFO cannot run empty under the specified load:

- A read is issued only when the FIFO has room for every byte already
  requested.
- The first frame of a block waits until 256 entries are in the FIFO or the
  whole block is parsed. 256 bytes are 204.8 µs of line time.
- At the worst per-stream service of 45 cycles a word (0.5 µs), 8 bytes are
  refilled in about a thirteenth of the 6.4 µs that they take on the line.

An underrun is still reported as an error (``DL_STATUS`` bit 3).

Early end
~~~~~~~~~

The framer asks for an early end on its stop input or on a host stop. The
engine breaks the block the same way as the end-of-process input of the
controller in *DMA Controller for a Credit-Card Size Satellite Onboard
Computer* (Meier et al., section 3.2), with this rule:

- The current frame is the frame on the line. The framer finishes it and
  stops after it.
- The frame FIFO and the read buffer are flushed, and the engine's unissued
  reads are dropped with the read abort of the slot interface.
- The engine reports the count of frames actually sent, which includes the
  frame that was on the line.

The line, the stop input, the end causes and the error cases as seen at the
pins and registers are given in the interface note.

Spare-word remap
----------------

A word that keeps showing corrected errors is copied to a spare word, and a
table in the scheduler sends every later access of that word to the spare.
Both images carry the remap. The rules below are those of the reference model
(``model/swbmodel/remap.py``), whose tests cover each of them, and the RTL
follows them bit for bit.

Reserve and capacity
~~~~~~~~~~~~~~~~~~~~

The top 4 KB of memory, words 0xFFE00 to 0xFFFFF, is reserved. Spare ``j``
(0 to 15) is word 0xFFFF0 + ``j``, and the other 496 words of the reserve are
unused. The reserve is a whole 4 KB so that the windows, which are 4 KB
aligned, can end below it.

- Capacity: 8,388,608 - 4,096 = 8,384,512 bytes, or 1,048,064 words.
- Scrub pass: the scrubber walks the logical words 0 to 0xFFDFF, so a pass
  takes 1,048,064 x 256 / 90 MHz = 2.98 s, against the 10 s of the
  requirements.
- A spare in use is scrubbed through its logical address. Free and retired
  spares are not scrubbed, because a copy writes all 72 bits of its spare.
- The power-up initialisation still writes all 1,048,576 physical words. The
  table is empty while it runs.

Policy
~~~~~~

The policy sits beside the fix queue in ``swb_sram`` and reads the event
port. It counts corrected events of the sources selected in ``REMAP_POLICY``:
the scrubber, the fix queue, slot reads and, in variant B, downlink reads.
Mailbox reads and the read-modify-writes of slot and mailbox writes are not
counted.

A word counts once and then again only after a read-modify-write has written
it back (a scrub, a fix or a partial write). An upset shows in every read
until it is fixed, so a word read often would otherwise count one upset many
times. A failed cell shows again after every rewrite.

- A word whose count reaches the threshold (bits 3:0, reset 3) becomes a copy
  request. A threshold of 0 remaps nothing. Counts saturate at 15, which
  matters only with a threshold of 0, when saturated entries compete for
  replacement by age alone.
- The count must be reached within a window of ticks (bits 11:4, reset 4).
  A tick is a scrub pass or 2^28 cycles (2.98 s), as bit 12 selects. A
  candidate whose first count is a window or more old starts again from its
  next count. A window of 0 keeps counts without limit.
- An entry's age counts the ticks of the source that bit 12 selects when each
  tick comes. A change of bit 12 therefore keeps the ages of tracked words,
  and ticks of the other source do not age them.
- With the reset values, a stuck bit seen only by the scrubber is remapped in
  the third pass that meets it, within three passes (8.94 s) of its failure.
  A word that a link reads is remapped after three reads with a fix between
  them. One upset never reaches the threshold, because the first write-back
  removes it.

Candidates are tracked in a table of eight entries, each with the word
address, the count, the armed bit and the tick of the first count. A new
word takes a free entry, then an entry whose window has passed, and
otherwise the entry with the lowest count, the one tracked longest among
equals. An upset leaves its entry at a count of 1, so a word with a failed
cell is displaced only when all eight entries have counted twice. The core
reset and a write of 0 to ``REMAP_CONTROL`` bit 0 clear the candidates. An
event that arrives in the two cycles before a core reset asserts is still in
the policy's pipeline and is dropped with them. Everything that it could
have changed (candidates, waiting copies, refusals, log) is cleared by the
same reset.

Copies run one at a time. If no spare is free for a word that reaches the
threshold, counting the copies that wait, the remap is refused. The refusal
is logged (kind 5), raises ``IRQ_STATUS`` bit 25 and is counted in
``REMAP_STATUS``. The candidate is dropped, and the word goes on being
corrected by scrubs and fixes. It is refused again each time it reaches the
threshold.

Decoder events take the log first, so a refusal waits in a queue of four in
the host. The queue passes one refusal to the log in each cycle without a
logged decoder event or a waiting refused host write. A refusal that finds
four waiting is lost, unless one of them leaves in the same cycle. It is
counted in ``REMAP_LOG_LOST`` instead of being logged.

Policy pipeline
~~~~~~~~~~~~~~~

The policy (``swb_remap_policy``, in ``swb_sram``) takes one event per cycle
in three stages. The input registers take the event port together with
``REMAP_POLICY``, ``REMAP_CONTROL`` bit 0, the clear strobe, the commit and
the free spares of the table, so no path of the scheduler reaches the policy's
logic. The second stage compares the word with the eight candidates and the
waiting copies, and the third applies the rules above. Every event is judged
with the policy, the enable and the table of the cycle in which it arrived.

- The compare sees the candidates as they were before the update of the
  event ahead. When both events carry the same word, the apply stage takes
  the entry from that update instead, so two events of one word in
  consecutive cycles give the model's result.
- The replacement order is kept as three relations between entries (tracked
  earlier, ahead in list order, replaced first). Each is updated with the
  count or word that changes it, so the choice takes a few LUT levels from
  registers. A new word reaches its entry a cycle after the apply stage and
  is read from a holding register until then.
- A scrub pass ticks after the scrubber's event on word ``SCRUB_WORDS`` - 1,
  which is the model's order. ``scrub_passes`` increments earlier, at the
  grant of that word. The 2^28-cycle tick counts from the device reset.
- A copy that waits or is in flight (granted and not committed) counts
  against the free spares, and its word does not count. A commit takes
  effect before the events of its own cycle.
- The fix port holds what it shows until ``fix_ready``, because the
  scheduler judges a head over several cycles. A waiting copy is shown when
  the port is idle or its head is being taken, so a copy can wait behind one
  fix that is already shown.

Whether a timer tick within two cycles of a change of bit 12 ages the
entries depends on the exact cycle, which the model does not place. The unit
testbench changes bit 12 only away from a timer tick.

Out of context the policy takes 2,404 LUT4 and 961 flip-flops and reaches
133.33 MHz against the 120 MHz bar (``make sram-policy-ooc``, seed 1, at
130982a). The whole ``swb_sram_core`` takes 2,915 LUT4 and reaches 137.97 MHz
(``make sram-ooc``, seed 1, at 130982a), against 467 LUT4 for the same run
of 50e08eb, before the policy.

Table
~~~~~

The table has one entry per spare, with its state (free, in use or retired)
and the logical word address that it holds. It is kept in flip-flops in the
scheduler, since every entry is compared at once.

- Only the device reset clears the table. The core reset, from a soft reset
  or a PLL 1 lock loss, leaves it, because memory survives the core reset.
- ``REMAP_CONTROL`` bit 0 enables the policy only. The translation applies
  to every entry in use whatever the bit says, and the bit is cleared by the
  core reset like any register.
- ``link_hold`` stays high after ``init_done``, and the downlink engines
  of variant B stay in reset, until the host
  sets ``REMAP_CONTROL`` bit 1, which only the device reset clears. The SPI
  side is ready from ``init_done`` as before, so the host can load the
  entries that it read out before a power cycle through ``REMAP_ENTRY(j)``
  before any link starts. Memory is all zeros at that time, so no data has to
  move.
- A load is ignored once bit 1 is set or while a copy waits or is in flight.
  A load that would put a word in the table twice, or a word of the reserve,
  is ignored.

The registers, interrupt bits and log kinds are listed in the interface note.

Lookup and write-back
~~~~~~~~~~~~~~~~~~~~~

Every requester, the scrubber and the fix queue included, carries logical
word addresses, and the hazard table compares them. That is exact because the
table maps a word to at most one spare and no requester reaches the reserve.

- The lookup is made once per granted access, in SEL, on the address that POP
  selected. The hit bit and spare index are registered at the end of SEL with
  the entry, and ISS forms the physical address, 0xFFFF0 plus the index on a
  hit.
- A write-back never passes SEL. It takes the hit bit and spare index from its
  entry, so the write-back of a partial write, scrub, fix or mailbox access
  goes to the word that its read came from.
- Events, the error log, the fix queue and the policy see logical addresses
  only.
- Simulation stops on an access that hits two entries.
- An access whose logical address lies in the reserve is refused in SEL. It
  keeps its place in the pipeline, makes no access at the pins (``acc_valid``
  stays low in its cycle) and writes nothing. A slot write that merges into a
  refused read-modify-write is refused with it. A read returns
  ``rr_err``, a write returns ``wc_err``, and the event port reports status 3,
  which the host logs as kind 7 with ``IRQ_STATUS`` bit 25. The entry points
  below refuse such addresses first, so this guard catches only an upset or a
  fault.

.. list-table::
   :header-rows: 1

   * - Entry point
     - Check
     - Refusal seen as
   * - Port window
     - ``WINDOW_LIMIT`` resets to 0x7FF000, and a larger value is stored as
       0x7FF000
     - status 0x03, and the host reads back the stored limit
   * - Mailbox
     - a start with ``MB_ADDR`` in the reserve makes no access
     - ``MB_CONTROL`` done with bit 19 set
   * - Downlink block
     - a block that reaches 0x7FF000 is not started, and blocks do not wrap
     - ``DL_STATUS`` bit 5 and the downlink's error interrupt
   * - Scheduler
     - logical address in the reserve
     - ``rr_err`` or ``wc_err``, log kind 7

Copy
~~~~

The policy hands a copy to the fix queue, which offers it ahead of its fixes
as requester 17 (op ``C`` in the issue trace). A copy is a read-modify-write
of the logical word L with an empty mask. It holds a hazard entry on L from
its grant until it retires in cycle 4+K, so every other access to L stalls,
and a slot write granted in cycles 1 to 6 merges into it as into any
read-modify-write entry.

- At the grant the scheduler takes the lowest free spare S. The entry holds S
  and, when L already has a spare, the old spare as well.
- The read goes where the lookup points, to physical L or to the old spare.
- The write-back always goes to S in the slot reserved at SEL, whatever the
  decode gives. A clean or corrected word is merged and re-encoded. An
  uncorrectable word with a mask that is not full is written as read, with
  its check bits re-encoded and XORed with 0x7F, the mark of the read
  buffers, and every merged packet gets ``wc_err``. With a full mask the new
  bytes are written, as for any entry.
- The entry commits in the cycle in which its write-back is in ISS. S becomes
  in use with L, and the old spare becomes retired. A later access to L has
  stalled on the copy's entry until cycle 4+K, so its lookup comes after the
  commit. No access to L can be in SEL in the commit cycle, and the pipeline
  model, which lets the commit go first there, shows that the order within
  that cycle does not matter.
- A core reset before that cycle leaves the table, L and S as they were. After
  it, the data still reaches S, because the write-data pipeline is never
  reset.
- The copy's decode leaves on the event port with a copy bit and S. The host
  counts it in ``EDAC_CORRECTED`` or ``EDAC_UNCORRECTABLE`` as usual and logs
  it as kind 4, or kind 6 when it was uncorrectable, with ``IRQ_STATUS`` bit
  24 (and bit 26). It is neither queued for a fix nor counted by the policy.

The mark decodes as uncorrectable with syndrome 0x7F, and one more upset
leaves an even syndrome, which is never corrected. A copied uncorrectable
word therefore reads uncorrectable from S, as it did from L, and never as
data.

Faults of the first plan
~~~~~~~~~~~~~~~~~~~~~~~~

The first plan looked up the address at the grant, kept the table in the
scheduler's core reset, left the reserve to the windows' reset value, copied
with the scrub's write-back rule and let a word take a second entry. The
design review (V1 to V5) gives a failing case for each. The rules above fix
them as follows.

- V1: the write-back reuses the translation of its read, and events stay on
  logical addresses.
- V2: only the device reset clears the table, an entry commits with its
  write-back, and the host can read the table and load it before the links
  start.
- V3: the windows, the mailbox, the downlink blocks and the scheduler each
  refuse the reserve and report it.
- V4: a copy always writes its spare, marked when the word was uncorrectable.
- V5: a word already in the table is copied again in place of its entry, and
  its old spare is retired.

Size of the lookup
~~~~~~~~~~~~~~~~~~

The requirements let the remap grow the scheduler by a tenth. Out of context
the scheduler has 7,226 LUT4 (``make sched-ooc`` at 64026fa,
``runs/ooc_sched.md``), so the remap may add 722 LUT4. A 20-bit equality
written as ten bit pairs (``swb_sched_eq``, run 8 of the same record) takes
14 LUT4, and the in-use bit joins its last LUT. The figures below are the
estimate from that compare that set the plan.

.. list-table::
   :header-rows: 1

   * - Part
     - LUT4
   * - 16 address compares, 14 each
     - 224
   * - hit bit and spare index (four 8-input ORs, one 16-input OR)
     - 17
   * - physical address at ISS, for reads and write-backs (20 bits)
     - 20
   * - one lookup
     - 261
   * - reserve check of 11 address bits, and the refusal
     - 10
   * - lowest free spare for a copy (16-input priority encoder)
     - 20
   * - table writes (22-bit data mux for commit and load, 16 entry enables,
       32 for the states)
     - 70
   * - host read port, 16 to 1 of 22 bits at 8 LUT4 a bit, registered
     - 176
   * - copy write-back (slot, target and mark)
     - 15
   * - hit, index and copy fields in the entry RAM
     - 10
   * - total
     - 562

The total leaves 160 LUT4 of the 722. A second lookup on the write-back path
would add 261 and reach 823, so the write-back must reuse the read's
translation. Against a tenth of the requirements' 5,000-LUT estimate (500),
the read port would have to move to the host, with a copy of the table
written from the commits, which gives 386. The compare and encoder add about
five LUT levels between the SEL address register and the entry, as many as
the CMP compare, and ``make sched-ooc`` must show that the clock still holds.

As built, the table is a flat output of the scheduler and the host muxes it
(the host keeps a registered copy for its read port), so the read port is
outside the scheduler. ``make sched-ooc`` at 7e02b43 gives 7,794 LUT4, 3,560
flip-flops and 256 DPR16X4, which is 568 LUT4 (7.9%) above the 7,226 of
release 2.0, and 123.67, 132.35, 128.73 and 124.22 MHz on seeds 1 to 4
(``runs/ooc_sched.md``). The estimate without the read port was 386, and
the synthesized count was not broken down by part. The lookup, seven LUT levels from ``sel_addr`` to ``acc_addr``, is the worst
path on seeds 2 and 3 with 0.77 and 0.56 ns to spare. The release measures
the growth again from a clean checkout.
