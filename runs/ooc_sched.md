# Scheduler out of context at 120 MHz

`swb_sched` (skid FIFOs, compare, arbitration, hazard table, merge and
write-back calendar) was placed and routed alone with `make sched-ooc`. It runs
yosys `synth_ecp5 -nowidelut` and then nextpnr-ecp5 `--85k --package CABGA381
--speed 8 --out-of-context --placer static --freq 120 --seed 1`. The target of
120 MHz is `clk_core` (90 MHz) plus a third. `SRAM_RD_LATENCY` is 6, so the
write-back distance K is 9 and the table has 13 entries.

## First run

The first build reached 57.8 MHz. ARB compared every head with the access in
ISS, judged it, ran the round-robin and then muxed the winner's data into the
entry registers, all in one cycle.

```
Info: Max frequency for clock 'clk': 57.79 MHz (FAIL at 120.00 MHz)
Info: 3.62 ns logic, 13.69 ns routing
```

The path ran from `iss_addr` through the ISS compare, the eligibility, the
round-robin carry chain and the grant into the merge target and the clock
enable of `ent_data`, 17 LUT levels. We moved the eligibility one cycle ahead
(`elig_q`), added a SEL stage between the grant and the SRAM port, and let the
compare against the entry in SEL only merge or kill the grant. Entry data and
tags moved into distributed RAM, written in SEL. The pipeline model was
changed to match and checked again before the RTL.

## Second to fourth runs

| Run | Change | LUT4 | Fmax | Critical path |
|---|---|---|---|---|
| 2 | eligibility a cycle ahead, SEL stage, kill | 9,795 | 86.90 MHz | grant, kill reduction over 19 requesters, `sel_gnt` |
| 3 | CMP stage ahead of JUDGE, kill masked bit by bit | 9,864 | 96.26 MHz | grant, address mux, `ent_addr` of 13 entries |
| 4 | grant mask folded into `elig_q`, one carry chain | 9,722 | 104.37 MHz | grant, reduction over the grant, `idle` |

Run 3 split the compare from the judgement: CMP registers the match of every
head with every entry, and JUDGE rechecks the valid bits and adds the compare
against the entry in SEL. A stream can now be granted every third cycle.

## Fifth to seventh runs

In run 5 a new entry's valid bit and address were written at the end of SEL
instead of ARB, so the address mux loads only `sel_addr`. CMP compares with the
entry in SEL for the one cycle in which the table does not hold it yet. `idle`
now looks at `elig_q` instead of the grant.

| Run | LUT4 | Fmax | Path | Logic | Routing |
|---|---|---|---|---|---|
| 5 | 10,214 | 117.48 MHz | `rr_above`, carry chain, grant, subtracter for the next pointer, `rr_above` | 3.13 ns | 5.39 ns |
| 6 | 10,227 | 109.24 MHz | `elig_q`, carry chain, grant, address mux, `sel_addr` | 3.00 ns | 6.16 ns |
| 7 | 10,393 | 108.72 MHz | `head_q`, SEL compare (five LUTs), merge, `elig_q` | 2.02 ns | 7.18 ns |

Run 6 took the next pointer from the grant's own carry chain (`chain ^ neg`)
instead of a second subtracter. Run 7 put the due scrub at the bottom of the
chain, which removed one LUT after it. Seed 2 of the same netlist reached
114.42 MHz with the path through a 20-bit address compare in CMP, seven LUTs
deep.

Both compares showed that synthesis builds a 20-bit equality as a chain of up
to seven LUTs, at about 24 LUTs each, and the scheduler has 285 of them. We
wrote the equality as ten bit pairs in `swb_sched_eq` with a `keep` attribute,
which gives three LUT levels and 14 LUTs.

## Eighth to tenth runs

| Run | Change | LUT4 | FF | Seed 1 | Seed 2 | Critical path (seed 1) |
|---|---|---|---|---|---|---|
| 8 | address equality as kept bit pairs | 7,569 | 2,920 | 116.35 MHz | 118.05 MHz | `elig_q`, carry chain, grant, reduction of the grant's kind, `sel_ent` |
| 9 | grant kind reduced in SEL from registered vectors | 7,707 | 2,970 | 108.93 MHz | 111.11 MHz | `elig_q`, carry chain, grant, pop, `rd_ptr` of a skid FIFO |

Run 8 also took the LUT count from 10,393 to 7,569. In run 9 the reduction
left ARB, and the path moved to the pop of a skid FIFO placed far from the
arbiter, with 6.84 ns of its 9.18 ns in routing:

```
Info: Max frequency for clock 'clk': 108.93 MHz (FAIL at 120.00 MHz)
Info: 2.34 ns logic, 6.84 ns routing
```

Run 10 removed the empty check from the pop and computed the next pointer
ahead of it.

