# Release run of ece3b71126

Commit ece3b711264e1a58adfc74032cd1a53b3d0a7147, variants A B, seeds 1 2 3 4, built from a fresh clone by scripts/release.sh on 2026-12-22.
Tools: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0) "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1) 

| Bar | Variant A | Variant B |
|---|---|---|
| place-and-route command | pass: --seed 1 --placer static --pre-place flow/preplace.py --router router1, no allow-fail or unconstrained-IO option | pass: --seed 1 --placer static --pre-place flow/preplace.py --router router1, no allow-fail or unconstrained-IO option |
| synthesis | pass: 41962 LUT4, 96 DP16KD | pass: 35080 LUT4, 74 DP16KD |
| utilisation, committed seed | pass: seed 1: TRELLIS_COMB 56898 (68.0%), TRELLIS_FF 35456 (42.4%), DP16KD 96 (46.2%) | pass: seed 1: TRELLIS_COMB 47426 (56.7%), TRELLIS_FF 29145 (34.8%), DP16KD 74 (35.6%) |
| seed 1 clocks, MHz (clk_core 90, clk_link 100, clk_rx 100, spi_sck 20) | pass: clk_core 103.46, clk_link 114.21, clk_rx 164.58, spi_sck 95.31 | pass: clk_core 115.23, clk_link 108.21, clk_rx 162.71, spi_sck 85.68 |
| seed 1 hold | pass: no hold violation reported | pass: no hold violation reported |
| seed 1 crossings | pass: 862 endpoints, 0 failures, 94 on variant A rows | pass: 758 endpoints, 0 failures, 90 on variant B rows |
| seed 1 receive windows | pass: 8 links, worst margin 0.17 ns (link 7, hand-over hold), every link holds for G up to 3.17 ns | pass: 6 links, worst margin 0.45 ns (link 3, hand-over hold), every link holds for G up to 3.45 ns |
| seed 1 SPI pins | pass: MISO setup 3.15 hold 20.85, MOSI setup 5.47 hold 16.81, chip select setup 17.85 hold 24.02 ns | pass: MISO setup 3.15 hold 20.85, MOSI setup 4.46 hold 17.55, chip select setup 18.26 hold 23.06 ns |
| seed 1 downlink pins (dl-timing) | - | pass: downlink 0 setup 38.50 hold 38.50, downlink 1 setup 38.50 hold 38.50 ns |
| seed 1 bitstream (ecppack) | pass: 1394693 bytes | pass: 1200932 bytes |
| seed 2 clocks, MHz (clk_core 90, clk_link 100, clk_rx 100, spi_sck 20) | pass: clk_core 114.23, clk_link 119.30, clk_rx 158.63, spi_sck 92.13 | pass: clk_core 113.48, clk_link 104.69, clk_rx 162.02, spi_sck 85.62 |
| seed 2 hold | pass: no hold violation reported | pass: no hold violation reported |
| seed 2 crossings | pass: 862 endpoints, 0 failures, 94 on variant A rows | pass: 758 endpoints, 0 failures, 90 on variant B rows |
| seed 2 receive windows | pass: 8 links, worst margin 0.46 ns (link 5, window hold), every link holds for G up to 3.91 ns | pass: 6 links, worst margin 0.14 ns (link 3, window hold), every link holds for G up to 4.86 ns |
| seed 2 SPI pins | pass: MISO setup 3.15 hold 20.85, MOSI setup 5.45 hold 16.63, chip select setup 17.96 hold 23.89 ns | pass: MISO setup 3.15 hold 20.85, MOSI setup 4.93 hold 17.53, chip select setup 17.50 hold 23.25 ns |
| seed 2 downlink pins (dl-timing) | - | pass: downlink 0 setup 38.50 hold 38.50, downlink 1 setup 38.50 hold 38.50 ns |
| seed 2 bitstream (ecppack) | pass: 1391797 bytes | pass: 1201654 bytes |
| seed 3 clocks, MHz (clk_core 90, clk_link 100, clk_rx 100, spi_sck 20) | pass: clk_core 101.19, clk_link 116.29, clk_rx 162.28, spi_sck 95.80 | pass: clk_core 108.10, clk_link 109.52, clk_rx 155.76, spi_sck 88.75 |
| seed 3 hold | pass: no hold violation reported | pass: no hold violation reported |
| seed 3 crossings | pass: 862 endpoints, 0 failures, 94 on variant A rows | pass: 758 endpoints, 0 failures, 90 on variant B rows |
| seed 3 receive windows | pass: 8 links, worst margin 0.54 ns (link 7, hand-over hold), every link holds for G up to 3.54 ns | pass: 6 links, worst margin 0.63 ns (link 3, hand-over hold), every link holds for G up to 3.63 ns |
| seed 3 SPI pins | pass: MISO setup 3.15 hold 20.85, MOSI setup 5.53 hold 16.99, chip select setup 18.12 hold 23.74 ns | pass: MISO setup 3.15 hold 20.85, MOSI setup 5.08 hold 17.30, chip select setup 18.20 hold 23.23 ns |
| seed 3 downlink pins (dl-timing) | - | pass: downlink 0 setup 38.50 hold 38.50, downlink 1 setup 38.50 hold 38.50 ns |
| seed 3 bitstream (ecppack) | pass: 1392685 bytes | pass: 1201390 bytes |
| seed 4 clocks, MHz (clk_core 90, clk_link 100, clk_rx 100, spi_sck 20) | pass: clk_core 100.88, clk_link 106.46, clk_rx 164.10, spi_sck 93.39 | pass: clk_core 110.62, clk_link 112.36, clk_rx 163.03, spi_sck 82.03 |
| seed 4 hold | pass: no hold violation reported | pass: no hold violation reported |
| seed 4 crossings | pass: 862 endpoints, 0 failures, 94 on variant A rows | pass: 758 endpoints, 0 failures, 90 on variant B rows |
| seed 4 receive windows | pass: 8 links, worst margin 0.30 ns (link 7, hand-over hold), every link holds for G up to 3.30 ns | pass: 6 links, worst margin 0.44 ns (link 4, window hold), every link holds for G up to 3.58 ns |
| seed 4 SPI pins | pass: MISO setup 3.15 hold 20.85, MOSI setup 5.35 hold 16.81, chip select setup 18.27 hold 23.89 ns | pass: MISO setup 3.15 hold 20.85, MOSI setup 4.71 hold 17.20, chip select setup 17.61 hold 23.23 ns |
| seed 4 downlink pins (dl-timing) | - | pass: downlink 0 setup 38.50 hold 38.50, downlink 1 setup 38.50 hold 38.50 ns |
| seed 4 bitstream (ecppack) | pass: 1393970 bytes | pass: 1199077 bytes |
| every clock and hold on another seed | pass: met on seed 2, 3, 4 | pass: met on seed 2, 3, 4 |
| netlist smoke test | pass: 14791 checks, 0 failed (variant A, smoke seed 1, gates built with INIT_WORDS 1024 SCRUB_INTERVAL 64) | **FAIL**: FAIL netlist: checker failed: FAIL /var/cache/comfrey-swb/build/release/ece3b71126/out/signoff/netlist_B/smoke/gates: 14756 passed, 1 failed (see /var/cache/com |
| four-state run (Icarus) | pass: smoke, 14791 checks, no unknown control output after 30 us, 162 s | pass: dl_block, 14761 checks, no unknown control output after 30 us, 428 s |
| line coverage of the compiled RTL | pass: 96.17% (2183 of 2270 lines in 24 files) against 90%, 16 of 16 scenarios passed | pass: 93.76% (2554 of 2724 lines in 26 files) against 90%, 16 of 16 scenarios passed |
| full-length smoke | pass: 88393 checks, 19 s | - |
| full-length traffic | pass: 2044679 checks, 276 s | - |
| full-length flag | pass: 403333 checks, 254 s | - |
| full-length same_word | pass: 44704 checks, 24 s | - |
| full-length read_clear | pass: 262771 checks, 109 s | - |
| full-length drop | pass: 629987 checks, 161 s | - |
| full-length flips | pass: 59285 checks, 107 s | - |
| full-length flip_merge | pass: 20207 checks, 35 s | - |
| full-length errors | pass: 41783 checks, 21 s | - |
| full-length resets | pass: 266810 checks, 32 s | - |
| full-length reset_device | pass: 228661 checks, 38 s | - |
| full-length reset_pll1 | pass: 222286 checks, 34 s | - |
| full-length reset_pll2 | pass: 224832 checks, 34 s | - |
| full-length reset_link | pass: 225904 checks, 33 s | - |
| full-length reset_slot | pass: 225064 checks, 31 s | - |
| full-length sram_stuck | pass: 19079 checks, 16 s | - |
| full-length dl_block | - | pass: 67210 checks, 102 s |
| full-length dl_stop | - | pass: 30107 checks, 79 s |
| full-length dl_error | - | pass: 35808 checks, 34 s |
| full-length dl_frames | - | pass: 88897 checks, 85 s |
| full-length dl_wrap | - | pass: 27503 checks, 15 s |
| full-length dl_stop_phase | - | pass: 34998 checks, 30 s |
| full-length dl_stop_first | - | pass: 27725 checks, 15 s |
| full-length dl_irq | - | pass: 35790 checks, 33 s |
| full-length dl_format | - | pass: 67931 checks, 49 s |
| full-length dl_uncorrectable | - | pass: 33056 checks, 29 s |
| full-length dl_underrun | - | pass: 31442 checks, 38 s |
| full-length dl_refused | - | pass: 28203 checks, 20 s |
| full-length dl_reset_link | - | pass: 154577 checks, 28 s |
| full-length dl_reset_core | - | pass: 153958 checks, 26 s |
| full-length dl_reset_device | - | pass: 136272 checks, 23 s |
| full-length dl_order | - | pass: 79810 checks, 100 s |
| full-load runs | pass: 37 runs passed, 0 failed | pass: 3 runs passed, 0 failed |
| full load: rate share, whole window and any 100 us | pass: 99.74 % against >= 98 (load_hold-s1-verilator, link 3 return) | pass: 99.95 % against >= 98 (load_b-s1-verilator, link 1 return) |
| full load: credit stall | pass: 0.00 us against <= 2 (load-s1-verilator, link 0) | pass: 0.00 us against <= 2 (load_b-s1-verilator, link 0) |
| full load: first reply character | pass: 12.35 us against <= 40 (load_w12-s1-verilator, link 5) | pass: 5.58 us against <= 40 (load_b_drop-s1-verilator, link 0) |
| full load: other links' stall at a drop | pass: 0.07 us against <= 50 (load_drop-s1-verilator, link 1) | pass: 0.07 us against <= 50 (load_b_drop-s1-verilator, link 1) |
| full load: link back in Run after a drop | pass: 21.40 us against <= 40 (load_drop-s1-verilator, link 0 at 1381 us) | pass: 21.40 us against <= 40 (load_b_drop-s1-verilator, link 0 at 1449 us) |
| full load: SRAM bus busy | pass: 59.90 % against <= 70 (load_long-s1-verilator, SRAM bus) | pass: 43.30 % against <= 70 (load_b_flips-s1-verilator, SRAM bus) |
| full load: write reply | pass: 12.35 us against <= 34 (load_w12-s1-verilator, link 5), load_w12 12.35 us | pass: 5.58 us against <= 34 (load_b_drop-s1-verilator, link 0), no load_w12 run |
| full load: gap between downlink frames | - | pass: 22.40 us against <= 50 (load_b-s1-verilator, downlink 0) |
| full load: every other bar of bars.txt | pass: 97 rows in 37 runs, 0 missed | pass: 28 rows in 3 runs, 0 missed |
| slowed copies miss the rate bars | pass: grant8 missed credit_stall 395.18 us (link 1), rate_share 26.85 % (link 1 return), rate_share_100us 0.00 % (link 0 forward), reply_latency 93.21 us (link 1), write_reply_latency 93.21 us (link 1); stream8 missed no bar | pass: grant8 missed credit_stall 320.21 us (link 0), dl_gap 60.00 us (downlink 0), rate_share 35.74 % (link 1 return), rate_share_100us 0.00 % (link 2 forward), reply_latency 77.71 us (link 3), write_reply_latency 77.71 us (link 3); stream8 missed no bar |

Shared by both images:

| Bar | Result | Figure |
|---|---|---|
| pins and I/O standards (constraints-check) | pass | 177 pins checked, 0 errors |
| full-size initialisation (sram-full) | pass | 1048576 words in 58.254 ms, 0 words not zero |
| full-size scrub pass (sram-full) | pass | 1048576 words in 2.982 s against 10 s, 4096 corrected, 4096 written back, 1024 uncorrectable reported |
| seed 1 shell of A against B (shell-check) | **FAIL** | 492 items compared, 1 differences |
| seed 2 shell of A against B (shell-check) | pass | 492 items compared, 0 differences |
| seed 3 shell of A against B (shell-check) | pass | 492 items compared, 0 differences |
| seed 4 shell of A against B (shell-check) | pass | 492 items compared, 0 differences |

2 bars are missed or have no figure.

Logs are in build/release/ece3b71126/logs.

## Variant A load-s1-verilator

Figure                          Where               Value  Unit         Bar      Result
load_window                     all rate links       1240  us           >= 1000  pass
rate                            link 0 forward      190.4  Mb/s
rate_share                      link 0 forward     100.00  %            >= 98    pass
rate_share_100us                link 0 forward      99.96  %            >= 98    pass
rate                            link 0 return       190.4  Mb/s
rate_share                      link 0 return      100.00  %            >= 98    pass
rate_share_100us                link 0 return       99.95  %            >= 98    pass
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
rate_share_100us                link 4 return       99.95  %            >= 98    pass
rate                            link 5 forward      190.4  Mb/s
rate_share                      link 5 forward     100.00  %            >= 98    pass
rate_share_100us                link 5 forward      99.95  %            >= 98    pass
rate                            link 5 return       190.5  Mb/s
rate_share                      link 5 return      100.00  %            >= 98    pass
rate_share_100us                link 5 return       99.96  %            >= 98    pass
rate                            link 6 forward      190.5  Mb/s
rate_share                      link 6 forward     100.01  %            >= 98    pass
rate_share_100us                link 6 forward      99.96  %            >= 98    pass
rate                            link 6 return       190.4  Mb/s
rate_share                      link 6 return      100.00  %            >= 98    pass
rate_share_100us                link 6 return       99.95  %            >= 98    pass
rate                            link 7 forward      190.4  Mb/s
rate_share                      link 7 forward     100.00  %            >= 98    pass
rate_share_100us                link 7 forward      99.96  %            >= 98    pass
rate                            link 7 return       190.4  Mb/s
rate_share                      link 7 return      100.00  %            >= 98    pass
rate_share_100us                link 7 return       99.96  %            >= 98    pass
credit_stall                    link 0               0.00  us           <= 2     pass
reply_gap                       link 0               0.07  us           <= 2     pass
reply_latency                   link 0               1.83  us           <= 40    pass
write_reply_latency             link 0               0.07  us           <= 34    pass
write_reply_from_command        link 0             101.22  us
credit_stall                    link 1               0.00  us           <= 2     pass
reply_gap                       link 1               0.07  us           <= 2     pass
reply_latency                   link 1               1.88  us           <= 40    pass
write_reply_latency             link 1               0.33  us           <= 34    pass
write_reply_from_command        link 1             107.34  us
credit_stall                    link 2               0.00  us           <= 2     pass
reply_gap                       link 2               0.07  us           <= 2     pass
reply_latency                   link 2               1.83  us           <= 40    pass
write_reply_latency             link 2               0.07  us           <= 34    pass
write_reply_from_command        link 2              95.54  us
credit_stall                    link 3               0.00  us           <= 2     pass
reply_gap                       link 3               0.07  us           <= 2     pass
reply_latency                   link 3               1.83  us           <= 40    pass
write_reply_latency             link 3               0.07  us           <= 34    pass
write_reply_from_command        link 3             109.15  us
credit_stall                    link 4               0.00  us           <= 2     pass
reply_gap                       link 4               0.07  us           <= 2     pass
reply_latency                   link 4               1.83  us           <= 40    pass
write_reply_latency             link 4               0.07  us           <= 34    pass
write_reply_from_command        link 4              98.28  us
credit_stall                    link 5               0.00  us           <= 2     pass
reply_gap                       link 5               0.07  us           <= 2     pass
reply_latency                   link 5               1.13  us           <= 40    pass
write_reply_latency             link 5               0.07  us           <= 34    pass
write_reply_from_command        link 5             103.16  us
credit_stall                    link 6               0.00  us           <= 2     pass
reply_gap                       link 6               0.07  us           <= 2     pass
reply_latency                   link 6               1.94  us           <= 40    pass
write_reply_latency             link 6               0.07  us           <= 34    pass
write_reply_from_command        link 6              97.97  us
credit_stall                    link 7               0.00  us           <= 2     pass
reply_gap                       link 7               0.07  us           <= 2     pass
reply_latency                   link 7               1.98  us           <= 40    pass
write_reply_latency             link 7               0.07  us           <= 34    pass
write_reply_from_command        link 7              97.47  us
write_reply_worst               all links            0.33  us
write_reply_worst_from_command  all links          109.15  us
bus                             read                 20.4  % of cycles
bus                             write                 0.2  % of cycles
bus                             read-modify-write    34.4  % of cycles
bus                             scrub                 1.6  % of cycles
bus                             fix                   0.0  % of cycles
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
rate_share_100us                link 0 forward      99.96  %            >= 98    pass
rate                            link 0 return       190.4  Mb/s
rate_share                      link 0 return      100.00  %            >= 98    pass
rate_share_100us                link 0 return       99.95  %            >= 98    pass
rate                            link 1 forward      190.5  Mb/s
rate_share                      link 1 forward     100.01  %            >= 98    pass
rate_share_100us                link 1 forward      99.97  %            >= 98    pass
rate                            link 1 return       190.5  Mb/s
rate_share                      link 1 return      100.00  %            >= 98    pass
rate_share_100us                link 1 return       99.96  %            >= 98    pass
rate                            link 2 forward      190.4  Mb/s
rate_share                      link 2 forward      99.99  %            >= 98    pass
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
rate_share                      link 4 forward     100.00  %            >= 98    pass
rate_share_100us                link 4 forward      99.95  %            >= 98    pass
rate                            link 4 return       190.5  Mb/s
rate_share                      link 4 return      100.00  %            >= 98    pass
rate_share_100us                link 4 return       99.95  %            >= 98    pass
rate                            link 5 forward      190.4  Mb/s
rate_share                      link 5 forward     100.00  %            >= 98    pass
rate_share_100us                link 5 forward      99.95  %            >= 98    pass
rate                            link 5 return       190.5  Mb/s
rate_share                      link 5 return      100.00  %            >= 98    pass
rate_share_100us                link 5 return       99.95  %            >= 98    pass
rate                            link 6 forward      190.5  Mb/s
rate_share                      link 6 forward     100.01  %            >= 98    pass
rate_share_100us                link 6 forward      99.96  %            >= 98    pass
rate                            link 6 return       190.4  Mb/s
rate_share                      link 6 return      100.00  %            >= 98    pass
rate_share_100us                link 6 return       99.95  %            >= 98    pass
rate                            link 7 forward      190.4  Mb/s
rate_share                      link 7 forward     100.00  %            >= 98    pass
rate_share_100us                link 7 forward      99.96  %            >= 98    pass
rate                            link 7 return       190.4  Mb/s
rate_share                      link 7 return      100.00  %            >= 98    pass
rate_share_100us                link 7 return       99.96  %            >= 98    pass
credit_stall                    link 0               0.00  us           <= 2     pass
reply_gap                       link 0               0.07  us           <= 2     pass
reply_latency                   link 0               1.79  us           <= 40    pass
write_reply_latency             link 0               0.07  us           <= 34    pass
write_reply_from_command        link 0             101.16  us
credit_stall                    link 1               0.00  us           <= 2     pass
reply_gap                       link 1               0.07  us           <= 2     pass
reply_latency                   link 1               1.83  us           <= 40    pass
write_reply_latency             link 1               0.33  us           <= 34    pass
write_reply_from_command        link 1             107.28  us
credit_stall                    link 2               0.00  us           <= 2     pass
reply_gap                       link 2               0.07  us           <= 2     pass
reply_latency                   link 2               1.79  us           <= 40    pass
write_reply_latency             link 2               0.07  us           <= 34    pass
write_reply_from_command        link 2              95.50  us
credit_stall                    link 3               0.00  us           <= 2     pass
reply_gap                       link 3               0.07  us           <= 2     pass
reply_latency                   link 3               1.79  us           <= 40    pass
write_reply_latency             link 3               0.07  us           <= 34    pass
write_reply_from_command        link 3             109.09  us
credit_stall                    link 4               0.00  us           <= 2     pass
reply_gap                       link 4               0.07  us           <= 2     pass
reply_latency                   link 4               1.83  us           <= 40    pass
write_reply_latency             link 4               0.07  us           <= 34    pass
write_reply_from_command        link 4              98.28  us
credit_stall                    link 5               0.00  us           <= 2     pass
reply_gap                       link 5               0.07  us           <= 2     pass
reply_latency                   link 5               1.05  us           <= 40    pass
write_reply_latency             link 5               0.07  us           <= 34    pass
write_reply_from_command        link 5             103.06  us
credit_stall                    link 6               0.00  us           <= 2     pass
reply_gap                       link 6               0.07  us           <= 2     pass
reply_latency                   link 6               1.94  us           <= 40    pass
write_reply_latency             link 6               0.07  us           <= 34    pass
write_reply_from_command        link 6              97.97  us
credit_stall                    link 7               0.00  us           <= 2     pass
reply_gap                       link 7               0.07  us           <= 2     pass
reply_latency                   link 7               1.94  us           <= 40    pass
write_reply_latency             link 7               0.07  us           <= 34    pass
write_reply_from_command        link 7              97.41  us
write_reply_worst               all links            0.33  us
write_reply_worst_from_command  all links          109.09  us
bus                             read                 20.4  % of cycles
bus                             write                 0.2  % of cycles
bus                             read-modify-write    34.4  % of cycles
bus                             scrub                 0.4  % of cycles
bus                             fix                   0.0  % of cycles
grants                          fix queue               0  per ms
grants                          mailbox                 0  per ms
bus                             idle                 44.6  % of cycles
bus_busy                        SRAM bus             55.4  %            <= 70    pass
scrub_interval                  scrubber              261  cycles       <= 271   pass
scrub_pass                      scrubber             2.98  s            <= 10    pass

## Variant A load_drop-s1-verilator

Figure                          Where                   Value  Unit          Bar                   Result
load_window                     all rate links           1657  us            >= 1000               pass
rate                            link 1 forward          190.5  Mb/s
rate_share                      link 1 forward         100.01  %             >= 98                 pass
rate_share_100us                link 1 forward          99.96  %             >= 98                 pass
rate                            link 1 return           190.4  Mb/s
rate_share                      link 1 return          100.00  %             >= 98                 pass
rate_share_100us                link 1 return           99.96  %             >= 98                 pass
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
rate_share_100us                link 4 return           99.96  %             >= 98                 pass
rate                            link 5 forward          190.4  Mb/s
rate_share                      link 5 forward         100.00  %             >= 98                 pass
rate_share_100us                link 5 forward          99.95  %             >= 98                 pass
rate                            link 5 return           190.5  Mb/s
rate_share                      link 5 return          100.00  %             >= 98                 pass
rate_share_100us                link 5 return           99.96  %             >= 98                 pass
rate                            link 6 forward          190.5  Mb/s
rate_share                      link 6 forward         100.01  %             >= 98                 pass
rate_share_100us                link 6 forward          99.96  %             >= 98                 pass
rate                            link 6 return           190.4  Mb/s
rate_share                      link 6 return          100.00  %             >= 98                 pass
rate_share_100us                link 6 return           99.96  %             >= 98                 pass
rate                            link 7 forward          190.4  Mb/s
rate_share                      link 7 forward         100.00  %             >= 98                 pass
rate_share_100us                link 7 forward          99.96  %             >= 98                 pass
rate                            link 7 return           190.4  Mb/s
rate_share                      link 7 return          100.00  %             >= 98                 pass
rate_share_100us                link 7 return           99.96  %             >= 98                 pass
credit_stall                    link 0 (dropped)         0.00  us
reply_latency                   link 0                   6.29  us            <= 40                 pass
write_reply_latency             link 0                   6.29  us            <= 34                 pass
write_reply_from_command        link 0                  83.21  us
credit_stall                    link 1                   0.00  us            <= 2                  pass
other_link_stall                link 1                   0.07  us            <= 50                 pass
reply_gap                       link 1                   0.07  us            <= 2                  pass
reply_latency                   link 1                   1.25  us            <= 40                 pass
write_reply_latency             link 1                   0.07  us            <= 34                 pass
write_reply_from_command        link 1                 107.92  us
credit_stall                    link 2                   0.00  us            <= 2                  pass
other_link_stall                link 2                   0.07  us            <= 50                 pass
reply_gap                       link 2                   0.07  us            <= 2                  pass
reply_latency                   link 2                   1.87  us            <= 40                 pass
write_reply_latency             link 2                   0.07  us            <= 34                 pass
write_reply_from_command        link 2                 111.02  us
credit_stall                    link 3                   0.00  us            <= 2                  pass
other_link_stall                link 3                   0.07  us            <= 50                 pass
reply_gap                       link 3                   0.07  us            <= 2                  pass
reply_latency                   link 3                   0.80  us            <= 40                 pass
write_reply_latency             link 3                   0.61  us            <= 34                 pass
write_reply_from_command        link 3                 104.49  us
credit_stall                    link 4                   0.00  us            <= 2                  pass
other_link_stall                link 4                   0.07  us            <= 50                 pass
reply_gap                       link 4                   0.07  us            <= 2                  pass
reply_latency                   link 4                   1.87  us            <= 40                 pass
write_reply_latency             link 4                   0.07  us            <= 34                 pass
write_reply_from_command        link 4                 102.11  us
credit_stall                    link 5                   0.00  us            <= 2                  pass
other_link_stall                link 5                   0.07  us            <= 50                 pass
reply_gap                       link 5                   0.07  us            <= 2                  pass
reply_latency                   link 5                   1.98  us            <= 40                 pass
write_reply_latency             link 5                   0.07  us            <= 34                 pass
write_reply_from_command        link 5                 104.10  us
credit_stall                    link 6                   0.00  us            <= 2                  pass
other_link_stall                link 6                   0.07  us            <= 50                 pass
reply_gap                       link 6                   0.07  us            <= 2                  pass
reply_latency                   link 6                   1.98  us            <= 40                 pass
write_reply_latency             link 6                   0.07  us            <= 34                 pass
write_reply_from_command        link 6                 110.51  us
credit_stall                    link 7                   0.00  us            <= 2                  pass
other_link_stall                link 7                   0.07  us            <= 50                 pass
reply_gap                       link 7                   0.07  us            <= 2                  pass
reply_latency                   link 7                   1.98  us            <= 40                 pass
write_reply_latency             link 7                   0.07  us            <= 34                 pass
write_reply_from_command        link 7                  99.65  us
write_reply_worst               all links                6.29  us
write_reply_worst_from_command  all links              111.02  us
bus                             read                     20.9  % of cycles
bus                             write                     0.2  % of cycles
bus                             read-modify-write        32.6  % of cycles
bus                             scrub                     1.6  % of cycles
bus                             fix                       0.0  % of cycles
grants                          fix queue                   0  per ms
grants                          mailbox                     0  per ms
bus                             idle                     44.8  % of cycles
bus_busy                        SRAM bus                 55.2  %             <= 70                 pass
scrub_interval                  scrubber                   75  cycles        <= 79                 pass
scrub_pass                      scrubber                 0.75  s             <= 10                 pass
drops                           link 0                      2                == 2                  pass
restart                         link 0 at 1381 us        21.4  us            <= 40                 pass
restart                         link 0 at 2260 us        21.4  us            <= 40                 pass
long_read_cut                   link 0             8000 bytes                cut inside the reply  pass
writes_lost                     link 0                0 of 63  at the drops

## Variant A load_flips-s1-verilator

Figure                          Where                         Value  Unit         Bar      Result
load_window                     all rate links                 1241  us           >= 1000  pass
rate                            link 0 forward                190.4  Mb/s
rate_share                      link 0 forward               100.00  %            >= 98    pass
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
rate                            link 3 forward                190.5  Mb/s
rate_share                      link 3 forward               100.00  %            >= 98    pass
rate_share_100us                link 3 forward                99.96  %            >= 98    pass
rate                            link 3 return                 190.4  Mb/s
rate_share                      link 3 return                100.00  %            >= 98    pass
rate_share_100us                link 3 return                 99.95  %            >= 98    pass
rate                            link 4 forward                190.4  Mb/s
rate_share                      link 4 forward                99.99  %            >= 98    pass
rate_share_100us                link 4 forward                99.96  %            >= 98    pass
rate                            link 4 return                 190.4  Mb/s
rate_share                      link 4 return                100.00  %            >= 98    pass
rate_share_100us                link 4 return                 99.96  %            >= 98    pass
rate                            link 5 forward                190.4  Mb/s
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
rate_share_100us                link 6 return                 99.96  %            >= 98    pass
rate                            link 7 forward                190.4  Mb/s
rate_share                      link 7 forward               100.00  %            >= 98    pass
rate_share_100us                link 7 forward                99.95  %            >= 98    pass
rate                            link 7 return                 190.4  Mb/s
rate_share                      link 7 return                100.00  %            >= 98    pass
rate_share_100us                link 7 return                 99.96  %            >= 98    pass
credit_stall                    link 0                         0.00  us           <= 2     pass
reply_gap                       link 0                         0.07  us           <= 2     pass
reply_latency                   link 0                         1.94  us           <= 40    pass
write_reply_latency             link 0                         0.07  us           <= 34    pass
write_reply_from_command        link 0                        94.22  us
credit_stall                    link 1                         0.00  us           <= 2     pass
reply_gap                       link 1                         0.07  us           <= 2     pass
reply_latency                   link 1                         1.98  us           <= 40    pass
write_reply_latency             link 1                         0.07  us           <= 34    pass
write_reply_from_command        link 1                       104.37  us
credit_stall                    link 2                         0.00  us           <= 2     pass
reply_gap                       link 2                         0.07  us           <= 2     pass
reply_latency                   link 2                         1.91  us           <= 40    pass
write_reply_latency             link 2                         0.05  us           <= 34    pass
write_reply_from_command        link 2                        95.38  us
credit_stall                    link 3                         0.00  us           <= 2     pass
reply_gap                       link 3                         0.07  us           <= 2     pass
reply_latency                   link 3                         1.98  us           <= 40    pass
write_reply_latency             link 3                         0.07  us           <= 34    pass
write_reply_from_command        link 3                       102.40  us
credit_stall                    link 4                         0.00  us           <= 2     pass
reply_gap                       link 4                         0.07  us           <= 2     pass
reply_latency                   link 4                         1.97  us           <= 40    pass
write_reply_latency             link 4                         0.60  us           <= 34    pass
write_reply_from_command        link 4                       104.18  us
credit_stall                    link 5                         0.00  us           <= 2     pass
reply_gap                       link 5                         0.07  us           <= 2     pass
reply_latency                   link 5                         2.02  us           <= 40    pass
write_reply_latency             link 5                         0.07  us           <= 34    pass
write_reply_from_command        link 5                       111.22  us
credit_stall                    link 6                         0.00  us           <= 2     pass
reply_gap                       link 6                         0.07  us           <= 2     pass
reply_latency                   link 6                         2.02  us           <= 40    pass
write_reply_latency             link 6                         0.07  us           <= 34    pass
write_reply_from_command        link 6                       101.63  us
credit_stall                    link 7                         0.00  us           <= 2     pass
reply_gap                       link 7                         0.07  us           <= 2     pass
reply_latency                   link 7                         2.06  us           <= 40    pass
write_reply_latency             link 7                         0.07  us           <= 34    pass
write_reply_from_command        link 7                       101.84  us
write_reply_worst               all links                      0.60  us
write_reply_worst_from_command  all links                    111.22  us
bus                             read                           20.5  % of cycles
bus                             write                           0.2  % of cycles
bus                             read-modify-write              34.3  % of cycles
bus                             scrub                           1.6  % of cycles
bus                             fix                             0.0  % of cycles
grants                          fix queue                         5  per ms
grants                          mailbox                           0  per ms
bus                             idle                           43.4  % of cycles
bus_busy                        SRAM bus                       56.6  %            <= 70    pass
scrub_interval                  scrubber                         73  cycles       <= 79    pass
scrub_pass                      scrubber                       0.75  s            <= 10    pass
flips_singles                   met as corrected           12 of 12
flips_doubles                   met as uncorrectable         6 of 6
decodes                         corrected / uncorrectable   18 / 39
replies_0x10                    reads ended with EEP             20

## Variant A load_hold-s1-verilator

Figure                          Where               Value  Unit         Bar      Result
load_window                     all rate links       1250  us           >= 1000  pass
rate                            link 0 forward      190.4  Mb/s
rate_share                      link 0 forward     100.00  %            >= 98    pass
rate_share_100us                link 0 forward      99.96  %            >= 98    pass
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
rate_share_100us                link 2 return       99.95  %            >= 98    pass
rate                            link 3 forward      175.6  Mb/s
rate_share                      link 3 forward     100.00  %            >= 98    pass
rate_share_100us                link 3 forward      99.91  %            >= 98    pass
rate                            link 3 return       175.5  Mb/s
rate_share                      link 3 return       99.99  %            >= 98    pass
rate_share_100us                link 3 return       99.74  %            >= 98    pass
rate                            link 4 forward      190.4  Mb/s
rate_share                      link 4 forward     100.00  %            >= 98    pass
rate_share_100us                link 4 forward      99.95  %            >= 98    pass
rate                            link 4 return       190.4  Mb/s
rate_share                      link 4 return      100.00  %            >= 98    pass
rate_share_100us                link 4 return       99.95  %            >= 98    pass
rate                            link 5 forward      190.4  Mb/s
rate_share                      link 5 forward     100.00  %            >= 98    pass
rate_share_100us                link 5 forward      99.95  %            >= 98    pass
rate                            link 5 return       190.4  Mb/s
rate_share                      link 5 return      100.00  %            >= 98    pass
rate_share_100us                link 5 return       99.96  %            >= 98    pass
rate                            link 6 forward      190.5  Mb/s
rate_share                      link 6 forward     100.01  %            >= 98    pass
rate_share_100us                link 6 forward      99.96  %            >= 98    pass
rate                            link 6 return       190.4  Mb/s
rate_share                      link 6 return      100.00  %            >= 98    pass
rate_share_100us                link 6 return       99.95  %            >= 98    pass
rate                            link 7 forward      190.4  Mb/s
rate_share                      link 7 forward     100.00  %            >= 98    pass
rate_share_100us                link 7 forward      99.96  %            >= 98    pass
rate                            link 7 return       190.4  Mb/s
rate_share                      link 7 return      100.00  %            >= 98    pass
rate_share_100us                link 7 return       99.96  %            >= 98    pass
credit_stall                    link 0               0.00  us           <= 2     pass
reply_gap                       link 0               0.07  us           <= 2     pass
reply_latency                   link 0               1.83  us           <= 40    pass
write_reply_latency             link 0               0.07  us           <= 34    pass
write_reply_from_command        link 0             101.22  us
credit_stall                    link 1               0.00  us           <= 2     pass
reply_gap                       link 1               0.07  us           <= 2     pass
reply_latency                   link 1               1.88  us           <= 40    pass
write_reply_latency             link 1               0.33  us           <= 34    pass
write_reply_from_command        link 1             107.34  us
credit_stall                    link 2               0.00  us           <= 2     pass
reply_gap                       link 2               0.07  us           <= 2     pass
reply_latency                   link 2               1.83  us           <= 40    pass
write_reply_latency             link 2               0.07  us           <= 34    pass
write_reply_from_command        link 2              95.54  us
credit_stall                    link 3               0.00  us           <= 2     pass
reply_gap                       link 3               0.20  us           <= 2     pass
reply_latency                   link 3               1.83  us           <= 40    pass
reply_gap_raw                   link 3              97.41  us
write_reply_latency             link 3               0.07  us           <= 34    pass
write_reply_from_command        link 3             175.28  us
credit_stall                    link 4               0.00  us           <= 2     pass
reply_gap                       link 4               0.07  us           <= 2     pass
reply_latency                   link 4               1.83  us           <= 40    pass
write_reply_latency             link 4               0.62  us           <= 34    pass
write_reply_from_command        link 4              98.28  us
credit_stall                    link 5               0.00  us           <= 2     pass
reply_gap                       link 5               0.07  us           <= 2     pass
reply_latency                   link 5               1.13  us           <= 40    pass
write_reply_latency             link 5               0.07  us           <= 34    pass
write_reply_from_command        link 5             103.16  us
credit_stall                    link 6               0.00  us           <= 2     pass
reply_gap                       link 6               0.07  us           <= 2     pass
reply_latency                   link 6               1.94  us           <= 40    pass
write_reply_latency             link 6               0.07  us           <= 34    pass
write_reply_from_command        link 6              97.97  us
credit_stall                    link 7               0.00  us           <= 2     pass
reply_gap                       link 7               0.07  us           <= 2     pass
reply_latency                   link 7               1.98  us           <= 40    pass
write_reply_latency             link 7               0.07  us           <= 34    pass
write_reply_from_command        link 7              97.47  us
write_reply_worst               all links            0.62  us
write_reply_worst_from_command  all links          175.28  us
bus                             read                 20.0  % of cycles
bus                             write                 0.2  % of cycles
bus                             read-modify-write    33.9  % of cycles
bus                             scrub                 1.6  % of cycles
bus                             fix                   0.0  % of cycles
grants                          fix queue               0  per ms
grants                          mailbox                 0  per ms
bus                             idle                 44.3  % of cycles
bus_busy                        SRAM bus             55.7  %            <= 70    pass
scrub_interval                  scrubber               73  cycles       <= 79    pass
scrub_pass                      scrubber             0.75  s            <= 10    pass

## Variant A load_long-s1-verilator

Figure                          Where               Value  Unit         Bar      Result
load_window                     all rate links       1245  us           >= 1000  pass
rate                            link 0 forward      190.3  Mb/s
rate_share                      link 0 forward     100.00  %            >= 98    pass
rate_share_100us                link 0 forward      99.95  %            >= 98    pass
rate                            link 0 return       190.5  Mb/s
rate_share                      link 0 return      100.00  %            >= 98    pass
rate_share_100us                link 0 return       99.96  %            >= 98    pass
rate                            link 1 forward      189.9  Mb/s
rate_share                      link 1 forward     100.02  %            >= 98    pass
rate_share_100us                link 1 forward      99.96  %            >= 98    pass
rate                            link 1 return       190.5  Mb/s
rate_share                      link 1 return      100.00  %            >= 98    pass
rate_share_100us                link 1 return       99.96  %            >= 98    pass
rate                            link 2 forward      190.5  Mb/s
rate_share                      link 2 forward     100.00  %            >= 98    pass
rate_share_100us                link 2 forward      99.95  %            >= 98    pass
rate                            link 2 return       190.5  Mb/s
rate_share                      link 2 return      100.00  %            >= 98    pass
rate_share_100us                link 2 return       99.95  %            >= 98    pass
rate                            link 3 forward      190.5  Mb/s
rate_share                      link 3 forward     100.00  %            >= 98    pass
rate_share_100us                link 3 forward      99.96  %            >= 98    pass
rate                            link 3 return       190.5  Mb/s
rate_share                      link 3 return      100.00  %            >= 98    pass
rate_share_100us                link 3 return       99.96  %            >= 98    pass
rate                            link 4 forward      190.5  Mb/s
rate_share                      link 4 forward      99.99  %            >= 98    pass
rate_share_100us                link 4 forward      99.95  %            >= 98    pass
rate                            link 4 return       190.5  Mb/s
rate_share                      link 4 return      100.00  %            >= 98    pass
rate_share_100us                link 4 return       99.95  %            >= 98    pass
rate                            link 5 forward      190.5  Mb/s
rate_share                      link 5 forward     100.00  %            >= 98    pass
rate_share_100us                link 5 forward      99.95  %            >= 98    pass
rate                            link 5 return       190.5  Mb/s
rate_share                      link 5 return      100.00  %            >= 98    pass
rate_share_100us                link 5 return       99.96  %            >= 98    pass
rate                            link 6 forward      190.5  Mb/s
rate_share                      link 6 forward     100.01  %            >= 98    pass
rate_share_100us                link 6 forward      99.96  %            >= 98    pass
rate                            link 6 return       190.5  Mb/s
rate_share                      link 6 return      100.00  %            >= 98    pass
rate_share_100us                link 6 return       99.95  %            >= 98    pass
rate                            link 7 forward      190.5  Mb/s
rate_share                      link 7 forward     100.00  %            >= 98    pass
rate_share_100us                link 7 forward      99.95  %            >= 98    pass
rate                            link 7 return       190.5  Mb/s
rate_share                      link 7 return      100.00  %            >= 98    pass
rate_share_100us                link 7 return       99.95  %            >= 98    pass
credit_stall                    link 0               0.00  us           <= 2     pass
reply_gap                       link 0               0.07  us           <= 2     pass
reply_latency                   link 0               1.88  us           <= 40    pass
write_reply_latency             link 0               0.58  us           <= 34    pass
write_reply_from_command        link 0             329.92  us
credit_stall                    link 1               0.00  us           <= 2     pass
reply_gap                       link 1               0.07  us           <= 2     pass
reply_latency                   link 1               1.88  us           <= 40    pass
write_reply_latency             link 1               0.07  us           <= 34    pass
write_reply_from_command        link 1             339.95  us
credit_stall                    link 2               0.00  us           <= 2     pass
reply_gap                       link 2               0.07  us           <= 2     pass
reply_latency                   link 2               1.83  us           <= 40    pass
write_reply_latency             link 2               0.07  us           <= 34    pass
write_reply_from_command        link 2             343.05  us
credit_stall                    link 3               0.00  us           <= 2     pass
reply_gap                       link 3               0.07  us           <= 2     pass
reply_latency                   link 3               1.88  us           <= 40    pass
write_reply_latency             link 3               0.07  us           <= 34    pass
write_reply_from_command        link 3             313.84  us
credit_stall                    link 4               0.00  us           <= 2     pass
reply_gap                       link 4               0.07  us           <= 2     pass
reply_latency                   link 4               1.87  us           <= 40    pass
write_reply_latency             link 4               0.07  us           <= 34    pass
write_reply_from_command        link 4             352.79  us
credit_stall                    link 5               0.00  us           <= 2     pass
reply_gap                       link 5               0.07  us           <= 2     pass
reply_latency                   link 5               0.80  us           <= 40    pass
write_reply_latency             link 5               0.07  us           <= 34    pass
write_reply_from_command        link 5             355.49  us
credit_stall                    link 6               0.00  us           <= 2     pass
reply_gap                       link 6               0.07  us           <= 2     pass
reply_latency                   link 6               1.98  us           <= 40    pass
write_reply_latency             link 6               0.07  us           <= 34    pass
write_reply_from_command        link 6             361.33  us
credit_stall                    link 7               0.00  us           <= 2     pass
reply_gap                       link 7               0.07  us           <= 2     pass
reply_latency                   link 7               1.98  us           <= 40    pass
write_reply_latency             link 7               0.07  us           <= 34    pass
write_reply_from_command        link 7             342.84  us
write_reply_worst               all links            0.58  us
write_reply_worst_from_command  all links          361.33  us
bus                             read                 22.9  % of cycles
bus                             write                 0.2  % of cycles
bus                             read-modify-write    35.3  % of cycles
bus                             scrub                 1.6  % of cycles
bus                             fix                   0.0  % of cycles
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
reply_latency                   link 0       1.25  us    <= 40  pass
write_reply_latency             link 0       0.05  us    <= 34  pass
write_reply_from_command        link 0     209.44  us
credit_stall                    link 1       0.00  us    <= 2   pass
reply_gap                       link 1       0.05  us    <= 2   pass
reply_latency                   link 1       0.59  us    <= 40  pass
credit_stall                    link 2       0.00  us    <= 2   pass
reply_gap                       link 2       0.05  us    <= 2   pass
reply_latency                   link 2       0.59  us    <= 40  pass
credit_stall                    link 3       0.00  us    <= 2   pass
reply_gap                       link 3       0.05  us    <= 2   pass
reply_latency                   link 3       0.64  us    <= 40  pass
credit_stall                    link 4       0.00  us    <= 2   pass
reply_gap                       link 4       0.05  us    <= 2   pass
reply_latency                   link 4       0.64  us    <= 40  pass
credit_stall                    link 5       0.00  us    <= 2   pass
reply_gap                       link 5       0.05  us    <= 2   pass
reply_latency                   link 5       0.64  us    <= 40  pass
credit_stall                    link 6       0.00  us    <= 2   pass
reply_gap                       link 6       0.05  us    <= 2   pass
reply_latency                   link 6       0.64  us    <= 40  pass
credit_stall                    link 7       0.00  us    <= 2   pass
reply_gap                       link 7       0.05  us    <= 2   pass
reply_latency                   link 7       0.68  us    <= 40  pass
write_reply_worst               all links    0.05  us
write_reply_worst_from_command  all links  209.44  us

## Variant A load_reset_device-s1-verilator-k1

Figure     Where                                Value  Unit                      Bar  Result
reset_cut  device, offset 150012 ns  -2.8 0.2 5.2 8.2  clocks from the RMW read

## Variant A load_reset_device-s1-verilator-k10

Figure     Where                                 Value  Unit                      Bar  Result
reset_cut  device, offset 150120 ns  -4.1 -1.1 1.9 6.9  clocks from the RMW read

## Variant A load_reset_device-s1-verilator-k11

Figure     Where                                 Value  Unit                      Bar  Result
reset_cut  device, offset 150132 ns  -3.0 -0.0 3.0 8.0  clocks from the RMW read

## Variant A load_reset_device-s1-verilator-k12

Figure     Where                            Value  Unit                      Bar  Result
reset_cut  device, offset 150144 ns  -1.9 1.1 4.1  clocks from the RMW read

## Variant A load_reset_device-s1-verilator-k13

Figure     Where                            Value  Unit                      Bar  Result
reset_cut  device, offset 150156 ns  -0.9 2.1 5.1  clocks from the RMW read

## Variant A load_reset_device-s1-verilator-k14

Figure     Where                           Value  Unit                      Bar  Result
reset_cut  device, offset 150168 ns  0.2 3.2 6.2  clocks from the RMW read

## Variant A load_reset_device-s1-verilator-k2

Figure     Where                            Value  Unit                      Bar  Result
reset_cut  device, offset 150024 ns  -1.7 1.3 6.3  clocks from the RMW read

## Variant A load_reset_device-s1-verilator-k3

Figure     Where                            Value  Unit                      Bar  Result
reset_cut  device, offset 150036 ns  -0.7 2.3 7.3  clocks from the RMW read

## Variant A load_reset_device-s1-verilator-k4

Figure     Where                           Value  Unit                      Bar  Result
reset_cut  device, offset 150048 ns  0.4 3.4 8.4  clocks from the RMW read

## Variant A load_reset_device-s1-verilator-k5

Figure     Where                            Value  Unit                      Bar  Result
reset_cut  device, offset 150060 ns  -3.5 1.5 4.5  clocks from the RMW read

## Variant A load_reset_device-s1-verilator-k6

Figure     Where                            Value  Unit                      Bar  Result
reset_cut  device, offset 150072 ns  -2.4 2.6 5.6  clocks from the RMW read

## Variant A load_reset_device-s1-verilator-k7

Figure     Where                                 Value  Unit                      Bar  Result
reset_cut  device, offset 150084 ns  -4.3 -1.3 3.7 6.7  clocks from the RMW read

## Variant A load_reset_device-s1-verilator-k8

Figure     Where                                 Value  Unit                      Bar  Result
reset_cut  device, offset 150096 ns  -3.3 -0.3 4.7 7.7  clocks from the RMW read

## Variant A load_reset_device-s1-verilator-k9

Figure     Where                                Value  Unit                      Bar  Result
reset_cut  device, offset 150108 ns  -2.2 0.8 5.8 8.8  clocks from the RMW read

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
rate_share_100us                link 3 return       99.96  %            >= 98    pass
rate                            link 4 forward      199.4  Mb/s
rate_share                      link 4 forward      99.99  %            >= 98    pass
rate_share_100us                link 4 forward      99.95  %            >= 98    pass
rate                            link 4 return        11.0  Mb/s
rate_share                      link 4 return      945.03  %            >= 98    pass
rate_share_100us                link 4 return      100.00  %            >= 98    pass
rate                            link 5 forward      199.4  Mb/s
rate_share                      link 5 forward     100.00  %            >= 98    pass
rate_share_100us                link 5 forward      99.95  %            >= 98    pass
rate                            link 5 return        11.0  Mb/s
rate_share                      link 5 return      880.95  %            >= 98    pass
rate_share_100us                link 5 return      100.00  %            >= 98    pass
rate                            link 6 forward      199.4  Mb/s
rate_share                      link 6 forward     100.01  %            >= 98    pass
rate_share_100us                link 6 forward      99.96  %            >= 98    pass
rate                            link 6 return        11.0  Mb/s
rate_share                      link 6 return      890.57  %            >= 98    pass
rate_share_100us                link 6 return      100.00  %            >= 98    pass
rate                            link 7 forward      199.4  Mb/s
rate_share                      link 7 forward     100.00  %            >= 98    pass
rate_share_100us                link 7 forward      99.95  %            >= 98    pass
rate                            link 7 return        11.0  Mb/s
rate_share                      link 7 return      885.73  %            >= 98    pass
rate_share_100us                link 7 return      100.00  %            >= 98    pass
credit_stall                    link 0               0.00  us           <= 2     pass
reply_gap                       link 0               0.07  us           <= 2     pass
reply_latency                   link 0               1.29  us           <= 40    pass
write_reply_latency             link 0               0.07  us           <= 34    pass
write_reply_from_command        link 0              82.44  us
credit_stall                    link 1               0.00  us           <= 2     pass
reply_gap                       link 1               0.07  us           <= 2     pass
reply_latency                   link 1               1.29  us           <= 40    pass
write_reply_latency             link 1               0.58  us           <= 34    pass
write_reply_from_command        link 1              76.64  us
credit_stall                    link 2               0.00  us           <= 2     pass
reply_gap                       link 2               0.07  us           <= 2     pass
reply_latency                   link 2               1.25  us           <= 40    pass
write_reply_latency             link 2               0.07  us           <= 34    pass
write_reply_from_command        link 2              83.66  us
credit_stall                    link 3               0.00  us           <= 2     pass
reply_gap                       link 3               0.07  us           <= 2     pass
reply_latency                   link 3               1.29  us           <= 40    pass
write_reply_latency             link 3               0.07  us           <= 34    pass
write_reply_from_command        link 3              86.27  us
credit_stall                    link 4               0.00  us           <= 2     pass
reply_gap                       link 4               0.07  us           <= 2     pass
reply_latency                   link 4              12.16  us           <= 40    pass
write_reply_latency             link 4              12.16  us           <= 34    pass
write_reply_from_command        link 4              12.16  us
credit_stall                    link 5               0.00  us           <= 2     pass
reply_gap                       link 5               0.07  us           <= 2     pass
reply_latency                   link 5              12.35  us           <= 40    pass
write_reply_latency             link 5              12.35  us           <= 34    pass
write_reply_from_command        link 5              12.35  us
credit_stall                    link 6               0.00  us           <= 2     pass
reply_gap                       link 6               0.07  us           <= 2     pass
reply_latency                   link 6              11.40  us           <= 40    pass
write_reply_latency             link 6              11.40  us           <= 34    pass
write_reply_from_command        link 6              11.40  us
credit_stall                    link 7               0.00  us           <= 2     pass
reply_gap                       link 7               0.07  us           <= 2     pass
reply_latency                   link 7              12.34  us           <= 40    pass
write_reply_latency             link 7              12.34  us           <= 34    pass
write_reply_from_command        link 7              12.34  us
write_reply_worst               all links           12.35  us
write_reply_worst_from_command  all links           86.27  us
bus                             read                 10.2  % of cycles
bus                             write                 9.0  % of cycles
bus                             read-modify-write    21.3  % of cycles
bus                             scrub                 1.8  % of cycles
bus                             fix                   5.1  % of cycles
grants                          fix queue            2282  per ms
grants                          mailbox               283  per ms
bus                             idle                 52.6  % of cycles
bus_busy                        SRAM bus             47.4  %            <= 70    pass
scrub_interval                  scrubber               73  cycles       <= 79    pass
scrub_pass                      scrubber             0.75  s            <= 10    pass

## Variant A load_w12_hazard-s1-verilator

Figure                          Where               Value  Unit         Bar      Result
load_window                     all rate links       1185  us           >= 1000  pass
rate                            link 0 forward      190.5  Mb/s
rate_share                      link 0 forward     100.00  %            >= 98    pass
rate_share_100us                link 0 forward      99.96  %            >= 98    pass
rate                            link 0 return       190.5  Mb/s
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
rate                            link 4 return        11.2  Mb/s
rate_share                      link 4 return      775.53  %            >= 98    pass
rate_share_100us                link 4 return      100.00  %            >= 98    pass
rate                            link 5 forward      199.4  Mb/s
rate_share                      link 5 forward     100.00  %            >= 98    pass
rate_share_100us                link 5 forward      99.95  %            >= 98    pass
rate                            link 5 return        11.0  Mb/s
rate_share                      link 5 return      883.33  %            >= 98    pass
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
rate_share                      link 7 return      880.95  %            >= 98    pass
rate_share_100us                link 7 return      100.00  %            >= 98    pass
credit_stall                    link 0               0.00  us           <= 2     pass
reply_gap                       link 0               0.07  us           <= 2     pass
reply_latency                   link 0               1.29  us           <= 40    pass
write_reply_latency             link 0               0.07  us           <= 34    pass
write_reply_from_command        link 0             107.94  us
credit_stall                    link 1               0.00  us           <= 2     pass
reply_gap                       link 1               0.07  us           <= 2     pass
reply_latency                   link 1               1.29  us           <= 40    pass
write_reply_latency             link 1               0.07  us           <= 34    pass
write_reply_from_command        link 1              75.50  us
credit_stall                    link 2               0.00  us           <= 2     pass
reply_gap                       link 2               0.07  us           <= 2     pass
reply_latency                   link 2               1.25  us           <= 40    pass
write_reply_latency             link 2               0.07  us           <= 34    pass
write_reply_from_command        link 2              72.79  us
credit_stall                    link 3               0.00  us           <= 2     pass
reply_gap                       link 3               0.07  us           <= 2     pass
reply_latency                   link 3               1.29  us           <= 40    pass
write_reply_latency             link 3               0.07  us           <= 34    pass
write_reply_from_command        link 3              72.85  us
credit_stall                    link 4               0.00  us           <= 2     pass
reply_gap                       link 4               0.07  us           <= 2     pass
reply_latency                   link 4              10.99  us           <= 40    pass
reply_latency_raw               link 4              10.99  us
write_reply_latency             link 4              10.99  us           <= 34    pass
write_reply_from_command        link 4              10.99  us
credit_stall                    link 5               0.00  us           <= 2     pass
reply_gap                       link 5               0.07  us           <= 2     pass
reply_latency                   link 5              11.26  us           <= 40    pass
write_reply_latency             link 5              11.26  us           <= 34    pass
write_reply_from_command        link 5              11.26  us
credit_stall                    link 6               0.00  us           <= 2     pass
reply_gap                       link 6               0.07  us           <= 2     pass
reply_latency                   link 6              11.00  us           <= 40    pass
write_reply_latency             link 6              11.00  us           <= 34    pass
write_reply_from_command        link 6              11.00  us
credit_stall                    link 7               0.00  us           <= 2     pass
reply_gap                       link 7               0.07  us           <= 2     pass
reply_latency                   link 7              10.99  us           <= 40    pass
write_reply_latency             link 7              10.99  us           <= 34    pass
write_reply_from_command        link 7              10.99  us
write_reply_worst               all links           11.26  us
write_reply_worst_from_command  all links          107.94  us
bus                             read                 10.4  % of cycles
bus                             write                 8.9  % of cycles
bus                             read-modify-write    21.1  % of cycles
bus                             scrub                 1.8  % of cycles
bus                             fix                   5.7  % of cycles
grants                          fix queue            2580  per ms
grants                          mailbox               283  per ms
bus                             idle                 52.0  % of cycles
bus_busy                        SRAM bus             48.0  %            <= 70    pass
scrub_interval                  scrubber               72  cycles       <= 79    pass
scrub_pass                      scrubber             0.75  s            <= 10    pass

## Variant A load-s1-verilator-grant8

Figure                          Where                Value  Unit         Bar      Result
load_window                     all rate links        3300  us           >= 1000  pass
rate                            link 0 forward        71.9  Mb/s
rate_share                      link 0 forward       39.10  %            >= 98    MISS
rate_share_100us                link 0 forward        0.00  %            >= 98    MISS
rate                            link 0 return         56.5  Mb/s
rate_share                      link 0 return        28.78  %            >= 98    MISS
rate_share_100us                link 0 return        20.65  %            >= 98    MISS
rate                            link 1 forward        65.2  Mb/s
rate_share                      link 1 forward       33.02  %            >= 98    MISS
rate_share_100us                link 1 forward        0.00  %            >= 98    MISS
rate                            link 1 return         52.8  Mb/s
rate_share                      link 1 return        26.85  %            >= 98    MISS
rate_share_100us                link 1 return         0.52  %            >= 98    MISS
rate                            link 2 forward        71.9  Mb/s
rate_share                      link 2 forward       37.06  %            >= 98    MISS
rate_share_100us                link 2 forward        0.00  %            >= 98    MISS
rate                            link 2 return         55.9  Mb/s
rate_share                      link 2 return        28.46  %            >= 98    MISS
rate_share_100us                link 2 return        13.86  %            >= 98    MISS
rate                            link 3 forward        71.4  Mb/s
rate_share                      link 3 forward       36.86  %            >= 98    MISS
rate_share_100us                link 3 forward        0.00  %            >= 98    MISS
rate                            link 3 return         56.7  Mb/s
rate_share                      link 3 return        28.85  %            >= 98    MISS
rate_share_100us                link 3 return        12.91  %            >= 98    MISS
rate                            link 4 forward        72.5  Mb/s
rate_share                      link 4 forward       36.76  %            >= 98    MISS
rate_share_100us                link 4 forward        0.00  %            >= 98    MISS
rate                            link 4 return         56.1  Mb/s
rate_share                      link 4 return        28.55  %            >= 98    MISS
rate_share_100us                link 4 return        19.96  %            >= 98    MISS
rate                            link 5 forward        72.1  Mb/s
rate_share                      link 5 forward       38.00  %            >= 98    MISS
rate_share_100us                link 5 forward        0.00  %            >= 98    MISS
rate                            link 5 return         56.2  Mb/s
rate_share                      link 5 return        28.62  %            >= 98    MISS
rate_share_100us                link 5 return         1.05  %            >= 98    MISS
rate                            link 6 forward        72.0  Mb/s
rate_share                      link 6 forward       36.50  %            >= 98    MISS
rate_share_100us                link 6 forward        0.00  %            >= 98    MISS
rate                            link 6 return         55.0  Mb/s
rate_share                      link 6 return        27.99  %            >= 98    MISS
rate_share_100us                link 6 return         6.08  %            >= 98    MISS
rate                            link 7 forward        70.2  Mb/s
rate_share                      link 7 forward       35.57  %            >= 98    MISS
rate_share_100us                link 7 forward        0.00  %            >= 98    MISS
rate                            link 7 return         54.9  Mb/s
rate_share                      link 7 return        27.94  %            >= 98    MISS
rate_share_100us                link 7 return         1.58  %            >= 98    MISS
credit_stall                    link 0              366.18  us           <= 2     MISS
reply_gap                       link 0                1.37  us           <= 2     pass
reply_latency                   link 0               25.69  us           <= 40    pass
write_reply_latency             link 0               10.41  us           <= 34    pass
write_reply_from_command        link 0             1378.62  us
credit_stall                    link 1              395.18  us           <= 2     MISS
reply_gap                       link 1                1.37  us           <= 2     pass
reply_latency                   link 1               93.21  us           <= 40    MISS
write_reply_latency             link 1               93.21  us           <= 34    MISS
write_reply_from_command        link 1             1533.06  us
credit_stall                    link 2              229.05  us           <= 2     MISS
reply_gap                       link 2                1.37  us           <= 2     pass
reply_latency                   link 2               80.85  us           <= 40    MISS
write_reply_latency             link 2               80.85  us           <= 34    MISS
write_reply_from_command        link 2             1467.97  us
credit_stall                    link 3              284.58  us           <= 2     MISS
reply_gap                       link 3                1.37  us           <= 2     pass
reply_latency                   link 3               61.17  us           <= 40    MISS
write_reply_latency             link 3               61.17  us           <= 34    MISS
write_reply_from_command        link 3             1281.51  us
credit_stall                    link 4              115.88  us           <= 2     MISS
reply_gap                       link 4                1.37  us           <= 2     pass
reply_latency                   link 4               75.49  us           <= 40    MISS
write_reply_latency             link 4               75.49  us           <= 34    MISS
write_reply_from_command        link 4             1502.25  us
credit_stall                    link 5              280.79  us           <= 2     MISS
reply_gap                       link 5                1.37  us           <= 2     pass
reply_latency                   link 5               89.49  us           <= 40    MISS
write_reply_latency             link 5               89.49  us           <= 34    MISS
write_reply_from_command        link 5             1464.01  us
credit_stall                    link 6              394.38  us           <= 2     MISS
reply_gap                       link 6                1.37  us           <= 2     pass
reply_latency                   link 6               65.09  us           <= 40    MISS
write_reply_latency             link 6               65.09  us           <= 34    MISS
write_reply_from_command        link 6             1324.02  us
credit_stall                    link 7              266.98  us           <= 2     MISS
reply_gap                       link 7                1.37  us           <= 2     pass
reply_latency                   link 7               77.85  us           <= 40    MISS
write_reply_latency             link 7               77.85  us           <= 34    MISS
write_reply_from_command        link 7             1272.42  us
write_reply_worst               all links            93.21  us
write_reply_worst_from_command  all links          1533.06  us
bus                             read                   5.9  % of cycles
bus                             write                  0.1  % of cycles
bus                             read-modify-write     10.0  % of cycles
bus                             scrub                  1.6  % of cycles
bus                             fix                    0.0  % of cycles
grants                          fix queue                0  per ms
grants                          mailbox                  0  per ms
bus                             idle                  82.5  % of cycles
bus_busy                        SRAM bus              17.5  %            <= 70    pass
scrub_interval                  scrubber                72  cycles       <= 79    pass
scrub_pass                      scrubber              0.75  s            <= 10    pass

## Variant A load-s1-verilator-stream8

Figure                          Where               Value  Unit         Bar      Result
load_window                     all rate links       1240  us           >= 1000  pass
rate                            link 0 forward      190.4  Mb/s
rate_share                      link 0 forward     100.00  %            >= 98    pass
rate_share_100us                link 0 forward      99.95  %            >= 98    pass
rate                            link 0 return       190.4  Mb/s
rate_share                      link 0 return      100.00  %            >= 98    pass
rate_share_100us                link 0 return       99.96  %            >= 98    pass
rate                            link 1 forward      190.5  Mb/s
rate_share                      link 1 forward     100.01  %            >= 98    pass
rate_share_100us                link 1 forward      99.96  %            >= 98    pass
rate                            link 1 return       190.5  Mb/s
rate_share                      link 1 return      100.00  %            >= 98    pass
rate_share_100us                link 1 return       99.96  %            >= 98    pass
rate                            link 2 forward      190.4  Mb/s
rate_share                      link 2 forward      99.99  %            >= 98    pass
rate_share_100us                link 2 forward      99.95  %            >= 98    pass
rate                            link 2 return       190.4  Mb/s
rate_share                      link 2 return      100.00  %            >= 98    pass
rate_share_100us                link 2 return       99.95  %            >= 98    pass
rate                            link 3 forward      190.5  Mb/s
rate_share                      link 3 forward     100.00  %            >= 98    pass
rate_share_100us                link 3 forward      99.96  %            >= 98    pass
rate                            link 3 return       190.4  Mb/s
rate_share                      link 3 return      100.00  %            >= 98    pass
rate_share_100us                link 3 return       99.95  %            >= 98    pass
rate                            link 4 forward      190.4  Mb/s
rate_share                      link 4 forward     100.00  %            >= 98    pass
rate_share_100us                link 4 forward      99.95  %            >= 98    pass
rate                            link 4 return       190.5  Mb/s
rate_share                      link 4 return      100.00  %            >= 98    pass
rate_share_100us                link 4 return       99.96  %            >= 98    pass
rate                            link 5 forward      190.4  Mb/s
rate_share                      link 5 forward     100.00  %            >= 98    pass
rate_share_100us                link 5 forward      99.96  %            >= 98    pass
rate                            link 5 return       190.4  Mb/s
rate_share                      link 5 return      100.00  %            >= 98    pass
rate_share_100us                link 5 return       99.96  %            >= 98    pass
rate                            link 6 forward      190.5  Mb/s
rate_share                      link 6 forward     100.01  %            >= 98    pass
rate_share_100us                link 6 forward      99.96  %            >= 98    pass
rate                            link 6 return       190.5  Mb/s
rate_share                      link 6 return      100.00  %            >= 98    pass
rate_share_100us                link 6 return       99.96  %            >= 98    pass
rate                            link 7 forward      190.5  Mb/s
rate_share                      link 7 forward     100.00  %            >= 98    pass
rate_share_100us                link 7 forward      99.96  %            >= 98    pass
rate                            link 7 return       190.4  Mb/s
rate_share                      link 7 return      100.00  %            >= 98    pass
rate_share_100us                link 7 return       99.96  %            >= 98    pass
credit_stall                    link 0               0.00  us           <= 2     pass
reply_gap                       link 0               0.07  us           <= 2     pass
reply_latency                   link 0               1.97  us           <= 40    pass
write_reply_latency             link 0               0.07  us           <= 34    pass
write_reply_from_command        link 0             101.35  us
credit_stall                    link 1               0.00  us           <= 2     pass
reply_gap                       link 1               0.07  us           <= 2     pass
reply_latency                   link 1               1.97  us           <= 40    pass
write_reply_latency             link 1               0.07  us           <= 34    pass
write_reply_from_command        link 1             107.41  us
credit_stall                    link 2               0.00  us           <= 2     pass
reply_gap                       link 2               0.07  us           <= 2     pass
reply_latency                   link 2               1.96  us           <= 40    pass
write_reply_latency             link 2               0.07  us           <= 34    pass
write_reply_from_command        link 2              95.67  us
credit_stall                    link 3               0.00  us           <= 2     pass
reply_gap                       link 3               0.07  us           <= 2     pass
reply_latency                   link 3               1.97  us           <= 40    pass
write_reply_latency             link 3               0.07  us           <= 34    pass
write_reply_from_command        link 3             109.26  us
credit_stall                    link 4               0.00  us           <= 2     pass
reply_gap                       link 4               0.07  us           <= 2     pass
reply_latency                   link 4               2.00  us           <= 40    pass
write_reply_latency             link 4               0.07  us           <= 34    pass
write_reply_from_command        link 4              98.45  us
credit_stall                    link 5               0.00  us           <= 2     pass
reply_gap                       link 5               0.07  us           <= 2     pass
reply_latency                   link 5               1.13  us           <= 40    pass
write_reply_latency             link 5               0.07  us           <= 34    pass
write_reply_from_command        link 5             103.15  us
credit_stall                    link 6               0.00  us           <= 2     pass
reply_gap                       link 6               0.07  us           <= 2     pass
reply_latency                   link 6               2.01  us           <= 40    pass
write_reply_latency             link 6               0.07  us           <= 34    pass
write_reply_from_command        link 6              98.07  us
credit_stall                    link 7               0.00  us           <= 2     pass
reply_gap                       link 7               0.07  us           <= 2     pass
reply_latency                   link 7               1.97  us           <= 40    pass
write_reply_latency             link 7               0.07  us           <= 34    pass
write_reply_from_command        link 7              97.46  us
write_reply_worst               all links            0.07  us
write_reply_worst_from_command  all links          109.26  us
bus                             read                 20.4  % of cycles
bus                             write                 0.2  % of cycles
bus                             read-modify-write    34.4  % of cycles
bus                             scrub                 1.6  % of cycles
bus                             fix                   0.0  % of cycles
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
| rtl/swb_fixq.v | 20 | 19 | 95.0 |
| rtl/swb_host.v | 265 | 231 | 87.2 |
| rtl/swb_host_log.v | 22 | 21 | 95.5 |
| rtl/swb_link.v | 260 | 247 | 95.0 |
| rtl/swb_link_io.v | 16 | 16 | 100.0 |
| rtl/swb_link_rx.v | 80 | 72 | 90.0 |
| rtl/swb_link_tx.v | 53 | 53 | 100.0 |
| rtl/swb_oq.v | 319 | 318 | 99.7 |
| rtl/swb_oq_ram.v | 4 | 4 | 100.0 |
| rtl/swb_pipe.v | 12 | 12 | 100.0 |
| rtl/swb_pipe_data.v | 9 | 9 | 100.0 |
| rtl/swb_port.v | 454 | 434 | 95.6 |
| rtl/swb_sched.v | 401 | 399 | 99.5 |
| rtl/swb_sched_skid.v | 16 | 16 | 100.0 |
| rtl/swb_scrub.v | 34 | 34 | 100.0 |
| rtl/swb_slot.v | 26 | 26 | 100.0 |
| rtl/swb_spi.v | 97 | 97 | 100.0 |
| rtl/swb_sram.v | 10 | 7 | 70.0 |
| rtl/swb_sram_core.v | 9 | 9 | 100.0 |
| rtl/swb_sram_io.v | 39 | 39 | 100.0 |
| rtl/swb_top.v | 33 | 33 | 100.0 |

RTL line coverage: 96.17% (2183 of 2270 lines in 24 files), variant A
Compiled without line points (continuous assignments only): rtl/swb_sched_eq.v rtl/swb_secded_dec.v rtl/swb_secded_enc.v
16 of 16 coverage scenarios passed

## Place and route of /work/main/build/release/ece3b71126/out/pnr_A_s1

Variant A, seed 1, full device.

### Utilisation

| Resource | Used | Available | % |
|---|---|---|---|
| TRELLIS_COMB | 56898 | 83640 | 68.0 |
| TRELLIS_FF | 35456 | 83640 | 42.4 |
| TRELLIS_RAMW | 584 | 10455 | 5.6 |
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
| u_host | 1997 | 1320 | 44 | 1865 | 0 | 11 | 0 | 0 | 0 | 22 | 0 | 0 |
| u_sched | 7236 | 96 | 1024 | 3091 | 0 | 256 | 0 | 0 | 0 | 512 | 0 | 0 |
| u_sram | 299 | 128 | 20 | 421 | 0 | 5 | 72 | 12 | 60 | 10 | 0 | 0 |
| g_slot[0].g_link | 0 | 0 | 0 | 34 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].g_link | 7 | 10 | 0 | 41 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].g_link | 0 | 0 | 0 | 34 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].g_link | 0 | 0 | 0 | 34 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].g_link | 0 | 0 | 0 | 34 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].g_link | 0 | 0 | 0 | 34 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].g_link | 7 | 10 | 0 | 41 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].g_link | 20 | 10 | 0 | 41 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_buffer_events | 22 | 72 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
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
| g_slot[0].u_link | 531 | 292 | 0 | 570 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_link | 529 | 292 | 0 | 562 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_link | 534 | 294 | 0 | 562 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_link | 520 | 296 | 0 | 562 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_link | 532 | 294 | 0 | 562 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_link | 518 | 292 | 0 | 563 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_link | 550 | 294 | 0 | 567 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_link | 532 | 294 | 0 | 562 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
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
| g_slot[0].u_slot | 3491 | 932 | 156 | 2759 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[1].u_slot | 3504 | 922 | 156 | 2759 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[2].u_slot | 3506 | 940 | 156 | 2766 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[3].u_slot | 3516 | 934 | 156 | 2766 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[4].u_slot | 3532 | 930 | 156 | 2766 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[5].u_slot | 3502 | 936 | 156 | 2765 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[6].u_slot | 3485 | 918 | 156 | 2754 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[7].u_slot | 3504 | 924 | 156 | 2759 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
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
| (top and tool cells) | 25 | 0 | 0 | 44 | 0 | 0 | 73 | 50 | 0 | 0 | 4 | 0 |
| all slots, g_link | 34 | 30 | 0 | 293 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_buffer_events | 22 | 72 | 0 | 32 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_from_sched | 0 | 0 | 0 | 40 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_from_sched_data | 0 | 0 | 0 | 72 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link | 4246 | 2348 | 0 | 4510 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link_io | 40 | 0 | 0 | 48 | 0 | 0 | 0 | 0 | 0 | 0 | 8 | 0 |
| all slots, u_read_data | 1 | 0 | 0 | 1048 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_slot | 28040 | 7436 | 1248 | 22094 | 80 | 312 | 0 | 0 | 0 | 624 | 0 | 0 |
| all slots, u_to_sched | 24 | 0 | 0 | 32 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_to_sched_data | 0 | 0 | 0 | 1856 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| total | 41964 | 11430 | 2336 | 35456 | 96 | 584 | 145 | 62 | 60 | 1168 | 12 | 2 |

