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
| `doc/specification.rst` | design, ordering rules, clocks, crossings, resets, pins, derived sizes |
| `doc/interface.rst` | ports, registers, packet format, (72,64) code, colliding requests, testbench files |
| `doc/design_review.rst` | faults found in the plan, their fixes and the tests that cover them |
| `doc/sram_timing.rst`, `doc/link_timing.rst` | I/O timing budgets with their assumed figures |
| `doc/model.rst`, `doc/top_testbench.rst` | reference model, scenarios and top-level testbench |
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
commit 60993c2 it took 18 minutes with all 17 stages passing.
`build/` holds every output and is not committed.

| Target | Action |
|---|---|
| `make synth VARIANT=A` | synthesis into `build/synth_A/`, rerun only when the RTL's content changes |
| `make pnr VARIANT=A SEED=1` | full place and route, bitstream and placement picture |
| `make release` | the full-size runs of a release from a clean clone (`scripts/release.sh`) |
| `make model` | both Murphi models with rumur (outside CI) |
| `make constraints-check` | pin file against its generator, the ports and the bank rules |
| `make top-ci`, `make vb-top` | top-level scenarios of variant A and B |
| `make <unit>-test`, `make <unit>-ooc` | unit testbench and out-of-context timing of `sched`, `sram`, `link`, `slot`, `host`, `dl` |

`scripts/run_commit.sh COMMIT TARGET...` builds a committed tree in a folder of
its own, which is how the run records below were made.

## Status

Figures name the commit and run record they come from. Variant A is built
in full and passes its top-level tests. It does not yet meet `clk_core` on the
full device.

| Item | State | Source |
|---|---|---|
| Variant A RTL, all units, eight links | built, 15 top-level scenarios pass (8 links, masks, flag after data, R1 to R3, drops, flips, errors, every reset alone) | `make top-ci`, `doc/top_testbench.rst`, `runs/top_resets.md` |
| Variant B | downlink unit and top level built, three downlink scenarios pass, synthesized and packed in CI | `make vb-top`, `runs/ooc_dl.md` |
| Murphi models | both run, every planted fault caught | `make model`, `model/murphi/README.rst` |
| Units out of context | link, slot, SRAM controller, host and downlink meet their clocks plus a third; the scheduler reaches 117.4 MHz against 120 | `runs/ooc_*.md` |
| `clk_core` 90 MHz, full device | **not met**: 78.17 MHz at best (commit 4a61255, seed 1), 64.8 to 77.5 MHz on the other routed seeds | `runs/pnr_A_4a61255`, `runs/pnr_A_edad761` |
| `clk_link` 100 MHz, full device | met on three of four routed seeds (103.7 to 105.7 MHz), 98.07 MHz on the fourth | `runs/pnr_A_4a61255`, `runs/pnr_A_edad761` |
| `clk_rx[i]` 100 MHz, `spi_sck` 20 MHz | met on every run | `runs/pnr_A_4a61255` |
| Hold | no violation on the four routed seeds since the receive clocks moved onto DCCAs | `runs/pnr_A_4a61255`, `runs/pnr_A_edad761` |
| Pins | 177 pins, every one with its pin and I/O standard, LVDS outputs on A/B pairs | `make constraints-check` |
| Crossings | 862 endpoints, every one listed and within its bound (worst 3.26 ns) on commit edad761, seed 3 | `runs/crossings_edad761.md` |
| Line coverage | 95.4% of procedural RTL lines (Verilator, CI scenarios) | `doc/top_testbench.rst` |
| Netlist smoke test | passes on the synthesized netlist | `runs/signoff_bringup.md` |
| Release run (four seeds, both variants) | not run | |
| Spare-word remap | not built | |


## Known issues

One list of everything missed, failing, unbuilt or weak. The open weaknesses
W1 to W10 of `doc/design_review.rst` are included here.

- `clk_core` misses 90 MHz on the full device (W10): 78.17 MHz at best
  (commit 4a61255, seed 1). The worst paths have moved from the scheduler to
  the host's read multiplexer and then to the core reset net. A reset
  register per slot made router2 diverge and was reverted
  (`runs/pnr_A_766e4f5`). `clk_link` missed on one
  seed of four (98.07 MHz). The scheduler alone reaches 117.4 MHz against its
  120 MHz target (W9).
- The sampling window of the D xor S receive clock is not bounded, because
  nextpnr gives the global network no delay (W1, `make link-window` fails).
- With the assumed SRAM, pad and board figures the write-to-read hand-over
  has -0.2 ns of margin (W2, `doc/sram_timing.rst`). All interface figures are
  assumed.
- A word returned uncorrectable is marked in the read buffer by inverted
  check bits, and a second single upset can hide the mark (W3).
- The PLL loop settings were not checked against hardware (W4).
- Hold was reported on four routed seeds of variant A only (W5).
- Whole packets still in a receive FIFO at a drop are discarded without a log
  entry (W6). Two buffer errors in one cycle count once (W7).
- Power-up initialisation takes about 47 ms, because the scrubber is granted
  every fourth cycle.
- Variant B was not placed and routed, not run in Icarus and not run on the
  netlist.
- The release run was not made: four seeds per variant, the crossing check on
  every routed seed, long runs that show the stated rates and the Icarus run
  of the release. No full-load scenario exists yet, and the checker does not
  check rates.
- The spare-word remap is specified only.
- The crossing check takes about 16 minutes on the full design.
- Two planted faults in the port were shown equivalent and stay listed in
  `tests/cases/planted_bugs.tsv`.
- The slot-message model's counterexample (a write passing an earlier
  overlapping read, R3) is kept in `tests/cases/` and covered by the
  `read_clear` scenario and `make slot-test`, but no testbench replays the
  file itself.

