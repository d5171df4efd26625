# Release run of d074bceada

Commit d074bceadaa687f33c8e5b1af7033e8f5ead5e1a, variants A B, seeds 1 2 3 4, built from a fresh clone by scripts/release.sh on 2026-12-22.
Tools: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0) "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1) 

| Bar | Variant A | Variant B |
|---|---|---|
| place-and-route command | pass: --seed 1 --placer static --pre-place flow/preplace.py --router router1, no allow-fail or unconstrained-IO option | pass: --seed 1 --placer static --pre-place flow/preplace.py --router router1, no allow-fail or unconstrained-IO option |
| synthesis | pass: 45313 LUT4, 96 DP16KD | pass: 38412 LUT4, 74 DP16KD |
| utilisation, committed seed | pass: seed 1: TRELLIS_COMB 60597 (72.4%), TRELLIS_FF 37344 (44.6%), DP16KD 96 (46.2%) | pass: seed 1: TRELLIS_COMB 51198 (61.2%), TRELLIS_FF 31038 (37.1%), DP16KD 74 (35.6%) |
| seed 1 clocks, MHz (clk_core 90, clk_link 100, clk_rx 100, spi_sck 20) | pass: clk_core 98.93, clk_link 111.48, clk_rx 161.86, spi_sck 90.68 | pass: clk_core 105.60, clk_link 118.40, clk_rx 163.56, spi_sck 98.29 |
| seed 1 hold | pass: no hold violation reported | pass: no hold violation reported |
| seed 1 crossings | pass: 862 endpoints, 0 failures, 94 on variant A rows | pass: 758 endpoints, 0 failures, 90 on variant B rows |
| seed 1 receive windows | pass: 8 links, worst margin 0.92 ns (link 5, hand-over setup), every link holds for G up to 3.95 ns | pass: 6 links, worst margin 0.61 ns (link 0, window hold), every link holds for G up to 4.14 ns |
| seed 1 SPI pins | pass: MISO setup 3.15 hold 20.85, MOSI setup 4.57 hold 17.66, chip select setup 16.39 hold 24.70 ns | pass: MISO setup 3.15 hold 20.85, MOSI setup 4.51 hold 17.66, chip select setup 18.53 hold 23.25 ns |
| seed 1 downlink pins (dl-timing) | - | pass: downlink 0 setup 38.50 hold 38.50, downlink 1 setup 38.50 hold 38.50 ns |
| seed 1 bitstream (ecppack) | pass: 1447283 bytes | pass: 1256639 bytes |
| seed 2 clocks, MHz (clk_core 90, clk_link 100, clk_rx 100, spi_sck 20) | pass: clk_core 98.93, clk_link 113.88, clk_rx 166.50, spi_sck 84.65 | pass: clk_core 97.61, clk_link 119.02, clk_rx 160.67, spi_sck 84.30 |
| seed 2 hold | pass: no hold violation reported | pass: no hold violation reported |
| seed 2 crossings | pass: 862 endpoints, 0 failures, 94 on variant A rows | pass: 758 endpoints, 0 failures, 90 on variant B rows |
| seed 2 receive windows | pass: 8 links, worst margin 0.48 ns (link 7, window hold), every link holds for G up to 4.18 ns | pass: 6 links, worst margin 0.91 ns (link 5, window hold), every link holds for G up to 3.99 ns |
| seed 2 SPI pins | pass: MISO setup 3.15 hold 20.85, MOSI setup 4.57 hold 17.67, chip select setup 16.14 hold 24.77 ns | pass: MISO setup 3.15 hold 20.85, MOSI setup 4.77 hold 17.61, chip select setup 18.58 hold 23.38 ns |
| seed 2 downlink pins (dl-timing) | - | pass: downlink 0 setup 38.50 hold 38.50, downlink 1 setup 38.50 hold 38.50 ns |
| seed 2 bitstream (ecppack) | pass: 1449047 bytes | pass: 1257534 bytes |
| seed 3 clocks, MHz (clk_core 90, clk_link 100, clk_rx 100, spi_sck 20) | pass: clk_core 100.73, clk_link 108.19, clk_rx 163.45, spi_sck 81.38 | pass: clk_core 96.82, clk_link 112.13, clk_rx 163.29, spi_sck 94.43 |
| seed 3 hold | pass: no hold violation reported | pass: no hold violation reported |
| seed 3 crossings | pass: 862 endpoints, 0 failures, 94 on variant A rows | pass: 758 endpoints, 0 failures, 90 on variant B rows |
| seed 3 receive windows | pass: 8 links, worst margin 0.49 ns (link 5, hand-over setup), every link holds for G up to 3.98 ns | pass: 6 links, worst margin 0.75 ns (link 0, window hold), every link holds for G up to 4.07 ns |
| seed 3 SPI pins | pass: MISO setup 3.15 hold 20.85, MOSI setup 4.86 hold 17.47, chip select setup 17.06 hold 24.57 ns | pass: MISO setup 3.15 hold 20.85, MOSI setup 4.21 hold 17.70, chip select setup 18.17 hold 23.38 ns |
| seed 3 downlink pins (dl-timing) | - | pass: downlink 0 setup 38.50 hold 38.50, downlink 1 setup 38.50 hold 38.50 ns |
| seed 3 bitstream (ecppack) | pass: 1448684 bytes | pass: 1259377 bytes |
| seed 4 clocks, MHz (clk_core 90, clk_link 100, clk_rx 100, spi_sck 20) | pass: clk_core 104.59, clk_link 116.73, clk_rx 163.19, spi_sck 87.47 | pass: clk_core 99.63, clk_link 110.56, clk_rx 167.56, spi_sck 95.02 |
| seed 4 hold | pass: no hold violation reported | pass: no hold violation reported |
| seed 4 crossings | pass: 862 endpoints, 0 failures, 94 on variant A rows | pass: 758 endpoints, 0 failures, 90 on variant B rows |
| seed 4 receive windows | pass: 8 links, worst margin 0.71 ns (link 7, window hold), every link holds for G up to 4.13 ns | pass: 6 links, worst margin 0.94 ns (link 3, hand-over hold), every link holds for G up to 3.94 ns |
| seed 4 SPI pins | pass: MISO setup 3.15 hold 20.85, MOSI setup 4.41 hold 17.70, chip select setup 17.02 hold 24.51 ns | pass: MISO setup 3.15 hold 20.85, MOSI setup 4.40 hold 17.84, chip select setup 18.60 hold 23.32 ns |
| seed 4 downlink pins (dl-timing) | - | pass: downlink 0 setup 38.50 hold 38.50, downlink 1 setup 38.50 hold 38.50 ns |
| seed 4 bitstream (ecppack) | pass: 1447540 bytes | pass: 1257694 bytes |
| every clock and hold on another seed | pass: met on seed 2, 3, 4 | pass: met on seed 2, 3, 4 |
| netlist smoke test | pass: 18312 checks, 0 failed (variant A, smoke seed 1, gates built with INIT_WORDS 1024 SCRUB_INTERVAL 64) | pass: 17579 checks, 0 failed (variant B, dl_block seed 1, gates built with INIT_WORDS 1024 SCRUB_INTERVAL 256) |
| four-state run (Icarus) | pass: smoke, 18312 checks, no unknown control output after 30 us, 69 s | pass: dl_block, 17579 checks, no unknown control output after 30 us, 150 s |
| line coverage of the compiled RTL | pass: 94.02% (2514 of 2674 lines in 25 files) against 90%, 16 of 16 scenarios passed | pass: 92.29% (2896 of 3138 lines in 27 files) against 90%, 16 of 16 scenarios passed |
| full-length smoke | pass: 105436 checks, 13 s | - |
| full-length traffic | pass: 2404234 checks, 176 s | - |
| full-length flag | pass: 521063 checks, 159 s | - |
| full-length same_word | pass: 56078 checks, 19 s | - |
| full-length read_clear | pass: 321533 checks, 85 s | - |
| full-length drop | pass: 742679 checks, 104 s | - |
| full-length flips | pass: 78011 checks, 52 s | - |
| full-length flip_merge | pass: 23627 checks, 18 s | - |
| full-length errors | pass: 51070 checks, 13 s | - |
| full-length resets | pass: 316699 checks, 21 s | - |
| full-length reset_device | pass: 271391 checks, 19 s | - |
| full-length reset_pll1 | pass: 262779 checks, 18 s | - |
| full-length reset_pll2 | pass: 266983 checks, 18 s | - |
| full-length reset_link | pass: 266461 checks, 19 s | - |
| full-length reset_slot | pass: 265266 checks, 20 s | - |
| full-length sram_stuck | pass: 24174 checks, 10 s | - |
| full-length dl_block | - | pass: 79699 checks, 76 s |
| full-length dl_stop | - | pass: 36170 checks, 61 s |
| full-length dl_error | - | pass: 43525 checks, 29 s |
| full-length dl_frames | - | pass: 108082 checks, 66 s |
| full-length dl_wrap | - | pass: 32197 checks, 13 s |
| full-length dl_stop_phase | - | pass: 42673 checks, 24 s |
| full-length dl_stop_first | - | pass: 33004 checks, 11 s |
| full-length dl_irq | - | pass: 43596 checks, 24 s |
| full-length dl_format | - | pass: 81032 checks, 38 s |
| full-length dl_uncorrectable | - | pass: 40012 checks, 22 s |
| full-length dl_underrun | - | pass: 38196 checks, 22 s |
| full-length dl_refused | - | pass: 33820 checks, 11 s |
| full-length dl_reset_link | - | pass: 180222 checks, 16 s |
| full-length dl_reset_core | - | pass: 179306 checks, 14 s |
| full-length dl_reset_device | - | pass: 159402 checks, 14 s |
| full-length dl_order | - | pass: 97699 checks, 88 s |
| remap remap_v1, release size | pass: 51579 checks, 33 s | pass: 94256 checks, 68 s |
| remap remap_v2, release size | pass: 558054 checks, 58 s | pass: 478292 checks, 79 s |
| remap remap_v3, release size | pass: 44085 checks, 6 s | pass: 61633 checks, 24 s |
| remap remap_v4, release size | pass: 14090 checks, 24 s | pass: 15446 checks, 46 s |
| remap remap_v5, release size | pass: 12783 checks, 15 s | pass: 14029 checks, 37 s |
| remap remap_load, release size | pass: 2319423 checks, 152 s | pass: 1840227 checks, 143 s |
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
| pins and I/O standards (constraints-check) | pass | 177 pins checked, 0 errors |
| full-size initialisation (sram-full) | pass | 1048576 words in 58.254 ms, 0 words not zero |
| full-size scrub pass (sram-full) | pass | 1048576 words in 2.982 s against 10 s, 4096 corrected, 4096 written back, 1024 uncorrectable reported |
| bad copies of the remap fail their scenarios (remap-plant) | pass | 7 caught (V1 by remap_v1, V2 by remap_v2, V3_downlink by remap_v3_b, V3_mailbox by remap_v3, V3_window by remap_v3, V4 by remap_v4, V5 by remap_v5) |
| scheduler growth over release 2.0, out of context | pass | 7226 to 7794 LUT4, +568 (7.9%) against 722 (10%) |
| scheduler alone at 120 MHz, out of context | pass | worst 123.67 MHz of 4 seeds against 120 MHz |
| seed 1 shell of A against B (shell-check) | pass | 506 items compared, 0 differences |
| seed 2 shell of A against B (shell-check) | pass | 506 items compared, 0 differences |
| seed 3 shell of A against B (shell-check) | pass | 506 items compared, 0 differences |
| seed 4 shell of A against B (shell-check) | pass | 506 items compared, 0 differences |

Every bar is met.

Logs are in build/release/d074bceada/logs.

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

Figure     Where                                     Value  Unit                      Bar  Result
reset_cut  device, offset 150012 ns  -3.0 -2.0 4.0 5.0 9.0  clocks from the RMW read

## Variant A load_reset_device-s1-verilator-k10

Figure     Where                                Value  Unit                      Bar  Result
reset_cut  device, offset 150120 ns  -4.3 0.7 2.7 6.7  clocks from the RMW read

## Variant A load_reset_device-s1-verilator-k11

Figure     Where                                Value  Unit                      Bar  Result
reset_cut  device, offset 150132 ns  -3.2 1.8 3.8 7.8  clocks from the RMW read

## Variant A load_reset_device-s1-verilator-k12

Figure     Where                                Value  Unit                      Bar  Result
reset_cut  device, offset 150144 ns  -2.1 2.9 4.9 8.9  clocks from the RMW read

## Variant A load_reset_device-s1-verilator-k13

Figure     Where                            Value  Unit                      Bar  Result
reset_cut  device, offset 150156 ns  -1.1 3.9 5.9  clocks from the RMW read

## Variant A load_reset_device-s1-verilator-k14

Figure     Where                           Value  Unit                      Bar  Result
reset_cut  device, offset 150168 ns  0.0 5.0 7.0  clocks from the RMW read

## Variant A load_reset_device-s1-verilator-k2

Figure     Where                                 Value  Unit                      Bar  Result
reset_cut  device, offset 150024 ns  -1.9 -0.9 5.1 6.1  clocks from the RMW read

## Variant A load_reset_device-s1-verilator-k3

Figure     Where                                Value  Unit                      Bar  Result
reset_cut  device, offset 150036 ns  -0.9 0.1 6.1 7.1  clocks from the RMW read

## Variant A load_reset_device-s1-verilator-k4

