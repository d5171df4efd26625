Reference model, stimulus and checker
=====================================

The Python package ``model/swbmodel`` is the bit-exact model of the bridge.
It builds the stimulus of the top-level testbench and checks what the
testbench writes back. It needs only the standard library, and pytest for its
tests.

We do not model cycles. The scheduler's issue trace is the witness of the
global order, and the model replays it. The model is exact on data, order,
statuses, counts and stored words, check bits included. Cycle timing and
latency belong to the RTL and are not checked.

Modules
-------

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``ecc``
     - Hsiao columns derived from the rule, encode and decode of the (72,64),
       (14,9) and (13,8) codes
   * - ``crc``
     - CRC-16/PKT and FCS-16
   * - ``packet``
     - command and reply builders and parsers, status codes
   * - ``bridge``
     - port configuration, evaluation of a packet (discard, drop, reply
       status, write words, read words), expected replies
   * - ``registers``
     - register addresses and fields
   * - ``files``
     - readers and writers of every testbench file
   * - ``scenario``, ``gen``
     - scenario builders and the stimulus generator
   * - ``emulate``
     - a transaction-level bridge that runs the scripts
   * - ``replay``, ``check``
     - replay of the issue trace and the result checker
   * - ``hdlc``
     - block parsing, FCS-16 bytes, zero insertion, flags and abort, the line
       bits of a frame or block, and a line decoder for captured bits
   * - ``downlink``
     - variant B scenarios, the downlink checks, and an emulator of the two
       engines for good runs
   * - ``reset_scenarios``, ``resets``
     - scenarios with one reset alone in mid-traffic, and the checks of what
       each reset keeps and loses
   * - ``remap``, ``remap_check``
     - the spare-word remap at the level of word accesses, and the checks of
       a run's copies, table loads and remap registers

The column test compares ``ecc.hsiao_columns`` with ``rtl/swb_secded_cols.vh``,
so the model and the RTL tables are derived separately.

The remap model keeps the table of 16 spares, the candidates and the policy
of the specification, and translates each access once, as the scheduler
will. It works on the emulator's memory image, so flips and stuck bits apply
to physical words and its tests read the image there. A read-modify-write is
opened and closed in two calls, which lets a test interleave two of them on
one physical word. ``PLAN_FAULTS`` switches on the first plan's behaviour,
one review finding (V1 to V5) each, and ``tests/test_model_remap.py``
requires every review case to pass on the model and fail with its fault.
``remap_check`` feeds the decodes of a run's trace to the same policy code to
predict its copies and refusals, predicts which table loads the host must
ignore, and checks the remap registers that the host reads at the end.

The model follows the policy RTL bit for bit. Counts saturate at 15, and an
entry ages by the ticks of the source that ``REMAP_POLICY`` bit 12 selects
when each tick comes (``sync_timer``, ``scrub_pass_done``). An event that
arrives within ``RESET_DROP_CYCLES`` (2) of a core reset is dropped by the
RTL. The model applies it, but the same reset clears all that it changed, so
only a cycle trace shows the difference. The unit checker of the policy
(``tb/unit/sram/check_policy.py``) drops such events of ``tb_policy``'s
trace, and its phases ``saturation``, ``tick-source`` and ``reset-edge``
failed against the model before these rules. The top-level checker counts
the cycles of a trace from the device reset and leaves out the cycles spent
in a core reset, which only the 2^28-cycle tick could notice.

The copy's ordering inside the scheduler (the lookup in SEL, the write-back
to the new spare and the commit in its ISS cycle) is checked cycle by cycle
in the Murphi pipeline model, whose note lists what it leaves out
(``model/murphi/README.rst``).

Use
---

.. code-block:: sh

   cd model
   python3 -m swbmodel.gen --scenario flips --seed 1 --out ../build/model/flips
   # the testbench runs here and writes its result files into the same directory
   python3 -m swbmodel.check ../build/model/flips

