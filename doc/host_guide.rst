Host programming guide
======================

The host processor reaches the bridge through SPI frames of 32-bit
registers with 16-bit addresses, and reaches memory through the mailbox.
This note gives the order in which software should set the bridge up,
watch it and service it. Every register, bit and reset value is defined
in the interface note (Register map, Variant B downlinks, Spare-word remap),
and this note repeats only what a sequence needs.

Register sequences
------------------

Each sequence below is a literal block in the syntax of the testbench's SPI
script, with one frame or wait a line. Addresses and data are hexadecimal,
and text after ``#`` is a comment.

=================  ===============================================================
Line               Meaning
=================  ===============================================================
``W a d``          write ``d`` to register ``a``
``R a d``          read ``a``, which must return ``d`` (``-`` takes any value)
``P a m v``        read ``a`` until the value under the mask ``m`` equals ``v``
``D ns``           wait ``ns`` nanoseconds (decimal)
``T l h n t...``   trim scan of phases ``l`` to ``h`` with the ``n`` taps listed
                   (decimal), see Board bring-up
=================  ===============================================================

The top-level scenarios ``guide`` (variant A) and ``guide_b`` (variant B)
read the sequences from this file when they run and send them to the bridge
as written. A wrong value in a checked read fails them, and so does a write
whose effect a later line or the links see. A ``-`` read checks nothing. The
values of the examples (addresses, data, frame sizes) are those that the
scenarios' links write. A real driver takes its own values, and where a line
reads ``R`` after an access that takes time, a driver polls instead. The
downlink sequences run in ``guide_b`` only.

Power-up and initialisation
---------------------------

After the device reset the bridge writes the all-zero code word to every
one of the 1,048,576 words. It grants the scrubber every fifth cycle, so the
initialisation takes 1,048,576 x 5 / 90 MHz = 58.25 ms (specification,
Power-up initialisation, 5,242,878 cycles in ``make sram-full``). Until it
ends, every SPI frame returns status bit 5 (not-ready) and makes no access,
and every link stays in ErrorReset. The host should poll ``STATUS`` with a
time-out of about 100 ms and treat a longer wait as a fault of the board.

Sequence ``power-up``::

    P 0002 00000001 00000001   # SRAM initialised
    R 0002 0000000f            # PLL 1 and PLL 2 locked, memory valid
    P 0000 ffffff00 53574200   # "SWB", low byte 0x41 (A) or 0x42 (B)
    R 0030 00000000            # links held, policy off
    R 0032 00000000            # no spare in use

A core reset (``CONTROL`` bit 0, or PLL 1 lock loss) does not repeat the
initialisation. It returns every register to its reset value but keeps
memory, the remap table and ``REMAP_CONTROL`` bit 1, so after it the host
writes the windows, ``IRQ_ENABLE`` and ``REMAP_POLICY`` again and sets
``REMAP_CONTROL`` bit 0. A frame that met the core reset reports status bit 3
in the next frame, and its access was not done.

Board bring-up
--------------

The SRAM timing of a new board rests on assumed figures, so the host can trim
two settings without a rebuild, test the lines and measure the read window.
The trims are ``TRIM_PHASE`` (delay of ``clk_sram_out`` after ``clk_core`` in
steps of 231 ps, 0 to 47) and ``TRIM_DELAY`` (DQ input delay in taps, one
setting for all 72 inputs). Each reads back the setting in force, with bit 31
set while the hardware is still moving. The device reset returns them to 23
steps and 127 taps, the values of release 3.1. A core reset keeps them, as it
keeps memory.

The host brings a board up in this order, after power-up and before the links
are released:

#. Power-up and initialisation, as above.
#. Line test (``line-test``).
#. Trim scan (``trim-scan``).
#. Re-initialisation (``reinit``).
#. Table restore and link release (``restore-and-release``).

Every engine run clears ``STATUS`` bit 3 (``memory_valid``), because it
overwrites memory with its patterns. Only a completed initialisation sets it
again, and until then the links and the downlinks wait. Scrub reads start
only with the link release, so no scrub reads with trims that are not yet
scanned and writes a miscorrected word back. The
engine, the trims and the re-initialisation are refused once the links are
released. A refused write changes nothing and leaves a kind 8 entry in the
error log.

