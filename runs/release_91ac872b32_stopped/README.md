# Release run of 91ac872, stopped

`scripts/release.sh 91ac872` was started at 14:57 UTC from a fresh clone,
with both images and seeds 1 to 4. The commit holds the mended reply queue
and drop accounting of the transaction port (W31, W32), the command bar
that reads each seed's own `command.txt` (W33) and the core region widened
to x 26 to 99, y 1 to 45 (W29). The run was stopped at 16:05 for the end
of the working session, before any seed had finished routing, so it has no
bar table, no routed figure and no bitstream. It is not a release.

## What it reached

| Step | Result |
|---|---|
| Synthesis | A 47,667 LUT4, 39,034 TRELLIS_FF, 96 DP16KD; B 40,818 LUT4, 32,677 TRELLIS_FF, 74 DP16KD |
| Pins (`constraints-check`), SRAM margins | pass; smallest SRAM margin 0.98 ns against 0.5 ns |
| Line coverage, variant A | 96.45% (3,020 of 3,131 lines), 34 of 34 scenarios pass, the four new reply queue and slot cut scenarios included |
| Scheduler alone | 7,226 to 7,794 LUT4 (+7.9% against 10%), 123.67 MHz at worst of four seeds against 120 |
| SRAM test engine | `sram-engine-ooc` and `sram-engine` pass |
| Place and route | started at 15:09 (B) and 15:12 (A); six seeds routing at 16:02, two seeds in the strict legaliser (below) |

Each seed folder holds the command it ran, for example
`out/pnr_A_s1/command.txt`:

    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json .../synth_A/swb_top.json
      --lpf flow/swb.lpf --seed 1 --placer static --pre-place flow/preplace.py
      --pre-route flow/preroute.py --post-route flow/rxroute_check.py --router router1 ...

## Strict legalisation again

Variant A seed 3 and variant B seed 4 entered the static placer's final
strict legalisation and did not leave it while the run lasted (A seed 3
from 15:21, B seed 4 from 15:17, by their logs' last writes):

    Info: Strict legalising 378 cells...
    Info: HPWL after legalise: 319663.781250 (delta: 41512.531250)
    ...
    Info: Strict legalising 69582 cells...

The other six seeds passed the same step within a minute. The wider core
removed the hang of A seed 4 at f6fea18 (`runs/pnr_legalise_f6fea18`), but
with the new netlist it moved to other seeds of both images, so the widened
region alone does not cure it. The cause inside nextpnr's legaliser was not
looked into.

## Not run

Routing of the six remaining seeds (router1 had 102,000 arcs of variant A
seed 1 left after 900 s), every routed check (timing, hold, crossings,
receive windows, SPI pins, PLL references, downlink outputs, shell
comparison), bitstreams, the netlist smoke runs, Icarus runs, coverage of
variant B, full load, the full-size SRAM run, remap, bring-up and
full-length scenarios. No placement picture exists, since no seed routed.