``gen`` writes ``link0.stim`` to ``link7.stim``, ``spi.stim``,
``flips.stim``, ``run.params`` and ``scenario.json``. ``--long`` selects the
release length. ``--emulate`` also writes result files from the emulator.
``check`` prints every failure, a count per failing check and the line
``PASS dir: N passed, M failed`` or ``FAIL ...``. It exits with 0 only if no
check failed and at least one passed.

.. list-table::
   :header-rows: 1

   * - Make target
     - What it does
   * - ``pymodel-test``
     - the model's own tests (``tests/test_model_*.py``)
   * - ``pymodel-gen``
     - the short version of every scenario under ``build/model``
   * - ``pymodel-gen-long``
     - the release version of every scenario under ``build/model/long``
   * - ``pymodel-selfcheck``
     - every scenario through the emulator and the checker
   * - ``pymodel-check``
     - the checker on ``RUN_DIR``

Scenarios
---------

A scenario file in ``tests/cases/scenarios`` names its builder, the
``swb_top`` parameters of the run (``INIT_WORDS``, ``SCRUB_INTERVAL``) and the
sizes of its short and long versions. Times are those of the emulator for
seed 1. Every scenario starts with SPI reads of ``ID`` and ``STATUS`` and ends
with reads of the EDAC counters, the buffer counters and the error log.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Traffic
     - Cover
     - Short run
   * - ``smoke``
     - per link, unaligned plain writes and masked writes with reads back
     - basic path, ``PORT_PACKETS``
     - 64 commands, 0.24 ms
   * - ``traffic``
     - all links at once, masked writes with random masks into a shared
       512-byte area, unaligned plain writes, reads of the shared area and of
       the port's own last write
     - merges, hazards, same-slot order
     - 169 commands, 0.46 ms
   * - ``flag``
     - two producers write data, wait for the reply, then a second link writes
       the flag (``L`` wait), four consumers poll flag and data
     - producer-consumer order
     - 112 commands, 0.34 ms
   * - ``same_word``
     - two pairs of links write one word, the second link offset by 6 ns more
       in each of 32 steps, both started from the same reply on link 7, then
       the last word of one packet and the first of another meet in one word
     - R1, R2
     - 336 commands, 0.50 ms
   * - ``read_clear``
     - a long read, a read of a status word, a masked write clearing it, all
       back to back, then read-then-release with the release sent after the
       read reply
     - R3
     - 26 commands, 0.63 ms
   * - ``drop``
     - a write cut by a disconnect, a 16 KB read cut after 2,000 reply
       characters and a read right after the restart, a parity error inside a
       write, background traffic on six links
     - R5, log kind 3, ``PORT_ERRORS``
     - 78 commands, 0.55 ms
   * - ``flips``
     - single and double flips in words that are then read, partly written or
       left to the scrubber, scrubber disabled until the reads are done
     - correction, write-back, R6 where a merge happens, counters, log
     - 16 commands, 0.91 ms
   * - ``flip_merge``
     - single flips met by a read and, swept in 16 ns steps, a partial write
       from another link that can merge into the fix entry, and double flips
       met by two partial writes from two links, swept in 8 ns steps
     - R6 for fix entries and slot entries, status 0x10 for every merged
       packet
     - 146 commands, 0.47 ms
   * - ``errors``
     - every discard and every error status, a window on port 2, a logical
       address on port 3, then reads showing that nothing was written
     - statuses, ``PORT_ERRORS``
     - 19 commands, 0.39 ms
   * - ``resets``
     - all links busy, a soft reset through SPI, commands waiting at the node
       go out as soon as the links restart, then reads of everything
     - core reset in mid-traffic, R8
     - 152 commands, 0.44 ms
   * - ``upsets``
     - the traffic of ``smoke``, with single upsets in link 0's first
       write-buffer entry and in link 1's receive and transmit FIFOs, and
       double upsets in both words of link 2's first write-buffer entry
     - buffer and FIFO upset counts, two uncorrectable in one cycle, a word
       lost in the write buffer
     - 64 commands, 0.30 ms
   * - ``dl_block``
     - variant B, links 0 and 1 write two blocks for each downlink in plain
       writes of random size, the host starts both downlinks together, polls
       ``DL_STATUS`` and ``DL_FRAMES``, then reads and clears ``IRQ_STATUS``.
       Links 2 to 5 run their own traffic throughout
     - framing, zero insertion (one frame of each block is made of 0x7E, 0xFF
       and similar bytes), end by zero length and by block length, interrupts
     - 46 commands, 16 frames, 0.67 ms
   * - ``dl_stop``
     - variant B, the stop input rises in frame 2 on downlink 0, a stop pulse
       with the input disabled and then a host stop in frame 3 on downlink 1,
       then a second round of whole blocks
     - early end by either cause, count of frames sent, restart after an early
       end
     - 51 commands, 0.75 ms
   * - ``dl_error``
     - variant B, three rounds: a double flip in a payload word of frame 3 on
       downlink 0 and a length of 2,304 in frame 3 on downlink 1, then a whole
       block and a block whose length cuts its last frame, then a block whose
       length leaves one byte of a length field and a double flip in the word
       that starts with frame 3's length field
     - abort on the line, uncorrectable and format errors, an error with no
       frame on the line, restart after an error
     - 56 commands, 2 flips, 0.97 ms
   * - ``reset_device``
     - all links busy, ``rst_n`` low for 2 µs in mid-traffic
     - device reset, memory initialised again, first access after it
     - 283 commands, 0.61 ms
   * - ``reset_pll1``
     - all links busy, PLL 1 unlocked for 10 µs
     - core reset at once, memory and ``init_done`` kept
     - 283 commands, 0.58 ms
   * - ``reset_pll2``
     - all links busy, PLL 2 unlocked for 4 µs, a window on port 4 and a
       read outside it after the loss
     - link-clock reset only, accepted writes drain, host settings kept
     - 284 commands, 0.63 ms
   * - ``reset_link``
     - all links busy, ``LINK_CONTROL(6)`` cleared for 30 µs
     - link reset by host disable, restart on enable, other links unaffected
     - 286 commands, 0.62 ms
   * - ``reset_slot``
     - all links busy, ``LINK_CONTROL(5)`` slot reset held for 30 µs
     - slot reset after its accepted writes drain
     - 269 commands, 0.61 ms

