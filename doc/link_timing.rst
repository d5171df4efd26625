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
  buffer and two inverters) after the XOR make a fabric copy of the clock.
  It clocks the sampling flops, which take D from the pad, and their slot
  pointer. Every delay of the sampling window is in the routed design.
  ``RX_SLOTS`` sets how many sampling flops each edge of the copy writes in
  turn. With the default of 2 (``sample_rise[1:0]``, ``sample_fall[1:0]``)
  each sample is held for four bits and is taken on the same edge of
  ``clk_rx`` one period later (``take_rise[1:0]``, ``take_fall[1:0]``).
  ``RX_SLOTS = 1`` builds the structure of release 3.1, in which each sample
  is held for two bits and taken on the opposite edge one bit later. In both,
  two flags that set each other on every edge steer ``rx_d`` to the sample
  that the receiver takes at its next edge.
- ``RX_SAMPLE = 0``. ``rx_d`` is the D pin, sampled by the receiver on
  ``clk_rx``. The window then depends on the insertion delay G of the global
  network, which nextpnr gives as zero and the Project Trellis database for
  the speed-8 part does not contain.

``swb_top`` passes one ``RX_SAMPLE`` to ``swb_link_io`` and ``swb_link``, and
``swb_link_rx`` derives its latency ``RX_DELAY`` from it and from
``RX_SLOTS`` (see the receiver restart below). ``RX_SLOTS`` is not passed by
``swb_top``, so both modules take their default of 2. Elaboration stops on an
``RX_SAMPLE`` other than 0 or 1 and on an ``RX_SLOTS`` other than 1 or 2.

With ``RX_SAMPLE = 1`` only the hand-over to ``clk_rx`` depends on G. With two
slots the structure adds three edges of latency.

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

Hand-over
---------

For the hand-over we write V for the arrival of the ``clk_rx`` edge at a take
flop minus the arrival of the fabric edge at its sampling flop, and Q for the
clock-to-output and routing delay between the two flops. With N slots a
sample is replaced 2N bits after it was made, and we take it L bits after it
was made. With T the bit period, s the skew and jitter at the pins, and
t\ :sub:`su`, t\ :sub:`h` the setup and hold time of the take flop:

- setup: L T + V ≥ Q\ :sub:`max` + t\ :sub:`su`
- hold: L T + V + t\ :sub:`h` ≤ 2N T − s + Q\ :sub:`min`

V is a routed part V\ :sub:`0` (the DCCA route less the delay chain) plus G,
so the link holds for

  Q\ :sub:`max` + t\ :sub:`su` − L T − V\ :sub:`0` ≤ G ≤ (2N − L) T − s + Q\ :sub:`min` − t\ :sub:`h` − V\ :sub:`0`

Release 3.1 had N = 1 and L = 1. Its worst hand-over setup margin was 0.45 ns
at G = 0 (link 5 of B, seed 2), where the DCCA route was short against the
chain, and its worst link held only up to G = 3.79 ns (both in
``runs/release_403c268a72``). The window in G is
about 8 ns wide, but for link 0 alone it lay from −4.3 to 3.9 ns (seed 1,
table below). A longer delay chain would move it up, but only by cutting the
setup margin of links such as link 5, which had 0.45 ns left.

We use N = 2 and L = 2. Each edge of the copy writes its two sampling flops in
turn, and the take flop on the same edge of ``clk_rx`` loads the one written a
period earlier. Against release 3.1 both bounds on G move up by one bit, the
setup side because the take is one bit later and the hold side because the
sample stays two bits longer. At the same routing the 0.45 ns setup margin
would become 5.45 ns, and a link that held up to 3.79 ns would hold up to
8.79 ns, 2.79 ns above 6 ns. L = 1 with N = 2 would keep the latency but also
the 0.45 ns at G = 0, and L = 3 would take 5 ns off the upper bound. N = 3
would need a fourth edge of latency, which the stale-bit rule of the receiver
cannot take (see the receiver restart below).

The take flops load through enables, one flop for each sampling flop, rather
than through a multiplexer. At the take edge the copy writes the other slot,
and with an enable that write never reaches a take flop that is loading.
A zero-delay simulation has V = 0, which lies inside the range that holds,
so it takes the same sample as the hardware whichever copy of the clock
switches first in a time step. The take flops never load the slot that the
copy writes in the same time step. The slot clear rises and falls while both
copies are still, so its order against them does not arise.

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
     - 0 to 6 ns
     - assumed

