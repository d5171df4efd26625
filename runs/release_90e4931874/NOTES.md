# Notes on the release run of 90e4931

- Every bar of both images is met in this one run (`README.md`, "Every bar
  is met"). It ran from 18:17 to 21:05 UTC.
- This is the first release run with the mended transaction port (W31, W32),
  the command bar of W33, the wider core region (W29) and the control-set
  rule of the floorplan (W34). All eight place-and-route runs left the
  static placer's final strict legalisation, among them A seed 3 and B seed 4,
  which stalled in the run of 91ac872 (`runs/pnr_legalise_91ac872/`). The
  15-minute guard of `make pnr` did not act.
- `clk_core` (90 MHz) routed at 100.88 to 104.16 MHz in A and 100.42 to
  103.56 MHz in B. The closest clock is B seed 3's `clk_link` at 101.61 MHz
  against 100 MHz.
- Receive windows (G 0 to 6 ns): worst 0.98 ns on every A seed (link 6,
  window setup) and 1.04 ns on every B seed (link 3), the same as in the run
  of f6fea18. The post-route check found all 40 (A) and 30 (B) fixed receive
  nets as laid.
- `flow/preroute.py` moved 11 to 29 bound flip-flops a seed in A and 6 to 12
  in B into their regions, at most 25 tiles (rows plus columns) away.
- The four new scenarios ran at release size in the full-length list of A:
  `reply_wrap` 71,721 checks, `reply_burst` 80,171, `reset_slot_cut` 26,914
  and `reset_slot_cut_queued` 38,690, all passing.
- `remap_log_lost` and `remap_log_lost_b` ran in the remap lane and passed
  (10,998 and 12,000 checks, `logs/remap_A.log`, `logs/remap_B.log`), but
  the bar table has no row of its own for them. Their planted bad copy (W18)
  is caught in the remap-plant bar.
- The slot bench case for a lost reply entry inside a write (e59cc42) came
  after this commit. It is run by `make slot-test` and CI, not by the
  release.
