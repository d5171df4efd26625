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
| `doc/host_guide.rst` | guide for the host software: power-up, board bring-up (line test, trim scan, re-initialisation), table restore and link release, windows, links, interrupts, error log and counters, scrubber, mailbox, remap, variant B downlinks, and the limits a node must respect. Its register sequences run as printed in `make guide-test` |
| `model/murphi/README.rst` | the two Murphi models, what they check and leave out |
| `runs/` | records of the runs that decided something |

## Build and test

The test command, which `.ci/run` calls:

    make ci

It lints both variants (Verilator, and `scripts/check_widths.py` for arithmetic that a comparison widens), runs the Python model's tests, every unit testbench
and the short case of the bus load bench, the top-level testbench on the short
scenarios of both variants (Verilator, 34 of variant A and 31 of variant B,
the host guide's `guide` and `guide_b` and the bring-up scenarios on the
off-nominal board included), the short remap scenarios
of both variants (`make remap-test`) and a four-state smoke run
(Icarus), checks the pin file, synthesizes both variants with `synth_ecp5`,
packs them with `nextpnr-ecp5 --pack-only` and runs the planted-bug check. The
stages run in four lanes side by side, and the script prints one line per
stage and closes with a count. On commit 720367b `.ci/run` passed all 19
stages from a fresh clone with an empty HOME, in 68 minutes alone, which is
over the 20 minutes it aims at (0297199 took 10 minutes alone,
before the bring-up scenarios and the fixed-route tests).
`build/` holds every output and is not committed. The flow needs yosys,
nextpnr-ecp5, ecppack, Verilator 5, Icarus Verilog, make and Python 3 with
pytest (`.ci/run` installs them). Runners that share a build folder take
turns to build a bench, but one scenario and seed must not run twice at
once.

| Target | Action |
|---|---|
| `make synth VARIANT=A` | synthesis into `build/synth_A/`, rerun only when the RTL's content changes |
| `make pnr VARIANT=A SEED=1` | place and route with the committed settings (static placer, floorplan of `flow/preplace.py`, bound flip-flops moved into their regions by `flow/preroute.py`, router1), bitstream and placement picture |
| `make pnr-seeds SEEDS="1 2 3 4"`, `make pnr-checks` | seeds side by side, then endpoint timing, crossings, receive windows, SPI pins and (variant B) downlink outputs of every routed seed |
| `make release` | every full-size run of both variants from a clean clone (`scripts/release.sh`), record under `runs/release_<commit>/` |
| `make netlist-smoke VARIANT=B`, `make coverage-report VARIANT=B` | smoke scenario on the synthesized gates (`dl_block` for B), line coverage of the RTL files that the variant compiles |
| `make top-load`, `make top-load-bad` (`VARIANT=B` for B) | full-load scenarios with their bars (outside CI), and the slowed copy that must miss them |
| `make bus-load`, `make bus-load-bad` | the scheduler and SRAM path on their slot interfaces at the requirements' worst-case mix, at saturation and in the write reply bound's own case (outside CI), and the weakened copies that must miss its bars |
| `make shell-check ROUTED_A=... ROUTED_B=...` | pins, I/O standards, PLL and clock buffer sites, regions and the placed shell of the two images compared |
| `make dl-timing ROUTED=...` | variant B downlink data against the forwarded clock at the modulator |
| `make vb-long` | the variant B scenarios at their release size |
| `make remap-test`, `make remap-long`, `make remap-plant` | the remap scenarios (V1 to V5 and full load) of both variants at short and release size, and the bad copies of the remap that they must catch |
| `make sram-full` | initialisation of all 1,048,576 words and one full scrub pass (outside CI) |
| `make sram-margins` | the SRAM timing note's margin table from its figures and the default trims, the phase bounds of both bus hand-overs, the allowed (phase, taps) pairs and the scan range, also as `tests/cases/sram_margins.json`; fails on a default margin under 0.5 ns or a default that is not the best pair (also checked by `make docs-check`) |
| `make pll-reference ROUTED=...` | each PLL's reference followed through the routed design; fails on a wire off the pad's dedicated path (part of `pnr-checks`) |
| `make guide-test`, `make guide-bad`, `make guide-bad-bringup` | the host guide's register sequences as printed, in `guide`, `guide_b`, `bringup` and `bringup_b`, and copies of the guide with one bit changed that must fail |
| `make bringup-test`, `make bringup-long`, `make bringup-default` | the bring-up scenarios of both images (line test with each planted line fault, trim scan on the off-nominal board, re-initialisation, refusals, trims across resets) at short and release size, and the off-nominal board with the default trims, which must fail its reads |
| `make sram-engine`, `make sram-engine-ooc` | the SRAM test engine on its unit bench (planted line faults, timing corners, memory_valid) and alone out of context |
| `make board-runs` | the top-level SRAM board model past the hand-over bound (must fight at the FPGA pins), on the late-read board at the default and the scanned trims, and with each planted line fault |
| `make sram-io`, `make sram-io-bad` | every SRAM pin register and DELAYF in its I/O cell on a routed fixture, and planted delay faults that must be caught |
| `make model` | both Murphi models with rumur (outside CI) |
| `make constraints-check`, `make docs-check` | pin file against its generator and the bank rules, generated notes against their sources |
| `make top-ci`, `make vb-top` | top-level scenarios of variant A and B |
| `make <unit>-test`, `make <unit>-ooc` | unit testbench and out-of-context timing of `sched`, `sram`, `link`, `slot`, `host`, `dl` (and `make bus-test`, the short bus load case) |

