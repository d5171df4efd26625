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

It lints both variants, runs the Python model's tests, every unit testbench
and the short case of the bus load bench, the top-level testbench on the short
scenarios of both variants (Verilator, 16 each) and a four-state smoke run
(Icarus), checks the pin file, synthesizes both variants with `synth_ecp5`,
packs them with `nextpnr-ecp5 --pack-only` and runs the planted-bug check. The
stages run in four lanes side by side, and the script prints one line per
stage and closes with a count. On commit 2740648 `.ci/run` passed all 18
stages in 14 minutes with an empty HOME.
`build/` holds every output and is not committed.

| Target | Action |
|---|---|
| `make synth VARIANT=A` | synthesis into `build/synth_A/`, rerun only when the RTL's content changes |
| `make pnr VARIANT=A SEED=1` | place and route with the committed settings (static placer, floorplan of `flow/preplace.py`, router1), bitstream and placement picture |
| `make pnr-seeds SEEDS="1 2 3 4"`, `make pnr-checks` | seeds side by side, then endpoint timing, crossings, receive windows, SPI pins and (variant B) downlink outputs of every routed seed |
| `make release` | every full-size run of both variants from a clean clone (`scripts/release.sh`), record under `runs/release_<commit>/` |
| `make netlist-smoke VARIANT=B`, `make coverage-report VARIANT=B` | smoke scenario on the synthesized gates (`dl_block` for B), line coverage of the RTL files that the variant compiles |
| `make top-load`, `make top-load-bad` (`VARIANT=B` for B) | full-load scenarios with their bars (outside CI), and the slowed copy that must miss them |
| `make bus-load`, `make bus-load-bad` | the scheduler and SRAM path on their slot interfaces at the requirements' worst-case mix, at saturation and in the write reply bound's own case (outside CI), and the weakened copies that must miss its bars |
| `make shell-check ROUTED_A=... ROUTED_B=...` | pins, I/O standards, PLL and clock buffer sites, regions and the placed shell of the two images compared |
| `make dl-timing ROUTED=...` | variant B downlink data against the forwarded clock at the modulator |
| `make vb-long` | the variant B scenarios at their release size |
| `make sram-full` | initialisation of all 1,048,576 words and one full scrub pass (outside CI) |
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

The current release is 2.0 of both variants, commit ece3b71 (tag
`release-2.0`), built once by `make release` from a clean clone. Its record
is `runs/release_ece3b71126/README.md`, and every figure below comes from it
unless another run is named. Both images meet every clock and hold on all
four seeds with the floorplan and real I/O, every crossing, receive window,
SPI and downlink pin budget, every full-length scenario and every full-load
bar. Two bars are missed (`runs/release_ece3b71126/NOTES.md`): the netlist
smoke test of variant B failed on a testbench fault, fixed in 29cbeab, whose
gate-level run passes, and the shell comparison of A against B passes on
seeds 2 to 4 and misses on seed 1 by one flip-flop (see Known issues).
Release 1.1 (7daaf6c, variant A only) and 1.0 (a7720e3) are recorded in
`runs/release_7daaf6c6f9` and `runs/release_a7720e3931`.

| Item | Variant A (eight links) | Variant B (six links, two downlinks) |
|---|---|---|
| `clk_core` 90 MHz, seeds 1 to 4 | 103.46, 114.23, 101.19, 100.88 MHz | 115.23, 113.48, 108.10, 110.62 MHz |
| `clk_link` 100 MHz, seeds 1 to 4 | 114.21, 119.30, 116.29, 106.46 MHz | 108.21, 104.69, 109.52, 112.36 MHz |
| `clk_rx[i]` 100 MHz, `spi_sck` 20 MHz | 158.63 and 92.13 MHz at worst | 155.76 and 82.03 MHz at worst |
| Hold | no violation on any seed | no violation on any seed |
| Utilisation, seed 1 | 56,898 TRELLIS_COMB (68.0%), 35,456 TRELLIS_FF, 96 DP16KD | 47,426 TRELLIS_COMB (56.7%), 29,145 TRELLIS_FF, 74 DP16KD |
| Crossings | 862 endpoints, none failing, every seed | 758 endpoints, none failing, every seed |
| Receive window, global delay assumed 0 to 3 ns | every link of every seed; worst margin 0.17 ns (link 7, seed 1), holds up to 3.17 ns | every link of every seed; worst margin 0.14 ns (link 3, seed 2) |
| SPI pins | MISO setup at the host 3.15 ns, MOSI 5.35 ns, chip select 17.85 ns at worst | MISO 3.15 ns, MOSI 4.46 ns, chip select 17.50 ns at worst |
| Downlink outputs | | 38.50 ns of setup and hold at the modulator, every seed, with assumed figures |
| Bitstream | packs on every seed | packs on every seed |
| Shell against the other image | pins, I/O standards, PLL and DCC sites and regions equal on every seed; 492 items, seed 1 misses on one flip-flop | |
| Netlist smoke test | `smoke` on the gates, 14,791 checks pass | **missed** in the release on a testbench fault (the gate run wrote no `irq.rx`, 14,756 of 14,757 checks passed); at 29cbeab, same RTL, `dl_block` on the gates passes 14,761 checks |
| Four-state run (Icarus) | `smoke`, 14,791 checks, no unknown control output after 30 µs | `dl_block`, 14,761 checks, no unknown control output after 30 µs |
| Line coverage of the compiled RTL | 96.17% of 2,270 lines | 93.76% of 2,724 lines, downlink units included |
| Full-length scenarios | 16 of 16 pass at release size | 16 of 16 pass at release size (frames up to 2,048 bytes) |
| Full load, both ways | 37 runs (nine scenarios and 28 reset steps): rate share 99.74% at worst, no credit stall, first reply 12.35 µs, write reply 12.35 µs, other links' stall at a drop 0.07 µs, back in Run 21.40 µs, bus 59.9% busy | 3 runs: rate share 99.95%, no credit stall, first reply 5.58 µs, stall at a drop 0.07 µs, back in Run 21.40 µs, bus 43.3% busy, gap between downlink frames 22.40 µs against 50 µs |
| Slowed copy | `grant8` misses every rate bar | `grant8` misses every rate bar and the frame gap |
| Full-size SRAM (shared) | initialisation of 1,048,576 words in 58.25 ms, one scrub pass in 2.98 s against 10 s, 4,096 planted singles corrected and 1,024 doubles reported | |

