Link receive timing
===================

Each link receives on its own clock, the XOR of D and S, made by one LUT in
``swb_link_io``. A DCCA puts that clock on a global net (``clk_rx``), which
runs the receiver, the write side of the receive FIFO and its synchronizers.
The FIFO RAM takes its writes on the falling edge. ``swb_link_rx`` takes one
bit on each edge, ``d_fall`` on the falling edge and ``hist[8]`` on the rising
edge, from ``rx_d``.

Where ``rx_d`` comes from is set by the ``RX_SAMPLE`` parameter of
``swb_link_io``:

- ``RX_SAMPLE = 1`` (default, built into both variants). Three LUTs (a
  buffer and two inverters) after the XOR make a fabric copy of the clock that clocks only two flops,
  ``sample_fall`` and ``sample_rise``, which take D from the pad. Every delay
  of their window is in the routed design. The copy clocks no flop-to-flop
  path, so nextpnr has no hold check to fail on it.
  Each sample stays for two bits and is taken on the opposite edge of
  ``clk_rx``, one bit later (``take_rise``, ``take_fall``). Two flags that set
  each other on every edge steer ``rx_d`` to the sample that the receiver
  takes at its next edge.
- ``RX_SAMPLE = 0``. ``rx_d`` is the D pin, sampled by the receiver on
  ``clk_rx``. The window then depends on the insertion delay G of the global
  network, which nextpnr gives as zero and the Project Trellis database for
  the speed-8 part does not contain.

``swb_top`` passes one ``RX_SAMPLE`` to ``swb_link_io`` and ``swb_link``, and
``swb_link_rx`` derives its latency ``RX_DELAY`` from it (see the receiver
restart below), so the two cannot disagree. Elaboration stops on any value
other than 0 or 1.

With ``RX_SAMPLE = 1`` only the hand-over to ``clk_rx`` depends on G, and over
a range of several nanoseconds instead of a fraction of one. The structure
adds two edges of latency. Because the receiver clock leads each sample by
less than a bit, a zero-delay simulation orders the two copies of the clock as
the hardware does.

Receive window
--------------

Every bit makes one edge of D xor S. We write W for the clock arrival at a
sampling flip-flop minus the D arrival at its data pin, both counted from the
same edge at the pads. The pad buffers are the same LVDS cells on both pins,
so they cancel, and their difference is part of the skew below.

- An edge of D makes its own clock edge. The new value must have settled, so
  W from the D pad must be at least the setup time. The skew between D and S
  does not enter here.
- The next change of D comes one bit later, shortened by the skew and jitter
  at the pins. For edges of D and of S alike, W plus the hold time must stay
  below that.

For the hand-over we write V for the arrival of the ``clk_rx`` edge at a take
flop minus the arrival of the fabric edge at its sampling flop, and Q for the
clock-to-output and routing delay between the two flops. A sample made on one
edge is taken one bit later on the other edge and changes again two bits after
it was made. V plus one bit must therefore be at least the largest Q plus the
setup time, and at most two bits less the skew, plus the smallest Q, less the
hold time. V contains G.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - bit period at 200 Mb/s
     - 5.0 ns
     - requirement
   * - skew and jitter between D and S at the pins
     - 0.5 ns
     - assumed, covers transmitter, cable and board
   * - setup and hold of a slice M input
     - 0 ns, 0.23 ns
     - SDF (Trellis speed-8 database), maximum of the triplet
   * - routing, LUT, DCCA and clock-to-output delays
     - per design
     - SDF, the minimum of a triplet paired with the maximum of another
   * - insertion delay G of the global network
     - 0 to 3 ns
     - assumed

We found no published figure for G on this part. The checks therefore print,
for each link, the range of G over which all its margins hold, and fail unless
the assumed range lies inside it. The 10 Mb/s start-up rate has a 100 ns bit
and more margin on every side, so 200 Mb/s decides.

``scripts/check_rx_window.py`` finds every LUT fed by two input pads, follows
its output through delay LUTs (with their inversions) and DCCAs, and lists
each flop on those nets whose data pin is driven by a pad, and each flop on
another copy of the clock that takes such a sample. It prints one line per
link with the window and hand-over margins and the G range, and fails on a
negative margin, on an unbounded one (G used but ``--global-ns`` not given),
on a missing pad, delay or check, on a sample that feeds anything but a take
flop, and on a link count other than ``--links``. ``make link-window`` places
link 0 alone on its pins of ``flow/swb.lpf`` with ``RX_SAMPLE = 1``
(``LINK_RX_SAMPLE=0`` samples the pin). ``make link-window-routed
ROUTED=<folder>`` runs the script on a full-device design of ``make pnr``
with ``--links 8`` (6 in variant B) and only reads the folder.

