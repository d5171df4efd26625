# Reference model against the RTL

Each short scenario was generated with `python3 -m swbmodel.gen --scenario S
--seed N --out DIR`, run in the top-level testbench binary that
`tests/run_top.py` builds with Verilator 5.046 (plusargs `+stim_dir`,
`+out_dir`, `+issue_trace`, `+seed`, `+run_ns`, `+timeout_ns` from
`scenario.json`), and checked with `python3 -m swbmodel.check DIR`. The
directories are under `build/model/rtl`.

## Setup frames answered not-ready

The first runs of `traffic`, `read_clear` and `errors` failed on the SPI
status of the setup frames:

```
FAIL spi.status: spi.rx line 1: status a0 on frame 1
FAIL spi.status: spi.rx line 3: status a0 on frame 2
```

The generator timed the initialisation at one write a cycle, but the trace
shows one every three cycles (`2 G 16 I 00000`, then `5 G 16 I 00001`). In
`errors` the window and logical address writes were therefore dropped, and
link 2's replies differed too. The emulator now takes three cycles a word and
a port that needs its configuration waits until the setup frames are done.
Note that the specification gives one write a cycle, so a full-size
initialisation takes 35 ms in the RTL, not 11.7 ms.

## Scrubber beyond the initialised words

`flips` failed on every seed:

```
FAIL sram.read_written: SRAM log line 2074 reads word 00400, which was never written
FAIL edac.corrected: EDAC_CORRECTED reads 394, the trace has 818 corrected decodes
```

`swb_top` does not pass `SCRUB_WORDS` to `swb_sram`, so the scrubber walks all
1,048,576 words while the testbench initialises only `INIT_WORDS`. After
`INIT_WORDS` x `SCRUB_INTERVAL` cycles it reads SRAM model words that hold
hash-filled garbage, which decode as corrected or uncorrectable and are logged
and counted. Only `flips` (interval 16) gets that far in its run. A copy of the
RTL under `build/model/scrubfix` with `.SCRUB_WORDS (INIT_WORDS)` in the
`swb_sram` instance passes `flips` on seeds 1 to 3. The repository's
`swb_top` is unchanged, so `flips` still fails there.

## Reply cut before its transaction ID

`resets` failed with 11 `reply.order` errors. A reply was cut after one byte
(`R 63200 1 25 CUT`), and the checker skipped every remaining command between
the risk marks while looking for its transaction ID. Such a reply is now taken
as the next expected one, and a missing reply no longer hides later replies.

## Results

| Scenario | Seed 1 | Seed 2 | Seed 3 | Merges (seed 1) |
|---|---|---|---|---|
| smoke | 14,697 passed | 14,656 passed | 15,361 passed | 0 |
| traffic | 44,810 passed | 39,139 passed | 44,383 passed | 1 |
| flag | 18,635 passed | 18,635 passed | 18,623 passed | 0 |
| same_word | 22,181 passed | 22,210 passed | 22,136 passed | 18 |
| read_clear | 39,300 passed | 39,301 passed | 39,300 passed | 0 |
| drop | 65,491 passed | 64,317 passed | 64,269 passed | 0 |
| flips, repository RTL | 4,075 failed | not run | not run | 0 |
| flips, `SCRUB_WORDS` fixed | 59,093 passed | 59,105 passed | 59,093 passed | 0 |
| flip_merge | 11,984 passed | 11,953 passed | 12,001 passed | 13 |
| errors | 22,535 passed | 22,535 passed | 22,535 passed | 0 |
| resets | 34,606 passed | 34,087 passed | 35,071 passed | 0 |

No other check failed. The testbench itself reported PASS in every run.

After the scheduler gained its SEL stage, `smoke`, `same_word`, `flip_merge`,
`resets` and `flag` were run again on seed 1 with a fresh build
(`build/model/rtlnow`). All passed, with 19 merges in `same_word` and 14 in
`flip_merge`.

| Fix | Before | After |
|---|---|---|
| initialisation timed at three cycles a word | 3 of 9 scenarios fail on not-ready setup frames | none |
| cut reply matched to the next command | `resets` 11 failed | `resets` 0 failed |

Not run: the long versions, Icarus and the netlist. The merges into a scrub
entry (design review R6) did not occur in any run.