Other figures and where they come from:

| Item | State | Source |
|---|---|---|
| Worst-case bus load (20 M partial-write words/s and 20 M read words/s with scrubbing) | 68.3% of cycles busy with every offered word served, no queue growing; 95.0% efficiency at saturation against 70%; longest wait 35 cycles at the mix and 62 backlogged against 64 | `make bus-load` at d179fcf, `runs/bus_load.md` |
| Write reply bound | 37.3 µs derived against 40 µs (fix queue and mailbox share one round position); 65-word writes completed within 24.24 µs at the slot interfaces | specification, Reply latency; `runs/bus_load.md` |
| SRAM interface | write-to-read hand-over 6.91 ns with the turnaround rule and the assumed PLL jitter, read hold 0.00 ns, every other margin positive with the assumed figures | `doc/sram_timing.rst` |
| Pins | 177 pins with pin and I/O standard, one pin file for both images | `make constraints-check`, `doc/pins.rst` |
| Units out of context | every unit meets its clock plus a third; the scheduler 121.89 to 132.63 MHz on four seeds at 64026fa | `runs/ooc_*.md` |
| Spare-word remap | specified and modelled in Python (`model/swbmodel/remap.py`), RTL not built | specification, Spare-word remap |

The way to `clk_core` is recorded in `runs/pnr_A_93068ed` (floorplan and reset
tree, router2 diverged), `runs/pnr_A_0100b70` (router2 against router1),
`runs/pnr_A_d957fe8`, `runs/pnr_A_0c1b72f` (the receive DCCs on their own
side), `runs/pnr_AB_24f6e54` (flip-flops bound by a misleading name) and
`runs/release_9dfcc47f73_stopped` (the link reset and the receive sample
clock before release 2.0).

## Known issues

One list of everything missed, failing, unbuilt or weak, with its reason. The
open rows of `doc/design_review.rst` are included.

- The shell comparison of release 2.0 misses on seed 1: variant B placed one
  scheduler flip-flop bound to the core region
  (`u_sched.g_channel[6].u_rq.push`, the read channel of downlink 0) three
  tiles below the region, at X91/Y44. The static placer's legaliser does not
  hold every bound flip-flop inside its region. The check lists flip-flops up
  to two tiles out (0 to 5 on the other seeds) and fails on any further out.
  Pins, standards, PLL and DCC sites and region bounds are equal on every
  seed (F8).
- The netlist smoke test of variant B missed its bar in release 2.0: the
  testbench wrote `irq.rx` only in RTL runs. 29cbeab fixes the testbench, and
  its gate-level run passes outside the release.
- Behind a read longer than 4,409 bytes, a node that sends commands back to
  back meets a credit stall of up to 3.2 ms (behind a 65,535-byte read), which
  misses the 2 µs credit-stall bar of the link-rate criterion. The 256-entry
  reply queue covers reads up to 4 KB (W11).
- The receive window rests on an assumed range of the global network's
  insertion delay (0 to 3 ns), which no tool here reports (W1). Its margins
  depend on placement: with two sample-clock LUTs one link of 24f6e54 held
  only to 2.93 ns, with four two links of 9dfcc47 lost their sampling hold,
  and with three the worst margin of release 2.0 is 0.14 ns.
- Every SRAM, pad, board, modulator and host interface figure is assumed,
  and so is the PLL jitter, which comes from the ECP5 family data sheet's
  PLL timing table without a copy at hand. With it the SRAM read hold margin
  is 0.00 ns (F7). The PLL loop settings were not checked against hardware
  (W4). PLL 2's reference crosses 3.7 to 4.2 ns of general routing, because
  the oscillator pin reaches only the upper left PLL, and its input jitter
  is not known.
- The derived write reply bound (37.3 µs) assumes one hazard stall for every
  word and was not reached by any run: `load_w12` measured 12.35 µs by the
  requirements' definition and the bus bench 24.24 µs at the slot
  interfaces, because the write streams keep pace with their links.
- Packets discarded at a link-clock reset are not counted (W6). Two buffer
  errors of one slot in one cycle count once (W7). Upsets in the downlinks'
  read buffers are corrected silently and not counted.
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
  stall and reset scenarios (`vb-selfcheck` covers 10 of 16).
- The spare-word remap is specified and modelled in Python only. The RTL,
  the pipeline model's lookup and copy, and its tests at the top level are
  not built.
- Two planted faults in the port were shown equivalent and stay listed in
  `tests/cases/planted_bugs.tsv`.
