# Variant A under full load

We ran the full-load scenarios of the top-level testbench with

```
make top-load
```

at commit 586c679, whose RTL is that of 8814f57, in Verilator 5.046 on seed 1.
The target ran seven scenarios four at a time and then the two reset sweeps
of 14 steps each. It took 11 min 4 s of wall time and exited with an error, because
`load_long` and `load_queue` miss the credit stall bar (below).

The runs cut the power-up initialisation with `INIT_WORDS` to 16,384 words
(4,096 in the reset sweeps), and all but `load_built` shorten
`SCRUB_INTERVAL` to 64 cycles so that the scrubber shows within the run.
`load_built` keeps the 256 cycles of the design as built.

## Scenarios

| Scenario | Simulated | Simulation wall time | Checks passed | Result |
|---|---|---|---|---|
| load | 2,466 µs | 82 s | 792,633 | pass |
| load_built | 2,466 µs | 70 s | 770,669 | pass |
| load_hold | 2,533 µs | 81 s | 793,781 | pass |
| load_drop | 3,140 µs | 103 s | 1,012,892 | pass |
| load_flips | 2,794 µs | 99 s | 800,857 | pass |
| load_long | 2,790 µs | 91 s | 848,851 | miss: credit stall, rate share |
| load_queue | 646 µs | 19 s | 47,296 | miss: credit stall |
| load_reset_device, 14 steps | 1,528 µs each | 36 to 52 s | 394,579 to 394,779 | pass |
| load_reset_soft, 14 steps | 1,372 µs each | 34 to 47 s | 370,102 to 370,505 | pass |

In every run the checker compared every reply byte with the model, as in the
CI scenarios. The load window of `load` was 1,240 µs long.

## Bars

Figures of `load` (from `bars.txt` of its run directory), and the worst of
the other passing scenarios.

| Figure | Bar | load | worst elsewhere |
|---|---|---|---|
| N-Char rate, each link and direction | | 190.4 to 190.5 Mb/s | 175.5 Mb/s (`load_hold` link 3, its own pause) |
| share of the free line bits, whole window | at least 98% | 99.99% | 99.99% |
| share, worst 100 µs | at least 98% | 99.95% | 99.75% (`load_hold` link 3, return) |
| longest credit stall | 2 µs | 0 | 0 |
| longest gap inside a reply | 2 µs | 0.07 µs | 0.16 µs (`load_hold` link 3) |
| reply latency | 40 µs | 1.97 µs | 5.17 µs (`load_drop` link 0, after its restart) |
| write reply latency | 34 µs | 0.33 µs | 0.57 µs |
| SRAM bus busy | at most 70% | 56.5% | 56.5% |
| longest scrub interval | `SCRUB_INTERVAL` + 15 | 67 of 79 cycles | 258 of 271 (`load_built`) |
| scrub pass | 10 s | 0.75 s | 2.98 s (`load_built`) |
| stall of another link at a drop | 50 µs | | 0.07 µs (`load_drop`) |
| restart after a drop | 40 µs | | 21.4 µs, both drops |

The bus of `load` was 20.4% reads, 34.4% read-modify-writes (reads and
write-backs), 1.6% scrubs, 0.2% full writes (the 64-byte data writes of the
flag pairs) and 43.5% idle. That is 51 M slots/s against the 60 M of the worst
case in the requirements, which eight links cannot bring (see the
specification, Link rate).

The write reply latency stays small because under full load every write
reply waits behind an earlier reply, and the interval then starts at the end
of that reply. Counted from the end of the write command alone, write replies
took up to 109 µs in `load`. The 34 µs bound of the specification is
therefore not stressed by these runs.

In `load_hold` link 3 gave no credit for 100 µs. The gap inside its reply was
97.4 µs of plain time but 0.16 µs on the ready clock, so the pause was not
charged to the bridge.

## Drop under load

In `load_drop` link 0 dropped twice, once inside a masked write after 200
bytes and once after 8,000 characters of the reply to a 65,535-byte read. It
was in Run again 21.4 µs after each drop with no SPI access. The checker found
one dropped-packet entry in the error log and in `PORT_ERRORS`, all 63
accepted writes of link 0 issued whole, and the other seven links never
stalled longer than 0.07 µs.

## Flips under load

`load_flips` put 12 single and 6 double flips into shared words under load.
All 12 singles were met as corrected (by slot reads, by partial writes and by
one scrub) and none was left in the final image. All 6 doubles were met as
uncorrectable and never returned as good data. The trace held 18 corrected and
47 uncorrectable decodes, equal to `EDAC_CORRECTED` and `EDAC_UNCORRECTABLE`,
and 24 read replies ended with trailer 0x10 and EEP.

## Resets against the write-back pipeline

