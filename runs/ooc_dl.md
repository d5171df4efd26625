# Downlink out of context

One `swb_dl` (DMA engine, 1024x14 frame FIFO with its (14,9) code, HDLC
framer) was timed with `make dl-ooc`. It runs yosys `synth_ecp5 -nowidelut`
and `nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8
--placer static`. `tb/unit/dl/ooc_clocks.py` sets `clk` (the core clock) to
120 MHz and `clk_link` to 133 MHz, a third above 90 and 100 MHz. `DL_SEED`
selects the placer seed. After routing, `scripts/check_crossings.py` checks
every path between the two clocks against `tb/unit/dl/crossings.tsv`. The
ODDRX1F pin cells are not part of the unit, so the line outputs end in fabric
registers here.

## Parser and FIFO head

The first routed run missed both clocks:

```
ERROR: Max frequency for clock 'clk_link': 127.52 MHz (FAIL at 133.01 MHz)
ERROR: Max frequency for clock      'clk': 96.80 MHz (FAIL at 120.00 MHz)
```

On `clk` the path started at the read pointer of the distributed-RAM read
buffer, went through the RAM read, the byte select by lane and the 24-bit
compare of the frame length with the bytes left in the block, and ended at the
FIFO write address through the push. On `clk_link` it ran from the FIFO output
register through the (14,9) decoder and the control-character compares into the
enable of `u_hdlc.end_cause`.

We made three changes, none of which adds work per byte:

- The word being unpacked is loaded from the read buffer into a shift register
  (`head_word`), and the parser always takes bits 7:0.
- The frame length is checked in a state of its own (`PA_CHECK`) one cycle
  after its low byte is read, against registered values. The end-of-block
  tests use the flags `at_end` and `at_last`, updated with `remaining`.
- The framer registers the decoded FIFO entry (`head_char`, `head_bad`). It
  takes at most one entry per symbol, 80 `clk_link` cycles, so the extra cycle
  costs nothing.

After these changes the limits were the length compare into the FIFO push on
`clk` (`u_dma.remaining` to `u_fifo.mem.0.0.ADA0`, 6.16 ns, 3.72 ns of it
routing) and the read pointer logic inside `swb_afifo` on `clk_link`
(`u_fifo.wr_gray_sync` to `u_fifo.rd_gray`, 5.50 ns).

The framer was then changed to send a separate opening flag for every frame
instead of sharing the closing flag of the previous one. The figures moved
within the spread of the seeds. On seed 1 the `clk` limit is now the read
issue logic (`u_dma.phase` to `u_dma.reserved`, 6.16 ns, 4.13 ns routing), and
the `clk_link` limit is the FIFO output into the registered head
(`u_fifo.rd_data` to `u_hdlc.head_bad`, 5.17 ns).

## Results

| Run | Seed | LUT4 | DFF | EBR | LUT RAM | `clk` (MHz) | `clk_link` (MHz) |
|---|---|---|---|---|---|---|---|
| first | 1 | 1055 | 440 | 1 | 17 | 96.80 FAIL | 127.52 FAIL |
| registered head | 1 | 1089 | 522 | 1 | 17 | 162.34 | 181.75 |
| registered head | 2 | 1089 | 522 | 1 | 17 | 164.3 | 177.2 |
| registered head | 3 | 1089 | 522 | 1 | 17 | 163.1 | 181.9 |
| registered head | 4 | 1089 | 522 | 1 | 17 | 170.9 | 181.4 |
| own opening flag | 1 | 1085 | 523 | 1 | 17 | 162.3 | 193.4 |
| own opening flag | 2 | 1085 | 523 | 1 | 17 | 149.7 | 179.7 |
| own opening flag | 3 | 1085 | 523 | 1 | 17 | 169.5 | 189.7 |
| own opening flag | 4 | 1085 | 523 | 1 | 17 | 157.3 | 187.8 |

The last four rows are the RTL as committed. The LUT4 column is nextpnr's
count, which includes the carry cells (719 LUT4 and 132 CCU2C in the yosys
netlist). LUT RAM counts `TRELLIS_DPR16X4` cells,
which hold the 16-word read buffer. The unit takes about a third of the 3,500
LUTs and one of the 8 EBRs that the plan estimated per downlink. The single
EBR is the frame FIFO. The read buffer needs no EBR because a read is issued
only when the FIFO has room for every byte of every word in flight, so it
never holds more than 16 words.

## Read buffer code