Figure     Where                                    Value  Unit                      Bar  Result
reset_cut  device, offset 150048 ns  -3.8 0.2 1.2 7.2 8.2  clocks from the RMW read

## Variant A load_reset_device-s1-verilator-k5

Figure     Where                                Value  Unit                      Bar  Result
reset_cut  device, offset 150060 ns  -2.7 1.3 2.3 8.3  clocks from the RMW read

## Variant A load_reset_device-s1-verilator-k6

Figure     Where                                 Value  Unit                      Bar  Result
reset_cut  device, offset 150072 ns  -3.6 -1.6 2.4 3.4  clocks from the RMW read

## Variant A load_reset_device-s1-verilator-k7

Figure     Where                                 Value  Unit                      Bar  Result
reset_cut  device, offset 150084 ns  -2.5 -0.5 3.5 4.5  clocks from the RMW read

## Variant A load_reset_device-s1-verilator-k8

Figure     Where                                Value  Unit                      Bar  Result
reset_cut  device, offset 150096 ns  -1.5 0.5 4.5 5.5  clocks from the RMW read

## Variant A load_reset_device-s1-verilator-k9

Figure     Where                                Value  Unit                      Bar  Result
reset_cut  device, offset 150108 ns  -0.4 1.6 5.6 6.6  clocks from the RMW read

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
| rtl/swb_host.v | 361 | 295 | 81.7 |
| rtl/swb_host_log.v | 22 | 21 | 95.5 |
| rtl/swb_link.v | 260 | 245 | 94.2 |
| rtl/swb_link_io.v | 16 | 16 | 100.0 |
| rtl/swb_link_rx.v | 80 | 72 | 90.0 |
| rtl/swb_link_tx.v | 53 | 53 | 100.0 |
| rtl/swb_oq.v | 319 | 318 | 99.7 |
| rtl/swb_oq_ram.v | 4 | 4 | 100.0 |
| rtl/swb_pipe.v | 12 | 12 | 100.0 |
| rtl/swb_pipe_data.v | 9 | 9 | 100.0 |
| rtl/swb_port.v | 454 | 434 | 95.6 |
| rtl/swb_remap_policy.v | 213 | 188 | 88.3 |
| rtl/swb_sched.v | 480 | 465 | 96.9 |
| rtl/swb_sched_skid.v | 16 | 16 | 100.0 |
| rtl/swb_scrub.v | 34 | 34 | 100.0 |
| rtl/swb_slot.v | 26 | 26 | 100.0 |
| rtl/swb_spi.v | 97 | 97 | 100.0 |
| rtl/swb_sram.v | 10 | 7 | 70.0 |
| rtl/swb_sram_core.v | 9 | 9 | 100.0 |
| rtl/swb_sram_io.v | 39 | 39 | 100.0 |
| rtl/swb_top.v | 42 | 42 | 100.0 |

RTL line coverage: 94.02% (2514 of 2674 lines in 25 files), variant A
Compiled without line points (continuous assignments only): rtl/swb_sched_eq.v rtl/swb_secded_dec.v rtl/swb_secded_enc.v
16 of 16 coverage scenarios passed

## Place and route of /work/main/build/release/d074bceada/out/pnr_A_s1

Variant A, seed 1, full device.

### Utilisation

| Resource | Used | Available | % |
|---|---|---|---|
| TRELLIS_COMB | 60597 | 83640 | 72.4 |
| TRELLIS_FF | 37344 | 83640 | 44.6 |
| TRELLIS_RAMW | 587 | 10455 | 5.6 |
| DP16KD | 96 | 208 | 46.2 |
| MULT18X18D | 0 | 156 | 0.0 |
| TRELLIS_IO | 145 | 365 | 39.7 |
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
| u_host | 2571 | 1388 | 56 | 2336 | 0 | 14 | 0 | 0 | 0 | 28 | 0 | 0 |
| u_sched | 7777 | 80 | 1024 | 3566 | 0 | 256 | 0 | 0 | 0 | 512 | 0 | 0 |
| u_sram | 2504 | 398 | 20 | 1362 | 0 | 5 | 72 | 12 | 60 | 10 | 0 | 0 |
| g_slot[0].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].g_link | 21 | 10 | 0 | 40 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].g_link | 0 | 0 | 0 | 34 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_buffer_events | 11 | 36 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_buffer_events | 11 | 36 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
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
| g_slot[0].u_link | 545 | 292 | 0 | 563 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_link | 547 | 292 | 0 | 562 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_link | 533 | 294 | 0 | 562 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_link | 535 | 294 | 0 | 561 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_link | 555 | 292 | 0 | 566 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_link | 543 | 294 | 0 | 574 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_link | 545 | 294 | 0 | 562 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_link | 537 | 294 | 0 | 562 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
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
| g_slot[0].u_slot | 3490 | 928 | 156 | 2766 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[1].u_slot | 3497 | 938 | 156 | 2766 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[2].u_slot | 3510 | 940 | 156 | 2766 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[3].u_slot | 3530 | 936 | 156 | 2767 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[4].u_slot | 3484 | 934 | 156 | 2762 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[5].u_slot | 3501 | 936 | 156 | 2754 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[6].u_slot | 3476 | 920 | 156 | 2759 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[7].u_slot | 3495 | 934 | 156 | 2766 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[0].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_to_sched | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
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
| (top and tool cells) | 35 | 0 | 0 | 52 | 0 | 0 | 73 | 50 | 0 | 0 | 4 | 0 |
| all slots, g_link | 21 | 10 | 0 | 272 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_buffer_events | 22 | 72 | 0 | 32 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_from_sched | 0 | 0 | 0 | 40 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_from_sched_data | 0 | 0 | 0 | 72 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link | 4340 | 2346 | 0 | 4512 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link_io | 40 | 0 | 0 | 48 | 0 | 0 | 0 | 0 | 0 | 0 | 8 | 0 |
| all slots, u_read_data | 1 | 0 | 0 | 1048 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_slot | 27983 | 7466 | 1248 | 22106 | 80 | 312 | 0 | 0 | 0 | 624 | 0 | 0 |
| all slots, u_to_sched | 21 | 0 | 0 | 32 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_to_sched_data | 0 | 0 | 0 | 1856 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| total | 45315 | 11760 | 2348 | 37344 | 96 | 587 | 145 | 62 | 60 | 1174 | 12 | 2 |

### Clocks

| Clock | Target MHz | Fmax MHz | Margin | nextpnr constraint MHz | Result |
|---|---|---|---|---|---|
| $glbnet$clk_core | 90.0 | 98.93 | +9.9% | 90.00 | pass |
| $glbnet$clk_link | 100.0 | 111.48 | +11.5% | 100.00 | pass |
| $glbnet$clk_sram_out | 90.0 | no interior paths | | | - |
| $glbnet$spi_sck$TRELLIS_IO_IN | 20.0 | 90.68 | +353.4% | 20.00 | pass |
| clk_rx[0] | 100.0 | 189.97 | +90.0% | 100.00 | pass |
| clk_rx[1] | 100.0 | 170.82 | +70.8% | 100.00 | pass |
| clk_rx[2] | 100.0 | 189.25 | +89.2% | 100.00 | pass |
| clk_rx[3] | 100.0 | 182.48 | +82.5% | 100.00 | pass |
| clk_rx[4] | 100.0 | 161.86 | +61.9% | 100.00 | pass |
| clk_rx[5] | 100.0 | 184.37 | +84.4% | 100.00 | pass |
| clk_rx[6] | 100.0 | 178.06 | +78.1% | 100.00 | pass |
| clk_rx[7] | 100.0 | 180.83 | +80.8% | 100.00 | pass |
| g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |

### Worst path of each clock