The generator times the SPI frames and the flips from an emulator run. Its
figures are rough except for the initialisation: five core cycles a word
(``INIT_CYCLES_PER_WORD`` of ``swbmodel.emulate``, the interval at which the
scheduler grants the scrubber), link bring-up 20 µs after ``init_done`` and a
reply latency of 1.5 µs. The SPI script starts with a poll of ``STATUS`` for
the initialised bit 20 µs after the expected end of the initialisation, so the
setup frames follow ``init_done`` whatever the rate of the design, and the
checker takes the end of the poll from ``spi.rx``. A link that needs the port
configuration waits a quarter longer than the poll and the setup frames take
in the emulator. In ``flips`` each flip lands 60 µs after the writes of its
word have been answered and 60 µs before the reads start, which leaves that
much margin for a slower or faster testbench. In ``same_word`` the offsets are
exact because both links wait for the same reply.

Reset scenarios
~~~~~~~~~~~~~~~

The five ``reset_*`` scenarios share one builder. Every link writes 256 bytes
of its own 1 KB area and waits for the reply. It then sends writes, masked
writes and reads of that area without waiting, about 1,200 characters, reads
the whole area back and writes and reads 40 bytes. A mark ``p`` comes right
after every packet, so the node logs when each packet ended. The reset is
applied 25 µs after link 0 has started this traffic, and the bench then lags
the emulator by about 5 µs.

On the link that the reset covers (link 7 for the device reset and both lock
losses) a 6 KB read is followed by a 64-byte write into the read's last
64-byte block, after the mark ``accepted``. The write must wait until the
read has issued its last word, which needs 2 KB of the reply to drain (about
100 µs). The reset therefore always meets an accepted write that has not
issued.

