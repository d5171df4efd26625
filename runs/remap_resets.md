# Remap under full load with resets, and the downlink release

## Downlinks held until the release

Before this change the downlink engines of variant B took only `rst_unit`,
so a start written after `init_done` and before `REMAP_CONTROL` bit 1 ran.
`swb_top` now gives each engine `rst_engine`, a copy of the slot's reset
registered with the inverted release, and the emulator ignores such a start
as well. The new scenario `dl_release` starts both engines in the host's
setup frames, reads them 40 µs later and only then releases the links.

Seed 1, Verilator, `python3 tests/run_top.py run --variant B --scenario
dl_release`, once on the RTL of 3a660a2 and once with the change:

```
SPI: ERROR register 0201 read 00000002, expected 00000000
SPI: ERROR register 0211 read 00000002, expected 00000000
SPI: ERROR register 0003 read 00090000, expected 00000000
  dl.read_range: 2 failed, 0 passed
  dl.frame_extra: 2 failed, 0 passed
```

| RTL | dl_release | vb-top (17 scenarios) |
|---|---|---|
| 3a660a2 | fails, 3 bench errors and 12 checker failures | not run |
| with `rst_engine` | pass, 14,633 checks | 17 of 17 pass |

On the old RTL each engine read the zero word at its block and completed
an empty block (`DL_STATUS` 0x02, `IRQ_STATUS` bits 16 and 19).
`make remap-test` passes 10 of 10 on the new RTL and `make lint` is clean.

## Core reset inside a copy, scheduler alone

`sched_remap_cut` offers 15 copies of one word and asserts the core reset 1
to 15 cycles after each grant. The testbench takes the commit from the
pins, because it does not watch the scheduler in reset, and expects the
table to commit exactly when the copy's write-back reached them.

```
tb_sched tests/cases/sched_remap_cut.txt: 15 copies, 7 commits, 6 retired, 0 marked, 0 refused, 0 loads, 0 copies with merges, 8 cut
PASS replay build/sched_full/sim/sched_remap_cut.trc: 990 checks passed
```

Resets up to cycle 8 after the grant cut the copy, and from cycle 9 on it
had committed. The first run stopped on `rd_valid does not follow the read`,
because the testbench's SRAM model kept its read valid pipeline through the
reset. `swb_sram_core` clears that pipeline at the core reset, and the model
now does the same. The replay of a case with `copycut` runs with the
asynchronous reset rules of the top-level checker.

Two copies of `swb_sched.v` fail the case: one whose table commits in the
reset cycle (`table_commit` without `!rst`, 6 errors, the first a table
entry in use that should be free) and the V2 plant, whose core reset clears
the table (8 errors). `make sched-test` passes.

## Full load with resets in copies

`remap_load_resets` and `remap_load_resets_b` place a soft reset, a PLL 1
lock loss and a device reset 2.5 µs, -0.2 µs and -0.5 µs from the read of
a train of six counted words (seed 1, Verilator, `python3 tests/run_top.py
run --scenario remap_load_resets`, and `--variant B` for the twin). The
checker's closing line gives what each reset met, for example (A):

```
trace: 12170 partial writes, 20 full writes, 0 merges, 3070 scrubs, 70 fixes, 14 copies, 174 corrected and 0 uncorrectable decodes, 0 refused accesses, 3 core resets; copies at the resets: core reset at trace line 25635: 4 waiting, none in flight, core reset at trace line 36128: 1 waiting, none in flight, device reset at trace line 46181: 3 waiting, none in flight
```

The generator's timeline drifts from the bench after the first reset, so
the first runs missed the trains. Checker failures of A and B and the
copies that the resets met:

| Run | Soft reset | PLL 1 loss | Device reset | Failures (A / B) |
|---|---|---|---|---|
| device reset first, lead 2.5 µs | none | none | 3 waiting (A) | 10 / bench error |
| the same, trains' link started after the early copy | none | none | none | 7 / 6 |
| soft, PLL 1 and device in that order, lead 2.5 µs | 5 waiting (A), 4 (B) | none | none | 3 / 2 |
| leads from that trace | 4 (A), 5 (B) | 1 (A), 1 and one in flight (B) | 3 (A), 2 and one in flight (B) | 2 / 0 |
| trains' link reads after the device reset, policy written 12 µs after a core reset | as above | as above | as above | 0 / 0 |

The last row passes with 646,011 checks in A and 498,541 in B, 2,653 and
2,648 µs simulated, 14 and 11 copies. In the third run the PLL 1 loss came
91 cycles after the last commit of its train and the device reset 222
cycles after, which set the later leads. The failures that were not about
the trains:

- The readout of the first run came before the early word was copied,
  because the trains' link did not wait for it.
- `reset.spi_not_ready`, when no frame of the host overlapped a reset. The
  frames before the device reset's poll now reach 30 µs past it, and a
  scratch train runs across the lock loss.
- `reset.first_access` for the trains' link, which sent nothing after the
  device reset. It now reads a word there.
- `remap.policy_timing`, when the host's write of `REMAP_CONTROL` 3 after
  the soft reset came 1.7 µs after a counted decode. The write now follows
  the reset by 12 µs, while the links are still down. Another seed can
  meet the same race.
- The first two orders put the soft reset 28 µs before the lock loss, so
  the first command after it was cut (`reset.first_access` on seven links).

The bad copy V2 of `make remap-plant` (the core reset clears the table)
fails `remap_load_resets` in the checker with 18 of 646,006 checks, seed 1
with the builder of 4d077ba:

```
FAIL remap.write_back_target: line 35951: 00f8e shows physical word ffff0, the table gives ffff3
  remap.commit: 6 failed, 8 passed
  remap.write_back_target: 6 failed, 12252 passed
  pairing.access: 5 failed, 51604 passed
  image.words: 1 failed, 0 passed
```

## Release size

`--long` (eight words a train, ten stuck words, 40,000 characters a link)
first failed both variants on two checks. Both were faults of the
scenario or the checker, not of the RTL:

- `order.sram_matches_global_order` on the early word. The scrubber read
  spare 0 after the device reset before any link wrote the word, and the
  bench leaves the spares out of its initialisation. The trains' link now
  writes the early word soon after the restore.
- `edac.corrected` (70 against 75 in A, 54 against 59 in B). Words whose
  copies a reset cut stay corrected, and the scrubber went on counting them
  after the final read. The host now stops the scrubber 5 µs before its
  final reads.
- Then `order.read_complete` in A: the device reset came while the train's
  eight-word read was issuing, after 4 words. The checker required every
  read that issued a word to issue all of them, although a core reset drops
  the words that have not issued. It now accepts a prefix when the reset
  that puts the command at risk is a core reset, and a unit test shows that
  the same prefix still fails at a link reset.

| Run (seed 1) | A | B |
|---|---|---|
| short, after these changes | pass, 636,875 checks | pass, 489,388 checks |
| release size, before | 2 failures | 2 failures |
| release size, after | pass, 1,392,469 checks, 4,001 µs (checker run again on the same files) | pass, 1,032,157 checks, 4,027 µs |

At release size the soft reset, the PLL 1 loss and the device reset met 5,
3 and no waiting copies in A, and 6, 4 and 6 waiting copies with one in
flight at the device reset in B.

No copy was in flight at a reset in A, and the soft reset never meets one
in flight by design, since it lets granted entries finish.

## Not run

- Seeds other than 1, Icarus and the netlist.
- `make remap-long` as a whole. The two new scenarios were run at release
  size one by one.
- `make remap-plant` and the variant A scenarios of `make top-ci`.

## Resets at a copy, release size

Seed 1, Verilator, `python3 tests/run_top.py --build build/top ci --long
--scenario remap_load_resets` and the same with `--variant B --scenario
remap_load_resets_b`. On the tree of 625af59 variant A failed at the device
reset:

```
832910 ns: TOP: ERROR device reset: 0 of 1 copy grants seen from 817905 ns within 15000 ns
```

The trains were eight words long at that size, which is the number of
candidates that the policy tracks. We fed the trace of the failed run to the
checker's policy prediction and printed the candidates at every decode of a
train word. Word 0x002bf of the shared area was tracked at count 2 through
the whole third train, so each new train word replaced the oldest train
word, which was at count 1. No word of the third train reached its third
count, and the train asked for no copy. The same eviction had cost the first
word of the first two trains (0x00f88 and 0x00f90) its copy. We ran the
checker on a copy of the run with a device reset line added to
`copy_resets.rx`. It found no copy missing or unexpected, so the RTL's
copies followed the prediction, and its other failures came from the added
reset that the trace does not have.
A short train is six words and fits beside two tracked words.

The trains are now six words at both sizes (de39d01). The builder refuses
a train that leaves fewer than two of the eight candidates free, and two
model walks in `tests/test_remap_scenarios.py` play a train beside one word
tracked at count 2: six words ask for six copies, eight ask for none.

With six-word trains variant B missed the soft reset instead. The first
train's copies ran from 494.4 µs to 496.0 µs and the bench's window opened
at 496,305 ns. The trains' link ran 0.9 to 2.4 µs ahead of the generator's
estimate of its marks in these runs (the first train read of the failed A
run came at 497,487 ns against an estimate of 499,605 ns). The old window, which opened
3 µs before the estimated reset, had caught only the last of eight copies
in the earlier runs. Every placed reset now looks for a grant from 6 µs
before its estimate, and the soft reset's frame starts 3.5 µs before the
train's mark instead of 2.5 µs after it, so that the host reaches its held edge
before the copies are due (fa9a04d).

| Run (seed 1) | 625af59 | de39d01 | fa9a04d |
|---|---|---|---|
| A, release size | bench error, no grant for the device reset | 1 of 1,386,032 failed (`remap.policy_timing`) | pass, 1,386,313 checks, 214 s |
| B, release size | pass, 1,033,706 checks | bench error, no grant for the soft reset | pass, 1,037,478 checks, 165 s |
| A, short | pass, 635,232 checks | not run | pass, 635,611 checks, 120 s |
| B, short | pass, 488,538 checks | not run | pass, 486,553 checks, 88 s |

The `remap.policy_timing` failure at de39d01 was the host's write of
`REMAP_CONTROL` after the PLL 1 lock loss ending 21 ns after a counted
decode of word 0x00350 of the shared area, whose order the checker cannot
know. It came from where the frames fell that time and did not recur at
fa9a04d, which moves the host's frames. Nothing in the scenario keeps the
decodes of the shared stuck words 2 µs away from the host's policy writes.

At fa9a04d at release size the soft request came 44 ns after a grant with
the copy in flight in both variants. The lock loss and the device reset
each came 20 ns after a grant with one copy in flight, and 4 and 4 copies
waiting in A, 3 and 5 in B.

`make remap-test` at fa9a04d passed 14 of 14 cases in 11 min 56 s with
two jobs. `make remap-placement-plant` at fa9a04d still fails the misplaced resets
as it must (3 of 635,418 checks, all `remap.reset_cut_copy`).

Not run for this change: seeds other than 1, `make remap-long` as a whole,
`make remap-plant`, Icarus and the netlist.
