Clock and reset plan
====================

The bridge runs from one 25 MHz oscillator on the board, which reaches each
PLL on its own pin. PLL 1 makes the 90 MHz
core clock and a delayed copy of it for the SRAM clock pins, PLL 2 makes the
100 MHz link clock, each link receiver runs on a clock recovered from its own D
and S lines, and the host supplies the SPI clock. The dividers, frequencies and
uses of the clocks are listed in the Clocks section of the specification, every
path between two clocks in its Clock crossings section, and the resets with
what each one keeps and loses in its Resets section.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Enters at
     - Global buffer
     - Constraint
   * - ``clk_osc``
     - pin A4 (bank 7, ULC_GPLL0T_IN), LVCMOS25
     - none, it feeds CLKI of PLL 1 (below)
     - ``FREQUENCY PORT`` 25 MHz
   * - ``clk_osc_link``
     - pin H2 (bank 6, PCLKT6_0), LVCMOS25
     - none, it feeds CLKI of PLL 2 (below)
     - ``FREQUENCY PORT`` 25 MHz
   * - ``clk_core``
     - PLL 1 (``u_clkrst.u_pll_core``) CLKOP
     - DCCA ``$gbuf$clk_core``, inserted by nextpnr
     - derived by nextpnr from the PLL
   * - ``clk_sram_out``
     - PLL 1 CLKOS
     - DCCA ``$gbuf$clk_sram_out``, inserted by nextpnr
     - derived by nextpnr from the PLL
   * - ``clk_link``
     - PLL 2 (``u_clkrst.u_pll_link``) CLKOP
     - DCCA ``$gbuf$clk_link``, inserted by nextpnr
     - derived by nextpnr from the PLL
   * - ``clk_rx[i]``
     - LUT of D xor S in ``g_slot[i].g_link.u_link_io``
     - DCCA ``g_slot[i].g_link.u_link_io.g_global.u_dcca``, in the RTL
     - ``FREQUENCY NET`` 100 MHz
   * - ``spi_sck``
     - pin F2 (bank 7, PCLKT7_0), LVCMOS25
     - DCCA ``$gbuf$spi_sck$TRELLIS_IO_IN``, inserted by nextpnr
     - ``FREQUENCY PORT`` 20 MHz

Variant A puts 12 nets on the primary clock network. Variant B ties
``clk_rx[6]`` and ``clk_rx[7]`` low, so it has 10. Every DCCA has its clock
enable tied high, so no clock is ever gated.

PLL settings
~~~~~~~~~~~~

Both PLLs are fed back from CLKOP. Their reset and standby inputs are
disabled and tied low, so a PLL that loses lock is left to relock by itself.
Its ``LOCK`` output drives the resets below and the lock bits of ``STATUS``.

- PLL 1 divides the reference by 5 to a 5 MHz phase detector and multiplies by
  18 to 90 MHz. With CLKOP_DIV 6 the VCO runs at 540 MHz, whose period is
  1.852 ns and whose eighth is 231 ps.
- CLKOS has the same divider as CLKOP. Its coarse phase is 7 VCO periods and
  its fine phase 7 eighths, against 5 and 0 for CLKOP, so it lags ``clk_core`` by
  23 eighths of a VCO period, which is 5.32 ns or 172.5 degrees. The lag comes
  from the ``swb_top`` parameter ``SRAM_CLK_PHASE`` (23), and the SRAM timing
  note derives it together with the DQ input delay. This static phase is the
  default of the phase trim and the point from which PLL 1 is stepped
  (``DPHASE_SOURCE`` enabled, see SRAM trims below).
- PLL 2 runs its phase detector at the full 25 MHz and multiplies by 4 to
  100 MHz. The VCO runs at 600 MHz.
- The charge pump and loop filter attributes are those of the simulation
  model and have not been checked on hardware.

PLL sites
~~~~~~~~~

