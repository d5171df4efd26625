# Release run of 403c268a72

Commit 403c268a7241afe4e8a2a2ab090bd497918b4450, variants A B, seeds 1 2 3 4, built from a fresh clone by scripts/release.sh on 2026-12-23.
Tools: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0) "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1) 

| Bar | Variant A | Variant B |
|---|---|---|
| place-and-route command | pass: --seed 1 --placer static --pre-place flow/preplace.py --pre-route flow/preroute.py --router router1, no allow-fail or unconstrained-IO option | pass: --seed 1 --placer static --pre-place flow/preplace.py --pre-route flow/preroute.py --router router1, no allow-fail or unconstrained-IO option |
| synthesis | pass: 45837 LUT4, 96 DP16KD | pass: 38919 LUT4, 74 DP16KD |
| utilisation, committed seed | pass: seed 1: TRELLIS_COMB 61197 (73.2%), TRELLIS_FF 37797 (45.2%), DP16KD 96 (46.2%) | pass: seed 1: TRELLIS_COMB 51805 (61.9%), TRELLIS_FF 31486 (37.6%), DP16KD 74 (35.6%) |
| delivered bitstream | pass: seed 1, 1456730 bytes, SHA-256 f625b6f84a20d38fb7688088b2b25209bd552b6dcb6a2d4d8dbed9ce3ac02ba7 | pass: seed 1, 1272089 bytes, SHA-256 89f8f1da1862d71b2f032b66c1497d911a453b25a9cb894778dc80065e7a3f03 |
| seed 1 clocks, MHz (clk_core 90, clk_link 100, clk_rx 100, spi_sck 20) | pass: clk_core 103.38, clk_link 107.48, clk_rx 158.98, spi_sck 91.42 | pass: clk_core 99.56, clk_link 104.94, clk_rx 158.58, spi_sck 83.64 |
| seed 1 hold | pass: no hold violation reported | pass: no hold violation reported |
| seed 1 crossings | pass: 910 endpoints, 0 failures, 94 on variant A rows | pass: 806 endpoints, 0 failures, 102 on variant B rows |
| seed 1 receive windows | pass: 8 links, worst margin 0.46 ns (link 5, window hold), every link holds for G up to 4.22 ns | pass: 6 links, worst margin 0.98 ns (link 3, hand-over hold), every link holds for G up to 3.98 ns |
| seed 1 SPI pins | pass: MISO setup 3.15 hold 20.85, MOSI setup 3.67 hold 17.72, chip select setup 16.38 hold 24.13 ns | pass: MISO setup 3.15 hold 20.85, MOSI setup 4.93 hold 17.48, chip select setup 17.89 hold 23.37 ns |
| seed 1 PLL references (pll-reference) | pass: u_pll_core dedicated 0.25 ns, u_pll_link dedicated 0.25 ns | pass: u_pll_core dedicated 0.25 ns, u_pll_link dedicated 0.25 ns |
| seed 1 downlink pins (dl-timing) | - | pass: downlink 0 setup 38.50 hold 38.50, downlink 1 setup 38.50 hold 38.50 ns |
| seed 1 bitstream (ecppack) | pass: 1456730 bytes | pass: 1272089 bytes |
| seed 2 clocks, MHz (clk_core 90, clk_link 100, clk_rx 100, spi_sck 20) | pass: clk_core 103.63, clk_link 112.18, clk_rx 157.93, spi_sck 92.95 | pass: clk_core 96.44, clk_link 122.20, clk_rx 168.69, spi_sck 86.84 |
| seed 2 hold | pass: no hold violation reported | pass: no hold violation reported |
| seed 2 crossings | pass: 910 endpoints, 0 failures, 94 on variant A rows | pass: 806 endpoints, 0 failures, 102 on variant B rows |
| seed 2 receive windows | pass: 8 links, worst margin 0.54 ns (link 0, window hold), every link holds for G up to 3.97 ns | pass: 6 links, worst margin 0.45 ns (link 5, hand-over setup), every link holds for G up to 3.79 ns |
| seed 2 SPI pins | pass: MISO setup 3.15 hold 20.85, MOSI setup 4.28 hold 17.67, chip select setup 17.31 hold 24.13 ns | pass: MISO setup 3.15 hold 20.85, MOSI setup 4.65 hold 17.60, chip select setup 18.20 hold 23.07 ns |
| seed 2 PLL references (pll-reference) | pass: u_pll_core dedicated 0.25 ns, u_pll_link dedicated 0.25 ns | pass: u_pll_core dedicated 0.25 ns, u_pll_link dedicated 0.25 ns |
| seed 2 downlink pins (dl-timing) | - | pass: downlink 0 setup 38.50 hold 38.50, downlink 1 setup 38.50 hold 38.50 ns |
| seed 2 bitstream (ecppack) | pass: 1456616 bytes | pass: 1269960 bytes |
| seed 3 clocks, MHz (clk_core 90, clk_link 100, clk_rx 100, spi_sck 20) | pass: clk_core 102.00, clk_link 106.39, clk_rx 158.38, spi_sck 94.39 | pass: clk_core 101.29, clk_link 115.00, clk_rx 145.56, spi_sck 92.20 |
| seed 3 hold | pass: no hold violation reported | pass: no hold violation reported |
| seed 3 crossings | pass: 910 endpoints, 0 failures, 94 on variant A rows | pass: 806 endpoints, 0 failures, 102 on variant B rows |
| seed 3 receive windows | pass: 8 links, worst margin 0.75 ns (link 5, hand-over setup), every link holds for G up to 4.22 ns | pass: 6 links, worst margin 0.31 ns (link 0, window hold), every link holds for G up to 4.22 ns |
| seed 3 SPI pins | pass: MISO setup 3.15 hold 20.85, MOSI setup 4.17 hold 18.08, chip select setup 15.97 hold 24.55 ns | pass: MISO setup 3.15 hold 20.85, MOSI setup 4.65 hold 17.62, chip select setup 18.82 hold 23.14 ns |
| seed 3 PLL references (pll-reference) | pass: u_pll_core dedicated 0.25 ns, u_pll_link dedicated 0.25 ns | pass: u_pll_core dedicated 0.25 ns, u_pll_link dedicated 0.25 ns |
| seed 3 downlink pins (dl-timing) | - | pass: downlink 0 setup 38.50 hold 38.50, downlink 1 setup 38.50 hold 38.50 ns |
| seed 3 bitstream (ecppack) | pass: 1455905 bytes | pass: 1267874 bytes |
| seed 4 clocks, MHz (clk_core 90, clk_link 100, clk_rx 100, spi_sck 20) | pass: clk_core 97.47, clk_link 110.28, clk_rx 162.76, spi_sck 91.47 | pass: clk_core 102.80, clk_link 115.42, clk_rx 155.28, spi_sck 86.24 |
| seed 4 hold | pass: no hold violation reported | pass: no hold violation reported |
| seed 4 crossings | pass: 910 endpoints, 0 failures, 94 on variant A rows | pass: 806 endpoints, 0 failures, 102 on variant B rows |
| seed 4 receive windows | pass: 8 links, worst margin 0.56 ns (link 5, window hold), every link holds for G up to 3.98 ns | pass: 6 links, worst margin 0.32 ns (link 5, window hold), every link holds for G up to 3.80 ns |
| seed 4 SPI pins | pass: MISO setup 3.15 hold 20.85, MOSI setup 4.03 hold 17.87, chip select setup 15.77 hold 24.73 ns | pass: MISO setup 3.15 hold 20.85, MOSI setup 4.07 hold 17.59, chip select setup 18.18 hold 23.64 ns |
| seed 4 PLL references (pll-reference) | pass: u_pll_core dedicated 0.25 ns, u_pll_link dedicated 0.25 ns | pass: u_pll_core dedicated 0.25 ns, u_pll_link dedicated 0.25 ns |
| seed 4 downlink pins (dl-timing) | - | pass: downlink 0 setup 38.50 hold 38.50, downlink 1 setup 38.50 hold 38.50 ns |
| seed 4 bitstream (ecppack) | pass: 1457610 bytes | pass: 1271142 bytes |
| every clock and hold on another seed | pass: met on seed 2, 3, 4 | pass: met on seed 2, 3, 4 |
| netlist smoke test | pass: 18312 checks, 0 failed (variant A, smoke seed 1, gates built with INIT_WORDS 1024 SCRUB_INTERVAL 64) | pass: 17579 checks, 0 failed (variant B, dl_block seed 1, gates built with INIT_WORDS 1024 SCRUB_INTERVAL 256) |
| four-state run (Icarus) | pass: smoke, 18312 checks, no unknown control output after 30 us, 203 s | pass: dl_block, 17579 checks, no unknown control output after 30 us, 441 s |
| line coverage of the compiled RTL | pass: 95.68% (2612 of 2730 lines in 26 files) against 90%, 17 of 17 scenarios passed | pass: 94.76% (3038 of 3206 lines in 29 files) against 90%, 19 of 19 scenarios passed |
| full-length smoke | pass: 105436 checks, 35 s | - |
| full-length traffic | pass: 2404234 checks, 394 s | - |
| full-length flag | pass: 521063 checks, 355 s | - |
| full-length same_word | pass: 56078 checks, 39 s | - |
| full-length read_clear | pass: 321533 checks, 183 s | - |
| full-length drop | pass: 742679 checks, 251 s | - |
| full-length flips | pass: 78011 checks, 141 s | - |
| full-length flip_merge | pass: 23627 checks, 43 s | - |
| full-length errors | pass: 51070 checks, 30 s | - |
| full-length resets | pass: 316699 checks, 51 s | - |
| full-length reset_device | pass: 271391 checks, 45 s | - |
| full-length reset_pll1 | pass: 262779 checks, 46 s | - |
| full-length reset_pll2 | pass: 266983 checks, 43 s | - |
| full-length reset_link | pass: 266461 checks, 46 s | - |
| full-length reset_slot | pass: 265266 checks, 42 s | - |
| full-length sram_stuck | pass: 24174 checks, 23 s | - |
| full-length guide | pass: 27505 checks, 19 s | - |
| full-length dl_block | - | pass: 79699 checks, 162 s |
| full-length dl_stop | - | pass: 36170 checks, 124 s |
| full-length dl_error | - | pass: 43525 checks, 67 s |
| full-length dl_frames | - | pass: 108082 checks, 158 s |
| full-length dl_wrap | - | pass: 32197 checks, 29 s |
| full-length dl_stop_phase | - | pass: 42673 checks, 54 s |
| full-length dl_stop_first | - | pass: 33004 checks, 32 s |
| full-length dl_irq | - | pass: 43596 checks, 71 s |
| full-length dl_format | - | pass: 81032 checks, 87 s |
| full-length dl_uncorrectable | - | pass: 40012 checks, 48 s |
| full-length dl_underrun | - | pass: 38196 checks, 51 s |
| full-length dl_refused | - | pass: 33820 checks, 27 s |
| full-length dl_reset_link | - | pass: 180222 checks, 38 s |
| full-length dl_reset_core | - | pass: 179306 checks, 34 s |
| full-length dl_reset_device | - | pass: 159402 checks, 38 s |
| full-length dl_order | - | pass: 97699 checks, 194 s |
| full-length guide_b | - | pass: 35290 checks, 134 s |
| full-length dl_release | - | pass: 33811 checks, 34 s |
| full-length dl_upsets | - | pass: 79699 checks, 79 s |
| remap remap_v1, release size | pass: 51579 checks, 62 s | pass: 94256 checks, 128 s |
| remap remap_v2, release size | pass: 558056 checks, 107 s | pass: 478294 checks, 158 s |
| remap remap_v3, release size | pass: 44085 checks, 11 s | pass: 61633 checks, 36 s |
| remap remap_v4, release size | pass: 14090 checks, 45 s | pass: 15446 checks, 87 s |
| remap remap_v5, release size | pass: 12783 checks, 36 s | pass: 14029 checks, 78 s |
| remap remap_load_resets, release size | pass: 1392470 checks, 303 s | pass: 1032158 checks, 212 s |
| remap remap_load, release size | pass: 2319423 checks, 477 s | pass: 1840227 checks, 371 s |
| full-load runs | pass: 37 runs passed, 0 failed | pass: 3 runs passed, 0 failed |
| full load: rate share, whole window and any 100 us | pass: 99.69 % against >= 98 (load_hold-s1-verilator, link 3 return) | pass: 99.95 % against >= 98 (load_b-s1-verilator, link 2 forward) |
| full load: credit stall | pass: 0.00 us against <= 2 (load-s1-verilator, link 0) | pass: 0.00 us against <= 2 (load_b-s1-verilator, link 0) |
| full load: first reply character | pass: 12.23 us against <= 40 (load_w12-s1-verilator, link 7) | pass: 5.54 us against <= 40 (load_b_drop-s1-verilator, link 0) |
| full load: other links' stall at a drop | pass: 0.07 us against <= 50 (load_drop-s1-verilator, link 1) | pass: 0.07 us against <= 50 (load_b_drop-s1-verilator, link 1) |
| full load: link back in Run after a drop | pass: 21.40 us against <= 40 (load_drop-s1-verilator, link 0 at 1408 us) | pass: 21.40 us against <= 40 (load_b_drop-s1-verilator, link 0 at 1477 us) |
| full load: SRAM bus busy | pass: 59.90 % against <= 70 (load_long-s1-verilator, SRAM bus) | pass: 43.30 % against <= 70 (load_b_flips-s1-verilator, SRAM bus) |
| full load: write reply | pass: 12.23 us against <= 34 (load_w12-s1-verilator, link 7), load_w12 12.23 us | pass: 5.54 us against <= 34 (load_b_drop-s1-verilator, link 0), no load_w12 run |
| full load: gap between downlink frames | - | pass: 22.40 us against <= 50 (load_b-s1-verilator, downlink 0) |
| full load: every other bar of bars.txt | pass: 97 rows in 37 runs, 0 missed | pass: 28 rows in 3 runs, 0 missed |
| slowed copies miss the rate bars | pass: grant8 missed credit_stall 395.30 us (link 1), rate_share 26.85 % (link 1 return), rate_share_100us 0.00 % (link 0 forward), reply_latency 93.15 us (link 1), write_reply_latency 93.15 us (link 1); stream8 missed no bar | pass: grant8 missed credit_stall 320.18 us (link 0), dl_gap 60.80 us (downlink 1), rate_share 35.72 % (link 1 return), rate_share_100us 0.00 % (link 2 forward), reply_latency 78.67 us (link 3), write_reply_latency 78.67 us (link 3); stream8 missed no bar |

Shared by both images:

| Bar | Result | Figure |
|---|---|---|
| pins and I/O standards (constraints-check) | pass | 178 pins checked, 0 errors |
| SRAM interface margins with jitter, both tCO corners and the tap range (sram-margins) | pass | smallest 0.98 ns against 0.5 ns (read data hold at E4) |
| full-size initialisation (sram-full) | pass | 1048576 words in 58.254 ms, 0 words not zero |
| full-size scrub pass (sram-full) | pass | 1048576 words in 2.982 s against 10 s, 4096 corrected, 4096 written back, 1024 uncorrectable reported |
| bad copies of the remap fail their scenarios (remap-plant) | pass | 7 caught (V1 by remap_v1, V2 by remap_v2, V3_downlink by remap_v3_b, V3_mailbox by remap_v3, V3_window by remap_v3, V4 by remap_v4, V5 by remap_v5) |
| scheduler growth over release 2.0, out of context | pass | 7226 to 7794 LUT4, +568 (7.9%) against 722 (10%) |
| scheduler alone at 120 MHz, out of context | pass | worst 123.67 MHz of 4 seeds against 120 MHz |
| seed 1 shell of A against B (shell-check) | pass | 510 items compared, 0 differences |
| seed 2 shell of A against B (shell-check) | pass | 510 items compared, 0 differences |
| seed 3 shell of A against B (shell-check) | pass | 510 items compared, 0 differences |
| seed 4 shell of A against B (shell-check) | pass | 510 items compared, 0 differences |

Every bar is met.

Logs are in build/release/403c268a72/logs.

## Bitstreams

The delivered image of each variant is the bitstream of seed 1, the committed seed.

| Variant | Seed | Bytes | SHA-256 |
|---|---|---|---|
| A | 1 | 1456730 | f625b6f84a20d38fb7688088b2b25209bd552b6dcb6a2d4d8dbed9ce3ac02ba7 |
| A | 2 | 1456616 | ae57adb4ac2ad76518f1927b426238e6e92dc495564456a36da78d4be3cebb1c |
| A | 3 | 1455905 | 68864849c4e4f6b84e1367291fb3a4d1b76f5375641821bd269e2ce834d7e98c |
| A | 4 | 1457610 | ce629017a1c8db9da6b6f1f559a41686d83a099ddcb9c7aec6a770b66a970b62 |
| B | 1 | 1272089 | 89f8f1da1862d71b2f032b66c1497d911a453b25a9cb894778dc80065e7a3f03 |
| B | 2 | 1269960 | 23695cfb92b8f0b86c94a9755387621164a686b04a9f111513b0f41fd5a7e16c |
| B | 3 | 1267874 | d139bc924acaa600d7086c3ec5716c81b6b7034537fffe8a9c11a97aa8dd7bbf |
| B | 4 | 1271142 | 1c156011ef41b4020f3af037431c74998958e039c7627d79059f5334f69d943a |

## Variant A load-s1-verilator

Figure                          Where               Value  Unit         Bar      Result
load_window                     all rate links       1240  us           >= 1000  pass
rate                            link 0 forward      190.4  Mb/s
rate_share                      link 0 forward     100.00  %            >= 98    pass
rate_share_100us                link 0 forward      99.95  %            >= 98    pass
rate                            link 0 return       190.4  Mb/s
rate_share                      link 0 return      100.00  %            >= 98    pass
rate_share_100us                link 0 return       99.95  %            >= 98    pass
rate                            link 1 forward      190.5  Mb/s
rate_share                      link 1 forward     100.00  %            >= 98    pass
rate_share_100us                link 1 forward      99.96  %            >= 98    pass
rate                            link 1 return       190.4  Mb/s
rate_share                      link 1 return      100.00  %            >= 98    pass
rate_share_100us                link 1 return       99.96  %            >= 98    pass
rate                            link 2 forward      190.4  Mb/s
rate_share                      link 2 forward     100.00  %            >= 98    pass
rate_share_100us                link 2 forward      99.95  %            >= 98    pass
rate                            link 2 return       190.4  Mb/s
rate_share                      link 2 return      100.00  %            >= 98    pass
rate_share_100us                link 2 return       99.96  %            >= 98    pass
rate                            link 3 forward      190.5  Mb/s
rate_share                      link 3 forward     100.00  %            >= 98    pass
rate_share_100us                link 3 forward      99.96  %            >= 98    pass
rate                            link 3 return       190.4  Mb/s
rate_share                      link 3 return      100.00  %            >= 98    pass
rate_share_100us                link 3 return       99.96  %            >= 98    pass
rate                            link 4 forward      190.4  Mb/s
rate_share                      link 4 forward     100.00  %            >= 98    pass
rate_share_100us                link 4 forward      99.95  %            >= 98    pass
rate                            link 4 return       190.5  Mb/s
rate_share                      link 4 return      100.00  %            >= 98    pass
rate_share_100us                link 4 return       99.96  %            >= 98    pass
rate                            link 5 forward      190.4  Mb/s
rate_share                      link 5 forward     100.00  %            >= 98    pass
rate_share_100us                link 5 forward      99.96  %            >= 98    pass
rate                            link 5 return       190.5  Mb/s
rate_share                      link 5 return      100.00  %            >= 98    pass
rate_share_100us                link 5 return       99.96  %            >= 98    pass
rate                            link 6 forward      190.5  Mb/s
rate_share                      link 6 forward     100.01  %            >= 98    pass
rate_share_100us                link 6 forward      99.97  %            >= 98    pass
rate                            link 6 return       190.5  Mb/s
rate_share                      link 6 return      100.00  %            >= 98    pass
rate_share_100us                link 6 return       99.96  %            >= 98    pass
rate                            link 7 forward      190.5  Mb/s
rate_share                      link 7 forward     100.00  %            >= 98    pass
rate_share_100us                link 7 forward      99.96  %            >= 98    pass
rate                            link 7 return       190.4  Mb/s
rate_share                      link 7 return      100.00  %            >= 98    pass
rate_share_100us                link 7 return       99.95  %            >= 98    pass
credit_stall                    link 0               0.00  us           <= 2     pass
reply_gap                       link 0               0.07  us           <= 2     pass
reply_latency                   link 0               1.93  us           <= 40    pass
write_reply_latency             link 0               0.07  us           <= 34    pass
write_reply_from_command        link 0             101.31  us
credit_stall                    link 1               0.00  us           <= 2     pass
reply_gap                       link 1               0.07  us           <= 2     pass
reply_latency                   link 1               1.86  us           <= 40    pass
write_reply_latency             link 1               0.37  us           <= 34    pass
write_reply_from_command        link 1             107.33  us
credit_stall                    link 2               0.00  us           <= 2     pass
reply_gap                       link 2               0.07  us           <= 2     pass
reply_latency                   link 2               1.93  us           <= 40    pass
reply_latency_raw               link 2               1.92  us
write_reply_latency             link 2               0.07  us           <= 34    pass
write_reply_from_command        link 2              95.63  us
credit_stall                    link 3               0.00  us           <= 2     pass
reply_gap                       link 3               0.07  us           <= 2     pass
reply_latency                   link 3               1.91  us           <= 40    pass
write_reply_latency             link 3               0.07  us           <= 34    pass
write_reply_from_command        link 3             109.22  us
credit_stall                    link 4               0.00  us           <= 2     pass
reply_gap                       link 4               0.07  us           <= 2     pass
reply_latency                   link 4               1.86  us           <= 40    pass
reply_latency_raw               link 4               1.86  us
write_reply_latency             link 4               0.07  us           <= 34    pass
write_reply_from_command        link 4              98.31  us
credit_stall                    link 5               0.00  us           <= 2     pass
reply_gap                       link 5               0.07  us           <= 2     pass
reply_latency                   link 5               1.15  us           <= 40    pass
write_reply_latency             link 5               0.07  us           <= 34    pass
write_reply_from_command        link 5             103.08  us
credit_stall                    link 6               0.00  us           <= 2     pass
reply_gap                       link 6               0.07  us           <= 2     pass
reply_latency                   link 6               1.93  us           <= 40    pass
reply_latency_raw               link 6               1.93  us
write_reply_latency             link 6               0.07  us           <= 34    pass
write_reply_from_command        link 6              97.97  us
credit_stall                    link 7               0.00  us           <= 2     pass
reply_gap                       link 7               0.07  us           <= 2     pass
reply_latency                   link 7               2.00  us           <= 40    pass
write_reply_latency             link 7               0.07  us           <= 34    pass
write_reply_from_command        link 7              97.50  us
write_reply_worst               all links            0.37  us
write_reply_worst_from_command  all links          109.22  us
bus                             read                 20.4  % of cycles
bus                             write                 0.2  % of cycles
bus                             read-modify-write    34.4  % of cycles
bus                             scrub                 1.6  % of cycles
bus                             fix                   0.0  % of cycles
bus                             copy                  0.0  % of cycles
grants                          fix queue               0  per ms
grants                          mailbox                 0  per ms
bus                             idle                 43.5  % of cycles
bus_busy                        SRAM bus             56.5  %            <= 70    pass
scrub_interval                  scrubber               73  cycles       <= 79    pass
scrub_pass                      scrubber             0.75  s            <= 10    pass

## Variant A load_built-s1-verilator

Figure                          Where               Value  Unit         Bar      Result
load_window                     all rate links       1240  us           >= 1000  pass
rate                            link 0 forward      190.4  Mb/s
rate_share                      link 0 forward     100.00  %            >= 98    pass
rate_share_100us                link 0 forward      99.95  %            >= 98    pass
rate                            link 0 return       190.4  Mb/s
rate_share                      link 0 return      100.00  %            >= 98    pass
rate_share_100us                link 0 return       99.96  %            >= 98    pass
rate                            link 1 forward      190.5  Mb/s
rate_share                      link 1 forward     100.00  %            >= 98    pass
rate_share_100us                link 1 forward      99.96  %            >= 98    pass
rate                            link 1 return       190.4  Mb/s
rate_share                      link 1 return      100.00  %            >= 98    pass
rate_share_100us                link 1 return       99.96  %            >= 98    pass
rate                            link 2 forward      190.4  Mb/s
rate_share                      link 2 forward     100.00  %            >= 98    pass
rate_share_100us                link 2 forward      99.95  %            >= 98    pass
rate                            link 2 return       190.4  Mb/s
rate_share                      link 2 return      100.00  %            >= 98    pass
rate_share_100us                link 2 return       99.96  %            >= 98    pass
rate                            link 3 forward      190.5  Mb/s
rate_share                      link 3 forward     100.00  %            >= 98    pass
rate_share_100us                link 3 forward      99.96  %            >= 98    pass
rate                            link 3 return       190.4  Mb/s
rate_share                      link 3 return      100.00  %            >= 98    pass
rate_share_100us                link 3 return       99.95  %            >= 98    pass
rate                            link 4 forward      190.4  Mb/s
rate_share                      link 4 forward      99.99  %            >= 98    pass
rate_share_100us                link 4 forward      99.95  %            >= 98    pass
rate                            link 4 return       190.5  Mb/s
rate_share                      link 4 return      100.00  %            >= 98    pass
rate_share_100us                link 4 return       99.96  %            >= 98    pass
rate                            link 5 forward      190.4  Mb/s
rate_share                      link 5 forward     100.00  %            >= 98    pass
rate_share_100us                link 5 forward      99.96  %            >= 98    pass
rate                            link 5 return       190.5  Mb/s
rate_share                      link 5 return      100.00  %            >= 98    pass
rate_share_100us                link 5 return       99.96  %            >= 98    pass
rate                            link 6 forward      190.5  Mb/s
rate_share                      link 6 forward     100.01  %            >= 98    pass
rate_share_100us                link 6 forward      99.97  %            >= 98    pass
rate                            link 6 return       190.4  Mb/s
rate_share                      link 6 return      100.00  %            >= 98    pass
rate_share_100us                link 6 return       99.96  %            >= 98    pass
rate                            link 7 forward      190.5  Mb/s
rate_share                      link 7 forward     100.00  %            >= 98    pass
rate_share_100us                link 7 forward      99.96  %            >= 98    pass
rate                            link 7 return       190.4  Mb/s
rate_share                      link 7 return      100.00  %            >= 98    pass
rate_share_100us                link 7 return       99.95  %            >= 98    pass
credit_stall                    link 0               0.00  us           <= 2     pass
reply_gap                       link 0               0.07  us           <= 2     pass
reply_latency                   link 0               1.82  us           <= 40    pass
write_reply_latency             link 0               0.07  us           <= 34    pass
write_reply_from_command        link 0             101.21  us
credit_stall                    link 1               0.00  us           <= 2     pass
reply_gap                       link 1               0.07  us           <= 2     pass
reply_latency                   link 1               1.82  us           <= 40    pass
write_reply_latency             link 1               0.33  us           <= 34    pass
write_reply_from_command        link 1             107.27  us
credit_stall                    link 2               0.00  us           <= 2     pass
reply_gap                       link 2               0.07  us           <= 2     pass
reply_latency                   link 2               1.82  us           <= 40    pass
reply_latency_raw               link 2               1.82  us
write_reply_latency             link 2               0.07  us           <= 34    pass
write_reply_from_command        link 2              95.53  us
credit_stall                    link 3               0.00  us           <= 2     pass
reply_gap                       link 3               0.07  us           <= 2     pass
reply_latency                   link 3               1.82  us           <= 40    pass
write_reply_latency             link 3               0.07  us           <= 34    pass
write_reply_from_command        link 3             109.14  us
credit_stall                    link 4               0.00  us           <= 2     pass
reply_gap                       link 4               0.07  us           <= 2     pass
reply_latency                   link 4               1.78  us           <= 40    pass
reply_latency_raw               link 4               1.78  us
write_reply_latency             link 4               0.07  us           <= 34    pass
write_reply_from_command        link 4              98.21  us
credit_stall                    link 5               0.00  us           <= 2     pass
reply_gap                       link 5               0.07  us           <= 2     pass
reply_latency                   link 5               1.15  us           <= 40    pass
write_reply_latency             link 5               0.07  us           <= 34    pass
write_reply_from_command        link 5             103.08  us
credit_stall                    link 6               0.00  us           <= 2     pass
reply_gap                       link 6               0.07  us           <= 2     pass
reply_latency                   link 6               1.82  us           <= 40    pass
reply_latency_raw               link 6               1.83  us
write_reply_latency             link 6               0.07  us           <= 34    pass
write_reply_from_command        link 6              97.89  us
credit_stall                    link 7               0.00  us           <= 2     pass
reply_gap                       link 7               0.07  us           <= 2     pass
reply_latency                   link 7               1.82  us           <= 40    pass
write_reply_latency             link 7               0.07  us           <= 34    pass
write_reply_from_command        link 7              97.32  us
write_reply_worst               all links            0.33  us
write_reply_worst_from_command  all links          109.14  us
bus                             read                 20.4  % of cycles
bus                             write                 0.2  % of cycles
bus                             read-modify-write    34.4  % of cycles
bus                             scrub                 0.4  % of cycles
bus                             fix                   0.0  % of cycles
bus                             copy                  0.0  % of cycles
grants                          fix queue               0  per ms
grants                          mailbox                 0  per ms
bus                             idle                 44.6  % of cycles
bus_busy                        SRAM bus             55.4  %            <= 70    pass
scrub_interval                  scrubber              263  cycles       <= 271   pass
scrub_pass                      scrubber             2.98  s            <= 10    pass

