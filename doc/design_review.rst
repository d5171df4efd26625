Design review of the bridge
===========================

The plan was reviewed against the requirements before design work started.
Each finding below comes with a concrete case that fails on the plan as it was,
and the plan was fixed before any RTL was written. Findings R1 to R11 came from
that review. D1 to D4 were found later, while the specification was written
from the plan, and D5 while the pipeline model was written.

Names in the last column are the top-level scenarios (``tests/cases/scenarios``),
the Murphi models (``model/murphi``) and the make targets of the unit
testbenches that cover the case. The pipeline model and the unit benches named
here were run for this table and passed (``make model-pipeline``,
``host-test``, ``slot-test`` with seeds 1 to 3, ``sram-test`` with seeds 1 to 3
and one timing corner). Every other entry is marked as planned.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two slots write the two halves of word 0x02_0000 on consecutive cycles.
       The second head was compared with the table before the first grant and,
       in ARB, only with the entry of the grant before that. Both issue a
       read-modify-write of the old word, and the second write-back erases the
       first slot's bytes. Both replies say OK.
     - serious
     - The entry is written at the end of ARB, and ARB compares every head with
       the access in ISS, the one grant the registered compare cannot see.
     - ``sched_pipeline.m``, run with no error, and its planted fault 1 is
       found. Scenario ``same_word`` (last word of one slot meets first word
       of another) is planned.
   * - R2
     - A masked write hits a read-modify-write entry one cycle before MRG. It
       was judged mergeable "before MRG", so its bytes land after MRG and ENC
       have used the entry. The write-back omits them, and a scrub or fix
       entry skips the write-back altogether. The reply says OK.
     - serious
     - A write merges only if its bytes land before the entry's read word
       reaches RD (cycles 1 to 5). Later hits stall until the entry retires.
     - ``sched_pipeline.m``, run with no error, and its planted faults 2 and
       4 are found. Scenario ``same_word`` (second write swept across the
       entry's life) is planned.
   * - R3
     - A slot sends an 8 KB read, an 8-byte read of a status word and a masked
       write that clears the status byte. The write issues within one round,
       while the status read waits behind the long read and returns the
       cleared byte. The plan also claimed total store order.
     - serious
     - A write waits until every earlier overlapping read of its slot has
       issued all its words. The specification states the real ordering rules
       and the wait-for-reply rule for read-then-release.
     - ``slot-test``, case "read-then-clear and read-then-release", passed.
       Scenario ``read_clear`` is planned.
   * - R4
     - A core reset asserts one cycle after a write-back address went out. An
       asynchronous reset clears the write data and the output enable, and the
       SRAM captures zeros (a valid code word) or bus charge. The word later
       decodes clean with wrong data. At full load a random reset hits such a
       window about 40% of the time.
     - serious
     - A reset request first blocks ARB. Address and control deselect
       synchronously, and the write-data pipeline and DQ output enable have no
       reset. A partial reset of a running domain asserts at a transaction
       boundary.
     - ``sram-test``, phases "core reset at every offset" and "device reset
       at every offset" with the SRAM image checked, passed. Scenario
       ``resets`` (soft reset in mid-traffic) is planned.
   * - R5
     - A 65,535-byte read is cut by a drop after about 2,000 words. The link
       and port reset, but the queue still holds about 6,000 unissued words.
       After the restart the next read waits behind the dead one, or is built
       from its data.
     - serious
     - Link reset, slot reset and the variant B early end run a read abort
       that flushes unissued reads through the scheduler, discards returning
       data and frees the read buffer. The link stays in ErrorReset until the
       abort is done.
     - ``slot-test``, cases "link drop in mid-reply" and "slot reset", passed.
       Scenario ``drop`` (long read cut in mid-reply, then a read in the first
       cycle after the restart) is planned.
   * - R6
     - Word A holds a double error. Link 5's full-word write merges into the
       scrubber's entry for A. At DEC the entry's write is dropped and the
       error is logged against the scrubber, while link 5's reply says OK.
     - serious
     - A full accumulated mask is written back whatever the syndrome says.
       Each entry records the packets merged into it and reports an
       uncorrectable word to each, and a reply waits until every entry it
       merged into has passed DEC.
     - ``sched_pipeline.m``, run with no error, and its planted fault 3 is
       found. Scenario ``flips`` (double flips met by partial writes) is
       planned. Merges into a scrub, a fix and another slot's entry inside the
       window need a directed case, which is planned.
   * - R7
     - In SPI mode 0 SCK idles low, so a frame reset released on SCK loses the
       first two bits of every frame. Every frame decodes two bits off and the
       host can configure nothing.
     - serious
     - The frame logic is reset and released asynchronously by ``spi_cs_n``.
       The chip-select setup time is an assumed figure of the SPI timing.
     - ``host-test`` writes and reads back every register at the minimum
       chip-select setup of 25 ns, passed. The top-level scenarios use the
       same SPI timing (planned).
   * - R8
     - A core reset clears the core's request-seen flop and acknowledge toggle
       while the SPI side keeps its request. After the release the core runs
       the old frame again, and later requests are lost or answered with stale
       data.
     - serious
     - During a core reset the core side follows the synchronized request. A
       frame that starts with not-ready does not toggle the request, and an
       unacknowledged request is reported in the next frame's status.
     - ``host-test``, core reset met by frames at several edges and soft
       reset through SPI, both toggle parities, passed. Scenario ``resets`` is
       planned.
   * - R9
     - Translating every requester head through the remap table costs 17
       lookups, about 680 LUTs with one entry and 3,230 with 16. That breaks
       the tenth (500 LUTs) allowed for the scheduler.
     - serious
     - Logical addresses everywhere, hazard compare on logical addresses, one
       translation per issued access (about 190 LUTs for 16 entries).
     - Scheduler LUT count before and after remap in the release run, and a
       remap with accesses in flight. Planned (remap not built).
   * - R10
     - A 2048-character link FIFO with a (14,9) code needs two EBRs, giving
       132 and 118 EBRs instead of 116 and 106.
     - moderate
     - FIFOs of 1024x14, one EBR each, still 18 times the 56-character credit.
     - EBR count per unit from the synthesis report (``make synth``).
       Planned.
   * - R11
     - The host samples the first read bit 450 ns after the last address bit,
       and the acknowledge needs two SCK edges, so the core has 317 ns (28
       cycles), not 400 ns. A not-ready flag synchronized on SCK is valid only
       from status bit 5.
     - moderate
     - Register reads are budgeted at 24 cycles and not-ready sits at bit 5.
     - SPI timing section of the interface note. ``host-test`` reads over 32
       SCK-to-core phases, worst request to acknowledge 3 of 24 cycles,
       passed.
   * - D1
     - The SRAM was never initialised. It powers up with random contents, so
       most first partial writes after power-up met uncorrectable words and
       were refused with status 0x10.
     - serious
     - After the device reset the scrubber writes the zero code word to every
       word (11.7 ms) before any link gets credit. Core resets leave memory
       alone.
     - ``sram-test``, phase "initialisation" (90 words), passed. Every
       scenario starts with a shortened initialisation (``INIT_WORDS`` 1024 to
       4096). The full-size initialisation is planned for the release run.
   * - D2
     - A host register write meets a core reset. The core side followed the
       request, so the SPI side saw an acknowledge and the host took the write
       as done, though nothing was written.
     - serious
     - The acknowledge carries an error bit during a core reset, held like
       read data and reported as status bit 3 of the next frame.
     - ``host-test``, read and write frames met by a PLL 1 lock loss, next
       status with bit 3, passed.
   * - D3
     - On an early end the DMA engine's current frame was the one being read
       from memory, the framer's the one on the line. The engine's frame count
       and the frames sent differ by one.
     - moderate
     - The current frame is the one on the line. The framer stops after it,
       the FIFO and read buffer are flushed, and the engine reports the frames
       actually sent.
     - Planned with the downlink unit (not built).
   * - D4
     - PLL 2 lock loss was listed under both the device reset and the
       link-clock reset. As a device reset, a glitch of the link clock would
       erase the whole memory and hold the host off for 11.7 ms.
     - serious
     - Settled as the link-clock reset only. PLL 1 lock loss likewise causes
       only the core reset, and the device reset comes from ``rst_n`` alone.
     - ``host-test`` bench ``tb_clkrst``, PLL 2 lock loss asserts
       ``rst_link`` and leaves ``rst_dev`` and ``rst_core``, passed. PLL 2
       lock loss in mid-traffic at the top level is planned.

   * - D5
     - Slot 0 writes word 0, word 1 and word 0 again. The third write reaches
       the front of the skid FIFO in the cycle after the second is granted, and
       ARB uses the registered compare made for the second. The third write
       allocates a second entry for word 0, and two read-modify-writes of one
       word are in flight.
     - serious
     - A head must have been at the front for a full cycle before it is
       granted, so a stream is granted at most every other cycle.
     - ``sched_pipeline.m`` planted fault 5, found. Directed case
       ``sched_same_slot`` planned.

Corrections to the plan's figures
---------------------------------

These change no design decision but correct figures that verification uses.
Each is derived in the specification.

- The plan bounded the read reply latency at 27 µs by adding a whole write
  packet of the same slot. At the start of the interval every earlier command
  of the slot has issued, because replies leave in order and only after their
  command issued. The read bound is about 9 µs, and the write reply (about
  32 µs) is the binding case. The 512-byte write limit is what keeps it under
  40 µs.
- The requirements' 480 MB/s worst case adds to 320 MB/s of payload. It is bus
  traffic, with each partial write counted twice.
- The plan's link budget still named a 2048-character receive FIFO after R10.
  It is 1024 characters.
- An unaligned 512-byte write spans 65 words, not 64, so the write buffer
  holds 15 such packets.

Model checking
--------------

Two Murphi models were planned before the scheduler RTL. The pipeline model
(``model/murphi/sched_pipeline.m``, ``make model-pipeline``) is done, and its
note (``model/murphi/README.rst``) lists its tables, checks and cuts. The
message model of the slot and scheduler (``slot_messages.m``) is not committed
yet, so nothing is recorded for it.

The pipeline model checks two slots, two words of two lanes, three slot
requests, one scrub and one injected single or double error, at a read latency
of 2. It checks data, the memory image, one entry per word, one SRAM access per
cycle, write-backs only in reserved slots, one completion per write, the
queue's part of the ordering rules and the absence of deadlock.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time
     - Result
   * - as designed, from the model's note
     - 4,408,801
     - 139 s
     - no error
   * - as designed, repeated for this table
     - 4,408,801
     - 145 s
     - no error
   * - entry freed at its last access (``RET`` 0), from the model's note
     - 3,814,041
     - 120 s
     - no error

Five planted faults are each reported by the verifier (``make
model-pipeline-bugs``, not repeated here). Three of them are the faults of R1,
R2 and R6, and their counterexamples match the failing cases above.

===== ============================================ ===========================
Fault What is planted                              Review finding
===== ============================================ ===========================
1     no compare against the entry in ISS          R1
2     a write may land in the cycle of MRG         R2
3     no write-back of a full mask on an           R6
      uncorrectable word
4     scrub or fix write-back only when corrected  R2 (bytes of a merge lost)
5     a head granted as soon as it reaches the     D5
      front of its FIFO
===== ============================================ ===========================

What the model found and what its writer decided:

- Fault 5 is a new case (D5). A registered compare result belongs to the head
  of the previous cycle, so a head that has just reached the front can be
  granted against a stale result and allocate a second entry for a word. A head
  must therefore wait one full cycle at the front, and a stream is granted at
  most every other cycle. The specification states this rule.
- Only read-modify-write entries take merges. Scrub and fix requests and full
  writes stall on a hit. The model lets a write merge until the cycle before
  MRG. The scheduler closes the window earlier, before RD (R2), and the stall
  that replaces a merge in those cycles is the same stall that the model checks
  after its own window. The narrower window was not checked as such.
- A merge needs no bus slot and may be granted while ISS holds a write-back.
- An uncorrectable word is written back only when the accumulated mask is
  full, and ``wc_err`` then stays low. Otherwise a write-back happens when a
  write merged or the word was corrected.
- Liveness beyond deadlock freedom was not proved, because rumur's liveness
  check did not finish within the five-minute limit.

The model leaves out slots 2 to 7, the mailbox, the initialisation writes, the
flush, the register stages of the slot interface, the check bits (a word is
clean, corrected or uncorrectable), the value of ``wc_err``, more than one flip
or scrub per run, and the 64-byte overlap granule. The counterexamples are to
become directed cases of the scheduler testbench (``tests/cases/sched_*.txt``),
which do not exist yet.
