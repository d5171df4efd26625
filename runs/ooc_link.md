# Link interface out of context

One `swb_link` (receiver, transmitter, state machine and both 1024x14 FIFOs)
was timed with `make link-ooc`, which runs yosys `synth_ecp5 -nowidelut` and
`nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8 --placer
static`. The clocks are set by `flow/link_ooc_clocks.py` a third above their
real rates: `clk_link` and `clk_rx` at 133 MHz, `clk_core` at 120 MHz. The pin
module `swb_link_io` is left out, because its ODDRX1F cells need pin-constrained
I/O cells. `LINK_SEED` selects the placer seed.

## Block RAM output into the decoder

The first version decoded the (14,9) code straight from the EBR output port.
The EBR clock-to-output of 4.26 ns and six LUT levels of decoder left both
fabric clocks near 100 MHz:

```
Info:   clk-to-q  4.26  4.26 Source u_tx_fifo.mem.0.0.DOB0
Info:      setup  0.00 10.00 Source txq_char_TRELLIS_FF_Q.DI
Info: 5.52 ns logic, 4.47 ns routing
ERROR: Max frequency for clock 'clk_core': 98.24 MHz (FAIL at 120.00 MHz)
ERROR: Max frequency for clock 'clk_link': 100.02 MHz (FAIL at 133.01 MHz)
```

We gave `swb_afifo` a second output register, so two entries live outside the
RAM and the read port still moves one character a cycle. The decoders now start
from a fabric register.

## Full flag and state machine

After the receive drop logic went in, `clk_core` fell to 124.55 MHz. Its limit
was the transmit FIFO's full flag, a combinational
Gray compare in front of `tx_ready`, the push and the pointer carry chain. The
flag is now registered. The Gray value of the pointer after a push is kept ready
in `wr_gray_ahead`, so a push only selects between two registered compares.

On `clk_link` the paths ran from the FCT count, the credit subtraction and the
state timer through the next-state logic into the timer clear. The FCT count,
the credit error and the timer compares are registered. A timer flag is masked
in the first cycle of a state, when it still belongs to the previous one. This
adds at most two cycles (20 ns) to the 6.4 us and 12.8 us timers, and one cycle
to the detection of a credit error. After these changes seed 3 still failed
`clk_link` at 131.23 MHz, with the timer compare feeding the timer clear, which
the registered compares then removed.

## Results

| Run | Seed | LUT4 | DFF | EBR | `clk_link` (MHz) | `clk_core` (MHz) | `clk_rx` (MHz) |
|---|---|---|---|---|---|---|---|
| decoder after EBR | 1 | 615 | 478 | 2 | 100.02 FAIL | 98.24 FAIL | 176.24 |
| EBR output registered | 1 | 628 | 508 | 2 | 139.65 | 140.39 | 176.62 |
| queued characters dropped at a loss | 1 | 637 | 506 | 2 | 144.61 | 124.55 | 180.25 |
| full flag and credit registered | 3 | 664 | 536 | 2 | 131.23 FAIL | 174.00 | 269.69 |
| final | 1 | 683 | 540 | 2 | 151.03 | 179.37 | 239.75 |
| final | 2 | 683 | 540 | 2 | 155.21 | 169.64 | 264.69 |
| final | 3 | 683 | 540 | 2 | 149.54 | 165.62 | 246.06 |
| final | 4 | 683 | 540 | 2 | 162.42 | 180.25 | 260.82 |

The final rows are from the RTL as committed, whose transmit side holds
characters while the link is not running. The LUT4 count includes the carry cells (499 LUT4 and 92 CCU2C in the yosys
report). The unit is well under the 1,400 LUT estimate and uses the 2 EBRs of
the plan.

The worst paths of the final run on seed 1:

| Clock | Path | Logic (ns) | Routing (ns) |
|---|---|---|---|
| `clk_link` | disconnect counter `quiet`, compare, next state, `rx_reset` enable | 2.16 | 4.46 |
| `clk_core` | receive FIFO read pointer, empty compare, fetch, `out_char` | 1.65 | 3.92 |
| `clk_rx` | receive FIFO push, next Gray pointer compare, full flag | 1.29 | 2.88 |

`make link-ooc` also runs `scripts/check_crossings.py` on the routed unit
against `flow/crossings.tsv`. On every seed it finds 93 crossing endpoints,
each on a listed row. The largest routed delay on seed 1 is 1.17 ns against the
10 ns bound:

```
listed but not found: clk_link -> clk_core ^(g_slot\[\d\]\.u_link\.)?fifo_rst_core_(meta|sync)_TRELLIS_FF_Q(_\d+)?$
93 crossing endpoints, 0 failures
```

The `fifo_rst_core` row was not found because `rst_link` is a port here, not a
`clk_link` register. With the `rx_flags_meta` row removed from a copy of the
list (`LINK_CROSSINGS=...`) the same run stops with `93 crossing endpoints, 6
failures` and the unlisted flops named.

## Not checked

- nextpnr does not list the half-cycle path from the falling-edge sample
  `d_fall` to the rising-edge history register of `clk_rx`. Its net delay in
  the routed report of seed 1 is 0.91 ns against a half period of 3.76 ns.