## Variant A load_drop-s1-verilator

Figure                          Where                   Value  Unit          Bar                   Result
load_window                     all rate links           1657  us            >= 1000               pass
rate                            link 1 forward          190.5  Mb/s
rate_share                      link 1 forward         100.00  %             >= 98                 pass
rate_share_100us                link 1 forward          99.96  %             >= 98                 pass
rate                            link 1 return           190.5  Mb/s
rate_share                      link 1 return          100.00  %             >= 98                 pass
rate_share_100us                link 1 return           99.95  %             >= 98                 pass
rate                            link 2 forward          190.4  Mb/s
rate_share                      link 2 forward         100.00  %             >= 98                 pass
rate_share_100us                link 2 forward          99.95  %             >= 98                 pass
rate                            link 2 return           190.4  Mb/s
rate_share                      link 2 return          100.00  %             >= 98                 pass
rate_share_100us                link 2 return           99.95  %             >= 98                 pass
rate                            link 3 forward          190.5  Mb/s
rate_share                      link 3 forward         100.00  %             >= 98                 pass
rate_share_100us                link 3 forward          99.96  %             >= 98                 pass
rate                            link 3 return           190.4  Mb/s
rate_share                      link 3 return          100.00  %             >= 98                 pass
rate_share_100us                link 3 return           99.96  %             >= 98                 pass
rate                            link 4 forward          190.4  Mb/s
rate_share                      link 4 forward          99.99  %             >= 98                 pass
rate_share_100us                link 4 forward          99.95  %             >= 98                 pass
rate                            link 4 return           190.5  Mb/s
rate_share                      link 4 return          100.00  %             >= 98                 pass
rate_share_100us                link 4 return           99.95  %             >= 98                 pass
rate                            link 5 forward          190.4  Mb/s
rate_share                      link 5 forward         100.00  %             >= 98                 pass
rate_share_100us                link 5 forward          99.95  %             >= 98                 pass
rate                            link 5 return           190.4  Mb/s
rate_share                      link 5 return          100.00  %             >= 98                 pass
rate_share_100us                link 5 return           99.95  %             >= 98                 pass
rate                            link 6 forward          190.5  Mb/s
rate_share                      link 6 forward         100.01  %             >= 98                 pass
rate_share_100us                link 6 forward          99.96  %             >= 98                 pass
rate                            link 6 return           190.4  Mb/s
rate_share                      link 6 return          100.00  %             >= 98                 pass
rate_share_100us                link 6 return           99.96  %             >= 98                 pass
rate                            link 7 forward          190.4  Mb/s
rate_share                      link 7 forward          99.99  %             >= 98                 pass
rate_share_100us                link 7 forward          99.95  %             >= 98                 pass
rate                            link 7 return           190.5  Mb/s
rate_share                      link 7 return          100.00  %             >= 98                 pass
rate_share_100us                link 7 return           99.95  %             >= 98                 pass
credit_stall                    link 0 (dropped)         0.00  us
reply_latency                   link 0                   6.41  us            <= 40                 pass
write_reply_latency             link 0                   6.41  us            <= 34                 pass
write_reply_from_command        link 0                  83.28  us
credit_stall                    link 1                   0.00  us            <= 2                  pass
other_link_stall                link 1                   0.07  us            <= 50                 pass
reply_gap                       link 1                   0.07  us            <= 2                  pass
reply_latency                   link 1                   1.28  us            <= 40                 pass
write_reply_latency             link 1                   0.07  us            <= 34                 pass
write_reply_from_command        link 1                 107.95  us
credit_stall                    link 2                   0.00  us            <= 2                  pass
other_link_stall                link 2                   0.07  us            <= 50                 pass
reply_gap                       link 2                   0.07  us            <= 2                  pass
reply_latency                   link 2                   1.93  us            <= 40                 pass
reply_latency_raw               link 2                   1.92  us
write_reply_latency             link 2                   0.07  us            <= 34                 pass
write_reply_from_command        link 2                 111.05  us
credit_stall                    link 3                   0.00  us            <= 2                  pass
other_link_stall                link 3                   0.07  us            <= 50                 pass
reply_gap                       link 3                   0.07  us            <= 2                  pass
reply_latency                   link 3                   0.86  us            <= 40                 pass
write_reply_latency             link 3                   0.60  us            <= 34                 pass
write_reply_from_command        link 3                 104.58  us
credit_stall                    link 4                   0.00  us            <= 2                  pass
other_link_stall                link 4                   0.07  us            <= 50                 pass
reply_gap                       link 4                   0.07  us            <= 2                  pass
reply_latency                   link 4                   1.91  us            <= 40                 pass
reply_latency_raw               link 4                   1.90  us
write_reply_latency             link 4                   0.07  us            <= 34                 pass
write_reply_from_command        link 4                 102.14  us
credit_stall                    link 5                   0.00  us            <= 2                  pass
other_link_stall                link 5                   0.07  us            <= 50                 pass
reply_gap                       link 5                   0.07  us            <= 2                  pass
reply_latency                   link 5                   1.97  us            <= 40                 pass
write_reply_latency             link 5                   0.07  us            <= 34                 pass
write_reply_from_command        link 5                 104.09  us
credit_stall                    link 6                   0.00  us            <= 2                  pass
other_link_stall                link 6                   0.07  us            <= 50                 pass
reply_gap                       link 6                   0.07  us            <= 2                  pass
reply_latency                   link 6                   1.97  us            <= 40                 pass
reply_latency_raw               link 6                   1.97  us
write_reply_latency             link 6                   0.07  us            <= 34                 pass
write_reply_from_command        link 6                 110.50  us
credit_stall                    link 7                   0.00  us            <= 2                  pass
other_link_stall                link 7                   0.07  us            <= 50                 pass
reply_gap                       link 7                   0.07  us            <= 2                  pass
reply_latency                   link 7                   1.97  us            <= 40                 pass
write_reply_latency             link 7                   0.07  us            <= 34                 pass
write_reply_from_command        link 7                  99.64  us
write_reply_worst               all links                6.41  us
write_reply_worst_from_command  all links              111.05  us
bus                             read                     20.9  % of cycles
bus                             write                     0.2  % of cycles
bus                             read-modify-write        32.6  % of cycles
bus                             scrub                     1.6  % of cycles
bus                             fix                       0.0  % of cycles
bus                             copy                      0.0  % of cycles
grants                          fix queue                   0  per ms
grants                          mailbox                     0  per ms
bus                             idle                     44.8  % of cycles
bus_busy                        SRAM bus                 55.2  %             <= 70                 pass
scrub_interval                  scrubber                   73  cycles        <= 79                 pass
scrub_pass                      scrubber                 0.75  s             <= 10                 pass
drops                           link 0                      2                == 2                  pass
restart                         link 0 at 1408 us        21.4  us            <= 40                 pass
restart                         link 0 at 2287 us        21.4  us            <= 40                 pass
long_read_cut                   link 0             8000 bytes                cut inside the reply  pass
writes_lost                     link 0                0 of 63  at the drops

## Variant A load_flips-s1-verilator

Figure                          Where                         Value  Unit         Bar      Result
load_window                     all rate links                 1241  us           >= 1000  pass
rate                            link 0 forward                190.4  Mb/s
rate_share                      link 0 forward                99.99  %            >= 98    pass
rate_share_100us                link 0 forward                99.95  %            >= 98    pass
rate                            link 0 return                 190.4  Mb/s
rate_share                      link 0 return                100.00  %            >= 98    pass
rate_share_100us                link 0 return                 99.96  %            >= 98    pass
rate                            link 1 forward                190.5  Mb/s
rate_share                      link 1 forward               100.01  %            >= 98    pass
rate_share_100us                link 1 forward                99.96  %            >= 98    pass
rate                            link 1 return                 190.5  Mb/s
rate_share                      link 1 return                100.00  %            >= 98    pass
rate_share_100us                link 1 return                 99.96  %            >= 98    pass
rate                            link 2 forward                190.4  Mb/s
rate_share                      link 2 forward                99.99  %            >= 98    pass
rate_share_100us                link 2 forward                99.95  %            >= 98    pass
rate                            link 2 return                 190.5  Mb/s
rate_share                      link 2 return                100.00  %            >= 98    pass
rate_share_100us                link 2 return                 99.96  %            >= 98    pass
rate                            link 3 forward                190.4  Mb/s
rate_share                      link 3 forward               100.00  %            >= 98    pass
rate_share_100us                link 3 forward                99.96  %            >= 98    pass
rate                            link 3 return                 190.4  Mb/s
rate_share                      link 3 return                100.00  %            >= 98    pass
rate_share_100us                link 3 return                 99.96  %            >= 98    pass
rate                            link 4 forward                190.4  Mb/s
rate_share                      link 4 forward                99.99  %            >= 98    pass
rate_share_100us                link 4 forward                99.95  %            >= 98    pass
rate                            link 4 return                 190.4  Mb/s
rate_share                      link 4 return                100.00  %            >= 98    pass
rate_share_100us                link 4 return                 99.95  %            >= 98    pass
rate                            link 5 forward                190.5  Mb/s
rate_share                      link 5 forward               100.00  %            >= 98    pass
rate_share_100us                link 5 forward                99.95  %            >= 98    pass
rate                            link 5 return                 190.4  Mb/s
rate_share                      link 5 return                100.00  %            >= 98    pass
rate_share_100us                link 5 return                 99.96  %            >= 98    pass
rate                            link 6 forward                190.5  Mb/s
rate_share                      link 6 forward               100.01  %            >= 98    pass
rate_share_100us                link 6 forward                99.96  %            >= 98    pass
rate                            link 6 return                 190.4  Mb/s
rate_share                      link 6 return                100.00  %            >= 98    pass
rate_share_100us                link 6 return                 99.95  %            >= 98    pass
rate                            link 7 forward                190.4  Mb/s
rate_share                      link 7 forward               100.00  %            >= 98    pass
rate_share_100us                link 7 forward                99.96  %            >= 98    pass
rate                            link 7 return                 190.4  Mb/s
rate_share                      link 7 return                100.00  %            >= 98    pass
rate_share_100us                link 7 return                 99.95  %            >= 98    pass
credit_stall                    link 0                         0.00  us           <= 2     pass
reply_gap                       link 0                         0.07  us           <= 2     pass
reply_latency                   link 0                         2.00  us           <= 40    pass
write_reply_latency             link 0                         0.07  us           <= 34    pass
write_reply_from_command        link 0                        94.29  us
credit_stall                    link 1                         0.00  us           <= 2     pass
reply_gap                       link 1                         0.07  us           <= 2     pass
reply_latency                   link 1                         1.97  us           <= 40    pass
write_reply_latency             link 1                         0.07  us           <= 34    pass
write_reply_from_command        link 1                       104.36  us
credit_stall                    link 2                         0.00  us           <= 2     pass
reply_gap                       link 2                         0.07  us           <= 2     pass
reply_latency                   link 2                         1.97  us           <= 40    pass
reply_latency_raw               link 2                         1.96  us
write_reply_latency             link 2                         0.07  us           <= 34    pass
write_reply_from_command        link 2                        95.41  us
credit_stall                    link 3                         0.00  us           <= 2     pass
reply_gap                       link 3                         0.07  us           <= 2     pass
reply_latency                   link 3                         2.00  us           <= 40    pass
write_reply_latency             link 3                         0.07  us           <= 34    pass
write_reply_from_command        link 3                       102.44  us
credit_stall                    link 4                         0.00  us           <= 2     pass
reply_gap                       link 4                         0.07  us           <= 2     pass
reply_latency                   link 4                         1.95  us           <= 40    pass
reply_latency_raw               link 4                         1.94  us
write_reply_latency             link 4                         0.59  us           <= 34    pass
write_reply_from_command        link 4                       104.17  us
credit_stall                    link 5                         0.00  us           <= 2     pass
reply_gap                       link 5                         0.07  us           <= 2     pass
reply_latency                   link 5                         1.97  us           <= 40    pass
write_reply_latency             link 5                         0.07  us           <= 34    pass
write_reply_from_command        link 5                       111.17  us
credit_stall                    link 6                         0.00  us           <= 2     pass
reply_gap                       link 6                         0.07  us           <= 2     pass
reply_latency                   link 6                         1.97  us           <= 40    pass
reply_latency_raw               link 6                         1.97  us
write_reply_latency             link 6                         0.07  us           <= 34    pass
write_reply_from_command        link 6                       101.58  us
credit_stall                    link 7                         0.00  us           <= 2     pass
reply_gap                       link 7                         0.07  us           <= 2     pass
reply_latency                   link 7                         2.00  us           <= 40    pass
write_reply_latency             link 7                         0.07  us           <= 34    pass
write_reply_from_command        link 7                       101.80  us
write_reply_worst               all links                      0.59  us
write_reply_worst_from_command  all links                    111.17  us
bus                             read                           20.5  % of cycles
bus                             write                           0.2  % of cycles
bus                             read-modify-write              34.3  % of cycles
bus                             scrub                           1.6  % of cycles
bus                             fix                             0.0  % of cycles
bus                             copy                            0.0  % of cycles
grants                          fix queue                         6  per ms
grants                          mailbox                           0  per ms
bus                             idle                           43.4  % of cycles
bus_busy                        SRAM bus                       56.6  %            <= 70    pass
scrub_interval                  scrubber                         73  cycles       <= 79    pass
scrub_pass                      scrubber                       0.75  s            <= 10    pass
flips_singles                   met as corrected           12 of 12
flips_doubles                   met as uncorrectable         6 of 6
decodes                         corrected / uncorrectable   19 / 38
replies_0x10                    reads ended with EEP             20

## Variant A load_hold-s1-verilator

Figure                          Where               Value  Unit         Bar      Result
load_window                     all rate links       1250  us           >= 1000  pass
rate                            link 0 forward      190.4  Mb/s
rate_share                      link 0 forward      99.99  %            >= 98    pass
rate_share_100us                link 0 forward      99.95  %            >= 98    pass
rate                            link 0 return       190.4  Mb/s
rate_share                      link 0 return      100.00  %            >= 98    pass
rate_share_100us                link 0 return       99.95  %            >= 98    pass
rate                            link 1 forward      190.5  Mb/s
rate_share                      link 1 forward     100.01  %            >= 98    pass
rate_share_100us                link 1 forward      99.96  %            >= 98    pass
rate                            link 1 return       190.5  Mb/s
rate_share                      link 1 return      100.00  %            >= 98    pass
rate_share_100us                link 1 return       99.96  %            >= 98    pass
rate                            link 2 forward      190.4  Mb/s
rate_share                      link 2 forward     100.00  %            >= 98    pass
rate_share_100us                link 2 forward      99.95  %            >= 98    pass
rate                            link 2 return       190.4  Mb/s
rate_share                      link 2 return      100.00  %            >= 98    pass
rate_share_100us                link 2 return       99.96  %            >= 98    pass
rate                            link 3 forward      175.6  Mb/s
rate_share                      link 3 forward     100.00  %            >= 98    pass
rate_share_100us                link 3 forward      99.86  %            >= 98    pass
rate                            link 3 return       175.5  Mb/s
rate_share                      link 3 return       99.99  %            >= 98    pass
rate_share_100us                link 3 return       99.69  %            >= 98    pass
rate                            link 4 forward      190.4  Mb/s
rate_share                      link 4 forward      99.99  %            >= 98    pass
rate_share_100us                link 4 forward      99.95  %            >= 98    pass
rate                            link 4 return       190.4  Mb/s
rate_share                      link 4 return      100.00  %            >= 98    pass
rate_share_100us                link 4 return       99.96  %            >= 98    pass
rate                            link 5 forward      190.5  Mb/s
rate_share                      link 5 forward     100.00  %            >= 98    pass
rate_share_100us                link 5 forward      99.96  %            >= 98    pass
rate                            link 5 return       190.5  Mb/s
rate_share                      link 5 return      100.00  %            >= 98    pass
rate_share_100us                link 5 return       99.96  %            >= 98    pass
rate                            link 6 forward      190.5  Mb/s
rate_share                      link 6 forward     100.01  %            >= 98    pass
rate_share_100us                link 6 forward      99.97  %            >= 98    pass
rate                            link 6 return       190.4  Mb/s
rate_share                      link 6 return      100.00  %            >= 98    pass
rate_share_100us                link 6 return       99.96  %            >= 98    pass
rate                            link 7 forward      190.4  Mb/s
rate_share                      link 7 forward     100.00  %            >= 98    pass
rate_share_100us                link 7 forward      99.96  %            >= 98    pass
rate                            link 7 return       190.4  Mb/s
rate_share                      link 7 return      100.00  %            >= 98    pass
rate_share_100us                link 7 return       99.95  %            >= 98    pass
credit_stall                    link 0               0.00  us           <= 2     pass
reply_gap                       link 0               0.07  us           <= 2     pass
reply_latency                   link 0               1.93  us           <= 40    pass
write_reply_latency             link 0               0.07  us           <= 34    pass
write_reply_from_command        link 0             101.31  us
credit_stall                    link 1               0.00  us           <= 2     pass
reply_gap                       link 1               0.07  us           <= 2     pass
reply_latency                   link 1               1.86  us           <= 40    pass
write_reply_latency             link 1               0.37  us           <= 34    pass
write_reply_from_command        link 1             107.33  us
credit_stall                    link 2               0.00  us           <= 2     pass
reply_gap                       link 2               0.07  us           <= 2     pass
reply_latency                   link 2               1.93  us           <= 40    pass
reply_latency_raw               link 2               1.92  us
write_reply_latency             link 2               0.07  us           <= 34    pass
write_reply_from_command        link 2              95.63  us
credit_stall                    link 3               0.00  us           <= 2     pass
reply_gap                       link 3               0.19  us           <= 2     pass
reply_latency                   link 3               1.91  us           <= 40    pass
reply_gap_raw                   link 3              97.33  us
write_reply_latency             link 3               0.07  us           <= 34    pass
write_reply_from_command        link 3             175.27  us
credit_stall                    link 4               0.00  us           <= 2     pass
reply_gap                       link 4               0.07  us           <= 2     pass
reply_latency                   link 4               1.86  us           <= 40    pass
reply_latency_raw               link 4               1.86  us
write_reply_latency             link 4               0.57  us           <= 34    pass
write_reply_from_command        link 4              98.31  us
credit_stall                    link 5               0.00  us           <= 2     pass
reply_gap                       link 5               0.07  us           <= 2     pass
reply_latency                   link 5               1.15  us           <= 40    pass
write_reply_latency             link 5               0.07  us           <= 34    pass
write_reply_from_command        link 5             103.08  us
credit_stall                    link 6               0.00  us           <= 2     pass
reply_gap                       link 6               0.07  us           <= 2     pass
reply_latency                   link 6               1.93  us           <= 40    pass
reply_latency_raw               link 6               1.93  us
write_reply_latency             link 6               0.07  us           <= 34    pass
write_reply_from_command        link 6              97.97  us
credit_stall                    link 7               0.00  us           <= 2     pass
reply_gap                       link 7               0.07  us           <= 2     pass
reply_latency                   link 7               2.00  us           <= 40    pass
write_reply_latency             link 7               0.07  us           <= 34    pass
write_reply_from_command        link 7              97.50  us
write_reply_worst               all links            0.57  us
write_reply_worst_from_command  all links          175.27  us
bus                             read                 20.0  % of cycles
bus                             write                 0.2  % of cycles
bus                             read-modify-write    33.9  % of cycles
bus                             scrub                 1.6  % of cycles
bus                             fix                   0.0  % of cycles
bus                             copy                  0.0  % of cycles
grants                          fix queue               0  per ms
grants                          mailbox                 0  per ms
bus                             idle                 44.3  % of cycles
bus_busy                        SRAM bus             55.7  %            <= 70    pass
scrub_interval                  scrubber               74  cycles       <= 79    pass
scrub_pass                      scrubber             0.75  s            <= 10    pass

## Variant A load_long-s1-verilator

Figure                          Where               Value  Unit         Bar      Result
load_window                     all rate links       1245  us           >= 1000  pass
rate                            link 0 forward      190.5  Mb/s
rate_share                      link 0 forward     100.00  %            >= 98    pass
rate_share_100us                link 0 forward      99.96  %            >= 98    pass
rate                            link 0 return       190.5  Mb/s
rate_share                      link 0 return      100.00  %            >= 98    pass
rate_share_100us                link 0 return       99.95  %            >= 98    pass
rate                            link 1 forward      190.5  Mb/s
rate_share                      link 1 forward     100.00  %            >= 98    pass
rate_share_100us                link 1 forward      99.96  %            >= 98    pass
rate                            link 1 return       190.5  Mb/s
rate_share                      link 1 return      100.00  %            >= 98    pass
rate_share_100us                link 1 return       99.95  %            >= 98    pass
rate                            link 2 forward      190.5  Mb/s
rate_share                      link 2 forward     100.00  %            >= 98    pass
rate_share_100us                link 2 forward      99.95  %            >= 98    pass
rate                            link 2 return       190.5  Mb/s
rate_share                      link 2 return      100.00  %            >= 98    pass
rate_share_100us                link 2 return       99.96  %            >= 98    pass
rate                            link 3 forward      190.5  Mb/s
rate_share                      link 3 forward     100.00  %            >= 98    pass
rate_share_100us                link 3 forward      99.96  %            >= 98    pass
rate                            link 3 return       190.5  Mb/s
rate_share                      link 3 return      100.00  %            >= 98    pass
rate_share_100us                link 3 return       99.96  %            >= 98    pass
rate                            link 4 forward      190.4  Mb/s
rate_share                      link 4 forward      99.99  %            >= 98    pass
rate_share_100us                link 4 forward      99.95  %            >= 98    pass
rate                            link 4 return       190.5  Mb/s
rate_share                      link 4 return      100.00  %            >= 98    pass
rate_share_100us                link 4 return       99.95  %            >= 98    pass
rate                            link 5 forward      190.5  Mb/s
rate_share                      link 5 forward     100.00  %            >= 98    pass
rate_share_100us                link 5 forward      99.95  %            >= 98    pass
rate                            link 5 return       190.4  Mb/s
rate_share                      link 5 return      100.00  %            >= 98    pass
rate_share_100us                link 5 return       99.96  %            >= 98    pass
rate                            link 6 forward      190.5  Mb/s
rate_share                      link 6 forward     100.01  %            >= 98    pass
rate_share_100us                link 6 forward      99.97  %            >= 98    pass
rate                            link 6 return       190.4  Mb/s
rate_share                      link 6 return      100.00  %            >= 98    pass
rate_share_100us                link 6 return       99.95  %            >= 98    pass
rate                            link 7 forward      190.4  Mb/s
rate_share                      link 7 forward     100.00  %            >= 98    pass
rate_share_100us                link 7 forward      99.95  %            >= 98    pass
rate                            link 7 return       190.4  Mb/s
rate_share                      link 7 return      100.00  %            >= 98    pass
rate_share_100us                link 7 return       99.95  %            >= 98    pass
credit_stall                    link 0               0.00  us           <= 2     pass
reply_gap                       link 0               0.07  us           <= 2     pass
reply_latency                   link 0               1.93  us           <= 40    pass
write_reply_latency             link 0               0.61  us           <= 34    pass
write_reply_from_command        link 0             329.97  us
credit_stall                    link 1               0.00  us           <= 2     pass
reply_gap                       link 1               0.07  us           <= 2     pass
reply_latency                   link 1               1.93  us           <= 40    pass
write_reply_latency             link 1               0.05  us           <= 34    pass
write_reply_from_command        link 1             339.98  us
credit_stall                    link 2               0.00  us           <= 2     pass
reply_gap                       link 2               0.07  us           <= 2     pass
reply_latency                   link 2               1.91  us           <= 40    pass
reply_latency_raw               link 2               1.90  us
write_reply_latency             link 2               0.07  us           <= 34    pass
write_reply_from_command        link 2             343.12  us
credit_stall                    link 3               0.00  us           <= 2     pass
reply_gap                       link 3               0.07  us           <= 2     pass
reply_latency                   link 3               1.97  us           <= 40    pass
write_reply_latency             link 3               0.07  us           <= 34    pass
write_reply_from_command        link 3             313.91  us
credit_stall                    link 4               0.00  us           <= 2     pass
reply_gap                       link 4               0.07  us           <= 2     pass
reply_latency                   link 4               1.91  us           <= 40    pass
reply_latency_raw               link 4               1.90  us
write_reply_latency             link 4               0.07  us           <= 34    pass
write_reply_from_command        link 4             352.82  us
credit_stall                    link 5               0.00  us           <= 2     pass
reply_gap                       link 5               0.07  us           <= 2     pass
reply_latency                   link 5               0.79  us           <= 40    pass
write_reply_latency             link 5               0.07  us           <= 34    pass
write_reply_from_command        link 5             355.48  us
credit_stall                    link 6               0.00  us           <= 2     pass
reply_gap                       link 6               0.07  us           <= 2     pass
reply_latency                   link 6               1.97  us           <= 40    pass
reply_latency_raw               link 6               1.97  us
write_reply_latency             link 6               0.07  us           <= 34    pass
write_reply_from_command        link 6             361.32  us
credit_stall                    link 7               0.00  us           <= 2     pass
reply_gap                       link 7               0.07  us           <= 2     pass
reply_latency                   link 7               1.97  us           <= 40    pass
write_reply_latency             link 7               0.07  us           <= 34    pass
write_reply_from_command        link 7             342.83  us
write_reply_worst               all links            0.61  us
write_reply_worst_from_command  all links          361.32  us
bus                             read                 22.9  % of cycles
bus                             write                 0.2  % of cycles
bus                             read-modify-write    35.3  % of cycles
bus                             scrub                 1.6  % of cycles
bus                             fix                   0.0  % of cycles
bus                             copy                  0.0  % of cycles
grants                          fix queue               0  per ms
grants                          mailbox                 0  per ms
bus                             idle                 40.1  % of cycles
bus_busy                        SRAM bus             59.9  %            <= 70    pass
scrub_interval                  scrubber               74  cycles       <= 79    pass
scrub_pass                      scrubber             0.75  s            <= 10    pass

## Variant A load_queue-s1-verilator

Figure                          Where       Value  Unit  Bar    Result
credit_stall                    link 0       0.00  us    <= 2   pass
reply_gap                       link 0       0.07  us    <= 2   pass
reply_latency                   link 0       1.24  us    <= 40  pass
write_reply_latency             link 0       0.05  us    <= 34  pass
write_reply_from_command        link 0     209.43  us
credit_stall                    link 1       0.00  us    <= 2   pass
reply_gap                       link 1       0.05  us    <= 2   pass
reply_latency                   link 1       0.61  us    <= 40  pass
credit_stall                    link 2       0.00  us    <= 2   pass
reply_gap                       link 2       0.05  us    <= 2   pass
reply_latency                   link 2       0.61  us    <= 40  pass
credit_stall                    link 3       0.00  us    <= 2   pass
reply_gap                       link 3       0.05  us    <= 2   pass
reply_latency                   link 3       0.61  us    <= 40  pass
credit_stall                    link 4       0.00  us    <= 2   pass
reply_gap                       link 4       0.05  us    <= 2   pass
reply_latency                   link 4       0.61  us    <= 40  pass
credit_stall                    link 5       0.00  us    <= 2   pass
reply_gap                       link 5       0.05  us    <= 2   pass
reply_latency                   link 5       0.57  us    <= 40  pass
credit_stall                    link 6       0.00  us    <= 2   pass
reply_gap                       link 6       0.05  us    <= 2   pass
reply_latency                   link 6       0.57  us    <= 40  pass
credit_stall                    link 7       0.00  us    <= 2   pass
reply_gap                       link 7       0.05  us    <= 2   pass
reply_latency                   link 7       0.57  us    <= 40  pass
write_reply_worst               all links    0.05  us
write_reply_worst_from_command  all links  209.43  us

## Variant A load_reset_device-s1-verilator-k1

Figure     Where                                 Value  Unit                      Bar  Result
reset_cut  device, offset 150012 ns  -2.9 -1.9 4.1 5.1  clocks from the RMW read

## Variant A load_reset_device-s1-verilator-k10

Figure     Where                                Value  Unit                      Bar  Result
reset_cut  device, offset 150120 ns  -4.2 0.8 2.8 6.8  clocks from the RMW read