## Run 10

| Figure | Run 10 |
|---|---|
| LUT4 | 7,707 |
| TRELLIS_COMB (LUTs, carry and RAM logic) | 9,289 |
| TRELLIS_FF | 2,970 |
| TRELLIS_DPR16X4 | 256 |
| CCU2C | 20 |
| DP16KD | 0 |
| Fmax, seed 1 | 117.43 MHz |
| Fmax, seed 2 | 116.59 MHz |

Seed 1 ended in the address mux of the grant, seed 2 in the pop of a skid
FIFO behind the SEL compare:

```
seed 1: elig_q, carry chain, gnt, address mux (3 LUTs), sel_addr   8.52 ns (2.45 logic, 6.07 routing)
seed 2: sel_gnt, sel_rmw, block, taken, pop, rd_ptr               8.58 ns (1.84 logic, 6.74 routing)
```

Both paths are short in LUTs and long in routing, because the grant fans out to
19 heads and 16 skid FIFOs spread over the die.

## Pop one cycle after the grant

The grant now loads only registers beside the arbiter (`pop_gnt`, `gnt_q`,
`gnt_qq`, `rr_above`, `elig_q`). A new stage POP between ARB and SEL pops the
skid FIFOs, selects the address and raises the credits and `*_ready` from the
registered grant. The compare that ARB made against the entry in SEL moved to
the grant one cycle later, so POP compares the granted head with the grant now
in SEL. It uses what that grant would allocate before POP killed or merged it
(`nom_alloc`, `nom_rmw`), which keeps one grant's kill out of the next grant's
pop. The pipeline model was changed first and shows that this nominal compare
decides exactly as a compare with the real outcome would. A requester now waits
three cycles after its grant, so a stream is granted at most every fourth cycle,
and the flush pops two cycles after `rf_req` so that it never meets a grant in
POP. `pipe_req` and `pipe_tag` no longer clear on a write-back slot, which
took nine flops off LSR.

The flops on `rst` are all valid bits, state, pointers and credits (409 of
3,058). No data or address register of the scheduler has a reset.

Run 11 is the state at f02f93d, placed again on all four seeds; the recorded
seed 1 figure of 117.43 MHz came out at 118.86 MHz this time. Run 12 is the
POP stage at 81f66cd. Both were run with `make sched-ooc SCHED_SEED=n` on the shared
machine, four seeds side by side (nextpnr 0.11.1, yosys 0.69).

| Run | LUT4 | TRELLIS_COMB | FF | DPR16X4 | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|---|
| 11 | 7,707 | 9,289 | 2,970 | 256 | 118.86 MHz | 116.59 MHz | 117.34 MHz | 117.95 MHz |
| 12 | 7,672 | 9,254 | 3,058 | 256 | 120.93 MHz | 117.41 MHz | 124.25 MHz | 118.41 MHz |

Run 12 meets 120 MHz on seeds 1 and 3. The worst paths no longer touch the
grant:

```
seed 1: rd_ptr, skid RAM, head address, CMP compare (5 LUTs), match_q   8.27 ns (1.48 logic, 6.79 routing)
seed 2: sel_gnt, sel_tgt mux, sel_ent, entry decode, ent_member CE      8.52 ns (1.48 logic, 7.04 routing)
seed 3: head_q, SEL compare, mrg_d, elig_q                              8.05 ns (1.65 logic, 6.39 routing)
seed 4: rd_ptr, skid RAM, head address, CMP compare (5 LUTs), match_q   8.44 ns (1.48 logic, 6.97 routing)
```

Seed 1 passes with 0.06 ns to spare, so the margin is thin. `make sched-test`
(seeds 1 to 4 and the directed cases), `make sched-plant` (nine plants, all
caught), `make model-pipeline` and `make model-pipeline-bugs` (eight planted
faults, all found) pass on this state. The top level was not run on it.

## Address FIFO, registered entry and a smaller table

Run 12 left two kinds of path: a skid FIFO's read pointer through its RAM to
the CMP compare, and the reduction of the merge targets over the grant in SEL
to the entry decode. Run 13 (not committed) gave the write address a skid
FIFO of its own (`u_wq_addr`), so that its read pointer loads 5 RAMs instead
of 24, and registered in POP the entry that the grant allocates or merges into
(`sel_ent`). Its worst paths then ran from `sel_alloc` into the select of
`match_q`.

Run 14 (82c4295) takes the SEL compare for the entry at `sel_new` whatever the
grant (`sel_new_hot`). That entry is free until SEL writes it, and a new check
in simulation stops the run if the entry at the allocation pointer is ever
valid. The pointer is read in POP and an entry is cleared at the end of cycle
4+K, so K+3 entries are enough, and the table went from 13 to 12 entries. A
copy with 11 entries fails that check at once in `make sched-test`
(`hazard entry 8 at the allocation pointer in use`).

