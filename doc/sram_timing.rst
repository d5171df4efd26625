SRAM interface timing
=====================

The two 1Mx36 pipelined no-bus-latency SRAMs share one address and control
bus and are clocked from ``clk_sram_out``, a phase-shifted copy of
``clk_core`` from PLL 1. Every SRAM pin that carries a signal is driven or
sampled by a flip-flop in its own I/O cell, clocked by ``clk_core``. The two
forwarded clocks come from ODDRX1F cells on ``clk_sram_out`` with D0 = 1 and
D1 = 0. Each DQ input passes a DELAYF before its input register, set to
``SRAM_DQ_DELAY`` taps after every device reset and movable by the host
through ``TRIM_DELAY``. This note derives the phase of ``clk_sram_out``, the
input delay and the read latency from the figures below, for the default
trims.

Pin registers
-------------

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Register in the I/O cell
     - Reset
   * - ``sram_a``
     - 20
     - output
     - none, don't care while deselected
   * - ``sram_ce_n``, ``sram_we_n``, ``sram_bw_n``
     - 10
     - output
     - synchronous, to deselect (high)
   * - ``sram_oe_n``
     - 1
     - output
     - none, high from configuration
   * - ``sram_dq``
     - 72
     - output, tristate and input, with a DELAYF in front of the input
       register
     - none, tristate from configuration
   * - ``sram_clk``
     - 2
     - ODDRX1F on ``clk_sram_out``
     - none
   * - ``sram_adv``
     - 1
     - none, tied low
     -

``sram_adv`` (ADV/LD) is held low, so every access loads its own address and no
burst is ever continued. ``sram_bw_n`` is low on every write because we always
write whole words.

The registers are inferred flip-flops with the ``syn_useioff`` attribute.
nextpnr-ecp5 packs them into the I/O logic as OUTREG, TSREG and INREG, which we
checked on the routed design (``make sram-io``, all 105 registered pins in
their I/O cells). The DELAYF is packed into the same I/O logic (mode
IREG_OREG, ``DELAY.DEL_VALUE`` set, ``DELAY.OUTDEL`` disabled), with its
LOADN, MOVE and DIRECTION routed from the fabric, and ``make sram-io`` checks
that as well. One LOADN, MOVE and DIRECTION drive all 72 delays, so every DQ
input has the same tap count. The tap sequencer and its reset behaviour are
described in the SRAM trims section of the clock and reset plan. Each of these flip-flops also carries ``keep``. Without it,
synthesis merges the 72 equal tristate flip-flops into one, and it can merge an
output register with any equal register elsewhere in the design. A merged
flip-flop has more than one load and nextpnr stops with an error.

Access timing
-------------

Cycles are counted from the cycle in which the scheduler presents
``acc_valid``. ``En`` is the ``clk_core`` edge at the end of cycle n - 1, and
``Sn`` is the SRAM clock edge that reaches the SRAM pins φ + tCO + fl after it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Read
     - Write
   * - ``E1``
     - address and control registers load
     - address and control registers load, data enters a two-stage pipeline
   * - ``S1``
     - SRAM registers the address
     - SRAM registers the address
   * - ``S2``
     - SRAM drives the word
     -
   * - ``E3``
     -
     - data and drive enable registers load, ``sram_oe_n`` goes high
   * - ``S3``
     -
     - SRAM captures the data
   * - ``E4``
     - input registers capture the word
     - drivers turn off and ``sram_oe_n`` goes low, unless the next access is
       also a write
   * - ``E5``
     - word and syndrome registered
     -
   * - ``E6``
     - correction registered, ``rd_valid`` high in cycle 6
     -

``SRAM_RD_LATENCY`` is therefore 6. A larger value adds register stages after
the decoder, and a smaller one stops elaboration.

The syndrome is computed between the input registers and the word register.
That cycle would otherwise hold only the route from the pins to the core. The
registered syndrome then drives the column compare and the correction in the
last cycle.

Assumed figures
---------------

No datasheet figures are used from a real part. Every SRAM, FPGA pad and board
figure below is an assumption that must be replaced with the chosen part's
data sheet, the ECP5 and ECP5-5G Family Data Sheet (section External Switching
Characteristics) and the board layout before the board is built. nextpnr does
not model pad delays, so only the internal I/O cell figures come from its
timing report.

