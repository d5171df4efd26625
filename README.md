# comfrey-swb

A SpaceWire memory bridge for small-satellite payload processors. Eight
SpaceWire links at 200 Mb/s write and read 8 MB of EDAC-protected, scrubbed
SRAM (two 1Mx36 pipelined synchronous SRAMs forming 72-bit words with a (72,64)
SEC-DED code). A host controls the bridge through registers behind an SPI port.
The target is an LFE5U-85F-8BG381 built with yosys and nextpnr-ecp5. Variant A
has eight links. Variant B turns slots 6 and 7 into HDLC downlinks with DMA
engines.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | design, clocks, crossings, resets, pins, derived sizes |
| `doc/interface.rst` | ports, registers, packet format, (72,64) code, colliding requests, file formats |
| `doc/design_review.rst` | faults found in the plan, their fixes and the tests that cover them |
| `runs/` | records of the runs that decided something |

## Build and test

The test command, which `.ci/run` calls:

    make ci

It lints the RTL, runs the Python model's tests, the unit testbenches and the
top-level testbench on short cases, checks the pin file, synthesizes variant A
with `synth_ecp5`, packs it with `nextpnr-ecp5 --pack-only` and runs the
planted-bug check. `build/` holds every output and is not committed.

Other targets:

| Target | Action |
|---|---|
| `make synth VARIANT=A` | synthesis into `build/synth_A/` |
| `make pnr VARIANT=A SEED=1` | full place and route, bitstream and placement picture |
| `make model` | Murphi models with rumur (outside CI) |
| `make constraints-check` | pin file against the generator, the ports and the bank rules |

## Status

See the known-issues list below. Figures name the commit and run that made them.

## Known issues
