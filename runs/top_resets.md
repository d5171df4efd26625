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

## Fix: the node judges a parity error at a reset

We kept the RTL. ECSS-E-ST-50-12C (clause 8, ErrorReset and link errors)
resets the transmitter in ErrorReset with D and S low and does not have it
finish the character first. When D and S differ, no clean stop exists, because
one line has to fall. The link state machine path through `swb_link_tx` does
the same on a synchronous clear. A parity error and a disconnect both send the
remote to ErrorReset, so the remote loses nothing it would not lose anyway.

The node in `tb/top/swb_tb_spw_node.sv` was wrong on two counts.

- It failed every parity error. It now waits, and a parity error followed by
  silence until the disconnect (850 ns) ends the link. Any bit after the
  parity error still fails the run.
- It passed each N-Char on as soon as its last bit arrived. A NULL cut after
  `P 1 1` became `P 1 1 0`, which is an EEP, and that is the empty packet that
  `reply.order` rejected. N-Chars now wait for the parity bit of the next
  character. A character still waiting at the failure is dropped, and a
  packet in progress is written as `CUT`.

The rule is in the Links section of the specification and in the bench note.
At the reset the node now writes

```
# 96783 parity error
# 97700 disconnect after the parity error, end of link
```

## Results after the fix

Commit b044fee, `python3 tests/run_top.py ci --scenario reset_device
--scenario reset_pll2 --scenario smoke --scenario drop --seed 1 --seed 2
--jobs 2`.

| Scenario | Seed 1 before | Seed 1 after | Seed 2 before | Seed 2 after |
|---|---|---|---|---|
| reset_device | bench error, 1 checker failure | pass, 67,695 checks | bench error | pass, 69,267 checks |
| reset_pll2 | bench error, 1 checker failure | pass, 63,908 checks | bench error, 1 checker failure | pass, 64,954 checks |
| smoke | | pass, 14,508 checks | | pass, 14,467 checks |
| drop | | pass, 64,723 checks | | pass, 63,549 checks |

The changed checks were seen to fail on bad inputs:

- `bash tb/top/selftest/selftest.sh build/top/selftest_rm` (the recipe of
  `make top-selftest`): the existing `spw_bad` case (a bad EOP parity from a
  node that then resets) still fails, because the two code bits of the EOP
  follow the error. A new case, `+spw_bad0=parity`, sends one ESC with bad
  parity and keeps going, and fails in both simulators with
  `ERROR parity error, then more bits followed`. The script ends with
  `42 passed, 0 failed`.
- An RTL copy under `build/rm_bad/parity` whose transmitter inverts the parity
  of its 300th data character at 200 Mb/s and keeps sending fails
  `reset_pll2` seed 1 on links 1, 5, 6 and 7 with the same message.
- An RTL copy under `build/rm_bad/eep` whose transmitter replaces its 300th
  NULL with an EEP fails `reset_pll2` seed 1 in the checker
  (`reply.order: 20 failed, 0 passed`, 98 failures in all).

## Not checked

- `reset_link`, `reset_slot`, `reset_pll1`, `resets` and `flip_merge` were not
  run again after the fix, nor any scenario in Icarus.
- A bridge whose transmitter sends a wrong character and then resets before
  the next one is not caught by the node, because that is what a reset looks
  like on the lines.