A release runs, for each variant, synthesis and four seeds of place and route
(eight nextpnr jobs for both), then the routed checks of every seed, and
`shell-check` of A against B on each seed. Beside them three niced lanes run,
pinned to seven cores, each over both variants in turn:

- `top-load` and `top-load-bad` (three jobs), then `sram-full` once
- `netlist-smoke`
- `coverage-report`, the Icarus run (`smoke` for A, `dl_block` for B) and the
  full-length scenarios (the runner's CI list for A, `VB_LONG` for B, less
  the bring-up scenarios, which the scheduler lane runs at release size)

`scripts/seeds_table.py --bars` then reads the logs and reports of the work
folder and gives every bar its figure, A and B side by side. A figure that is
missing or does not parse fails its bar, and so does a variant B target that
does not exist. `RELEASE_VARIANTS` and `RELEASE_SEEDS` narrow a run.

`scripts/run_commit.sh COMMIT TARGET...` builds a committed tree in a folder of
its own, which is how the run records were made.

## Status

Release 4.0 is signed off by the release run of 90e4931 (`make release`
from a clean checkout, both images, seeds 1 to 4 each,
`runs/release_90e4931874/README.md` with `NOTES.md`), which met every bar of
both images in one run. The table below is of that run.

Release 4.0 adds the board bring-up without a rebuild: two host-set SRAM
trims with read-back (PLL 1's dynamic phase in VCO eighths and the DQ input
delay as DELAYF taps, both returned to 23 steps and 127 taps by the device
reset and kept by core resets), an SRAM test engine with a line test and a
pattern test, the `memory_valid` flag with a host-started re-initialisation,
refusals logged as kind 8, scrub reads that start with the link release, and
a receive hand-over with two sampling slots an edge that holds for a global
insertion delay of 0 to 6 ns. The routes of every link's sample clock, D and
S nets are laid and locked before routing (`flow/rxroute.py`), so the
receive window no longer moves with the seed (W1).

The run also holds the mends made since the run of f6fea18. The transaction
port stops at 256 waiting replies after its queue pointers wrap (W31), and
it counts a packet cut by a slot reset or a lost reply entry once (W32). The
release judges the command line that each seed ran (W33). The core region
is x 26 to 99, y 1 to 45 (W29), and the floorplan leaves free the control
sets with few LUT-FF pairs in their region, so that the static placer's
strict legalisation ends (W34, `runs/pnr_legalise_91ac872/`). `make pnr`
stops a run that stays in that step for 15 minutes.

The commits after 90e4931 change tests and documents only. The slot bench
case for a lost reply entry inside a write (e59cc42) runs in `make
slot-test` and CI, and not in the release.

Earlier runs of this release:

- Release run of 91ac872 (`runs/release_91ac872b32_stopped/`): stopped
  before any seed had routed, with A seed 3 and B seed 4 in the strict
  legalisation.
- Release run of f6fea18 (`runs/release_f6fea187e3/`): 8 bars missed, all of
  A seed 4, which stayed 54 minutes in the strict legalisation.
