# Notes on the release run of 7e94edf

The first release run from a clean clone with the shell check that reads the
floorplan's receive-cell lines. Only the placement pictures of seed 1 are
kept. The RTL, floorplan and settings of place and route are those of b9d13e9,
and every figure of place and route, every simulation and every count in the
table beside this note is the same as in that run, except the run times and
the full-length `dl_wrap`, which passes with the timeline of 1c74847
(32,197 checks).

One bar was missed: the shell comparison of seed 4, where variant B placed
one flip-flop bound to the core region outside it:

```
DIFF    flop      u_sched.g_channel[1].u_rq.push_TRELLIS_FF_Q      image B places it at X60/Y44/SLICEB.FF0, outside region core
FAIL check_shell: 506 items compared, 1 differ
```

The core region ends at row 41. The static placer's legaliser moves a cell
out of its region when the region has no free, compatible slice near the
spot of the analytic placement. The same seed put three other bound
flip-flops one or two tiles outside their regions, which the check lists
without failing. d074bce adds `flow/preroute.py`, which runs between
placement and routing and moves every bound flip-flop left outside its
region to the nearest valid free site inside it (with its LUT when the
flip-flop is fed on DI), so the router and the timing report see the moved
cells.
