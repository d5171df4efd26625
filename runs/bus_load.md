# Scheduler and SRAM path at the worst-case bus load

No earlier run loaded the scheduler with the worst case of the requirements,
because eight links bring about 51 M slots/s. We ran

```
scripts/run_commit.sh b8e4739 bus-load
scripts/run_commit.sh b8e4739 bus-load-bad
```

in Verilator 5.046 on seed 1. `bus-load` took 1 min 44 s with its build
and failed, because two of its three runs miss the service bar (below).
`bus-load-bad` took 4 min 53 s and passed, since every weakened copy misses
a bar.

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

| Run | Load | Result |
|---|---|---|
| mix | 8 write streams at 2.5 M partial-write words/s each (packets of 1 to 8 words, random masks and bases, one packet in 16 on 32 shared words), 8 read streams at 2.5 M words/s, flips on 1 read word in 128 | pass, 72 bars |
| saturate | every slot stream backlogged with the same mix | 8 of 19 bars missed (service) |
| packet | every write stream sends 65-word packets with partial masks, the next one offered when the last word of the previous has completed; reads backlogged, mailbox partial writes back to back, flips on half the read words | 5 of 20 bars missed (service) |

## Bus use

| Kind, M slots/s | mix | saturate | packet |
|---|---|---|---|
| slot reads | 19.91 | 27.32 | 22.48 |
| read-modify-write reads of partial writes | 20.13 | 28.68 | 24.30 |
| write-backs | 20.39 | 29.00 | 30.52 |
| scrub reads | 0.35 | 0.35 | 0.35 |
| fix reads | 0.16 | 0.23 | 3.16 |
| mailbox reads, read-modify-writes and full writes | 0.29 | 0.29 | 3.10 |
| reserved write-back slots left empty | 0.35 | 0.35 | 0.39 |
| idle, lost to the turnaround rule | 11.17 | 3.76 | 5.68 |
| idle, other requests present | 12.55 | 0.02 | 0.00 |
| idle, no request present | 4.68 | 0.00 | 0.00 |
| accesses per cycle | 68.1% | 95.4% | 93.2% |

A slot counts as lost to the turnaround rule when JUDGE found no eligible
head but would have found one without the rule, or when a full write in POP
held back a grant. The mix offered 20.14 M partial-write words/s and 19.91 M
read words/s, and every stream's served words were within 0.2% of its
offered words. Every offered word was served by the end of the drain.

## Figures against the derived ones

| Figure | Derived | Measured |
|---|---|---|
| efficiency at saturation | 74.9% (bar 70%) | 95.4% |
| slots lost to the turnaround rule at saturation | 15.8 M/s expected, 20.35 M/s at worst | 3.76 M/s at 29.0 M write-backs/s |
| bus busy under the worst-case load | 60.7 M accesses/s, 67.4% | 68.1% |
| longest interval between grants of a backlogged stream | 57 cycles | 57 (mix), 71 (saturate), 72 (packet) |
| 65-word write, offer to last completion | 3,705 cycles (41.2 µs) | 2,245 cycles (24.94 µs) |
| interval between scrub grants | 271 cycles | 266 cycles |

The efficiency is far above the derived figure because round-robin grants
the eight write streams one after another. Their write-backs then follow
nine cycles later in one run, and only the cycle after the last one of a run
is lost. The derivation charged a lost slot to every write-back.

In the packet run the fix queue held a request in 99.8% of the samples and
the mailbox in 99.4%, and each was granted about once a round (3.16 and
3.10 M/s against 2.81 to 3.16 M words/s a stream). The 65-word figure is
taken at the slot interface and leaves out the 1 µs of receive path,
admission and reply that Reply latency adds. Its bar, 65 x 57 cycles, is
that of Reply latency as it stands at b8e4739 (`BUS_REPLY_BOUND`).

## Streams

