# Notes on the release run of f6fea18

- 8 bars missed, all of variant A seed 4: the run stayed in the static
  placer's final strict legalisation from 17:37 and was stopped at 18:31, so
  it has no routed design, bitstream or routed checks
  (`runs/pnr_legalise_f6fea18/`). Every other bar of both images is met.
- Receive windows (G 0 to 6 ns): worst 0.98 ns on A seeds 1 to 3 (link 6,
  window setup) and 1.04 ns on B seeds 1 to 4 (link 3); the post-route check
  found every fixed receive route kept on the seven routed seeds.
- The full-length lists no longer hold the bring-up scenarios, which ran once
  in their own lanes (12 of 12 in each image).
- `.ci/run` at the same commit passed 19 of 19 stages in 4,748 s beside this
  run.
