# Release run of 90e4931874

Commit 90e49318749b77f8cc5d7e495663e0d18ae300ee, variants A B, seeds 1 2 3 4, built from a fresh clone by scripts/release.sh on 2026-12-24.
Tools: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0) "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1) 

| Bar | Variant A | Variant B |
|---|---|---|
| place-and-route command | pass: seeds 1, 2, 3, 4: --placer static --pre-place flow/preplace.py --pre-route flow/preroute.py --post-route flow/rxroute_check.py --router router1, no allow-fail or unconstrained-IO option | pass: seeds 1, 2, 3, 4: --placer static --pre-place flow/preplace.py --pre-route flow/preroute.py --post-route flow/rxroute_check.py --router router1, no allow-fail or unconstrained-IO option |
| synthesis | pass: 47667 LUT4, 96 DP16KD | pass: 40818 LUT4, 74 DP16KD |
| utilisation, committed seed | pass: seed 1: TRELLIS_COMB 63457 (75.9%), TRELLIS_FF 38786 (46.4%), DP16KD 96 (46.2%) | pass: seed 1: TRELLIS_COMB 54068 (64.6%), TRELLIS_FF 32429 (38.8%), DP16KD 74 (35.6%) |
| delivered bitstream | pass: seed 1, 1485167 bytes, SHA-256 b99d3240c23086b7f716537b028cdcf137a6a318608a563c480f0dc9d3531b7e | pass: seed 1, 1307740 bytes, SHA-256 fc89ecbe689529e3cc70d6a7cfc603be7f04a73c8ea034e9b270fa3d73386e3d |
| seed 1 clocks, MHz (clk_core 90, clk_link 100, clk_rx 100, spi_sck 20) | pass: clk_core 104.10, clk_link 112.13, clk_rx 149.57, spi_sck 80.72 | pass: clk_core 101.17, clk_link 107.97, clk_rx 150.88, spi_sck 82.37 |
| seed 1 hold | pass: no hold violation reported | pass: no hold violation reported |
| seed 1 crossings | pass: 942 endpoints, 0 failures, 102 on variant A rows | pass: 830 endpoints, 0 failures, 102 on variant B rows |
| seed 1 receive windows | pass: 8 links, G 0 to 6 ns, worst margin 0.98 ns (link 6, window setup) against 0.5, every link holds for G up to 8.12 ns | pass: 6 links, G 0 to 6 ns, worst margin 1.04 ns (link 3, window setup) against 0.5, every link holds for G up to 8.12 ns |
| seed 1 SPI pins | pass: MISO setup 3.15 hold 20.85, MOSI setup 3.59 hold 18.45, chip select setup 18.58 hold 23.14 ns | pass: MISO setup 3.15 hold 20.85, MOSI setup 4.69 hold 16.64, chip select setup 16.94 hold 23.94 ns |
| seed 1 PLL references (pll-reference) | pass: u_pll_core dedicated 0.25 ns, u_pll_link dedicated 0.25 ns | pass: u_pll_core dedicated 0.25 ns, u_pll_link dedicated 0.25 ns |
| seed 1 downlink pins (dl-timing) | - | pass: downlink 0 setup 38.50 hold 38.50, downlink 1 setup 38.50 hold 38.50 ns |
| seed 1 bitstream (ecppack) | pass: 1485167 bytes | pass: 1307740 bytes |
| seed 2 clocks, MHz (clk_core 90, clk_link 100, clk_rx 100, spi_sck 20) | pass: clk_core 101.80, clk_link 116.48, clk_rx 140.57, spi_sck 81.04 | pass: clk_core 100.42, clk_link 109.33, clk_rx 149.16, spi_sck 91.12 |
| seed 2 hold | pass: no hold violation reported | pass: no hold violation reported |
| seed 2 crossings | pass: 942 endpoints, 0 failures, 102 on variant A rows | pass: 830 endpoints, 0 failures, 102 on variant B rows |
| seed 2 receive windows | pass: 8 links, G 0 to 6 ns, worst margin 0.98 ns (link 6, window setup) against 0.5, every link holds for G up to 8.12 ns | pass: 6 links, G 0 to 6 ns, worst margin 1.04 ns (link 3, window setup) against 0.5, every link holds for G up to 8.26 ns |
| seed 2 SPI pins | pass: MISO setup 3.15 hold 20.85, MOSI setup 3.85 hold 18.30, chip select setup 18.60 hold 23.08 ns | pass: MISO setup 3.15 hold 20.85, MOSI setup 5.02 hold 16.99, chip select setup 18.03 hold 23.47 ns |
| seed 2 PLL references (pll-reference) | pass: u_pll_core dedicated 0.25 ns, u_pll_link dedicated 0.25 ns | pass: u_pll_core dedicated 0.25 ns, u_pll_link dedicated 0.25 ns |
| seed 2 downlink pins (dl-timing) | - | pass: downlink 0 setup 38.50 hold 38.50, downlink 1 setup 38.50 hold 38.50 ns |
| seed 2 bitstream (ecppack) | pass: 1487689 bytes | pass: 1307473 bytes |
| seed 3 clocks, MHz (clk_core 90, clk_link 100, clk_rx 100, spi_sck 20) | pass: clk_core 100.88, clk_link 109.17, clk_rx 155.28, spi_sck 75.70 | pass: clk_core 103.56, clk_link 101.61, clk_rx 144.18, spi_sck 83.06 |
| seed 3 hold | pass: no hold violation reported | pass: no hold violation reported |
| seed 3 crossings | pass: 942 endpoints, 0 failures, 102 on variant A rows | pass: 830 endpoints, 0 failures, 102 on variant B rows |
| seed 3 receive windows | pass: 8 links, G 0 to 6 ns, worst margin 0.98 ns (link 6, window setup) against 0.5, every link holds for G up to 8.12 ns | pass: 6 links, G 0 to 6 ns, worst margin 1.04 ns (link 3, window setup) against 0.5, every link holds for G up to 8.12 ns |
| seed 3 SPI pins | pass: MISO setup 3.15 hold 20.85, MOSI setup 4.22 hold 18.11, chip select setup 18.35 hold 23.27 ns | pass: MISO setup 3.15 hold 20.85, MOSI setup 4.29 hold 16.78, chip select setup 16.98 hold 23.78 ns |
| seed 3 PLL references (pll-reference) | pass: u_pll_core dedicated 0.25 ns, u_pll_link dedicated 0.25 ns | pass: u_pll_core dedicated 0.25 ns, u_pll_link dedicated 0.25 ns |
| seed 3 downlink pins (dl-timing) | - | pass: downlink 0 setup 38.50 hold 38.50, downlink 1 setup 38.50 hold 38.50 ns |
| seed 3 bitstream (ecppack) | pass: 1486403 bytes | pass: 1309292 bytes |
| seed 4 clocks, MHz (clk_core 90, clk_link 100, clk_rx 100, spi_sck 20) | pass: clk_core 104.16, clk_link 113.80, clk_rx 143.35, spi_sck 75.64 | pass: clk_core 101.65, clk_link 111.94, clk_rx 155.47, spi_sck 76.01 |
| seed 4 hold | pass: no hold violation reported | pass: no hold violation reported |
| seed 4 crossings | pass: 942 endpoints, 0 failures, 102 on variant A rows | pass: 830 endpoints, 0 failures, 102 on variant B rows |
| seed 4 receive windows | pass: 8 links, G 0 to 6 ns, worst margin 0.98 ns (link 6, window setup) against 0.5, every link holds for G up to 8.29 ns | pass: 6 links, G 0 to 6 ns, worst margin 1.04 ns (link 3, window setup) against 0.5, every link holds for G up to 8.12 ns |
| seed 4 SPI pins | pass: MISO setup 3.15 hold 20.85, MOSI setup 3.66 hold 18.16, chip select setup 18.57 hold 23.11 ns | pass: MISO setup 3.15 hold 20.85, MOSI setup 5.08 hold 16.71, chip select setup 16.79 hold 24.02 ns |
| seed 4 PLL references (pll-reference) | pass: u_pll_core dedicated 0.25 ns, u_pll_link dedicated 0.25 ns | pass: u_pll_core dedicated 0.25 ns, u_pll_link dedicated 0.25 ns |
| seed 4 downlink pins (dl-timing) | - | pass: downlink 0 setup 38.50 hold 38.50, downlink 1 setup 38.50 hold 38.50 ns |
| seed 4 bitstream (ecppack) | pass: 1485793 bytes | pass: 1307482 bytes |
| every clock and hold on another seed | pass: met on seed 2, 3, 4 | pass: met on seed 2, 3, 4 |
| netlist smoke test | pass: 17705 checks, 0 failed (variant A, smoke seed 1, gates built with INIT_WORDS 1024 SCRUB_INTERVAL 64) | pass: 17436 checks, 0 failed (variant B, dl_block seed 1, gates built with INIT_WORDS 1024 SCRUB_INTERVAL 256) |
| four-state run (Icarus) | pass: smoke, 17705 checks, no unknown control output after 30 us, 294 s | pass: dl_block, 17436 checks, no unknown control output after 30 us, 665 s |
| line coverage of the compiled RTL | pass: 96.45% (3020 of 3131 lines in 27 files) against 90%, 34 of 34 scenarios passed | pass: 95.45% (3443 of 3607 lines in 30 files) against 90%, 31 of 31 scenarios passed |
| full-length smoke | pass: 104830 checks, 55 s | - |
| full-length traffic | pass: 2403761 checks, 664 s | - |
| full-length flag | pass: 520471 checks, 594 s | - |
| full-length same_word | pass: 55460 checks, 56 s | - |
| full-length read_clear | pass: 320934 checks, 242 s | - |
| full-length drop | pass: 742085 checks, 364 s | - |
| full-length flips | pass: 75588 checks, 186 s | - |
| full-length flip_merge | pass: 22913 checks, 43 s | - |
| full-length errors | pass: 50463 checks, 40 s | - |
| full-length resets | pass: 316310 checks, 60 s | - |
| full-length reset_device | pass: 270773 checks, 57 s | - |
| full-length reset_pll1 | pass: 262370 checks, 50 s | - |
| full-length reset_pll2 | pass: 266490 checks, 53 s | - |
| full-length reset_link | pass: 265996 checks, 56 s | - |
| full-length reset_slot | pass: 264761 checks, 60 s | - |
| full-length sram_stuck | pass: 23567 checks, 26 s | - |
| full-length guide | pass: 26242 checks, 25 s | - |
| full-length upsets | pass: 104809 checks, 36 s | - |
| full-length reply_wrap | pass: 71721 checks, 82 s | - |
| full-length reply_burst | pass: 80171 checks, 79 s | - |
| full-length reset_slot_cut | pass: 26914 checks, 28 s | - |
| full-length reset_slot_cut_queued | pass: 38690 checks, 37 s | - |
| full-length dl_block | - | pass: 79556 checks, 113 s |
| full-length dl_stop | - | pass: 36027 checks, 183 s |
| full-length dl_error | - | pass: 43398 checks, 115 s |
| full-length dl_frames | - | pass: 107939 checks, 234 s |
| full-length dl_wrap | - | pass: 32054 checks, 42 s |
| full-length dl_stop_phase | - | pass: 42530 checks, 77 s |
| full-length dl_stop_first | - | pass: 32869 checks, 37 s |
| full-length dl_irq | - | pass: 43453 checks, 81 s |
| full-length dl_format | - | pass: 80889 checks, 120 s |
| full-length dl_uncorrectable | - | pass: 39869 checks, 63 s |
| full-length dl_underrun | - | pass: 38053 checks, 84 s |
| full-length dl_refused | - | pass: 33677 checks, 52 s |
| full-length dl_reset_link | - | pass: 179961 checks, 67 s |
| full-length dl_reset_core | - | pass: 179017 checks, 58 s |
| full-length dl_reset_device | - | pass: 159240 checks, 54 s |
| full-length dl_order | - | pass: 97556 checks, 293 s |
| full-length guide_b | - | pass: 33755 checks, 204 s |
| full-length dl_release | - | pass: 33196 checks, 51 s |
| full-length dl_upsets | - | pass: 79529 checks, 114 s |
| remap remap_v1, release size | pass: 50954 checks, 82 s | pass: 93649 checks, 183 s |
| remap remap_v2, release size | pass: 557160 checks, 152 s | pass: 477485 checks, 226 s |
| remap remap_v3, release size | pass: 43478 checks, 15 s | pass: 61034 checks, 67 s |
| remap remap_v4, release size | pass: 13455 checks, 53 s | pass: 14850 checks, 136 s |
| remap remap_v5, release size | pass: 12176 checks, 41 s | pass: 13422 checks, 118 s |
| remap remap_load_resets, release size | pass: 1386313 checks, 404 s | pass: 1037478 checks, 399 s |
| remap remap_load, release size | pass: 2318804 checks, 577 s | pass: 1840016 checks, 521 s |
| bring-up bringup, release size | pass: 514574 checks, 170 s | pass: 395291 checks, 103 s |
| bring-up bringup_reinit_wait, release size | pass: 386505 checks, 108 s | pass: 299622 checks, 55 s |
| bring-up bringup_reinit_reset, release size | pass: 389875 checks, 95 s | pass: 302955 checks, 63 s |
| bring-up bringup_refused, release size | pass: 378967 checks, 79 s | pass: 292084 checks, 62 s |
| bring-up bringup_trim_core, release size | pass: 636775 checks, 144 s | pass: 508650 checks, 183 s |
| bring-up bringup_trim_device, release size | pass: 280689 checks, 80 s | pass: 227600 checks, 135 s |
| bring-up bringup_line_dq_chip0, release size | pass: 62 checks, 10 s | pass: 62 checks, 7 s |
| bring-up bringup_line_dq_chip1, release size | pass: 62 checks, 9 s | pass: 62 checks, 6 s |
| bring-up bringup_line_check, release size | pass: 62 checks, 6 s | pass: 62 checks, 7 s |
| bring-up bringup_line_address, release size | pass: 62 checks, 9 s | pass: 62 checks, 6 s |
| bring-up bringup_line_address_short, release size | pass: 62 checks, 6 s | pass: 62 checks, 7 s |
| bring-up bringup_line_byte_write, release size | pass: 62 checks, 8 s | pass: 62 checks, 8 s |
| full-load runs | pass: 37 runs passed, 0 failed | pass: 3 runs passed, 0 failed |
| full load: rate share, whole window and any 100 us | pass: 99.69 % against >= 98 (load_hold-s1-verilator, link 3 return) | pass: 99.95 % against >= 98 (load_b-s1-verilator, link 0 forward) |
| full load: credit stall | pass: 0.00 us against <= 2 (load-s1-verilator, link 0) | pass: 0.00 us against <= 2 (load_b-s1-verilator, link 0) |
| full load: first reply character | pass: 11.81 us against <= 40 (load_w12-s1-verilator, link 7) | pass: 5.64 us against <= 40 (load_b_drop-s1-verilator, link 0) |
| full load: other links' stall at a drop | pass: 0.07 us against <= 50 (load_drop-s1-verilator, link 1) | pass: 0.07 us against <= 50 (load_b_drop-s1-verilator, link 1) |
| full load: link back in Run after a drop | pass: 21.40 us against <= 40 (load_drop-s1-verilator, link 0 at 1409 us) | pass: 21.40 us against <= 40 (load_b_drop-s1-verilator, link 0 at 1476 us) |
| full load: SRAM bus busy | pass: 59.90 % against <= 70 (load_long-s1-verilator, SRAM bus) | pass: 43.30 % against <= 70 (load_b_flips-s1-verilator, SRAM bus) |
| full load: write reply | pass: 11.81 us against <= 34 (load_w12-s1-verilator, link 7), load_w12 11.81 us | pass: 5.64 us against <= 34 (load_b_drop-s1-verilator, link 0), no load_w12 run |
| full load: gap between downlink frames | - | pass: 22.40 us against <= 50 (load_b-s1-verilator, downlink 0) |
| full load: every other bar of bars.txt | pass: 97 rows in 37 runs, 0 missed | pass: 28 rows in 3 runs, 0 missed |
| slowed copies miss the rate bars | pass: grant8 missed credit_stall 395.33 us (link 1), rate_share 26.88 % (link 1 return), rate_share_100us 0.00 % (link 0 forward), reply_latency 93.15 us (link 1), write_reply_latency 93.15 us (link 1); stream8 missed no bar | pass: grant8 missed credit_stall 320.12 us (link 0), dl_gap 60.80 us (downlink 1), rate_share 35.72 % (link 1 return), rate_share_100us 0.00 % (link 2 forward), reply_latency 78.75 us (link 3), write_reply_latency 78.75 us (link 3); stream8 missed no bar |

Shared by both images:

| Bar | Result | Figure |
|---|---|---|
| pins and I/O standards (constraints-check) | pass | 178 pins checked, 0 errors |
| SRAM interface margins with jitter, both tCO corners and the tap range (sram-margins) | pass | default trims: smallest 0.98 ns against 0.5 ns (read data hold at E4) |
| SRAM trims: hand-over bounds and allowed region (sram-margins) | pass | hand-over bounds 0 to 25 steps (0.000 to 5.787 ns), 162 allowed pairs at 5 phase steps, default 23/127 the best |
| SRAM test engine on its unit bench (sram-engine) | pass | 10 cases and corners pass, 0 failures (line test with each planted line fault, corners, pattern test, memory_valid) |
| SRAM test engine alone, out of context (sram-engine-ooc) | pass | 1473 LUT4, 630 flip-flops, 0 EBR, 148.72 MHz against 120.00 MHz (not counted in the scheduler's growth) |
| SRAM board models: overlap at both pins, off-nominal board, planted faults (board-runs) | pass | 3 settings fail as required (past the hand-over bound, default trims on the late-read board), 1 scanned pair passes, 7 planted faults caught, 0 missed |
| off-nominal board with default trims fails its reads (bringup-default) | pass | bringup_default fails its reads; bringup_default_b fails its reads |
| full-size initialisation (sram-full) | pass | 1048576 words in 58.254 ms, 0 words not zero |
| full-size scrub pass (sram-full) | pass | 1048576 words in 2.982 s against 10 s, 4096 corrected, 4096 written back, 1024 uncorrectable reported |
| bad copies of the remap fail their scenarios (remap-plant) | pass | 10 caught (U_pair by upsets, U_receive by upsets, V1 by remap_v1, V2 by remap_v2, V3_downlink by remap_v3_b, V3_mailbox by remap_v3, V3_window by remap_v3, V4 by remap_v4, V5 by remap_v5, W18 by remap_log_lost) |
| scheduler growth over release 2.0, out of context | pass | 7226 to 7794 LUT4, +568 (7.9%) against 722 (10%) |
| scheduler alone at 120 MHz, out of context | pass | worst 123.67 MHz of 4 seeds against 120 MHz |
| seed 1 shell of A against B (shell-check) | pass | 526 items compared, 0 differences |
| seed 2 shell of A against B (shell-check) | pass | 526 items compared, 0 differences |
| seed 3 shell of A against B (shell-check) | pass | 526 items compared, 0 differences |
| seed 4 shell of A against B (shell-check) | pass | 526 items compared, 0 differences |

Every bar is met.

Logs are in build/release/90e4931874/logs.

## Bitstreams

The delivered image of each variant is the bitstream of seed 1, the committed seed.

| Variant | Seed | Bytes | SHA-256 |
|---|---|---|---|
| A | 1 | 1485167 | b99d3240c23086b7f716537b028cdcf137a6a318608a563c480f0dc9d3531b7e |
| A | 2 | 1487689 | 4ffbc8078881d56ab8476d2fb99fec59209685fa8705afa88406a22c98525625 |
| A | 3 | 1486403 | 6d367e2030ebe7c1c0e046eea2bb67ef47a2ed7749a690cb65fba8ecd4086b1d |
| A | 4 | 1485793 | 2282f1ef8c5e27aaf2c520a4986a31f2446be0b6d190b50f077dba645f4ec269 |
| B | 1 | 1307740 | fc89ecbe689529e3cc70d6a7cfc603be7f04a73c8ea034e9b270fa3d73386e3d |
| B | 2 | 1307473 | 4373fea294b4e492d385fa09dc01b40a7bb2b28fa841e7a58de9e5590ee00648 |
| B | 3 | 1309292 | 392b1e78883a49fc9aacdbc37acc682a626d30abd2dc70612b502fd937e88bc0 |
| B | 4 | 1307482 | fef9ed62ddb56543abaf71d6eb26eb0b7f116f9a3afeb9c94a1fb29f6813b443 |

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
rate_share                      link 1 forward     100.01  %            >= 98    pass
rate_share_100us                link 1 forward      99.97  %            >= 98    pass
rate                            link 1 return       190.4  Mb/s
rate_share                      link 1 return      100.00  %            >= 98    pass
rate_share_100us                link 1 return       99.96  %            >= 98    pass
rate                            link 2 forward      190.4  Mb/s
rate_share                      link 2 forward     100.00  %            >= 98    pass
rate_share_100us                link 2 forward      99.95  %            >= 98    pass
rate                            link 2 return       190.4  Mb/s
rate_share                      link 2 return      100.00  %            >= 98    pass
rate_share_100us                link 2 return       99.96  %            >= 98    pass
rate                            link 3 forward      190.4  Mb/s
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
reply_latency                   link 1               1.58  us           <= 40    pass
write_reply_latency             link 1               0.58  us           <= 34    pass
write_reply_from_command        link 1             107.03  us
credit_stall                    link 2               0.00  us           <= 2     pass
reply_gap                       link 2               0.07  us           <= 2     pass
reply_latency                   link 2               1.97  us           <= 40    pass
reply_latency_raw               link 2               1.96  us
write_reply_latency             link 2               0.07  us           <= 34    pass
write_reply_from_command        link 2              95.67  us
credit_stall                    link 3               0.00  us           <= 2     pass
reply_gap                       link 3               0.07  us           <= 2     pass
reply_latency                   link 3               1.62  us           <= 40    pass
write_reply_latency             link 3               0.07  us           <= 34    pass
write_reply_from_command        link 3             108.92  us
credit_stall                    link 4               0.00  us           <= 2     pass
reply_gap                       link 4               0.07  us           <= 2     pass
reply_latency                   link 4               1.97  us           <= 40    pass
reply_latency_raw               link 4               1.96  us
write_reply_latency             link 4               0.07  us           <= 34    pass
write_reply_from_command        link 4              98.41  us
credit_stall                    link 5               0.00  us           <= 2     pass
reply_gap                       link 5               0.07  us           <= 2     pass
reply_latency                   link 5               1.19  us           <= 40    pass
write_reply_latency             link 5               0.07  us           <= 34    pass
write_reply_from_command        link 5             103.14  us
credit_stall                    link 6               0.00  us           <= 2     pass
reply_gap                       link 6               0.07  us           <= 2     pass
reply_latency                   link 6               1.54  us           <= 40    pass
reply_latency_raw               link 6               1.55  us
write_reply_latency             link 6               0.07  us           <= 34    pass
write_reply_from_command        link 6              97.56  us
credit_stall                    link 7               0.00  us           <= 2     pass
reply_gap                       link 7               0.07  us           <= 2     pass
reply_latency                   link 7               1.93  us           <= 40    pass
write_reply_latency             link 7               0.07  us           <= 34    pass
write_reply_from_command        link 7              97.40  us
write_reply_worst               all links            0.58  us
write_reply_worst_from_command  all links          108.92  us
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

## Variant A load_built-s1-verilator

Figure                          Where               Value  Unit         Bar      Result
load_window                     all rate links       1240  us           >= 1000  pass
rate                            link 0 forward      190.4  Mb/s
rate_share                      link 0 forward     100.00  %            >= 98    pass
rate_share_100us                link 0 forward      99.95  %            >= 98    pass
rate                            link 0 return       190.4  Mb/s
rate_share                      link 0 return      100.00  %            >= 98    pass
rate_share_100us                link 0 return       99.95  %            >= 98    pass
rate                            link 1 forward      190.5  Mb/s
rate_share                      link 1 forward     100.01  %            >= 98    pass
rate_share_100us                link 1 forward      99.96  %            >= 98    pass
rate                            link 1 return       190.4  Mb/s
rate_share                      link 1 return      100.00  %            >= 98    pass
rate_share_100us                link 1 return       99.95  %            >= 98    pass
rate                            link 2 forward      190.4  Mb/s
rate_share                      link 2 forward     100.00  %            >= 98    pass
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
rate_share_100us                link 6 forward      99.96  %            >= 98    pass
rate                            link 6 return       190.5  Mb/s
rate_share                      link 6 return      100.00  %            >= 98    pass
rate_share_100us                link 6 return       99.96  %            >= 98    pass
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
reply_latency                   link 1               1.54  us           <= 40    pass
write_reply_latency             link 1               0.58  us           <= 34    pass
write_reply_from_command        link 1             106.99  us
credit_stall                    link 2               0.00  us           <= 2     pass
reply_gap                       link 2               0.07  us           <= 2     pass
reply_latency                   link 2               1.86  us           <= 40    pass
reply_latency_raw               link 2               1.86  us
write_reply_latency             link 2               0.07  us           <= 34    pass
write_reply_from_command        link 2              95.59  us
credit_stall                    link 3               0.00  us           <= 2     pass
reply_gap                       link 3               0.07  us           <= 2     pass
reply_latency                   link 3               1.54  us           <= 40    pass
write_reply_latency             link 3               0.07  us           <= 34    pass
write_reply_from_command        link 3             108.84  us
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
write_reply_from_command        link 5             103.08  us
credit_stall                    link 6               0.00  us           <= 2     pass
reply_gap                       link 6               0.07  us           <= 2     pass
reply_latency                   link 6               1.49  us           <= 40    pass
reply_latency_raw               link 6               1.49  us
write_reply_latency             link 6               0.07  us           <= 34    pass
write_reply_from_command        link 6              97.53  us
credit_stall                    link 7               0.00  us           <= 2     pass
reply_gap                       link 7               0.07  us           <= 2     pass
reply_latency                   link 7               1.93  us           <= 40    pass
write_reply_latency             link 7               0.07  us           <= 34    pass
write_reply_from_command        link 7              97.40  us
write_reply_worst               all links            0.58  us
write_reply_worst_from_command  all links          108.84  us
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
scrub_interval                  scrubber              266  cycles       <= 271   pass
scrub_pass                      scrubber             2.98  s            <= 10    pass

## Variant A load_drop-s1-verilator

Figure                          Where                   Value  Unit          Bar                   Result
load_window                     all rate links           1657  us            >= 1000               pass
rate                            link 1 forward          190.5  Mb/s
rate_share                      link 1 forward         100.00  %             >= 98                 pass
rate_share_100us                link 1 forward          99.96  %             >= 98                 pass
rate                            link 1 return           190.4  Mb/s
rate_share                      link 1 return          100.00  %             >= 98                 pass
rate_share_100us                link 1 return           99.95  %             >= 98                 pass
rate                            link 2 forward          190.4  Mb/s
rate_share                      link 2 forward         100.00  %             >= 98                 pass
rate_share_100us                link 2 forward          99.95  %             >= 98                 pass
rate                            link 2 return           190.5  Mb/s
rate_share                      link 2 return          100.00  %             >= 98                 pass
rate_share_100us                link 2 return           99.96  %             >= 98                 pass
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
rate_share_100us                link 5 return           99.96  %             >= 98                 pass
rate                            link 6 forward          190.5  Mb/s
rate_share                      link 6 forward         100.00  %             >= 98                 pass
rate_share_100us                link 6 forward          99.96  %             >= 98                 pass
rate                            link 6 return           190.4  Mb/s
rate_share                      link 6 return          100.00  %             >= 98                 pass
rate_share_100us                link 6 return           99.95  %             >= 98                 pass
rate                            link 7 forward          190.4  Mb/s
rate_share                      link 7 forward         100.00  %             >= 98                 pass
rate_share_100us                link 7 forward          99.95  %             >= 98                 pass
rate                            link 7 return           190.4  Mb/s
rate_share                      link 7 return          100.00  %             >= 98                 pass
rate_share_100us                link 7 return           99.96  %             >= 98                 pass
credit_stall                    link 0 (dropped)         0.00  us
reply_latency                   link 0                   7.59  us            <= 40                 pass
write_reply_latency             link 0                   7.59  us            <= 34                 pass
write_reply_from_command        link 0                  83.24  us
credit_stall                    link 1                   0.00  us            <= 2                  pass
other_link_stall                link 1                   0.07  us            <= 50                 pass
reply_gap                       link 1                   0.07  us            <= 2                  pass
reply_latency                   link 1                   1.02  us            <= 40                 pass
write_reply_latency             link 1                   0.07  us            <= 34                 pass
write_reply_from_command        link 1                 107.69  us
credit_stall                    link 2                   0.00  us            <= 2                  pass
other_link_stall                link 2                   0.07  us            <= 50                 pass
reply_gap                       link 2                   0.07  us            <= 2                  pass
reply_latency                   link 2                   1.86  us            <= 40                 pass
reply_latency_raw               link 2                   1.86  us
write_reply_latency             link 2                   0.07  us            <= 34                 pass
write_reply_from_command        link 2                 111.01  us
credit_stall                    link 3                   0.00  us            <= 2                  pass
other_link_stall                link 3                   0.07  us            <= 50                 pass
reply_gap                       link 3                   0.07  us            <= 2                  pass
reply_latency                   link 3                   0.72  us            <= 40                 pass
write_reply_latency             link 3                   0.60  us            <= 34                 pass
write_reply_from_command        link 3                 104.44  us
credit_stall                    link 4                   0.00  us            <= 2                  pass
other_link_stall                link 4                   0.07  us            <= 50                 pass
reply_gap                       link 4                   0.07  us            <= 2                  pass
reply_latency                   link 4                   1.97  us            <= 40                 pass
reply_latency_raw               link 4                   1.96  us
write_reply_latency             link 4                   0.07  us            <= 34                 pass
write_reply_from_command        link 4                 102.20  us
credit_stall                    link 5                   0.00  us            <= 2                  pass
other_link_stall                link 5                   0.07  us            <= 50                 pass
reply_gap                       link 5                   0.07  us            <= 2                  pass
reply_latency                   link 5                   1.54  us            <= 40                 pass
write_reply_latency             link 5                   0.07  us            <= 34                 pass
write_reply_from_command        link 5                 103.65  us
credit_stall                    link 6                   0.00  us            <= 2                  pass
other_link_stall                link 6                   0.07  us            <= 50                 pass
reply_gap                       link 6                   0.07  us            <= 2                  pass
reply_latency                   link 6                   1.54  us            <= 40                 pass
reply_latency_raw               link 6                   1.55  us
write_reply_latency             link 6                   0.07  us            <= 34                 pass
write_reply_from_command        link 6                 110.08  us
credit_stall                    link 7                   0.00  us            <= 2                  pass
other_link_stall                link 7                   0.07  us            <= 50                 pass
reply_gap                       link 7                   0.07  us            <= 2                  pass
reply_latency                   link 7                   1.93  us            <= 40                 pass
write_reply_latency             link 7                   0.07  us            <= 34                 pass
write_reply_from_command        link 7                  99.58  us
write_reply_worst               all links                7.59  us
write_reply_worst_from_command  all links              111.01  us
bus                             read                     20.8  % of cycles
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
restart                         link 0 at 1409 us        21.4  us            <= 40                 pass
restart                         link 0 at 2288 us        21.4  us            <= 40                 pass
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
rate_share                      link 1 forward               100.00  %            >= 98    pass
rate_share_100us                link 1 forward                99.96  %            >= 98    pass
rate                            link 1 return                 190.5  Mb/s
rate_share                      link 1 return                100.00  %            >= 98    pass
rate_share_100us                link 1 return                 99.96  %            >= 98    pass
rate                            link 2 forward                190.4  Mb/s
rate_share                      link 2 forward               100.00  %            >= 98    pass
rate_share_100us                link 2 forward                99.95  %            >= 98    pass
rate                            link 2 return                 190.4  Mb/s
rate_share                      link 2 return                100.00  %            >= 98    pass
rate_share_100us                link 2 return                 99.96  %            >= 98    pass
rate                            link 3 forward                190.5  Mb/s
rate_share                      link 3 forward               100.00  %            >= 98    pass
rate_share_100us                link 3 forward                99.96  %            >= 98    pass
rate                            link 3 return                 190.5  Mb/s
rate_share                      link 3 return                100.00  %            >= 98    pass
rate_share_100us                link 3 return                 99.96  %            >= 98    pass
rate                            link 4 forward                190.4  Mb/s
rate_share                      link 4 forward                99.99  %            >= 98    pass
rate_share_100us                link 4 forward                99.95  %            >= 98    pass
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
rate_share_100us                link 6 forward                99.97  %            >= 98    pass
rate                            link 6 return                 190.4  Mb/s
rate_share                      link 6 return                100.00  %            >= 98    pass
rate_share_100us                link 6 return                 99.95  %            >= 98    pass
rate                            link 7 forward                190.4  Mb/s
rate_share                      link 7 forward               100.00  %            >= 98    pass
rate_share_100us                link 7 forward                99.95  %            >= 98    pass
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
reply_latency                   link 1                         1.62  us           <= 40    pass
write_reply_latency             link 1                         0.07  us           <= 34    pass
write_reply_from_command        link 1                       104.02  us
credit_stall                    link 2                         0.00  us           <= 2     pass
reply_gap                       link 2                         0.07  us           <= 2     pass
reply_latency                   link 2                         2.04  us           <= 40    pass
reply_latency_raw               link 2                         2.04  us
write_reply_latency             link 2                         0.07  us           <= 34    pass
write_reply_from_command        link 2                        95.51  us
credit_stall                    link 3                         0.00  us           <= 2     pass
reply_gap                       link 3                         0.07  us           <= 2     pass
reply_latency                   link 3                         1.67  us           <= 40    pass
write_reply_latency             link 3                         0.07  us           <= 34    pass
write_reply_from_command        link 3                       102.09  us
credit_stall                    link 4                         0.00  us           <= 2     pass
reply_gap                       link 4                         0.07  us           <= 2     pass
reply_latency                   link 4                         2.00  us           <= 40    pass
reply_latency_raw               link 4                         2.00  us
write_reply_latency             link 4                         0.59  us           <= 34    pass
write_reply_from_command        link 4                       104.21  us
credit_stall                    link 5                         0.00  us           <= 2     pass
reply_gap                       link 5                         0.07  us           <= 2     pass
reply_latency                   link 5                         1.58  us           <= 40    pass
write_reply_latency             link 5                         0.07  us           <= 34    pass
write_reply_from_command        link 5                       110.79  us
credit_stall                    link 6                         0.00  us           <= 2     pass
reply_gap                       link 6                         0.07  us           <= 2     pass
reply_latency                   link 6                         1.58  us           <= 40    pass
reply_latency_raw               link 6                         1.59  us
write_reply_latency             link 6                         0.07  us           <= 34    pass
write_reply_from_command        link 6                       101.18  us
credit_stall                    link 7                         0.00  us           <= 2     pass
reply_gap                       link 7                         0.07  us           <= 2     pass
reply_latency                   link 7                         2.00  us           <= 40    pass
write_reply_latency             link 7                         0.07  us           <= 34    pass
write_reply_from_command        link 7                       101.80  us
write_reply_worst               all links                      0.59  us
write_reply_worst_from_command  all links                    110.79  us
bus                             read                           20.5  % of cycles
bus                             write                           0.2  % of cycles
bus                             read-modify-write              34.2  % of cycles
bus                             scrub                           1.6  % of cycles
bus                             fix                             0.0  % of cycles
bus                             copy                            0.0  % of cycles
grants                          fix queue                         5  per ms
grants                          mailbox                           0  per ms
bus                             idle                           43.4  % of cycles
bus_busy                        SRAM bus                       56.6  %            <= 70    pass
scrub_interval                  scrubber                         72  cycles       <= 79    pass
scrub_pass                      scrubber                       0.75  s            <= 10    pass
flips_singles                   met as corrected           12 of 12
flips_doubles                   met as uncorrectable         6 of 6
decodes                         corrected / uncorrectable   18 / 39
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
rate                            link 3 forward      175.6  Mb/s
rate_share                      link 3 forward     100.00  %            >= 98    pass
rate_share_100us                link 3 forward      99.90  %            >= 98    pass
rate                            link 3 return       175.5  Mb/s
rate_share                      link 3 return       99.99  %            >= 98    pass
rate_share_100us                link 3 return       99.69  %            >= 98    pass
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
rate_share_100us                link 6 forward      99.96  %            >= 98    pass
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
reply_latency                   link 1               1.58  us           <= 40    pass
write_reply_latency             link 1               0.58  us           <= 34    pass
write_reply_from_command        link 1             107.03  us
credit_stall                    link 2               0.00  us           <= 2     pass
reply_gap                       link 2               0.07  us           <= 2     pass
reply_latency                   link 2               1.97  us           <= 40    pass
reply_latency_raw               link 2               1.96  us
write_reply_latency             link 2               0.07  us           <= 34    pass
write_reply_from_command        link 2              95.67  us
credit_stall                    link 3               0.00  us           <= 2     pass
reply_gap                       link 3               0.19  us           <= 2     pass
reply_latency                   link 3               1.62  us           <= 40    pass
reply_gap_raw                   link 3              97.63  us
write_reply_latency             link 3               0.07  us           <= 34    pass
write_reply_from_command        link 3             175.25  us
credit_stall                    link 4               0.00  us           <= 2     pass
reply_gap                       link 4               0.07  us           <= 2     pass
reply_latency                   link 4               1.97  us           <= 40    pass
reply_latency_raw               link 4               1.96  us
write_reply_latency             link 4               0.61  us           <= 34    pass
write_reply_from_command        link 4              98.41  us
credit_stall                    link 5               0.00  us           <= 2     pass
reply_gap                       link 5               0.07  us           <= 2     pass
reply_latency                   link 5               1.19  us           <= 40    pass
write_reply_latency             link 5               0.07  us           <= 34    pass
write_reply_from_command        link 5             103.14  us
credit_stall                    link 6               0.00  us           <= 2     pass
reply_gap                       link 6               0.07  us           <= 2     pass
reply_latency                   link 6               1.54  us           <= 40    pass
reply_latency_raw               link 6               1.55  us
write_reply_latency             link 6               0.07  us           <= 34    pass
write_reply_from_command        link 6              97.56  us
credit_stall                    link 7               0.00  us           <= 2     pass
reply_gap                       link 7               0.07  us           <= 2     pass
reply_latency                   link 7               1.93  us           <= 40    pass
write_reply_latency             link 7               0.07  us           <= 34    pass
write_reply_from_command        link 7              97.40  us
write_reply_worst               all links            0.61  us
write_reply_worst_from_command  all links          175.25  us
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
scrub_interval                  scrubber               73  cycles       <= 79    pass
scrub_pass                      scrubber             0.75  s            <= 10    pass

## Variant A load_long-s1-verilator

Figure                          Where               Value  Unit         Bar      Result
load_window                     all rate links       1244  us           >= 1000  pass
rate                            link 0 forward      190.5  Mb/s
rate_share                      link 0 forward     100.00  %            >= 98    pass
rate_share_100us                link 0 forward      99.96  %            >= 98    pass
rate                            link 0 return       190.5  Mb/s
rate_share                      link 0 return      100.00  %            >= 98    pass
rate_share_100us                link 0 return       99.96  %            >= 98    pass
rate                            link 1 forward      190.5  Mb/s
rate_share                      link 1 forward     100.01  %            >= 98    pass
rate_share_100us                link 1 forward      99.96  %            >= 98    pass
rate                            link 1 return       190.5  Mb/s
rate_share                      link 1 return      100.00  %            >= 98    pass
rate_share_100us                link 1 return       99.96  %            >= 98    pass
rate                            link 2 forward      190.5  Mb/s
rate_share                      link 2 forward      99.99  %            >= 98    pass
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
rate                            link 4 forward      190.5  Mb/s
rate_share                      link 4 forward     100.00  %            >= 98    pass
rate_share_100us                link 4 forward      99.95  %            >= 98    pass
rate                            link 4 return       190.5  Mb/s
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
rate_share_100us                link 6 forward      99.96  %            >= 98    pass
rate                            link 6 return       190.5  Mb/s
rate_share                      link 6 return      100.00  %            >= 98    pass
rate_share_100us                link 6 return       99.96  %            >= 98    pass
rate                            link 7 forward      190.4  Mb/s
rate_share                      link 7 forward     100.00  %            >= 98    pass
rate_share_100us                link 7 forward      99.96  %            >= 98    pass
rate                            link 7 return       190.5  Mb/s
rate_share                      link 7 return      100.00  %            >= 98    pass
rate_share_100us                link 7 return       99.95  %            >= 98    pass
credit_stall                    link 0               0.00  us           <= 2     pass
reply_gap                       link 0               0.07  us           <= 2     pass
reply_latency                   link 0               1.93  us           <= 40    pass
write_reply_latency             link 0               0.61  us           <= 34    pass
write_reply_from_command        link 0             329.97  us
credit_stall                    link 1               0.00  us           <= 2     pass
reply_gap                       link 1               0.07  us           <= 2     pass
reply_latency                   link 1               1.58  us           <= 40    pass
write_reply_latency             link 1               0.07  us           <= 34    pass
write_reply_from_command        link 1             339.64  us
credit_stall                    link 2               0.00  us           <= 2     pass
reply_gap                       link 2               0.07  us           <= 2     pass
reply_latency                   link 2               2.00  us           <= 40    pass
reply_latency_raw               link 2               2.00  us
write_reply_latency             link 2               0.07  us           <= 34    pass
write_reply_from_command        link 2             343.22  us
credit_stall                    link 3               0.00  us           <= 2     pass
reply_gap                       link 3               0.07  us           <= 2     pass
reply_latency                   link 3               1.62  us           <= 40    pass
write_reply_latency             link 3               0.07  us           <= 34    pass
write_reply_from_command        link 3             313.55  us
credit_stall                    link 4               0.00  us           <= 2     pass
reply_gap                       link 4               0.07  us           <= 2     pass
reply_latency                   link 4               2.00  us           <= 40    pass
reply_latency_raw               link 4               2.00  us
write_reply_latency             link 4               0.07  us           <= 34    pass
write_reply_from_command        link 4             352.92  us
credit_stall                    link 5               0.00  us           <= 2     pass
reply_gap                       link 5               0.07  us           <= 2     pass
reply_latency                   link 5               0.65  us           <= 40    pass
write_reply_latency             link 5               0.07  us           <= 34    pass
write_reply_from_command        link 5             355.48  us
credit_stall                    link 6               0.00  us           <= 2     pass
reply_gap                       link 6               0.07  us           <= 2     pass
reply_latency                   link 6               1.54  us           <= 40    pass
reply_latency_raw               link 6               1.55  us
write_reply_latency             link 6               0.07  us           <= 34    pass
write_reply_from_command        link 6             360.86  us
credit_stall                    link 7               0.00  us           <= 2     pass
reply_gap                       link 7               0.07  us           <= 2     pass
reply_latency                   link 7               1.97  us           <= 40    pass
write_reply_latency             link 7               0.07  us           <= 34    pass
write_reply_from_command        link 7             342.83  us
write_reply_worst               all links            0.61  us
write_reply_worst_from_command  all links          360.86  us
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
reply_latency                   link 0       1.28  us    <= 40  pass
write_reply_latency             link 0       0.05  us    <= 34  pass
write_reply_from_command        link 0     209.47  us
credit_stall                    link 1       0.00  us    <= 2   pass
reply_gap                       link 1       0.05  us    <= 2   pass
reply_latency                   link 1       0.58  us    <= 40  pass
credit_stall                    link 2       0.00  us    <= 2   pass
reply_gap                       link 2       0.05  us    <= 2   pass
reply_latency                   link 2       0.58  us    <= 40  pass
credit_stall                    link 3       0.00  us    <= 2   pass
reply_gap                       link 3       0.05  us    <= 2   pass
reply_latency                   link 3       0.58  us    <= 40  pass
credit_stall                    link 4       0.00  us    <= 2   pass
reply_gap                       link 4       0.05  us    <= 2   pass
reply_latency                   link 4       0.62  us    <= 40  pass
credit_stall                    link 5       0.00  us    <= 2   pass
reply_gap                       link 5       0.05  us    <= 2   pass
reply_latency                   link 5       0.62  us    <= 40  pass
credit_stall                    link 6       0.00  us    <= 2   pass
reply_gap                       link 6       0.05  us    <= 2   pass
reply_latency                   link 6       0.62  us    <= 40  pass
credit_stall                    link 7       0.00  us    <= 2   pass
reply_gap                       link 7       0.05  us    <= 2   pass
reply_latency                   link 7       0.62  us    <= 40  pass
write_reply_worst               all links    0.05  us
write_reply_worst_from_command  all links  209.47  us

## Variant A load_reset_device-s1-verilator-k1

Figure     Where                                   Value  Unit                      Bar  Result
reset_cut  device, offset 150012 ns  0.1 1.1 2.1 6.1 8.1  clocks from the RMW read

## Variant A load_reset_device-s1-verilator-k10

Figure     Where                             Value  Unit                      Bar  Result
reset_cut  device, offset 150120 ns  -3.1 -1.1 3.9  clocks from the RMW read

## Variant A load_reset_device-s1-verilator-k11

Figure     Where                             Value  Unit                      Bar  Result
reset_cut  device, offset 150132 ns  -2.1 -0.1 4.9  clocks from the RMW read

## Variant A load_reset_device-s1-verilator-k12

Figure     Where                            Value  Unit                      Bar  Result
reset_cut  device, offset 150144 ns  -1.0 1.0 6.0  clocks from the RMW read

## Variant A load_reset_device-s1-verilator-k13

Figure     Where                                Value  Unit                      Bar  Result
reset_cut  device, offset 150156 ns  -3.9 0.1 2.1 7.1  clocks from the RMW read

## Variant A load_reset_device-s1-verilator-k14

Figure     Where                                Value  Unit                      Bar  Result
reset_cut  device, offset 150168 ns  -2.8 1.2 3.2 8.2  clocks from the RMW read

## Variant A load_reset_device-s1-verilator-k2

Figure     Where                               Value  Unit                      Bar  Result
reset_cut  device, offset 150024 ns  1.2 2.2 3.2 7.2  clocks from the RMW read

## Variant A load_reset_device-s1-verilator-k3

Figure     Where                                    Value  Unit                      Bar  Result
reset_cut  device, offset 150036 ns  -3.7 2.3 3.3 4.3 8.3  clocks from the RMW read

## Variant A load_reset_device-s1-verilator-k4

Figure     Where                                Value  Unit                      Bar  Result
reset_cut  device, offset 150048 ns  -2.6 3.4 4.4 5.4  clocks from the RMW read

## Variant A load_reset_device-s1-verilator-k5

Figure     Where                                Value  Unit                      Bar  Result
reset_cut  device, offset 150060 ns  -1.5 4.5 5.5 6.5  clocks from the RMW read

## Variant A load_reset_device-s1-verilator-k6

Figure     Where                            Value  Unit                      Bar  Result
reset_cut  device, offset 150072 ns  -0.5 5.5 6.5  clocks from the RMW read

## Variant A load_reset_device-s1-verilator-k7

Figure     Where                                Value  Unit                      Bar  Result
reset_cut  device, offset 150084 ns  -4.4 0.6 6.6 7.6  clocks from the RMW read

## Variant A load_reset_device-s1-verilator-k8

Figure     Where                                Value  Unit                      Bar  Result
reset_cut  device, offset 150096 ns  -3.3 1.7 7.7 8.7  clocks from the RMW read

## Variant A load_reset_device-s1-verilator-k9

Figure     Where                                 Value  Unit                      Bar  Result
reset_cut  device, offset 150108 ns  -4.2 -2.2 2.8 8.8  clocks from the RMW read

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
load_window                     all rate links       1187  us           >= 1000  pass
rate                            link 0 forward      190.4  Mb/s
rate_share                      link 0 forward     100.00  %            >= 98    pass
rate_share_100us                link 0 forward      99.95  %            >= 98    pass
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
rate_share_100us                link 3 return       99.96  %            >= 98    pass
rate                            link 4 forward      199.4  Mb/s
rate_share                      link 4 forward      99.99  %            >= 98    pass
rate_share_100us                link 4 forward      99.95  %            >= 98    pass
rate                            link 4 return        11.2  Mb/s
rate_share                      link 4 return      782.86  %            >= 98    pass
rate_share_100us                link 4 return      100.00  %            >= 98    pass
rate                            link 5 forward      199.4  Mb/s
rate_share                      link 5 forward     100.00  %            >= 98    pass
rate_share_100us                link 5 forward      99.96  %            >= 98    pass
rate                            link 5 return        11.0  Mb/s
rate_share                      link 5 return      885.73  %            >= 98    pass
rate_share_100us                link 5 return      100.00  %            >= 98    pass
rate                            link 6 forward      199.4  Mb/s
rate_share                      link 6 forward     100.01  %            >= 98    pass
rate_share_100us                link 6 forward      99.96  %            >= 98    pass
rate                            link 6 return        11.0  Mb/s
rate_share                      link 6 return      878.57  %            >= 98    pass
rate_share_100us                link 6 return      100.00  %            >= 98    pass
rate                            link 7 forward      199.4  Mb/s
rate_share                      link 7 forward     100.00  %            >= 98    pass
rate_share_100us                link 7 forward      99.95  %            >= 98    pass
rate                            link 7 return        11.0  Mb/s
rate_share                      link 7 return      878.57  %            >= 98    pass
rate_share_100us                link 7 return      100.00  %            >= 98    pass
credit_stall                    link 0               0.00  us           <= 2     pass
reply_gap                       link 0               0.07  us           <= 2     pass
reply_latency                   link 0               1.25  us           <= 40    pass
write_reply_latency             link 0               0.07  us           <= 34    pass
write_reply_from_command        link 0              82.39  us
credit_stall                    link 1               0.00  us           <= 2     pass
reply_gap                       link 1               0.07  us           <= 2     pass
reply_latency                   link 1               1.28  us           <= 40    pass
write_reply_latency             link 1               0.62  us           <= 34    pass
write_reply_from_command        link 1              76.63  us
credit_stall                    link 2               0.00  us           <= 2     pass
reply_gap                       link 2               0.07  us           <= 2     pass
reply_latency                   link 2               1.28  us           <= 40    pass
reply_latency_raw               link 2               1.28  us
write_reply_latency             link 2               0.07  us           <= 34    pass
write_reply_from_command        link 2              83.69  us
credit_stall                    link 3               0.00  us           <= 2     pass
reply_gap                       link 3               0.07  us           <= 2     pass
reply_latency                   link 3               1.28  us           <= 40    pass
write_reply_latency             link 3               0.07  us           <= 34    pass
write_reply_from_command        link 3              86.24  us
credit_stall                    link 4               0.00  us           <= 2     pass
reply_gap                       link 4               0.07  us           <= 2     pass
reply_latency                   link 4              11.73  us           <= 40    pass
write_reply_latency             link 4              11.73  us           <= 34    pass
write_reply_from_command        link 4              11.73  us
credit_stall                    link 5               0.00  us           <= 2     pass
reply_gap                       link 5               0.07  us           <= 2     pass
reply_latency                   link 5              10.98  us           <= 40    pass
write_reply_latency             link 5              10.98  us           <= 34    pass
write_reply_from_command        link 5              10.98  us
credit_stall                    link 6               0.00  us           <= 2     pass
reply_gap                       link 6               0.07  us           <= 2     pass
reply_latency                   link 6              11.39  us           <= 40    pass
write_reply_latency             link 6              11.39  us           <= 34    pass
write_reply_from_command        link 6              11.39  us
credit_stall                    link 7               0.00  us           <= 2     pass
reply_gap                       link 7               0.07  us           <= 2     pass
reply_latency                   link 7              11.81  us           <= 40    pass
write_reply_latency             link 7              11.81  us           <= 34    pass
write_reply_from_command        link 7              11.81  us
write_reply_worst               all links           11.81  us
write_reply_worst_from_command  all links           86.24  us
bus                             read                 10.2  % of cycles
bus                             write                 9.0  % of cycles
bus                             read-modify-write    21.3  % of cycles
bus                             scrub                 1.8  % of cycles
bus                             fix                   5.1  % of cycles
bus                             copy                  0.0  % of cycles
grants                          fix queue            2275  per ms
grants                          mailbox               283  per ms
bus                             idle                 52.6  % of cycles
bus_busy                        SRAM bus             47.4  %            <= 70    pass
scrub_interval                  scrubber               76  cycles       <= 79    pass
scrub_pass                      scrubber             0.75  s            <= 10    pass

## Variant A load_w12_hazard-s1-verilator

Figure                          Where               Value  Unit         Bar      Result
load_window                     all rate links       1184  us           >= 1000  pass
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
rate                            link 4 return        11.3  Mb/s
rate_share                      link 4 return      737.53  %            >= 98    pass
rate_share_100us                link 4 return      100.00  %            >= 98    pass
rate                            link 5 forward      199.4  Mb/s
rate_share                      link 5 forward     100.00  %            >= 98    pass
rate_share_100us                link 5 forward      99.95  %            >= 98    pass
rate                            link 5 return        11.1  Mb/s
rate_share                      link 5 return      823.11  %            >= 98    pass
rate_share_100us                link 5 return      100.00  %            >= 98    pass
rate                            link 6 forward      199.4  Mb/s
rate_share                      link 6 forward     100.01  %            >= 98    pass
rate_share_100us                link 6 forward      99.97  %            >= 98    pass
rate                            link 6 return        11.1  Mb/s
rate_share                      link 6 return      827.28  %            >= 98    pass
rate_share_100us                link 6 return      100.00  %            >= 98    pass
rate                            link 7 forward      199.4  Mb/s
rate_share                      link 7 forward     100.00  %            >= 98    pass
rate_share_100us                link 7 forward      99.95  %            >= 98    pass
rate                            link 7 return        11.1  Mb/s
rate_share                      link 7 return      827.28  %            >= 98    pass
rate_share_100us                link 7 return      100.00  %            >= 98    pass
credit_stall                    link 0               0.00  us           <= 2     pass
reply_gap                       link 0               0.07  us           <= 2     pass
reply_latency                   link 0               1.25  us           <= 40    pass
write_reply_latency             link 0               0.07  us           <= 34    pass
write_reply_from_command        link 0             107.87  us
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
reply_latency                   link 4              11.16  us           <= 40    pass
write_reply_latency             link 4              11.16  us           <= 34    pass
write_reply_from_command        link 4              11.16  us
credit_stall                    link 5               0.00  us           <= 2     pass
reply_gap                       link 5               0.07  us           <= 2     pass
reply_latency                   link 5              10.39  us           <= 40    pass
reply_latency_raw               link 5              10.40  us
write_reply_latency             link 5              10.39  us           <= 34    pass
write_reply_from_command        link 5              10.40  us
credit_stall                    link 6               0.00  us           <= 2     pass
reply_gap                       link 6               0.07  us           <= 2     pass
reply_latency                   link 6              10.52  us           <= 40    pass
reply_latency_raw               link 6              10.52  us
write_reply_latency             link 6              10.52  us           <= 34    pass
write_reply_from_command        link 6              10.52  us
credit_stall                    link 7               0.00  us           <= 2     pass
reply_gap                       link 7               0.07  us           <= 2     pass
reply_latency                   link 7              10.86  us           <= 40    pass
write_reply_latency             link 7              10.86  us           <= 34    pass
write_reply_from_command        link 7              10.86  us
write_reply_worst               all links           11.16  us
write_reply_worst_from_command  all links          107.87  us
bus                             read                 10.4  % of cycles
bus                             write                 8.9  % of cycles
bus                             read-modify-write    21.3  % of cycles
bus                             scrub                 1.8  % of cycles
bus                             fix                   5.7  % of cycles
bus                             copy                  0.0  % of cycles
grants                          fix queue            2567  per ms
grants                          mailbox               283  per ms
bus                             idle                 51.9  % of cycles
bus_busy                        SRAM bus             48.1  %            <= 70    pass
scrub_interval                  scrubber               74  cycles       <= 79    pass
scrub_pass                      scrubber             0.75  s            <= 10    pass

## Variant A load-s1-verilator-grant8

Figure                          Where                Value  Unit         Bar      Result
load_window                     all rate links        3302  us           >= 1000  pass
rate                            link 0 forward        72.1  Mb/s
rate_share                      link 0 forward       39.13  %            >= 98    MISS
rate_share_100us                link 0 forward        0.00  %            >= 98    MISS
rate                            link 0 return         56.6  Mb/s
rate_share                      link 0 return        28.83  %            >= 98    MISS
rate_share_100us                link 0 return        20.51  %            >= 98    MISS
rate                            link 1 forward        65.2  Mb/s
rate_share                      link 1 forward       33.05  %            >= 98    MISS
rate_share_100us                link 1 forward        0.00  %            >= 98    MISS
rate                            link 1 return         52.9  Mb/s
rate_share                      link 1 return        26.88  %            >= 98    MISS
rate_share_100us                link 1 return         0.52  %            >= 98    MISS
rate                            link 2 forward        72.0  Mb/s
rate_share                      link 2 forward       37.08  %            >= 98    MISS
rate_share_100us                link 2 forward        0.00  %            >= 98    MISS
rate                            link 2 return         56.0  Mb/s
rate_share                      link 2 return        28.51  %            >= 98    MISS
rate_share_100us                link 2 return        14.31  %            >= 98    MISS
rate                            link 3 forward        71.4  Mb/s
rate_share                      link 3 forward       36.91  %            >= 98    MISS
rate_share_100us                link 3 forward        0.00  %            >= 98    MISS
rate                            link 3 return         56.7  Mb/s
rate_share                      link 3 return        28.86  %            >= 98    MISS
rate_share_100us                link 3 return        13.02  %            >= 98    MISS
rate                            link 4 forward        72.6  Mb/s
rate_share                      link 4 forward       36.82  %            >= 98    MISS
rate_share_100us                link 4 forward        0.00  %            >= 98    MISS
rate                            link 4 return         56.2  Mb/s
rate_share                      link 4 return        28.63  %            >= 98    MISS
rate_share_100us                link 4 return        21.82  %            >= 98    MISS
rate                            link 5 forward        72.2  Mb/s
rate_share                      link 5 forward       38.03  %            >= 98    MISS
rate_share_100us                link 5 forward        0.00  %            >= 98    MISS
rate                            link 5 return         56.3  Mb/s
rate_share                      link 5 return        28.67  %            >= 98    MISS
rate_share_100us                link 5 return         1.05  %            >= 98    MISS
rate                            link 6 forward        72.1  Mb/s
rate_share                      link 6 forward       36.55  %            >= 98    MISS
rate_share_100us                link 6 forward        0.00  %            >= 98    MISS
rate                            link 6 return         55.0  Mb/s
rate_share                      link 6 return        28.01  %            >= 98    MISS
rate_share_100us                link 6 return         6.08  %            >= 98    MISS
rate                            link 7 forward        70.2  Mb/s
rate_share                      link 7 forward       35.61  %            >= 98    MISS
rate_share_100us                link 7 forward        0.00  %            >= 98    MISS
rate                            link 7 return         55.0  Mb/s
rate_share                      link 7 return        27.97  %            >= 98    MISS
rate_share_100us                link 7 return         1.58  %            >= 98    MISS
credit_stall                    link 0              366.46  us           <= 2     MISS
reply_gap                       link 0                1.37  us           <= 2     pass
reply_latency                   link 0               25.65  us           <= 40    pass
write_reply_latency             link 0               10.37  us           <= 34    pass
write_reply_from_command        link 0             1378.19  us
credit_stall                    link 1              395.33  us           <= 2     MISS
reply_gap                       link 1                1.37  us           <= 2     pass
reply_latency                   link 1               93.15  us           <= 40    MISS
write_reply_latency             link 1               93.15  us           <= 34    MISS
write_reply_from_command        link 1             1529.70  us
credit_stall                    link 2              228.92  us           <= 2     MISS
reply_gap                       link 2                1.37  us           <= 2     pass
reply_latency                   link 2               80.53  us           <= 40    MISS
write_reply_latency             link 2               80.53  us           <= 34    MISS
write_reply_from_command        link 2             1467.48  us
credit_stall                    link 3              283.35  us           <= 2     MISS
reply_gap                       link 3                1.37  us           <= 2     pass
reply_latency                   link 3               61.55  us           <= 40    MISS
write_reply_latency             link 3               61.55  us           <= 34    MISS
write_reply_from_command        link 3             1281.55  us
credit_stall                    link 4              115.75  us           <= 2     MISS
reply_gap                       link 4                1.37  us           <= 2     pass
reply_latency                   link 4               75.21  us           <= 40    MISS
write_reply_latency             link 4               75.21  us           <= 34    MISS
write_reply_from_command        link 4             1502.29  us
credit_stall                    link 5              281.57  us           <= 2     MISS
reply_gap                       link 5                1.37  us           <= 2     pass
reply_latency                   link 5               90.21  us           <= 40    MISS
write_reply_latency             link 5               90.21  us           <= 34    MISS
write_reply_from_command        link 5             1463.68  us
credit_stall                    link 6              394.18  us           <= 2     MISS
reply_gap                       link 6                1.37  us           <= 2     pass
reply_latency                   link 6               64.93  us           <= 40    MISS
write_reply_latency             link 6               64.93  us           <= 34    MISS
write_reply_from_command        link 6             1324.37  us
credit_stall                    link 7              266.77  us           <= 2     MISS
reply_gap                       link 7                1.37  us           <= 2     pass
reply_latency                   link 7               77.85  us           <= 40    MISS
write_reply_latency             link 7               77.85  us           <= 34    MISS
write_reply_from_command        link 7             1271.97  us
write_reply_worst               all links            93.15  us
write_reply_worst_from_command  all links          1529.70  us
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
scrub_interval                  scrubber                64  cycles       <= 79    pass
scrub_pass                      scrubber              0.75  s            <= 10    pass

## Variant A load-s1-verilator-stream8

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
rate_share                      link 4 forward      99.99  %            >= 98    pass
rate_share_100us                link 4 forward      99.95  %            >= 98    pass
rate                            link 4 return       190.4  Mb/s
rate_share                      link 4 return      100.00  %            >= 98    pass
rate_share_100us                link 4 return       99.96  %            >= 98    pass
rate                            link 5 forward      190.4  Mb/s
rate_share                      link 5 forward     100.00  %            >= 98    pass
rate_share_100us                link 5 forward      99.95  %            >= 98    pass
rate                            link 5 return       190.4  Mb/s
rate_share                      link 5 return      100.00  %            >= 98    pass
rate_share_100us                link 5 return       99.96  %            >= 98    pass
rate                            link 6 forward      190.5  Mb/s
rate_share                      link 6 forward     100.01  %            >= 98    pass
rate_share_100us                link 6 forward      99.96  %            >= 98    pass
rate                            link 6 return       190.5  Mb/s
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
reply_latency                   link 0               1.97  us           <= 40    pass
write_reply_latency             link 0               0.07  us           <= 34    pass
write_reply_from_command        link 0             101.35  us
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
reply_latency                   link 3               1.92  us           <= 40    pass
write_reply_latency             link 3               0.07  us           <= 34    pass
write_reply_from_command        link 3             109.23  us
credit_stall                    link 4               0.00  us           <= 2     pass
reply_gap                       link 4               0.07  us           <= 2     pass
reply_latency                   link 4               1.97  us           <= 40    pass
reply_latency_raw               link 4               1.96  us
write_reply_latency             link 4               0.07  us           <= 34    pass
write_reply_from_command        link 4              98.41  us
credit_stall                    link 5               0.00  us           <= 2     pass
reply_gap                       link 5               0.07  us           <= 2     pass
reply_latency                   link 5               1.09  us           <= 40    pass
write_reply_latency             link 5               0.07  us           <= 34    pass
write_reply_from_command        link 5             103.10  us
credit_stall                    link 6               0.00  us           <= 2     pass
reply_gap                       link 6               0.07  us           <= 2     pass
reply_latency                   link 6               1.94  us           <= 40    pass
reply_latency_raw               link 6               1.94  us
write_reply_latency             link 6               0.07  us           <= 34    pass
write_reply_from_command        link 6              97.97  us
credit_stall                    link 7               0.00  us           <= 2     pass
reply_gap                       link 7               0.07  us           <= 2     pass
reply_latency                   link 7               1.97  us           <= 40    pass
write_reply_latency             link 7               0.07  us           <= 34    pass
write_reply_from_command        link 7              97.44  us
write_reply_worst               all links            0.58  us
write_reply_worst_from_command  all links          109.23  us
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
| rtl/swb_clkrst.v | 82 | 78 | 95.1 |
| rtl/swb_crc16.v | 5 | 5 | 100.0 |
| rtl/swb_fixq.v | 27 | 25 | 92.6 |
| rtl/swb_host.v | 439 | 411 | 93.6 |
| rtl/swb_host_log.v | 22 | 21 | 95.5 |
| rtl/swb_link.v | 271 | 267 | 98.5 |
| rtl/swb_link_io.v | 52 | 52 | 100.0 |
| rtl/swb_link_rx.v | 80 | 72 | 90.0 |
| rtl/swb_link_tx.v | 53 | 53 | 100.0 |
| rtl/swb_oq.v | 324 | 324 | 100.0 |
| rtl/swb_oq_ram.v | 4 | 4 | 100.0 |
| rtl/swb_pipe.v | 12 | 12 | 100.0 |
| rtl/swb_pipe_data.v | 9 | 9 | 100.0 |
| rtl/swb_port.v | 457 | 440 | 96.3 |
| rtl/swb_remap_policy.v | 213 | 190 | 89.2 |
| rtl/swb_sched.v | 480 | 470 | 97.9 |
| rtl/swb_sched_skid.v | 16 | 16 | 100.0 |
| rtl/swb_scrub.v | 44 | 44 | 100.0 |
| rtl/swb_slot.v | 26 | 26 | 100.0 |
| rtl/swb_spi.v | 97 | 97 | 100.0 |
| rtl/swb_sram.v | 15 | 12 | 80.0 |
| rtl/swb_sram_core.v | 9 | 9 | 100.0 |
| rtl/swb_sram_io.v | 79 | 77 | 97.5 |
| rtl/swb_sram_test.v | 211 | 206 | 97.6 |
| rtl/swb_top.v | 42 | 42 | 100.0 |
| rtl/swb_upset_cross.v | 26 | 24 | 92.3 |

RTL line coverage: 96.45% (3020 of 3131 lines in 27 files), variant A
Compiled without line points (continuous assignments only): rtl/swb_sched_eq.v rtl/swb_secded_dec.v rtl/swb_secded_enc.v
34 of 34 coverage scenarios passed

## Place and route of build/release/90e4931874/out/pnr_A_s1

Variant A, seed 1, full device.

### Utilisation

| Resource | Used | Available | % |
|---|---|---|---|
| TRELLIS_COMB | 63457 | 83640 | 75.9 |
| TRELLIS_FF | 38786 | 83640 | 46.4 |
| TRELLIS_RAMW | 596 | 10455 | 5.7 |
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
| u_clkrst | 20 | 40 | 0 | 29 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 2 |
| u_host | 2970 | 1568 | 92 | 2488 | 0 | 23 | 0 | 0 | 0 | 46 | 0 | 0 |
| u_sched | 7853 | 104 | 1024 | 3566 | 0 | 256 | 0 | 0 | 0 | 512 | 0 | 0 |
| u_sram | 3889 | 516 | 20 | 2017 | 0 | 5 | 72 | 12 | 60 | 10 | 0 | 0 |
| g_slot[0].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].g_link | 8 | 0 | 0 | 36 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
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
| g_slot[0].u_link | 573 | 292 | 0 | 611 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_link | 629 | 292 | 0 | 608 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_link | 572 | 292 | 0 | 602 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_link | 598 | 292 | 0 | 602 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_link | 569 | 294 | 0 | 602 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_link | 561 | 292 | 0 | 601 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_link | 567 | 294 | 0 | 602 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_link | 566 | 294 | 0 | 602 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_link_io | 13 | 24 | 0 | 27 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[1].u_link_io | 13 | 24 | 0 | 27 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[2].u_link_io | 13 | 24 | 0 | 27 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[3].u_link_io | 13 | 24 | 0 | 27 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[4].u_link_io | 13 | 24 | 0 | 27 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[5].u_link_io | 13 | 24 | 0 | 27 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[6].u_link_io | 13 | 24 | 0 | 27 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[7].u_link_io | 13 | 24 | 0 | 27 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[0].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_read_data | 1 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_slot | 3510 | 938 | 156 | 2762 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[1].u_slot | 3464 | 934 | 156 | 2764 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[2].u_slot | 3497 | 930 | 156 | 2770 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[3].u_slot | 3509 | 930 | 156 | 2770 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[4].u_slot | 3515 | 930 | 156 | 2770 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[5].u_slot | 3523 | 930 | 156 | 2771 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[6].u_slot | 3513 | 930 | 156 | 2770 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[7].u_slot | 3507 | 928 | 156 | 2768 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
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
| (top and tool cells) | 63 | 0 | 0 | 52 | 0 | 0 | 74 | 50 | 0 | 0 | 4 | 0 |
| all slots, g_link | 8 | 0 | 0 | 267 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_buffer_events | 64 | 0 | 0 | 128 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_from_sched | 0 | 0 | 0 | 40 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_from_sched_data | 0 | 0 | 0 | 72 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link | 4635 | 2342 | 0 | 4830 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link_io | 104 | 192 | 0 | 216 | 0 | 0 | 0 | 0 | 0 | 0 | 8 | 0 |
| all slots, u_read_data | 1 | 0 | 0 | 1048 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_slot | 28038 | 7450 | 1248 | 22145 | 80 | 312 | 0 | 0 | 0 | 624 | 0 | 0 |
| all slots, u_to_sched | 24 | 0 | 0 | 32 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_to_sched_data | 0 | 0 | 0 | 1856 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| total | 47669 | 12212 | 2384 | 38786 | 96 | 596 | 146 | 62 | 60 | 1192 | 12 | 2 |