.. list-table::
   :header-rows: 1

   * - Symbol
     - Meaning
     - Value (ns)
     - Source
   * - ``tKQ``
     - SRAM clock to data valid, max
     - 3.2
     - assumed
   * - ``tKQX``
     - SRAM data hold after clock, min
     - 1.5
     - assumed
   * - ``tKQLZ``
     - SRAM clock to output on, min
     - 1.0
     - assumed
   * - ``tKQHZ``
     - SRAM clock to output off, max
     - 3.0
     - assumed
   * - ``tOEQ``
     - SRAM OE low to data valid, max
     - 3.2
     - assumed
   * - ``tOELZ``
     - SRAM OE low to output on, min
     - 0
     - assumed
   * - ``tOEHZ``
     - SRAM OE high to output off, max
     - 3.0
     - assumed
   * - ``tS`` / ``tH``
     - SRAM setup and hold of address, control and data
     - 1.5 / 0.5
     - assumed
   * - ``tCO``
     - FPGA clock to pad through an I/O cell register, LVCMOS25, fast slew
     - 3.0 to 5.0
     - assumed
   * - ``sk``
     - pad-to-pad skew of FPGA outputs switched by one edge
     - 0.2
     - assumed
   * - ``tSU`` / ``tHD``
     - FPGA pad to input register setup and hold
     - 1.0 / 0.5
     - assumed
   * - ``fl``
     - board flight, each way, traces matched to the clocks
     - 0.5 to 0.7
     - assumed
   * - ``J``
     - PLL 1 output period jitter, peak to peak, 0.025 UI at 90 MHz
     - 0.28
     - assumed, see below
   * - ``tTAP``
     - delay of one DELAYF tap in front of a DQ input register
     - 0.015 to 0.035
     - assumed, 25 ps nominal with ±40% over process, voltage and temperature
   * - 
     - I/O cell register clock to fabric
     - 0.50
     - nextpnr report
   * - 
     - fabric to I/O cell tristate register setup
     - 0.10
     - nextpnr report
   * - 
     - longest route from an input register to the syndrome logic
     - 3.12
     - ``make sram-io``, seed 1

``tCO`` covers process, voltage and temperature, but at one instant every
output of the FPGA sees the same ``tCO`` to within ``sk``. Terms that compare
two FPGA outputs therefore use ``sk`` alone, and only the round trip of a read
uses the full range.

``tTAP`` is the delay of one DELAYF tap with ``DEL_MODE`` USER_DEFINED. We
take 25 ps nominal and ±40% over process, voltage and temperature. It must be
replaced from the ECP5 and ECP5-5G High-Speed I/O Interface technical note
(input delay) and the family data sheet. The delay ``D`` of one input is
``SRAM_DQ_DELAY`` × ``tTAP``, and the checks take it at either end of its range
independently of ``tCO``.

``J`` is the output clock period jitter that we take from the sysCLOCK PLL
Timing section of the ECP5 and ECP5-5G Family Data Sheet (0.025 UI peak to
peak below 100 MHz). No copy of the data sheet is kept with the project, and
the figure was not checked against its current revision. We take it to hold
only for a reference on the PLL's dedicated input, which PLL 1 has since
commit 86de54e (clock and reset plan). ``clk_core`` and ``clk_sram_out`` come
from the same VCO, so an interval between two of their edges of up to one
period can be off by ``J``/2 either way, and one of up to two periods by
``J``.

Margins
-------

φ is the delay of ``clk_sram_out`` after ``clk_core``, ``T`` is 11.11 ns and
``D`` is the input delay. The SRAM sees the clock edge for an address launched
at ``E`` at ``E + φ + tCO + fl``, and read data reaches the input register
``D`` after the pad. Every margin below rests on the assumed figures of the
table above, and each must keep 0.5 ns at both ``tCO`` corners.

The scheduler presents no read in the cycle after a write. A read that
follows a write therefore has its address loaded at ``E3`` of the write or
later, and the SRAM turns its outputs on ``tKQLZ`` after ``S4``, one SRAM clock
after our drivers have turned off at ``E4``.

.. Margin table written by scripts/sram_margins.py from the figures above and the RTL.