- $glbnet$spi_sck$TRELLIS_IO_IN: 5.51 ns, 3 logic levels, 4.48 ns routing, from `u_host.u_spi.ready_sync_LUT4_C_Z_LUT4_Z_1_A_TRELLIS_FF_Q.Q` to `spi_miso$tr_io$IOL.TXDATA0`
- clk_rx[7]: 2.77 ns, 2 logic levels, 1.83 ns routing, from `g_slot[7].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_4.Q` to `g_slot[7].g_link.u_link.u_rx_fifo.mem.0.0.DIA13`
- clk_rx[6]: 2.81 ns, 2 logic levels, 1.87 ns routing, from `g_slot[6].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_3.Q` to `g_slot[6].g_link.u_link.u_rx_fifo.mem.0.0.DIA11`
- clk_rx[5]: 2.71 ns, 2 logic levels, 1.78 ns routing, from `g_slot[5].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_4.Q` to `g_slot[5].g_link.u_link.u_rx_fifo.mem.0.0.DIA10`
- clk_rx[4]: 3.09 ns, 2 logic levels, 2.16 ns routing, from `g_slot[4].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_8.Q` to `g_slot[4].g_link.u_link.u_rx_fifo.mem.0.0.DIA13`
- clk_rx[3]: 2.74 ns, 2 logic levels, 1.81 ns routing, from `g_slot[3].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_8.Q` to `g_slot[3].g_link.u_link.u_rx_fifo.mem.0.0.DIA13`
- clk_rx[2]: 2.64 ns, 2 logic levels, 1.71 ns routing, from `g_slot[2].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_5.Q` to `g_slot[2].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- clk_rx[1]: 2.93 ns, 2 logic levels, 1.99 ns routing, from `g_slot[1].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_7.Q` to `g_slot[1].g_link.u_link.u_rx_fifo.mem.0.0.DIA12`
- clk_rx[0]: 2.63 ns, 2 logic levels, 1.70 ns routing, from `g_slot[0].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_4.Q` to `g_slot[0].g_link.u_link.u_rx_fifo.mem.0.0.DIA13`
- $glbnet$clk_link: 8.97 ns, 2 logic levels, 7.93 ns routing, from `g_slot[0].g_link.u_link.rst_link_TRELLIS_FF_Q.Q` to `g_slot[6].g_link.u_link.u_tx.divider_TRELLIS_FF_Q_3.LSR`
- $glbnet$clk_core: 10.11 ns, 7 logic levels, 8.45 ns routing, from `u_host.access_addr_TRELLIS_FF_Q_2.Q` to `u_host.link_value_q_TRELLIS_FF_Q_25.DI`

### Hold

nextpnr reports no hold violation. It checks hold inside each clock and between clocks that share a driver, and prints the section only when it finds one.

### Paths between clocks

| From | To | Max delay ns |
|---|---|---|
| <async> | posedge $glbnet$clk_core | 6.39 |
| <async> | posedge $glbnet$clk_link | 6.08 |
| <async> | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 6.96 |
| <async> | negedge $glbnet$spi_sck$TRELLIS_IO_IN | 7.12 |
| <async> | posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.67 |
| <async> | negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.02 |
| <async> | posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.06 |
| <async> | negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.06 |
| <async> | posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.31 |
| <async> | negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.09 |
| <async> | posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.81 |
| <async> | negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.61 |
| <async> | posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.59 |
| <async> | negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.84 |
| <async> | posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.15 |
| <async> | negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.11 |
| <async> | posedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.14 |
| <async> | negedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.49 |
| <async> | posedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.72 |
| <async> | negedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.12 |
| posedge $glbnet$clk_core | <async> | 5.51 |
| posedge $glbnet$clk_core | posedge $glbnet$clk_link | 1.65 |
| posedge $glbnet$clk_core | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 2.01 |
| posedge $glbnet$clk_core | posedge clk_rx[0] | 1.17 |
| posedge $glbnet$clk_core | posedge clk_rx[1] | 1.12 |
| posedge $glbnet$clk_core | posedge clk_rx[2] | 1.13 |
| posedge $glbnet$clk_core | posedge clk_rx[3] | 0.94 |
| posedge $glbnet$clk_core | posedge clk_rx[4] | 1.12 |
| posedge $glbnet$clk_core | posedge clk_rx[5] | 1.42 |
| posedge $glbnet$clk_core | posedge clk_rx[6] | 1.13 |
| posedge $glbnet$clk_core | posedge clk_rx[7] | 1.17 |
| posedge $glbnet$clk_link | posedge $glbnet$clk_core | 1.49 |
| posedge $glbnet$clk_link | posedge clk_rx[0] | 1.43 |
| posedge $glbnet$clk_link | posedge clk_rx[1] | 1.14 |
| posedge $glbnet$clk_link | posedge clk_rx[2] | 1.63 |
| posedge $glbnet$clk_link | posedge clk_rx[3] | 1.13 |
| posedge $glbnet$clk_link | posedge clk_rx[4] | 1.22 |
| posedge $glbnet$clk_link | posedge clk_rx[5] | 1.44 |
| posedge $glbnet$clk_link | posedge clk_rx[6] | 1.59 |
| posedge $glbnet$clk_link | posedge clk_rx[7] | 1.39 |
| posedge $glbnet$spi_sck$TRELLIS_IO_IN | posedge $glbnet$clk_core | 1.44 |
| posedge clk_rx[0] | posedge $glbnet$clk_core | 1.10 |
| posedge clk_rx[0] | posedge $glbnet$clk_link | 1.42 |
| negedge clk_rx[0] | posedge $glbnet$clk_link | 1.12 |
| posedge clk_rx[1] | posedge $glbnet$clk_core | 0.97 |
| posedge clk_rx[1] | posedge $glbnet$clk_link | 1.24 |
| negedge clk_rx[1] | posedge $glbnet$clk_link | 0.92 |
| posedge clk_rx[2] | posedge $glbnet$clk_core | 1.13 |
| posedge clk_rx[2] | posedge $glbnet$clk_link | 1.55 |
| negedge clk_rx[2] | posedge $glbnet$clk_link | 0.77 |
| posedge clk_rx[3] | posedge $glbnet$clk_core | 1.20 |
| posedge clk_rx[3] | posedge $glbnet$clk_link | 1.19 |
| negedge clk_rx[3] | posedge $glbnet$clk_link | 0.93 |
| posedge clk_rx[4] | posedge $glbnet$clk_core | 1.12 |
| posedge clk_rx[4] | posedge $glbnet$clk_link | 1.17 |
| negedge clk_rx[4] | posedge $glbnet$clk_link | 0.92 |
| posedge clk_rx[5] | posedge $glbnet$clk_core | 0.93 |
| posedge clk_rx[5] | posedge $glbnet$clk_link | 1.63 |
| negedge clk_rx[5] | posedge $glbnet$clk_link | 1.00 |
| posedge clk_rx[6] | posedge $glbnet$clk_core | 1.12 |
| posedge clk_rx[6] | posedge $glbnet$clk_link | 1.48 |
| negedge clk_rx[6] | posedge $glbnet$clk_link | 1.04 |
| posedge clk_rx[7] | posedge $glbnet$clk_core | 1.12 |
| posedge clk_rx[7] | posedge $glbnet$clk_link | 1.18 |
| negedge clk_rx[7] | posedge $glbnet$clk_link | 0.76 |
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
| posedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[6] | 0.92 |
| negedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[6] | 0.85 |
| posedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[7] | 0.94 |
| negedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[7] | 1.38 |

Result: pass, every clock meets its target and no hold violation is reported.

## Place and route of /work/main/build/release/d074bceada/out/pnr_A_s2

Variant A, seed 2, full device.

### Utilisation

| Resource | Used | Available | % |
|---|---|---|---|
| TRELLIS_COMB | 60597 | 83640 | 72.4 |
| TRELLIS_FF | 37344 | 83640 | 44.6 |
| TRELLIS_RAMW | 587 | 10455 | 5.6 |
| DP16KD | 96 | 208 | 46.2 |
| MULT18X18D | 0 | 156 | 0.0 |
| TRELLIS_IO | 145 | 365 | 39.7 |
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
| u_host | 2571 | 1388 | 56 | 2336 | 0 | 14 | 0 | 0 | 0 | 28 | 0 | 0 |
| u_sched | 7777 | 80 | 1024 | 3566 | 0 | 256 | 0 | 0 | 0 | 512 | 0 | 0 |
| u_sram | 2504 | 398 | 20 | 1362 | 0 | 5 | 72 | 12 | 60 | 10 | 0 | 0 |
| g_slot[0].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].g_link | 21 | 10 | 0 | 40 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].g_link | 0 | 0 | 0 | 34 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_buffer_events | 11 | 36 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_buffer_events | 11 | 36 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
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
| g_slot[0].u_link | 545 | 292 | 0 | 563 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_link | 547 | 292 | 0 | 562 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_link | 533 | 294 | 0 | 562 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_link | 535 | 294 | 0 | 561 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_link | 555 | 292 | 0 | 566 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_link | 543 | 294 | 0 | 574 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_link | 545 | 294 | 0 | 562 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_link | 537 | 294 | 0 | 562 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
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
| g_slot[0].u_slot | 3490 | 928 | 156 | 2766 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[1].u_slot | 3497 | 938 | 156 | 2766 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[2].u_slot | 3510 | 940 | 156 | 2766 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[3].u_slot | 3530 | 936 | 156 | 2767 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[4].u_slot | 3484 | 934 | 156 | 2762 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[5].u_slot | 3501 | 936 | 156 | 2754 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[6].u_slot | 3476 | 920 | 156 | 2759 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[7].u_slot | 3495 | 934 | 156 | 2766 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[0].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_to_sched | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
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
| (top and tool cells) | 35 | 0 | 0 | 52 | 0 | 0 | 73 | 50 | 0 | 0 | 4 | 0 |
| all slots, g_link | 21 | 10 | 0 | 272 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_buffer_events | 22 | 72 | 0 | 32 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_from_sched | 0 | 0 | 0 | 40 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_from_sched_data | 0 | 0 | 0 | 72 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link | 4340 | 2346 | 0 | 4512 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link_io | 40 | 0 | 0 | 48 | 0 | 0 | 0 | 0 | 0 | 0 | 8 | 0 |
| all slots, u_read_data | 1 | 0 | 0 | 1048 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_slot | 27983 | 7466 | 1248 | 22106 | 80 | 312 | 0 | 0 | 0 | 624 | 0 | 0 |
| all slots, u_to_sched | 21 | 0 | 0 | 32 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_to_sched_data | 0 | 0 | 0 | 1856 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| total | 45315 | 11760 | 2348 | 37344 | 96 | 587 | 145 | 62 | 60 | 1174 | 12 | 2 |

### Clocks

| Clock | Target MHz | Fmax MHz | Margin | nextpnr constraint MHz | Result |
|---|---|---|---|---|---|
| $glbnet$clk_core | 90.0 | 98.93 | +9.9% | 90.00 | pass |
| $glbnet$clk_link | 100.0 | 113.88 | +13.9% | 100.00 | pass |
| $glbnet$clk_sram_out | 90.0 | no interior paths | | | - |
| $glbnet$spi_sck$TRELLIS_IO_IN | 20.0 | 84.65 | +323.2% | 20.00 | pass |
| clk_rx[0] | 100.0 | 177.24 | +77.2% | 100.00 | pass |
| clk_rx[1] | 100.0 | 173.01 | +73.0% | 100.00 | pass |
| clk_rx[2] | 100.0 | 200.72 | +100.7% | 100.00 | pass |
| clk_rx[3] | 100.0 | 184.23 | +84.2% | 100.00 | pass |
| clk_rx[4] | 100.0 | 166.50 | +66.5% | 100.00 | pass |
| clk_rx[5] | 100.0 | 169.78 | +69.8% | 100.00 | pass |
| clk_rx[6] | 100.0 | 175.93 | +75.9% | 100.00 | pass |
| clk_rx[7] | 100.0 | 169.15 | +69.2% | 100.00 | pass |
| g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |

### Worst path of each clock

- $glbnet$spi_sck$TRELLIS_IO_IN: 5.91 ns, 3 logic levels, 4.87 ns routing, from `u_host.u_spi.ready_sync_LUT4_C_Z_LUT4_Z_1_A_TRELLIS_FF_Q.Q` to `spi_miso$tr_io$IOL.TXDATA0`
- clk_rx[7]: 2.96 ns, 2 logic levels, 2.02 ns routing, from `g_slot[7].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_8.Q` to `g_slot[7].g_link.u_link.u_rx_fifo.mem.0.0.DIA13`
- clk_rx[6]: 2.84 ns, 2 logic levels, 1.91 ns routing, from `g_slot[6].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_6.Q` to `g_slot[6].g_link.u_link.u_rx_fifo.mem.0.0.DIA10`
- clk_rx[5]: 2.95 ns, 2 logic levels, 2.01 ns routing, from `g_slot[5].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_4.Q` to `g_slot[5].g_link.u_link.u_rx_fifo.mem.0.0.DIA13`
- clk_rx[4]: 3.00 ns, 2 logic levels, 2.07 ns routing, from `g_slot[4].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_5.Q` to `g_slot[4].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- clk_rx[3]: 2.71 ns, 2 logic levels, 1.78 ns routing, from `g_slot[3].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_7.Q` to `g_slot[3].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- clk_rx[2]: 2.49 ns, 2 logic levels, 1.56 ns routing, from `g_slot[2].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_8.Q` to `g_slot[2].g_link.u_link.u_rx_fifo.mem.0.0.DIA10`
- clk_rx[1]: 2.89 ns, 2 logic levels, 1.96 ns routing, from `g_slot[1].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_5.Q` to `g_slot[1].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- clk_rx[0]: 2.82 ns, 2 logic levels, 1.89 ns routing, from `g_slot[0].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_6.Q` to `g_slot[0].g_link.u_link.u_rx_fifo.mem.0.0.DIA13`
- $glbnet$clk_link: 8.78 ns, 14 logic levels, 6.15 ns routing, from `g_slot[5].g_link.u_link.quiet_TRELLIS_FF_Q_1.Q` to `g_slot[5].g_link.u_link.rx_reset_TRELLIS_FF_Q.M`
- $glbnet$clk_core: 10.11 ns, 7 logic levels, 8.45 ns routing, from `u_host.access_addr_TRELLIS_FF_Q_1.Q` to `u_host.link_value_q_TRELLIS_FF_Q_31.DI`

### Hold

nextpnr reports no hold violation. It checks hold inside each clock and between clocks that share a driver, and prints the section only when it finds one.

### Paths between clocks

| From | To | Max delay ns |
|---|---|---|
| <async> | posedge $glbnet$clk_core | 7.27 |
| <async> | posedge $glbnet$clk_link | 6.56 |
| <async> | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 7.21 |
| <async> | negedge $glbnet$spi_sck$TRELLIS_IO_IN | 7.22 |
| <async> | posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.86 |
| <async> | negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.83 |
| <async> | posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.06 |
| <async> | negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.06 |
| <async> | posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.10 |
| <async> | negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.10 |
| <async> | posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.87 |
| <async> | negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.45 |
| <async> | posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.59 |
| <async> | negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.86 |
| <async> | posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.88 |
| <async> | negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.22 |
| <async> | posedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.14 |
| <async> | negedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.49 |
| <async> | posedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.59 |
| <async> | negedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.26 |
| posedge $glbnet$clk_core | <async> | 5.49 |
| posedge $glbnet$clk_core | posedge $glbnet$clk_link | 1.46 |
| posedge $glbnet$clk_core | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 2.06 |
| posedge $glbnet$clk_core | posedge clk_rx[0] | 1.22 |
| posedge $glbnet$clk_core | posedge clk_rx[1] | 1.18 |
| posedge $glbnet$clk_core | posedge clk_rx[2] | 1.41 |
| posedge $glbnet$clk_core | posedge clk_rx[3] | 1.12 |
| posedge $glbnet$clk_core | posedge clk_rx[4] | 1.12 |
| posedge $glbnet$clk_core | posedge clk_rx[5] | 1.20 |
| posedge $glbnet$clk_core | posedge clk_rx[6] | 1.17 |
| posedge $glbnet$clk_core | posedge clk_rx[7] | 1.18 |
| posedge $glbnet$clk_link | posedge $glbnet$clk_core | 1.48 |
| posedge $glbnet$clk_link | posedge clk_rx[0] | 1.40 |
| posedge $glbnet$clk_link | posedge clk_rx[1] | 1.37 |
| posedge $glbnet$clk_link | posedge clk_rx[2] | 1.39 |
| posedge $glbnet$clk_link | posedge clk_rx[3] | 1.17 |
| posedge $glbnet$clk_link | posedge clk_rx[4] | 1.35 |
| posedge $glbnet$clk_link | posedge clk_rx[5] | 1.67 |
| posedge $glbnet$clk_link | posedge clk_rx[6] | 1.19 |
| posedge $glbnet$clk_link | posedge clk_rx[7] | 1.46 |
| posedge $glbnet$spi_sck$TRELLIS_IO_IN | posedge $glbnet$clk_core | 1.85 |
| posedge clk_rx[0] | posedge $glbnet$clk_core | 1.17 |
| posedge clk_rx[0] | posedge $glbnet$clk_link | 1.27 |
| negedge clk_rx[0] | posedge $glbnet$clk_link | 0.91 |
| posedge clk_rx[1] | posedge $glbnet$clk_core | 0.93 |
| posedge clk_rx[1] | posedge $glbnet$clk_link | 1.20 |
| negedge clk_rx[1] | posedge $glbnet$clk_link | 0.91 |
| posedge clk_rx[2] | posedge $glbnet$clk_core | 1.14 |
| posedge clk_rx[2] | posedge $glbnet$clk_link | 1.41 |
| negedge clk_rx[2] | posedge $glbnet$clk_link | 0.77 |
| posedge clk_rx[3] | posedge $glbnet$clk_core | 1.17 |
| posedge clk_rx[3] | posedge $glbnet$clk_link | 1.18 |
| negedge clk_rx[3] | posedge $glbnet$clk_link | 0.94 |
| posedge clk_rx[4] | posedge $glbnet$clk_core | 0.95 |
| posedge clk_rx[4] | posedge $glbnet$clk_link | 1.36 |
| negedge clk_rx[4] | posedge $glbnet$clk_link | 0.92 |
| posedge clk_rx[5] | posedge $glbnet$clk_core | 1.12 |
| posedge clk_rx[5] | posedge $glbnet$clk_link | 1.10 |
| negedge clk_rx[5] | posedge $glbnet$clk_link | 0.99 |
| posedge clk_rx[6] | posedge $glbnet$clk_core | 1.15 |
| posedge clk_rx[6] | posedge $glbnet$clk_link | 1.69 |
| negedge clk_rx[6] | posedge $glbnet$clk_link | 1.63 |
| posedge clk_rx[7] | posedge $glbnet$clk_core | 0.96 |
| posedge clk_rx[7] | posedge $glbnet$clk_link | 1.34 |
| negedge clk_rx[7] | posedge $glbnet$clk_link | 0.91 |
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
| negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[5] | 1.46 |
| posedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[6] | 0.92 |
| negedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[6] | 0.85 |
| posedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[7] | 1.14 |
| negedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[7] | 1.38 |

Result: pass, every clock meets its target and no hold violation is reported.