### Clocks

| Clock | Target MHz | Fmax MHz | Margin | nextpnr constraint MHz | Result |
|---|---|---|---|---|---|
| $glbnet$clk_core | 90.0 | 104.10 | +15.7% | 90.00 | pass |
| $glbnet$clk_link | 100.0 | 112.13 | +12.1% | 100.00 | pass |
| $glbnet$clk_sram_out | 90.0 | no interior paths | | | - |
| $glbnet$spi_sck$TRELLIS_IO_IN | 20.0 | 80.72 | +303.6% | 20.00 | pass |
| clk_rx[0] | 100.0 | 162.92 | +62.9% | 100.00 | pass |
| clk_rx[1] | 100.0 | 154.13 | +54.1% | 100.00 | pass |
| clk_rx[2] | 100.0 | 176.37 | +76.4% | 100.00 | pass |
| clk_rx[3] | 100.0 | 169.95 | +69.9% | 100.00 | pass |
| clk_rx[4] | 100.0 | 178.83 | +78.8% | 100.00 | pass |
| clk_rx[5] | 100.0 | 167.39 | +67.4% | 100.00 | pass |
| clk_rx[6] | 100.0 | 190.04 | +90.0% | 100.00 | pass |
| clk_rx[7] | 100.0 | 149.57 | +49.6% | 100.00 | pass |
| g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 388.20 | +288.2% | 12.00 | pass |
| g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 410.85 | +310.9% | 12.00 | pass |
| g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 368.46 | +268.5% | 12.00 | pass |
| g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 332.23 | +232.2% | 12.00 | pass |
| g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 336.70 | +236.7% | 12.00 | pass |
| g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 272.63 | +172.6% | 12.00 | pass |
| g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 397.14 | +297.1% | 12.00 | pass |
| g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 367.92 | +267.9% | 12.00 | pass |

### Worst path of each clock

- $glbnet$spi_sck$TRELLIS_IO_IN: 6.19 ns, 3 logic levels, 5.16 ns routing, from `u_host.u_spi.irq_sync_LUT4_D_Z_LUT4_Z_1_D_TRELLIS_FF_Q.Q` to `spi_miso$tr_io$IOL.TXDATA0`
- g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.44 ns, 0 logic levels, 0.96 ns routing, from `g_slot[7].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.CLK` to `g_slot[7].g_link.u_link_io.g_sample.g_double.sample_fall_TRELLIS_FF_Q.CE`
- clk_rx[7]: 3.34 ns, 2 logic levels, 2.59 ns routing, from `g_slot[7].g_link.u_link_io.g_sample.g_double.take_rise_TRELLIS_FF_Q.Q` to `g_slot[7].g_link.u_link.u_rx.d_fall_TRELLIS_FF_Q.M`
- g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.29 ns, 1 logic levels, 0.68 ns routing, from `g_slot[6].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[6].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[6]: 2.63 ns, 2 logic levels, 1.70 ns routing, from `g_slot[6].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_7.Q` to `g_slot[6].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2]: 2.31 ns, 0 logic levels, 1.44 ns routing, from `g_slot[5].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[5].g_link.u_link_io.g_sample.g_double.sample_rise_TRELLIS_FF_Q_1.CE`
- clk_rx[5]: 2.99 ns, 2 logic levels, 2.23 ns routing, from `g_slot[5].g_link.u_link_io.g_sample.g_double.slot_take_TRELLIS_FF_Q.Q` to `g_slot[5].g_link.u_link.u_rx.d_fall_TRELLIS_FF_Q.M`
- g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.68 ns, 1 logic levels, 0.91 ns routing, from `g_slot[4].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[4].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[4]: 2.80 ns, 2 logic levels, 1.86 ns routing, from `g_slot[4].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_3.Q` to `g_slot[4].g_link.u_link.u_rx_fifo.mem.0.0.DIA11`
- g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.74 ns, 1 logic levels, 0.93 ns routing, from `g_slot[3].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[3].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[3]: 2.94 ns, 2 logic levels, 2.01 ns routing, from `g_slot[3].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_8.Q` to `g_slot[3].g_link.u_link.u_rx_fifo.mem.0.0.DIA10`
- g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.36 ns, 0 logic levels, 0.81 ns routing, from `g_slot[2].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.CLK` to `g_slot[2].g_link.u_link_io.g_sample.g_double.sample_fall_TRELLIS_FF_Q_1.CE`
- clk_rx[2]: 2.84 ns, 2 logic levels, 1.90 ns routing, from `g_slot[2].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_4.Q` to `g_slot[2].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.31 ns, 0 logic levels, 0.82 ns routing, from `g_slot[1].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.CLK` to `g_slot[1].g_link.u_link_io.g_sample.g_double.sample_fall_TRELLIS_FF_Q_1.CE`
- clk_rx[1]: 3.24 ns, 2 logic levels, 2.49 ns routing, from `g_slot[1].g_link.u_link_io.g_sample.g_double.slot_take_TRELLIS_FF_Q.Q` to `g_slot[1].g_link.u_link.u_rx.d_fall_TRELLIS_FF_Q.M`
- g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.65 ns, 1 logic levels, 0.71 ns routing, from `g_slot[0].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[0].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[0]: 3.07 ns, 2 logic levels, 2.31 ns routing, from `g_slot[0].g_link.u_link_io.g_sample.g_double.slot_take_TRELLIS_FF_Q.Q` to `g_slot[0].g_link.u_link.u_rx.d_fall_TRELLIS_FF_Q.M`
- $glbnet$clk_link: 8.92 ns, 11 logic levels, 6.40 ns routing, from `g_slot[2].g_link.u_link.u_tx_fifo.rd_data_TRELLIS_FF_Q_7.Q` to `g_slot[2].g_link.u_link.u_tx_upsets.uncorrectable_q_TRELLIS_FF_Q.DI`
- $glbnet$clk_core: 9.61 ns, 10 logic levels, 7.41 ns routing, from `u_sram.u_test.test_fail_dq_TRELLIS_FF_Q_19.Q` to `u_sram.u_test.test_fail_addr_TRELLIS_FF_Q_5.CE`

