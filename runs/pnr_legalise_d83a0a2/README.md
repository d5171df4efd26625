# Strict legalisation with the test engine in the core region

We placed and routed d83a0a2 (trims, test engine, two receive slots with a
two-LUT sample clock) on seeds 1 and 2 of both images with the committed
settings (`make pnr-seeds`), before the release. Variant A seed 1 entered the
static placer's final strict legalisation and did not leave it:

    Info: Strict legalising 378 cells...
    Info: HPWL after legalise: 310311.875000 (delta: 41033.281250)
    ...
    Info: Strict legalising 69484 cells...

We stopped it after 30 minutes. The other three runs passed the same step in
under a minute. nextpnr's strict legaliser searches ever wider for a valid
site for each cell and has no way out when a cluster finds none in its
region, and the test engine (1,473 LUT4, 630 flip-flops) had just been bound
to the core region with the scheduler, the SRAM controller and the host.

We ran variant A seed 1 again from the same netlist with two copies of
`flow/preplace.py`: one that leaves the engine's flip-flops free
(`u_sram.u_test.*`), one with the core region widened from x 30 to 95, y 1
to 41 to x 26 to 99, y 1 to 45. Both legalised at once and routed:

| Run | Strict legalisation | clk_core | clk_link | spi_sck |
|---|---|---|---|---|
| A s1, engine in the core | stopped after 30 min | | | |
| A s1, engine free | under a minute | 100.92 MHz | 108.96 MHz | 88.48 MHz |
| A s1, core widened | under a minute | 98.96 MHz | 111.69 MHz | 91.09 MHz |
| A s2, engine in the core | passed | 99.01 MHz | 108.38 MHz | 66.76 MHz |
| B s1, engine in the core | passed | 96.89 MHz | 104.04 MHz | 76.28 MHz |
| B s2, engine in the core | passed | 100.98 MHz | 102.53 MHz | 77.18 MHz |

We took the smaller change, the engine free, in 625af59. The figures are
nextpnr's after routing. The receive windows of the routed runs (G 0 to
6 ns) all pass, the smallest margin 0.69 ns (B s1, link 0, window hold) and
0.82 ns in A s2 (link 3, window setup). Routing took 45 to 55 minutes a run
with the machine shared.

nextpnr reported no hold violation on any of the five routed runs. Not
checked on them: crossings, SPI and PLL reference reports and the shell
comparison. The release run of the
next commits covers them. `placement_A_s1_engine_free.png` is the placement
of the free-engine run.
