# Notes on the release run of f1c3610

This was the first full run of the remap RTL in both images, made by
`scripts/release.sh` from a clean clone. Only the placement pictures of seed 1
are kept. Three bars were missed: the receive window on two of the eight
routed seeds, and the full-length run of `dl_wrap` in variant B. Every other
bar of the table beside this note was met.

## Receive window

The sampling hold of the window in which D is taken on the fabric copy of
D xor S missed on one link of A seed 1 and one of B seed 2:

```
link 3   window setup   2.76 hold  -0.04, hand-over setup   2.69 hold   1.84, holds for G -2.69:4.84  FAIL
link 4   window setup   2.58 hold  -0.09, hand-over setup   0.29 hold   3.51, holds for G -0.29:6.51  FAIL
```

The RTL of the links and of `swb_link_io` is the same as in release 2.0. The
placer put the XOR, the three delay LUTs and the two sampling flip-flops of a
link wherever the seed led it. On A seed 1 link 3's delay chain sat four rows
below its XOR and its sampling flip-flops four rows above, so the sample clock
arrived late. Over the 56 link windows of this run the smallest margin per
link ranged from -0.09 to 1.62 ns.

The fix (b9d13e9) binds each link's receive cells to the BELs that the run
with that link's largest smallest margin used here (smallest margins 0.93 to
1.62 ns), the same in both images. `flow/receive_cells.py` prints the table
from these routed runs. The next release checks it on four new seeds of each
image.

| Link | Run whose cells were taken | Smallest margin there (ns) |
|---|---|---|
| 0 | A seed 2 | 1.44 |
| 1 | A seed 2 | 1.48 |
| 2 | A seed 2 | 1.62 |
| 3 | A seed 4 | 0.93 |
| 4 | A seed 3 | 1.59 |
| 5 | B seed 1 | 1.50 |
| 6 | A seed 1 | 1.34 |
| 7 | A seed 2 | 1.13 |

## Full-length dl_wrap

Downlink 1's block must start just after link 1's reply to the write of its
first words. The generator places the start from its emulated timeline, and
in the release-size run the start came 2.7 µs before the reply:

```
FAIL dl.order_reply: downlink 1 block 1 (0xc00, 168 bytes): the start ended at 441534 ns, before reply 4 of link 1 arrived at 444235 ns
```

The six read-data failures of the same block follow from it. The design was
not at fault: the links now wait for the host's release after the
initialisation, which the emulated timeline does not place exactly. The
short size keeps its 11 µs margin and passes. The release size gets 20 µs.