==========================  ==================================================
Condition                   Refused
==========================  ==================================================
links released              trims, engine start, re-initialisation
initialisation running      trims, engine start, re-initialisation
engine busy                 trims, engine start, re-initialisation
trim stepping               trims, engine start, re-initialisation
phase above 47              ``TRIM_PHASE``
both test bits set          ``TEST_CONTROL``
first above last            pattern test start
==========================  ==================================================

Line test
~~~~~~~~~

The line test walks a one and a zero over the 72 data lines of both chips,
checks every address line for aliasing and every byte-write line, and sets
one bit per failing line in the fail registers. Its accesses hold address,
control and data for several cycles around each write and read, so its
result does not depend on the trims. It compares raw 72-bit words, because
the code would hide a bad data line and cannot see a bad address line at all.
On a good board every fail register reads zero.

Sequence ``line-test``::

    W 0052 00000001            # start the line test
    P 0052 00000101 00000001   # done, not busy
    R 0052 00000001            # no failing line (bit 16 clear)
    R 0058 00000000            # FAIL_DQ_LO, DQ 31:0
    R 0059 00000000            # FAIL_DQ_HI, DQ 63:32
    R 005a 00000000            # FAIL_CHECK, DQ 71:64
    R 005b 00000000            # FAIL_ADDR
    R 005c 00000000            # FAIL_CONTROL
    R 0002 00000007            # memory_valid clear

=================  ===========================================================
Register           Failing lines
=================  ===========================================================
``FAIL_DQ_LO``     bit n for DQ n, 31:0 (chip 0)
``FAIL_DQ_HI``     bit n for DQ 32 + n, 63:32 (35:32 chip 0, the rest chip 1)
``FAIL_CHECK``     bits 7:0 for DQ 71:64 (chip 1)
``FAIL_ADDR``      bit n for A n
``FAIL_CONTROL``   bits 7:0 byte-write lines, 8 chip enable, 9 write enable,
                   10 output enable
=================  ===========================================================

Trim scan
~~~~~~~~~

A data compare cannot see the two bus hand-overs. A fight of drivers at the
FPGA pins still reads back correct data, so a scan that centred the phase in
the passing region could place it in a fight. The scan therefore never leaves
the phase bounds that the margin script gives for the assumed figures
(``scripts/sram_margins.py``, 0.5 ns at both hand-overs), and it takes the
phase from the edges of the read window rather than its centre.

At each tap of a short list and each phase between the bounds, the host sets
the pair and runs a pattern test over a small word range. ``TEST_MISMATCH``
gives the raw words that read back wrong, and a setting passes with zero. An
edge lies halfway between a setting that passed and its neighbour that failed.
A setting is taken only if it passed and every measured edge of its tap lies
at least 0.5 ns from it, which is 2.5 phase steps. Among those the host takes
the one with the largest room to its nearest measured edge or scan bound, then
the one farthest from the bounds, then the earlier tap of the list and the
lower phase. The bound counts because a window open at a bound has its other
edge somewhere beyond it, where no data compare can place it, so a window with
one measured edge is centred between that edge and the bound. When
no setting qualifies the host returns the trims to 23 and 127 and reports the
board as failed. ``choose`` in ``model/swbmodel/bringup.py`` is the rule as
code, and the testbench checks every scan against it.

Each point of the scan is these frames, for tap ``t`` and phase ``p``::

    W 0051 t                   # TRIM_DELAY, at a new tap only
    P 0051 8000007f t
    W 0050 p                   # TRIM_PHASE
    P 0050 8000003f p          # stepped, and p in force
    W 0052 00000002            # pattern test
    P 0052 00000102 00000002   # done, not busy
    R 0056 -                   # TEST_MISMATCH

The ``T`` line of the sequence below stands for the whole scan and applies
the chosen pair in the same way. The hand-over bounds of the assumed figures
are 0 to 25 steps. The scan starts at 11 steps, because below that the scan's
own writes would break the SRAM's address, control and write data setup
(φ − tS − sk less half the jitter keeps 0.5 ns from 11 steps). The margin
script exports this range as ``scan_phase`` of its ``--json`` output, and the
testbench fails a scan that leaves it. The scan runs at 127, 111 and 95 taps
over 256 words, and then one more pattern test at the chosen pair.

