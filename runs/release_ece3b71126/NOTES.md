# Notes on the release run of ece3b71

`README.md` beside this note is the record that `scripts/release.sh` wrote.
Only the placement pictures of the committed seed (1) of each variant are
kept. Two bars are missed.

## Netlist smoke test of variant B

The gate-level run of `dl_block` passed 14,756 of its 14,757 checks and
failed `dl.irq_file`, because the HDLC receiver of the testbench wrote
`irq.rx` only in RTL runs, while the downlink checker reads it in every run.
The design was not at fault. 29cbeab logs `irq_n` in netlist runs too, and
`scripts/run_commit.sh 29cbeab netlist-smoke VARIANT=B`, whose RTL and flow
files equal those of ece3b71, passed:

```
PASS netlist smoke (variant B, dl_block seed 1, gates built with INIT_WORDS 1024 SCRUB_INTERVAL 256): ... 14761 passed, 0 failed
```

The release bar stays missed, since that run is not part of the release.

## Shell of A against B, seed 1

Pins, I/O standards, I/O registers, PLL and DCC sites and region bounds are
equal on all four seeds. On seed 1 variant B placed one flip-flop bound to
the core region three tiles below it:

```
DIFF    flop      u_sched.g_channel[6].u_rq.push_TRELLIS_FF_Q      image B places it at X91/Y44/SLICED.FF1, outside region core
```

It is the push flag of the scheduler's read channel of slot 6, whose reads
come from downlink 0 in the lower right of the device. The static placer's
legaliser does not hold every bound flip-flop inside its region. The check
lists flip-flops up to two tiles out without failing (0, 5, 1 and 3 of them
on seeds 1 to 4) and fails on any further out. Seeds 2 to 4 pass.
