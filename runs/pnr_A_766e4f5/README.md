# Variant A at commit 766e4f5: routing diverged

Commit `766e4f5` gave each slot a register of its own for the core reset,
set asynchronously by `rst_core` and released on the next clock edge, to cut
the 7.3 ns `rst_core` route that limited `runs/pnr_A_edad761`. It was built in
the same way (`scripts/run_commit.sh`, `--placer static`, `--router router2`)
on seeds 1 and 2.

## Result

Placement finished with estimates of 58.9 and 62.6 MHz on `clk_core`, close
to those of `edad761` before routing. Router2 then failed to converge on both
seeds. Its overused wires fell to about 1,000 by iteration 20 and then grew
again, where `edad761` fell below 150 by iteration 25:

| Iteration | 766e4f5 s1 | 766e4f5 s2 | edad761 s1 |
|---|---|---|---|
| 10 | 2,170 | 2,098 | 1,395 |
| 20 | 1,030 | 943 | 238 |
| 25 | 1,602 | 1,277 | 149 |
| 30 | 2,597 | 1,974 | |
| 34 | 3,702 | 3,641 | |
| 38 | | 4,736 | |

The runs were stopped after about 45 minutes of routing, so no timing
figures exist for this commit.

## Cause and fix

The cause was not found in the time available. The change moved the reset
of every slot flop from `rst_core` to a set flop per slot, which changes the
local set/reset nets that the slices share, and we suspect the packer paired
flops with different reset nets less well. The change was reverted in the
commit after it, so the design is back at the routable state of `edad761`.
Cutting the reset route needs another form, for example a synchronous copy
of the reset per slot, tried on its own.

## Not checked

No timing report, crossing check or bitstream exists for this commit.
