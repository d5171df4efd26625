Top-level testbench
===================

The testbench ``swb_tb_top`` (``tb/top``) puts ``swb_top`` on a model board:
eight SpaceWire nodes on the link pins, an SPI host, and two 1Mx36 NoBL SRAMs
behind a model of the board delays. It touches the design only through the
ports of ``swb_top`` and the issue trace that the scheduler writes itself, so
the same bench can later run the synthesized netlist. It runs in Verilator 5
(``--binary --timing``) and in Icarus (``-g2012``).

The runner ``tests/run_top.py`` does one case in four steps:

- ``python3 -m swbmodel.gen`` writes the scripts, ``run.params`` and
  ``scenario.json`` into the run directory,
- the bench is built once for each simulator and parameter set, under
  ``build/top/<sim>/``,
- the simulation reads the scripts and writes ``link<i>.rx``, ``spi.rx``,
  ``sram.log``, ``sram.img`` and ``issue.trc`` into the same directory,
- ``python3 -m swbmodel.check`` compares them with the model.

A case passes only if the simulation prints ``PASS swb_tb_top`` with exit
status 0, its log holds no ``WARNING`` line, and the checker exits 0. The
runner prints one ``PASS`` or ``FAIL`` line a case and ``N passed, N failed``
at the end.

Builds and run directories go under ``build/top`` of the checkout, and
variant B under ``build/vb``. Several people share that folder, so a run can
be moved elsewhere with the environment variable ``SWB_TOP_BUILD`` or the
runner's ``--build`` option (variant B then goes to its ``vb`` folder). The
``top-*`` targets, slow copies included, follow ``SWB_TOP_BUILD`` as well.
Two runners on one folder take turns to build a bench, through a file lock
(``build.lock`` in the build area), and the second finds the bench built.
Before the lock, ``make guide-test`` started beside ``make top-ci`` in a fresh
clone compiled into the same object directory and failed its build. With the
lock, ``guide`` and ``smoke`` started together on an empty folder built the
bench once and both passed. Two runners of the same scenario and seed still
share a run directory and must not run at once.

Every run is started with ``+sram_turnaround_check``. The SRAM controller then
prints a warning and counts every read presented in the cycle after a write,
and the bench adds that count (``dut.u_sram.turnaround_reads``) to its errors.
A netlist run has neither the counter nor the warning. There the same fault
shows as contention at the SRAM pins, which the SRAM models check in every
run (see SRAMs and board).

Models
------

.. list-table::
   :header-rows: 1

   * - Model
     - File
     - Errors it reports
   * - SpaceWire node, one a link
     - ``swb_tb_spw_node.sv``
     - a parity error followed by another bit before the disconnect, escape
       and credit errors of the bridge, an FCT beyond 56 characters, an FCT or N-char in the wrong state, a time-code, D and S
       moving together followed by more bits, bits faster than 11 Mb/s before
       Run, unknown levels, script errors
   * - SPI host
     - ``swb_tb_spi_host.sv``
     - a register read that differs from the script, unknown MISO in a frame
   * - SRAM chip, two
     - ``swb_tb_sram_chip.sv``
     - contention at the SRAM pins and at the FPGA pins, setup and hold of
       every input, unknown control, address or write data on an access, more
       than 256 words with stuck bits, part figures out of order
   * - SRAM pair and board
     - ``swb_tb_sram.sv``, ``swb_tb_transport.sv``
     - the two chips seeing different accesses, one chip clock missing, a
       negative return delay, a bad fault plusarg
   * - HDLC receiver, one a downlink (variant B)
     - ``swb_tb_hdlc_rx.sv``
     - a forwarded clock phase other than 50 ns, data that changes less than
       40 ns before or 10 ns after a rising edge, unknown data, a frame that
       shares its opening flag, script errors
   * - Top
     - ``swb_tb_top.sv``
     - time-out, unknown control outputs after reset (four-state runs)

SpaceWire node
~~~~~~~~~~~~~~

Each node follows the link state machine of ECSS-E-ST-50-12C (exchange level, clause 8)
with LinkStart set, so it starts its link whenever it can. It sends at
10 Mb/s until Run. Once in Run it measures the bridge's bits and follows it to
200 Mb/s. The node's bit clock has its own offset, drawn from the seed between
-80 and +80 ppm, plus a drift of 20 ppm with a period of 300 µs.

The receiver takes every change of D or S as one bit. It reads the lines 1 ps
after they move, because the register models behind the pins can glitch for
zero time. It finds the first NULL in the bit stream, then decodes and checks
characters. Disconnect is detected after 850 ns without a bit, on a 100 ns
timer tick. D and S moving together is accepted once if the line then goes
silent, since a transmitter that resets may clear both lines at once.

A reset that clears D and S can also move one line alone, which the node
receives as one more bit. That bit can break the parity, or complete a
character that was never sent. The node applies two rules to cover this.

- A parity error followed by silence until the disconnect is the end of the
  link, and the node notes it in ``link<i>.rx``. Any bit after the parity
  error and before the disconnect is an error of the bridge.
- An N-Char is passed to the monitor only once the parity bit that covers it,
  the first bit of the next character, has matched. A character that is still
  waiting when the link fails is dropped, and a packet in progress is written
  as ``CUT``.

The node gives credit whenever its outstanding credit is 48 or less, so the
bridge always has up to 56 characters in hand unless the script says ``C 0``.
``DROP``, ``PERR`` and ``Y`` all end with the node resetting its own link.
After ``PERR`` this is needed, because the bridge stops at the bad character
and the node would otherwise pour its next packet into a dead link.

``B s t`` gives credit back by itself once the node has waited ``s`` ns
with characters to send and no credit from the bridge, or ``t`` ns after
the record. The node notes in ``link<i>.rx`` which of the two came first.
A script needs this record to send behind a ``C 0``, because a node whose
packet stalls never reaches its next record. ``C 2`` withholds credit like
``C 0`` until the link next leaves Run, and then gives it again, so that the
link can restart after a slot reset. A packet that ends with
``HOLD`` gets no end marker, so the bridge holds an open packet while the
node sends NULLs.

Downlink receiver
~~~~~~~~~~~~~~~~~

With ``VARIANT`` = "B" the bench puts an HDLC receiver on slots 6 and 7
instead of a SpaceWire node. It samples ``link_d_out`` on the rising edge of
``link_s_out``, reading both lines 1 ps after they move as the node does. It
hunts for a flag, removes the zero after five ones, and ends a frame on a flag
or on seven ones. Frames go to ``dl<k>.rx`` with the FCS as received, so the
checker judges the FCS. A phase of the forwarded clock longer than 1 µs is
taken as a stopped clock and not checked. The receiver also drives the stop
request on ``link_d_in`` from ``dl<k>.stim`` and ties ``link_s_in`` low.

The receiver counts as traffic for the end of the run only while it holds
more than a flag's worth of bits, because the flags between frames never
stop.

Two more duties reach past the pins, so a netlist run (``SWB_NETLIST``) and
the receiver's selftest leave them out:

- ``G 1`` in ``dl<k>.stim`` holds back the scheduler's grants to the
  downlink, and ``G 0`` lets them go. The receiver forces ``nonempty`` of the
  slot's read skid FIFO in ``u_sched`` low, so the reads wait there. The force
  is released while the slot's ``rf_req`` is high, because the flush drops
  only the reads that the scheduler sees. Both records are logged as comments
  of ``dl<k>.rx``.
- The receiver of downlink 0 logs every level of ``irq_n`` as ``I t v`` (ns
  and level) in ``irq.rx``. The checker reads it in every variant B run and
  fails a run without it.

SPI host
~~~~~~~~

The host runs mode 0 at 20 MHz with the assumed host figures of the SPI
timing table in the interface note, at their minimum:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - SCK period
     - 50 ns
   * - chip-select setup
     - 25 ns (``+spi_css_ns``)
   * - chip-select hold
     - 25 ns
   * - last rising edge to rising edge 1 of the next frame
     - 200 ns (``+spi_gap_ns``), plus a random part of one ``clk_core`` period

The random part moves rising edge 1 through every phase of ``clk_core``. A
frame is never repeated, so ``spi.rx`` has exactly one ``S`` line for every
frame of the script.

The ``K`` record reads a register as ``R`` does and keeps the value in one
of 16 slots, and the ``U`` record writes a register with the value kept in a
slot. With them the host can write back what it has read, as software does
when it restores the remap table. ``spi.rx`` logs them as a read and a
write, and the checker gives each ``U`` write the value of the read line of
its ``K`` frame.

The ``P`` record polls a register. The host reads it until a frame that is
not marked not-ready returns the value under the mask, and logs the whole
poll as one line ``P a n t`` (reads and end time, decimal) instead of ``S``
lines. Every generated script starts with a poll of ``STATUS`` for the
initialised bit, 20 µs after the expected end of the initialisation at five
core cycles a word, so the setup frames never meet a not-ready bridge however
long the initialisation takes. The checker places the later frames in time
from the logged end. The check of a read waits for the next frame's status,
and a read reported there with bit 3 or 4, or made while not ready, is not
compared.

SRAMs and board
~~~~~~~~~~~~~~~

Each chip registers address and control on its own clock, drives read data
two clocks after the address and captures write data two clocks after it.
``ADV`` continues a linear burst, although the bridge never uses it. Byte
write enables are taken with the address. Reads see writes still in the
pipeline, as the real parts do. The chips start with random contents drawn
from the seed.

The chip timing is the set of assumed figures of the SRAM interface timing
note (tKQ 3.2 ns, tKQX 1.5 ns, tKQLZ 1.0 ns, tKQHZ 3.0 ns, tOEQ 3.2 ns, tOELZ
0, tOEHZ 3.0 ns, tS 1.5 ns, tH 0.5 ns). Outside a valid window the pins carry
X in Icarus and the inverted word in Verilator, so a sample at the wrong time
gives wrong data in both.

The records of ``flips.stim`` are applied at their time. A flip is XORed into
the stored word once. A stuck bit is forced into the stored word from then on,
at every write and flip, so reads and the image both show it, while the log
shows each write as it was on the pins.

Board delays
~~~~~~~~~~~~

The board is modelled in one time frame, counted at each pin from the moment
our outputs reach it. Address, control and the forwarded clocks therefore
reach the chips undelayed, and our DQ drivers, data and enable, arrive the
output skew sk later. A negative sk delays the other outputs by −sk instead.
The SRAM outputs take the rest of the round trip, tCO + 2 fl (less −sk when sk
is negative), back to the FPGA side of the bus, where the input registers see
them in the time of ``clk_core``. The input registers see the word a further
``SRAM_DQ_DELAY`` taps later through the delay model of ``rtl/sim``. With the
nominal figures the return delay is 5.2 ns and the input delay 3.18 ns.

Every figure can be changed by a plusarg, in ps:

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Figure
     - Default
   * - ``+board_tco_ps``
     - tCO of every FPGA output
     - 4000
   * - ``+board_flight_ps``
     - fl, each way
     - 600
   * - ``+board_skew_ps``
     - sk, lateness of our DQ drivers against the other outputs
     - 200, or 0 when tCO is 0
   * - ``+delayg_tap_ps``, ``+dq_tap_ps``
     - delay of one input delay tap, read by the DELAYG and DELAYF models
     - 25
   * - ``+sram_tkq_ps``, ``+sram_tkqx_ps``, ``+sram_tkqlz_ps``,
       ``+sram_tkqhz_ps``, ``+sram_toeq_ps``, ``+sram_toelz_ps``,
       ``+sram_toehz_ps``, ``+sram_ts_ps``, ``+sram_th_ps``
     - the part figures of both chips
     - as above

A named board is a file of these plusargs under ``tests/cases``. The runner
passes it with ``--board``, and ``scripts/sram_margins.py --board`` evaluates
the same file (see the SRAM interface timing note). The script takes sk as a
bound in either direction, while the bench applies it with its sign.

Planted faults
~~~~~~~~~~~~~~

The pair can plant one fault of each kind from time zero, for the line test
of the SRAM test engine. The log names each fault planted, and a bad value is
an error of the pair.

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Fault
   * - ``+fault_dq=<n>:<v>``
     - DQ line n (0 to 71, bit n of the 72-bit word) stuck at v. Written words
       store v there and reads return v on it
   * - ``+fault_addr=<n>:<v>[:<c>]``
     - address line n (0 to 19) stuck at v at chip c (0 or 1), or at both
       chips without c
   * - ``+fault_short=<n>:<m>:and``, ``+fault_short=<n>:<m>:or``
     - address lines n and m shorted, and both chips see the wired-AND (or
       wired-OR) of the two on both lines
   * - ``+fault_bw=<n>``
     - byte write line n (0 to 7) stuck high, so its lane never writes. Line n
       covers DQ 9n to 9n + 8, lines 0 to 3 on chip 0 and 4 to 7 on chip 1

The faults sit between our pins and the chips, so the log and the image show
the addresses and words as the chips saw them. ``make board-faults`` runs
``smoke`` with one fault of each kind (seven runs), and the normal checks
must fail each of them.

Contention
~~~~~~~~~~

Each chip's DQ pins are checked for overlap of our drivers and the SRAM's at
both ends of the bus. At the SRAM pins our drive arrives sk late and the
SRAM's at once. At the FPGA pins the frame is moved by tCO + fl, so our drive
shows at the same time and the SRAM's 2 fl late. Each overlap of non-zero
length is one error of that chip, measured between the exact times of the
two edges, and counts in the SRAM figure of the closing line, so RTL and
netlist runs fail on it alike. Two edges at the same instant do not overlap.

Our drive enables and data come from the RTL's pads in Verilator runs,
through a probe that the bench binds into ``swb_sram_io``. Verilator merges
the drivers of a bus net, so the net alone cannot tell them apart. Netlist
and Icarus runs have no probe and recover our drive from the FPGA side of the
bus with the returned word taken out. Icarus sees every differing bit as X,
while Verilator sees only the bits that we drive high over a low returned
bit, so a netlist run misses a word of zeros and any word covered by the
returned word. The FPGA side also shows our outputs tCO early against the
returned word. The recovered write data therefore holds the word of a
preceding read for tCO + 2 fl + tKQHZ + φ − T after our drivers turn on
(2.41 ns on the nominal board). A board with tCO + 2 fl above
T − tKQHZ − sk − tS (6.41 ns) fails on write data setup in those runs only.