We found no published figure for G on this part. The checks therefore print,
for each link, the range of G over which all its margins hold, and fail unless
the assumed range lies inside it. The 10 Mb/s start-up rate has a 100 ns bit
and more margin on every side, so 200 Mb/s decides.

``scripts/check_rx_window.py`` finds every LUT fed by two input pads, follows
its output through delay LUTs (with their inversions) and DCCAs, and lists
each flop on those nets whose data pin is driven by a pad, and each flop on
another copy of the clock that takes such a sample. It counts the sampling
flops of each edge as N and applies the inequalities above with L = N. It
prints one line per link with the window and hand-over margins, the copy
paths' setup and hold margins, N and the G range, and fails on a negative
margin, on an unbounded one (G used but ``--global-ns`` not given), on a
missing pad, delay or check, on a sample that feeds anything but a take flop,
on a take edge that does not fit L = N, on edges with different N, and on a
link count other than ``--links``. A margin below ``--margin-ns`` at the worst
G of the range also fails. The make targets pass 0.5 ns (``LINK_MARGIN_NS``)
and G from 0 to 6 ns (``LINK_GLOBAL_NS``). ``make link-window`` places
link 0 alone on its pins of ``flow/swb.lpf`` with ``RX_SAMPLE = 1``
(``LINK_RX_SAMPLE=0`` samples the pin). ``make link-window-routed
ROUTED=<folder>`` runs the script on a full-device design of ``make pnr``
with ``--links 8`` (6 in variant B) and only reads the folder.

Copy paths
----------

The slot pointer ``slot_rise`` steps at every rising edge of the copy, and
``slot_fall`` takes its value at the falling edge. The rising-edge sampling
flops take their enables from ``slot_fall`` and the falling-edge ones from
``slot_rise``. Every flop-to-flop path on the copy therefore runs between
opposite edges and has one bit (5 ns) for setup and one for hold. nextpnr
times the copy only against a default clock, so ``check_rx_window.py`` checks
these paths from the routed delays, with the skew of the two clock routes.
A path between equal edges would rest on the skew of fabric clock routing
alone. An earlier trial with one pointer for both edges, never committed,
gave 0.26 ns of hold there (``make link-window``, seed 1).

Slot clear
----------

The copy pointer counts the edges of the fabric copy and ``slot_take`` those
of ``clk_rx``. A runt seen by one copy only, or an upset, leaves them one
slot apart, and the take flops then load the sample that the copy is writing.
Both pointers are cleared by ``slot_clear``, a clk_link flop that rises once
the line has been silent for 640 cycles (6.4 us) and falls 16 cycles later.
``slot_take`` reaches clk_link through two flops as the activity toggle that
restarts the count.

The clear is asynchronous at both pointers, and it rises and falls in the
silence, so it meets no edge of either copy and needs no recovery margin.
The silence before every restart is at least 19.2 us, the ErrorReset and
ErrorWait of a far end that follows the start-up of ECSS-E-ST-50-12C, and the
rising edges of a 2 Mb/s line are 1 us apart, so a running line is never
taken for silence. The cases below are not covered:

- A runt or an upset in the last 12.8 us of a silence, after the clear. The
  restart then runs with the pointers one slot apart. A take edge that falls
  clear of the copy's write loads the sample two bits early or late, which
  only moves the latency, and one that meets it gives parity errors. Either
  way the next silence clears the pointers.
- A line that restarts within the 160 ns of the clear. The pointers may
  start one slot apart, with the same outcome.
- An upset while the link runs slips the received bits by two and can
  corrupt the packet in flight before a parity error stops the link.

The receiver reset ``rst_rx`` was not used for the copy pointer. Its release
reaches the pointer V after a rising edge of the copy. V spans the 6 ns of G
on top of a routed part that differed by several nanoseconds between the
links of release 3.1, so no fixed release edge keeps recovery and removal
against the copy's rising edges, 10 ns apart, on every link. It would also
need a port through ``swb_top``.

Results
-------

Link 0 alone, ``make link-window LINK_SEED=n LINK_RX_SLOTS=m`` at commit
8920015, G from 0 to 6 ns. The hand-over figures are taken at the worst end
of G, setup at 0 and hold at 6 ns. ``RX_SLOTS = 1`` is the structure of
release 3.1.