The LFE5U-85F has one PLL in each corner. Each PLL's reference selector takes
a few pads over dedicated wires and everything else through two CIB inputs
(``JCLK0``, ``JCLK1``). Each CIB input takes the 16 primary clock branches of
the PLL's tile (``G_HPBX0000`` to ``G_HPBX1500``) and eight general routing
wires. The uphill wires of each PLL's CLKI in the nextpnr-ecp5 chip database,
matched to pins through the Trellis I/O database, give these pads:

.. list-table::
   :header-rows: 1

   * - PLL
     - Site
     - Pins on dedicated reference wires
   * - upper left
     - ``X1/Y4/EHXPLL_UL``
     - A4, A6, F2, G3, A10, B11
   * - upper right
     - ``X125/Y4/EHXPLL_UR``
     - C18, A19, J20, J19, D11, B12
   * - lower left
     - ``X2/Y94/EHXPLL_LL``
     - H2, G2, P3
   * - lower right
     - ``X124/Y94/EHXPLL_LR``
     - L19, L20, U16

PLL 1 is placed in the upper left corner by a ``BEL`` attribute in
``swb_clkrst`` and takes ``clk_osc`` from A4. PLL 2 is placed in the lower left
corner the same way and takes ``clk_osc_link`` from H2 (PCLKT6_0, bank 6 at
2.5 V). Both references therefore run on dedicated wires. The board brings the
25 MHz oscillator to both pins, either through a clock buffer or from a second
25 MHz oscillator at H2. ``clk_core`` and ``clk_link`` meet only in the
synchronized crossings of the specification, so the two references need not
be in phase.

Of the lower left pads, P3 carries ``link_s_in[3]`` and G2 and H2 carried
``spi_mosi`` and ``irq_n``. Taking H2 moves only ``irq_n``, to the spare pin G1
in the same bank. G2 would have moved three host pins. No SRAM or link pin
moved, and the floorplan note is unchanged.

We weighed two ways to give PLL 2 a dedicated reference:

- A cascade from PLL 1. The primary clock branches reach the CIB inputs of the
  lower left PLL directly, so ``clk_core`` could feed PLL 2 from its DCC
  without general routing. PLL 2 would then divide 90 MHz by 9 and multiply by
  10. The output jitter of PLL 1 would be added to the input of PLL 2, and
  ``clk_link`` would follow the lock of PLL 1. A PLL 1 lock loss would then also
  reset the links, but the specification's resets give a lock loss of PLL 1
  the core reset only.
- A second pin on the dedicated wire of PLL 2. The two domains stay
  independent and no jitter is cascaded. It costs one spare side pin and a
  clock buffer or oscillator on the board.

We chose the second pin. The cascade was not built or routed.

Before commit 86de54e no PLL was constrained, and nextpnr put PLL 2 in the
upper left and PLL 1 in the lower left on every run we kept. From 86de54e
until ``clk_osc_link`` was added, PLL 1 had A4 to itself and the reference of
PLL 2 left the pad through a CIB input, ran down column 1 over fourteen
six-tile wires and entered the lower left PLL through ``JCLK0``.

``make pll-reference ROUTED=<folder>`` follows the route of each PLL's CLKI
net in the routed JSON back to its source. It fails unless the route starts at
the pad's own ``JPADDI`` wire and every other wire lies in the reference
selector of the PLL's tile, and it prints the SDF delay into CLKI. It runs for
every seed in ``make pnr-checks``. ``tests/test_pll_reference.py`` sees it
fail on the one-pin route of 86de54e, taken from a small design routed by
nextpnr, and on a missing delay, a route that stops short of CLKI and a
missing PLL. ``make constraints-check`` fails if either reference port leaves
the pads of its own PLL in the table above.

.. list-table::
   :header-rows: 1

   * - Run
     - PLL 1 reference
     - PLL 2 reference
     - ``clk_core`` (MHz)
     - ``clk_link`` (MHz)
   * - release 1.1 (7daaf6c), seeds 1 to 4, PLLs swapped
     - general routing, 3.73 to 4.39 ns
     - dedicated, 0.25 ns
     - 105.74 (seed 1)
     - 120.02 (seed 1)
   * - 86de54e, variant A, seed 1
     - dedicated, 0.25 ns
     - general routing, 3.72 to 4.21 ns
     - 105.49
     - 125.41
   * - 49debda, variant A, seed 1
     - dedicated, 0.25 ns
     - dedicated, 0.25 ns
     - 102.50
     - 110.98
   * - 49debda, variant B, seed 1
     - dedicated, 0.25 ns
     - dedicated, 0.25 ns
     - 96.37
     - 105.52