The sweep moved `rst_n` in 12 ns steps from 200 µs after the load started
(the offset column is the part added by the step).
For every read-modify-write whose write-back had not reached the pins, the
checker gives the SRAM clocks from its read at the pins to the fall of
`rst_n` (a negative figure is a read still inside the FPGA).

| Step | Offset | Open read-modify-writes |
|---|---|---|
| 1 | 12 ns | 1.5 6.5 |
| 2 | 24 ns | -2.4 2.6 7.6 |
| 3 | 36 ns | -1.3 3.7 8.7 |
| 4 | 48 ns | -0.3 4.7 |
| 5 | 60 ns | 0.8 5.8 |
| 6 | 72 ns | 1.9 6.9 |
| 7 | 84 ns | -2.0 3.0 8.0 |
| 8 | 96 ns | -0.9 4.1 |
| 9 | 108 ns | 0.1 5.1 |
| 10 | 120 ns | 1.2 6.2 |
| 11 | 132 ns | 2.3 7.3 |
| 12 | 144 ns | -1.6 3.4 8.4 |
| 13 | 156 ns | -0.5 4.5 |
| 14 | 168 ns | 0.5 5.5 |

Across the 14 resets the open entries were cut at every clock from 2 before
their read to 8 after it. None was cut in the last clock before its
write-back (9). In every run the write data at the pins equalled the trace's
word, the memory was initialised again, every link was up within 40 µs, and
the first command on each link and the first SPI access after the reset were
served whole. A soft reset waits for the scheduler to drain, so it never left
an entry open, and memory was kept and checked word by word.

## Credit stall behind a long read

`load_long` is `load` with reads of up to 4 KB and 3,000 characters of reply
asked for ahead. It misses:

```
FAIL bar.credit_stall: link 4: 60.50 us, bar <= 2
FAIL bar.rate_share_100us: link 4 forward: 39.58 %, bar >= 98
```

The forward rate fell to between 179.8 and 186.5 Mb/s. The smallest case is
`load_queue`: one link sends a 4 KB read and then 64 one-word masked writes
back to back, and the bridge withholds credit for 86.4 µs. The port's reply
queue holds 16 replies (`reply_space` in `swb_port.v`), and replies leave in
command order, so the 16 write replies behind the 215 µs read reply fill it.
The port then stops reading, the receive FIFO fills and credit stops until the
read reply has entered the transmit FIFO. We did not change the RTL. A deeper
reply queue, or write replies that can wait as counts rather than entries,
would be needed to meet the bar with long reads.

## Bad inputs

`make top-load-bad` ran `load` on two copies of the design made by
`tb/top/slow_copy.py` at b452774 (7 min 39 s, exit 0), checked again with the
checker of 586c679.

| Copy | Result |
|---|---|
| `grant8`, one grant in eight cycles | 31 of 32 rate bars missed (shares from 0 to 78%), credit stalls of 63 to 2,305 µs on every link, reply gaps up to 692 µs on 7 links, reply latency up to 2,317 µs on 6 links, write reply latency up to 42 µs on 4 links. Bus 17.6% busy |
| `stream8`, each requester once in eight cycles | every load bar met. A link needs at most 2.4 M words/s of its stream and the copy still gives 11.25 M. The run failed only on SPI status, because the slower initialisation outlasted the setup frames |

So the rate bars catch a scheduler that is slow overall but not one that only
slows each stream, which the specification's per-stream margin predicts. The
bus, scrub and drop bars were seen to fail on hand-made inputs in
`tests/test_model_load.py`, and the drop stall bar also failed once in a run
of an earlier version of `load_drop` with 4 KB reads (50.98 µs on link 6, the
same reply queue cause).

## Seed 2

We ran `load`, `load_hold`, `load_drop` and `load_flips` on seed 2 at
b452774, whose bench and scenarios are those of 586c679
(`python3 tests/run_top.py ci --jobs 4 --seed 2` with the four scenarios,
1 min 54 s), and checked the outputs again with the checker of 586c679. `load`, `load_drop` and `load_flips` passed with the
same figures as seed 1 within 0.1 Mb/s (reply latency at most 5.64 µs, 12 of
12 singles corrected, 6 of 6 doubles uncorrectable). `load_hold` failed once:

```
FAIL bar.rate_share_100us: link 3 return: 96.25 %, bar >= 98
```

The window was the 100 µs in which link 3 withheld credit. Its ready time was
about 5 µs, and 0.19 µs of it passed while the bridge took up the reply again
after the first FCT. The node's own pause had also stopped its commands, so
the return line found no reply owed when it resumed, and the latency of the
next reply counted as return time. Both belong to the node, not the bridge,
so we changed the measurement, not the bar: a window is judged only if the
node was ready for at least half of it, and the latency of a reply whose
command found the link owing nothing counts only against the latency bar.
The specification's Link rate subsection states both rules.