- First release run, of f0556cf (`runs/release_f0556cfbc7/`): A seed 4
  missed the window hold on link 0 (0.39 ns), and four bars were missed by
  faults of the test side, fixed at ac40c66, e34e392 and f185a4a.
- `.ci/run` at 720367b (fresh clone, empty HOME, after the release run):
  19 of 19 stages pass in about 4,100 s.

| Item (release run of 90e4931) | Variant A (eight links) | Variant B (six links, two downlinks) |
|---|---|---|
| `clk_core` 90 MHz, seeds 1 to 4 | 104.10, 101.80, 100.88, 104.16 MHz | 101.17, 100.42, 103.56, 101.65 MHz |
| `clk_link` 100 MHz, seeds 1 to 4 | 112.13, 116.48, 109.17, 113.80 MHz | 107.97, 109.33, 101.61, 111.94 MHz |
| `clk_rx[i]` 100 MHz, `spi_sck` 20 MHz | 140.57 and 75.64 MHz at worst of four seeds | 144.18 and 76.01 MHz at worst |
| Hold | no violation on any seed | no violation on any seed |
| Synthesis | 47,667 LUT4, 96 DP16KD | 40,818 LUT4, 74 DP16KD |
| Utilisation, seed 1 | 63,457 TRELLIS_COMB (75.9%), 38,786 TRELLIS_FF (46.4%) | 54,068 TRELLIS_COMB (64.6%), 32,429 TRELLIS_FF (38.8%) |
| Bitstream of seed 1 | 1,485,167 bytes, SHA-256 b99d3240c23086b7f716537b028cdcf137a6a318608a563c480f0dc9d3531b7e | 1,307,740 bytes, SHA-256 fc89ecbe689529e3cc70d6a7cfc603be7f04a73c8ea034e9b270fa3d73386e3d |
| Crossings | 942 endpoints, none failing, every seed | 830 endpoints, none failing, every seed |
| Receive windows and hand-over, G 0 to 6 ns, bar 0.5 ns | every seed met, worst 0.98 ns on each (link 6, window setup); every link holds for G up to 8.12 ns or more | every seed met, worst 1.04 ns on each (link 3, window setup); G up to 8.12 ns or more |
| Fixed receive routes | 40 nets on each seed, none moved by the router (`rxroute_check`) | 30 nets on each seed, none moved |
| SPI pins, PLL references, downlink outputs | MISO 3.15 ns, MOSI 3.59 ns, chip select 18.35 ns at worst; both PLLs 0.25 ns on their dedicated wires | MISO 3.15 ns, MOSI 4.29 ns, chip select 16.79 ns; PLLs as A; downlink outputs 38.50 ns |
| Shell of A against B | 526 items, none differing, every seed | |
| Bring-up scenarios at release size | 12 of 12 pass (`bringup` 514,574 checks) | 12 of 12 pass (`bringup_b` 395,291 checks) |
| Remap scenarios at release size | 8 of 8 pass; `remap_load_resets` 1,386,313 checks, `remap_load` 2,318,804 | 8 of 8 pass; `remap_load_resets_b` 1,037,478 checks, `remap_load_b` 1,840,016 |
| Full load | 37 runs, every bar met: rate share 99.69%, no credit stall, first reply 11.81 µs, other links' stall at a drop 0.07 µs, back in Run 21.40 µs, bus 59.9% | 3 runs, every bar met: rate share 99.95%, first reply 5.64 µs, bus 43.3%, frame gap 22.40 µs |
| Four-state run (Icarus) | `smoke`, 17,705 checks, no unknown control output after 30 µs | `dl_block`, 17,436 checks, none after 30 µs |
| Full-length scenarios | 22 of 22 pass, among them `reply_wrap` (71,721 checks) and `reply_burst` (80,171) | 19 of 19 pass |
| Netlist smoke and line coverage | 17,705 checks on gates; 96.45% of 3,131 lines, 34 of 34 scenarios | 17,436 checks; 95.45% of 3,607 lines, 31 of 31 |
| SRAM margins (shared) | default trims 0.98 ns (read hold) against 0.5 ns; hand-over bounds 0 to 25 steps, 162 allowed pairs, 23/127 the best pair | |
| Bring-up checks (shared) | `sram-engine` 10 cases and corners; `board-runs` (3 settings fail as required, the scanned pair passes, 7 planted faults caught); `bringup-default` fails its reads in both images | |
| Scheduler and engine (shared) | scheduler 7,226 to 7,794 LUT4 (+7.9% against a tenth), 123.67 MHz at worst of four seeds alone; the test engine alone 1,473 LUT4, 630 flip-flops, no EBR, 148.72 MHz | |
| Full-size SRAM (shared) | initialisation of 1,048,576 words in 58.25 ms, one scrub pass in 2.98 s against 10 s, 4,096 planted singles corrected and 1,024 doubles reported (`sram-full`) | |
| Bad copies of the remap (shared) | 10 of 10 caught (`remap-plant`) | |