At the end of the run the bench prints the drive windows, the widest overlap
and the closest hand-over at each end of the bus, for example (smoke, seed 1,
nominal board, at 16894a9)::

    SRAM: DQ driven 2220 times by the FPGA and 910 times by the SRAMs
    SRAM: SRAM pins: 0 contentions, widest 0.000 ns, closest hand-over 6.124 ns to the SRAMs and 2.988 ns to the FPGA
    SRAM: FPGA pins: 0 contentions, widest 0.000 ns, closest hand-over 7.324 ns to the SRAMs and 1.788 ns to the FPGA

A hand-over that overlaps is counted as contention and not as a hand-over.

Windows are counted for each chip. The hand-overs are the margins of the SRAM
interface timing note without jitter, with the skew of this bench, which
delays our drivers:

.. list-table::
   :header-rows: 1

   * - Pins
     - Write then read
     - Read then write
   * - SRAM
     - φ + tKQLZ − sk
     - T − φ − tKQHZ + sk
   * - FPGA
     - φ + tKQLZ + 2 fl − sk
     - T − φ − tKQHZ − 2 fl + sk

A read in the cycle after a write is seen at the SRAM pins. The SRAM turns on
through ``sram_oe_n`` at the clock edge at which our drivers turn off, and
the skew makes the two overlap by 0.2 ns. Without the skew they would switch
at the same instant and no overlap could be seen.

An undriven bus reads 0 in Verilator, and a word of zeros is a clean
codeword, so a read sampled before the SRAM turns on would pass unseen. Where
the probe shows that neither side drives, the bench floats each chip's half of
the bus to ``15A`` in every 9-bit lane, which the decoder reports as
uncorrectable. Netlist and Icarus runs keep the plain bus.

Off-nominal board
~~~~~~~~~~~~~~~~~

``tests/cases/board_late_read.txt`` is a board on which the release 3.1
setting of 23 steps and 127 taps fails reads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Nominal board
     - ``board_late_read``
   * - tCO
     - 4.0 ns
     - 5.0 ns
   * - fl
     - 0.6 ns
     - 1.0 ns
   * - sk
     - 0.2 ns
     - 0.2 ns
   * - tap
     - 25 ps
     - 60 ps

The round trip grows by 1.8 ns and the input delay at 127 taps by 4.45 ns, so
the word of a read reaches the input registers 0.92 ns after its capture edge.
The margin script (``--board``) names 16 steps and 55 taps for this board,
inside its hand-over bound of 22 steps, with 3.74 and 3.75 ns to the two
edges of the read window once the jitter and the input register setup and
hold are counted. ``make board-late-read`` runs ``smoke`` at both pairs, the
second from a copy of ``rtl/`` whose ``swb_top`` defaults are changed to the
script's pair. Seed 1, at 16894a9:

.. list-table::
   :header-rows: 1

   * - Pair
     - Result
     - Closest hand-overs, SRAM pins
     - Closest hand-overs, FPGA pins
   * - 23 steps, 127 taps
     - fails, 664 of 18,153 checks. 455 of 492 decodes of the design differ
       from the word read at the SRAM pins, and 60 of 64 reply bytes and 33
       image words are wrong. No contention at either pins
     - 6.124 ns to the SRAMs, 2.988 ns to the FPGA
     - 8.124 ns to the SRAMs, 0.988 ns to the FPGA
   * - 16 steps, 55 taps
     - passes, 18,312 checks, no contention at either pins
     - 4.504 ns to the SRAMs, 4.608 ns to the FPGA
     - 6.504 ns to the SRAMs, 2.608 ns to the FPGA

The pairs are static parameters here. Once the host sets the trims, the same
board file serves the bring-up scenarios.

End of run
----------

The run ends once every node and the SPI host have finished their scripts,
every flip has been applied, ``run_ns`` from ``scenario.json`` has passed, and
no link has received anything for 20 µs. Scripts still running at
``timeout_ns`` fail the run. The device reset is held for 1 µs at the start.

Resets
------

Link resets come from the node (``DROP``, ``PERR``, ``Y``) and core and slot
resets from SPI writes, so the scripts cover them. A device reset in mid-run
and a lock loss of either PLL cannot be written in a script. The bench takes
them as plusargs, and the runner passes them on when ``scenario.json`` holds
keys of the same names:

.. list-table::
   :header-rows: 1

   * - Key
     - Effect
   * - ``rst_pulse_at_ns``, ``rst_pulse_ns``
     - ``rst_n`` low at that time for that long (default 2 µs)
   * - ``pll1_loss_at_ns``, ``pll2_loss_at_ns``, ``pll_loss_ns``
     - ``LOCK`` of the PLL model forced low for ``pll_loss_ns`` (default 2 µs)

The lock loss reaches inside ``swb_top``, so a netlist run, compiled with
``SWB_NETLIST``, leaves it out. The scenarios ``reset_device``,
``reset_pll1`` and ``reset_pll2`` set them (see the model note).

A reset can also be started at a copy instead of a time. The key
``copy_resets`` of ``scenario.json`` holds, for each of ``device``, ``pll1``
and ``soft``, the fields below, and the runner passes them as
``+KIND_copy_FIELD`` and drops the fixed time of that reset. The bench takes
a rise of the scheduler's ``copy_active`` as the grant of a copy. It stays
high until the commit, about 100 ns later.

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - ``after_ns``
     - grants count from this bench time
   * - ``count``
     - the reset follows the Nth grant (default 1)
   * - ``delay_ns``
     - time from the grant to the reset (default 20 ns, 0 for the soft reset)
   * - ``at_commit``
     - 1 runs the delay from the commit instead, which misses the copy
   * - ``within_ns``
     - no grant this long after ``after_ns`` is a bench error (default 20 µs)

The soft reset is an SPI write, so the script marks it as an ``H`` frame
(``H a d``). The host stops that frame before its last rising edge and waits
for the bench, which releases it at the grant. The request then reaches the
core about 45 ns later, while the copy is still in flight. ``spi.rx`` logs
``H a t`` with the time of the released edge before the frame's ``S`` line,
and the checker times the frame from it. The bench writes one line per
placed reset to ``copy_resets.rx`` (kind, grant time, reset or request time,
``copy_active`` at that time), and the checker takes those times in place of
the generator's estimates. This needs ``copy_active`` inside ``swb_top``, so
a netlist run fails a scenario that asks for it.

Buffer and FIFO upsets are planted the same way, at the sites that three
keys name:

.. list-table::
   :header-rows: 1

   * - Key
     - Sites
     - Decoded as
   * - ``upset_slot`` N
     - one data bit and one mask bit of the first entry that slot N writes
       into its write buffer, in the cycle after the write. In variant B also
       one bit of the first word that each downlink writes into its read
       buffer
     - corrected
   * - ``upset_fifo_slot`` N
     - one bit of the first character of link N's receive FIFO and of its
       transmit FIFO. In variant B also one bit of the first character of
       each downlink's frame FIFO
     - corrected
   * - ``upset_double_slot`` M
     - two data bits and two mask bits of the first write-buffer entry of
       slot M
     - uncorrectable, both in one cycle

A FIFO character is flipped half a write clock after the edge that moves the
write pointer past it. The reader sees that pointer two of its own edges
later, so the character has not been fetched. The run fails if a site was
never reached. The bench also adds up the upset counts that every slot
reports to the host (``slot_buffer_corrected`` and
``slot_buffer_uncorrectable`` of ``swb_top``), and fails the run when a
slot's sums differ from the sites planted in it, or when the double upsets
were not reported in one cycle. The host adds the same reports, so the final
reads of ``BUFFER_CORRECTED`` and ``BUFFER_UNCORRECTABLE``, whose expected
values the generator sets from the scenario, check the sum across slots.
The word of the double upset is never sent to the scheduler, so the checker
leaves it out of the first write of slot M and expects status 0x10 in that
write's reply. A netlist run cannot reach the buffers and fails when any of
the keys is given, and the emulator does not run these scenarios.

``upsets`` (variant A) and ``dl_upsets`` (variant B) plant all three kinds.
In ``make top-ci`` at 26524bc ``upsets`` passed 18,290 checks with
``BUFFER_CORRECTED`` 4 and ``BUFFER_UNCORRECTABLE`` 2, and the bench printed::

    TOP: upsets reported per slot, corrected 2 2 0 0 0 0 0 0, uncorrectable 0 0 2 0 0 0 0 0, at most 2 uncorrectable in one cycle

In ``make vb-top`` at the same commit ``dl_upsets`` passed 17,558 checks
with 8 and 2, reported per slot as corrected 2 0 2 0 0 0 2 2 and
uncorrectable 0 0 0 2 0 0 0 0. The bad copies U_pair and U_receive of
``make remap-plant`` fail ``upsets`` (see Remap, Bad copies). The saturation of the counters at 0xFFFFFFC0 is not
reached in any run.

Reply queue and cut packets
---------------------------

Four scenarios check the reply queue of the transaction port and the count of
packets that a slot reset cuts. Each uses one link, and the other nodes stay
idle in Run. They run on the CI bench (1,024 words) and have no long size,
because the queue and FIFO depths set their sizes.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Traffic
     - Checks
   * - ``reply_wrap``
     - link 0 fills memory and reads 4 bytes at a time with credit open until
       300 replies have left, so the 9-bit queue pointers stand beyond 256.
       Then ``C 0`` stops the replies, and ``B 10000 1500000`` gives credit
       back after a 10 µs credit stall or 1.5 ms. Meanwhile 420 reads of 1 to
       8 bytes go out back to back
     - every reply once, in order, with its own transaction ID, length and
       data. A credit stall of at least 10 µs must come before the last of
       the 420 reads (``queue.credit_stall``), and no more reads may leave
       the node before it than the bound below (``queue.stall_bound``)
   * - ``reply_burst``
     - link 0 fills memory and takes 300 replies of 4-byte reads as in
       ``reply_wrap``, then streams a 4,409-byte read and 340 one-byte reads
       with its credit open
     - every reply in order with its own data, and the bars of the full-load
       scenarios from ``link<i>.tim``, among them the longest credit stall
       of 2 µs
   * - ``reset_slot_cut``
     - link 3 sends the first 100 data bytes of a 500-byte plain write and
       holds the packet open. About 40 µs later the host sets
       ``LINK_CONTROL(3)`` to 0x3 and 20 µs after that back to 0x1. After the
       restart the link reads and writes its area
     - ``PORT_ERRORS(3)`` bits 31:24 grow by exactly 1 between the setup
       read and the final read (``slot_cut.cut_count``), the log holds
       exactly one kind 3 entry for link 3 (``slot_cut.log``),
       ``LINK_STATUS(3)`` bits 15:8 do not change (``slot_cut.discarded``),
       and the reset checks of ``reset_slot``
   * - ``reset_slot_cut_queued``
     - as ``reset_slot_cut``, with ``C 2`` followed by a 2 KB read and 255
       short commands (one-byte reads, and an 8-byte write every 16th and
       last), so 256 replies wait. The 500-byte write is then sent whole, and
       the port stops at its header. One 8-byte write waits whole in the
       receive FIFO behind it
     - a count of 1 and one kind 3 entry as above, and ``LINK_STATUS(3)``
       bits 15:8 grow by 1. Of the commands that reached the bridge and got
       no reply, the last n + c (the two increments) must leave no word in
       the trace, and every write before them must issue whole
       (``slot_cut.no_effect``, ``slot_cut.taken_whole``)

The bound of ``reply_wrap`` counts what the bridge can hold while no reply
can reach the node, from the sizes of Link buffers and credit in the
specification:

.. list-table::
   :header-rows: 1

   * - Term
     - Reads
   * - reply queue
     - 256
   * - receive FIFO, 1,024 characters of 14-character reads
     - 73
   * - transmit FIFO, 1,024 characters of 15-character replies (one-byte
       reads)
     - 68
   * - replies within the 56 characters of credit that the node had given
     - 4
   * - the reply that the port is building
     - 1
   * - total
     - 402

A bridge that stops at 256 replies stalls the node after at most 402 of the
420 reads. The count is taken from the ``S`` records of ``link0.tim`` that
come before the start of the first credit stall of at least 10 µs.

The held packet makes the slot reset meet the port in the middle of a packet
however far the generator's estimate of the node's timing is off, because the
pause lasts 200 µs. In the queued case the 2 KB reply holds the head of the
queue, since it is longer than the transmit FIFO and the node gives no credit.
The queue therefore holds that read and the 255 commands behind it, so the
port takes the header of the 500-byte write and waits. The slot reset then
cuts that write (c = 1) and discards the whole write behind it (n = 1). Note
that the interface note counts a reply on the line as one that has not left.
A design that frees its entry when the reply starts takes the 500-byte write
as well, and the run then shows other counts.

In ``reply_burst`` the node had sent the long read and 332 one-byte reads
when the long reply ended, four more than 256 entries and a full receive
FIFO hold. The scenario does not check this, because a few characters in
the receive path and the timing of the ``S`` records can account for it.

Remap
-----

Both images carry the spare-word remap, and every scenario runs on it. The
links stay in ErrorReset after the initialisation until the host sets
``REMAP_CONTROL`` bit 1. Every generated SPI script therefore polls
``STATUS`` for the initialised bit and then writes ``REMAP_CONTROL`` with 2,
which releases the links and leaves the policy off. A scenario with a device
reset polls and writes it again once the memory is initialised anew
(``reset_device``, ``load_reset_device``, ``dl_reset_device``). The emulator
holds its links the same way.

The scheduler writes the physical word of every access into the issue trace,
and adds the commit of a copy (``M``) and the host's table loads (``T``).
The checker rebuilds the table from those records, keeps it through a core
reset and clears it at a device reset, which it recognises by the
initialisation that opens the next epoch. Against that table it checks:

- the physical word of every read, full write, write-back and retirement,
  which must be the table's translation at the grant. A copy writes back
  to the lowest spare that was free at its grant, and its commit must name
  that spare, the word and the spare it retires,
- the SRAM log at physical words and the data at logical words, so a
  partial write of a remapped word must read and write its spare (V1),
- a copy's write-back in every case, with the merged word re-encoded, or the
  word as read with its check bits XORed with 0x7F when it was
  uncorrectable and the mask not full (V4),
- no word in two spares and no access hitting two (V5), one copy at a time,
  and a load only before the first link grant of its epoch, with no copy
  waiting or in flight. Each load must match a ``REMAP_ENTRY`` write of the
  script,
- an access to the reserve decodes as refused (``R``), writes nothing and
  never reaches the pins, a read returns the error trailer and a write
  status 0x10,