The host writes ``MB_DATA_LO`` and reads it back in every pair of frames from
10 µs before the reset until well after it. Every frame is then an access, and
the first frame that is not refused after a core reset is the first access
after it. The device reset and the lock losses are injected by the bench from
the keys ``rst_pulse_at_ns``, ``pll1_loss_at_ns``, ``pll2_loss_at_ns`` and
their durations, which the generator writes into ``scenario.json``. The
emulator applies the same keys.

A scenario can instead ask the bench to start a reset at a copy grant
(``Run.copy_resets``). The generator then writes ``copy_resets`` into
``scenario.json``, with ``after_ns`` resolved from a mark of the timeline,
and keeps the estimated time under the usual key for the emulator and for
placing the host's frames.

Load scenarios
~~~~~~~~~~~~~~

The ``load*`` scenarios are built in ``swbmodel.load`` and run with
``+stream``. Each link first reads 8 bytes and waits for the reply, which
sets the mark ``traffic``. It then sends masked writes of 1 to 64 words with
partial masks (0x01 to 0xFE, so every word is a read-modify-write) and
unaligned reads, each into the 16 KB area that all links share or into the
link's own area. Before each command the builder counts the characters that
the link's commands and replies will take, and sends a read while the
replies ask less than 1.01 times the commands plus a lead of 1,000
characters, a masked write otherwise. Every 40 commands a link writes 64
bytes of data and the next link writes the matching flag after an ``L`` wait
for that reply, and the other links read a flag and its data. The links are
extended in turn, the one with the fewest characters first, until each has
sent its quota.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Differs from ``load``
     - Short run
   * - ``load``
     - ``INIT_WORDS`` 16,384, ``SCRUB_INTERVAL`` 64, reads of up to 1 KB
     - 1,063 commands, 2.89 ms
   * - ``load_built``
     - ``SCRUB_INTERVAL`` 256
     - 1,063 commands, 2.89 ms
   * - ``load_hold``
     - link 3 gives no credit for 100 µs in mid-run
     - 1,063 commands, 2.96 ms
   * - ``load_drop``
     - link 0 cuts a masked write after 200 bytes with a disconnect, and
       later drops a 65,535-byte read after 8,000 reply characters; no flag
       pairs on link 0
     - 1,348 commands, 3.57 ms
   * - ``load_flips``
     - 12 single and 6 double flips in the shared area, one every 40 µs,
       then link 0 reads every flipped word
     - 1,122 commands, 18 flips, 3.22 ms
   * - ``load_long``
     - reads of up to 4 KB and a lead of 3,000 characters
     - 780 commands, 3.22 ms
   * - ``load_queue``
     - link 0 alone: a 4 KB read, then 64 one-word masked writes back to back
     - 73 commands, 0.73 ms
   * - ``load_reset_device``, ``load_reset_soft``
     - ``INIT_WORDS`` 4,096, no waits, a mark after every packet; ``rst_n``
       low for 2 µs or a soft reset 200 µs after ``traffic``, moved by 12 ns
       a sweep step (``--step``), then the same traffic again
     - 549 commands, 1.73 ms and 1.46 ms (step 1)
   * - ``load_w12``
     - 512-byte writes back to back on every link, plain ones unaligned over
       65 words and masked ones with 64 partial groups. Links 0 to 3 add
       reads, half into 256 words with a stuck bit, links 4 to 7 a one-word
       read of a stuck word after each write. Partial mailbox writes in every
       SPI frame
     - 736 commands, 256 stuck bits, 2.95 ms
   * - ``load_w12_hazard``
     - ``load_w12`` with every link writing the same 1 KB
     - 736 commands, 256 stuck bits, 2.95 ms
   * - ``load_b``
     - variant B, ``load`` on links 0 to 5 while both downlinks send blocks
       of six frames back to back, from before the load window to 500 µs
       after the traffic. The host polls ``DL_STATUS`` at each block end and
       starts the next
     - 908 commands, 10 blocks, 3.45 ms
   * - ``load_b_flips``
     - variant B, ``load_flips`` on links 0 to 5 with the downlinks of
       ``load_b``, and single flips in four blocks and a double flip in a
       payload word of two others, each 15 µs before its block starts
     - 929 commands, 24 flips, 10 blocks (2 ended by an error), 3.46 ms
   * - ``load_b_drop``
     - variant B, ``load_drop`` on links 0 to 5 with the downlinks of
       ``load_b``
     - 1,132 commands, 11 blocks, 3.69 ms