The runs of 49debda are ``make pnr`` with ``make pnr-checks`` and ``make
shell-check`` at this commit. In both images the reference of PLL 2 leaves
H2 on ``JPADDIC_PIO`` and enters the lower left PLL on ``JREFCLK1_1``, with no
hold violation. The crossing, receive window, SPI and, in B, downlink checks
passed, and the shell comparison found none of 510 items differing. The DCCs
of the table below did not move. The delays are the SDF interconnect from the
pad into CLKI. nextpnr 0.11.1
prints no warning for a PLL reference on general routing, which is why the
check reads the route itself. The output jitter figures of the timing notes
are assumed for a reference on the dedicated input, which both PLLs now have.

nextpnr chooses the DCCs of the four PLL and SPI clocks when it promotes
them to the global network, and its choice changed with the netlist. In
release 1.1 ``clk_core``, ``clk_sram_out`` and ``spi_sck`` took DCCs on the
left edge (``X3/Y46``) and ``clk_link`` one on the top edge (``X67/Y0``). At
86de54e, with the PLLs swapped, ``clk_core`` and ``clk_sram_out`` moved to the
top edge and ``clk_link`` to the left, and variant B put ``clk_link`` and
``spi_sck`` on other left-edge DCCs than variant A. The floorplan script
therefore binds the four buffers to the DCCs that nextpnr chose for variant A
at 86de54e (4a1cfb7):

=============================== ================
Buffer                          DCC
=============================== ================
``$gbuf$clk_core``              ``X67/Y0/TDCC2``
``$gbuf$clk_sram_out``          ``X67/Y0/TDCC7``
``$gbuf$clk_link``              ``X3/Y46/LDCC8``
``$gbuf$spi_sck$TRELLIS_IO_IN`` ``X3/Y46/LDCC5``
=============================== ================

``make shell-check`` compares these sites between the two variants.

Receive clock buffers
~~~~~~~~~~~~~~~~~~~~~

The receive clocks took DCCs on the left and top edges only before the
floorplan bound each one to its own side (0c1b72f). The route from
the D xor S LUT to its DCCA is part of the receive clock's delay, and it
changes with the DCC that nextpnr picks:

.. list-table::
   :header-rows: 1

   * - Link
     - Side
     - DCC, 4a61255 seed 1
     - LUT to DCCA, ns (4a61255 seed 1)
     - LUT to DCCA, ns (edad761 seeds 1 and 3)
   * - 0
     - left
     - ``X3/Y46/LDCC3``
     - 0.89
     - 1.00, 1.00
   * - 1
     - left
     - ``X3/Y46/LDCC1``
     - 0.85
     - 1.18, 1.54
   * - 2
     - left
     - ``X3/Y46/LDCC0``
     - 2.32
     - 2.57, 2.34
   * - 3
     - left
     - ``X67/Y0/TDCC3``
     - 5.63
     - 4.99, 5.56
   * - 4
     - right
     - ``X67/Y0/TDCC1``
     - 2.60
     - 3.13, 3.56
   * - 5
     - right
     - ``X67/Y0/TDCC0``
     - 5.06
     - 5.13, 5.35
   * - 6
     - right
     - ``X3/Y46/LDCC2``
     - 7.13
     - 6.56, 3.93
   * - 7
     - right
     - ``X67/Y0/TDCC5``
     - 7.49
     - 6.39, 6.52

The figures are the maxima of the SDF interconnect into the DCCA's CLKI. Link
6 sits on the right side and is clocked through a DCC on the left edge. The
receive window check of the link timing note reads these delays from each
routed design, so the spread is checked but not removed. Since 0c1b72f each
DCCA takes a DCC on its own link's side, and since 2d5ecab a fixed one, the
sites of release 1.1: ``LDCC3``, ``LDCC1``, ``LDCC0`` and ``LDCC4`` at
``X3/Y46`` for links 0 to 3 and ``RDCC0`` to ``RDCC3`` at ``X123/Y46`` for
links 4 to 7.