- log kinds 4 and 6 with the spare fields, kind 7 for a refused decode and
  for a refused full write, and kind 5 for the policy's refusals, and the
  copy's decode in the EDAC counters. A refused full write has no decode
  line, so its entry is placed where a read granted in its cycle would
  decode, the most common grant-to-decode distance of the trace's plain
  reads. The kind 5 entries come some cycles after the decode that caused
  them, so they are matched in their own order, and when the script reads
  ``REMAP_LOG_LOST`` that many of them may be missing,
- at the end, the SRAM image at every physical word, spares included. A word
  that its spare replaced and a retired spare hold stale data, and only
  their stored word is compared.

The checker predicts the policy with the model's own rules. It feeds the
decodes of the trace, in trace order, to the model's candidate logic, with
the table of the trace and the ``REMAP_CONTROL`` and ``REMAP_POLICY`` writes
of the script placed in bench time through ``sram.tim``. A write that
changes the policy within 2 µs of a decode that it decides fails
``remap.policy_timing``, since their order is not known. A copy that the
policy does not give, or gives for another word first, fails the run, and so
does one that the policy gives and that is not granted within 4,000 cycles.
The cycle of a copy depends on the fix port and the waiting queue and is
free, so the checker compares only the order and the words of the copies.
A waiting copy counts against the free spares from its request to its
commit.

Every ``REMAP_ENTRY`` write that the host took is predicted as taken or
ignored, and a ``T`` record must follow exactly the taken ones
(``remap.load_taken``, ``remap.load_ignored``). A write is ignored after a
``REMAP_CONTROL`` write with bit 1 unless a device reset lies between them,
when it would put a word of the reserve in use or a word that another spare
holds in use, and while a copy waits or is in flight (from the decode that
requested it to its commit). A write within 2 µs of the start or end of a
copy, or of a table change that decides a duplicate, is not judged.

Final reads of ``REMAP_STATUS`` (bit 16 left out), ``REMAP_ENTRY(j)`` and
``IRQ_STATUS`` bits 24 to 26 are compared with the table and the events at
the middle of their frame, and an event within 2 µs of that time allows
either value.

Variant B scenarios
-------------------

Every scenario writes its blocks with links 0 and 1 (plain writes of random
size) and waits for their replies before the host starts anything, unless it
says otherwise below. The host starts a block through ``DL_BASE``,
``DL_LENGTH`` and ``DL_CONTROL``, polls ``DL_STATUS`` until it is idle, then
reads ``DL_STATUS``, ``DL_FRAMES`` and ``IRQ_STATUS`` before and after a W1C.
Links 2 to 5 run their own traffic meanwhile. The checker frames the words
that the issue trace shows each engine reading and compares every frame at
the pins with that framing, bit for bit and FCS included. The short sizes run
in CI (``vb-top``) and the long ones at a release (``vb-long``).

.. list-table::
   :header-rows: 1

   * - Scenario
     - What it builds
     - What it shows
   * - ``dl_block``, ``dl_stop``, ``dl_error``
     - the first three scenarios, described in the model note
     - framing, early end on either stop, errors
   * - ``dl_frames``
     - rounds of a block on each engine, started together, each round as
       soon as both blocks have ended. One block per engine holds a 1-byte
       frame and a frame of 160 bytes (2,048 at release size)
     - the shortest and longest frame, back-to-back blocks, both downlinks at
       once, the line fed without a gap
   * - ``dl_wrap``
     - the mailbox writes the top four words of memory (12 at release size),
       then downlink 0 is started on a block 32 bytes (96) below the top that
       would wrap across address 0, and on one that crosses into the reserve
       by one word. Link 1 writes downlink 1's block, whose start lands a few
       microseconds after that reply, and the mailbox its last word
     - every access to the reserve refused (``MB_CONTROL`` bit 19,
       ``DL_STATUS`` 0x20 and the error interrupt, no read), and a block read
       with its new values
   * - ``dl_stop_phase``
     - four rounds with the stop input on downlink 0 and a host stop on
       downlink 1, aimed at the middle of frame 2, the middle of the last
       frame, just after the last frame, and the idle flag after a frame,
       then whole blocks. In the last of them downlink 1 sends six 1-byte
       frames, since the host can place its stop only to a few microseconds
     - early end at every phase, and no stale stop in the next block
   * - ``dl_stop_first``
     - a one-frame pilot block, then the bench holds the grants (``G 1``), both
       blocks are started, and the stop input and a host stop come before any
       word is read
     - early end before the first frame
   * - ``dl_irq``
     - five rounds of complete, early, format and error ends under different
       ``IRQ_ENABLE`` values (all, none, and single bits), each downlink's
       bits cleared by its own W1C
     - interrupts raised, masked and cleared, at ``IRQ_STATUS`` and ``irq_n``
   * - ``dl_format``
     - lengths of 2,049 and 0xFFFF, a last frame and a first frame one byte
       past the block end, one byte left where frame 3's length starts, a
       block that ends on its last byte without a zero length, and a frame of
       200 bytes (2,048 at release size)
     - every format error and the frames before it
   * - ``dl_uncorrectable``
     - a double flip in a word holding frame 3's length, in one holding its
       low length byte and first payload bytes, inside frame 2's payload,
       across frame 2's last
       bytes and frame 3's length, across the only byte of a 1-byte frame 2
       and frame 3, and across frame 2's last byte and frame 3's payload
     - the rule for an uncorrectable word, across two frames included
   * - ``dl_underrun``
     - after a pilot the grants are held, a block with one frame of 1,000
       bytes (2,048 at release size) is started, the grants are let go for
       3 µs and held again for 600 µs (1.2 ms)
     - an underrun reported as ``DL_STATUS`` bit 3, then a whole block
   * - ``dl_refused``
     - on downlink 0 a second start and the next block's ``DL_BASE`` and
       ``DL_LENGTH`` while a block runs, then a start with those values. On
       downlink 1 a host stop while idle, then a start and a stop in one write
     - starts refused while busy, settings taken at the start, stops ignored
   * - ``dl_reset_link``
     - a PLL 2 lock loss of 4 µs (10 µs at release size) in the middle of
       frame 2 of downlink 0, with downlink 1 started during it, while links
       0 to 5 run marked traffic
     - link-clock reset in mid-frame, then whole blocks on both engines
   * - ``dl_reset_core``
     - a PLL 1 lock loss of 10 µs in the middle of frame 2 of both downlinks,
       then both engines started in the host's first frames after it
     - core reset in mid-frame and the first start after it
   * - ``dl_reset_device``
     - ``rst_n`` low for 2 µs in the middle of frame 2 of downlink 0, a start
       of downlink 1 written while the memory is initialised again, then the
       block that link 1 writes once its link is back, started after that
       reply
     - device reset in mid-frame, a start refused before the initialisation
       ends, the first start after it
   * - ``dl_order``
     - downlink 0 reads a block while links 2 and 3 each send one masked
       write over 24 of its first words (56 at release size), which ends near
       the start. The offsets come from the issue trace of a bench run. Link 4
       writes downlink 1's block and then a flag, and the host reads the flag
       through the mailbox before it starts the block
     - the hazard table against a downlink read, and flag after data
   * - ``dl_release``
     - in its setup frames, before it writes ``REMAP_CONTROL`` bit 1, the
       host starts both downlinks on blocks that nobody writes, waits 40 µs
       and reads ``DL_STATUS``, ``DL_FRAMES`` and ``IRQ_STATUS`` as zero.
       Links 0 and 1 then write a block for each downlink, which the host
       starts after their replies
     - the engines held until the release, with no read and no frame, and
       blocks that run after it
   * - ``dl_upsets``
     - the blocks of ``dl_block``, with one flipped bit in the data word and
       one in the mask word of link 0's first write-buffer entry, and one in
       the first word of each downlink's read buffer (``upset_slot`` 0), one
       in the first character of link 2's receive and transmit FIFOs and of
       each downlink's frame FIFO (``upset_fifo_slot`` 2), and two in each
       word of link 3's first write-buffer entry (``upset_double_slot`` 3)
     - eight corrected upsets, two of them in one cycle of one slot, and two
       uncorrectable in one cycle, read as ``BUFFER_CORRECTED`` = 8 and
       ``BUFFER_UNCORRECTABLE`` = 2. The blocks and frames are those of
       ``dl_block``, and link 3's first write replies with status 0x10

The checker places every stop in time, the stop input from the ``S`` records
of ``dl<k>.rx`` and a host stop at the end of its SPI frame with the bench
host's timing. The stop then falls in one of these phases of its block:

.. list-table::
   :header-rows: 1

   * - Phase
     - Stop time
   * - before
     - ahead of the first frame's opening flag
   * - inside
     - inside a frame other than the last
   * - between
     - after a closing flag and before the next opening flag
   * - last
     - inside the last frame
   * - race
     - after the last closing flag

The rules the checker applies, beyond the model's framing:

- No frame of a stopped block opens more than 2 µs after the stop. The frame
  on the line at the stop ends with a flag and is counted.
- A block stopped before its last frame ends early (``DL_STATUS`` 0x04). One
  stopped in or after its last frame may end early or complete, because the
  interface note gives the stop and the end of the block no order there, but
  every frame is whole and counted either way.
- The phase is the one that the scenario aims at. A host stop is placed only
  to a few microseconds, so its aims are "inside or between" and "last or
  race".
- The frames of a block follow each other with one flag between them, so the
  next opening flag ends at most 1.6 µs after the closing flag before it.
- The first frame in line order that holds a byte of an uncorrectable word
  is aborted, unless those bytes are only its length field or only its first
  payload byte, when it is not started. It is not counted, and the block ends
  with an error.
- A forced underrun cuts exactly one frame with an abort and ends the block
  with ``DL_STATUS`` 0x08.
- After a PLL 2 lock loss each downlink shows one abort within 10 µs of the
  lock's return. The frame it cuts, if any, ends the block with an error. A
  block started during the loss may complete whole or end with an error
  before any frame, because the interface note does not say which.
- After a core reset ``DL_STATUS`` and ``DL_FRAMES`` read zero and no frame of
  the cut block opens more than 2 µs after it.
- A word that a link writes while the engine reads it holds its old or its
  new value. A block started after a write reply, a mailbox done or a flag
  that the host read is read with the new values, and the checker fails the
  run if the start did not come after that reply or read.
- ``IRQ_STATUS`` bits 16 to 21 follow the ends of the blocks that the host has
  seen finished and not cleared. At each such read, ``irq_n`` and the SPI
  status bit 2 are asserted exactly when ``IRQ_STATUS`` and ``IRQ_ENABLE``
  share a bit. With ``IRQ_ENABLE`` zero, ``irq_n`` stays high from 1 µs after
  the write, and no block's interrupt comes before its last frame has left.

Full load
---------

The full-load scenarios keep every line full in both directions and measure
the link rate criterion of the specification (Link rate) at the pins. The
runner passes ``+stream`` when ``scenario.json`` asks for it, and each node
then queues its next packet behind the current one, so the line carries no
NULL between packets. A streaming node drains its queue only before a mark,
so that the mark's time stays the end of the packet before it.

Every node writes ``link<i>.tim`` and the SRAM pair writes ``sram.tim``. Times
are in ns. The ready clock (``r``) runs only while the node is in Run with
credit out to the bridge, so time in which a node withholds credit is never
charged to the bridge.

.. list-table::
   :header-rows: 1

   * - Record
     - Meaning
   * - ``S t r k``
     - the end marker of the node's ``k``-th packet (counted from 0 over the
       ``P`` records) has left the node
   * - ``A t r``, ``Z t r``
     - first character and end of a received packet, one pair for every ``R``
       line of ``link<i>.rx``
   * - ``G t d``, ``C t d``
     - a gap of ``d`` ns of ready time inside a received packet, and a credit
       stall of ``d`` ns (characters queued in Run, no credit), both logged
       from 1 µs
   * - ``Q t r q ...``
     - every 10 µs: ready clock, demand clock (time in Run with characters
       queued), then the counts of data characters, end markers, FCTs, NULLs
       and NULLs sent with characters queued, then the received data
       characters, end markers, FCTs and NULLs
   * - ``M t s g w``
     - at the end: longest credit stall, longest gap in a reply on the ready
       clock, and longest gap in a reply in plain time
   * - ``c t`` (``sram.tim``)
     - SRAM clock edge ``c`` of ``sram.log`` happened at time ``t``, every
       1024 edges

The checker pairs the ``S`` records with the commands and the ``A`` and ``Z``
records with the replies, and writes ``bars.txt`` into the run directory with
one line per figure. A figure with a bar adds a check ``bar.<name>``, so a
missed bar fails the run, and the checker prints a ``PASS bar`` or ``FAIL
bar`` line for each. A missing or unparsable timing file fails the run.

- The load window runs from 20 µs after the last link's first command to the
  first link's last command, and must be at least 1 ms long.
- The rate is the N-Char bits of each direction in the window. Its share is
  taken of the line bits in the time the node was ready (forward: characters
  queued, return: a reply owed and credit out, less the latency of a reply
  that found the link owing nothing), less the FCT bits. It is judged over the
  whole window and over every 100 µs, in steps of 10 µs, in which the node was
  ready for at least half the time.
- The reply latency follows the requirements: from the end of the command or
  of the link's previous reply, whichever is later, to the first character of
  the reply, on the ready clock.
- The bus occupancy counts every access of the issue trace in the window by
  kind (the read and the write-back of a read-modify-write both count), and
  the scrub interval is taken between consecutive scrub grants.