Sequence ``trim-scan``::

    W 0053 00000000            # TEST_FIRST
    W 0054 000000ff            # TEST_LAST
    W 0055 6a09e667            # TEST_SEED
    T 11 25 3 127 111 95
    W 0052 00000002            # confirm at the chosen pair
    P 0052 00000102 00000002
    R 0056 00000000

Re-initialisation
~~~~~~~~~~~~~~~~~

``CONTROL`` bit 2 starts a re-initialisation of every word, as at power-up.
``STATUS`` bit 4 is set while it runs and bit 3 (``memory_valid``) once it
has written its last word. A core reset in its middle starts it again from
word 0. SPI stays ready throughout, so the host polls ``STATUS``.

Sequence ``reinit``::

    W 0001 00000004            # start the re-initialisation
    R 0001 00000000            # the bit reads 0
    P 0002 00000018 00000008   # memory valid, no initialisation running
    R 0002 0000000f

The table restore and link release of the next section follow. A release or
a table entry written while the re-initialisation runs is stored, but the
links stay held until ``memory_valid`` is set, so a driver that polls as above
needs no other care.

Bring-up times
~~~~~~~~~~~~~~

The times below are for the full memory at 90 MHz and a 20 MHz SPI clock.
Both initialisations took 5,115 cycles for 1,024 words in the ``bringup``
scenario (five cycles a word), and the line test does not depend on the
memory size. The scan, restore and release are SPI-bound and were measured
in the same run (seed 1 at the commit that adds this table, ``python3
tests/run_top.py run --scenario bringup``).

=======================  ============  ==========================================
Step                     Time          Source
=======================  ============  ==========================================
power-up                 58.25 ms      five cycles a word, measured on 1,024
line test                about 45 µs   engine accesses in ``sram.log``
trim scan                1.07 ms       45 points of 256 words, measured
re-initialisation        58.25 ms      five cycles a word, measured on 1,024
table restore, release   42 µs         one entry and link 0 in Run, measured
=======================  ============  ==========================================

Configuration memory
~~~~~~~~~~~~~~~~~~~~

These images do not watch the FPGA's own configuration memory for upsets. The
device's soft error detection is not used, so an upset there can change the
logic without any report from the bridge. A payload team must plan for this,
for example by reloading the device from its flash at intervals or on an
unexplained fault.

Remap table and link release
----------------------------

After ``init_done`` the links stay in ErrorReset until the host sets
``REMAP_CONTROL`` bit 1. Only the device reset clears that bit. The gap
exists so that the host can load the spare-word table that it read out
before the power cycle (see Spare-word remap below). Memory holds zeros at
this point, so loading the table moves no data. A load is ignored once bit 1
is set, while a copy waits or runs, and when it would put one word in the
table twice or put a word of the reserve in use. The host delays the next
register access by the 18 cycles in which it checks a load, so software
needs no wait.

In variant B the bit also holds the two downlink engines. Until it is set
they stay in reset like the links, and a start is ignored.

Sequence ``downlink-held``::

    W 0202 00000800            # DL_BASE(0)
    W 0203 00000080            # DL_LENGTH(0)
    W 0200 00000001            # start, before the release
    R 0201 00000000            # not busy, start ignored

The table of the example holds one word, 0x12345, in spare 0. The host
restores every entry that it saved with bit 31 or bit 30 set, keeps the
policy and then releases the links.

Sequence ``restore-and-release``::

    W 0040 80012345            # REMAP_ENTRY(0): in use, word 0x12345
    R 0040 80012345
    R 0032 00000001            # one spare in use
    W 0031 000f0043            # REMAP_POLICY, the reset value
    R 0031 000f0043
    W 0030 00000003            # policy enabled, links released
    R 0030 00000003
    P 0101 00000007 00000005   # link 0 in Run

A link reaches Run once its remote answers. After a drop under full load
the links of release 3.0 were back in Run within 21.40 µs (``make
top-load``), and the poll above allows for that.

Policy settings
~~~~~~~~~~~~~~~

We recommend the reset value of ``REMAP_POLICY`` (0x000F0043). A word is
then copied to a spare after three corrected events within four scrub
passes, counted from the scrubber, the fix queue, slot reads and, in variant
B, downlink reads. A failed cell seen only by the scrubber is remapped within
three passes (8.94 s), and a word that a link reads is remapped after three
reads with a fix between them (specification, Policy). A single upset never
reaches the threshold, because the first write-back removes it.