## Variant A load_reset_device-s1-verilator-k11

Figure     Where                                Value  Unit                      Bar  Result
reset_cut  device, offset 150132 ns  -3.1 1.9 3.9 7.9  clocks from the RMW read

## Variant A load_reset_device-s1-verilator-k12

Figure     Where                                Value  Unit                      Bar  Result
reset_cut  device, offset 150144 ns  -2.0 3.0 5.0 9.0  clocks from the RMW read

## Variant A load_reset_device-s1-verilator-k13

Figure     Where                            Value  Unit                      Bar  Result
reset_cut  device, offset 150156 ns  -1.0 4.0 6.0  clocks from the RMW read

## Variant A load_reset_device-s1-verilator-k14

Figure     Where                           Value  Unit                      Bar  Result
reset_cut  device, offset 150168 ns  0.1 5.1 7.1  clocks from the RMW read

## Variant A load_reset_device-s1-verilator-k2

Figure     Where                                 Value  Unit                      Bar  Result
reset_cut  device, offset 150024 ns  -1.8 -0.8 5.2 6.2  clocks from the RMW read

## Variant A load_reset_device-s1-verilator-k3

Figure     Where                                Value  Unit                      Bar  Result
reset_cut  device, offset 150036 ns  -0.8 0.2 6.2 7.2  clocks from the RMW read

## Variant A load_reset_device-s1-verilator-k4

Figure     Where                                    Value  Unit                      Bar  Result
reset_cut  device, offset 150048 ns  -3.7 0.3 1.3 7.3 8.3  clocks from the RMW read

## Variant A load_reset_device-s1-verilator-k5

Figure     Where                                Value  Unit                      Bar  Result
reset_cut  device, offset 150060 ns  -2.6 1.4 2.4 8.4  clocks from the RMW read

## Variant A load_reset_device-s1-verilator-k6

Figure     Where                                 Value  Unit                      Bar  Result
reset_cut  device, offset 150072 ns  -3.5 -1.5 2.5 3.5  clocks from the RMW read

## Variant A load_reset_device-s1-verilator-k7

Figure     Where                                 Value  Unit                      Bar  Result
reset_cut  device, offset 150084 ns  -2.4 -0.4 3.6 4.6  clocks from the RMW read

## Variant A load_reset_device-s1-verilator-k8

Figure     Where                                Value  Unit                      Bar  Result
reset_cut  device, offset 150096 ns  -1.4 0.6 4.6 5.6  clocks from the RMW read

## Variant A load_reset_device-s1-verilator-k9

Figure     Where                                Value  Unit                      Bar  Result
reset_cut  device, offset 150108 ns  -0.3 1.7 5.7 6.7  clocks from the RMW read

## Variant A load_reset_soft-s1-verilator-k1

Figure     Where                   Value  Unit                      Bar  Result
reset_cut  soft, offset 150012 ns   none  clocks from the RMW read

## Variant A load_reset_soft-s1-verilator-k10

Figure     Where                   Value  Unit                      Bar  Result
reset_cut  soft, offset 150120 ns   none  clocks from the RMW read

## Variant A load_reset_soft-s1-verilator-k11

Figure     Where                   Value  Unit                      Bar  Result
reset_cut  soft, offset 150132 ns   none  clocks from the RMW read

## Variant A load_reset_soft-s1-verilator-k12

Figure     Where                   Value  Unit                      Bar  Result
reset_cut  soft, offset 150144 ns   none  clocks from the RMW read

## Variant A load_reset_soft-s1-verilator-k13

Figure     Where                   Value  Unit                      Bar  Result
reset_cut  soft, offset 150156 ns   none  clocks from the RMW read

## Variant A load_reset_soft-s1-verilator-k14

Figure     Where                   Value  Unit                      Bar  Result
reset_cut  soft, offset 150168 ns   none  clocks from the RMW read

## Variant A load_reset_soft-s1-verilator-k2

Figure     Where                   Value  Unit                      Bar  Result
reset_cut  soft, offset 150024 ns   none  clocks from the RMW read

## Variant A load_reset_soft-s1-verilator-k3

Figure     Where                   Value  Unit                      Bar  Result
reset_cut  soft, offset 150036 ns   none  clocks from the RMW read

## Variant A load_reset_soft-s1-verilator-k4

Figure     Where                   Value  Unit                      Bar  Result
reset_cut  soft, offset 150048 ns   none  clocks from the RMW read

## Variant A load_reset_soft-s1-verilator-k5

Figure     Where                   Value  Unit                      Bar  Result
reset_cut  soft, offset 150060 ns   none  clocks from the RMW read

## Variant A load_reset_soft-s1-verilator-k6

Figure     Where                   Value  Unit                      Bar  Result
reset_cut  soft, offset 150072 ns   none  clocks from the RMW read

## Variant A load_reset_soft-s1-verilator-k7

Figure     Where                   Value  Unit                      Bar  Result
reset_cut  soft, offset 150084 ns   none  clocks from the RMW read

## Variant A load_reset_soft-s1-verilator-k8

Figure     Where                   Value  Unit                      Bar  Result
reset_cut  soft, offset 150096 ns   none  clocks from the RMW read

## Variant A load_reset_soft-s1-verilator-k9

Figure     Where                   Value  Unit                      Bar  Result
reset_cut  soft, offset 150108 ns   none  clocks from the RMW read

## Variant A load_w12-s1-verilator

Figure                          Where               Value  Unit         Bar      Result
load_window                     all rate links       1188  us           >= 1000  pass
rate                            link 0 forward      190.4  Mb/s
rate_share                      link 0 forward     100.00  %            >= 98    pass
rate_share_100us                link 0 forward      99.95  %            >= 98    pass
rate                            link 0 return       190.5  Mb/s
rate_share                      link 0 return      100.00  %            >= 98    pass
rate_share_100us                link 0 return       99.96  %            >= 98    pass
rate                            link 1 forward      190.5  Mb/s
rate_share                      link 1 forward     100.01  %            >= 98    pass
rate_share_100us                link 1 forward      99.96  %            >= 98    pass
rate                            link 1 return       190.5  Mb/s
rate_share                      link 1 return      100.00  %            >= 98    pass
rate_share_100us                link 1 return       99.96  %            >= 98    pass
rate                            link 2 forward      190.4  Mb/s
rate_share                      link 2 forward     100.00  %            >= 98    pass
rate_share_100us                link 2 forward      99.95  %            >= 98    pass
rate                            link 2 return       190.5  Mb/s
rate_share                      link 2 return      100.00  %            >= 98    pass
rate_share_100us                link 2 return       99.96  %            >= 98    pass
rate                            link 3 forward      190.5  Mb/s
rate_share                      link 3 forward     100.00  %            >= 98    pass
rate_share_100us                link 3 forward      99.96  %            >= 98    pass
rate                            link 3 return       190.5  Mb/s
rate_share                      link 3 return      100.00  %            >= 98    pass
rate_share_100us                link 3 return       99.96  %            >= 98    pass
rate                            link 4 forward      199.4  Mb/s
rate_share                      link 4 forward      99.99  %            >= 98    pass
rate_share_100us                link 4 forward      99.95  %            >= 98    pass
rate                            link 4 return        11.2  Mb/s
rate_share                      link 4 return      779.18  %            >= 98    pass
rate_share_100us                link 4 return      100.00  %            >= 98    pass
rate                            link 5 forward      199.4  Mb/s
rate_share                      link 5 forward     100.00  %            >= 98    pass
rate_share_100us                link 5 forward      99.95  %            >= 98    pass
rate                            link 5 return        11.0  Mb/s
rate_share                      link 5 return      885.73  %            >= 98    pass
rate_share_100us                link 5 return      100.00  %            >= 98    pass
rate                            link 6 forward      199.4  Mb/s
rate_share                      link 6 forward     100.01  %            >= 98    pass
rate_share_100us                link 6 forward      99.96  %            >= 98    pass
rate                            link 6 return        11.0  Mb/s
rate_share                      link 6 return      880.95  %            >= 98    pass
rate_share_100us                link 6 return      100.00  %            >= 98    pass
rate                            link 7 forward      199.4  Mb/s
rate_share                      link 7 forward     100.00  %            >= 98    pass
rate_share_100us                link 7 forward      99.95  %            >= 98    pass
rate                            link 7 return        11.0  Mb/s
rate_share                      link 7 return      890.57  %            >= 98    pass
rate_share_100us                link 7 return      100.00  %            >= 98    pass
credit_stall                    link 0               0.00  us           <= 2     pass
reply_gap                       link 0               0.07  us           <= 2     pass
reply_latency                   link 0               1.28  us           <= 40    pass
write_reply_latency             link 0               0.07  us           <= 34    pass
write_reply_from_command        link 0              82.43  us
credit_stall                    link 1               0.00  us           <= 2     pass
reply_gap                       link 1               0.07  us           <= 2     pass
reply_latency                   link 1               1.28  us           <= 40    pass
write_reply_latency             link 1               0.62  us           <= 34    pass
write_reply_from_command        link 1              76.63  us
credit_stall                    link 2               0.00  us           <= 2     pass
reply_gap                       link 2               0.07  us           <= 2     pass
reply_latency                   link 2               1.28  us           <= 40    pass
reply_latency_raw               link 2               1.28  us
write_reply_latency             link 2               0.05  us           <= 34    pass
write_reply_from_command        link 2              83.69  us
credit_stall                    link 3               0.00  us           <= 2     pass
reply_gap                       link 3               0.07  us           <= 2     pass
reply_latency                   link 3               1.28  us           <= 40    pass
write_reply_latency             link 3               0.07  us           <= 34    pass
write_reply_from_command        link 3              86.26  us
credit_stall                    link 4               0.00  us           <= 2     pass
reply_gap                       link 4               0.07  us           <= 2     pass
reply_latency                   link 4              12.19  us           <= 40    pass
write_reply_latency             link 4              12.19  us           <= 34    pass
write_reply_from_command        link 4              12.19  us
credit_stall                    link 5               0.00  us           <= 2     pass
reply_gap                       link 5               0.07  us           <= 2     pass
reply_latency                   link 5              12.20  us           <= 40    pass
write_reply_latency             link 5              12.20  us           <= 34    pass
write_reply_from_command        link 5              12.20  us
credit_stall                    link 6               0.00  us           <= 2     pass
reply_gap                       link 6               0.07  us           <= 2     pass
reply_latency                   link 6              11.27  us           <= 40    pass
write_reply_latency             link 6              11.27  us           <= 34    pass
write_reply_from_command        link 6              11.27  us
credit_stall                    link 7               0.00  us           <= 2     pass
reply_gap                       link 7               0.07  us           <= 2     pass
reply_latency                   link 7              12.23  us           <= 40    pass
write_reply_latency             link 7              12.23  us           <= 34    pass
write_reply_from_command        link 7              12.23  us
write_reply_worst               all links           12.23  us
write_reply_worst_from_command  all links           86.26  us
bus                             read                 10.2  % of cycles
bus                             write                 9.0  % of cycles
bus                             read-modify-write    21.3  % of cycles
bus                             scrub                 1.7  % of cycles
bus                             fix                   5.1  % of cycles
bus                             copy                  0.0  % of cycles
grants                          fix queue            2287  per ms
grants                          mailbox               283  per ms
bus                             idle                 52.6  % of cycles
bus_busy                        SRAM bus             47.4  %            <= 70    pass
scrub_interval                  scrubber               72  cycles       <= 79    pass
scrub_pass                      scrubber             0.75  s            <= 10    pass

## Variant A load_w12_hazard-s1-verilator

Figure                          Where               Value  Unit         Bar      Result
load_window                     all rate links       1185  us           >= 1000  pass
rate                            link 0 forward      190.5  Mb/s
rate_share                      link 0 forward     100.00  %            >= 98    pass
rate_share_100us                link 0 forward      99.95  %            >= 98    pass
rate                            link 0 return       190.5  Mb/s
rate_share                      link 0 return      100.00  %            >= 98    pass
rate_share_100us                link 0 return       99.96  %            >= 98    pass
rate                            link 1 forward      190.5  Mb/s
rate_share                      link 1 forward     100.00  %            >= 98    pass
rate_share_100us                link 1 forward      99.96  %            >= 98    pass
rate                            link 1 return       190.5  Mb/s
rate_share                      link 1 return      100.00  %            >= 98    pass
rate_share_100us                link 1 return       99.96  %            >= 98    pass
rate                            link 2 forward      190.4  Mb/s
rate_share                      link 2 forward      99.99  %            >= 98    pass
rate_share_100us                link 2 forward      99.95  %            >= 98    pass
rate                            link 2 return       190.5  Mb/s
rate_share                      link 2 return      100.00  %            >= 98    pass
rate_share_100us                link 2 return       99.95  %            >= 98    pass
rate                            link 3 forward      190.5  Mb/s
rate_share                      link 3 forward     100.00  %            >= 98    pass
rate_share_100us                link 3 forward      99.96  %            >= 98    pass
rate                            link 3 return       190.5  Mb/s
rate_share                      link 3 return      100.00  %            >= 98    pass
rate_share_100us                link 3 return       99.95  %            >= 98    pass
rate                            link 4 forward      199.4  Mb/s
rate_share                      link 4 forward      99.99  %            >= 98    pass
rate_share_100us                link 4 forward      99.95  %            >= 98    pass
rate                            link 4 return        11.3  Mb/s
rate_share                      link 4 return      735.89  %            >= 98    pass
rate_share_100us                link 4 return      100.00  %            >= 98    pass
rate                            link 5 forward      199.4  Mb/s
rate_share                      link 5 forward     100.00  %            >= 98    pass
rate_share_100us                link 5 forward      99.95  %            >= 98    pass
rate                            link 5 return        11.1  Mb/s
rate_share                      link 5 return      833.63  %            >= 98    pass
rate_share_100us                link 5 return      100.00  %            >= 98    pass
rate                            link 6 forward      199.4  Mb/s
rate_share                      link 6 forward     100.01  %            >= 98    pass
rate_share_100us                link 6 forward      99.96  %            >= 98    pass
rate                            link 6 return        11.1  Mb/s
rate_share                      link 6 return      821.03  %            >= 98    pass
rate_share_100us                link 6 return      100.00  %            >= 98    pass
rate                            link 7 forward      199.4  Mb/s
rate_share                      link 7 forward     100.00  %            >= 98    pass
rate_share_100us                link 7 forward      99.95  %            >= 98    pass
rate                            link 7 return        11.1  Mb/s
rate_share                      link 7 return      823.11  %            >= 98    pass
rate_share_100us                link 7 return      100.00  %            >= 98    pass
credit_stall                    link 0               0.00  us           <= 2     pass
reply_gap                       link 0               0.07  us           <= 2     pass
reply_latency                   link 0               1.28  us           <= 40    pass
write_reply_latency             link 0               0.07  us           <= 34    pass
write_reply_from_command        link 0             107.93  us
credit_stall                    link 1               0.00  us           <= 2     pass
reply_gap                       link 1               0.07  us           <= 2     pass
reply_latency                   link 1               1.28  us           <= 40    pass
write_reply_latency             link 1               0.07  us           <= 34    pass
write_reply_from_command        link 1              75.49  us
credit_stall                    link 2               0.00  us           <= 2     pass
reply_gap                       link 2               0.07  us           <= 2     pass
reply_latency                   link 2               1.28  us           <= 40    pass
reply_latency_raw               link 2               1.28  us
write_reply_latency             link 2               0.07  us           <= 34    pass
write_reply_from_command        link 2              72.82  us
credit_stall                    link 3               0.00  us           <= 2     pass
reply_gap                       link 3               0.07  us           <= 2     pass
reply_latency                   link 3               1.28  us           <= 40    pass
write_reply_latency             link 3               0.07  us           <= 34    pass
write_reply_from_command        link 3              72.84  us
credit_stall                    link 4               0.00  us           <= 2     pass
reply_gap                       link 4               0.07  us           <= 2     pass
reply_latency                   link 4              11.04  us           <= 40    pass
reply_latency_raw               link 4              11.04  us
write_reply_latency             link 4              11.04  us           <= 34    pass
write_reply_from_command        link 4              11.04  us
credit_stall                    link 5               0.00  us           <= 2     pass
reply_gap                       link 5               0.07  us           <= 2     pass
reply_latency                   link 5              11.04  us           <= 40    pass
reply_latency_raw               link 5              11.05  us
write_reply_latency             link 5              11.04  us           <= 34    pass
write_reply_from_command        link 5              11.05  us
credit_stall                    link 6               0.00  us           <= 2     pass
reply_gap                       link 6               0.07  us           <= 2     pass
reply_latency                   link 6              11.05  us           <= 40    pass
reply_latency_raw               link 6              11.05  us
write_reply_latency             link 6              11.05  us           <= 34    pass
write_reply_from_command        link 6              11.05  us
credit_stall                    link 7               0.00  us           <= 2     pass
reply_gap                       link 7               0.07  us           <= 2     pass
reply_latency                   link 7              11.04  us           <= 40    pass
write_reply_latency             link 7              11.04  us           <= 34    pass
write_reply_from_command        link 7              11.04  us
write_reply_worst               all links           11.05  us
write_reply_worst_from_command  all links          107.93  us
bus                             read                 10.4  % of cycles
bus                             write                 8.9  % of cycles
bus                             read-modify-write    21.3  % of cycles
bus                             scrub                 1.7  % of cycles
bus                             fix                   5.7  % of cycles
bus                             copy                  0.0  % of cycles
grants                          fix queue            2577  per ms
grants                          mailbox               283  per ms
bus                             idle                 51.9  % of cycles
bus_busy                        SRAM bus             48.1  %            <= 70    pass
scrub_interval                  scrubber               73  cycles       <= 79    pass
scrub_pass                      scrubber             0.75  s            <= 10    pass

## Variant A load-s1-verilator-grant8

Figure                          Where                Value  Unit         Bar      Result
load_window                     all rate links        3302  us           >= 1000  pass
rate                            link 0 forward        72.1  Mb/s
rate_share                      link 0 forward       39.11  %            >= 98    MISS
rate_share_100us                link 0 forward        0.00  %            >= 98    MISS
rate                            link 0 return         56.6  Mb/s
rate_share                      link 0 return        28.82  %            >= 98    MISS
rate_share_100us                link 0 return        20.51  %            >= 98    MISS
rate                            link 1 forward        65.2  Mb/s
rate_share                      link 1 forward       33.05  %            >= 98    MISS
rate_share_100us                link 1 forward        0.00  %            >= 98    MISS
rate                            link 1 return         52.8  Mb/s
rate_share                      link 1 return        26.85  %            >= 98    MISS
rate_share_100us                link 1 return         0.52  %            >= 98    MISS
rate                            link 2 forward        72.0  Mb/s
rate_share                      link 2 forward       37.09  %            >= 98    MISS
rate_share_100us                link 2 forward        0.00  %            >= 98    MISS
rate                            link 2 return         56.0  Mb/s
rate_share                      link 2 return        28.50  %            >= 98    MISS
rate_share_100us                link 2 return        14.26  %            >= 98    MISS
rate                            link 3 forward        71.4  Mb/s
rate_share                      link 3 forward       36.89  %            >= 98    MISS
rate_share_100us                link 3 forward        0.00  %            >= 98    MISS
rate                            link 3 return         56.7  Mb/s
rate_share                      link 3 return        28.87  %            >= 98    MISS
rate_share_100us                link 3 return        12.56  %            >= 98    MISS
rate                            link 4 forward        72.6  Mb/s
rate_share                      link 4 forward       36.82  %            >= 98    MISS
rate_share_100us                link 4 forward        0.00  %            >= 98    MISS
rate                            link 4 return         56.2  Mb/s
rate_share                      link 4 return        28.62  %            >= 98    MISS
rate_share_100us                link 4 return        21.82  %            >= 98    MISS
rate                            link 5 forward        72.2  Mb/s
rate_share                      link 5 forward       38.03  %            >= 98    MISS
rate_share_100us                link 5 forward        0.00  %            >= 98    MISS
rate                            link 5 return         56.3  Mb/s
rate_share                      link 5 return        28.65  %            >= 98    MISS
rate_share_100us                link 5 return         0.69  %            >= 98    MISS
rate                            link 6 forward        72.1  Mb/s
rate_share                      link 6 forward       36.55  %            >= 98    MISS
rate_share_100us                link 6 forward        0.00  %            >= 98    MISS
rate                            link 6 return         55.0  Mb/s
rate_share                      link 6 return        28.02  %            >= 98    MISS
rate_share_100us                link 6 return         6.08  %            >= 98    MISS
rate                            link 7 forward        70.2  Mb/s
rate_share                      link 7 forward       35.62  %            >= 98    MISS
rate_share_100us                link 7 forward        0.00  %            >= 98    MISS
rate                            link 7 return         55.0  Mb/s
rate_share                      link 7 return        27.98  %            >= 98    MISS
rate_share_100us                link 7 return         1.58  %            >= 98    MISS
credit_stall                    link 0              367.92  us           <= 2     MISS
reply_gap                       link 0                1.37  us           <= 2     pass
reply_latency                   link 0               25.65  us           <= 40    pass
write_reply_latency             link 0               10.41  us           <= 34    pass
write_reply_from_command        link 0             1378.47  us
credit_stall                    link 1              395.30  us           <= 2     MISS
reply_gap                       link 1                1.37  us           <= 2     pass
reply_latency                   link 1               93.15  us           <= 40    MISS
write_reply_latency             link 1               93.15  us           <= 34    MISS
write_reply_from_command        link 1             1532.88  us
credit_stall                    link 2              228.96  us           <= 2     MISS
reply_gap                       link 2                1.37  us           <= 2     pass
reply_latency                   link 2               80.61  us           <= 40    MISS
write_reply_latency             link 2               80.61  us           <= 34    MISS
write_reply_from_command        link 2             1467.68  us
credit_stall                    link 3              284.65  us           <= 2     MISS
reply_gap                       link 3                1.37  us           <= 2     pass
reply_latency                   link 3               61.31  us           <= 40    MISS
write_reply_latency             link 3               61.31  us           <= 34    MISS
write_reply_from_command        link 3             1281.79  us
credit_stall                    link 4              115.87  us           <= 2     MISS
reply_gap                       link 4                1.37  us           <= 2     pass
reply_latency                   link 4               75.29  us           <= 40    MISS
write_reply_latency             link 4               75.29  us           <= 34    MISS
write_reply_from_command        link 4             1502.57  us
credit_stall                    link 5              280.71  us           <= 2     MISS
reply_gap                       link 5                1.37  us           <= 2     pass
reply_latency                   link 5               89.77  us           <= 40    MISS
write_reply_latency             link 5               89.77  us           <= 34    MISS
write_reply_from_command        link 5             1463.74  us
credit_stall                    link 6              394.22  us           <= 2     MISS
reply_gap                       link 6                1.37  us           <= 2     pass
reply_latency                   link 6               65.01  us           <= 40    MISS
write_reply_latency             link 6               65.01  us           <= 34    MISS
write_reply_from_command        link 6             1324.21  us
credit_stall                    link 7              266.77  us           <= 2     MISS
reply_gap                       link 7                1.39  us           <= 2     pass
reply_latency                   link 7               77.77  us           <= 40    MISS
write_reply_latency             link 7               77.77  us           <= 34    MISS
write_reply_from_command        link 7             1272.09  us
write_reply_worst               all links            93.15  us
write_reply_worst_from_command  all links          1532.88  us
bus                             read                   5.9  % of cycles
bus                             write                  0.1  % of cycles
bus                             read-modify-write     10.0  % of cycles
bus                             scrub                  1.6  % of cycles
bus                             fix                    0.0  % of cycles
bus                             copy                   0.0  % of cycles
grants                          fix queue                0  per ms
grants                          mailbox                  0  per ms
bus                             idle                  82.5  % of cycles
bus_busy                        SRAM bus              17.5  %            <= 70    pass
scrub_interval                  scrubber                72  cycles       <= 79    pass
scrub_pass                      scrubber              0.75  s            <= 10    pass

## Variant A load-s1-verilator-stream8

Figure                          Where               Value  Unit         Bar      Result
load_window                     all rate links       1239  us           >= 1000  pass
rate                            link 0 forward      190.4  Mb/s
rate_share                      link 0 forward     100.00  %            >= 98    pass
rate_share_100us                link 0 forward      99.96  %            >= 98    pass
rate                            link 0 return       190.4  Mb/s
rate_share                      link 0 return      100.00  %            >= 98    pass
rate_share_100us                link 0 return       99.96  %            >= 98    pass
rate                            link 1 forward      190.5  Mb/s
rate_share                      link 1 forward     100.01  %            >= 98    pass
rate_share_100us                link 1 forward      99.96  %            >= 98    pass
rate                            link 1 return       190.4  Mb/s
rate_share                      link 1 return      100.00  %            >= 98    pass
rate_share_100us                link 1 return       99.96  %            >= 98    pass
rate                            link 2 forward      190.4  Mb/s
rate_share                      link 2 forward      99.99  %            >= 98    pass
rate_share_100us                link 2 forward      99.95  %            >= 98    pass
rate                            link 2 return       190.4  Mb/s
rate_share                      link 2 return      100.00  %            >= 98    pass
rate_share_100us                link 2 return       99.95  %            >= 98    pass
rate                            link 3 forward      190.4  Mb/s
rate_share                      link 3 forward     100.00  %            >= 98    pass
rate_share_100us                link 3 forward      99.96  %            >= 98    pass
rate                            link 3 return       190.4  Mb/s
rate_share                      link 3 return      100.00  %            >= 98    pass
rate_share_100us                link 3 return       99.96  %            >= 98    pass
rate                            link 4 forward      190.4  Mb/s
rate_share                      link 4 forward      99.99  %            >= 98    pass
rate_share_100us                link 4 forward      99.95  %            >= 98    pass
rate                            link 4 return       190.4  Mb/s
rate_share                      link 4 return      100.00  %            >= 98    pass
rate_share_100us                link 4 return       99.96  %            >= 98    pass
rate                            link 5 forward      190.4  Mb/s
rate_share                      link 5 forward     100.00  %            >= 98    pass
rate_share_100us                link 5 forward      99.95  %            >= 98    pass
rate                            link 5 return       190.5  Mb/s
rate_share                      link 5 return      100.00  %            >= 98    pass
rate_share_100us                link 5 return       99.96  %            >= 98    pass
rate                            link 6 forward      190.5  Mb/s
rate_share                      link 6 forward     100.01  %            >= 98    pass
rate_share_100us                link 6 forward      99.97  %            >= 98    pass
rate                            link 6 return       190.4  Mb/s
rate_share                      link 6 return      100.00  %            >= 98    pass
rate_share_100us                link 6 return       99.95  %            >= 98    pass
rate                            link 7 forward      190.4  Mb/s
rate_share                      link 7 forward     100.00  %            >= 98    pass
rate_share_100us                link 7 forward      99.95  %            >= 98    pass
rate                            link 7 return       190.4  Mb/s
rate_share                      link 7 return      100.00  %            >= 98    pass
rate_share_100us                link 7 return       99.96  %            >= 98    pass
credit_stall                    link 0               0.00  us           <= 2     pass
reply_gap                       link 0               0.07  us           <= 2     pass
reply_latency                   link 0               1.93  us           <= 40    pass
write_reply_latency             link 0               0.07  us           <= 34    pass
write_reply_from_command        link 0             101.31  us
credit_stall                    link 1               0.00  us           <= 2     pass
reply_gap                       link 1               0.07  us           <= 2     pass
reply_latency                   link 1               1.98  us           <= 40    pass
write_reply_latency             link 1               0.58  us           <= 34    pass
write_reply_from_command        link 1             107.42  us
credit_stall                    link 2               0.00  us           <= 2     pass
reply_gap                       link 2               0.07  us           <= 2     pass
reply_latency                   link 2               1.97  us           <= 40    pass
write_reply_latency             link 2               0.07  us           <= 34    pass
write_reply_from_command        link 2              95.67  us
credit_stall                    link 3               0.00  us           <= 2     pass
reply_gap                       link 3               0.07  us           <= 2     pass
reply_latency                   link 3               1.98  us           <= 40    pass
write_reply_latency             link 3               0.07  us           <= 34    pass
write_reply_from_command        link 3             109.27  us
credit_stall                    link 4               0.00  us           <= 2     pass
reply_gap                       link 4               0.07  us           <= 2     pass
reply_latency                   link 4               1.97  us           <= 40    pass
reply_latency_raw               link 4               1.96  us
write_reply_latency             link 4               0.07  us           <= 34    pass
write_reply_from_command        link 4              98.41  us
credit_stall                    link 5               0.00  us           <= 2     pass
reply_gap                       link 5               0.07  us           <= 2     pass
reply_latency                   link 5               1.15  us           <= 40    pass
write_reply_latency             link 5               0.07  us           <= 34    pass
write_reply_from_command        link 5             103.12  us
credit_stall                    link 6               0.00  us           <= 2     pass
reply_gap                       link 6               0.07  us           <= 2     pass
reply_latency                   link 6               2.02  us           <= 40    pass
reply_latency_raw               link 6               2.02  us
write_reply_latency             link 6               0.07  us           <= 34    pass
write_reply_from_command        link 6              98.07  us
credit_stall                    link 7               0.00  us           <= 2     pass
reply_gap                       link 7               0.07  us           <= 2     pass
reply_latency                   link 7               2.04  us           <= 40    pass
write_reply_latency             link 7               0.07  us           <= 34    pass
write_reply_from_command        link 7              97.54  us
write_reply_worst               all links            0.58  us
write_reply_worst_from_command  all links          109.27  us
bus                             read                 20.4  % of cycles
bus                             write                 0.2  % of cycles
bus                             read-modify-write    34.4  % of cycles
bus                             scrub                 1.6  % of cycles
bus                             fix                   0.0  % of cycles
bus                             copy                  0.0  % of cycles
grants                          fix queue               0  per ms
grants                          mailbox                 0  per ms
bus                             idle                 43.5  % of cycles
bus_busy                        SRAM bus             56.5  %            <= 70    pass
scrub_interval                  scrubber               70  cycles       <= 79    pass
scrub_pass                      scrubber             0.75  s            <= 10    pass