Results
-------

Link 0 alone, ``make link-window LINK_SEED=n`` at commit b72b8e0, G from 0 to
3 ns:

.. list-table::
   :header-rows: 1

   * - ``RX_SAMPLE``
     - Seed
     - Window setup, hold (ns)
     - Hand-over setup, hold (ns)
     - Holds for G (ns)
     - Result
   * - 1
     - 1
     - 1.37, 1.81
     - 4.41, 0.63
     - up to 3.63
     - pass
   * - 1
     - 2
     - 1.15, 2.12
     - 4.47, 0.92
     - up to 3.92
     - pass
   * - 1
     - 3
     - 1.22, 1.93
     - 4.95, 0.27
     - up to 3.27
     - pass
   * - 1
     - 4
     - 1.13, 2.26
     - 4.92, 0.29
     - up to 3.29
     - pass
   * - 0
     - 1
     - 2.07, -1.89
     -
     - -2.07 to 1.11
     - fail
   * - 0
     - 2
     - 2.34, -2.27
     -
     - -2.34 to 0.73
     - fail

With the receiver restart fix and ``RX_SAMPLE = 1`` as the default (commit
a824ee4, the same command), the placement moves and the window setup margin
drops to 0.70 ns on seed 3:

.. list-table::
   :header-rows: 1

   * - Seed
     - Window setup, hold (ns)
     - Hand-over setup, hold (ns)
     - Holds for G (ns)
     - Result
   * - 1
     - 1.16, 2.13
     - 4.92, 0.21
     - up to 3.21
     - pass
   * - 2
     - 1.19, 1.96
     - 4.77, 0.51
     - up to 3.51
     - pass
   * - 3
     - 0.70, 2.21
     - 4.52, 0.76
     - up to 3.76
     - pass
   * - 4
     - 0.82, 1.62
     - 4.16, 1.10
     - up to 4.10
     - pass

The full-device designs routed so far carry ``RX_SAMPLE = 0``. For them the
script gives the upper end of the G range per link, in ns (a negative value
fails at any G):

.. list-table::
   :header-rows: 1

   * - Commit, seed
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - edad761, 1
     - 3.27
     - 3.08
     - 1.71
     - -0.24
     - 0.64
     - -0.44
     - -1.23
     - -2.24
   * - edad761, 3
     - 2.95
     - 2.97
     - 1.75
     - -0.75
     - 0.90
     - -1.24
     - -0.06
     - -1.68
   * - 4a61255, 1
     - 5.28
     - 3.55
     - 2.10
     - -1.53
     - 1.67
     - -1.49
     - -3.03
     - -3.03
   * - 4a61255, 2
     - 4.08
     - 2.49
     - 1.91
     - -2.17
     - 1.35
     - -1.21
     - -2.88
     - -2.93

On the full device the route from the XOR LUT to its DCCA puts the sampling
point of links 3, 5, 6 and 7 past the end of the bit even with G = 0, on all
four designs. Link 0 of 4a61255 holds only for G above 1.93 ns (seed 1) and
0.57 ns (seed 2). Those designs therefore had no working receive window on at
least half their links, which is why ``RX_SAMPLE = 1`` is now the default.

We saw the check fail on the ``RX_SAMPLE = 0`` designs above, and
``tests/test_window_checks.py`` runs it on small routed designs with late data,
a global network slower than the hand-over allows, a missing delay and a wrong
link count, each of which must fail.

Receiver restart
----------------

The receiver's reset is asserted from ``clk_link`` and released on the second
rising edge of the line after it restarts. ``hist`` is kept out of that reset,
so that the bits taken on those edges still reach the NULL search. The history
and, with ``RX_SAMPLE = 1``, the sample and take flops of ``swb_link_io`` also
hold the last bits from before the silence. With the bit that the far end's
line reset adds, they can form a NULL that ends one bit before the new stream.
At b72b8e0 with the default set to 1, links 0, 2, 4 and 7 of the top-level
smoke test (seed 1) locked on such a NULL and stopped with a parity error at
every retry.

``swb_link_rx`` therefore keeps a flag for each history bit that is set when
the bit was taken since the line restarted. The reset sets the flags of the
new bits that are already in the history at the first edge out of reset,
``3 - RX_DELAY`` of them, where ``RX_DELAY`` is the latency of
``swb_link_io`` in edges (2 with ``RX_SAMPLE = 1``, 0 without). Every rising
edge adds two. A NULL that ends on the newer bit of a pair counts only when
seven flags are set, and one that ends on the older bit when all eight are. A
reset released while the line is already running marks too few bits, which
only delays the search.