.. list-table::
   :header-rows: 1

   * - Slots
     - Seed
     - Window setup, hold (ns)
     - Hand-over setup, hold (ns)
     - Copy paths setup, hold (ns)
     - Holds for G up to (ns)
     - Result
   * - 1
     - 1
     - 1.49, 1.69
     - 4.28, -2.14
     -
     - 3.86
     - fail
   * - 1
     - 2
     - 1.13, 1.93
     - 4.49, -2.19
     -
     - 3.81
     - fail
   * - 1
     - 3
     - 1.15, 2.01
     - 4.41, -2.46
     -
     - 3.54
     - fail
   * - 1
     - 4
     - 1.17, 1.62
     - 3.92, -1.73
     -
     - 4.27
     - fail
   * - 2
     - 1
     - 1.27, 1.62
     - 9.22, 2.66
     - 3.04, 4.68
     - 8.66
     - pass
   * - 2
     - 2
     - 1.17, 1.24
     - 9.54, 2.45
     - 3.12, 4.93
     - 8.45
     - pass
   * - 2
     - 3
     - 1.85, 0.90
     - 8.65, 2.97
     - 3.11, 4.86
     - 8.97
     - pass
   * - 2
     - 4
     - 0.91, 1.42
     - 9.12, 2.43
     - 2.93, 4.59
     - 8.43
     - pass

Both hand-over bounds moved up by about 5 ns, as the inequalities predict.
The window of link 0 alone is not bound to sites, and its smallest margin over
the four seeds fell from 1.13 to 0.90 ns with four sampling flops in place of
two. In the full device the first flop of each pair keeps the site of release
3.1 and the second takes the next slice of the same tile (``flow/preplace.py``).

Variant A on the full device, ``make synth VARIANT=A && make pnr VARIANT=A
SEED=1`` at 8920015 (same RTL and floorplan scripts as 9b008e4), checked with
``make link-window-routed ROUTED=build/pnr_A_s1`` at a73598a:

.. list-table::
   :header-rows: 1

   * - Link
     - Window setup, hold (ns)
     - Hand-over setup, hold (ns)
     - Copy paths setup, hold (ns)
     - Holds for G up to (ns)
   * - 0
     - 1.98, 0.48
     - 7.34, 4.48
     - 1.96, 4.91
     - 10.48
   * - 1
     - 1.49, 1.58
     - 7.06, 5.23
     - 3.00, 5.13
     - 11.23
   * - 2
     - 1.54, 1.22
     - 7.97, 3.96
     - 3.04, 4.68
     - 9.96
   * - 3
     - 1.95, 1.33
     - 8.95, 3.05
     - 0.93, 4.85
     - 9.05
   * - 4
     - 1.55, 1.46
     - 7.63, 4.45
     - 2.65, 4.96
     - 10.45
   * - 5
     - 2.43, 0.77
     - 5.94, 5.79
     - 2.08, 4.63
     - 11.79
   * - 6
     - 1.55, 1.39
     - 7.95, 4.03
     - 2.95, 4.63
     - 10.03
   * - 7
     - 1.79, 0.94
     - 8.47, 3.38
     - 2.46, 4.78
     - 9.38

Every hand-over keeps at least 3.05 ns for G from 0 to 6 ns, and every link
holds up to at least 9.05 ns, against 0.46 ns and 4.22 ns for the same image
and seed in release 3.1 (``runs/release_df29aad961``). The check fails all
the same, on the window hold of link 0 (0.48 ns against 0.5 ns). That margin
does not depend on G. It comes from the two rising-edge sampling flops at
X2/Y42, whose D route is short (0.68 to 0.78 ns from the pad) against a slow
route of the delay chain (0.66 to 0.92 ns from the XOR to the first LUT in the
next tile). The falling-edge flops of the same link, at X9/Y38, have 0.83 ns.
The worst window margin of release 3.1 on this seed was 0.46 ns (link 5), so
the window is no worse, but neither met 0.5 ns.

The chain length was set by the hand-over, which now has several
nanoseconds to spare on each side, so the chain could be set for the window
alone. With two LUTs instead of three, link 0 alone gave window setup margins
of 0.67 to 1.14 ns and hold margins of 1.58 to 2.50 ns (seeds 1 to 4, the
steps of ``make link-window`` run by hand at a73598a with ``chparam -set
SAMPLE_LUTS 2 swb_link_io`` before synthesis). Two LUTs are the default since
57e99c0. Link 0 alone then gave window setup 1.57 ns and hold 1.54 ns (seed
1, ``make link-window``).

In the release run of f0556cf (``make release``, two LUTs, every link's
receive cells fixed as before) the smallest margin of each routed seed of
variant A, with G from 0 to 6 ns, was:

.. list-table::
   :header-rows: 1

   * - Seed
     - Smallest margin (ns)
     - Where
     - Every link holds for G up to (ns)
   * - 1
     - 0.74
     - link 7, window setup
     - 8.17
   * - 2
     - 0.75
     - link 6, window setup
     - 8.28
   * - 3
     - 0.55
     - link 4, window setup
     - 8.35
   * - 4
     - 0.39
     - link 0, window hold
     - 8.24

Seed 4 misses the 0.5 ns bar. Link 0's rising-edge sampling flip-flops sit
at X2/Y42, three tiles from the end of the delay chain at X5/Y39, so the
route of the sample clock to them varies with every seed (its hold margin
was 1.00, 1.64, 1.53 and 0.39 ns on seeds 1 to 4). The hand-over and copy
paths keep several nanoseconds on every link. The receive cells were fixed
from runs with one sampling flip-flop an edge and three LUTs, and have not
been chosen again for the present structure.

Fixed receive routes
--------------------

The cells were not the cause. With every receive cell on the same BEL in
every seed, the route of the sample clock from the second delay LUT to link
0's rising-edge flip-flops took 0.79 ns on seed 2 and 1.38 ns on seed 4 (the
``routed.sdf`` of each, maximum delays), and the route between the two
delay LUTs 0.39 and 0.85 ns: the router detours these nets, which nextpnr
does not time, when the area is crowded. Since 03b6ecf the pre-route script
routes them itself and binds them at ``STRENGTH_LOCKED``, which router1
neither rips up nor re-routes (``flow/rxroute.py``):

* every arc of the five nets of each link's sample clock (D to the XOR and
  to the sampling flip-flops, S to the XOR, the XOR to the first delay LUT
  and to the DCCA, the first delay LUT to the second, the second to the
  sampling flip-flops and slot pointers) takes the path of least delay in
  the routing graph, within a box around its ends;
* the arcs to cells that ``flow/preplace.py`` binds come first for every
  link, in a fixed order, so their routes do not depend on the seed; the
  arcs to the slot pointers, which the placer moves, come last;
* a DCC takes its input from the fabric through a few CIB wires that
  neighbouring DCCs share. LDCC4 (link 3) has one, at X1/Y41, which is also
  the nearest entry of LDCC3 (link 0), and the first full-device attempt
  (B seed 2 at 03b6ecf) stopped with no route for link 3. The DCC arcs are
  therefore routed after every window arc, the DCC with the fewest free
  entries first, so link 0 takes the entry at X12/Y22, as router1 had done
  in the release runs;
* ``flow/rxroute_check.py`` runs after routing and stops the run if any
  fixed wire or pip differs from the routed design.

The window then depends on the cell sites only. ``make link-window-all``
builds all eight links on their own pins with the full-device sites and the
same pre-route and post-route scripts (``flow/swb_link_window8.v``); at
f6fea18 every link passed with G from 0 to 6 ns:

.. list-table::
   :header-rows: 1

   * - Link
     - Window setup, hold (ns)
     - Hand-over setup, hold (ns)
   * - 0
     - 1.13, 1.89
     - 8.42, 3.82
   * - 1
     - 1.28, 2.03
     - 7.73, 4.73
   * - 2
     - 1.19, 2.07
     - 7.34, 4.97
   * - 3
     - 1.04, 2.46
     - 10.09, 2.31
   * - 4
     - 1.08, 2.46
     - 8.48, 3.85
   * - 5
     - 1.87, 1.40
     - 7.04, 5.16
   * - 6
     - 0.98, 2.35
     - 9.20, 3.08
   * - 7
     - 1.01, 2.14
     - 9.77, 2.34

The smallest window margin is 0.98 ns (link 6, setup), against 0.39 ns in
the release run of f0556cf. Link 0 alone (``make link-window``) gave 1.13
and 1.89 ns on seeds 1 and 3, and ``tests/test_rxroute.py`` checks that two
seeds give the same routes and window. The hand-over still moves a little
with the seed, since the take flip-flops are placed freely; it keeps more
than 2 ns. The window figures of the full device are in the release record
that names them.

In the full-device run of 8920015 (variant A seed 1), nextpnr gave
``clk_core`` 97.75 MHz (target 90), ``clk_link`` 111.35 MHz (100) and
``clk_rx[0]`` to ``clk_rx[7]`` 147.58 to 193.57 MHz (100), and reported no
hold violation (``scripts/pnr_report.py``). The crossing check passed with
942 endpoints, the slot pointer rows included. With G from 0 to 6 ns the SPI
check still passes, but the MISO setup at the host falls from 3.15 to
0.15 ns, so ``make spi-timing`` keeps 0 to 3 ns (``SPI_GLOBAL_NS``).