.. list-table::
   :header-rows: 1

   * - Check
     - Margin without jitter
     - Jitter term
     - tCO 3.0 ns
     - tCO 5.0 ns
   * - address, control and write data setup at the SRAM
     - φ − tS − sk
     - ``J``/2
     - 3.48
     - 3.48
   * - address, control and write data hold at the SRAM
     - T − φ − tH − sk
     - ``J``/2
     - 4.95
     - 4.95
   * - read data setup at ``E4``
     - 2T − φ − tCO − 2 fl − tKQ − D − tSU
     - ``J``
     - 3.57
     - 1.57
   * - read data hold at ``E4``
     - φ + tCO + 2 fl + tKQX + D − T − tHD
     - ``J``/2
     - 0.98
     - 2.98
   * - read then write, SRAM off before the FPGA drives, at the FPGA pins
     - T − φ − tKQHZ − 2 fl − sk
     - ``J``/2
     - 1.05
     - 1.05
   * - read then write, at the SRAM pins
     - T − φ − tKQHZ − sk
     - ``J``/2
     - 2.45
     - 2.45
   * - write then read, FPGA off before the SRAM drives, at the SRAM pins
     - φ + tKQLZ − sk
     - ``J``/2
     - 5.98
     - 5.98
   * - write then read, at the FPGA pins
     - φ + tKQLZ + 2 fl − sk
     - ``J``/2
     - 6.98
     - 6.98
   * - write then read, data setup at ``E6`` after ``sram_oe_n`` falls at ``E4``
     - 2T − tCO − 2 fl − tOEQ − D − tSU
     - ``J``
     - 8.90
     - 6.90
   * - read in the cycle after a write (not allowed), at the SRAM pins
     - tOELZ − sk
     - none, one edge
     - −0.20
     - −0.20

These margins are for ``SRAM_CLK_PHASE`` = 23 (φ = 5.32 ns) and
``SRAM_DQ_DELAY`` = 127 (D = 1.91 to 4.45 ns), with T = 11.11 ns. Each figure
is the worst over the flight and tap ranges. The smallest margin under the 0.5
ns bar is 0.98 ns (read data hold at ``E4``). Over every phase step and tap
count the largest smallest margin is 0.98 ns, at 23 steps and 127 taps.

.. End of the written margin table.

Choice of phase and delay
~~~~~~~~~~~~~~~~~~~~~~~~~

Without the input delay, the read hold at ``E4`` bounds φ from below and the
read-to-write hand-over at the FPGA pins bounds it from above:

- read hold: φ + tCO(min) + 2 fl(min) + tKQX − T − tHD − ``J``/2 = φ − 6.25 ns
- read then write: T − φ − tKQHZ − 2 fl(max) − sk − ``J``/2 = 6.37 ns − φ

Their sum does not depend on φ. It is tCO(min) + 2 fl(min) + tKQX − tHD −
tKQHZ − 2 fl(max) − sk = 0.40 ns before the jitter and 0.12 ns after it. With
φ = 6.25 ns (27 fine steps) the read hold had 0.00 ns and the hand-over
0.12 ns. No phase can give both 0.5 ns, because that needs a sum of 1.0 ns.
We looked at two ways to widen the window.

A bus cycle between a read and a following write would lift the upper bound by
``T``. The write-backs sit at fixed calendar positions, so each one would lose
the slot before it as well as the slot after it. Under the worst-case mix of
60.7 M accesses/s with 20.35 M write-backs/s the bus would need
60.7 + 2 × 20.35 = 101.4 M slots/s against 90 M, and the worst-case load could
no longer be served. The round of Per-stream service (specification) would
grow from 32 to 40 cycles, which takes the write reply bound from 37.3 µs to
about 43 µs, over the 40 µs of the Reply latency requirement. We rejected it.

A fixed input delay adds ``D`` to the read hold and takes it from the read
setup, which had 5.09 ns to spare. It costs no bus cycle, because the capture
stays at ``E4``. The sum of the two bounding margins becomes 0.12 ns + Dmin,
so both can keep 0.5 ns once Dmin reaches 0.88 ns. φ then moves earlier to
give the read-to-write hand-over its room. With the figures above the margins
that depend on the pair are:

- read hold: φ + Dmin − 6.25 ns
- read setup: 11.34 ns − φ − Dmax
- read then write at the FPGA pins: 6.37 ns − φ
- address hold at the SRAM: 10.27 ns − φ
- address setup at the SRAM: φ − 1.84 ns
- write then read, data setup at ``E6``: 11.34 ns − Dmax

