# Link, downlink and host out of context with the FIFO upset counts

The link FIFO and frame FIFO upset counts add a Gray event count on
`clk_link` (`swb_upset_cross`), two registers of counts in the link and the
downlink on `clk_core`, a fourth bit to every slot count and a seventh bit to
the host's sum. We ran `make link-ooc`, `make dl-ooc` and `make host-ooc` on
bdb4559 and on an export of its parent 91bb5db, with the targets' usual clocks
a third above the real rates (`clk_core` 120 MHz, `clk_link` and `clk_rx`
133 MHz, `spi_sck` 27 MHz).

## Results

| Unit | Seed | Clock | 91bb5db | bdb4559 |
|---|---|---|---|---|
| link | 1 | `clk_core` | 145.24 MHz | 135.54 MHz |
| link | 1 | `clk_link` | 150.92 MHz | 134.28 MHz |
| link | 1 | `clk_rx` | 178.06 MHz | 166.56 MHz |
| link | 2 | `clk_core` | 150.92 MHz | 139.84 MHz |
| link | 2 | `clk_link` | 139.53 MHz | 140.02 MHz |
| link | 2 | `clk_rx` | 186.43 MHz | 181.36 MHz |
| downlink | 1 | `clk` | 148.7 MHz | 150.4 MHz |
| downlink | 1 | `clk_link` | 175.0 MHz | 152.7 MHz |
| host | 1 | `clk` | 145.7 MHz | 145.4 MHz |
| host | 1 | `spi_sck` | 93.3 MHz | 95.2 MHz |

| Unit | LUT4 before | LUT4 after | DFF before | DFF after |
|---|---|---|---|---|
| link | 735 | 757 | 561 | 601 |
| downlink | 1,486 | 1,505 | 611 | 649 |
| host | 3,906 | 3,946 | 2,345 | 2,347 |

Every run meets its target. The critical paths of the link on both seeds
are the ones it had before, the link state machine on `clk_link`
(`quiet` to `err_parity`) and the receive FIFO decode into `queue_open` on
`clk_core`:

```
Info:   clk-to-q  0.40  0.40 Source u_rx_fifo.rd_data_TRELLIS_FF_Q_4.Q
...
Info:      setup  0.00  7.15 Source queue_open_TRELLIS_FF_Q.DI
```

The new logic is one gate after each FIFO decoder into a flop, and 3-bit
subtracts and adds between registers, so we read the spread between the two
link seeds as placement. The crossing check passed on every run with the new
rows (link 103 endpoints, downlink 50, no failure), and every `u_tx_upsets`
and `u_frame_upsets` synchronizer input was reached in 0.76 to 1.12 ns
against its 10 ns bound.

## Not run

The full design was not placed and routed with the change, so the sums of
slot counts in `swb_top` ahead of the buffer event pipeline and the
device-wide crossing check in both variants were not timed. The release
flow (`make pnr-checks` in A and B) must run before the change is relied on.