## Line coverage of variant A

| File | Lines | Hit | % |
|---|---|---|---|
| rtl/swb_afifo.v | 36 | 34 | 94.4 |
| rtl/swb_clkrst.v | 50 | 48 | 96.0 |
| rtl/swb_crc16.v | 5 | 5 | 100.0 |
| rtl/swb_fixq.v | 27 | 25 | 92.6 |
| rtl/swb_host.v | 375 | 346 | 92.3 |
| rtl/swb_host_log.v | 22 | 21 | 95.5 |
| rtl/swb_link.v | 271 | 258 | 95.2 |
| rtl/swb_link_io.v | 16 | 16 | 100.0 |
| rtl/swb_link_rx.v | 80 | 72 | 90.0 |
| rtl/swb_link_tx.v | 53 | 53 | 100.0 |
| rtl/swb_oq.v | 324 | 323 | 99.7 |
| rtl/swb_oq_ram.v | 4 | 4 | 100.0 |
| rtl/swb_pipe.v | 12 | 12 | 100.0 |
| rtl/swb_pipe_data.v | 9 | 9 | 100.0 |
| rtl/swb_port.v | 454 | 434 | 95.6 |
| rtl/swb_remap_policy.v | 213 | 190 | 89.2 |
| rtl/swb_sched.v | 480 | 470 | 97.9 |
| rtl/swb_sched_skid.v | 16 | 16 | 100.0 |
| rtl/swb_scrub.v | 34 | 34 | 100.0 |
| rtl/swb_slot.v | 26 | 26 | 100.0 |
| rtl/swb_spi.v | 97 | 97 | 100.0 |
| rtl/swb_sram.v | 10 | 7 | 70.0 |
| rtl/swb_sram_core.v | 9 | 9 | 100.0 |
| rtl/swb_sram_io.v | 39 | 39 | 100.0 |
| rtl/swb_top.v | 42 | 42 | 100.0 |
| rtl/swb_upset_cross.v | 26 | 22 | 84.6 |

RTL line coverage: 95.68% (2612 of 2730 lines in 26 files), variant A
Compiled without line points (continuous assignments only): rtl/swb_sched_eq.v rtl/swb_secded_dec.v rtl/swb_secded_enc.v
17 of 17 coverage scenarios passed

## Place and route of build/release/403c268a72/out/pnr_A_s1

Variant A, seed 1, full device.

### Utilisation

| Resource | Used | Available | % |
|---|---|---|---|
| TRELLIS_COMB | 61197 | 83640 | 73.2 |
| TRELLIS_FF | 37797 | 83640 | 45.2 |
| TRELLIS_RAMW | 594 | 10455 | 5.7 |
| DP16KD | 96 | 208 | 46.2 |
| MULT18X18D | 0 | 156 | 0.0 |
| TRELLIS_IO | 146 | 365 | 40.0 |
| IOLOGIC | 62 | 224 | 27.7 |
| SIOLOGIC | 60 | 141 | 42.6 |
| EHXPLLL | 2 | 4 | 50.0 |
| DCCA | 12 | 56 | 21.4 |
| DCSC | 0 | 2 | 0.0 |
| CLKDIVF | 0 | 4 | 0.0 |
| ECLKSYNCB | 0 | 10 | 0.0 |

Cells by instance, grouped by the prefix of their names in the routed netlist:

| Unit | COMB | COMB_CCU2 | COMB_DPRAM | TRELLIS_FF | DP16KD | TRELLIS_RAMW | TRELLIS_IO | IOLOGIC | SIOLOGIC | COMB_RAMW_BLOCK | DCCA | EHXPLLL |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| u_clkrst | 0 | 0 | 0 | 10 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 2 |
| u_host | 2676 | 1504 | 84 | 2352 | 0 | 21 | 0 | 0 | 0 | 42 | 0 | 0 |
| u_sched | 7781 | 96 | 1024 | 3567 | 0 | 256 | 0 | 0 | 0 | 512 | 0 | 0 |
| u_sram | 2525 | 398 | 20 | 1362 | 0 | 5 | 72 | 12 | 60 | 10 | 0 | 0 |
| g_slot[0].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].g_link | 26 | 10 | 0 | 41 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_buffer_events | 8 | 0 | 0 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_buffer_events | 8 | 0 | 0 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_buffer_events | 8 | 0 | 0 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_buffer_events | 8 | 0 | 0 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_buffer_events | 8 | 0 | 0 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_buffer_events | 8 | 0 | 0 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_buffer_events | 8 | 0 | 0 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_buffer_events | 8 | 0 | 0 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_from_sched | 0 | 0 | 0 | 5 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_from_sched | 0 | 0 | 0 | 5 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_from_sched | 0 | 0 | 0 | 5 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_from_sched | 0 | 0 | 0 | 5 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_from_sched | 0 | 0 | 0 | 5 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_from_sched | 0 | 0 | 0 | 5 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_from_sched | 0 | 0 | 0 | 5 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_from_sched | 0 | 0 | 0 | 5 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_from_sched_data | 0 | 0 | 0 | 9 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_from_sched_data | 0 | 0 | 0 | 9 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_from_sched_data | 0 | 0 | 0 | 9 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_from_sched_data | 0 | 0 | 0 | 9 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_from_sched_data | 0 | 0 | 0 | 9 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_from_sched_data | 0 | 0 | 0 | 9 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_from_sched_data | 0 | 0 | 0 | 9 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_from_sched_data | 0 | 0 | 0 | 9 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_link | 588 | 292 | 0 | 610 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_link | 563 | 292 | 0 | 601 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_link | 568 | 294 | 0 | 601 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_link | 602 | 292 | 0 | 609 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_link | 568 | 294 | 0 | 603 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_link | 589 | 292 | 0 | 606 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_link | 559 | 294 | 0 | 609 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_link | 569 | 294 | 0 | 602 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_link_io | 5 | 0 | 0 | 6 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[1].u_link_io | 5 | 0 | 0 | 6 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[2].u_link_io | 5 | 0 | 0 | 6 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[3].u_link_io | 5 | 0 | 0 | 6 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[4].u_link_io | 5 | 0 | 0 | 6 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[5].u_link_io | 5 | 0 | 0 | 6 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[6].u_link_io | 5 | 0 | 0 | 6 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[7].u_link_io | 5 | 0 | 0 | 6 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[0].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_read_data | 1 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_slot | 3495 | 928 | 156 | 2762 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[1].u_slot | 3542 | 934 | 156 | 2770 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[2].u_slot | 3514 | 936 | 156 | 2770 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[3].u_slot | 3504 | 928 | 156 | 2762 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[4].u_slot | 3518 | 930 | 156 | 2768 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[5].u_slot | 3490 | 932 | 156 | 2765 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[6].u_slot | 3501 | 936 | 156 | 2762 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[7].u_slot | 3497 | 918 | 156 | 2762 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[0].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| (top and tool cells) | 35 | 0 | 0 | 48 | 0 | 0 | 74 | 50 | 0 | 0 | 4 | 0 |
| all slots, g_link | 26 | 10 | 0 | 272 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_buffer_events | 64 | 0 | 0 | 128 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_from_sched | 0 | 0 | 0 | 40 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_from_sched_data | 0 | 0 | 0 | 72 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link | 4606 | 2344 | 0 | 4841 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link_io | 40 | 0 | 0 | 48 | 0 | 0 | 0 | 0 | 0 | 0 | 8 | 0 |
| all slots, u_read_data | 1 | 0 | 0 | 1048 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_slot | 28061 | 7442 | 1248 | 22121 | 80 | 312 | 0 | 0 | 0 | 624 | 0 | 0 |
| all slots, u_to_sched | 24 | 0 | 0 | 32 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_to_sched_data | 0 | 0 | 0 | 1856 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| total | 45839 | 11794 | 2376 | 37797 | 96 | 594 | 146 | 62 | 60 | 1188 | 12 | 2 |

### Clocks

| Clock | Target MHz | Fmax MHz | Margin | nextpnr constraint MHz | Result |
|---|---|---|---|---|---|
| $glbnet$clk_core | 90.0 | 103.38 | +14.9% | 90.00 | pass |
| $glbnet$clk_link | 100.0 | 107.48 | +7.5% | 100.00 | pass |
| $glbnet$clk_sram_out | 90.0 | no interior paths | | | - |
| $glbnet$spi_sck$TRELLIS_IO_IN | 20.0 | 91.42 | +357.1% | 20.00 | pass |
| clk_rx[0] | 100.0 | 158.98 | +59.0% | 100.00 | pass |
| clk_rx[1] | 100.0 | 171.00 | +71.0% | 100.00 | pass |
| clk_rx[2] | 100.0 | 167.56 | +67.6% | 100.00 | pass |
| clk_rx[3] | 100.0 | 192.31 | +92.3% | 100.00 | pass |
| clk_rx[4] | 100.0 | 161.66 | +61.7% | 100.00 | pass |
| clk_rx[5] | 100.0 | 169.84 | +69.8% | 100.00 | pass |
| clk_rx[6] | 100.0 | 172.83 | +72.8% | 100.00 | pass |
| clk_rx[7] | 100.0 | 182.55 | +82.6% | 100.00 | pass |
| g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |

### Worst path of each clock

- $glbnet$spi_sck$TRELLIS_IO_IN: 5.47 ns, 6 logic levels, 3.71 ns routing, from `u_host.u_spi.irq_sync_LUT4_C_A_TRELLIS_FF_Q.Q` to `spi_miso_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_2_A_TRELLIS_FF_Q.DI`
- clk_rx[7]: 2.74 ns, 2 logic levels, 1.81 ns routing, from `g_slot[7].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_8.Q` to `g_slot[7].g_link.u_link.u_rx_fifo.mem.0.0.DIA13`
- clk_rx[6]: 2.89 ns, 2 logic levels, 1.96 ns routing, from `g_slot[6].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_3.Q` to `g_slot[6].g_link.u_link.u_rx_fifo.mem.0.0.DIA12`
- clk_rx[5]: 2.94 ns, 2 logic levels, 2.01 ns routing, from `g_slot[5].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_6.Q` to `g_slot[5].g_link.u_link.u_rx_fifo.mem.0.0.DIA13`
- clk_rx[4]: 3.09 ns, 2 logic levels, 2.16 ns routing, from `g_slot[4].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_4.Q` to `g_slot[4].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- clk_rx[3]: 2.60 ns, 2 logic levels, 1.67 ns routing, from `g_slot[3].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_5.Q` to `g_slot[3].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- clk_rx[2]: 2.98 ns, 2 logic levels, 2.05 ns routing, from `g_slot[2].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_4.Q` to `g_slot[2].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- clk_rx[1]: 2.92 ns, 2 logic levels, 1.99 ns routing, from `g_slot[1].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_6.Q` to `g_slot[1].g_link.u_link.u_rx_fifo.mem.0.0.DIA10`
- clk_rx[0]: 3.15 ns, 2 logic levels, 2.21 ns routing, from `g_slot[0].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_8.Q` to `g_slot[0].g_link.u_link.u_rx_fifo.mem.0.0.DIA13`
- $glbnet$clk_link: 9.30 ns, 9 logic levels, 7.29 ns routing, from `g_slot[6].g_link.u_link.rx_seen_TRELLIS_FF_Q_1.Q` to `g_slot[6].g_link.u_link.rx_reset_TRELLIS_FF_Q.CE`
- $glbnet$clk_core: 9.67 ns, 10 logic levels, 7.16 ns routing, from `g_slot[2].g_link.u_link.u_rx_fifo.rd_data_TRELLIS_FF_Q_3.Q` to `g_slot[2].g_link.u_link.lost_count_TRELLIS_FF_Q_8.DI`

### Hold

nextpnr reports no hold violation. It checks hold inside each clock and between clocks that share a driver, and prints the section only when it finds one.

### Paths between clocks

| From | To | Max delay ns |
|---|---|---|
| <async> | posedge $glbnet$clk_core | 7.39 |
| <async> | posedge $glbnet$clk_link | 6.02 |
| <async> | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 6.97 |
| <async> | negedge $glbnet$spi_sck$TRELLIS_IO_IN | 5.88 |
| <async> | posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.67 |
| <async> | negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.03 |
| <async> | posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.06 |
| <async> | negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.06 |
| <async> | posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.49 |
| <async> | negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.09 |
| <async> | posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.72 |
| <async> | negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.59 |
| <async> | posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.59 |
| <async> | negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.84 |
| <async> | posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.02 |
| <async> | negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.22 |
| <async> | posedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.15 |
| <async> | negedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.11 |
| <async> | posedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.59 |
| <async> | negedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.24 |
| posedge $glbnet$clk_core | <async> | 5.35 |
| posedge $glbnet$clk_core | posedge $glbnet$clk_link | 1.62 |
| posedge $glbnet$clk_core | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 1.39 |
| posedge $glbnet$clk_core | posedge clk_rx[0] | 1.20 |
| posedge $glbnet$clk_core | posedge clk_rx[1] | 1.36 |
| posedge $glbnet$clk_core | posedge clk_rx[2] | 1.40 |
| posedge $glbnet$clk_core | posedge clk_rx[3] | 1.14 |
| posedge $glbnet$clk_core | posedge clk_rx[4] | 1.20 |
| posedge $glbnet$clk_core | posedge clk_rx[5] | 1.16 |
| posedge $glbnet$clk_core | posedge clk_rx[6] | 1.36 |
| posedge $glbnet$clk_core | posedge clk_rx[7] | 1.19 |
| posedge $glbnet$clk_link | posedge $glbnet$clk_core | 1.63 |
| posedge $glbnet$clk_link | posedge clk_rx[0] | 1.59 |
| posedge $glbnet$clk_link | posedge clk_rx[1] | 1.64 |
| posedge $glbnet$clk_link | posedge clk_rx[2] | 1.36 |
| posedge $glbnet$clk_link | posedge clk_rx[3] | 0.97 |
| posedge $glbnet$clk_link | posedge clk_rx[4] | 1.15 |
| posedge $glbnet$clk_link | posedge clk_rx[5] | 1.40 |
| posedge $glbnet$clk_link | posedge clk_rx[6] | 1.14 |
| posedge $glbnet$clk_link | posedge clk_rx[7] | 1.42 |
| posedge $glbnet$spi_sck$TRELLIS_IO_IN | posedge $glbnet$clk_core | 1.21 |
| posedge clk_rx[0] | posedge $glbnet$clk_core | 1.11 |
| posedge clk_rx[0] | posedge $glbnet$clk_link | 1.65 |
| negedge clk_rx[0] | posedge $glbnet$clk_link | 1.22 |
| posedge clk_rx[1] | posedge $glbnet$clk_core | 1.21 |
| posedge clk_rx[1] | posedge $glbnet$clk_link | 1.65 |
| negedge clk_rx[1] | posedge $glbnet$clk_link | 0.94 |
| posedge clk_rx[2] | posedge $glbnet$clk_core | 1.17 |
| posedge clk_rx[2] | posedge $glbnet$clk_link | 1.41 |
| negedge clk_rx[2] | posedge $glbnet$clk_link | 1.10 |
| posedge clk_rx[3] | posedge $glbnet$clk_core | 1.12 |
| posedge clk_rx[3] | posedge $glbnet$clk_link | 1.38 |
| negedge clk_rx[3] | posedge $glbnet$clk_link | 0.92 |
| posedge clk_rx[4] | posedge $glbnet$clk_core | 1.12 |
| posedge clk_rx[4] | posedge $glbnet$clk_link | 1.36 |
| negedge clk_rx[4] | posedge $glbnet$clk_link | 0.99 |
| posedge clk_rx[5] | posedge $glbnet$clk_core | 0.95 |
| posedge clk_rx[5] | posedge $glbnet$clk_link | 1.34 |
| negedge clk_rx[5] | posedge $glbnet$clk_link | 0.76 |
| posedge clk_rx[6] | posedge $glbnet$clk_core | 1.12 |
| posedge clk_rx[6] | posedge $glbnet$clk_link | 1.66 |
| negedge clk_rx[6] | posedge $glbnet$clk_link | 0.91 |
| posedge clk_rx[7] | posedge $glbnet$clk_core | 1.14 |
| posedge clk_rx[7] | posedge $glbnet$clk_link | 1.50 |
| negedge clk_rx[7] | posedge $glbnet$clk_link | 1.15 |
| posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[0] | 0.97 |
| negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[0] | 0.91 |
| posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[1] | 1.16 |
| negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[1] | 1.11 |
| posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[2] | 1.20 |
| negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[2] | 1.13 |
| posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[3] | 1.14 |
| negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[3] | 1.06 |
| posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[4] | 0.96 |
| negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[4] | 0.91 |
| posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[5] | 1.39 |
| negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[5] | 1.50 |
| posedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[6] | 0.92 |
| negedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[6] | 0.85 |
| posedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[7] | 0.94 |
| negedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[7] | 1.38 |

Result: pass, every clock meets its target and no hold violation is reported.

## Place and route of build/release/403c268a72/out/pnr_A_s2

Variant A, seed 2, full device.

### Utilisation

| Resource | Used | Available | % |
|---|---|---|---|
| TRELLIS_COMB | 61197 | 83640 | 73.2 |
| TRELLIS_FF | 37797 | 83640 | 45.2 |
| TRELLIS_RAMW | 594 | 10455 | 5.7 |
| DP16KD | 96 | 208 | 46.2 |
| MULT18X18D | 0 | 156 | 0.0 |
| TRELLIS_IO | 146 | 365 | 40.0 |
| IOLOGIC | 62 | 224 | 27.7 |
| SIOLOGIC | 60 | 141 | 42.6 |
| EHXPLLL | 2 | 4 | 50.0 |
| DCCA | 12 | 56 | 21.4 |
| DCSC | 0 | 2 | 0.0 |
| CLKDIVF | 0 | 4 | 0.0 |
| ECLKSYNCB | 0 | 10 | 0.0 |

Cells by instance, grouped by the prefix of their names in the routed netlist:

| Unit | COMB | COMB_CCU2 | COMB_DPRAM | TRELLIS_FF | DP16KD | TRELLIS_RAMW | TRELLIS_IO | IOLOGIC | SIOLOGIC | COMB_RAMW_BLOCK | DCCA | EHXPLLL |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| u_clkrst | 0 | 0 | 0 | 10 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 2 |
| u_host | 2676 | 1504 | 84 | 2352 | 0 | 21 | 0 | 0 | 0 | 42 | 0 | 0 |
| u_sched | 7781 | 96 | 1024 | 3567 | 0 | 256 | 0 | 0 | 0 | 512 | 0 | 0 |
| u_sram | 2525 | 398 | 20 | 1362 | 0 | 5 | 72 | 12 | 60 | 10 | 0 | 0 |
| g_slot[0].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].g_link | 26 | 10 | 0 | 41 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_buffer_events | 8 | 0 | 0 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_buffer_events | 8 | 0 | 0 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_buffer_events | 8 | 0 | 0 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_buffer_events | 8 | 0 | 0 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_buffer_events | 8 | 0 | 0 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_buffer_events | 8 | 0 | 0 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_buffer_events | 8 | 0 | 0 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_buffer_events | 8 | 0 | 0 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_from_sched | 0 | 0 | 0 | 5 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_from_sched | 0 | 0 | 0 | 5 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_from_sched | 0 | 0 | 0 | 5 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_from_sched | 0 | 0 | 0 | 5 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_from_sched | 0 | 0 | 0 | 5 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_from_sched | 0 | 0 | 0 | 5 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_from_sched | 0 | 0 | 0 | 5 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_from_sched | 0 | 0 | 0 | 5 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_from_sched_data | 0 | 0 | 0 | 9 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_from_sched_data | 0 | 0 | 0 | 9 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_from_sched_data | 0 | 0 | 0 | 9 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_from_sched_data | 0 | 0 | 0 | 9 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_from_sched_data | 0 | 0 | 0 | 9 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_from_sched_data | 0 | 0 | 0 | 9 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_from_sched_data | 0 | 0 | 0 | 9 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_from_sched_data | 0 | 0 | 0 | 9 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_link | 588 | 292 | 0 | 610 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_link | 563 | 292 | 0 | 601 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_link | 568 | 294 | 0 | 601 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_link | 602 | 292 | 0 | 609 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_link | 568 | 294 | 0 | 603 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_link | 589 | 292 | 0 | 606 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_link | 559 | 294 | 0 | 609 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_link | 569 | 294 | 0 | 602 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_link_io | 5 | 0 | 0 | 6 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[1].u_link_io | 5 | 0 | 0 | 6 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[2].u_link_io | 5 | 0 | 0 | 6 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[3].u_link_io | 5 | 0 | 0 | 6 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[4].u_link_io | 5 | 0 | 0 | 6 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[5].u_link_io | 5 | 0 | 0 | 6 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[6].u_link_io | 5 | 0 | 0 | 6 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[7].u_link_io | 5 | 0 | 0 | 6 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[0].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_read_data | 1 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_slot | 3495 | 928 | 156 | 2762 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[1].u_slot | 3542 | 934 | 156 | 2770 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[2].u_slot | 3514 | 936 | 156 | 2770 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[3].u_slot | 3504 | 928 | 156 | 2762 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[4].u_slot | 3518 | 930 | 156 | 2768 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[5].u_slot | 3490 | 932 | 156 | 2765 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[6].u_slot | 3501 | 936 | 156 | 2762 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[7].u_slot | 3497 | 918 | 156 | 2762 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[0].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| (top and tool cells) | 35 | 0 | 0 | 48 | 0 | 0 | 74 | 50 | 0 | 0 | 4 | 0 |
| all slots, g_link | 26 | 10 | 0 | 272 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_buffer_events | 64 | 0 | 0 | 128 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_from_sched | 0 | 0 | 0 | 40 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_from_sched_data | 0 | 0 | 0 | 72 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link | 4606 | 2344 | 0 | 4841 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link_io | 40 | 0 | 0 | 48 | 0 | 0 | 0 | 0 | 0 | 0 | 8 | 0 |
| all slots, u_read_data | 1 | 0 | 0 | 1048 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_slot | 28061 | 7442 | 1248 | 22121 | 80 | 312 | 0 | 0 | 0 | 624 | 0 | 0 |
| all slots, u_to_sched | 24 | 0 | 0 | 32 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_to_sched_data | 0 | 0 | 0 | 1856 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| total | 45839 | 11794 | 2376 | 37797 | 96 | 594 | 146 | 62 | 60 | 1188 | 12 | 2 |

### Clocks

| Clock | Target MHz | Fmax MHz | Margin | nextpnr constraint MHz | Result |
|---|---|---|---|---|---|
| $glbnet$clk_core | 90.0 | 103.63 | +15.1% | 90.00 | pass |
| $glbnet$clk_link | 100.0 | 112.18 | +12.2% | 100.00 | pass |
| $glbnet$clk_sram_out | 90.0 | no interior paths | | | - |
| $glbnet$spi_sck$TRELLIS_IO_IN | 20.0 | 92.95 | +364.8% | 20.00 | pass |
| clk_rx[0] | 100.0 | 157.93 | +57.9% | 100.00 | pass |
| clk_rx[1] | 100.0 | 170.71 | +70.7% | 100.00 | pass |
| clk_rx[2] | 100.0 | 172.06 | +72.1% | 100.00 | pass |
| clk_rx[3] | 100.0 | 206.19 | +106.2% | 100.00 | pass |
| clk_rx[4] | 100.0 | 181.62 | +81.6% | 100.00 | pass |
| clk_rx[5] | 100.0 | 168.58 | +68.6% | 100.00 | pass |
| clk_rx[6] | 100.0 | 171.06 | +71.1% | 100.00 | pass |
| clk_rx[7] | 100.0 | 186.99 | +87.0% | 100.00 | pass |
| g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |

### Worst path of each clock

- $glbnet$spi_sck$TRELLIS_IO_IN: 5.38 ns, 2 logic levels, 4.52 ns routing, from `spi_miso_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_2_A_TRELLIS_FF_Q.Q` to `spi_miso$tr_io$IOL.TXDATA0`
- clk_rx[7]: 2.67 ns, 2 logic levels, 1.74 ns routing, from `g_slot[7].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_4.Q` to `g_slot[7].g_link.u_link.u_rx_fifo.mem.0.0.DIA10`
- clk_rx[6]: 2.92 ns, 2 logic levels, 1.99 ns routing, from `g_slot[6].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_3.Q` to `g_slot[6].g_link.u_link.u_rx_fifo.mem.0.0.DIA12`
- clk_rx[5]: 2.97 ns, 2 logic levels, 2.03 ns routing, from `g_slot[5].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_3.Q` to `g_slot[5].g_link.u_link.u_rx_fifo.mem.0.0.DIA11`
- clk_rx[4]: 2.75 ns, 2 logic levels, 1.82 ns routing, from `g_slot[4].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_4.Q` to `g_slot[4].g_link.u_link.u_rx_fifo.mem.0.0.DIA13`
- clk_rx[3]: 2.42 ns, 2 logic levels, 1.49 ns routing, from `g_slot[3].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_4.Q` to `g_slot[3].g_link.u_link.u_rx_fifo.mem.0.0.DIA13`
- clk_rx[2]: 2.91 ns, 2 logic levels, 1.97 ns routing, from `g_slot[2].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_4.Q` to `g_slot[2].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- clk_rx[1]: 2.93 ns, 2 logic levels, 2.00 ns routing, from `g_slot[1].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_2.Q` to `g_slot[1].g_link.u_link.u_rx_fifo.mem.0.0.DIA13`
- clk_rx[0]: 3.17 ns, 2 logic levels, 2.23 ns routing, from `g_slot[0].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_3.Q` to `g_slot[0].g_link.u_link.u_rx_fifo.mem.0.0.DIA11`
- $glbnet$clk_link: 8.91 ns, 2 logic levels, 7.87 ns routing, from `g_slot[0].g_link.u_link.rst_link_TRELLIS_FF_Q.Q` to `g_slot[6].g_link.u_link.u_tx.divider_TRELLIS_FF_Q_1.LSR`
- $glbnet$clk_core: 9.65 ns, 9 logic levels, 7.64 ns routing, from `u_sched.sel_addr_TRELLIS_FF_Q_1.Q` to `u_sched.acc_addr_TRELLIS_FF_Q_16.DI`

### Hold

nextpnr reports no hold violation. It checks hold inside each clock and between clocks that share a driver, and prints the section only when it finds one.

### Paths between clocks