| Run | LUT4 | TRELLIS_COMB | FF | DPR16X4 | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|---|
| 13 | 7,461 | 9,043 | 3,102 | 256 | 128.06 MHz | 119.63 MHz | 127.03 MHz | 123.96 MHz |
| 14 | 7,174 | 8,756 | 3,057 | 256 | 136.52 MHz | 131.27 MHz | 119.66 MHz | 130.57 MHz |

```
seed 1: pipe_ent, entry mask mux, dec_full, wc_err (LSR)     7.32 ns (1.94 logic, 5.38 routing)
seed 3: sel_gnt, sel_rmw, entry decode, ent_window CE        8.36 ns (1.65 logic, 6.70 routing)
```

Seeds 1, 2 and 4 meet 120 MHz with 0.4 to 1.0 ns to spare. `make sched-test`
and `make sched-plant` (nine plants, all caught) pass on 82c4295. The pipeline
model is unchanged by runs 13 and 14, which change no decision. The top level
was not run on them.

## Turnaround rule

Run 15 (e9a1dda) adds the rule that no read reaches the SRAM port in the
cycle after a write. A read is not judged eligible for the cycle after a
reserved write-back (`calendar[2]`), and a full write in POP holds back the
grant of its cycle (`stall`). The hold adds one AND to the grant's registers and the stall
reduction beside the arbiter, and 30 LUT4.

| Run | LUT4 | TRELLIS_COMB | FF | DPR16X4 | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|---|
| 15 | 7,204 | 8,786 | 3,065 | 256 | 128.85 MHz | 122.90 MHz | 132.28 MHz | 130.01 MHz |

```
seed 1: sel_gnt, sel_rmw, tag RAM write enable                 7.76 ns (1.92 logic, 5.84 routing)
seed 2: elig_q, carry chain, hold of the grant, elig_q         8.14 ns (2.84 logic, 5.30 routing)
seed 3: pipe_ent, entry mask mux, dec_full, wc_err (LSR)       7.56 ns (1.94 logic, 5.62 routing)
seed 4: sel_addr, SEL compare, sel_rmw, match_q                7.69 ns (1.65 logic, 6.04 routing)
```

All four seeds meet 120 MHz. A copy of 82c4295 without the rule fails the
new testbench check on random seed 1 (`read of 00003 in the cycle after a
write`) and on `sched_turnaround.txt` (a full write at cycle 112, a
write-back at cycle 161). Plants 9 and 10 remove the hold and the calendar
check and are caught by the check in `swb_sched`. `make sched-test`, `make
sched-plant` (eleven plants), `make model-pipeline` and `make
model-pipeline-bugs` (ten faults) pass on e9a1dda and its model.

`make top-ci TOP_JOBS=2` (seed 1, Verilator) passed all 15 scenarios after
a8e7b70, on a working tree that also held other units' uncommitted edits. The
four-state run (`make top-icarus`) and seeds other than 1 were not run at the
top level.

## Shared position and write-back hold

Runs 16 and 17 follow the scheduler change for the write reply bound (review
W12). The fix queue and the mailbox share one round-robin position, which
sits out the pass after each of its grants, and a due scrub leaves the
round-robin pointer where it was (92e4388). 64026fa adds that no head, merges
and full writes included, is judged eligible for the ISS cycle of a
write-back or the one after it, since a merge granted there moved the pointer
past the heads that read (review W15). The turn, the skip and the pass detection are
registers beside JUDGE that feed one more term into the eligibility of
requesters 17 and 18. The pointer's enable lost its constant for the scrub.
The carry chain, the grant and POP are unchanged.

We ran `make sched-ooc` on seeds 1 to 4 for the scheduler before the change
(05dd0b5, the last commit of `swb_sched.v` before it), for 92e4388 on seeds 1
and 2 and for 64026fa on all four, each from a copy of its own files.

| Run | Commit | LUT4 | TRELLIS_COMB | FF | DPR16X4 | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|---|---|
| before | 05dd0b5 | 7,230 | 8,812 | 3,065 | 256 | 125.60 MHz | 123.64 MHz | 127.06 MHz | 127.53 MHz |
| 16 | 92e4388 | 7,238 | 8,842 | 3,086 | 256 | 126.47 MHz | 127.70 MHz | not run | not run |
| 17 | 64026fa | 7,226 | 8,830 | 3,086 | 256 | 132.63 MHz | 130.46 MHz | 121.89 MHz | 130.58 MHz |