Forwarded SRAM clocks
~~~~~~~~~~~~~~~~~~~~~

``sram_clk[0]`` (pin K17, right side, tile 126, 29) and ``sram_clk[1]`` (pin H4,
left side, tile 0, 41) each come from an ODDRX1F on ``clk_sram_out`` with D0
high and D1 low, so the pin is a copy of ``clk_sram_out`` delayed by the output
register. The two pins are on opposite sides, so their skew is the difference
of the global network's insertion to the two sides plus the board traces. The
SRAM timing note takes the SRAM clock at each SRAM's own pin.

SRAM trims
~~~~~~~~~~

The host sets the lag of ``clk_sram_out`` and the DQ input delay through
``TRIM_PHASE`` and ``TRIM_DELAY``. Both are moved one step at a time by small
sequencers on ``clk_core``, and each keeps a count of the setting in force,
which is what the registers read back.

- Phase. ``u_clkrst`` drives PLL 1's PHASESEL with 00 (CLKOS), PHASEDIR,
  PHASESTEP, and PHASELOADREG tied low. A step is PHASEDIR set first, then
  PHASESTEP high for 3 cycles (33 ns, ``STEP_CYCLES`` - 1) and low for 6
  (67 ns), so PHASEDIR is steady 44 ns before the fall. The step takes
  effect at the falling edge. PHASEDIR low lags CLKOS by an eighth of a VCO
  period and high leads it. A full sweep of 47 steps takes about 4.7 µs.
- Delay. ``u_sram.u_io`` drives one LOADN, MOVE and DIRECTION to all 72
  DELAYFs. A move is DIRECTION set first, then MOVE high for 3 cycles and low
  for 6 (``MOVE_CYCLES`` 4). DIRECTION low adds a tap and high removes one.
  DIRECTION is held steady across the whole MOVE pulse, since the sources
  read for this note disagree on which MOVE edge samples it. A sweep of 127 taps takes
  about 12.7 µs.

The phase offset from the default (a signed count, ``phase_offset``) has no
reset at all. Its power-up value comes from configuration and is 0, which is
where the static CLKOS phase puts the PLL. The device reset only sets the
target back to the default, and the stepper then steps PLL 1 back by the
offset. The stepper itself has no reset either, because PHASESTEP forced low
in the middle of a pulse would make a step that the count misses. The delay
count is reloaded with LOADN, which is held low by the device reset, so the
DELAYFs and the count return to 127 taps together. Core resets touch neither
trim.

The trims change the SRAM clock and the read sample while nothing uses the
bus, because the host refuses a trim unless the links are held, the
scrubber is stopped and the test engine is idle. A phase step can shorten or
lengthen one period of ``clk_sram_out`` by 231 ps. The SRAM is deselected
then, so the odd period reaches no access.

Port semantics and toolchain support
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The technical notes (ECP5 and ECP5-5G sysCLOCK PLL/DLL Design and Usage
Guide, section Dynamic Phase Adjustment, and ECP5 and ECP5-5G High-Speed I/O
Interface, section Input/Output DELAY) were not available to us. The port
semantics above come from these public sources instead:

- The Verilog template that Project Trellis' ``ecppll --dynamic`` writes
  (version 1.4 as installed). Its port comments give PHASESEL as the output
  index minus one (00 CLKOS, 01 CLKOS2, 10 CLKOS3, 11 CLKOP), PHASEDIR 0 as
  delayed (lagging) and 1 as advanced, PHASESTEP high for at least 5 ns and
  applied at its falling edge, and PHASELOADREG high for at least 10 ns and
  applied at its falling edge. The template keeps the static
  ``CLKOS_CPHASE`` and ``CLKOS_FPHASE`` with ``DPHASE_SOURCE`` enabled, which
  we take to mean that they stay the start point. Stepping CLKOP, which is
  the feedback output, would unlock the PLL, so it is never selected.
