# Variant A with the SRAM trims, seed 1

Commit `04c252c` turns on PLL 1's dynamic phase port (`DPHASE_SOURCE`
enabled, PHASEDIR and PHASESTEP from a stepper in `u_clkrst`), replaces the 72
DELAYG on the DQ inputs with DELAYF driven by one LOADN, MOVE and DIRECTION,
and adds the host's bring-up registers. We ran `make synth VARIANT=A` and
`make pnr VARIANT=A SEED=1` with the settings of the Makefile, then
`make pnr-checks VARIANT=A SEEDS=1`. The later commits up to the one that adds
this record change a comment in `swb_clkrst` and regroup the mailbox start in
`swb_host` into equal logic, and they were not placed again.

## Result

The design packed and routed without an error, with no hold violation, and
`ecppack` wrote the bitstream. Every clock met its target:

```
Info: Max frequency for clock              '$glbnet$clk_link': 108.59 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock              '$glbnet$clk_core': 97.52 MHz (PASS at 90.00 MHz)
Info: Max frequency for clock '$glbnet$spi_sck$TRELLIS_IO_IN': 89.37 MHz (PASS at 20.00 MHz)
910 crossing endpoints, 0 failures, 94 on rows of variant A only
PASS check_rx_window: 8 links, 0 failing or unbounded
PASS check_spi_timing: 87 relations, 0 negative
PASS check_pll_reference: 2 PLLs, 0 off the dedicated wire
```

| Seed 1 | df29aad (release 3.1) | 04c252c |
|---|---|---|
| `clk_core` MHz (90) | 103.38 | 97.52 |
| `clk_link` MHz (100) | 107.48 | 108.59 |
| `clk_rx` worst MHz (100) | 158.98 | 154.94 |
| `spi_sck` MHz (20) | 91.42 | 89.37 |
| TRELLIS_COMB | 61197 | 61509 |
| TRELLIS_FF | 37797 | 37975 |
| hold violations | 0 | 0 |

The worst `clk_core` path starts at `u_sched.sel_addr` in the scheduler's
lookup, as in earlier runs, and no path of the trims is near the limit. The
fall from 103.38 to 97.52 MHz on one seed is within the spread of the four
seeds of release 3.1 (97.47 to 103.63 MHz), so it says little on its own.
Router1 took 1654 s.

## Trims in the routed design

- The routed netlist has `DPHASE_SOURCE` ENABLED on `u_clkrst.u_pll_core`,
  PHASESTEP on net `u_clkrst.phase_step` and PHASEDIR on
  `u_clkrst.phase_lead`. PHASESEL and PHASELOADREG are on the packer's ground
  net. The bitstream config has `enum: DPHASE_SOURCE ENABLED` in the tile
  group `MIB_R4C0:PLL0_UL MIB_R5C0:PLL1_UL`, and routed arcs into JC4 and
  JD4 of `CIB_R4C1`, the CIB inputs that the database connects to
  PHASESTEP and PHASEDIR.
- `tb/unit/sram/check_iologic.py` on this routed design passes: 105 SRAM
  pins in their I/O cells, every DQ DELAYF in the I/O logic with
  `DEL_VALUE` 127, and LOADN, MOVE and DIRECTION each on one net. The config
  holds `LOADNMUX LOADN` and `DELAY.DEL_VALUE 1111111` 72 times each.
- nextpnr does not time the phase and delay controls. Their longest routes in
  `routed.sdf` are 1.88 ns (PHASESTEP), 2.41 ns (PHASEDIR), 4.15 ns (LOADN),
  5.32 ns (MOVE) and 5.16 ns (DIRECTION), all well inside the 11.1 ns period.
  The controls change only while the SRAM is idle and are held for several
  cycles, so we did not constrain them.

## Not checked

Seeds 2 to 4, variant B and the netlist smoke test were not placed or run on
this commit. Nothing here shows what the silicon does on a PHASESTEP or MOVE
edge.