============  ==================================================================
Bits          Setting
============  ==================================================================
3:0           threshold of counted events, 0 turns remapping off
11:4          window in ticks, 0 for no limit
12            tick of 2^28 cycles (2.98 s) instead of a scrub pass
19:16         sources: scrub, fix queue, slot reads, downlink reads (B)
============  ==================================================================

Writing 0 to ``REMAP_CONTROL`` bit 0 stops the policy and clears its
candidates. The translation of words already in the table goes on whatever
the bit says.

Port addresses and windows
--------------------------

Each port has a logical address (``PORT_ADDRESS(i)``, reset 0xFE) and a
window of byte addresses from ``WINDOW_BASE(i)`` up to ``WINDOW_LIMIT(i)``.
Both bounds are 4 KB aligned, and the low 12 bits of a write are ignored. A
limit above 0x7FF000 is stored as 0x7FF000, because the top 4 KB of memory is
the remap's reserve. A command outside the window gets status 0x03. A packet
to another logical address is discarded without a reply and counted in
``PORT_ERRORS(i)`` bits 7:0. The example gives port 2 the logical address
0x42 and the window 0x1000 to 0x2000, and reads each value back.

Sequence ``port-window``::

    W 0123 00000042            # PORT_ADDRESS(2)
    W 0124 00001000            # WINDOW_BASE(2)
    W 0125 00002000            # WINDOW_LIMIT(2)
    R 0123 00000042
    R 0124 00001000
    R 0125 00002000

The host can change a window while its link runs. The new value applies to
commands whose header is checked after the register write, and which
commands those are is not defined. To move a window under traffic, software
should first stop the remote or clear ``LINK_CONTROL(i)`` bit 0.

Write masks are the node's concern. A masked write must start 8-byte aligned
and carry 8 to 512 bytes in groups of one mask byte and eight data bytes. A
zero mask byte is legal, writes nothing and makes no access to its word.

Interrupts
----------

``irq_n`` is low while any bit of ``IRQ_STATUS`` is set whose ``IRQ_ENABLE``
bit is set, and status bit 2 of every SPI frame shows the same. A bit is
raised by its event and cleared by writing 1 to it (W1C). An event in the
cycle of the clear keeps its bit set. Bit 2 follows the error log and is
cleared by popping the log. Variant A stores only its own enable bits, so
one value suits both images.

Sequence ``interrupt-enable``::

    W 0004 073fff0f            # every source, downlinks in B
    P 0004 0700ff0f 0700ff0f

======  ====================================  ==================================
Bit     Raised by                             Host action
======  ====================================  ==================================
0       corrected word, any access            read ``EDAC_CORRECTED``, the log
1       uncorrectable word                    pop the log, rewrite or retire
                                              the data
2       error log not empty                   pop the log
3       mailbox done, or refused              read ``MB_CONTROL``
8-15    link ``i`` left Run                   read the link registers
16-18   downlink 0 done, early, error (B)     read ``DL_STATUS(0)``
19-21   downlink 1 done, early, error (B)     read ``DL_STATUS(1)``
24      word remapped                         read the table out, store it
25      remap or reserve access refused       see the error log
26      copy met an uncorrectable word        see the error log
======  ====================================  ==================================

Links
-----

A link starts by itself and restarts by itself after every disconnect or
error while ``LINK_CONTROL(i)`` bit 0 is set, its reset value. The host needs
to do nothing, and other links are not stalled by the restart. When a link
leaves Run the bridge raises ``IRQ_STATUS`` bit 8 + ``i``.

==============================  ===============================================
Register                        Use
==============================  ===============================================
``LINK_STATUS(i)`` bits 2:0     state, 0 ErrorReset to 5 Run
``LINK_STATUS(i)`` bit 3        running at 200 Mb/s
``LINK_STATUS(i)`` bits 15:8    whole packets discarded from the receive FIFO
``LINK_ERRORS(i)``              disconnect, parity, escape, credit error counts
``PORT_PACKETS(i)``             commands executed, wrapping
``PORT_ERRORS(i)``              discarded headers, data CRC, length, cut packets
==============================  ===============================================