### Clocks

| Clock | Target MHz | Fmax MHz | Margin | nextpnr constraint MHz | Result |
|---|---|---|---|---|---|
| $glbnet$clk_core | 90.0 | 103.46 | +15.0% | 90.00 | pass |
| $glbnet$clk_link | 100.0 | 114.21 | +14.2% | 100.00 | pass |
| $glbnet$clk_sram_out | 90.0 | no interior paths | | | - |
| $glbnet$spi_sck$TRELLIS_IO_IN | 20.0 | 95.31 | +376.6% | 20.00 | pass |
| clk_rx[0] | 100.0 | 167.67 | +67.7% | 100.00 | pass |
| clk_rx[1] | 100.0 | 182.35 | +82.3% | 100.00 | pass |
| clk_rx[2] | 100.0 | 164.58 | +64.6% | 100.00 | pass |
| clk_rx[3] | 100.0 | 174.40 | +74.4% | 100.00 | pass |
| clk_rx[4] | 100.0 | 183.02 | +83.0% | 100.00 | pass |
| clk_rx[5] | 100.0 | 169.84 | +69.8% | 100.00 | pass |
| clk_rx[6] | 100.0 | 168.46 | +68.5% | 100.00 | pass |
| clk_rx[7] | 100.0 | 179.66 | +79.7% | 100.00 | pass |
| g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |

