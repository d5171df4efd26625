# Crossing check of variant A at commit edad761, seed 3

`scripts/check_crossings.py` read the routed netlist and SDF of
`runs/pnr_A_edad761` seed 3 and matched every clock-domain endpoint against
`flow/crossings.tsv`. It took 16 minutes.

## First pass

The list still named the links `g_slot[i].u_link`, from before the variant B
generate block put them under `g_slot[i].g_link`. We changed every link row to
accept both names. One endpoint was then still unlisted:

```
UNLISTED spi_sck -> clk_core: u_host.access_dl_TRELLIS_FF_Q.M from u_host.u_spi.req_addr_TRELLIS_FF_Q_4 (918 ps)
862 crossing endpoints, 1 failures
```

The flop is bit 4 of the host's held request address. Yosys named it after the
downlink register decode it feeds (`access_dl`), which the two-cycle read
multiplexer of `edad761` added. It is captured only after the synchronized
request toggle, as the rest of the held address is, so the held-data row now
accepts that name too.

## Result

| Crossing | Endpoints | Worst routed delay |
|---|---|---|
| `clk_core` to `clk_link` (Gray pointers and levels) | 216 | 1.81 ns |
| `clk_link` to `clk_core` (Gray, toggles, held status) | 184 | 1.57 ns |
| `spi_sck` to `clk_core` and back (toggles, held data) | 85 | 3.26 ns |
| `clk_rx[i]` to and from `clk_link` and `clk_core`, eight links | 376 | 2.28 ns |

Every listed endpoint lay within its bound (one period of the faster clock,
10 ns or 11.1 ns). The largest routed delay was 3.26 ns.

The second pass, with the corrected list, ended with:

```
862 crossing endpoints, 0 failures
```

## Not checked

The downlink rows of variant B found no endpoint, because this is a variant A
netlist. Variant B has not been placed and routed.