``scripts/sram_margins.py`` tries every fine step and every tap count and
takes the pair with the largest smallest margin. That is 23 steps and 127
taps, where the read hold keeps 0.98 ns and the hand-over 1.05 ns. 127 is the
largest ``DEL_VALUE``, so a tap shorter than 15 ps cannot be made up with more
taps. At 120 taps the read hold would keep 0.87 ns. We kept the largest
smallest margin and accept that the tap count must be chosen again when the
real tap figure is known. On a board the host can do so through
``TRIM_DELAY`` and ``TRIM_PHASE`` without a rebuild.

φ = 23 fine steps is 5.32 ns or 172.5 degrees at 90 MHz. With the PLL 1 VCO
at 540 MHz and divider 6, one coarse phase step is 60 degrees and one fine
step 7.5 degrees, so ``CLKOS_CPHASE`` = 7 and ``CLKOS_FPHASE`` = 7 against
``CLKOP_CPHASE`` = 5. The two values are the ``swb_top`` parameters
``SRAM_CLK_PHASE`` (23) and ``SRAM_DQ_DELAY`` (127). The script reads them
from the RTL, fails if ``swb_sram`` and ``swb_sram_io`` default to another tap
count or if the unit and bus testbenches run another pair, and writes the
table above.

The write-to-read margins grow with φ, but the data setup at ``E6`` after
``sram_oe_n`` falls loses ``Dmax``. It keeps 6.90 ns.

Turnaround rule
~~~~~~~~~~~~~~~

The scheduler presents no read in the cycle after a write, because no clock
phase can fix such a read. Its address would reach the SRAM at ``S3``, while
our drivers release the bus only at ``E4``. We hold ``sram_oe_n`` high in
every cycle in which we drive, so such a read would turn the SRAM on ``tOELZ``
after ``sram_oe_n`` falls at ``E4``. That edge and our release leave I/O cells
on the same clock edge, so the two drivers would overlap at the SRAM pins by
up to the output skew, 0.2 ns with the assumed figures. With the input delay
its data would also be late. It follows ``sram_oe_n`` and must reach the input
register by ``E5``, which leaves T − tCO − 2 fl − tOEQ − tSU − D. That is
1.71 ns − D at nominal figures, and negative with 127 taps. The rule costs
one bus cycle for each read that would otherwise follow a write directly.

``swb_sram`` warns of every read presented in the cycle after a write that
went out, when the simulation is started with the plusarg
``+sram_turnaround_check``. The unit testbench, the bus load bench and every
top-level RTL run set it, and each warning fails the run.

Allowed settings
----------------

The host can move the phase of ``clk_sram_out`` and the DQ input delay on a
board, so the script also gives the settings that keep the bar for the
assumed figures. A phase step is 231 ps, one eighth of the 1.85 ns VCO period,
and the phase runs from 0 to 47 steps. The taps run from 0 to 127.

Four of the checks are hand-overs of the bus between our drivers and the
SRAM's. A fight there reads back correct data, so a pattern test cannot find
it, and the phase must be kept inside the bounds below whatever such a test
shows. The read then write hand-over at the FPGA pins sets the upper bound.
The write then read hand-overs do not bind at any step from 0 up.

.. Allowed settings written by scripts/sram_margins.py from the figures and the RTL.

.. list-table::
   :header-rows: 1

   * - Hand-over
     - Margin without jitter
     - Steps kept
   * - read then write, SRAM off before the FPGA drives, at the FPGA pins
     - T − φ − tKQHZ − 2 fl − sk
     - 0 to 25
   * - read then write, at the SRAM pins
     - T − φ − tKQHZ − sk
     - 0 to 31
   * - write then read, FPGA off before the SRAM drives, at the SRAM pins
     - φ + tKQLZ − sk
     - 0 to 47
   * - write then read, at the FPGA pins
     - φ + tKQLZ + 2 fl − sk
     - 0 to 47

Every hand-over keeps 0.5 ns from 0 to 25 steps (φ = 0.00 to 5.79 ns). The
pairs below keep 0.5 ns on every check of the margin table. Each row gives the
taps kept at one phase step and the largest smallest margin of that step.

.. list-table::
   :header-rows: 1

   * - Steps
     - φ (ns)
     - Taps
     - Largest smallest margin (ns)
     - At taps
   * - 21
     - 4.86
     - 126 to 127
     - 0.51
     - 127
   * - 22
     - 5.09
     - 111 to 127
     - 0.75
     - 127
   * - 23
     - 5.32
     - 96 to 127
     - 0.98
     - 127
   * - 24
     - 5.56
     - 80 to 127
     - 0.82
     - 127
   * - 25
     - 5.79
     - 65 to 127
     - 0.58
     - 120