- The DELAYF simulation model of the vendor library as found in a public
  repository. LOADN low loads ``DEL_VALUE``, the count moves at the falling
  edge of MOVE, up with DIRECTION low and down with it high, and stops at 0
  and 127, where CFLAG is set.

We used PHASELOADREG nowhere. What it loads is not stated in the template,
and the steps do not need it. If the silicon takes steps only after a
PHASELOADREG pulse, the phase trim will read back moves that the PLL never
made, and no simulation here can show it.

In the toolchain we read the following:

- Trellis database, tiles ``PLL1_UL`` and ``PLL0_UL`` (the upper-left PLL of
  the LFE5U-85F sits in tiles ``MIB_R5C0`` and ``MIB_R4C0``). ``PLL1_UL``
  holds the enum ``DPHASE_SOURCE`` (bit F2B8 for ENABLED). ``PLL0_UL``
  connects ``JPHASESEL0_PLL``, ``JPHASESEL1_PLL``, ``JPHASEDIR_PLL``,
  ``JPHASESTEP_PLL`` and ``JPHASELOADREG_PLL`` to CIB inputs by fixed
  connections, so they are routed as fabric signals.
- nextpnr-ecp5 ``ecp5/bitstream.cc``, function ``write_bitstream``, the
  ``EHXPLLL`` branch. It writes ``DPHASE_SOURCE`` from the cell parameter
  with ``DISABLED`` as default. We did not read its IOLOGIC branch.
- Trellis database, PIC tiles (``PICL0``, ``PICB0`` and others). They hold
  ``IOLOGICA.DELAY.DEL_VALUE`` and ``LOADNMUX`` (tied high or LOADN) and
  connect ``JLOADN``, ``JMOVE`` and ``JDIRECTION`` of each IOLOGIC to CIB
  inputs. That nextpnr sets ``LOADNMUX`` to LOADN is seen in the routed
  config below, not in its source.
- ``make sram-io`` checks in the routed fixture that every DQ DELAYF is packed
  into the I/O logic with its input register, ``DELAY.DEL_VALUE`` is 127,
  and LOADN, MOVE and DIRECTION each arrive on one routed net.
  ``make sram-io-bad`` shows the check failing on three planted faults.
- The full variant A design of commit 04c252c, placed and routed on seed 1
  (``runs/pnr_A_04c252c``), has ``DPHASE_SOURCE`` ENABLED in the config of
  the upper-left PLL tiles, PHASESTEP and PHASEDIR on the stepper's nets,
  and ``LOADNMUX`` LOADN with ``DEL_VALUE`` 127 in all 72 DQ I/O logic cells.
  nextpnr does not time these controls, and their longest routes are 2.4 ns
  to the PLL and 5.3 ns to the DELAYFs.

The silicon behaviour of the steps, the DELAYF tap size (taken as 25 ps in
simulation) and the PLL's behaviour during a step were not checked.

Domains
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Domain
     - Units
   * - ``clk_core``
     - ``u_sched``, ``u_sram`` with the scrubber, the fix queue and the SRAM I/O
       registers, ``u_host`` (registers, error log, core side of the SPI
       handshake), in every slot ``u_slot`` (``u_port``, ``u_oq``), the core side
       of ``u_link`` (receive FIFO read, transmit FIFO write, synchronizers),
       the slot settings and the slot interface stages, in variant B
       ``u_dl.u_dma`` and the write side of ``u_dl.u_fifo``, the core reset copies,
       and in ``u_clkrst`` the device and core chains, the soft reset and the
       phase stepper, and the DQ delay trim in ``u_sram.u_io``
   * - ``clk_sram_out``
     - the two ODDRX1F of ``u_sram.u_io.g_clk``, nothing else
   * - ``clk_link``
     - the link side of every ``u_link`` (``u_tx``, link state machine, credit
       counts, transmit FIFO read) and the ODDRX1F of the link outputs, in
       variant B ``u_dl.u_hdlc``, the read side of ``u_dl.u_fifo`` and
       ``u_dl_io``, and the link chain of ``u_clkrst``
   * - ``clk_rx[i]``
     - ``u_link.u_rx`` and the write side of ``u_link.u_rx_fifo`` of link ``i``,
       whose RAM is written on the falling edge. With ``RX_SAMPLE`` = 1 on
       ``swb_link_io``, the default since a824ee4, D is sampled by two flops on
       a fabric copy of D xor S behind inverter LUTs and handed over to the
       DCCA clock a bit later.
   * - ``spi_sck``
     - ``u_host.u_spi``. MOSI is taken on the rising edge and MISO launched on
       the falling edge from a register in its I/O cell. ``make spi-timing``
       checks both on every routed seed.

