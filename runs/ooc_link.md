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

The `fifo_rst_core` row is not found because `rst_link` is a port here, not a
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