The region holds 162 pairs. The default of 23 steps and 127 taps is the pair
of largest smallest margin, and the script fails if it is not.

.. End of the written allowed settings.

Where two pairs tie, the one with more room in the read window is taken. A
change of a figure that moves the best pair makes ``make sram-margins`` fail
until the RTL defaults follow.

The top-level board model checks the upper bound at the FPGA pins. At 32
steps, past the bound of 25, ``smoke`` fails there with overlaps of 0.295 ns
and keeps 0.905 ns at the SRAM pins, since the model has no jitter and its
skew delays our drivers (``make board-late-phase`` at 16894a9, see the
top-level testbench note).

``scripts/sram_margins.py --json`` writes the bounds, the region and the
default pair for the testbenches and the host guide. The copy in
``tests/cases/sram_margins.json`` is written by the script, and
``make docs-check`` compares it with a fresh run, as it does the two tables
above.

One board
~~~~~~~~~

``--board`` takes a file of testbench plusargs (see the top-level testbench
note) and evaluates that board with its exact tCO, flight, skew and tap delay
in place of the ranges. It prints the margins at the RTL pair or at the pair
given with ``--phase`` and ``--taps``, the board's own hand-over bounds and
its region. With ``--bench`` it leaves out the jitter and the setup and hold
of the input registers, since the testbench models neither. A board with no
pair that keeps 0.5 ns on every check fails.

The board of ``tests/cases/board_late_read.txt`` has slow pads (tCO 5.0 ns),
1.0 ns of flight each way and a 60 ps tap. These are the figures that
``scripts/sram_margins.py --board`` gives for it at cc195bb:

- At 23 steps and 127 taps the read setup at ``E4`` is −2.20 ns, or −0.92 ns
  without the jitter and the input register setup, so reads fail.
- 23 steps also lie past this board's hand-over bound of 22 steps, where the
  read then write hand-over at the FPGA pins keeps 0.45 ns.
- The region runs from 11 to 22 steps. The best pair is 16 steps and 55 taps,
  with 3.74 and 3.75 ns to the two edges of the read window and 1.86 ns at
  the smallest (address setup at the SRAM).

The top-level testbench note has the runs on this board.

Reset behaviour
---------------

A core or device reset deselects the SRAM through the synchronous reset of
``sram_ce_n``, ``sram_we_n`` and ``sram_bw_n``. An access presented in a cycle
that ends with a reset edge is dropped whole. The write data pipeline, the
drive enable pipeline and ``sram_oe_n`` have no reset, so a write whose address
went out before the reset still drives its own data two clocks later. The
enable pipeline takes the same reset sample as ``sram_ce_n`` on entry, so a
dropped write never drives the bus. The read valid pipeline is cleared by the
reset, and reads in flight return no ``rd_valid``.

Before the first clock edge the I/O flip-flops hold their configuration values,
which deselect the SRAM, disable its outputs and leave the bus undriven.

Only control state and the counters that the host reads are reset. The
address register, the input registers, the word, syndrome and result registers
and the fix queue entries have none. The initialisation address is cleared in
any cycle in which the scrubber has no request up, which includes the cycle
after every reset, and the scrub interval timer is held at zero until
``init_done`` is set.

.. list-table::
   :header-rows: 1

   * - Registers
     - Bits
     - Reset by
   * - ``sram_ce_n``, ``sram_we_n``, ``sram_bw_n``
     - 10
     - core or device
   * - read valid pipeline
     - 6
     - core or device
   * - scrub request
     - 1
     - core or device
   * - scrub position and pass count
     - 52
     - core or device
   * - fix queue pointers and ``FIX_DROPPED``
     - 24
     - core or device
   * - ``init_done``
     - 1
     - device

``make sram-resets`` synthesizes ``swb_sram`` and counts the flip-flops whose
LSR input the resets drive, and the loads on the reset nets. At 8814f57 there
were 116 such flip-flops and 111 loads. With the initialisation address and
the interval timer taken off the resets there are 88 and 90. Synthesis maps
the reset of ``sram_we_n`` and ``sram_bw_n`` into their data logic, so they are
not among the 88, and it adds three flip-flops to the fix queue pointers.

