# comfrey-swb

A SpaceWire memory bridge for small-satellite payload processors. Eight
SpaceWire links at 200 Mb/s write and read 8 MB of EDAC-protected, scrubbed
SRAM (two 1Mx36 pipelined synchronous SRAMs forming 72-bit words with a (72,64)
SEC-DED code). A host controls the bridge through registers behind an SPI port.
The target is an LFE5U-85F-8BG381 built with yosys and nextpnr-ecp5. Variant A
has eight links. Variant B turns slots 6 and 7 into HDLC downlinks with DMA
engines. Both come from one RTL tree (`rtl/swb_top.v`, parameter `VARIANT`)
and one pin file (`flow/swb.lpf`).

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | design, ordering rules, clocks, crossings, resets, pins, derived sizes and the link-rate criterion |
| `doc/interface.rst` | ports, registers, packet format, (72,64) code, outcome of colliding requests, testbench files |
| `doc/design_review.rst` | faults found in the plan and in the built design, their fixes and the tests that cover them |
| `doc/pins.rst`, `doc/floorplan.rst`, `doc/clocks_resets.rst` | pin and bank plan, floorplan regions, clock and reset plan (the first two generated) |
| `doc/sram_timing.rst`, `doc/link_timing.rst` | I/O timing budgets with their assumed figures |
| `doc/model.rst`, `doc/top_testbench.rst` | reference model, scenarios, full-load bars and top-level testbench |
| `model/murphi/README.rst` | the two Murphi models, what they check and leave out |
| `runs/` | records of the runs that decided something |

## Build and test

The test command, which `.ci/run` calls:

    make ci

It lints both variants, runs the Python model's tests, every unit testbench,
the top-level testbench on the short scenarios of both variants (Verilator) and
a four-state smoke run (Icarus), checks the pin file, synthesizes both variants
with `synth_ecp5`, packs them with `nextpnr-ecp5 --pack-only` and runs the
planted-bug check. It prints one line per stage and closes with a count. On
commit 45759e7 all 17 stages passed in 16 minutes.
`build/` holds every output and is not committed.

| Target | Action |
|---|---|
| `make synth VARIANT=A` | synthesis into `build/synth_A/`, rerun only when the RTL's content changes |
| `make pnr VARIANT=A SEED=1` | place and route with the committed settings (static placer, floorplan of `flow/preplace.py`, router1), bitstream and placement picture |
| `make pnr-seeds SEEDS="1 2 3 4"`, `make pnr-checks` | seeds side by side, then endpoint timing, crossings, receive windows, SPI pins and (variant B) downlink outputs of every routed seed |
| `make release` | every full-size run of both variants from a clean clone (`scripts/release.sh`), record under `runs/release_<commit>/` |
| `make netlist-smoke VARIANT=B`, `make coverage-report VARIANT=B` | smoke scenario on the synthesized gates (`dl_block` for B), line coverage of the RTL files that the variant compiles |
| `make top-load`, `make top-load-bad` | full-load scenarios with their bars (outside CI), and the slowed copy that must miss them |
| `make sram-full` | initialisation of all 1,048,576 words and one full scrub pass (outside CI) |
| `make model` | both Murphi models with rumur (outside CI) |
| `make constraints-check`, `make docs-check` | pin file against its generator and the bank rules, generated notes against their sources |
| `make top-ci`, `make vb-top` | top-level scenarios of variant A and B |
| `make <unit>-test`, `make <unit>-ooc` | unit testbench and out-of-context timing of `sched`, `sram`, `link`, `slot`, `host`, `dl` |

A release runs, for each variant, synthesis and four seeds of place and route
(eight nextpnr jobs for both), then the routed checks of every seed, and
`shell-check` of A against B on each seed. Beside them three niced lanes run,
pinned to seven cores, each over both variants in turn:

