# Both variants at commit 49debda, PLL 2 on its own reference pin

Up to 3a660a2 the one oscillator pin A4 fed both PLLs. Only the upper left PLL
(PLL 1) reaches A4 on a dedicated wire, so the reference of PLL 2 in the lower
left corner crossed 3.72 to 4.21 ns of general routing, and its input jitter
was not covered by any figure. Commit 49debda adds the input `clk_osc_link` on
H2 (PCLKT6_0, bank 6), which the chip database connects to the lower left
PLL's reference selector. `irq_n` moved from H2 to the spare pin G1. Nothing
else in the pin file changed.

Built with `make pnr VARIANT=A SEED=1` and `make pnr VARIANT=B SEED=1` side by
side, then `make pnr-checks SEEDS=1` for each variant and `make shell-check`,
with the checks of the commit that adds this record.

```
u_clkrst.u_pll_core at X1/Y4/EHXPLL_UL: clk_osc$TRELLIS_IO_IN from X0/Y11/JPADDIA_PIO over 6 wires, 0.25 to 0.25 ns, dedicated
u_clkrst.u_pll_link at X2/Y94/EHXPLL_LL: clk_osc_link$TRELLIS_IO_IN from X0/Y47/JPADDIC_PIO over 6 wires, 0.25 to 0.25 ns, dedicated
PASS check_pll_reference: 2 PLLs, 0 off the dedicated wire
(INTERCONNECT clk_osc_link\$tr_io/O u_clkrst.u_pll_link/CLKI (250:250:250) (250:250:250))
```

Variant B printed the same lines.

## Result

| Run | PLL 2 reference | `clk_core` (90) | `clk_link` (100) | worst `clk_rx` (100) | `spi_sck` (20) | Hold | Worst receive margin |
|---|---|---|---|---|---|---|---|
| release 3.0 (d074bce), A seed 1 | general routing | 98.93 | 111.48 | 161.86 | 90.68 | none | not recorded per seed |
| release 3.0 (d074bce), B seed 1 | general routing | 105.60 | 118.40 | 163.56 | 98.29 | none | not recorded per seed |
| 49debda, A seed 1 | dedicated, 0.25 ns | 102.50 | 110.98 | 158.53 | 77.24 | none | 0.76 ns (link 6, window hold) |
| 49debda, B seed 1 | dedicated, 0.25 ns | 96.37 | 105.52 | 167.45 | 81.74 | none | 0.73 ns (link 5, window hold) |

| Check | A | B |
|---|---|---|
| crossings | 862 endpoints, 0 failures | 758 endpoints, 0 failures |
| receive window | 8 links pass | 6 links pass |
| SPI pins | 87 relations, 0 negative | 87 relations, 0 negative |
| downlink pins | not in A | 2 downlinks, setup and hold 38.50 ns |
| shell of A against B | 510 items compared, 0 differ | same run |

The four DCCs bound by the floorplan and both PLL sites are the same in both
images. Router1 took 2549 s (A) and 2096 s (B) on a shared machine, against
about 800 s before. B lost 9.2 MHz on `clk_core` and 12.9 MHz on `clk_link`
against seed 1 of release 3.0 and still meets both. With one seed we cannot
tell placement noise from a cause.

## Not checked

This is not a release run. Seeds 2 to 4 were not routed. The route of a
cascade from PLL 1 was not tried. The jitter of either PLL is an assumed
figure and no board was measured.
