Link receive timing
===================

Each link receives on its own clock, the XOR of D and S, made by one LUT in
``swb_link_io``. A DCCA puts that clock on a global net. Two fabric
flip-flops of ``swb_link_rx`` sample D, ``d_fall`` on the falling edge and
``hist[8]`` on the rising edge. The rest of the receiver, the write side of
the receive FIFO and its synchronizers run on the same clock. The FIFO RAM
takes its writes on the falling edge.

The window in which D is sampled is not bounded on this design. nextpnr gives
a global net no delay, and the Project Trellis timing database for the
speed-8 part has no figures for the global network either. The nextpnr
discussion on adding clock skew and hold checks confirms that ECP5 global nets
are timed as zero. What the routed design does give is every delay up to the
DCCA and the whole data path.

Receive window
--------------

Every bit makes one edge of D xor S. We write W for the clock arrival at a
sampling flip-flop minus the D arrival at its data pin, both counted from the
same edge at the pads. The pad buffers are the same LVDS cells on both pins,
so they cancel.

- An edge of D makes its own clock edge. The new value must have settled, so
  W from the D pad must be at least the setup time. The skew between D and S
  at the pins does not enter here.
- The next change of D comes one bit later, shortened by the skew and jitter
  at the pins. For edges of D and of S alike, W plus the hold time must stay
  below that.
- An edge of S samples a D that has been stable for a bit, which the first
  rule already covers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - bit period at 200 Mb/s
     - 5.0 ns
     -
   * - skew and jitter between D and S at the pins
     - 0.5 ns
     - assumed, covers transmitter, cable and board
   * - setup of a slice M input
     - 0 ns
     - SDF (Trellis speed-8 database)
   * - hold of a slice M input
     - 0.23 ns
     - SDF, maximum of the triplet

The window is therefore 0 ns <= W <= 4.27 ns. The setup margin is the smallest
W from the D pad, and the hold margin is 4.27 ns minus the largest W from
either pad. The script pairs the minimum of one path with the maximum of the
other, which is pessimistic.

``scripts/check_rx_window.py`` finds every LUT fed by two input pads, follows
its output through a DCCA if there is one, and reports each flip-flop on that
clock whose data pin is driven straight from one of the pads. It fails on a
negative margin, on a missing routed delay, and on a clock that passes a DCCA
unless an insertion delay range is given with ``--global-ns``, which then
counts as assumed. ``make link-window`` places link 0 alone on its pins of
``flow/swb.lpf`` and runs the script. ``LINK_RX_GLOBAL=0`` builds the fabric
variant described below.

Results of ``make link-window`` on the committed RTL:

.. list-table::
   :header-rows: 1

   * - Receive clock
     - Seed
     - W of ``d_fall`` (ns)
     - W of ``hist[8]`` (ns)
     - Setup margin (ns)
     - Hold margin (ns)
     - nextpnr
   * - DCCA and global
     - 1
     - 2.28 + G
     - 2.07 + G
     - 2.07 + G
     - 1.11 - G
     - pass
   * - DCCA and global
     - 2
     - 2.34 + G
     - 2.48 + G
     - 2.34 + G
     - 0.73 - G
     - pass
   * - fabric
     - 1
     -
     -
     -
     -
     - hold violation
   * - fabric
     - 2
     - 0.24
     - 0.20
     - 0.20
     - 3.29
     - pass
   * - fabric
     - 3
     - 0.09
     - 0.37
     - 0.09
     - 2.98
     - pass
   * - fabric
     - 4
     -
     -
     -
     -
     - hold violation

G is the insertion delay of the global network, which no tool here reports.
The known part already puts the sampling point near the end of the bit,
because the route from the XOR LUT to the DCCA takes about 4.3 ns. A global
network slower than 0.73 ns breaks the window on seed 2.

Options tried
-------------

- Fabric routing for the receive clock (``RX_GLOBAL=0`` on ``swb_link_io``).
  Every delay of the window is then in the SDF, and nextpnr checks setup and
  hold inside the ``clk_rx`` domain with the real clock arrival at each sink.
  The window is bounded but narrow on the setup side, and nextpnr found hold
  violations on two of four seeds. On seed 4 the clock skew between two
  stages of the ``hist`` shift register in one tile was 0.60 ns (slack
  -0.12 ns). nextpnr cannot repair hold, so this is not a repeatable result.
  An earlier run with a rising-edge RAM write failed hold on the RAM write
  address (skew 0.50 ns, slack -0.09 ns), which led to the falling-edge write
  that the FIFO now uses in both variants.
- IDDRX1F on D, clocked by the receive clock. nextpnr refuses it because D
  also feeds the XOR LUT, and an IDDRX1F input may connect only to its pad.

Neither option gives a bounded and repeatable window, so the DCCA stays. A
bounded window needs either a figure for the ECP5 global insertion delay or a
receiver that does not clock itself from D xor S, for example sampling D and
S with a faster clock.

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

- The global insertion delay G, so the window of the committed design.
- The window of the full design with eight links, and of links other than
  link 0.
- Delay corners beyond the min:typ:max triplets of the SDF.
- The 0.5 ns of pin skew and jitter is assumed, not derived from a board.
- The start-up rate of 10 Mb/s has a 100 ns bit and was not analysed.
