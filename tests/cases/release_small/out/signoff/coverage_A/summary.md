| File | Lines | Hit | % |
|---|---|---|---|
| rtl/swb_afifo.v | 36 | 34 | 94.4 |

RTL line coverage: 96.2% (2165 of 2250 lines in 24 files), variant A
Compiled without line points (continuous assignments only): rtl/swb_sched_eq.v
15 of 15 coverage scenarios passed
