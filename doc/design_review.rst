Design review of the bridge
===========================

The plan was reviewed against the requirements before design work started.
Each finding below comes with a concrete case that fails on the plan as it was,
and the plan was fixed before any RTL was written. Findings R1 to R11 came from
that review. D1 to D4 were found later, while the specification was written
from the plan, and D5 while the pipeline model was written. W1 to W10 are
weaknesses and missed targets found while the units were built and the design
was run, with their state. B1 to B6 came from a review of the board
bring-up plan (host-set SRAM trims, the SRAM test engine, ``memory_valid``
and the longer receive hand-over).

The "Covered by" column names the make targets, the directed cases of the
scheduler testbench (``tests/cases/sched_*.txt``) and the top-level scenarios
(``tests/cases/scenarios``, run by ``tests/run_top.py`` and ``make top-ci``).
The status comes from these records:

- ``make sched-test`` (four seeds and the five directed cases) and both
  pipeline model targets passed on commit 735c5bb, the scheduler with its CMP
  stage. The message model targets passed on a433a11, and the message model
  has not changed since.
- The top-level scenarios passed on seeds 1 to 3 before the scheduler gained
  its SEL stage (``runs/model_rtl.md``). The CI set of nine and the three
  variant B scenarios passed on seeds 1 and 2 with the CMP stage, as listed in
  the bench note (``doc/top_testbench.rst``).
- The five reset scenarios, ``flip_merge`` and ``resets`` ran on seeds 1 and 2
  at commit b3fa2e1 (``runs/top_resets.md``).
- The scheduler was placed and routed alone ten times
  (``runs/ooc_sched.md``), and variant A was placed and routed at acbbe78 on
  seed 1 and at 4a61255 on seeds 1 and 2 (``runs/pnr_A_first``,
  ``runs/pnr_A_4a61255``).

"Planned" means not run yet. Nothing beyond these records was run for this
table.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 27 7 22 28 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Two slots write the two halves of word 0x02_0000 on consecutive cycles.
       The second head was compared with the table before the first grant and,
       in ARB, only with the entry of the grant before that. Both issue a
       read-modify-write of the old word, and the second write-back erases the
       first slot's bytes. Both replies say OK.
     - serious
     - Until the new entry is written at the end of SEL, CMP, JUDGE and ARB
       compare every head with the access in SEL, the one grant that the
       registered eligibility cannot have seen. A hit merges into it or kills
       the grant.
     - ``model-pipeline`` (planted fault 1), ``sched-test`` case
       ``sched_r1_back_to_back``, scenario ``same_word`` (last word of one
       slot meets the first word of another)
     - passed
   * - R2
     - A masked write hits a read-modify-write entry one cycle before MRG. It
       was judged mergeable "before MRG", so its bytes land after MRG and ENC
       have used the entry. The write-back omits them, and a scrub or fix
       entry skips the write-back altogether. The reply says OK.
     - serious
     - A write merges only if it is granted in cycles 1 to 6 after the entry,
       so its bytes land before the read result reaches DEC. Later hits stall
       until the entry retires.
     - ``model-pipeline`` (planted faults 2 and 4), ``sched-test`` case
       ``sched_r2_sweep`` (second write swept across every cycle of a slot
       entry and of a scrub entry), scenario ``same_word`` (32 offsets of
       6 ns)
     - passed
   * - R3
     - A slot sends an 8 KB read, an 8-byte read of a status word and a masked
       write that clears the status byte. The write issues within one round,
       while the status read waits behind the long read and returns the
       cleared byte. The plan also claimed total store order.
     - serious
     - A write waits until every earlier overlapping read of its slot has
       issued all its words. The specification states the real ordering rules
       and the wait-for-reply rule for read-then-release.
     - ``slot-test`` "read-then-clear and read-then-release",
       ``model-messages`` (planted fault 1, counterexample kept in
       ``tests/cases/slot_messages_write_passes_read.txt``), scenario
       ``read_clear``
     - passed. The kept counterexample is not replayed by a testbench.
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
     - ``sram-test`` "core reset at every offset" and "device reset at every
       offset" with the SRAM image checked, scenario ``resets`` (soft reset in
       mid-traffic)
     - passed for the unit. ``reset_device`` (``rst_n`` once in mid-traffic)
       passes its reset checks on seeds 1 and 2 but fails on the stray link
       bit of W8. Under full load, ``rst_n`` and the soft reset at 14 offsets
       each against the write-back pipeline pass with the SRAM image checked
       and an access right after each reset (``load_reset_device``,
       ``load_reset_soft``, release 1.1).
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
     - ``slot-test`` "link drop in mid-reply" and "slot reset",
       ``sched-test`` case ``sched_r5_flush``, ``model-messages``
       (configuration ``links``, planted fault 2), scenario ``drop`` (16 KB
       read cut after 2,000 reply characters, then a read right after the
       restart)
     - passed. ``load_drop`` cuts a 65,535-byte read after 8,000 reply
       characters under full load, and passes in release 1.1.
   * - R6
     - Word A holds a double error. Link 5's full-word write merges into the
       scrubber's entry for A. At DEC the entry's write is dropped and the
       error is logged against the scrubber, while link 5's reply says OK.
     - serious
     - A full accumulated mask is written back whatever the syndrome says.
       Each entry records the slots merged into it and reports an
       uncorrectable word to each, and a reply waits until every entry it
       merged into has passed DEC.
     - ``model-pipeline`` (planted fault 3), ``sched-test`` case
       ``sched_r6_double`` (merges into scrub, fix and slot entries, full and
       partial masks), scenarios ``flip_merge`` (fix and slot entries) and
       ``flips``
     - passed for the unit, and ``flip_merge`` and ``flips`` on seeds 1 and 2
       at the top level, where ``swb_top`` now passes ``SCRUB_WORDS``. No merge
       into a scrub entry occurred in a top-level run.
   * - R7
     - In SPI mode 0 SCK idles low, so a frame reset released on SCK loses the
       first two bits of every frame. Every frame decodes two bits off and the
       host can configure nothing.
     - serious
     - The frame logic is reset and released asynchronously by ``spi_cs_n``.
       The chip-select setup time is an assumed figure of the SPI timing.
     - ``host-test`` (every register written and read back at the minimum
       chip-select setup of 25 ns), every top-level scenario (SPI host at the
       minimum setup with a random SCK phase)
     - passed
   * - R8
     - A core reset clears the core's request-seen flop and acknowledge toggle
       while the SPI side keeps its request. After the release the core runs
       the old frame again, and later requests are lost or answered with stale
       data.
     - serious
     - During a core reset the core side follows the synchronized request. A
       frame that starts with not-ready does not toggle the request, and an
       unacknowledged request is reported in the next frame's status.
     - ``host-test`` (core reset met by frames at several edges, soft reset
       through SPI, both toggle parities), scenario ``resets``
     - passed
   * - R9
     - Translating every requester head through the remap table costs 17
       lookups, about 680 LUTs with one entry and 3,230 with 16. That breaks
       the tenth (500 LUTs) allowed for the scheduler.
     - serious
     - Logical addresses everywhere, hazard compare on logical addresses, one
       translation per issued access, carried down the pipeline to the
       write-back (V1). The specification's "Size of the lookup" estimates
       261 LUT4 a lookup and 562 for the remap against a tenth of the
       scheduler's 7,226 LUT4 at 64026fa (722).
     - scheduler LUT count before and after the remap in the release run, a
       remap with accesses in flight
     - met: 7,226 to 7,794 LUT4 (+568, 7.9%) against 722, out of context in
       release 3.0 (d074bce); the scheduler alone 123.67 MHz at worst of four
       seeds against 120 MHz
   * - R10
     - A 2048-character link FIFO with a (14,9) code needs two EBRs, giving
       132 and 118 EBRs instead of 116 and 106.
     - moderate
     - FIFOs of 1024x14, one EBR each, still 18 times the 56-character credit.
     - ``link-ooc`` (2 DP16KD per link), EBR count of the whole design from
       ``make synth``
     - passed. Routed variant A uses 96 DP16KD (release 1.1). Variant B was
       not placed and routed.
   * - R11
     - The host samples the first read bit 450 ns after the last address bit,
       and the acknowledge needs two SCK edges, so the core has 317 ns (28
       cycles), not 400 ns. A not-ready flag synchronized on SCK is valid only
       from status bit 5.
     - moderate
     - Register reads are budgeted at 24 cycles and not-ready sits at bit 5.
     - ``host-test`` (reads over 32 SCK-to-core phases, worst request to
       acknowledge 4 of 24 cycles with the two-cycle read multiplexer), SPI
       timing of the interface note
     - passed. ``spi-timing`` on every routed seed of release 1.1: MISO
       setup at the host 3.15 ns with the register in its I/O cell, with
       assumed pad, board and host figures.
   * - D1
     - The SRAM was never initialised. It powers up with random contents, so
       most first partial writes after power-up met uncorrectable words and
       were refused with status 0x10.
     - serious
     - After the device reset the scrubber writes the zero code word to every
       word, one every fifth cycle (58.25 ms), before any link gets credit.
       Core resets leave memory alone.
     - ``sram-test`` "initialisation" (90 words), every scenario (shortened
       initialisation of 1024 to 4096 words, setup frames timed at three
       cycles a word with a margin of one half)
     - passed. ``sram-full`` initialises all 1,048,576 words in 5,242,878
       cycles (58.25 ms), release 1.1.
   * - D2
     - A host register write meets a core reset. The core side followed the
       request, so the SPI side saw an acknowledge and the host took the write
       as done, though nothing was written.
     - serious
     - The acknowledge carries an error bit during a core reset, held like
       read data and reported as status bit 3 of the next frame.
     - ``host-test`` (read and write frames met by a PLL 1 lock loss, next
       status with bit 3)
     - passed
   * - D3
     - On an early end the DMA engine's current frame was the one being read
       from memory, the framer's the one on the line. The engine's frame count
       and the frames sent differ by one.
     - moderate
     - The current frame is the one on the line. The framer stops after it,
       the FIFO and read buffer are flushed, and the engine reports the frames
       actually sent.
     - ``dl-test`` (early end by host stop, by the stop input and at once
       after the start, frames counted at the receiver)
     - passed for the unit on four seeds. ``dl_block``, ``dl_stop`` and
       ``dl_error`` pass at the top level on seeds 1 and 2.
   * - D4
     - PLL 2 lock loss was listed under both the device reset and the
       link-clock reset. As a device reset, a glitch of the link clock would
       erase the whole memory and hold the host off for the whole
       initialisation.
     - serious
     - Settled as the link-clock reset only. PLL 1 lock loss likewise causes
       only the core reset, and the device reset comes from ``rst_n`` alone.
     - ``host-test`` bench ``tb_clkrst`` (PLL 2 lock loss asserts
       ``rst_link`` and leaves ``rst_dev`` and ``rst_core``), ``link-test``
       (link-clock reset with ``clk_link`` running and stopped)
     - passed for the units. ``reset_pll2`` at the top level fails on the
       stray link bit of W8, but none of its reset checks fails. An RTL copy
       whose PLL 2 loss also resets the core fails ``reset.core_resets`` and
       ``reset.accepted_write``.
   * - D5
     - Slot 0 writes word 0, word 1 and word 0 again. The third write reaches
       the front of the skid FIFO in the cycle after the second is granted, and
       ARB uses the compare made for the second. The third write allocates a
       second entry for word 0, and two read-modify-writes of one word are in
       flight.
     - serious
     - A requester is not eligible in the three cycles after its grant, so a
       stream is granted at most every fourth cycle.
     - ``model-pipeline`` (planted faults 5 and 8), ``sched-test`` case
       ``sched_same_slot``
     - passed