Variant B of the same commit (``make synth VARIANT=B && make pnr VARIANT=B
SEED=1``) stayed in the placer's final strict legalisation of 56,932 cells
for more than 20 minutes, which the variant A run passed in a few, and was
stopped after 49 minutes in all. Its cause was not found, and variant B has
no routed figures with two slots.

The designs of release 3.0 and earlier sampled the pin on ``clk_rx``
(``RX_SAMPLE = 0``). On the full device the route from the XOR to its DCCA put
the sampling point of links 3, 5, 6 and 7 past the end of the bit even with
G = 0 (edad761 and 4a61255, two seeds each), which is why ``RX_SAMPLE = 1`` is
the default.

``tests/test_window_checks.py`` runs the check on small routed designs. Late
data, a global network slower than the hand-over allows with one slot, a
margin below the one required, a slow copy pointer, a take on the wrong edge,
unequal slot counts, a missing delay and a wrong link count must each fail,
and a two-slot design must pass for G from 0 to 6 ns.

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
the bit was taken since the line restarted. The reset is released on the
second rising edge, the third edge of the line. By then the history holds the
bits of the line's edges up to ``3 - RX_DELAY``, and the reset sets the flags
of those that are new. ``RX_DELAY`` is the number of edges from the line to
``rx_d``: a bit is sampled at its own edge, taken ``RX_SLOTS`` edges later,
and the receiver takes it at the next edge, so ``RX_DELAY = RX_SLOTS + 1``
with ``RX_SAMPLE = 1`` (3 by default, 2 for the structure of release 3.1) and
0 without. Every rising edge adds two flags. A NULL that ends on the newer bit
of a pair counts only when seven flags are set, and one that ends on the older
bit when all eight are. A reset released while the line is already running
marks too few bits, which only delays the search.

With the default, no flag is set by the reset. A deeper structure would still
have stale bits to come after the release, which a reset value cannot mark,
so elaboration stops when ``3 - RX_DELAY`` is negative (``make
link-depth-stop`` elaborates ``RX_SLOTS = 3`` and passes only if that fails).
The rule of release 3.1, which set one flag, is wrong by one bit at the new
depth. A stale 1 then completes a NULL with the far end's first six bits when
they are 1 1 0 1 0 0. The last bit stays 1 when the far end drops D and S
together from both high. A far end that starts with a NULL never sends those
six bits first, but a line that resumes in mid-stream or loses its first bits
can. ``tb/unit/link/tb_link_fresh.sv``
drives that case bit by bit on the pins. It passes, and with the old rule it
fails with a parity error after a NULL found at bit 11 instead of bit 15
(planted bug ``old_fresh_rule`` of ``make link-test-bug``). The stale NULL
case of ``tb_link`` below does not tell the two rules apart.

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
without the flags it failed with a parity error at B and two failed starts
(``make link-test``, seed 1, release 3.1 structure), and with them it passes.

Drop timing
-----------

The disconnect detector of ``swb_link`` counts ``clk_link`` cycles between
activity toggles that flip on every edge of ``clk_rx``, so its 850 ns does not
depend on ``RX_DELAY``, and no count in ``swb_link`` does. What moves by the
extra edge is the data. A parity or escape error is seen one bit (5 ns) later,
and at a silence the last three bits of the line stay in ``swb_link_io``
instead of two, so a character completed just before a cut is a bit more
likely to be lost. Both are within the rules of the specification, and the
link testbench's disconnect, stale NULL, parity and link reset cases pass
unchanged. The slot clear adds a 6.4 us mark in the silence, which is shorter
than the 19.2 us that a restart takes.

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

- The insertion delay G of the global network, which is assumed to lie
  between 0 and 6 ns.
- Delay corners beyond the min:typ:max triplets of the SDF.
- The 0.5 ns of pin skew and jitter is assumed, not derived from a board or
  from the SpaceWire standard. Over the four bits that a sample is held we
  count it once, as for one bit.
- The slot clear is not timed. Its release in the silence is argued above,
  and a line that restarts within its 160 ns is not simulated.
- The take flops rely on their enables to ignore a sample that changes at the
  edge of a take that is not theirs. No check reads this from the SDF.
- The gate-level netlist with two slots, the four-state top-level run, and
  variant B with two slots on the full device.
- The link testbench with ``RX_CLOCK_DELAY`` other than 0.
