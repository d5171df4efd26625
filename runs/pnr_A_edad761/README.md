# Variant A at commit edad761, router2, seeds 1 and 3

Commit `edad761` registers the host's settings beside each slot, registers the
slots' status at the host, gives the register read multiplexer two cycles and
keeps one read-data stage chain per slot. It was built like
`runs/pnr_A_4a61255` (`scripts/run_commit.sh`, `--placer static`,
`--router router2`) on seeds 1 and 3.

## Result

| Clock | Target MHz | 4a61255 s1 | 4a61255 s2 | edad761 s1 | edad761 s3 |
|---|---|---|---|---|---|
| `clk_core` | 90 | 78.17 | 72.32 | 64.81 | 77.48 |
| `clk_link` | 100 | 105.04 | 103.69 | 98.07 | 105.65 |
| `spi_sck` | 20 | 96.41 | 85.82 | 62.78 | 83.54 |

No hold violation was reported. TRELLIS_COMB fell from 55,654 to 52,910 once
the read-data stages stopped being merged and their enables took the place of
multiplexers. Router2 took 496 s and 405 s.

## Cause

The register read multiplexer and the window compares are gone from the
worst paths. On both seeds the worst `clk_core` path now starts at the core
reset flop in `u_clkrst` and crosses the device on the `rst_core` net, 7.3 ns
on seed 1, before it passes through a link's transmit FIFO flag into the
port's write-data register:

```
clk-to-q 0.40  0.40 Source u_clkrst.rst_core_TRELLIS_FF_Q.Q
routing  7.34  7.73 Net rst_core (64,23) -> (113,75)
routing  4.41 15.43 Net g_slot[5].g_link.u_slot.u_port.wb_data_..._Z (103,...)
1.12 ns logic, 14.31 ns routing
```

The spread between seeds (64.8 to 78.2 MHz) is as large as the effect of the
change, so one seed says little on its own.

## Fix

Commit `766e4f5` gives each slot a register of its own for the core reset,
asserted asynchronously and released on the next clock edge, so that the reset
net has eight short branches. Its run is recorded in `runs/pnr_A_766e4f5`.

## Not checked

The crossing check, `ecppack` and the netlist smoke test were not run on this
result. `placement.png` is seed 3.