| From | To | Max delay ns |
|---|---|---|
| <async> | posedge $glbnet$clk_core | 7.70 |
| <async> | posedge $glbnet$clk_link | 6.30 |
| <async> | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 6.04 |
| <async> | negedge $glbnet$spi_sck$TRELLIS_IO_IN | 5.63 |
| <async> | posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.67 |
| <async> | negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.02 |
| <async> | posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.06 |
| <async> | negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.06 |
| <async> | posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.11 |
| <async> | negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.11 |
| <async> | posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.72 |
| <async> | negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.70 |
| <async> | posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.59 |
| <async> | negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.88 |
| <async> | posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.88 |
| <async> | negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.22 |
| <async> | posedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.14 |
| <async> | negedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.09 |
| <async> | posedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.13 |
| <async> | negedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.24 |
| posedge $glbnet$clk_core | <async> | 5.68 |
| posedge $glbnet$clk_core | posedge $glbnet$clk_link | 1.81 |
| posedge $glbnet$clk_core | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 1.24 |
| posedge $glbnet$clk_core | posedge clk_rx[0] | 1.18 |
| posedge $glbnet$clk_core | posedge clk_rx[1] | 1.14 |
| posedge $glbnet$clk_core | posedge clk_rx[2] | 1.11 |
| posedge $glbnet$clk_core | posedge clk_rx[3] | 1.23 |
| posedge $glbnet$clk_core | posedge clk_rx[4] | 1.14 |
| posedge $glbnet$clk_core | posedge clk_rx[5] | 0.97 |
| posedge $glbnet$clk_core | posedge clk_rx[6] | 1.18 |
| posedge $glbnet$clk_core | posedge clk_rx[7] | 1.19 |
| posedge $glbnet$clk_link | posedge $glbnet$clk_core | 1.59 |
| posedge $glbnet$clk_link | posedge clk_rx[0] | 1.62 |
| posedge $glbnet$clk_link | posedge clk_rx[1] | 1.42 |
| posedge $glbnet$clk_link | posedge clk_rx[2] | 1.66 |
| posedge $glbnet$clk_link | posedge clk_rx[3] | 1.37 |
| posedge $glbnet$clk_link | posedge clk_rx[4] | 1.19 |
| posedge $glbnet$clk_link | posedge clk_rx[5] | 1.39 |
| posedge $glbnet$clk_link | posedge clk_rx[6] | 1.59 |
| posedge $glbnet$clk_link | posedge clk_rx[7] | 1.62 |
| posedge $glbnet$spi_sck$TRELLIS_IO_IN | posedge $glbnet$clk_core | 1.45 |
| posedge clk_rx[0] | posedge $glbnet$clk_core | 1.13 |
| posedge clk_rx[0] | posedge $glbnet$clk_link | 1.37 |
| negedge clk_rx[0] | posedge $glbnet$clk_link | 1.15 |
| posedge clk_rx[1] | posedge $glbnet$clk_core | 1.13 |
| posedge clk_rx[1] | posedge $glbnet$clk_link | 1.27 |
| negedge clk_rx[1] | posedge $glbnet$clk_link | 0.78 |
| posedge clk_rx[2] | posedge $glbnet$clk_core | 1.02 |
| posedge clk_rx[2] | posedge $glbnet$clk_link | 1.41 |
| negedge clk_rx[2] | posedge $glbnet$clk_link | 0.77 |
| posedge clk_rx[3] | posedge $glbnet$clk_core | 0.95 |
| posedge clk_rx[3] | posedge $glbnet$clk_link | 1.38 |
| negedge clk_rx[3] | posedge $glbnet$clk_link | 0.94 |
| posedge clk_rx[4] | posedge $glbnet$clk_core | 1.19 |
| posedge clk_rx[4] | posedge $glbnet$clk_link | 1.38 |
| negedge clk_rx[4] | posedge $glbnet$clk_link | 0.94 |
| posedge clk_rx[5] | posedge $glbnet$clk_core | 1.11 |
| posedge clk_rx[5] | posedge $glbnet$clk_link | 1.40 |
| negedge clk_rx[5] | posedge $glbnet$clk_link | 0.91 |
| posedge clk_rx[6] | posedge $glbnet$clk_core | 1.18 |
| posedge clk_rx[6] | posedge $glbnet$clk_link | 1.60 |
| negedge clk_rx[6] | posedge $glbnet$clk_link | 0.77 |
| posedge clk_rx[7] | posedge $glbnet$clk_core | 1.12 |
| posedge clk_rx[7] | posedge $glbnet$clk_link | 1.37 |
| negedge clk_rx[7] | posedge $glbnet$clk_link | 0.94 |
| posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[0] | 0.97 |
| negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[0] | 0.91 |
| posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[1] | 1.16 |
| negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[1] | 1.11 |
| posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[2] | 1.20 |
| negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[2] | 1.12 |
| posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[3] | 1.14 |
| negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[3] | 1.06 |
| posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[4] | 1.10 |
| negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[4] | 0.91 |
| posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[5] | 1.39 |
| negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[5] | 1.50 |
| posedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[6] | 0.92 |
| negedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[6] | 0.85 |
| posedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[7] | 0.94 |
| negedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[7] | 1.38 |

Result: pass, every clock meets its target and no hold violation is reported.

## Place and route of build/release/403c268a72/out/pnr_A_s3

Variant A, seed 3, full device.

### Utilisation

| Resource | Used | Available | % |
|---|---|---|---|
| TRELLIS_COMB | 61197 | 83640 | 73.2 |
| TRELLIS_FF | 37797 | 83640 | 45.2 |
| TRELLIS_RAMW | 594 | 10455 | 5.7 |
| DP16KD | 96 | 208 | 46.2 |
| MULT18X18D | 0 | 156 | 0.0 |
| TRELLIS_IO | 146 | 365 | 40.0 |
| IOLOGIC | 62 | 224 | 27.7 |
| SIOLOGIC | 60 | 141 | 42.6 |
| EHXPLLL | 2 | 4 | 50.0 |
| DCCA | 12 | 56 | 21.4 |
| DCSC | 0 | 2 | 0.0 |
| CLKDIVF | 0 | 4 | 0.0 |
| ECLKSYNCB | 0 | 10 | 0.0 |

Cells by instance, grouped by the prefix of their names in the routed netlist:

| Unit | COMB | COMB_CCU2 | COMB_DPRAM | TRELLIS_FF | DP16KD | TRELLIS_RAMW | TRELLIS_IO | IOLOGIC | SIOLOGIC | COMB_RAMW_BLOCK | DCCA | EHXPLLL |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| u_clkrst | 0 | 0 | 0 | 10 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 2 |
| u_host | 2676 | 1504 | 84 | 2352 | 0 | 21 | 0 | 0 | 0 | 42 | 0 | 0 |
| u_sched | 7781 | 96 | 1024 | 3567 | 0 | 256 | 0 | 0 | 0 | 512 | 0 | 0 |
| u_sram | 2525 | 398 | 20 | 1362 | 0 | 5 | 72 | 12 | 60 | 10 | 0 | 0 |
| g_slot[0].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].g_link | 26 | 10 | 0 | 41 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_buffer_events | 8 | 0 | 0 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_buffer_events | 8 | 0 | 0 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_buffer_events | 8 | 0 | 0 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_buffer_events | 8 | 0 | 0 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_buffer_events | 8 | 0 | 0 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_buffer_events | 8 | 0 | 0 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_buffer_events | 8 | 0 | 0 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_buffer_events | 8 | 0 | 0 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_from_sched | 0 | 0 | 0 | 5 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_from_sched | 0 | 0 | 0 | 5 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_from_sched | 0 | 0 | 0 | 5 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_from_sched | 0 | 0 | 0 | 5 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_from_sched | 0 | 0 | 0 | 5 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_from_sched | 0 | 0 | 0 | 5 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_from_sched | 0 | 0 | 0 | 5 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_from_sched | 0 | 0 | 0 | 5 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_from_sched_data | 0 | 0 | 0 | 9 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_from_sched_data | 0 | 0 | 0 | 9 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_from_sched_data | 0 | 0 | 0 | 9 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_from_sched_data | 0 | 0 | 0 | 9 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_from_sched_data | 0 | 0 | 0 | 9 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_from_sched_data | 0 | 0 | 0 | 9 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_from_sched_data | 0 | 0 | 0 | 9 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_from_sched_data | 0 | 0 | 0 | 9 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_link | 588 | 292 | 0 | 610 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_link | 563 | 292 | 0 | 601 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_link | 568 | 294 | 0 | 601 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_link | 602 | 292 | 0 | 609 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_link | 568 | 294 | 0 | 603 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_link | 589 | 292 | 0 | 606 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_link | 559 | 294 | 0 | 609 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_link | 569 | 294 | 0 | 602 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_link_io | 5 | 0 | 0 | 6 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[1].u_link_io | 5 | 0 | 0 | 6 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[2].u_link_io | 5 | 0 | 0 | 6 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[3].u_link_io | 5 | 0 | 0 | 6 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[4].u_link_io | 5 | 0 | 0 | 6 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[5].u_link_io | 5 | 0 | 0 | 6 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[6].u_link_io | 5 | 0 | 0 | 6 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[7].u_link_io | 5 | 0 | 0 | 6 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[0].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_read_data | 1 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_slot | 3495 | 928 | 156 | 2762 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[1].u_slot | 3542 | 934 | 156 | 2770 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[2].u_slot | 3514 | 936 | 156 | 2770 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[3].u_slot | 3504 | 928 | 156 | 2762 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[4].u_slot | 3518 | 930 | 156 | 2768 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[5].u_slot | 3490 | 932 | 156 | 2765 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[6].u_slot | 3501 | 936 | 156 | 2762 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[7].u_slot | 3497 | 918 | 156 | 2762 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[0].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| (top and tool cells) | 35 | 0 | 0 | 48 | 0 | 0 | 74 | 50 | 0 | 0 | 4 | 0 |
| all slots, g_link | 26 | 10 | 0 | 272 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_buffer_events | 64 | 0 | 0 | 128 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_from_sched | 0 | 0 | 0 | 40 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_from_sched_data | 0 | 0 | 0 | 72 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link | 4606 | 2344 | 0 | 4841 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link_io | 40 | 0 | 0 | 48 | 0 | 0 | 0 | 0 | 0 | 0 | 8 | 0 |
| all slots, u_read_data | 1 | 0 | 0 | 1048 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_slot | 28061 | 7442 | 1248 | 22121 | 80 | 312 | 0 | 0 | 0 | 624 | 0 | 0 |
| all slots, u_to_sched | 24 | 0 | 0 | 32 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_to_sched_data | 0 | 0 | 0 | 1856 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| total | 45839 | 11794 | 2376 | 37797 | 96 | 594 | 146 | 62 | 60 | 1188 | 12 | 2 |

### Clocks

| Clock | Target MHz | Fmax MHz | Margin | nextpnr constraint MHz | Result |
|---|---|---|---|---|---|
| $glbnet$clk_core | 90.0 | 102.00 | +13.3% | 90.00 | pass |
| $glbnet$clk_link | 100.0 | 106.39 | +6.4% | 100.00 | pass |
| $glbnet$clk_sram_out | 90.0 | no interior paths | | | - |
| $glbnet$spi_sck$TRELLIS_IO_IN | 20.0 | 94.39 | +371.9% | 20.00 | pass |
| clk_rx[0] | 100.0 | 164.58 | +64.6% | 100.00 | pass |
| clk_rx[1] | 100.0 | 192.01 | +92.0% | 100.00 | pass |
| clk_rx[2] | 100.0 | 159.64 | +59.6% | 100.00 | pass |
| clk_rx[3] | 100.0 | 173.07 | +73.1% | 100.00 | pass |
| clk_rx[4] | 100.0 | 158.38 | +58.4% | 100.00 | pass |
| clk_rx[5] | 100.0 | 168.58 | +68.6% | 100.00 | pass |
| clk_rx[6] | 100.0 | 191.86 | +91.9% | 100.00 | pass |
| clk_rx[7] | 100.0 | 178.19 | +78.2% | 100.00 | pass |
| g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |

### Worst path of each clock

- $glbnet$spi_sck$TRELLIS_IO_IN: 5.30 ns, 2 logic levels, 4.44 ns routing, from `spi_miso_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_2_A_TRELLIS_FF_Q.Q` to `spi_miso$tr_io$IOL.TXDATA0`
- clk_rx[7]: 2.81 ns, 2 logic levels, 1.87 ns routing, from `g_slot[7].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_5.Q` to `g_slot[7].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- clk_rx[6]: 2.61 ns, 2 logic levels, 1.67 ns routing, from `g_slot[6].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q.Q` to `g_slot[6].g_link.u_link.u_rx_fifo.mem.0.0.DIA12`
- clk_rx[5]: 2.97 ns, 2 logic levels, 2.03 ns routing, from `g_slot[5].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_8.Q` to `g_slot[5].g_link.u_link.u_rx_fifo.mem.0.0.DIA13`
- clk_rx[4]: 3.16 ns, 2 logic levels, 2.22 ns routing, from `g_slot[4].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_5.Q` to `g_slot[4].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- clk_rx[3]: 2.89 ns, 2 logic levels, 1.95 ns routing, from `g_slot[3].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_4.Q` to `g_slot[3].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- clk_rx[2]: 3.13 ns, 2 logic levels, 2.20 ns routing, from `g_slot[2].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_3.Q` to `g_slot[2].g_link.u_link.u_rx_fifo.mem.0.0.DIA11`
- clk_rx[1]: 2.60 ns, 2 logic levels, 1.67 ns routing, from `g_slot[1].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_7.Q` to `g_slot[1].g_link.u_link.u_rx_fifo.mem.0.0.DIA11`
- clk_rx[0]: 3.04 ns, 2 logic levels, 2.10 ns routing, from `g_slot[0].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_8.Q` to `g_slot[0].g_link.u_link.u_rx_fifo.mem.0.0.DIA13`
- $glbnet$clk_link: 9.40 ns, 12 logic levels, 6.70 ns routing, from `g_slot[3].g_link.u_link.quiet_TRELLIS_FF_Q_4.Q` to `g_slot[3].g_link.u_link.rx_reset_TRELLIS_FF_Q.M`
- $glbnet$clk_core: 9.80 ns, 9 logic levels, 7.79 ns routing, from `u_sched.sel_addr_TRELLIS_FF_Q_3.Q` to `u_sched.acc_addr_TRELLIS_FF_Q_13.DI`

### Hold

nextpnr reports no hold violation. It checks hold inside each clock and between clocks that share a driver, and prints the section only when it finds one.

### Paths between clocks

| From | To | Max delay ns |
|---|---|---|
| <async> | posedge $glbnet$clk_core | 7.36 |
| <async> | posedge $glbnet$clk_link | 7.04 |
| <async> | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 7.38 |
| <async> | negedge $glbnet$spi_sck$TRELLIS_IO_IN | 7.16 |
| <async> | posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.64 |
| <async> | negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.16 |
| <async> | posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.06 |
| <async> | negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.06 |
| <async> | posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.10 |
| <async> | negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.10 |
| <async> | posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.84 |
| <async> | negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.83 |
| <async> | posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.59 |
| <async> | negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.84 |
| <async> | posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.02 |
| <async> | negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.22 |
| <async> | posedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.33 |
| <async> | negedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.09 |
| <async> | posedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.72 |
| <async> | negedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.26 |
| posedge $glbnet$clk_core | <async> | 5.71 |
| posedge $glbnet$clk_core | posedge $glbnet$clk_link | 1.86 |
| posedge $glbnet$clk_core | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 1.69 |
| posedge $glbnet$clk_core | posedge clk_rx[0] | 1.14 |
| posedge $glbnet$clk_core | posedge clk_rx[1] | 1.12 |
| posedge $glbnet$clk_core | posedge clk_rx[2] | 1.20 |
| posedge $glbnet$clk_core | posedge clk_rx[3] | 1.38 |
| posedge $glbnet$clk_core | posedge clk_rx[4] | 1.20 |
| posedge $glbnet$clk_core | posedge clk_rx[5] | 1.13 |
| posedge $glbnet$clk_core | posedge clk_rx[6] | 1.55 |
| posedge $glbnet$clk_core | posedge clk_rx[7] | 0.96 |
| posedge $glbnet$clk_link | posedge $glbnet$clk_core | 1.69 |
| posedge $glbnet$clk_link | posedge clk_rx[0] | 1.41 |
| posedge $glbnet$clk_link | posedge clk_rx[1] | 1.40 |
| posedge $glbnet$clk_link | posedge clk_rx[2] | 2.15 |
| posedge $glbnet$clk_link | posedge clk_rx[3] | 1.64 |
| posedge $glbnet$clk_link | posedge clk_rx[4] | 1.40 |
| posedge $glbnet$clk_link | posedge clk_rx[5] | 1.63 |
| posedge $glbnet$clk_link | posedge clk_rx[6] | 1.63 |
| posedge $glbnet$clk_link | posedge clk_rx[7] | 1.57 |
| posedge $glbnet$spi_sck$TRELLIS_IO_IN | posedge $glbnet$clk_core | 1.37 |
| posedge clk_rx[0] | posedge $glbnet$clk_core | 0.99 |
| posedge clk_rx[0] | posedge $glbnet$clk_link | 1.37 |
| negedge clk_rx[0] | posedge $glbnet$clk_link | 0.91 |
| posedge clk_rx[1] | posedge $glbnet$clk_core | 1.14 |
| posedge clk_rx[1] | posedge $glbnet$clk_link | 1.47 |
| negedge clk_rx[1] | posedge $glbnet$clk_link | 0.92 |
| posedge clk_rx[2] | posedge $glbnet$clk_core | 1.16 |
| posedge clk_rx[2] | posedge $glbnet$clk_link | 1.40 |
| negedge clk_rx[2] | posedge $glbnet$clk_link | 1.15 |
| posedge clk_rx[3] | posedge $glbnet$clk_core | 1.13 |
| posedge clk_rx[3] | posedge $glbnet$clk_link | 1.37 |
| negedge clk_rx[3] | posedge $glbnet$clk_link | 0.94 |
| posedge clk_rx[4] | posedge $glbnet$clk_core | 0.95 |
| posedge clk_rx[4] | posedge $glbnet$clk_link | 1.37 |
| negedge clk_rx[4] | posedge $glbnet$clk_link | 0.97 |
| posedge clk_rx[5] | posedge $glbnet$clk_core | 0.97 |
| posedge clk_rx[5] | posedge $glbnet$clk_link | 1.64 |
| negedge clk_rx[5] | posedge $glbnet$clk_link | 0.92 |
| posedge clk_rx[6] | posedge $glbnet$clk_core | 1.16 |
| posedge clk_rx[6] | posedge $glbnet$clk_link | 1.36 |
| negedge clk_rx[6] | posedge $glbnet$clk_link | 0.77 |
| posedge clk_rx[7] | posedge $glbnet$clk_core | 1.12 |
| posedge clk_rx[7] | posedge $glbnet$clk_link | 1.39 |
| negedge clk_rx[7] | posedge $glbnet$clk_link | 0.96 |
| posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[0] | 0.97 |
| negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[0] | 0.91 |
| posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[1] | 1.16 |
| negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[1] | 1.11 |
| posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[2] | 1.20 |
| negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[2] | 1.13 |
| posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[3] | 1.14 |
| negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[3] | 1.06 |
| posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[4] | 0.96 |
| negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[4] | 0.91 |
| posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[5] | 1.39 |
| negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[5] | 1.50 |
| posedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[6] | 0.92 |
| negedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[6] | 0.85 |
| posedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[7] | 0.94 |
| negedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[7] | 1.38 |

Result: pass, every clock meets its target and no hold violation is reported.

## Place and route of build/release/403c268a72/out/pnr_A_s4

Variant A, seed 4, full device.

### Utilisation

| Resource | Used | Available | % |
|---|---|---|---|
| TRELLIS_COMB | 61197 | 83640 | 73.2 |
| TRELLIS_FF | 37797 | 83640 | 45.2 |
| TRELLIS_RAMW | 594 | 10455 | 5.7 |
| DP16KD | 96 | 208 | 46.2 |
| MULT18X18D | 0 | 156 | 0.0 |
| TRELLIS_IO | 146 | 365 | 40.0 |
| IOLOGIC | 62 | 224 | 27.7 |
| SIOLOGIC | 60 | 141 | 42.6 |
| EHXPLLL | 2 | 4 | 50.0 |
| DCCA | 12 | 56 | 21.4 |
| DCSC | 0 | 2 | 0.0 |
| CLKDIVF | 0 | 4 | 0.0 |
| ECLKSYNCB | 0 | 10 | 0.0 |

Cells by instance, grouped by the prefix of their names in the routed netlist:

| Unit | COMB | COMB_CCU2 | COMB_DPRAM | TRELLIS_FF | DP16KD | TRELLIS_RAMW | TRELLIS_IO | IOLOGIC | SIOLOGIC | COMB_RAMW_BLOCK | DCCA | EHXPLLL |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| u_clkrst | 0 | 0 | 0 | 10 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 2 |
| u_host | 2676 | 1504 | 84 | 2352 | 0 | 21 | 0 | 0 | 0 | 42 | 0 | 0 |
| u_sched | 7781 | 96 | 1024 | 3567 | 0 | 256 | 0 | 0 | 0 | 512 | 0 | 0 |
| u_sram | 2525 | 398 | 20 | 1362 | 0 | 5 | 72 | 12 | 60 | 10 | 0 | 0 |
| g_slot[0].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].g_link | 26 | 10 | 0 | 41 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_buffer_events | 8 | 0 | 0 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_buffer_events | 8 | 0 | 0 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_buffer_events | 8 | 0 | 0 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_buffer_events | 8 | 0 | 0 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_buffer_events | 8 | 0 | 0 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_buffer_events | 8 | 0 | 0 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_buffer_events | 8 | 0 | 0 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_buffer_events | 8 | 0 | 0 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_from_sched | 0 | 0 | 0 | 5 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_from_sched | 0 | 0 | 0 | 5 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_from_sched | 0 | 0 | 0 | 5 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_from_sched | 0 | 0 | 0 | 5 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_from_sched | 0 | 0 | 0 | 5 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_from_sched | 0 | 0 | 0 | 5 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_from_sched | 0 | 0 | 0 | 5 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_from_sched | 0 | 0 | 0 | 5 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_from_sched_data | 0 | 0 | 0 | 9 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_from_sched_data | 0 | 0 | 0 | 9 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_from_sched_data | 0 | 0 | 0 | 9 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_from_sched_data | 0 | 0 | 0 | 9 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_from_sched_data | 0 | 0 | 0 | 9 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_from_sched_data | 0 | 0 | 0 | 9 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_from_sched_data | 0 | 0 | 0 | 9 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_from_sched_data | 0 | 0 | 0 | 9 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_link | 588 | 292 | 0 | 610 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_link | 563 | 292 | 0 | 601 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_link | 568 | 294 | 0 | 601 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_link | 602 | 292 | 0 | 609 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_link | 568 | 294 | 0 | 603 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_link | 589 | 292 | 0 | 606 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_link | 559 | 294 | 0 | 609 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_link | 569 | 294 | 0 | 602 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_link_io | 5 | 0 | 0 | 6 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[1].u_link_io | 5 | 0 | 0 | 6 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[2].u_link_io | 5 | 0 | 0 | 6 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[3].u_link_io | 5 | 0 | 0 | 6 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[4].u_link_io | 5 | 0 | 0 | 6 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[5].u_link_io | 5 | 0 | 0 | 6 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[6].u_link_io | 5 | 0 | 0 | 6 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[7].u_link_io | 5 | 0 | 0 | 6 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[0].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_read_data | 1 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_slot | 3495 | 928 | 156 | 2762 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[1].u_slot | 3542 | 934 | 156 | 2770 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[2].u_slot | 3514 | 936 | 156 | 2770 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[3].u_slot | 3504 | 928 | 156 | 2762 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[4].u_slot | 3518 | 930 | 156 | 2768 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[5].u_slot | 3490 | 932 | 156 | 2765 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[6].u_slot | 3501 | 936 | 156 | 2762 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[7].u_slot | 3497 | 918 | 156 | 2762 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[0].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| (top and tool cells) | 35 | 0 | 0 | 48 | 0 | 0 | 74 | 50 | 0 | 0 | 4 | 0 |
| all slots, g_link | 26 | 10 | 0 | 272 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_buffer_events | 64 | 0 | 0 | 128 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_from_sched | 0 | 0 | 0 | 40 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_from_sched_data | 0 | 0 | 0 | 72 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link | 4606 | 2344 | 0 | 4841 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link_io | 40 | 0 | 0 | 48 | 0 | 0 | 0 | 0 | 0 | 0 | 8 | 0 |
| all slots, u_read_data | 1 | 0 | 0 | 1048 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_slot | 28061 | 7442 | 1248 | 22121 | 80 | 312 | 0 | 0 | 0 | 624 | 0 | 0 |
| all slots, u_to_sched | 24 | 0 | 0 | 32 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_to_sched_data | 0 | 0 | 0 | 1856 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| total | 45839 | 11794 | 2376 | 37797 | 96 | 594 | 146 | 62 | 60 | 1188 | 12 | 2 |

### Clocks

| Clock | Target MHz | Fmax MHz | Margin | nextpnr constraint MHz | Result |
|---|---|---|---|---|---|
| $glbnet$clk_core | 90.0 | 97.47 | +8.3% | 90.00 | pass |
| $glbnet$clk_link | 100.0 | 110.28 | +10.3% | 100.00 | pass |
| $glbnet$clk_sram_out | 90.0 | no interior paths | | | - |
| $glbnet$spi_sck$TRELLIS_IO_IN | 20.0 | 91.47 | +357.4% | 20.00 | pass |
| clk_rx[0] | 100.0 | 177.87 | +77.9% | 100.00 | pass |
| clk_rx[1] | 100.0 | 181.62 | +81.6% | 100.00 | pass |
| clk_rx[2] | 100.0 | 181.69 | +81.7% | 100.00 | pass |
| clk_rx[3] | 100.0 | 167.22 | +67.2% | 100.00 | pass |
| clk_rx[4] | 100.0 | 179.86 | +79.9% | 100.00 | pass |
| clk_rx[5] | 100.0 | 162.76 | +62.8% | 100.00 | pass |
| clk_rx[6] | 100.0 | 173.19 | +73.2% | 100.00 | pass |
| clk_rx[7] | 100.0 | 169.61 | +69.6% | 100.00 | pass |
| g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |

### Worst path of each clock

- $glbnet$spi_sck$TRELLIS_IO_IN: 5.47 ns, 2 logic levels, 4.61 ns routing, from `spi_miso_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_2_A_TRELLIS_FF_Q.Q` to `spi_miso$tr_io$IOL.TXDATA0`
- clk_rx[7]: 2.95 ns, 2 logic levels, 2.01 ns routing, from `g_slot[7].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q.Q` to `g_slot[7].g_link.u_link.u_rx_fifo.mem.0.0.DIA12`
- clk_rx[6]: 2.89 ns, 2 logic levels, 1.95 ns routing, from `g_slot[6].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_3.Q` to `g_slot[6].g_link.u_link.u_rx_fifo.mem.0.0.DIA11`
- clk_rx[5]: 3.07 ns, 2 logic levels, 2.14 ns routing, from `g_slot[5].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_5.Q` to `g_slot[5].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- clk_rx[4]: 2.78 ns, 2 logic levels, 1.85 ns routing, from `g_slot[4].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_5.Q` to `g_slot[4].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- clk_rx[3]: 2.99 ns, 2 logic levels, 2.06 ns routing, from `g_slot[3].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_5.Q` to `g_slot[3].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- clk_rx[2]: 2.75 ns, 2 logic levels, 1.82 ns routing, from `g_slot[2].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_4.Q` to `g_slot[2].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- clk_rx[1]: 2.75 ns, 2 logic levels, 1.82 ns routing, from `g_slot[1].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_2.Q` to `g_slot[1].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- clk_rx[0]: 2.81 ns, 2 logic levels, 1.88 ns routing, from `g_slot[0].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q.Q` to `g_slot[0].g_link.u_link.u_rx_fifo.mem.0.0.DIA11`
- $glbnet$clk_link: 9.07 ns, 9 logic levels, 7.05 ns routing, from `g_slot[2].g_link.u_link.rx_count_TRELLIS_FF_Q_7.Q` to `g_slot[2].g_link.u_link.rx_reset_TRELLIS_FF_Q.CE`
- $glbnet$clk_core: 10.26 ns, 9 logic levels, 8.24 ns routing, from `u_sched.sel_addr_TRELLIS_FF_Q_1.Q` to `u_sched.acc_addr_TRELLIS_FF_Q_8.DI`

### Hold

nextpnr reports no hold violation. It checks hold inside each clock and between clocks that share a driver, and prints the section only when it finds one.

### Paths between clocks