The checker compares every reply and the memory with the model as in the
other scenarios. ``swbmodel.load`` then reads ``link<i>.tim`` and
``sram.tim`` and writes ``bars.txt`` with the Link rate figures of the
specification, each figure with a bar as a check ``bar.<name>``. In variant B
it reads the six links' files, cuts the load window to the time in which both
downlinks send, and adds the scenario's own bar on the longest gap between
two frames of a downlink (``bar.dl_gap``, 50 µs). The downlink frames,
``DL_STATUS``, ``DL_FRAMES`` and ``IRQ_STATUS`` are checked by
``swbmodel.downlink`` as in the downlink scenarios.

Checks
------

A file that is missing or has a line that does not parse fails. Each rule
below is counted once for every time it is applied. A ``U`` write of
``spi.stim`` is judged with the value that ``spi.rx`` shows for the read of
its ``K`` record.

.. list-table::
   :header-rows: 1

   * - Checks
     - Rule
   * - ``pairing.*``
     - the n-th SRAM access of the trace is the n-th ``R`` or ``W`` line of
       ``sram.log``, with the same address, and a written word matches
       (a grant's encoded data or a write-back's word)
   * - ``sram.*``
     - a read finds the word that the log's writes and flips left there, and
       the trace's decode status and syndrome are those of that word
   * - ``hazard.*``
     - no grant of a word while an entry is open on it, merges only into
       read-modify-write entries and only before their decode
   * - ``trace.*``
     - allowed ops per requester, entry numbers, one word of a slot per entry,
       only slots merge, a full mask is never a read-modify-write, every entry
       ends once with the write-back that its merge gives, or without one
       where nothing is to be written, a fix follows a corrected read of its
       word, entries closed at a core reset
   * - ``order.*``
     - each slot's write words and read words in program order (a prefix only
       for a command between the marks ``risk`` and ``safe``), one tag per
       packet, overlapping reads and writes of a slot in program order lane by
       lane, a command sent after a ``W`` or ``L`` wait issues after the
       commands whose replies it waited for, a decoded word equal to the last
       write before it in the trace
   * - ``reply.*``
     - replies in command order, each byte equal to the expected reply, the
       read data from the replay (raw data for an uncorrectable word, trailer
       0x10 and EEP), write status 0x10 where an entry of the packet dropped
       its write or where the bench made a word of it uncorrectable in the
       write buffer, a cut reply a prefix of the expected one and only at a
       planned drop
   * - ``link.*``
     - a link goes down only in a scenario that drops links or resets the core,
       or when a reset covers it
   * - ``spi.*``
     - a status line per frame and a read line per read frame, status 0x80
       or 0x84 except on the frame after a soft reset and in a not-ready run
       that a core reset explains, read values where the script gives them
   * - ``edac.*``, ``log.*``, ``port.errors``
     - final counters equal to the corrected and uncorrectable decodes of the
       trace since the last core reset, the popped log entries equal to those
       decodes in order (address, syndrome, kind, requester, slots with a
       word in the entry), dropped-packet entries per link, discard, data CRC
       and drop counts of ``PORT_ERRORS`` from the scripts, and
       ``REMAP_LOG_LOST`` no more than the policy's refusals less four (and at
       least what the scenario asks for)
   * - ``remap.*``
     - every access at the physical word that the table replayed from the
       trace gives, a copy's write-back to its new spare with the merged or
       marked word, its commit, one entry per word, loads only before the
       links start and exactly the loads that the host must take, accesses
       to the reserve refused and never at the pins, a refused full write
       logged as kind 7, the policy's copies in order and its refusals, the
       final remap registers, every table entry that the host keeps to
       write back, and a copy in flight at every reset that the bench
       started at a copy grant, with the soft reset's copy committed before
       its core reset (see the bench note, Resets and Remap)
   * - ``image.*``, ``flips.applied``
     - ``sram.img`` lists exactly the written words, each equal to the
       replay, no word left with a single flip, clean words equal to the last
       write, the log's flips equal to ``flips.stim``
   * - ``dl.read_*``, ``dl.block_end``
     - the reads of requesters 14 and 15 are consecutive words from each
       block's base, never past its end, and every word read clean or
       corrected holds the bytes that the links wrote before the start. The
       block's end follows from those words
   * - ``dl.frame``, ``dl.fcs``, ``dl.frames_missing``, ``dl.frame_extra``
     - every received frame equals the framing of the words as the trace read
       them, in order. A frame with an uncorrectable payload byte ends with
       an abort after a prefix of its bytes. An uncorrectable length field
       leaves no frame on the line, so the block ends with an error and no
       abort. Nothing of the block follows either
   * - ``dl.early_end``, ``dl.stop_*``
     - an early block sends a prefix of its frames, fewer than all. With the
       stop input enabled no frame of the block starts more than 2 µs after
       the input rises (synchronizer plus an opening flag already on the line).
       With it disabled a pulse must not end the block
   * - ``dl.status_*``, ``dl.frames_*``, ``dl.irq_pending``
     - polls of ``DL_STATUS`` show no end bit while busy and one stable value
       after, which is the block's end. ``DL_FRAMES`` never falls within a
       block and ends at the count of whole frames received. The SPI status
       bit 2 agrees with every ``IRQ_STATUS`` value that the script expects