## Place and route of /work/main/build/release/d074bceada/out/pnr_A_s3

Variant A, seed 3, full device.

### Utilisation

| Resource | Used | Available | % |
|---|---|---|---|
| TRELLIS_COMB | 60597 | 83640 | 72.4 |
| TRELLIS_FF | 37344 | 83640 | 44.6 |
| TRELLIS_RAMW | 587 | 10455 | 5.6 |
| DP16KD | 96 | 208 | 46.2 |
| MULT18X18D | 0 | 156 | 0.0 |
| TRELLIS_IO | 145 | 365 | 39.7 |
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
| u_host | 2571 | 1388 | 56 | 2336 | 0 | 14 | 0 | 0 | 0 | 28 | 0 | 0 |
| u_sched | 7777 | 80 | 1024 | 3566 | 0 | 256 | 0 | 0 | 0 | 512 | 0 | 0 |
| u_sram | 2504 | 398 | 20 | 1362 | 0 | 5 | 72 | 12 | 60 | 10 | 0 | 0 |
| g_slot[0].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].g_link | 21 | 10 | 0 | 40 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].g_link | 0 | 0 | 0 | 34 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_buffer_events | 11 | 36 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_buffer_events | 11 | 36 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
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
| g_slot[0].u_link | 545 | 292 | 0 | 563 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_link | 547 | 292 | 0 | 562 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_link | 533 | 294 | 0 | 562 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_link | 535 | 294 | 0 | 561 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_link | 555 | 292 | 0 | 566 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_link | 543 | 294 | 0 | 574 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_link | 545 | 294 | 0 | 562 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_link | 537 | 294 | 0 | 562 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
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
| g_slot[0].u_slot | 3490 | 928 | 156 | 2766 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[1].u_slot | 3497 | 938 | 156 | 2766 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[2].u_slot | 3510 | 940 | 156 | 2766 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[3].u_slot | 3530 | 936 | 156 | 2767 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[4].u_slot | 3484 | 934 | 156 | 2762 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[5].u_slot | 3501 | 936 | 156 | 2754 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[6].u_slot | 3476 | 920 | 156 | 2759 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[7].u_slot | 3495 | 934 | 156 | 2766 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[0].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_to_sched | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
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
| (top and tool cells) | 35 | 0 | 0 | 52 | 0 | 0 | 73 | 50 | 0 | 0 | 4 | 0 |
| all slots, g_link | 21 | 10 | 0 | 272 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_buffer_events | 22 | 72 | 0 | 32 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_from_sched | 0 | 0 | 0 | 40 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_from_sched_data | 0 | 0 | 0 | 72 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link | 4340 | 2346 | 0 | 4512 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link_io | 40 | 0 | 0 | 48 | 0 | 0 | 0 | 0 | 0 | 0 | 8 | 0 |
| all slots, u_read_data | 1 | 0 | 0 | 1048 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_slot | 27983 | 7466 | 1248 | 22106 | 80 | 312 | 0 | 0 | 0 | 624 | 0 | 0 |
| all slots, u_to_sched | 21 | 0 | 0 | 32 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_to_sched_data | 0 | 0 | 0 | 1856 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| total | 45315 | 11760 | 2348 | 37344 | 96 | 587 | 145 | 62 | 60 | 1174 | 12 | 2 |

### Clocks

| Clock | Target MHz | Fmax MHz | Margin | nextpnr constraint MHz | Result |
|---|---|---|---|---|---|
| $glbnet$clk_core | 90.0 | 100.73 | +11.9% | 90.00 | pass |
| $glbnet$clk_link | 100.0 | 108.19 | +8.2% | 100.00 | pass |
| $glbnet$clk_sram_out | 90.0 | no interior paths | | | - |
| $glbnet$spi_sck$TRELLIS_IO_IN | 20.0 | 81.38 | +306.9% | 20.00 | pass |
| clk_rx[0] | 100.0 | 174.70 | +74.7% | 100.00 | pass |
| clk_rx[1] | 100.0 | 181.75 | +81.7% | 100.00 | pass |
| clk_rx[2] | 100.0 | 164.10 | +64.1% | 100.00 | pass |
| clk_rx[3] | 100.0 | 163.45 | +63.4% | 100.00 | pass |
| clk_rx[4] | 100.0 | 202.92 | +102.9% | 100.00 | pass |
| clk_rx[5] | 100.0 | 174.28 | +74.3% | 100.00 | pass |
| clk_rx[6] | 100.0 | 199.68 | +99.7% | 100.00 | pass |
| clk_rx[7] | 100.0 | 172.65 | +72.7% | 100.00 | pass |
| g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |

### Worst path of each clock

- $glbnet$spi_sck$TRELLIS_IO_IN: 6.14 ns, 3 logic levels, 5.11 ns routing, from `u_host.u_spi.ready_sync_LUT4_C_Z_LUT4_Z_1_A_TRELLIS_FF_Q.Q` to `spi_miso$tr_io$IOL.TXDATA0`
- clk_rx[7]: 2.90 ns, 2 logic levels, 1.96 ns routing, from `g_slot[7].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_8.Q` to `g_slot[7].g_link.u_link.u_rx_fifo.mem.0.0.DIA13`
- clk_rx[6]: 2.50 ns, 2 logic levels, 1.57 ns routing, from `g_slot[6].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_7.Q` to `g_slot[6].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- clk_rx[5]: 2.87 ns, 2 logic levels, 1.94 ns routing, from `g_slot[5].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_3.Q` to `g_slot[5].g_link.u_link.u_rx_fifo.mem.0.0.DIA11`
- clk_rx[4]: 2.46 ns, 2 logic levels, 1.53 ns routing, from `g_slot[4].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q.Q` to `g_slot[4].g_link.u_link.u_rx_fifo.mem.0.0.DIA11`
- clk_rx[3]: 3.06 ns, 2 logic levels, 2.12 ns routing, from `g_slot[3].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_3.Q` to `g_slot[3].g_link.u_link.u_rx_fifo.mem.0.0.DIA12`
- clk_rx[2]: 3.05 ns, 2 logic levels, 2.11 ns routing, from `g_slot[2].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_4.Q` to `g_slot[2].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- clk_rx[1]: 2.75 ns, 2 logic levels, 1.82 ns routing, from `g_slot[1].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_4.Q` to `g_slot[1].g_link.u_link.u_rx_fifo.mem.0.0.DIA13`
- clk_rx[0]: 2.86 ns, 2 logic levels, 1.93 ns routing, from `g_slot[0].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_4.Q` to `g_slot[0].g_link.u_link.u_rx_fifo.mem.0.0.DIA10`
- $glbnet$clk_link: 9.24 ns, 9 logic levels, 7.23 ns routing, from `g_slot[3].g_link.u_link.rx_wr_gray_sync_TRELLIS_FF_Q_9.Q` to `g_slot[3].g_link.u_link.rx_count_TRELLIS_FF_Q_1.DI`
- $glbnet$clk_core: 9.93 ns, 7 logic levels, 8.27 ns routing, from `u_host.access_addr_TRELLIS_FF_Q_2.Q` to `u_host.link_value_q_TRELLIS_FF_Q_23.DI`

### Hold

nextpnr reports no hold violation. It checks hold inside each clock and between clocks that share a driver, and prints the section only when it finds one.

### Paths between clocks

| From | To | Max delay ns |
|---|---|---|
| <async> | posedge $glbnet$clk_core | 7.94 |
| <async> | posedge $glbnet$clk_link | 6.81 |
| <async> | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 6.29 |
| <async> | negedge $glbnet$spi_sck$TRELLIS_IO_IN | 6.07 |
| <async> | posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.67 |
| <async> | negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.03 |
| <async> | posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.05 |
| <async> | negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.05 |
| <async> | posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.10 |
| <async> | negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.09 |
| <async> | posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.81 |
| <async> | negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.61 |
| <async> | posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.59 |
| <async> | negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.86 |
| <async> | posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.15 |
| <async> | negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.10 |
| <async> | posedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.15 |
| <async> | negedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.09 |
| <async> | posedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.93 |
| <async> | negedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.24 |
| posedge $glbnet$clk_core | <async> | 5.65 |
| posedge $glbnet$clk_core | posedge $glbnet$clk_link | 1.58 |
| posedge $glbnet$clk_core | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 2.00 |
| posedge $glbnet$clk_core | posedge clk_rx[0] | 1.15 |
| posedge $glbnet$clk_core | posedge clk_rx[1] | 1.17 |
| posedge $glbnet$clk_core | posedge clk_rx[2] | 1.14 |
| posedge $glbnet$clk_core | posedge clk_rx[3] | 1.13 |
| posedge $glbnet$clk_core | posedge clk_rx[4] | 1.12 |
| posedge $glbnet$clk_core | posedge clk_rx[5] | 1.39 |
| posedge $glbnet$clk_core | posedge clk_rx[6] | 1.18 |
| posedge $glbnet$clk_core | posedge clk_rx[7] | 1.20 |
| posedge $glbnet$clk_link | posedge $glbnet$clk_core | 1.63 |
| posedge $glbnet$clk_link | posedge clk_rx[0] | 1.41 |
| posedge $glbnet$clk_link | posedge clk_rx[1] | 1.40 |
| posedge $glbnet$clk_link | posedge clk_rx[2] | 1.43 |
| posedge $glbnet$clk_link | posedge clk_rx[3] | 1.15 |
| posedge $glbnet$clk_link | posedge clk_rx[4] | 1.28 |
| posedge $glbnet$clk_link | posedge clk_rx[5] | 1.24 |
| posedge $glbnet$clk_link | posedge clk_rx[6] | 1.45 |
| posedge $glbnet$clk_link | posedge clk_rx[7] | 1.20 |
| posedge $glbnet$spi_sck$TRELLIS_IO_IN | posedge $glbnet$clk_core | 2.11 |
| posedge clk_rx[0] | posedge $glbnet$clk_core | 1.12 |
| posedge clk_rx[0] | posedge $glbnet$clk_link | 1.36 |
| negedge clk_rx[0] | posedge $glbnet$clk_link | 0.92 |
| posedge clk_rx[1] | posedge $glbnet$clk_core | 1.13 |
| posedge clk_rx[1] | posedge $glbnet$clk_link | 1.34 |
| negedge clk_rx[1] | posedge $glbnet$clk_link | 0.91 |
| posedge clk_rx[2] | posedge $glbnet$clk_core | 1.21 |
| posedge clk_rx[2] | posedge $glbnet$clk_link | 1.36 |
| negedge clk_rx[2] | posedge $glbnet$clk_link | 1.19 |
| posedge clk_rx[3] | posedge $glbnet$clk_core | 1.18 |
| posedge clk_rx[3] | posedge $glbnet$clk_link | 1.38 |
| negedge clk_rx[3] | posedge $glbnet$clk_link | 0.94 |
| posedge clk_rx[4] | posedge $glbnet$clk_core | 0.95 |
| posedge clk_rx[4] | posedge $glbnet$clk_link | 1.21 |
| negedge clk_rx[4] | posedge $glbnet$clk_link | 0.77 |
| posedge clk_rx[5] | posedge $glbnet$clk_core | 1.20 |
| posedge clk_rx[5] | posedge $glbnet$clk_link | 1.69 |
| negedge clk_rx[5] | posedge $glbnet$clk_link | 0.91 |
| posedge clk_rx[6] | posedge $glbnet$clk_core | 0.97 |
| posedge clk_rx[6] | posedge $glbnet$clk_link | 1.43 |
| negedge clk_rx[6] | posedge $glbnet$clk_link | 0.77 |
| posedge clk_rx[7] | posedge $glbnet$clk_core | 0.94 |
| posedge clk_rx[7] | posedge $glbnet$clk_link | 1.46 |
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

## Place and route of /work/main/build/release/d074bceada/out/pnr_A_s4

Variant A, seed 4, full device.

### Utilisation

| Resource | Used | Available | % |
|---|---|---|---|
| TRELLIS_COMB | 60597 | 83640 | 72.4 |
| TRELLIS_FF | 37344 | 83640 | 44.6 |
| TRELLIS_RAMW | 587 | 10455 | 5.6 |
| DP16KD | 96 | 208 | 46.2 |
| MULT18X18D | 0 | 156 | 0.0 |
| TRELLIS_IO | 145 | 365 | 39.7 |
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
| u_host | 2571 | 1388 | 56 | 2336 | 0 | 14 | 0 | 0 | 0 | 28 | 0 | 0 |
| u_sched | 7777 | 80 | 1024 | 3566 | 0 | 256 | 0 | 0 | 0 | 512 | 0 | 0 |
| u_sram | 2504 | 398 | 20 | 1362 | 0 | 5 | 72 | 12 | 60 | 10 | 0 | 0 |
| g_slot[0].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].g_link | 21 | 10 | 0 | 40 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].g_link | 0 | 0 | 0 | 34 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_buffer_events | 11 | 36 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_buffer_events | 11 | 36 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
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
| g_slot[0].u_link | 545 | 292 | 0 | 563 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_link | 547 | 292 | 0 | 562 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_link | 533 | 294 | 0 | 562 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_link | 535 | 294 | 0 | 561 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_link | 555 | 292 | 0 | 566 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_link | 543 | 294 | 0 | 574 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_link | 545 | 294 | 0 | 562 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_link | 537 | 294 | 0 | 562 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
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
| g_slot[0].u_slot | 3490 | 928 | 156 | 2766 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[1].u_slot | 3497 | 938 | 156 | 2766 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[2].u_slot | 3510 | 940 | 156 | 2766 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[3].u_slot | 3530 | 936 | 156 | 2767 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[4].u_slot | 3484 | 934 | 156 | 2762 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[5].u_slot | 3501 | 936 | 156 | 2754 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[6].u_slot | 3476 | 920 | 156 | 2759 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[7].u_slot | 3495 | 934 | 156 | 2766 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[0].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_to_sched | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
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
| (top and tool cells) | 35 | 0 | 0 | 52 | 0 | 0 | 73 | 50 | 0 | 0 | 4 | 0 |
| all slots, g_link | 21 | 10 | 0 | 272 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_buffer_events | 22 | 72 | 0 | 32 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_from_sched | 0 | 0 | 0 | 40 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_from_sched_data | 0 | 0 | 0 | 72 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link | 4340 | 2346 | 0 | 4512 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link_io | 40 | 0 | 0 | 48 | 0 | 0 | 0 | 0 | 0 | 0 | 8 | 0 |
| all slots, u_read_data | 1 | 0 | 0 | 1048 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_slot | 27983 | 7466 | 1248 | 22106 | 80 | 312 | 0 | 0 | 0 | 624 | 0 | 0 |
| all slots, u_to_sched | 21 | 0 | 0 | 32 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_to_sched_data | 0 | 0 | 0 | 1856 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| total | 45315 | 11760 | 2348 | 37344 | 96 | 587 | 145 | 62 | 60 | 1174 | 12 | 2 |