The scenarios cut ``INIT_WORDS`` to 16,384 words (0.91 ms of
initialisation at five cycles a word), or to 4,096 (0.23 ms) for the reset
sweeps.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Traffic
     - Bars
   * - ``load``
     - every link, masked writes of 1 to 64 words with masks 0x01 to 0xFE into a
       shared 16 KB area and the link's own area, reads of 1 to 1,024 bytes,
       unaligned, sized so that the replies ask 1% more of the return line than
       the commands take of the forward line, plus 1,000 characters ahead.
       Every 40 commands a 64-byte data write, whose flag the next link writes
       after an ``L`` wait for its reply, and reads of a flag and its data.
       ``SCRUB_INTERVAL`` 64
     - all of the Link rate table except the drop figures
   * - ``load_built``
     - the same with ``SCRUB_INTERVAL`` 256, as built
     - the same
   * - ``load_long``
     - the same with reads of up to 4 KB and 3,000 characters ahead
     - the same
   * - ``load_hold``
     - ``load``, with link 3 giving no credit for 100 µs in mid-run
     - the same, link 3 included
   * - ``load_drop``
     - ``load`` on links 1 to 7. Link 0 has a masked write cut by a disconnect
       after 200 bytes, and later a 65,535-byte read whose reply it cuts after
       8,000 characters
     - the Link rate table on links 1 to 7, 50 µs on links 1 to 7, two drops
       and a restart within 40 µs each on link 0, its writes whole or not at
       all and none after a lost one
   * - ``load_flips``
     - ``load`` with 12 single and 6 double flips in words of the shared area,
       one every 40 µs from 100 µs after the traffic starts, then a read of
       every flipped word
     - the Link rate table, and the flip checks of the CI scenarios
   * - ``load_reset_device``, ``load_reset_soft``
     - ``load`` on 4,096 words for about 0.4 ms, with ``rst_n`` low for 2 µs
       or a soft reset 200 µs in, moved by 12 ns a step, then more traffic
     - the reset checks of the CI scenarios, and the ages of the open
       read-modify-writes at the reset
   * - ``load_w12``
     - every link sends 512-byte writes back to back, half of them plain
       writes at an unaligned address (65 words, the end words partial) and
       half masked writes of 64 groups with masks 0x01 to 0xFE. Links 0 to 3
       add reads as ``load`` does, half of them into 256 words with a stuck
       bit. Links 4 to 7 follow each write with a one-word read of a stuck
       word. The mailbox is started with a partial mask in every SPI frame
     - the Link rate table, and the worst write reply of all links
   * - ``load_w12_hazard``
     - ``load_w12`` with every link writing the same 1 KB, so the words of a
       write meet entries of other links in flight
     - the same

Every reply of every scenario is checked against the model as in the CI
scenarios. The flip and reset scenarios reuse those checks unchanged.

Write reply bound
~~~~~~~~~~~~~~~~~

The write reply bound of the specification (Reply latency) holds for a round
in which every requester of the scheduler waits. ``load_w12`` comes as close
to that as the links and the SPI port allow:

- the eight write streams always hold a 64- or 65-word write,
- the read streams of links 0 to 3 hold reads, as the return lines allow,
- every read of a stuck word returns a corrected word and pushes a fix, so
  the fix queue stays full,
- the mailbox starts a partial write every 3.4 µs, which is as fast as SPI
  frames follow each other, and the scrubber asks every 64 cycles.

Each stuck bit is held at the inverse of the bit of the initialised word (an
``S`` record of ``flips.stim``), so every read of the word is corrected and
every fix writes it back unchanged. No link writes the stuck words or the
eight mailbox words after them.

Under full load a write reply usually waits behind a read reply, and the
requirements' interval then starts when that read reply ends, after the
write has issued. Links 4 to 7 therefore read one word at a time, so the
interval of their write replies starts at the end of the write and the reply
waits only for the write's own words. ``bars.txt`` gives the worst write
reply of all links by the requirements' definition
(``write_reply_worst``) and from the end of the write alone
(``write_reply_worst_from_command``), and the grants per ms of the fix queue
and the mailbox.

Variant B
~~~~~~~~~

``load_b``, ``load_b_flips`` and ``load_b_drop`` are ``load``,
``load_flips`` and ``load_drop`` on links 0 to 5, while both downlinks send
blocks the whole time. The blocks lie in the own areas of slots 6 and 7,
which no link uses in variant B. Links 0 to 5 write them in plain writes
before the traffic mark, and link 0 sets the mark only once every other link
has its replies, so every block word is answered before its downlink
starts.

- A block holds six frames of 16 to 160 bytes, one of them made of stuffing
  bytes. The first block of downlink 1 has three, so the ends of the two
  downlinks alternate. Blocks end by a zero length and by their length in
  turn, and each downlink gets blocks until their line time covers the
  traffic and 500 µs more.
- The host starts both downlinks 20 µs after the traffic mark and writes
  ``DL_BASE`` and ``DL_LENGTH`` of the next block while a block runs. Near the
  end of a block it polls ``DL_STATUS`` until busy clears, reads
  ``DL_STATUS`` and ``DL_FRAMES`` against the model's end and count, and
  starts the next block. At the end it reads ``IRQ_STATUS``, clears the
  downlink bits and reads it again.
- ``load_b_flips`` adds a single flip to a word of four blocks and a double
  flip to a payload word of two others, 15 µs before each block starts. A
  double ends its block with an error, and the next block on that downlink
  must complete.
- ``load_b_drop`` drops link 0 as ``load_drop`` does.

The frames are checked against the model as in the downlink scenarios. The
load window is cut to the time in which both downlinks send, and must still
be 1 ms long. Inside it, no two frames of a downlink may be more than 50 µs
apart (``bar.dl_gap``). This bar belongs to the scenario, not to the
specification. A restart between blocks takes the last read of the poll
(3.6 µs), two reads and the start (10.4 µs), and the engine's start with its
first 256 bytes at the worst per-stream service (about 16 µs), 30 µs in all,
and a poll of the other downlink can hold the SPI port for up to 14 µs more.
A longer gap means that the host fell behind or that the engine started
late.

A copy of the design with a slow scheduler must miss the rate bars.
``tb/top/slow_copy.py`` copies ``rtl/`` into the build folder and adds a term
to the judge line of ``swb_sched.v``, which already leaves out the grants of
the last three cycles. ``grant8`` lets requesters be judged eligible in one
cycle of eight, so the scheduler grants in one cycle of eight. ``stream8``
keeps every requester, the scrubber included, from being granted again within
seven cycles of its own grant. The script stops with ``FAIL`` if the judge
line is not there exactly once. In variant B both copies run ``load_b``, and
``grant8`` must miss a rate bar there as well.

Remap scenarios
---------------

The remap scenarios drive the spare-word remap through the ports of
``swb_top``, one scenario for each case of the design review (V1 to V5) and
one at full load. Every scenario has a variant B twin, named with ``_b``,
that runs on links 0 to 5. In the twins of ``remap_v1``, ``remap_v2``,
``remap_v4`` and ``remap_v5``, downlink 0 also sends a block that holds the
remapped words once they are on their spares, so the frames must carry the
spares' data. The builders are in ``model/swbmodel/remap_scenarios.py``.

In its setup frames the host reads ``REMAP_POLICY`` at its reset value and
``REMAP_STATUS`` at zero, writes the scenario's policy, and writes
``REMAP_CONTROL`` with 3, which turns the policy on. Every register value
that a scenario knows in advance is an expected value of ``spi.stim``, so
the SPI host itself fails a run that reads another. The checker then judges
the replies, frames, trace, table and image as the section Remap describes.

Unless a scenario says otherwise, a stuck bit is set against the bit of the
stored word, 20 µs after a mark of link 0, so every read of the word is
corrected until it is copied. A flip or stuck bit meant for one access lands
5 µs after its mark, with 40 µs of quiet on both sides. The bench reaches a
mark some microseconds away from the generator's timeline. In a trial run
on uncommitted RTL, with the read 5 µs after the flip, the link came 11 µs
late and the second flip of the clean word in ``remap_v4`` joined the
first.

.. list-table::
   :header-rows: 1

   * - Scenario
     - What it builds
     - What the host expects
   * - ``remap_v1``
     - link 0 writes eight words, one of which (L) gets a stuck data bit. Three
       reads of L, each followed by its fix, reach the threshold of 3 and L
       is copied to spare 0. Links 1 to 4 then write L with one-lane masks in
       turn, each reading it back, and then all at once with random masks.
       A flip in spare 0 is met by a read and its fix, and another is left
       for 1.2 scrub passes, so the scrubber corrects it
     - ``REMAP_ENTRY(0)`` in use for L, ``REMAP_STATUS`` 1, ``IRQ_STATUS``
       0x01000005 (corrected, log not empty, word remapped)
   * - ``remap_v2``
     - L near the top of the initialised words is copied as in ``remap_v1``
       and written again through its spare. From one later mark a soft
       reset, a 10 µs PLL 1 lock loss and a 2 µs device reset follow 300 µs
       apart, each 50 µs into a burst of 2,000 characters of marked packets
       on every link, and every link reads L after the first two. The host
       reads all 16 entries before the device reset. After the initialisation
       it loads entry 0, writes ``REMAP_CONTROL`` with 3, and tries a load of
       entry 1 after that. Link 0 then writes L and reads it
     - after the soft reset and the lock loss, ``REMAP_CONTROL`` 2 (policy
       off, links released), entry 0 and ``REMAP_STATUS`` unchanged. After
       the device reset the loaded entry, and entry 1 still free
   * - ``remap_v3``
     - ``WINDOW_LIMIT(2)`` is written with 0x800000, 0xFFF000, 0x7FF000,
       0x7FE000 and 0x800000, each read back. Link 2 reads and writes at
       0x7FF000, 0x7FF800 and 0x7FFFF8, across 0x7FF000, and masks a word at
       0x7FF000. Three mailbox starts name spare 0, word 0xFFE00 and spare
       15. In variant B downlink 0 is started at 0x7FF000 for 64 bytes and
       downlink 1 at 0x7FFF00 for 512 bytes, before a block that runs
     - the limit read back as written up to 0x7FF000, status 0x03 for every
       packet into the reserve, ``MB_CONTROL`` done with bit 19 and its
       mask, ``DL_STATUS`` 0x20 and ``IRQ_STATUS`` bits 18 and 21
   * - ``remap_v4``
     - only fixes count (``REMAP_POLICY`` 0x00020003) and the scrubber is
       off, so a copy follows the write-back of the fix that reached the
       threshold. Word C takes three flips, each read and fixed, and its copy
       reads it clean. Word S has a stuck bit and is copied corrected. Twelve
       words (14 at release size) have one stuck bit against their data and
       one with it in another byte lane. Each is counted twice, and at the
       third read link 1 sends a partial write that turns the second bit
       over, stepped by 16 ns (12 ns) from word to word as in ``flip_merge``
     - ``REMAP_ENTRY(0)`` for C and ``REMAP_ENTRY(1)`` for S. The other
       entries depend on which steps meet the fix and are judged by the
       checker
   * - ``remap_v5``
     - threshold 1 of slot reads only, the scrubber off. L is copied to
       spare 0, spare 0 gets a stuck bit, and the next read of L copies it to
       spare 1. Fourteen more words with stuck bits take spares 2 to 15, and
       a last one is read three times (ten at release size) and once more at
       the end with the table full
     - entry 0 retired and entry 1 in use for L, every entry in order,
       ``REMAP_STATUS`` 0x0402010F (15 in use, 1 retired, no spare free, 4
       refusals), ``IRQ_STATUS`` 0x03000005
   * - ``remap_load``
     - ``load`` on 16,384 words. A word in the unused end of the flag area is
       copied to spare 0 before the traffic, and 400 µs into the traffic its
       old word and spare 0 each take a flip. Twelve words of the shared area
       get a stuck bit of random value from 20 µs after the traffic mark,
       10 µs apart, and the mailbox writes and reads six of them. In variant
       B a word of two blocks also gets a stuck bit against its data, so the
       downlinks count as a source
     - entry 0 for the early word. The checker predicts every other copy and
       judges every reply, frame and the image
   * - ``remap_load_resets``
     - ``load`` on 4,096 words on every link but the last, with every packet
       marked and no wait for a reply. The early word takes spare 0, and the
       host reads the table out once the traffic runs. The last link counts
       three trains of six words with stuck bits at both sizes
       twice each and then reads a whole train shortly before a soft reset, a
       PLL 1 lock loss of 10 µs and a 2 µs device reset, 150 µs apart. The
       bench starts each reset at the first copy grant from 6 µs before its
       estimated time, 20 ns after the grant (the soft reset's request about
       45 ns after it). After
       each core reset the host reads ``REMAP_CONTROL`` as 2 and writes 3.
       About 12 µs before the device reset it reads the 16 entries, and after
       the initialisation it writes each back before it releases the links.
       Six words of the shared area (ten) get stuck bits meanwhile. After
       the device reset the last link writes the early
       word before the scrubber reaches it, and in variant B a block for
       downlink 0, which the host starts. The host stops the scrubber before
       its final reads, since words whose copies a reset cut stay corrected
     - ``REMAP_CONTROL`` 2 after each core reset, entry 0 after the load. The
       checker keeps the table through the core resets, drops the waiting
       copies and candidates with them, and judges every other entry, reply,
       frame and the image
   * - ``remap_log_lost``
     - in its setup frames, before the release, the host loads all 16
       spares with words that nobody accesses, sets threshold 1 of slot
       reads and stops the scrubber. Links 0 to 3 write four words each (eight
       at release size), which then get stuck bits, and read them in one
       packet each, all sent when link 4's reply arrives. In variant B a
       block on downlink 0 follows
     - every entry as loaded, ``REMAP_STATUS`` 0x10020010 (16 in use, no spare
       free, 16 refusals), ``IRQ_STATUS`` 0x02000005. The checker judges
       ``REMAP_LOG_LOST`` (at least 1, at most the refusals less four) and the
       log entries it has

``tests/test_remap_scenarios.py`` builds every remap scenario at both sizes
and generates the short ones. For V1 to V5 it also plays the scenario's
accesses in script order on the remap model (``model/swbmodel/remap.py``)
and compares the model's registers with every value that the scenario
expects. Each of these walks fails on the model with the matching fault of
the first plan (``PLAN_FAULTS``), so the expected values are the model's and
not the design's.

The table restored after a device reset and kept through a soft reset and
a PLL 1 lock loss is part of ``remap_v2`` under bursts of traffic, and of
``remap_load_resets`` under full load. The checker's closing line names, for
every reset of a run, the copies that were waiting and whether one was
granted and not committed, so a run shows which resets met copies.

In ``remap_load_resets`` the host reads the 16 entries with ``K`` records
about 12 µs before the device reset, and after the initialisation writes each
back with a ``U`` record, as software will. The copies that commit under load
before that readout are restored, and a copy that commits between the
readout and the reset is lost, as it would be for software. The checker
judges every kept read against the table that the trace gives at its time
(``remap.entry_kept``), and each write back as a load with the value that was
read. ``make remap-restore-plant`` copies the seed-1 run, makes every kept
entry but entry 0 read free, which is the restore of an older readout, and
requires the checker to fail.

The links stay down after a device reset until the host writes
``REMAP_CONTROL`` bit 1, which a restoring host does only after its 16
writes (55 µs). The checker therefore ends the device reset's cause at the
first such write after the reset when that is later than the initialisation.
The benches initialise only the first ``INIT_WORDS`` words, so a restored
word reads the data that its spare held before the reset, and the replay
gives the word the data of its spare at the load. On the device the
initialisation zeroes the spares as well.