| Run | Worst 100 µs return share, link 3, before | After |
|---|---|---|
| `load_hold` seed 1 | 98.80% | 99.75% |
| `load_hold` seed 2 | 96.25% (miss) | 99.75% |

Every other figure of the seed 1 and 2 runs is unchanged, and `load_long`,
`load_queue` and `grant8` still miss their rate bars.

## Rerun at 7c199f5

Since 586c679 the scheduler grants a stream every fourth cycle and the
scrubber every fifth (its POP stage), presents no read in the cycle after a
write (e9a1dda), the core reset reaches every unit through synchronous copies,
and the port holds 256 replies instead of 16 (99ddbc4). The bench followed:

- The setup SPI frames had come at 0.84 ms, before a 16,384-word
  initialisation ends at 0.91 ms. The host now polls `STATUS` for the
  initialised bit from 20 µs after the expected end and sends the setup
  frames after it, and the checker places later frames from the logged end
  of the poll.
- The generator, the emulator and the reset checks take five cycles an
  initialisation word from one constant (they had 3 and 4).
- Every run passes `+sram_turnaround_check`. The bench counts
  `turnaround_reads` as errors and the runner fails a log with a `WARNING`.
- `slow_copy.py` patches the current judge line of the scheduler.
- The reset sweeps start 150 µs after the traffic mark instead of 200 µs.
  With the initialisation timed right, 200 µs fell after the last write of
  the first phase, and at a8e7b70 none of the 14 device reset steps cut a
  read-modify-write.

We ran on an export of 7c199f5 in Verilator 5.046, seed 1, with
`SWB_TOP_BUILD` in our own folder:

```
make top-load-sweep LOAD_JOBS=3                     11 min 21 s, 28 passed
python3 tests/run_top.py ci --jobs 4 --seed 1 \
  --scenario load ... --scenario load_queue          4 min 43 s, 6 passed, 1 failed
make top-ci                                          15 passed
make vb-top                                          3 passed
make top-load-bad                                    exit 0
```

The second line is the first command of `make top-load`, run apart from the
sweep. The same set at a8e7b70 (turnaround rule in, 16-entry reply queue)
took 12 min 31 s for `make top-load`.

| Scenario | Simulated | Simulation wall time | Checks passed | Result |
|---|---|---|---|---|
| load | 2,921 µs | 63 s | 797,252 | pass |
| load_built | 2,921 µs | 85 s | 771,824 | pass |
| load_hold | 2,988 µs | 78 s | 798,372 | pass |
| load_drop | 3,595 µs | 115 s | 1,017,479 | pass |
| load_flips | 3,249 µs | 92 s | 805,452, 5 failed | miss: write status |
| load_long | 3,245 µs | 93 s | 853,485 | pass |
| load_queue | 760 µs | 26 s | 48,459 | pass |
| load_reset_device, 14 steps | 1,763 µs each | 39 to 58 s | 397,116 to 397,371 | pass |
| load_reset_soft, 14 steps | 1,493 µs each | 39 to 58 s | 373,007 to 373,202 | pass |

Every bar is met in every scenario. The worst figure of each bar, and its
link where it is not the same on all:

| Bar | Limit | load | load_built | load_hold | load_drop | load_flips | load_long | load_queue |
|---|---|---|---|---|---|---|---|---|
| load window | ≥ 1,000 µs | 1,240 | 1,240 | 1,250 | 1,657 | 1,241 | 1,245 | |
| N-Char rate (Mb/s) | | 190.4 | 190.4 | 175.5 (3, own pause) | 190.4 | 190.4 | 189.9 | |
| share, whole window | ≥ 98% | 99.99 | 99.99 | 99.99 | 99.99 | 99.99 | 100.0 | |
| share, worst 100 µs | ≥ 98% | 99.95 | 99.95 | 99.81 (3, return) | 99.95 | 99.95 | 99.95 | |
| credit stall | ≤ 2 µs | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| gap inside a reply | ≤ 2 µs | 0.07 | 0.07 | 0.16 (3) | 0.07 | 0.07 | 0.07 | 0.07 |
| reply latency | ≤ 40 µs | 1.98 | 1.84 | 1.98 | 5.81 (0) | 2.10 | 1.98 | 1.25 |
| write reply latency | ≤ 34 µs | 0.37 | 0.37 | 0.58 | 5.81 (0) | 0.60 | 0.58 | 0.05 |
| SRAM bus busy | ≤ 70% | 56.5 | 55.4 | 55.7 | 55.2 | 56.6 | 59.9 | |
| scrub interval (cycles) | ≤ interval + 15 | 75 of 79 | 262 of 271 | 75 of 79 | 74 of 79 | 78 of 79 | 74 of 79 | |
| scrub pass | ≤ 10 s | 0.75 s | 2.98 s | 0.75 s | 0.75 s | 0.75 s | 0.75 s | |
| other link at a drop | ≤ 50 µs | | | | 0.07 | | | |
| restart after a drop | ≤ 40 µs | | | | 21.4, 21.4 | | | |