A remote that lost replies at a drop can tell which of its commands had no
effect. It reads ``PORT_ERRORS(i)`` bits 31:24 and ``LINK_STATUS(i)`` bits
15:8 before and after the drop, and the last ``n + c`` commands that got no
reply, ``n`` and ``c`` being the two increments, were not executed (interface
note, Link drop).

To take a link down, for example while its remote is serviced, the host
clears bit 0. The link leaves Run and waits in Ready (states 0 to 2 while
the remote tries to start) until the bit is set again. The host therefore
waits for the link's interrupt bit rather than for a state. Setting the bit
again restarts the link.

Sequence ``link-restart``::

    W 0130 00000000            # link 3 disabled
    P 0003 00000800 00000800
    R 0003 00000800            # link 3 left Run
    W 0003 00000800
    W 0130 00000001            # enabled again
    P 0131 0000000f 0000000d   # Run at 200 Mb/s
    R 0003 00000000

A slot reset (bit 1) also resets the port and the ordering queue once the
slot's accepted writes have drained, and holds the link in ErrorReset while
the bit is set.

Sequence ``slot-reset``::

    W 0130 00000003            # slot 3 in reset
    P 0131 00000007 00000000
    W 0130 00000001            # released
    P 0131 0000000f 0000000d
    R 0003 00000800
    W 0003 00000800
    R 0003 00000000

Mailbox
-------

The mailbox reads or writes one 64-bit word at a time. ``MB_ADDR`` takes a
word address, and the byte address is eight times it. A write with the full
mask 0xFF is a full write, and any other mask makes a read-modify-write. A
start sets busy, and done (bit 17) with ``IRQ_STATUS`` bit 3 follows. In the
``guide`` runs the frame after the start already reads done. While busy, writes to the mailbox registers are ignored,
so a driver waits for done before the next access. A start in the reserve
makes no access and returns done with bit 19 (refused) set.

The example writes a word and reads it back, clearing the data registers
first so that the read shows the word and not the values just written.

Sequence ``mailbox-write``::

    W 0020 000000c0            # word 0xC0, byte 0x600
    W 0021 44332211
    W 0022 88776655
    W 0023 000001ff            # mask 0xFF, start a write
    R 0023 000200ff            # done
    W 0021 00000000
    W 0022 00000000
    W 0023 00000200            # read the word back
    R 0023 00020000
    R 0021 44332211
    R 0022 88776655
    R 0003 00000008
    W 0003 00000008
    R 0003 00000000

A read returns corrected data. ``MB_CONTROL`` bit 18 marks an uncorrectable
word. After a read its data must not be used, and after a partial write the
word was left unwritten. In the example the word read has a single upset in
data bit 0, so the read is corrected, and bits 0, 2 and 3 of ``IRQ_STATUS``
are raised.

Sequence ``mailbox-read``::

    W 0020 00000180            # word 0x180
    W 0023 00000200            # start a read
    R 0023 00020000            # done, not uncorrectable
    R 0021 44332211
    R 0022 88776655
    R 0003 0000000d            # corrected, log not empty, mailbox done

Error log and counters
----------------------

The log holds the 16 oldest entries that have not been popped. Each has two
words, ``LOG_ENTRY`` and ``LOG_DETAIL``, and ``LOG_POP`` removes the oldest.
The host reads ``LOG_COUNT`` first, because an entry can arrive between the
two reads of an empty log. When the log is full a new entry is dropped and
``LOG_COUNT`` bit 31 is set until it is written with 1. The counters go on
counting while the log is full.

=====  ======================================  ===================================
Kind   Entry                                   Host action
=====  ======================================  ===================================
1      corrected word, with its syndrome       none, the fix queue or the
                                               scrubber writes it back
2      uncorrectable word                      the data is lost. Rewrite the word
                                               or tell the owner of the area
3      packet cut by a link drop (link         the remote resends, see Links
       number in the requester field)
4      word copied to a spare                  read the table out and store it
5      remap refused, no spare free            none, the word stays corrected by
                                               scrubs. Plan a repair
6      copy met an uncorrectable word          as kind 2, the spare now reads
                                               uncorrectable
7      access to the reserve refused           none possible, the entry points
                                               refuse such addresses first, so
                                               it marks an upset in the bridge