Other figures and where they come from:

| Item | State | Source |
|---|---|---|
| Capacity | 8,384,512 bytes of the 8,388,608 for data and the mailbox: the top 4,096 bytes (512 words) are the remap's reserve, of which 16 words are the spares; `WINDOW_LIMIT` is clamped to 0x7FF000 | specification, Spare-word remap |
| Worst-case bus load (20 M partial-write words/s and 20 M read words/s with scrubbing) | 68.3% of cycles busy with every offered word served (20.27 M partial writes/s, 19.81 M reads/s), no queue growing; 95.1% efficiency at saturation against 70%; longest interval between grants 35 cycles at the mix, 51 backlogged and 53 with packets against 64. The SRAM input delay and phase of this release cost no bus cycle: the bus traces are the same as at 3a660a2 | `make bus-load` and `bus-load-bad` at c386520 and 3a660a2, seed 1, `runs/bus_load.md` (seeds 1 to 4 at d179fcf) |
| Write reply bound | 37.3 µs derived against 40 µs (fix queue and mailbox share one round position), unchanged by the SRAM input delay; a free bus cycle after each read would have taken it to about 43 µs. 65-word writes completed within 23.67 µs at the slot interfaces | specification, Reply latency; `runs/bus_load.md` |
| SRAM interface | every margin at least 0.98 ns against 0.5 ns with the assumed figures, the PLL jitter, both tCO corners and the DELAYG tap range (read hold 0.98 ns, read-to-write hand-over at the FPGA pins 1.05 ns), with `clk_sram_out` at 5.32 ns and 127 taps on the DQ inputs | `make sram-margins` (table written into `doc/sram_timing.rst`), release 3.1 |
| Pins | 178 pins with pin and I/O standard, one pin file for both images; each PLL reference on one of its own PLL's dedicated pads (`clk_osc` A4, `clk_osc_link` H2) | `make constraints-check`, `doc/pins.rst` |
| Units out of context | every unit meets its clock plus a third; the scheduler as below; with the upset counts of this release the link reaches 134.28 MHz on `clk_link` and 135.54 on `clk_core` at worst of two seeds (150.92 and 145.24 before), the downlink 150.4 and 152.7 MHz, the host 145.4 MHz on `clk` and 95.2 MHz on `spi_sck` (seed 1) | `runs/ooc_upset_counts.md` (bdb4559), `runs/ooc_host.md`, `runs/ooc_slot.md` |

The way to `clk_core` is recorded in `runs/pnr_A_93068ed` (floorplan and reset
tree, router2 diverged), `runs/pnr_A_0100b70` (router2 against router1),
`runs/pnr_A_d957fe8`, `runs/pnr_A_0c1b72f` (the receive DCCs on their own
side), `runs/pnr_AB_24f6e54` (flip-flops bound by a misleading name) and
`runs/release_9dfcc47f73_stopped` (the link reset and the receive sample
clock before release 2.0).

## Known issues

One list of everything missed, failing, unbuilt or weak, with its reason. The
open rows of `doc/design_review.rst` are included.

- The static placer's legaliser leaves a few flip-flops outside the regions
  they are bound to (11 to 29 a seed in A and 6 to 12 in B in the release
  run of 90e4931), because a crowded region has no free, compatible slice
  near the spot of the analytic placement. `flow/preroute.py` moves each
  into its region before routing, at most 25 tiles (rows plus columns) away
  in that run, and stops the run if no valid site is free. The moves are not
  timing-driven; the routed timing of every seed includes them (F8).
- Behind a read longer than 4,409 bytes, a node that sends commands back to
  back meets a credit stall of up to 3.2 ms (behind a 65,535-byte read), which
  misses the 2 µs credit-stall bar of the link-rate criterion. The 256-entry
  reply queue covers reads up to 4 KB (W11).