### Hold

nextpnr reports no hold violation. It checks hold inside each clock and between clocks that share a driver, and prints the section only when it finds one.

### Paths between clocks

| From | To | Max delay ns |
|---|---|---|
| <async> | posedge $glbnet$clk_core | 6.12 |
| <async> | posedge $glbnet$clk_link | 3.89 |
| <async> | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 5.35 |
| <async> | negedge $glbnet$spi_sck$TRELLIS_IO_IN | 4.14 |
| <async> | posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.64 |
| <async> | negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.83 |
| <async> | posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.88 |
| <async> | negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.86 |
| <async> | posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.09 |
| <async> | negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.09 |
| <async> | posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.72 |
| <async> | negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.56 |
| <async> | posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.59 |
| <async> | negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.81 |
| <async> | posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.88 |
| <async> | negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.04 |
| <async> | posedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.14 |
| <async> | negedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.09 |
| <async> | posedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.72 |
| <async> | negedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.05 |
| posedge $glbnet$clk_core | <async> | 5.60 |
| posedge $glbnet$clk_core | posedge $glbnet$clk_link | 1.91 |
| posedge $glbnet$clk_core | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 1.72 |
| posedge $glbnet$clk_core | posedge clk_rx[0] | 1.17 |
| posedge $glbnet$clk_core | posedge clk_rx[1] | 1.68 |
| posedge $glbnet$clk_core | posedge clk_rx[2] | 1.11 |
| posedge $glbnet$clk_core | posedge clk_rx[3] | 1.39 |
| posedge $glbnet$clk_core | posedge clk_rx[4] | 1.33 |
| posedge $glbnet$clk_core | posedge clk_rx[5] | 1.13 |
| posedge $glbnet$clk_core | posedge clk_rx[6] | 1.18 |
| posedge $glbnet$clk_core | posedge clk_rx[7] | 1.19 |
| posedge $glbnet$clk_link | posedge $glbnet$clk_core | 1.71 |
| posedge $glbnet$clk_link | posedge clk_rx[0] | 1.37 |
| posedge $glbnet$clk_link | posedge clk_rx[1] | 2.08 |
| posedge $glbnet$clk_link | posedge clk_rx[2] | 1.40 |
| posedge $glbnet$clk_link | posedge clk_rx[3] | 2.04 |
| posedge $glbnet$clk_link | posedge clk_rx[4] | 1.34 |
| posedge $glbnet$clk_link | posedge clk_rx[5] | 1.66 |
| posedge $glbnet$clk_link | posedge clk_rx[6] | 2.08 |
| posedge $glbnet$clk_link | posedge clk_rx[7] | 1.65 |
| posedge $glbnet$clk_link | posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.30 |
| posedge $glbnet$clk_link | negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.12 |
| posedge $glbnet$clk_link | posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.39 |
| posedge $glbnet$clk_link | negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.41 |
| posedge $glbnet$clk_link | posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.40 |
| posedge $glbnet$clk_link | negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.12 |
| posedge $glbnet$clk_link | posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.14 |
| posedge $glbnet$clk_link | negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.59 |
| posedge $glbnet$clk_link | posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.12 |
| posedge $glbnet$clk_link | negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.38 |
| posedge $glbnet$clk_link | posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.16 |
| posedge $glbnet$clk_link | negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.42 |
| posedge $glbnet$clk_link | posedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.14 |
| posedge $glbnet$clk_link | negedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.12 |
| posedge $glbnet$clk_link | posedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.15 |
| posedge $glbnet$clk_link | negedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.37 |
| posedge $glbnet$spi_sck$TRELLIS_IO_IN | posedge $glbnet$clk_core | 1.89 |
| posedge clk_rx[0] | posedge $glbnet$clk_core | 1.15 |
| posedge clk_rx[0] | posedge $glbnet$clk_link | 1.20 |
| negedge clk_rx[0] | posedge $glbnet$clk_link | 0.94 |
| posedge clk_rx[1] | posedge $glbnet$clk_core | 1.17 |
| posedge clk_rx[1] | posedge $glbnet$clk_link | 1.90 |
| negedge clk_rx[1] | posedge $glbnet$clk_link | 0.77 |
| posedge clk_rx[2] | posedge $glbnet$clk_core | 1.12 |
| posedge clk_rx[2] | posedge $glbnet$clk_link | 1.51 |
| negedge clk_rx[2] | posedge $glbnet$clk_link | 0.77 |
| posedge clk_rx[3] | posedge $glbnet$clk_core | 1.17 |
| posedge clk_rx[3] | posedge $glbnet$clk_link | 1.66 |
| negedge clk_rx[3] | posedge $glbnet$clk_link | 1.16 |
| posedge clk_rx[4] | posedge $glbnet$clk_core | 1.35 |
| posedge clk_rx[4] | posedge $glbnet$clk_link | 1.20 |
| negedge clk_rx[4] | posedge $glbnet$clk_link | 0.76 |
| posedge clk_rx[5] | posedge $glbnet$clk_core | 1.24 |
| posedge clk_rx[5] | posedge $glbnet$clk_link | 1.25 |
| negedge clk_rx[5] | posedge $glbnet$clk_link | 0.94 |
| posedge clk_rx[6] | posedge $glbnet$clk_core | 1.10 |
| posedge clk_rx[6] | posedge $glbnet$clk_link | 1.82 |
| negedge clk_rx[6] | posedge $glbnet$clk_link | 0.78 |
| posedge clk_rx[7] | posedge $glbnet$clk_core | 0.93 |
| posedge clk_rx[7] | posedge $glbnet$clk_link | 1.17 |
| negedge clk_rx[7] | posedge $glbnet$clk_link | 0.91 |
| posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[0] | 0.92 |
| negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[0] | 1.16 |
| posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[1] | 0.92 |
| negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[1] | 1.17 |
| posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[2] | 1.10 |
| negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[2] | 1.19 |
| posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[3] | 0.92 |
| negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[3] | 1.12 |
| posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[4] | 1.11 |
| negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[4] | 1.33 |
| posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[5] | 1.19 |
| negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[5] | 1.39 |
| posedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[6] | 1.12 |
| negedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[6] | 1.16 |
| posedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[7] | 0.91 |
| negedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[7] | 0.91 |

Result: pass, every clock meets its target and no hold violation is reported.

## Place and route of build/release/90e4931874/out/pnr_A_s2

Variant A, seed 2, full device.

### Utilisation

| Resource | Used | Available | % |
|---|---|---|---|
| TRELLIS_COMB | 63457 | 83640 | 75.9 |
| TRELLIS_FF | 38786 | 83640 | 46.4 |
| TRELLIS_RAMW | 596 | 10455 | 5.7 |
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
| u_clkrst | 20 | 40 | 0 | 29 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 2 |
| u_host | 2970 | 1568 | 92 | 2488 | 0 | 23 | 0 | 0 | 0 | 46 | 0 | 0 |
| u_sched | 7853 | 104 | 1024 | 3566 | 0 | 256 | 0 | 0 | 0 | 512 | 0 | 0 |
| u_sram | 3889 | 516 | 20 | 2017 | 0 | 5 | 72 | 12 | 60 | 10 | 0 | 0 |
| g_slot[0].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].g_link | 8 | 0 | 0 | 36 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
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
| g_slot[0].u_link | 573 | 292 | 0 | 611 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_link | 629 | 292 | 0 | 608 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_link | 572 | 292 | 0 | 602 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_link | 598 | 292 | 0 | 602 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_link | 569 | 294 | 0 | 602 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_link | 561 | 292 | 0 | 601 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_link | 567 | 294 | 0 | 602 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_link | 566 | 294 | 0 | 602 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_link_io | 13 | 24 | 0 | 27 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[1].u_link_io | 13 | 24 | 0 | 27 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[2].u_link_io | 13 | 24 | 0 | 27 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[3].u_link_io | 13 | 24 | 0 | 27 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[4].u_link_io | 13 | 24 | 0 | 27 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[5].u_link_io | 13 | 24 | 0 | 27 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[6].u_link_io | 13 | 24 | 0 | 27 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[7].u_link_io | 13 | 24 | 0 | 27 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[0].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_read_data | 1 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_slot | 3510 | 938 | 156 | 2762 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[1].u_slot | 3464 | 934 | 156 | 2764 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[2].u_slot | 3497 | 930 | 156 | 2770 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[3].u_slot | 3509 | 930 | 156 | 2770 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[4].u_slot | 3515 | 930 | 156 | 2770 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[5].u_slot | 3523 | 930 | 156 | 2771 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[6].u_slot | 3513 | 930 | 156 | 2770 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[7].u_slot | 3507 | 928 | 156 | 2768 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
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
| (top and tool cells) | 63 | 0 | 0 | 52 | 0 | 0 | 74 | 50 | 0 | 0 | 4 | 0 |
| all slots, g_link | 8 | 0 | 0 | 267 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_buffer_events | 64 | 0 | 0 | 128 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_from_sched | 0 | 0 | 0 | 40 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_from_sched_data | 0 | 0 | 0 | 72 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link | 4635 | 2342 | 0 | 4830 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link_io | 104 | 192 | 0 | 216 | 0 | 0 | 0 | 0 | 0 | 0 | 8 | 0 |
| all slots, u_read_data | 1 | 0 | 0 | 1048 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_slot | 28038 | 7450 | 1248 | 22145 | 80 | 312 | 0 | 0 | 0 | 624 | 0 | 0 |
| all slots, u_to_sched | 24 | 0 | 0 | 32 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_to_sched_data | 0 | 0 | 0 | 1856 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| total | 47669 | 12212 | 2384 | 38786 | 96 | 596 | 146 | 62 | 60 | 1192 | 12 | 2 |

### Clocks

| Clock | Target MHz | Fmax MHz | Margin | nextpnr constraint MHz | Result |
|---|---|---|---|---|---|
| $glbnet$clk_core | 90.0 | 101.80 | +13.1% | 90.00 | pass |
| $glbnet$clk_link | 100.0 | 116.48 | +16.5% | 100.00 | pass |
| $glbnet$clk_sram_out | 90.0 | no interior paths | | | - |
| $glbnet$spi_sck$TRELLIS_IO_IN | 20.0 | 81.04 | +305.2% | 20.00 | pass |
| clk_rx[0] | 100.0 | 169.55 | +69.5% | 100.00 | pass |
| clk_rx[1] | 100.0 | 140.57 | +40.6% | 100.00 | pass |
| clk_rx[2] | 100.0 | 168.01 | +68.0% | 100.00 | pass |
| clk_rx[3] | 100.0 | 173.01 | +73.0% | 100.00 | pass |
| clk_rx[4] | 100.0 | 167.39 | +67.4% | 100.00 | pass |
| clk_rx[5] | 100.0 | 163.67 | +63.7% | 100.00 | pass |
| clk_rx[6] | 100.0 | 184.03 | +84.0% | 100.00 | pass |
| clk_rx[7] | 100.0 | 177.68 | +77.7% | 100.00 | pass |
| g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 318.07 | +218.1% | 12.00 | pass |
| g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 352.61 | +252.6% | 12.00 | pass |
| g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 394.01 | +294.0% | 12.00 | pass |
| g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 471.70 | +371.7% | 12.00 | pass |
| g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 468.60 | +368.6% | 12.00 | pass |
| g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 311.72 | +211.7% | 12.00 | pass |
| g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 408.16 | +308.2% | 12.00 | pass |
| g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 343.64 | +243.6% | 12.00 | pass |

### Worst path of each clock

- $glbnet$spi_sck$TRELLIS_IO_IN: 6.17 ns, 3 logic levels, 5.13 ns routing, from `u_host.u_spi.irq_sync_LUT4_D_Z_LUT4_Z_1_D_TRELLIS_FF_Q.Q` to `spi_miso$tr_io$IOL.TXDATA0`
- g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.56 ns, 1 logic levels, 0.88 ns routing, from `g_slot[7].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[7].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[7]: 2.81 ns, 2 logic levels, 2.06 ns routing, from `g_slot[7].g_link.u_link_io.g_sample.g_double.take_rise_TRELLIS_FF_Q.Q` to `g_slot[7].g_link.u_link.u_rx.d_fall_TRELLIS_FF_Q.M`
- g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.23 ns, 0 logic levels, 0.58 ns routing, from `g_slot[6].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[6].g_link.u_link_io.g_sample.g_double.sample_rise_TRELLIS_FF_Q_1.CE`
- clk_rx[6]: 2.72 ns, 2 logic levels, 1.78 ns routing, from `g_slot[6].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_4.Q` to `g_slot[6].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.97 ns, 1 logic levels, 1.03 ns routing, from `g_slot[5].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[5].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[5]: 3.06 ns, 2 logic levels, 2.30 ns routing, from `g_slot[5].g_link.u_link_io.g_sample.g_double.slot_take_TRELLIS_FF_Q.Q` to `g_slot[5].g_link.u_link.u_rx.d_fall_TRELLIS_FF_Q.M`
- g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2]: 0.88 ns, 1 logic levels, 0.49 ns routing, from `g_slot[4].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[4].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[4]: 2.99 ns, 2 logic levels, 2.05 ns routing, from `g_slot[4].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q.Q` to `g_slot[4].g_link.u_link.u_rx_fifo.mem.0.0.DIA11`
- g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2]: 0.86 ns, 1 logic levels, 0.49 ns routing, from `g_slot[3].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[3].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[3]: 2.89 ns, 2 logic levels, 1.96 ns routing, from `g_slot[3].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_4.Q` to `g_slot[3].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.34 ns, 1 logic levels, 0.69 ns routing, from `g_slot[2].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[2].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[2]: 2.98 ns, 2 logic levels, 2.04 ns routing, from `g_slot[2].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_8.Q` to `g_slot[2].g_link.u_link.u_rx_fifo.mem.0.0.DIA13`
- g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.40 ns, 0 logic levels, 1.02 ns routing, from `g_slot[1].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.CLK` to `g_slot[1].g_link.u_link_io.g_sample.g_double.sample_fall_TRELLIS_FF_Q_1.CE`
- clk_rx[1]: 3.56 ns, 2 logic levels, 2.80 ns routing, from `g_slot[1].g_link.u_link_io.g_sample.g_double.slot_take_TRELLIS_FF_Q.Q` to `g_slot[1].g_link.u_link.u_rx.d_fall_TRELLIS_FF_Q.M`
- g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.60 ns, 1 logic levels, 1.00 ns routing, from `g_slot[0].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[0].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[0]: 2.95 ns, 2 logic levels, 2.02 ns routing, from `g_slot[0].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_8.Q` to `g_slot[0].g_link.u_link.u_rx_fifo.mem.0.0.DIA11`
- $glbnet$clk_link: 8.59 ns, 9 logic levels, 6.57 ns routing, from `g_slot[5].g_link.u_link.rx_count_TRELLIS_FF_Q_10.Q` to `g_slot[5].g_link.u_link.rx_reset_TRELLIS_FF_Q.CE`
- $glbnet$clk_core: 9.82 ns, 10 logic levels, 7.63 ns routing, from `u_sram.u_test.test_fail_dq_TRELLIS_FF_Q_19.Q` to `u_sram.u_test.test_fail_addr_TRELLIS_FF_Q_2.CE`

### Hold

nextpnr reports no hold violation. It checks hold inside each clock and between clocks that share a driver, and prints the section only when it finds one.

### Paths between clocks

| From | To | Max delay ns |
|---|---|---|
| <async> | posedge $glbnet$clk_core | 5.23 |
| <async> | posedge $glbnet$clk_link | 4.31 |
| <async> | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 5.62 |
| <async> | negedge $glbnet$spi_sck$TRELLIS_IO_IN | 4.65 |
| <async> | posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.64 |
| <async> | negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.83 |
| <async> | posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.88 |
| <async> | negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.86 |
| <async> | posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.09 |
| <async> | negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.09 |
| <async> | posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.72 |
| <async> | negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.56 |
| <async> | posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.59 |
| <async> | negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.81 |
| <async> | posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.88 |
| <async> | negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.04 |
| <async> | posedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.14 |
| <async> | negedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.09 |
| <async> | posedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.72 |
| <async> | negedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.05 |
| posedge $glbnet$clk_core | <async> | 6.04 |
| posedge $glbnet$clk_core | posedge $glbnet$clk_link | 1.71 |
| posedge $glbnet$clk_core | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 1.96 |
| posedge $glbnet$clk_core | posedge clk_rx[0] | 1.12 |
| posedge $glbnet$clk_core | posedge clk_rx[1] | 1.39 |
| posedge $glbnet$clk_core | posedge clk_rx[2] | 1.33 |
| posedge $glbnet$clk_core | posedge clk_rx[3] | 1.32 |
| posedge $glbnet$clk_core | posedge clk_rx[4] | 1.30 |
| posedge $glbnet$clk_core | posedge clk_rx[5] | 1.13 |
| posedge $glbnet$clk_core | posedge clk_rx[6] | 1.13 |
| posedge $glbnet$clk_core | posedge clk_rx[7] | 1.10 |
| posedge $glbnet$clk_link | posedge $glbnet$clk_core | 1.67 |
| posedge $glbnet$clk_link | posedge clk_rx[0] | 1.46 |
| posedge $glbnet$clk_link | posedge clk_rx[1] | 1.61 |
| posedge $glbnet$clk_link | posedge clk_rx[2] | 1.91 |
| posedge $glbnet$clk_link | posedge clk_rx[3] | 1.43 |
| posedge $glbnet$clk_link | posedge clk_rx[4] | 1.39 |
| posedge $glbnet$clk_link | posedge clk_rx[5] | 1.83 |
| posedge $glbnet$clk_link | posedge clk_rx[6] | 1.59 |
| posedge $glbnet$clk_link | posedge clk_rx[7] | 1.17 |
| posedge $glbnet$clk_link | posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.38 |
| posedge $glbnet$clk_link | negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.16 |
| posedge $glbnet$clk_link | posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.13 |
| posedge $glbnet$clk_link | negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.19 |
| posedge $glbnet$clk_link | posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.14 |
| posedge $glbnet$clk_link | negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.15 |
| posedge $glbnet$clk_link | posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.33 |
| posedge $glbnet$clk_link | negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.32 |
| posedge $glbnet$clk_link | posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.32 |
| posedge $glbnet$clk_link | negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.12 |
| posedge $glbnet$clk_link | posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.15 |
| posedge $glbnet$clk_link | negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.44 |
| posedge $glbnet$clk_link | posedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.12 |
| posedge $glbnet$clk_link | negedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.15 |
| posedge $glbnet$clk_link | posedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.35 |
| posedge $glbnet$clk_link | negedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.39 |
| posedge $glbnet$spi_sck$TRELLIS_IO_IN | posedge $glbnet$clk_core | 1.38 |
| posedge clk_rx[0] | posedge $glbnet$clk_core | 1.16 |
| posedge clk_rx[0] | posedge $glbnet$clk_link | 1.18 |
| negedge clk_rx[0] | posedge $glbnet$clk_link | 0.94 |
| posedge clk_rx[1] | posedge $glbnet$clk_core | 1.11 |
| posedge clk_rx[1] | posedge $glbnet$clk_link | 1.69 |
| negedge clk_rx[1] | posedge $glbnet$clk_link | 1.19 |
| posedge clk_rx[2] | posedge $glbnet$clk_core | 1.19 |
| posedge clk_rx[2] | posedge $glbnet$clk_link | 2.10 |
| negedge clk_rx[2] | posedge $glbnet$clk_link | 0.94 |
| posedge clk_rx[3] | posedge $glbnet$clk_core | 1.12 |
| posedge clk_rx[3] | posedge $glbnet$clk_link | 1.42 |
| negedge clk_rx[3] | posedge $glbnet$clk_link | 0.77 |
| posedge clk_rx[4] | posedge $glbnet$clk_core | 1.10 |
| posedge clk_rx[4] | posedge $glbnet$clk_link | 1.20 |
| negedge clk_rx[4] | posedge $glbnet$clk_link | 0.96 |
| posedge clk_rx[5] | posedge $glbnet$clk_core | 1.12 |
| posedge clk_rx[5] | posedge $glbnet$clk_link | 1.89 |
| negedge clk_rx[5] | posedge $glbnet$clk_link | 0.91 |
| posedge clk_rx[6] | posedge $glbnet$clk_core | 0.95 |
| posedge clk_rx[6] | posedge $glbnet$clk_link | 1.65 |
| negedge clk_rx[6] | posedge $glbnet$clk_link | 1.01 |
| posedge clk_rx[7] | posedge $glbnet$clk_core | 0.96 |
| posedge clk_rx[7] | posedge $glbnet$clk_link | 1.23 |
| negedge clk_rx[7] | posedge $glbnet$clk_link | 0.91 |
| posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[0] | 0.77 |
| negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[0] | 0.97 |
| posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[1] | 0.94 |
| negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[1] | 1.18 |
| posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[2] | 1.11 |
| negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[2] | 0.92 |
| posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[3] | 0.92 |
| negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[3] | 0.91 |
| posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[4] | 1.10 |
| negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[4] | 1.12 |
| posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[5] | 1.00 |
| negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[5] | 1.24 |
| posedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[6] | 1.02 |
| negedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[6] | 1.12 |
| posedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[7] | 1.12 |
| negedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[7] | 1.12 |

Result: pass, every clock meets its target and no hold violation is reported.

## Place and route of build/release/90e4931874/out/pnr_A_s3

Variant A, seed 3, full device.

### Utilisation

| Resource | Used | Available | % |
|---|---|---|---|
| TRELLIS_COMB | 63457 | 83640 | 75.9 |
| TRELLIS_FF | 38786 | 83640 | 46.4 |
| TRELLIS_RAMW | 596 | 10455 | 5.7 |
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
| u_clkrst | 20 | 40 | 0 | 29 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 2 |
| u_host | 2970 | 1568 | 92 | 2488 | 0 | 23 | 0 | 0 | 0 | 46 | 0 | 0 |
| u_sched | 7853 | 104 | 1024 | 3566 | 0 | 256 | 0 | 0 | 0 | 512 | 0 | 0 |
| u_sram | 3889 | 516 | 20 | 2017 | 0 | 5 | 72 | 12 | 60 | 10 | 0 | 0 |
| g_slot[0].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].g_link | 8 | 0 | 0 | 36 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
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
| g_slot[0].u_link | 573 | 292 | 0 | 611 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_link | 629 | 292 | 0 | 608 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_link | 572 | 292 | 0 | 602 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_link | 598 | 292 | 0 | 602 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_link | 569 | 294 | 0 | 602 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_link | 561 | 292 | 0 | 601 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_link | 567 | 294 | 0 | 602 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_link | 566 | 294 | 0 | 602 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_link_io | 13 | 24 | 0 | 27 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[1].u_link_io | 13 | 24 | 0 | 27 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[2].u_link_io | 13 | 24 | 0 | 27 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[3].u_link_io | 13 | 24 | 0 | 27 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[4].u_link_io | 13 | 24 | 0 | 27 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[5].u_link_io | 13 | 24 | 0 | 27 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[6].u_link_io | 13 | 24 | 0 | 27 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[7].u_link_io | 13 | 24 | 0 | 27 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[0].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_read_data | 1 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_slot | 3510 | 938 | 156 | 2762 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[1].u_slot | 3464 | 934 | 156 | 2764 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[2].u_slot | 3497 | 930 | 156 | 2770 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[3].u_slot | 3509 | 930 | 156 | 2770 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[4].u_slot | 3515 | 930 | 156 | 2770 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[5].u_slot | 3523 | 930 | 156 | 2771 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[6].u_slot | 3513 | 930 | 156 | 2770 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[7].u_slot | 3507 | 928 | 156 | 2768 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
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
| (top and tool cells) | 63 | 0 | 0 | 52 | 0 | 0 | 74 | 50 | 0 | 0 | 4 | 0 |
| all slots, g_link | 8 | 0 | 0 | 267 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_buffer_events | 64 | 0 | 0 | 128 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_from_sched | 0 | 0 | 0 | 40 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_from_sched_data | 0 | 0 | 0 | 72 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link | 4635 | 2342 | 0 | 4830 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link_io | 104 | 192 | 0 | 216 | 0 | 0 | 0 | 0 | 0 | 0 | 8 | 0 |
| all slots, u_read_data | 1 | 0 | 0 | 1048 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_slot | 28038 | 7450 | 1248 | 22145 | 80 | 312 | 0 | 0 | 0 | 624 | 0 | 0 |
| all slots, u_to_sched | 24 | 0 | 0 | 32 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_to_sched_data | 0 | 0 | 0 | 1856 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| total | 47669 | 12212 | 2384 | 38786 | 96 | 596 | 146 | 62 | 60 | 1192 | 12 | 2 |

