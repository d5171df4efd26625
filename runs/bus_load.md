# Scheduler and SRAM path at the worst-case bus load

No earlier run loaded the scheduler with the worst case of the requirements,
because eight links bring about 51 M slots/s. The bus load bench ran on three
schedulers, each with

```
scripts/run_commit.sh COMMIT bus-load
scripts/run_commit.sh COMMIT bus-load-bad
```

in Verilator 5.046 on seed 1, and seeds 2 to 4 ran each run with
`run_bus.sh` on the same build.

| Commit | Scheduler | `bus-load` |
|---|---|---|
| b8e4739 | a scrub grant moves the round-robin pointer | fails: service bar in the saturation and packet runs |
| 5f91cf8 | RTL of 92e4388: fix queue and mailbox share one position, a due scrub leaves the pointer | fails: service bar in the saturation run, and in the packet run of seed 2 |
| d179fcf | RTL of 64026fa: no head is judged eligible next to a write-back, merges included | passes on seeds 1 to 4 |

`bus-load` takes about 1 min 45 s with its build. `bus-load-bad` passed on
every commit, in 4 min 53 s at b8e4739 (three copies) and in 6 min 4 s at
5f91cf8 and d179fcf (five copies).

## SRAM phase and input delay at c386520

c386520 moves `clk_sram_out` from 27 to 23 fine steps (6.25 to 5.32 ns) and
puts a 127-tap DELAYG in front of every DQ input register, to give the read
hold and the read-to-write hand-over 0.5 ns each (`doc/sram_timing.rst`). The
capture edge stays at `E4`, so no bus cycle should change. We ran

```
make bus-load                                  # working tree at c386520
scripts/run_commit.sh 3a660a2 bus-load         # the commit before
make bus-load-bad                              # working tree at c386520
```

on seed 1 in Verilator 5.046. The bench's `clk_sram_out` follows the new
phase, and the DELAYG model delays every DQ input by 127 taps of 25 ps.

| Figure, seed 1 | 3a660a2 | c386520 | Bar |
|---|---|---|---|
| mix: bus busy | 68.3% | 68.3% | |
| mix: slots lost to the turnaround rule | 11.31 M/s | 11.31 M/s | |
| mix: longest wait, head to grant | 33 | 33 | |
| mix: longest interval between grants | 35 | 35 | 64 |
| saturate: efficiency | 95.1% | 95.1% | 70% |
| saturate: longest interval between grants | 51 | 51 | 64 |
| packet: longest interval between grants | 53 | 53 | 64 |
| packet: 65-word write, offer to last completion | 2,130 (23.67 µs) | 2,130 (23.67 µs) | 3,271 |
| bars missed (mix, saturate, packet) | 0 of 111 | 0 of 111 | |

The bus traces (`bus.trc`) of all three runs are byte for byte the same at
both commits, and so are the figure tables. The mix served 20.27 M partial
writes/s and 19.81 M reads/s, every stream within 1% of its offer. The input
delay and the new phase therefore cost no bus slot, and the write reply bound
of Reply latency stays at 3,271 cycles (37.3 µs with the fixed 1 µs) against
40 µs. The other way to widen the SRAM window, a free cycle between a read
and a following write, would have lengthened the round from 32 to 40 cycles
and the bound to about 43 µs, and it was not built.

`make bus-load-bad` passed at c386520: the idle copy missed 36, 5 and 1
bars (mix, saturate, packet), the priority copy 12 in the mix, the scrub copy
the scrub interval at saturation, the credit copy stopped on credit errors,
the merge copy failed the data check, and the report failed the cut and the
garbled trace.

Only seed 1 was run at these two commits.

## Bench

`tb_bus` puts `swb_sched` and `swb_sram` (decoder, `swb_scrub`, `swb_fixq`)
together as `swb_top` does, with the two register stages each way of
`SLOT_STAGES` = 2, `SRAM_RD_LATENCY` = 6 and `SCRUB_INTERVAL` = 256. The SRAM
pair is the model of the top-level testbench with its board delays, and
`clk_sram_out` lags `clk_core` by 6.25 ns. The bench loads every SRAM word
with the all-zero code word that the initialisation writes and sets
`INIT_WORDS` to 16, so scrubbing over all 1,048,576 words starts at once.

- The slot queues are behavioural. Each channel holds 8 credits, a write
  stream sends at most one word every 6 cycles, packets take tags in turn and
  free them in order, and a request waits for the credits of earlier requests
  of the other channel on the same word.
- The mailbox port is driven directly and waits for `mb_done`. In the mix it
  starts a read, a partial write or a full write 288 cycles (one SPI frame)
  after the previous one ended.
- A single flip is planted in the SRAM model as a read request leaves its
  queue, so the read returns it corrected and feeds the fix queue. A word
  takes no second flip until a write reaches it.
