# Notes on the release run of d074bce (release 3.0)

Made by `make release` (`scripts/release.sh`) from a clean clone of d074bce,
both images in one run, four seeds each. Every bar of the table beside this
note is met. Only the placement pictures of seed 1 are kept.

The RTL is that of b9d13e9 and 7e94edf, so every simulation, coverage, load,
remap, SRAM and scheduler figure equals theirs. d074bce adds
`flow/preroute.py` between placement and routing: it moved every flip-flop
bound to a region that the legaliser had left outside it to the nearest
valid free site inside (the run prints each move on the standard output of
nextpnr, `stdout.txt` of each seed):

| Seed | A moved | B moved |
|---|---|---|
| 1 | 10 of 33,967 | 7 of 28,130 |
| 2 | 7 of 33,967 | 14 of 28,130 |
| 3 | 11 of 33,967 | 4 of 28,130 |
| 4 | 12 of 33,967 | 9 of 28,130 |

Most moves are one to three tiles (rows plus columns), and all but one at
most seven. The longest, 18, is the cell that failed the
shell comparison of 7e94edf, `u_sched.g_channel[1].u_rq.push` of B seed 4,
from X60/Y44 to X48/Y38, the nearest valid site inside the crowded core
region; seed 4 of B still meets `clk_core` at 99.63 MHz. With every bound
flip-flop inside its region the shell check lists no flip-flop near a
region's edge on any seed (0 of 506 items differ).

The table's place-and-route command row prints the placer, floorplan, router
and seed options; the `--pre-route flow/preroute.py` option of the same
command is in `logs/pnr_command_A.txt` and `_B.txt` of the run and in the
Makefile, but not in the row.
