# Slot out of context at 120 MHz

`swb_slot` (port, ordering queue and their buffers) was placed and routed alone with
`make -f mk/slot.mk slot-ooc`. It runs yosys `synth_ecp5 -nowidelut` and then
nextpnr-ecp5 `--85k --package CABGA381 --speed 8 --out-of-context --placer static
--freq 120 --seed 1`. The target of 120 MHz is `clk_core` (90 MHz) plus a third.
`tb/unit/slot/ooc_check.py` then reads the nextpnr report and fails below the target.

## First run

The first build reached 89.9 MHz. The critical path started at the credit count of
the read stream and ran through the retire decision (`rq_granted` minus the marker of
the oldest read, then a compare) into `r_done_next`, and from there through the
liveness test of a newly admitted command into its wait bit. The same path also went
through the unregistered LUT-RAM read of the admission scan.

```
Info: Max frequency for clock 'clk': 89.89 MHz (FAIL at 120.00 MHz)
Info: 3.70 ns logic, 7.42 ns routing
```

We registered the retire decision, so a command retires one cycle later, and the
admission scan now reads one table entry a cycle ahead of its overlap compare. The
status that the port reads from the queue (`tag_done`, `rb_count`, `wb_free`) and the
abort request are registered as well. The port gained one reply state (`T_SIZE`) so
that `tag_done` follows a newly loaded tag before it is used.

## Second run

The second build reached 110.9 MHz. The critical path was the buffer SEC-DED decoder,
nine LUT levels from the captured buffer word to the error flag.

```
Info: Max frequency for clock 'clk': 110.88 MHz (FAIL at 120.00 MHz)
Info: 2.19 ns logic, 6.82 ns routing
```

We split each (72,64) decode in two stages. The first registers the syndrome from
`swb_secded_enc`. The second feeds that syndrome to `swb_secded_dec` with zero data,
which returns the flip vector and the error class, and the word is corrected with one
XOR. The write stream now takes six cycles a word and a read-buffer word reaches the
port four cycles after its pop.

## Third and fourth runs

The third run passed at 128.6 MHz. Its critical path was in the port, from the
reply queue tail through the room check of `S_RES` to the clock enable of the
write word register (7.78 ns, 2.30 ns logic and 5.48 ns routing). After the
signals were renamed, the same logic placed differently and passed at only
122.3 MHz on the same path (8.18 ns).

```
Info: Max frequency for clock 'clk': 122.29 MHz (PASS at 120.00 MHz)
Info: 2.34 ns logic, 5.84 ns routing
```

We registered the room check (reply queue, tag, write buffer and read table
space). Room only grows while the port waits, so a value one cycle old is safe.

```
Info: Max frequency for clock 'clk': 132.29 MHz (PASS at 120.00 MHz)
PASS clk: 132.3 MHz against 120.0 MHz
```

| Run | Change | Fmax (MHz) | Critical path |
|---|---|---|---|
| 1 | first build | 89.9 | read retire into admission wait bit |
| 2 | registered retire, scan and port status | 110.9 | buffer SEC-DED decode |
| 3 | two-stage decode | 128.6 | reply queue tail to write word enable |
| 3a | renamed signals, same logic | 122.3 | reply queue head to write word enable |
| 4 | registered room check | 132.3 | |

The fourth netlist was also placed with other seeds
(`make -f mk/slot.mk slot-ooc SLOT_PNR_SEED=n`).

| Placer seed | Fmax (MHz) |
|---|---|
| 1 | 132.3 |
| 2 | 133.6 |
| 3 | 126.0 |

## Resources of the fourth run

| Resource | Used | Estimate |
|---|---|---|
| LUT4 (yosys) | 3,110 | |
| CCU2C carry cells | 298 | |
| TRELLIS_COMB (nextpnr) | 4,274 | 3,300 LUTs for port and queue |
| TRELLIS_FF | 2,496 | |
| Distributed RAM (DPR16X4) | 53 | |
| DP16KD | 9 | 11 |

The nine EBRs are the write buffer (four), the mask RAM (one) and the read buffer
(four). The reply queue and the tracker tables are in distributed RAM, so the
port and the tracker use no EBR of their own. The logic is about 30% above the
estimate. Nothing was padded or trimmed to approach it.

## Not checked

- Placer seeds 1 to 3 were run, and hold time was not examined.
- Input and output ports are unconstrained in this run, so paths that cross into
  `swb_link` and `swb_sched` are timed only in the full design.
- The two-stage decode was checked by the unit testbench (buffer flips in
  `tb/unit/slot/tb_slot.sv`), not by a formal equivalence check against the
  one-stage decoder.

## Buffer upset counts

The queue now reports the read buffer, the write-buffer data word and its
mask word apart, and the slot adds them and the reply queue into a 3-bit
count a cycle. `make slot-ooc` ran seed 1, and the same yosys and nextpnr
commands ran seeds 2 and 3, for the slot files of this commit and of 3a660a2:

| Run | Seed | yosys LUT4 + CCU2C | FF | TRELLIS_COMB | Fmax (MHz) |
|---|---|---|---|---|---|
| 3a660a2 | 1 | 3546 + 343 | 2760 | 4748 | 131.22 |
| 3a660a2 | 2 | | | | 139.18 |
| 3a660a2 | 3 | | | | 130.31 |
| 3-bit counts | 1 | 3533 + 343 | 2763 | 4735 | 136.17 |
| 3-bit counts | 2 | | | | 133.83 |
| 3-bit counts | 3 | | | | 135.46 |

The worst of three seeds rose from 130.31 to 133.83 MHz, within the spread
of the placer. Ports stay unconstrained, so the wider path into the slot
interface stages is timed only in the full design, which was not placed
and routed for this change.