Scrub rate
----------

The scrubber issues one read-modify-write every ``SCRUB_INTERVAL`` = 256
cycles, so a pass over 1,048,576 words takes 1,048,576 × 256 / 90 MHz =
2.98 s, against the 10 s limit. The interval timer runs freely, so a grant that
waits up to 255 cycles does not slow the pass. The power-up initialisation
is granted every fifth cycle by the scheduler and takes 1,048,576 × 5 /
90 MHz = 58.25 ms.

``make sram-full`` runs both at full size in Verilator, with ``swb_sram`` on a
cycle-level SRAM model and a harness that grants the scrubber as the
scheduler does. At 6122abe, seed 1, the initialisation took 5,242,878 cycles
(58.25 ms) and the pass 268,435,458 cycles after ``init_done`` (2.98 s). The
run takes about 20 minutes (``runs/sram_full.md``).

Simulation models
-----------------

The controller captures read data three cycles after the address register, so
a simulation model must delay the bus as a board does. With φ = 5.32 ns the
word of one bus cycle reaches the input registers at ``E4`` only if the output
delay, the SRAM data hold, the return flight and the input delay add up to at
least T − φ = 5.79 ns. A model with zero delays returns the next bus cycle's
word.

The input delay is in the RTL. ``swb_sram_io`` instantiates the DELAYF in
simulation too, and ``rtl/sim/DELAYF.v`` delays its input by its tap count
(``DEL_VALUE`` after LOADN, then moved by MOVE) times 25 ps, or times the
value given with ``+dq_tap_ps``. The older ``+delayg_tap_ps`` is still read
when ``+dq_tap_ps`` is absent. The unit
testbench sets the tap delay itself (``TAP_PS``) and can override the tap
count (``TAPS``) and the phase (``PHASE_STEPS``). It delays every FPGA
output, the forwarded clocks included, by ``tCO`` + ``fl`` (4.6 ns nominal)
and the SRAM outputs by ``fl`` (0.6 ns), and its SRAM model uses the SRAM
figures of the table above, ``tOELZ`` included. The DQ outputs (data and drive
enable) are delayed by the skew ``sk`` on top (``SKEW``, 200 ps). A late DQ
release is the worst case for a write followed by a read, and ``SKEW`` =
-200 ps is the worst case for a read followed by a write. A model without the
skew hides the overlap of a read in the cycle after a write, because the SRAM
then turns on at the very instant that our drivers turn off.

The top-level SRAM pair (``tb/top/swb_tb_sram.sv``) and the bus load bench,
which uses the same pair, see the FPGA outputs without delay and return the
SRAM outputs after ``tCO`` + 2 ``fl`` (5.2 ns). The top level takes φ from
``SRAM_CLK_PHASE`` through the PLL model, and the bus bench sets the same 23
steps. Both run the DELAYF model at 25 ps, so a word reaches the input
registers 8.38 ns after it leaves the SRAM pins. The netlist runs compile the
same models with the gates. The jitter is in no simulation model.

The testbench's traffic generator keeps the turnaround rule. With
``READ_AFTER_WRITE`` = 1 it also presents reads in the cycle after a write.

What was checked
----------------

The runs below were made at c386520 or on its working tree, seed 1 unless
stated.

- ``make sram-margins`` (also ``make sram-margins-doc-check`` and
  ``tests/test_sram_margins.py``) writes the margin table above and passes
  with 0.98 ns at the smallest. The test also feeds it a figures table with
  ``tKQHZ`` at 3.6 ns, where the read-to-write hand-over at the FPGA pins
  falls to 0.45 ns, and the script must fail on it. It must also fail on a
  missing, unparsed or unknown figure, on unequal tap defaults and on the old
  phase of 27 steps (0.12 ns).
- ``make sram-test`` runs the unit testbench (Icarus) with two pin-level SRAM
  models behind the nominal delays above (``tCO`` 4.0 ns, ``fl`` 0.6 ns,
  ``sk`` 0.2 ns, 25 ps taps) and the turnaround check on. The models check
  setup and hold of every input, the testbench checks for contention at both
  ends of the bus, and every read is compared with the written word. Seeds 1,
  2 and 3 pass, and so does seed 1 at ``tCO`` 3.0 ns with 0.5 ns flight and
  15 ps taps, at 5.0 ns with 0.7 ns and 35 ps taps, at 0.7 ns flight with
  ``SKEW`` -200 ps and at ``SRAM_RD_LATENCY`` 7.