The first NULL of the far end must still be found. A far end that has seen
our NULL before it starts goes from Started to Connecting at once and sends
its FCTs right behind its first NULL. A receiver that misses that NULL drops
those FCTs, and the link times out in Connecting. The earlier trial, which
searched only from the fourth rising edge after the reset and failed the link
testbench's link reset, was never committed, so we could not rerun it. On the
testbench as it was before this change (seed 1), a search from the fourth
rising edge out of reset passes, and one from the sixth fails the link reset
with the clock stopped by a failed start of link A. In a run with extra prints
the same search made link A fall back from Connecting after a line cut, with a
NULL seen and no FCT received.

The link testbench used to give the receiver its ``clk_rx`` 0.8 ns after the
take flops of ``swb_link_io``. In simulation the receiver then took each
sample one edge early, which hid the stale NULL. The delay is now the
testbench parameter ``RX_CLOCK_DELAY``, 0 by default. A stale NULL case cuts
A's line right after the bits 1 1 1 0 1 while D xor S is high. On the receiver
without the flags it fails with a parity error at B and two failed starts
(``make link-test``, seed 1), and with them it passes. With
``RX_CLOCK_DELAY`` = 800 the testbench also passes on seed 1, but its stale
NULL case then tests nothing.

No full-device design with ``RX_SAMPLE = 1`` has been placed and routed. Two
runs of b72b8e0 with the default set to 1 (``make pnr`` seeds 1 and 2) stayed
in the static placer's strict legalisation of 369 cells and were stopped
after 50 and 15 minutes. The floorplanned runs of 5d9ebb1 and 67dce01 stopped
at the same step without the structure, because the regions of links 0 and 4
held no block RAM site, which 93068ed fixed. b72b8e0 carries that floorplan
without the fix, so this is the likely cause, but it is not confirmed.

Options tried
-------------

- Fabric routing for the whole receive clock (``RX_GLOBAL=0``). The window is
  bounded but narrow on the setup side, and nextpnr found hold violations on
  two of four seeds. On seed 4 the clock skew between two stages of the
  ``hist`` shift register in one tile was 0.60 ns (slack -0.12 ns). nextpnr
  cannot repair hold, so this is not a repeatable result. An earlier run with
  a rising-edge RAM write failed hold on the RAM write address (skew 0.50 ns,
  slack -0.09 ns), which led to the falling-edge write that the FIFO now uses
  in both variants.
- IDDRX1F on D, or a D flop in the I/O cell (``syn_useioff``). nextpnr refuses
  both because D also feeds the XOR LUT, and an I/O cell input register may
  only take its pad.
- Sampling flops straight on the XOR output. W was 0.1 to 0.4 ns, and -0.18 ns
  on seed 2, so two inverter LUTs were added. With four, W moved so far
  that the hold margin fell to 0.5 to 0.7 ns. Two LUTs then left the
  hand-over to ``clk_rx`` off centre: over the 28 links of A and B at 24f6e54
  (seeds 1 and 2) the window hold was at least 0.94 ns, but link 7 of A
  seed 2 held the hand-over only for G up to 2.93 ns. Four LUTs at 9dfcc47
  moved both by about 1 ns. The hand-over hold then held on every link of A
  and B (seeds 1 to 4), but the window hold fell to -0.48 ns on link 6 of A
  seed 1 and -0.15 ns on seed 4, and link 5 of A seed 4 lost its hand-over
  setup (-0.25 ns). Three LUTs are used now, half way between. Synthesis folds inferred inverter
  pairs, so the LUTs are instantiated for synthesis only.
- Taking each sample on the same edge of a DCCA copy fed after two more LUTs.
  In hardware this adds no latency and holds for G from 0 to about 5.7 ns, but
  in zero-delay simulation both copies switch at once and the take flops get
  the sample of the edge before, so simulation and hardware differ by a
  period. The top-level smoke test failed the same way as above.

Transmit clock jitter
---------------------

D and S leave from ODDRX1F cells on ``clk_link``, so the jitter of PLL 2 moves
both edges of a bit together and changes only its length at the far end. We
write ``J`` for the output clock period jitter of PLL 2, peak to peak, and
assume 0.10 ns. It is the figure for outputs of 100 MHz and above that we take
from the sysCLOCK PLL Timing section of the ECP5 and ECP5-5G Family Data Sheet.
No copy of the data sheet is kept with the project, and the figure was not
checked against its current revision. We take it to hold only for a reference
on the PLL's dedicated input, which PLL 2 has since it moved to its own pin
H2 (clock and reset plan). ``clk_link`` sits at the edge of that row, and the
figure below 100 MHz (0.025 UI) would give 0.25 ns. The far end sees the jitter
within the 0.5 ns that the receive window above allows for a transmitter.

Downlink outputs
----------------