### Worst path of each clock

- $glbnet$spi_sck$TRELLIS_IO_IN: 5.25 ns, 10 logic levels, 3.37 ns routing, from `u_host.u_spi.irq_sync_LUT4_C_A_TRELLIS_FF_Q.Q` to `u_host.u_spi.ack_error_capture_LUT4_B_Z_LUT4_D_Z_LUT4_Z_25_B_TRELLIS_FF_Q.DI`
- clk_rx[7]: 2.78 ns, 2 logic levels, 1.85 ns routing, from `g_slot[7].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_7.Q` to `g_slot[7].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- clk_rx[6]: 2.97 ns, 2 logic levels, 2.03 ns routing, from `g_slot[6].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q.Q` to `g_slot[6].g_link.u_link.u_rx_fifo.mem.0.0.DIA11`
- clk_rx[5]: 2.94 ns, 2 logic levels, 2.01 ns routing, from `g_slot[5].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_8.Q` to `g_slot[5].g_link.u_link.u_rx_fifo.mem.0.0.DIA13`
- clk_rx[4]: 2.73 ns, 2 logic levels, 1.80 ns routing, from `g_slot[4].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_6.Q` to `g_slot[4].g_link.u_link.u_rx_fifo.mem.0.0.DIA10`
- clk_rx[3]: 2.87 ns, 2 logic levels, 1.93 ns routing, from `g_slot[3].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_4.Q` to `g_slot[3].g_link.u_link.u_rx_fifo.mem.0.0.DIA10`
- clk_rx[2]: 3.04 ns, 2 logic levels, 2.10 ns routing, from `g_slot[2].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_2.Q` to `g_slot[2].g_link.u_link.u_rx_fifo.mem.0.0.DIA13`
- clk_rx[1]: 2.74 ns, 1 logic levels, 1.96 ns routing, from `g_slot[1].g_link.u_link.rx_stop_meta_TRELLIS_FF_DI.Q` to `g_slot[1].g_link.u_link.u_rx_fifo.mem.0.0.ADA1`
- clk_rx[0]: 2.98 ns, 2 logic levels, 2.05 ns routing, from `g_slot[0].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_8.Q` to `g_slot[0].g_link.u_link.u_rx_fifo.mem.0.0.DIA10`
- $glbnet$clk_link: 8.76 ns, 16 logic levels, 5.95 ns routing, from `g_slot[5].g_link.u_link.quiet_TRELLIS_FF_Q.Q` to `g_slot[5].g_link.u_link.error_toggle_TRELLIS_FF_Q_1.CE`
- $glbnet$clk_core: 9.67 ns, 6 logic levels, 8.19 ns routing, from `u_host.access_dl_TRELLIS_FF_Q.Q` to `u_host.link_value_q_TRELLIS_FF_Q_10.DI`

### Hold

nextpnr reports no hold violation. It checks hold inside each clock and between clocks that share a driver, and prints the section only when it finds one.

### Paths between clocks

| From | To | Max delay ns |
|---|---|---|
| <async> | posedge $glbnet$clk_core | 6.39 |
| <async> | posedge $glbnet$clk_link | 5.15 |
| <async> | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 5.50 |
| <async> | negedge $glbnet$spi_sck$TRELLIS_IO_IN | 5.25 |
| <async> | posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.81 |
| <async> | negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.01 |
| <async> | posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.22 |
| <async> | negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.08 |
| <async> | posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.99 |
| <async> | negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.73 |
| <async> | posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.00 |
| <async> | negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.82 |
| <async> | posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.80 |
| <async> | negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.83 |
| <async> | posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.05 |
| <async> | negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.09 |
| <async> | posedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.55 |
| <async> | negedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.05 |
| <async> | posedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.93 |
| <async> | negedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.74 |
| posedge $glbnet$clk_core | <async> | 3.37 |
| posedge $glbnet$clk_core | posedge $glbnet$clk_link | 1.64 |
| posedge $glbnet$clk_core | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 2.22 |
| posedge $glbnet$clk_core | posedge clk_rx[0] | 1.13 |
| posedge $glbnet$clk_core | posedge clk_rx[1] | 1.38 |
| posedge $glbnet$clk_core | posedge clk_rx[2] | 1.38 |
| posedge $glbnet$clk_core | posedge clk_rx[3] | 0.97 |
| posedge $glbnet$clk_core | posedge clk_rx[4] | 1.20 |
| posedge $glbnet$clk_core | posedge clk_rx[5] | 1.11 |
| posedge $glbnet$clk_core | posedge clk_rx[6] | 1.13 |
| posedge $glbnet$clk_core | posedge clk_rx[7] | 1.18 |
| posedge $glbnet$clk_link | posedge $glbnet$clk_core | 1.96 |
| posedge $glbnet$clk_link | posedge clk_rx[0] | 1.42 |
| posedge $glbnet$clk_link | posedge clk_rx[1] | 1.36 |
| posedge $glbnet$clk_link | posedge clk_rx[2] | 1.15 |
| posedge $glbnet$clk_link | posedge clk_rx[3] | 1.21 |
| posedge $glbnet$clk_link | posedge clk_rx[4] | 1.35 |
| posedge $glbnet$clk_link | posedge clk_rx[5] | 1.37 |
| posedge $glbnet$clk_link | posedge clk_rx[6] | 1.15 |
| posedge $glbnet$clk_link | posedge clk_rx[7] | 1.38 |
| posedge $glbnet$spi_sck$TRELLIS_IO_IN | posedge $glbnet$clk_core | 1.59 |
| posedge clk_rx[0] | posedge $glbnet$clk_core | 1.12 |
| posedge clk_rx[0] | posedge $glbnet$clk_link | 1.21 |
| negedge clk_rx[0] | posedge $glbnet$clk_link | 0.76 |
| posedge clk_rx[1] | posedge $glbnet$clk_core | 1.14 |
| posedge clk_rx[1] | posedge $glbnet$clk_link | 1.20 |
| negedge clk_rx[1] | posedge $glbnet$clk_link | 0.91 |
| posedge clk_rx[2] | posedge $glbnet$clk_core | 1.12 |
| posedge clk_rx[2] | posedge $glbnet$clk_link | 1.34 |
| negedge clk_rx[2] | posedge $glbnet$clk_link | 0.77 |
| posedge clk_rx[3] | posedge $glbnet$clk_core | 1.13 |
| posedge clk_rx[3] | posedge $glbnet$clk_link | 1.16 |
| negedge clk_rx[3] | posedge $glbnet$clk_link | 0.77 |
| posedge clk_rx[4] | posedge $glbnet$clk_core | 0.95 |
| posedge clk_rx[4] | posedge $glbnet$clk_link | 1.14 |
| negedge clk_rx[4] | posedge $glbnet$clk_link | 0.79 |
| posedge clk_rx[5] | posedge $glbnet$clk_core | 1.02 |
| posedge clk_rx[5] | posedge $glbnet$clk_link | 1.19 |
| negedge clk_rx[5] | posedge $glbnet$clk_link | 0.92 |
| posedge clk_rx[6] | posedge $glbnet$clk_core | 0.96 |
| posedge clk_rx[6] | posedge $glbnet$clk_link | 1.13 |
| negedge clk_rx[6] | posedge $glbnet$clk_link | 0.92 |
| posedge clk_rx[7] | posedge $glbnet$clk_core | 1.02 |
| posedge clk_rx[7] | posedge $glbnet$clk_link | 1.19 |
| negedge clk_rx[7] | posedge $glbnet$clk_link | 0.99 |
| posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[0] | 0.77 |
| negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[0] | 1.12 |
| posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[1] | 1.38 |
| negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[1] | 1.15 |
| posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[2] | 0.91 |
| negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[2] | 0.92 |
| posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[3] | 0.94 |
| negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[3] | 0.94 |
| posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[4] | 0.91 |
| negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[4] | 0.92 |
| posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[5] | 1.11 |
| negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[5] | 1.25 |
| posedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[6] | 1.20 |
| negedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[6] | 1.20 |
| posedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[7] | 0.77 |
| negedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[7] | 1.20 |

Result: pass, every clock meets its target and no hold violation is reported.

## Place and route of /work/main/build/release/ece3b71126/out/pnr_A_s2

Variant A, seed 2, full device.

### Utilisation

| Resource | Used | Available | % |
|---|---|---|---|
| TRELLIS_COMB | 56898 | 83640 | 68.0 |
| TRELLIS_FF | 35456 | 83640 | 42.4 |
| TRELLIS_RAMW | 584 | 10455 | 5.6 |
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
| u_host | 1997 | 1320 | 44 | 1865 | 0 | 11 | 0 | 0 | 0 | 22 | 0 | 0 |
| u_sched | 7236 | 96 | 1024 | 3091 | 0 | 256 | 0 | 0 | 0 | 512 | 0 | 0 |
| u_sram | 299 | 128 | 20 | 421 | 0 | 5 | 72 | 12 | 60 | 10 | 0 | 0 |
| g_slot[0].g_link | 0 | 0 | 0 | 34 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].g_link | 7 | 10 | 0 | 41 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].g_link | 0 | 0 | 0 | 34 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].g_link | 0 | 0 | 0 | 34 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].g_link | 0 | 0 | 0 | 34 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].g_link | 0 | 0 | 0 | 34 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].g_link | 7 | 10 | 0 | 41 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].g_link | 20 | 10 | 0 | 41 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_buffer_events | 22 | 72 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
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
| g_slot[0].u_link | 531 | 292 | 0 | 570 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_link | 529 | 292 | 0 | 562 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_link | 534 | 294 | 0 | 562 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_link | 520 | 296 | 0 | 562 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_link | 532 | 294 | 0 | 562 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_link | 518 | 292 | 0 | 563 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_link | 550 | 294 | 0 | 567 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_link | 532 | 294 | 0 | 562 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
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
| g_slot[0].u_slot | 3491 | 932 | 156 | 2759 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[1].u_slot | 3504 | 922 | 156 | 2759 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[2].u_slot | 3506 | 940 | 156 | 2766 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[3].u_slot | 3516 | 934 | 156 | 2766 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[4].u_slot | 3532 | 930 | 156 | 2766 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[5].u_slot | 3502 | 936 | 156 | 2765 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[6].u_slot | 3485 | 918 | 156 | 2754 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[7].u_slot | 3504 | 924 | 156 | 2759 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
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
| (top and tool cells) | 25 | 0 | 0 | 44 | 0 | 0 | 73 | 50 | 0 | 0 | 4 | 0 |
| all slots, g_link | 34 | 30 | 0 | 293 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_buffer_events | 22 | 72 | 0 | 32 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_from_sched | 0 | 0 | 0 | 40 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_from_sched_data | 0 | 0 | 0 | 72 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link | 4246 | 2348 | 0 | 4510 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link_io | 40 | 0 | 0 | 48 | 0 | 0 | 0 | 0 | 0 | 0 | 8 | 0 |
| all slots, u_read_data | 1 | 0 | 0 | 1048 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_slot | 28040 | 7436 | 1248 | 22094 | 80 | 312 | 0 | 0 | 0 | 624 | 0 | 0 |
| all slots, u_to_sched | 24 | 0 | 0 | 32 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_to_sched_data | 0 | 0 | 0 | 1856 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| total | 41964 | 11430 | 2336 | 35456 | 96 | 584 | 145 | 62 | 60 | 1168 | 12 | 2 |

### Clocks

| Clock | Target MHz | Fmax MHz | Margin | nextpnr constraint MHz | Result |
|---|---|---|---|---|---|
| $glbnet$clk_core | 90.0 | 114.23 | +26.9% | 90.00 | pass |
| $glbnet$clk_link | 100.0 | 119.30 | +19.3% | 100.00 | pass |
| $glbnet$clk_sram_out | 90.0 | no interior paths | | | - |
| $glbnet$spi_sck$TRELLIS_IO_IN | 20.0 | 92.13 | +360.6% | 20.00 | pass |
| clk_rx[0] | 100.0 | 158.63 | +58.6% | 100.00 | pass |
| clk_rx[1] | 100.0 | 172.89 | +72.9% | 100.00 | pass |
| clk_rx[2] | 100.0 | 168.63 | +68.6% | 100.00 | pass |
| clk_rx[3] | 100.0 | 181.75 | +81.7% | 100.00 | pass |
| clk_rx[4] | 100.0 | 177.30 | +77.3% | 100.00 | pass |
| clk_rx[5] | 100.0 | 182.15 | +82.2% | 100.00 | pass |
| clk_rx[6] | 100.0 | 174.64 | +74.6% | 100.00 | pass |
| clk_rx[7] | 100.0 | 179.21 | +79.2% | 100.00 | pass |
| g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |

### Worst path of each clock

- $glbnet$spi_sck$TRELLIS_IO_IN: 5.43 ns, 6 logic levels, 3.66 ns routing, from `u_host.u_spi.irq_sync_LUT4_C_A_TRELLIS_FF_Q.Q` to `u_host.u_spi.ack_error_capture_LUT4_B_Z_LUT4_D_Z_LUT4_Z_24_B_TRELLIS_FF_Q.DI`
- clk_rx[7]: 2.79 ns, 2 logic levels, 1.86 ns routing, from `g_slot[7].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_7.Q` to `g_slot[7].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- clk_rx[6]: 2.86 ns, 2 logic levels, 1.93 ns routing, from `g_slot[6].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q.Q` to `g_slot[6].g_link.u_link.u_rx_fifo.mem.0.0.DIA12`
- clk_rx[5]: 2.75 ns, 2 logic levels, 1.81 ns routing, from `g_slot[5].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q.Q` to `g_slot[5].g_link.u_link.u_rx_fifo.mem.0.0.DIA12`
- clk_rx[4]: 2.82 ns, 2 logic levels, 1.89 ns routing, from `g_slot[4].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_4.Q` to `g_slot[4].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- clk_rx[3]: 2.75 ns, 2 logic levels, 1.82 ns routing, from `g_slot[3].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_5.Q` to `g_slot[3].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- clk_rx[2]: 2.96 ns, 2 logic levels, 2.03 ns routing, from `g_slot[2].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_3.Q` to `g_slot[2].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- clk_rx[1]: 2.89 ns, 2 logic levels, 1.96 ns routing, from `g_slot[1].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_6.Q` to `g_slot[1].g_link.u_link.u_rx_fifo.mem.0.0.DIA10`
- clk_rx[0]: 3.15 ns, 2 logic levels, 2.22 ns routing, from `g_slot[0].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_8.Q` to `g_slot[0].g_link.u_link.u_rx_fifo.mem.0.0.DIA10`
- $glbnet$clk_link: 8.38 ns, 2 logic levels, 7.34 ns routing, from `g_slot[0].g_link.u_link.rst_link_TRELLIS_FF_Q.Q` to `g_slot[6].g_link.u_link.u_tx.divider_TRELLIS_FF_Q_1.LSR`
- $glbnet$clk_core: 8.75 ns, 5 logic levels, 7.46 ns routing, from `u_host.access_addr_TRELLIS_FF_Q_4.Q` to `u_host.link_value_q_TRELLIS_FF_Q_8.DI`

### Hold

nextpnr reports no hold violation. It checks hold inside each clock and between clocks that share a driver, and prints the section only when it finds one.

### Paths between clocks

| From | To | Max delay ns |
|---|---|---|
| <async> | posedge $glbnet$clk_core | 6.11 |
| <async> | posedge $glbnet$clk_link | 5.50 |
| <async> | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 5.39 |
| <async> | negedge $glbnet$spi_sck$TRELLIS_IO_IN | 5.54 |
| <async> | posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.60 |
| <async> | negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.40 |
| <async> | posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.40 |
| <async> | negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.81 |
| <async> | posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.50 |
| <async> | negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.16 |
| <async> | posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.84 |
| <async> | negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.61 |
| <async> | posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.62 |
| <async> | negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.51 |
| <async> | posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.52 |
| <async> | negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.68 |
| <async> | posedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.02 |
| <async> | negedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.07 |
| <async> | posedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.61 |
| <async> | negedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.53 |
| posedge $glbnet$clk_core | <async> | 3.49 |
| posedge $glbnet$clk_core | posedge $glbnet$clk_link | 1.41 |
| posedge $glbnet$clk_core | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 2.22 |
| posedge $glbnet$clk_core | posedge clk_rx[0] | 0.95 |
| posedge $glbnet$clk_core | posedge clk_rx[1] | 1.34 |
| posedge $glbnet$clk_core | posedge clk_rx[2] | 1.15 |
| posedge $glbnet$clk_core | posedge clk_rx[3] | 1.19 |
| posedge $glbnet$clk_core | posedge clk_rx[4] | 1.16 |
| posedge $glbnet$clk_core | posedge clk_rx[5] | 1.12 |
| posedge $glbnet$clk_core | posedge clk_rx[6] | 1.20 |
| posedge $glbnet$clk_core | posedge clk_rx[7] | 0.95 |
| posedge $glbnet$clk_link | posedge $glbnet$clk_core | 1.38 |
| posedge $glbnet$clk_link | posedge clk_rx[0] | 1.37 |
| posedge $glbnet$clk_link | posedge clk_rx[1] | 1.45 |
| posedge $glbnet$clk_link | posedge clk_rx[2] | 1.38 |
| posedge $glbnet$clk_link | posedge clk_rx[3] | 1.63 |
| posedge $glbnet$clk_link | posedge clk_rx[4] | 1.34 |
| posedge $glbnet$clk_link | posedge clk_rx[5] | 1.14 |
| posedge $glbnet$clk_link | posedge clk_rx[6] | 1.38 |
| posedge $glbnet$clk_link | posedge clk_rx[7] | 1.42 |
| posedge $glbnet$spi_sck$TRELLIS_IO_IN | posedge $glbnet$clk_core | 1.55 |
| posedge clk_rx[0] | posedge $glbnet$clk_core | 1.01 |
| posedge clk_rx[0] | posedge $glbnet$clk_link | 1.14 |
| negedge clk_rx[0] | posedge $glbnet$clk_link | 0.91 |
| posedge clk_rx[1] | posedge $glbnet$clk_core | 0.93 |
| posedge clk_rx[1] | posedge $glbnet$clk_link | 1.38 |
| negedge clk_rx[1] | posedge $glbnet$clk_link | 0.91 |
| posedge clk_rx[2] | posedge $glbnet$clk_core | 1.28 |
| posedge clk_rx[2] | posedge $glbnet$clk_link | 1.33 |
| negedge clk_rx[2] | posedge $glbnet$clk_link | 0.92 |
| posedge clk_rx[3] | posedge $glbnet$clk_core | 1.13 |
| posedge clk_rx[3] | posedge $glbnet$clk_link | 1.38 |
| negedge clk_rx[3] | posedge $glbnet$clk_link | 0.76 |
| posedge clk_rx[4] | posedge $glbnet$clk_core | 1.12 |
| posedge clk_rx[4] | posedge $glbnet$clk_link | 1.20 |
| negedge clk_rx[4] | posedge $glbnet$clk_link | 0.92 |
| posedge clk_rx[5] | posedge $glbnet$clk_core | 1.12 |
| posedge clk_rx[5] | posedge $glbnet$clk_link | 1.20 |
| negedge clk_rx[5] | posedge $glbnet$clk_link | 0.91 |
| posedge clk_rx[6] | posedge $glbnet$clk_core | 0.96 |
| posedge clk_rx[6] | posedge $glbnet$clk_link | 1.20 |
| negedge clk_rx[6] | posedge $glbnet$clk_link | 0.76 |
| posedge clk_rx[7] | posedge $glbnet$clk_core | 1.12 |
| posedge clk_rx[7] | posedge $glbnet$clk_link | 1.16 |
| negedge clk_rx[7] | posedge $glbnet$clk_link | 0.92 |
| posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[0] | 1.15 |
| negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[0] | 1.13 |
| posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[1] | 1.19 |
| negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[1] | 1.44 |
| posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[2] | 1.18 |
| negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[2] | 0.92 |
| posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[3] | 1.40 |
| negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[3] | 1.20 |
| posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[4] | 1.12 |
| negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[4] | 1.13 |
| posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[5] | 1.41 |
| negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[5] | 0.94 |
| posedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[6] | 0.91 |
| negedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[6] | 1.40 |
| posedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[7] | 0.94 |
| negedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[7] | 0.91 |

Result: pass, every clock meets its target and no hold violation is reported.

## Place and route of /work/main/build/release/ece3b71126/out/pnr_A_s3

Variant A, seed 3, full device.

### Utilisation

| Resource | Used | Available | % |
|---|---|---|---|
| TRELLIS_COMB | 56898 | 83640 | 68.0 |
| TRELLIS_FF | 35456 | 83640 | 42.4 |
| TRELLIS_RAMW | 584 | 10455 | 5.6 |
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
| u_host | 1997 | 1320 | 44 | 1865 | 0 | 11 | 0 | 0 | 0 | 22 | 0 | 0 |
| u_sched | 7236 | 96 | 1024 | 3091 | 0 | 256 | 0 | 0 | 0 | 512 | 0 | 0 |
| u_sram | 299 | 128 | 20 | 421 | 0 | 5 | 72 | 12 | 60 | 10 | 0 | 0 |
| g_slot[0].g_link | 0 | 0 | 0 | 34 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].g_link | 7 | 10 | 0 | 41 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].g_link | 0 | 0 | 0 | 34 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].g_link | 0 | 0 | 0 | 34 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].g_link | 0 | 0 | 0 | 34 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].g_link | 0 | 0 | 0 | 34 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].g_link | 7 | 10 | 0 | 41 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].g_link | 20 | 10 | 0 | 41 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_buffer_events | 22 | 72 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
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
| g_slot[0].u_link | 531 | 292 | 0 | 570 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_link | 529 | 292 | 0 | 562 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_link | 534 | 294 | 0 | 562 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_link | 520 | 296 | 0 | 562 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_link | 532 | 294 | 0 | 562 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_link | 518 | 292 | 0 | 563 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_link | 550 | 294 | 0 | 567 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_link | 532 | 294 | 0 | 562 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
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
| g_slot[0].u_slot | 3491 | 932 | 156 | 2759 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[1].u_slot | 3504 | 922 | 156 | 2759 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[2].u_slot | 3506 | 940 | 156 | 2766 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[3].u_slot | 3516 | 934 | 156 | 2766 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[4].u_slot | 3532 | 930 | 156 | 2766 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[5].u_slot | 3502 | 936 | 156 | 2765 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[6].u_slot | 3485 | 918 | 156 | 2754 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[7].u_slot | 3504 | 924 | 156 | 2759 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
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
| (top and tool cells) | 25 | 0 | 0 | 44 | 0 | 0 | 73 | 50 | 0 | 0 | 4 | 0 |
| all slots, g_link | 34 | 30 | 0 | 293 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_buffer_events | 22 | 72 | 0 | 32 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_from_sched | 0 | 0 | 0 | 40 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_from_sched_data | 0 | 0 | 0 | 72 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link | 4246 | 2348 | 0 | 4510 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link_io | 40 | 0 | 0 | 48 | 0 | 0 | 0 | 0 | 0 | 0 | 8 | 0 |
| all slots, u_read_data | 1 | 0 | 0 | 1048 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_slot | 28040 | 7436 | 1248 | 22094 | 80 | 312 | 0 | 0 | 0 | 624 | 0 | 0 |
| all slots, u_to_sched | 24 | 0 | 0 | 32 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_to_sched_data | 0 | 0 | 0 | 1856 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| total | 41964 | 11430 | 2336 | 35456 | 96 | 584 | 145 | 62 | 60 | 1168 | 12 | 2 |

### Clocks

| Clock | Target MHz | Fmax MHz | Margin | nextpnr constraint MHz | Result |
|---|---|---|---|---|---|
| $glbnet$clk_core | 90.0 | 101.19 | +12.4% | 90.00 | pass |
| $glbnet$clk_link | 100.0 | 116.29 | +16.3% | 100.00 | pass |
| $glbnet$clk_sram_out | 90.0 | no interior paths | | | - |
| $glbnet$spi_sck$TRELLIS_IO_IN | 20.0 | 95.80 | +379.0% | 20.00 | pass |
| clk_rx[0] | 100.0 | 173.91 | +73.9% | 100.00 | pass |
| clk_rx[1] | 100.0 | 165.51 | +65.5% | 100.00 | pass |
| clk_rx[2] | 100.0 | 162.34 | +62.3% | 100.00 | pass |
| clk_rx[3] | 100.0 | 195.69 | +95.7% | 100.00 | pass |
| clk_rx[4] | 100.0 | 162.28 | +62.3% | 100.00 | pass |
| clk_rx[5] | 100.0 | 180.77 | +80.8% | 100.00 | pass |
| clk_rx[6] | 100.0 | 178.76 | +78.8% | 100.00 | pass |
| clk_rx[7] | 100.0 | 175.07 | +75.1% | 100.00 | pass |
| g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |

### Worst path of each clock

- $glbnet$spi_sck$TRELLIS_IO_IN: 5.22 ns, 10 logic levels, 3.34 ns routing, from `u_host.u_spi.irq_sync_LUT4_C_A_TRELLIS_FF_Q.Q` to `u_host.u_spi.ack_error_capture_LUT4_B_Z_LUT4_D_Z_LUT4_Z_21_B_TRELLIS_FF_Q.DI`
- clk_rx[7]: 2.86 ns, 2 logic levels, 1.92 ns routing, from `g_slot[7].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q.Q` to `g_slot[7].g_link.u_link.u_rx_fifo.mem.0.0.DIA11`
- clk_rx[6]: 2.80 ns, 2 logic levels, 1.86 ns routing, from `g_slot[6].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_7.Q` to `g_slot[6].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- clk_rx[5]: 2.77 ns, 2 logic levels, 1.83 ns routing, from `g_slot[5].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_3.Q` to `g_slot[5].g_link.u_link.u_rx_fifo.mem.0.0.DIA11`
- clk_rx[4]: 3.08 ns, 2 logic levels, 2.15 ns routing, from `g_slot[4].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_7.Q` to `g_slot[4].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- clk_rx[3]: 2.56 ns, 2 logic levels, 1.62 ns routing, from `g_slot[3].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q.Q` to `g_slot[3].g_link.u_link.u_rx_fifo.mem.0.0.DIA11`
- clk_rx[2]: 3.08 ns, 2 logic levels, 2.15 ns routing, from `g_slot[2].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_2.Q` to `g_slot[2].g_link.u_link.u_rx_fifo.mem.0.0.DIA13`
- clk_rx[1]: 3.02 ns, 2 logic levels, 2.09 ns routing, from `g_slot[1].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q.Q` to `g_slot[1].g_link.u_link.u_rx_fifo.mem.0.0.DIA11`
- clk_rx[0]: 2.88 ns, 2 logic levels, 1.94 ns routing, from `g_slot[0].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_3.Q` to `g_slot[0].g_link.u_link.u_rx_fifo.mem.0.0.DIA12`
- $glbnet$clk_link: 8.60 ns, 2 logic levels, 7.56 ns routing, from `g_slot[0].g_link.u_link.rst_link_TRELLIS_FF_Q.Q` to `g_slot[7].g_link.u_link.u_tx.divider_TRELLIS_FF_Q.LSR`
- $glbnet$clk_core: 9.88 ns, 7 logic levels, 8.23 ns routing, from `u_host.access_addr_TRELLIS_FF_Q_2.Q` to `u_host.link_value_q_TRELLIS_FF_Q_4.DI`

### Hold

nextpnr reports no hold violation. It checks hold inside each clock and between clocks that share a driver, and prints the section only when it finds one.

### Paths between clocks

| From | To | Max delay ns |
|---|---|---|
| <async> | posedge $glbnet$clk_core | 6.52 |
| <async> | posedge $glbnet$clk_link | 5.18 |
| <async> | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 5.32 |
| <async> | negedge $glbnet$spi_sck$TRELLIS_IO_IN | 5.46 |
| <async> | posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.03 |
| <async> | negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.81 |
| <async> | posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.28 |
| <async> | negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.03 |
| <async> | posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.08 |
| <async> | negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.26 |
| <async> | posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.78 |
| <async> | negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.79 |
| <async> | posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.87 |
| <async> | negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.84 |
| <async> | posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.52 |
| <async> | negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.61 |
| <async> | posedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.09 |
| <async> | negedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.41 |
| <async> | posedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.64 |
| <async> | negedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.40 |
| posedge $glbnet$clk_core | <async> | 3.31 |
| posedge $glbnet$clk_core | posedge $glbnet$clk_link | 1.49 |
| posedge $glbnet$clk_core | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 2.27 |
| posedge $glbnet$clk_core | posedge clk_rx[0] | 1.15 |
| posedge $glbnet$clk_core | posedge clk_rx[1] | 0.96 |
| posedge $glbnet$clk_core | posedge clk_rx[2] | 1.11 |
| posedge $glbnet$clk_core | posedge clk_rx[3] | 0.94 |
| posedge $glbnet$clk_core | posedge clk_rx[4] | 1.12 |
| posedge $glbnet$clk_core | posedge clk_rx[5] | 1.11 |
| posedge $glbnet$clk_core | posedge clk_rx[6] | 1.32 |
| posedge $glbnet$clk_core | posedge clk_rx[7] | 1.12 |
| posedge $glbnet$clk_link | posedge $glbnet$clk_core | 1.38 |
| posedge $glbnet$clk_link | posedge clk_rx[0] | 1.19 |
| posedge $glbnet$clk_link | posedge clk_rx[1] | 1.34 |
| posedge $glbnet$clk_link | posedge clk_rx[2] | 1.37 |
| posedge $glbnet$clk_link | posedge clk_rx[3] | 1.40 |
| posedge $glbnet$clk_link | posedge clk_rx[4] | 1.15 |
| posedge $glbnet$clk_link | posedge clk_rx[5] | 1.14 |
| posedge $glbnet$clk_link | posedge clk_rx[6] | 1.41 |
| posedge $glbnet$clk_link | posedge clk_rx[7] | 1.38 |
| posedge $glbnet$spi_sck$TRELLIS_IO_IN | posedge $glbnet$clk_core | 1.65 |
| posedge clk_rx[0] | posedge $glbnet$clk_core | 1.11 |
| posedge clk_rx[0] | posedge $glbnet$clk_link | 1.32 |
| negedge clk_rx[0] | posedge $glbnet$clk_link | 0.92 |
| posedge clk_rx[1] | posedge $glbnet$clk_core | 1.20 |
| posedge clk_rx[1] | posedge $glbnet$clk_link | 1.40 |
| negedge clk_rx[1] | posedge $glbnet$clk_link | 0.91 |
| posedge clk_rx[2] | posedge $glbnet$clk_core | 1.18 |
| posedge clk_rx[2] | posedge $glbnet$clk_link | 1.42 |
| negedge clk_rx[2] | posedge $glbnet$clk_link | 0.92 |
| posedge clk_rx[3] | posedge $glbnet$clk_core | 1.11 |
| posedge clk_rx[3] | posedge $glbnet$clk_link | 1.39 |
| negedge clk_rx[3] | posedge $glbnet$clk_link | 0.91 |
| posedge clk_rx[4] | posedge $glbnet$clk_core | 1.11 |
| posedge clk_rx[4] | posedge $glbnet$clk_link | 1.13 |
| negedge clk_rx[4] | posedge $glbnet$clk_link | 0.92 |
| posedge clk_rx[5] | posedge $glbnet$clk_core | 1.12 |
| posedge clk_rx[5] | posedge $glbnet$clk_link | 1.23 |
| negedge clk_rx[5] | posedge $glbnet$clk_link | 0.91 |
| posedge clk_rx[6] | posedge $glbnet$clk_core | 1.12 |
| posedge clk_rx[6] | posedge $glbnet$clk_link | 1.45 |
| negedge clk_rx[6] | posedge $glbnet$clk_link | 0.92 |
| posedge clk_rx[7] | posedge $glbnet$clk_core | 0.96 |
| posedge clk_rx[7] | posedge $glbnet$clk_link | 1.12 |
| negedge clk_rx[7] | posedge $glbnet$clk_link | 0.76 |
| posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[0] | 0.91 |
| negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[0] | 0.91 |
| posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[1] | 1.44 |
| negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[1] | 1.12 |
| posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[2] | 0.91 |
| negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[2] | 0.91 |
| posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[3] | 1.01 |
| negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[3] | 1.20 |
| posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[4] | 1.37 |
| negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[4] | 1.18 |
| posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[5] | 1.20 |
| negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[5] | 1.12 |
| posedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[6] | 0.91 |
| negedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[6] | 1.12 |
| posedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[7] | 1.14 |
| negedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[7] | 0.94 |

Result: pass, every clock meets its target and no hold violation is reported.

## Place and route of /work/main/build/release/ece3b71126/out/pnr_A_s4

Variant A, seed 4, full device.

### Utilisation

| Resource | Used | Available | % |
|---|---|---|---|
| TRELLIS_COMB | 56898 | 83640 | 68.0 |
| TRELLIS_FF | 35456 | 83640 | 42.4 |
| TRELLIS_RAMW | 584 | 10455 | 5.6 |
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
| u_host | 1997 | 1320 | 44 | 1865 | 0 | 11 | 0 | 0 | 0 | 22 | 0 | 0 |
| u_sched | 7236 | 96 | 1024 | 3091 | 0 | 256 | 0 | 0 | 0 | 512 | 0 | 0 |
| u_sram | 299 | 128 | 20 | 421 | 0 | 5 | 72 | 12 | 60 | 10 | 0 | 0 |
| g_slot[0].g_link | 0 | 0 | 0 | 34 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].g_link | 7 | 10 | 0 | 41 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].g_link | 0 | 0 | 0 | 34 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].g_link | 0 | 0 | 0 | 34 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].g_link | 0 | 0 | 0 | 34 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].g_link | 0 | 0 | 0 | 34 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].g_link | 7 | 10 | 0 | 41 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].g_link | 20 | 10 | 0 | 41 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_buffer_events | 22 | 72 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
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
| g_slot[0].u_link | 531 | 292 | 0 | 570 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_link | 529 | 292 | 0 | 562 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_link | 534 | 294 | 0 | 562 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_link | 520 | 296 | 0 | 562 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_link | 532 | 294 | 0 | 562 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_link | 518 | 292 | 0 | 563 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_link | 550 | 294 | 0 | 567 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_link | 532 | 294 | 0 | 562 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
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
| g_slot[0].u_slot | 3491 | 932 | 156 | 2759 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[1].u_slot | 3504 | 922 | 156 | 2759 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[2].u_slot | 3506 | 940 | 156 | 2766 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[3].u_slot | 3516 | 934 | 156 | 2766 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[4].u_slot | 3532 | 930 | 156 | 2766 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[5].u_slot | 3502 | 936 | 156 | 2765 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[6].u_slot | 3485 | 918 | 156 | 2754 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[7].u_slot | 3504 | 924 | 156 | 2759 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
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
| (top and tool cells) | 25 | 0 | 0 | 44 | 0 | 0 | 73 | 50 | 0 | 0 | 4 | 0 |
| all slots, g_link | 34 | 30 | 0 | 293 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_buffer_events | 22 | 72 | 0 | 32 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_from_sched | 0 | 0 | 0 | 40 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_from_sched_data | 0 | 0 | 0 | 72 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link | 4246 | 2348 | 0 | 4510 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link_io | 40 | 0 | 0 | 48 | 0 | 0 | 0 | 0 | 0 | 0 | 8 | 0 |
| all slots, u_read_data | 1 | 0 | 0 | 1048 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_slot | 28040 | 7436 | 1248 | 22094 | 80 | 312 | 0 | 0 | 0 | 624 | 0 | 0 |
| all slots, u_to_sched | 24 | 0 | 0 | 32 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_to_sched_data | 0 | 0 | 0 | 1856 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| total | 41964 | 11430 | 2336 | 35456 | 96 | 584 | 145 | 62 | 60 | 1168 | 12 | 2 |

### Clocks

| Clock | Target MHz | Fmax MHz | Margin | nextpnr constraint MHz | Result |
|---|---|---|---|---|---|
| $glbnet$clk_core | 90.0 | 100.88 | +12.1% | 90.00 | pass |
| $glbnet$clk_link | 100.0 | 106.46 | +6.5% | 100.00 | pass |
| $glbnet$clk_sram_out | 90.0 | no interior paths | | | - |
| $glbnet$spi_sck$TRELLIS_IO_IN | 20.0 | 93.39 | +367.0% | 20.00 | pass |
| clk_rx[0] | 100.0 | 170.42 | +70.4% | 100.00 | pass |
| clk_rx[1] | 100.0 | 165.18 | +65.2% | 100.00 | pass |
| clk_rx[2] | 100.0 | 181.23 | +81.2% | 100.00 | pass |
| clk_rx[3] | 100.0 | 173.37 | +73.4% | 100.00 | pass |
| clk_rx[4] | 100.0 | 174.89 | +74.9% | 100.00 | pass |
| clk_rx[5] | 100.0 | 175.69 | +75.7% | 100.00 | pass |
| clk_rx[6] | 100.0 | 164.10 | +64.1% | 100.00 | pass |
| clk_rx[7] | 100.0 | 176.30 | +76.3% | 100.00 | pass |
| g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |

### Worst path of each clock

- $glbnet$spi_sck$TRELLIS_IO_IN: 5.35 ns, 10 logic levels, 3.48 ns routing, from `u_host.u_spi.irq_sync_LUT4_C_A_TRELLIS_FF_Q.Q` to `u_host.u_spi.ack_error_capture_LUT4_B_Z_LUT4_D_Z_LUT4_Z_7_B_TRELLIS_FF_Q.DI`
- clk_rx[7]: 2.84 ns, 2 logic levels, 1.90 ns routing, from `g_slot[7].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_4.Q` to `g_slot[7].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- clk_rx[6]: 3.05 ns, 2 logic levels, 2.11 ns routing, from `g_slot[6].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_3.Q` to `g_slot[6].g_link.u_link.u_rx_fifo.mem.0.0.DIA11`
- clk_rx[5]: 2.85 ns, 2 logic levels, 1.91 ns routing, from `g_slot[5].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_6.Q` to `g_slot[5].g_link.u_link.u_rx_fifo.mem.0.0.DIA10`
- clk_rx[4]: 2.86 ns, 2 logic levels, 1.92 ns routing, from `g_slot[4].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_7.Q` to `g_slot[4].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- clk_rx[3]: 2.88 ns, 2 logic levels, 1.95 ns routing, from `g_slot[3].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q.Q` to `g_slot[3].g_link.u_link.u_rx_fifo.mem.0.0.DIA12`
- clk_rx[2]: 2.76 ns, 2 logic levels, 1.82 ns routing, from `g_slot[2].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_2.Q` to `g_slot[2].g_link.u_link.u_rx_fifo.mem.0.0.DIA13`
- clk_rx[1]: 3.03 ns, 2 logic levels, 2.09 ns routing, from `g_slot[1].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_6.Q` to `g_slot[1].g_link.u_link.u_rx_fifo.mem.0.0.DIA10`
- clk_rx[0]: 2.93 ns, 2 logic levels, 2.00 ns routing, from `g_slot[0].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_6.Q` to `g_slot[0].g_link.u_link.u_rx_fifo.mem.0.0.DIA10`
- $glbnet$clk_link: 9.39 ns, 15 logic levels, 6.76 ns routing, from `g_slot[6].g_link.u_link.quiet_TRELLIS_FF_Q.Q` to `g_slot[6].g_link.u_link.rx_reset_TRELLIS_FF_Q.M`
- $glbnet$clk_core: 9.91 ns, 5 logic levels, 8.62 ns routing, from `u_host.access_addr_TRELLIS_FF_Q_4.Q` to `u_host.link_value_q_TRELLIS_FF_Q_10.DI`

### Hold

nextpnr reports no hold violation. It checks hold inside each clock and between clocks that share a driver, and prints the section only when it finds one.

### Paths between clocks

| From | To | Max delay ns |
|---|---|---|
| <async> | posedge $glbnet$clk_core | 6.88 |
| <async> | posedge $glbnet$clk_link | 5.85 |
| <async> | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 5.32 |
| <async> | negedge $glbnet$spi_sck$TRELLIS_IO_IN | 5.11 |
| <async> | posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.72 |
| <async> | negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.12 |
| <async> | posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.67 |
| <async> | negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.84 |
| <async> | posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.14 |
| <async> | negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.56 |
| <async> | posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.84 |
| <async> | negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.44 |
| <async> | posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.02 |
| <async> | negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.16 |
| <async> | posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.85 |
| <async> | negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.63 |
| <async> | posedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.26 |
| <async> | negedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.38 |
| <async> | posedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.73 |
| <async> | negedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.53 |
| posedge $glbnet$clk_core | <async> | 3.65 |
| posedge $glbnet$clk_core | posedge $glbnet$clk_link | 1.42 |
| posedge $glbnet$clk_core | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 2.04 |
| posedge $glbnet$clk_core | posedge clk_rx[0] | 1.11 |
| posedge $glbnet$clk_core | posedge clk_rx[1] | 1.20 |
| posedge $glbnet$clk_core | posedge clk_rx[2] | 1.33 |
| posedge $glbnet$clk_core | posedge clk_rx[3] | 0.96 |
| posedge $glbnet$clk_core | posedge clk_rx[4] | 1.07 |
| posedge $glbnet$clk_core | posedge clk_rx[5] | 1.38 |
| posedge $glbnet$clk_core | posedge clk_rx[6] | 1.05 |
| posedge $glbnet$clk_core | posedge clk_rx[7] | 1.12 |
| posedge $glbnet$clk_link | posedge $glbnet$clk_core | 1.43 |
| posedge $glbnet$clk_link | posedge clk_rx[0] | 1.15 |
| posedge $glbnet$clk_link | posedge clk_rx[1] | 1.35 |
| posedge $glbnet$clk_link | posedge clk_rx[2] | 1.44 |
| posedge $glbnet$clk_link | posedge clk_rx[3] | 1.15 |
| posedge $glbnet$clk_link | posedge clk_rx[4] | 1.39 |
| posedge $glbnet$clk_link | posedge clk_rx[5] | 1.35 |
| posedge $glbnet$clk_link | posedge clk_rx[6] | 1.63 |
| posedge $glbnet$clk_link | posedge clk_rx[7] | 1.18 |
| posedge $glbnet$spi_sck$TRELLIS_IO_IN | posedge $glbnet$clk_core | 1.36 |
| posedge clk_rx[0] | posedge $glbnet$clk_core | 1.12 |
| posedge clk_rx[0] | posedge $glbnet$clk_link | 1.15 |
| negedge clk_rx[0] | posedge $glbnet$clk_link | 0.92 |
| posedge clk_rx[1] | posedge $glbnet$clk_core | 1.12 |
| posedge clk_rx[1] | posedge $glbnet$clk_link | 1.20 |
| negedge clk_rx[1] | posedge $glbnet$clk_link | 0.92 |
| posedge clk_rx[2] | posedge $glbnet$clk_core | 1.15 |
| posedge clk_rx[2] | posedge $glbnet$clk_link | 1.34 |
| negedge clk_rx[2] | posedge $glbnet$clk_link | 0.85 |
| posedge clk_rx[3] | posedge $glbnet$clk_core | 0.97 |
| posedge clk_rx[3] | posedge $glbnet$clk_link | 1.24 |
| negedge clk_rx[3] | posedge $glbnet$clk_link | 1.13 |
| posedge clk_rx[4] | posedge $glbnet$clk_core | 1.12 |
| posedge clk_rx[4] | posedge $glbnet$clk_link | 1.36 |
| negedge clk_rx[4] | posedge $glbnet$clk_link | 0.94 |
| posedge clk_rx[5] | posedge $glbnet$clk_core | 1.13 |
| posedge clk_rx[5] | posedge $glbnet$clk_link | 1.40 |
| negedge clk_rx[5] | posedge $glbnet$clk_link | 0.91 |
| posedge clk_rx[6] | posedge $glbnet$clk_core | 1.12 |
| posedge clk_rx[6] | posedge $glbnet$clk_link | 1.22 |
| negedge clk_rx[6] | posedge $glbnet$clk_link | 0.76 |
| posedge clk_rx[7] | posedge $glbnet$clk_core | 1.12 |
| posedge clk_rx[7] | posedge $glbnet$clk_link | 1.20 |
| negedge clk_rx[7] | posedge $glbnet$clk_link | 0.91 |
| posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[0] | 0.93 |
| negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[0] | 0.91 |
| posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[1] | 0.91 |
| negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[1] | 1.43 |
| posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[2] | 1.40 |
| negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[2] | 1.38 |
| posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[3] | 0.97 |
| negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[3] | 0.94 |
| posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[4] | 1.43 |
| negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[4] | 0.77 |
| posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[5] | 1.25 |
| negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[5] | 0.94 |
| posedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[6] | 0.94 |
| negedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[6] | 0.91 |
| posedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[7] | 1.12 |
| negedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[7] | 0.92 |

Result: pass, every clock meets its target and no hold violation is reported.

## Variant B load_b-s1-verilator

Figure                          Where               Value  Unit                       Bar      Result
load_window                     all rate links       1151  us                         >= 1000  pass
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
rate_share_100us                link 1 return       99.95  %                          >= 98    pass
rate                            link 2 forward      190.4  Mb/s
rate_share                      link 2 forward      99.99  %                          >= 98    pass
rate_share_100us                link 2 forward      99.95  %                          >= 98    pass
rate                            link 2 return       190.4  Mb/s
rate_share                      link 2 return      100.00  %                          >= 98    pass
rate_share_100us                link 2 return       99.95  %                          >= 98    pass
rate                            link 3 forward      190.5  Mb/s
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
rate_share_100us                link 4 return       99.96  %                          >= 98    pass
rate                            link 5 forward      190.4  Mb/s
rate_share                      link 5 forward     100.00  %                          >= 98    pass
rate_share_100us                link 5 forward      99.95  %                          >= 98    pass
rate                            link 5 return       190.4  Mb/s
rate_share                      link 5 return      100.00  %                          >= 98    pass
rate_share_100us                link 5 return       99.95  %                          >= 98    pass
credit_stall                    link 0               0.00  us                         <= 2     pass
reply_gap                       link 0               0.07  us                         <= 2     pass
reply_latency                   link 0               1.34  us                         <= 40    pass
write_reply_latency             link 0               1.34  us                         <= 34    pass
write_reply_from_command        link 0              93.58  us
credit_stall                    link 1               0.00  us                         <= 2     pass
reply_gap                       link 1               0.07  us                         <= 2     pass
reply_latency                   link 1               1.27  us                         <= 40    pass
write_reply_latency             link 1               1.22  us                         <= 34    pass
write_reply_from_command        link 1              88.84  us
credit_stall                    link 2               0.00  us                         <= 2     pass
reply_gap                       link 2               0.07  us                         <= 2     pass
reply_latency                   link 2               1.49  us                         <= 40    pass
write_reply_latency             link 2               1.26  us                         <= 34    pass
write_reply_from_command        link 2              94.61  us
credit_stall                    link 3               0.00  us                         <= 2     pass
reply_gap                       link 3               0.07  us                         <= 2     pass
reply_latency                   link 3               1.42  us                         <= 40    pass
write_reply_latency             link 3               1.42  us                         <= 34    pass
write_reply_from_command        link 3             104.99  us
credit_stall                    link 4               0.00  us                         <= 2     pass
reply_gap                       link 4               0.07  us                         <= 2     pass
reply_latency                   link 4               1.46  us                         <= 40    pass
reply_latency_raw               link 4               1.46  us
write_reply_latency             link 4               1.20  us                         <= 34    pass
write_reply_from_command        link 4              99.14  us
credit_stall                    link 5               0.00  us                         <= 2     pass
reply_gap                       link 5               0.07  us                         <= 2     pass
reply_latency                   link 5               1.34  us                         <= 40    pass
write_reply_latency             link 5               1.08  us                         <= 34    pass
write_reply_from_command        link 5             103.86  us
write_reply_worst               all links            1.42  us
write_reply_worst_from_command  all links          104.99  us
bus                             read                 15.5  % of cycles
bus                             write                 0.2  % of cycles
bus                             read-modify-write    25.6  % of cycles
bus                             scrub                 1.6  % of cycles
bus                             fix                   0.0  % of cycles
grants                          fix queue               0  per ms
grants                          mailbox                 0  per ms
bus                             idle                 57.2  % of cycles
bus_busy                        SRAM bus             42.8  %                          <= 70    pass
scrub_interval                  scrubber               72  cycles                     <= 79    pass
scrub_pass                      scrubber             0.75  s                          <= 10    pass
dl_line                         downlink 0           95.2  % of the window in frames
dl_gap                          downlink 0          22.40  us                         <= 50    pass
dl_line                         downlink 1           93.7  % of the window in frames
dl_gap                          downlink 1          20.80  us                         <= 50    pass

## Variant B load_b_drop-s1-verilator

Figure                          Where                   Value  Unit                       Bar                   Result
load_window                     all rate links           1621  us                         >= 1000               pass
rate                            link 1 forward          190.5  Mb/s
rate_share                      link 1 forward         100.01  %                          >= 98                 pass
rate_share_100us                link 1 forward          99.96  %                          >= 98                 pass
rate                            link 1 return           190.4  Mb/s
rate_share                      link 1 return          100.00  %                          >= 98                 pass
rate_share_100us                link 1 return           99.95  %                          >= 98                 pass
rate                            link 2 forward          190.4  Mb/s
rate_share                      link 2 forward         100.00  %                          >= 98                 pass
rate_share_100us                link 2 forward          99.95  %                          >= 98                 pass
rate                            link 2 return           190.4  Mb/s
rate_share                      link 2 return          100.00  %                          >= 98                 pass
rate_share_100us                link 2 return           99.95  %                          >= 98                 pass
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
rate_share_100us                link 4 return           99.96  %                          >= 98                 pass
rate                            link 5 forward          184.7  Mb/s
rate_share                      link 5 forward         100.17  %                          >= 98                 pass
rate_share_100us                link 5 forward          99.95  %                          >= 98                 pass
rate                            link 5 return           190.7  Mb/s
rate_share                      link 5 return          100.00  %                          >= 98                 pass
rate_share_100us                link 5 return           99.96  %                          >= 98                 pass
credit_stall                    link 0 (dropped)         0.00  us
reply_latency                   link 0                   5.58  us                         <= 40                 pass
reply_latency_raw               link 0                   5.58  us
write_reply_latency             link 0                   5.58  us                         <= 34                 pass
write_reply_from_command        link 0                  72.97  us
credit_stall                    link 1                   0.00  us                         <= 2                  pass
other_link_stall                link 1                   0.07  us                         <= 50                 pass
reply_gap                       link 1                   0.07  us                         <= 2                  pass
reply_latency                   link 1                   1.33  us                         <= 40                 pass
write_reply_latency             link 1                   1.29  us                         <= 34                 pass
write_reply_from_command        link 1                 100.11  us
credit_stall                    link 2                   0.00  us                         <= 2                  pass
other_link_stall                link 2                   0.07  us                         <= 50                 pass
reply_gap                       link 2                   0.07  us                         <= 2                  pass
reply_latency                   link 2                   1.33  us                         <= 40                 pass
write_reply_latency             link 2                   1.33  us                         <= 34                 pass
write_reply_from_command        link 2                 106.23  us
credit_stall                    link 3                   0.00  us                         <= 2                  pass
other_link_stall                link 3                   0.07  us                         <= 50                 pass
reply_gap                       link 3                   0.07  us                         <= 2                  pass
reply_latency                   link 3                   1.32  us                         <= 40                 pass
write_reply_latency             link 3                   1.32  us                         <= 34                 pass
write_reply_from_command        link 3                 106.53  us
credit_stall                    link 4                   0.00  us                         <= 2                  pass
other_link_stall                link 4                   0.07  us                         <= 50                 pass
reply_gap                       link 4                   0.07  us                         <= 2                  pass
reply_latency                   link 4                   1.29  us                         <= 40                 pass
write_reply_latency             link 4                   1.29  us                         <= 34                 pass
write_reply_from_command        link 4                 107.74  us
credit_stall                    link 5                   0.00  us                         <= 2                  pass
other_link_stall                link 5                   0.07  us                         <= 50                 pass
reply_gap                       link 5                   0.07  us                         <= 2                  pass
reply_latency                   link 5                   1.31  us                         <= 40                 pass
write_reply_latency             link 5                   1.02  us                         <= 34                 pass
write_reply_from_command        link 5                  98.76  us
write_reply_worst               all links                5.58  us
write_reply_worst_from_command  all links              107.74  us
bus                             read                     15.9  % of cycles
bus                             write                     0.1  % of cycles
bus                             read-modify-write        23.7  % of cycles
bus                             scrub                     1.6  % of cycles
bus                             fix                       0.0  % of cycles
grants                          fix queue                   0  per ms
grants                          mailbox                     0  per ms
bus                             idle                     58.7  % of cycles
bus_busy                        SRAM bus                 41.3  %                          <= 70                 pass
scrub_interval                  scrubber                   70  cycles                     <= 79                 pass
scrub_pass                      scrubber                 0.75  s                          <= 10                 pass
dl_line                         downlink 0               95.1  % of the window in frames
dl_gap                          downlink 0              22.40  us                         <= 50                 pass
dl_line                         downlink 1               94.0  % of the window in frames
dl_gap                          downlink 1              20.80  us                         <= 50                 pass
drops                           link 0                      2                             == 2                  pass
restart                         link 0 at 1449 us        21.4  us                         <= 40                 pass
restart                         link 0 at 2315 us        21.4  us                         <= 40                 pass
long_read_cut                   link 0             8000 bytes                             cut inside the reply  pass
writes_lost                     link 0                0 of 96  at the drops

## Variant B load_b_flips-s1-verilator

Figure                          Where                         Value  Unit                       Bar      Result
load_window                     all rate links                 1154  us                         >= 1000  pass
rate                            link 0 forward                190.4  Mb/s
rate_share                      link 0 forward               100.00  %                          >= 98    pass
rate_share_100us                link 0 forward                99.95  %                          >= 98    pass
rate                            link 0 return                 190.4  Mb/s
rate_share                      link 0 return                100.00  %                          >= 98    pass
rate_share_100us                link 0 return                 99.95  %                          >= 98    pass
rate                            link 1 forward                190.4  Mb/s
rate_share                      link 1 forward               100.00  %                          >= 98    pass
rate_share_100us                link 1 forward                99.97  %                          >= 98    pass
rate                            link 1 return                 190.5  Mb/s
rate_share                      link 1 return                100.00  %                          >= 98    pass
rate_share_100us                link 1 return                 99.96  %                          >= 98    pass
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
rate_share_100us                link 3 return                 99.95  %                          >= 98    pass
rate                            link 4 forward                190.4  Mb/s
rate_share                      link 4 forward                99.99  %                          >= 98    pass
rate_share_100us                link 4 forward                99.95  %                          >= 98    pass
rate                            link 4 return                 190.4  Mb/s
rate_share                      link 4 return                100.00  %                          >= 98    pass
rate_share_100us                link 4 return                 99.96  %                          >= 98    pass
rate                            link 5 forward                190.4  Mb/s
rate_share                      link 5 forward               100.00  %                          >= 98    pass
rate_share_100us                link 5 forward                99.95  %                          >= 98    pass
rate                            link 5 return                 190.4  Mb/s
rate_share                      link 5 return                100.00  %                          >= 98    pass
rate_share_100us                link 5 return                 99.95  %                          >= 98    pass
credit_stall                    link 0                         0.00  us                         <= 2     pass
reply_gap                       link 0                         0.07  us                         <= 2     pass
reply_latency                   link 0                         1.72  us                         <= 40    pass
write_reply_latency             link 0                         1.72  us                         <= 34    pass
write_reply_from_command        link 0                       102.59  us
credit_stall                    link 1                         0.00  us                         <= 2     pass
reply_gap                       link 1                         0.07  us                         <= 2     pass
reply_latency                   link 1                         1.27  us                         <= 40    pass
write_reply_latency             link 1                         1.22  us                         <= 34    pass
write_reply_from_command        link 1                        99.90  us
credit_stall                    link 2                         0.00  us                         <= 2     pass
reply_gap                       link 2                         0.07  us                         <= 2     pass
reply_latency                   link 2                         1.35  us                         <= 40    pass
write_reply_latency             link 2                         1.26  us                         <= 34    pass
write_reply_from_command        link 2                       104.77  us
credit_stall                    link 3                         0.00  us                         <= 2     pass
reply_gap                       link 3                         0.07  us                         <= 2     pass
reply_latency                   link 3                         1.50  us                         <= 40    pass
write_reply_latency             link 3                         1.50  us                         <= 34    pass
write_reply_from_command        link 3                       106.93  us
credit_stall                    link 4                         0.00  us                         <= 2     pass
reply_gap                       link 4                         0.07  us                         <= 2     pass
reply_latency                   link 4                         1.26  us                         <= 40    pass
reply_latency_raw               link 4                         1.26  us
write_reply_latency             link 4                         1.18  us                         <= 34    pass
write_reply_from_command        link 4                       103.61  us
credit_stall                    link 5                         0.00  us                         <= 2     pass
reply_gap                       link 5                         0.07  us                         <= 2     pass
reply_latency                   link 5                         1.34  us                         <= 40    pass
write_reply_latency             link 5                         1.08  us                         <= 34    pass
write_reply_from_command        link 5                       112.72  us
write_reply_worst               all links                      1.72  us
write_reply_worst_from_command  all links                    112.72  us
bus                             read                           15.7  % of cycles
bus                             write                           0.2  % of cycles
bus                             read-modify-write              25.9  % of cycles
bus                             scrub                           1.6  % of cycles
bus                             fix                             0.0  % of cycles
grants                          fix queue                         7  per ms
grants                          mailbox                           0  per ms
bus                             idle                           56.7  % of cycles
bus_busy                        SRAM bus                       43.3  %                          <= 70    pass
scrub_interval                  scrubber                         73  cycles                     <= 79    pass
scrub_pass                      scrubber                       0.75  s                          <= 10    pass
dl_line                         downlink 0                     95.2  % of the window in frames
dl_gap                          downlink 0                    22.40  us                         <= 50    pass
dl_line                         downlink 1                     93.7  % of the window in frames
dl_gap                          downlink 1                    20.80  us                         <= 50    pass
flips_singles                   met as corrected           16 of 16
flips_doubles                   met as uncorrectable         8 of 8
decodes                         corrected / uncorrectable   27 / 27
replies_0x10                    reads ended with EEP             14

## Variant B load_b-s1-verilator-grant8

Figure                          Where                Value  Unit                       Bar      Result
load_window                     all rate links        2094  us                         >= 1000  pass
rate                            link 0 forward        94.9  Mb/s
rate_share                      link 0 forward       48.31  %                          >= 98    MISS
rate_share_100us                link 0 forward        1.22  %                          >= 98    MISS
rate                            link 0 return         72.2  Mb/s
rate_share                      link 0 return        36.95  %                          >= 98    MISS
rate_share_100us                link 0 return        20.89  %                          >= 98    MISS
rate                            link 1 forward        98.0  Mb/s
rate_share                      link 1 forward       49.89  %                          >= 98    MISS
rate_share_100us                link 1 forward        2.00  %                          >= 98    MISS
rate                            link 1 return         69.7  Mb/s
rate_share                      link 1 return        35.74  %                          >= 98    MISS
rate_share_100us                link 1 return         7.69  %                          >= 98    MISS
rate                            link 2 forward        97.8  Mb/s
rate_share                      link 2 forward       49.78  %                          >= 98    MISS
rate_share_100us                link 2 forward        0.00  %                          >= 98    MISS
rate                            link 2 return         72.0  Mb/s
rate_share                      link 2 return        36.93  %                          >= 98    MISS
rate_share_100us                link 2 return        28.54  %                          >= 98    MISS
rate                            link 3 forward        89.3  Mb/s
rate_share                      link 3 forward       45.47  %                          >= 98    MISS
rate_share_100us                link 3 forward        0.00  %                          >= 98    MISS
rate                            link 3 return         72.4  Mb/s
rate_share                      link 3 return        37.05  %                          >= 98    MISS
rate_share_100us                link 3 return         9.41  %                          >= 98    MISS
rate                            link 4 forward       100.9  Mb/s
rate_share                      link 4 forward       51.40  %                          >= 98    MISS
rate_share_100us                link 4 forward        0.00  %                          >= 98    MISS
rate                            link 4 return         72.0  Mb/s
rate_share                      link 4 return        36.93  %                          >= 98    MISS
rate_share_100us                link 4 return         4.98  %                          >= 98    MISS
rate                            link 5 forward        85.9  Mb/s
rate_share                      link 5 forward       43.75  %                          >= 98    MISS
rate_share_100us                link 5 forward        0.00  %                          >= 98    MISS
rate                            link 5 return         72.1  Mb/s
rate_share                      link 5 return        36.82  %                          >= 98    MISS
rate_share_100us                link 5 return         0.55  %                          >= 98    MISS
credit_stall                    link 0              320.21  us                         <= 2     MISS
reply_gap                       link 0                1.61  us                         <= 2     pass
reply_latency                   link 0               55.65  us                         <= 40    MISS
write_reply_latency             link 0               55.65  us                         <= 34    MISS
write_reply_from_command        link 0             1020.37  us
credit_stall                    link 1              104.57  us                         <= 2     MISS
reply_gap                       link 1                1.01  us                         <= 2     pass
reply_latency                   link 1               41.79  us                         <= 40    MISS
write_reply_latency             link 1               41.79  us                         <= 34    MISS
write_reply_from_command        link 1             1054.82  us
credit_stall                    link 2              201.59  us                         <= 2     MISS
reply_gap                       link 2                1.01  us                         <= 2     pass
reply_latency                   link 2               19.93  us                         <= 40    pass
write_reply_latency             link 2                7.51  us                         <= 34    pass
write_reply_from_command        link 2             1093.10  us
credit_stall                    link 3              216.00  us                         <= 2     MISS
reply_gap                       link 3                1.01  us                         <= 2     pass
reply_latency                   link 3               77.71  us                         <= 40    MISS
write_reply_latency             link 3               77.71  us                         <= 34    MISS
write_reply_from_command        link 3             1067.83  us
credit_stall                    link 4              147.18  us                         <= 2     MISS
reply_gap                       link 4                1.01  us                         <= 2     pass
reply_latency                   link 4               65.13  us                         <= 40    MISS
write_reply_latency             link 4               65.13  us                         <= 34    MISS
write_reply_from_command        link 4             1059.76  us
credit_stall                    link 5              125.59  us                         <= 2     MISS
reply_gap                       link 5                1.01  us                         <= 2     pass
reply_latency                   link 5               77.65  us                         <= 40    MISS
write_reply_latency             link 5               77.65  us                         <= 34    MISS
write_reply_from_command        link 5             1022.76  us
write_reply_worst               all links            77.71  us
write_reply_worst_from_command  all links          1093.10  us
bus                             read                   6.0  % of cycles
bus                             write                  0.1  % of cycles
bus                             read-modify-write      9.8  % of cycles
bus                             scrub                  1.6  % of cycles
bus                             fix                    0.0  % of cycles
grants                          fix queue                0  per ms
grants                          mailbox                  0  per ms
bus                             idle                  82.6  % of cycles
bus_busy                        SRAM bus              17.4  %                          <= 70    pass
scrub_interval                  scrubber                64  cycles                     <= 79    pass
scrub_pass                      scrubber              0.75  s                          <= 10    pass
dl_line                         downlink 0            88.3  % of the window in frames
dl_gap                          downlink 0           60.00  us                         <= 50    MISS
dl_line                         downlink 1            88.5  % of the window in frames
dl_gap                          downlink 1           60.00  us                         <= 50    MISS

## Variant B load_b-s1-verilator-stream8

Figure                          Where               Value  Unit                       Bar      Result
load_window                     all rate links       1170  us                         >= 1000  pass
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
rate_share                      link 2 forward      99.99  %                          >= 98    pass
rate_share_100us                link 2 forward      99.96  %                          >= 98    pass
rate                            link 2 return       190.4  Mb/s
rate_share                      link 2 return      100.00  %                          >= 98    pass
rate_share_100us                link 2 return       99.95  %                          >= 98    pass
rate                            link 3 forward      190.5  Mb/s
rate_share                      link 3 forward     100.00  %                          >= 98    pass
rate_share_100us                link 3 forward      99.96  %                          >= 98    pass
rate                            link 3 return       190.4  Mb/s
rate_share                      link 3 return      100.00  %                          >= 98    pass
rate_share_100us                link 3 return       99.95  %                          >= 98    pass
rate                            link 4 forward      190.4  Mb/s
rate_share                      link 4 forward      99.99  %                          >= 98    pass
rate_share_100us                link 4 forward      99.95  %                          >= 98    pass
rate                            link 4 return       190.4  Mb/s
rate_share                      link 4 return      100.00  %                          >= 98    pass
rate_share_100us                link 4 return       99.95  %                          >= 98    pass
rate                            link 5 forward      190.5  Mb/s
rate_share                      link 5 forward     100.00  %                          >= 98    pass
rate_share_100us                link 5 forward      99.96  %                          >= 98    pass
rate                            link 5 return       190.4  Mb/s
rate_share                      link 5 return      100.00  %                          >= 98    pass
rate_share_100us                link 5 return       99.95  %                          >= 98    pass
credit_stall                    link 0               0.00  us                         <= 2     pass
reply_gap                       link 0               0.07  us                         <= 2     pass
reply_latency                   link 0               1.96  us                         <= 40    pass
write_reply_latency             link 0               1.70  us                         <= 34    pass
write_reply_from_command        link 0              94.25  us
credit_stall                    link 1               0.00  us                         <= 2     pass
reply_gap                       link 1               0.07  us                         <= 2     pass
reply_latency                   link 1               1.90  us                         <= 40    pass
write_reply_latency             link 1               1.59  us                         <= 34    pass
write_reply_from_command        link 1              89.49  us
credit_stall                    link 2               0.00  us                         <= 2     pass
reply_gap                       link 2               0.07  us                         <= 2     pass
reply_latency                   link 2               2.02  us                         <= 40    pass
write_reply_latency             link 2               1.71  us                         <= 34    pass
write_reply_from_command        link 2              95.18  us
credit_stall                    link 3               0.00  us                         <= 2     pass
reply_gap                       link 3               0.07  us                         <= 2     pass
reply_latency                   link 3               1.92  us                         <= 40    pass
write_reply_latency             link 3               1.76  us                         <= 34    pass
write_reply_from_command        link 3             105.68  us
credit_stall                    link 4               0.00  us                         <= 2     pass
reply_gap                       link 4               0.07  us                         <= 2     pass
reply_latency                   link 4               1.95  us                         <= 40    pass
write_reply_latency             link 4               1.57  us                         <= 34    pass
write_reply_from_command        link 4              99.68  us
credit_stall                    link 5               0.00  us                         <= 2     pass
reply_gap                       link 5               0.07  us                         <= 2     pass
reply_latency                   link 5               1.92  us                         <= 40    pass
write_reply_latency             link 5               1.53  us                         <= 34    pass
write_reply_from_command        link 5             104.47  us
write_reply_worst               all links            1.76  us
write_reply_worst_from_command  all links          105.68  us
bus                             read                 15.5  % of cycles
bus                             write                 0.1  % of cycles
bus                             read-modify-write    25.6  % of cycles
bus                             scrub                 1.6  % of cycles
bus                             fix                   0.0  % of cycles
grants                          fix queue               0  per ms
grants                          mailbox                 0  per ms
bus                             idle                 57.2  % of cycles
bus_busy                        SRAM bus             42.8  %                          <= 70    pass
scrub_interval                  scrubber               69  cycles                     <= 79    pass
scrub_pass                      scrubber             0.75  s                          <= 10    pass
dl_line                         downlink 0           94.2  % of the window in frames
dl_gap                          downlink 0          22.40  us                         <= 50    pass
dl_line                         downlink 1           93.8  % of the window in frames
dl_gap                          downlink 1          20.80  us                         <= 50    pass

## Line coverage of variant B

| File | Lines | Hit | % |
|---|---|---|---|
| rtl/swb_afifo.v | 36 | 34 | 94.4 |
| rtl/swb_clkrst.v | 50 | 36 | 72.0 |
| rtl/swb_crc16.v | 5 | 5 | 100.0 |
| rtl/swb_dl_dma.v | 270 | 269 | 99.6 |
| rtl/swb_dl_hdlc.v | 184 | 176 | 95.7 |
| rtl/swb_fixq.v | 20 | 15 | 75.0 |
| rtl/swb_host.v | 265 | 242 | 91.3 |
| rtl/swb_host_log.v | 22 | 19 | 86.4 |
| rtl/swb_link.v | 260 | 243 | 93.5 |
| rtl/swb_link_io.v | 16 | 16 | 100.0 |
| rtl/swb_link_rx.v | 80 | 72 | 90.0 |
| rtl/swb_link_tx.v | 53 | 53 | 100.0 |
| rtl/swb_oq.v | 319 | 314 | 98.4 |
| rtl/swb_oq_ram.v | 4 | 4 | 100.0 |
| rtl/swb_pipe.v | 12 | 12 | 100.0 |
| rtl/swb_pipe_data.v | 9 | 9 | 100.0 |
| rtl/swb_port.v | 454 | 389 | 85.7 |
| rtl/swb_sched.v | 401 | 396 | 98.8 |
| rtl/swb_sched_skid.v | 16 | 16 | 100.0 |
| rtl/swb_scrub.v | 34 | 32 | 94.1 |
| rtl/swb_slot.v | 26 | 17 | 65.4 |
| rtl/swb_spi.v | 97 | 97 | 100.0 |
| rtl/swb_sram.v | 10 | 7 | 70.0 |
| rtl/swb_sram_core.v | 9 | 9 | 100.0 |
| rtl/swb_sram_io.v | 39 | 39 | 100.0 |
| rtl/swb_top.v | 33 | 33 | 100.0 |

RTL line coverage: 93.76% (2554 of 2724 lines in 26 files), variant B
Compiled without line points (continuous assignments only): rtl/swb_dl.v rtl/swb_dl_io.v rtl/swb_sched_eq.v rtl/swb_secded_dec.v rtl/swb_secded_enc.v
16 of 16 coverage scenarios passed

## Place and route of /work/main/build/release/ece3b71126/out/pnr_B_s1

Variant B, seed 1, full device.

### Utilisation

| Resource | Used | Available | % |
|---|---|---|---|
| TRELLIS_COMB | 47426 | 83640 | 56.7 |
| TRELLIS_FF | 29145 | 83640 | 34.8 |
| TRELLIS_RAMW | 492 | 10455 | 4.7 |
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
| u_host | 1979 | 1032 | 44 | 1759 | 0 | 11 | 0 | 0 | 0 | 22 | 0 | 0 |
| u_sched | 6359 | 96 | 824 | 2806 | 0 | 206 | 0 | 0 | 0 | 412 | 0 | 0 |
| u_sram | 332 | 128 | 20 | 421 | 0 | 5 | 72 | 12 | 60 | 10 | 0 | 0 |
| g_slot[0].g_link | 0 | 0 | 0 | 34 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].g_link | 0 | 0 | 0 | 34 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].g_link | 0 | 0 | 0 | 34 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].g_link | 0 | 0 | 0 | 34 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].g_link | 0 | 0 | 0 | 34 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].g_link | 18 | 10 | 0 | 41 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_buffer_events | 7 | 36 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_buffer_events | 7 | 36 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_dl | 1059 | 356 | 72 | 615 | 1 | 18 | 0 | 0 | 0 | 36 | 0 | 0 |
| g_slot[7].u_dl | 1042 | 354 | 72 | 615 | 1 | 18 | 0 | 0 | 0 | 36 | 0 | 0 |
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
| g_slot[0].u_link | 518 | 292 | 0 | 564 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_link | 541 | 292 | 0 | 561 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_link | 552 | 292 | 0 | 563 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_link | 538 | 292 | 0 | 562 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_link | 534 | 292 | 0 | 566 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_link | 526 | 294 | 0 | 563 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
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
| g_slot[0].u_slot | 3487 | 932 | 156 | 2765 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[1].u_slot | 3493 | 934 | 156 | 2767 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[2].u_slot | 3499 | 938 | 156 | 2765 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[3].u_slot | 3515 | 924 | 156 | 2766 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[4].u_slot | 3505 | 930 | 156 | 2762 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[5].u_slot | 3472 | 932 | 156 | 2758 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[0].u_to_sched | 9 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_to_sched | 3 | 0 | 0 | 3 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_to_sched | 3 | 0 | 0 | 3 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_to_sched_data | 0 | 0 | 0 | 40 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_to_sched_data | 0 | 0 | 0 | 40 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| (top and tool cells) | 38 | 0 | 0 | 46 | 0 | 0 | 73 | 50 | 0 | 0 | 4 | 0 |
| all slots, g_link | 18 | 10 | 0 | 211 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_buffer_events | 14 | 72 | 0 | 24 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_dl | 2101 | 710 | 144 | 1230 | 2 | 36 | 0 | 0 | 0 | 72 | 0 | 0 |
| all slots, u_from_sched | 0 | 0 | 0 | 36 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_from_sched_data | 0 | 0 | 0 | 54 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link | 3209 | 1754 | 0 | 3379 | 12 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link_io | 30 | 0 | 0 | 36 | 0 | 0 | 0 | 0 | 0 | 0 | 6 | 0 |
| all slots, u_read_data | 1 | 0 | 0 | 1048 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_slot | 20971 | 5590 | 936 | 16583 | 60 | 234 | 0 | 0 | 0 | 468 | 0 | 0 |
| all slots, u_to_sched | 30 | 0 | 0 | 30 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_to_sched_data | 0 | 0 | 0 | 1472 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| total | 35082 | 9392 | 1968 | 29145 | 74 | 492 | 145 | 62 | 60 | 984 | 10 | 2 |

### Clocks

| Clock | Target MHz | Fmax MHz | Margin | nextpnr constraint MHz | Result |
|---|---|---|---|---|---|
| $glbnet$clk_core | 90.0 | 115.23 | +28.0% | 90.00 | pass |
| $glbnet$clk_link | 100.0 | 108.21 | +8.2% | 100.00 | pass |
| $glbnet$clk_sram_out | 90.0 | no interior paths | | | - |
| $glbnet$spi_sck$TRELLIS_IO_IN | 20.0 | 85.68 | +328.4% | 20.00 | pass |
| clk_rx[0] | 100.0 | 198.89 | +98.9% | 100.00 | pass |
| clk_rx[1] | 100.0 | 162.71 | +62.7% | 100.00 | pass |
| clk_rx[2] | 100.0 | 189.18 | +89.2% | 100.00 | pass |
| clk_rx[3] | 100.0 | 195.31 | +95.3% | 100.00 | pass |
| clk_rx[4] | 100.0 | 164.96 | +65.0% | 100.00 | pass |
| clk_rx[5] | 100.0 | 165.23 | +65.2% | 100.00 | pass |
| g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |

### Worst path of each clock

- $glbnet$spi_sck$TRELLIS_IO_IN: 5.84 ns, 4 logic levels, 4.62 ns routing, from `u_host.u_spi.ready_sync_LUT4_C_Z_LUT4_Z_A_TRELLIS_FF_Q.Q` to `spi_miso$tr_io$IOL.TXDATA0`
- clk_rx[5]: 3.03 ns, 2 logic levels, 2.09 ns routing, from `g_slot[5].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_8.Q` to `g_slot[5].g_link.u_link.u_rx_fifo.mem.0.0.DIA13`
- clk_rx[4]: 3.03 ns, 2 logic levels, 2.10 ns routing, from `g_slot[4].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_3.Q` to `g_slot[4].g_link.u_link.u_rx_fifo.mem.0.0.DIA12`
- clk_rx[3]: 2.56 ns, 2 logic levels, 1.63 ns routing, from `g_slot[3].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_8.Q` to `g_slot[3].g_link.u_link.u_rx_fifo.mem.0.0.DIA13`
- clk_rx[2]: 2.64 ns, 2 logic levels, 1.71 ns routing, from `g_slot[2].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_6.Q` to `g_slot[2].g_link.u_link.u_rx_fifo.mem.0.0.DIA13`
- clk_rx[1]: 3.07 ns, 2 logic levels, 2.14 ns routing, from `g_slot[1].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_4.Q` to `g_slot[1].g_link.u_link.u_rx_fifo.mem.0.0.DIA13`
- clk_rx[0]: 2.51 ns, 2 logic levels, 1.58 ns routing, from `g_slot[0].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_4.Q` to `g_slot[0].g_link.u_link.u_rx_fifo.mem.0.0.DIA13`
- $glbnet$clk_link: 9.24 ns, 16 logic levels, 6.43 ns routing, from `g_slot[5].g_link.u_link.quiet_TRELLIS_FF_Q.Q` to `g_slot[5].g_link.u_link.rx_reset_TRELLIS_FF_Q.M`
- $glbnet$clk_core: 8.68 ns, 8 logic levels, 6.84 ns routing, from `g_slot[1].g_link.u_slot.u_port.cmd_valid_LUT4_C_Z_LUT4_Z_D_TRELLIS_FF_DI_Q_LUT4_Z_1_B_LUT4_C_D_CCU2C_COUT_CIN_CCU2C_COUT_B0_LUT4_Z_D_TRELLIS_FF_Q.Q` to `g_slot[1].g_link.u_slot.rq_credit_CCU2C_A0_B1_CCU2C_A1_COUT_CCU2C_CIN_COUT_CCU2C_CIN_S0_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_Z_2_B_LUT4_B_Z_LUT4_D_Z_LUT4_Z_C_LUT4_Z_D_LUT4_C_D_LUT4_D_Z_LUT4_C_Z_TRELLIS_FF_CE.CE`

### Hold

nextpnr reports no hold violation. It checks hold inside each clock and between clocks that share a driver, and prints the section only when it finds one.

### Paths between clocks

| From | To | Max delay ns |
|---|---|---|
| <async> | posedge $glbnet$clk_core | 6.65 |
| <async> | posedge $glbnet$clk_link | 5.91 |
| <async> | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 5.30 |
| <async> | negedge $glbnet$spi_sck$TRELLIS_IO_IN | 4.40 |
| <async> | posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.81 |
| <async> | negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.81 |
| <async> | posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.61 |
| <async> | negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.46 |
| <async> | posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.01 |
| <async> | negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.81 |
| <async> | posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.78 |
| <async> | negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.46 |
| <async> | posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.74 |
| <async> | negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.37 |
| <async> | posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.83 |
| <async> | negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.62 |
| posedge $glbnet$clk_core | <async> | 3.73 |
| posedge $glbnet$clk_core | posedge $glbnet$clk_link | 1.62 |
| posedge $glbnet$clk_core | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 2.63 |
| posedge $glbnet$clk_core | posedge clk_rx[0] | 1.13 |
| posedge $glbnet$clk_core | posedge clk_rx[1] | 1.11 |
| posedge $glbnet$clk_core | posedge clk_rx[2] | 1.13 |
| posedge $glbnet$clk_core | posedge clk_rx[3] | 1.12 |
| posedge $glbnet$clk_core | posedge clk_rx[4] | 1.23 |
| posedge $glbnet$clk_core | posedge clk_rx[5] | 1.36 |
| posedge $glbnet$clk_link | posedge $glbnet$clk_core | 1.56 |
| posedge $glbnet$clk_link | posedge clk_rx[0] | 1.21 |
| posedge $glbnet$clk_link | posedge clk_rx[1] | 1.56 |
| posedge $glbnet$clk_link | posedge clk_rx[2] | 1.13 |
| posedge $glbnet$clk_link | posedge clk_rx[3] | 1.14 |
| posedge $glbnet$clk_link | posedge clk_rx[4] | 1.38 |
| posedge $glbnet$clk_link | posedge clk_rx[5] | 1.43 |
| posedge $glbnet$spi_sck$TRELLIS_IO_IN | posedge $glbnet$clk_core | 1.32 |
| posedge clk_rx[0] | posedge $glbnet$clk_core | 1.12 |
| posedge clk_rx[0] | posedge $glbnet$clk_link | 1.32 |
| negedge clk_rx[0] | posedge $glbnet$clk_link | 0.91 |
| posedge clk_rx[1] | posedge $glbnet$clk_core | 1.18 |
| posedge clk_rx[1] | posedge $glbnet$clk_link | 1.11 |
| negedge clk_rx[1] | posedge $glbnet$clk_link | 0.91 |
| posedge clk_rx[2] | posedge $glbnet$clk_core | 1.14 |
| posedge clk_rx[2] | posedge $glbnet$clk_link | 1.16 |
| negedge clk_rx[2] | posedge $glbnet$clk_link | 0.76 |
| posedge clk_rx[3] | posedge $glbnet$clk_core | 1.11 |
| posedge clk_rx[3] | posedge $glbnet$clk_link | 1.13 |
| negedge clk_rx[3] | posedge $glbnet$clk_link | 0.77 |
| posedge clk_rx[4] | posedge $glbnet$clk_core | 1.40 |
| posedge clk_rx[4] | posedge $glbnet$clk_link | 1.63 |
| negedge clk_rx[4] | posedge $glbnet$clk_link | 0.97 |
| posedge clk_rx[5] | posedge $glbnet$clk_core | 1.38 |
| posedge clk_rx[5] | posedge $glbnet$clk_link | 1.36 |
| negedge clk_rx[5] | posedge $glbnet$clk_link | 1.16 |
| posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[0] | 1.39 |
| negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[0] | 1.37 |
| posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[1] | 0.99 |
| negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[1] | 0.94 |
| posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[2] | 0.96 |
| negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[2] | 0.91 |
| posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[3] | 0.91 |
| negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[3] | 0.77 |
| posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[4] | 1.20 |
| negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[4] | 1.36 |
| posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[5] | 0.92 |
| negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[5] | 1.19 |

Result: pass, every clock meets its target and no hold violation is reported.

## Place and route of /work/main/build/release/ece3b71126/out/pnr_B_s2

Variant B, seed 2, full device.

### Utilisation

| Resource | Used | Available | % |
|---|---|---|---|
| TRELLIS_COMB | 47426 | 83640 | 56.7 |
| TRELLIS_FF | 29145 | 83640 | 34.8 |
| TRELLIS_RAMW | 492 | 10455 | 4.7 |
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
| u_host | 1979 | 1032 | 44 | 1759 | 0 | 11 | 0 | 0 | 0 | 22 | 0 | 0 |
| u_sched | 6359 | 96 | 824 | 2806 | 0 | 206 | 0 | 0 | 0 | 412 | 0 | 0 |
| u_sram | 332 | 128 | 20 | 421 | 0 | 5 | 72 | 12 | 60 | 10 | 0 | 0 |
| g_slot[0].g_link | 0 | 0 | 0 | 34 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].g_link | 0 | 0 | 0 | 34 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].g_link | 0 | 0 | 0 | 34 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].g_link | 0 | 0 | 0 | 34 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].g_link | 0 | 0 | 0 | 34 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].g_link | 18 | 10 | 0 | 41 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_buffer_events | 7 | 36 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_buffer_events | 7 | 36 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_dl | 1059 | 356 | 72 | 615 | 1 | 18 | 0 | 0 | 0 | 36 | 0 | 0 |
| g_slot[7].u_dl | 1042 | 354 | 72 | 615 | 1 | 18 | 0 | 0 | 0 | 36 | 0 | 0 |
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
| g_slot[0].u_link | 518 | 292 | 0 | 564 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_link | 541 | 292 | 0 | 561 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_link | 552 | 292 | 0 | 563 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_link | 538 | 292 | 0 | 562 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_link | 534 | 292 | 0 | 566 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_link | 526 | 294 | 0 | 563 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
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
| g_slot[0].u_slot | 3487 | 932 | 156 | 2765 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[1].u_slot | 3493 | 934 | 156 | 2767 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[2].u_slot | 3499 | 938 | 156 | 2765 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[3].u_slot | 3515 | 924 | 156 | 2766 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[4].u_slot | 3505 | 930 | 156 | 2762 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[5].u_slot | 3472 | 932 | 156 | 2758 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[0].u_to_sched | 9 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_to_sched | 3 | 0 | 0 | 3 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_to_sched | 3 | 0 | 0 | 3 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_to_sched_data | 0 | 0 | 0 | 40 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_to_sched_data | 0 | 0 | 0 | 40 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| (top and tool cells) | 38 | 0 | 0 | 46 | 0 | 0 | 73 | 50 | 0 | 0 | 4 | 0 |
| all slots, g_link | 18 | 10 | 0 | 211 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_buffer_events | 14 | 72 | 0 | 24 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_dl | 2101 | 710 | 144 | 1230 | 2 | 36 | 0 | 0 | 0 | 72 | 0 | 0 |
| all slots, u_from_sched | 0 | 0 | 0 | 36 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_from_sched_data | 0 | 0 | 0 | 54 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link | 3209 | 1754 | 0 | 3379 | 12 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link_io | 30 | 0 | 0 | 36 | 0 | 0 | 0 | 0 | 0 | 0 | 6 | 0 |
| all slots, u_read_data | 1 | 0 | 0 | 1048 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_slot | 20971 | 5590 | 936 | 16583 | 60 | 234 | 0 | 0 | 0 | 468 | 0 | 0 |
| all slots, u_to_sched | 30 | 0 | 0 | 30 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_to_sched_data | 0 | 0 | 0 | 1472 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| total | 35082 | 9392 | 1968 | 29145 | 74 | 492 | 145 | 62 | 60 | 984 | 10 | 2 |

### Clocks

| Clock | Target MHz | Fmax MHz | Margin | nextpnr constraint MHz | Result |
|---|---|---|---|---|---|
| $glbnet$clk_core | 90.0 | 113.48 | +26.1% | 90.00 | pass |
| $glbnet$clk_link | 100.0 | 104.69 | +4.7% | 100.00 | pass |
| $glbnet$clk_sram_out | 90.0 | no interior paths | | | - |
| $glbnet$spi_sck$TRELLIS_IO_IN | 20.0 | 85.62 | +328.1% | 20.00 | pass |
| clk_rx[0] | 100.0 | 173.43 | +73.4% | 100.00 | pass |
| clk_rx[1] | 100.0 | 181.23 | +81.2% | 100.00 | pass |
| clk_rx[2] | 100.0 | 167.45 | +67.4% | 100.00 | pass |
| clk_rx[3] | 100.0 | 173.85 | +73.8% | 100.00 | pass |
| clk_rx[4] | 100.0 | 179.66 | +79.7% | 100.00 | pass |
| clk_rx[5] | 100.0 | 162.02 | +62.0% | 100.00 | pass |
| g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |

### Worst path of each clock

- $glbnet$spi_sck$TRELLIS_IO_IN: 5.84 ns, 4 logic levels, 4.63 ns routing, from `u_host.u_spi.ready_sync_LUT4_C_Z_LUT4_Z_A_TRELLIS_FF_Q.Q` to `spi_miso$tr_io$IOL.TXDATA0`
- clk_rx[5]: 3.09 ns, 2 logic levels, 2.15 ns routing, from `g_slot[5].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_6.Q` to `g_slot[5].g_link.u_link.u_rx_fifo.mem.0.0.DIA13`
- clk_rx[4]: 2.78 ns, 2 logic levels, 1.85 ns routing, from `g_slot[4].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_8.Q` to `g_slot[4].g_link.u_link.u_rx_fifo.mem.0.0.DIA10`
- clk_rx[3]: 2.88 ns, 2 logic levels, 1.94 ns routing, from `g_slot[3].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_3.Q` to `g_slot[3].g_link.u_link.u_rx_fifo.mem.0.0.DIA12`
- clk_rx[2]: 2.99 ns, 2 logic levels, 2.05 ns routing, from `g_slot[2].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_4.Q` to `g_slot[2].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- clk_rx[1]: 2.76 ns, 2 logic levels, 1.83 ns routing, from `g_slot[1].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_1.Q` to `g_slot[1].g_link.u_link.u_rx_fifo.mem.0.0.DIA12`
- clk_rx[0]: 2.88 ns, 2 logic levels, 1.95 ns routing, from `g_slot[0].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_7.Q` to `g_slot[0].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- $glbnet$clk_link: 9.55 ns, 15 logic levels, 6.74 ns routing, from `g_slot[5].g_link.u_link.quiet_TRELLIS_FF_Q_1.Q` to `g_slot[5].g_link.u_link.rx_reset_TRELLIS_FF_Q.M`
- $glbnet$clk_core: 8.81 ns, 9 logic levels, 6.80 ns routing, from `u_sched.pipe_ent[6]_TRELLIS_FF_Q.Q` to `u_sched.mb_err_TRELLIS_FF_Q.DI`

### Hold

nextpnr reports no hold violation. It checks hold inside each clock and between clocks that share a driver, and prints the section only when it finds one.

### Paths between clocks

| From | To | Max delay ns |
|---|---|---|
| <async> | posedge $glbnet$clk_core | 5.65 |
| <async> | posedge $glbnet$clk_link | 5.38 |
| <async> | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 5.85 |
| <async> | negedge $glbnet$spi_sck$TRELLIS_IO_IN | 4.96 |
| <async> | posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.04 |
| <async> | negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.89 |
| <async> | posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.60 |
| <async> | negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.57 |
| <async> | posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.71 |
| <async> | negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.34 |
| <async> | posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.90 |
| <async> | negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.03 |
| <async> | posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.72 |
| <async> | negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.94 |
| <async> | posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.04 |
| <async> | negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.82 |
| posedge $glbnet$clk_core | <async> | 3.75 |
| posedge $glbnet$clk_core | posedge $glbnet$clk_link | 1.46 |
| posedge $glbnet$clk_core | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 2.50 |
| posedge $glbnet$clk_core | posedge clk_rx[0] | 1.20 |
| posedge $glbnet$clk_core | posedge clk_rx[1] | 1.18 |
| posedge $glbnet$clk_core | posedge clk_rx[2] | 1.14 |
| posedge $glbnet$clk_core | posedge clk_rx[3] | 0.92 |
| posedge $glbnet$clk_core | posedge clk_rx[4] | 1.14 |
| posedge $glbnet$clk_core | posedge clk_rx[5] | 1.17 |
| posedge $glbnet$clk_link | posedge $glbnet$clk_core | 1.44 |
| posedge $glbnet$clk_link | posedge clk_rx[0] | 1.35 |
| posedge $glbnet$clk_link | posedge clk_rx[1] | 1.12 |
| posedge $glbnet$clk_link | posedge clk_rx[2] | 1.34 |
| posedge $glbnet$clk_link | posedge clk_rx[3] | 1.32 |
| posedge $glbnet$clk_link | posedge clk_rx[4] | 1.45 |
| posedge $glbnet$clk_link | posedge clk_rx[5] | 1.71 |
| posedge $glbnet$spi_sck$TRELLIS_IO_IN | posedge $glbnet$clk_core | 1.19 |
| posedge clk_rx[0] | posedge $glbnet$clk_core | 1.12 |
| posedge clk_rx[0] | posedge $glbnet$clk_link | 1.22 |
| negedge clk_rx[0] | posedge $glbnet$clk_link | 0.76 |
| posedge clk_rx[1] | posedge $glbnet$clk_core | 0.92 |
| posedge clk_rx[1] | posedge $glbnet$clk_link | 1.38 |
| negedge clk_rx[1] | posedge $glbnet$clk_link | 0.91 |
| posedge clk_rx[2] | posedge $glbnet$clk_core | 1.12 |
| posedge clk_rx[2] | posedge $glbnet$clk_link | 1.22 |
| negedge clk_rx[2] | posedge $glbnet$clk_link | 0.76 |
| posedge clk_rx[3] | posedge $glbnet$clk_core | 0.96 |
| posedge clk_rx[3] | posedge $glbnet$clk_link | 1.20 |
| negedge clk_rx[3] | posedge $glbnet$clk_link | 0.92 |
| posedge clk_rx[4] | posedge $glbnet$clk_core | 1.40 |
| posedge clk_rx[4] | posedge $glbnet$clk_link | 1.68 |
| negedge clk_rx[4] | posedge $glbnet$clk_link | 1.21 |
| posedge clk_rx[5] | posedge $glbnet$clk_core | 1.12 |
| posedge clk_rx[5] | posedge $glbnet$clk_link | 1.38 |
| negedge clk_rx[5] | posedge $glbnet$clk_link | 0.94 |
| posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[0] | 1.21 |
| negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[0] | 1.11 |
| posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[1] | 1.34 |
| negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[1] | 1.14 |
| posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[2] | 1.34 |
| negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[2] | 1.13 |
| posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[3] | 0.94 |
| negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[3] | 0.79 |
| posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[4] | 0.91 |
| negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[4] | 1.15 |
| posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[5] | 1.11 |
| negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[5] | 0.93 |

Result: pass, every clock meets its target and no hold violation is reported.

## Place and route of /work/main/build/release/ece3b71126/out/pnr_B_s3

Variant B, seed 3, full device.

### Utilisation

| Resource | Used | Available | % |
|---|---|---|---|
| TRELLIS_COMB | 47426 | 83640 | 56.7 |
| TRELLIS_FF | 29145 | 83640 | 34.8 |
| TRELLIS_RAMW | 492 | 10455 | 4.7 |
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
| u_host | 1979 | 1032 | 44 | 1759 | 0 | 11 | 0 | 0 | 0 | 22 | 0 | 0 |
| u_sched | 6359 | 96 | 824 | 2806 | 0 | 206 | 0 | 0 | 0 | 412 | 0 | 0 |
| u_sram | 332 | 128 | 20 | 421 | 0 | 5 | 72 | 12 | 60 | 10 | 0 | 0 |
| g_slot[0].g_link | 0 | 0 | 0 | 34 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].g_link | 0 | 0 | 0 | 34 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].g_link | 0 | 0 | 0 | 34 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].g_link | 0 | 0 | 0 | 34 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].g_link | 0 | 0 | 0 | 34 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].g_link | 18 | 10 | 0 | 41 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_buffer_events | 7 | 36 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_buffer_events | 7 | 36 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_dl | 1059 | 356 | 72 | 615 | 1 | 18 | 0 | 0 | 0 | 36 | 0 | 0 |
| g_slot[7].u_dl | 1042 | 354 | 72 | 615 | 1 | 18 | 0 | 0 | 0 | 36 | 0 | 0 |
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
| g_slot[0].u_link | 518 | 292 | 0 | 564 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_link | 541 | 292 | 0 | 561 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_link | 552 | 292 | 0 | 563 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_link | 538 | 292 | 0 | 562 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_link | 534 | 292 | 0 | 566 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_link | 526 | 294 | 0 | 563 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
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
| g_slot[0].u_slot | 3487 | 932 | 156 | 2765 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[1].u_slot | 3493 | 934 | 156 | 2767 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[2].u_slot | 3499 | 938 | 156 | 2765 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[3].u_slot | 3515 | 924 | 156 | 2766 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[4].u_slot | 3505 | 930 | 156 | 2762 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[5].u_slot | 3472 | 932 | 156 | 2758 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[0].u_to_sched | 9 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_to_sched | 3 | 0 | 0 | 3 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_to_sched | 3 | 0 | 0 | 3 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_to_sched_data | 0 | 0 | 0 | 40 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_to_sched_data | 0 | 0 | 0 | 40 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| (top and tool cells) | 38 | 0 | 0 | 46 | 0 | 0 | 73 | 50 | 0 | 0 | 4 | 0 |
| all slots, g_link | 18 | 10 | 0 | 211 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_buffer_events | 14 | 72 | 0 | 24 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_dl | 2101 | 710 | 144 | 1230 | 2 | 36 | 0 | 0 | 0 | 72 | 0 | 0 |
| all slots, u_from_sched | 0 | 0 | 0 | 36 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_from_sched_data | 0 | 0 | 0 | 54 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link | 3209 | 1754 | 0 | 3379 | 12 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link_io | 30 | 0 | 0 | 36 | 0 | 0 | 0 | 0 | 0 | 0 | 6 | 0 |
| all slots, u_read_data | 1 | 0 | 0 | 1048 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_slot | 20971 | 5590 | 936 | 16583 | 60 | 234 | 0 | 0 | 0 | 468 | 0 | 0 |
| all slots, u_to_sched | 30 | 0 | 0 | 30 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_to_sched_data | 0 | 0 | 0 | 1472 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| total | 35082 | 9392 | 1968 | 29145 | 74 | 492 | 145 | 62 | 60 | 984 | 10 | 2 |

### Clocks

| Clock | Target MHz | Fmax MHz | Margin | nextpnr constraint MHz | Result |
|---|---|---|---|---|---|
| $glbnet$clk_core | 90.0 | 108.10 | +20.1% | 90.00 | pass |
| $glbnet$clk_link | 100.0 | 109.52 | +9.5% | 100.00 | pass |
| $glbnet$clk_sram_out | 90.0 | no interior paths | | | - |
| $glbnet$spi_sck$TRELLIS_IO_IN | 20.0 | 88.75 | +343.8% | 20.00 | pass |
| clk_rx[0] | 100.0 | 182.75 | +82.7% | 100.00 | pass |
| clk_rx[1] | 100.0 | 176.30 | +76.3% | 100.00 | pass |
| clk_rx[2] | 100.0 | 187.06 | +87.1% | 100.00 | pass |
| clk_rx[3] | 100.0 | 171.23 | +71.2% | 100.00 | pass |
| clk_rx[4] | 100.0 | 155.76 | +55.8% | 100.00 | pass |
| clk_rx[5] | 100.0 | 158.53 | +58.5% | 100.00 | pass |
| g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |

### Worst path of each clock

- $glbnet$spi_sck$TRELLIS_IO_IN: 5.63 ns, 4 logic levels, 4.42 ns routing, from `u_host.u_spi.ready_sync_LUT4_C_Z_LUT4_Z_A_TRELLIS_FF_Q.Q` to `spi_miso$tr_io$IOL.TXDATA0`
- clk_rx[5]: 3.15 ns, 2 logic levels, 2.22 ns routing, from `g_slot[5].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_3.Q` to `g_slot[5].g_link.u_link.u_rx_fifo.mem.0.0.DIA11`
- clk_rx[4]: 3.21 ns, 2 logic levels, 2.28 ns routing, from `g_slot[4].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_7.Q` to `g_slot[4].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- clk_rx[3]: 2.92 ns, 2 logic levels, 1.99 ns routing, from `g_slot[3].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_4.Q` to `g_slot[3].g_link.u_link.u_rx_fifo.mem.0.0.DIA13`
- clk_rx[2]: 2.67 ns, 2 logic levels, 1.74 ns routing, from `g_slot[2].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_4.Q` to `g_slot[2].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- clk_rx[1]: 2.84 ns, 2 logic levels, 1.90 ns routing, from `g_slot[1].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_6.Q` to `g_slot[1].g_link.u_link.u_rx_fifo.mem.0.0.DIA10`
- clk_rx[0]: 2.74 ns, 2 logic levels, 1.80 ns routing, from `g_slot[0].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_5.Q` to `g_slot[0].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- $glbnet$clk_link: 9.13 ns, 16 logic levels, 6.32 ns routing, from `g_slot[4].g_link.u_link.quiet_TRELLIS_FF_Q.Q` to `g_slot[4].g_link.u_link.error_toggle_TRELLIS_FF_Q_1.CE`
- $glbnet$clk_core: 9.25 ns, 8 logic levels, 7.13 ns routing, from `u_sched.pipe_ent[6]_TRELLIS_FF_Q_1.Q` to `u_sched.wc_err_TRELLIS_FF_Q_3.LSR`