A double flip is never returned silently because its read must carry trailer
0x10 and EEP, and its partial write status 0x10. A single flip must be
corrected in the reply and gone from the final image.

Reset checks
~~~~~~~~~~~~

The checker takes the resets from ``scenario.json`` and from the SPI script
(soft reset, ``LINK_CONTROL`` writes). A reset that the bench started at a
copy takes its time from ``copy_resets.rx`` instead, and a missing line there
fails ``remap.reset_cut_copy``. It places the SPI frames in time with
the bench host's timing (25 ns setup, 50 ns a bit, 200 ns from the last
rising edge to the next first one), and an ``H`` frame ends 50 ns after the
released edge that ``spi.rx`` logs. For every link that a reset covers it
finds the drop and the restart in ``link<i>.rx``.

The node logs every mark it reaches as the comment line ``# t F name`` of its
monitor. A command whose packet is followed at once by a mark gets the time of
that mark as the end of its packet, and the checker sorts it as follows:

- Sent before the reset if the packet ended before the link dropped. Its reply
  may be missing or cut, and a whole reply must arrive before the drop.
- Cut by the reset if the packet ended between the drop and the restart.
  Nothing of it issues and it gets no reply.
- Sent after the reset otherwise. It is served whole like any command, and
  the first of them is the first access after the reset.