=====  ======================================  ===================================

``LOG_DETAIL`` bits 4:0 name the requester: 8 to 15 the read streams of
slots 0 to 7 (14 and 15 the downlinks in B), 16 the scrubber, 17 the fix
queue and copies, 18 the mailbox. Bits 15:8 list the slots whose writes
merged into the access.

A remap entry (kinds 4 to 7) that cannot enter the log because another one
waits is queued behind it. Any that is still lost is counted in
``REMAP_LOG_LOST`` (0x0033), a saturating count, so software compares it
with the entries it has seen.

The example pops the two entries of the corrected mailbox read. The first
is the mailbox's decode (requester 18), the second that of the fix that
wrote the word back (requester 17), and both carry syndrome 0x07 of data
bit 0.

Sequence ``error-log``::

    R 0010 00000002            # EDAC_CORRECTED
    R 0011 00000000            # EDAC_UNCORRECTABLE
    R 0018 00000002            # LOG_COUNT
    R 0019 10700180            # kind 1, syndrome 0x07, word 0x180
    R 001a 00000012            # mailbox
    W 001b 00000000            # pop
    R 0018 00000001
    R 0019 10700180
    R 001a 00000011            # fix queue
    W 001b 00000000
    R 0018 00000000
    W 0003 00000009            # clear corrected and mailbox done
    R 0003 00000000

Sequence ``remap-log-lost``::

    R 0033 00000000            # REMAP_LOG_LOST

=========================  ======================================================
Counter                    Counts
=========================  ======================================================
``EDAC_CORRECTED``         corrected words of every access, saturating
``EDAC_UNCORRECTABLE``     uncorrectable words of every access, saturating
``BUFFER_CORRECTED``       corrected words of the queues' write and read buffers
                           and of the downlinks' read buffers, and corrected
                           link FIFO and frame FIFO characters, saturating
``BUFFER_UNCORRECTABLE``   the same, uncorrectable
``FIX_DROPPED``            fix requests dropped on a full queue, 16 bits
``SCRUB_PASSES``           completed scrub passes, wrapping
=========================  ======================================================

Two buffer errors of one slot in one cycle count as two. Counters and
the log are cleared by every core reset, so software keeps its own totals.

Port 2 of the example received two commands inside its window, two outside
it and one packet for another logical address. Only the first two count as
executed.

Sequence ``port-counters``::

    R 0126 00000002            # PORT_PACKETS(2): two executed
    R 0127 00000001            # PORT_ERRORS(2): one discarded header

Scrubber
--------

The scrubber reads every word of the 1,048,064 outside the reserve once a
pass, writes back those it finds corrected, and completes a pass in 2.98 s
(specification, Reserve and capacity). ``SCRUB_POSITION`` gives the next
word and ``SCRUB_PASSES`` the passes since the core reset. The host can
pause it with ``CONTROL`` bit 1, for example to inspect a word, and a scrub
already requested still completes. It should not stay paused, because the
requirement of one pass every 10 s then lapses.

Sequence ``scrub-pause``::

    R 0012 -                   # SCRUB_PASSES
    R 0013 -                   # SCRUB_POSITION
    W 0001 00000002            # scrubber off
    R 0001 00000002

Sequence ``scrub-resume``::

    W 0001 00000000
    R 0001 00000000

Spare-word remap
----------------

When a word is copied to a spare, ``IRQ_STATUS`` bit 24 is raised and the
log gets a kind 4 entry. The table lives in flip-flops and survives the core
reset but not a power cycle, so the host reads all sixteen entries out and
keeps them in its own non-volatile memory, to load them back at the next
power-up. ``REMAP_STATUS`` gives the spares in use and retired, and bit 17
warns that no spare is free.

Sequence ``remap-readout``::

    R 0030 00000003
    R 0032 00000001            # one in use, none retired
    R 0040 80012345
    R 0041 00000000
    R 0042 00000000
    R 0043 00000000
    R 0044 00000000
    R 0045 00000000
    R 0046 00000000
    R 0047 00000000
    R 0048 00000000
    R 0049 00000000
    R 004a 00000000
    R 004b 00000000
    R 004c 00000000
    R 004d 00000000
    R 004e 00000000
    R 004f 00000000