- `top-load` and `top-load-bad` (three jobs), then `sram-full` once
- `netlist-smoke`
- `coverage-report`, the Icarus run (`smoke` for A, `dl_block` for B) and the
  full-length scenarios (the runner's CI list for A, `VB_LONG` for B)

`scripts/seeds_table.py --bars` then reads the logs and reports of the work
folder and gives every bar its figure, A and B side by side. A figure that is
missing or does not parse fails its bar, and so does a variant B target that
does not exist. `RELEASE_VARIANTS` and `RELEASE_SEEDS` narrow a run.

`scripts/run_commit.sh COMMIT TARGET...` builds a committed tree in a folder of
its own, which is how the run records were made.

## Status

The current release is 1.1 of variant A, commit 7daaf6c (tag `release-1.1`),
built once by `make release` from a clean clone. Its record is
`runs/release_7daaf6c6f9/README.md`, and every figure below comes from it
unless another run is named. Variant A meets every clock, hold, crossing,
receive window and SPI check on all four seeds with the floorplan and real
I/O, and every full-load bar. Release 1.0 (a7720e3, tag `release-1.0`,
`runs/release_a7720e3931`) failed the receive hand-over on links 3 to 7 and
stopped in one long scenario, and 1.1 fixes both.

| Item | State | Source |
|---|---|---|
| `clk_core` 90 MHz | met on seeds 1 to 4: 105.74, 95.87, 105.06, 100.78 MHz | release 1.1 |
| `clk_link` 100 MHz | met on seeds 1 to 4: 120.02, 119.09, 109.27, 115.66 MHz | release 1.1 |
| `clk_rx[i]` 100 MHz, `spi_sck` 20 MHz | met on every seed (153.85 and 95.58 MHz at worst) | release 1.1 |
| Hold | no violation reported on any seed | release 1.1 |
| Crossings | 862 endpoints listed and within bounds on every seed | release 1.1 |
| Receive window | every link of every seed holds with the global delay assumed 0 to 3 ns, worst hand-over hold 0.03 ns (up to 3.03 ns) | release 1.1, `doc/link_timing.rst` |
| SPI pins | MISO setup at the host 3.15 ns, MOSI 5.29 ns, chip select 17.80 ns, with assumed pad, board and host figures | release 1.1 |
| SRAM interface | write-to-read hand-over 6.91 ns with the turnaround rule and the assumed PLL jitter, read hold 0.00 ns, every other margin positive with the assumed figures | `doc/sram_timing.rst` |
| Full load, eight links both ways | every bar met in seven scenarios and 28 reset steps: rate share 99.74% at worst against 98%, no credit stall, first reply within 6.07 µs against 40 µs, 0.07 µs stall of other links at a drop against 50 µs, bus 59.9% busy | release 1.1, `runs/top_load.md` |
| Slowed copy | misses the rate bars, as it must | `make top-load-bad`, release 1.1 |
| Initialisation and scrub, full size | 58.25 ms, one pass in 2.98 s against 10 s, every planted single corrected and every double reported | `runs/sram_full.md`, release 1.1 |
| Full-length CI scenarios | 15 of 15 pass | release 1.1 |
| Line coverage | 96.2% of procedural RTL lines; **the bar failed** because three coverage runs lacked their reset plusargs, fixed after the release in 45759e7 | release 1.1 |
| Netlist smoke test, four-state run | pass | release 1.1 |
| Pins | 177 pins with pin and I/O standard | `make constraints-check`, `doc/pins.rst` |
| Units out of context | every unit meets its clock plus a third; the scheduler 122.90 to 132.28 MHz on four seeds | `runs/ooc_*.md` |
| Variant B | downlink units built, three downlink scenarios pass, synthesized and packed in CI; not placed and routed | `make vb-top` |
| Spare-word remap | not built | |

The way to `clk_core` is recorded in `runs/pnr_A_93068ed` (floorplan and reset
tree, router2 diverged), `runs/pnr_A_0100b70` (router2 against router1, 91.18
to 99.85 MHz), `runs/pnr_A_d957fe8` (104.90 to 111.57 MHz) and
`runs/pnr_A_0c1b72f` (the receive DCCs on their own side). The best figure
before this work was 78.17 MHz (`runs/pnr_A_4a61255`).

## Known issues

One list of everything missed, failing, unbuilt or weak, with its reason. The
open rows of `doc/design_review.rst` are included.

- The strict write reply bound is about 42 µs against the 40 µs of the
  requirements, because the turnaround rule lengthens an arbiter round when
  the fix queue and the mailbox both hold a read-modify-write in every round
  (W12). With both idle it is 38 µs. No run came near it: write replies left
  within 0.33 µs under full load.
- Behind a read longer than 4,409 bytes, a node that sends commands back to
  back meets a credit stall of up to 3.2 ms (behind a 65,535-byte read), which
  misses the 2 µs credit-stall bar of the link-rate criterion. The 256-entry
  reply queue covers reads up to 4 KB (W11).
- The receive window rests on an assumed range of the global network's
  insertion delay (0 to 3 ns), which no tool here reports (W1). The worst
  link of release 1.1 holds for up to 3.03 ns.
- The line-coverage bar of release 1.1 failed on the coverage step, which ran
  three reset scenarios without their reset plusargs. The step is fixed in
  45759e7 and was not run again in a release. In release 1.0 the same step
  ran seven scenarios on a wrong build, and three FAIL lines of its record
  came from the release script (fixed in 0c1b72f).
- Every SRAM, pad, board and host interface figure is assumed. The SRAM
  hand-over margin of 6.91 ns and the SPI margins rest on them.
- The downlink engine keeps a returned error as a plain bit in its buffer, so
  one upset there can hide it (W3). Packets discarded at a link-clock reset
  are not counted (W6). Two buffer errors of one slot in one cycle count once
  (W7).
- The PLL loop settings were not checked against hardware (W4). PLL 1 takes
  the oscillator on its dedicated input since 86de54e, but PLL 2's reference
  crosses the fabric, because pin A4 reaches only one PLL. With the assumed
  PLL jitter the SRAM read hold margin is 0.00 ns (F7).
- The two variants' shells differ in the DCCs of `clk_core`, `spi_sck` and
  the receive clocks of links 0 to 3, and the placer leaves a few shell
  flip-flops just outside the core region, so `make shell-check` fails on the
  images of release 1.1 and variant B (F8).
- Power-up initialisation takes 58.25 ms, because the scheduler grants the
  scrubber every fifth cycle.
- The scrub grant interval reached 78 of its 79-cycle bar in `load_flips`, so
  the specification's wait has almost no margin under load.
- Router2 does not converge on this design since the scheduler's compare
  nets fill the core (W13). Router1 is used.
- `RX_SAMPLE` of `swb_link_io` and `RX_DELAY` of `swb_link_rx` must agree, and
  nothing enforces it.
- The turnaround check exists only in RTL simulation, not in the netlist run.
- Variant B was not placed and routed, not run in Icarus, not run on the
  netlist and is not part of the releases.
- The spare-word remap is specified only.
- Two planted faults in the port were shown equivalent and stay listed in
  `tests/cases/planted_bugs.tsv`.