| Stream | mix: grants, M/s | mix: wait, head to grant | mix: completion | saturate: interval | packet: interval |
|---|---|---|---|---|---|
| write 0 | 2.35 | 28 | 207 | 52 | 38 |
| write 1 | 2.51 | 25 | 250 | 52 | 38 |
| write 2 | 2.56 | 24 | 281 | 35 | 36 |
| write 3 | 2.55 | 24 | 297 | 41 | 45 |
| write 4 | 2.55 | 21 | 418 | 41 | 46 |
| write 5 | 2.50 | 23 | 290 | 42 | 48 |
| write 6 | 2.54 | 26 | 386 | 51 | 57 |
| write 7 | 2.58 | 35 | 345 | 43 | 56 |
| read 0 | 2.47 | 35 | 245 | 61 | 56 |
| read 1 | 2.54 | 34 | 259 | 64 | 56 |
| read 2 | 2.44 | 32 | 247 | 64 | 60 |
| read 3 | 2.57 | 47 | 372 | 65 | 57 |
| read 4 | 2.63 | 40 | 268 | 66 | 72 |
| read 5 | 2.42 | 48 | 384 | 66 | 72 |
| read 6 | 2.33 | 40 | 332 | 68 | 72 |
| read 7 | 2.51 | 55 | 443 | 71 | 72 |

Times are in cycles. The wait runs from the first CMP cycle of a word at the
head of its skid FIFO to its grant, and the completion from its offer to its
write completion or read data at the queue. The interval is taken between
two grants of a stream whose next word was already at the head.

| Queue, peak in the mix | Entries |
|---|---|
| write backlog, any stream | 23 |
| read backlog, any stream | 25 |
| skid FIFO, any channel | 8 of 8 |
| fix queue | 2 of 8 |
| hazard entries | 9 of 12 |
| credits out, all slots | 71 of 128 |

Every queue of the mix ended (mean of the last 1,000 cycles) at or below its
peak of the first half.

## Service bar

The saturation and packet runs miss the 57-cycle bound of Per-stream
service. From the saturation trace, with grants as cycle:requester:

```
96946:9 96947:10 96948:11 ... 96960:7 96961:8 96963:0 96971:1 ... 96979:9 96980:0 96988:1
```

That is seed 3, where read streams 10 to 15 waited 109 cycles. Two causes
were found in the traces:

- A scrub grant sets the round-robin pointer above the scrubber, so the
  streams between the previous grant and requester 16 lose their turn. Every
  interval above 57 cycles of the seed 1 saturation run, and 18 of the 20 of
  its packet run, spans a scrub grant.
- A write that merges into an entry takes no bus slot, so it is judged
  eligible while the write-back calendar holds back every head that reads.
  Its grant moves the pointer past those heads. Above, stream 0 merged in
  the write-back run at the end of five successive rounds.

The saturation run alone was repeated with `run_bus.sh` on the same build
for seeds 2 to 4. The longest intervals were 70, 109 and 97 cycles. The
write reply bound of Reply latency rests on the 57 cycles, so it is not
shown by this run either, although the measured packets stayed at 61% of it.
The finding is W15 of the design review, and the scheduler is not changed
here.

## Weakened copies

| Copy | Change in `swb_sched.v` | mix | saturate |
|---|---|---|---|
| idle | every grant holds back the next, no access after a write-back | served 74 to 80% of offered, backlogs grow to 1,355 words, intervals to 118 cycles (49 bars) | efficiency 51.8% |
| priority | the round-robin pointer is reset after every grant | read 7 waits up to 1,370 cycles (12 bars) | efficiency 93.8%, the service bar alone |
| merge | a read-modify-write keeps the bytes read from memory | data check fails (first at cycle 667, read of 0x40016) | data check fails |

## CI target

`make bus-test` runs 50,000 cycles of the mix. From a fresh checkout of
b8e4739 it took 1 min 10 s of wall time with its build (two jobs) and passed
with 0 of 72 bars missed.

## Not run

- One seed for the full runs. Seeds 2 to 4 ran the saturation only.
- The flush handshake, slot, link and core resets, and variant B's read-only
  downlink slots.
- The queue's 64-byte overlap blocks (the bench checks words), the read
  buffer reservation and the host's own mailbox logic.
- Any `SRAM_RD_LATENCY` other than 6 and any `SLOT_STAGES` other than 2.