| From | To | Max delay ns |
|---|---|---|
| <async> | posedge $glbnet$clk_core | 6.95 |
| <async> | posedge $glbnet$clk_link | 6.19 |
| <async> | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 7.58 |
| <async> | negedge $glbnet$spi_sck$TRELLIS_IO_IN | 6.94 |
| <async> | posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.67 |
| <async> | negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.50 |
| <async> | posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.06 |
| <async> | negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.06 |
| <async> | posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.36 |
| <async> | negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.10 |
| <async> | posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.84 |
| <async> | negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.45 |
| <async> | posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.59 |
| <async> | negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.87 |
| <async> | posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.90 |
| <async> | negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.06 |
| <async> | posedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.56 |
| <async> | negedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.35 |
| <async> | posedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.59 |
| <async> | negedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.24 |
| posedge $glbnet$clk_core | <async> | 5.80 |
| posedge $glbnet$clk_core | posedge $glbnet$clk_link | 1.66 |
| posedge $glbnet$clk_core | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 1.62 |
| posedge $glbnet$clk_core | posedge clk_rx[0] | 1.38 |
| posedge $glbnet$clk_core | posedge clk_rx[1] | 1.19 |
| posedge $glbnet$clk_core | posedge clk_rx[2] | 1.11 |
| posedge $glbnet$clk_core | posedge clk_rx[3] | 1.38 |
| posedge $glbnet$clk_core | posedge clk_rx[4] | 1.37 |
| posedge $glbnet$clk_core | posedge clk_rx[5] | 1.18 |
| posedge $glbnet$clk_core | posedge clk_rx[6] | 1.45 |
| posedge $glbnet$clk_core | posedge clk_rx[7] | 1.20 |
| posedge $glbnet$clk_link | posedge $glbnet$clk_core | 1.50 |
| posedge $glbnet$clk_link | posedge clk_rx[0] | 1.58 |
| posedge $glbnet$clk_link | posedge clk_rx[1] | 1.17 |
| posedge $glbnet$clk_link | posedge clk_rx[2] | 1.44 |
| posedge $glbnet$clk_link | posedge clk_rx[3] | 1.20 |
| posedge $glbnet$clk_link | posedge clk_rx[4] | 1.62 |
| posedge $glbnet$clk_link | posedge clk_rx[5] | 1.40 |
| posedge $glbnet$clk_link | posedge clk_rx[6] | 1.59 |
| posedge $glbnet$clk_link | posedge clk_rx[7] | 1.61 |
| posedge $glbnet$spi_sck$TRELLIS_IO_IN | posedge $glbnet$clk_core | 1.40 |
| posedge clk_rx[0] | posedge $glbnet$clk_core | 1.13 |
| posedge clk_rx[0] | posedge $glbnet$clk_link | 1.39 |
| negedge clk_rx[0] | posedge $glbnet$clk_link | 0.97 |
| posedge clk_rx[1] | posedge $glbnet$clk_core | 1.20 |
| posedge clk_rx[1] | posedge $glbnet$clk_link | 1.37 |
| negedge clk_rx[1] | posedge $glbnet$clk_link | 0.77 |
| posedge clk_rx[2] | posedge $glbnet$clk_core | 1.13 |
| posedge clk_rx[2] | posedge $glbnet$clk_link | 1.53 |
| negedge clk_rx[2] | posedge $glbnet$clk_link | 0.78 |
| posedge clk_rx[3] | posedge $glbnet$clk_core | 1.13 |
| posedge clk_rx[3] | posedge $glbnet$clk_link | 1.17 |
| negedge clk_rx[3] | posedge $glbnet$clk_link | 0.94 |
| posedge clk_rx[4] | posedge $glbnet$clk_core | 1.12 |
| posedge clk_rx[4] | posedge $glbnet$clk_link | 1.44 |
| negedge clk_rx[4] | posedge $glbnet$clk_link | 0.92 |
| posedge clk_rx[5] | posedge $glbnet$clk_core | 1.15 |
| posedge clk_rx[5] | posedge $glbnet$clk_link | 1.64 |
| negedge clk_rx[5] | posedge $glbnet$clk_link | 0.76 |
| posedge clk_rx[6] | posedge $glbnet$clk_core | 1.13 |
| posedge clk_rx[6] | posedge $glbnet$clk_link | 1.32 |
| negedge clk_rx[6] | posedge $glbnet$clk_link | 0.77 |
| posedge clk_rx[7] | posedge $glbnet$clk_core | 1.10 |
| posedge clk_rx[7] | posedge $glbnet$clk_link | 1.20 |
| negedge clk_rx[7] | posedge $glbnet$clk_link | 0.92 |
| posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[0] | 0.97 |
| negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[0] | 0.91 |
| posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[1] | 1.16 |
| negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[1] | 1.11 |
| posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[2] | 1.20 |
| negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[2] | 1.13 |
| posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[3] | 1.14 |
| negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[3] | 1.06 |
| posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[4] | 1.10 |
| negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[4] | 0.91 |
| posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[5] | 1.39 |
| negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[5] | 1.50 |
| posedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[6] | 0.92 |
| negedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[6] | 0.85 |
| posedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[7] | 0.94 |
| negedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[7] | 1.38 |

Result: pass, every clock meets its target and no hold violation is reported.

## Variant B load_b-s1-verilator

Figure                          Where               Value  Unit                       Bar      Result
load_window                     all rate links       1153  us                         >= 1000  pass
rate                            link 0 forward      190.4  Mb/s
rate_share                      link 0 forward     100.00  %                          >= 98    pass
rate_share_100us                link 0 forward      99.96  %                          >= 98    pass
rate                            link 0 return       190.4  Mb/s
rate_share                      link 0 return      100.00  %                          >= 98    pass
rate_share_100us                link 0 return       99.96  %                          >= 98    pass
rate                            link 1 forward      190.5  Mb/s
rate_share                      link 1 forward     100.01  %                          >= 98    pass
rate_share_100us                link 1 forward      99.96  %                          >= 98    pass
rate                            link 1 return       190.4  Mb/s
rate_share                      link 1 return      100.00  %                          >= 98    pass
rate_share_100us                link 1 return       99.96  %                          >= 98    pass
rate                            link 2 forward      190.4  Mb/s
rate_share                      link 2 forward     100.00  %                          >= 98    pass
rate_share_100us                link 2 forward      99.95  %                          >= 98    pass
rate                            link 2 return       190.4  Mb/s
rate_share                      link 2 return      100.00  %                          >= 98    pass
rate_share_100us                link 2 return       99.95  %                          >= 98    pass
rate                            link 3 forward      190.4  Mb/s
rate_share                      link 3 forward     100.00  %                          >= 98    pass
rate_share_100us                link 3 forward      99.96  %                          >= 98    pass
rate                            link 3 return       190.4  Mb/s
rate_share                      link 3 return      100.00  %                          >= 98    pass
rate_share_100us                link 3 return       99.96  %                          >= 98    pass
rate                            link 4 forward      190.4  Mb/s
rate_share                      link 4 forward     100.00  %                          >= 98    pass
rate_share_100us                link 4 forward      99.95  %                          >= 98    pass
rate                            link 4 return       190.5  Mb/s
rate_share                      link 4 return      100.00  %                          >= 98    pass
rate_share_100us                link 4 return       99.96  %                          >= 98    pass
rate                            link 5 forward      190.4  Mb/s
rate_share                      link 5 forward     100.00  %                          >= 98    pass
rate_share_100us                link 5 forward      99.95  %                          >= 98    pass
rate                            link 5 return       190.4  Mb/s
rate_share                      link 5 return      100.00  %                          >= 98    pass
rate_share_100us                link 5 return       99.96  %                          >= 98    pass
credit_stall                    link 0               0.00  us                         <= 2     pass
reply_gap                       link 0               0.07  us                         <= 2     pass
reply_latency                   link 0               1.33  us                         <= 40    pass
write_reply_latency             link 0               1.33  us                         <= 34    pass
write_reply_from_command        link 0              93.57  us
credit_stall                    link 1               0.00  us                         <= 2     pass
reply_gap                       link 1               0.07  us                         <= 2     pass
reply_latency                   link 1               1.26  us                         <= 40    pass
write_reply_latency             link 1               1.24  us                         <= 34    pass
write_reply_from_command        link 1              88.83  us
credit_stall                    link 2               0.00  us                         <= 2     pass
reply_gap                       link 2               0.07  us                         <= 2     pass
reply_latency                   link 2               1.52  us                         <= 40    pass
write_reply_latency             link 2               1.25  us                         <= 34    pass
write_reply_from_command        link 2              94.66  us
credit_stall                    link 3               0.00  us                         <= 2     pass
reply_gap                       link 3               0.07  us                         <= 2     pass
reply_latency                   link 3               1.37  us                         <= 40    pass
write_reply_latency             link 3               1.37  us                         <= 34    pass
write_reply_from_command        link 3             104.98  us
credit_stall                    link 4               0.00  us                         <= 2     pass
reply_gap                       link 4               0.07  us                         <= 2     pass
reply_latency                   link 4               1.49  us                         <= 40    pass
write_reply_latency             link 4               1.19  us                         <= 34    pass
write_reply_from_command        link 4              99.17  us
credit_stall                    link 5               0.00  us                         <= 2     pass
reply_gap                       link 5               0.07  us                         <= 2     pass
reply_latency                   link 5               1.42  us                         <= 40    pass
write_reply_latency             link 5               1.11  us                         <= 34    pass
write_reply_from_command        link 5             103.92  us
write_reply_worst               all links            1.37  us
write_reply_worst_from_command  all links          104.98  us
bus                             read                 15.5  % of cycles
bus                             write                 0.2  % of cycles
bus                             read-modify-write    25.6  % of cycles
bus                             scrub                 1.6  % of cycles
bus                             fix                   0.0  % of cycles
bus                             copy                  0.0  % of cycles
grants                          fix queue               0  per ms
grants                          mailbox                 0  per ms
bus                             idle                 57.2  % of cycles
bus_busy                        SRAM bus             42.8  %                          <= 70    pass
scrub_interval                  scrubber               72  cycles                     <= 79    pass
scrub_pass                      scrubber             0.75  s                          <= 10    pass
dl_line                         downlink 0           95.2  % of the window in frames
dl_gap                          downlink 0          22.40  us                         <= 50    pass
dl_line                         downlink 1           93.6  % of the window in frames
dl_gap                          downlink 1          21.60  us                         <= 50    pass

## Variant B load_b_drop-s1-verilator

Figure                          Where                   Value  Unit                       Bar                   Result
load_window                     all rate links           1623  us                         >= 1000               pass
rate                            link 1 forward          190.5  Mb/s
rate_share                      link 1 forward         100.01  %                          >= 98                 pass
rate_share_100us                link 1 forward          99.96  %                          >= 98                 pass
rate                            link 1 return           190.5  Mb/s
rate_share                      link 1 return          100.00  %                          >= 98                 pass
rate_share_100us                link 1 return           99.96  %                          >= 98                 pass
rate                            link 2 forward          190.4  Mb/s
rate_share                      link 2 forward         100.00  %                          >= 98                 pass
rate_share_100us                link 2 forward          99.95  %                          >= 98                 pass
rate                            link 2 return           190.4  Mb/s
rate_share                      link 2 return          100.00  %                          >= 98                 pass
rate_share_100us                link 2 return           99.96  %                          >= 98                 pass
rate                            link 3 forward          190.5  Mb/s
rate_share                      link 3 forward         100.00  %                          >= 98                 pass
rate_share_100us                link 3 forward          99.96  %                          >= 98                 pass
rate                            link 3 return           190.4  Mb/s
rate_share                      link 3 return          100.00  %                          >= 98                 pass
rate_share_100us                link 3 return           99.96  %                          >= 98                 pass
rate                            link 4 forward          190.4  Mb/s
rate_share                      link 4 forward          99.99  %                          >= 98                 pass
rate_share_100us                link 4 forward          99.95  %                          >= 98                 pass
rate                            link 4 return           190.4  Mb/s
rate_share                      link 4 return          100.00  %                          >= 98                 pass
rate_share_100us                link 4 return           99.95  %                          >= 98                 pass
rate                            link 5 forward          184.4  Mb/s
rate_share                      link 5 forward         100.17  %                          >= 98                 pass
rate_share_100us                link 5 forward          99.95  %                          >= 98                 pass
rate                            link 5 return           190.7  Mb/s
rate_share                      link 5 return          100.00  %                          >= 98                 pass
rate_share_100us                link 5 return           99.95  %                          >= 98                 pass
credit_stall                    link 0 (dropped)         0.00  us
reply_latency                   link 0                   5.54  us                         <= 40                 pass
write_reply_latency             link 0                   5.54  us                         <= 34                 pass
write_reply_from_command        link 0                  73.00  us
credit_stall                    link 1                   0.00  us                         <= 2                  pass
other_link_stall                link 1                   0.07  us                         <= 50                 pass
reply_gap                       link 1                   0.07  us                         <= 2                  pass
reply_latency                   link 1                   1.36  us                         <= 40                 pass
write_reply_latency             link 1                   1.28  us                         <= 34                 pass
write_reply_from_command        link 1                 100.14  us
credit_stall                    link 2                   0.00  us                         <= 2                  pass
other_link_stall                link 2                   0.07  us                         <= 50                 pass
reply_gap                       link 2                   0.07  us                         <= 2                  pass
reply_latency                   link 2                   1.32  us                         <= 40                 pass
write_reply_latency             link 2                   1.32  us                         <= 34                 pass
write_reply_from_command        link 2                 106.22  us
credit_stall                    link 3                   0.00  us                         <= 2                  pass
other_link_stall                link 3                   0.07  us                         <= 50                 pass
reply_gap                       link 3                   0.07  us                         <= 2                  pass
reply_latency                   link 3                   1.35  us                         <= 40                 pass
reply_latency_raw               link 3                   1.35  us
write_reply_latency             link 3                   1.35  us                         <= 34                 pass
write_reply_from_command        link 3                 106.56  us
credit_stall                    link 4                   0.00  us                         <= 2                  pass
other_link_stall                link 4                   0.07  us                         <= 50                 pass
reply_gap                       link 4                   0.07  us                         <= 2                  pass
reply_latency                   link 4                   1.32  us                         <= 40                 pass
reply_latency_raw               link 4                   1.32  us
write_reply_latency             link 4                   1.32  us                         <= 34                 pass
write_reply_from_command        link 4                 107.73  us
credit_stall                    link 5                   0.00  us                         <= 2                  pass
other_link_stall                link 5                   0.07  us                         <= 50                 pass
reply_gap                       link 5                   0.07  us                         <= 2                  pass
reply_latency                   link 5                   1.30  us                         <= 40                 pass
write_reply_latency             link 5                   1.05  us                         <= 34                 pass
write_reply_from_command        link 5                  98.75  us
write_reply_worst               all links                5.54  us
write_reply_worst_from_command  all links              107.73  us
bus                             read                     15.9  % of cycles
bus                             write                     0.1  % of cycles
bus                             read-modify-write        23.8  % of cycles
bus                             scrub                     1.6  % of cycles
bus                             fix                       0.0  % of cycles
bus                             copy                      0.0  % of cycles
grants                          fix queue                   0  per ms
grants                          mailbox                     0  per ms
bus                             idle                     58.7  % of cycles
bus_busy                        SRAM bus                 41.3  %                          <= 70                 pass
scrub_interval                  scrubber                   70  cycles                     <= 79                 pass
scrub_pass                      scrubber                 0.75  s                          <= 10                 pass
dl_line                         downlink 0               95.1  % of the window in frames
dl_gap                          downlink 0              22.40  us                         <= 50                 pass
dl_line                         downlink 1               94.0  % of the window in frames
dl_gap                          downlink 1              21.60  us                         <= 50                 pass
drops                           link 0                      2                             == 2                  pass
restart                         link 0 at 1477 us        21.4  us                         <= 40                 pass
restart                         link 0 at 2342 us        21.4  us                         <= 40                 pass
long_read_cut                   link 0             8000 bytes                             cut inside the reply  pass
writes_lost                     link 0                0 of 96  at the drops

## Variant B load_b_flips-s1-verilator

Figure                          Where                         Value  Unit                       Bar      Result
load_window                     all rate links                 1156  us                         >= 1000  pass
rate                            link 0 forward                190.4  Mb/s
rate_share                      link 0 forward               100.00  %                          >= 98    pass
rate_share_100us                link 0 forward                99.95  %                          >= 98    pass
rate                            link 0 return                 190.4  Mb/s
rate_share                      link 0 return                100.00  %                          >= 98    pass
rate_share_100us                link 0 return                 99.96  %                          >= 98    pass
rate                            link 1 forward                190.5  Mb/s
rate_share                      link 1 forward               100.01  %                          >= 98    pass
rate_share_100us                link 1 forward                99.96  %                          >= 98    pass
rate                            link 1 return                 190.4  Mb/s
rate_share                      link 1 return                100.00  %                          >= 98    pass
rate_share_100us                link 1 return                 99.95  %                          >= 98    pass
rate                            link 2 forward                190.4  Mb/s
rate_share                      link 2 forward               100.00  %                          >= 98    pass
rate_share_100us                link 2 forward                99.95  %                          >= 98    pass
rate                            link 2 return                 190.4  Mb/s
rate_share                      link 2 return                100.00  %                          >= 98    pass
rate_share_100us                link 2 return                 99.95  %                          >= 98    pass
rate                            link 3 forward                190.5  Mb/s
rate_share                      link 3 forward               100.00  %                          >= 98    pass
rate_share_100us                link 3 forward                99.96  %                          >= 98    pass
rate                            link 3 return                 190.4  Mb/s
rate_share                      link 3 return                100.00  %                          >= 98    pass
rate_share_100us                link 3 return                 99.96  %                          >= 98    pass
rate                            link 4 forward                190.4  Mb/s
rate_share                      link 4 forward                99.99  %                          >= 98    pass
rate_share_100us                link 4 forward                99.95  %                          >= 98    pass
rate                            link 4 return                 190.4  Mb/s
rate_share                      link 4 return                100.00  %                          >= 98    pass
rate_share_100us                link 4 return                 99.95  %                          >= 98    pass
rate                            link 5 forward                190.4  Mb/s
rate_share                      link 5 forward               100.00  %                          >= 98    pass
rate_share_100us                link 5 forward                99.96  %                          >= 98    pass
rate                            link 5 return                 190.4  Mb/s
rate_share                      link 5 return                100.00  %                          >= 98    pass
rate_share_100us                link 5 return                 99.95  %                          >= 98    pass
credit_stall                    link 0                         0.00  us                         <= 2     pass
reply_gap                       link 0                         0.07  us                         <= 2     pass
reply_latency                   link 0                         1.69  us                         <= 40    pass
write_reply_latency             link 0                         1.69  us                         <= 34    pass
write_reply_from_command        link 0                       102.58  us
credit_stall                    link 1                         0.00  us                         <= 2     pass
reply_gap                       link 1                         0.07  us                         <= 2     pass
reply_latency                   link 1                         1.26  us                         <= 40    pass
write_reply_latency             link 1                         1.24  us                         <= 34    pass
write_reply_from_command        link 1                        99.89  us
credit_stall                    link 2                         0.00  us                         <= 2     pass
reply_gap                       link 2                         0.07  us                         <= 2     pass
reply_latency                   link 2                         1.40  us                         <= 40    pass
write_reply_latency             link 2                         1.25  us                         <= 34    pass
write_reply_from_command        link 2                       104.80  us
credit_stall                    link 3                         0.00  us                         <= 2     pass
reply_gap                       link 3                         0.07  us                         <= 2     pass
reply_latency                   link 3                         1.45  us                         <= 40    pass
write_reply_latency             link 3                         1.45  us                         <= 34    pass
write_reply_from_command        link 3                       106.96  us
credit_stall                    link 4                         0.00  us                         <= 2     pass
reply_gap                       link 4                         0.07  us                         <= 2     pass
reply_latency                   link 4                         1.29  us                         <= 40    pass
write_reply_latency             link 4                         1.15  us                         <= 34    pass
write_reply_from_command        link 4                       103.64  us
credit_stall                    link 5                         0.00  us                         <= 2     pass
reply_gap                       link 5                         0.07  us                         <= 2     pass
reply_latency                   link 5                         1.42  us                         <= 40    pass
write_reply_latency             link 5                         1.11  us                         <= 34    pass
write_reply_from_command        link 5                       112.79  us
write_reply_worst               all links                      1.69  us
write_reply_worst_from_command  all links                    112.79  us
bus                             read                           15.7  % of cycles
bus                             write                           0.2  % of cycles
bus                             read-modify-write              25.9  % of cycles
bus                             scrub                           1.6  % of cycles
bus                             fix                             0.0  % of cycles
bus                             copy                            0.0  % of cycles
grants                          fix queue                         7  per ms
grants                          mailbox                           0  per ms
bus                             idle                           56.7  % of cycles
bus_busy                        SRAM bus                       43.3  %                          <= 70    pass
scrub_interval                  scrubber                         72  cycles                     <= 79    pass
scrub_pass                      scrubber                       0.75  s                          <= 10    pass
dl_line                         downlink 0                     95.2  % of the window in frames
dl_gap                          downlink 0                    22.40  us                         <= 50    pass
dl_line                         downlink 1                     93.6  % of the window in frames
dl_gap                          downlink 1                    21.60  us                         <= 50    pass
flips_singles                   met as corrected           16 of 16
flips_doubles                   met as uncorrectable         8 of 8
decodes                         corrected / uncorrectable   27 / 27
replies_0x10                    reads ended with EEP             14

## Variant B load_b-s1-verilator-grant8

Figure                          Where                Value  Unit                       Bar      Result
load_window                     all rate links        2098  us                         >= 1000  pass
rate                            link 0 forward        94.5  Mb/s
rate_share                      link 0 forward       48.10  %                          >= 98    MISS
rate_share_100us                link 0 forward        1.22  %                          >= 98    MISS
rate                            link 0 return         72.1  Mb/s
rate_share                      link 0 return        36.92  %                          >= 98    MISS
rate_share_100us                link 0 return        20.89  %                          >= 98    MISS
rate                            link 1 forward        98.4  Mb/s
rate_share                      link 1 forward       50.08  %                          >= 98    MISS
rate_share_100us                link 1 forward        1.63  %                          >= 98    MISS
rate                            link 1 return         69.7  Mb/s
rate_share                      link 1 return        35.72  %                          >= 98    MISS
rate_share_100us                link 1 return         8.48  %                          >= 98    MISS
rate                            link 2 forward        98.2  Mb/s
rate_share                      link 2 forward       49.99  %                          >= 98    MISS
rate_share_100us                link 2 forward        0.00  %                          >= 98    MISS
rate                            link 2 return         72.3  Mb/s
rate_share                      link 2 return        37.08  %                          >= 98    MISS
rate_share_100us                link 2 return        27.73  %                          >= 98    MISS
rate                            link 3 forward        89.0  Mb/s
rate_share                      link 3 forward       45.31  %                          >= 98    MISS
rate_share_100us                link 3 forward        0.00  %                          >= 98    MISS
rate                            link 3 return         72.4  Mb/s
rate_share                      link 3 return        37.03  %                          >= 98    MISS
rate_share_100us                link 3 return         8.70  %                          >= 98    MISS
rate                            link 4 forward       101.4  Mb/s
rate_share                      link 4 forward       51.64  %                          >= 98    MISS
rate_share_100us                link 4 forward        0.00  %                          >= 98    MISS
rate                            link 4 return         72.2  Mb/s
rate_share                      link 4 return        37.06  %                          >= 98    MISS
rate_share_100us                link 4 return         4.98  %                          >= 98    MISS
rate                            link 5 forward        85.7  Mb/s
rate_share                      link 5 forward       43.63  %                          >= 98    MISS
rate_share_100us                link 5 forward        0.00  %                          >= 98    MISS
rate                            link 5 return         71.8  Mb/s
rate_share                      link 5 return        36.71  %                          >= 98    MISS
rate_share_100us                link 5 return         0.55  %                          >= 98    MISS
credit_stall                    link 0              320.18  us                         <= 2     MISS
reply_gap                       link 0                1.01  us                         <= 2     pass
reply_latency                   link 0               55.61  us                         <= 40    MISS
write_reply_latency             link 0               55.61  us                         <= 34    MISS
write_reply_from_command        link 0             1019.46  us
credit_stall                    link 1              103.45  us                         <= 2     MISS
reply_gap                       link 1                1.01  us                         <= 2     pass
reply_latency                   link 1               41.81  us                         <= 40    MISS
write_reply_latency             link 1               41.81  us                         <= 34    MISS
write_reply_from_command        link 1             1055.02  us
credit_stall                    link 2              201.86  us                         <= 2     MISS
reply_gap                       link 2                1.01  us                         <= 2     pass
reply_latency                   link 2               20.29  us                         <= 40    pass
write_reply_latency             link 2                7.43  us                         <= 34    pass
write_reply_from_command        link 2             1093.09  us
credit_stall                    link 3              216.69  us                         <= 2     MISS
reply_gap                       link 3                1.01  us                         <= 2     pass
reply_latency                   link 3               78.67  us                         <= 40    MISS
write_reply_latency             link 3               78.67  us                         <= 34    MISS
write_reply_from_command        link 3             1066.73  us
credit_stall                    link 4              146.45  us                         <= 2     MISS
reply_gap                       link 4                1.01  us                         <= 2     pass
reply_latency                   link 4               65.81  us                         <= 40    MISS
write_reply_latency             link 4               65.81  us                         <= 34    MISS
write_reply_from_command        link 4             1058.67  us
credit_stall                    link 5              125.52  us                         <= 2     MISS
reply_gap                       link 5                1.01  us                         <= 2     pass
reply_latency                   link 5               77.81  us                         <= 40    MISS
write_reply_latency             link 5               77.81  us                         <= 34    MISS
write_reply_from_command        link 5             1022.61  us
write_reply_worst               all links            78.67  us
write_reply_worst_from_command  all links          1093.09  us
bus                             read                   6.0  % of cycles
bus                             write                  0.1  % of cycles
bus                             read-modify-write      9.8  % of cycles
bus                             scrub                  1.6  % of cycles
bus                             fix                    0.0  % of cycles
bus                             copy                   0.0  % of cycles
grants                          fix queue                0  per ms
grants                          mailbox                  0  per ms
bus                             idle                  82.6  % of cycles
bus_busy                        SRAM bus              17.4  %                          <= 70    pass
scrub_interval                  scrubber                64  cycles                     <= 79    pass
scrub_pass                      scrubber              0.75  s                          <= 10    pass
dl_line                         downlink 0            88.5  % of the window in frames
dl_gap                          downlink 0           57.60  us                         <= 50    MISS
dl_line                         downlink 1            88.3  % of the window in frames
dl_gap                          downlink 1           60.80  us                         <= 50    MISS

## Variant B load_b-s1-verilator-stream8

Figure                          Where               Value  Unit                       Bar      Result
load_window                     all rate links       1166  us                         >= 1000  pass
rate                            link 0 forward      190.4  Mb/s
rate_share                      link 0 forward     100.00  %                          >= 98    pass
rate_share_100us                link 0 forward      99.95  %                          >= 98    pass
rate                            link 0 return       190.4  Mb/s
rate_share                      link 0 return      100.00  %                          >= 98    pass
rate_share_100us                link 0 return       99.96  %                          >= 98    pass
rate                            link 1 forward      190.5  Mb/s
rate_share                      link 1 forward     100.01  %                          >= 98    pass
rate_share_100us                link 1 forward      99.96  %                          >= 98    pass
rate                            link 1 return       190.4  Mb/s
rate_share                      link 1 return      100.00  %                          >= 98    pass
rate_share_100us                link 1 return       99.96  %                          >= 98    pass
rate                            link 2 forward      190.4  Mb/s
rate_share                      link 2 forward     100.00  %                          >= 98    pass
rate_share_100us                link 2 forward      99.95  %                          >= 98    pass
rate                            link 2 return       190.5  Mb/s
rate_share                      link 2 return      100.00  %                          >= 98    pass
rate_share_100us                link 2 return       99.96  %                          >= 98    pass
rate                            link 3 forward      190.4  Mb/s
rate_share                      link 3 forward     100.00  %                          >= 98    pass
rate_share_100us                link 3 forward      99.96  %                          >= 98    pass
rate                            link 3 return       190.4  Mb/s
rate_share                      link 3 return      100.00  %                          >= 98    pass
rate_share_100us                link 3 return       99.96  %                          >= 98    pass
rate                            link 4 forward      190.4  Mb/s
rate_share                      link 4 forward      99.99  %                          >= 98    pass
rate_share_100us                link 4 forward      99.95  %                          >= 98    pass
rate                            link 4 return       190.4  Mb/s
rate_share                      link 4 return      100.00  %                          >= 98    pass
rate_share_100us                link 4 return       99.95  %                          >= 98    pass
rate                            link 5 forward      190.5  Mb/s
rate_share                      link 5 forward     100.00  %                          >= 98    pass
rate_share_100us                link 5 forward      99.95  %                          >= 98    pass
rate                            link 5 return       190.5  Mb/s
rate_share                      link 5 return      100.00  %                          >= 98    pass
rate_share_100us                link 5 return       99.96  %                          >= 98    pass
credit_stall                    link 0               0.00  us                         <= 2     pass
reply_gap                       link 0               0.07  us                         <= 2     pass
reply_latency                   link 0               1.92  us                         <= 40    pass
write_reply_latency             link 0               1.69  us                         <= 34    pass
write_reply_from_command        link 0              94.21  us
credit_stall                    link 1               0.00  us                         <= 2     pass
reply_gap                       link 1               0.07  us                         <= 2     pass
reply_latency                   link 1               1.95  us                         <= 40    pass
write_reply_latency             link 1               1.64  us                         <= 34    pass
write_reply_from_command        link 1              89.54  us
credit_stall                    link 2               0.00  us                         <= 2     pass
reply_gap                       link 2               0.07  us                         <= 2     pass
reply_latency                   link 2               2.06  us                         <= 40    pass
write_reply_latency             link 2               1.67  us                         <= 34    pass
write_reply_from_command        link 2              95.22  us
credit_stall                    link 3               0.00  us                         <= 2     pass
reply_gap                       link 3               0.07  us                         <= 2     pass
reply_latency                   link 3               1.93  us                         <= 40    pass
write_reply_latency             link 3               1.74  us                         <= 34    pass
write_reply_from_command        link 3             105.69  us
credit_stall                    link 4               0.00  us                         <= 2     pass
reply_gap                       link 4               0.07  us                         <= 2     pass
reply_latency                   link 4               1.91  us                         <= 40    pass
reply_latency_raw               link 4               1.91  us
write_reply_latency             link 4               1.53  us                         <= 34    pass
write_reply_from_command        link 4              99.62  us
credit_stall                    link 5               0.00  us                         <= 2     pass
reply_gap                       link 5               0.07  us                         <= 2     pass
reply_latency                   link 5               1.93  us                         <= 40    pass
write_reply_latency             link 5               1.47  us                         <= 34    pass
write_reply_from_command        link 5             104.48  us
write_reply_worst               all links            1.74  us
write_reply_worst_from_command  all links          105.69  us
bus                             read                 15.5  % of cycles
bus                             write                 0.1  % of cycles
bus                             read-modify-write    25.6  % of cycles
bus                             scrub                 1.6  % of cycles
bus                             fix                   0.0  % of cycles
bus                             copy                  0.0  % of cycles
grants                          fix queue               0  per ms
grants                          mailbox                 0  per ms
bus                             idle                 57.2  % of cycles
bus_busy                        SRAM bus             42.8  %                          <= 70    pass
scrub_interval                  scrubber               70  cycles                     <= 79    pass
scrub_pass                      scrubber             0.75  s                          <= 10    pass
dl_line                         downlink 0           94.5  % of the window in frames
dl_gap                          downlink 0          21.60  us                         <= 50    pass
dl_line                         downlink 1           93.7  % of the window in frames
dl_gap                          downlink 1          21.60  us                         <= 50    pass

