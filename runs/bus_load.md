# Scheduler and SRAM path at the worst-case bus load

No earlier run loaded the scheduler with the worst case of the requirements,
because eight links bring about 51 M slots/s. We ran the bus load bench on
two schedulers:

```
scripts/run_commit.sh b8e4739 bus-load
scripts/run_commit.sh b8e4739 bus-load-bad
scripts/run_commit.sh 5f91cf8 bus-load
scripts/run_commit.sh 5f91cf8 bus-load-bad
```

b8e4739 has the arbiter in which a scrub grant moves the round-robin pointer.
5f91cf8 has the scheduler of 92e4388, where the fix queue and the mailbox
share one position and a due scrub leaves the pointer alone. Every run was in
Verilator 5.046 on seed 1. `bus-load` took 1 min 44 s (b8e4739) and 1 min
47 s (5f91cf8) with its build and failed on both, because runs miss the
service bar (below). `bus-load-bad` took 4 min 53 s at b8e4739 with the
idle, priority and merge copies, and 6 min 4 s at 5f91cf8 with all five
copies of `bad_copies.sh`, and passed on both.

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

| Run | b8e4739 | 5f91cf8 |
|---|---|---|
| mix | pass, 72 bars | pass, 72 bars |
| saturate | 8 of 19 bars missed (service) | 9 of 19 bars missed (service) |
| packet | 5 of 20 bars missed (service) | pass, 20 bars |

## Bus use at 5f91cf8

| Kind, M slots/s | mix | saturate | packet |
|---|---|---|---|
| slot reads | 20.30 | 27.86 | 27.34 |
| read-modify-write reads of partial writes | 19.80 | 28.15 | 27.23 |
| write-backs | 20.05 | 28.45 | 28.93 |
| scrub reads | 0.35 | 0.35 | 0.35 |
| fix reads | 0.15 | 0.21 | 0.85 |
| mailbox reads, read-modify-writes and full writes | 0.29 | 0.28 | 0.85 |
| reserved write-back slots left empty | 0.35 | 0.35 | 0.36 |
| idle, lost to the turnaround rule | 11.07 | 4.31 | 4.01 |
| idle, other requests present | 12.68 | 0.02 | 0.07 |
| idle, no request present | 4.96 | 0.00 | 0.00 |
| accesses per cycle | 67.7% | 94.8% | 95.1% |

A slot counts as lost to the turnaround rule when JUDGE found no eligible
head but would have found one without the rule, or when a full write in POP
held back a grant that was not a merge. The mix offered 19.80 M
partial-write words/s and 20.29 M read words/s, and every stream's served
words were within 0.16% of its offered words (0.2% at b8e4739). Every
offered word was served by the end of the drain.

## Figures against the derived ones

| Figure | Derived | b8e4739 | 5f91cf8 |
|---|---|---|---|
| efficiency at saturation | 74.9% (bar 70%) | 95.4% | 94.8% |
| slots lost to the turnaround rule at saturation | 15.8 M/s expected, 20.35 M/s at worst | 3.76 M/s at 29.0 M write-backs/s | 4.31 M/s at 28.45 M write-backs/s |
| accesses under the worst-case load | 60.7 M/s, 67.4% | 68.1% | 67.7% |
| longest interval between grants of a backlogged stream, mix | 57 cycles | 57 | 45 |
| same, saturate | 57 cycles | 71 | 129 |
| same, packet | 57 cycles | 72 | 53 |
| 65-word write, offer to last completion | 3,705 cycles (41.2 µs) | 2,245 cycles (24.94 µs) | 2,245 cycles (24.94 µs) |
| interval between scrub grants | 271 cycles | 266 | 265 |

The efficiency is far above the derived figure because round-robin grants
the eight write streams one after another. Their write-backs then follow
nine cycles later in one run, and only the cycle after the last one of a run
is lost. The derivation charged a lost slot to every write-back.

The 65-word figure is taken at the slot interface and leaves out the 1 µs of
receive path, admission and reply that Reply latency adds. Its bar, 65 x 57
cycles (`BUS_REPLY_BOUND`), is that of Reply latency as committed at both
commits. In the packet run of b8e4739 the fix queue held a request in 99.8%
of the samples and the mailbox in 99.4%, and each was granted about once a
round (3.16 and 3.10 M/s). At 5f91cf8 they share a position that sits out
every other pass, so each was granted at 0.85 M/s while it held a request in
99.9% and 99.4% of the samples.

## Streams at 5f91cf8

| Stream | mix: grants, M/s | mix: wait, head to grant | mix: completion | saturate: interval | packet: interval |
|---|---|---|---|---|---|
| write 0 | 2.54 | 43 | 236 | 114 | 31 |
| write 1 | 2.44 | 28 | 311 | 114 | 31 |
| write 2 | 2.43 | 23 | 409 | 44 | 31 |
| write 3 | 2.41 | 24 | 278 | 44 | 31 |
| write 4 | 2.65 | 24 | 254 | 44 | 31 |
| write 5 | 2.51 | 21 | 304 | 44 | 30 |
| write 6 | 2.32 | 22 | 325 | 35 | 51 |
| write 7 | 2.50 | 20 | 255 | 45 | 50 |
| read 0 | 2.43 | 32 | 330 | 57 | 51 |
| read 1 | 2.50 | 26 | 387 | 124 | 36 |
| read 2 | 2.55 | 26 | 261 | 124 | 31 |
| read 3 | 2.53 | 27 | 257 | 129 | 31 |
| read 4 | 2.63 | 27 | 315 | 129 | 53 |
| read 5 | 2.59 | 37 | 299 | 129 | 31 |
| read 6 | 2.55 | 30 | 268 | 129 | 32 |
| read 7 | 2.52 | 37 | 287 | 129 | 32 |

