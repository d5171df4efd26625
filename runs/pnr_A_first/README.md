# First full-device place and route of variant A

The netlist was synthesized from the working tree at commit `acbbe78` (variant
A, `synth_ecp5 -nowidelut`), with the scheduler as it stood before its
pipeline was split. It was placed with `--placer static` and routed with
nextpnr's default router1 on seed 1, with `flow/swb.lpf` and no timing
allowance. Placement took about 20 minutes and routing 67 minutes (router1
time 3,998 s). nextpnr wrote the configuration but ended with errors, so
`ecppack` did not run.

## Result

| Clock | Target MHz | Fmax MHz | Result |
|---|---|---|---|
| `clk_core` | 90 | 55.17 | fail |
| `clk_link` | 100 | 100.26 | pass |
| `clk_rx[0..7]` | 100 | 155.7 to 191.8 | pass |
| `spi_sck` | 20 | 95.55 | pass |

Nine hold violations were reported, all inside `clk_rx[1]`, `clk_rx[5]` and
`clk_rx[7]`.

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB | 54,148 | 83,640 |
| TRELLIS_FF | 31,193 | 83,640 |
| DP16KD | 88 | 208 |
| TRELLIS_IO | 145 | 365 |
| EHXPLLL | 2 | 4 |

By unit (COMB cells including carry and LUT-RAM halves): scheduler 10,559,
host 2,698, SRAM controller 408, each slot (port and queue) about 3,600 to
3,900, each link about 700 to 1,200.

## Cause

The `clk_core` path is inside the scheduler: from a skid FIFO's write
pointer through the settled flag, the pop logic, the round-robin carry chain
and the grant into the hazard table's write address, 16 levels with 14.7 ns of
18.1 ns in routing.

```
clk-to-q 0.40 0.40 Source u_sched.g_channel[1].u_wq.wr_ptr_TRELLIS_FF_Q.Q
routing  2.06 2.45 Net u_sched.g_channel[1].u_wq.wr_ptr[1] (49,24) -> (73,5)
...
routing  1.80 18.06 Net u_sched.ent_wr[1] (55,16) -> (46,27)
setup    0.00 18.13 Source u_sched.g_lane[0].tag_lane.0.0$DPRAM_COMB3.WAD1
3.42 ns logic, 14.71 ns routing
```

The hold violations come from receive clocks that this netlist left on fabric
routing, with 0.68 ns of skew between neighbouring tiles:

```
clk-skew -0.68 -0.68 Net clk_rx[5] (107,84) -> (107,85)
clk-to-q  0.33 -0.35 Source g_slot[5].u_link.u_rx_fifo.wr_gray_ahead_TRELLIS_FF_Q_6.Q
hold     -0.23 -0.06 Source g_slot[5].u_link.u_rx_fifo.wr_gray_TRELLIS_FF_Q_1.M
```

## Fix

- The scheduler has since been split into CMP, JUDGE, ARB, SEL and ISS stages
  with a registered eligibility and a single carry chain for the round robin.
  Its out-of-context figure went from 46 to 109 MHz.
- The receive clocks are back on a DCCA each by default, which removes the
  fabric skew. The receive window of that clock is not bounded by nextpnr's
  figures (`doc/link_timing.rst`).
- Later runs use router2, because router1 spent over an hour on the last
  18,000 arcs of this design.

## Not checked

The crossing check, the netlist smoke test and `ecppack` were not run on this
result. The picture (`placement.png`, one pixel block per tile, colour by unit:
scheduler red, SRAM controller orange, host purple, slots in eight colours) is
drawn from the routed netlist by `scripts/placement_png.py`.