### Clocks

| Clock | Target MHz | Fmax MHz | Margin | nextpnr constraint MHz | Result |
|---|---|---|---|---|---|
| $glbnet$clk_core | 90.0 | 100.88 | +12.1% | 90.00 | pass |
| $glbnet$clk_link | 100.0 | 109.17 | +9.2% | 100.00 | pass |
| $glbnet$clk_sram_out | 90.0 | no interior paths | | | - |
| $glbnet$spi_sck$TRELLIS_IO_IN | 20.0 | 75.70 | +278.5% | 20.00 | pass |
| clk_rx[0] | 100.0 | 166.06 | +66.1% | 100.00 | pass |
| clk_rx[1] | 100.0 | 155.28 | +55.3% | 100.00 | pass |
| clk_rx[2] | 100.0 | 167.95 | +68.0% | 100.00 | pass |
| clk_rx[3] | 100.0 | 182.55 | +82.6% | 100.00 | pass |
| clk_rx[4] | 100.0 | 162.92 | +62.9% | 100.00 | pass |
| clk_rx[5] | 100.0 | 169.32 | +69.3% | 100.00 | pass |
| clk_rx[6] | 100.0 | 173.31 | +73.3% | 100.00 | pass |
| clk_rx[7] | 100.0 | 166.00 | +66.0% | 100.00 | pass |
| g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 397.46 | +297.5% | 12.00 | pass |
| g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 418.41 | +318.4% | 12.00 | pass |
| g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 462.96 | +363.0% | 12.00 | pass |
| g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 469.92 | +369.9% | 12.00 | pass |
| g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 402.25 | +302.2% | 12.00 | pass |
| g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 383.44 | +283.4% | 12.00 | pass |
| g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 400.32 | +300.3% | 12.00 | pass |
| g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 221.04 | +121.0% | 12.00 | pass |

### Worst path of each clock

- $glbnet$spi_sck$TRELLIS_IO_IN: 6.60 ns, 3 logic levels, 5.57 ns routing, from `u_host.u_spi.irq_sync_LUT4_D_Z_LUT4_Z_1_D_TRELLIS_FF_Q.Q` to `spi_miso$tr_io$IOL.TXDATA0`
- g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[2]: 2.82 ns, 1 logic levels, 1.69 ns routing, from `g_slot[7].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[7].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[7]: 3.01 ns, 2 logic levels, 2.08 ns routing, from `g_slot[7].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_6.Q` to `g_slot[7].g_link.u_link.u_rx_fifo.mem.0.0.DIA10`
- g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.47 ns, 1 logic levels, 0.67 ns routing, from `g_slot[6].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[6].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[6]: 2.89 ns, 2 logic levels, 1.95 ns routing, from `g_slot[6].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_4.Q` to `g_slot[6].g_link.u_link.u_rx_fifo.mem.0.0.DIA10`
- g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.53 ns, 1 logic levels, 0.73 ns routing, from `g_slot[5].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[5].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[5]: 2.95 ns, 2 logic levels, 2.02 ns routing, from `g_slot[5].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_8.Q` to `g_slot[5].g_link.u_link.u_rx_fifo.mem.0.0.DIA13`
- g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.36 ns, 1 logic levels, 0.67 ns routing, from `g_slot[4].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[4].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[4]: 3.07 ns, 2 logic levels, 2.13 ns routing, from `g_slot[4].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_4.Q` to `g_slot[4].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2]: 0.90 ns, 0 logic levels, 0.57 ns routing, from `g_slot[3].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[3].g_link.u_link_io.g_sample.g_double.sample_rise_TRELLIS_FF_Q_1.CE`
- clk_rx[3]: 2.74 ns, 2 logic levels, 1.81 ns routing, from `g_slot[3].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q.Q` to `g_slot[3].g_link.u_link.u_rx_fifo.mem.0.0.DIA12`
- g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.18 ns, 0 logic levels, 0.59 ns routing, from `g_slot[2].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[2].g_link.u_link_io.g_sample.g_double.sample_rise_TRELLIS_FF_Q_1.CE`
- clk_rx[2]: 2.98 ns, 2 logic levels, 2.04 ns routing, from `g_slot[2].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_4.Q` to `g_slot[2].g_link.u_link.u_rx_fifo.mem.0.0.DIA13`
- g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.28 ns, 0 logic levels, 0.80 ns routing, from `g_slot[1].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.CLK` to `g_slot[1].g_link.u_link_io.g_sample.g_double.sample_fall_TRELLIS_FF_Q_1.CE`
- clk_rx[1]: 3.22 ns, 2 logic levels, 2.29 ns routing, from `g_slot[1].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_5.Q` to `g_slot[1].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.58 ns, 1 logic levels, 0.68 ns routing, from `g_slot[0].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[0].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[0]: 3.01 ns, 2 logic levels, 2.08 ns routing, from `g_slot[0].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_2.Q` to `g_slot[0].g_link.u_link.u_rx_fifo.mem.0.0.DIA10`
- $glbnet$clk_link: 9.16 ns, 16 logic levels, 6.35 ns routing, from `g_slot[6].g_link.u_link.quiet_TRELLIS_FF_Q.Q` to `g_slot[6].g_link.u_link.rx_reset_TRELLIS_FF_Q.CE`
- $glbnet$clk_core: 9.91 ns, 6 logic levels, 8.44 ns routing, from `u_host.access_addr_TRELLIS_FF_Q_3.Q` to `u_host.link_value_q_TRELLIS_FF_Q_9.DI`

### Hold

nextpnr reports no hold violation. It checks hold inside each clock and between clocks that share a driver, and prints the section only when it finds one.

### Paths between clocks

| From | To | Max delay ns |
|---|---|---|
| <async> | posedge $glbnet$clk_core | 5.76 |
| <async> | posedge $glbnet$clk_link | 3.75 |
| <async> | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 5.29 |
| <async> | negedge $glbnet$spi_sck$TRELLIS_IO_IN | 4.68 |
| <async> | posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.64 |
| <async> | negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.83 |
| <async> | posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.88 |
| <async> | negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.86 |
| <async> | posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.09 |
| <async> | negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.09 |
| <async> | posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.72 |
| <async> | negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.56 |
| <async> | posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.59 |
| <async> | negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.81 |
| <async> | posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.88 |
| <async> | negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.04 |
| <async> | posedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.14 |
| <async> | negedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.09 |
| <async> | posedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.72 |
| <async> | negedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.05 |
| posedge $glbnet$clk_core | <async> | 5.47 |
| posedge $glbnet$clk_core | posedge $glbnet$clk_link | 1.86 |
| posedge $glbnet$clk_core | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 1.55 |
| posedge $glbnet$clk_core | posedge clk_rx[0] | 0.97 |
| posedge $glbnet$clk_core | posedge clk_rx[1] | 1.88 |
| posedge $glbnet$clk_core | posedge clk_rx[2] | 1.36 |
| posedge $glbnet$clk_core | posedge clk_rx[3] | 1.13 |
| posedge $glbnet$clk_core | posedge clk_rx[4] | 1.14 |
| posedge $glbnet$clk_core | posedge clk_rx[5] | 1.13 |
| posedge $glbnet$clk_core | posedge clk_rx[6] | 1.16 |
| posedge $glbnet$clk_core | posedge clk_rx[7] | 1.25 |
| posedge $glbnet$clk_link | posedge $glbnet$clk_core | 1.63 |
| posedge $glbnet$clk_link | posedge clk_rx[0] | 1.40 |
| posedge $glbnet$clk_link | posedge clk_rx[1] | 1.62 |
| posedge $glbnet$clk_link | posedge clk_rx[2] | 1.61 |
| posedge $glbnet$clk_link | posedge clk_rx[3] | 1.63 |
| posedge $glbnet$clk_link | posedge clk_rx[4] | 1.28 |
| posedge $glbnet$clk_link | posedge clk_rx[5] | 1.41 |
| posedge $glbnet$clk_link | posedge clk_rx[6] | 1.87 |
| posedge $glbnet$clk_link | posedge clk_rx[7] | 1.27 |
| posedge $glbnet$clk_link | posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.14 |
| posedge $glbnet$clk_link | negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.34 |
| posedge $glbnet$clk_link | posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.40 |
| posedge $glbnet$clk_link | negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.61 |
| posedge $glbnet$clk_link | posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.15 |
| posedge $glbnet$clk_link | negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.12 |
| posedge $glbnet$clk_link | posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.15 |
| posedge $glbnet$clk_link | negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.13 |
| posedge $glbnet$clk_link | posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.12 |
| posedge $glbnet$clk_link | negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.14 |
| posedge $glbnet$clk_link | posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.27 |
| posedge $glbnet$clk_link | negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.44 |
| posedge $glbnet$clk_link | posedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.14 |
| posedge $glbnet$clk_link | negedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.13 |
| posedge $glbnet$clk_link | posedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.13 |
| posedge $glbnet$clk_link | negedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.97 |
| posedge $glbnet$spi_sck$TRELLIS_IO_IN | posedge $glbnet$clk_core | 2.10 |
| posedge clk_rx[0] | posedge $glbnet$clk_core | 1.14 |
| posedge clk_rx[0] | posedge $glbnet$clk_link | 1.33 |
| negedge clk_rx[0] | posedge $glbnet$clk_link | 0.91 |
| posedge clk_rx[1] | posedge $glbnet$clk_core | 1.17 |
| posedge clk_rx[1] | posedge $glbnet$clk_link | 1.70 |
| negedge clk_rx[1] | posedge $glbnet$clk_link | 1.39 |
| posedge clk_rx[2] | posedge $glbnet$clk_core | 1.21 |
| posedge clk_rx[2] | posedge $glbnet$clk_link | 1.85 |
| negedge clk_rx[2] | posedge $glbnet$clk_link | 0.97 |
| posedge clk_rx[3] | posedge $glbnet$clk_core | 1.14 |
| posedge clk_rx[3] | posedge $glbnet$clk_link | 1.40 |
| negedge clk_rx[3] | posedge $glbnet$clk_link | 0.97 |
| posedge clk_rx[4] | posedge $glbnet$clk_core | 1.15 |
| posedge clk_rx[4] | posedge $glbnet$clk_link | 1.34 |
| negedge clk_rx[4] | posedge $glbnet$clk_link | 0.91 |
| posedge clk_rx[5] | posedge $glbnet$clk_core | 1.14 |
| posedge clk_rx[5] | posedge $glbnet$clk_link | 1.66 |
| negedge clk_rx[5] | posedge $glbnet$clk_link | 0.97 |
| posedge clk_rx[6] | posedge $glbnet$clk_core | 1.17 |
| posedge clk_rx[6] | posedge $glbnet$clk_link | 1.25 |
| negedge clk_rx[6] | posedge $glbnet$clk_link | 1.44 |
| posedge clk_rx[7] | posedge $glbnet$clk_core | 1.11 |
| posedge clk_rx[7] | posedge $glbnet$clk_link | 1.65 |
| negedge clk_rx[7] | posedge $glbnet$clk_link | 1.01 |
| posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[0] | 0.94 |
| negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[0] | 0.94 |
| posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[1] | 0.92 |
| negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[1] | 1.70 |
| posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[2] | 0.92 |
| negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[2] | 1.38 |
| posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[3] | 0.77 |
| negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[3] | 0.94 |
| posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[4] | 1.10 |
| negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[4] | 0.92 |
| posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[5] | 1.01 |
| negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[5] | 1.39 |
| posedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[6] | 0.91 |
| negedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[6] | 1.11 |
| posedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[7] | 0.94 |
| negedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[7] | 1.10 |

Result: pass, every clock meets its target and no hold violation is reported.

## Place and route of build/release/90e4931874/out/pnr_A_s4

Variant A, seed 4, full device.

### Utilisation

| Resource | Used | Available | % |
|---|---|---|---|
| TRELLIS_COMB | 63457 | 83640 | 75.9 |
| TRELLIS_FF | 38786 | 83640 | 46.4 |
| TRELLIS_RAMW | 596 | 10455 | 5.7 |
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
| u_clkrst | 20 | 40 | 0 | 29 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 2 |
| u_host | 2970 | 1568 | 92 | 2488 | 0 | 23 | 0 | 0 | 0 | 46 | 0 | 0 |
| u_sched | 7853 | 104 | 1024 | 3566 | 0 | 256 | 0 | 0 | 0 | 512 | 0 | 0 |
| u_sram | 3889 | 516 | 20 | 2017 | 0 | 5 | 72 | 12 | 60 | 10 | 0 | 0 |
| g_slot[0].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].g_link | 8 | 0 | 0 | 36 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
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
| g_slot[0].u_link | 573 | 292 | 0 | 611 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_link | 629 | 292 | 0 | 608 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_link | 572 | 292 | 0 | 602 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_link | 598 | 292 | 0 | 602 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_link | 569 | 294 | 0 | 602 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_link | 561 | 292 | 0 | 601 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_link | 567 | 294 | 0 | 602 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_link | 566 | 294 | 0 | 602 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_link_io | 13 | 24 | 0 | 27 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[1].u_link_io | 13 | 24 | 0 | 27 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[2].u_link_io | 13 | 24 | 0 | 27 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[3].u_link_io | 13 | 24 | 0 | 27 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[4].u_link_io | 13 | 24 | 0 | 27 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[5].u_link_io | 13 | 24 | 0 | 27 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[6].u_link_io | 13 | 24 | 0 | 27 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[7].u_link_io | 13 | 24 | 0 | 27 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[0].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_read_data | 1 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_slot | 3510 | 938 | 156 | 2762 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[1].u_slot | 3464 | 934 | 156 | 2764 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[2].u_slot | 3497 | 930 | 156 | 2770 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[3].u_slot | 3509 | 930 | 156 | 2770 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[4].u_slot | 3515 | 930 | 156 | 2770 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[5].u_slot | 3523 | 930 | 156 | 2771 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[6].u_slot | 3513 | 930 | 156 | 2770 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[7].u_slot | 3507 | 928 | 156 | 2768 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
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
| (top and tool cells) | 63 | 0 | 0 | 52 | 0 | 0 | 74 | 50 | 0 | 0 | 4 | 0 |
| all slots, g_link | 8 | 0 | 0 | 267 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_buffer_events | 64 | 0 | 0 | 128 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_from_sched | 0 | 0 | 0 | 40 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_from_sched_data | 0 | 0 | 0 | 72 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link | 4635 | 2342 | 0 | 4830 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link_io | 104 | 192 | 0 | 216 | 0 | 0 | 0 | 0 | 0 | 0 | 8 | 0 |
| all slots, u_read_data | 1 | 0 | 0 | 1048 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_slot | 28038 | 7450 | 1248 | 22145 | 80 | 312 | 0 | 0 | 0 | 624 | 0 | 0 |
| all slots, u_to_sched | 24 | 0 | 0 | 32 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_to_sched_data | 0 | 0 | 0 | 1856 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| total | 47669 | 12212 | 2384 | 38786 | 96 | 596 | 146 | 62 | 60 | 1192 | 12 | 2 |

### Clocks

| Clock | Target MHz | Fmax MHz | Margin | nextpnr constraint MHz | Result |
|---|---|---|---|---|---|
| $glbnet$clk_core | 90.0 | 104.16 | +15.7% | 90.00 | pass |
| $glbnet$clk_link | 100.0 | 113.80 | +13.8% | 100.00 | pass |
| $glbnet$clk_sram_out | 90.0 | no interior paths | | | - |
| $glbnet$spi_sck$TRELLIS_IO_IN | 20.0 | 75.64 | +278.2% | 20.00 | pass |
| clk_rx[0] | 100.0 | 166.89 | +66.9% | 100.00 | pass |
| clk_rx[1] | 100.0 | 143.35 | +43.4% | 100.00 | pass |
| clk_rx[2] | 100.0 | 156.40 | +56.4% | 100.00 | pass |
| clk_rx[3] | 100.0 | 166.00 | +66.0% | 100.00 | pass |
| clk_rx[4] | 100.0 | 165.95 | +66.0% | 100.00 | pass |
| clk_rx[5] | 100.0 | 184.09 | +84.1% | 100.00 | pass |
| clk_rx[6] | 100.0 | 161.71 | +61.7% | 100.00 | pass |
| clk_rx[7] | 100.0 | 181.95 | +81.9% | 100.00 | pass |
| g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 302.85 | +202.9% | 12.00 | pass |
| g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 343.17 | +243.2% | 12.00 | pass |
| g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 329.60 | +229.6% | 12.00 | pass |
| g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 253.68 | +153.7% | 12.00 | pass |
| g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 399.36 | +299.4% | 12.00 | pass |
| g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 240.15 | +140.2% | 12.00 | pass |
| g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 350.63 | +250.6% | 12.00 | pass |
| g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 340.60 | +240.6% | 12.00 | pass |

### Worst path of each clock

- $glbnet$spi_sck$TRELLIS_IO_IN: 6.61 ns, 3 logic levels, 5.57 ns routing, from `u_host.u_spi.irq_sync_LUT4_D_Z_LUT4_Z_1_D_TRELLIS_FF_Q.Q` to `spi_miso$tr_io$IOL.TXDATA0`
- g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.73 ns, 1 logic levels, 0.89 ns routing, from `g_slot[7].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[7].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[7]: 2.75 ns, 2 logic levels, 1.99 ns routing, from `g_slot[7].g_link.u_link_io.g_sample.g_double.slot_take_TRELLIS_FF_Q.Q` to `g_slot[7].g_link.u_link.u_rx.d_fall_TRELLIS_FF_Q.M`
- g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.42 ns, 1 logic levels, 0.85 ns routing, from `g_slot[6].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[6].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[6]: 3.09 ns, 2 logic levels, 2.16 ns routing, from `g_slot[6].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_3.Q` to `g_slot[6].g_link.u_link.u_rx_fifo.mem.0.0.DIA12`
- g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2]: 3.19 ns, 1 logic levels, 1.51 ns routing, from `g_slot[5].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[5].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[5]: 2.72 ns, 2 logic levels, 1.78 ns routing, from `g_slot[5].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_4.Q` to `g_slot[5].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.44 ns, 1 logic levels, 0.68 ns routing, from `g_slot[4].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[4].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[4]: 3.01 ns, 2 logic levels, 2.08 ns routing, from `g_slot[4].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_8.Q` to `g_slot[4].g_link.u_link.u_rx_fifo.mem.0.0.DIA10`
- g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2]: 2.33 ns, 0 logic levels, 1.48 ns routing, from `g_slot[3].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[3].g_link.u_link_io.g_sample.g_double.sample_rise_TRELLIS_FF_Q_1.CE`
- clk_rx[3]: 3.01 ns, 2 logic levels, 2.08 ns routing, from `g_slot[3].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_6.Q` to `g_slot[3].g_link.u_link.u_rx_fifo.mem.0.0.DIA13`
- g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.83 ns, 1 logic levels, 0.94 ns routing, from `g_slot[2].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[2].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[2]: 3.20 ns, 2 logic levels, 2.26 ns routing, from `g_slot[2].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_7.Q` to `g_slot[2].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.71 ns, 1 logic levels, 0.88 ns routing, from `g_slot[1].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[1].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[1]: 3.49 ns, 2 logic levels, 2.73 ns routing, from `g_slot[1].g_link.u_link_io.g_sample.g_double.slot_take_TRELLIS_FF_Q.Q` to `g_slot[1].g_link.u_link.u_rx.d_fall_TRELLIS_FF_Q.M`
- g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2]: 2.17 ns, 1 logic levels, 1.08 ns routing, from `g_slot[0].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[0].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[0]: 3.00 ns, 2 logic levels, 2.06 ns routing, from `g_slot[0].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_1.Q` to `g_slot[0].g_link.u_link.u_rx_fifo.mem.0.0.DIA12`
- $glbnet$clk_link: 8.79 ns, 9 logic levels, 6.77 ns routing, from `g_slot[1].g_link.u_link.rx_seen_TRELLIS_FF_Q_9.Q` to `g_slot[1].g_link.u_link.rx_reset_TRELLIS_FF_Q.M`
- $glbnet$clk_core: 9.60 ns, 10 logic levels, 7.08 ns routing, from `g_slot[2].g_link.u_link.u_rx_fifo.rd_data_TRELLIS_FF_Q_1.Q` to `g_slot[2].g_link.u_link.lost_count_TRELLIS_FF_Q_8.DI`

### Hold

nextpnr reports no hold violation. It checks hold inside each clock and between clocks that share a driver, and prints the section only when it finds one.

### Paths between clocks

| From | To | Max delay ns |
|---|---|---|
| <async> | posedge $glbnet$clk_core | 6.01 |
| <async> | posedge $glbnet$clk_link | 4.07 |
| <async> | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 5.30 |
| <async> | negedge $glbnet$spi_sck$TRELLIS_IO_IN | 4.38 |
| <async> | posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.64 |
| <async> | negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.83 |
| <async> | posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.88 |
| <async> | negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.86 |
| <async> | posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.09 |
| <async> | negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.09 |
| <async> | posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.72 |
| <async> | negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.56 |
| <async> | posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.59 |
| <async> | negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.81 |
| <async> | posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.88 |
| <async> | negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.04 |
| <async> | posedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.14 |
| <async> | negedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.09 |
| <async> | posedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.72 |
| <async> | negedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.05 |
| posedge $glbnet$clk_core | <async> | 5.59 |
| posedge $glbnet$clk_core | posedge $glbnet$clk_link | 2.01 |
| posedge $glbnet$clk_core | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 1.66 |
| posedge $glbnet$clk_core | posedge clk_rx[0] | 1.14 |
| posedge $glbnet$clk_core | posedge clk_rx[1] | 2.13 |
| posedge $glbnet$clk_core | posedge clk_rx[2] | 1.83 |
| posedge $glbnet$clk_core | posedge clk_rx[3] | 1.13 |
| posedge $glbnet$clk_core | posedge clk_rx[4] | 1.34 |
| posedge $glbnet$clk_core | posedge clk_rx[5] | 1.30 |
| posedge $glbnet$clk_core | posedge clk_rx[6] | 1.20 |
| posedge $glbnet$clk_core | posedge clk_rx[7] | 1.13 |
| posedge $glbnet$clk_link | posedge $glbnet$clk_core | 1.62 |
| posedge $glbnet$clk_link | posedge clk_rx[0] | 1.33 |
| posedge $glbnet$clk_link | posedge clk_rx[1] | 1.93 |
| posedge $glbnet$clk_link | posedge clk_rx[2] | 1.42 |
| posedge $glbnet$clk_link | posedge clk_rx[3] | 1.43 |
| posedge $glbnet$clk_link | posedge clk_rx[4] | 1.17 |
| posedge $glbnet$clk_link | posedge clk_rx[5] | 1.65 |
| posedge $glbnet$clk_link | posedge clk_rx[6] | 1.39 |
| posedge $glbnet$clk_link | posedge clk_rx[7] | 1.58 |
| posedge $glbnet$clk_link | posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.15 |
| posedge $glbnet$clk_link | negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.20 |
| posedge $glbnet$clk_link | posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.13 |
| posedge $glbnet$clk_link | negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.43 |
| posedge $glbnet$clk_link | posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.22 |
| posedge $glbnet$clk_link | negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.65 |
| posedge $glbnet$clk_link | posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.15 |
| posedge $glbnet$clk_link | negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | 2.12 |
| posedge $glbnet$clk_link | posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.14 |
| posedge $glbnet$clk_link | negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.12 |
| posedge $glbnet$clk_link | posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.13 |
| posedge $glbnet$clk_link | negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | 2.14 |
| posedge $glbnet$clk_link | posedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.12 |
| posedge $glbnet$clk_link | negedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.33 |
| posedge $glbnet$clk_link | posedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.36 |
| posedge $glbnet$clk_link | negedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.13 |
| posedge $glbnet$spi_sck$TRELLIS_IO_IN | posedge $glbnet$clk_core | 1.72 |
| posedge clk_rx[0] | posedge $glbnet$clk_core | 1.14 |
| posedge clk_rx[0] | posedge $glbnet$clk_link | 1.21 |
| negedge clk_rx[0] | posedge $glbnet$clk_link | 0.91 |
| posedge clk_rx[1] | posedge $glbnet$clk_core | 1.17 |
| posedge clk_rx[1] | posedge $glbnet$clk_link | 1.91 |
| negedge clk_rx[1] | posedge $glbnet$clk_link | 1.18 |
| posedge clk_rx[2] | posedge $glbnet$clk_core | 1.41 |
| posedge clk_rx[2] | posedge $glbnet$clk_link | 1.79 |
| negedge clk_rx[2] | posedge $glbnet$clk_link | 0.77 |
| posedge clk_rx[3] | posedge $glbnet$clk_core | 1.12 |
| posedge clk_rx[3] | posedge $glbnet$clk_link | 1.25 |
| negedge clk_rx[3] | posedge $glbnet$clk_link | 0.92 |
| posedge clk_rx[4] | posedge $glbnet$clk_core | 0.95 |
| posedge clk_rx[4] | posedge $glbnet$clk_link | 1.16 |
| negedge clk_rx[4] | posedge $glbnet$clk_link | 0.94 |
| posedge clk_rx[5] | posedge $glbnet$clk_core | 1.11 |
| posedge clk_rx[5] | posedge $glbnet$clk_link | 1.66 |
| negedge clk_rx[5] | posedge $glbnet$clk_link | 0.91 |
| posedge clk_rx[6] | posedge $glbnet$clk_core | 1.13 |
| posedge clk_rx[6] | posedge $glbnet$clk_link | 1.40 |
| negedge clk_rx[6] | posedge $glbnet$clk_link | 1.41 |
| posedge clk_rx[7] | posedge $glbnet$clk_core | 1.12 |
| posedge clk_rx[7] | posedge $glbnet$clk_link | 1.33 |
| negedge clk_rx[7] | posedge $glbnet$clk_link | 0.92 |
| posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[0] | 1.13 |
| negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[0] | 1.11 |
| posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[1] | 0.92 |
| negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[1] | 1.38 |
| posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[2] | 1.16 |
| negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[2] | 0.92 |
| posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[3] | 1.00 |
| negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[3] | 0.94 |
| posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[4] | 1.25 |
| negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[4] | 1.00 |
| posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[5] | 0.91 |
| negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[5] | 1.17 |
| posedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[6] | 0.93 |
| negedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[6] | 1.11 |
| posedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[7] | 0.94 |
| negedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[7] | 1.12 |