The three resets are started by the bench at a copy grant (see Resets),
so each meets a copy in flight as long as a copy is granted within 15 µs
of the point 6 µs before the reset's estimated time. The link of the trains
ran 0.9 to 2.4 µs ahead of the generator's timeline under load, and the
window opens early to cover it. The soft reset's frame starts 3.5 µs before
the mark of its train read, so that the host reaches the held edge before
the train's copies are due. The leads of the scenario file (-3.5 µs, -0.2 µs
and -0.5 µs from that mark) otherwise only place the host's frames around
each reset.

A train must hold at most six words. The policy tracks eight candidates
and replaces the oldest of the lowest count, so a train of eight beside one
tracked word of the shared area evicts its own words and none of them
reaches the threshold. The builder refuses a train that leaves fewer than
two candidates to the shared area. The checker requires every placed reset to meet a copy
(``remap.reset_cut_copy``). The PLL 1 lock loss and the device reset must
find one granted in the trace and not committed. The soft reset quiesces
the scheduler first, so its request must come while the bench sees
``copy_active`` and the trace must show the copy committed before the core
reset. ``python3 -m swbmodel.remap_scenarios copies RUN NS`` still lists the
copies that a run grants after a bench time, with the grant and commit times.
``make remap-placement-plant`` runs seed 1 with every reset started at the
commit instead (``remap_load_resets_misplaced``) and requires that check to
fail three times and no other check to fail.

Bad copies
~~~~~~~~~~

``make remap-plant`` copies ``rtl/`` (or ``REMAP_SOURCE``) once for each
fault below, the remap faults and two of the upset counts, changes one whole
line, and runs the scenario that names the fault on the copy. The copy fails the target if its line is not there
exactly once, and a plant counts as caught only if the simulation or the
checker fails the run. The scenarios are first run on the design as it is,
and the target stops if one of them fails there.