- Hold times and the receive window of D against the D xor S clock are not
  analysed out of context. They depend on the pins and the DCCA routing of the
  full design.
- The crossing check ran on one link out of context. The slot prefixes of
  links 1 to 7 and the `fifo_rst_core` row need the routed top level.

## Second pass: link clock reset, drop EEPs, receive window

`rst_link` used to reset the core halves of both FIFOs asynchronously, and
`tx_ready` followed the status handshake, so it stayed high for up to 14
`clk_core` cycles after `rst_link` rose. With `clk_link` stopped, as a lost
PLL 2 lock may leave it, the core did not see the reset at all. Now
`rst_link` presets `link_clearing`, the core sees it after two flops, closes
both ports in that cycle and holds its FIFO halves one cycle later. The
`clk_link` and `clk_rx` halves are cleared only after that acknowledge. The
`fifo_rst_core` synchronizer is gone, so its row in `flow/crossings.tsv` is
now stale. The request rides in `link_evt_meta` and the acknowledge in
`core_ctrl_meta`, both listed.

The new stopped-clock test also showed a restart that failed once. The far
end sent a single NULL before its FCTs, and the receiver's reset synchronizer
swallowed its first two bits. The bit history is now kept out of the reset.

A drop now closes the packet the port had begun with one EEP and a packet cut
among the discarded characters with a second one, after `link_lost` and once
`link_hold` is low.

New checks in `tb_link`, run with `make link-test LINK_TEST_SEEDS=1` against
the RTL before this pass (`LINK_SRC=` a copy of the old `rtl/`):

```
ERROR A: core FIFO half changed between clk_core edges
ERROR link 0: character taken 14 clk_core edges after rst_link rose
ERROR link reset: A still running with clk_link stopped
ERROR link reset: 1 failed starts before Run
ERROR queued disconnect: B saw 0 EEPs, 0 of them alone, expected 1
FAIL tb_link: 200 errors
```

The second EEP was checked the same way against the previous commit
(`full disconnect: B saw 1 EEPs, 0 of them alone, expected 2`). `make
link-lint` now fails on any `clk_core` flop with an asynchronous reset. On the
old RTL it lists the FIFO pointer flops and stops.

| Check | Before | After |
|---|---|---|
| `make link-test`, seeds 1 2 3 | FAIL, 200 errors on seed 1 | PASS, 0 errors on each |
| `make link-x` | PASS | PASS |
| `make link-lint` | FAIL, asynchronous `clk_core` flops | PASS |
| last `tx_ready` transfer after `rst_link` | 14 `clk_core` edges | 2 edges |
| `make lint` (top level) | | PASS |

Out of context after this pass (`make link-ooc LINK_SEED=n`):

| Run | Seed | LUT4 | DFF | EBR | `clk_link` (MHz) | `clk_core` (MHz) | `clk_rx` (MHz) |
|---|---|---|---|---|---|---|---|
| first pass | 1 | 683 | 540 | 2 | 151.03 | 179.37 | 239.75 |
| first pass | 2 | 683 | 540 | 2 | 155.21 | 169.64 | 264.69 |
| second pass | 1 | 674 | 547 | 2 | 155.01 | 153.35 | 164.64 |
| second pass | 2 | 674 | 547 | 2 | 154.34 | 138.95 | 177.43 |
| second pass | 3 | 674 | 547 | 2 | 144.43 | 146.33 | 186.57 |
| second pass | 4 | 674 | 547 | 2 | 152.04 | 148.99 | 168.01 |

`clk_core` lost margin to the discard tracking. Its worst path on seed 2 runs
from the receive FIFO output register through the (14,9) decoder into the
enable of `port_tail` (7.20 ns). `clk_rx` is lower because the RAM write moved
to the falling edge, which gives the write path half a period. Every seed finds
97 crossing endpoints, all listed, the largest 1.32 ns against 10 ns.

The receive window is measured with `make link-window` on link 0's pins and
derived in `doc/link_timing.rst`. With the DCCA it is not bounded, because
nextpnr gives the global net no delay:

```
u_link_io.g_global.u_dcca  fall  u_link.u_rx.d_fall_TRELLIS_FF_Q/M  2.99  5.33  5.30  2.34  2.34  0.86 UNBOUNDED
FAIL check_rx_window: 1 links, 0 failures, 1 unbounded
```

With the clock on fabric routing the window is bounded, but nextpnr reported
hold violations in the `clk_rx` domain on seeds 1 and 4:

```
ERROR: Hold/min time violation for clock 'posedge clk_rx':
Info:   clk-skew -0.60 -0.60 Net clk_rx (57,42) -> (57,42)
Info:       hold -0.23 -0.12 Source u_link.u_rx.hist_TRELLIS_FF_Q_4.M
```

So the DCCA stays and `make link-window` fails until the global insertion
delay is known. The script was also seen to fail on an SDF with one
interconnect line removed and on the DCCA run with an assumed global delay of
1.0 to 2.5 ns.

Not checked in this pass: the full design with the new link (see the
full-device run records), the receive window of links 1 to 7, and the port's
logging of the lone EEP, which needs a change in `swb_port`.