Result: pass, every clock meets its target and no hold violation is reported.

## Variant B load_b-s1-verilator

Figure                          Where               Value  Unit                       Bar      Result
load_window                     all rate links       1153  us                         >= 1000  pass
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
rate_share                      link 4 forward      99.99  %                          >= 98    pass
rate_share_100us                link 4 forward      99.95  %                          >= 98    pass
rate                            link 4 return       190.4  Mb/s
rate_share                      link 4 return      100.00  %                          >= 98    pass
rate_share_100us                link 4 return       99.95  %                          >= 98    pass
rate                            link 5 forward      190.4  Mb/s
rate_share                      link 5 forward     100.00  %                          >= 98    pass
rate_share_100us                link 5 forward      99.96  %                          >= 98    pass
rate                            link 5 return       190.4  Mb/s
rate_share                      link 5 return      100.00  %                          >= 98    pass
rate_share_100us                link 5 return       99.95  %                          >= 98    pass
credit_stall                    link 0               0.00  us                         <= 2     pass
reply_gap                       link 0               0.07  us                         <= 2     pass
reply_latency                   link 0               1.28  us                         <= 40    pass
write_reply_latency             link 0               1.28  us                         <= 34    pass
write_reply_from_command        link 0              93.57  us
credit_stall                    link 1               0.00  us                         <= 2     pass
reply_gap                       link 1               0.07  us                         <= 2     pass
reply_latency                   link 1               1.32  us                         <= 40    pass
reply_latency_raw               link 1               1.33  us
write_reply_latency             link 1               1.32  us                         <= 34    pass
write_reply_from_command        link 1              88.83  us
credit_stall                    link 2               0.00  us                         <= 2     pass
reply_gap                       link 2               0.07  us                         <= 2     pass
reply_latency                   link 2               1.68  us                         <= 40    pass
write_reply_latency             link 2               1.26  us                         <= 34    pass
write_reply_from_command        link 2              94.82  us
credit_stall                    link 3               0.00  us                         <= 2     pass
reply_gap                       link 3               0.07  us                         <= 2     pass
reply_latency                   link 3               1.49  us                         <= 40    pass
write_reply_latency             link 3               1.49  us                         <= 34    pass
write_reply_from_command        link 3             104.98  us
credit_stall                    link 4               0.00  us                         <= 2     pass
reply_gap                       link 4               0.07  us                         <= 2     pass
reply_latency                   link 4               1.45  us                         <= 40    pass
write_reply_latency             link 4               1.41  us                         <= 34    pass
write_reply_from_command        link 4              99.12  us
credit_stall                    link 5               0.00  us                         <= 2     pass
reply_gap                       link 5               0.07  us                         <= 2     pass
reply_latency                   link 5               1.31  us                         <= 40    pass
write_reply_latency             link 5               1.11  us                         <= 34    pass
write_reply_from_command        link 5             103.84  us
write_reply_worst               all links            1.49  us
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
scrub_interval                  scrubber               69  cycles                     <= 79    pass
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
rate                            link 1 return           190.4  Mb/s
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
rate_share_100us                link 4 return           99.96  %                          >= 98                 pass
rate                            link 5 forward          184.4  Mb/s
rate_share                      link 5 forward         100.17  %                          >= 98                 pass
rate_share_100us                link 5 forward          99.95  %                          >= 98                 pass
rate                            link 5 return           190.8  Mb/s
rate_share                      link 5 return          100.00  %                          >= 98                 pass
rate_share_100us                link 5 return           99.95  %                          >= 98                 pass
credit_stall                    link 0 (dropped)         0.00  us
reply_latency                   link 0                   5.64  us                         <= 40                 pass
write_reply_latency             link 0                   5.64  us                         <= 34                 pass
write_reply_from_command        link 0                  73.00  us
credit_stall                    link 1                   0.00  us                         <= 2                  pass
other_link_stall                link 1                   0.07  us                         <= 50                 pass
reply_gap                       link 1                   0.07  us                         <= 2                  pass
reply_latency                   link 1                   1.33  us                         <= 40                 pass
write_reply_latency             link 1                   1.33  us                         <= 34                 pass
write_reply_from_command        link 1                 100.00  us
credit_stall                    link 2                   0.00  us                         <= 2                  pass
other_link_stall                link 2                   0.07  us                         <= 50                 pass
reply_gap                       link 2                   0.07  us                         <= 2                  pass
reply_latency                   link 2                   1.36  us                         <= 40                 pass
reply_latency_raw               link 2                   1.36  us
write_reply_latency             link 2                   1.36  us                         <= 34                 pass
write_reply_from_command        link 2                 106.28  us
credit_stall                    link 3                   0.00  us                         <= 2                  pass
other_link_stall                link 3                   0.07  us                         <= 50                 pass
reply_gap                       link 3                   0.07  us                         <= 2                  pass
reply_latency                   link 3                   1.29  us                         <= 40                 pass
write_reply_latency             link 3                   1.23  us                         <= 34                 pass
write_reply_from_command        link 3                 106.56  us
credit_stall                    link 4                   0.00  us                         <= 2                  pass
other_link_stall                link 4                   0.07  us                         <= 50                 pass
reply_gap                       link 4                   0.07  us                         <= 2                  pass
reply_latency                   link 4                   1.36  us                         <= 40                 pass
reply_latency_raw               link 4                   1.36  us
write_reply_latency             link 4                   1.36  us                         <= 34                 pass
write_reply_from_command        link 4                 107.79  us
credit_stall                    link 5                   0.00  us                         <= 2                  pass
other_link_stall                link 5                   0.07  us                         <= 50                 pass
reply_gap                       link 5                   0.07  us                         <= 2                  pass
reply_latency                   link 5                   1.41  us                         <= 40                 pass
write_reply_latency             link 5                   1.05  us                         <= 34                 pass
write_reply_from_command        link 5                  98.83  us
write_reply_worst               all links                5.64  us
write_reply_worst_from_command  all links              107.79  us
bus                             read                     15.9  % of cycles
bus                             write                     0.1  % of cycles
bus                             read-modify-write        23.7  % of cycles
bus                             scrub                     1.6  % of cycles
bus                             fix                       0.0  % of cycles
bus                             copy                      0.0  % of cycles
grants                          fix queue                   0  per ms
grants                          mailbox                     0  per ms
bus                             idle                     58.7  % of cycles
bus_busy                        SRAM bus                 41.3  %                          <= 70                 pass
scrub_interval                  scrubber                   72  cycles                     <= 79                 pass
scrub_pass                      scrubber                 0.75  s                          <= 10                 pass
dl_line                         downlink 0               95.1  % of the window in frames
dl_gap                          downlink 0              22.40  us                         <= 50                 pass
dl_line                         downlink 1               94.0  % of the window in frames
dl_gap                          downlink 1              21.60  us                         <= 50                 pass
drops                           link 0                      2                             == 2                  pass
restart                         link 0 at 1476 us        21.4  us                         <= 40                 pass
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
rate_share_100us                link 0 return                 99.95  %                          >= 98    pass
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
rate_share_100us                link 2 return                 99.96  %                          >= 98    pass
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
reply_latency                   link 0                         1.44  us                         <= 40    pass
write_reply_latency             link 0                         1.44  us                         <= 34    pass
write_reply_from_command        link 0                       102.58  us
credit_stall                    link 1                         0.00  us                         <= 2     pass
reply_gap                       link 1                         0.07  us                         <= 2     pass
reply_latency                   link 1                         1.32  us                         <= 40    pass
reply_latency_raw               link 1                         1.33  us
write_reply_latency             link 1                         1.32  us                         <= 34    pass
write_reply_from_command        link 1                        99.89  us
credit_stall                    link 2                         0.00  us                         <= 2     pass
reply_gap                       link 2                         0.07  us                         <= 2     pass
reply_latency                   link 2                         1.34  us                         <= 40    pass
write_reply_latency             link 2                         1.27  us                         <= 34    pass
write_reply_from_command        link 2                       104.76  us
credit_stall                    link 3                         0.00  us                         <= 2     pass
reply_gap                       link 3                         0.07  us                         <= 2     pass
reply_latency                   link 3                         1.33  us                         <= 40    pass
write_reply_latency             link 3                         1.33  us                         <= 34    pass
write_reply_from_command        link 3                       106.96  us
credit_stall                    link 4                         0.00  us                         <= 2     pass
reply_gap                       link 4                         0.07  us                         <= 2     pass
reply_latency                   link 4                         1.34  us                         <= 40    pass
write_reply_latency             link 4                         1.34  us                         <= 34    pass
write_reply_from_command        link 4                       103.64  us
credit_stall                    link 5                         0.00  us                         <= 2     pass
reply_gap                       link 5                         0.07  us                         <= 2     pass
reply_latency                   link 5                         1.31  us                         <= 40    pass
write_reply_latency             link 5                         1.11  us                         <= 34    pass
write_reply_from_command        link 5                       112.71  us
write_reply_worst               all links                      1.44  us
write_reply_worst_from_command  all links                    112.71  us
bus                             read                           15.7  % of cycles
bus                             write                           0.2  % of cycles
bus                             read-modify-write              25.8  % of cycles
bus                             scrub                           1.6  % of cycles
bus                             fix                             0.0  % of cycles
bus                             copy                            0.0  % of cycles
grants                          fix queue                         7  per ms
grants                          mailbox                           0  per ms
bus                             idle                           56.7  % of cycles
bus_busy                        SRAM bus                       43.3  %                          <= 70    pass
scrub_interval                  scrubber                         74  cycles                     <= 79    pass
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
rate_share                      link 0 forward       48.11  %                          >= 98    MISS
rate_share_100us                link 0 forward        1.22  %                          >= 98    MISS
rate                            link 0 return         72.1  Mb/s
rate_share                      link 0 return        36.92  %                          >= 98    MISS
rate_share_100us                link 0 return        20.89  %                          >= 98    MISS
rate                            link 1 forward        98.4  Mb/s
rate_share                      link 1 forward       50.08  %                          >= 98    MISS
rate_share_100us                link 1 forward        1.48  %                          >= 98    MISS
rate                            link 1 return         69.7  Mb/s
rate_share                      link 1 return        35.72  %                          >= 98    MISS
rate_share_100us                link 1 return         8.48  %                          >= 98    MISS
rate                            link 2 forward        98.2  Mb/s
rate_share                      link 2 forward       50.01  %                          >= 98    MISS
rate_share_100us                link 2 forward        0.00  %                          >= 98    MISS
rate                            link 2 return         72.4  Mb/s
rate_share                      link 2 return        37.11  %                          >= 98    MISS
rate_share_100us                link 2 return        28.51  %                          >= 98    MISS
rate                            link 3 forward        89.0  Mb/s
rate_share                      link 3 forward       45.32  %                          >= 98    MISS
rate_share_100us                link 3 forward        0.00  %                          >= 98    MISS
rate                            link 3 return         72.4  Mb/s
rate_share                      link 3 return        37.03  %                          >= 98    MISS
rate_share_100us                link 3 return         8.65  %                          >= 98    MISS
rate                            link 4 forward       101.4  Mb/s
rate_share                      link 4 forward       51.64  %                          >= 98    MISS
rate_share_100us                link 4 forward        0.00  %                          >= 98    MISS
rate                            link 4 return         72.2  Mb/s
rate_share                      link 4 return        37.07  %                          >= 98    MISS
rate_share_100us                link 4 return         4.98  %                          >= 98    MISS
rate                            link 5 forward        85.7  Mb/s
rate_share                      link 5 forward       43.63  %                          >= 98    MISS
rate_share_100us                link 5 forward        0.00  %                          >= 98    MISS
rate                            link 5 return         71.8  Mb/s
rate_share                      link 5 return        36.71  %                          >= 98    MISS
rate_share_100us                link 5 return         0.55  %                          >= 98    MISS
credit_stall                    link 0              320.12  us                         <= 2     MISS
reply_gap                       link 0                1.69  us                         <= 2     pass
reply_latency                   link 0               55.53  us                         <= 40    MISS
write_reply_latency             link 0               55.53  us                         <= 34    MISS
write_reply_from_command        link 0             1019.54  us
credit_stall                    link 1              103.57  us                         <= 2     MISS
reply_gap                       link 1                1.01  us                         <= 2     pass
reply_latency                   link 1               41.87  us                         <= 40    MISS
write_reply_latency             link 1               41.87  us                         <= 34    MISS
write_reply_from_command        link 1             1054.82  us
credit_stall                    link 2              200.82  us                         <= 2     MISS
reply_gap                       link 2                1.01  us                         <= 2     pass
reply_latency                   link 2               20.29  us                         <= 40    pass
write_reply_latency             link 2                7.45  us                         <= 34    pass
write_reply_from_command        link 2             1093.09  us
credit_stall                    link 3              216.76  us                         <= 2     MISS
reply_gap                       link 3                1.01  us                         <= 2     pass
reply_latency                   link 3               78.75  us                         <= 40    MISS
write_reply_latency             link 3               78.75  us                         <= 34    MISS
write_reply_from_command        link 3             1066.81  us
credit_stall                    link 4              146.41  us                         <= 2     MISS
reply_gap                       link 4                1.01  us                         <= 2     pass
reply_latency                   link 4               65.81  us                         <= 40    MISS
write_reply_latency             link 4               65.81  us                         <= 34    MISS
write_reply_from_command        link 4             1058.63  us
credit_stall                    link 5              125.44  us                         <= 2     MISS
reply_gap                       link 5                1.01  us                         <= 2     pass
reply_latency                   link 5               77.73  us                         <= 40    MISS
write_reply_latency             link 5               77.73  us                         <= 34    MISS
write_reply_from_command        link 5             1022.71  us
write_reply_worst               all links            78.75  us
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
dl_line                         downlink 0            88.6  % of the window in frames
dl_gap                          downlink 0           57.60  us                         <= 50    MISS
dl_line                         downlink 1            88.3  % of the window in frames
dl_gap                          downlink 1           60.80  us                         <= 50    MISS

## Variant B load_b-s1-verilator-stream8

Figure                          Where               Value  Unit                       Bar      Result
load_window                     all rate links       1167  us                         >= 1000  pass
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
rate_share_100us                link 2 forward      99.96  %                          >= 98    pass
rate                            link 2 return       190.4  Mb/s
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
rate                            link 4 return       190.5  Mb/s
rate_share                      link 4 return      100.00  %                          >= 98    pass
rate_share_100us                link 4 return       99.95  %                          >= 98    pass
rate                            link 5 forward      190.5  Mb/s
rate_share                      link 5 forward     100.00  %                          >= 98    pass
rate_share_100us                link 5 forward      99.96  %                          >= 98    pass
rate                            link 5 return       190.4  Mb/s
rate_share                      link 5 return      100.00  %                          >= 98    pass
rate_share_100us                link 5 return       99.96  %                          >= 98    pass
credit_stall                    link 0               0.00  us                         <= 2     pass
reply_gap                       link 0               0.07  us                         <= 2     pass
reply_latency                   link 0               1.92  us                         <= 40    pass
write_reply_latency             link 0               1.61  us                         <= 34    pass
write_reply_from_command        link 0              94.21  us
credit_stall                    link 1               0.00  us                         <= 2     pass
reply_gap                       link 1               0.07  us                         <= 2     pass
reply_latency                   link 1               1.91  us                         <= 40    pass
write_reply_latency             link 1               1.64  us                         <= 34    pass
write_reply_from_command        link 1              89.50  us
credit_stall                    link 2               0.00  us                         <= 2     pass
reply_gap                       link 2               0.07  us                         <= 2     pass
reply_latency                   link 2               2.10  us                         <= 40    pass
write_reply_latency             link 2               1.67  us                         <= 34    pass
write_reply_from_command        link 2              95.26  us
credit_stall                    link 3               0.00  us                         <= 2     pass
reply_gap                       link 3               0.07  us                         <= 2     pass
reply_latency                   link 3               1.93  us                         <= 40    pass
write_reply_latency             link 3               1.70  us                         <= 34    pass
write_reply_from_command        link 3             105.69  us
credit_stall                    link 4               0.00  us                         <= 2     pass
reply_gap                       link 4               0.07  us                         <= 2     pass
reply_latency                   link 4               1.99  us                         <= 40    pass
reply_latency_raw               link 4               1.99  us
write_reply_latency             link 4               1.55  us                         <= 34    pass
write_reply_from_command        link 4              99.72  us
credit_stall                    link 5               0.00  us                         <= 2     pass
reply_gap                       link 5               0.07  us                         <= 2     pass
reply_latency                   link 5               2.00  us                         <= 40    pass
write_reply_latency             link 5               1.45  us                         <= 34    pass
write_reply_from_command        link 5             104.56  us
write_reply_worst               all links            1.70  us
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
| rtl/swb_clkrst.v | 82 | 78 | 95.1 |
| rtl/swb_crc16.v | 5 | 5 | 100.0 |
| rtl/swb_dl.v | 7 | 7 | 100.0 |
| rtl/swb_dl_dma.v | 280 | 279 | 99.6 |
| rtl/swb_dl_hdlc.v | 184 | 176 | 95.7 |
| rtl/swb_fixq.v | 27 | 25 | 92.6 |
| rtl/swb_host.v | 439 | 410 | 93.4 |
| rtl/swb_host_log.v | 22 | 19 | 86.4 |
| rtl/swb_link.v | 271 | 255 | 94.1 |
| rtl/swb_link_io.v | 52 | 52 | 100.0 |
| rtl/swb_link_rx.v | 80 | 72 | 90.0 |
| rtl/swb_link_tx.v | 53 | 53 | 100.0 |
| rtl/swb_oq.v | 324 | 323 | 99.7 |
| rtl/swb_oq_ram.v | 4 | 4 | 100.0 |
| rtl/swb_pipe.v | 12 | 12 | 100.0 |
| rtl/swb_pipe_data.v | 9 | 9 | 100.0 |
| rtl/swb_port.v | 457 | 413 | 90.4 |
| rtl/swb_remap_policy.v | 213 | 190 | 89.2 |
| rtl/swb_sched.v | 480 | 469 | 97.7 |
| rtl/swb_sched_skid.v | 16 | 16 | 100.0 |
| rtl/swb_scrub.v | 44 | 44 | 100.0 |
| rtl/swb_slot.v | 26 | 26 | 100.0 |
| rtl/swb_spi.v | 97 | 97 | 100.0 |
| rtl/swb_sram.v | 15 | 12 | 80.0 |
| rtl/swb_sram_core.v | 9 | 9 | 100.0 |
| rtl/swb_sram_io.v | 79 | 77 | 97.5 |
| rtl/swb_sram_test.v | 211 | 206 | 97.6 |
| rtl/swb_top.v | 47 | 47 | 100.0 |
| rtl/swb_upset_cross.v | 26 | 24 | 92.3 |

RTL line coverage: 95.45% (3443 of 3607 lines in 30 files), variant B
Compiled without line points (continuous assignments only): rtl/swb_dl_io.v rtl/swb_sched_eq.v rtl/swb_secded_dec.v rtl/swb_secded_enc.v
31 of 31 coverage scenarios passed

## Place and route of build/release/90e4931874/out/pnr_B_s1

Variant B, seed 1, full device.

### Utilisation

| Resource | Used | Available | % |
|---|---|---|---|
| TRELLIS_COMB | 54068 | 83640 | 64.6 |
| TRELLIS_FF | 32429 | 83640 | 38.8 |
| TRELLIS_RAMW | 504 | 10455 | 4.8 |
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
| u_clkrst | 20 | 40 | 0 | 29 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 2 |
| u_host | 3042 | 1304 | 92 | 2391 | 0 | 23 | 0 | 0 | 0 | 46 | 0 | 0 |
| u_sched | 7008 | 104 | 824 | 3278 | 0 | 206 | 0 | 0 | 0 | 412 | 0 | 0 |
| u_sram | 3768 | 494 | 20 | 2018 | 0 | 5 | 72 | 12 | 60 | 10 | 0 | 0 |
| g_slot[6].g_downlink | 1 | 0 | 0 | 1 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].g_downlink | 1 | 0 | 0 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].g_link | 7 | 10 | 0 | 40 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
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
| g_slot[6].u_dl | 1142 | 396 | 72 | 656 | 1 | 18 | 0 | 0 | 0 | 36 | 0 | 0 |
| g_slot[7].u_dl | 1077 | 396 | 72 | 656 | 1 | 18 | 0 | 0 | 0 | 36 | 0 | 0 |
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
| g_slot[0].u_link | 556 | 292 | 0 | 602 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_link | 578 | 292 | 0 | 607 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_link | 634 | 292 | 0 | 609 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_link | 800 | 318 | 0 | 605 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_link | 578 | 294 | 0 | 601 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_link | 562 | 294 | 0 | 602 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_link_io | 13 | 24 | 0 | 27 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[1].u_link_io | 13 | 24 | 0 | 27 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[2].u_link_io | 13 | 24 | 0 | 27 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[3].u_link_io | 13 | 24 | 0 | 27 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[4].u_link_io | 13 | 24 | 0 | 27 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[5].u_link_io | 13 | 24 | 0 | 27 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[0].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_read_data | 1 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_slot | 3529 | 922 | 156 | 2764 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[1].u_slot | 3526 | 936 | 156 | 2765 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[2].u_slot | 3463 | 930 | 156 | 2763 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[3].u_slot | 3298 | 906 | 156 | 2767 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[4].u_slot | 3514 | 928 | 156 | 2771 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[5].u_slot | 3545 | 932 | 156 | 2770 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[0].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_to_sched | 3 | 0 | 0 | 3 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_to_sched | 0 | 0 | 0 | 3 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_to_sched_data | 0 | 0 | 0 | 40 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_to_sched_data | 0 | 0 | 0 | 40 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| (top and tool cells) | 23 | 0 | 0 | 44 | 0 | 0 | 74 | 50 | 0 | 0 | 4 | 0 |
| all slots, g_downlink | 2 | 0 | 0 | 3 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, g_link | 7 | 10 | 0 | 206 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_buffer_events | 48 | 0 | 0 | 120 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_dl | 2219 | 792 | 144 | 1312 | 2 | 36 | 0 | 0 | 0 | 72 | 0 | 0 |
| all slots, u_from_sched | 0 | 0 | 0 | 36 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_from_sched_data | 0 | 0 | 0 | 54 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link | 3708 | 1782 | 0 | 3626 | 12 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link_io | 78 | 144 | 0 | 162 | 0 | 0 | 0 | 0 | 0 | 0 | 6 | 0 |
| all slots, u_read_data | 1 | 0 | 0 | 1048 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_slot | 20875 | 5554 | 936 | 16600 | 60 | 234 | 0 | 0 | 0 | 468 | 0 | 0 |
| all slots, u_to_sched | 21 | 0 | 0 | 30 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_to_sched_data | 0 | 0 | 0 | 1472 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| total | 40820 | 10224 | 2016 | 32429 | 74 | 504 | 146 | 62 | 60 | 1008 | 10 | 2 |

