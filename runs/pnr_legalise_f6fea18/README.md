# Strict legalisation of variant A seed 4 at f6fea18

In the release run of f6fea18 (`runs/release_f6fea187e3/`), variant A seed 4
reached the static placer's final strict legalisation and stayed there:

    Info: Strict legalising 378 cells...
    Info: HPWL after legalise: 308636.875000 (delta: 36719.375000)
    ...
    Info: Strict legalising 69461 cells...

It entered that step at 17:37 (UTC, by the log file's last write) and was
stopped at 18:31, so the run has no routed design, and the release's bars of
A seed 4 (clocks, hold, crossings, receive windows, SPI, PLL references,
bitstream, shell) fail with no figure. The other seven place-and-route runs
of that release passed the same step in under a minute. The netlist was the
release's own (`out/synth_A/swb_top.json`, 47,554 LUT4).

The same netlist and seed were placed again outside the release, with the
committed settings and one change in a copy of `flow/preplace.py`: the core
region widened from x 30 to 95, y 1 to 41 to x 26 to 99, y 1 to 45, as in
the experiment of `runs/pnr_legalise_d83a0a2/`. The strict legalisation of
69,461 cells then ended at once:

    Info: Strict legalising 69461 cells...
    Info: HPWL after legalise: 400908.000000 (delta: 63422.656250)

The run routed: nextpnr gave `clk_core` 102.16 MHz (target 90) and
`clk_link` 102.12 MHz (100) after routing, the post-route check found all
40 fixed receive nets as laid, and `check_rx_window.py` (G 0 to 6 ns, bar
0.5 ns) passed on all 8 links. Crossings, SPI, hold report and the shell
comparison were not run on it. `placement_A_s4_core_widened.png` is its
placement. The widened
region is not in the tree: it moves the placement of every seed of both
images, and it needs a release run of its own. The cause inside nextpnr's
legaliser was not looked into beyond this; `runs/pnr_legalise_d83a0a2/`
describes the same symptom with the test engine bound to the core.