### Hold

nextpnr reports no hold violation. It checks hold inside each clock and between clocks that share a driver, and prints the section only when it finds one.

### Paths between clocks

| From | To | Max delay ns |
|---|---|---|
| <async> | posedge $glbnet$clk_core | 6.01 |
| <async> | posedge $glbnet$clk_link | 6.25 |
| <async> | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 5.32 |
| <async> | negedge $glbnet$spi_sck$TRELLIS_IO_IN | 4.95 |
| <async> | posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.67 |
| <async> | negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.60 |
| <async> | posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.80 |
| <async> | negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.45 |
| <async> | posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.09 |
| <async> | negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.86 |
| <async> | posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.03 |
| <async> | negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.84 |
| <async> | posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.84 |
| <async> | negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.23 |
| <async> | posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.82 |
| <async> | negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.62 |
| posedge $glbnet$clk_core | <async> | 3.96 |
| posedge $glbnet$clk_core | posedge $glbnet$clk_link | 1.46 |
| posedge $glbnet$clk_core | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 2.49 |
| posedge $glbnet$clk_core | posedge clk_rx[0] | 1.14 |
| posedge $glbnet$clk_core | posedge clk_rx[1] | 1.12 |
| posedge $glbnet$clk_core | posedge clk_rx[2] | 1.36 |
| posedge $glbnet$clk_core | posedge clk_rx[3] | 1.12 |
| posedge $glbnet$clk_core | posedge clk_rx[4] | 1.61 |
| posedge $glbnet$clk_core | posedge clk_rx[5] | 1.25 |
| posedge $glbnet$clk_link | posedge $glbnet$clk_core | 1.57 |
| posedge $glbnet$clk_link | posedge clk_rx[0] | 1.17 |
| posedge $glbnet$clk_link | posedge clk_rx[1] | 1.23 |
| posedge $glbnet$clk_link | posedge clk_rx[2] | 1.20 |
| posedge $glbnet$clk_link | posedge clk_rx[3] | 1.36 |
| posedge $glbnet$clk_link | posedge clk_rx[4] | 1.65 |
| posedge $glbnet$clk_link | posedge clk_rx[5] | 1.86 |
| posedge $glbnet$spi_sck$TRELLIS_IO_IN | posedge $glbnet$clk_core | 1.38 |
| posedge clk_rx[0] | posedge $glbnet$clk_core | 1.15 |
| posedge clk_rx[0] | posedge $glbnet$clk_link | 1.41 |
| negedge clk_rx[0] | posedge $glbnet$clk_link | 0.91 |
| posedge clk_rx[1] | posedge $glbnet$clk_core | 0.95 |
| posedge clk_rx[1] | posedge $glbnet$clk_link | 1.38 |
| negedge clk_rx[1] | posedge $glbnet$clk_link | 0.91 |
| posedge clk_rx[2] | posedge $glbnet$clk_core | 1.11 |
| posedge clk_rx[2] | posedge $glbnet$clk_link | 1.20 |
| negedge clk_rx[2] | posedge $glbnet$clk_link | 0.92 |
| posedge clk_rx[3] | posedge $glbnet$clk_core | 1.12 |
| posedge clk_rx[3] | posedge $glbnet$clk_link | 1.19 |
| negedge clk_rx[3] | posedge $glbnet$clk_link | 0.77 |
| posedge clk_rx[4] | posedge $glbnet$clk_core | 1.14 |
| posedge clk_rx[4] | posedge $glbnet$clk_link | 1.57 |
| negedge clk_rx[4] | posedge $glbnet$clk_link | 1.36 |
| posedge clk_rx[5] | posedge $glbnet$clk_core | 1.26 |
| posedge clk_rx[5] | posedge $glbnet$clk_link | 1.36 |
| negedge clk_rx[5] | posedge $glbnet$clk_link | 0.78 |
| posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[0] | 0.93 |
| negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[0] | 1.19 |
| posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[1] | 1.20 |
| negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[1] | 0.94 |
| posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[2] | 0.92 |
| negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[2] | 0.97 |
| posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[3] | 0.92 |
| negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[3] | 0.91 |
| posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[4] | 1.69 |
| negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[4] | 1.20 |
| posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[5] | 1.02 |
| negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[5] | 0.92 |