## Line coverage of variant B

| File | Lines | Hit | % |
|---|---|---|---|
| rtl/swb_afifo.v | 36 | 34 | 94.4 |
| rtl/swb_clkrst.v | 50 | 36 | 72.0 |
| rtl/swb_crc16.v | 5 | 5 | 100.0 |
| rtl/swb_dl.v | 7 | 7 | 100.0 |
| rtl/swb_dl_dma.v | 280 | 279 | 99.6 |
| rtl/swb_dl_hdlc.v | 184 | 176 | 95.7 |
| rtl/swb_fixq.v | 27 | 25 | 92.6 |
| rtl/swb_host.v | 375 | 349 | 93.1 |
| rtl/swb_host_log.v | 22 | 19 | 86.4 |
| rtl/swb_link.v | 271 | 254 | 93.7 |
| rtl/swb_link_io.v | 16 | 16 | 100.0 |
| rtl/swb_link_rx.v | 80 | 72 | 90.0 |
| rtl/swb_link_tx.v | 53 | 53 | 100.0 |
| rtl/swb_oq.v | 324 | 319 | 98.5 |
| rtl/swb_oq_ram.v | 4 | 4 | 100.0 |
| rtl/swb_pipe.v | 12 | 12 | 100.0 |
| rtl/swb_pipe_data.v | 9 | 9 | 100.0 |
| rtl/swb_port.v | 454 | 413 | 91.0 |
| rtl/swb_remap_policy.v | 213 | 190 | 89.2 |
| rtl/swb_sched.v | 480 | 469 | 97.7 |
| rtl/swb_sched_skid.v | 16 | 16 | 100.0 |
| rtl/swb_scrub.v | 34 | 34 | 100.0 |
| rtl/swb_slot.v | 26 | 26 | 100.0 |
| rtl/swb_spi.v | 97 | 97 | 100.0 |
| rtl/swb_sram.v | 10 | 7 | 70.0 |
| rtl/swb_sram_core.v | 9 | 9 | 100.0 |
| rtl/swb_sram_io.v | 39 | 39 | 100.0 |
| rtl/swb_top.v | 47 | 47 | 100.0 |
| rtl/swb_upset_cross.v | 26 | 22 | 84.6 |

RTL line coverage: 94.76% (3038 of 3206 lines in 29 files), variant B
Compiled without line points (continuous assignments only): rtl/swb_dl_io.v rtl/swb_sched_eq.v rtl/swb_secded_dec.v rtl/swb_secded_enc.v
19 of 19 coverage scenarios passed

## Place and route of build/release/403c268a72/out/pnr_B_s1

Variant B, seed 1, full device.

### Utilisation

| Resource | Used | Available | % |
|---|---|---|---|
| TRELLIS_COMB | 51805 | 83640 | 61.9 |
| TRELLIS_FF | 31486 | 83640 | 37.6 |
| TRELLIS_RAMW | 502 | 10455 | 4.8 |
| DP16KD | 74 | 208 | 35.6 |
| MULT18X18D | 0 | 156 | 0.0 |
| TRELLIS_IO | 146 | 365 | 40.0 |
| IOLOGIC | 62 | 224 | 27.7 |
| SIOLOGIC | 60 | 141 | 42.6 |
| EHXPLLL | 2 | 4 | 50.0 |
| DCCA | 10 | 56 | 17.9 |
| DCSC | 0 | 2 | 0.0 |
| CLKDIVF | 0 | 4 | 0.0 |
| ECLKSYNCB | 0 | 10 | 0.0 |

Cells by instance, grouped by the prefix of their names in the routed netlist:

| Unit | COMB | COMB_CCU2 | COMB_DPRAM | TRELLIS_FF | DP16KD | TRELLIS_RAMW | TRELLIS_IO | IOLOGIC | SIOLOGIC | COMB_RAMW_BLOCK | DCCA | EHXPLLL |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| u_clkrst | 0 | 0 | 0 | 10 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 2 |
| u_host | 2572 | 1216 | 84 | 2250 | 0 | 21 | 0 | 0 | 0 | 42 | 0 | 0 |
| u_sched | 6936 | 96 | 824 | 3280 | 0 | 206 | 0 | 0 | 0 | 412 | 0 | 0 |
| u_sram | 2542 | 398 | 20 | 1363 | 0 | 5 | 72 | 12 | 60 | 10 | 0 | 0 |
| g_slot[6].g_downlink | 1 | 0 | 0 | 1 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].g_downlink | 1 | 0 | 0 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].g_link | 0 | 0 | 0 | 34 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_buffer_events | 8 | 0 | 0 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_buffer_events | 8 | 0 | 0 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_buffer_events | 8 | 0 | 0 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_buffer_events | 8 | 0 | 0 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_buffer_events | 8 | 0 | 0 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_buffer_events | 8 | 0 | 0 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_buffer_events | 0 | 0 | 0 | 12 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_buffer_events | 0 | 0 | 0 | 12 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_dl | 1158 | 396 | 72 | 656 | 1 | 18 | 0 | 0 | 0 | 36 | 0 | 0 |
| g_slot[7].u_dl | 1081 | 398 | 72 | 656 | 1 | 18 | 0 | 0 | 0 | 36 | 0 | 0 |
| g_slot[0].u_from_sched | 0 | 0 | 0 | 5 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_from_sched | 0 | 0 | 0 | 5 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_from_sched | 0 | 0 | 0 | 5 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_from_sched | 0 | 0 | 0 | 5 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_from_sched | 0 | 0 | 0 | 5 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_from_sched | 0 | 0 | 0 | 5 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_from_sched | 0 | 0 | 0 | 3 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_from_sched | 0 | 0 | 0 | 3 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_from_sched_data | 0 | 0 | 0 | 9 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_from_sched_data | 0 | 0 | 0 | 9 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_from_sched_data | 0 | 0 | 0 | 9 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_from_sched_data | 0 | 0 | 0 | 9 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_from_sched_data | 0 | 0 | 0 | 9 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_from_sched_data | 0 | 0 | 0 | 9 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_link | 603 | 292 | 0 | 620 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_link | 556 | 292 | 0 | 601 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_link | 584 | 292 | 0 | 602 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_link | 579 | 292 | 0 | 610 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_link | 563 | 292 | 0 | 602 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_link | 558 | 292 | 0 | 601 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_link_io | 5 | 0 | 0 | 6 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[1].u_link_io | 5 | 0 | 0 | 6 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[2].u_link_io | 5 | 0 | 0 | 6 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[3].u_link_io | 5 | 0 | 0 | 6 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[4].u_link_io | 5 | 0 | 0 | 6 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[5].u_link_io | 5 | 0 | 0 | 6 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[0].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_read_data | 1 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_slot | 3490 | 934 | 156 | 2752 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[1].u_slot | 3515 | 936 | 156 | 2770 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[2].u_slot | 3501 | 940 | 156 | 2769 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[3].u_slot | 3504 | 934 | 156 | 2761 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[4].u_slot | 3507 | 936 | 156 | 2769 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[5].u_slot | 3522 | 936 | 156 | 2770 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[0].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_to_sched | 4 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_to_sched | 3 | 0 | 0 | 3 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_to_sched_data | 0 | 0 | 0 | 40 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_to_sched_data | 0 | 0 | 0 | 40 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| (top and tool cells) | 44 | 0 | 0 | 45 | 0 | 0 | 74 | 50 | 0 | 0 | 4 | 0 |
| all slots, g_downlink | 2 | 0 | 0 | 3 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, g_link | 0 | 0 | 0 | 199 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_buffer_events | 48 | 0 | 0 | 120 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_dl | 2239 | 794 | 144 | 1312 | 2 | 36 | 0 | 0 | 0 | 72 | 0 | 0 |
| all slots, u_from_sched | 0 | 0 | 0 | 36 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_from_sched_data | 0 | 0 | 0 | 54 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link | 3443 | 1752 | 0 | 3636 | 12 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link_io | 30 | 0 | 0 | 36 | 0 | 0 | 0 | 0 | 0 | 0 | 6 | 0 |
| all slots, u_read_data | 1 | 0 | 0 | 1048 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_slot | 21039 | 5616 | 936 | 16591 | 60 | 234 | 0 | 0 | 0 | 468 | 0 | 0 |
| all slots, u_to_sched | 25 | 0 | 0 | 31 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_to_sched_data | 0 | 0 | 0 | 1472 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| total | 38921 | 9872 | 2008 | 31486 | 74 | 502 | 146 | 62 | 60 | 1004 | 10 | 2 |

### Clocks

| Clock | Target MHz | Fmax MHz | Margin | nextpnr constraint MHz | Result |
|---|---|---|---|---|---|
| $glbnet$clk_core | 90.0 | 99.56 | +10.6% | 90.00 | pass |
| $glbnet$clk_link | 100.0 | 104.94 | +4.9% | 100.00 | pass |
| $glbnet$clk_sram_out | 90.0 | no interior paths | | | - |
| $glbnet$spi_sck$TRELLIS_IO_IN | 20.0 | 83.64 | +318.2% | 20.00 | pass |
| clk_rx[0] | 100.0 | 174.83 | +74.8% | 100.00 | pass |
| clk_rx[1] | 100.0 | 183.28 | +83.3% | 100.00 | pass |
| clk_rx[2] | 100.0 | 164.85 | +64.8% | 100.00 | pass |
| clk_rx[3] | 100.0 | 174.09 | +74.1% | 100.00 | pass |
| clk_rx[4] | 100.0 | 158.58 | +58.6% | 100.00 | pass |
| clk_rx[5] | 100.0 | 162.07 | +62.1% | 100.00 | pass |
| g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |

### Worst path of each clock

- $glbnet$spi_sck$TRELLIS_IO_IN: 5.98 ns, 11 logic levels, 3.92 ns routing, from `u_host.u_spi.irq_sync_LUT4_A_C_TRELLIS_FF_Q.Q` to `u_host.u_spi.ack_error_capture_LUT4_B_Z_LUT4_Z_A_TRELLIS_FF_Q.DI`
- clk_rx[5]: 3.08 ns, 2 logic levels, 2.15 ns routing, from `g_slot[5].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_1.Q` to `g_slot[5].g_link.u_link.u_rx_fifo.mem.0.0.DIA12`
- clk_rx[4]: 3.15 ns, 2 logic levels, 2.22 ns routing, from `g_slot[4].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_8.Q` to `g_slot[4].g_link.u_link.u_rx_fifo.mem.0.0.DIA10`
- clk_rx[3]: 2.87 ns, 2 logic levels, 1.94 ns routing, from `g_slot[3].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_3.Q` to `g_slot[3].g_link.u_link.u_rx_fifo.mem.0.0.DIA11`
- clk_rx[2]: 3.03 ns, 2 logic levels, 2.10 ns routing, from `g_slot[2].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_6.Q` to `g_slot[2].g_link.u_link.u_rx_fifo.mem.0.0.DIA10`
- clk_rx[1]: 2.73 ns, 2 logic levels, 1.79 ns routing, from `g_slot[1].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_1.Q` to `g_slot[1].g_link.u_link.u_rx_fifo.mem.0.0.DIA11`
- clk_rx[0]: 2.86 ns, 2 logic levels, 1.93 ns routing, from `g_slot[0].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_2.Q` to `g_slot[0].g_link.u_link.u_rx_fifo.mem.0.0.DIA13`
- $glbnet$clk_link: 9.53 ns, 16 logic levels, 6.72 ns routing, from `g_slot[5].g_link.u_link.quiet_TRELLIS_FF_Q_6.Q` to `g_slot[5].g_link.u_link.rx_reset_TRELLIS_FF_Q.CE`
- $glbnet$clk_core: 10.04 ns, 10 logic levels, 7.56 ns routing, from `u_host.dl_base_word_TRELLIS_FF_Q_4.Q` to `g_slot[6].g_downlink.u_dl.u_dma.parse_TRELLIS_FF_Q_4.DI`

### Hold

nextpnr reports no hold violation. It checks hold inside each clock and between clocks that share a driver, and prints the section only when it finds one.

### Paths between clocks

| From | To | Max delay ns |
|---|---|---|
| <async> | posedge $glbnet$clk_core | 5.72 |
| <async> | posedge $glbnet$clk_link | 5.15 |
| <async> | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 5.46 |
| <async> | negedge $glbnet$spi_sck$TRELLIS_IO_IN | 4.68 |
| <async> | posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.67 |
| <async> | negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.88 |
| <async> | posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.02 |
| <async> | negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.03 |
| <async> | posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.36 |
| <async> | negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.70 |
| <async> | posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.93 |
| <async> | negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.57 |
| <async> | posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.59 |
| <async> | negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.09 |
| <async> | posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.03 |
| <async> | negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.22 |
| posedge $glbnet$clk_core | <async> | 4.18 |
| posedge $glbnet$clk_core | posedge $glbnet$clk_link | 1.63 |
| posedge $glbnet$clk_core | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 1.76 |
| posedge $glbnet$clk_core | posedge clk_rx[0] | 1.36 |
| posedge $glbnet$clk_core | posedge clk_rx[1] | 1.39 |
| posedge $glbnet$clk_core | posedge clk_rx[2] | 1.16 |
| posedge $glbnet$clk_core | posedge clk_rx[3] | 1.12 |
| posedge $glbnet$clk_core | posedge clk_rx[4] | 1.61 |
| posedge $glbnet$clk_core | posedge clk_rx[5] | 1.60 |
| posedge $glbnet$clk_link | posedge $glbnet$clk_core | 1.82 |
| posedge $glbnet$clk_link | posedge clk_rx[0] | 1.36 |
| posedge $glbnet$clk_link | posedge clk_rx[1] | 1.14 |
| posedge $glbnet$clk_link | posedge clk_rx[2] | 1.17 |
| posedge $glbnet$clk_link | posedge clk_rx[3] | 1.39 |
| posedge $glbnet$clk_link | posedge clk_rx[4] | 1.18 |
| posedge $glbnet$clk_link | posedge clk_rx[5] | 1.80 |
| posedge $glbnet$spi_sck$TRELLIS_IO_IN | posedge $glbnet$clk_core | 1.31 |
| posedge clk_rx[0] | posedge $glbnet$clk_core | 1.11 |
| posedge clk_rx[0] | posedge $glbnet$clk_link | 1.39 |
| negedge clk_rx[0] | posedge $glbnet$clk_link | 0.97 |
| posedge clk_rx[1] | posedge $glbnet$clk_core | 1.21 |
| posedge clk_rx[1] | posedge $glbnet$clk_link | 1.25 |
| negedge clk_rx[1] | posedge $glbnet$clk_link | 0.76 |
| posedge clk_rx[2] | posedge $glbnet$clk_core | 1.40 |
| posedge clk_rx[2] | posedge $glbnet$clk_link | 1.20 |
| negedge clk_rx[2] | posedge $glbnet$clk_link | 0.94 |
| posedge clk_rx[3] | posedge $glbnet$clk_core | 0.93 |
| posedge clk_rx[3] | posedge $glbnet$clk_link | 1.12 |
| negedge clk_rx[3] | posedge $glbnet$clk_link | 0.91 |
| posedge clk_rx[4] | posedge $glbnet$clk_core | 1.19 |
| posedge clk_rx[4] | posedge $glbnet$clk_link | 1.46 |
| negedge clk_rx[4] | posedge $glbnet$clk_link | 0.77 |
| posedge clk_rx[5] | posedge $glbnet$clk_core | 1.42 |
| posedge clk_rx[5] | posedge $glbnet$clk_link | 1.43 |
| negedge clk_rx[5] | posedge $glbnet$clk_link | 0.94 |
| posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[0] | 0.97 |
| negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[0] | 0.91 |
| posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[1] | 1.16 |
| negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[1] | 1.11 |
| posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[2] | 1.20 |
| negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[2] | 1.13 |
| posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[3] | 1.14 |
| negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[3] | 1.06 |
| posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[4] | 1.10 |
| negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[4] | 0.91 |
| posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[5] | 1.18 |
| negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[5] | 1.50 |

Result: pass, every clock meets its target and no hold violation is reported.

## Place and route of build/release/403c268a72/out/pnr_B_s2

Variant B, seed 2, full device.

### Utilisation

| Resource | Used | Available | % |
|---|---|---|---|
| TRELLIS_COMB | 51805 | 83640 | 61.9 |
| TRELLIS_FF | 31486 | 83640 | 37.6 |
| TRELLIS_RAMW | 502 | 10455 | 4.8 |
| DP16KD | 74 | 208 | 35.6 |
| MULT18X18D | 0 | 156 | 0.0 |
| TRELLIS_IO | 146 | 365 | 40.0 |
| IOLOGIC | 62 | 224 | 27.7 |
| SIOLOGIC | 60 | 141 | 42.6 |
| EHXPLLL | 2 | 4 | 50.0 |
| DCCA | 10 | 56 | 17.9 |
| DCSC | 0 | 2 | 0.0 |
| CLKDIVF | 0 | 4 | 0.0 |
| ECLKSYNCB | 0 | 10 | 0.0 |

Cells by instance, grouped by the prefix of their names in the routed netlist:

| Unit | COMB | COMB_CCU2 | COMB_DPRAM | TRELLIS_FF | DP16KD | TRELLIS_RAMW | TRELLIS_IO | IOLOGIC | SIOLOGIC | COMB_RAMW_BLOCK | DCCA | EHXPLLL |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| u_clkrst | 0 | 0 | 0 | 10 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 2 |
| u_host | 2572 | 1216 | 84 | 2250 | 0 | 21 | 0 | 0 | 0 | 42 | 0 | 0 |
| u_sched | 6936 | 96 | 824 | 3280 | 0 | 206 | 0 | 0 | 0 | 412 | 0 | 0 |
| u_sram | 2542 | 398 | 20 | 1363 | 0 | 5 | 72 | 12 | 60 | 10 | 0 | 0 |
| g_slot[6].g_downlink | 1 | 0 | 0 | 1 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].g_downlink | 1 | 0 | 0 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].g_link | 0 | 0 | 0 | 34 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_buffer_events | 8 | 0 | 0 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_buffer_events | 8 | 0 | 0 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_buffer_events | 8 | 0 | 0 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_buffer_events | 8 | 0 | 0 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_buffer_events | 8 | 0 | 0 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_buffer_events | 8 | 0 | 0 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_buffer_events | 0 | 0 | 0 | 12 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_buffer_events | 0 | 0 | 0 | 12 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_dl | 1158 | 396 | 72 | 656 | 1 | 18 | 0 | 0 | 0 | 36 | 0 | 0 |
| g_slot[7].u_dl | 1081 | 398 | 72 | 656 | 1 | 18 | 0 | 0 | 0 | 36 | 0 | 0 |
| g_slot[0].u_from_sched | 0 | 0 | 0 | 5 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_from_sched | 0 | 0 | 0 | 5 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_from_sched | 0 | 0 | 0 | 5 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_from_sched | 0 | 0 | 0 | 5 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_from_sched | 0 | 0 | 0 | 5 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_from_sched | 0 | 0 | 0 | 5 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_from_sched | 0 | 0 | 0 | 3 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_from_sched | 0 | 0 | 0 | 3 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_from_sched_data | 0 | 0 | 0 | 9 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_from_sched_data | 0 | 0 | 0 | 9 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_from_sched_data | 0 | 0 | 0 | 9 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_from_sched_data | 0 | 0 | 0 | 9 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_from_sched_data | 0 | 0 | 0 | 9 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_from_sched_data | 0 | 0 | 0 | 9 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_link | 603 | 292 | 0 | 620 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_link | 556 | 292 | 0 | 601 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_link | 584 | 292 | 0 | 602 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_link | 579 | 292 | 0 | 610 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_link | 563 | 292 | 0 | 602 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_link | 558 | 292 | 0 | 601 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_link_io | 5 | 0 | 0 | 6 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[1].u_link_io | 5 | 0 | 0 | 6 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[2].u_link_io | 5 | 0 | 0 | 6 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[3].u_link_io | 5 | 0 | 0 | 6 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[4].u_link_io | 5 | 0 | 0 | 6 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[5].u_link_io | 5 | 0 | 0 | 6 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[0].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_read_data | 1 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_slot | 3490 | 934 | 156 | 2752 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[1].u_slot | 3515 | 936 | 156 | 2770 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[2].u_slot | 3501 | 940 | 156 | 2769 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[3].u_slot | 3504 | 934 | 156 | 2761 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[4].u_slot | 3507 | 936 | 156 | 2769 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[5].u_slot | 3522 | 936 | 156 | 2770 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[0].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_to_sched | 4 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_to_sched | 3 | 0 | 0 | 3 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_to_sched_data | 0 | 0 | 0 | 40 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_to_sched_data | 0 | 0 | 0 | 40 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| (top and tool cells) | 44 | 0 | 0 | 45 | 0 | 0 | 74 | 50 | 0 | 0 | 4 | 0 |
| all slots, g_downlink | 2 | 0 | 0 | 3 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, g_link | 0 | 0 | 0 | 199 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_buffer_events | 48 | 0 | 0 | 120 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_dl | 2239 | 794 | 144 | 1312 | 2 | 36 | 0 | 0 | 0 | 72 | 0 | 0 |
| all slots, u_from_sched | 0 | 0 | 0 | 36 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_from_sched_data | 0 | 0 | 0 | 54 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link | 3443 | 1752 | 0 | 3636 | 12 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link_io | 30 | 0 | 0 | 36 | 0 | 0 | 0 | 0 | 0 | 0 | 6 | 0 |
| all slots, u_read_data | 1 | 0 | 0 | 1048 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_slot | 21039 | 5616 | 936 | 16591 | 60 | 234 | 0 | 0 | 0 | 468 | 0 | 0 |
| all slots, u_to_sched | 25 | 0 | 0 | 31 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_to_sched_data | 0 | 0 | 0 | 1472 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| total | 38921 | 9872 | 2008 | 31486 | 74 | 502 | 146 | 62 | 60 | 1004 | 10 | 2 |

### Clocks

| Clock | Target MHz | Fmax MHz | Margin | nextpnr constraint MHz | Result |
|---|---|---|---|---|---|
| $glbnet$clk_core | 90.0 | 96.44 | +7.2% | 90.00 | pass |
| $glbnet$clk_link | 100.0 | 122.20 | +22.2% | 100.00 | pass |
| $glbnet$clk_sram_out | 90.0 | no interior paths | | | - |
| $glbnet$spi_sck$TRELLIS_IO_IN | 20.0 | 86.84 | +334.2% | 20.00 | pass |
| clk_rx[0] | 100.0 | 195.54 | +95.5% | 100.00 | pass |
| clk_rx[1] | 100.0 | 173.73 | +73.7% | 100.00 | pass |
| clk_rx[2] | 100.0 | 178.83 | +78.8% | 100.00 | pass |
| clk_rx[3] | 100.0 | 184.23 | +84.2% | 100.00 | pass |
| clk_rx[4] | 100.0 | 168.69 | +68.7% | 100.00 | pass |
| clk_rx[5] | 100.0 | 177.12 | +77.1% | 100.00 | pass |
| g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |

### Worst path of each clock