### Clocks

| Clock | Target MHz | Fmax MHz | Margin | nextpnr constraint MHz | Result |
|---|---|---|---|---|---|
| $glbnet$clk_core | 90.0 | 104.59 | +16.2% | 90.00 | pass |
| $glbnet$clk_link | 100.0 | 116.73 | +16.7% | 100.00 | pass |
| $glbnet$clk_sram_out | 90.0 | no interior paths | | | - |
| $glbnet$spi_sck$TRELLIS_IO_IN | 20.0 | 87.47 | +337.4% | 20.00 | pass |
| clk_rx[0] | 100.0 | 175.25 | +75.2% | 100.00 | pass |
| clk_rx[1] | 100.0 | 163.19 | +63.2% | 100.00 | pass |
| clk_rx[2] | 100.0 | 172.59 | +72.6% | 100.00 | pass |
| clk_rx[3] | 100.0 | 195.92 | +95.9% | 100.00 | pass |
| clk_rx[4] | 100.0 | 178.32 | +78.3% | 100.00 | pass |
| clk_rx[5] | 100.0 | 190.48 | +90.5% | 100.00 | pass |
| clk_rx[6] | 100.0 | 179.53 | +79.5% | 100.00 | pass |
| clk_rx[7] | 100.0 | 174.70 | +74.7% | 100.00 | pass |
| g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |

### Worst path of each clock

- $glbnet$spi_sck$TRELLIS_IO_IN: 5.72 ns, 3 logic levels, 4.68 ns routing, from `u_host.u_spi.ready_sync_LUT4_C_Z_LUT4_Z_1_A_TRELLIS_FF_Q.Q` to `spi_miso$tr_io$IOL.TXDATA0`
- clk_rx[7]: 2.86 ns, 2 logic levels, 1.93 ns routing, from `g_slot[7].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_4.Q` to `g_slot[7].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- clk_rx[6]: 2.78 ns, 2 logic levels, 1.85 ns routing, from `g_slot[6].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_8.Q` to `g_slot[6].g_link.u_link.u_rx_fifo.mem.0.0.DIA10`
- clk_rx[5]: 2.63 ns, 2 logic levels, 1.69 ns routing, from `g_slot[5].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_6.Q` to `g_slot[5].g_link.u_link.u_rx_fifo.mem.0.0.DIA13`
- clk_rx[4]: 2.80 ns, 2 logic levels, 1.87 ns routing, from `g_slot[4].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_6.Q` to `g_slot[4].g_link.u_link.u_rx_fifo.mem.0.0.DIA13`
- clk_rx[3]: 2.55 ns, 2 logic levels, 1.62 ns routing, from `g_slot[3].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q.Q` to `g_slot[3].g_link.u_link.u_rx_fifo.mem.0.0.DIA11`
- clk_rx[2]: 2.90 ns, 2 logic levels, 1.96 ns routing, from `g_slot[2].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_8.Q` to `g_slot[2].g_link.u_link.u_rx_fifo.mem.0.0.DIA13`
- clk_rx[1]: 3.06 ns, 2 logic levels, 2.13 ns routing, from `g_slot[1].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_4.Q` to `g_slot[1].g_link.u_link.u_rx_fifo.mem.0.0.DIA10`
- clk_rx[0]: 2.85 ns, 2 logic levels, 1.92 ns routing, from `g_slot[0].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q.Q` to `g_slot[0].g_link.u_link.u_rx_fifo.mem.0.0.DIA11`
- $glbnet$clk_link: 8.57 ns, 11 logic levels, 6.05 ns routing, from `g_slot[5].g_link.u_link.quiet_TRELLIS_FF_Q_4.Q` to `g_slot[5].g_link.u_link.error_toggle_TRELLIS_FF_Q_2.CE`
- $glbnet$clk_core: 9.56 ns, 9 logic levels, 7.55 ns routing, from `u_sched.pipe_ent[6]_TRELLIS_FF_Q_2.Q` to `u_sched.mrg_wb_TRELLIS_FF_Q.DI`

### Hold

nextpnr reports no hold violation. It checks hold inside each clock and between clocks that share a driver, and prints the section only when it finds one.

### Paths between clocks

| From | To | Max delay ns |
|---|---|---|
| <async> | posedge $glbnet$clk_core | 7.40 |
| <async> | posedge $glbnet$clk_link | 5.71 |
| <async> | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 6.33 |
| <async> | negedge $glbnet$spi_sck$TRELLIS_IO_IN | 6.19 |
| <async> | posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.78 |
| <async> | negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.95 |
| <async> | posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.06 |
| <async> | negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.06 |
| <async> | posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.11 |
| <async> | negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.11 |
| <async> | posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.82 |
| <async> | negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.59 |
| <async> | posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.59 |
| <async> | negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.86 |
| <async> | posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.88 |
| <async> | negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.22 |
| <async> | posedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.14 |
| <async> | negedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.35 |
| <async> | posedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.59 |
| <async> | negedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.05 |
| posedge $glbnet$clk_core | <async> | 5.15 |
| posedge $glbnet$clk_core | posedge $glbnet$clk_link | 1.63 |
| posedge $glbnet$clk_core | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 1.97 |
| posedge $glbnet$clk_core | posedge clk_rx[0] | 1.16 |
| posedge $glbnet$clk_core | posedge clk_rx[1] | 1.23 |
| posedge $glbnet$clk_core | posedge clk_rx[2] | 1.13 |
| posedge $glbnet$clk_core | posedge clk_rx[3] | 1.39 |
| posedge $glbnet$clk_core | posedge clk_rx[4] | 1.21 |
| posedge $glbnet$clk_core | posedge clk_rx[5] | 1.23 |
| posedge $glbnet$clk_core | posedge clk_rx[6] | 1.19 |
| posedge $glbnet$clk_core | posedge clk_rx[7] | 1.19 |
| posedge $glbnet$clk_link | posedge $glbnet$clk_core | 1.55 |
| posedge $glbnet$clk_link | posedge clk_rx[0] | 1.66 |
| posedge $glbnet$clk_link | posedge clk_rx[1] | 1.37 |
| posedge $glbnet$clk_link | posedge clk_rx[2] | 1.44 |
| posedge $glbnet$clk_link | posedge clk_rx[3] | 1.17 |
| posedge $glbnet$clk_link | posedge clk_rx[4] | 1.40 |
| posedge $glbnet$clk_link | posedge clk_rx[5] | 1.62 |
| posedge $glbnet$clk_link | posedge clk_rx[6] | 1.59 |
| posedge $glbnet$clk_link | posedge clk_rx[7] | 1.36 |
| posedge $glbnet$spi_sck$TRELLIS_IO_IN | posedge $glbnet$clk_core | 1.59 |
| posedge clk_rx[0] | posedge $glbnet$clk_core | 1.12 |
| posedge clk_rx[0] | posedge $glbnet$clk_link | 1.13 |
| negedge clk_rx[0] | posedge $glbnet$clk_link | 0.94 |
| posedge clk_rx[1] | posedge $glbnet$clk_core | 0.93 |
| posedge clk_rx[1] | posedge $glbnet$clk_link | 1.37 |
| negedge clk_rx[1] | posedge $glbnet$clk_link | 0.91 |
| posedge clk_rx[2] | posedge $glbnet$clk_core | 1.16 |
| posedge clk_rx[2] | posedge $glbnet$clk_link | 1.36 |
| negedge clk_rx[2] | posedge $glbnet$clk_link | 0.77 |
| posedge clk_rx[3] | posedge $glbnet$clk_core | 0.98 |
| posedge clk_rx[3] | posedge $glbnet$clk_link | 1.39 |
| negedge clk_rx[3] | posedge $glbnet$clk_link | 0.91 |
| posedge clk_rx[4] | posedge $glbnet$clk_core | 0.93 |
| posedge clk_rx[4] | posedge $glbnet$clk_link | 1.18 |
| negedge clk_rx[4] | posedge $glbnet$clk_link | 0.91 |
| posedge clk_rx[5] | posedge $glbnet$clk_core | 1.12 |
| posedge clk_rx[5] | posedge $glbnet$clk_link | 1.50 |
| negedge clk_rx[5] | posedge $glbnet$clk_link | 0.91 |
| posedge clk_rx[6] | posedge $glbnet$clk_core | 1.15 |
| posedge clk_rx[6] | posedge $glbnet$clk_link | 1.63 |
| negedge clk_rx[6] | posedge $glbnet$clk_link | 0.94 |
| posedge clk_rx[7] | posedge $glbnet$clk_core | 0.94 |
| posedge clk_rx[7] | posedge $glbnet$clk_link | 1.22 |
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
| posedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[7] | 1.14 |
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
| rtl/swb_dl_dma.v | 280 | 279 | 99.6 |
| rtl/swb_dl_hdlc.v | 184 | 176 | 95.7 |
| rtl/swb_fixq.v | 27 | 21 | 77.8 |
| rtl/swb_host.v | 361 | 307 | 85.0 |
| rtl/swb_host_log.v | 22 | 19 | 86.4 |
| rtl/swb_link.v | 260 | 243 | 93.5 |
| rtl/swb_link_io.v | 16 | 16 | 100.0 |
| rtl/swb_link_rx.v | 80 | 72 | 90.0 |
| rtl/swb_link_tx.v | 53 | 53 | 100.0 |
| rtl/swb_oq.v | 319 | 314 | 98.4 |
| rtl/swb_oq_ram.v | 4 | 4 | 100.0 |
| rtl/swb_pipe.v | 12 | 12 | 100.0 |
| rtl/swb_pipe_data.v | 9 | 9 | 100.0 |
| rtl/swb_port.v | 454 | 388 | 85.5 |
| rtl/swb_remap_policy.v | 213 | 187 | 87.8 |
| rtl/swb_sched.v | 480 | 462 | 96.2 |
| rtl/swb_sched_skid.v | 16 | 16 | 100.0 |
| rtl/swb_scrub.v | 34 | 32 | 94.1 |
| rtl/swb_slot.v | 26 | 17 | 65.4 |
| rtl/swb_spi.v | 97 | 97 | 100.0 |
| rtl/swb_sram.v | 10 | 7 | 70.0 |
| rtl/swb_sram_core.v | 9 | 9 | 100.0 |
| rtl/swb_sram_io.v | 39 | 39 | 100.0 |
| rtl/swb_top.v | 42 | 42 | 100.0 |

RTL line coverage: 92.29% (2896 of 3138 lines in 27 files), variant B
Compiled without line points (continuous assignments only): rtl/swb_dl.v rtl/swb_dl_io.v rtl/swb_sched_eq.v rtl/swb_secded_dec.v rtl/swb_secded_enc.v
16 of 16 coverage scenarios passed

## Place and route of /work/main/build/release/d074bceada/out/pnr_B_s1

Variant B, seed 1, full device.

### Utilisation

| Resource | Used | Available | % |
|---|---|---|---|
| TRELLIS_COMB | 51198 | 83640 | 61.2 |
| TRELLIS_FF | 31038 | 83640 | 37.1 |
| TRELLIS_RAMW | 495 | 10455 | 4.7 |
| DP16KD | 74 | 208 | 35.6 |
| MULT18X18D | 0 | 156 | 0.0 |
| TRELLIS_IO | 145 | 365 | 39.7 |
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
| u_host | 2486 | 1084 | 56 | 2233 | 0 | 14 | 0 | 0 | 0 | 28 | 0 | 0 |
| u_sched | 6935 | 96 | 824 | 3280 | 0 | 206 | 0 | 0 | 0 | 412 | 0 | 0 |
| u_sram | 2525 | 398 | 20 | 1363 | 0 | 5 | 72 | 12 | 60 | 10 | 0 | 0 |
| g_slot[0].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].g_link | 0 | 0 | 0 | 34 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_buffer_events | 7 | 36 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_buffer_events | 7 | 36 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_dl | 1074 | 396 | 72 | 616 | 1 | 18 | 0 | 0 | 0 | 36 | 0 | 0 |
| g_slot[7].u_dl | 1078 | 396 | 72 | 616 | 1 | 18 | 0 | 0 | 0 | 36 | 0 | 0 |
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
| g_slot[0].u_link | 651 | 318 | 0 | 584 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_link | 544 | 294 | 0 | 563 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_link | 554 | 292 | 0 | 562 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_link | 541 | 294 | 0 | 562 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_link | 516 | 292 | 0 | 562 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_link | 531 | 294 | 0 | 562 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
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
| g_slot[0].u_slot | 3398 | 906 | 156 | 2745 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[1].u_slot | 3489 | 940 | 156 | 2765 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[2].u_slot | 3495 | 940 | 156 | 2766 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[3].u_slot | 3502 | 934 | 156 | 2766 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[4].u_slot | 3498 | 934 | 156 | 2766 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[5].u_slot | 3500 | 934 | 156 | 2766 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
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
| (top and tool cells) | 27 | 0 | 0 | 51 | 0 | 0 | 73 | 50 | 0 | 0 | 4 | 0 |
| all slots, g_link | 0 | 0 | 0 | 199 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_buffer_events | 14 | 72 | 0 | 24 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_dl | 2152 | 792 | 144 | 1232 | 2 | 36 | 0 | 0 | 0 | 72 | 0 | 0 |
| all slots, u_from_sched | 0 | 0 | 0 | 36 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_from_sched_data | 0 | 0 | 0 | 54 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link | 3337 | 1784 | 0 | 3395 | 12 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link_io | 30 | 0 | 0 | 36 | 0 | 0 | 0 | 0 | 0 | 0 | 6 | 0 |
| all slots, u_read_data | 1 | 0 | 0 | 1048 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_slot | 20882 | 5588 | 936 | 16574 | 60 | 234 | 0 | 0 | 0 | 468 | 0 | 0 |
| all slots, u_to_sched | 25 | 0 | 0 | 31 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_to_sched_data | 0 | 0 | 0 | 1472 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| total | 38414 | 9814 | 1980 | 31038 | 74 | 495 | 145 | 62 | 60 | 990 | 10 | 2 |

### Clocks

| Clock | Target MHz | Fmax MHz | Margin | nextpnr constraint MHz | Result |
|---|---|---|---|---|---|
| $glbnet$clk_core | 90.0 | 105.60 | +17.3% | 90.00 | pass |
| $glbnet$clk_link | 100.0 | 118.40 | +18.4% | 100.00 | pass |
| $glbnet$clk_sram_out | 90.0 | no interior paths | | | - |
| $glbnet$spi_sck$TRELLIS_IO_IN | 20.0 | 98.29 | +391.5% | 20.00 | pass |
| clk_rx[0] | 100.0 | 169.72 | +69.7% | 100.00 | pass |
| clk_rx[1] | 100.0 | 184.84 | +84.8% | 100.00 | pass |
| clk_rx[2] | 100.0 | 171.41 | +71.4% | 100.00 | pass |
| clk_rx[3] | 100.0 | 177.81 | +77.8% | 100.00 | pass |
| clk_rx[4] | 100.0 | 175.87 | +75.9% | 100.00 | pass |
| clk_rx[5] | 100.0 | 163.56 | +63.6% | 100.00 | pass |
| g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |

### Worst path of each clock

- $glbnet$spi_sck$TRELLIS_IO_IN: 5.09 ns, 10 logic levels, 3.05 ns routing, from `u_host.u_spi.irq_sync_LUT4_A_C_TRELLIS_FF_Q.Q` to `u_host.u_spi.ack_error_capture_LUT4_B_Z_LUT4_D_Z_LUT4_Z_22_B_TRELLIS_FF_Q.DI`
- clk_rx[5]: 3.06 ns, 1 logic levels, 2.28 ns routing, from `g_slot[5].g_link.u_link.rx_stop_meta_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q` to `g_slot[5].g_link.u_link.u_rx_fifo.mem.0.0.ADA1`
- clk_rx[4]: 2.84 ns, 2 logic levels, 1.91 ns routing, from `g_slot[4].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_3.Q` to `g_slot[4].g_link.u_link.u_rx_fifo.mem.0.0.DIA11`
- clk_rx[3]: 2.81 ns, 2 logic levels, 1.88 ns routing, from `g_slot[3].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_4.Q` to `g_slot[3].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- clk_rx[2]: 2.92 ns, 2 logic levels, 1.98 ns routing, from `g_slot[2].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_5.Q` to `g_slot[2].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- clk_rx[1]: 2.70 ns, 2 logic levels, 1.77 ns routing, from `g_slot[1].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_3.Q` to `g_slot[1].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- clk_rx[0]: 2.95 ns, 2 logic levels, 2.01 ns routing, from `g_slot[0].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_8.Q` to `g_slot[0].g_link.u_link.u_rx_fifo.mem.0.0.DIA10`
- $glbnet$clk_link: 8.45 ns, 12 logic levels, 5.75 ns routing, from `g_slot[2].g_link.u_link.quiet_TRELLIS_FF_Q_4.Q` to `g_slot[2].g_link.u_link.rx_reset_TRELLIS_FF_Q.M`
- $glbnet$clk_core: 9.47 ns, 28 logic levels, 6.30 ns routing, from `u_host.dl_length_q_TRELLIS_FF_Q_27.Q` to `g_slot[7].g_downlink.u_dl.u_dma.parse_TRELLIS_FF_Q_3.DI`