Result: pass, every clock meets its target and no hold violation is reported.

## Place and route of /work/main/build/release/ece3b71126/out/pnr_B_s4

Variant B, seed 4, full device.

### Utilisation

| Resource | Used | Available | % |
|---|---|---|---|
| TRELLIS_COMB | 47426 | 83640 | 56.7 |
| TRELLIS_FF | 29145 | 83640 | 34.8 |
| TRELLIS_RAMW | 492 | 10455 | 4.7 |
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
| u_host | 1979 | 1032 | 44 | 1759 | 0 | 11 | 0 | 0 | 0 | 22 | 0 | 0 |
| u_sched | 6359 | 96 | 824 | 2806 | 0 | 206 | 0 | 0 | 0 | 412 | 0 | 0 |
| u_sram | 332 | 128 | 20 | 421 | 0 | 5 | 72 | 12 | 60 | 10 | 0 | 0 |
| g_slot[0].g_link | 0 | 0 | 0 | 34 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].g_link | 0 | 0 | 0 | 34 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].g_link | 0 | 0 | 0 | 34 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].g_link | 0 | 0 | 0 | 34 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].g_link | 0 | 0 | 0 | 34 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].g_link | 18 | 10 | 0 | 41 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_buffer_events | 7 | 36 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_buffer_events | 7 | 36 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_buffer_events | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_dl | 1059 | 356 | 72 | 615 | 1 | 18 | 0 | 0 | 0 | 36 | 0 | 0 |
| g_slot[7].u_dl | 1042 | 354 | 72 | 615 | 1 | 18 | 0 | 0 | 0 | 36 | 0 | 0 |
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
| g_slot[0].u_link | 518 | 292 | 0 | 564 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_link | 541 | 292 | 0 | 561 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_link | 552 | 292 | 0 | 563 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_link | 538 | 292 | 0 | 562 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_link | 534 | 292 | 0 | 566 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_link | 526 | 294 | 0 | 563 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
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
| g_slot[0].u_slot | 3487 | 932 | 156 | 2765 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[1].u_slot | 3493 | 934 | 156 | 2767 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[2].u_slot | 3499 | 938 | 156 | 2765 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[3].u_slot | 3515 | 924 | 156 | 2766 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[4].u_slot | 3505 | 930 | 156 | 2762 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[5].u_slot | 3472 | 932 | 156 | 2758 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[0].u_to_sched | 9 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_to_sched | 3 | 0 | 0 | 3 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_to_sched | 3 | 0 | 0 | 3 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_to_sched_data | 0 | 0 | 0 | 40 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_to_sched_data | 0 | 0 | 0 | 40 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| (top and tool cells) | 38 | 0 | 0 | 46 | 0 | 0 | 73 | 50 | 0 | 0 | 4 | 0 |
| all slots, g_link | 18 | 10 | 0 | 211 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_buffer_events | 14 | 72 | 0 | 24 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_dl | 2101 | 710 | 144 | 1230 | 2 | 36 | 0 | 0 | 0 | 72 | 0 | 0 |
| all slots, u_from_sched | 0 | 0 | 0 | 36 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_from_sched_data | 0 | 0 | 0 | 54 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link | 3209 | 1754 | 0 | 3379 | 12 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link_io | 30 | 0 | 0 | 36 | 0 | 0 | 0 | 0 | 0 | 0 | 6 | 0 |
| all slots, u_read_data | 1 | 0 | 0 | 1048 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_slot | 20971 | 5590 | 936 | 16583 | 60 | 234 | 0 | 0 | 0 | 468 | 0 | 0 |
| all slots, u_to_sched | 30 | 0 | 0 | 30 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_to_sched_data | 0 | 0 | 0 | 1472 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| total | 35082 | 9392 | 1968 | 29145 | 74 | 492 | 145 | 62 | 60 | 984 | 10 | 2 |