Review of the built design
--------------------------

F1 to F6 came from reading the landed design and its run records after
variant A was first built end to end. F7 to F9 came from comparing the routed
images of both variants and from placing the PLLs. Each was taken up as below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 26 24 16

   * - ID
     - Finding
     - Fix
     - Covered by
     - Status
   * - F1
     - The floorplan was not in the flow. ``flow/preplace.py`` defined
       regions, but no target passed it to nextpnr, so every recorded
       placement was unconstrained.
     - ``make pnr`` runs ``flow/preplace.py`` through ``--pre-place``. Core,
       slot and link regions follow the pins, variant B's downlinks take the
       regions of slots 6 and 7, and only flip-flops and block RAMs are bound.
       A region with fewer block RAM sites than cells stops the run, because
       the static placer's legaliser otherwise waits for ever (5d9ebb1 and
       67dce01 did).
     - ``make docs-check`` (``doc/floorplan.rst`` against the script),
       ``make floorplan-fit``, every full-device run since 93068ed
     - fixed
   * - F2
     - The router of the recorded runs was given on the command line, and
       the release cleared ``PNR_FLAGS``, so a release would have routed
       differently from the records.
     - ``PNR_SETTINGS`` in the Makefile holds the placer, the floorplan and
       the router. The release fails its first bar when the command lacks
       them or carries an allow-fail or unconstrained option.
     - ``scripts/release.sh``, bar "place-and-route command"
     - fixed (d957fe8)
   * - F3
     - The core reset net limited ``clk_core``: 7.3 ns of route from
       ``u_clkrst`` into slot 5's write-data enable (edad761 seed 1), and 73
       to 91% of the failing endpoints on four seeds started on it.
     - ``rst_core`` reaches every unit through two synchronous copies,
       region then unit, released on one cycle. Data flops of the slots carry
       no reset, which took the flops on a reset from 25,347 to 14,697.
     - ``scripts/sta_report.py`` groups: no failing endpoint on a reset at
       93068ed seed 2 and none at all in release 1.0, ``top-ci``,
       ``top-icarus``
     - fixed (5dd2f7e)
   * - F4
     - ``clk_link`` reached 98.07 MHz on edad761 seed 1, and its path was not
       recorded. It ran from the link reset synchronizer through an inverter
       placed in slot 0 to the reset of link 4's output DDR cell on the other
       side of the device, 9.5 ns of route.
     - Each slot's output DDR cells clear from a copy of ``rst_link``
       registered beside them.
     - full-device runs since d957fe8, release 1.0 (``clk_link`` 108.34 to
       118.26 MHz)
     - fixed (d8fff8e)
   * - F5
     - The SRAM write-to-read hand-over had -0.2 ns at the SRAM pins with the
       assumed figures.
     - Turnaround rule in the scheduler (W2), 7.05 ns.
     - as W2
     - fixed
   * - F6
     - The sampling window of the D xor S receive clock had no bound.
     - ``RX_SAMPLE`` = 1 bounds the window by reported delays, and the
       hand-over to the DCCA clock by the range of global delay over which it
       holds, which ``check_rx_window.py`` prints for every routed link (W1).
     - as W1
     - met with the assumed global delay (0c1b72f)
   * - F7
     - PLL 1 (``clk_core``, ``clk_sram_out``) was not placed. nextpnr put it in
       the lower left corner, and its reference crossed 3.73 to 4.39 ns of
       general routing from pin A4 (release 1.1, seeds 1 to 4). No budget had
       a PLL jitter term.
     - PLL 1 is placed on the upper left PLL, the only one that pin A4
       reaches on a dedicated input (86de54e). PLL 2 takes the lower left PLL
       over general routing, because one pin reaches one PLL. The SRAM, link
       and downlink budgets carry an assumed PLL jitter. With it the SRAM read
       hold margin was 0.00 ns at φ = 6.25 ns, and no phase step of the
       540 MHz VCO left room at both bounds. A free bus cycle after each read
       was rejected (101.4 M of 90 M slots/s in the worst case, write reply
       bound about 43 µs). The DQ inputs now pass a 127-tap DELAYG in their
       I/O cells and φ is 5.32 ns, so the smallest margin is 0.98 ns. PLL 2
       takes its own reference pin H2 (``clk_osc_link``) on the lower left
       PLL's dedicated wire, and ``irq_n`` moved to G1.
     - ``make pnr`` (variant A, seed 1) at 86de54e: PLL 1 reference 0.25 ns.
       ``make sram-margins`` (table written by the script, fails under
       0.5 ns), ``sram-test`` (early and late phase and delay must fail),
       ``sram-io`` (DELAYG in every DQ I/O cell), ``make pll-reference`` on
       every routed seed, ``constraints-check`` (each PLL reference on its
       own PLL's pads). Clock and reset plan, SRAM timing note
     - closed with the assumed figures: smallest SRAM margin 0.98 ns (read
       hold) against 0.5 ns at c386520; both PLL references 0.25 ns on
       their dedicated wires on seed 1 of both images at 49debda
       (``runs/pnr_AB_49debda``) and on every seed of release 3.1
       (df29aad). Every figure stays assumed
   * - F8
     - Nothing compared the shell of the two images. Release 1.1 (seeds 1 and
       2) against variant B seeds 1 and 2 (``make pnr`` on the working tree of
       64cfb21 before 86de54e) keeps every pin, standard, I/O register, PLL
       site and region. ``clk_core`` and ``spi_sck`` take other DCCs (LDCC8
       and LDCC5 in A, LDCC3 and LDCC2 in B), and so do the receive DCCAs of
       links 0 to 3, because the floorplan script takes the first free DCC.
       The placer left 2 to 9 shell flip-flops one or two tiles outside the
       core region (B seeds 1 and 2, release 1.1 seed 3). Synthesis trims the
       scheduler channels and host counters of slots 6 and 7 in B (4,970 shell
       flip-flops against 5,359).
     - ``make shell-check`` compares two images and fails on any difference.
       The floorplan binds the four shell buffers and every receive DCCA to
       fixed DCCs (2d5ecab, 4a1cfb7). The check lists a bound flip-flop up to
       two tiles past its region without failing, and fails on one further
       out. The legaliser of the static placer does not hold every bound
       flip-flop in its region (release 2.0 seed 1 and 7e94edf seed 4 put a
       scheduler flip-flop three tiles below the core region), so
       ``flow/preroute.py`` moves every bound flip-flop left outside its
       region to the nearest valid free site inside before routing (d074bce).
     - ``make shell-check``, ``tests/test_shell_checks.py``,
       ``tests/test_preroute.py``, release runs
     - met in release 3.0 (d074bce) on all four seeds: 506 items, none
       differ, no bound flip-flop outside or near the edge of its region
       (4 to 14 moved a seed)
   * - F9
     - The downlink outputs of variant B had no timing budget.
     - ``check_dl_timing.py`` budgets the data against the forwarded clock at
       the modulator (link timing note).
     - ``make dl-timing``, ``tests/test_shell_checks.py``
     - met with the assumed figures on every seed of release 2.0 (ece3b71),
       38.50 ns of setup and of hold on both downlinks
   * - F10
     - The floorplan bound every flip-flop to the region of its name, but a
       flip-flop is named after a net and a net after any cell on it. The
       host's buffer event counter carried a name from slot 4 and was bound
       to slot 4's region, with its inputs in slot 2. Variant B at 5a78e36
       failed ``clk_core`` at 84.65 and 86.09 MHz (seeds 2 and 1) on that
       path, with 4.7 ns of routing each way across the device.
     - A flip-flop is bound only where its data input, reset or one of its
       loads agrees with the region of its name (24f6e54), which frees 17
       flip-flops in A and 19 in B. The buffer events reach the host through
       two register stages per slot, like the slot interface (6553500).
     - variant A and B at 24f6e54, seeds 1 and 2: ``clk_core`` 99.37, 96.87,
       96.38 and 96.53 MHz (``runs/pnr_AB_24f6e54``)
     - fixed. Release 2.0 (ece3b71): ``clk_core`` 100.88 to 115.23 MHz on
       every seed of both variants
   * - F11
     - No run measured the worst-case load of the requirements, 20 M
       partial-write words/s and 20 M read words/s with scrubbing (60 M bus
       slots/s). The full-chip load runs reach 51 M slots/s, and the 74.9%
       efficiency at saturation was derived only.
     - The bus load bench drives the scheduler and the SRAM path on the slot
       interfaces at that mix and at saturation for 2 ms each, and reports
       the bus use by kind, the slots lost to the turnaround rule, each
       stream's longest wait and every queue's peak. It found the starved
       streams of W15.
     - ``make bus-load``, ``make bus-load-bad`` (an idle cycle after every
       grant, fixed priority, the scrubber in the round, credit to the wrong
       slot, a merge that drops bytes), ``runs/bus_load.md``
     - met at d179fcf: 68.3% busy at the mix with every offered word served,
       95.0% efficiency at saturation against 70%, longest wait 35 cycles at
       the mix and 62 backlogged against 64
   * - F12
     - The figure column of the release record held a log line for many
       bars: a make line for the pin check, nothing for synthesis, crossings
       and the full-size SRAM run, and a passing line of the slowed copy.
     - ``seeds_table.py --bars`` gives every bar its figure (clock MHz and
       hold per seed, utilisation, endpoint counts, receive window and pin
       margins, coverage, every full-load figure, initialisation and scrub
       time, and which slowed copy missed which bars), A and B side by side,
       and fails a bar whose figure is missing or does not parse.
     - ``tests/test_release_table.py`` (23 planted faults, each failing its
       bar), release 2.0
     - fixed
   * - F13
     - The link reset left its synchronizer through an inverter LUT, and the
       placer put that LUT at tile 86, 84, from where the net reached every
       link. Variant B missed ``clk_link`` at 99.42 and 97.58 MHz on seeds 1
       and 3 of 9dfcc47 (9.20 ns of routing).
     - The synchronizer presets to one and ``rst_link`` is its last flop,
       with no LUT behind it (47561a7).
     - ``runs/release_9dfcc47f73_stopped``, release 2.0
     - fixed. Release 2.0 (ece3b71): ``clk_link`` 104.69 to 119.30 MHz on
       every seed of both variants

Review of the spare-word remap plan
-----------------------------------

The first remap plan was reviewed by reading, and each fault below loses data
on it. The fixes are written into the specification (Spare-word remap). The
tests in ``tests/test_model_remap.py`` pass on the remap model and fail on a
copy of it with the first plan's behaviour (``PLAN_FAULTS``). The RTL follows
the fixes in both images. Each case is also run at the top level of both
images (``make remap-test``, ``make remap-long``) and in the scheduler's
unit testbench (``make sched-test``), and each has a bad copy of the RTL that
its scenario catches (``make remap-plant``) and scheduler plants that the unit
testbench catches (``make sched-plant``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 25 20 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - V1
     - The lookup sat at the grant, which no write-back passes. Link 0's
       partial write to a remapped word L reads spare S, merges and writes
       back to physical L with a good reply, and the next read of L returns
       the old data. Scrubs and fixes of L fail the same way, and a second
       lookup on the write-back path would cost 261 LUT4 and break the
       tenth.
     - serious
     - One lookup in SEL. Its hit bit and spare index travel with the entry,
       the write-back reuses them, and events, the log and the fix queue stay
       on logical addresses.
     - review case V1 (partial write, then a flip in S read and fixed under
       L). Top level: ``remap_v1`` and ``remap_v1_b`` (``make remap-test``),
       and the bad copy V1 of ``make remap-plant``. Unit: ``sched_remap_lookup``,
       scheduler plants 15 and 16
     - fixed in the RTL of both images; the scenarios pass at release size in
       both images and the bad copy is caught in release 3.0 (d074bce), as in
       the runs of f1c3610, b9d13e9 and 7e94edf
   * - V2
     - The table was in the scheduler's core reset, but memory survives it.
       Link 0 writes L (on S), the host soft-resets, and link 0 reads stale
       physical L with a good status.
     - serious
     - Only the device reset clears the table. An entry commits in the cycle
       its copy's write-back issues. The host reads the table and loads it
       before the links start, so that software restores it after a power
       cycle.
     - review case V2 (soft reset, PLL 1 loss before and after the copy's
       write-back), reload and soft-reset tests. Top level: ``remap_v2`` and
       ``remap_v2_b``, and the bad copy V2. Unit: ``sched_remap_reset``,
       scheduler plants 17 and 18, host reset checks of the table and release
     - fixed in the RTL of both images; the scenarios pass at release size in
       both images and the bad copy is caught in release 3.0 (d074bce), as in
       the runs of f1c3610, b9d13e9 and 7e94edf
   * - V3
     - The reserve could still be reached. A variant B block at 0x7FF000 of
       4 KB, or one that wraps, reads S by its own address, a fix of S then
       races a partial write of L, which the hazard table sees as another
       word, and L's write is lost. ``WINDOW_LIMIT`` accepted 0x800000.
     - serious
     - The windows, the mailbox, the downlink blocks and the scheduler's
       translation each refuse the reserve and report it.
     - review case V3 (the race, a window limit of 0x800000, a read of S,
       the mailbox, two downlink blocks). Top level: ``remap_v3`` and
       ``remap_v3_b``, and the bad copies V3_window, V3_mailbox and
       V3_downlink. Unit: ``sched_remap_reserve``, scheduler plants 19 to 21,
       host and downlink refusal plants
     - fixed in the RTL of both images; the scenarios pass at release size in
       both images and the bad copy is caught in release 3.0 (d074bce), as in
       the runs of f1c3610, b9d13e9 and 7e94edf
   * - V4
     - The copy took the scrub's rule and skipped a clean write-back. A copy
       that reads L clean, or meets a double error, leaves S at its zeros, and
       reads of L return zeros as good data.
     - serious
     - The copy always writes S, re-encoded when clean or corrected and with
       the mark 0x7F when uncorrectable.
     - review case V4 (clean word, stuck bit with a second error). Top
       level: ``remap_v4`` and ``remap_v4_b``, and the bad copy V4. Unit:
       ``sched_remap_copy``, scheduler plants 22 to 24
     - fixed in the RTL of both images; the scenarios pass at release size in
       both images and the bad copy is caught in release 3.0 (d074bce), as in
       the runs of f1c3610, b9d13e9 and 7e94edf
   * - V5
     - A failing spare gave its word a second entry. Two hits OR their
       indices (spares 1 and 2 select 3), and L reads a third word's data.
     - serious
     - A word already in the table is copied again in place of its entry and
       the old spare is retired. Simulation stops on two hits, and a load
       that would give two is ignored.
     - review case V5, two-hit and load tests. Top level: ``remap_v5`` and
       ``remap_v5_b``, and the bad copy V5. Unit: ``sched_remap_recopy`` and
       ``sched_stop_second_entry``, scheduler plants 25 and 33
     - fixed in the RTL of both images; the scenarios pass at release size in
       both images and the bad copy is caught in release 3.0 (d074bce), as in
       the runs of f1c3610, b9d13e9 and 7e94edf

Review of the board bring-up plan
---------------------------------

The bring-up plan (host-set SRAM trims, an SRAM test engine, a
``memory_valid`` flag and a receive hand-over that holds for a longer global
delay) was read against the requirements, the specification, the SRAM and
link timing notes, the clock and reset plan, the host guide and the receive
RTL. Nothing was run for the review itself. Each finding below fails on the
plan as it was, and the plan was fixed before the RTL was written. The tests
named here were written from the specification, not by the writers of the
RTL they test.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 25 20 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - B1
     - A scan that centres the phase in the passing region of a pattern
       test puts it into a fight of drivers at the FPGA pins, which reads
       back correct data. On a nominal board the centre is about 30 steps,
       where the read-to-write hand-over at the FPGA pins is -0.2 ns; with a
       short tap at 127 taps it is 34 steps and -0.96 ns.
     - serious
     - The margin script gives the phase bounds that keep 0.5 ns at both
       bus hand-overs (0 to 25 steps for the assumed figures) and the pairs
       that keep 0.5 ns everywhere. The scan stays inside the bounds, takes
       a setting only with 0.5 ns to every measured edge of the read window
       and reports failure otherwise. The board models count driver overlap
       at the FPGA pins as well as at the SRAM pins, from exact edge times.
     - ``make sram-margins``, ``make board-runs`` (32 steps fights at the
       FPGA pins alone and must fail), scenarios ``bringup`` and
       ``bringup_b`` on the late-read board, ``make top-selftest`` (the
       scan against 40 random windows), ``tests/test_bringup.py``
     - passed in the release run of f0556cf: ``bringup`` and ``bringup_b``
       at release size (514,574 and 395,291 checks, the scan choosing 18
       steps and 95 taps), ``board-runs`` (32 steps fails at the FPGA pins
       alone), ``sram-margins`` (bounds 0 to 25 steps, 162 allowed pairs).
       The one-edge case of the scan rule is not reached at the top level
   * - B2
     - A core reset after a scan returns the trims to their defaults while
       the links and the scrubber restart, so reads fail and scrubs write
       miscorrected words back with valid check bits. PLL 1 has no reset, so
       after ``rst_n`` its phase stays stepped while the read-back returns
       to 23, and a restore steps it past the bound.
     - serious
     - Core resets keep the trims. The device reset returns the DELAYFs to
       127 taps by LOADN and steps PLL 1 back by an offset count that no
       reset clears, and the read-back is taken from the hardware. Scrub
       reads start only with the link release, so no scrub reads with trims
       that the host has not yet scanned.
     - ``make host-test`` (lag of ``clk_sram_out`` measured in the PLL model
       through trims, core resets and device resets, one in the middle of a
       step), ``make host-test-bug`` (offset cleared by the device reset,
       read-back from the request), scenarios ``bringup_trim_core`` and
       ``bringup_trim_device`` with the SRAM image checked
     - passed in the release run of f0556cf: ``bringup_trim_core`` (636,775
       and 508,650 checks) and ``bringup_trim_device`` (280,689 and
       227,600) at release size; ``host-test`` at d0953ed
   * - B3
     - ``FRESH_START`` was ``~(8'hFF >> (3 - RX_DELAY))`` with ``RX_DELAY``
       fixed at 2. Two more edges of receive latency make the shift
       negative, every stale bit counts as new, and a link locks on a stale
       NULL and fails each restart with a parity error.
     - serious
     - ``RX_DELAY`` is ``RX_SLOTS + 1``, derived from the structure, and
       ``FRESH_START`` from it. Elaboration stops on a negative shift.
     - ``make link-test`` (stale-NULL and link reset cases, and
       ``tb_link_fresh``, whose restart completes a NULL with one stale
       bit), ``make link-test-bug`` (the old rule at the new depth fails),
       ``make link-depth-stop``
     - passed: ``link-test`` at 57e99c0, ``link-test-bug`` and
       ``link-depth-stop`` at ac40c66 (the receive RTL of 57e99c0)
   * - B4
     - A runt pulse at a cable cut seen by one copy of the receive clock and
       not the other, or an upset pointer, leaves the take side one slot off
       for good, since no reset reaches the pointers. Every restart then ends
       in parity errors.
     - serious
     - Both slot pointers are cleared from ``clk_link`` after 6.4 µs of line
       silence and released 160 ns later, still inside the silence.
     - ``make link-test`` (a runt on one clock copy, a flipped pointer, each
       followed by a restart that reaches Run and carries traffic; a
       pointer-agreement assertion), ``make link-test-bug`` (no clear)
     - passed: ``link-test`` at 57e99c0 and ``link-test-bug`` at ac40c66. In zero-
       delay simulation a misaligned pointer still carries correct data, so
       the bench checks pointer agreement directly
   * - B5
     - After a line test the host starts the re-initialisation, but
       ``init_done`` is still set, so its poll returns at once. It restores
       the table and releases the links, which write into memory that is
       being zeroed. A core reset during the re-initialisation stops it for
       good.
     - serious
     - ``memory_valid`` (``STATUS`` bit 3), cleared by every engine start and
       set only by a completed initialisation. The release waits for it, the
       copies wait for it, and scrub reads wait for the release. A core reset
       restarts a re-initialisation from word 0.
     - ``make sram-engine`` (memory_valid cases), ``make sram-plant``,
       ``make host-test`` (release held), scenarios ``bringup_reinit_wait``
       (release and restore during a re-initialisation) and
       ``bringup_reinit_reset`` (soft reset in its middle),
       ``bringup_refused`` (engine after the release refused and logged)
     - passed in the release run of f0556cf: ``bringup_reinit_wait``,
       ``bringup_reinit_reset`` and ``bringup_refused`` of both images at
       release size, ``sram-engine`` (10 cases and corners)
   * - B6
     - The line test runs before the scan, at a setting that may fail reads,
       and reports good lines as bad.
     - moderate
     - Every line-test access is repeated for several cycles with address,
       control and data held, and the middle of the repeated read returns is
       compared.
     - ``make sram-engine`` (five timing corners at which the full-rate
       pattern test fails every word and the line test passes), scenarios
       ``bringup_line_*`` of both images (one planted line fault each)
     - passed in the release run of f0556cf: ``sram-engine``, and the six
       ``bringup_line_*`` scenarios of both images each name exactly the
       planted line

Open weaknesses
---------------

.. list-table::
   :header-rows: 1
   :widths: 4 35 30 19 12

   * - ID
     - Weakness
     - Fix or reason for none
     - Covered by
     - Status
   * - W1
     - The window in which D is sampled by the D xor S clock depends on the
       insertion delay G of the global network, which nextpnr gives as zero.
       On edad761 and 4a61255 links 3, 5, 6 and 7 sampled past the end of the
       bit even at G = 0. In release 1.0 (a7720e3) links 3 to 7 failed the
       hand-over hold by 0.75 to 4.58 ns, their DCCs on the top or far side.
     - ``RX_SAMPLE`` = 1 of ``swb_link_io`` (default since a824ee4) samples D
       on a fabric copy of D xor S, so every delay of the window is reported,
       and hands each sample to the DCCA clock a bit later. The floorplan
       binds each link's DCCA to a DCC on its own side (0c1b72f), a fixed
       one since 2d5ecab. The sample clock runs through three LUTs since
       47561a7: with two, link 7 of A seed 2 at 24f6e54 held the hand-over
       only to 2.93 ns, and with four, links 5 and 6 of A at 9dfcc47 lost
       their sampling hold or hand-over setup. Since b9d13e9 the floorplan
       fixes each link's XOR, delay LUTs and sampling flip-flops on the same
       BELs in both images (``flow/receive_cells.py``). Since 9b008e4 each
       edge's samples alternate between two flip-flops, so each is held
       four bits and taken a period later, and the sample clock runs through
       two LUTs since 57e99c0. Since 03b6ecf (DCC order since f6fea18) the
       pre-route script routes every arc of each link's sample clock, D and
       S nets and binds them locked (``flow/rxroute.py``), and a post-route
       script stops a run whose router moved one, so the window no longer
       depends on the seed. G stays an assumed figure, now 0 to 6 ns.
     - ``link-window``, ``link-window-all`` and ``link-window-routed`` (G
       assumed 0 to 6 ns, every margin at least 0.5 ns, the slot pointers'
       paths on the copy included), ``tests/test_window_checks.py``,
       ``tests/test_rxroute.py``
     - met on every routed seed of the release run of f6fea18 with the
       routes fixed: smallest margin 0.98 ns (A seeds 1 to 3, link 6, window
       setup) and 1.04 ns (B seeds 1 to 4, link 3); A seed 4 was not routed
       (placer legalisation stopped, see the README's known issues). Before
       that, missed in the release run of f0556cf on one seed: variant A seeds 1 to
       3 keep 0.55 ns or more for G 0 to 6 ns, seed 4 keeps 0.39 ns on the
       window hold of link 0 (its sampling flip-flops three tiles from the
       end of the delay chain). Before it, met with G assumed 0 to 3 ns on every link of
       every seed of release 3.0 (d074bce, 56 links): smallest margin 0.48 ns
       (window hold, link 7 of A seed 2). The run
       of f1c3610 missed the window hold by 0.04 and 0.09 ns on two links, as
       the placer moved the receive cells with every seed; the floorplan
       fixes them since b9d13e9
   * - W2
     - With the assumed interface figures, the hand-over from a write to a
       read leaves -0.2 ns at the SRAM pins (``tOELZ`` minus output skew).
     - The scheduler presents no read in the cycle after a write. The SRAM
       then drives DQ a whole cycle after our release, and the hand-over
       margin is φ + tKQLZ - sk = 7.05 ns. Bus efficiency at saturation is
       74.9% against the 70% that the worst-case load needs.
     - ``sram-test`` (the unit models add the output skew, a read-after-write
       run must show 895 contentions), the turnaround check in ``swb_sched``
       and in every top-level RTL run (``+sram_turnaround_check``),
       ``sched-test`` case ``sched_turnaround``, ``model-pipeline`` faults 9
       and 10
     - fixed (e9a1dda, 218c1c3). Margins rest on assumed figures
   * - W3
     - A word returned with ``rr_err`` was marked in the read buffer by
       inverting its check bits (syndrome 0xFF). A single upset of data bits
       48 to 63 of a marked word moved the syndrome onto a data column, so the
       word left as corrected with trailer 0x00 and EOP.
     - The mark is 0x7F, of odd weight and no column of the code. One upset of
       any bit leaves an even syndrome, which the code never corrects, so the
       word leaves as uncorrectable and the upset is counted in
       ``BUFFER_UNCORRECTABLE``. An even mark cannot work. The downlink
       engine's read buffer kept ``rr_err`` as a plain bit without a code
       until 9d24812. It now stores each word with its check bits and the same
       mark, and decodes it on the way out. Its upsets are counted since 2c9ac19,
       when ``swb_dl`` brought the engine's upset pulses out (W7).
     - ``slot-test`` (24 marked words, one upset each of data bits 48 to 63
       and of each check bit), ``slot-mutants`` (``even_read_mark``),
       ``dl-test`` (one upset in each of the 72 bits of a clean word and of a
       marked word), ``dl-test-bug`` (``plain_error_bit``, ``even_mark``,
       ``no_correction``)
     - closed for the queues (99ddbc4, seeds 1 to 3) and the downlink buffer
       (9d24812, ``dl-test`` seeds 1 to 3). A copy with the mark 0xFF sends
       the first marked word with trailer 0x00 and EOP. A downlink copy with
       the old plain bit sends a marked word's frame whole after an upset of
       that bit
   * - W4
     - The PLL loop settings (charge pump current, loop filter resistor) come
       from the simulation model and were never checked against hardware.
     - To be checked on the first board.
     - none
     - open
   * - W5
     - Hold is checked on two seeds only. The first full run, with receive
       clocks on fabric routing, had nine hold violations in ``clk_rx[1]``,
       ``clk_rx[5]`` and ``clk_rx[7]``. With every receive clock on a DCCA,
       seeds 1 and 2 report none.
     - Receive clocks on DCCAs. The release run must report hold on four
       seeds.
     - ``runs/pnr_A_4a61255``, release runs
     - passed: no hold violation on any of the four seeds of release 1.1
   * - W6
     - Whole packets still in the receive FIFO when a link dropped were
       discarded with no reply, no log entry and no count. Only a cut packet
       was logged.
     - The link counts them as it empties the FIFO and hands the port one
       character 0x103 for each. The host counts them in ``LINK_STATUS(i)``
       bits 15:8, and the interface note says what the remote can infer. A
       link-clock reset clears the FIFOs before they are read, so packets
       discarded then are not counted.
     - ``link-test`` (full and queued disconnects), ``slot-test`` (a drop with
       three whole commands queued), ``host-test``, ``slot-mutants``
       (``lost_packet_as_drop``)
     - closed (99ddbc4), except at a link-clock reset
   * - W7
     - A write-buffer and a read-buffer error in the same cycle give one
       pulse, so ``BUFFER_CORRECTED`` or ``BUFFER_UNCORRECTABLE`` can be one
       low. Upsets in the downlinks' read buffers were corrected without a
       count, because ``swb_top`` tied ``evt_buffer_*`` of slots 6 and 7 to
       zero.
     - Each slot sends a 3-bit count a cycle (write data, write mask, read
       buffer, reply entry), the downlinks' read buffers feed their slot's
       count, and the host registers the sum of the slots before its
       saturating add.
     - ``slot-test`` (data and mask of one entry in one cycle, 564 upsets
       over a read and a write draining together), ``host-test`` (eight
       slots at once, saturation), ``dl_upsets`` (two in one cycle and one
       in each downlink buffer), ``slot-mutants`` (``slot_upsets_merged``,
       ``mask_upset_uncounted``). Each new test fails on the old counting
     - closed (2c9ac19, 25db6ca)
   * - W8
     - ``rst_link`` clears both ODDRX1F cells of a link at once. On a link
       whose D and S differ at that moment only one line moves, and the remote
       takes one more bit, which can end its character with a parity error.
     - None needed. A standard transmitter reset in ErrorReset drives D and S
       low without finishing its character, and a parity error and a
       disconnect both send the remote to ErrorReset. The testbench node now
       takes a parity error followed by silence as the end of the link, and
       still fails one after which bits follow. It also waits for the next
       parity bit before passing on a character, which removed a stray empty
       EEP packet made from a cut NULL.
     - ``reset_device`` and ``reset_pll2`` (``runs/top_resets.md``), node
       selftest cases ``spw_bad`` and ``spw_bad0``
     - passed on seeds 1 and 2
   * - W9
     - The scheduler alone reached 117.43 MHz (seed 1) and 116.59 MHz (seed
       2) against 120 MHz. Both paths ran from the grant through long routes
       to the address mux or a skid FIFO pop.
     - The grant loads only registers beside the arbiter. A POP stage one
       cycle later pops the skid FIFOs, selects the address and compares the
       granted head with what the grant in SEL allocates, so a stream is
       granted every fourth cycle. The write address has its own skid FIFO,
       the entry index is registered in POP and the table has 12 entries. The
       pipeline model was changed first (faults 7 and 8).
     - ``sched-ooc``, ``model-pipeline``, ``model-pipeline-bugs``,
       ``sched-test``, ``sched-plant``
     - met: 128.85, 122.90, 132.28 and 130.01 MHz on seeds 1 to 4 (e9a1dda,
       ``runs/ooc_sched.md``)
   * - W10
     - Routed variant A reached 78.17 MHz (4a61255 seed 1) at best on
       ``clk_core`` against 90 MHz. The paths ran from the host's register
       read multiplexer, then from the core reset net (edad761).
     - Settings and status registered at each end of the slots (edad761), the
       core reset tree and unreset data flops (F3), the scheduler's POP stage
       (W9), the floorplan (F1) and router1 (W13).
     - ``runs/pnr_A_0100b70``, ``runs/pnr_A_d957fe8``, release record
       ``runs/release_a7720e3931``
     - met: 99.65, 104.36, 104.07 and 100.84 MHz on seeds 1 to 4 of release
       1.0 (a7720e3)
   * - W11
     - Under full load with 4 KB reads the port stopped taking commands once
       16 replies were pending, because replies leave in command order and
       write tags were freed only with their replies. The link withheld
       credit for 86.4 µs in ``load_queue`` (one 4 KB read, then 64 one-word
       masked writes back to back) and 60.5 µs in ``load_long``.
     - Reply queue of 256 entries in one EBR under the (72,64) code, and write
       tags freed when the write completes. The depth is derived in the
       specification (Link buffers and credit) for a 4 KB read followed by
       14-character commands (234 entries).
     - ``make top-load`` (``load_queue``, ``load_long``), ``slot-test``
       (reply queue upsets)
     - closed for reads up to 4 KB (99ddbc4, seed 1: no credit stall on any
       link). Behind a longer read a node that sends back to back still meets
       a credit stall, up to 3.2 ms behind a 65,535-byte read, a listed miss
   * - W12
     - With the turnaround rule, the strict write reply bound was 65 x 57
       cycles plus 1 µs, about 42 µs, against the 40 µs of the requirements.
       It assumed that the fix queue and the mailbox hold a read-modify-write
       in every round of the arbiter, beside a scrubber position of its own.
     - The fix queue and the mailbox share one round-robin position and take
       turns, and the position sits out the pass after each of its grants. A
       due scrub leaves the round-robin pointer where it was, and no head,
       merges and full writes included, takes a write-back's cycle or the one
       after it. All of it is formed in JUDGE or in the pointer's enable, so
       the carry chain is unchanged. The pipeline model was changed first
       (fault 11).
     - ``sched-round`` (run by ``sched-test``), ``sched-plant`` (plants 10 to
       14), ``model-pipeline``, ``model-pipeline-bugs``, ``sched-ooc``,
       specification, Reply latency
     - met by derivation at 64026fa: 3,271 cycles plus 1 µs, 37.3 µs, 2.7 µs
       (6.6%) inside the limit. ``tb_sched_round`` measured waits of at most
       36 cycles against 45 and 65 words in at most 1,721 cycles against
       2,219, and the bus load bench 65-word writes within 2,182 cycles
       (``runs/bus_load.md``). The copy at 05dd0b5 fails ``sched-round`` with
       a 50-cycle wait, 92e4388 gives two streams and the shared position no
       grant in its merge phase, and plants 10 to 14 are caught (14 since
       900be52)
   * - W13
     - Router2 did not converge on 3 of 4 seeds at 93068ed and on every seed
       at 0100b70, with or without the floorplan. Its overuse fell to a few
       wires and then grew. The router2 heat map of 0100b70 seed 1 puts the
       overuse on the scheduler's hazard compare nets (``ent_addr``,
       ``head_addr``, ``sel_addr``) in the core region.
     - Router1 routes the same placement: 0100b70 seed 1 in 14 minutes at
       ``clk_core`` 93.98 MHz. ``make pnr`` uses router1 since d957fe8.
     - ``runs/pnr_A_0100b70``
     - worked around. The compare fabric is the densest routing of the design
   * - W14
     - ``RX_SAMPLE`` of ``swb_link_io`` and ``RX_DELAY`` of ``swb_link_rx`` were
       two parameters that had to agree. With ``RX_SAMPLE`` = 1 and
       ``RX_DELAY`` = 0 the receiver's restart would mark two stale history
       bits as fresh and could find a NULL in them.
     - ``swb_top`` passes one ``RX_SAMPLE`` to both units and ``swb_link_rx``
       derives ``RX_DELAY`` from it. Any other value than 0 or 1 stops
       elaboration (seen with ``-GRX_SAMPLE=2`` in Verilator lint).
     - ``make lint``, ``make link-test`` (8293d85)
     - fixed
   * - W15
     - A merging write needs no bus slot, so it was judged eligible while the
       write-back calendar held back every head that reads, and its grant
       moved the round-robin pointer past those heads. With every slot stream
       backlogged at the worst-case mix, read streams waited up to 129 cycles
       between grants at 5f91cf8 (seed 1) against the derived round, and 441
       cycles with 65-word packets (seed 2), where stream 3 merged in every
       round. At b8e4739 a scrub grant also moved the pointer above
       requester 16 (71 cycles on seed 1, 109 on seed 3), which 92e4388
       removed.
     - No head, merges and full writes included, is judged eligible for the
       ISS cycle of a write-back or the one after it (64026fa). At d179fcf
       the backlogged streams waited at most 62 cycles on seeds 1 to 4, with
       a hazard stall, against 64.
     - ``make bus-load`` (saturation and packet runs, bar on the interval
       between grants of a backlogged stream), ``runs/bus_load.md``,
       ``sched-test`` (merge chase of ``sched-round``)
     - fixed (64026fa)
   * - W16
     - Only the controller's own counter (``+sram_turnaround_check``) saw a
       read in the cycle after a write (W2). The netlist smoke run has no such
       counter, and the top-level SRAM models judged contention on pin values
       with our drivers releasing DQ at the very instant that ``sram_oe_n``
       turned the SRAM on, so they reported none (20 such reads at 7d27fcb).
     - The board model delays our DQ drivers by the output skew (0.2 ns), and
       each SRAM model counts an error whenever its own output enable and the
       FPGA's drive are both on for 50 ps or more. Not seen: an FPGA drive
       equal to the SRAM word that is returning on the FPGA side at the time.
     - ``top-ci`` and every other top-level run, ``netlist-smoke``. A copy of
       ``rtl/`` without the rule fails ``traffic`` with 486 contentions for
       245 such reads (7718a12)
     - fixed

   * - W17
     - The remap's Python model differed from the policy RTL in three corners:
       counts above 15, the age of an entry after a change of the tick
       source, and events in the two cycles before a core reset.
     - The model follows the RTL, which matched the specification in all
       three: counts saturate, an entry ages in ticks of the source selected
       at each tick, and the checker drops such events.
     - ``tb_policy`` phases ``saturation``, ``tick-source`` and
       ``reset-edge`` (``make sram-policy``), three cases in
       ``tests/test_model_remap.py``. Each fails with the model of 3a660a2
     - closed (5587196, ``sram-policy`` seeds 1 to 3)
   * - W18
     - A second remap refusal that arrived while the first waited for the
       log replaced it.
     - The host queues up to four remap entries for the log and counts any
       further one in ``REMAP_LOG_LOST`` (0x0033).
     - ``host-test`` (refusals back to back), host plants
       ``refusal_overwrite`` and ``refusal_uncounted``; the guide reads the
       register in ``guide`` and ``guide_b``. Scenarios ``remap_log_lost``
       and ``remap_log_lost_b`` drive 16 refusals behind 16 consecutive
       decodes and read ``REMAP_LOG_LOST`` 10; a copy that does not count the
       lost refusals reads 0 and fails. The count is judged only as at least
       1 and at most the refusals less four, because the model has no cycles
     - closed (5627fc6), top level since e17cc83
   * - W19
     - The checker predicted neither the ``REMAP_ENTRY`` loads that the host
       must ignore nor the log entry of a refused full write.
     - The checker judges every load (after the release, a word of the
       reserve, a word in use in another spare, a copy waiting or in
       flight) and places the kind 7 entry of a refused full write.
     - nine cases in ``tests/test_replay_remap.py``, ``make remap-test``.
       A load within 2 µs of a copy or a table change is not judged
     - closed (427f67e)
   * - W20
     - The pipeline model's two-hit stop, its image check through the table
       and its read-data check had never been seen to fail.
     - Plants 20 to 22 of the pipeline model.
     - ``make model-pipeline-checks``: each plant stops rumur with its own
       message (11,971, 4,446 and 219,215 states). The two-hit stop fires
       only with the table invariant left out, because that invariant sees a
       second entry first
     - closed (1130eea)
   * - W21
     - A variant B downlink start after ``init_done`` and before
       ``REMAP_CONTROL`` bit 1 read its block and sent frames, before the
       host had restored the table.
     - The downlink engines stay in reset until the release, as the links
       do, and a start is ignored.
     - ``dl_release`` (fails at 3a660a2 with 12 checker failures, passes at
       619bc42), the guide's ``downlink-held`` in ``guide_b``
     - closed (619bc42)
   * - W22
     - The table's restore was tested under bursts of traffic only, with no
       reset under full load, and the scheduler's unit testbench had no core
       reset in the middle of a copy.
     - ``remap_load_resets`` and ``remap_load_resets_b`` run full load
       through a soft reset, a PLL 1 lock loss and a device reset with the
       host's restore, each aimed at copies. ``sched_remap_cut`` resets the
       core 1 to 15 cycles into a copy.
     - ``make remap-test``, ``make remap-long``, ``make sched-test``; the V2
       bad copy fails ``remap_load_resets`` (18 checks) and
       ``sched_remap_cut``. The bench host reads the 16 entries about 12 µs
       before the device reset and writes back what it read, as software
       will, so copies made under load are restored (8 and 9 entries in A,
       6 and 10 in B, seeds 1 and 2). The three resets fire at a copy grant
       that the bench sees, so each meets a copy in flight on any seed and
       size, and a reset that does not is a failed check.
       ``remap-restore-plant`` (entries read as free) and
       ``remap-placement-plant`` (resets at the commit) must fail
     - closed for the restore (e17cc83) and the placement of the resets
       (fa9a04d): ``remap_load_resets`` passes at release size in the
       release run of f0556cf (1,386,313 checks in A, 1,037,478 in B), seed
       1 only
   * - W23
     - Upsets of link FIFO characters and of the downlinks' frame FIFO
       entries were corrected, or ended their packet or frame, without a
       count.
     - The receive FIFO is counted on ``clk_core``. The transmit and frame
       FIFOs, decoded on ``clk_link``, cross through ``swb_upset_cross`` (a
       3-bit Gray count per kind, two flip-flops, the difference on
       ``clk_core``), listed in the crossing table. Slot counts are 4 bits
       and the host's sum 7 bits, so the counters stop at 0xFFFFFFC0.
     - ``link-test`` (planted upsets with exact counts, a Gray and a
       three-per-sample assertion), ``dl-test`` (five single and one double
       frame FIFO upset), ``host-test``. Copies without the counts fail
       ``link-test`` and ``dl-test``, and a binary count fails the Gray
       assertion
     - closed (bdb4559, 80e03f0). Scenarios ``upsets`` (A) and
       ``dl_upsets`` (B) plant single upsets in a link receive and transmit
       FIFO and the downlink frame FIFOs and two uncorrectable words in one
       cycle at the top level (``BUFFER_CORRECTED`` 4 and 8,
       ``BUFFER_UNCORRECTABLE`` 2), with bad copies that miss a count
       (e17cc83). ``dl-test-bug`` sees the Gray assertion fail on a binary
       count, and ``link-test-bug`` the three-per-sample assertion on a stuck
       upset sample. Characters that a FIFO clear discards, and upsets found
       while the core side is in reset, are not counted
   * - W24
     - The top-level SRAM models judge contention at the SRAM pins only,
       from 50 ps and with the output skew delaying our drivers. A clock 36
       fine steps late overlaps by 20 ps there and passes ``traffic``.
     - The read-to-write bound at the FPGA pins is simulated by the unit
       testbench, whose late-phase run must fail. ``sram-top-plant`` carries
       a copy with the clock 38 steps late, which shows 228 contentions.
     - ``sram-test``, ``sram-top-plant``; since 16894a9 the top-level board
       model counts overlap at the FPGA pins and at the SRAM pins from exact
       edge times (a 24 ps overlap is caught) and ``make board-runs`` must
       see 32 steps fail at the FPGA pins alone
     - closed at the top level (16894a9) for Verilator RTL runs. Netlist
       and Icarus runs still recover our drive from the bus values
   * - W25
     - No document told host software how to bring the bridge up and run it,
       and nothing tied a driver's register sequences to the RTL.
     - ``doc/host_guide.rst``, whose sequences the scenarios ``guide`` and
       ``guide_b`` read from the document at run time. The first run showed
       the draft reading ``PORT_PACKETS(2)`` as 4, where commands refused
       for the window are not counted.
     - ``make guide-test``, ``make guide-bad`` (a copy with one bit changed
       must fail), ``tests/test_host_guide.py``. A read written ``-`` checks
       nothing
     - closed (7dcfe9d, 16a0c34)
   * - W26
     - Two runners that shared a build folder compiled one bench at once, and
       both builds failed.
     - ``tests/run_top.py`` takes a file lock around each bench build. One
       scenario and seed must still not run twice at once.
     - two runners started together on an empty folder: one build, both
       pass
     - closed (3bc205d)
   * - W27
     - On the off-nominal board the scrubber started right after the
       power-up initialisation, at the default trims, and its first 57 reads
       decoded garbage (counted and logged as uncorrectable; a wrong single
       error would have been written back with valid check bits). A scrub
       request held over a line test was granted 62 cycles after it, while
       ``memory_valid`` was clear.
     - Scrub reads start with the link release (``scrub_disable`` or no
       release holds them), so none reads with trims that the host has not
       scanned. Trims are no longer refused for a running scrubber.
     - scenarios ``bringup``, ``bringup_b`` and ``bringup_reinit_wait``,
       which failed on these reads before the change; ``make host-test``
     - closed (d0953ed)
   * - W28
     - A fix or remap copy queued before a test run would be let out after
       the re-initialisation, acting on a word the run had overwritten or
       committing a table entry while the host restores the table.
     - The fix queue and the remap policy are held clear while the test
       engine owns the bus, when the scheduler is idle.
     - nothing planted: no bench queues a fix or a copy before an engine run
     - fixed (d83a0a2), not tested
   * - W29
     - With the test engine bound to the core region, variant A seed 1 of
       d83a0a2 stayed 30 minutes in the static placer's strict legalisation,
       which has no way out when a cluster finds no valid site in its
       region. The same seed with the engine free, or with a wider core,
       legalised at once.
     - The floorplan leaves the engine's flip-flops free
       (``u_sram.u_test.*``).
     - every seed of the release run
     - every seed of both images legalised and routed in the release run of
       f0556cf. In the run of f6fea18 variant A seed 4 stayed 54 minutes in
       the same step, and with the core region widened to x 26 to 99 and y 1
       to 45 it legalised at once (c2fb5b5, ``runs/pnr_legalise_f6fea18``).
       In the run of 91ac872 A seed 3 and B seed 4 stayed in it with the
       wider core, and the cause is W34. Closed with W34
   * - W30
     - At release size each train of ``remap_load_resets`` had eight words,
       as many as the policy's candidates, so one stuck word of the shared
       area tracked beside a train evicted its words one by one and the
       train asked for no copy, and variant A's device reset met none.
     - Trains of six words at every size, and the scenario builder refuses
       a train that leaves fewer than two candidates free.
     - ``tests/test_remap_scenarios.py`` (an eight-word train asks for no
       copy in the model and is refused), ``make remap-long``
     - closed (de39d01): ``remap_load_resets`` at release size passes in
       the release run of f0556cf
   * - W31
     - The reply queue compared its pointer difference with an unsized
       parameter, so the difference was taken in 32 bits. Once
       ``reply_tail`` had wrapped past 511 and ``reply_head`` had not, a
       full queue was not seen, the port went on taking commands and the
       tail overwrote waiting replies.
     - The difference is taken in 9 bits. ``scripts/check_widths.py`` (in
       ``make lint``) fails on any add, subtract, multiply, negate or left
       shift that a comparison, a case or an assignment widens past its
       operands. It found no other such term in the RTL.
     - ``reply_wrap`` and ``reply_burst`` in ``make top-ci`` (both fail on
       the port before the change), ``tests/test_check_widths.py``
     - closed (d341a3d): both scenarios pass at release size in the release
       run of 90e4931
   * - W32
     - A slot reset, or a lost reply entry, aborts the port while the link
       is still in Run, and the link closes the begun packet with an EEP
       only after the slot clear. The port cleared its mark of the logged
       drop in between, so the cut packet was counted and logged twice.
     - The mark is kept through the slot clear and cleared by the closing
       EEP or when the link next enters Run.
     - ``reset_slot_cut`` and ``reset_slot_cut_queued`` in ``make top-ci``
       (counts 1 and n = 1, c = 1 exactly; both fail on the port before the
       change). ``slot-test`` "lost reply entry inside a write" (count 1
       exactly, 2 on the port before the change)
     - closed (d341a3d): both scenarios pass at release size in the release
       run of 90e4931. The slot bench case came after that run
   * - W33
     - The release recorded the place-and-route command from a dry run with
       ``PNR_FLAGS`` cleared, while its runs took ``PNR_FLAGS`` from the
       environment, so an allow-fail option would have passed the command
       bar.
     - ``make pnr`` writes its command to ``command.txt`` and runs that
       file. The release stops when ``PNR_FLAGS`` is set, and the table
       judges every seed's ``command.txt``.
     - ``tests/test_release_table.py`` (an allow-fail option or a missing
       ``command.txt`` fails the bar, ``release.sh`` with ``PNR_FLAGS`` set
       exits 2)
     - closed (0aa2631): the release run of 90e4931 judged the
       ``command.txt`` of all eight seeds
   * - W34
     - The strict legaliser puts a flip-flop only into a tile whose other
       flip-flops share its clock and LSR, and it never moves them. Single
       flip-flops (fed on M) come after every LUT-FF pair, so a control set
       with few pairs in a full region found no tile of its own, and the
       legaliser's search for that cell never ended (A seed 3 and B seed 4
       of 91ac872, A seed 4 of f6fea18).
     - The floorplan leaves free every control set with fewer than one pair
       in four flip-flops in its region (1,381 flip-flops in A, 1,173 in
       B). ``make pnr`` stops a run that shows the strict legalisation alone
       for 15 minutes (``flow/legalise_watch.sh``).
     - placement of A seeds 1, 3, 5, 6, 7 and B seeds 1, 4, 5, 6, 7
       (``runs/pnr_legalise_91ac872``), ``tests/test_legalise_watch.py``
     - closed (90e4931): every seed of both images left the step in the
       release run of 90e4931, and the guard did not act

Corrections to the plan's figures
---------------------------------

These change no design decision but correct figures that verification uses.
Each is derived in the specification.

- The plan bounded the read reply latency at 27 µs by adding a whole write
  packet of the same slot. At the start of the interval every earlier command
  of the slot has issued, because replies leave in order and only after their
  command issued. The read bound is about 9 µs, and the write reply (about
  34 µs) is the binding case. The 512-byte write limit is what keeps it under
  40 µs.
- The requirements' 480 MB/s worst case adds to 320 MB/s of payload. It is bus
  traffic, with each partial write counted twice.
- The plan's link budget still named a 2048-character receive FIFO after R10.
  It is 1024 characters.
- An unaligned 512-byte write spans 65 words, not 64, so the write buffer
  holds 15 such packets.
- The scheduler has SEL and POP stages between ARB and ISS. With the entry
  index registered in POP the hazard table has 12 entries.
- The initialisation takes 58.25 ms at one word every fifth cycle, not
  11.7 ms at one word a cycle.

Model checking
--------------

Both Murphi models were checked with rumur before the scheduler RTL was
written, each configuration within five minutes. The remap copy was added to
the pipeline model while its RTL was written beside it (model at 5879a44,
first scheduler RTL at ad754cd), so for the remap the model did not come
first. Its decisions agree with the RTL as built. Their notes list what they
leave out (``model/murphi/README.rst``).

The pipeline model (``sched_pipeline.m``, ``make model-pipeline``) checks two
slots, two words of two lanes, one scrub, skid FIFOs of two and two spares of
the remap at a read latency of 4. It checks data, the memory image, one entry per word, one SRAM
access per cycle, write-backs only in reserved slots, one completion per
write, the queue's part of the ordering rules and the absence of deadlock.

The message model (``slot_messages.m``, ``make model-messages``) checks two
slots on two words with the request and credit channels, completions, read
returns, the read flush and link drops. It checks data, order, ownership,
credits, unexpected messages and deadlock.

.. list-table::
   :header-rows: 1

   * - Model and configuration
     - States
     - Time
     - Result
   * - pipeline, three slot requests, no flip
     - 2,908,949
     - 101 s
     - no error
   * - pipeline, two slot requests, one single or double flip
     - 855,973
     - 27 s
     - no error
   * - pipeline, two slot requests, one copy
     - 2,171,489
     - 72 s
     - no error
   * - pipeline, one slot request, two copies
     - 289,905
     - 10 s
     - no error
   * - pipeline, one slot request, one flip, one copy
     - 367,621
     - 11 s
     - no error
   * - pipeline, one slot request, one copy, one reserve request
     - 106,509
     - 2 s
     - no error
   * - messages ``links``, two commands a slot, one drop a slot
     - 5,164,268
     - 99 s
     - no error
   * - messages ``faults``, two commands a slot, one scrub, one double flip
     - 2,623,191
     - 51 s
     - no error

Every planted fault is reported by the verifier (``make
model-pipeline-bugs``, ``make model-messages-bug``).

===== ==================================================== ============
Fault What is planted                                      Finding
===== ==================================================== ============
P1    no compare against the entry in SEL                  R1
P2    a write may land in the cycle of MRG                 R2
P3    no write-back of a full mask on an uncorrectable     R6
      word
P4    scrub or fix write-back only when corrected          R2
P5    a head judged in the cycle after its grant           D5
P6    the write in SEL does not count as a member of its   D5
      entry
P7    the write-back goes to the logical word              V1
P8    the write-back looks the word up again               V1
P9    the copy commits at its grant                        none
P10   the copy commits at DEC                              none
P11   a clean copy skips its write-back                    V4
P12   a re-copied word takes a second entry                V5
P13   no reserve guard in SEL                              V3
P14   a read is not stalled by a copy of its word          none
M1    a write passes an earlier read of the same word      R3
M2    ``rf_ack`` while a read of the slot is in flight     R5
M3    a read granted while its word has a hazard entry     none
===== ==================================================== ============

What the models found and what their writers decided is stated in the
specification: the compare and judgement ahead of ARB with the grant kill,
the merge window, merges only into read-modify-write entries, the write-back
rules of an uncorrectable word, the symmetric wait between the two channels of
a slot, and the meaning of a credit during the flush. Liveness beyond deadlock
freedom was not proved, because rumur's liveness check did not finish within
the five-minute limit.