A receive clock toggles only while the remote end drives D and S, and
``spi_sck`` only during a frame. No logic needs a receive clock to run in order
to recover a link, which is why the receiver reset below is asserted from
``clk_link``.

Resets
------

The board gives one reset pin. ``rst_n`` is on pin J20 (bank 2, right side,
PCLKT2_0), LVCMOS25 at 2.5 V, active low. It is taken asynchronously, so any
low pulse that reaches the flops starts a device reset, and the board must keep
the line free of glitches. The pin is not needed at power-up. Every flop has a
power-up value equal to its reset value, and every RAM, block or
distributed, starts at zero. Zero is a clean word of the SEC-DED codes of the
buffers and FIFOs, so the upset counts read 0 after power-up. The three reset
chains of ``u_clkrst`` start cleared, so every domain comes out of
configuration in reset and leaves it once its clock runs.

What each reset keeps and loses, and what the ports show meanwhile, is listed
in the Resets section of the specification, together with the region and unit
copies of the core reset. The figures below are the ones an integrator sets up
and measures against.

Reset sources
~~~~~~~~~~~~~

``u_clkrst`` makes three resets from four-flop chains. Each chain is cleared
asynchronously by its sources, because the clock may be stopped, and its
output rises at the fourth edge of its clock after the last source has gone.
``rst_dev`` and ``rst_link`` are the inverted chain outputs. ``rst_core`` is a
register behind its chain that also carries the soft reset, so it falls one
edge later.

.. list-table::
   :header-rows: 1

   * - Reset
     - Chain and clock
     - Sources
     - Released
   * - ``rst_dev``
     - ``dev_sync``, ``clk_core``
     - ``rst_n`` low
     - 4 ``clk_core`` edges after ``rst_n`` rises
   * - ``rst_core``
     - ``core_sync``, ``clk_core``
     - ``rst_n`` low, PLL 1 not locked, host soft reset
     - 5 ``clk_core`` edges after ``rst_n`` rises and PLL 1 locks, or
       ``SOFT_RESET_CYCLES`` (16) after a soft reset asserted it
   * - ``rst_link``
     - ``link_sync``, ``clk_link``
     - ``rst_n`` low, PLL 2 not locked
     - 4 ``clk_link`` edges after ``rst_n`` rises and PLL 2 locks

``rst_dev`` can end before PLL 1 has locked, while ``clk_core`` runs unlocked.
The SRAM controller is then still held by ``rst_core``, so the initialisation
starts only when both have ended.

Distribution
~~~~~~~~~~~~

No unit takes ``rst_core`` or ``rst_dev`` directly. Both pass two ``clk_core``
register stages in ``swb_top``, a copy per region and then a copy per unit, so
every unit enters and leaves the core reset two edges after ``rst_core``
changes, all in the same cycle. The copies are bound to no region, so the
placer puts each one between ``u_clkrst`` and its unit. Inside the units the
core reset is synchronous, with two exceptions:

- ``irq_n`` is preset asynchronously by the host's copy (``rst_host``).
- The slot reset sequence in ``u_slot`` is cleared asynchronously by
  ``u_slot.rst_port``.

The SRAM address and control registers go to deselect synchronously, so the
SRAM is deselected one edge after the SRAM controller's copy rises. The write
data pipeline and the DQ output enable have no reset, so a write whose address
has left always gets its data two clocks later.