- The receive hand-over rests on an assumed range of the global network's
  insertion delay, now 0 to 6 ns, which no tool here reports (W1). The
  sampling window was the smallest margin of release 3.1 (0.46 and
  0.31 ns) and of the first release run of f0556cf (0.39 ns on link 0 of A
  seed 4), because the router detoured the untimed sample-clock nets by up
  to 1.1 ns depending on the seed. Since 03b6ecf the pre-route script lays
  and locks those routes; in the release runs of f6fea18 and 90e4931 every
  routed seed kept 0.98 ns (A) and 1.04 ns (B) or more, and a post-route
  check found every fixed route kept. The routes still vary a little: in the
  run of f6fea18 link
  5's route from the XOR to its first delay LUT took 0.60 ns on B seed 1 and
  0.88 ns on B seed 2, and link 5's window setup ranged from 1.39 to 1.63 ns
  and link 1's from 1.11 to 1.28 ns. The likely cause, read from nextpnr's
  ECP5 code and not yet tested, is the LUT input permutation pips (for
  example B4 to the A4 slice pin), whose availability depends on what the
  placer put in the slice; `flow/rxroute.py` should leave them out.
- The static placer's final strict legalisation has no way out for a cell
  that finds no valid site, and it stalled on one or two of eight seeds
  (`runs/pnr_legalise_d83a0a2/`, `runs/pnr_legalise_f6fea18/`,
  `runs/pnr_legalise_91ac872/`). The cause read in nextpnr's code is a
  control set with few LUT-FF pairs in a full region (W34). Since 90e4931
  such sets are left free. Ten placement-only runs and all eight seeds of
  the release run left the step, but the rule rests on that reading and on
  those 18 runs only. A change of a region's control sets can bring a stall
  back, and `make pnr` then stops the run after 15 minutes and the seed
  fails its bars.
- The release bar table has no row of its own for `remap_log_lost` and
  `remap_log_lost_b`, which run in the remap lane. In the run of 90e4931
  both passed (`runs/release_90e4931874/NOTES.md`).
- Every SRAM, pad, board, modulator and host interface figure is assumed,
  and so are the PLL jitter, which comes from the ECP5 family data sheet's
  PLL timing table without a copy at hand, and the DELAYF tap delay (15 to
  35 ps a tap). With them and the default trims (a DQ input delay of 127
  taps and `clk_sram_out` at 23 steps, 5.32 ns), the smallest SRAM margin is
  0.98 ns (read hold) against 0.5 ns (F7). The host can move both trims
  without a rebuild, but the scan's phase range (11 to 25 steps) comes from
  the assumed figures: on the late-read board steps 23 to 25 lie past that
  board's own hand-over bound (22), so the scan's pattern tests there run
  in brief driver fights, which the bench saw none of and a real board
  would. The PLL loop settings were not checked against hardware (W4).
- PLL 2 takes its reference from its own pin H2 (`clk_osc_link`), so the
  board must bring the 25 MHz oscillator to A4 and H2 through a clock
  buffer or fit a second oscillator. Its assumed output jitter (0.10 ns) is
  the data sheet's figure for 100 MHz and above, at whose edge `clk_link`
  sits; the figure below 100 MHz would give 0.25 ns and cost 0.75 ns of
  downlink margin. The benches drive both pins from one oscillator. The
  pad table of the constraints check is typed in from the chip database.
- The top-level SRAM models count driver overlap at both pins from exact
  edge times only in Verilator RTL runs, where they read our drive enables
  and data from the RTL's pads. Netlist and Icarus runs recover our drive
  from the bus values, so they miss a drive equal to the returned word, and
  the late-read board fails write setup there (W24). Before 16894a9 the
  Verilator check did not see our drive of zero bits across module ports, so
  earlier "no contention" results in Verilator were weaker than stated.
- The derived write reply bound (37.3 µs) assumes one hazard stall for every
  word and was not reached by any run: `load_w12` measured 12.35 µs by the
  requirements' definition and the bus bench 24.24 µs at the slot
  interfaces, because the write streams keep pace with their links.
- Packets discarded at a link-clock reset are not counted (W6). Buffer
  upsets in characters that a FIFO clear discards without decoding, or found
  while a link's or downlink's core side is in reset, are not counted. The
  top-level scenarios `upsets` and `dl_upsets` plant only the first
  character or entry of each FIFO; FIFO flushes on leaving Run, full FIFOs,
  upsets in reset and uncorrectable link FIFO characters are planted in the
  unit testbenches only, and counter saturation is not reached at the top
  level.