In `load_drop` link 0 dropped twice, the long read was cut after 8,000
bytes and none of its 63 accepted writes was lost. In `load_flips` 12 of 12
singles were met as corrected and 6 of 6 doubles as uncorrectable, with 18
corrected and 39 uncorrectable decodes in the trace and 20 read replies ended
with trailer 0x10 and EEP.

The 256-entry reply queue removes the credit stall behind a long read:

| Figure | 586c679 | 7c199f5 |
|---|---|---|
| `load_long` longest credit stall | 60.50 µs (link 4) | 0 |
| `load_long` worst 100 µs forward share | 39.58% (link 4) | 99.95% |
| `load_queue` credit stall | 86.4 µs | 0 |
| `load` longest scrub interval | 67 cycles | 75 cycles |

The scrub interval grew with the POP stage and the turnaround rule (75 in
`load` at a8e7b70 already, with the 16-entry queue). At 78 cycles in
`load_flips` it is within one cycle of its bar, so the 15-cycle wait of the
specification now has almost no margin under load.

On seed 2 (`python3 tests/run_top.py ci --jobs 4 --seed 2` with the seven
scenarios, 3 min 39 s) every bar is met again: worst 100 µs share 99.79%
(`load_hold`, link 3), no credit stall, reply latency at most 7.17 µs (the
dropped link of `load_drop`), bus at most 59.7% busy, scrub grants at most 74
cycles apart. `load_flips` fails there too, on three write replies.

### Write status lost under flips

`load_flips` fails at 7c199f5 and passed at a8e7b70 with the same stimulus and
trace counts:

```
FAIL reply.bytes: link0.rx line 121: reply differs from the expected one at byte 3 (00, expected 10)
FAIL reply.bytes: link1.rx line 108: reply differs from the expected one at byte 3 (00, expected 10)
FAIL reply.bytes: link2.rx line 78: reply differs from the expected one at byte 3 (00, expected 10)
  reply.bytes: 5 failed, 1117 passed
```

All five are write replies (10 bytes) whose status is success where the
read of a read-modify-write met an uncorrectable word, so the node is told
that a write into a bad word succeeded. The change between the two commits is
99ddbc4 (reply queue of 256 entries, write tags freed at completion). `make
top-ci`, whose `flips` case has no partial write into a double flip, passes.
We did not change the RTL, and `load_flips` stays a listed miss.

### Turnaround check

With `+sram_turnaround_check` 16 of the 18 CI runs failed at 925366a, whose
scheduler (82c4295) had no turnaround rule, and all 18 pass at a8e7b70 and
7c199f5. The
checker passed all of them, so the count of reads presented in the cycle after
a write was the only failure.

| Run | 925366a | a8e7b70 |
|---|---|---|
| smoke, traffic, flag, same_word, read_clear | 20, 237, 4, 24, 5 | 0 |
| drop, flips, flip_merge, errors, resets | 155, 0, 0, 1, 80 | 0 |
| reset_device, reset_pll1, reset_pll2, reset_link, reset_slot | 339, 352, 339, 340, 346 | 0 |
| dl_block, dl_stop, dl_error (variant B) | 10, 7, 15 | 0 |

### Resets against the write-back pipeline

Open read-modify-writes at the fall of `rst_n`, in SRAM clocks from the read
at the pins, with the sweep from 150 µs:

| Step | Offset | Open read-modify-writes |
|---|---|---|
| 1 | 12 ns | -0.8 0.2 6.2 7.2 |
| 2 | 24 ns | 0.3 1.3 7.3 8.3 |
| 3 | 36 ns | 1.3 2.3 8.3 |
| 4 | 48 ns | -3.6 2.4 3.4 |
| 5 | 60 ns | -3.5 -2.5 3.5 4.5 |
| 6 | 72 ns | -2.4 -1.4 4.6 5.6 |
| 7 | 84 ns | -1.3 -0.3 5.7 6.7 |
| 8 | 96 ns | -4.3 -0.3 0.7 6.7 7.7 |
| 9 | 108 ns | -4.2 -3.2 0.8 1.8 7.8 8.8 |
| 10 | 120 ns | -4.1 -3.1 -2.1 1.9 2.9 8.9 |
| 11 | 132 ns | -3.0 -2.0 -1.0 3.0 4.0 |
| 12 | 144 ns | -1.9 -0.9 0.1 4.1 5.1 |
| 13 | 156 ns | -0.9 0.1 1.1 5.1 6.1 |
| 14 | 168 ns | 0.2 1.2 2.2 6.2 7.2 |