### Hold

nextpnr reports no hold violation. It checks hold inside each clock and between clocks that share a driver, and prints the section only when it finds one.

### Paths between clocks

| From | To | Max delay ns |
|---|---|---|
| <async> | posedge $glbnet$clk_core | 5.88 |
| <async> | posedge $glbnet$clk_link | 5.81 |
| <async> | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 5.55 |
| <async> | negedge $glbnet$spi_sck$TRELLIS_IO_IN | 4.49 |
| <async> | posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.00 |
| <async> | negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.02 |
| <async> | posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.05 |
| <async> | negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.87 |
| <async> | posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.11 |
| <async> | negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.11 |
| <async> | posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.81 |
| <async> | negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.45 |
| <async> | posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.99 |
| <async> | negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.96 |
| <async> | posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.02 |
| <async> | negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.22 |
| posedge $glbnet$clk_core | <async> | 4.80 |
| posedge $glbnet$clk_core | posedge $glbnet$clk_link | 1.40 |
| posedge $glbnet$clk_core | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 2.37 |
| posedge $glbnet$clk_core | posedge clk_rx[0] | 1.37 |
| posedge $glbnet$clk_core | posedge clk_rx[1] | 1.02 |
| posedge $glbnet$clk_core | posedge clk_rx[2] | 1.21 |
| posedge $glbnet$clk_core | posedge clk_rx[3] | 0.94 |
| posedge $glbnet$clk_core | posedge clk_rx[4] | 1.06 |
| posedge $glbnet$clk_core | posedge clk_rx[5] | 1.61 |
| posedge $glbnet$clk_link | posedge $glbnet$clk_core | 1.62 |
| posedge $glbnet$clk_link | posedge clk_rx[0] | 1.32 |
| posedge $glbnet$clk_link | posedge clk_rx[1] | 1.36 |
| posedge $glbnet$clk_link | posedge clk_rx[2] | 1.15 |
| posedge $glbnet$clk_link | posedge clk_rx[3] | 1.18 |
| posedge $glbnet$clk_link | posedge clk_rx[4] | 1.62 |
| posedge $glbnet$clk_link | posedge clk_rx[5] | 1.59 |
| posedge $glbnet$spi_sck$TRELLIS_IO_IN | posedge $glbnet$clk_core | 1.33 |
| posedge clk_rx[0] | posedge $glbnet$clk_core | 1.14 |
| posedge clk_rx[0] | posedge $glbnet$clk_link | 1.36 |
| negedge clk_rx[0] | posedge $glbnet$clk_link | 0.92 |
| posedge clk_rx[1] | posedge $glbnet$clk_core | 1.29 |
| posedge clk_rx[1] | posedge $glbnet$clk_link | 1.19 |
| negedge clk_rx[1] | posedge $glbnet$clk_link | 0.77 |
| posedge clk_rx[2] | posedge $glbnet$clk_core | 1.13 |
| posedge clk_rx[2] | posedge $glbnet$clk_link | 1.17 |
| negedge clk_rx[2] | posedge $glbnet$clk_link | 0.76 |
| posedge clk_rx[3] | posedge $glbnet$clk_core | 1.02 |
| posedge clk_rx[3] | posedge $glbnet$clk_link | 1.19 |
| negedge clk_rx[3] | posedge $glbnet$clk_link | 0.79 |
| posedge clk_rx[4] | posedge $glbnet$clk_core | 0.96 |
| posedge clk_rx[4] | posedge $glbnet$clk_link | 1.33 |
| negedge clk_rx[4] | posedge $glbnet$clk_link | 0.79 |
| posedge clk_rx[5] | posedge $glbnet$clk_core | 1.16 |
| posedge clk_rx[5] | posedge $glbnet$clk_link | 1.37 |
| negedge clk_rx[5] | posedge $glbnet$clk_link | 1.36 |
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
| negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[5] | 1.46 |

Result: pass, every clock meets its target and no hold violation is reported.

## Place and route of /work/main/build/release/d074bceada/out/pnr_B_s2

Variant B, seed 2, full device.

### Utilisation

| Resource | Used | Available | % |
|---|---|---|---|
| TRELLIS_COMB | 51198 | 83640 | 61.2 |
| TRELLIS_FF | 31038 | 83640 | 37.1 |
| TRELLIS_RAMW | 495 | 10455 | 4.7 |
| DP16KD | 74 | 208 | 35.6 |
| MULT18X18D | 0 | 156 | 0.0 |
| TRELLIS_IO | 145 | 365 | 39.7 |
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
| u_host | 2486 | 1084 | 56 | 2233 | 0 | 14 | 0 | 0 | 0 | 28 | 0 | 0 |
| u_sched | 6935 | 96 | 824 | 3280 | 0 | 206 | 0 | 0 | 0 | 412 | 0 | 0 |
| u_sram | 2525 | 398 | 20 | 1363 | 0 | 5 | 72 | 12 | 60 | 10 | 0 | 0 |
| g_slot[0].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].g_link | 0 | 0 | 0 | 34 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_buffer_events | 7 | 36 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_buffer_events | 7 | 36 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_dl | 1074 | 396 | 72 | 616 | 1 | 18 | 0 | 0 | 0 | 36 | 0 | 0 |
| g_slot[7].u_dl | 1078 | 396 | 72 | 616 | 1 | 18 | 0 | 0 | 0 | 36 | 0 | 0 |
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
| g_slot[0].u_link | 651 | 318 | 0 | 584 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_link | 544 | 294 | 0 | 563 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_link | 554 | 292 | 0 | 562 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_link | 541 | 294 | 0 | 562 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_link | 516 | 292 | 0 | 562 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_link | 531 | 294 | 0 | 562 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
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
| g_slot[0].u_slot | 3398 | 906 | 156 | 2745 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[1].u_slot | 3489 | 940 | 156 | 2765 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[2].u_slot | 3495 | 940 | 156 | 2766 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[3].u_slot | 3502 | 934 | 156 | 2766 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[4].u_slot | 3498 | 934 | 156 | 2766 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[5].u_slot | 3500 | 934 | 156 | 2766 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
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
| (top and tool cells) | 27 | 0 | 0 | 51 | 0 | 0 | 73 | 50 | 0 | 0 | 4 | 0 |
| all slots, g_link | 0 | 0 | 0 | 199 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_buffer_events | 14 | 72 | 0 | 24 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_dl | 2152 | 792 | 144 | 1232 | 2 | 36 | 0 | 0 | 0 | 72 | 0 | 0 |
| all slots, u_from_sched | 0 | 0 | 0 | 36 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_from_sched_data | 0 | 0 | 0 | 54 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link | 3337 | 1784 | 0 | 3395 | 12 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link_io | 30 | 0 | 0 | 36 | 0 | 0 | 0 | 0 | 0 | 0 | 6 | 0 |
| all slots, u_read_data | 1 | 0 | 0 | 1048 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_slot | 20882 | 5588 | 936 | 16574 | 60 | 234 | 0 | 0 | 0 | 468 | 0 | 0 |
| all slots, u_to_sched | 25 | 0 | 0 | 31 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_to_sched_data | 0 | 0 | 0 | 1472 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| total | 38414 | 9814 | 1980 | 31038 | 74 | 495 | 145 | 62 | 60 | 990 | 10 | 2 |

### Clocks

| Clock | Target MHz | Fmax MHz | Margin | nextpnr constraint MHz | Result |
|---|---|---|---|---|---|
| $glbnet$clk_core | 90.0 | 97.61 | +8.5% | 90.00 | pass |
| $glbnet$clk_link | 100.0 | 119.02 | +19.0% | 100.00 | pass |
| $glbnet$clk_sram_out | 90.0 | no interior paths | | | - |
| $glbnet$spi_sck$TRELLIS_IO_IN | 20.0 | 84.30 | +321.5% | 20.00 | pass |
| clk_rx[0] | 100.0 | 185.25 | +85.2% | 100.00 | pass |
| clk_rx[1] | 100.0 | 186.92 | +86.9% | 100.00 | pass |
| clk_rx[2] | 100.0 | 160.67 | +60.7% | 100.00 | pass |
| clk_rx[3] | 100.0 | 165.07 | +65.1% | 100.00 | pass |
| clk_rx[4] | 100.0 | 179.21 | +79.2% | 100.00 | pass |
| clk_rx[5] | 100.0 | 165.51 | +65.5% | 100.00 | pass |
| g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |

### Worst path of each clock

- $glbnet$spi_sck$TRELLIS_IO_IN: 5.93 ns, 11 logic levels, 3.88 ns routing, from `u_host.u_spi.irq_sync_LUT4_A_C_TRELLIS_FF_Q.Q` to `u_host.u_spi.ack_error_capture_LUT4_B_Z_LUT4_D_Z_LUT4_Z_29_B_TRELLIS_FF_Q.DI`
- clk_rx[5]: 3.02 ns, 2 logic levels, 2.09 ns routing, from `g_slot[5].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_5.Q` to `g_slot[5].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- clk_rx[4]: 2.79 ns, 2 logic levels, 1.86 ns routing, from `g_slot[4].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_4.Q` to `g_slot[4].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- clk_rx[3]: 3.03 ns, 2 logic levels, 2.09 ns routing, from `g_slot[3].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q.Q` to `g_slot[3].g_link.u_link.u_rx_fifo.mem.0.0.DIA12`
- clk_rx[2]: 3.11 ns, 2 logic levels, 2.18 ns routing, from `g_slot[2].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_3.Q` to `g_slot[2].g_link.u_link.u_rx_fifo.mem.0.0.DIA11`
- clk_rx[1]: 2.68 ns, 2 logic levels, 1.74 ns routing, from `g_slot[1].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_5.Q` to `g_slot[1].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- clk_rx[0]: 2.70 ns, 2 logic levels, 1.77 ns routing, from `g_slot[0].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_5.Q` to `g_slot[0].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- $glbnet$clk_link: 8.40 ns, 9 logic levels, 6.06 ns routing, from `g_slot[5].g_link.u_link.u_tx_fifo.rd_data_TRELLIS_FF_Q_1.Q` to `g_slot[5].g_link.u_link.txq_char_TRELLIS_FF_Q_5.DI`
- $glbnet$clk_core: 10.25 ns, 9 logic levels, 8.23 ns routing, from `u_sched.pipe_ent[6]_TRELLIS_FF_Q_2.Q` to `u_sched.wc_err_TRELLIS_FF_Q_1.DI`

### Hold

nextpnr reports no hold violation. It checks hold inside each clock and between clocks that share a driver, and prints the section only when it finds one.

### Paths between clocks

| From | To | Max delay ns |
|---|---|---|
| <async> | posedge $glbnet$clk_core | 6.19 |
| <async> | posedge $glbnet$clk_link | 6.50 |
| <async> | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 5.30 |
| <async> | negedge $glbnet$spi_sck$TRELLIS_IO_IN | 4.41 |
| <async> | posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.64 |
| <async> | negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.15 |
| <async> | posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.22 |
| <async> | negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.02 |
| <async> | posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.11 |
| <async> | negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.11 |
| <async> | posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.72 |
| <async> | negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.45 |
| <async> | posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.59 |
| <async> | negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.84 |
| <async> | posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.88 |
| <async> | negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.22 |
| posedge $glbnet$clk_core | <async> | 4.41 |
| posedge $glbnet$clk_core | posedge $glbnet$clk_link | 1.66 |
| posedge $glbnet$clk_core | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 2.18 |
| posedge $glbnet$clk_core | posedge clk_rx[0] | 1.35 |
| posedge $glbnet$clk_core | posedge clk_rx[1] | 1.17 |
| posedge $glbnet$clk_core | posedge clk_rx[2] | 1.38 |
| posedge $glbnet$clk_core | posedge clk_rx[3] | 0.96 |
| posedge $glbnet$clk_core | posedge clk_rx[4] | 1.35 |
| posedge $glbnet$clk_core | posedge clk_rx[5] | 1.40 |
| posedge $glbnet$clk_link | posedge $glbnet$clk_core | 1.55 |
| posedge $glbnet$clk_link | posedge clk_rx[0] | 1.21 |
| posedge $glbnet$clk_link | posedge clk_rx[1] | 1.16 |
| posedge $glbnet$clk_link | posedge clk_rx[2] | 1.15 |
| posedge $glbnet$clk_link | posedge clk_rx[3] | 1.40 |
| posedge $glbnet$clk_link | posedge clk_rx[4] | 1.46 |
| posedge $glbnet$clk_link | posedge clk_rx[5] | 1.61 |
| posedge $glbnet$spi_sck$TRELLIS_IO_IN | posedge $glbnet$clk_core | 1.23 |
| posedge clk_rx[0] | posedge $glbnet$clk_core | 0.95 |
| posedge clk_rx[0] | posedge $glbnet$clk_link | 1.41 |
| negedge clk_rx[0] | posedge $glbnet$clk_link | 0.76 |
| posedge clk_rx[1] | posedge $glbnet$clk_core | 0.96 |
| posedge clk_rx[1] | posedge $glbnet$clk_link | 1.33 |
| negedge clk_rx[1] | posedge $glbnet$clk_link | 1.15 |
| posedge clk_rx[2] | posedge $glbnet$clk_core | 1.19 |
| posedge clk_rx[2] | posedge $glbnet$clk_link | 1.45 |
| negedge clk_rx[2] | posedge $glbnet$clk_link | 0.91 |
| posedge clk_rx[3] | posedge $glbnet$clk_core | 0.95 |
| posedge clk_rx[3] | posedge $glbnet$clk_link | 1.13 |
| negedge clk_rx[3] | posedge $glbnet$clk_link | 0.94 |
| posedge clk_rx[4] | posedge $glbnet$clk_core | 1.12 |
| posedge clk_rx[4] | posedge $glbnet$clk_link | 1.62 |
| negedge clk_rx[4] | posedge $glbnet$clk_link | 1.06 |
| posedge clk_rx[5] | posedge $glbnet$clk_core | 1.20 |
| posedge clk_rx[5] | posedge $glbnet$clk_link | 1.90 |
| negedge clk_rx[5] | posedge $glbnet$clk_link | 1.36 |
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

## Place and route of /work/main/build/release/d074bceada/out/pnr_B_s3

Variant B, seed 3, full device.

### Utilisation

| Resource | Used | Available | % |
|---|---|---|---|
| TRELLIS_COMB | 51198 | 83640 | 61.2 |
| TRELLIS_FF | 31038 | 83640 | 37.1 |
| TRELLIS_RAMW | 495 | 10455 | 4.7 |
| DP16KD | 74 | 208 | 35.6 |
| MULT18X18D | 0 | 156 | 0.0 |
| TRELLIS_IO | 145 | 365 | 39.7 |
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
| u_host | 2486 | 1084 | 56 | 2233 | 0 | 14 | 0 | 0 | 0 | 28 | 0 | 0 |
| u_sched | 6935 | 96 | 824 | 3280 | 0 | 206 | 0 | 0 | 0 | 412 | 0 | 0 |
| u_sram | 2525 | 398 | 20 | 1363 | 0 | 5 | 72 | 12 | 60 | 10 | 0 | 0 |
| g_slot[0].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].g_link | 0 | 0 | 0 | 34 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_buffer_events | 7 | 36 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_buffer_events | 7 | 36 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_dl | 1074 | 396 | 72 | 616 | 1 | 18 | 0 | 0 | 0 | 36 | 0 | 0 |
| g_slot[7].u_dl | 1078 | 396 | 72 | 616 | 1 | 18 | 0 | 0 | 0 | 36 | 0 | 0 |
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
| g_slot[0].u_link | 651 | 318 | 0 | 584 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_link | 544 | 294 | 0 | 563 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_link | 554 | 292 | 0 | 562 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_link | 541 | 294 | 0 | 562 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_link | 516 | 292 | 0 | 562 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_link | 531 | 294 | 0 | 562 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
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
| g_slot[0].u_slot | 3398 | 906 | 156 | 2745 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[1].u_slot | 3489 | 940 | 156 | 2765 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[2].u_slot | 3495 | 940 | 156 | 2766 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[3].u_slot | 3502 | 934 | 156 | 2766 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[4].u_slot | 3498 | 934 | 156 | 2766 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[5].u_slot | 3500 | 934 | 156 | 2766 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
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
| (top and tool cells) | 27 | 0 | 0 | 51 | 0 | 0 | 73 | 50 | 0 | 0 | 4 | 0 |
| all slots, g_link | 0 | 0 | 0 | 199 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_buffer_events | 14 | 72 | 0 | 24 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_dl | 2152 | 792 | 144 | 1232 | 2 | 36 | 0 | 0 | 0 | 72 | 0 | 0 |
| all slots, u_from_sched | 0 | 0 | 0 | 36 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_from_sched_data | 0 | 0 | 0 | 54 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link | 3337 | 1784 | 0 | 3395 | 12 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link_io | 30 | 0 | 0 | 36 | 0 | 0 | 0 | 0 | 0 | 0 | 6 | 0 |
| all slots, u_read_data | 1 | 0 | 0 | 1048 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_slot | 20882 | 5588 | 936 | 16574 | 60 | 234 | 0 | 0 | 0 | 468 | 0 | 0 |
| all slots, u_to_sched | 25 | 0 | 0 | 31 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_to_sched_data | 0 | 0 | 0 | 1472 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| total | 38414 | 9814 | 1980 | 31038 | 74 | 495 | 145 | 62 | 60 | 990 | 10 | 2 |

### Clocks

| Clock | Target MHz | Fmax MHz | Margin | nextpnr constraint MHz | Result |
|---|---|---|---|---|---|
| $glbnet$clk_core | 90.0 | 96.82 | +7.6% | 90.00 | pass |
| $glbnet$clk_link | 100.0 | 112.13 | +12.1% | 100.00 | pass |
| $glbnet$clk_sram_out | 90.0 | no interior paths | | | - |
| $glbnet$spi_sck$TRELLIS_IO_IN | 20.0 | 94.43 | +372.2% | 20.00 | pass |
| clk_rx[0] | 100.0 | 183.76 | +83.8% | 100.00 | pass |
| clk_rx[1] | 100.0 | 175.93 | +75.9% | 100.00 | pass |
| clk_rx[2] | 100.0 | 163.29 | +63.3% | 100.00 | pass |
| clk_rx[3] | 100.0 | 172.83 | +72.8% | 100.00 | pass |
| clk_rx[4] | 100.0 | 174.95 | +74.9% | 100.00 | pass |
| clk_rx[5] | 100.0 | 166.72 | +66.7% | 100.00 | pass |
| g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |

### Worst path of each clock

