# Notes on the release run of b9d13e9

This run, made by `scripts/release.sh` from a clean clone, was the first with
each link's receive cells bound by the floorplan (`flow/preplace.py`, table
from `flow/receive_cells.py`). Only the placement pictures of seed 1 are kept.
Five bars were missed, none by the design's timing: the four shell
comparisons and the full-length run of `dl_wrap` in variant B. Every other bar
of the table beside this note was met, the receive window on all eight routed
seeds included (smallest margin 0.67 ns on A, 0.79 ns on B; in the run of
f1c3610 before the fix it was -0.04 and -0.09 ns).

## Shell comparison

`scripts/check_shell.py` stopped on all four seeds at the floorplan's new
log line `preplace: receive cells of link N fixed`, which it did not know.
A check must stop on a line it cannot parse, so these are misses of the
check, not results. The check was taught the line in 7e94edf, where it also
compares each link's receive cells between the images (seen to fail on one
moved sampling flip-flop).

The fixed check was then run by hand on this run's routed outputs (the
outputs are not kept): seeds 1, 2 and 3 passed with 506 items compared and
no difference. Seed 4 failed on one cell: the static placer's legaliser put
`u_sched.g_channel[1].u_rq.push` at X60/Y44, outside the scheduler's region
`core`. The same limitation of the legaliser (a cell left outside its region
when the region is crowded) is recorded in the known issues of the README.
The next release run counts these afresh.

## Full-length dl_wrap

The run used the same timeline as f1c3610, in which downlink 1's start comes
2.7 µs before link 1's reply; 1c74847, after this commit, moves it to 20 µs
after the reply (see the notes of f1c3610).