### Clocks

| Clock | Target MHz | Fmax MHz | Margin | nextpnr constraint MHz | Result |
|---|---|---|---|---|---|
| $glbnet$clk_core | 90.0 | 110.62 | +22.9% | 90.00 | pass |
| $glbnet$clk_link | 100.0 | 112.36 | +12.4% | 100.00 | pass |
| $glbnet$clk_sram_out | 90.0 | no interior paths | | | - |
| $glbnet$spi_sck$TRELLIS_IO_IN | 20.0 | 82.03 | +310.1% | 20.00 | pass |
| clk_rx[0] | 100.0 | 171.00 | +71.0% | 100.00 | pass |
| clk_rx[1] | 100.0 | 175.56 | +75.6% | 100.00 | pass |
| clk_rx[2] | 100.0 | 170.94 | +70.9% | 100.00 | pass |
| clk_rx[3] | 100.0 | 164.96 | +65.0% | 100.00 | pass |
| clk_rx[4] | 100.0 | 163.03 | +63.0% | 100.00 | pass |
| clk_rx[5] | 100.0 | 171.53 | +71.5% | 100.00 | pass |
| g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |
| g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 100.0 | no interior paths | | | - |

### Worst path of each clock

- $glbnet$spi_sck$TRELLIS_IO_IN: 6.10 ns, 4 logic levels, 4.88 ns routing, from `u_host.u_spi.ready_sync_LUT4_C_Z_LUT4_Z_A_TRELLIS_FF_Q.Q` to `spi_miso$tr_io$IOL.TXDATA0`
- clk_rx[5]: 2.92 ns, 2 logic levels, 1.98 ns routing, from `g_slot[5].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_3.Q` to `g_slot[5].g_link.u_link.u_rx_fifo.mem.0.0.DIA11`
- clk_rx[4]: 3.07 ns, 2 logic levels, 2.13 ns routing, from `g_slot[4].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_3.Q` to `g_slot[4].g_link.u_link.u_rx_fifo.mem.0.0.DIA12`
- clk_rx[3]: 3.03 ns, 2 logic levels, 2.10 ns routing, from `g_slot[3].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_4.Q` to `g_slot[3].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- clk_rx[2]: 2.93 ns, 2 logic levels, 1.99 ns routing, from `g_slot[2].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_4.Q` to `g_slot[2].g_link.u_link.u_rx_fifo.mem.0.0.DIA10`
- clk_rx[1]: 2.85 ns, 2 logic levels, 1.91 ns routing, from `g_slot[1].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_4.Q` to `g_slot[1].g_link.u_link.u_rx_fifo.mem.0.0.DIA13`
- clk_rx[0]: 2.92 ns, 2 logic levels, 1.99 ns routing, from `g_slot[0].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_4.Q` to `g_slot[0].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- $glbnet$clk_link: 8.90 ns, 16 logic levels, 6.09 ns routing, from `g_slot[5].g_link.u_link.quiet_TRELLIS_FF_Q.Q` to `g_slot[5].g_link.u_link.error_toggle_TRELLIS_FF_Q_2.CE`
- $glbnet$clk_core: 9.04 ns, 9 logic levels, 7.02 ns routing, from `u_sched.g_channel[6].u_rq.wr_ptr_TRELLIS_FF_Q.Q` to `u_sched.shared_open_TRELLIS_FF_Q_1.DI`

