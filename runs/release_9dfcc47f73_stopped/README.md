# Release run of 9dfcc47, stopped

`make release` of 9dfcc47 (both variants, seeds 1 to 4, fresh clone) was
stopped at 01:35 UTC after place and route, the routed checks, the shell
comparison and the first simulations had finished. Two bars had failed, and
the fixes changed the RTL, so the run could not become a release. The full
run of the fixed commit follows.

## Place and route

| Run | `clk_core` (90) | `clk_link` (100) | worst `clk_rx` (100) | `spi_sck` (20) | Hold | Receive window |
|---|---|---|---|---|---|---|
| A seed 1 | 108.41 | 119.57 | 161.86 | 95.91 | none | link 6 fails |
| A seed 2 | 94.63 | 114.76 | 161.39 | 97.66 | none | 8 of 8 |
| A seed 3 | 109.93 | 111.79 | 145.77 | 92.63 | none | 8 of 8 |
| A seed 4 | 108.80 | 112.88 | 151.75 | 103.09 | none | links 5 and 6 fail |
| B seed 1 | 110.75 | 99.42 **miss** | 161.71 | 93.62 | none | 6 of 6 |
| B seed 2 | 107.91 | 121.04 | 161.97 | 94.63 | none | 6 of 6 |
| B seed 3 | 111.64 | 97.58 **miss** | 154.94 | 99.56 | none | 6 of 6 |
| B seed 4 | 104.95 | 117.01 | 154.08 | 95.22 | none | 6 of 6 |

Variant A uses 56,874 TRELLIS_COMB, 35,456 TRELLIS_FF and 96 DP16KD, variant B
47,489, 29,145 and 74. `make shell-check` passed on every seed (492 items,
none differing), the first run with the four shell buffers and the receive
DCCAs on fixed DCCs. `placement_B_s1.png` is variant B seed 1.

## Causes and fixes

`clk_link` of B seeds 1 and 3 failed on the link reset. Its synchronizer
ended in an inverter LUT that the placer put at tile 86, 84, and from there
the net reached every link:

```
routing  3.48  3.87 Net rst_n_LUT4_C_1_Z_TRELLIS_FF_LSR_Q (58,43) -> (86,84)
routing  5.72  9.77 Net rst_link (86,84) -> (4,41)
setup    0.29 10.06 Source g_slot[0].g_link.u_link.rx_seen_TRELLIS_FF_Q_5.LSR
```

From 47561a7 the synchronizer presets to one and `rst_link` is its last flop,
with no LUT behind it.

The receive window at 9dfcc47 had four LUTs in the sample clock instead of
two. The hand-over hold, which failed on one link of 24f6e54, held on every
link, but the whole window moved about 1 ns, and the sampling hold failed on
link 6 of A seeds 1 and 4:

```
s1 link 6   window setup   2.65 hold  -0.48, hand-over setup   1.21 hold   3.08, holds for G -1.21:6.08  FAIL
s4 link 5   window setup   1.97 hold   0.12, hand-over setup  -0.25 hold   4.15, holds for G 0.25:7.15  FAIL
s4 link 6   window setup   2.52 hold  -0.15, hand-over setup   1.36 hold   2.99, holds for G -1.36:5.99  FAIL
```

From 47561a7 the chain has three LUTs, a buffer and two inverters.

The crossing check stopped on every seed, because the sample clock was now
named `clk_rx_delay[4]` and `flow/crossings.tsv` listed only
`clk_rx_delay[2]`. The list takes any chain length from ece3b71.

## Simulations that finished

Full load of variant A (every scenario and sweep step) and of variant B, both
slowed copies missing their rate bars, line coverage 96.16% of variant A
(2,181 of 2,268 lines) and 93.75% of variant B (2,552 of 2,722 lines), the
netlist smoke test of variant A (14,791 checks) and the Icarus run of
variant A all passed. The netlist and Icarus runs of variant B, the
full-length scenarios and the full-size SRAM run were cut by the stop.