.. list-table::
   :header-rows: 1

   * - Copy
     - Change
     - Scenario
   * - V1
     - in ``swb_sched.v`` the write-back goes to the spare only for a copy
       (``mrg_found <= dec_copy``), so partial writes, scrubs and fixes of a
       remapped word write its old physical word
     - ``remap_v1``
   * - V2
     - in ``swb_sched.v`` the core reset clears the table
       (``if (rst_table || rst)``)
     - ``remap_v2``
   * - V3_window
     - in ``swb_host.v`` ``WINDOW_LIMIT`` stores any value
     - ``remap_v3``
   * - V3_mailbox
     - in ``swb_host.v`` the mailbox never sees the reserve
       (``mb_reserve = 1'b0``)
     - ``remap_v3``
   * - V3_downlink
     - in ``swb_dl_dma.v`` no block reaches past the reserve
       (``past_reserve = 1'b0``)
     - ``remap_v3_b``
   * - V4
     - in ``swb_sched.v`` a copy writes back by the scrub's rule, so a clean
       copy writes nothing, and an uncorrectable one neither, while the
       table still commits
     - ``remap_v4``
   * - V5
     - in ``swb_sched.v`` a copy never retires the old spare
       (``copy_retire <= {1'b0, sel_spare}``), so the word stays in use there
       as well
     - ``remap_v5``
   * - W18
     - in ``swb_host.v`` a refusal that finds the queue full is not counted
       in ``REMAP_LOG_LOST``
     - ``remap_log_lost``
   * - U_pair
     - in ``swb_oq.v`` an uncorrectable mask word is counted only when its
       data word is not uncorrectable as well
     - ``upsets``
   * - U_receive
     - in ``swb_link.v`` a corrected receive FIFO character is not counted
     - ``upsets``

Results
~~~~~~~

``make remap-plant`` at b2f38ed, run on that commit's ``rtl/`` through
``REMAP_SOURCE``, Verilator, seed 1. The five scenarios of variant A and
``remap_v3_b`` first passed on the design, and every copy was caught
(1,205 s for the target on three cores, seven bench builds included).

.. list-table::
   :header-rows: 1

   * - Copy
     - How the run failed
   * - V1
     - ``IRQ_STATUS`` read 0x01000007, an uncorrectable decode the design
       should never have had. The checker failed 53 checks, among them 6
       replies, 7 write-backs to the wrong word, 17 SRAM reads and the image
   * - V2
     - ``REMAP_ENTRY(0)`` and ``REMAP_STATUS`` read zero after the soft reset.
       The checker failed 137 checks, 32 reads and 16 write-backs at the old
       word among them
   * - V3_window
     - ``WINDOW_LIMIT`` read back 0x800000 and 0xFFF000. A packet into the
       reserve was served, and 9 replies differed
   * - V3_mailbox
     - ``MB_CONTROL`` read done and uncorrectable (0x00060000) instead of
       done and refused, since the scheduler refused the access (log kind
       7)
   * - V3_downlink
     - ``DL_STATUS`` read busy on both downlinks, and ``IRQ_STATUS`` showed
       bit 25 from the scheduler's refusals of the blocks' reads. The
       downlink checks failed the blocks' ends and reads
   * - V4
     - the expected table passed, as the table still commits. The checker
       failed 37 checks, 8 copies without a write-back, 12 reads of spare
       words never written and 3 replies with the SRAM's random contents
   * - V5
     - the simulation stopped on word 0x00050 in spares 0 and 1

``make remap-plant REMAP_PLANT_ONLY="W18 U_pair U_receive"`` at 1fdf836,
Verilator, seed 1, after ``upsets`` and ``remap_log_lost`` passed on the
design (about 8 minutes on three cores, three bench builds included):

.. list-table::
   :header-rows: 1

   * - Copy
     - How the run failed
   * - W18
     - ``REMAP_LOG_LOST`` read 0, and the checker failed ``log.lost_seen``
       alone. The log overflows in this scenario, so ``log.complete`` is not
       judged and the minimum of one is the only check that sees the count
   * - U_pair
     - ``BUFFER_UNCORRECTABLE`` read 1 against 2, slot 2 reported 1
       uncorrectable upset against 2 planted, and the two were not reported
       in one cycle
   * - U_receive
     - ``BUFFER_CORRECTED`` read 3 against 4, and slot 1 reported 1 corrected
       upset against 2 planted

The short scenarios at b2f38ed, seed 1, on the same copy of ``rtl/``. Every
case passes, and every expected register value was read as expected.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Simulated (A / B)
     - Checks passed (A / B)
     - Copies in the trace
   * - ``remap_v1``
     - 1,896 / 2,168 µs
     - 51,579 / 57,903
     - 1, from a corrected read
   * - ``remap_v2``
     - 1,746 / 2,018 µs
     - 198,495 / 168,362
     - 1, and 3 core resets
   * - ``remap_v3``
     - 359 / 399 µs
     - 21,509 / 21,548
     - none
   * - ``remap_v4``
     - 1,228 / 1,502 µs
     - 13,696 / 13,940
     - 9 in both, 1 clean, 1 corrected and 7 uncorrectable from the 12 steps
   * - ``remap_v5``
     - 890 / 1,166 µs
     - 12,482 / 12,753
     - 16
   * - ``remap_load``
     - 3,834 / 3,958 µs
     - the checker stops, see below
     - 5 / 9

The runs took 7 to 70 s of simulation each. ``make remap-test`` took 417 s
at 7e02b43 with two jobs on three cores, both bench builds included, and
209 s on seed 2 at b2f38ed with the benches built, since ``remap_v1`` waits
1.2 scrub passes and ``remap_v2`` runs three resets. On seed 2, 9 of the 10
cases pass. ``remap_v2_b`` fails in the bench as its release size does
below, the device reset cutting a forwarded clock phase to 40 ns, while
the checker passes all 168,267 checks.
``remap_v1_b`` and ``remap_v3_b`` failed there on their builders, the
first because links wrote the remapped word while its block was read, the
second on refused blocks listed in a form that the downlink checker did not
know. e8f16a0 fixed both.

``remap_load`` and ``remap_load_b`` (the builder of 745f872 on the same
``rtl/``) pass in the bench with every expected value, and fail in the
checker. ``check_bus`` in ``load.py`` stops with a ``KeyError`` on the grant
of a copy (op ``C``), which its count of bus accesses by kind does not know.
We ran the checker once more from a copy of the model whose count takes
copies as a kind of their own:

- ``remap_load`` passes 996,336 checks and every bar of the link rate
  criterion (bus 56.3% busy, scrub grants at most 74 cycles apart).
- ``remap_load_b`` fails one of 822,786 checks (``trace.fix_cause``). A
  mailbox partial write of a stuck word decoded corrected, and the fix queue
  then took the word, although the specification lets only reads by a slot
  or the mailbox push it. ``swb_fixq.v`` takes every corrected event of
  requester 18, partial writes included. At this size the mailbox of
  variant A met its stuck words only while they read clean.

The first run of ``remap_load_b`` on b2f38ed failed its closing
``IRQ_STATUS`` read on the builder, whose mailbox frames had been placed
behind the whole host sequence of the downlinks. 745f872 puts them into the
waits of that sequence.

``make remap-long`` on the same copy took 720 s on three cores, and 9 of
its 12 cases pass:

- ``remap_v2_b`` fails in the bench. The device reset came 2 ns into a high
  phase of the downlinks' forwarded clock and cut it to 30 ns, which the
  HDLC receiver reports as a wrong phase, while the checker passes all
  478,292 checks. The interface note drives both pins low at the reset, so
  the receiver judges a phase that the reset was allowed to cut.
- ``remap_load`` and ``remap_load_b`` stop the checker as at the short size.
  With copies counted they fail one and three ``trace.fix_cause`` checks on
  the same push of a mailbox partial write, and meet every bar.
- ``remap_v4`` at release size made 10 copies in variant A and 9 in B, with
  28 and 27 uncorrectable decodes.

What was not run, and what the scenarios cannot see:

- Seeds other than 1 and 2 (2 for the short cases only), Icarus and the
  netlist.
- ``remap_v4`` counts on the sweep to meet the fix of the third read. At
  b2f38ed 7 of 12 steps did in both variants, but the host expects nothing
  of them, so a design that never copied an uncorrectable word would pass
  as long as the checker finds no fault in the steps.
- The bad copy V4 reads every expected register right, and only the
  checker's copy and reply checks catch it.
- The scheduler's own refusal of the reserve (log kind 7) is reached only
  through a bad copy of an entry point (V3_mailbox and V3_downlink), never
  on the design.
- The benches initialise 1,024 or 16,384 words, so a spare keeps its old
  contents through a device reset. ``remap_v2`` therefore writes the word
  before any read of it after the reload, and the reload of a word that is
  read first is not covered. On the device the initialisation zeroes the
  spares as well.
- Each bad copy runs against its own scenario only.

Restore and reset placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``python3 tests/run_top.py run --scenario remap_load_resets --seed 1 --seed 2``
and the same with ``--variant B --scenario remap_load_resets_b``, Verilator,
on the tree of dc07293. The first run of the new restore, seed 1 of variant
A, failed 15 of 638,586 checks on an uncommitted tree that lacked the two
checker rules of e17cc83: 8
``reset.link_restart``, since the links came up more than 40 µs after the
initialisation, behind the 16 writes of the restore, and 7 ``image.data``
on the restored words, whose spares the checker took as zero. Both rules
above were added for them.

.. list-table::
   :header-rows: 1

   * - Run
     - Device reset (ns)
     - Copies at the device reset, seed-1 lead
     - Copies at the device reset, placed
     - Entries restored in use
     - Checks, simulated, wall
   * - A, seed 1
     - 812,475
     - 3 waiting, none in flight
     - 3 waiting, one in flight
     - 8
     - 638,298, 2,733 µs, 114 s
   * - A, seed 2
     - 812,536
     - 4 waiting, one in flight
     - 4 waiting, one in flight
     - 9
     - 629,856, 2,734 µs, 124 s
   * - B, seed 1
     - 812,391
     - 2 waiting, one in flight
     - 3 waiting, one in flight
     - 6
     - 491,020, 2,728 µs, 100 s
   * - B, seed 2
     - 812,436
     - 3 waiting, none in flight
     - 3 waiting, one in flight
     - 10
     - 483,115, 2,717 µs, 86 s

Every run passes. The entries restored include the early word in entry 0,
so 5 to 9 copies made under load came back after the reset. With the
seed-1 lead, the copy of word 0x00f96 in seed 1 of variant A committed in
the last cycle before the reset. The placed times sit in the middle of a
copy's grant-to-commit window of 100 ns. The soft reset and the PLL 1 lock
loss met a copy in flight only in variant B, seed 1, at the lock loss.

``make remap-restore-plant`` on the seed-1 run fails the checker as it must:

::

    remap.entry_kept: 7 failed, 9 passed
    remap.load_written: 7 failed, 9 passed

``make remap-placement-plant`` at 9b2c617 fails ``remap_load_resets_misplaced``
on that check alone, 1 of 638,421 checks. ``make remap-test`` at 9b2c617
passes 14 of 14 cases in 12 min 51 s with two jobs, the two
``remap_load_resets`` runs with the placement check in force (638,299 and
491,021 checks).

Resets at a copy
~~~~~~~~~~~~~~~~

``make remap-test`` and ``python3 tests/run_top.py ci --long --scenario
remap_load_resets`` (and ``--variant B --scenario remap_load_resets_b``),
seed 1, Verilator, on the tree of fa9a04d, with six-word trains and the
windows described above. The bench started each reset at the first copy
grant it saw.

.. list-table::
   :header-rows: 1

   * - Run
     - Soft request after the grant
     - PLL 1 loss, device reset
     - Result
   * - A short
     - 44 ns, copy in flight
     - both cut a copy
     - pass, 635,611 checks
   * - B short
     - 44 ns, copy in flight
     - both cut a copy
     - pass, 486,553 checks
   * - A release size
     - 44 ns, copy in flight
     - both cut a copy, 4 and 4 waiting
     - pass, 1,386,313 checks, 214 s
   * - B release size
     - 44 ns, copy in flight
     - both cut a copy, 3 and 5 waiting
     - pass, 1,037,478 checks, 165 s

``make remap-test`` passed 14 of 14 cases in 11 min 56 s with two jobs.

Before these changes (trees of e48eeb3 and 625af59) variant A at release size failed at
the device reset with

::

    TOP: ERROR device reset: 0 of 1 copy grants seen from 817905 ns within 15000 ns

because its trains of eight words filled the policy's eight candidates and
the third train evicted its own words (see the rule above). With six-word
trains and the old window, B at release size missed the soft reset, whose
window opened after the first train's copies had ended.
``runs/remap_resets.md`` has the figures of each step.
``make remap-placement-plant`` at fa9a04d passed in 118 s. Its run of
``remap_load_resets_misplaced`` failed ``remap.reset_cut_copy`` three times
and nothing else, with 635,415 checks passed.
Seeds 2 and 3 and ``make remap-long`` were not run.

Lost refusals
~~~~~~~~~~~~~

In ``remap_log_lost`` (seed 1, ``python3 tests/run_top.py run`` at e17cc83)
the 16 reads of links 0 to 3 decoded in 16 consecutive cycles (trace cycles
20596 to 20611 in variant A), and the
refusals waited behind them and behind the fixes. Both variants read
``REMAP_STATUS`` 0x10020010 and ``REMAP_LOG_LOST`` 10, and ``LOG_COUNT``
showed an overflow. A first version with one link reading six words never
lost a refusal, because one slot's reads decode only every fourth cycle, so
the log took each refusal in a gap.

Not run for the restore, the placement, the lost refusals and the upsets:
seeds other than 1 and 2 (seed 1 alone for ``upsets``, ``dl_upsets`` and
``remap_log_lost``), the release sizes, Icarus and the netlist.

Host guide scenarios
--------------------

``guide`` (variant A) and ``guide_b`` (variant B) send the register
sequences of ``doc/host_guide.rst`` as the guide prints them. The builder
(``model/swbmodel/guide.py``) reads every literal block that a line
``Sequence`` with the quoted name introduces, parses it with the reader of
``spi.stim`` at generation time and places it in the run. Only the links' traffic, the flip and
the timing come from the builder. The environment variable
``SWB_HOST_GUIDE`` names another copy of the guide.

- The start-up frames are ``power-up`` and ``restore-and-release`` in place of
  the usual poll and release, and the setup frames ``port-window`` and
  ``interrupt-enable``. Link 2 waits for them, then sends two commands
  inside its window, two outside it and one to logical address 0xFE.
- After link 0 has written word 0x180 (and in B the two blocks at 0x800 and
  0x900), the host runs ``link-restart`` and ``slot-reset`` on link 3, which
  has no traffic, then ``mailbox-write``, the three downlink sequences (B)
  and ``scrub-pause``.
- Data bit 0 of word 0x180 is flipped 60 µs after the estimated end of those
  frames, and ``mailbox-read`` and ``scrub-resume`` follow 30 µs later.
- After the traffic, ``error-log``, ``port-counters`` and ``remap-readout``
  run among the final frames, so the checker also matches the popped
  entries against the trace.

Every ``R`` line with a value is checked by the SPI host, and the checker
judges the rest of the run as for any scenario. A ``-`` read checks nothing.
``make guide-bad`` copies the guide with link 3's interrupt bit changed from
0x800 to 0x400 in ``link-restart`` and requires the run of ``guide`` to fail
on that read. ``tests/test_host_guide.py`` checks that every sequence of the
guide runs in one of the two scenarios, that the downlink sequences run in
B only, and that a malformed, missing or twice-named sequence stops the
generator.

In variant B, ``downlink-held`` starts downlink 0 before the release, and
the scenario lists that start as refused, so the checker requires the
engine to stay idle. ``remap-log-lost`` reads ``REMAP_LOG_LOST`` as zero,
which an unlisted address would also return.

========================  ========  ======================================
Run                       Checks    Result
========================  ========  ======================================
``guide``, seed 1         21,949    pass, 31 s
``guide_b``, seed 1       32,303    pass, 42 s
``make guide-bad``                  fails as required: ``register 0003
                                    read 00000800, expected 00000400``
========================  ========  ======================================

``guide`` ran in ``make top-ci`` at 91bb5db and ``guide_b`` alone at
ba865c1, both Verilator. ``guide-bad`` ran at 16a0c34. The first run of
``guide`` failed on ``PORT_PACKETS(2)``, which the guide gave as 4. The
register counts executed commands only, not those refused for the window,
and the guide now reads 2. The first run of ``guide_b`` with
``downlink-held`` failed 8 checks, because the scenario did not yet list the
held start as refused. The release runs both at release size.

Bring-up scenarios
------------------

These scenarios run the bring-up of the host guide (power-up, line test, trim
scan, re-initialisation, table restore, link release) and the rules around
it, each in both images. The builders are in ``model/swbmodel/bringup.py``,
and the B scenarios carry the suffix ``_b``. Unless said otherwise they run
on the named off-nominal board, on which release 3.1's fixed pair (23 steps,
127 taps) fails reads.

Bench host records
~~~~~~~~~~~~~~~~~~

Two records of ``spi.stim`` make the bench host act on what it reads, as a
driver would:

- ``T l h n t...`` runs the guide's trim scan over phases ``l`` to ``h`` and
  the ``n`` taps listed. The host logs every count as ``M tap phase count``,
  applies the pair it chose with the rule of the guide and logs it as
  ``C tap phase``, or returns to 23 and 127 and logs ``C none``.
- ``A`` applies the pair of the last scan again, as a host restores it after
  a device reset, and logs it as ``A tap phase``.

Neither record logs ``S`` lines for its frames. Each ends with a ``P 0050``
line, so the checker times the frames after it from its end as for a poll.
A frame of either record that reports not-ready or an error bit fails the
host.

Checks
~~~~~~

The SRAM test engine drives the bus while the scheduler is held, so its
accesses are in ``sram.log`` and not in the trace. In a run whose
``scenario.json`` has ``engine`` set, the replay takes a log access as the
engine's when it comes 64 SRAM clocks or more before the pins of the next
trace access, and after the last one. Engine writes enter the replayed
memory, and a word whose last write was the engine's is left out of the data
checks of the final image. A scrub or slot access that read such a word would
fail as a read of an unwritten word.

- ``scan.choice``: the checker recomputes the choice from the ``M`` lines with
  ``choose`` and fails when the host applied another pair or nothing. It
  also fails a scan outside ``phase_bounds`` and, where ``scan_must_choose``
  is set, a scan that found nothing. ``phase_bounds`` is the ``scan_phase``
  range of ``tests/cases/sram_margins.json`` (11 to 25 steps), which the
  margin script derives from the hand-over bounds and the SRAM's setup and
  hold.
- ``reset.link_down``: every link that a reset covers must drop within 10 µs
  of it. A soft reset or PLL 1 lock loss that comes before the host's
  release (after power-up or the last device reset) covers no link, because
  the release still holds them all down.
- ``trim.read``: every ``TRIM_PHASE`` and ``TRIM_DELAY`` read that the script
  leaves open must return the pair in force. That is 23 and 127 at power-up
  and after the device reset, the scan's pair after it, and the same pair
  after an ``A`` record.
- ``init.*``: with ``reinits`` in ``scenario.json`` the initialisations are
  runs of ``I`` grants from word 0. Each must be complete unless a core reset
  cuts it, a cut one must start again from word 0 after the reset, and
  nothing but the mailbox is granted while one runs. The number of complete
  runs must be one for power-up and each device reset plus ``reinits``.
- Refusals are popped by the scenario at once with their kind 8 entry
  (``LOG_ENTRY`` 0x8000_0000 plus the address, ``LOG_DETAIL`` the data), so
  the final log drain does not meet them. The checker reads the kind field
  as bits 31:28.

``tb/top/selftest/swb_tb_selftest_scan.sv`` runs the host's scan against a
behavioural slave on 40 random read windows (``check_scan.py``), in
Verilator and Icarus, and compares every choice with ``choose``. A slave that
returns one wrong count must fail (``make top-selftest``).

Scenarios
~~~~~~~~~

Every scenario below has a variant B twin with the suffix ``_b``, and all run
with ``INIT_WORDS`` 1024 and ``SCRUB_INTERVAL`` 64. ``make top-ci`` and
``make vb-top`` run the short sizes, ``make bringup-test`` runs all of them,
and ``make bringup-long`` runs the release sizes (``--long``) outside CI.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Run
     - Release size
   * - ``bringup``
     - power-up, ``line-test``, ``trim-scan``, ``reinit`` and
       ``restore-and-release`` of the guide, then traffic on every link, and
       the trims and ``STATUS`` read at the end
     - 400 packets a link
   * - ``bringup_default``
     - the same without the scan, which must fail (``make bringup-default``)
     - none
   * - ``bringup_reinit_wait``
     - table entry and release written while the re-initialisation runs,
       ``REMAP_CONTROL`` reads the release back while link 0 stays in
       ErrorReset, then traffic once ``memory_valid`` is set
     - 300 packets a link
   * - ``bringup_reinit_reset``
     - soft reset halfway through the re-initialisation, which must start
       again from word 0 and end, then release and traffic
     - 300 packets a link
   * - ``bringup_refused``
     - after the release and under traffic, both engine starts, both trims
       and the re-initialisation are written, and each must leave its kind 8
       entry and change nothing
     - 300 packets a link
   * - ``bringup_trim_core``
     - scanned trims, then a soft reset in mid-traffic, and the trims read
       before and after it
     - 250 packets a link
   * - ``bringup_trim_device``
     - scanned trims, then an ``rst_n`` pulse in mid-traffic (the device
       reset scenario's traffic), after which the host reads 23 and 127,
       stops the scrubber, restores the pair with ``A`` and releases the links
     - 8,000 characters a burst

Frames that must meet an injected reset are placed from the emulated end of
the SPI script, because a bring-up polls for the engine, the
re-initialisation and the links, and a frame count misses those waits by
about 100 µs. The emulator times a scan point as 16 µs of frames plus its
pattern test, fitted to the 1.07 ms that the guide's scan took in the
``bringup`` run. ``bringup_trim_device`` runs four more scratch pairs into
the initialisation after the device reset, so that some frame is answered
not-ready even when the estimate is a few microseconds off. In variant B the
scenarios with a reset hold every link for 250 µs once link 0 has written the
guide's downlink block, so that the block's 150 µs wait and poll are over
before the frames of the reset.

``bringup_line_<fault>`` runs the line test alone with one fault planted by
the bench's plusargs and requires the fail registers to name exactly that
line. The faults and the bits expected are in ``LINE_FAULTS`` of
``model/swbmodel/bringup.py``:

=================  =========================  ================================
Fault              Plusarg                    Fail register
=================  =========================  ================================
``dq_chip0``       ``+fault_dq=5:1``          ``FAIL_DQ_LO`` bit 5
``dq_chip1``       ``+fault_dq=50:0``         ``FAIL_DQ_HI`` bit 18
``check``          ``+fault_dq=67:1``         ``FAIL_CHECK`` bit 3
``address``        ``+fault_addr=7:0``        ``FAIL_ADDR`` bit 7
``address_short``  ``+fault_short=3:4:and``   ``FAIL_ADDR`` bits 3 and 4
``byte_write``     ``+fault_bw=2``            ``FAIL_CONTROL`` bit 2
=================  =========================  ================================

The fault is in place from time zero, so the SRAM log follows it and not the
trace. These runs are judged on the host's frames alone: every read with a
value must match and every frame must be ready and done
(``check_line_fault``). The board of all bring-up scenarios is
``tests/cases/board_late_read.txt``, named in each scenario file and passed
on by the runner as plusargs.

Results
~~~~~~~

Verilator, seed 1, on the off-nominal board unless said otherwise. The
release sizes are from ``make bringup-long`` at commit 2bd7b37 (13 min 8 s
for both images with two jobs, on a shared machine), and the times are the
runner's wall time of each case. ``bringup_line_*`` has no release size and
runs the same case in both lists.

======================================  ==========  =====  ==========  =====
Scenario (release size)                 A checks    A s    B checks    B s
======================================  ==========  =====  ==========  =====
``bringup``                             514,574     182    395,291     125
``bringup_reinit_wait``                 386,505     115    299,622     79
``bringup_reinit_reset``                389,875     108    302,955     60
``bringup_refused``                     378,967     92     292,084     66
``bringup_trim_core``                   636,775     214    508,650     167
``bringup_trim_device``                 280,689     115    227,600     105
``bringup_line_*``, six faults          62 each     8-10   62 each     7-10
======================================  ==========  =====  ==========  =====

Every case passed with no failed check. The scan chose 18 steps and 95 taps
in every scan-based case of both images and both sizes. At 95 taps the whole
range of 11 to 25 steps passed, so no edge was measured and 18 is the middle
of the range. The margin script gives this board (``--board
tests/cases/board_late_read.txt --phase 18 --taps 95``) hand-over bounds of
0 to 22 steps with jitter and 0.88 ns at the nearer read edge.

``make bringup-default`` fails both images on their reads as it must. A
fails 2,863 checks, 38 of them ``sram.decode``. In B the bench host also
stops on the downlink block, whose ``DL_STATUS`` reads 0x8 (error end), and
the checker fails 2,513 checks, 40 of them ``sram.decode``.

The short sizes below are from ``make bringup-test BRINGUP_JOBS=1`` at
commit 0cabf75, whose test code is that of 2bd7b37 (10 min 50 s for both
images). ``make top-ci`` (30 cases) and ``make vb-top`` (31 cases) at the
same commit passed every case, these included, with the same check counts.

======================================  ==========  =====  ==========  =====
Scenario (short size)                   A checks    A s    B checks    B s
======================================  ==========  =====  ==========  =====
``bringup``                             65,296      65     58,037      49
``bringup_reinit_wait``                 53,380      32     49,364      25
``bringup_reinit_reset``                56,754      27     52,666      23
``bringup_refused``                     45,810      21     44,709      33
``bringup_trim_core``                   97,182      68     85,170      78
``bringup_trim_device``                 90,728      67     78,427      66
``bringup_line_*``, six faults          62 each     8-10   62 each     5-8
======================================  ==========  =====  ==========  =====

The failures of the first runs had these causes:

- The scrubs right after the power-up initialisation and the scrub granted
  62 clocks after the line test are gone with the design change that starts
  scrub reads with the link release. ``bringup``, ``bringup_b`` and
  ``bringup_reinit_wait`` pass without a change on the test side.
- ``reset.link_down`` expected every link to drop at a soft reset that came
  before the release. The checker now expects no drop of a link that the
  release still holds (``reset_events`` in ``model/swbmodel/resets.py``).
- ``bringup_trim_core_fixed_b`` failed 164 order and reply checks because its
  soft reset waited behind the guide's downlink block, which waits 150 µs and
  then polls. The reset frame went at 370.9 µs, after link 0 had passed its
  ``safe`` mark at 363.1 µs, so it cut commands that the checker took as
  safe to serve. The links now wait for the block before their traffic.
- ``bringup_trim_device_fixed_b`` sent no downlink block, because its builder
  never wrote one. It now does, before the device reset.
- ``bringup_trim_device`` with the scan read the trims back 158 µs before the
  device reset (``TRIM_PHASE`` 0x12, expected 0x17). The generator estimated
  the scan at 1.32 ms against 1.07 ms measured and counted every poll as one
  frame. The estimate is now fitted, and the frames are timed as described
  under Scenarios.

``make guide-test`` (four cases), ``make guide-bad-bringup`` and
``make top-selftest`` (55 cases) passed at the same commit.
``bringup_trim_core_fixed`` and ``bringup_trim_device_fixed`` (22 steps and
111 taps written directly, nominal board) and their B twins are not in
``BRINGUP_LIST``. All four passed at short size with the test code of
2bd7b37 (89,399, 83,692, 77,299 and 71,242 checks). Not run: Icarus runs of
these scenarios, seeds other than 1, and the fixed-trim scenarios at release
size.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
   * - ``top-build``
     - the Verilator build at the CI parameters
   * - ``top-smoke``
     - scenario ``smoke``, seed 1
   * - ``top-ci``
     - smoke, traffic, flag, same_word, read_clear, drop, flips, flip_merge,
       errors, resets, the five ``reset_*`` scenarios, sram_stuck, guide,
       upsets, reply_wrap, reply_burst, reset_slot_cut,
       reset_slot_cut_queued and the bring-up scenarios, two at a time
       (``TOP_SEEDS``, ``TOP_JOBS``)
   * - ``top-coverage``
     - the CI set built with ``--coverage-line``, merged, with the share of
       covered lines of every file in ``rtl/``
   * - ``top-icarus``
     - smoke in Icarus with the unknown-output check from 30 µs
   * - ``top-selftest``
     - the models against each other in both simulators (26 cases each), a
       copy of the bench host whose scan rule leaves out the bounds (Icarus),
       and the unknown-output check on a quiet stand-in for ``swb_top``, clean
       and with ``irq_n`` unknown (55 cases, every bad case must fail). The
       HDLC receiver takes a line made by the model (whole frames, an abort,
       0x7E and 0xFF payloads), the same line with a shared flag, and the good
       line with a late data change, a change right after the rising edge or
       a short clock phase
   * - ``top-load``
     - the full-load scenarios (``LOAD_SEEDS``, ``LOAD_JOBS``, default four
       jobs), then ``top-load-sweep``. With ``VARIANT=B`` (``top-load-b``)
       ``load_b``, ``load_b_flips`` and ``load_b_drop`` instead, under the
       ``vb`` folder
   * - ``top-load-sweep``
     - ``load_reset_device`` and ``load_reset_soft`` at steps 1 to 14
       (``LOAD_STEPS``)
   * - ``top-load-bad``
     - ``load`` on the two slow copies of the design (``load_b`` with
       ``VARIANT=B``). ``grant8`` must miss a rate bar, and ``stream8`` is
       run for its figures
   * - ``vb-top``
     - the 17 variant B scenarios of ``VB_SCENARIOS`` at their short size
       (``VB_SEEDS``, ``VB_JOBS``), under ``build/vb`` or ``VB_BUILD``
   * - ``vb-long``
     - the scenarios of ``VB_LONG`` at their release size, outside CI
   * - ``vb-test``, ``vb-selfcheck``
     - the tests of the HDLC model and the downlink checks, and the eleven
       scenarios of ``VB_EMULATED`` through the emulator and the checker. The
       emulator has no grant stall and no reset, so the other six run only
       in the bench

Results
-------

On the remap RTL (tree of 0dbdb39, seed 1) ``make top-ci`` passes all 16
cases and ``make vb-top`` all 16, with the links released by the host in
every run. None of these scenarios enables the policy, so no copy was made.
At 41e115c, before ``swb_top`` wired the remap, three cases failed:

.. list-table::
   :header-rows: 1

   * - Case at 41e115c
     - Cause
     - Since
   * - ``reset_link``, 9 checks
     - the checker gave link 6's read after the link reset to the identical
       read cut by it, which had issued nothing
     - the stream matching tries the later command (0c6aecc), passes at
       0dbdb39
   * - ``dl_wrap``, 5 checks
     - ``DL_STATUS`` read 0 for both refused blocks, since the refusal did
       not yet reach the host
     - passes at 0dbdb39, 14,345 checks
   * - ``dl_reset_device``, time-out
     - the links were not held until the release, so the bench ran 20 µs
       ahead of the generator's timeline and the device reset cut link 1's
       block writes
     - passes at 0dbdb39, 88,910 checks

The remap scenarios ``remap_v1`` to ``remap_v5`` of variant A also pass on
that tree, and there the checker predicted and found 1, 1, 9 and 16 copies
in ``remap_v1``, ``remap_v2``, ``remap_v4`` and ``remap_v5``.

``make top-ci`` (Verilator, seed 1) at 7c199f5, with the turnaround check on.
All 15 cases pass, and the check finds no read presented in the cycle after a
write. At 925366a, whose scheduler had no turnaround rule yet, 13 of the 15
failed on that count alone (``runs/top_load.md``).

.. list-table::
   :header-rows: 1

   * - Scenario
     - Simulated
     - Checks passed
     - Result
   * - smoke
     - 265 µs
     - 14,791
     - pass
   * - traffic
     - 453 µs
     - 45,008
     - pass
   * - flag
     - 366 µs
     - 18,732
     - pass
   * - same_word
     - 527 µs
     - 22,228
     - pass
   * - read_clear
     - 691 µs
     - 39,482
     - pass
   * - drop
     - 662 µs
     - 65,886
     - pass
   * - flips
     - 935 µs
     - 58,557
     - pass
   * - flip_merge
     - 502 µs
     - 11,728
     - pass
   * - errors
     - 411 µs
     - 22,145
     - pass
   * - resets
     - 466 µs
     - 33,483
     - pass
   * - reset_device
     - 672 µs
     - 66,659
     - pass
   * - reset_pll1
     - 611 µs
     - 60,295
     - pass
   * - reset_pll2
     - 660 µs
     - 61,981
     - pass
   * - reset_link
     - 644 µs
     - 63,058
     - pass
   * - reset_slot
     - 645 µs
     - 62,580
     - pass

Seed 2 and ``top-coverage`` were last run on the first nine of them, before
the scheduler's POP stage, when all nine passed with seed 2 as well. Verilator
runs the full bench at about 40 µs of simulated time a second on one thread.
``top-coverage`` gave 1,960 of 2,055 lines (95.4%). Verilator counts lines of procedural code only, so files
made of continuous assignments (``swb_top.v``, ``swb_sram.v``, the SEC-DED
modules) are not in that figure. The lowest files were ``swb_slot.v`` (57%)
and ``swb_host.v`` (84%).

Variant B, ``make vb-top VB_SEEDS="1 2"`` before the POP stage, all six cases
pass. At 7c199f5 ``make vb-top`` (seed 1) passes again, each case 23 to 28 µs
longer because of the slower initialisation, with 14,744, 15,684 and 17,458
checks.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Simulated
     - Frames (seed 1)
     - Checks passed (seed 1 / 2)
     - Result
   * - dl_block
     - 668 µs
     - 16 whole
     - 14,693 / 14,435
     - pass
   * - dl_stop
     - 748 µs
     - 2 + 3 before the stops, 10 after
     - 15,633 / 15,665
     - pass
   * - dl_error
     - 972 µs
     - 2 + abort, 2, 4, 3, 2, 2
     - 17,407 / 16,558
     - pass

The first run of dl_block timed out because the receiver counted the idle
flags as traffic and the run never went quiet. The checker passed that run's
files. The bench was wrong, and we fixed the receiver.

The third round of dl_error first failed on both seeds:

.. code-block:: text

   FAIL dl.frames_missing: downlink 1 block 3 (0x1c00, 128 bytes): 2 frames on
   the line, the model expects 3

The double flip sat in the word that holds frame 3's length field. The design
sent frames 1 and 2 whole, no abort, and reported ``DL_STATUS`` 0x08 and
``DL_FRAMES`` 2. The model had aborted the first frame that touched the bad
word. The interface note only says that the frame on the line is aborted, and
with its length unread frame 3 never reaches the line. We judged the model
wrong and changed it: an uncorrectable length field ends the block with an
error and no abort. The design was not changed. The interface note should
state this case.

With these two fixes the design, the model and the bench agree on every run.
The three cases with ``--coverage`` (seed 1) reach 232 of 245 lines of
``swb_dl_dma.v`` and 172 of 184 of ``swb_dl_hdlc.v``. The lines not reached
belong to a link-clock reset during a block, a host stop before the first
frame and an uncorrectable low byte of a length field that starts in the
word before, which no scenario built then. ``dl_reset_link``,
``dl_stop_first`` and ``dl_uncorrectable`` build them now, and coverage was
not run again.
In dl_stop the stop input rose inside frame 2 of downlink 0 and that frame
finished whole with no frame after it. Downlink 1 ignored its stop pulse with the
input disabled and ended after frame 3 on the host stop. In dl_error the
frame holding the double flip ended with an abort after its first 5 bytes.

Variant B scenarios
~~~~~~~~~~~~~~~~~~~

``make vb-top`` (seeds 1 and 2, two jobs) at bddc8ee, on a copy of the tree
whose ``files.py`` reads the ``G`` record of the downlink script: all 16
scenarios pass on both seeds. Seed 1 took 288 s, of which 91 s was the bench
build, and seed 2 took 183 s, on a machine with a load of about 13. The 15
scenarios that were there at 9496586 passed there as well, in 233 s and
151 s, with the same figures. ``dl_reset_device`` was run again at the
builder of 1b9a7bd. Without the ``files.py`` change ``dl_stop_first`` and
``dl_underrun`` stop in the generator, which cannot write the record, and the
checker could not read it either.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Simulated (seed 1)
     - Frames whole + aborted (seed 1), the empty abort after a link-clock
       reset included
     - Checks passed (seed 1 / 2)
     - Long size at 7b9fe03
   * - dl_block
     - 696 µs
     - 8 + 0, 8 + 0
     - 14,761 / 14,503
     - does not generate
   * - dl_stop
     - 771 µs
     - 7 + 0, 8 + 0
     - 15,702 / 15,734
     - pass, 1,198 µs
   * - dl_error
     - 1,295 µs
     - 8 + 1, 7 + 0
     - 18,776 / 17,903
     - pass, 2,113 µs
   * - dl_frames
     - 699 µs
     - 9 + 0, 9 + 0
     - 14,877 / 14,307
     - pass, 5,292 µs
   * - dl_wrap
     - 395 µs
     - 3 + 0, 3 + 0
     - 12,247 / 11,939
     - pass, 908 µs
   * - dl_stop_phase
     - 988 µs
     - 12 + 0, 15 + 0
     - 17,695 / 17,356
     - pass, 1,867 µs
   * - dl_stop_first
     - 500 µs
     - 4 + 0, 4 + 0
     - 12,052 / 12,340
     - pass, 904 µs
   * - dl_irq
     - 1,198 µs
     - 8 + 1, 11 + 0
     - 17,521 / 17,359
     - pass, 2,001 µs
   * - dl_format
     - 757 µs
     - 8 + 0, 6 + 0
     - 14,546 / 14,856
     - pass, 3,064 µs
   * - dl_uncorrectable
     - 940 µs
     - 7 + 1, 7 + 2
     - 15,590 / 15,647
     - pass, 1,616 µs
   * - dl_underrun
     - 1,065 µs
     - 4 + 1, none
     - 16,385 / 16,150
     - pass, 1,801 µs
   * - dl_refused
     - 444 µs
     - 6 + 0, 3 + 0
     - 12,725 / 13,044
     - pass, 961 µs
   * - dl_reset_link
     - 808 µs
     - 4 + 1, 6 + 1
     - 84,304 / 84,728
     - pass, 1,239 µs
   * - dl_reset_core
     - 816 µs
     - 4 + 1, 4 + 1
     - 84,226 / 84,602
     - pass, 1,102 µs
   * - dl_reset_device
     - 866 µs
     - 1 + 1, 3 + 1
     - 75,798 / 78,380
     - pass, 1,129 µs, at 1b9a7bd
   * - dl_order
     - 919 µs
     - 2 + 0, 4 + 0
     - 15,090 / 15,230
     - see below

``make vb-long`` was run at 7b9fe03 with the same ``files.py`` change. The
long ``dl_block`` does not generate, because its later rounds reach past the
1,024 initialised words (link 1 writes up to 0x2057). The long ``dl_order``
and ``dl_stop_phase`` were run again at 9496586 after their changes below,
``dl_order`` with the release offsets now in its scenario file, and both pass
(5,903 µs and 1,829 µs).

Once its scenario file initialised 4,096 words (936c8b3), the long
``dl_block`` generated and failed on seed 1 with 73 of 67,206 checks.
Downlink 1's first block (0x1800, 247 bytes) ended with a format error after
6 of its 8 frames (``DL_STATUS(1)`` 0x10, ``DL_FRAMES(1)`` 6), and bit 21 of
``IRQ_STATUS`` stayed set through the later rounds. The builder gave each
downlink 2 KB at 512 bytes a round, so the six long rounds put downlink 0's
fifth and sixth blocks at 0x1800 and 0x1A00, on top of downlink 1's first
two. The trace shows link 1 writing word 0x300 at cycle 22263, link 0
writing it again at 28033 and the engine reading it at 38580. The engine
parsed the 318-byte block of link 0 with a length of 247, which gives six
frames and then a frame at offset 233 that runs 17 bytes past the end, and
the six frames on the line are those payloads. The emulator fails 73 checks
of the same four kinds on that stimulus, so the RTL followed the interface
note.

The builder now places round ``r`` at 0x1000 + 0x400 ``r`` for downlink 0
and 0x200 above it for downlink 1, and refuses a block that leaves its 512
bytes or the initialised words (7aca421). The blocks of the short
``dl_block``, ``dl_stop`` and ``dl_error`` moved with it.

.. list-table::
   :header-rows: 1

   * - Run
     - Builder
     - Result
   * - long ``dl_block``, seed 1
     - 936c8b3
     - 73 of 67,206 checks fail
   * - long ``dl_block``, seeds 1 and 2
     - 7aca421
     - pass, 67,210 and 67,473 checks, 2,766 µs and 2,798 µs
   * - long ``dl_stop`` and ``dl_error``, seed 1
     - 7aca421
     - pass, 30,107 and 35,808 checks, 1,198 µs and 2,113 µs
   * - ``make vb-top``, seed 1
     - 7aca421
     - all 16 scenarios pass

What the runs show, seed 1 at 9496586 unless another run is named:

- ``dl_stop_phase`` and ``dl_order`` also pass on seeds 3 and 4. Every stop
  met its aimed phase in every run. The host stop aimed between
  frames came inside frame 2 on seeds 1 and 2 at 7b9fe03, when it was aimed
  after frame 1 of longer frames, because the first frame opens 0.9 to 5.5 µs
  after the start write. It now aims among 1-byte frames and came between
  frames on seeds 1 to 4.
- The stop input in the last frame and 0.3 µs after it both ended the block
  early with every frame counted (``DL_STATUS`` 0x04). The host stop after
  the last frame came once the block had completed and was ignored (0x02).
- Before the first frame, with the grants held, both stops ended the block
  with no frame and ``DL_FRAMES`` 0.
- The six layouts of an uncorrectable word ended as the rule above says.
  Frame 3 was not started when the word held its whole length or only its
  low length byte. Frame 2 was aborted when the word lay inside its payload,
  and when the word held frame 2's last four or last one payload bytes with
  the start of frame 3. A 1-byte frame 2 whose byte shared its word with
  frame 3 was not started.
- The forced underrun cut the 1,000-byte frame after 301 bytes, 246 µs into
  it, and the host read ``DL_STATUS`` 0x08, ``DL_FRAMES`` 0 and
  ``IRQ_STATUS`` bit 18 set. The interface note lists only an uncorrectable
  word and a format error as causes of that interrupt.
- At the PLL 2 lock loss frame 2 of downlink 0 ended with an abort after
  19 bytes and its block with ``DL_STATUS`` 0x08. Downlink 1, started during
  the loss, sent its whole block after the line came back and reported
  0x02, which the checker accepts until the interface note says which
  outcome is meant.
- After the PLL 1 lock loss both engines read zero, and the blocks started
  in the host's first frames ran whole.
- In ``dl_reset_device`` (the builder of 1b9a7bd on bddc8ee, seeds 1 and 2
  and the long size) frame 2 of downlink 0 ended with an abort at ``rst_n``,
  and idle downlink 1 sent the empty abort that follows every link-clock
  reset. The start written during the initialisation was answered not-ready
  and left downlink 1 idle, and the block started 7.5 to 8.8 µs after link
  1's reply once the link was back ran whole. At the long size the first
  builder started it 6.1 µs before that reply, which ``dl.order_reply``
  failed.
- In ``dl_order`` the engine's reads and the links' partial writes of the same
  48 words met in both orders. On seed 1, 25 words were read before the
  write's grant, and 4 reads waited on the write's open entry and were
  granted within 10 cycles of its write-back. Seeds 2 to 4 gave 29 and 4, 0
  and 0, and 0 and 25. At the release size 25 of 112 words were read before
  the write and 6 reads waited on its entry. Every read word was its old or
  new value as the trace orders them. The writes of 00d0ceb had all issued
  before the reads, and the one-word writes before that all after.
- Downlink 1 of ``dl_wrap`` started 3.6 µs after link 1's write reply, and
  downlink 0 in the frame after the ``MB_CONTROL`` read that showed the last
  mailbox write done.
- In ``dl_frames`` the frames of every block followed each other with one
  flag between them.

Bad copies of the design, built from the RTL of d179fcf with one change
each, seed 1:

.. list-table::
   :header-rows: 1

   * - Copy
     - Change
     - Result
   * - DL_FRAMES short at a host stop
     - ``swb_dl_dma.v`` counts no frame while ``stop_req`` is set
     - ``dl_stop_phase`` fails 3 ``dl.frames_count`` checks, ``dl_irq`` 2 and
       ``dl_stop`` 1
   * - interrupt enable ignored
     - ``swb_host.v`` drives ``irq_n`` from bits 16 to 21 whatever
       ``IRQ_ENABLE`` holds
     - ``dl_irq`` fails 5 ``dl.irq_pin`` checks and ``dl.irq_masked``.
       ``dl_block``, which enables every downlink bit, passes
   * - early stop input lost
     - ``swb_dl_hdlc.v`` takes a stop edge only once the FIFO is primed
     - ``dl_stop_first`` fails ``dl.early_end``, ``dl.stop_frames_after``,
       ``dl.status_end`` and the ``IRQ_STATUS`` read. ``dl_stop_phase``
       passes, since all its stops come after the first frame

Full load
~~~~~~~~~

``make top-load`` on seed 1 at 7c199f5 (the scenarios and the sweep run as the
target's two commands), with the turnaround check on, and the seven scenarios
again on seed 2 with the same verdicts (``runs/top_load.md``):

.. list-table::
   :header-rows: 1

   * - Scenario
     - Simulated
     - Result
     - Figures
   * - load
     - 2,921 µs
     - pass
     - 190.4 to 190.5 Mb/s of N-Chars on every link and direction, at least
       99.95% of the free line bits in every 100 µs, no credit stall, reply
       latency 1.98 µs at most, bus 56.5% busy, scrub grants at most 75
       cycles apart against 79
   * - load_built
     - 2,921 µs
     - pass
     - the same, scrub grants at most 262 cycles apart, 2.98 s a pass
   * - load_hold
     - 2,988 µs
     - pass
     - link 3's 100 µs without credit shows as a 97.3 µs gap in plain time and
       0.16 µs on the ready clock
   * - load_drop
     - 3,595 µs
     - pass
     - restart 21.4 µs after each drop, the other links never stalled longer
       than 0.07 µs, the 65,535-byte read cut after 8,000 characters
   * - load_flips
     - 3,249 µs
     - miss
     - every bar met, 12 of 12 singles corrected and 6 of 6 doubles
       uncorrectable, but five write replies report success for a partial
       write into an uncorrectable word
   * - load_long
     - 3,245 µs
     - pass
     - no credit stall, at least 99.95% in every 100 µs, bus 59.9% busy
   * - load_queue
     - 760 µs
     - pass
     - no credit stall behind the 4 KB read
   * - load_reset_device, load_reset_soft
     - 14 steps each
     - pass
     - ``rst_n`` cut open read-modify-writes from 4.3 clocks before their
       read to 8.9 after it, all writes at the pins whole

The 256-entry reply queue of 99ddbc4 removed the credit stall behind a long
read, so ``load_long`` and ``load_queue`` now pass. ``load_flips`` failed from
99ddbc4 on, with five write replies reporting success for a partial write into
a double flip, and passes again since the port fix of 68bba29
(``runs/top_load.md``). The scrub interval came within one cycle of its bar in
``load_flips``.
The copy of the design that grants in one cycle of eight missed 29 of 32 rate
bars. The copy that grants each requester once in eight cycles
passed every check, because a link needs about a fifth of that rate.

Variant B and the write reply case, at 853b45c (``runs/top_load.md``):

.. list-table::
   :header-rows: 1

   * - Scenario
     - Simulated
     - Result
     - Figures
   * - load_b
     - 3,453 µs
     - pass
     - 99.95% of the free line bits in every 100 µs on links 0 to 5, reply
       latency 1.49 µs at most, both downlinks sending in 94 to 95% of the
       window with 22.4 µs between blocks
   * - load_b_flips
     - 3,464 µs
     - miss
     - every bar met, 16 of 16 singles corrected and 8 of 8 doubles
       uncorrectable; two checks of the downlink model fail on an abort it
       does not expect when the engine stops reading inside the frame that
       holds an uncorrectable word. The design follows the interface note
   * - load_b_drop
     - 3,694 µs
     - pass
     - restart 21.4 µs after each drop, other links stalled 0.07 µs at most
   * - load_w12
     - 2,953 µs
     - pass
     - worst write reply 12.35 µs by the requirements' definition, 86.27 µs
       from the end of the write behind read replies, fix queue 2,282 and
       mailbox 283 grants per ms
   * - load_w12_hazard (6dd9601)
     - 2,948 µs
     - pass
     - worst write reply 11.26 µs (14.67 µs on seed 2)

``grant8`` missed all 24 rate bars of ``load_b``, all 32 of ``load_w12``, the
write reply bar on five and six links and the downlink gap bar on both
downlinks. ``stream8`` passed ``load_b``. On seed 2 all four scenarios pass,
``load_b_flips`` included, and ``make top-load`` of variant A at 853b45c
passes its eight scenarios and 28 sweep steps.

SRAM pin checks
~~~~~~~~~~~~~~~

We ran the contention check and the stuck bits as below, on seed 1.
``top-ci`` and ``netlist-smoke`` used the tree of 7c98313, ``top-icarus`` the
bench of cd60cba on the RTL of 7c98313, and ``make sram-top-plant`` the tree
of 261ab5d.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``top-ci`` (Verilator)
     - 15 of 15 pass with no contention. The closest hand-overs are 7.05 ns
       to the SRAMs and 2.06 ns to the FPGA in 12 scenarios, as the SRAM
       interface timing note derives them, and at least 51.5 ns and 35.4 ns
       in flips, flip_merge and errors
   * - ``top-icarus`` (smoke)
     - pass, no contention, the same hand-overs. Icarus counts 2,227 drive
       windows of ours against 164 in Verilator, because it cannot see our
       drive while the returned word is unknown, which splits our windows
   * - ``netlist-smoke``
     - pass, 14,791 checks, every result file equal to the RTL run. The gate
       run prints ``DQ driven 164 times by the FPGA and 818 times by the
       SRAMs, 0 contentions`` with the same hand-overs, so the check sees both
       drivers of the netlist
   * - ``traffic`` on a copy of ``rtl/`` whose scheduler drops the turnaround
       rule and its own stop (``sram-top-plant``)
     - fails with 486 contentions for the 245 reads after a write that the
       controller counts. Chip 1 caught all 245. Chip 0 missed 4, where the
       word on its way back to the FPGA covered every bit that we drove high
   * - ``sram_stuck`` (``sram-top-plant``)
     - pass, 17,495 checks, 27 corrected and 1 uncorrectable decodes, 13 fixes
   * - ``sram_stuck`` on a bench whose SRAM models ignore the ``S`` record
       (``sram-top-plant``)
     - fails, 16 reads and 4 image words differ from the replay

In ``sram_stuck`` link 0 writes four words, and 20 µs after its mark one bit
of each is stuck: a data bit and a check bit against the stored value, a data
bit against it with a flip of another bit beside it, and a data bit at the
stored value. Reads, a partial write and full writes follow, so that every
read of the first two is corrected, the third reads uncorrectable until it is
rewritten and corrected after, and the fourth reads clean until a full write
turns its bit over.

Board model at both pins
~~~~~~~~~~~~~~~~~~~~~~~~

We ran the board model with the overlap check at both ends of the bus as
below, on seed 1. The RTL was that of 6b100fc in every run. ``top-ci``,
``vb-top``, ``board-late-phase`` and ``board-late-read`` used the bench of
16894a9, and the other runs that of 528f396, which differs only in one log
line (``top-selftest`` with the fault cases of the commit after it).

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``top-ci``
     - 17 of 17 pass with no contention at either pins. The closest
       hand-overs are 6.124 and 2.988 ns at the SRAM pins and 7.324 and
       1.788 ns at the FPGA pins (to the SRAMs and to the FPGA) in 13
       scenarios, and larger in ``flips``, ``flip_merge``, ``errors`` and
       ``sram_stuck``
   * - ``vb-top``
     - 19 of 19 pass with no contention, the same hand-overs in 18 scenarios
   * - ``board-late-phase``, 32 steps (7.41 ns), nominal board
     - ``smoke`` fails as required with 26 contentions at the FPGA pins of
       0.295 ns each and none at the SRAM pins, where the read to write
       hand-over keeps 0.905 ns. No turnaround warning
   * - ``board-late-phase``, 31 steps (7.18 ns), 0.58 ns flight
     - fails as required with 26 contentions of 0.024 ns at the FPGA pins and
       none at the SRAM pins (1.136 ns). An overlap this short passed the
       50 ps window of the earlier model, which looked at the SRAM pins only
   * - ``board-late-read``
     - see Off-nominal board: 23 steps and 127 taps fail 664 checks, 16 steps
       and 55 taps pass, no contention in either
   * - ``board-faults``
     - each of the seven faults fails ``smoke``: DQ 5 stuck at 1 (2,464
       failed checks), DQ 70 stuck at 0 (122), address 3 stuck at 1 at both
       chips (999), address 2 stuck at 0 at chip 1 (the pair's own check,
       chips disagree on access 4), address 4 and 5 wired-AND (931), address
       9 and 10 wired-OR (1,146), byte write 2 dead (1,699). No contention in
       any of them
   * - ``top-icarus`` (smoke, four-state, no probe)
     - passes, 18,312 checks, no contention, the same hand-overs as in
       Verilator
   * - ``smoke`` with ``+board_skew_ps=-200``
     - passes, no contention, hand-overs 6.524 and 2.588 ns at the SRAM pins
       and 7.724 and 1.388 ns at the FPGA pins, as the skew moves them
   * - ``sram-top-plant``
     - passes. Without the turnaround rule ``traffic`` fails with 446
       contentions at the SRAM pins for the 223 reads after a write, both
       chips catching every one, and none at the FPGA pins. At 38 steps it
       fails with 230 contentions at each end (widest 0.484 ns at the SRAM
       pins and 1.684 ns at the FPGA pins)
   * - ``top-selftest``
     - 50 of 50 cases as expected, the contention case failing at both pins
       and one case of each fault kind failing in both simulators
   * - ``bus-test``
     - passes, 45,174 checks, 0 of 72 bars missed

The first board-faults run planted address 12 stuck at 0 at chip 1, and
``smoke`` passed, because it never drives that line. The target now plants
line 2. The planted faults are seen only by the normal checks here. The line
test that must name them is not part of these runs.

What was not run:

- The full-load scenarios on seeds other than 1 (those of variant B and the
  two ``load_w12`` scenarios also ran on seed 2), in Icarus or on the
  netlist, and under PLL lock loss, link disable or slot reset. A netlist run
  checks the turnaround rule only as contention at the pins.
- The overlap check at the FPGA pins on the netlist (``netlist-smoke``) and
  the off-nominal board in Icarus or on the netlist, where the recovered
  write data fails on write data setup (see Contention).
- The netlist smoke test beyond ``smoke`` (A) and ``dl_block`` (B), and the
  Icarus run beyond the same two scenarios.
- The long sizes of the variant B scenarios on seeds other than 1 and 2, and
  ``vb-selfcheck`` on the stall and reset scenarios, which the emulator does
  not run (10 of 16).