The resets cut entries from 4.3 clocks before their read to 8.9 clocks after
it. Steps 2, 3, 9 and 10 cut an entry in the last clock before its write-back
(9), which the sweep at 586c679 never reached. All 14 runs passed the reset
checks, and the soft reset left no entry open in any step.

### Bad inputs

`make top-load-bad` at 7c199f5 (8 min 43 s, exit 0), and at a8e7b70 (7 min
37 s, exit 0):

| Copy | 7c199f5 | a8e7b70 |
|---|---|---|
| `grant8`, rate bars missed | 29 of 32 (shares 0 to 70.5%) | 31 of 32 |
| `grant8`, credit stall | up to 2,249.7 µs, 7 links | 62.6 to 2,304.7 µs, 8 links |
| `grant8`, gap inside a reply | up to 701.6 µs, 7 links | up to 691.6 µs, 7 links |
| `grant8`, reply latency | up to 2,381.8 µs, 6 links | up to 2,317.0 µs, 6 links |
| `grant8`, write reply latency | up to 41.3 µs, 4 links | up to 42.3 µs, 4 links |
| `grant8`, bus busy | 17.6% | 17.6% |
| `stream8` | every check passed | every check passed |

Both copies initialise at eight cycles a word (1.46 ms), and the host polled
`STATUS` 158 times before the setup frames. At 586c679 `stream8` had failed on
SPI status for this reason, and now it passes whole.

## Not run or not checked

- Seed 2 of the sweeps and seeds above 2 at 7c199f5, and Icarus, coverage
  and the netlist for all scenarios. The turnaround check exists in RTL runs
  only.
- A full initialisation of 1,048,576 words (58.25 ms) before the load.
- PLL lock losses, link disable and slot reset under full load.
- The 34 µs write reply bound, which the load never approached.
- A read longer than 4 KB under full load, whose stall the specification
  leaves as a miss.
- `load_flips` at 7c199f5 fails on five write statuses (above), a miss of the
  design that stays listed.

## Write status after a read reply, fixed in 68bba29

The five write replies of `load_flips` that carried 0x00 for a partial write
into a double flip lost their status in the port. Since 99ddbc4 the reply
builder loads `write_query` from bits 11:3 of every entry it decodes, but only
a write entry holds an order number there. A read entry holds the low nine
bits of its length and a status entry holds zero. The queue pops the head of
`failed_order` as stale once `write_query` is 1 to 255 ahead of it, so a read
reply whose length lay just ahead of a failed write removed that failure
before the port reached the write. A status reply does the same once the
order numbers pass 256. The queue side, the numbering of writes in the port
and the queue, and the wrap of the 9-bit numbers were correct.

Each failing reply of seed 1 directly follows a read reply on its link:

| Link, rx line | Write order number | Read length before it | Length, low 9 bits | Ahead by |
|---|---|---|---|---|
| 0, 121 | 72 | 661 | 149 | 77 |
| 1, 108 | 62 | 689 | 177 | 115 |
| 2, 78 | 40 | 565 | 53 | 13 |
| 2, 110 | 57 | 612 | 100 | 43 |
| 3, 130 | 77 | 824 | 312 | 235 |

In 68bba29 the port loads `write_query` from write entries only, and the
queue is unchanged. The slot testbench gained a case that holds eight writes
(four of them partial into uncorrectable words) behind a read whose length
is 8 past the first of them. It then pads the order numbers past 256 and
holds four writes (two failing) behind a status reply. The case checks that
its count of writes matches the port's `write_order`. On the RTL before the
fix it fails on all six failing writes (seed 1):

```
ERROR at cycle 8796: reply character 000, expected 010 (reply 42)
ERROR at cycle 20070: reply character 000, expected 010 (reply 302)
FATAL: tb/unit/slot/tb_slot.sv:1417: FAIL tb_slot: 18 errors (seed 1)
```

We ran in Verilator 5.046 on seed 1, with `SWB_TOP_BUILD` in our own folder,
on exports of 4e02d2c, of 4e02d2c with the two changed files, and of 68bba29
(which also holds the link and SPI changes committed beside it):

| Check | 4e02d2c | 4e02d2c with the fix | 68bba29 |
|---|---|---|---|
| `load_flips` | 805,452 passed, 5 failed | 805,462 passed, 0 failed | 805,232 passed, 0 failed |
| `load` | | 797,252 passed | 797,252 passed |
| `make slot-test`, seeds 1 to 3 | seed 1 fails, 18 errors | pass | pass |
| `make slot-ooc` | 140.6 MHz | 131.2 MHz | |
| `make top-ci` | | 15 passed | 15 passed |
| `make vb-top` | | | 3 passed |
| `make lint` | | pass | |
| `python3 -m pytest -q tests` | | 313 passed | |

