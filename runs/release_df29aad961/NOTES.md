# Notes on the release run of df29aad (release 3.1)

Made by `make release` (`scripts/release.sh`) from a clean clone of df29aad,
both images in one run, four seeds each. Only the placement pictures of
seed 1 are kept.

## What changed since release 3.0

- SRAM interface. Every DQ input passes a fixed DELAYG of 127 taps in its
  I/O cell, and `clk_sram_out` lags `clk_core` by 23 fine steps (5.32 ns)
  instead of 27 (6.25 ns). With the assumed figures, the PLL jitter, both
  tCO corners and a tap of 15 to 35 ps, the smallest margin of the SRAM
  timing note is 0.98 ns (read hold), where release 3.0 had 0.00 ns. A free
  bus cycle after each read was rejected, because it would need 101.4 M of
  the 90 M slots/s in the worst case and take the write reply bound to about
  43 µs. `make sram-margins` writes the note's table and fails under 0.5 ns.
- PLL 2 takes its reference from a new pin, `clk_osc_link` at H2, on the
  lower left PLL's dedicated wire. `irq_n` moved to G1. `make pll-reference`
  follows each PLL's reference through every routed seed.
- Remap. The Python model is bit-exact with the policy in its three former
  corners, the checker predicts ignored loads and the log entry of a refused
  full write, up to four remap refusals wait for the log and `REMAP_LOG_LOST`
  (0x0033) counts the rest, the downlinks are held by `REMAP_CONTROL` bit 1,
  and `remap_load_resets` runs full load through a soft reset, a PLL 1 lock
  loss and a device reset with the host's restore.
- Upset counts. Several upsets of one slot in one cycle count as several,
  and the downlinks' read buffers, the link FIFOs and the downlink frame
  FIFOs are counted (the `clk_link` ones through a Gray count).
- The host programming guide (`doc/host_guide.rst`), whose sequences run as
  printed in `guide` and `guide_b`.
- The record names the delivered bitstream of each image (seed 1) with its
  SHA-256, lists the hash of every seed, names folders relative to the
  checkout, and the command row shows `--pre-route`.

## Reproducibility

Seed 1 of both images of 3a660a2 (the release 3.0 tree with its README) was
built again on this machine with `scripts/run_commit.sh 3a660a2 pnr
VARIANT=A SEED=1` and `VARIANT=B`. The bitstreams have the SHA-256 that the
earlier build on another machine gave, byte for byte:

| Image | SHA-256 of seed 1, 3a660a2 |
|---|---|
| A | 1fd60ff2be64d050ba4c4aee09afe1bba87498acf84b1b0500f054289f8807a6 |
| B | 54e7561e352a8b95313606a36b7b1eda17966f89a0ce703e5e4dcbe60b90f27a |

The bitstreams of this run were built once; a second build of df29aad was
not made.

## Bars missed in this run

Four bars of the table beside this note are missed, three causes, each in
the test side. No RTL, pin or place-and-route file changed after df29aad.

| Bar | Cause | Fix | After the fix |
|---|---|---|---|
| full-size initialisation and scrub pass (`sram-full`) | Verilator stopped on the delay of the new DELAYG model (`NEEDTIMINGOPT`), so the harness did not build | `--no-timing` in `mk/sram.mk`, since the harness's SRAM model is cycle-level (8f71b90) | `scripts/run_commit.sh 8f71b90 sram-full`: 1,048,576 writes in 5,242,878 cycles (58.25 ms), scrub pass in 268,435,458 cycles (2.98 s), 4,096 singles corrected and 1,024 doubles reported, 0 words wrong |
| line coverage, variant B | the coverage runner did not pass `upset_slot`, so `dl_upsets` planted nothing and read `BUFFER_CORRECTED` 0 against 4 | `scripts/signoff_sim.py` passes it as the runner does (8f71b90) | `scripts/run_commit.sh 8f71b90 coverage-report VARIANT=B`: 19 of 19 scenarios pass, 94.76% of 3,206 lines |
| `remap_load_resets_b`, release size | the checker held a copy cut by the device reset open to the end of the run, so it judged the host's restore as a load to ignore (`remap.load_ignored`, 1 of 1,032,158 checks) | the copy's window ends at the first reset after its request (ec96d89) | the run's own files re-checked with the checker of ec96d89: 1,032,158 passed, 0 failed; `remap_load_resets` of A 1,392,470 passed |

The re-check used the simulation files of this run and was not a new
simulation. A release run of a commit with all three fixes was not made.

The record's folder names were written with this machine's cache folder
where the build link resolves; they were replaced by `build/` after the run,
and `scripts/release.sh` now does the same.

## Against release 3.0

| Item | 3.0 (d074bce), A / B | 3.1 (df29aad), A / B |
|---|---|---|
| `clk_core` worst of four seeds | 98.93 / 96.82 MHz | 97.47 / 96.44 MHz |
| `clk_link` worst of four seeds | 108.19 / 110.56 MHz | 106.39 / 104.94 MHz |
| Synthesis | 45,313 / 38,412 LUT4 | 45,837 / 38,919 LUT4 |
| Crossing endpoints | 862 / 758 | 910 / 806 |
| Receive window, worst margin | 0.48 / 0.61 ns | 0.46 / 0.31 ns |
| Shell items | 506 | 510 |
| SRAM smallest margin | 0.00 ns | 0.98 ns |
| PLL 2 reference | 3.7 to 4.2 ns of general routing | 0.25 ns, dedicated |

The receive window of B fell to 0.31 ns (link 0, seed 3, window hold) and
0.32 ns (link 5, seed 4); these seeds hold for a global delay up to 4.22
and 3.80 ns against the assumed 3 ns. The link clock of B seed 1 (104.94 MHz) keeps 5%
over 100 MHz. The crossings grew by the Gray counts of the FIFO upsets (48
endpoints).