In variant B, slot ``s`` of 6 and 7 drives HDLC data on ``link_d_out[s]`` and
the forwarded 10 MHz clock on ``link_s_out[s]``. Both leave from ODDRX1F cells
of ``swb_dl_io`` on ``clk_link`` with equal D0 and D1, so each pin changes
only at a rising edge of ``clk_link``. ``swb_dl_hdlc`` changes the data at the
edge at which the forwarded clock falls. The clock rises five cycles later and
falls five cycles after that. The modulator samples on the rising edge, so
the data is valid 50 ns before and 50 ns after it, less the skew between the
two pins and the jitter.

With C and D for the arrival of an edge at the clock and data pins (routed
part), the margins at the modulator are:

- setup: 50 ns + (C − D)(min) − skews − 5 ``J`` − setup time
- hold: 50 ns − (C − D)(max) − skews − 5 ``J`` − hold time

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - clock net to each output register, register to pad
     - per design
     - SDF
   * - clock-to-pad difference of two LVDS output cells
     - 0.2 ns
     - assumed, not in the SDF
   * - difference of the global network's insertion to the two cells
     - 0.3 ns
     - assumed, nextpnr reports zero
   * - trace delay difference of data and clock to the modulator
     - 0.5 ns
     - assumed
   * - modulator setup and hold
     - 10 ns, 10 ns
     - assumed
   * - PLL 2 output period jitter ``J``, peak to peak, counted for each of the
       five cycles between the two edges
     - 0.10 ns
     - assumed, see Transmit clock jitter

``scripts/check_dl_timing.py`` finds the pads of slots 6 and 7, requires both
to be driven from output DDR registers in their I/O cells, fed from the
slot's downlink and clocked by one global net from PLL 2's CLKOP, and reads
the routed delays of the clock net and of the register-to-pad wire of each
from the SDF. It fails on a negative margin, a missing pad, register or delay,
a register fed from anything but the downlink (a variant A image), and a
downlink count other than 2. ``make dl-timing ROUTED=<folder>`` runs it on a
variant B folder of ``make pnr`` and only reads the folder.
``tests/test_shell_checks.py`` feeds it small routed designs with a late
forwarded clock, a modulator setup time beyond the half period, the clock
register on another clock, the data register in the fabric, a missing delay,
one downlink only and a variant A slot, each of which must fail.

On the variant B images ``build/pnr_B_s1`` and ``build/pnr_B_s2`` (``make pnr``
seeds 1 and 2 on the working tree of 64cfb21, checked with ``make dl-timing``
at ad870f1), both downlinks give the same figures:

.. list-table::
   :header-rows: 1

   * - Seed
     - Data, clock pin (reported, ns)
     - Setup (ns)
     - Hold (ns)
   * - 1
     - 0.10, 0.10
     - 38.50
     - 38.50
   * - 2
     - 0.10, 0.10
     - 38.50
     - 38.50

The SDF gives both the same 0.10 ns from register to pad and no delay on the
global net, so every margin comes from the assumed figures. The modulator's
setup and hold would have to exceed about 48 ns to fail. With ``J`` at
0.25 ns every margin would be 0.75 ns smaller.

With PLL 2 on its own reference pin (variant B, ``make pnr`` seed 1 at 49debda,
``make dl-timing`` at this commit) both downlinks again gave 0.10 ns from
register to pad and 38.50 ns of setup and hold margin.

Link clock reset
----------------

``rst_link`` sets ``link_clearing`` at once, also while ``clk_link`` is
stopped. The core takes it through two flip-flops, drops ``tx_ready`` and
``rx_valid`` in the cycle it sees it, pulses ``link_lost`` if the link was
running, and one cycle later holds its own halves of both FIFOs in reset
(``core_fifo_hold``). That hold is the acknowledge. Only when it arrives are
the ``clk_link`` half of the transmit FIFO and, asynchronously, the ``clk_rx``
half of the receive FIFO cleared. ``link_clearing`` falls after ``rst_link``
has gone, and the link stays in ErrorReset until then. No ``clk_core``
flip-flop of the link has an asynchronous reset, which ``make link-lint``
checks on the synthesized netlist.

A character can therefore still be taken at the first two ``clk_core`` edges
after ``rst_link`` rises, never later. It belongs to a packet that the reset
cuts anyway. The testbench checks this bound with ``clk_link`` running and
with it stopped for 2 us.

Not checked
-----------

- The insertion delay G of the global network, which is assumed.
- Delay corners beyond the min:typ:max triplets of the SDF.
- The 0.5 ns of pin skew and jitter is assumed, not derived from a board or
  from the SpaceWire standard.
- The gate-level netlist with ``RX_SAMPLE = 1``, and the full device with it.
- The link testbench with ``RX_CLOCK_DELAY`` = 800 on seeds other than 1.