The other figures of `load_flips` at 68bba29 stay near those of 7c199f5: bus
56.5% busy, scrub interval 74 of 79 cycles, reply latency at most 2.13 µs,
18 corrected and 39 uncorrectable decodes in the trace. The critical path of
`slot-ooc` is the read-buffer decode in the queue, as before the fix, and the
lower figure comes from placement.

Not run: the other scenarios and the sweeps of `make top-load`, seed 2 of
`load_flips` (three failing write replies at 7c199f5) and `make
slot-mutants`. The comment in `mk/load.mk` and the bench note still call
`load_flips` a miss.

## Variant B under full load and the write reply case, at 853b45c

Variant B had no full-load run before. `load_b`, `load_b_flips` and
`load_b_drop` run `load`, `load_flips` and `load_drop` on links 0 to 5 while
both downlinks send blocks back to back, and `load_w12` builds the write reply
bound's case in variant A (the bench note describes all four). We ran them on
an export of 853b45c, which holds the scheduler of 64026fa and the
specification of 972968a, in Verilator 5.046 on seed 1, with
`scripts/run_commit.sh` and `RUN_ROOT` in our own build folder:

```
make top-load VARIANT=B LOAD_JOBS=3            9 min 41 s with the build, 2 passed, 1 failed
python3 tests/run_top.py ci --scenario load_w12  1 passed
make top-load-bad VARIANT=B                     8 min 42 s, exit 0 (grant8 misses its rate bars)
python3 tests/run_top.py run --scenario load_w12 --timeout-scale 4 --rtl .../copies/grant8
```

| Scenario | Simulated | Simulation wall time | Checks passed | Result |
|---|---|---|---|---|
| load_b | 3,453 µs | 211 s | 662,267 | pass |
| load_b_flips | 3,464 µs | 193 s | 659,124, 2 failed | miss: the downlink model, below |
| load_b_drop | 3,694 µs | 191 s | 817,098 | pass |
| load_w12 | 2,953 µs | 133 s | 646,661 | pass |

The wall times are those of three runs sharing three cores with the build of
the fourth.

### Bars

| Bar | Limit | load_b | load_b_flips | load_b_drop | load_w12 |
|---|---|---|---|---|---|
| load window | ≥ 1,000 µs | 1,151 | 1,154 | 1,621 | 1,188 |
| share, whole window | ≥ 98% | 99.99 | 99.99 | 99.99 | 99.99 |
| share, worst 100 µs | ≥ 98% | 99.95 | 99.95 | 99.95 | 99.95 |
| credit stall | ≤ 2 µs | 0 | 0 | 0 | 0 |
| gap inside a reply | ≤ 2 µs | 0.07 | 0.07 | 0.07 | 0.07 |
| reply latency | ≤ 40 µs | 1.49 | 1.72 | 5.58 (0) | 12.35 (5) |
| write reply latency | ≤ 34 µs | 1.42 | 1.72 | 5.58 (0) | 12.35 (5) |
| SRAM bus busy | ≤ 70% | 42.8 | 43.3 | 41.3 | 47.4 |
| scrub interval (cycles) | ≤ 79 | 72 | 73 | 70 | 73 |
| other link at a drop | ≤ 50 µs | | | 0.07 | |
| restart after a drop | ≤ 40 µs | | | 21.4, 21.4 | |
| gap between downlink frames | ≤ 50 µs | 22.4 | 22.4 | 22.4 | |

Both downlinks carried frames in 93.7 to 95.2% of the load window, 27 to 33
frames each (57, 55 and 63 in the three runs), every one equal to the model's
bit for bit, and every `DL_STATUS`, `DL_FRAMES` and `IRQ_STATUS` read and the
`irq_n` pin gave the model's value. The longest gap between frames is the
restart between two blocks. In
`load_b_drop` link 0 was in Run again 21.4 µs after each drop, the other
five links never stalled longer than 0.07 µs, and none of its 96 accepted
writes was lost. In `load_b_flips` 16 of 16 singles were met as corrected and
8 of 8 doubles as uncorrectable, with 27 corrected and 27 uncorrectable
decodes in the trace, and the block after each error block completed. Each
of the six flips planted in block words, on seed 1 and on seed 2, was first
decoded by a read of its downlink (requester 14 or 15), so the engines met
the corrected and uncorrectable words themselves.

### load_b_flips: an abort the downlink model does not expect

```
FAIL dl.block_end: downlink 0 block 5 (0x19880, 718 bytes): the words read give a block that ends as unread, the scenario expects error
FAIL dl.frame_extra: dl0.rx line 28: frame matches no block
```