```
05dd0b5 seed 2: pipe_ent, entry mask mux, dec_full, wc_err (LSR)   8.09 ns (2.12 logic, 5.97 routing)
64026fa seed 3: elig_q, carry chain, grant, pop_gnt                 8.20 ns (2.67 logic, 5.53 routing)
64026fa seed 2: elig_q, carry chain, grant, pop_gnt                 7.67 ns (2.79 logic, 4.88 routing)
64026fa seed 4: pipe_ent, entry mask mux, dec_full, wc_err (LSR)   7.66 ns (1.94 logic, 5.72 routing)
```

Every seed meets 120 MHz. Seed 3 falls from 127.06 to 121.89 MHz on the
carry chain path of run 15, whose logic the change leaves as it was, while
seeds 1, 2 and 4 gain 3 to 7 MHz. We take this as placement spread. The
change costs 21 flip-flops and no LUT4 on balance (7,226 against 7,230). The
LUT4 counts come from yosys `stat`, TRELLIS_COMB from the nextpnr
utilisation report.

The top level was not placed and routed on these commits here. `make
sched-test`, `make model-pipeline` and `make lint` pass on 64026fa.

## Spare-word remap

The remap adds the table of 16 spares (352 flip-flops on `rst_table` only),
one lookup of `sel_addr` in SEL, the reserve check, the copy's spare and
retired spare held from SEL to the commit, and four bits per ISS pipe stage
(spare hit and index, copy, refused). The physical address is formed in the
ISS register from the hit (`acc_addr[19:4]` is `sel_addr[19:4]` ORed with
it). The write-back takes the hit and index of its own read from the pipe, and
the copy's write-back takes the new spare, so nothing is looked up after SEL.

We placed the scheduler of release 2.0 (64026fa, unchanged up to 4079299)
again as the before figure and the remap at ad754cd and 7e02b43, each from a
copy of its own files, with `make sched-ooc SCHED_SEED=n` and `SCHED_OOC`
under our own build folder (nextpnr 0.11.1, yosys 0.69). The before figures
came out exactly as run 17.

| Run | Commit | LUT4 | TRELLIS_COMB | FF | DPR16X4 | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|---|---|
| before | 64026fa | 7,226 | 8,830 | 3,086 | 256 | 132.63 MHz | 130.46 MHz | 121.89 MHz | 130.58 MHz |
| 18 | ad754cd | 7,753 | 9,357 | 3,560 | 256 | 120.09 MHz | not run | not run | not run |
| 19 | 7e02b43 | 7,794 | 9,398 | 3,560 | 256 | 123.67 MHz | 132.35 MHz | 128.73 MHz | 124.22 MHz |

Run 18 met 120 MHz on seed 1 by 0.01 ns. Its worst path ran from the entry
index at DEC through the entry's mask and its full-mask reduction into the
byte lanes of the merge, because a copy of an uncorrectable word selected
the word as read there:

```
Info: Max frequency for clock 'clk': 120.09 MHz (PASS at 120.00 MHz)
pipe_ent[6], mask mux, dec_full, dec_ue, entry data lane, merged, mrg_word   8.33 ns (1.84 logic, 6.49 routing)
```

Run 19 registers the word as read beside the merged word (`mrg_raw`) and
makes the choice in front of the write-back encoder. With the table's commit
and load on one data path, it has 41 LUT4 more than run 18 and the same
flip-flop count. Its worst paths are these.

```
seed 1: elig_q, carry chain, grant, elig_q                          8.09 ns (2.73 logic, 5.36 routing)
seed 2: sel_addr, lookup compare, hit and index, acc_addr           7.56 ns (1.65 logic, 5.90 routing)
seed 3: sel_addr, lookup compare, hit and index, acc_addr           7.77 ns (1.84 logic, 5.93 routing)
seed 4: pipe_ent, entry mask mux, dec_full, dec_wb, mrg_wb          8.05 ns (1.84 logic, 6.22 routing)
```

The lookup is on the critical path of seeds 2 and 3, with 0.77 and 0.56 ns
to spare. It has seven LUT levels from `sel_addr` to `acc_addr`, because
synthesis folds the last compare level and the reduction to the spare index
into a chain of four LUTs after the kept bit pairs. We left it as it is,
since every seed meets the clock.

The remap costs 568 LUT4 (7.9%) against the bar of a tenth of 7,226 (722),
and 474 flip-flops. The specification's estimate was 386 LUT4 without the
host read mux. We did not break the measured figure down by part.

`make sched-test` and `make sched-lint` pass on 7e02b43, and `make
sched-test` on 2da2e0a, whose testbench adds two checks. All 38 plants of
`tb/unit/sched/plant.sh` (23 of them for the remap) were caught on the RTL
of 7e02b43, plants 0 to 11 by `make sched-plant` and the rest in three
groups through the script's list of plant numbers. The pipeline model, the
top level and the four-state run were not run on these commits here.
