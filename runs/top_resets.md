# Resets alone in mid-traffic

We ran the five `reset_*` scenarios, `flip_merge` and `resets` in the
top-level testbench on seeds 1 and 2 with

```
python3 tests/run_top.py ci --scenario reset_device --scenario reset_pll1 \
  --scenario reset_pll2 --scenario reset_link --scenario reset_slot \
  --scenario flip_merge --scenario resets --seed 1 --seed 2 --jobs 2
```

on a clean export of commit b3fa2e1 with the model and scenario files of this
change, Verilator 5.046. The run took 3 min 52 s of wall time.

## Results

| Scenario | Simulated | Seed 1 | Seed 2 |
|---|---|---|---|
| reset_device | 615 µs | bench error, checker 67,790 passed, 1 failed | bench error, checker 69,267 passed |
| reset_pll1 | 582 µs | pass, 61,691 checks | pass, 63,156 checks |
| reset_pll2 | 633 µs | bench error, checker 63,881 passed, 1 failed | bench error, checker 65,010 passed, 1 failed |
| reset_link | 617 µs | pass, 66,280 checks | pass, 66,123 checks |
| reset_slot | 613 µs | pass, 65,712 checks | pass, 66,815 checks |
| flip_merge | 474 µs | pass, 11,801 checks | pass, 11,787 checks |
| resets | 438 µs | pass, 33,900 checks | pass, 33,714 checks |

In the passing runs every covered link dropped within 10 µs and came back,
every command sent after the reset was served (8 first accesses in
`reset_pll1`, 1 in `reset_link` and `reset_slot`), the write queued behind the
6 KB read drained whole after the link and slot resets, and it never issued
after the PLL 1 loss. The SPI host saw one not-ready run at the PLL 1 loss and
none at the link and slot resets.

## Spurious bit at an asynchronous link-clock reset

`reset_device` and `reset_pll2` fail on both seeds at the moment of the reset:

```
96783 ns: LINK 3: ERROR parity error (node in Run)
TOP: errors: links 0 0 0 1 0 0 0 0, SPI 0, SRAM 0, unknown outputs 0, time-out 0
```

In three of the four runs a second link also received an empty packet ended
by EEP, which the checker rejects:

```
R 96783 0 EEP
FAIL reply.order: link4.rx line 3: reply with transaction ID None was not expected here
```

Both come from `swb_link_io`. The `RST` inputs of the two ODDRX1F cells take
`rst_link`, which rises as soon as `rst_n` falls or PLL 2 loses lock. Both
lines go low at once, so on a link whose D and S differed at that moment only
one of them moves. The remote takes that as one more bit, which ends the
character it was receiving with a parity error or, by chance, as a valid EEP.
The node accepts D and S falling together, but not a single line. The soft
reset and the PLL 1 loss reach the links through the link state machine
instead and pass.

The specification lets the link-clock reset assert asynchronously, because
`clk_link` may be stopped, but does not say what the lines do then. No fix
was made here. Either the outputs are cleared in a way that never moves one
line alone, or the specification and the node accept one final bit before
the disconnect. Apart from this, the checker found nothing in these runs, and
the seed 2 run of `reset_device` passed every check.

## PLL 2 loss planted as a core reset

To see `reset_pll2` fail on a bridge whose PLL 2 loss also resets the core, a
copy of the RTL under `build/resets/bad` takes `pll2_lock` into
`core_hard_n` of `swb_clkrst`. Seed 1 then fails in the checker as well as on
the bench error above:

```
  reset.accepted_write: 1 failed, 0 passed
  reset.core_resets: 1 failed, 0 passed
  reset.register: 3 failed, 6 passed
  reset.spi_not_ready: 1 failed, 0 passed
  reply.bytes: 39 failed, 221 passed
```

The queued write was lost, the trace restarted its cycle count, `MB_DATA_LO`
and the window of port 4 returned to their reset values, and the host was
refused. The repository's RTL is unchanged.

## Not checked

- Link restart times beyond the 40 µs bound, the `STATUS` lock bits during a
  lock loss, `IRQ_STATUS` and `LINK_ERRORS`.
- Icarus, the long versions and the netlist were not run.