The double flip sits in word 0x333d, a payload word of frame 4 of that block,
which spans words 0x333c to 0x334d. The engine read the block up to word
0x334c, 15 words past the bad one, and read no more. The design
sent frames 1 to 3 whole, aborted frame 4 and reported `DL_STATUS` 0x08 with
`DL_FRAMES` 3, which is what the interface note asks for. The downlink model
parses a block from the words that the engine read and leaves out a frame
that was not read to its end, so it expects no abort when the engine stops
inside the frame that holds the bad word. The design is right and the model
is wrong. `swbmodel.downlink` was not changed with this record, so the miss
stays open until it is: in `frames_with_error`, a block that ends unread with a bad byte at or
after the end of the last whole frame gives that frame as aborted, with the
payload bytes read before the bad byte, or ends with no frame if the bad
bytes are its length field or only its first payload byte. With that change
applied to a copy of the model, the files of this run pass whole (659,126
checks), and so do those of 603cd72, which failed the same way.

### Write reply bound

The specification (Reply latency, 972968a) derives a write reply bound of
37.3 µs for a 65-word write with every requester waiting. Its Link rate table
still gives 34 µs, which `bar.write_reply_latency` keeps.

| Figure | Link | load_w12 | Against |
|---|---|---|---|
| write reply, requirements' definition | 5 | 12.35 µs | 40 µs, 37.3 µs and 34 µs |
| write reply from the end of the write alone | 3 | 86.27 µs | 40 µs (not the requirements' measure) |
| the same, links 4 to 7 | 5 | 12.35 µs | 40 µs |
| fix queue grants | | 2,282 per ms | |
| mailbox grants | | 283 per ms | one per SPI frame of 3.4 µs |
| bus, read / write / read-modify-write / fix / scrub / idle | | 10.2 / 9.0 / 21.3 / 5.1 / 1.8 / 52.6% | |

The bound is not approached. A link that sends 528-character writes back to
back brings 65 words every 27.7 µs, 2.35 M words/s, and the scheduler served
each write stream faster than that. The words of a write therefore issue
while its characters arrive, and the reply waits only for the words that
came in at the end. The bound's case needs a write stream that is already
behind, which the links cannot bring while the bus is 47% busy. On links 0 to
3 a write reply waits behind read replies, which is why the figure from the
end of the write alone reaches 86 µs there, and the requirements' interval
then starts after those read replies.

The first version of `load_w12` (dbab5b4) also read on links 4 to 7, and
every write reply there followed a read reply that ended after the write had
issued:

| Figure | dbab5b4, reads on every link | 603cd72, links 4 to 7 write | 853b45c |
|---|---|---|---|
| worst write reply, requirements' definition | 0.07 µs | 11.16 µs | 12.35 µs |
| worst write reply from the write's end | 94.96 µs | 86.27 µs | 86.27 µs |
| fix queue grants | 2,950 per ms | 2,168 per ms | 2,282 per ms |

603cd72 has the scheduler of 92e4388 and 853b45c that of 64026fa.

The bound also counts one hazard stall for every word. `load_w12_hazard`
(6dd9601, same RTL as 853b45c) is `load_w12` with every link writing the
same 1 KB, so that the words of a write meet entries of other links in flight.
We ran it on seeds 1 and 2 (`python3 tests/run_top.py ci --seed 1 --seed 2
--scenario load_w12_hazard`, 76 and 77 s of simulation). Both pass every
check and bar:

| Figure | Seed 1 | Seed 2 |
|---|---|---|
| checks passed | 640,294 | 637,263 |
| worst write reply, requirements' definition | 11.26 µs (link 5) | 14.67 µs (link 7) |
| worst write reply from the write's end | 107.94 µs | 83.76 µs |
| merges in the trace | 226 | 46 |
| fix queue and mailbox grants | 2,580 and 283 per ms | 2,176 and 281 per ms |
| bus busy | 48.0% | 47.3% |

The hazards do not bring the write reply near 37.3 µs either, since the
write streams still keep pace with their links.

The return share of links 4 to 7 reads up to 945%. Nearly all the time in
which they are owed a reply is the latency of a reply that found the link
owing nothing, which the measurement leaves out, while their reply
characters still count. The figure says nothing on those links.

### Building the variant B scenarios

| Run | Figure | Before | After |
|---|---|---|---|
| df9cb49 to b51aab1 | first downlink frame after the window's start | 80 µs | window cut to the downlinks |
| df9cb49 to b51aab1 | longest gap, downlink 1 of `load_b_flips` | 360.1 µs | 22.4 µs |
| b51aab1 to dbab5b4 | longest gap, downlink 0 of `load_b_flips` | 73.8 µs | 22.6 µs |
| dbab5b4 to 603cd72 | load window of `load_b_flips` | 989 µs | 1,154 µs |

At df9cb49 the links wrote the blocks as their first commands, so the load
window began 80 µs before the first frame, and downlink 1 started half a
block late. A block that a double flip ends is shorter than planned, and the
host polled it late. The window is now cut to the time in which both
downlinks send, both start together, and an error block is planned to the
byte at which its frame aborts. The downlinks also run 500 µs past the
traffic instead of 300 µs.

At df9cb49 `load_b_flips` also missed the scrub interval:

```
FAIL bar.scrub_interval: scrubber: 80 cycles, bar <= 79
```

The scrub of word 0x5da was granted at cycle 177,876, 80 cycles after the one
before. A partial write of slot 2 to the same word was granted at 177,859,
one cycle before the scrub's tick, and its write-back came at 177,869. The
scrub followed 17 cycles after that entry's grant, one more than the 16 that
the specification allows a stream that stalls on a hazard entry (Per-stream
service), so it waited at least 16 cycles after its tick against the 15 of
Link rate. That
scheduler was the one before 92e4388. The later runs kept the interval at 70
to 74 cycles, but nothing shows that the case is gone.

### Bad inputs

`make top-load-bad VARIANT=B` ran `load_b` on the two slow copies, and we
ran `load_w12` on `grant8`:

| Copy | Scenario | Result |
|---|---|---|
| `grant8` | `load_b` | 24 of 24 rate bars missed (shares 0 to 51.4%), credit stalls of 104.6 to 320.2 µs on all 6 links, reply latency up to 77.7 µs on 5 links, write reply latency over 34 µs on 5 links, gap between downlink frames 60.0 µs on both, bus 17.4% busy. Every frame still matched the model |
| `grant8` | `load_w12` | 32 of 32 rate bars missed, credit stalls of 54.5 to 150.7 µs on all 8 links, reply and write reply latency up to 83.2 µs on 6 links. `EDAC_CORRECTED` read 3,497 against 8,016 corrected decodes, because the final reads are timed for the real design and came while the slowed copy still had reads to do |
| `stream8` | `load_b` | every check passed (661,723), as in variant A, because a link needs about a fifth of the rate that the copy still gives each stream |

The downlink gap bar, the window cut and the variant B load checker were
also seen to fail on hand-made inputs in `tests/test_model_load.py`.

### Seed 2

The four scenarios again on seed 2 at 853b45c (`python3 tests/run_top.py ci
--seed 2`, one job, 62 to 96 s of simulation each) all pass, `load_b_flips`
included:

| Figure | load_b | load_b_flips | load_b_drop | load_w12 |
|---|---|---|---|---|
| checks passed | 657,168 | 662,907 | 819,680 | 635,905 |
| share, worst 100 µs | 99.95% | 99.95% | 99.95% | 99.95% |
| reply latency | 1.51 µs | 1.91 µs | 5.63 µs (0) | 13.94 µs (7) |
| worst write reply, requirements' definition | 1.40 µs | 1.36 µs | 5.63 µs | 13.95 µs |
| worst write reply from the write's end | | | | 87.08 µs |
| bus busy | 42.8% | 43.1% | 41.7% | 47.4% |
| scrub interval | 75 of 79 | 72 of 79 | 74 of 79 | 78 of 79 |
| gap between downlink frames | 22.4 µs | 22.4 µs | 22.4 µs | |

No engine of seed 2 stopped inside the frame of its uncorrectable word. The
scrub interval of `load_w12` came within one cycle of its bar, as in
`load_flips` at 7c199f5.

### Variant A at 853b45c

`make top-load` on the same export (22 min 26 s with both builds, two jobs,
exit 0) passed all eight scenarios, `load_w12` included with the figures
above, and all 28 sweep steps. `load`, `load_built`, `load_long` and
`load_queue` passed as many checks as at 7c199f5, and `load_hold`,
`load_drop` and `load_flips` 8, 16 and 230 more than at their last runs
(7c199f5, 7c199f5 and 68bba29). The worst figures were a 100 µs share of
99.74% (`load_hold`, link 3, its own pause), no credit stall, a reply latency
of 6.29 µs (the dropped link of `load_drop`, 5.81 µs at 7c199f5), the bus
59.9% busy (`load_long`) and scrub grants 75 cycles apart (261 of 271 in
`load_built`). The device resets cut open read-modify-writes from 4.3 clocks
before their read to 8.8 clocks after it.

### Not run or not checked

- Seeds other than 1 and 2, Icarus, coverage and the netlist for the four new
  scenarios, and seed 2 of the slow copies.
- The variant B load with the downlink model change above, other than by
  checking the files of the runs again.
- A write stream that is behind its link, which the bound's case needs. The
  derived 37.3 µs and the 40 µs of the requirements are therefore not
  stressed by `load_w12` or `load_w12_hazard`, and the hazard stalls that
  the latter met were not counted.
- `load_w12_hazard` on the slow copies, and `make top-load` with it in the
  list (it ran alone, above).
- `make release` does not run the variant B load targets.