- A shadow memory follows the credit and ready pulses at the scheduler, which
  come in grant order, one a cycle. Every slot and mailbox read is compared
  with it. `rr_err`, `wc_err`, `mb_err` and any uncorrectable event fail the
  run, as do the credit counts, a grant that differs from the one in POP, a
  read after a write, and the scheduler's, controller's and SRAM model's own
  checks.

Each run lasts 182,000 cycles, and every figure covers cycles 2,000 to
182,000 (2 ms). Offers stop at the end and the run drains.

| Run | Load |
|---|---|
| mix | 8 write streams at 2.5 M partial-write words/s each (packets of 1 to 8 words, random masks and bases, one packet in 16 on 32 shared words), 8 read streams at 2.5 M words/s, flips on 1 read word in 128 |
| saturate | every slot stream backlogged with the same mix |
| packet | every write stream sends 65-word packets with partial masks, the next one offered when the last word of the previous has completed; reads backlogged, mailbox partial writes back to back, flips on half the read words |

## Bus use at d179fcf

| Kind, M slots/s | mix | saturate | packet |
|---|---|---|---|
| slot reads | 19.81 | 28.11 | 27.34 |
| read-modify-write reads of partial writes | 20.27 | 28.10 | 27.27 |
| write-backs | 20.53 | 28.43 | 28.97 |
| scrub reads | 0.35 | 0.35 | 0.35 |
| fix reads | 0.17 | 0.24 | 0.85 |
| mailbox reads, read-modify-writes and full writes | 0.29 | 0.29 | 0.85 |
| reserved write-back slots left empty | 0.35 | 0.35 | 0.37 |
| idle, lost to the turnaround rule | 11.31 | 4.11 | 3.99 |
| idle, other requests present | 12.29 | 0.01 | 0.01 |
| idle, no request present | 4.62 | 0.00 | 0.00 |
| accesses per cycle | 68.3% | 95.0% | 95.2% |

A slot counts as lost to the turnaround rule when JUDGE found no eligible
head but would have found one without the write-back in the cycle before
its ISS cycle, or when a full write in POP held back a grant that was not a
merge. The mix offered 20.26 M partial-write words/s and 19.81 M read
words/s, and every stream's served words were within 0.17% of its offered
words. Every offered word was served by the end of the drain.

## Figures against the derived ones

The bars are the specification's: 57 cycles between grants and 3,705 cycles
for a 65-word write at b8e4739 and 5f91cf8, and 64 cycles (a wait of 48 and
one hazard stall of 16) and 3,271 cycles at d179fcf, whose specification is
that of 972968a.

| Figure | Derived | b8e4739 | 5f91cf8 | d179fcf |
|---|---|---|---|---|
| efficiency at saturation | 74.9% (bar 70%) | 95.4% | 94.8% | 95.0% |
| slots lost to the turnaround rule at saturation, M/s | 15.8 expected, 20.35 at worst | 3.76 | 4.31 | 4.11 |
| accesses under the worst-case load | 67.4% | 68.1% | 67.7% | 68.3% |
| longest interval between grants, mix | 57, then 64 | 57 | 45 | 35 |
| same, saturate | 57, then 64 | 71 | 129 | 62 |
| same, packet | 57, then 64 | 72 | 53 | 56 |
| 65-word write, offer to last completion | 3,705, then 3,271 | 2,245 | 2,245 | 2,182 (24.24 µs) |
| interval between scrub grants | 271 | 266 | 265 | 266 |

The efficiency is far above the derived figure because round-robin grants
the eight write streams one after another. Their write-backs then follow
nine cycles later in one run, and only the cycle after the last one of a run
is lost. The derivation charged a lost slot to every write-back.

The 65-word figure is taken at the slot interface and leaves out the 1 µs of
receive path, admission and reply that Reply latency adds. In the packet run
of d179fcf the fix queue held a request in 99.9% of the samples and the
mailbox in 99.5%. They share one position that sits out every other pass, so
each was granted at 0.85 M/s. At b8e4739, where each had a position of its
own, they were granted at 3.16 and 3.10 M/s.

| Seed at d179fcf | saturate: longest interval | packet: longest interval | packet: longest 65-word write |
|---|---|---|---|
| 1 | 62 | 56 | 2,182 |
| 2 | 53 | 53 | 2,079 |
| 3 | 51 | 55 | 2,174 |
| 4 | 62 | 56 | 2,153 |

The mix passed on every seed, with at most 35 cycles between grants. The
62-cycle intervals belong to reads that also stalled on a hazard entry.

## Streams at d179fcf