A retired entry (bit 30) must be restored as well, so that its spare is not
reused.

Downlinks (variant B)
---------------------

Each of the two engines sends a block of frames from memory. A block starts
8-byte aligned and holds frames back to back, each a 16-bit length (most
significant byte first, 1 to 2,048) and its payload. A zero length or the
end of the block ends it. The host writes ``DL_BASE(k)`` and
``DL_LENGTH(k)``, then starts with ``DL_CONTROL(k)`` bit 0. The engine takes
both values at the start, so they can be written for the next block while
one runs. A start while busy is ignored.

A block reports one end cause in ``DL_STATUS(k)`` and raises one interrupt.

=========  ==============================  =========================================
Status     End                             Interrupt
=========  ==============================  =========================================
bit 1      completed                       16 + 3k
bit 2      ended early by a stop           17 + 3k
bit 3      error: uncorrectable word,      18 + 3k
           underrun or link-clock reset
bit 4      format error                    18 + 3k
bit 5      start refused, block reaches    18 + 3k
           0x7FF000
=========  ==============================  =========================================

``DL_FRAMES(k)`` counts the frames sent whole. The example block holds three
frames of 40 bytes in 128 bytes. A driver polls ``DL_STATUS(k)`` bit 0 or
waits for the interrupt.

Sequence ``downlink-block``::

    W 0202 00000800            # DL_BASE(0)
    W 0203 00000080            # DL_LENGTH(0)
    W 0200 00000001            # start
    D 150000
    P 0201 00000001 00000000   # not busy
    R 0201 00000002            # completed
    R 0204 00000003            # three frames
    R 0003 00010000
    W 0003 00010000
    R 0003 00000000

The host ends a block early with ``DL_CONTROL(k)`` bit 1, and the modulator
with a rising edge on its stop input once bit 2 is set. The frame on the
line is finished and counted, and no further frame starts. The number of
frames sent therefore depends on the time of the stop.

Sequence ``downlink-stop``::

    W 0212 00000900            # DL_BASE(1)
    W 0213 000000fe            # six frames of 40 bytes and a zero length
    W 0210 00000001
    D 60000
    W 0210 00000002            # early end
    P 0211 00000001 00000000
    R 0211 00000004            # ended early
    R 0214 -                   # frames sent before the stop
    R 0003 00100000
    W 0003 00100000
    R 0003 00000000

A frame length above 2,048, or a frame that runs past the end of the block,
ends the block with a format error, and that frame is not sent. An
uncorrectable word aborts the frame that holds it, or keeps it from
starting, and ends the block with an error. In both cases the frames before
it are sent and counted. The example starts the first block again with 96
bytes, so the third frame does not fit.

Sequence ``downlink-format``::

    W 0202 00000800
    W 0203 00000060            # 96 bytes
    W 0200 00000001
    D 100000
    P 0201 00000001 00000000
    R 0201 00000010            # format error
    R 0204 00000002
    R 0003 00040000
    W 0003 00040000
    R 0003 00000000

After an error the host should read the log for an uncorrectable word of
the block, correct the data and start the block again. A core reset ends a
block without a cause or an interrupt.

Limits for the nodes
--------------------

The bridge meets its latency and rate figures only when the nodes keep to
the following limits.

- A node may have 56 characters of credit out, as the link gives it. The
  receive FIFO holds 1,024 characters (specification, Link buffers and
  credit).
- The port holds 256 replies that have not left (the reply queue). With
  more commands outstanding it stops reading, and once the receive FIFO is
  full the link withholds credit.
- Write packets carry at most 512 bytes. The write reply bound is 37.3 µs
  against the 40 µs of the requirements (specification, Reply latency).
- Reads carry up to 65,535 bytes, but reads above 4 KB should be avoided.
  Behind a read longer than 4,409 bytes, a node that sends short commands
  back to back meets a credit stall, up to 3.2 ms behind a 65,535-byte read
  (specification, Link buffers and credit, W11).
- No address of the top 4 KB (from byte 0x7FF000) can be reached by the
  links, the mailbox or the downlinks. The usable memory is 8,384,512
  bytes.
- A remote that reads a buffer and releases it by writing elsewhere must
  wait for the read reply before the release, because a write can pass an
  earlier read of another address (specification, Ordering rules).