- $glbnet$spi_sck$TRELLIS_IO_IN: 5.76 ns, 10 logic levels, 3.72 ns routing, from `u_host.u_spi.irq_sync_LUT4_A_C_TRELLIS_FF_Q.Q` to `u_host.u_spi.ack_error_capture_LUT4_B_Z_LUT4_D_Z_LUT4_Z_22_B_TRELLIS_FF_Q.DI`
- clk_rx[5]: 2.82 ns, 2 logic levels, 1.89 ns routing, from `g_slot[5].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_2.Q` to `g_slot[5].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- clk_rx[4]: 2.96 ns, 2 logic levels, 2.03 ns routing, from `g_slot[4].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_4.Q` to `g_slot[4].g_link.u_link.u_rx_fifo.mem.0.0.DIA10`
- clk_rx[3]: 2.71 ns, 2 logic levels, 1.78 ns routing, from `g_slot[3].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_8.Q` to `g_slot[3].g_link.u_link.u_rx_fifo.mem.0.0.DIA13`
- clk_rx[2]: 2.80 ns, 2 logic levels, 1.86 ns routing, from `g_slot[2].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_3.Q` to `g_slot[2].g_link.u_link.u_rx_fifo.mem.0.0.DIA11`
- clk_rx[1]: 2.88 ns, 2 logic levels, 1.94 ns routing, from `g_slot[1].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_3.Q` to `g_slot[1].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- clk_rx[0]: 2.56 ns, 2 logic levels, 1.62 ns routing, from `g_slot[0].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_2.Q` to `g_slot[0].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- $glbnet$clk_link: 8.18 ns, 8 logic levels, 6.35 ns routing, from `g_slot[5].g_link.u_link.rx_seen_TRELLIS_FF_Q_5.Q` to `g_slot[5].g_link.u_link.rx_reset_TRELLIS_FF_Q.CE`
- $glbnet$clk_core: 10.37 ns, 10 logic levels, 7.85 ns routing, from `u_host.dl_base_word_TRELLIS_FF_Q_21.Q` to `g_slot[7].g_downlink.u_dl.u_dma.busy_TRELLIS_FF_Q.CE`

### Hold

nextpnr reports no hold violation. It checks hold inside each clock and between clocks that share a driver, and prints the section only when it finds one.

### Paths between clocks

| From | To | Max delay ns |
|---|---|---|
| <async> | posedge $glbnet$clk_core | 6.36 |
| <async> | posedge $glbnet$clk_link | 5.71 |
| <async> | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 5.69 |
| <async> | negedge $glbnet$spi_sck$TRELLIS_IO_IN | 4.21 |
| <async> | posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.94 |
| <async> | negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.88 |
| <async> | posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.06 |
| <async> | negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.06 |
| <async> | posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.10 |
| <async> | negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.10 |
| <async> | posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.82 |
| <async> | negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.45 |
| <async> | posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.88 |
| <async> | negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.84 |
| <async> | posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.03 |
| <async> | negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.22 |
| posedge $glbnet$clk_core | <async> | 4.60 |
| posedge $glbnet$clk_core | posedge $glbnet$clk_link | 1.66 |
| posedge $glbnet$clk_core | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 2.00 |
| posedge $glbnet$clk_core | posedge clk_rx[0] | 1.20 |
| posedge $glbnet$clk_core | posedge clk_rx[1] | 1.16 |
| posedge $glbnet$clk_core | posedge clk_rx[2] | 1.34 |
| posedge $glbnet$clk_core | posedge clk_rx[3] | 1.02 |
| posedge $glbnet$clk_core | posedge clk_rx[4] | 1.41 |
| posedge $glbnet$clk_core | posedge clk_rx[5] | 1.36 |
| posedge $glbnet$clk_link | posedge $glbnet$clk_core | 1.64 |
| posedge $glbnet$clk_link | posedge clk_rx[0] | 1.55 |
| posedge $glbnet$clk_link | posedge clk_rx[1] | 1.37 |
| posedge $glbnet$clk_link | posedge clk_rx[2] | 1.36 |
| posedge $glbnet$clk_link | posedge clk_rx[3] | 1.17 |
| posedge $glbnet$clk_link | posedge clk_rx[4] | 1.17 |
| posedge $glbnet$clk_link | posedge clk_rx[5] | 1.59 |
| posedge $glbnet$spi_sck$TRELLIS_IO_IN | posedge $glbnet$clk_core | 1.23 |
| posedge clk_rx[0] | posedge $glbnet$clk_core | 1.32 |
| posedge clk_rx[0] | posedge $glbnet$clk_link | 1.36 |
| negedge clk_rx[0] | posedge $glbnet$clk_link | 0.94 |
| posedge clk_rx[1] | posedge $glbnet$clk_core | 1.16 |
| posedge clk_rx[1] | posedge $glbnet$clk_link | 1.35 |
| negedge clk_rx[1] | posedge $glbnet$clk_link | 0.92 |
| posedge clk_rx[2] | posedge $glbnet$clk_core | 1.33 |
| posedge clk_rx[2] | posedge $glbnet$clk_link | 1.21 |
| negedge clk_rx[2] | posedge $glbnet$clk_link | 0.97 |
| posedge clk_rx[3] | posedge $glbnet$clk_core | 0.93 |
| posedge clk_rx[3] | posedge $glbnet$clk_link | 1.25 |
| negedge clk_rx[3] | posedge $glbnet$clk_link | 0.76 |
| posedge clk_rx[4] | posedge $glbnet$clk_core | 1.39 |
| posedge clk_rx[4] | posedge $glbnet$clk_link | 1.41 |
| negedge clk_rx[4] | posedge $glbnet$clk_link | 0.79 |
| posedge clk_rx[5] | posedge $glbnet$clk_core | 1.17 |
| posedge clk_rx[5] | posedge $glbnet$clk_link | 1.40 |
| negedge clk_rx[5] | posedge $glbnet$clk_link | 0.96 |
| posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[0] | 0.97 |
| negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[0] | 0.91 |
| posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[1] | 1.16 |
| negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[1] | 1.11 |
| posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[2] | 1.20 |
| negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[2] | 1.13 |
| posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[3] | 1.14 |
| negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[3] | 1.06 |
| posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[4] | 1.10 |
| negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[4] | 0.91 |
| posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[5] | 1.39 |
| negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[5] | 1.50 |

Result: pass, every clock meets its target and no hold violation is reported.

## Place and route of build/release/403c268a72/out/pnr_B_s3

Variant B, seed 3, full device.

### Utilisation

| Resource | Used | Available | % |
|---|---|---|---|
| TRELLIS_COMB | 51805 | 83640 | 61.9 |
| TRELLIS_FF | 31486 | 83640 | 37.6 |
| TRELLIS_RAMW | 502 | 10455 | 4.8 |
| DP16KD | 74 | 208 | 35.6 |
| MULT18X18D | 0 | 156 | 0.0 |
| TRELLIS_IO | 146 | 365 | 40.0 |
| IOLOGIC | 62 | 224 | 27.7 |
| SIOLOGIC | 60 | 141 | 42.6 |
| EHXPLLL | 2 | 4 | 50.0 |
| DCCA | 10 | 56 | 17.9 |
| DCSC | 0 | 2 | 0.0 |
| CLKDIVF | 0 | 4 | 0.0 |
| ECLKSYNCB | 0 | 10 | 0.0 |

Cells by instance, grouped by the prefix of their names in the routed netlist:

| Unit | COMB | COMB_CCU2 | COMB_DPRAM | TRELLIS_FF | DP16KD | TRELLIS_RAMW | TRELLIS_IO | IOLOGIC | SIOLOGIC | COMB_RAMW_BLOCK | DCCA | EHXPLLL |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| u_clkrst | 0 | 0 | 0 | 10 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 2 |
| u_host | 2572 | 1216 | 84 | 2250 | 0 | 21 | 0 | 0 | 0 | 42 | 0 | 0 |
| u_sched | 6936 | 96 | 824 | 3280 | 0 | 206 | 0 | 0 | 0 | 412 | 0 | 0 |
| u_sram | 2542 | 398 | 20 | 1363 | 0 | 5 | 72 | 12 | 60 | 10 | 0 | 0 |
| g_slot[6].g_downlink | 1 | 0 | 0 | 1 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].g_downlink | 1 | 0 | 0 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].g_link | 0 | 0 | 0 | 34 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_buffer_events | 8 | 0 | 0 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_buffer_events | 8 | 0 | 0 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_buffer_events | 8 | 0 | 0 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_buffer_events | 8 | 0 | 0 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_buffer_events | 8 | 0 | 0 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_buffer_events | 8 | 0 | 0 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_buffer_events | 0 | 0 | 0 | 12 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_buffer_events | 0 | 0 | 0 | 12 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_dl | 1158 | 396 | 72 | 656 | 1 | 18 | 0 | 0 | 0 | 36 | 0 | 0 |
| g_slot[7].u_dl | 1081 | 398 | 72 | 656 | 1 | 18 | 0 | 0 | 0 | 36 | 0 | 0 |
| g_slot[0].u_from_sched | 0 | 0 | 0 | 5 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_from_sched | 0 | 0 | 0 | 5 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_from_sched | 0 | 0 | 0 | 5 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_from_sched | 0 | 0 | 0 | 5 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_from_sched | 0 | 0 | 0 | 5 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_from_sched | 0 | 0 | 0 | 5 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_from_sched | 0 | 0 | 0 | 3 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_from_sched | 0 | 0 | 0 | 3 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_from_sched_data | 0 | 0 | 0 | 9 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_from_sched_data | 0 | 0 | 0 | 9 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_from_sched_data | 0 | 0 | 0 | 9 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_from_sched_data | 0 | 0 | 0 | 9 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_from_sched_data | 0 | 0 | 0 | 9 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_from_sched_data | 0 | 0 | 0 | 9 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_link | 603 | 292 | 0 | 620 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_link | 556 | 292 | 0 | 601 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_link | 584 | 292 | 0 | 602 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_link | 579 | 292 | 0 | 610 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_link | 563 | 292 | 0 | 602 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_link | 558 | 292 | 0 | 601 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_link_io | 5 | 0 | 0 | 6 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[1].u_link_io | 5 | 0 | 0 | 6 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[2].u_link_io | 5 | 0 | 0 | 6 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[3].u_link_io | 5 | 0 | 0 | 6 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[4].u_link_io | 5 | 0 | 0 | 6 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[5].u_link_io | 5 | 0 | 0 | 6 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[0].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_read_data | 1 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_slot | 3490 | 934 | 156 | 2752 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[1].u_slot | 3515 | 936 | 156 | 2770 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[2].u_slot | 3501 | 940 | 156 | 2769 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[3].u_slot | 3504 | 934 | 156 | 2761 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[4].u_slot | 3507 | 936 | 156 | 2769 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[5].u_slot | 3522 | 936 | 156 | 2770 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[0].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_to_sched | 4 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_to_sched | 3 | 0 | 0 | 3 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_to_sched_data | 0 | 0 | 0 | 40 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_to_sched_data | 0 | 0 | 0 | 40 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| (top and tool cells) | 44 | 0 | 0 | 45 | 0 | 0 | 74 | 50 | 0 | 0 | 4 | 0 |
| all slots, g_downlink | 2 | 0 | 0 | 3 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, g_link | 0 | 0 | 0 | 199 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_buffer_events | 48 | 0 | 0 | 120 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_dl | 2239 | 794 | 144 | 1312 | 2 | 36 | 0 | 0 | 0 | 72 | 0 | 0 |
| all slots, u_from_sched | 0 | 0 | 0 | 36 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_from_sched_data | 0 | 0 | 0 | 54 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link | 3443 | 1752 | 0 | 3636 | 12 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link_io | 30 | 0 | 0 | 36 | 0 | 0 | 0 | 0 | 0 | 0 | 6 | 0 |
| all slots, u_read_data | 1 | 0 | 0 | 1048 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_slot | 21039 | 5616 | 936 | 16591 | 60 | 234 | 0 | 0 | 0 | 468 | 0 | 0 |
| all slots, u_to_sched | 25 | 0 | 0 | 31 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_to_sched_data | 0 | 0 | 0 | 1472 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| total | 38921 | 9872 | 2008 | 31486 | 74 | 502 | 146 | 62 | 60 | 1004 | 10 | 2 |

### Clocks

| Clock | Target MHz | Fmax MHz | Margin | nextpnr constraint MHz | Result |
|---|---|---|---|---|---|
| $glbnet$clk_core | 90.0 | 101.29 | +12.5% | 90.00 | pass |
| $glbnet$clk_link | 100.0 | 115.00 | +15.0% | 100.00 | pass |
| $glbnet$clk_sram_out | 90.0 | no interior paths | | | - |
| $glbnet$spi_sck$TRELLIS_IO_IN | 20.0 | 92.20 | +361.0% | 20.00 | pass |
| clk_rx[0] | 100.0 | 191.64 | +91.6% | 100.00 | pass |
| clk_rx[1] | 100.0 | 175.93 | +75.9% | 100.00 | pass |
| clk_rx[2] | 100.0 | 165.84 | +65.8% | 100.00 | pass |
| clk_rx[3] | 100.0 | 175.19 | +75.2% | 100.00 | pass |
| clk_rx[4] | 100.0 | 167.73 | +67.7% | 100.00 | pass |
| clk_rx[5] | 100.0 | 145.56 | +45.6% | 100.00 | pass |
| g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |

### Worst path of each clock

- $glbnet$spi_sck$TRELLIS_IO_IN: 5.42 ns, 12 logic levels, 3.33 ns routing, from `u_host.u_spi.irq_sync_LUT4_A_C_TRELLIS_FF_Q.Q` to `u_host.u_spi.ack_error_capture_LUT4_B_Z_LUT4_D_Z_LUT4_Z_28_B_TRELLIS_FF_Q.DI`
- clk_rx[5]: 3.43 ns, 2 logic levels, 2.50 ns routing, from `g_slot[5].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_5.Q` to `g_slot[5].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- clk_rx[4]: 2.98 ns, 2 logic levels, 2.05 ns routing, from `g_slot[4].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q.Q` to `g_slot[4].g_link.u_link.u_rx_fifo.mem.0.0.DIA11`
- clk_rx[3]: 2.85 ns, 2 logic levels, 1.92 ns routing, from `g_slot[3].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_6.Q` to `g_slot[3].g_link.u_link.u_rx_fifo.mem.0.0.DIA13`
- clk_rx[2]: 3.02 ns, 2 logic levels, 2.08 ns routing, from `g_slot[2].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_5.Q` to `g_slot[2].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- clk_rx[1]: 2.84 ns, 2 logic levels, 1.91 ns routing, from `g_slot[1].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_2.Q` to `g_slot[1].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- clk_rx[0]: 2.61 ns, 2 logic levels, 1.68 ns routing, from `g_slot[0].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_1.Q` to `g_slot[0].g_link.u_link.u_rx_fifo.mem.0.0.DIA12`
- $glbnet$clk_link: 8.70 ns, 15 logic levels, 6.07 ns routing, from `g_slot[3].g_link.u_link.quiet_TRELLIS_FF_Q.Q` to `g_slot[3].g_link.u_link.rx_reset_TRELLIS_FF_Q.CE`
- $glbnet$clk_core: 9.87 ns, 28 logic levels, 6.71 ns routing, from `u_host.dl_length_q_TRELLIS_FF_Q_27.Q` to `g_slot[7].g_downlink.u_dl.u_dma.parse_TRELLIS_FF_Q_4.DI`

### Hold

nextpnr reports no hold violation. It checks hold inside each clock and between clocks that share a driver, and prints the section only when it finds one.

### Paths between clocks

| From | To | Max delay ns |
|---|---|---|
| <async> | posedge $glbnet$clk_core | 7.00 |
| <async> | posedge $glbnet$clk_link | 5.69 |
| <async> | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 5.38 |
| <async> | negedge $glbnet$spi_sck$TRELLIS_IO_IN | 4.26 |
| <async> | posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.67 |
| <async> | negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.88 |
| <async> | posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.06 |
| <async> | negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.06 |
| <async> | posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.11 |
| <async> | negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.11 |
| <async> | posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.72 |
| <async> | negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.45 |
| <async> | posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.59 |
| <async> | negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.84 |
| <async> | posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.88 |
| <async> | negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.04 |
| posedge $glbnet$clk_core | <async> | 4.75 |
| posedge $glbnet$clk_core | posedge $glbnet$clk_link | 1.63 |
| posedge $glbnet$clk_core | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 1.67 |
| posedge $glbnet$clk_core | posedge clk_rx[0] | 1.37 |
| posedge $glbnet$clk_core | posedge clk_rx[1] | 1.22 |
| posedge $glbnet$clk_core | posedge clk_rx[2] | 1.33 |
| posedge $glbnet$clk_core | posedge clk_rx[3] | 1.13 |
| posedge $glbnet$clk_core | posedge clk_rx[4] | 1.21 |
| posedge $glbnet$clk_core | posedge clk_rx[5] | 1.44 |
| posedge $glbnet$clk_link | posedge $glbnet$clk_core | 1.45 |
| posedge $glbnet$clk_link | posedge clk_rx[0] | 1.59 |
| posedge $glbnet$clk_link | posedge clk_rx[1] | 1.41 |
| posedge $glbnet$clk_link | posedge clk_rx[2] | 1.66 |
| posedge $glbnet$clk_link | posedge clk_rx[3] | 1.40 |
| posedge $glbnet$clk_link | posedge clk_rx[4] | 1.13 |
| posedge $glbnet$clk_link | posedge clk_rx[5] | 1.59 |
| posedge $glbnet$spi_sck$TRELLIS_IO_IN | posedge $glbnet$clk_core | 1.39 |
| posedge clk_rx[0] | posedge $glbnet$clk_core | 1.14 |
| posedge clk_rx[0] | posedge $glbnet$clk_link | 1.36 |
| negedge clk_rx[0] | posedge $glbnet$clk_link | 1.01 |
| posedge clk_rx[1] | posedge $glbnet$clk_core | 1.17 |
| posedge clk_rx[1] | posedge $glbnet$clk_link | 1.34 |
| negedge clk_rx[1] | posedge $glbnet$clk_link | 0.91 |
| posedge clk_rx[2] | posedge $glbnet$clk_core | 1.16 |
| posedge clk_rx[2] | posedge $glbnet$clk_link | 1.20 |
| negedge clk_rx[2] | posedge $glbnet$clk_link | 0.92 |
| posedge clk_rx[3] | posedge $glbnet$clk_core | 1.16 |
| posedge clk_rx[3] | posedge $glbnet$clk_link | 1.18 |
| negedge clk_rx[3] | posedge $glbnet$clk_link | 0.91 |
| posedge clk_rx[4] | posedge $glbnet$clk_core | 1.20 |
| posedge clk_rx[4] | posedge $glbnet$clk_link | 1.62 |
| negedge clk_rx[4] | posedge $glbnet$clk_link | 0.94 |
| posedge clk_rx[5] | posedge $glbnet$clk_core | 1.19 |
| posedge clk_rx[5] | posedge $glbnet$clk_link | 1.65 |
| negedge clk_rx[5] | posedge $glbnet$clk_link | 0.79 |
| posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[0] | 0.97 |
| negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[0] | 0.91 |
| posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[1] | 1.16 |
| negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[1] | 1.11 |
| posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[2] | 1.20 |
| negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[2] | 1.13 |
| posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[3] | 1.14 |
| negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[3] | 1.06 |
| posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[4] | 0.96 |
| negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[4] | 0.91 |
| posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[5] | 1.39 |
| negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[5] | 1.50 |

Result: pass, every clock meets its target and no hold violation is reported.

## Place and route of build/release/403c268a72/out/pnr_B_s4

Variant B, seed 4, full device.

### Utilisation

| Resource | Used | Available | % |
|---|---|---|---|
| TRELLIS_COMB | 51805 | 83640 | 61.9 |
| TRELLIS_FF | 31486 | 83640 | 37.6 |
| TRELLIS_RAMW | 502 | 10455 | 4.8 |
| DP16KD | 74 | 208 | 35.6 |
| MULT18X18D | 0 | 156 | 0.0 |
| TRELLIS_IO | 146 | 365 | 40.0 |
| IOLOGIC | 62 | 224 | 27.7 |
| SIOLOGIC | 60 | 141 | 42.6 |
| EHXPLLL | 2 | 4 | 50.0 |
| DCCA | 10 | 56 | 17.9 |
| DCSC | 0 | 2 | 0.0 |
| CLKDIVF | 0 | 4 | 0.0 |
| ECLKSYNCB | 0 | 10 | 0.0 |

Cells by instance, grouped by the prefix of their names in the routed netlist:

| Unit | COMB | COMB_CCU2 | COMB_DPRAM | TRELLIS_FF | DP16KD | TRELLIS_RAMW | TRELLIS_IO | IOLOGIC | SIOLOGIC | COMB_RAMW_BLOCK | DCCA | EHXPLLL |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| u_clkrst | 0 | 0 | 0 | 10 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 2 |
| u_host | 2572 | 1216 | 84 | 2250 | 0 | 21 | 0 | 0 | 0 | 42 | 0 | 0 |
| u_sched | 6936 | 96 | 824 | 3280 | 0 | 206 | 0 | 0 | 0 | 412 | 0 | 0 |
| u_sram | 2542 | 398 | 20 | 1363 | 0 | 5 | 72 | 12 | 60 | 10 | 0 | 0 |
| g_slot[6].g_downlink | 1 | 0 | 0 | 1 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].g_downlink | 1 | 0 | 0 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].g_link | 0 | 0 | 0 | 34 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_buffer_events | 8 | 0 | 0 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_buffer_events | 8 | 0 | 0 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_buffer_events | 8 | 0 | 0 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_buffer_events | 8 | 0 | 0 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_buffer_events | 8 | 0 | 0 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_buffer_events | 8 | 0 | 0 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_buffer_events | 0 | 0 | 0 | 12 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_buffer_events | 0 | 0 | 0 | 12 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_dl | 1158 | 396 | 72 | 656 | 1 | 18 | 0 | 0 | 0 | 36 | 0 | 0 |
| g_slot[7].u_dl | 1081 | 398 | 72 | 656 | 1 | 18 | 0 | 0 | 0 | 36 | 0 | 0 |
| g_slot[0].u_from_sched | 0 | 0 | 0 | 5 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_from_sched | 0 | 0 | 0 | 5 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_from_sched | 0 | 0 | 0 | 5 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_from_sched | 0 | 0 | 0 | 5 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_from_sched | 0 | 0 | 0 | 5 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_from_sched | 0 | 0 | 0 | 5 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_from_sched | 0 | 0 | 0 | 3 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_from_sched | 0 | 0 | 0 | 3 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_from_sched_data | 0 | 0 | 0 | 9 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_from_sched_data | 0 | 0 | 0 | 9 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_from_sched_data | 0 | 0 | 0 | 9 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_from_sched_data | 0 | 0 | 0 | 9 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_from_sched_data | 0 | 0 | 0 | 9 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_from_sched_data | 0 | 0 | 0 | 9 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_link | 603 | 292 | 0 | 620 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_link | 556 | 292 | 0 | 601 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_link | 584 | 292 | 0 | 602 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_link | 579 | 292 | 0 | 610 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_link | 563 | 292 | 0 | 602 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_link | 558 | 292 | 0 | 601 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_link_io | 5 | 0 | 0 | 6 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[1].u_link_io | 5 | 0 | 0 | 6 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[2].u_link_io | 5 | 0 | 0 | 6 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[3].u_link_io | 5 | 0 | 0 | 6 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[4].u_link_io | 5 | 0 | 0 | 6 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[5].u_link_io | 5 | 0 | 0 | 6 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[0].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_read_data | 1 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_slot | 3490 | 934 | 156 | 2752 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[1].u_slot | 3515 | 936 | 156 | 2770 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[2].u_slot | 3501 | 940 | 156 | 2769 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[3].u_slot | 3504 | 934 | 156 | 2761 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[4].u_slot | 3507 | 936 | 156 | 2769 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[5].u_slot | 3522 | 936 | 156 | 2770 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[0].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_to_sched | 4 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_to_sched | 3 | 0 | 0 | 3 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_to_sched_data | 0 | 0 | 0 | 40 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_to_sched_data | 0 | 0 | 0 | 40 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| (top and tool cells) | 44 | 0 | 0 | 45 | 0 | 0 | 74 | 50 | 0 | 0 | 4 | 0 |
| all slots, g_downlink | 2 | 0 | 0 | 3 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, g_link | 0 | 0 | 0 | 199 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_buffer_events | 48 | 0 | 0 | 120 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_dl | 2239 | 794 | 144 | 1312 | 2 | 36 | 0 | 0 | 0 | 72 | 0 | 0 |
| all slots, u_from_sched | 0 | 0 | 0 | 36 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_from_sched_data | 0 | 0 | 0 | 54 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link | 3443 | 1752 | 0 | 3636 | 12 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link_io | 30 | 0 | 0 | 36 | 0 | 0 | 0 | 0 | 0 | 0 | 6 | 0 |
| all slots, u_read_data | 1 | 0 | 0 | 1048 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_slot | 21039 | 5616 | 936 | 16591 | 60 | 234 | 0 | 0 | 0 | 468 | 0 | 0 |
| all slots, u_to_sched | 25 | 0 | 0 | 31 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_to_sched_data | 0 | 0 | 0 | 1472 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| total | 38921 | 9872 | 2008 | 31486 | 74 | 502 | 146 | 62 | 60 | 1004 | 10 | 2 |

### Clocks

| Clock | Target MHz | Fmax MHz | Margin | nextpnr constraint MHz | Result |
|---|---|---|---|---|---|
| $glbnet$clk_core | 90.0 | 102.80 | +14.2% | 90.00 | pass |
| $glbnet$clk_link | 100.0 | 115.42 | +15.4% | 100.00 | pass |
| $glbnet$clk_sram_out | 90.0 | no interior paths | | | - |
| $glbnet$spi_sck$TRELLIS_IO_IN | 20.0 | 86.24 | +331.2% | 20.00 | pass |
| clk_rx[0] | 100.0 | 159.59 | +59.6% | 100.00 | pass |
| clk_rx[1] | 100.0 | 162.18 | +62.2% | 100.00 | pass |
| clk_rx[2] | 100.0 | 185.60 | +85.6% | 100.00 | pass |
| clk_rx[3] | 100.0 | 164.58 | +64.6% | 100.00 | pass |
| clk_rx[4] | 100.0 | 172.65 | +72.7% | 100.00 | pass |
| clk_rx[5] | 100.0 | 155.28 | +55.3% | 100.00 | pass |
| g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |

### Worst path of each clock

- $glbnet$spi_sck$TRELLIS_IO_IN: 5.80 ns, 10 logic levels, 3.76 ns routing, from `u_host.u_spi.irq_sync_LUT4_A_C_TRELLIS_FF_Q.Q` to `u_host.u_spi.ack_error_capture_LUT4_B_Z_LUT4_Z_A_TRELLIS_FF_Q.DI`
- clk_rx[5]: 3.22 ns, 2 logic levels, 2.29 ns routing, from `g_slot[5].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_4.Q` to `g_slot[5].g_link.u_link.u_rx_fifo.mem.0.0.DIA10`
- clk_rx[4]: 2.90 ns, 2 logic levels, 1.96 ns routing, from `g_slot[4].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_4.Q` to `g_slot[4].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- clk_rx[3]: 3.04 ns, 2 logic levels, 2.10 ns routing, from `g_slot[3].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_3.Q` to `g_slot[3].g_link.u_link.u_rx_fifo.mem.0.0.DIA11`
- clk_rx[2]: 2.69 ns, 2 logic levels, 1.76 ns routing, from `g_slot[2].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_7.Q` to `g_slot[2].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- clk_rx[1]: 3.08 ns, 2 logic levels, 2.15 ns routing, from `g_slot[1].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_7.Q` to `g_slot[1].g_link.u_link.u_rx_fifo.mem.0.0.DIA12`
- clk_rx[0]: 3.13 ns, 2 logic levels, 2.20 ns routing, from `g_slot[0].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_2.Q` to `g_slot[0].g_link.u_link.u_rx_fifo.mem.0.0.DIA10`
- $glbnet$clk_link: 8.66 ns, 14 logic levels, 6.21 ns routing, from `g_slot[5].g_link.u_link.quiet_TRELLIS_FF_Q_6.Q` to `g_slot[5].g_link.u_link.error_toggle_TRELLIS_FF_Q_1.CE`
- $glbnet$clk_core: 9.73 ns, 13 logic levels, 7.13 ns routing, from `u_host.dl_length_q_TRELLIS_FF_Q_28.Q` to `g_slot[7].g_downlink.u_dl.u_dma.remaining_TRELLIS_FF_Q_23.DI`

### Hold

nextpnr reports no hold violation. It checks hold inside each clock and between clocks that share a driver, and prints the section only when it finds one.

### Paths between clocks

| From | To | Max delay ns |
|---|---|---|
| <async> | posedge $glbnet$clk_core | 5.89 |
| <async> | posedge $glbnet$clk_link | 5.66 |
| <async> | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 5.38 |
| <async> | negedge $glbnet$spi_sck$TRELLIS_IO_IN | 5.27 |
| <async> | posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.67 |
| <async> | negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.00 |
| <async> | posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.05 |
| <async> | negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.01 |
| <async> | posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.10 |
| <async> | negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.10 |
| <async> | posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.82 |
| <async> | negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.45 |
| <async> | posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.60 |
| <async> | negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.87 |
| <async> | posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.02 |
| <async> | negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.22 |
| posedge $glbnet$clk_core | <async> | 4.18 |
| posedge $glbnet$clk_core | posedge $glbnet$clk_link | 1.91 |
| posedge $glbnet$clk_core | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 2.16 |
| posedge $glbnet$clk_core | posedge clk_rx[0] | 1.40 |
| posedge $glbnet$clk_core | posedge clk_rx[1] | 1.25 |
| posedge $glbnet$clk_core | posedge clk_rx[2] | 1.02 |
| posedge $glbnet$clk_core | posedge clk_rx[3] | 1.12 |
| posedge $glbnet$clk_core | posedge clk_rx[4] | 1.14 |
| posedge $glbnet$clk_core | posedge clk_rx[5] | 1.14 |
| posedge $glbnet$clk_link | posedge $glbnet$clk_core | 1.69 |
| posedge $glbnet$clk_link | posedge clk_rx[0] | 1.63 |
| posedge $glbnet$clk_link | posedge clk_rx[1] | 1.16 |
| posedge $glbnet$clk_link | posedge clk_rx[2] | 1.13 |
| posedge $glbnet$clk_link | posedge clk_rx[3] | 1.38 |
| posedge $glbnet$clk_link | posedge clk_rx[4] | 1.22 |
| posedge $glbnet$clk_link | posedge clk_rx[5] | 1.82 |
| posedge $glbnet$spi_sck$TRELLIS_IO_IN | posedge $glbnet$clk_core | 1.22 |
| posedge clk_rx[0] | posedge $glbnet$clk_core | 1.17 |
| posedge clk_rx[0] | posedge $glbnet$clk_link | 1.38 |
| negedge clk_rx[0] | posedge $glbnet$clk_link | 0.94 |
| posedge clk_rx[1] | posedge $glbnet$clk_core | 1.14 |
| posedge clk_rx[1] | posedge $glbnet$clk_link | 1.14 |
| negedge clk_rx[1] | posedge $glbnet$clk_link | 1.12 |
| posedge clk_rx[2] | posedge $glbnet$clk_core | 1.02 |
| posedge clk_rx[2] | posedge $glbnet$clk_link | 1.20 |
| negedge clk_rx[2] | posedge $glbnet$clk_link | 0.94 |
| posedge clk_rx[3] | posedge $glbnet$clk_core | 0.92 |
| posedge clk_rx[3] | posedge $glbnet$clk_link | 1.17 |
| negedge clk_rx[3] | posedge $glbnet$clk_link | 0.91 |
| posedge clk_rx[4] | posedge $glbnet$clk_core | 1.18 |
| posedge clk_rx[4] | posedge $glbnet$clk_link | 1.45 |
| negedge clk_rx[4] | posedge $glbnet$clk_link | 0.94 |
| posedge clk_rx[5] | posedge $glbnet$clk_core | 1.10 |
| posedge clk_rx[5] | posedge $glbnet$clk_link | 1.20 |
| negedge clk_rx[5] | posedge $glbnet$clk_link | 0.92 |
| posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[0] | 0.97 |
| negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[0] | 0.91 |
| posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[1] | 1.16 |
| negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[1] | 1.11 |
| posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[2] | 1.20 |
| negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[2] | 1.13 |
| posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[3] | 1.14 |
| negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[3] | 1.06 |
| posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[4] | 1.10 |
| negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[4] | 0.91 |
| posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[5] | 1.39 |
| negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[5] | 1.50 |

Result: pass, every clock meets its target and no hold violation is reported.