- The images do not watch the FPGA's own configuration memory for upsets:
  the device's soft error detection is not used. An upset in the
  configuration can change logic or routing without any report, so a payload
  team must plan for it (periodic reconfiguration or an external monitor).
  The host guide says so.
- The SRAM trims rest on port semantics that were not confirmed on silicon.
  PLL 1's dynamic phase port (PHASESEL, PHASEDIR, PHASESTEP) and the DELAYF
  controls follow the `ecppll --dynamic` template and a public copy of the
  vendor's DELAYF simulation model, since the technical notes were not at
  hand; PHASELOADREG is held low, and DIRECTION is held steady across the
  whole MOVE pulse because the sources disagree on the edge. If the silicon
  needs PHASELOADREG, the read-back would report steps the PLL never made.
  The bitstream holds `DPHASE_SOURCE` ENABLED and 72 DELAYF with DEL_VALUE
  127 and their controls (checked on the routed design).
- nextpnr does not time the trim controls (PHASESTEP and PHASEDIR to the PLL,
  LOADN, MOVE and DIRECTION to the 72 DELAYFs). Their longest routes were
  2.4 ns and 5.3 ns on variant A seed 1 of 04c252c, inside the 11.1 ns
  period but unconstrained. The phase offset count has no reset by design
  (PLL 1 has none), so an upset of it is never corrected.
- The test engine reports chip enable, write enable and output enable only
  together (bits 8 to 10, set when all 72 DQ lines fail), and cannot see an
  output enable or chip enable stuck active. A lane whose nine lines all
  fail is blamed on its byte-write line, unless all 72 failed. Its read
  hold assumes that the SRAM keeps its output steady over repeated reads of
  one word, which data sheets do not promise. The engine waits for the
  scheduler to go idle without a time-out. The engine alone is 1,473 LUT4
  and 630 flip-flops (0 EBR).
- The trim scan measures each point with one 256-word pattern test of one
  seed, so a marginal setting can pass. Its phase range (11 to 25 steps)
  comes from the assumed figures; a board whose own hand-over bound is
  tighter (22 steps on the late-read board) can only be kept inside it by
  the rule that centres a one-edge window between the edge and the bound.
  The late-read board of the bring-up scenarios has a 60 ps tap, far off the
  assumed 15 to 35 ps, because a short tap with a long flight did not fail
  reads at 23 steps and 127 taps with the assumed figures.
- Scrub reads start only with the link release, so memory is not scrubbed
  between the initialisation and the release. The mailbox does not wait for
  `memory_valid`.
- The receive slot pointers are cleared after 6.4 µs of line silence. A runt
  pulse or pointer upset in the last 12.8 µs of a silence, or a restart during
  the 160 ns of the clear, gives at most one bad restart. A pointer flipped
  while the link runs slips bits and can corrupt the packet in flight. In
  zero-delay simulation a misaligned pointer still carries correct data two
  bits late, so the bench checks pointer agreement directly. The stale-bit
  case that tells the new rule from the old one is a single directed
  restart.
- The SPI timing check keeps a global insertion delay of 0 to 3 ns: at 6 ns
  the MISO setup at the host falls from 3.15 to 0.15 ns.
- The top-level board model reads our drive enables and data from the RTL's
  pads in Verilator RTL runs only. Netlist and Icarus runs recover the drive
  from the bus values, so they miss a drive equal to the returned word, and
  the late-read board fails write setup there.
- The bring-up scenarios' timing rests on estimates: the scan's point time
  (16 µs) is fitted to one board and one run, `bringup_trim_device`
  tolerates about 20 µs of drift, and variant B's runs hold their links a
  fixed 250 µs for the guide's downlink block, which alone keeps link 2's
  writes clear of the block's reads in `bringup_trim_device_b`. The scan
  rule's main case, a window with one measured edge, is not reached at the
  top level (the late-read board's window at 95 taps has no edge inside the
  scan range) and is tested by the Python tests and the scan selftest only.
  The checker expects no link drop at a core reset before the release
  write, keyed on that write rather than on `memory_valid`. The bring-up
  scenarios ran on seed 1 only and not in Icarus.