### Hold

nextpnr reports no hold violation. It checks hold inside each clock and between clocks that share a driver, and prints the section only when it finds one.

### Paths between clocks

| From | To | Max delay ns |
|---|---|---|
| <async> | posedge $glbnet$clk_core | 5.61 |
| <async> | posedge $glbnet$clk_link | 5.80 |
| <async> | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 5.74 |
| <async> | negedge $glbnet$spi_sck$TRELLIS_IO_IN | 4.62 |
| <async> | posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.24 |
| <async> | negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.51 |
| <async> | posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.03 |
| <async> | negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.85 |
| <async> | posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.81 |
| <async> | negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.81 |
| <async> | posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.39 |
| <async> | negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.45 |
| <async> | posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.38 |
| <async> | negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | 1.32 |
| <async> | posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.78 |
| <async> | negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | 0.40 |
| posedge $glbnet$clk_core | <async> | 3.96 |
| posedge $glbnet$clk_core | posedge $glbnet$clk_link | 1.50 |
| posedge $glbnet$clk_core | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 2.49 |
| posedge $glbnet$clk_core | posedge clk_rx[0] | 1.39 |
| posedge $glbnet$clk_core | posedge clk_rx[1] | 1.15 |
| posedge $glbnet$clk_core | posedge clk_rx[2] | 1.15 |
| posedge $glbnet$clk_core | posedge clk_rx[3] | 1.12 |
| posedge $glbnet$clk_core | posedge clk_rx[4] | 1.37 |
| posedge $glbnet$clk_core | posedge clk_rx[5] | 1.39 |
| posedge $glbnet$clk_link | posedge $glbnet$clk_core | 1.63 |
| posedge $glbnet$clk_link | posedge clk_rx[0] | 1.28 |
| posedge $glbnet$clk_link | posedge clk_rx[1] | 1.39 |
| posedge $glbnet$clk_link | posedge clk_rx[2] | 1.15 |
| posedge $glbnet$clk_link | posedge clk_rx[3] | 1.33 |
| posedge $glbnet$clk_link | posedge clk_rx[4] | 1.20 |
| posedge $glbnet$clk_link | posedge clk_rx[5] | 1.62 |
| posedge $glbnet$spi_sck$TRELLIS_IO_IN | posedge $glbnet$clk_core | 1.42 |
| posedge clk_rx[0] | posedge $glbnet$clk_core | 1.16 |
| posedge clk_rx[0] | posedge $glbnet$clk_link | 1.16 |
| negedge clk_rx[0] | posedge $glbnet$clk_link | 0.78 |
| posedge clk_rx[1] | posedge $glbnet$clk_core | 0.96 |
| posedge clk_rx[1] | posedge $glbnet$clk_link | 1.13 |
| negedge clk_rx[1] | posedge $glbnet$clk_link | 0.93 |
| posedge clk_rx[2] | posedge $glbnet$clk_core | 1.18 |
| posedge clk_rx[2] | posedge $glbnet$clk_link | 1.38 |
| negedge clk_rx[2] | posedge $glbnet$clk_link | 0.94 |
| posedge clk_rx[3] | posedge $glbnet$clk_core | 1.12 |
| posedge clk_rx[3] | posedge $glbnet$clk_link | 1.20 |
| negedge clk_rx[3] | posedge $glbnet$clk_link | 0.92 |
| posedge clk_rx[4] | posedge $glbnet$clk_core | 1.12 |
| posedge clk_rx[4] | posedge $glbnet$clk_link | 1.40 |
| negedge clk_rx[4] | posedge $glbnet$clk_link | 0.79 |
| posedge clk_rx[5] | posedge $glbnet$clk_core | 1.13 |
| posedge clk_rx[5] | posedge $glbnet$clk_link | 1.60 |
| negedge clk_rx[5] | posedge $glbnet$clk_link | 0.76 |
| posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[0] | 1.19 |
| negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[0] | 1.50 |
| posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[1] | 1.15 |
| negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[1] | 0.92 |
| posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[2] | 1.15 |
| negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[2] | 1.05 |
| posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[3] | 0.92 |
| negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[3] | 0.77 |
| posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[4] | 0.76 |
| negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[4] | 0.92 |
| posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | negedge clk_rx[5] | 1.19 |
| negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[3] | posedge clk_rx[5] | 0.94 |

Result: pass, every clock meets its target and no hold violation is reported.