| Stream | mix: grants, M/s | mix: wait, head to grant | mix: completion | saturate: interval | packet: interval |
|---|---|---|---|---|---|
| write 0 | 2.44 | 28 | 345 | 31 | 31 |
| write 1 | 2.45 | 33 | 310 | 31 | 31 |
| write 2 | 2.35 | 25 | 331 | 30 | 31 |
| write 3 | 2.62 | 22 | 365 | 30 | 31 |
| write 4 | 2.60 | 21 | 370 | 30 | 31 |
| write 5 | 2.66 | 22 | 404 | 29 | 30 |
| write 6 | 2.49 | 22 | 292 | 37 | 37 |
| write 7 | 2.65 | 20 | 401 | 47 | 38 |
| read 0 | 2.48 | 20 | 252 | 62 | 51 |
| read 1 | 2.53 | 29 | 349 | 36 | 39 |
| read 2 | 2.31 | 29 | 269 | 49 | 31 |
| read 3 | 2.43 | 27 | 355 | 30 | 30 |
| read 4 | 2.60 | 29 | 300 | 51 | 31 |
| read 5 | 2.56 | 26 | 366 | 30 | 31 |
| read 6 | 2.46 | 25 | 370 | 32 | 56 |
| read 7 | 2.45 | 25 | 317 | 32 | 32 |

Times are in cycles. The wait runs from the first CMP cycle of a word at the
head of its skid FIFO to its grant, and the completion from its offer to its
write completion or read data at the queue. The interval is taken between
two grants of a stream whose next word was already at the head.

| Queue, peak in the mix at d179fcf | Entries |
|---|---|
| write backlog, any stream | 26 |
| read backlog, any stream | 19 |
| skid FIFO, any channel | 8 of 8 |
| fix queue | 2 of 8 |
| hazard entries | 9 of 12 |
| credits out, all slots | 77 of 128 |

Every queue of the mix ended (mean of the last 1,000 cycles) at or below its
peak of the first half, on every commit.

## Service bar before 64026fa

Backlogged streams waited longer than the derived round until 64026fa. From
the saturation trace of 5f91cf8, with grants in order and `m` marking a
grant without an access of its own (a merge):

```
11 12 13 14 15 0 1 2 3 4 5 6 0m 1 2 3 4 5 6 7 8 0m 1 2 3 4 5 6 7 8 0m 1 2 ...
```

Read stream 11 waited 129 cycles there. Two causes were found:

- At b8e4739 a scrub grant set the round-robin pointer above the scrubber,
  so the streams between the previous grant and requester 16 lost their
  turn. Every interval above 57 cycles of its seed 1 saturation run, and 18
  of the 20 of its packet run, spans a scrub grant. Its saturation run
  reached 71 cycles on seed 1 and 70, 109 and 97 on seeds 2 to 4. 92e4388
  leaves the pointer alone at a scrub.
- A write that merges into an entry takes no bus slot, so it was judged
  eligible while the write-back calendar held back every head that reads.
  Its grant moved the pointer past those heads. Above, stream 0 merged at
  the end of six successive rounds, and streams 9 to 15 waited each time. In
  the packet run of 5f91cf8 on seed 2, streams 3 to 6 took 230 of the 253
  grants of a 441-cycle wait, with stream 3 merging in every round.

A trial copy of 5f91cf8 in which the pointer stayed where it was at a merge
grant waited at most 51, 56 and 61 cycles in those runs. 64026fa instead
keeps every head, merges included, from the ISS cycle of a write-back and
the one after it. The finding is W15 of the design review.

## Weakened copies

The copies of d179fcf, each made by `weak_copy.py` from `rtl/`:

| Copy | Change in `swb_sched.v` | What it missed |
|---|---|---|
| idle | every grant holds back the next, as a full write does | mix: served 73 to 80% of offered words, backlogs grew to 1,411 words (33 bars); saturate: efficiency 51.8%; packet: 3,921 cycles against 3,271 |
| priority | the round-robin pointer is reset after every grant | mix: read 7 waited up to 741 cycles between grants (12 bars) |
| scrub | the scrubber takes its turn in the round instead of going first | saturate: longest interval between scrub grants 182,520 cycles |
| credit | every write credit of a slot also goes to the next slot up | mix: credit errors from cycle 8 |
| merge | a read-modify-write keeps the bytes read from memory | mix: data check, first at cycle 676 (read of 0x40016) |

The report also failed a trace cut after 1,000 lines ("no END record") and
one with an unreadable bus record. At b8e4739 and 5f91cf8 the same copies,
where they existed, missed their bars as well.

## CI target

`make bus-test` runs 50,000 cycles of the mix. From a fresh checkout of
b8e4739 it took 1 min 10 s of wall time with its build (two jobs) and passed
with 0 of 72 bars missed, and 1 min 4 s at ee8d7c8.

## Not run

- The flush handshake, slot, link and core resets, and variant B's read-only
  downlink slots.
- The queue's 64-byte overlap blocks (the bench checks words), the read
  buffer reservation and the host's own mailbox logic.
- Any `SRAM_RD_LATENCY` other than 6 and any `SLOT_STAGES` other than 2.
- The bench reads internal signals of `swb_sched` to classify idle cycles and
  to check each credit against the grant in POP, so a renamed signal stops
  its build.
