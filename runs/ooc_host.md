# Host port out of context

`swb_host` with its SPI frame logic and error log was timed with
`make host-ooc`. It runs yosys `synth_ecp5 -nowidelut` and
`nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8 --placer
static`. `tb/unit/host/ooc_clocks.py` sets `clk` (the core clock) to 120 MHz and
`spi_sck` to 27 MHz, a third above 90 and 20 MHz. `HOST_SEED` selects the
placer seed. After routing, `scripts/check_crossings.py` checks every path
between the two clocks against `tb/unit/host/crossings.tsv`. `swb_clkrst` was
not placed, because its PLLs need the device context.

## Crossing endpoints

The first routed run met both clocks, but the crossing check could not name
the SPI side's endpoints. The read data went straight from the core's
`ack_data` into the falling-edge shift register and the error bit into three
flag registers, and yosys named those flops after merged logic:

```
UNLISTED clk_core -> spi_sck: spi_miso_TRELLIS_FF_Q.DI from ack_error_TRELLIS_FF_Q (3691 ps)
UNLISTED clk_core -> spi_sck: u_spi.ready_sync_LUT4_C_Z_LUT4_D_Z_LUT4_Z_10_B_TRELLIS_FF_Q.DI from ack_error_TRELLIS_FF_Q (3375 ps)
```

We added `ack_error_capture`, sampled on every rising edge, and
`ack_data_capture`, loaded on rising edge 32. Both hold values that the core
keeps stable from before the acknowledge toggles, and the frame logic uses
them only when `ack_sync` shows the acknowledge. Every crossing now ends in a
flop whose name is in the list (33 more flops):

```
85 crossing endpoints, 0 failures
```

| Crossing | Endpoints | Worst routed delay (seed 1) |
|---|---|---|
| `spi_sck` to `clk_core`, request toggle `req_meta` | 1 | 771 ps |
| `spi_sck` to `clk_core`, held `access_write`, `access_addr`, `access_data` | 49 | 1268 ps |
| `clk_core` to `spi_sck`, acknowledge toggle `u_spi.ack_meta` | 1 | 937 ps |
| `clk_core` to `spi_sck`, held `u_spi.ack_error_capture`, `u_spi.ack_data_capture` | 33 | 1429 ps |
| `clk_core` to `spi_sck`, level `u_spi.irq_meta` | 1 | 775 ps |

`core_ready` is a port here, so `u_spi.ready_meta` appears only in the full
design. Removing the level row from the list makes the check fail with
`UNLISTED ... u_spi.irq_meta` and exit status 1.

## Results

| Run | Seed | LUT4 | DFF | `clk` (MHz) | `spi_sck` (MHz) |
|---|---|---|---|---|---|
| direct capture | 1 | 2793 | 1519 | 140.29 | 88.17 |
| direct capture | 2 | 2793 | 1519 | 151.7 | 103.8 |
| direct capture | 3 | 2793 | 1519 | 130.9 | 98.3 |
| named capture flops | 1 | 2803 | 1552 | 141.0 | 98.0 |
| named capture flops | 2 | 2803 | 1552 | 135.9 | 85.6 |
| named capture flops | 3 | 2803 | 1552 | 149.7 | 93.1 |
| named capture flops | 4 | 2803 | 1552 | 144.6 | 95.1 |
| power-up values (as committed) | 1 | 2802 | 1552 | 138.4 | 90.7 |

The last row is the RTL as committed, whose flops carry power-up values equal
to their reset values. Seeds 2 to 4 were not run again on it. The LUT4 count
from nextpnr includes the carry cells (1884 LUT4 and 426
CCU2C in the yosys netlist) and the 11 distributed RAMs of the error log. The
counters take most of it: eight links with four 8-bit error counts, a 32-bit
packet count and four 8-bit port error counts each, and two 32-bit EDAC counts.

The `clk` limit is the read multiplexer, from `access_addr` through the link and
register select into `read_value`, 7.1 ns of which 5.6 ns is routing. A register
read takes 3 cycles from the synchronized request to the acknowledge, so a
second multiplexer stage can be added if the full design needs it.

## Not checked

- Hold on the crossings. Only setup and routed delay were looked at.
- The placement of the host beside its pins. Out of context the SPI pins are
  free, so the figures carry no I/O delay.
- The SPI pin budget of the interface note (MISO valid 20 ns after the falling
  edge), which needs the routed full design.

## Remap registers

The remap added `REMAP_CONTROL`, `REMAP_POLICY`, `REMAP_STATUS` and the 16
`REMAP_ENTRY` registers with their load check, three interrupt bits and four
log kinds. The host keeps a registered copy of the scheduler's table for its
read port. `make host-ooc` on the RTL of ad02888, against the host files of
4079299 (release 2.0) in the same flow:

| Run | Seed | yosys LUT4 + CCU2C | DPR16X4 | FF | TRELLIS_COMB | `clk` (MHz) | `spi_sck` (MHz) |
|---|---|---|---|---|---|---|---|
| release 2.0 | 1 | 2049 + 518 | 11 | 1858 | 3509 | 149.45 | 109.43 |
| remap | 1 | 2654 + 534 | 14 | 2334 | 4184 | 146.01 | 109.34 |
| remap | 2 | | | | | 151.79 | 114.18 |
| remap | 3 | | | | | 131.61 | 133.76 |

The host grows by 605 LUT4, against 176 estimated for the read port alone in
the specification. The rest is the duplicate compare of a load, the status
counts and the wider log. 352 of the new flip-flops are the table copy. The
crossing check passed with 85 endpoints. The host was above its 2,600-LUT
figure of the requirements before the remap.

## Refusal queue

A second remap refusal that arrived while the first waited for the log
replaced it. The host now keeps up to four refusals in arrival order and
counts any further one in `REMAP_LOG_LOST`. yosys puts the queue in
distributed RAM. `make host-ooc` was run once, on seed 1 at 5627fc6:

| Run | Seed | yosys LUT4 + CCU2C | DPR16X4 | FF | TRELLIS_COMB | `clk` (MHz) | `spi_sck` (MHz) |
|---|---|---|---|---|---|---|---|
| remap (ad02888) | 1 | 2654 + 534 | 14 | 2334 | 4184 | 146.01 | 109.34 |
| refusal queue | 1 | 2697 + 542 | 21 | 2333 | 4289 | 140.1 | 100.1 |

```
PASS clk: 140.1 MHz against 120.0 MHz
PASS spi_sck: 100.1 MHz against 27.0 MHz
85 crossing endpoints, 0 failures
```

Seeds 2 and 3 were not run.

## Buffer upset counts

Each slot now sends a 3-bit count of buffer upsets a cycle instead of one
bit, and the downlinks' read buffers are counted. The host sums the eight
counts into a 6-bit register before the 32-bit saturating add, so the add
sees six bits as before it saw four. We ran `make host-ooc` on seed 1 and the
same yosys and nextpnr commands on seeds 2 and 3, for the host files of this
commit and of 3a660a2 (release 3.0 with its records):

| Run | Seed | yosys LUT4 + CCU2C | FF | TRELLIS_COMB | `clk` (MHz) | `spi_sck` (MHz) |
|---|---|---|---|---|---|---|
| 3a660a2 | 1 | 2654 + 534 | 2334 | 4184 | 146.01 | 109.34 |
| 3a660a2 | 2 | | | | 151.79 | 114.18 |
| 3a660a2 | 3 | | | | 131.61 | 133.76 |
| 3-bit counts | 1 | 2626 + 538 | 2346 | 4172 | 137.89 | 101.61 |
| 3-bit counts | 2 | | | | 149.34 | 103.39 |
| 3-bit counts | 3 | | | | 143.55 | 89.21 |

The 3a660a2 figures equal those of the remap run above. The worst `clk` of
the three seeds rose from 131.61 to 137.89 MHz, and the crossing check of
seed 1 passed with 85 endpoints. The twelve new flip-flops are the two sum
registers. Hold was not examined.

## Bring-up registers

The host gains the trim, test engine and fail registers at 0x0050 to
0x005C, the refusal rules with log kind 8, and 64-bit log entries so that a
kind 8 entry carries the whole written word. We ran `make host-ooc` on seed 1
at commit 9d1c025 and the same yosys and nextpnr commands on the host files of
6b100fc, the commit before the change:

| Run | Seed | yosys LUT4 + CCU2C | DPR16X4 | FF | TRELLIS_COMB | `clk` (MHz) | `spi_sck` (MHz) |
|---|---|---|---|---|---|---|---|
| 6b100fc | 1 | 2724 + 548 | 21 | 2347 | 4336 | 145.4 | 95.2 |
| 9d1c025 | 1 | 3037 + 558 | 23 | 2487 | 4685 | 135.6 | 123.9 |

``
PASS clk: 135.6 MHz against 120.0 MHz
PASS spi_sck: 123.9 MHz against 27.0 MHz
85 crossing endpoints, 0 failures
``

The 140 new flip-flops are mostly `TEST_FIRST`, `TEST_LAST`,
`TEST_SEED` and the held address and data of a refused write. The two more
DPR16X4 are the wider log. Seeds 2 and 3 were not run, so the fall of 10 MHz
in `clk` is within the spread that earlier seeds showed. Hold was not
examined, and the trims' own logic sits in `swb_clkrst` and
`swb_sram_io`, which this run does not place.