### Clocks

| Clock | Target MHz | Fmax MHz | Margin | nextpnr constraint MHz | Result |
|---|---|---|---|---|---|
| $glbnet$clk_core | 90.0 | 101.17 | +12.4% | 90.00 | pass |
| $glbnet$clk_link | 100.0 | 107.97 | +8.0% | 100.00 | pass |
| $glbnet$clk_sram_out | 90.0 | no interior paths | | | - |
| $glbnet$spi_sck$TRELLIS_IO_IN | 20.0 | 82.37 | +311.9% | 20.00 | pass |
| clk_rx[0] | 100.0 | 175.19 | +75.2% | 100.00 | pass |
| clk_rx[1] | 100.0 | 179.60 | +79.6% | 100.00 | pass |
| clk_rx[2] | 100.0 | 182.08 | +82.1% | 100.00 | pass |
| clk_rx[3] | 100.0 | 176.49 | +76.5% | 100.00 | pass |
| clk_rx[4] | 100.0 | 160.67 | +60.7% | 100.00 | pass |
| clk_rx[5] | 100.0 | 150.88 | +50.9% | 100.00 | pass |
| g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 394.94 | +294.9% | 12.00 | pass |
| g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 265.11 | +165.1% | 12.00 | pass |
| g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 444.44 | +344.4% | 12.00 | pass |
| g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 398.41 | +298.4% | 12.00 | pass |
| g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 372.02 | +272.0% | 12.00 | pass |
| g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 402.25 | +302.2% | 12.00 | pass |

### Worst path of each clock

- $glbnet$spi_sck$TRELLIS_IO_IN: 6.07 ns, 6 logic levels, 4.31 ns routing, from `u_host.u_spi.irq_sync_LUT4_A_C_TRELLIS_FF_Q.Q` to `u_host.u_spi.ready_sync_LUT4_C_Z_LUT4_Z_D_TRELLIS_FF_Q.DI`
- g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.29 ns, 1 logic levels, 0.67 ns routing, from `g_slot[5].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[5].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[5]: 3.31 ns, 2 logic levels, 2.38 ns routing, from `g_slot[5].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_2.Q` to `g_slot[5].g_link.u_link.u_rx_fifo.mem.0.0.DIA10`
- g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.63 ns, 0 logic levels, 0.86 ns routing, from `g_slot[4].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[4].g_link.u_link_io.g_sample.g_double.sample_rise_TRELLIS_FF_Q_1.CE`
- clk_rx[4]: 3.11 ns, 2 logic levels, 2.18 ns routing, from `g_slot[4].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_8.Q` to `g_slot[4].g_link.u_link.u_rx_fifo.mem.0.0.DIA10`
- g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.04 ns, 1 logic levels, 0.68 ns routing, from `g_slot[3].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[3].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[3]: 2.83 ns, 2 logic levels, 1.90 ns routing, from `g_slot[3].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_4.Q` to `g_slot[3].g_link.u_link.u_rx_fifo.mem.0.0.DIA13`
- g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.33 ns, 1 logic levels, 0.55 ns routing, from `g_slot[2].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[2].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[2]: 2.75 ns, 2 logic levels, 1.81 ns routing, from `g_slot[2].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_6.Q` to `g_slot[2].g_link.u_link.u_rx_fifo.mem.0.0.DIA13`
- g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2]: 2.34 ns, 1 logic levels, 1.31 ns routing, from `g_slot[1].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[1].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[1]: 2.78 ns, 2 logic levels, 1.85 ns routing, from `g_slot[1].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_4.Q` to `g_slot[1].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.65 ns, 1 logic levels, 0.69 ns routing, from `g_slot[0].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[0].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[0]: 2.85 ns, 2 logic levels, 1.92 ns routing, from `g_slot[0].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_5.Q` to `g_slot[0].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- $glbnet$clk_link: 9.26 ns, 15 logic levels, 6.33 ns routing, from `g_slot[0].g_link.u_link.quiet_TRELLIS_FF_Q_2.Q` to `g_slot[0].g_link.u_link.error_toggle_TRELLIS_FF_Q.CE`
- $glbnet$clk_core: 9.88 ns, 28 logic levels, 6.72 ns routing, from `u_host.dl_base_word_TRELLIS_FF_Q_39.Q` to `g_slot[6].g_downlink.u_dl.u_dma.words_left_TRELLIS_FF_Q_5.DI`

### Hold

nextpnr reports no hold violation. It checks hold inside each clock and between clocks that share a driver, and prints the section only when it finds one.

### Paths between clocks

| From | To | Max delay ns |
|---|---|---|
| <async> | posedge $glbnet$clk_core | 5.93 |
| <async> | posedge $glbnet$clk_link | 5.16 |
| <async> | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 6.41 |
| <async> | negedge $glbnet$spi_sck$TRELLIS_IO_IN | 5.44 |
| <async> | posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.64 |
| <async> | negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.83 |
| <async> | posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.88 |
| <async> | negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.86 |
| <async> | posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.09 |
| <async> | negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.09 |
| <async> | posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.72 |
| <async> | negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.56 |
| <async> | posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.59 |
| <async> | negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.81 |
| <async> | posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.88 |
| <async> | negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.04 |
| posedge $glbnet$clk_core | <async> | 4.63 |
| posedge $glbnet$clk_core | posedge $glbnet$clk_link | 1.85 |
| posedge $glbnet$clk_core | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 2.18 |
| posedge $glbnet$clk_core | posedge clk_rx[0] | 1.36 |
| posedge $glbnet$clk_core | posedge clk_rx[1] | 1.39 |
| posedge $glbnet$clk_core | posedge clk_rx[2] | 1.33 |
| posedge $glbnet$clk_core | posedge clk_rx[3] | 0.94 |
| posedge $glbnet$clk_core | posedge clk_rx[4] | 1.16 |
| posedge $glbnet$clk_core | posedge clk_rx[5] | 1.57 |
| posedge $glbnet$clk_link | posedge $glbnet$clk_core | 1.42 |
| posedge $glbnet$clk_link | posedge clk_rx[0] | 1.63 |
| posedge $glbnet$clk_link | posedge clk_rx[1] | 1.44 |
| posedge $glbnet$clk_link | posedge clk_rx[2] | 1.40 |
| posedge $glbnet$clk_link | posedge clk_rx[3] | 1.34 |
| posedge $glbnet$clk_link | posedge clk_rx[4] | 1.38 |
| posedge $glbnet$clk_link | posedge clk_rx[5] | 1.67 |
| posedge $glbnet$clk_link | posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.15 |
| posedge $glbnet$clk_link | negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.15 |
| posedge $glbnet$clk_link | posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.34 |
| posedge $glbnet$clk_link | negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.83 |
| posedge $glbnet$clk_link | posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.14 |
| posedge $glbnet$clk_link | negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.13 |
| posedge $glbnet$clk_link | posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.15 |
| posedge $glbnet$clk_link | negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.12 |
| posedge $glbnet$clk_link | posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.34 |
| posedge $glbnet$clk_link | negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.41 |
| posedge $glbnet$clk_link | posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.40 |
| posedge $glbnet$clk_link | negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.38 |
| posedge $glbnet$spi_sck$TRELLIS_IO_IN | posedge $glbnet$clk_core | 1.82 |
| posedge clk_rx[0] | posedge $glbnet$clk_core | 1.32 |
| posedge clk_rx[0] | posedge $glbnet$clk_link | 1.36 |
| negedge clk_rx[0] | posedge $glbnet$clk_link | 0.94 |
| posedge clk_rx[1] | posedge $glbnet$clk_core | 1.12 |
| posedge clk_rx[1] | posedge $glbnet$clk_link | 1.24 |
| negedge clk_rx[1] | posedge $glbnet$clk_link | 0.94 |
| posedge clk_rx[2] | posedge $glbnet$clk_core | 1.14 |
| posedge clk_rx[2] | posedge $glbnet$clk_link | 1.20 |
| negedge clk_rx[2] | posedge $glbnet$clk_link | 0.92 |
| posedge clk_rx[3] | posedge $glbnet$clk_core | 0.97 |
| posedge clk_rx[3] | posedge $glbnet$clk_link | 1.18 |
| negedge clk_rx[3] | posedge $glbnet$clk_link | 0.94 |
| posedge clk_rx[4] | posedge $glbnet$clk_core | 1.11 |
| posedge clk_rx[4] | posedge $glbnet$clk_link | 1.41 |
| negedge clk_rx[4] | posedge $glbnet$clk_link | 0.97 |
| posedge clk_rx[5] | posedge $glbnet$clk_core | 1.34 |
| posedge clk_rx[5] | posedge $glbnet$clk_link | 1.49 |
| negedge clk_rx[5] | posedge $glbnet$clk_link | 0.94 |
| posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[0] | 1.11 |
| negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[0] | 1.10 |
| posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[1] | 1.12 |
| negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[1] | 0.79 |
| posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[2] | 0.92 |
| negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[2] | 0.91 |
| posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[3] | 0.92 |
| negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[3] | 0.92 |
| posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[4] | 1.13 |
| negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[4] | 1.18 |
| posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[5] | 0.92 |
| negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[5] | 1.12 |

Result: pass, every clock meets its target and no hold violation is reported.

## Place and route of build/release/90e4931874/out/pnr_B_s2

Variant B, seed 2, full device.

### Utilisation

| Resource | Used | Available | % |
|---|---|---|---|
| TRELLIS_COMB | 54068 | 83640 | 64.6 |
| TRELLIS_FF | 32429 | 83640 | 38.8 |
| TRELLIS_RAMW | 504 | 10455 | 4.8 |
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
| u_clkrst | 20 | 40 | 0 | 29 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 2 |
| u_host | 3042 | 1304 | 92 | 2391 | 0 | 23 | 0 | 0 | 0 | 46 | 0 | 0 |
| u_sched | 7008 | 104 | 824 | 3278 | 0 | 206 | 0 | 0 | 0 | 412 | 0 | 0 |
| u_sram | 3768 | 494 | 20 | 2018 | 0 | 5 | 72 | 12 | 60 | 10 | 0 | 0 |
| g_slot[6].g_downlink | 1 | 0 | 0 | 1 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].g_downlink | 1 | 0 | 0 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].g_link | 7 | 10 | 0 | 40 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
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
| g_slot[6].u_dl | 1142 | 396 | 72 | 656 | 1 | 18 | 0 | 0 | 0 | 36 | 0 | 0 |
| g_slot[7].u_dl | 1077 | 396 | 72 | 656 | 1 | 18 | 0 | 0 | 0 | 36 | 0 | 0 |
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
| g_slot[0].u_link | 556 | 292 | 0 | 602 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_link | 578 | 292 | 0 | 607 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_link | 634 | 292 | 0 | 609 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_link | 800 | 318 | 0 | 605 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_link | 578 | 294 | 0 | 601 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_link | 562 | 294 | 0 | 602 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_link_io | 13 | 24 | 0 | 27 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[1].u_link_io | 13 | 24 | 0 | 27 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[2].u_link_io | 13 | 24 | 0 | 27 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[3].u_link_io | 13 | 24 | 0 | 27 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[4].u_link_io | 13 | 24 | 0 | 27 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[5].u_link_io | 13 | 24 | 0 | 27 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[0].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_read_data | 1 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_slot | 3529 | 922 | 156 | 2764 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[1].u_slot | 3526 | 936 | 156 | 2765 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[2].u_slot | 3463 | 930 | 156 | 2763 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[3].u_slot | 3298 | 906 | 156 | 2767 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[4].u_slot | 3514 | 928 | 156 | 2771 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[5].u_slot | 3545 | 932 | 156 | 2770 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[0].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_to_sched | 3 | 0 | 0 | 3 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_to_sched | 0 | 0 | 0 | 3 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_to_sched_data | 0 | 0 | 0 | 40 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_to_sched_data | 0 | 0 | 0 | 40 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| (top and tool cells) | 23 | 0 | 0 | 44 | 0 | 0 | 74 | 50 | 0 | 0 | 4 | 0 |
| all slots, g_downlink | 2 | 0 | 0 | 3 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, g_link | 7 | 10 | 0 | 206 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_buffer_events | 48 | 0 | 0 | 120 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_dl | 2219 | 792 | 144 | 1312 | 2 | 36 | 0 | 0 | 0 | 72 | 0 | 0 |
| all slots, u_from_sched | 0 | 0 | 0 | 36 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_from_sched_data | 0 | 0 | 0 | 54 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link | 3708 | 1782 | 0 | 3626 | 12 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link_io | 78 | 144 | 0 | 162 | 0 | 0 | 0 | 0 | 0 | 0 | 6 | 0 |
| all slots, u_read_data | 1 | 0 | 0 | 1048 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_slot | 20875 | 5554 | 936 | 16600 | 60 | 234 | 0 | 0 | 0 | 468 | 0 | 0 |
| all slots, u_to_sched | 21 | 0 | 0 | 30 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_to_sched_data | 0 | 0 | 0 | 1472 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| total | 40820 | 10224 | 2016 | 32429 | 74 | 504 | 146 | 62 | 60 | 1008 | 10 | 2 |

### Clocks

| Clock | Target MHz | Fmax MHz | Margin | nextpnr constraint MHz | Result |
|---|---|---|---|---|---|
| $glbnet$clk_core | 90.0 | 100.42 | +11.6% | 90.00 | pass |
| $glbnet$clk_link | 100.0 | 109.33 | +9.3% | 100.00 | pass |
| $glbnet$clk_sram_out | 90.0 | no interior paths | | | - |
| $glbnet$spi_sck$TRELLIS_IO_IN | 20.0 | 91.12 | +355.6% | 20.00 | pass |
| clk_rx[0] | 100.0 | 179.02 | +79.0% | 100.00 | pass |
| clk_rx[1] | 100.0 | 149.16 | +49.2% | 100.00 | pass |
| clk_rx[2] | 100.0 | 174.34 | +74.3% | 100.00 | pass |
| clk_rx[3] | 100.0 | 179.60 | +79.6% | 100.00 | pass |
| clk_rx[4] | 100.0 | 177.43 | +77.4% | 100.00 | pass |
| clk_rx[5] | 100.0 | 166.89 | +66.9% | 100.00 | pass |
| g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 417.01 | +317.0% | 12.00 | pass |
| g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 285.88 | +185.9% | 12.00 | pass |
| g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 473.04 | +373.0% | 12.00 | pass |
| g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 400.64 | +300.6% | 12.00 | pass |
| g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 330.69 | +230.7% | 12.00 | pass |
| g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 468.16 | +368.2% | 12.00 | pass |

### Worst path of each clock

- $glbnet$spi_sck$TRELLIS_IO_IN: 5.49 ns, 6 logic levels, 3.72 ns routing, from `u_host.u_spi.irq_sync_LUT4_A_C_TRELLIS_FF_Q.Q` to `u_host.u_spi.ack_error_capture_LUT4_B_Z_LUT4_D_Z_LUT4_Z_16_B_TRELLIS_FF_Q.DI`
- g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.01 ns, 1 logic levels, 0.49 ns routing, from `g_slot[5].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[5].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[5]: 3.00 ns, 2 logic levels, 2.06 ns routing, from `g_slot[5].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_2.Q` to `g_slot[5].g_link.u_link.u_rx_fifo.mem.0.0.DIA10`
- g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.97 ns, 1 logic levels, 0.94 ns routing, from `g_slot[4].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[4].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[4]: 2.82 ns, 2 logic levels, 1.88 ns routing, from `g_slot[4].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_6.Q` to `g_slot[4].g_link.u_link.u_rx_fifo.mem.0.0.DIA10`
- g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.06 ns, 1 logic levels, 0.67 ns routing, from `g_slot[3].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[3].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[3]: 2.78 ns, 2 logic levels, 1.85 ns routing, from `g_slot[3].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q.Q` to `g_slot[3].g_link.u_link.u_rx_fifo.mem.0.0.DIA11`
- g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.26 ns, 1 logic levels, 0.48 ns routing, from `g_slot[2].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[2].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[2]: 2.87 ns, 2 logic levels, 1.93 ns routing, from `g_slot[2].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_6.Q` to `g_slot[2].g_link.u_link.u_rx_fifo.mem.0.0.DIA10`
- g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2]: 2.29 ns, 1 logic levels, 1.17 ns routing, from `g_slot[1].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[1].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[1]: 3.35 ns, 2 logic levels, 2.60 ns routing, from `g_slot[1].g_link.u_link_io.g_sample.g_double.slot_take_TRELLIS_FF_Q.Q` to `g_slot[1].g_link.u_link.u_rx.d_fall_TRELLIS_FF_Q.M`
- g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.30 ns, 0 logic levels, 0.80 ns routing, from `g_slot[0].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.CLK` to `g_slot[0].g_link.u_link_io.g_sample.g_double.sample_fall_TRELLIS_FF_Q_1.CE`
- clk_rx[0]: 2.79 ns, 2 logic levels, 1.86 ns routing, from `g_slot[0].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q.Q` to `g_slot[0].g_link.u_link.u_rx_fifo.mem.0.0.DIA11`
- $glbnet$clk_link: 9.15 ns, 9 logic levels, 7.13 ns routing, from `g_slot[5].g_link.u_link.rx_count_TRELLIS_FF_Q_5.Q` to `g_slot[5].g_link.u_link.error_toggle_TRELLIS_FF_Q_1.CE`
- $glbnet$clk_core: 9.96 ns, 14 logic levels, 7.51 ns routing, from `u_host.dl_base_word_TRELLIS_FF_Q_39.Q` to `g_slot[6].g_downlink.u_dl.u_dma.words_left_TRELLIS_FF_Q_12.DI`

### Hold

nextpnr reports no hold violation. It checks hold inside each clock and between clocks that share a driver, and prints the section only when it finds one.

### Paths between clocks

| From | To | Max delay ns |
|---|---|---|
| <async> | posedge $glbnet$clk_core | 4.35 |
| <async> | posedge $glbnet$clk_link | 5.99 |
| <async> | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 5.47 |
| <async> | negedge $glbnet$spi_sck$TRELLIS_IO_IN | 5.02 |
| <async> | posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.64 |
| <async> | negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.83 |
| <async> | posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.88 |
| <async> | negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.86 |
| <async> | posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.09 |
| <async> | negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.09 |
| <async> | posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.72 |
| <async> | negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.56 |
| <async> | posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.59 |
| <async> | negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.81 |
| <async> | posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.88 |
| <async> | negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.04 |
| posedge $glbnet$clk_core | <async> | 4.84 |
| posedge $glbnet$clk_core | posedge $glbnet$clk_link | 1.46 |
| posedge $glbnet$clk_core | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 2.62 |
| posedge $glbnet$clk_core | posedge clk_rx[0] | 1.13 |
| posedge $glbnet$clk_core | posedge clk_rx[1] | 1.38 |
| posedge $glbnet$clk_core | posedge clk_rx[2] | 1.39 |
| posedge $glbnet$clk_core | posedge clk_rx[3] | 0.97 |
| posedge $glbnet$clk_core | posedge clk_rx[4] | 1.20 |
| posedge $glbnet$clk_core | posedge clk_rx[5] | 1.42 |
| posedge $glbnet$clk_link | posedge $glbnet$clk_core | 1.91 |
| posedge $glbnet$clk_link | posedge clk_rx[0] | 1.34 |
| posedge $glbnet$clk_link | posedge clk_rx[1] | 1.66 |
| posedge $glbnet$clk_link | posedge clk_rx[2] | 1.40 |
| posedge $glbnet$clk_link | posedge clk_rx[3] | 1.14 |
| posedge $glbnet$clk_link | posedge clk_rx[4] | 1.51 |
| posedge $glbnet$clk_link | posedge clk_rx[5] | 2.16 |
| posedge $glbnet$clk_link | posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.27 |
| posedge $glbnet$clk_link | negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.13 |
| posedge $glbnet$clk_link | posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.15 |
| posedge $glbnet$clk_link | negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.63 |
| posedge $glbnet$clk_link | posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.14 |
| posedge $glbnet$clk_link | negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.32 |
| posedge $glbnet$clk_link | posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.15 |
| posedge $glbnet$clk_link | negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.12 |
| posedge $glbnet$clk_link | posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.34 |
| posedge $glbnet$clk_link | negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.41 |
| posedge $glbnet$clk_link | posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.57 |
| posedge $glbnet$clk_link | negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.57 |
| posedge $glbnet$spi_sck$TRELLIS_IO_IN | posedge $glbnet$clk_core | 1.43 |
| posedge clk_rx[0] | posedge $glbnet$clk_core | 1.20 |
| posedge clk_rx[0] | posedge $glbnet$clk_link | 1.37 |
| negedge clk_rx[0] | posedge $glbnet$clk_link | 0.97 |
| posedge clk_rx[1] | posedge $glbnet$clk_core | 1.12 |
| posedge clk_rx[1] | posedge $glbnet$clk_link | 1.51 |
| negedge clk_rx[1] | posedge $glbnet$clk_link | 0.77 |
| posedge clk_rx[2] | posedge $glbnet$clk_core | 0.95 |
| posedge clk_rx[2] | posedge $glbnet$clk_link | 1.36 |
| negedge clk_rx[2] | posedge $glbnet$clk_link | 0.76 |
| posedge clk_rx[3] | posedge $glbnet$clk_core | 0.96 |
| posedge clk_rx[3] | posedge $glbnet$clk_link | 1.13 |
| negedge clk_rx[3] | posedge $glbnet$clk_link | 0.77 |
| posedge clk_rx[4] | posedge $glbnet$clk_core | 0.96 |
| posedge clk_rx[4] | posedge $glbnet$clk_link | 1.41 |
| negedge clk_rx[4] | posedge $glbnet$clk_link | 0.94 |
| posedge clk_rx[5] | posedge $glbnet$clk_core | 1.15 |
| posedge clk_rx[5] | posedge $glbnet$clk_link | 1.37 |
| negedge clk_rx[5] | posedge $glbnet$clk_link | 0.94 |
| posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[0] | 0.94 |
| negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[0] | 1.11 |
| posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[1] | 0.94 |
| negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[1] | 1.18 |
| posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[2] | 0.92 |
| negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[2] | 1.13 |
| posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[3] | 0.94 |
| negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[3] | 0.92 |
| posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[4] | 1.12 |
| negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[4] | 0.97 |
| posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[5] | 1.13 |
| negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[5] | 1.37 |

Result: pass, every clock meets its target and no hold violation is reported.

## Place and route of build/release/90e4931874/out/pnr_B_s3

Variant B, seed 3, full device.

### Utilisation

