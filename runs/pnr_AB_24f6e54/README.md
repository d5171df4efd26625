# Variants A and B at 5a78e36 and 24f6e54, flip-flops bound by a misleading name

The first full-device runs after the scheduler's shared position (64026fa),
the protected downlink read buffer (9d24812) and PLL 1 in the upper left
corner (86de54e) were made at 5a78e36 with
`scripts/run_commit.sh 5a78e36 pnr-seeds VARIANT=B SEEDS="1 2"`. Both seeds of
variant B missed `clk_core`. The worst path of both ran from slot 2's port
(tile 23, 72) to a LUT at tile 97, 39 and back to slot 2, with 4.7 ns of
routing each way:

```
routing  4.69  5.81 Net g_slot[2].g_link.u_slot.u_port.tx_state_LUT4_A_Z_LUT4_Z_D_LUT4_D_Z[1] (23,72) -> (97,39)
routing  4.76 10.75 Net g_slot[2].g_link.u_slot.u_port.entry_bad_LUT4_C_1_Z[3] (97,39) -> (24,73)
```

The LUT also fed a flip-flop named
`g_slot[4].g_link.u_slot.u_oq.rb_unc_..._TRELLIS_FF_Q_1`. It belongs to the
host's count of buffer events, which sums the events of all slots, takes its
reset from slot 2 and its data from slot 2's logic, and was named by yosys
after a net of slot 4. `flow/preplace.py` bound it to slot 4's region by that
name, and the placer pulled slot 2's LUT after it.

Two fixes followed. From 24f6e54 the floorplan binds a flip-flop only where
its data input, its reset or one of its loads agrees with the region of its
name, which left 19 flip-flops free in B and 17 in A. At 24f6e54 the same
path, now ending on a second flip-flop of the count that its own LUT still
tied to slot 4, set `clk_core` on B seed 1 (10.38 ns, 8.20 ns of routing).
From 6553500 the buffer events reach the host through two register stages
per slot, like the slot interface.

## Result

| Run | `clk_core` (90) | `clk_link` (100) | worst `clk_rx` (100) | `spi_sck` (20) | Hold | Crossings | Receive window | SPI | Downlinks |
|---|---|---|---|---|---|---|---|---|---|
| 5a78e36 B seed 1 | 86.09 **miss** | 124.94 | 166.61 | 81.77 | none | not run | not run | not run | not run |
| 5a78e36 B seed 2 | 84.65 **miss** | 122.31 | 169.55 | 91.74 | none | not run | not run | not run | not run |
| 24f6e54 A seed 1 | 99.37 | 117.14 | 170.18 | 94.43 | none | 862, 0 failures | 8 of 8 | pass | |
| 24f6e54 A seed 2 | 96.87 | 111.38 | 161.81 | 103.33 | none | 862, 0 failures | **link 7 fails** | pass | |
| 24f6e54 B seed 1 | 96.38 | 111.98 | 163.45 | 85.98 | none | 758, 0 failures | 6 of 6 | pass | pass |
| 24f6e54 B seed 2 | 96.53 | 120.48 | 161.60 | 80.80 | none | 758, 0 failures | 6 of 6 | pass | pass |

Variant B uses 47,464 TRELLIS_COMB, 29,119 TRELLIS_FF and 74 DP16KD, variant A
56,893, 35,424 and 96. Router1 took 648 to 928 s. `placement_B_s1.png` is
variant B seed 1 of 24f6e54.

Link 7 of A seed 2 held the hand-over to `clk_rx` only for a global delay up
to 2.93 ns (hold -0.07 ns), against the assumed 0 to 3 ns:

```
link 7   window setup   0.66 hold   2.58, hand-over setup   5.34 hold  -0.07, holds for G -5.34:2.93  FAIL
```

Over the 28 links of the four runs the centre of the G range that holds lay
between -1.2 and 2.35 ns, about 0.8 ns below the middle of the assumed range,
while the window hold was at least 0.94 ns. From 9dfcc47 the sample clock
runs through four inverter LUTs instead of two, which trades about 0.4 ns of
window hold for as much hand-over hold.

## Not checked

These are not release runs. No simulation was repeated here. The shell
comparison was not run on them, because the clock buffers were not yet bound
to fixed DCCs (2d5ecab, 4a1cfb7).
