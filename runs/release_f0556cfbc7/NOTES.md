# Notes on the release run of f0556cf

This is the first run of release 4.0: host-set SRAM trims, the SRAM test
engine and `memory_valid`, scrub reads from the link release, and two
receive sampling slots an edge held for G from 0 to 6 ns. Every job of the
run finished. The bar table in `README.md` is the run's own; what follows
explains each missed bar and what was run after it.

## Missed by the images

Variant A seed 4 misses the receive window bar: link 0 keeps 0.39 ns of
window hold against 0.5 ns.

    link 0   window setup   2.05 hold   0.39, hand-over setup   7.29 hold   4.49, copy paths   2.52,   5.08, 2 slots, holds for G -7.29:10.49  FAIL

Link 0's window hold on seeds 1 to 4 of A was 1.00, 1.64, 1.53 and 0.39 ns,
and its setup 1.67, 1.66, 1.68 and 2.05 ns. The receive cells stay on the
BELs of the floorplan, which were chosen from runs with one sampling
flip-flop an edge and three delay LUTs. Link 0's rising-edge flip-flops sit
at X2/Y42, three tiles from the end of the delay chain (X5/Y39), so the
route of the sample clock to them moves with every seed while the route of
D from the pad stays short. Every hand-over of every link keeps more than
2 ns for G from 0 to 6 ns, and variant B meets the bar on all four seeds
(worst 0.61 ns, link 5 of seed 1). A fix would move link 0's sampling
flip-flops next to the end of the chain and choose the receive cells again
from runs of the present structure; it was not run.

## Missed by faults of the test side

No RTL, pin or place-and-route file changed after f0556cf, so the bitstreams
of the run stand.

- Clock bars, both images, every seed: the endpoint report failed its
  cross-check with nextpnr on the eight (six) receive sample copies. Their
  clock is routed in the fabric, and nextpnr's Max frequency line leaves out
  its skew while its critical path report and our report include it (link 0
  of A seed 1: 258.80 MHz here, 259.07 MHz from nextpnr's critical path,
  330.91 MHz on its Max frequency line). With the report of ac40c66, which
  compares such a clock with the critical path and passes it only if our
  figure is no higher, the run's routed files pass on all eight jobs. Every
  clock meets its target on every seed.
- Shell check, every seed: the check judged the test engine, which the
  floorplan now leaves free, against the core region, and looked for the
  second sampling flip-flop of each edge among the clock cells only (60
  items). With the check of e34e392 the run's files pass on all four seeds,
  526 items, none differing.
- Line coverage and the netlist smoke test, both images: the sign-off runs
  took no scenario plusargs, so the line-fault scenarios ran without their
  faults (24 of 30 and 25 of 31 passed), and the bench's watch of copy grants
  did not build on gates. At f185a4a, run again by `scripts/run_commit.sh
  f185a4a coverage-report` and `netlist-smoke`: coverage 96.04% of 3,130
  lines (A, 30 of 30 scenarios) and 95.45% of 3,606 lines (B, 31 of 31);
  the netlist smoke test passes `smoke` on the gates of A (17,705 checks)
  and `dl_block` on those of B (17,436 checks).

## Not run

The fix of link 0's receive cells, seeds other than 1 for the top-level
scenarios, Icarus runs of the bring-up scenarios, and any silicon run.

## CI at a5629d2

`.ci/run` from a fresh clone with an empty HOME, beside this run: 18 of 19
stages passed in 3,228 s. The planted-bug check failed: planted bug 2 can no
longer be planted, because its anchor line now occurs twice in
`rtl/swb_scrub.v` after the re-initialisation change. The plant table was
not updated.