- The same target requires these runs to fail, each for its own reason:

  .. list-table::
     :header-rows: 1

     * - Run
       - Settings
       - Required
       - Seen
     * - reads after writes
       - ``READ_AFTER_WRITE`` = 1
       - one warning and one contention at the SRAM pins per such read, no
         more wrong words than warnings, no other pin error
       - 884 warnings, 884 contentions, 878 wrong words
     * - phase too early
       - 14 steps (3.24 ns), fast corner, 15 ps taps
       - a read error first, no contention, no SRAM pin error
       - 3,919 read errors
     * - no input delay
       - 0 taps, fast corner
       - as above
       - 3,919 read errors
     * - phase too late
       - 29 steps (6.71 ns), 0.7 ns flight, ``SKEW`` -200 ps
       - contention at the FPGA pins and no other error
       - 515 contentions at the FPGA pins
     * - delay too late
       - 127 taps of 60 ps, slow corner
       - a read error first, no contention, no SRAM pin error
       - 3,919 read errors

  Before the input delay, reads after writes failed on contention alone. Now
  their words come through the delayed ``sram_oe_n`` path too late as well.
  At 28 steps (6.48 ns) the late-phase run passes, on the near side of the
  6.51 ns bound of the simulation, which has no jitter.
- ``make sram-io`` places ``swb_sram`` on the SRAM pins of ``flow/swb.lpf`` and
  finds every pin register in its I/O cell and the DELAYG of every DQ pin in
  the same I/O logic with ``DEL_VALUE`` 127 and no DELAYG left outside. The
  fabric paths to and from the I/O cells reach 153.47 MHz against 120 MHz.
  The check is seen to fail on a wrong tap count and on a loose DELAYG in
  ``tests/test_sram_iologic.py``.
- At commit 0e9ef6c, with the DELAYF in place of the DELAYG, ``make sram-io``
  passes with 105 pins, every DQ DELAYF in its I/O logic at ``DEL_VALUE``
  127 and LOADN, MOVE and DIRECTION each on one net. The fabric paths reach
  143.00 MHz against 120 MHz. ``make sram-io-bad`` is caught on an open MOVE,
  on a second LOADN net and on ``DEL_VALUE`` 126. The other checks of this
  list were not repeated with the DELAYF, apart from the top-level smoke run
  in Verilator and Icarus (18,312 checks each, both passing).
- The 16 top-level scenarios of ``make top-ci`` (variant A, Verilator, every
  run with ``+sram_turnaround_check``) pass on seed 1 at the new phase and
  delay, with no turnaround warning and no contention. The closest hand-overs
  at the SRAM pins were 6.12 ns (write to read, φ + tKQLZ − sk) and 2.99 ns
  (read to write, T − φ − tKQHZ + sk, as the skew of that model delays our
  drivers).
- ``make sram-top-plant`` passes. A scheduler without the turnaround rule
  fails ``traffic`` with 439 contentions at the SRAM pins for 223 reads after
  a write, and a copy with ``SRAM_CLK_PHASE`` = 38 (8.80 ns) fails it with 228
  contentions and no turnaround warning. At 36 steps (8.33 ns) the same copy
  passed, because the top-level models overlap by 20 ps there and count
  contention from 50 ps. The top-level models check the SRAM pins only, so the
  read-to-write bound at the FPGA pins is simulated by the unit testbench
  alone.
- ``make bus-load`` gives the same bus trace as the commit before
  (``runs/bus_load.md``), so the delay costs no bus slot.
- ``make netlist-smoke`` (variant A, smoke, seed 1) passes with 18,312
  checks on gates that hold 72 DELAYG cells of ``DEL_VALUE`` 127, with the
  same hand-overs (6.12 and 2.99 ns) and no contention. ``make top-icarus``
  passes the four-state smoke run with the same figures.
- ``make sram-plant`` ran only plants 0, 1, 2 and 6 (those in ``swb_sram_io``
  and the turnaround check), and each was caught. ``make sram-full`` was not
  run with the new phase and delay.
- The margins rest on assumed figures. No pad or input delay timing was
  checked by a tool, and the board, the SRAM part and the ECP5 pad and tap
  figures are not yet chosen. The phase accuracy of CLKOS against CLKOP is
  not in the budget.
