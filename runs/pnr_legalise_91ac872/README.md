# Strict legalisation of A seed 3 and B seed 4 at 91ac872

In the release run of 91ac872 (`runs/release_91ac872b32_stopped/`) variant A
seed 3 and variant B seed 4 entered the static placer's final strict
legalisation and did not leave it (44 and 48 minutes, until the run was
stopped). The wider core region of c2fb5b5 was already in that tree.

## Cause

We read the legaliser (`legalise_placement_strict` in nextpnr's static
placer) and the ECP5 validity rules. A cell is placed only where its tile
stays valid, and every flip-flop of a tile must share one clock and one LSR
net. A single cell may rip up only the cell on the one site it tries, never
the other flip-flops of the tile, and a cluster never rips up a cluster. The
loop that searches a site for one cell has no exit other than a placement,
so a cell with no valid site anywhere keeps it busy for ever.

Flip-flops fed from the LUT of their own slice (DI) are clustered with that
LUT and legalised first. Flip-flops fed on M are single cells and come last,
after the pairs have spread over the tiles of their region. A control set
(clock, LSR) with few pairs has few tiles of its own, so its single
flip-flops need a tile without flip-flops in a region that by then is full.
Variant A has 58 control sets in the core region alone. Several of them
have no pair at all there, for example the eight `clearing_core` sets of
three flip-flops each, the eight `rst_pipe` sets of two, and the
`access_write` set of 32. The analytic placement does not read the regions,
so the logs of the release run and of the runs below are the same up to the
final legalisation. A change of the region rules changes only that step.

## Runs

All runs use the release's netlists of 91ac872 (`out/synth_A`, `out/synth_B`),
the committed settings and `--no-route`, and are judged by whether the
final strict legalisation ends (`HPWL after legalise`). The first rows change
a copy of `flow/preplace.py`. The last two rows are the rule now in
`flow/preplace.py` (90e4931): a control set stays free in a region when
fewer than a quarter of its flip-flops there are pairs.

| Run | Flip-flops left free | Final legalisation |
|---|---|---|
| A s3, rules of 91ac872 (release run, and again here) | 27 | did not end (44 min, and 9 min here) |
| B s4, rules of 91ac872 (release run) | 86 | did not end (48 min) |
| A s3, sets with no pair in the region free | 27 + 419 | ended, HPWL 401,776 |
| A s3, sets under 16 flip-flops in the region free | 27 + 813 | ended, HPWL 403,863 |
| A s3, link regions free | 27 + 4,827 | ended, HPWL 404,317 |
| A s3, slot regions free | 27 + 22,129 | ended, HPWL 413,298 |
| A s3, core region free | 27 + 7,432 | ended, HPWL 394,984 |
| A s3, every flip-flop free | 34,415 | ended, HPWL 396,332 |
| B s4, sets with no pair free / under 16 / all free | 86 + 341 / 700 / 28,508 | ended each time |
| A s1, s3, s5, s6, s7 with the committed rule | 27 + 1,381 | ended on all five |
| B s1, s4, s5, s6, s7 with the committed rule | 86 + 1,173 | ended on all five |

Before and after, for the two seeds that stalled:

    A s3 before: Info: Strict legalising 69582 cells...   (no further line)
    A s3 after:  Info: HPWL after legalise: 405881.000000 (delta: 66667.437500)
    B s4 before: Info: Strict legalising 59087 cells...   (no further line)
    B s4 after:  Info: HPWL after legalise: 395986.000000 (delta: 71083.812500)

Every change that left cells free let both seeds through, so these two seeds
alone do not single out the control-set rule. The rule follows the mechanism
read in the legaliser. It frees the sets with no pair in a region (the 419
flip-flops of the third row) and also the sets whose few pairs leave too few
tiles for their single flip-flops, and it keeps the other 96% of the bound
flip-flops of A in their regions. Ten runs, five seeds of each image, passed
with it. The rules before stalled in three of the 24 runs of the release runs
of f0556cf, f6fea18 and 91ac872, so ten passes would also come about one time
in four without a cure. The logs carry no time stamps, so the time spent in
that step was not measured.

## Guard

`flow/legalise_watch.sh`, run by `make pnr` beside nextpnr, stops a run whose
log has shown the strict legalisation alone for 15 minutes and writes an
ERROR line. Such a seed has no routed design and fails its bars, and the
release goes on to its table instead of waiting.

## Not checked

None of these runs was routed, so they give no timing. The release run of
90e4931 routes every seed of both images with the new rule.