.. list-table::
   :header-rows: 1

   * - Checks
     - Rule
   * - ``reset.link_*``, ``reset.unexpected_drop``
     - every covered link drops within 10 µs of the reset, stays down while
       its cause lasts, is up again within 40 µs after the cause has gone (the
       initialisation added after a device reset), and drops at no other time
   * - ``reset.stale_reply``, ``reset.cut_command``, ``reset.first_access``
     - the rules of the three kinds of command above, and at least one command
       after each reset on each covered link
   * - ``reset.write_drained``, ``reset.accepted_write``
     - after a link-side reset (link, slot, PLL 2) a write sent before it
       issues whole or not at all, and the write after ``accepted`` issues
       whole
   * - ``reset.write_lost``
     - after a core reset (device, PLL 1, soft) no word of a command sent
       before it issues
   * - ``reset.core_resets``, ``reset.init``, ``reset.memory_kept``
     - the trace restarts its cycle count once for each core reset and at no
       other time. The first epoch and every epoch after a device reset begin
       with the initialisation of words 0 to ``INIT_WORDS`` - 1 in order, and
       the other epochs hold no initialisation write
   * - ``reset.spi_not_ready``, ``reset.spi_first_access``
     - every run of not-ready frames falls within a device reset or PLL 1 loss
       (from 5 µs before it to 40 µs after its end), each of these resets has
       such a run, and the frame after the run is reported done by the next
       frame
   * - ``reset.register``
     - a read of ``MB_ADDR``, ``MB_DATA_LO``, ``MB_DATA_HI``, ``IRQ_ENABLE``
       or a port's ``LINK_CONTROL``, ``PORT_ADDRESS`` or window returns the
       last write that was done, or the reset value after a core reset

A device reset or a PLL 1 loss resets the core at once. In such a run the
replay accepts that grants of the last 16 cycles before the cycle count
restarts never reached the pins, and that open entries and reads end without
their decode or write-back. Memory then holds what the SRAM log wrote. A
link-side reset may add up to two dropped-packet log entries on each covered
link.

Not checked
-----------

- Timing in the CI scenarios: reply latency, the 50 µs stall limit and the
  40 µs read latency are judged only in the full-load scenarios (``bar.*``
  checks), on the node's ready clock, and the merge window in cycles is not
  judged at all. The CI scenarios check only the order. The read in the cycle
  after a write is not a check of the model but of the SRAM controller,
  which the bench counts as an error.
- The ``PORT_ERRORS`` length count, ``LINK_ERRORS``, ``IRQ_STATUS`` and
  ``SCRUB_PASSES``.
- The mailbox. A mailbox grant in a scenario without one fails.
- Log entries after an overflow are only matched in order, with gaps.
- Which dropped-partial log entry comes where among the EDAC entries.
- The emulator never merges or stalls, so merges and hazards are seen only in
  RTL runs and in hand-written traces of the tests.
- No scenario places a merge into a scrub entry on purpose, because the
  scrub slot cannot be aimed at from a link script.
- The ``irq_n`` pin in variant B. The interrupt is seen only through the SPI
  status byte.
- The time at which a host stop reaches the engine, so a host stop is checked
  only for its count and status.
- An uncorrectable word that holds bytes of two frames, or the zero length
  that ends a block. The model applies the rule above to the first frame that
  the word touches, and no scenario builds these cases.
- The ``resets`` scenario has no mark after its packets, so only the ``risk``
  and ``safe`` marks sort its commands.
- How fast a link restarts after a reset, beyond the 40 µs bound, and the
  ``STATUS`` lock bits during a lock loss.
- The SPI frame reset by ``spi_cs_n`` alone, which no scenario applies.
- The exact number of remap refusals lost before the log. The model has
  no cycles, so ``remap_log_lost`` judges ``REMAP_LOG_LOST`` only between
  one and the refusals less four, and its log overflows, so the refusals
  that were logged are matched in order with gaps.
- A refused full write at the scheduler, which only a bad copy of the
  design reaches, since the entry points refuse the reserve first.

The tests corrupt a good emulator run (a trace line, a reply byte, an end
marker, an image word, a log word, a flip, an SPI read, a missing file) and
require that the matching check fails. Hand-written traces cover the rules that
the emulator cannot break: a second grant of a word in flight (R1), a merge
after decode (R2), a write-back without merged bytes, an uncorrectable entry
with merges (R6), a read of a word in flight and a write stream out of order.
The reset tests corrupt good emulator runs of the ``reset_*`` scenarios, and
run emulators that keep a slot's writes through a core reset or let a PLL 2
loss reset the core or the device. Each ``reset.*`` check fails in at least
one of them.