``rst_link`` goes to the link side of every link and to the framers of variant B
directly and takes them to ErrorReset at the next ``clk_link`` edge. It presets
``link_clearing`` at once, so the core side closes its ports and holds its FIFO
halves in reset before the link side clears its own, and each FIFO half is
reset by its own clock. The ODDRX1F output cells of each slot clear from a copy
(``g_slot[i].rst_link_io``) registered on ``clk_link`` beside the slot, so the
link outputs go low one edge after ``rst_link`` rises and are released one edge
after it falls. With ``clk_link`` stopped the cells keep their last bits.

Link, receiver and slot resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A reset of one link is its state machine's own ErrorReset. It comes from a
disconnect, parity, escape or credit error, from a host disable
(``LINK_CONTROL(i)`` bit 0 low) or from ``link_hold``, which the slot raises
until ``init_done``, during a slot reset and during a read abort. The receiver
has no clock while its link is silent, so its reset is asserted from
``clk_link`` halfway through ErrorReset and released on ``clk_rx[i]`` by a
two-flop synchronizer. The write side of the receive FIFO is cleared the same
way.

A slot reset (``LINK_CONTROL(i)`` bit 1) is a synchronous sequence in
``u_slot``. The link is held in ErrorReset, a read abort runs, the slot's
accepted writes drain, and then the port and the queue are cleared for as long
as the bit stays set.

The SPI frame logic is reset asynchronously by ``spi_cs_n`` high (pin K20) and
released asynchronously by its fall. This is safe because SCK is low around
both chip-select edges in SPI mode 0.

Cycle counts
~~~~~~~~~~~~

The counts of ``u_clkrst`` follow from its RTL at commit d8fff8e. We checked
them in a short Icarus run of ``swb_clkrst`` with the PLL simulation model and
the two register stages of ``swb_top``, whose bench is not kept in the
repository. The link counts are the parameters of ``swb_link``.

.. list-table::
   :header-rows: 1

   * - Event
     - Count
   * - ``rst_n`` high or PLL 1 locked, to units out of core reset
     - 7 ``clk_core`` edges
   * - ``rst_n`` high, to the SRAM controller out of the device reset
     - 6 ``clk_core`` edges
   * - ``rst_n`` high or PLL 2 locked, to the link side out of ``rst_link``
     - 4 ``clk_link`` edges, 5 for the output cells
   * - host's ``soft_reset`` pulse to ``sched_quiesce``
     - 1 ``clk_core`` edge
   * - ``sched_quiesce`` to ``rst_core``
     - 4 edges if ``sched_idle`` is already high, at most 1,025
       (``QUIESCE_CYCLES`` + 1)
   * - soft reset held at every unit
     - ``SOFT_RESET_CYCLES`` (16) cycles
   * - PLL 1 lock loss to units in reset and ``irq_n`` high
     - 2 ``clk_core`` edges
   * - PLL 1 lock loss to SRAM deselected
     - 3 ``clk_core`` edges
   * - link ErrorReset, then ErrorWait
     - 640 and 1,280 ``clk_link`` cycles (6.4 and 12.8 µs)
   * - receiver reset asserted after entering ErrorReset
     - about 320 ``clk_link`` cycles (3.2 µs)
   * - receiver reset released after leaving ErrorReset
     - 2 ``clk_rx[i]`` edges, once the remote drives D or S

The trim counts follow from ``STEP_CYCLES`` and ``MOVE_CYCLES`` (4 each) in
the RTL, and ``make host-test`` times them in the PLL and DELAYF models:

.. list-table::
   :header-rows: 1

   * - Event
     - Count
   * - one phase step or one delay tap
     - 9 ``clk_core`` cycles (100 ns)
   * - ``rst_dev`` to PLL 1 back at the default phase
     - at most 24 steps, 216 cycles (2.4 µs). The steps run while the reset
       is held
   * - ``rst_dev`` to the DELAYFs at 127 taps
     - 1 ``clk_core`` edge (LOADN low)

The read abort of a slot takes about 20 ``clk_core`` cycles, and the power-up
initialisation that follows the device reset is derived in the Power-up
initialisation section of the specification.