Times are in cycles. The wait runs from the first CMP cycle of a word at the
head of its skid FIFO to its grant, and the completion from its offer to its
write completion or read data at the queue. The interval is taken between
two grants of a stream whose next word was already at the head.

| Queue, peak in the mix at 5f91cf8 | Entries |
|---|---|
| write backlog, any stream | 23 |
| read backlog, any stream | 27 |
| skid FIFO, any channel | 8 of 8 |
| fix queue | 2 of 8 |
| hazard entries | 9 of 12 |
| credits out, all slots | 67 of 128 |

Every queue of the mix ended (mean of the last 1,000 cycles) at or below its
peak of the first half, on both commits.

## Service bar

Backlogged streams wait longer than the 57 cycles of Per-stream service.
From the saturation trace of 5f91cf8, with grants in order and `m` marking a
grant without an access of its own (a merge):

```
11 12 13 14 15 0 1 2 3 4 5 6 0m 1 2 3 4 5 6 7 8 0m 1 2 3 4 5 6 7 8 0m 1 2 ...
```

Read stream 11 waited 129 cycles there. Two causes were found:

- At b8e4739 a scrub grant set the round-robin pointer above the scrubber,
  so the streams between the previous grant and requester 16 lost their
  turn. Every interval above 57 cycles of its seed 1 saturation run, and 18
  of the 20 of its packet run, spans a scrub grant. 5f91cf8 no longer moves
  the pointer at a scrub.
- A write that merges into an entry takes no bus slot, so it is judged
  eligible while the write-back calendar holds back every head that reads.
  Its grant moves the pointer past those heads. Above, stream 0 merged at
  the end of six successive rounds, and streams 9 to 15 waited each time.
  This remains at 5f91cf8.

Seeds 2 to 4 were run at 5f91cf8 with `run_bus.sh` on the same build. The
mix passed on every seed.

| Seed | saturate: longest interval | packet: longest interval | packet: longest 65-word write |
|---|---|---|---|
| 1 | 129 | 53 | 2,245 |
| 2 | 112 | 441 | 2,297 |
| 3 | 58 | 53 | 2,031 |
| 4 | 75 | 55 | 2,297 |

In the 441 cycles of the longest wait in the packet run of seed 2, streams 3
to 6 took 230 of 253 grants. Stream 3 merged in every round, and after the
first rounds only streams 4 to 6 were granted between its merges. The write
reply bound of Reply latency rests on the round, so this run does not show
it either, although every 65-word write completed within 62% of it. The
finding is W15 of the design review, and the scheduler is not changed here.
At b8e4739, seeds 2 to 4 of the saturation run reached 70, 109 and 97
cycles.

A trial copy of 5f91cf8 in which the round-robin pointer stays where it is
at a merge grant (the enable gets `!(|(gnt[7:0] & arb_merge))`) waited at
most 51 cycles in the saturation run of seed 1, 56 in the packet run of
seed 2 and 61 in the saturation run of seed 2. The 61 cycles belong to a
read that also stalled on a hazard entry, and they still miss the 57-cycle
bar.
The trial was built in the bench's folder and is not part of any target.

## Weakened copies

The copies of 5f91cf8, each made by `weak_copy.py` from `rtl/`:

| Copy | Change in `swb_sched.v` | What it missed |
|---|---|---|
| idle | every grant holds back the next, no access after a write-back | mix: served 73 to 81% of offered words, backlogs grew to 1,343 words (47 bars); saturate: efficiency 51.8%; packet: 4,197 cycles against 3,705 |
| priority | the round-robin pointer is reset after every grant | mix: read 7 waited up to 1,018 cycles between grants (12 bars) |
| scrub | the scrubber takes its turn in the round instead of going first | saturate: 19 scrub grants in the run, the longest interval 181,922 cycles |
| credit | every write credit of a slot also goes to the next slot up | mix: credit errors from cycle 8 |
| merge | a read-modify-write keeps the bytes read from memory | mix: data check, first at cycle 679 (read of 0x40016) |

The report also failed a trace cut after 1,000 lines ("no END record") and
one with an unreadable bus record. At b8e4739 the idle copy reached 51.8%,
the priority copy 1,370 cycles and the merge copy failed the data check.

## CI target

`make bus-test` runs 50,000 cycles of the mix. From a fresh checkout of
b8e4739 it took 1 min 10 s of wall time with its build (two jobs) and passed
with 0 of 72 bars missed. At ee8d7c8, with the SRAM model of 7718a12, it
took 1 min 4 s and passed.

## Not run

- The flush handshake, slot, link and core resets, and variant B's read-only
  downlink slots.
- The queue's 64-byte overlap blocks (the bench checks words), the read
  buffer reservation and the host's own mailbox logic.
- Any `SRAM_RD_LATENCY` other than 6 and any `SLOT_STAGES` other than 2.
- The bounds of the shared-position derivation, which were not committed
  with 92e4388. The bars are still 57 and 3,705 cycles.