| Resource | Used | Available | % |
|---|---|---|---|
| TRELLIS_COMB | 54068 | 83640 | 64.6 |
| TRELLIS_FF | 32429 | 83640 | 38.8 |
| TRELLIS_RAMW | 504 | 10455 | 4.8 |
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
| u_clkrst | 20 | 40 | 0 | 29 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 2 |
| u_host | 3042 | 1304 | 92 | 2391 | 0 | 23 | 0 | 0 | 0 | 46 | 0 | 0 |
| u_sched | 7008 | 104 | 824 | 3278 | 0 | 206 | 0 | 0 | 0 | 412 | 0 | 0 |
| u_sram | 3768 | 494 | 20 | 2018 | 0 | 5 | 72 | 12 | 60 | 10 | 0 | 0 |
| g_slot[6].g_downlink | 1 | 0 | 0 | 1 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].g_downlink | 1 | 0 | 0 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].g_link | 7 | 10 | 0 | 40 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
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
| g_slot[6].u_dl | 1142 | 396 | 72 | 656 | 1 | 18 | 0 | 0 | 0 | 36 | 0 | 0 |
| g_slot[7].u_dl | 1077 | 396 | 72 | 656 | 1 | 18 | 0 | 0 | 0 | 36 | 0 | 0 |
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
| g_slot[0].u_link | 556 | 292 | 0 | 602 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_link | 578 | 292 | 0 | 607 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_link | 634 | 292 | 0 | 609 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_link | 800 | 318 | 0 | 605 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_link | 578 | 294 | 0 | 601 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_link | 562 | 294 | 0 | 602 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_link_io | 13 | 24 | 0 | 27 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[1].u_link_io | 13 | 24 | 0 | 27 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[2].u_link_io | 13 | 24 | 0 | 27 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[3].u_link_io | 13 | 24 | 0 | 27 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[4].u_link_io | 13 | 24 | 0 | 27 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[5].u_link_io | 13 | 24 | 0 | 27 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[0].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_read_data | 1 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_slot | 3529 | 922 | 156 | 2764 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[1].u_slot | 3526 | 936 | 156 | 2765 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[2].u_slot | 3463 | 930 | 156 | 2763 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[3].u_slot | 3298 | 906 | 156 | 2767 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[4].u_slot | 3514 | 928 | 156 | 2771 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[5].u_slot | 3545 | 932 | 156 | 2770 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[0].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_to_sched | 3 | 0 | 0 | 3 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_to_sched | 0 | 0 | 0 | 3 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_to_sched_data | 0 | 0 | 0 | 40 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_to_sched_data | 0 | 0 | 0 | 40 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| (top and tool cells) | 23 | 0 | 0 | 44 | 0 | 0 | 74 | 50 | 0 | 0 | 4 | 0 |
| all slots, g_downlink | 2 | 0 | 0 | 3 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, g_link | 7 | 10 | 0 | 206 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_buffer_events | 48 | 0 | 0 | 120 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_dl | 2219 | 792 | 144 | 1312 | 2 | 36 | 0 | 0 | 0 | 72 | 0 | 0 |
| all slots, u_from_sched | 0 | 0 | 0 | 36 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_from_sched_data | 0 | 0 | 0 | 54 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link | 3708 | 1782 | 0 | 3626 | 12 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link_io | 78 | 144 | 0 | 162 | 0 | 0 | 0 | 0 | 0 | 0 | 6 | 0 |
| all slots, u_read_data | 1 | 0 | 0 | 1048 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_slot | 20875 | 5554 | 936 | 16600 | 60 | 234 | 0 | 0 | 0 | 468 | 0 | 0 |
| all slots, u_to_sched | 21 | 0 | 0 | 30 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_to_sched_data | 0 | 0 | 0 | 1472 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| total | 40820 | 10224 | 2016 | 32429 | 74 | 504 | 146 | 62 | 60 | 1008 | 10 | 2 |

### Clocks

| Clock | Target MHz | Fmax MHz | Margin | nextpnr constraint MHz | Result |
|---|---|---|---|---|---|
| $glbnet$clk_core | 90.0 | 103.56 | +15.1% | 90.00 | pass |
| $glbnet$clk_link | 100.0 | 101.61 | +1.6% | 100.00 | pass |
| $glbnet$clk_sram_out | 90.0 | no interior paths | | | - |
| $glbnet$spi_sck$TRELLIS_IO_IN | 20.0 | 83.06 | +315.3% | 20.00 | pass |
| clk_rx[0] | 100.0 | 161.71 | +61.7% | 100.00 | pass |
| clk_rx[1] | 100.0 | 144.18 | +44.2% | 100.00 | pass |
| clk_rx[2] | 100.0 | 176.18 | +76.2% | 100.00 | pass |
| clk_rx[3] | 100.0 | 188.75 | +88.8% | 100.00 | pass |
| clk_rx[4] | 100.0 | 163.51 | +63.5% | 100.00 | pass |
| clk_rx[5] | 100.0 | 157.23 | +57.2% | 100.00 | pass |
| g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 296.74 | +196.7% | 12.00 | pass |
| g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 410.51 | +310.5% | 12.00 | pass |
| g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 429.55 | +329.6% | 12.00 | pass |
| g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 403.88 | +303.9% | 12.00 | pass |
| g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 291.89 | +191.9% | 12.00 | pass |
| g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 250.00 | +150.0% | 12.00 | pass |

### Worst path of each clock

- $glbnet$spi_sck$TRELLIS_IO_IN: 6.02 ns, 6 logic levels, 4.26 ns routing, from `u_host.u_spi.irq_sync_LUT4_A_C_TRELLIS_FF_Q.Q` to `u_host.u_spi.ack_error_capture_LUT4_B_Z_LUT4_D_Z_LUT4_Z_8_B_TRELLIS_FF_Q.DI`
- g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2]: 2.67 ns, 1 logic levels, 1.43 ns routing, from `g_slot[5].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[5].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[5]: 3.18 ns, 2 logic levels, 2.25 ns routing, from `g_slot[5].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_2.Q` to `g_slot[5].g_link.u_link.u_rx_fifo.mem.0.0.DIA10`
- g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2]: 2.58 ns, 0 logic levels, 1.32 ns routing, from `g_slot[4].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[4].g_link.u_link_io.g_sample.g_double.sample_rise_TRELLIS_FF_Q_1.CE`
- clk_rx[4]: 3.06 ns, 2 logic levels, 2.12 ns routing, from `g_slot[4].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_4.Q` to `g_slot[4].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.26 ns, 1 logic levels, 0.66 ns routing, from `g_slot[3].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[3].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[3]: 2.65 ns, 2 logic levels, 1.72 ns routing, from `g_slot[3].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_8.Q` to `g_slot[3].g_link.u_link.u_rx_fifo.mem.0.0.DIA10`
- g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.56 ns, 0 logic levels, 0.77 ns routing, from `g_slot[2].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.CLK` to `g_slot[2].g_link.u_link_io.g_sample.g_double.sample_fall_TRELLIS_FF_Q_1.CE`
- clk_rx[2]: 2.84 ns, 2 logic levels, 2.08 ns routing, from `g_slot[2].g_link.u_link_io.g_sample.g_double.slot_take_TRELLIS_FF_Q.Q` to `g_slot[2].g_link.u_link.u_rx.d_fall_TRELLIS_FF_Q.M`
- g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.41 ns, 1 logic levels, 0.64 ns routing, from `g_slot[1].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[1].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[1]: 3.47 ns, 2 logic levels, 2.71 ns routing, from `g_slot[1].g_link.u_link_io.g_sample.g_double.take_rise_TRELLIS_FF_Q_1.Q` to `g_slot[1].g_link.u_link.u_rx.d_fall_TRELLIS_FF_Q.M`
- g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.23 ns, 1 logic levels, 1.11 ns routing, from `g_slot[0].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[0].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[0]: 3.09 ns, 2 logic levels, 2.16 ns routing, from `g_slot[0].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_8.Q` to `g_slot[0].g_link.u_link.u_rx_fifo.mem.0.0.DIA10`
- $glbnet$clk_link: 9.84 ns, 10 logic levels, 7.65 ns routing, from `g_slot[5].g_link.u_link.rx_rd_gray_sync_TRELLIS_FF_Q_8.Q` to `g_slot[5].g_link.u_link.rx_read_TRELLIS_FF_Q_10.DI`
- $glbnet$clk_core: 9.66 ns, 9 logic levels, 7.64 ns routing, from `u_sched.sel_addr_TRELLIS_FF_Q_9.Q` to `u_sched.acc_addr_TRELLIS_FF_Q_19.DI`

### Hold

nextpnr reports no hold violation. It checks hold inside each clock and between clocks that share a driver, and prints the section only when it finds one.

### Paths between clocks

| From | To | Max delay ns |
|---|---|---|
| <async> | posedge $glbnet$clk_core | 4.99 |
| <async> | posedge $glbnet$clk_link | 5.01 |
| <async> | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 6.37 |
| <async> | negedge $glbnet$spi_sck$TRELLIS_IO_IN | 5.71 |
| <async> | posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.64 |
| <async> | negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.83 |
| <async> | posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.88 |
| <async> | negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.86 |
| <async> | posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.09 |
| <async> | negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.09 |
| <async> | posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.72 |
| <async> | negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.56 |
| <async> | posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.59 |
| <async> | negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.81 |
| <async> | posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.88 |
| <async> | negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.04 |
| posedge $glbnet$clk_core | <async> | 4.61 |
| posedge $glbnet$clk_core | posedge $glbnet$clk_link | 1.80 |
| posedge $glbnet$clk_core | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 3.49 |
| posedge $glbnet$clk_core | posedge clk_rx[0] | 1.16 |
| posedge $glbnet$clk_core | posedge clk_rx[1] | 1.23 |
| posedge $glbnet$clk_core | posedge clk_rx[2] | 1.20 |
| posedge $glbnet$clk_core | posedge clk_rx[3] | 1.12 |
| posedge $glbnet$clk_core | posedge clk_rx[4] | 1.13 |
| posedge $glbnet$clk_core | posedge clk_rx[5] | 1.37 |
| posedge $glbnet$clk_link | posedge $glbnet$clk_core | 1.53 |
| posedge $glbnet$clk_link | posedge clk_rx[0] | 1.61 |
| posedge $glbnet$clk_link | posedge clk_rx[1] | 1.39 |
| posedge $glbnet$clk_link | posedge clk_rx[2] | 1.62 |
| posedge $glbnet$clk_link | posedge clk_rx[3] | 1.80 |
| posedge $glbnet$clk_link | posedge clk_rx[4] | 1.62 |
| posedge $glbnet$clk_link | posedge clk_rx[5] | 1.89 |
| posedge $glbnet$clk_link | posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.15 |
| posedge $glbnet$clk_link | negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.44 |
| posedge $glbnet$clk_link | posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.38 |
| posedge $glbnet$clk_link | negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.40 |
| posedge $glbnet$clk_link | posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.14 |
| posedge $glbnet$clk_link | negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.12 |
| posedge $glbnet$clk_link | posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.14 |
| posedge $glbnet$clk_link | negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.13 |
| posedge $glbnet$clk_link | posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.15 |
| posedge $glbnet$clk_link | negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.62 |
| posedge $glbnet$clk_link | posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.59 |
| posedge $glbnet$clk_link | negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.90 |
| posedge $glbnet$spi_sck$TRELLIS_IO_IN | posedge $glbnet$clk_core | 1.82 |
| posedge clk_rx[0] | posedge $glbnet$clk_core | 1.20 |
| posedge clk_rx[0] | posedge $glbnet$clk_link | 1.36 |
| negedge clk_rx[0] | posedge $glbnet$clk_link | 0.94 |
| posedge clk_rx[1] | posedge $glbnet$clk_core | 1.12 |
| posedge clk_rx[1] | posedge $glbnet$clk_link | 1.36 |
| negedge clk_rx[1] | posedge $glbnet$clk_link | 0.92 |
| posedge clk_rx[2] | posedge $glbnet$clk_core | 1.14 |
| posedge clk_rx[2] | posedge $glbnet$clk_link | 1.18 |
| negedge clk_rx[2] | posedge $glbnet$clk_link | 0.76 |
| posedge clk_rx[3] | posedge $glbnet$clk_core | 0.94 |
| posedge clk_rx[3] | posedge $glbnet$clk_link | 1.21 |
| negedge clk_rx[3] | posedge $glbnet$clk_link | 0.92 |
| posedge clk_rx[4] | posedge $glbnet$clk_core | 0.96 |
| posedge clk_rx[4] | posedge $glbnet$clk_link | 1.61 |
| negedge clk_rx[4] | posedge $glbnet$clk_link | 0.76 |
| posedge clk_rx[5] | posedge $glbnet$clk_core | 1.19 |
| posedge clk_rx[5] | posedge $glbnet$clk_link | 1.36 |
| negedge clk_rx[5] | posedge $glbnet$clk_link | 1.15 |
| posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[0] | 1.01 |
| negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[0] | 0.92 |
| posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[1] | 0.94 |
| negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[1] | 0.97 |
| posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[2] | 1.02 |
| negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[2] | 1.06 |
| posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[3] | 0.92 |
| negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[3] | 0.92 |
| posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[4] | 1.18 |
| negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[4] | 0.76 |
| posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[5] | 1.01 |
| negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[5] | 1.15 |

Result: pass, every clock meets its target and no hold violation is reported.

## Place and route of build/release/90e4931874/out/pnr_B_s4

Variant B, seed 4, full device.

### Utilisation

| Resource | Used | Available | % |
|---|---|---|---|
| TRELLIS_COMB | 54068 | 83640 | 64.6 |
| TRELLIS_FF | 32429 | 83640 | 38.8 |
| TRELLIS_RAMW | 504 | 10455 | 4.8 |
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
| u_clkrst | 20 | 40 | 0 | 29 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 2 |
| u_host | 3042 | 1304 | 92 | 2391 | 0 | 23 | 0 | 0 | 0 | 46 | 0 | 0 |
| u_sched | 7008 | 104 | 824 | 3278 | 0 | 206 | 0 | 0 | 0 | 412 | 0 | 0 |
| u_sram | 3768 | 494 | 20 | 2018 | 0 | 5 | 72 | 12 | 60 | 10 | 0 | 0 |
| g_slot[6].g_downlink | 1 | 0 | 0 | 1 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].g_downlink | 1 | 0 | 0 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].g_link | 7 | 10 | 0 | 40 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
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
| g_slot[6].u_dl | 1142 | 396 | 72 | 656 | 1 | 18 | 0 | 0 | 0 | 36 | 0 | 0 |
| g_slot[7].u_dl | 1077 | 396 | 72 | 656 | 1 | 18 | 0 | 0 | 0 | 36 | 0 | 0 |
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
| g_slot[0].u_link | 556 | 292 | 0 | 602 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_link | 578 | 292 | 0 | 607 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_link | 634 | 292 | 0 | 609 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_link | 800 | 318 | 0 | 605 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_link | 578 | 294 | 0 | 601 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_link | 562 | 294 | 0 | 602 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_link_io | 13 | 24 | 0 | 27 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[1].u_link_io | 13 | 24 | 0 | 27 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[2].u_link_io | 13 | 24 | 0 | 27 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[3].u_link_io | 13 | 24 | 0 | 27 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[4].u_link_io | 13 | 24 | 0 | 27 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[5].u_link_io | 13 | 24 | 0 | 27 | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 |
| g_slot[0].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_read_data | 0 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_read_data | 1 | 0 | 0 | 131 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_slot | 3529 | 922 | 156 | 2764 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[1].u_slot | 3526 | 936 | 156 | 2765 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[2].u_slot | 3463 | 930 | 156 | 2763 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[3].u_slot | 3298 | 906 | 156 | 2767 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[4].u_slot | 3514 | 928 | 156 | 2771 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[5].u_slot | 3545 | 932 | 156 | 2770 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[0].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_to_sched | 3 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_to_sched | 3 | 0 | 0 | 3 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_to_sched | 0 | 0 | 0 | 3 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_to_sched_data | 0 | 0 | 0 | 232 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_to_sched_data | 0 | 0 | 0 | 40 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_to_sched_data | 0 | 0 | 0 | 40 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| (top and tool cells) | 23 | 0 | 0 | 44 | 0 | 0 | 74 | 50 | 0 | 0 | 4 | 0 |
| all slots, g_downlink | 2 | 0 | 0 | 3 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, g_link | 7 | 10 | 0 | 206 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_buffer_events | 48 | 0 | 0 | 120 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_dl | 2219 | 792 | 144 | 1312 | 2 | 36 | 0 | 0 | 0 | 72 | 0 | 0 |
| all slots, u_from_sched | 0 | 0 | 0 | 36 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_from_sched_data | 0 | 0 | 0 | 54 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link | 3708 | 1782 | 0 | 3626 | 12 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link_io | 78 | 144 | 0 | 162 | 0 | 0 | 0 | 0 | 0 | 0 | 6 | 0 |
| all slots, u_read_data | 1 | 0 | 0 | 1048 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_slot | 20875 | 5554 | 936 | 16600 | 60 | 234 | 0 | 0 | 0 | 468 | 0 | 0 |
| all slots, u_to_sched | 21 | 0 | 0 | 30 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_to_sched_data | 0 | 0 | 0 | 1472 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| total | 40820 | 10224 | 2016 | 32429 | 74 | 504 | 146 | 62 | 60 | 1008 | 10 | 2 |

### Clocks

| Clock | Target MHz | Fmax MHz | Margin | nextpnr constraint MHz | Result |
|---|---|---|---|---|---|
| $glbnet$clk_core | 90.0 | 101.65 | +12.9% | 90.00 | pass |
| $glbnet$clk_link | 100.0 | 111.94 | +11.9% | 100.00 | pass |
| $glbnet$clk_sram_out | 90.0 | no interior paths | | | - |
| $glbnet$spi_sck$TRELLIS_IO_IN | 20.0 | 76.01 | +280.1% | 20.00 | pass |
| clk_rx[0] | 100.0 | 159.03 | +59.0% | 100.00 | pass |
| clk_rx[1] | 100.0 | 178.13 | +78.1% | 100.00 | pass |
| clk_rx[2] | 100.0 | 155.47 | +55.5% | 100.00 | pass |
| clk_rx[3] | 100.0 | 165.40 | +65.4% | 100.00 | pass |
| clk_rx[4] | 100.0 | 173.07 | +73.1% | 100.00 | pass |
| clk_rx[5] | 100.0 | 172.71 | +72.7% | 100.00 | pass |
| g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 339.67 | +239.7% | 12.00 | pass |
| g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 372.02 | +272.0% | 12.00 | pass |
| g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 403.88 | +303.9% | 12.00 | pass |
| g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 444.44 | +344.4% | 12.00 | pass |
| g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 254.58 | +154.6% | 12.00 | pass |
| g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 280.27 | +180.3% | 12.00 | pass |

### Worst path of each clock

- $glbnet$spi_sck$TRELLIS_IO_IN: 6.58 ns, 6 logic levels, 4.82 ns routing, from `u_host.u_spi.irq_sync_LUT4_A_C_TRELLIS_FF_Q.Q` to `u_host.u_spi.ready_sync_LUT4_C_Z_LUT4_Z_D_TRELLIS_FF_Q.DI`
- g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2]: 2.06 ns, 1 logic levels, 1.21 ns routing, from `g_slot[5].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[5].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[5]: 2.90 ns, 2 logic levels, 1.96 ns routing, from `g_slot[5].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_1.Q` to `g_slot[5].g_link.u_link.u_rx_fifo.mem.0.0.DIA12`
- g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2]: 2.41 ns, 1 logic levels, 1.39 ns routing, from `g_slot[4].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[4].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[4]: 2.89 ns, 2 logic levels, 1.96 ns routing, from `g_slot[4].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q.Q` to `g_slot[4].g_link.u_link.u_rx_fifo.mem.0.0.DIA12`
- g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.06 ns, 1 logic levels, 0.55 ns routing, from `g_slot[3].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[3].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[3]: 3.02 ns, 2 logic levels, 2.09 ns routing, from `g_slot[3].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_5.Q` to `g_slot[3].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.13 ns, 0 logic levels, 0.71 ns routing, from `g_slot[2].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[2].g_link.u_link_io.g_sample.g_double.sample_rise_TRELLIS_FF_Q_1.CE`
- clk_rx[2]: 3.22 ns, 2 logic levels, 2.28 ns routing, from `g_slot[2].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_3.Q` to `g_slot[2].g_link.u_link.u_rx_fifo.mem.0.0.DIA11`
- g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.52 ns, 1 logic levels, 0.77 ns routing, from `g_slot[1].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[1].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[1]: 2.81 ns, 2 logic levels, 1.87 ns routing, from `g_slot[1].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_4.Q` to `g_slot[1].g_link.u_link.u_rx_fifo.mem.0.0.DIA13`
- g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.18 ns, 1 logic levels, 0.90 ns routing, from `g_slot[0].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[0].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[0]: 3.14 ns, 2 logic levels, 2.39 ns routing, from `g_slot[0].g_link.u_link_io.g_sample.g_double.slot_take_TRELLIS_FF_Q.Q` to `g_slot[0].g_link.u_link.u_rx.d_fall_TRELLIS_FF_Q.M`
- $glbnet$clk_link: 8.93 ns, 10 logic levels, 6.74 ns routing, from `g_slot[5].g_link.u_link.rx_wr_gray_sync_TRELLIS_FF_Q_9.Q` to `g_slot[5].g_link.u_link.rx_count_TRELLIS_FF_Q.DI`
- $glbnet$clk_core: 9.84 ns, 28 logic levels, 6.67 ns routing, from `u_host.dl_base_word_TRELLIS_FF_Q_39.Q` to `g_slot[6].g_downlink.u_dl.u_dma.words_left_TRELLIS_FF_Q_18.DI`

### Hold

nextpnr reports no hold violation. It checks hold inside each clock and between clocks that share a driver, and prints the section only when it finds one.

### Paths between clocks

| From | To | Max delay ns |
|---|---|---|
| <async> | posedge $glbnet$clk_core | 5.00 |
| <async> | posedge $glbnet$clk_link | 5.37 |
| <async> | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 6.56 |
| <async> | negedge $glbnet$spi_sck$TRELLIS_IO_IN | 6.17 |
| <async> | posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.64 |
| <async> | negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.83 |
| <async> | posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.88 |
| <async> | negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.86 |
| <async> | posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.09 |
| <async> | negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.09 |
| <async> | posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.72 |
| <async> | negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.56 |
| <async> | posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.59 |
| <async> | negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.81 |
| <async> | posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | 0.88 |
| <async> | negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.04 |
| posedge $glbnet$clk_core | <async> | 4.90 |
| posedge $glbnet$clk_core | posedge $glbnet$clk_link | 1.76 |
| posedge $glbnet$clk_core | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 2.91 |
| posedge $glbnet$clk_core | posedge clk_rx[0] | 1.39 |
| posedge $glbnet$clk_core | posedge clk_rx[1] | 1.25 |
| posedge $glbnet$clk_core | posedge clk_rx[2] | 1.22 |
| posedge $glbnet$clk_core | posedge clk_rx[3] | 1.12 |
| posedge $glbnet$clk_core | posedge clk_rx[4] | 1.12 |
| posedge $glbnet$clk_core | posedge clk_rx[5] | 1.43 |
| posedge $glbnet$clk_link | posedge $glbnet$clk_core | 1.70 |
| posedge $glbnet$clk_link | posedge clk_rx[0] | 1.63 |
| posedge $glbnet$clk_link | posedge clk_rx[1] | 1.93 |
| posedge $glbnet$clk_link | posedge clk_rx[2] | 1.42 |
| posedge $glbnet$clk_link | posedge clk_rx[3] | 1.15 |
| posedge $glbnet$clk_link | posedge clk_rx[4] | 1.69 |
| posedge $glbnet$clk_link | posedge clk_rx[5] | 1.85 |
| posedge $glbnet$clk_link | posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.13 |
| posedge $glbnet$clk_link | negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.15 |
| posedge $glbnet$clk_link | posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.42 |
| posedge $glbnet$clk_link | negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.15 |
| posedge $glbnet$clk_link | posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.38 |
| posedge $glbnet$clk_link | negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.34 |
| posedge $glbnet$clk_link | posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.12 |
| posedge $glbnet$clk_link | negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.13 |
| posedge $glbnet$clk_link | posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.35 |
| posedge $glbnet$clk_link | negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.67 |
| posedge $glbnet$clk_link | posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.15 |
| posedge $glbnet$clk_link | negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.74 |
| posedge $glbnet$spi_sck$TRELLIS_IO_IN | posedge $glbnet$clk_core | 1.58 |
| posedge clk_rx[0] | posedge $glbnet$clk_core | 1.16 |
| posedge clk_rx[0] | posedge $glbnet$clk_link | 1.42 |
| negedge clk_rx[0] | posedge $glbnet$clk_link | 0.77 |
| posedge clk_rx[1] | posedge $glbnet$clk_core | 1.12 |
| posedge clk_rx[1] | posedge $glbnet$clk_link | 1.64 |
| negedge clk_rx[1] | posedge $glbnet$clk_link | 0.91 |
| posedge clk_rx[2] | posedge $glbnet$clk_core | 0.95 |
| posedge clk_rx[2] | posedge $glbnet$clk_link | 1.35 |
| negedge clk_rx[2] | posedge $glbnet$clk_link | 0.94 |
| posedge clk_rx[3] | posedge $glbnet$clk_core | 0.95 |
| posedge clk_rx[3] | posedge $glbnet$clk_link | 1.12 |
| negedge clk_rx[3] | posedge $glbnet$clk_link | 0.77 |
| posedge clk_rx[4] | posedge $glbnet$clk_core | 0.95 |
| posedge clk_rx[4] | posedge $glbnet$clk_link | 1.67 |
| negedge clk_rx[4] | posedge $glbnet$clk_link | 1.01 |
| posedge clk_rx[5] | posedge $glbnet$clk_core | 1.31 |
| posedge clk_rx[5] | posedge $glbnet$clk_link | 1.39 |
| negedge clk_rx[5] | posedge $glbnet$clk_link | 0.94 |
| posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[0] | 0.94 |
| negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[0] | 1.19 |
| posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[1] | 0.92 |
| negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[1] | 1.13 |
| posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[2] | 1.15 |
| negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[2] | 0.99 |
| posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[3] | 0.92 |
| negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[3] | 0.97 |
| posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[4] | 1.40 |
| negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[4] | 0.97 |
| posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[5] | 1.00 |
| negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[5] | 1.45 |

Result: pass, every clock meets its target and no hold violation is reported.
