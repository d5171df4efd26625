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
| `doc/host_guide.rst` | guide for the host software: power-up, table restore and link release, windows, links, interrupts, error log and counters, scrubber, mailbox, remap, variant B downlinks, and the limits a node must respect. Its register sequences run as printed in `make guide-test` |
| `model/murphi/README.rst` | the two Murphi models, what they check and leave out |
| `runs/` | records of the runs that decided something |

## Build and test

The test command, which `.ci/run` calls:

    make ci

It lints both variants, runs the Python model's tests, every unit testbench
and the short case of the bus load bench, the top-level testbench on the short
scenarios of both variants (Verilator, 17 of variant A and 19 of variant B,
the host guide's `guide` and `guide_b` included), the short remap scenarios
of both variants (`make remap-test`) and a four-state smoke run
(Icarus), checks the pin file, synthesizes both variants with `synth_ecp5`,
packs them with `nextpnr-ecp5 --pack-only` and runs the planted-bug check. The
stages run in four lanes side by side, and the script prints one line per
stage and closes with a count. On commit 7920b13 (release 3.1 with its run
record) `.ci/run` passed all 19 stages from a fresh clone with an empty HOME,
in 60 minutes beside a release run (0297199 took 10 minutes alone).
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
| `make sram-margins` | the SRAM timing note's margin table from its figures and the RTL's phase and input delay; fails on a margin under 0.5 ns (also checked by `make docs-check`) |
| `make pll-reference ROUTED=...` | each PLL's reference followed through the routed design; fails on a wire off the pad's dedicated path (part of `pnr-checks`) |
| `make guide-test`, `make guide-bad` | the host guide's register sequences as printed, in `guide` (A) and `guide_b` (B), and a copy of the guide with one bit changed that must fail |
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
  full-length scenarios (the runner's CI list for A, `VB_LONG` for B)

`scripts/seeds_table.py --bars` then reads the logs and reports of the work
folder and gives every bar its figure, A and B side by side. A figure that is
missing or does not parse fails its bar, and so does a variant B target that
does not exist. `RELEASE_VARIANTS` and `RELEASE_SEEDS` narrow a run.

`scripts/run_commit.sh COMMIT TARGET...` builds a committed tree in a folder of
its own, which is how the run records were made.

## Status

The current release is 3.1 of both variants, commit df29aad, built once by
`make release` from a clean clone with both images in one record,
`runs/release_df29aad961/README.md` (notes in `NOTES.md` beside it). Every
figure below comes from it unless another run is named. Release 3.1 adds to
release 3.0 (d074bce, `runs/release_d074bceada`) the SRAM input delay and
phase with margin, PLL 2 on its own reference pin, the complete upset counts,
the remap's queued refusals, held downlinks and resets under full load, and
the host programming guide. Earlier releases and the runs that missed a bar
on the way are recorded under `runs/release_*`, each with its notes.

Every place-and-route bar is met in both images on all four seeds: every
clock and hold with the floorplan and real I/O, every crossing, receive
window, SPI and downlink pin budget, both PLL references on their dedicated
wires, and the shell comparison of A against B. So are the SRAM margins, the
gate-level and four-state runs, every full-load bar, the scheduler's growth
and, in variant A, line coverage and every full-length and remap scenario.
Three bars of the run were missed, each by a fault of the test side, not of
the images:

- `sram-full` did not build, because Verilator needs `--no-timing` for the
  DELAYG model's delay. At 8f71b90, which adds the option, `make sram-full`
  passes: initialisation of 1,048,576 words in 58.25 ms, a scrub pass in
  2.98 s, 4,096 planted singles corrected and 1,024 doubles reported.
- Variant B's line coverage run failed `dl_upsets`, because the coverage
  runner did not pass the scenario's `upset_slot` plusarg. At 8f71b90 all 19
  coverage scenarios pass and the figure is 94.76% of 3,206 lines, as in the
  run.
- `remap_load_resets_b` at release size failed one of 1,032,158 checks: the
  checker held a copy cut by the device reset open to the end of the run and
  so expected the host's restore to be ignored. With the checker of ec96d89,
  which ends the copy at the reset, the run's own files pass all 1,032,158
  checks (re-checked, not simulated again), and those of
  `remap_load_resets` in A 1,392,470.

No RTL, pin or place-and-route file changed after df29aad, so the bitstreams stand. A
second `make release` of 403c268, which holds the three fixes, met every bar
of both images in one run (`runs/release_403c268a72/README.md`), and its
eight bitstreams are byte for byte those of df29aad. The bitstreams of release 3.0 were built again here from 3a660a2
(seed 1 of each image) and have the SHA-256 that the earlier build on
another machine gave.

| Item | Variant A (eight links) | Variant B (six links, two downlinks) |
|---|---|---|
| `clk_core` 90 MHz, seeds 1 to 4 | 103.38, 103.63, 102.00, 97.47 MHz | 99.56, 96.44, 101.29, 102.80 MHz |
| `clk_link` 100 MHz, seeds 1 to 4 | 107.48, 112.18, 106.39, 110.28 MHz | 104.94, 122.20, 115.00, 115.42 MHz |
| `clk_rx[i]` 100 MHz, `spi_sck` 20 MHz | 157.93 and 91.42 MHz at worst | 145.56 and 83.64 MHz at worst |
| Hold | no violation on any seed | no violation on any seed |
| Synthesis | 45,837 LUT4, 96 DP16KD | 38,919 LUT4, 74 DP16KD |
| Utilisation, seed 1 | 61,197 TRELLIS_COMB (73.2%), 37,797 TRELLIS_FF (45.2%), 96 DP16KD | 51,805 TRELLIS_COMB (61.9%), 31,486 TRELLIS_FF (37.6%), 74 DP16KD |
| Delivered bitstream (seed 1) | 1,456,730 bytes, SHA-256 f625b6f84a20d38fb7688088b2b25209bd552b6dcb6a2d4d8dbed9ce3ac02ba7 | 1,272,089 bytes, SHA-256 89f8f1da1862d71b2f032b66c1497d911a453b25a9cb894778dc80065e7a3f03 |
| Crossings | 910 endpoints, none failing, every seed | 806 endpoints, none failing, every seed |
| Receive window, global delay assumed 0 to 3 ns | every link of every seed; worst margin 0.46 ns (link 5, seed 1, window hold) | every link of every seed; worst margin 0.31 ns (link 0, seed 3, window hold) |
| SPI pins | MISO setup at the host 3.15 ns, MOSI 3.67 ns, chip select 15.77 ns at worst | MISO 3.15 ns, MOSI 4.07 ns, chip select 17.89 ns at worst |
| PLL references | both 0.25 ns on their dedicated wires, every seed | both 0.25 ns on their dedicated wires, every seed |
| Downlink outputs | | 38.50 ns of setup and hold at the modulator, every seed, with assumed figures |
| Bitstream | packs on every seed | packs on every seed |
| Shell against the other image | pins, I/O standards, PLL references and sites, DCC sites, regions, receive cells and bound flip-flops: 510 items, none differ, every seed | |
| Netlist smoke test | `smoke` on the gates, 18,312 checks pass | `dl_block` on the gates, 17,579 checks pass |
| Four-state run (Icarus) | `smoke`, 18,312 checks, no unknown control output after 30 µs | `dl_block`, 17,579 checks, no unknown control output after 30 µs |
| Line coverage of the compiled RTL | 95.68% of 2,730 lines | 94.76% of 3,206 lines, downlink units included; missed in the run (18 of 19 scenarios), met at 8f71b90 |
| Full-length scenarios | 17 of 17 pass at release size, the guide's `guide` included (27,505 checks) | 19 of 19 pass at release size, `guide_b` (the guide's sequences), `dl_release` and `dl_upsets` included (frames up to 2,048 bytes) |
| Remap scenarios at release size (V1 to V5, resets under full load, full load) | 7 of 7 pass; `remap_load` 2,319,423 checks, `remap_load_resets` 1,392,470 | 6 of 7 pass; `remap_load_b` 1,840,227 checks; `remap_load_resets_b` failed 1 of 1,032,158 checks in the run and passes them all re-checked at ec96d89 |
| Full load, both ways | 37 runs (nine scenarios and 28 reset steps): rate share 99.69% at worst, no credit stall, first reply 12.23 µs, write reply 12.23 µs, other links' stall at a drop 0.07 µs, back in Run 21.40 µs, bus 59.9% busy | 3 runs: rate share 99.95%, no credit stall, first reply 5.54 µs, stall at a drop 0.07 µs, back in Run 21.40 µs, bus 43.3% busy, gap between downlink frames 22.40 µs against 50 µs |
| Slowed copy | `grant8` misses every rate bar | `grant8` misses every rate bar and the frame gap |
| SRAM interface (shared) | smallest margin 0.98 ns (read hold) against 0.5 ns with the assumed figures, the jitter, both tCO corners and the tap range | |
| Bad copies of the remap (shared) | 7 of 7 caught by their scenarios (V1, V2, V3 window, mailbox and downlink, V4, V5) | |
| Scheduler (shared) | 7,226 LUT4 at release 2.0 to 7,794, +568 (7.9%) against a tenth (722); 123.67 MHz at worst of four seeds alone against 120 MHz | |
| Full-size SRAM (shared) | missed in the run (no build); at 8f71b90 initialisation of 1,048,576 words in 58.25 ms, one scrub pass in 2.98 s against 10 s, 4,096 planted singles corrected and 1,024 doubles reported | |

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
  they are bound to (8 to 26 cells a seed in release 3.1), because a crowded
  region has no free, compatible slice near the spot of the analytic
  placement. `flow/preroute.py` moves each into its region before routing,
  at most 17 tiles (rows plus columns) away in release 3.1, and stops the run if no
  valid site is free. The moves are not timing-driven; the routed timing of
  every seed includes them (F8).
- Behind a read longer than 4,409 bytes, a node that sends commands back to
  back meets a credit stall of up to 3.2 ms (behind a 65,535-byte read), which
  misses the 2 µs credit-stall bar of the link-rate criterion. The 256-entry
  reply queue covers reads up to 4 KB (W11).
- The receive window rests on an assumed range of the global network's
  insertion delay (0 to 3 ns), which no tool here reports (W1). Its margins
  depend on placement: with two sample-clock LUTs one link of 24f6e54 held
  only to 2.93 ns, with four two links of 9dfcc47 lost their sampling hold,
  and with three, placed freely, two links of f1c3610 missed by 0.04 and
  0.09 ns. Each link's receive cells are now fixed by the floorplan. The
  worst margin was 0.48 ns in release 3.0 and is 0.31 ns in release 3.1
  (variant B, link 0, seed 3). Every link of every seed holds for a global
  delay up to 3.79 ns or more.
- Every SRAM, pad, board, modulator and host interface figure is assumed,
  and so are the PLL jitter, which comes from the ECP5 family data sheet's
  PLL timing table without a copy at hand, and the DELAYG tap delay (15 to
  35 ps a tap). With them, a DQ input delay of 127 taps and `clk_sram_out`
  at 5.32 ns, the smallest SRAM margin is 0.98 ns (read hold) against
  0.5 ns (F7). 127 is the largest tap count, so a tap shorter than assumed
  cannot be made up by more taps. The PLL loop settings were not checked
  against hardware (W4).
- PLL 2 takes its reference from its own pin H2 (`clk_osc_link`), so the
  board must bring the 25 MHz oscillator to A4 and H2 through a clock
  buffer or fit a second oscillator. Its assumed output jitter (0.10 ns) is
  the data sheet's figure for 100 MHz and above, at whose edge `clk_link`
  sits; the figure below 100 MHz would give 0.25 ns and cost 0.75 ns of
  downlink margin. The benches drive both pins from one oscillator. The
  pad table of the constraints check is typed in from the chip database.
- The top-level SRAM models judge contention at the SRAM pins only, from
  50 ps and with the output skew delaying our drivers. A clock 36 fine steps
  late (20 ps overlap) passes `traffic`, and the read-to-write bound at the
  FPGA pins is simulated by `sram-test` alone (W24). A read in the cycle
  after a write, which the scheduler never presents, now also returns a
  wrong word.
- The derived write reply bound (37.3 µs) assumes one hazard stall for every
  word and was not reached by any run: `load_w12` measured 12.35 µs by the
  requirements' definition and the bus bench 24.24 µs at the slot
  interfaces, because the write streams keep pace with their links.
- Packets discarded at a link-clock reset are not counted (W6). Buffer
  upsets in characters that a FIFO clear discards without decoding, or found
  while a link's or downlink's core side is in reset, are not counted. The
  FIFO upset counts are checked in the unit testbenches (`link-test`,
  `dl-test`) only; no top-level scenario plants a FIFO upset, and
  `dl_upsets` plants only corrected buffer upsets. Several uncorrectable
  upsets in one cycle are checked by `slot-test` and `host-test` only. The
  Gray assertion of `dl-test` and the three-events-per-sample assertion of
  `link-test` were never seen to fail.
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
  120 MHz) and the host by 605 LUT4 (`runs/ooc_host.md`). Only the
  scheduler's growth has a bar.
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
- Under full load (`remap_load_resets`) the host restores a readout taken
  before any copy of the traffic, because the bench host cannot write back a
  value that it has read, so copies committed under load are never restored
  after a device reset (W22). The resets are placed with leads taken from
  one bench trace of seed 1; on that seed every reset met waiting copies,
  and a copy in flight occurred only in variant B. The re-enable of the
  policy after a core reset can meet the checker's 2 µs margin on another
  seed. The V4 bad copy is caught by the checker only, not by a register
  read. The scheduler's own refusal of the reserve (log kind 7) is reached
  only by bad copies, because the entry points refuse first.
- Up to four remap refusals wait for the log, and a further one is counted
  in `REMAP_LOG_LOST` instead of being logged (W18). No top-level scenario
  drives more than four refusals behind one run of logged events, so the
  queue and the count are tested in `host-test` only, and the guide's read
  of `REMAP_LOG_LOST` (zero) cannot tell the register from an unlisted
  address. A refused mailbox start also raises `IRQ_STATUS` bit 3, which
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