- A fix or copy queued before a test run is dropped while the engine owns
  the bus (W28); no bench queues one before an engine run, so this is not
  tested.
- Power-up initialisation takes 58.25 ms, because the scheduler grants the
  scrubber every fifth cycle.
- The scrub grant interval reached 78 of its 79-cycle bar in `load_flips`
  and `load_w12`, and once 80 cycles before 92e4388, so the specification's
  wait has almost no margin under load.
- Router2 does not converge on this design since the scheduler's compare
  nets fill the core (W13). Router1 is used.
- A netlist run checks the turnaround rule only as contention at the SRAM
  pins, which misses an FPGA drive equal to the word the SRAM is returning
  (W16).
- The bus load bench reads signals inside `swb_sched`, and its weakened
  copies match exact RTL lines, so a rename stops the build or the copy.
- Variant B: the hazard case of `dl_order` is timed against this RTL and
  reports how many reads met writes without a bar; the grant stall of
  `dl_underrun` is a force in the testbench; the emulator does not run the
  stall and reset scenarios (`vb-selfcheck` covers 11 of 19).
- The remap grows the SRAM controller from 467 to 2,915 LUT4 out of context
  (the policy alone 2,404 LUT4, 128.65 MHz at worst on three seeds against
  120 MHz) and the host by 605 LUT4 (`runs/ooc_host.md`). The test engine
  adds 1,473 LUT4 and 630 flip-flops, and its bus multiplexer a logic level
  in front of the SRAM I/O registers (the `sram-io` fixture fell from
  153.47 to 120.77 MHz). Only the scheduler's growth has a bar.
- The copy was added to the pipeline model while its RTL was written, not
  before it. The model leaves out the policy, table loads, resets and more
  than two spares. Its two-hit stop is seen to fail only with the table
  invariant left out (`make model-pipeline-checks`, plant 20), because that
  invariant meets a second entry first (W20).
- The checker's margins (2 µs around a policy write, a table load or a
  final read, and 4,000 cycles for a predicted copy to be granted) are
  choices, and a load within 2 µs of a copy or a table change is not
  judged. The emulator runs no copies. The 2^28-cycle tick is never reached
  in simulation, the top-level checker leaves core-reset time out of the
  timer, and the policy's unit bench changes the tick source only away
  from a tick.
- Under full load (`remap_load_resets`) the bench host reads the table
  about 12 µs before the device reset and writes back what it read, and
  each reset fires at a copy grant that the bench sees (W22). The windows in
  which it looks for a grant (from 6 µs before each reset's estimate) and the
  drift of the trains (0.9 to 2.4 µs) were measured on seed 1 only, any copy
  satisfies the check, and the soft reset's held frame shifts every later
  host frame by an amount not measured. The trains stay at six words so
  that two of the policy's eight candidates stay free, which is an
  assumption about the shared stuck words, not a bound (W30). A corrected
  decode of a shared word within 2 µs of the host's policy write fails the
  checker's `remap.policy_timing` by chance; it did once at de39d01. The
  restore writes all 16 entries, free ones too, which delays the release
  by about 55 µs, and restored words read their spare's old data only
  because the benches leave the spares uninitialised. The V4 bad copy is caught by the checker only, not by a register
  read. The scheduler's own refusal of the reserve (log kind 7) is reached
  only by bad copies, because the entry points refuse first.
- Up to four remap refusals wait for the log, and a further one is counted
  in `REMAP_LOG_LOST` instead of being logged (W18). At the top level
  (`remap_log_lost`, `remap_log_lost_b`) the count is judged only as at
  least 1 and at most the refusals less four, because the model has no
  cycles, and the 16-entry log overflows there, so the full log is not
  checked. The guide's read of `REMAP_LOG_LOST` (zero) cannot tell the
  register from an unlisted address. A refused mailbox start also raises `IRQ_STATUS` bit 3, which
  the model does not cover.
- The host guide's sequences run on seed 1 at short size in CI and at
  release size in the release; reads written `-` in the guide check
  nothing, and the downlink interrupt enable bits are not read back.
- A slot read that brings a word to the threshold usually has its fix
  granted before the copy, while the model runs copies first. The checker
  compares copies by order and word, not by cycle.
- The remap's bad copies (`make remap-plant`, about 20 minutes) run in the
  release, not in CI.
- Two planted faults in the port were shown equivalent and stay listed in
  `tests/cases/planted_bugs.tsv`.