- $glbnet$spi_sck$TRELLIS_IO_IN: 5.29 ns, 3 logic levels, 4.26 ns routing, from `u_host.u_spi.ack_error_capture_LUT4_B_D_LUT4_Z_D_TRELLIS_FF_Q.Q` to `spi_miso$tr_io$IOL.TXDATA0`
- clk_rx[5]: 3.00 ns, 2 logic levels, 2.06 ns routing, from `g_slot[5].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_8.Q` to `g_slot[5].g_link.u_link.u_rx_fifo.mem.0.0.DIA10`
- clk_rx[4]: 2.86 ns, 2 logic levels, 1.92 ns routing, from `g_slot[4].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_4.Q` to `g_slot[4].g_link.u_link.u_rx_fifo.mem.0.0.DIA10`
- clk_rx[3]: 2.89 ns, 2 logic levels, 1.96 ns routing, from `g_slot[3].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_6.Q` to `g_slot[3].g_link.u_link.u_rx_fifo.mem.0.0.DIA13`
- clk_rx[2]: 3.06 ns, 2 logic levels, 2.13 ns routing, from `g_slot[2].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_6.Q` to `g_slot[2].g_link.u_link.u_rx_fifo.mem.0.0.DIA13`
- clk_rx[1]: 2.84 ns, 2 logic levels, 1.91 ns routing, from `g_slot[1].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_2.Q` to `g_slot[1].g_link.u_link.u_rx_fifo.mem.0.0.DIA13`
- clk_rx[0]: 2.72 ns, 2 logic levels, 1.79 ns routing, from `g_slot[0].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_4.Q` to `g_slot[0].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- $glbnet$clk_link: 8.92 ns, 9 logic levels, 6.90 ns routing, from `g_slot[5].g_link.u_link.rx_seen_TRELLIS_FF_Q_5.Q` to `g_slot[5].g_link.u_link.rx_reset_TRELLIS_FF_Q.CE`
- $glbnet$clk_core: 10.33 ns, 27 logic levels, 7.16 ns routing, from `u_host.dl_length_q_TRELLIS_FF_Q_28.Q` to `g_slot[7].g_downlink.u_dl.u_dma.words_left_TRELLIS_FF_Q_10.DI`

### Hold

nextpnr reports no hold violation. It checks hold inside each clock and between clocks that share a driver, and prints the section only when it finds one.

### Paths between clocks

| From | To | Max delay ns |
|---|---|---|
| <async> | posedge $glbnet$clk_core | 5.89 |
| <async> | posedge $glbnet$clk_link | 5.99 |
| <async> | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 5.38 |
| <async> | negedge $glbnet$spi_sck$TRELLIS_IO_IN | 4.25 |
| <async> | posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.64 |
| <async> | negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.99 |
| <async> | posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.02 |
| <async> | negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.88 |
| <async> | posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.10 |
| <async> | negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.10 |
| <async> | posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.72 |
| <async> | negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.45 |
| <async> | posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.01 |
| <async> | negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.30 |
| <async> | posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.88 |
| <async> | negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.05 |
| posedge $glbnet$clk_core | <async> | 4.53 |
| posedge $glbnet$clk_core | posedge $glbnet$clk_link | 1.68 |
| posedge $glbnet$clk_core | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 1.78 |
| posedge $glbnet$clk_core | posedge clk_rx[0] | 1.15 |
| posedge $glbnet$clk_core | posedge clk_rx[1] | 1.12 |
| posedge $glbnet$clk_core | posedge clk_rx[2] | 1.17 |
| posedge $glbnet$clk_core | posedge clk_rx[3] | 1.13 |
| posedge $glbnet$clk_core | posedge clk_rx[4] | 1.16 |
| posedge $glbnet$clk_core | posedge clk_rx[5] | 1.38 |
| posedge $glbnet$clk_link | posedge $glbnet$clk_core | 1.39 |
| posedge $glbnet$clk_link | posedge clk_rx[0] | 1.59 |
| posedge $glbnet$clk_link | posedge clk_rx[1] | 1.42 |
| posedge $glbnet$clk_link | posedge clk_rx[2] | 1.19 |
| posedge $glbnet$clk_link | posedge clk_rx[3] | 1.43 |
| posedge $glbnet$clk_link | posedge clk_rx[4] | 1.33 |
| posedge $glbnet$clk_link | posedge clk_rx[5] | 1.15 |
| posedge $glbnet$spi_sck$TRELLIS_IO_IN | posedge $glbnet$clk_core | 1.13 |
| posedge clk_rx[0] | posedge $glbnet$clk_core | 1.02 |
| posedge clk_rx[0] | posedge $glbnet$clk_link | 1.40 |
| negedge clk_rx[0] | posedge $glbnet$clk_link | 0.94 |
| posedge clk_rx[1] | posedge $glbnet$clk_core | 1.11 |
| posedge clk_rx[1] | posedge $glbnet$clk_link | 1.38 |
| negedge clk_rx[1] | posedge $glbnet$clk_link | 0.91 |
| posedge clk_rx[2] | posedge $glbnet$clk_core | 1.13 |
| posedge clk_rx[2] | posedge $glbnet$clk_link | 1.37 |
| negedge clk_rx[2] | posedge $glbnet$clk_link | 0.79 |
| posedge clk_rx[3] | posedge $glbnet$clk_core | 1.12 |
| posedge clk_rx[3] | posedge $glbnet$clk_link | 1.39 |
| negedge clk_rx[3] | posedge $glbnet$clk_link | 0.94 |
| posedge clk_rx[4] | posedge $glbnet$clk_core | 1.20 |
| posedge clk_rx[4] | posedge $glbnet$clk_link | 1.63 |
| negedge clk_rx[4] | posedge $glbnet$clk_link | 0.78 |
| posedge clk_rx[5] | posedge $glbnet$clk_core | 1.20 |
| posedge clk_rx[5] | posedge $glbnet$clk_link | 1.81 |
| negedge clk_rx[5] | posedge $glbnet$clk_link | 0.78 |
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

## Place and route of /work/main/build/release/d074bceada/out/pnr_B_s4

Variant B, seed 4, full device.

### Utilisation

| Resource | Used | Available | % |
|---|---|---|---|
| TRELLIS_COMB | 51198 | 83640 | 61.2 |
| TRELLIS_FF | 31038 | 83640 | 37.1 |
| TRELLIS_RAMW | 495 | 10455 | 4.7 |
| DP16KD | 74 | 208 | 35.6 |
| MULT18X18D | 0 | 156 | 0.0 |
| TRELLIS_IO | 145 | 365 | 39.7 |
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
| u_host | 2486 | 1084 | 56 | 2233 | 0 | 14 | 0 | 0 | 0 | 28 | 0 | 0 |
| u_sched | 6935 | 96 | 824 | 3280 | 0 | 206 | 0 | 0 | 0 | 412 | 0 | 0 |
| u_sram | 2525 | 398 | 20 | 1363 | 0 | 5 | 72 | 12 | 60 | 10 | 0 | 0 |
| g_slot[0].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].g_link | 0 | 0 | 0 | 34 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_buffer_events | 7 | 36 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_buffer_events | 7 | 36 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_dl | 1074 | 396 | 72 | 616 | 1 | 18 | 0 | 0 | 0 | 36 | 0 | 0 |
| g_slot[7].u_dl | 1078 | 396 | 72 | 616 | 1 | 18 | 0 | 0 | 0 | 36 | 0 | 0 |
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
| g_slot[0].u_link | 651 | 318 | 0 | 584 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_link | 544 | 294 | 0 | 563 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_link | 554 | 292 | 0 | 562 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_link | 541 | 294 | 0 | 562 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_link | 516 | 292 | 0 | 562 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_link | 531 | 294 | 0 | 562 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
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
| g_slot[0].u_slot | 3398 | 906 | 156 | 2745 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[1].u_slot | 3489 | 940 | 156 | 2765 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[2].u_slot | 3495 | 940 | 156 | 2766 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[3].u_slot | 3502 | 934 | 156 | 2766 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[4].u_slot | 3498 | 934 | 156 | 2766 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[5].u_slot | 3500 | 934 | 156 | 2766 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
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
| (top and tool cells) | 27 | 0 | 0 | 51 | 0 | 0 | 73 | 50 | 0 | 0 | 4 | 0 |
| all slots, g_link | 0 | 0 | 0 | 199 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_buffer_events | 14 | 72 | 0 | 24 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_dl | 2152 | 792 | 144 | 1232 | 2 | 36 | 0 | 0 | 0 | 72 | 0 | 0 |
| all slots, u_from_sched | 0 | 0 | 0 | 36 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_from_sched_data | 0 | 0 | 0 | 54 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link | 3337 | 1784 | 0 | 3395 | 12 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link_io | 30 | 0 | 0 | 36 | 0 | 0 | 0 | 0 | 0 | 0 | 6 | 0 |
| all slots, u_read_data | 1 | 0 | 0 | 1048 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_slot | 20882 | 5588 | 936 | 16574 | 60 | 234 | 0 | 0 | 0 | 468 | 0 | 0 |
| all slots, u_to_sched | 25 | 0 | 0 | 31 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_to_sched_data | 0 | 0 | 0 | 1472 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| total | 38414 | 9814 | 1980 | 31038 | 74 | 495 | 145 | 62 | 60 | 990 | 10 | 2 |

### Clocks

| Clock | Target MHz | Fmax MHz | Margin | nextpnr constraint MHz | Result |
|---|---|---|---|---|---|
| $glbnet$clk_core | 90.0 | 99.63 | +10.7% | 90.00 | pass |
| $glbnet$clk_link | 100.0 | 110.56 | +10.6% | 100.00 | pass |
| $glbnet$clk_sram_out | 90.0 | no interior paths | | | - |
| $glbnet$spi_sck$TRELLIS_IO_IN | 20.0 | 95.02 | +375.1% | 20.00 | pass |
| clk_rx[0] | 100.0 | 169.43 | +69.4% | 100.00 | pass |
| clk_rx[1] | 100.0 | 171.76 | +71.8% | 100.00 | pass |
| clk_rx[2] | 100.0 | 179.02 | +79.0% | 100.00 | pass |
| clk_rx[3] | 100.0 | 179.73 | +79.7% | 100.00 | pass |
| clk_rx[4] | 100.0 | 167.56 | +67.6% | 100.00 | pass |
| clk_rx[5] | 100.0 | 171.76 | +71.8% | 100.00 | pass |
| g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |

### Worst path of each clock

- $glbnet$spi_sck$TRELLIS_IO_IN: 5.26 ns, 7 logic levels, 3.32 ns routing, from `u_host.u_spi.irq_sync_LUT4_A_C_TRELLIS_FF_Q.Q` to `u_host.u_spi.ack_error_capture_LUT4_B_Z_LUT4_D_Z_LUT4_Z_28_B_TRELLIS_FF_Q.DI`
- clk_rx[5]: 2.91 ns, 2 logic levels, 1.98 ns routing, from `g_slot[5].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_6.Q` to `g_slot[5].g_link.u_link.u_rx_fifo.mem.0.0.DIA13`
- clk_rx[4]: 2.98 ns, 2 logic levels, 2.05 ns routing, from `g_slot[4].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_8.Q` to `g_slot[4].g_link.u_link.u_rx_fifo.mem.0.0.DIA13`
- clk_rx[3]: 2.78 ns, 2 logic levels, 1.85 ns routing, from `g_slot[3].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_6.Q` to `g_slot[3].g_link.u_link.u_rx_fifo.mem.0.0.DIA10`
- clk_rx[2]: 2.79 ns, 2 logic levels, 1.86 ns routing, from `g_slot[2].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q.Q` to `g_slot[2].g_link.u_link.u_rx_fifo.mem.0.0.DIA11`
- clk_rx[1]: 2.91 ns, 2 logic levels, 1.98 ns routing, from `g_slot[1].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_4.Q` to `g_slot[1].g_link.u_link.u_rx_fifo.mem.0.0.DIA10`
- clk_rx[0]: 2.95 ns, 2 logic levels, 2.02 ns routing, from `g_slot[0].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q.Q` to `g_slot[0].g_link.u_link.u_rx_fifo.mem.0.0.DIA12`
- $glbnet$clk_link: 9.05 ns, 15 logic levels, 6.42 ns routing, from `g_slot[0].g_link.u_link.quiet_TRELLIS_FF_Q_6.Q` to `g_slot[0].g_link.u_link.rx_reset_TRELLIS_FF_Q.CE`
- $glbnet$clk_core: 10.04 ns, 20 logic levels, 7.10 ns routing, from `u_host.dl_length_q_TRELLIS_FF_Q_11.Q` to `g_slot[6].g_downlink.u_dl.u_dma.words_left_TRELLIS_FF_Q_3.DI`

### Hold

nextpnr reports no hold violation. It checks hold inside each clock and between clocks that share a driver, and prints the section only when it finds one.

### Paths between clocks

| From | To | Max delay ns |
|---|---|---|
| <async> | posedge $glbnet$clk_core | 5.81 |
| <async> | posedge $glbnet$clk_link | 5.77 |
| <async> | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 5.21 |
| <async> | negedge $glbnet$spi_sck$TRELLIS_IO_IN | 4.99 |
| <async> | posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.67 |
| <async> | negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.03 |
| <async> | posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.12 |
| <async> | negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.24 |
| <async> | posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.11 |
| <async> | negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.11 |
| <async> | posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.72 |
| <async> | negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.45 |
| <async> | posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.59 |
| <async> | negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.01 |
| <async> | posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.05 |
| <async> | negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.06 |
| posedge $glbnet$clk_core | <async> | 4.54 |
| posedge $glbnet$clk_core | posedge $glbnet$clk_link | 1.61 |
| posedge $glbnet$clk_core | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 1.87 |
| posedge $glbnet$clk_core | posedge clk_rx[0] | 1.41 |
| posedge $glbnet$clk_core | posedge clk_rx[1] | 0.97 |
| posedge $glbnet$clk_core | posedge clk_rx[2] | 1.28 |
| posedge $glbnet$clk_core | posedge clk_rx[3] | 1.14 |
| posedge $glbnet$clk_core | posedge clk_rx[4] | 1.40 |
| posedge $glbnet$clk_core | posedge clk_rx[5] | 1.56 |
| posedge $glbnet$clk_link | posedge $glbnet$clk_core | 1.69 |
| posedge $glbnet$clk_link | posedge clk_rx[0] | 1.35 |
| posedge $glbnet$clk_link | posedge clk_rx[1] | 1.17 |
| posedge $glbnet$clk_link | posedge clk_rx[2] | 1.15 |
| posedge $glbnet$clk_link | posedge clk_rx[3] | 1.55 |
| posedge $glbnet$clk_link | posedge clk_rx[4] | 1.34 |
| posedge $glbnet$clk_link | posedge clk_rx[5] | 1.65 |
| posedge $glbnet$spi_sck$TRELLIS_IO_IN | posedge $glbnet$clk_core | 1.39 |
| posedge clk_rx[0] | posedge $glbnet$clk_core | 0.96 |
| posedge clk_rx[0] | posedge $glbnet$clk_link | 1.41 |
| negedge clk_rx[0] | posedge $glbnet$clk_link | 0.97 |
| posedge clk_rx[1] | posedge $glbnet$clk_core | 1.02 |
| posedge clk_rx[1] | posedge $glbnet$clk_link | 1.19 |
| negedge clk_rx[1] | posedge $glbnet$clk_link | 0.92 |
| posedge clk_rx[2] | posedge $glbnet$clk_core | 1.12 |
| posedge clk_rx[2] | posedge $glbnet$clk_link | 1.36 |
| negedge clk_rx[2] | posedge $glbnet$clk_link | 0.92 |
| posedge clk_rx[3] | posedge $glbnet$clk_core | 1.16 |
| posedge clk_rx[3] | posedge $glbnet$clk_link | 1.19 |
| negedge clk_rx[3] | posedge $glbnet$clk_link | 0.77 |
| posedge clk_rx[4] | posedge $glbnet$clk_core | 1.12 |
| posedge clk_rx[4] | posedge $glbnet$clk_link | 1.32 |
| negedge clk_rx[4] | posedge $glbnet$clk_link | 0.94 |
| posedge clk_rx[5] | posedge $glbnet$clk_core | 1.43 |
| posedge clk_rx[5] | posedge $glbnet$clk_link | 1.14 |
| negedge clk_rx[5] | posedge $glbnet$clk_link | 0.94 |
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
