# Variant A at commit 4a61255, router2, seeds 1 and 2

The tree of commit `4a61255` was synthesized in a folder of its own
(`scripts/run_commit.sh`) and placed with `--placer static` and routed with
`--router router2`, seeds 1 and 2, with `flow/swb.lpf`. This is the first run
with the pipelined scheduler (CMP, JUDGE, ARB, SEL, ISS) and with every receive
clock on a DCCA. Place and route took about 25 minutes a seed (router2 517 s on
seed 1), against 87 minutes for the first run with router1.

## Result

| Clock | Target MHz | Seed 1 | Seed 2 |
|---|---|---|---|
| `clk_core` | 90 | 78.17 fail | 72.32 fail |
| `clk_link` | 100 | 105.04 | 103.69 |
| `clk_rx[0..7]` | 100 | 120.1 to 176.8 | 129.3 or more |
| `spi_sck` | 20 | 96.41 | 85.82 |

nextpnr reported no hold violation on either seed. Twelve DCCAs are used, one
for each receive clock.

| Resource | Seed 1 | Available |
|---|---|---|
| TRELLIS_COMB | 55,654 | 83,640 |
| TRELLIS_FF | 31,530 | 83,640 |
| DP16KD | 88 | 208 |

## Cause

On seed 1 the worst `clk_core` path runs from the host's access address
through the register read multiplexer, which reached into the status of
slots 6 and 7 on the far side of the device, back to `read_value`:

```
clk-to-q 0.40 0.40 Source u_host.access_addr_TRELLIS_FF_Q_3.Q
routing  1.97 4.26 Net u_host.mb_busy_..._C[1] (58,62) -> (94,62)
routing  2.85 8.77 Net g_slot[7].g_link.u_link.status_capt_..._Z[3] (94,62) -> (37,64)
setup    0.00 12.79 Source u_host.read_value_TRELLIS_FF_Q.DI
2.02 ns logic, 10.78 ns routing
```

Of the 809 `clk_core` endpoints that arrive after 11.1 ns on seed 1, 704 are
inside the slots' ports, fed by the host's window registers across the device.
On seed 2 the worst path is the core reset net itself, from `u_clkrst` to the
clock enable of a write-data register in slot 7's port (12.5 ns of routing in
13.8 ns). Synthesis had also merged the eight slots' read-data stages into one
chain, so the stages no longer spread along the routes.

## Fix

These went into commit `edad761`, and the last one into `766e4f5`, which was
reverted after its routing diverged (`runs/pnr_A_766e4f5`):

- The host's settings are registered beside each slot.
- Slot status and event pulses are registered at the host, and the read
  multiplexer takes two cycles (the worst register read is now 4 of its 24
  cycles, `make host-test`).
- The read-data stages load only with their own valid bit, which keeps one
  copy per slot.
- The core reset reaches each slot through a register of its own.

## Not checked

The crossing check, `ecppack` and the netlist smoke test were not run on this
result. `placement.png` is seed 1, coloured by unit as in the first run.