The read buffer of the engine stored `{rr_err, rr_data}` with no code (design
review W3). From 9d24812 it stores each word with its (72,64) check bits, and a
word returned with `rr_err` with the mark 0x7F XORed into them. The word is
encoded from a holding register one cycle after `rr_valid`, and decoded in two
registered steps after it leaves the buffer: the syndrome of the head word,
then the correction in place. The parser waits two cycles a word for it, which
costs nothing against the eight cycles it takes to unpack the word.

Both versions were run with `make dl-ooc DL_SEED=n` and yosys 0.69, the
before column at 64cfb21 (the RTL before 9d24812; yosys 0.69 gives it 1072
LUT4 where the rows above give 1085).

| Seed | `clk` before (MHz) | `clk` after (MHz) | `clk_link` before (MHz) | `clk_link` after (MHz) |
|---|---|---|---|---|
| 1 | 156.6 | 144.6 | 184.0 | 165.9 |
| 2 | 159.5 | 152.5 | 169.6 | 168.2 |
| 3 | 161.5 | 156.5 | 186.8 | 173.0 |
| 4 | 150.2 | 153.8 | 169.6 | 178.0 |

Every seed of both versions meets 120 MHz and 133 MHz, and reports `44
crossing endpoints, 0 failures`. The worst `clk` figure, 144.6 MHz, is 20%
above 120 MHz and 61% above the 90 MHz target. No critical path runs through
the encoder or the decoder: on `clk` the worst paths are still the read issue
logic (`u_dma.words_left` or `u_dma.parse` to `u_dma.reserved`) and the
frame length or the bytes left into the FIFO write (`u_dma.remaining`,
`u_dma.frame_left` to `u_dma.pushed` or `u_fifo.mem`), 6.39 to 6.92 ns with
3.9 to 4.5 ns of routing. `clk_link` carries no new logic, and its spread is
the placement's (the `u_fifo` read pointer on every seed).

Size of `swb_dl` (yosys `stat` of `make dl-synth`, and nextpnr):

| | LUT4 | CCU2C | DFF | LUT RAM (`TRELLIS_DPR16X4`) | EBR | nextpnr LUT4 | nextpnr `TRELLIS_COMB` |
|---|---|---|---|---|---|---|---|
| before (64cfb21) | 706 | 132 | 523 | 17 | 1 | 1072 | 1154 |
| after (9d24812) | 1041 | 136 | 608 | 18 | 1 | 1421 | 1507 |
| change | +335 | +4 | +85 | +1 | 0 | +349 | +353 |

The LUTs are the encoder on the way in, the syndrome and the 64 column
compares on the way out, and the wider head word multiplexer. The flip-flops
are the holding register, the check bits and syndrome of the head word, its
step and the two event pulses. The unit now takes about two fifths of the
3,500 LUTs planned per downlink.

## Crossings

Every seed of both versions reported `44 crossing endpoints, 0 failures`.
Worst routed delays of seed 1 as committed, against a bound of 10 ns:

| From | To | Kind | Endpoint | Count | Worst delay |
|---|---|---|---|---|---|
| `clk_core` | `clk_link` | Gray | `u_fifo.wr_gray_meta` | 11 | 1018 ps |
| `clk_core` | `clk_link` | level | `u_hdlc.core_ctrl_meta` | 5 | 937 ps |
| `clk_link` | `clk_core` | Gray | `u_fifo.rd_gray_meta` | 11 | 1307 ps |
| `clk_link` | `clk_core` | Gray | `u_dma.pop_gray_meta` | 11 | 1315 ps |
| `clk_link` | `clk_core` | level | `u_dma.line_meta` | 4 | 1224 ps |
| `clk_link` | `clk_core` | held | `u_dma.cause` | 2 | 1552 ps |

`core_ctrl_meta` has six bits, but `stop_enable` is a port out of context, so
only five start at a `clk_core` register. The `stop_in` pin synchronizer and
the `rst_link` preset of `link_down` have no clock at their source here and
are not checked. Removing the `u_dma.cause` row from the list makes the check
fail:

```
UNLISTED clk_link -> clk_core: u_dma.cause_TRELLIS_FF_Q.DI from u_hdlc.end_cause_TRELLIS_FF_Q (1249 ps)
UNLISTED clk_link -> clk_core: u_dma.cause_TRELLIS_FF_Q_1.DI from u_hdlc.end_cause_TRELLIS_FF_Q_1 (1261 ps)
44 crossing endpoints, 2 failures
```

## Not checked

- Hold time. Only setup and the routed crossing delays were looked at.
- The ODDRX1F output registers and the pin timing of the forwarded clock,
  which need the placed full design.
- The regions of slots 6 and 7, since the unit was placed freely.
