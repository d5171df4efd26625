# Release run of f6fea187e3

Commit f6fea187e39e77cb679afff0773737a5a183297f, variants A B, seeds 1 2 3 4, built from a fresh clone by scripts/release.sh on 2026-12-23.
Tools: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0) "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1) 

| Bar | Variant A | Variant B |
|---|---|---|
| place-and-route command | pass: --seed 1 --placer static --pre-place flow/preplace.py --pre-route flow/preroute.py --post-route flow/rxroute_check.py --router router1, no allow-fail or unconstrained-IO option | pass: --seed 1 --placer static --pre-place flow/preplace.py --pre-route flow/preroute.py --post-route flow/rxroute_check.py --router router1, no allow-fail or unconstrained-IO option |
| synthesis | pass: 47554 LUT4, 96 DP16KD | pass: 40834 LUT4, 74 DP16KD |
| utilisation, committed seed | pass: seed 1: TRELLIS_COMB 63356 (75.7%), TRELLIS_FF 38778 (46.4%), DP16KD 96 (46.2%) | pass: seed 1: TRELLIS_COMB 54088 (64.7%), TRELLIS_FF 32425 (38.8%), DP16KD 74 (35.6%) |
| delivered bitstream | pass: seed 1, 1485668 bytes, SHA-256 c0e9eb5c8698f887e0230fda109d96755d5c932bd7f9cd94988ccc7c6b9468e1 | pass: seed 1, 1307318 bytes, SHA-256 ebed7e89531afe470e857b751ad636d854c91932334259b3592a5c2a8e035b35 |
| seed 1 clocks, MHz (clk_core 90, clk_link 100, clk_rx 100, spi_sck 20) | pass: clk_core 102.79, clk_link 108.44, clk_rx 154.51, spi_sck 72.35 | pass: clk_core 99.10, clk_link 106.80, clk_rx 146.63, spi_sck 105.22 |
| seed 1 hold | pass: no hold violation reported | pass: no hold violation reported |
| seed 1 crossings | pass: 942 endpoints, 0 failures, 102 on variant A rows | pass: 830 endpoints, 0 failures, 102 on variant B rows |
| seed 1 receive windows | pass: 8 links, G 0 to 6 ns, worst margin 0.98 ns (link 6, window setup) against 0.5, every link holds for G up to 8.17 ns | pass: 6 links, G 0 to 6 ns, worst margin 1.04 ns (link 3, window setup) against 0.5, every link holds for G up to 8.18 ns |
| seed 1 SPI pins | pass: MISO setup 3.15 hold 20.85, MOSI setup 3.06 hold 18.60, chip select setup 17.72 hold 23.53 ns | pass: MISO setup 3.15 hold 20.85, MOSI setup 4.54 hold 17.23, chip select setup 16.18 hold 24.38 ns |
| seed 1 PLL references (pll-reference) | pass: u_pll_core dedicated 0.25 ns, u_pll_link dedicated 0.25 ns | pass: u_pll_core dedicated 0.25 ns, u_pll_link dedicated 0.25 ns |
| seed 1 downlink pins (dl-timing) | - | pass: downlink 0 setup 38.50 hold 38.50, downlink 1 setup 38.50 hold 38.50 ns |
| seed 1 bitstream (ecppack) | pass: 1485668 bytes | pass: 1307318 bytes |
| seed 2 clocks, MHz (clk_core 90, clk_link 100, clk_rx 100, spi_sck 20) | pass: clk_core 107.25, clk_link 105.61, clk_rx 143.60, spi_sck 67.32 | pass: clk_core 101.66, clk_link 111.54, clk_rx 164.85, spi_sck 98.41 |
| seed 2 hold | pass: no hold violation reported | pass: no hold violation reported |
| seed 2 crossings | pass: 942 endpoints, 0 failures, 102 on variant A rows | pass: 830 endpoints, 0 failures, 102 on variant B rows |
| seed 2 receive windows | pass: 8 links, G 0 to 6 ns, worst margin 0.98 ns (link 6, window setup) against 0.5, every link holds for G up to 8.28 ns | pass: 6 links, G 0 to 6 ns, worst margin 1.04 ns (link 3, window setup) against 0.5, every link holds for G up to 8.32 ns |
| seed 2 SPI pins | pass: MISO setup 3.15 hold 20.85, MOSI setup 4.28 hold 18.16, chip select setup 18.38 hold 23.73 ns | pass: MISO setup 3.15 hold 20.85, MOSI setup 5.12 hold 17.14, chip select setup 17.64 hold 23.66 ns |
| seed 2 PLL references (pll-reference) | pass: u_pll_core dedicated 0.25 ns, u_pll_link dedicated 0.25 ns | pass: u_pll_core dedicated 0.25 ns, u_pll_link dedicated 0.25 ns |
| seed 2 downlink pins (dl-timing) | - | pass: downlink 0 setup 38.50 hold 38.50, downlink 1 setup 38.50 hold 38.50 ns |
| seed 2 bitstream (ecppack) | pass: 1482753 bytes | pass: 1308296 bytes |
| seed 3 clocks, MHz (clk_core 90, clk_link 100, clk_rx 100, spi_sck 20) | pass: clk_core 104.18, clk_link 108.15, clk_rx 133.12, spi_sck 75.23 | pass: clk_core 99.51, clk_link 107.65, clk_rx 158.58, spi_sck 96.92 |
| seed 3 hold | pass: no hold violation reported | pass: no hold violation reported |
| seed 3 crossings | pass: 942 endpoints, 0 failures, 102 on variant A rows | pass: 830 endpoints, 0 failures, 102 on variant B rows |
| seed 3 receive windows | pass: 8 links, G 0 to 6 ns, worst margin 0.98 ns (link 6, window setup) against 0.5, every link holds for G up to 8.26 ns | pass: 6 links, G 0 to 6 ns, worst margin 1.04 ns (link 3, window setup) against 0.5, every link holds for G up to 8.27 ns |
| seed 3 SPI pins | pass: MISO setup 3.15 hold 20.85, MOSI setup 3.37 hold 18.64, chip select setup 17.97 hold 23.54 ns | pass: MISO setup 3.15 hold 20.85, MOSI setup 5.26 hold 17.21, chip select setup 16.92 hold 24.16 ns |
| seed 3 PLL references (pll-reference) | pass: u_pll_core dedicated 0.25 ns, u_pll_link dedicated 0.25 ns | pass: u_pll_core dedicated 0.25 ns, u_pll_link dedicated 0.25 ns |
| seed 3 downlink pins (dl-timing) | - | pass: downlink 0 setup 38.50 hold 38.50, downlink 1 setup 38.50 hold 38.50 ns |
| seed 3 bitstream (ecppack) | pass: 1484003 bytes | pass: 1307958 bytes |
| seed 4 clocks, MHz (clk_core 90, clk_link 100, clk_rx 100, spi_sck 20) | **FAIL**: no figure: build/release/f6fea187e3/out/pnr_A_s4/nextpnr.log has no routed timing report | pass: clk_core 93.51, clk_link 105.52, clk_rx 151.75, spi_sck 102.67 |
| seed 4 hold | **FAIL**: no figure: build/release/f6fea187e3/out/pnr_A_s4/nextpnr.log has no routed timing report | pass: no hold violation reported |
| seed 4 crossings | **FAIL**: no figure: no line like /^(\d+) crossing endpoints, (\d+) failures, (\d+) on rows of variant A only$/ in out/pnr_A_s4/crossings.out | pass: 830 endpoints, 0 failures, 102 on variant B rows |
| seed 4 receive windows | **FAIL**: no figure: no line like /^(PASS/FAIL) check_rx_window: (\d+) links, (\d+) failing or unbounded$/ in out/pnr_A_s4/window.out | pass: 6 links, G 0 to 6 ns, worst margin 1.04 ns (link 3, window setup) against 0.5, every link holds for G up to 8.26 ns |
| seed 4 SPI pins | **FAIL**: no figure: no line like /^(PASS/FAIL) check_spi_timing: (\d+) relations, (\d+) negative$/ in out/pnr_A_s4/spi.out | pass: MISO setup 3.15 hold 20.85, MOSI setup 4.75 hold 17.00, chip select setup 17.81 hold 23.65 ns |
| seed 4 PLL references (pll-reference) | **FAIL**: no figure: no line like /^(PASS/FAIL) check_pll_reference: (\d+) PLLs, (\d+) off the dedicated wire$/ in out/pnr_A_s4/pll.out | pass: u_pll_core dedicated 0.25 ns, u_pll_link dedicated 0.25 ns |
| seed 4 downlink pins (dl-timing) | - | pass: downlink 0 setup 38.50 hold 38.50, downlink 1 setup 38.50 hold 38.50 ns |
| seed 4 bitstream (ecppack) | **FAIL**: no figure: no swb_top.bit for seed 4 | pass: 1308542 bytes |
| every clock and hold on another seed | pass: met on seed 2, 3 | pass: met on seed 2, 3, 4 |
| netlist smoke test | pass: 17705 checks, 0 failed (variant A, smoke seed 1, gates built with INIT_WORDS 1024 SCRUB_INTERVAL 64) | pass: 17436 checks, 0 failed (variant B, dl_block seed 1, gates built with INIT_WORDS 1024 SCRUB_INTERVAL 256) |
| four-state run (Icarus) | pass: smoke, 17705 checks, no unknown control output after 30 us, 182 s | pass: dl_block, 17436 checks, no unknown control output after 30 us, 550 s |
| line coverage of the compiled RTL | pass: 96.04% (3004 of 3128 lines in 27 files) against 90%, 30 of 30 scenarios passed | pass: 95.45% (3440 of 3604 lines in 30 files) against 90%, 31 of 31 scenarios passed |
| full-length smoke | pass: 104830 checks, 44 s | - |
| full-length traffic | pass: 2403761 checks, 597 s | - |
| full-length flag | pass: 520471 checks, 478 s | - |
| full-length same_word | pass: 55460 checks, 51 s | - |
| full-length read_clear | pass: 320934 checks, 250 s | - |
| full-length drop | pass: 742085 checks, 361 s | - |
| full-length flips | pass: 75588 checks, 211 s | - |
| full-length flip_merge | pass: 22913 checks, 76 s | - |
| full-length errors | pass: 50463 checks, 50 s | - |
| full-length resets | pass: 316310 checks, 79 s | - |
| full-length reset_device | pass: 270773 checks, 65 s | - |
| full-length reset_pll1 | pass: 262370 checks, 59 s | - |
| full-length reset_pll2 | pass: 266490 checks, 53 s | - |
| full-length reset_link | pass: 265996 checks, 59 s | - |
| full-length reset_slot | pass: 264762 checks, 60 s | - |
| full-length sram_stuck | pass: 23567 checks, 27 s | - |
| full-length guide | pass: 26242 checks, 24 s | - |
| full-length upsets | pass: 104809 checks, 34 s | - |
| full-length dl_block | - | pass: 79556 checks, 109 s |
| full-length dl_stop | - | pass: 36027 checks, 194 s |
| full-length dl_error | - | pass: 43398 checks, 119 s |
| full-length dl_frames | - | pass: 107939 checks, 189 s |
| full-length dl_wrap | - | pass: 32054 checks, 39 s |
| full-length dl_stop_phase | - | pass: 42530 checks, 65 s |
| full-length dl_stop_first | - | pass: 32869 checks, 32 s |
| full-length dl_irq | - | pass: 43453 checks, 88 s |
| full-length dl_format | - | pass: 80889 checks, 108 s |
| full-length dl_uncorrectable | - | pass: 39869 checks, 63 s |
| full-length dl_underrun | - | pass: 38053 checks, 69 s |
| full-length dl_refused | - | pass: 33677 checks, 37 s |
| full-length dl_reset_link | - | pass: 179961 checks, 48 s |
| full-length dl_reset_core | - | pass: 179017 checks, 44 s |
| full-length dl_reset_device | - | pass: 159240 checks, 46 s |
| full-length dl_order | - | pass: 97556 checks, 259 s |
| full-length guide_b | - | pass: 33755 checks, 212 s |
| full-length dl_release | - | pass: 33196 checks, 34 s |
| full-length dl_upsets | - | pass: 79529 checks, 100 s |
| remap remap_v1, release size | pass: 50954 checks, 77 s | pass: 93649 checks, 137 s |
| remap remap_v2, release size | pass: 557160 checks, 143 s | pass: 477485 checks, 189 s |
| remap remap_v3, release size | pass: 43478 checks, 15 s | pass: 61034 checks, 51 s |
| remap remap_v4, release size | pass: 13455 checks, 51 s | pass: 14850 checks, 110 s |
| remap remap_v5, release size | pass: 12176 checks, 42 s | pass: 13422 checks, 102 s |
| remap remap_load_resets, release size | pass: 1386313 checks, 376 s | pass: 1037478 checks, 288 s |
| remap remap_load, release size | pass: 2318804 checks, 494 s | pass: 1840016 checks, 435 s |
| bring-up bringup, release size | pass: 514574 checks, 218 s | pass: 395291 checks, 155 s |
| bring-up bringup_reinit_wait, release size | pass: 386505 checks, 104 s | pass: 299622 checks, 84 s |
| bring-up bringup_reinit_reset, release size | pass: 389875 checks, 158 s | pass: 302955 checks, 80 s |
| bring-up bringup_refused, release size | pass: 378967 checks, 130 s | pass: 292084 checks, 90 s |
| bring-up bringup_trim_core, release size | pass: 636775 checks, 224 s | pass: 508650 checks, 204 s |
| bring-up bringup_trim_device, release size | pass: 280689 checks, 112 s | pass: 227600 checks, 127 s |
| bring-up bringup_line_dq_chip0, release size | pass: 62 checks, 8 s | pass: 62 checks, 9 s |
| bring-up bringup_line_dq_chip1, release size | pass: 62 checks, 7 s | pass: 62 checks, 12 s |
| bring-up bringup_line_check, release size | pass: 62 checks, 9 s | pass: 62 checks, 11 s |
| bring-up bringup_line_address, release size | pass: 62 checks, 10 s | pass: 62 checks, 12 s |
| bring-up bringup_line_address_short, release size | pass: 62 checks, 10 s | pass: 62 checks, 12 s |
| bring-up bringup_line_byte_write, release size | pass: 62 checks, 9 s | pass: 62 checks, 11 s |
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
| seed 4 shell of A against B (shell-check) | **FAIL** | no figure: no item and difference count in logs/shell_s4.log |

8 bars are missed or have no figure.

Logs are in build/release/f6fea187e3/logs.

## Bitstreams

The delivered image of each variant is the bitstream of seed 1, the committed seed.

| Variant | Seed | Bytes | SHA-256 |
|---|---|---|---|
| A | 1 | 1485668 | c0e9eb5c8698f887e0230fda109d96755d5c932bd7f9cd94988ccc7c6b9468e1 |
| A | 2 | 1482753 | 0922589788ef0f36ddfb24058e1cd9ea454e631a7c2bffab7078cd1e351daeab |
| A | 3 | 1484003 | 87aaa637f2a0db99dc6d22aa099dbaaedaaf65a8b1e0216009690706477b063f |
| B | 1 | 1307318 | ebed7e89531afe470e857b751ad636d854c91932334259b3592a5c2a8e035b35 |
| B | 2 | 1308296 | c46115a22c020f8af924cdacbd5c4680f53d836d2c8f581b6653a93d10298072 |
| B | 3 | 1307958 | 035a8a377cc5ce65c5334092ac5e71e5c8be86409f8c7d973951b3d760559422 |
| B | 4 | 1308542 | 88f1e992fc81b9f28ec333d049dfad609f1960357accabde609fc66dac39c4d4 |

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
| rtl/swb_host.v | 439 | 410 | 93.4 |
| rtl/swb_host_log.v | 22 | 21 | 95.5 |
| rtl/swb_link.v | 271 | 258 | 95.2 |
| rtl/swb_link_io.v | 52 | 52 | 100.0 |
| rtl/swb_link_rx.v | 80 | 72 | 90.0 |
| rtl/swb_link_tx.v | 53 | 53 | 100.0 |
| rtl/swb_oq.v | 324 | 324 | 100.0 |
| rtl/swb_oq_ram.v | 4 | 4 | 100.0 |
| rtl/swb_pipe.v | 12 | 12 | 100.0 |
| rtl/swb_pipe_data.v | 9 | 9 | 100.0 |
| rtl/swb_port.v | 454 | 434 | 95.6 |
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

RTL line coverage: 96.04% (3004 of 3128 lines in 27 files), variant A
Compiled without line points (continuous assignments only): rtl/swb_sched_eq.v rtl/swb_secded_dec.v rtl/swb_secded_enc.v
30 of 30 coverage scenarios passed

## Place and route of build/release/f6fea187e3/out/pnr_A_s1

Variant A, seed 1, full device.

### Utilisation

| Resource | Used | Available | % |
|---|---|---|---|
| TRELLIS_COMB | 63356 | 83640 | 75.7 |
| TRELLIS_FF | 38778 | 83640 | 46.4 |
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
| u_clkrst | 28 | 40 | 0 | 29 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 2 |
| u_host | 3049 | 1544 | 92 | 2488 | 0 | 23 | 0 | 0 | 0 | 46 | 0 | 0 |
| u_sched | 7802 | 80 | 1024 | 3566 | 0 | 256 | 0 | 0 | 0 | 512 | 0 | 0 |
| u_sram | 3846 | 566 | 20 | 2017 | 0 | 5 | 72 | 12 | 60 | 10 | 0 | 0 |
| g_slot[0].g_link | 4 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].g_link | 0 | 0 | 0 | 34 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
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
| g_slot[0].u_link | 574 | 292 | 0 | 603 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_link | 566 | 292 | 0 | 602 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_link | 554 | 292 | 0 | 603 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_link | 571 | 292 | 0 | 602 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_link | 575 | 294 | 0 | 603 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_link | 554 | 294 | 0 | 601 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_link | 567 | 294 | 0 | 602 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_link | 574 | 292 | 0 | 603 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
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
| g_slot[0].u_slot | 3507 | 936 | 156 | 2769 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[1].u_slot | 3521 | 938 | 156 | 2769 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[2].u_slot | 3505 | 932 | 156 | 2768 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[3].u_slot | 3494 | 932 | 156 | 2769 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[4].u_slot | 3500 | 930 | 156 | 2768 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[5].u_slot | 3526 | 932 | 156 | 2770 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[6].u_slot | 3503 | 930 | 156 | 2769 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[7].u_slot | 3511 | 930 | 156 | 2768 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[0].u_to_sched | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_to_sched | 9 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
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
| (top and tool cells) | 29 | 0 | 0 | 52 | 0 | 0 | 74 | 50 | 0 | 0 | 4 | 0 |
| all slots, g_link | 4 | 0 | 0 | 265 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_buffer_events | 64 | 0 | 0 | 128 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_from_sched | 0 | 0 | 0 | 40 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_from_sched_data | 0 | 0 | 0 | 72 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link | 4535 | 2342 | 0 | 4819 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link_io | 104 | 192 | 0 | 216 | 0 | 0 | 0 | 0 | 0 | 0 | 8 | 0 |
| all slots, u_read_data | 1 | 0 | 0 | 1048 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_slot | 28067 | 7460 | 1248 | 22150 | 80 | 312 | 0 | 0 | 0 | 624 | 0 | 0 |
| all slots, u_to_sched | 27 | 0 | 0 | 32 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_to_sched_data | 0 | 0 | 0 | 1856 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| total | 47556 | 12224 | 2384 | 38778 | 96 | 596 | 146 | 62 | 60 | 1192 | 12 | 2 |

### Clocks

| Clock | Target MHz | Fmax MHz | Margin | nextpnr constraint MHz | Result |
|---|---|---|---|---|---|
| $glbnet$clk_core | 90.0 | 102.79 | +14.2% | 90.00 | pass |
| $glbnet$clk_link | 100.0 | 108.44 | +8.4% | 100.00 | pass |
| $glbnet$clk_sram_out | 90.0 | no interior paths | | | - |
| $glbnet$spi_sck$TRELLIS_IO_IN | 20.0 | 72.35 | +261.8% | 20.00 | pass |
| clk_rx[0] | 100.0 | 160.26 | +60.3% | 100.00 | pass |
| clk_rx[1] | 100.0 | 154.51 | +54.5% | 100.00 | pass |
| clk_rx[2] | 100.0 | 177.05 | +77.1% | 100.00 | pass |
| clk_rx[3] | 100.0 | 170.77 | +70.8% | 100.00 | pass |
| clk_rx[4] | 100.0 | 163.29 | +63.3% | 100.00 | pass |
| clk_rx[5] | 100.0 | 182.62 | +82.6% | 100.00 | pass |
| clk_rx[6] | 100.0 | 166.61 | +66.6% | 100.00 | pass |
| clk_rx[7] | 100.0 | 161.03 | +61.0% | 100.00 | pass |
| g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 321.34 | +221.3% | 12.00 | pass |
| g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 286.53 | +186.5% | 12.00 | pass |
| g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 444.44 | +344.4% | 12.00 | pass |
| g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 370.92 | +270.9% | 12.00 | pass |
| g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 280.11 | +180.1% | 12.00 | pass |
| g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 229.89 | +129.9% | 12.00 | pass |
| g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 408.16 | +308.2% | 12.00 | pass |
| g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 340.60 | +240.6% | 12.00 | pass |

### Worst path of each clock

- $glbnet$spi_sck$TRELLIS_IO_IN: 6.91 ns, 3 logic levels, 5.88 ns routing, from `u_host.u_spi.ready_sync_LUT4_C_Z_LUT4_Z_D_TRELLIS_FF_Q.Q` to `spi_miso$tr_io$IOL.TXDATA0`
- g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.76 ns, 0 logic levels, 1.07 ns routing, from `g_slot[7].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[7].g_link.u_link_io.g_sample.g_double.sample_rise_TRELLIS_FF_Q_1.CE`
- clk_rx[7]: 3.11 ns, 2 logic levels, 2.17 ns routing, from `g_slot[7].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_4.Q` to `g_slot[7].g_link.u_link.u_rx_fifo.mem.0.0.DIA10`
- g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.38 ns, 1 logic levels, 0.65 ns routing, from `g_slot[6].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[6].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[6]: 3.00 ns, 2 logic levels, 2.07 ns routing, from `g_slot[6].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_4.Q` to `g_slot[6].g_link.u_link.u_rx_fifo.mem.0.0.DIA10`
- g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2]: 2.93 ns, 1 logic levels, 1.60 ns routing, from `g_slot[5].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[5].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[5]: 2.74 ns, 2 logic levels, 1.80 ns routing, from `g_slot[5].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_4.Q` to `g_slot[5].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2]: 2.32 ns, 0 logic levels, 1.23 ns routing, from `g_slot[4].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[4].g_link.u_link_io.g_sample.g_double.sample_rise_TRELLIS_FF_Q_1.CE`
- clk_rx[4]: 3.06 ns, 2 logic levels, 2.13 ns routing, from `g_slot[4].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_4.Q` to `g_slot[4].g_link.u_link.u_rx_fifo.mem.0.0.DIA13`
- g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.54 ns, 1 logic levels, 0.77 ns routing, from `g_slot[3].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[3].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[3]: 2.93 ns, 2 logic levels, 1.99 ns routing, from `g_slot[3].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_3.Q` to `g_slot[3].g_link.u_link.u_rx_fifo.mem.0.0.DIA11`
- g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.33 ns, 1 logic levels, 0.55 ns routing, from `g_slot[2].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[2].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[2]: 2.82 ns, 2 logic levels, 1.89 ns routing, from `g_slot[2].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_4.Q` to `g_slot[2].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2]: 2.28 ns, 1 logic levels, 1.17 ns routing, from `g_slot[1].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[1].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[1]: 3.24 ns, 2 logic levels, 2.30 ns routing, from `g_slot[1].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_3.Q` to `g_slot[1].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.79 ns, 0 logic levels, 1.16 ns routing, from `g_slot[0].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.CLK` to `g_slot[0].g_link.u_link_io.g_sample.g_double.sample_fall_TRELLIS_FF_Q_1.CE`
- clk_rx[0]: 3.12 ns, 2 logic levels, 2.19 ns routing, from `g_slot[0].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_5.Q` to `g_slot[0].g_link.u_link.u_rx_fifo.mem.0.0.DIA13`
- $glbnet$clk_link: 9.22 ns, 9 logic levels, 7.21 ns routing, from `g_slot[6].g_link.u_link.rx_count_TRELLIS_FF_Q_5.Q` to `g_slot[6].g_link.u_link.rx_reset_TRELLIS_FF_Q.CE`
- $glbnet$clk_core: 9.73 ns, 9 logic levels, 7.71 ns routing, from `u_sched.sel_addr_TRELLIS_FF_Q_6.Q` to `u_sched.acc_addr_TRELLIS_FF_Q_1.DI`

### Hold

nextpnr reports no hold violation. It checks hold inside each clock and between clocks that share a driver, and prints the section only when it finds one.

### Paths between clocks

| From | To | Max delay ns |
|---|---|---|
| <async> | posedge $glbnet$clk_core | 7.26 |
| <async> | posedge $glbnet$clk_link | 6.43 |
| <async> | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 5.63 |
| <async> | negedge $glbnet$spi_sck$TRELLIS_IO_IN | 4.77 |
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
| posedge $glbnet$clk_core | <async> | 5.61 |
| posedge $glbnet$clk_core | posedge $glbnet$clk_link | 1.75 |
| posedge $glbnet$clk_core | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 1.70 |
| posedge $glbnet$clk_core | posedge clk_rx[0] | 1.38 |
| posedge $glbnet$clk_core | posedge clk_rx[1] | 1.15 |
| posedge $glbnet$clk_core | posedge clk_rx[2] | 1.38 |
| posedge $glbnet$clk_core | posedge clk_rx[3] | 1.20 |
| posedge $glbnet$clk_core | posedge clk_rx[4] | 1.19 |
| posedge $glbnet$clk_core | posedge clk_rx[5] | 1.15 |
| posedge $glbnet$clk_core | posedge clk_rx[6] | 1.21 |
| posedge $glbnet$clk_core | posedge clk_rx[7] | 1.12 |
| posedge $glbnet$clk_link | posedge $glbnet$clk_core | 1.66 |
| posedge $glbnet$clk_link | posedge clk_rx[0] | 1.40 |
| posedge $glbnet$clk_link | posedge clk_rx[1] | 1.36 |
| posedge $glbnet$clk_link | posedge clk_rx[2] | 1.79 |
| posedge $glbnet$clk_link | posedge clk_rx[3] | 1.16 |
| posedge $glbnet$clk_link | posedge clk_rx[4] | 1.36 |
| posedge $glbnet$clk_link | posedge clk_rx[5] | 1.84 |
| posedge $glbnet$clk_link | posedge clk_rx[6] | 2.35 |
| posedge $glbnet$clk_link | posedge clk_rx[7] | 1.44 |
| posedge $glbnet$clk_link | posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.16 |
| posedge $glbnet$clk_link | negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.59 |
| posedge $glbnet$clk_link | posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.39 |
| posedge $glbnet$clk_link | negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.42 |
| posedge $glbnet$clk_link | posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.14 |
| posedge $glbnet$clk_link | negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.13 |
| posedge $glbnet$clk_link | posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.15 |
| posedge $glbnet$clk_link | negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.39 |
| posedge $glbnet$clk_link | posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.15 |
| posedge $glbnet$clk_link | negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.85 |
| posedge $glbnet$clk_link | posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.15 |
| posedge $glbnet$clk_link | negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | 2.16 |
| posedge $glbnet$clk_link | posedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.12 |
| posedge $glbnet$clk_link | negedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.33 |
| posedge $glbnet$clk_link | posedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.13 |
| posedge $glbnet$clk_link | negedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.19 |
| posedge $glbnet$spi_sck$TRELLIS_IO_IN | posedge $glbnet$clk_core | 1.33 |
| posedge clk_rx[0] | posedge $glbnet$clk_core | 1.14 |
| posedge clk_rx[0] | posedge $glbnet$clk_link | 1.18 |
| negedge clk_rx[0] | posedge $glbnet$clk_link | 1.13 |
| posedge clk_rx[1] | posedge $glbnet$clk_core | 1.11 |
| posedge clk_rx[1] | posedge $glbnet$clk_link | 1.45 |
| negedge clk_rx[1] | posedge $glbnet$clk_link | 0.92 |
| posedge clk_rx[2] | posedge $glbnet$clk_core | 1.21 |
| posedge clk_rx[2] | posedge $glbnet$clk_link | 1.39 |
| negedge clk_rx[2] | posedge $glbnet$clk_link | 1.00 |
| posedge clk_rx[3] | posedge $glbnet$clk_core | 0.95 |
| posedge clk_rx[3] | posedge $glbnet$clk_link | 1.58 |
| negedge clk_rx[3] | posedge $glbnet$clk_link | 0.91 |
| posedge clk_rx[4] | posedge $glbnet$clk_core | 1.13 |
| posedge clk_rx[4] | posedge $glbnet$clk_link | 1.70 |
| negedge clk_rx[4] | posedge $glbnet$clk_link | 0.94 |
| posedge clk_rx[5] | posedge $glbnet$clk_core | 1.12 |
| posedge clk_rx[5] | posedge $glbnet$clk_link | 1.64 |
| negedge clk_rx[5] | posedge $glbnet$clk_link | 1.13 |
| posedge clk_rx[6] | posedge $glbnet$clk_core | 1.13 |
| posedge clk_rx[6] | posedge $glbnet$clk_link | 1.68 |
| negedge clk_rx[6] | posedge $glbnet$clk_link | 0.92 |
| posedge clk_rx[7] | posedge $glbnet$clk_core | 1.12 |
| posedge clk_rx[7] | posedge $glbnet$clk_link | 1.64 |
| negedge clk_rx[7] | posedge $glbnet$clk_link | 0.77 |
| posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[0] | 1.17 |
| negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[0] | 1.12 |
| posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[1] | 1.12 |
| negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[1] | 1.18 |
| posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[2] | 0.97 |
| negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[2] | 1.11 |
| posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[3] | 0.92 |
| negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[3] | 0.94 |
| posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[4] | 0.92 |
| negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[4] | 0.97 |
| posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[5] | 1.00 |
| negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[5] | 1.12 |
| posedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[6] | 1.01 |
| negedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[6] | 1.13 |
| posedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[7] | 0.94 |
| negedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[7] | 1.11 |

Result: pass, every clock meets its target and no hold violation is reported.

## Place and route of build/release/f6fea187e3/out/pnr_A_s2

Variant A, seed 2, full device.

### Utilisation

| Resource | Used | Available | % |
|---|---|---|---|
| TRELLIS_COMB | 63356 | 83640 | 75.7 |
| TRELLIS_FF | 38778 | 83640 | 46.4 |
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
| u_clkrst | 28 | 40 | 0 | 29 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 2 |
| u_host | 3049 | 1544 | 92 | 2488 | 0 | 23 | 0 | 0 | 0 | 46 | 0 | 0 |
| u_sched | 7802 | 80 | 1024 | 3566 | 0 | 256 | 0 | 0 | 0 | 512 | 0 | 0 |
| u_sram | 3846 | 566 | 20 | 2017 | 0 | 5 | 72 | 12 | 60 | 10 | 0 | 0 |
| g_slot[0].g_link | 4 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].g_link | 0 | 0 | 0 | 34 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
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
| g_slot[0].u_link | 574 | 292 | 0 | 603 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_link | 566 | 292 | 0 | 602 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_link | 554 | 292 | 0 | 603 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_link | 571 | 292 | 0 | 602 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_link | 575 | 294 | 0 | 603 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_link | 554 | 294 | 0 | 601 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_link | 567 | 294 | 0 | 602 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_link | 574 | 292 | 0 | 603 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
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
| g_slot[0].u_slot | 3507 | 936 | 156 | 2769 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[1].u_slot | 3521 | 938 | 156 | 2769 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[2].u_slot | 3505 | 932 | 156 | 2768 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[3].u_slot | 3494 | 932 | 156 | 2769 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[4].u_slot | 3500 | 930 | 156 | 2768 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[5].u_slot | 3526 | 932 | 156 | 2770 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[6].u_slot | 3503 | 930 | 156 | 2769 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[7].u_slot | 3511 | 930 | 156 | 2768 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[0].u_to_sched | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_to_sched | 9 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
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
| (top and tool cells) | 29 | 0 | 0 | 52 | 0 | 0 | 74 | 50 | 0 | 0 | 4 | 0 |
| all slots, g_link | 4 | 0 | 0 | 265 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_buffer_events | 64 | 0 | 0 | 128 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_from_sched | 0 | 0 | 0 | 40 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_from_sched_data | 0 | 0 | 0 | 72 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link | 4535 | 2342 | 0 | 4819 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link_io | 104 | 192 | 0 | 216 | 0 | 0 | 0 | 0 | 0 | 0 | 8 | 0 |
| all slots, u_read_data | 1 | 0 | 0 | 1048 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_slot | 28067 | 7460 | 1248 | 22150 | 80 | 312 | 0 | 0 | 0 | 624 | 0 | 0 |
| all slots, u_to_sched | 27 | 0 | 0 | 32 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_to_sched_data | 0 | 0 | 0 | 1856 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| total | 47556 | 12224 | 2384 | 38778 | 96 | 596 | 146 | 62 | 60 | 1192 | 12 | 2 |

### Clocks

| Clock | Target MHz | Fmax MHz | Margin | nextpnr constraint MHz | Result |
|---|---|---|---|---|---|
| $glbnet$clk_core | 90.0 | 107.25 | +19.2% | 90.00 | pass |
| $glbnet$clk_link | 100.0 | 105.61 | +5.6% | 100.00 | pass |
| $glbnet$clk_sram_out | 90.0 | no interior paths | | | - |
| $glbnet$spi_sck$TRELLIS_IO_IN | 20.0 | 67.32 | +236.6% | 20.00 | pass |
| clk_rx[0] | 100.0 | 153.09 | +53.1% | 100.00 | pass |
| clk_rx[1] | 100.0 | 162.55 | +62.6% | 100.00 | pass |
| clk_rx[2] | 100.0 | 164.69 | +64.7% | 100.00 | pass |
| clk_rx[3] | 100.0 | 177.43 | +77.4% | 100.00 | pass |
| clk_rx[4] | 100.0 | 172.35 | +72.4% | 100.00 | pass |
| clk_rx[5] | 100.0 | 143.60 | +43.6% | 100.00 | pass |
| clk_rx[6] | 100.0 | 175.44 | +75.4% | 100.00 | pass |
| clk_rx[7] | 100.0 | 168.01 | +68.0% | 100.00 | pass |
| g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 344.12 | +244.1% | 12.00 | pass |
| g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 381.97 | +282.0% | 12.00 | pass |
| g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 408.83 | +308.8% | 12.00 | pass |
| g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 320.10 | +220.1% | 12.00 | pass |
| g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 306.00 | +206.0% | 12.00 | pass |
| g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 304.88 | +204.9% | 12.00 | pass |
| g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 391.54 | +291.5% | 12.00 | pass |
| g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 240.50 | +140.5% | 12.00 | pass |

### Worst path of each clock

- $glbnet$spi_sck$TRELLIS_IO_IN: 7.43 ns, 3 logic levels, 6.39 ns routing, from `u_host.u_spi.ready_sync_LUT4_C_Z_LUT4_Z_D_TRELLIS_FF_Q.Q` to `spi_miso$tr_io$IOL.TXDATA0`
- g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[2]: 2.73 ns, 1 logic levels, 1.44 ns routing, from `g_slot[7].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[7].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[7]: 2.98 ns, 2 logic levels, 2.04 ns routing, from `g_slot[7].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_4.Q` to `g_slot[7].g_link.u_link.u_rx_fifo.mem.0.0.DIA13`
- g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.07 ns, 1 logic levels, 0.70 ns routing, from `g_slot[6].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[6].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[6]: 2.85 ns, 2 logic levels, 2.09 ns routing, from `g_slot[6].g_link.u_link_io.g_sample.g_double.slot_take_TRELLIS_FF_Q.Q` to `g_slot[6].g_link.u_link.u_rx.d_fall_TRELLIS_FF_Q.M`
- g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2]: 2.31 ns, 0 logic levels, 1.25 ns routing, from `g_slot[5].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[5].g_link.u_link_io.g_sample.g_double.sample_rise_TRELLIS_FF_Q_1.CE`
- clk_rx[5]: 3.48 ns, 2 logic levels, 2.73 ns routing, from `g_slot[5].g_link.u_link_io.g_sample.g_double.slot_take_TRELLIS_FF_Q.Q` to `g_slot[5].g_link.u_link.u_rx.d_fall_TRELLIS_FF_Q.M`
- g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2]: 2.10 ns, 1 logic levels, 1.06 ns routing, from `g_slot[4].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[4].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[4]: 2.90 ns, 2 logic levels, 1.97 ns routing, from `g_slot[4].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q.Q` to `g_slot[4].g_link.u_link.u_rx_fifo.mem.0.0.DIA11`
- g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2]: 2.02 ns, 0 logic levels, 1.17 ns routing, from `g_slot[3].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[3].g_link.u_link_io.g_sample.g_double.sample_rise_TRELLIS_FF_Q_1.CE`
- clk_rx[3]: 2.82 ns, 2 logic levels, 1.88 ns routing, from `g_slot[3].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_4.Q` to `g_slot[3].g_link.u_link.u_rx_fifo.mem.0.0.DIA13`
- g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.43 ns, 1 logic levels, 0.65 ns routing, from `g_slot[2].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[2].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[2]: 3.04 ns, 2 logic levels, 2.10 ns routing, from `g_slot[2].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_4.Q` to `g_slot[2].g_link.u_link.u_rx_fifo.mem.0.0.DIA10`
- g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.21 ns, 1 logic levels, 0.73 ns routing, from `g_slot[1].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[1].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[1]: 3.08 ns, 2 logic levels, 2.14 ns routing, from `g_slot[1].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_6.Q` to `g_slot[1].g_link.u_link.u_rx_fifo.mem.0.0.DIA10`
- g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.59 ns, 1 logic levels, 0.88 ns routing, from `g_slot[0].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[0].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[0]: 3.27 ns, 2 logic levels, 2.51 ns routing, from `g_slot[0].g_link.u_link_io.g_sample.g_double.slot_take_TRELLIS_FF_Q.Q` to `g_slot[0].g_link.u_link.u_rx.d_fall_TRELLIS_FF_Q.M`
- $glbnet$clk_link: 9.47 ns, 12 logic levels, 6.77 ns routing, from `g_slot[7].g_link.u_link.quiet_TRELLIS_FF_Q_3.Q` to `g_slot[7].g_link.u_link.rx_reset_TRELLIS_FF_Q.CE`
- $glbnet$clk_core: 9.32 ns, 15 logic levels, 6.82 ns routing, from `u_sram.u_core.u_policy.cmp_valid_TRELLIS_FF_Q.Q` to `u_sram.u_core.u_policy.expired_TRELLIS_FF_Q_7.DI`

### Hold

nextpnr reports no hold violation. It checks hold inside each clock and between clocks that share a driver, and prints the section only when it finds one.

### Paths between clocks

| From | To | Max delay ns |
|---|---|---|
| <async> | posedge $glbnet$clk_core | 6.41 |
| <async> | posedge $glbnet$clk_link | 6.18 |
| <async> | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 5.35 |
| <async> | negedge $glbnet$spi_sck$TRELLIS_IO_IN | 4.96 |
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
| posedge $glbnet$clk_core | <async> | 5.34 |
| posedge $glbnet$clk_core | posedge $glbnet$clk_link | 1.93 |
| posedge $glbnet$clk_core | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 2.06 |
| posedge $glbnet$clk_core | posedge clk_rx[0] | 1.12 |
| posedge $glbnet$clk_core | posedge clk_rx[1] | 1.38 |
| posedge $glbnet$clk_core | posedge clk_rx[2] | 1.23 |
| posedge $glbnet$clk_core | posedge clk_rx[3] | 1.14 |
| posedge $glbnet$clk_core | posedge clk_rx[4] | 1.15 |
| posedge $glbnet$clk_core | posedge clk_rx[5] | 1.25 |
| posedge $glbnet$clk_core | posedge clk_rx[6] | 1.21 |
| posedge $glbnet$clk_core | posedge clk_rx[7] | 1.17 |
| posedge $glbnet$clk_link | posedge $glbnet$clk_core | 2.12 |
| posedge $glbnet$clk_link | posedge clk_rx[0] | 1.61 |
| posedge $glbnet$clk_link | posedge clk_rx[1] | 1.37 |
| posedge $glbnet$clk_link | posedge clk_rx[2] | 1.63 |
| posedge $glbnet$clk_link | posedge clk_rx[3] | 1.62 |
| posedge $glbnet$clk_link | posedge clk_rx[4] | 1.59 |
| posedge $glbnet$clk_link | posedge clk_rx[5] | 1.58 |
| posedge $glbnet$clk_link | posedge clk_rx[6] | 1.62 |
| posedge $glbnet$clk_link | posedge clk_rx[7] | 1.38 |
| posedge $glbnet$clk_link | posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.29 |
| posedge $glbnet$clk_link | negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.14 |
| posedge $glbnet$clk_link | posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.15 |
| posedge $glbnet$clk_link | negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.33 |
| posedge $glbnet$clk_link | posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.33 |
| posedge $glbnet$clk_link | negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.13 |
| posedge $glbnet$clk_link | posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.14 |
| posedge $glbnet$clk_link | negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.80 |
| posedge $glbnet$clk_link | posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.14 |
| posedge $glbnet$clk_link | negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.66 |
| posedge $glbnet$clk_link | posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.35 |
| posedge $glbnet$clk_link | negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.88 |
| posedge $glbnet$clk_link | posedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.12 |
| posedge $glbnet$clk_link | negedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.32 |
| posedge $glbnet$clk_link | posedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.15 |
| posedge $glbnet$clk_link | negedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.72 |
| posedge $glbnet$spi_sck$TRELLIS_IO_IN | posedge $glbnet$clk_core | 1.88 |
| posedge clk_rx[0] | posedge $glbnet$clk_core | 0.99 |
| posedge clk_rx[0] | posedge $glbnet$clk_link | 1.32 |
| negedge clk_rx[0] | posedge $glbnet$clk_link | 0.91 |
| posedge clk_rx[1] | posedge $glbnet$clk_core | 1.19 |
| posedge clk_rx[1] | posedge $glbnet$clk_link | 1.25 |
| negedge clk_rx[1] | posedge $glbnet$clk_link | 0.91 |
| posedge clk_rx[2] | posedge $glbnet$clk_core | 1.14 |
| posedge clk_rx[2] | posedge $glbnet$clk_link | 2.05 |
| negedge clk_rx[2] | posedge $glbnet$clk_link | 0.91 |
| posedge clk_rx[3] | posedge $glbnet$clk_core | 1.12 |
| posedge clk_rx[3] | posedge $glbnet$clk_link | 1.19 |
| negedge clk_rx[3] | posedge $glbnet$clk_link | 0.97 |
| posedge clk_rx[4] | posedge $glbnet$clk_core | 0.96 |
| posedge clk_rx[4] | posedge $glbnet$clk_link | 1.34 |
| negedge clk_rx[4] | posedge $glbnet$clk_link | 0.91 |
| posedge clk_rx[5] | posedge $glbnet$clk_core | 1.12 |
| posedge clk_rx[5] | posedge $glbnet$clk_link | 1.40 |
| negedge clk_rx[5] | posedge $glbnet$clk_link | 0.77 |
| posedge clk_rx[6] | posedge $glbnet$clk_core | 1.00 |
| posedge clk_rx[6] | posedge $glbnet$clk_link | 1.45 |
| negedge clk_rx[6] | posedge $glbnet$clk_link | 1.25 |
| posedge clk_rx[7] | posedge $glbnet$clk_core | 0.96 |
| posedge clk_rx[7] | posedge $glbnet$clk_link | 1.38 |
| negedge clk_rx[7] | posedge $glbnet$clk_link | 0.97 |
| posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[0] | 1.13 |
| negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[0] | 0.92 |
| posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[1] | 0.97 |
| negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[1] | 1.17 |
| posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[2] | 1.14 |
| negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[2] | 1.00 |
| posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[3] | 0.99 |
| negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[3] | 1.00 |
| posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[4] | 0.92 |
| negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[4] | 0.99 |
| posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[5] | 1.01 |
| negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[5] | 1.20 |
| posedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[6] | 0.91 |
| negedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[6] | 1.12 |
| posedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[7] | 0.94 |
| negedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[7] | 1.10 |

Result: pass, every clock meets its target and no hold violation is reported.

## Place and route of build/release/f6fea187e3/out/pnr_A_s3

Variant A, seed 3, full device.

### Utilisation

| Resource | Used | Available | % |
|---|---|---|---|
| TRELLIS_COMB | 63356 | 83640 | 75.7 |
| TRELLIS_FF | 38778 | 83640 | 46.4 |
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
| u_clkrst | 28 | 40 | 0 | 29 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 2 |
| u_host | 3049 | 1544 | 92 | 2488 | 0 | 23 | 0 | 0 | 0 | 46 | 0 | 0 |
| u_sched | 7802 | 80 | 1024 | 3566 | 0 | 256 | 0 | 0 | 0 | 512 | 0 | 0 |
| u_sram | 3846 | 566 | 20 | 2017 | 0 | 5 | 72 | 12 | 60 | 10 | 0 | 0 |
| g_slot[0].g_link | 4 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].g_link | 0 | 0 | 0 | 33 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].g_link | 0 | 0 | 0 | 34 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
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
| g_slot[0].u_link | 574 | 292 | 0 | 603 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_link | 566 | 292 | 0 | 602 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_link | 554 | 292 | 0 | 603 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_link | 571 | 292 | 0 | 602 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_link | 575 | 294 | 0 | 603 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_link | 554 | 294 | 0 | 601 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[6].u_link | 567 | 294 | 0 | 602 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].u_link | 574 | 292 | 0 | 603 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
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
| g_slot[0].u_slot | 3507 | 936 | 156 | 2769 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[1].u_slot | 3521 | 938 | 156 | 2769 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[2].u_slot | 3505 | 932 | 156 | 2768 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[3].u_slot | 3494 | 932 | 156 | 2769 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[4].u_slot | 3500 | 930 | 156 | 2768 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[5].u_slot | 3526 | 932 | 156 | 2770 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[6].u_slot | 3503 | 930 | 156 | 2769 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[7].u_slot | 3511 | 930 | 156 | 2768 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[0].u_to_sched | 0 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_to_sched | 9 | 0 | 0 | 4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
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
| (top and tool cells) | 29 | 0 | 0 | 52 | 0 | 0 | 74 | 50 | 0 | 0 | 4 | 0 |
| all slots, g_link | 4 | 0 | 0 | 265 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_buffer_events | 64 | 0 | 0 | 128 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_from_sched | 0 | 0 | 0 | 40 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_from_sched_data | 0 | 0 | 0 | 72 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link | 4535 | 2342 | 0 | 4819 | 16 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link_io | 104 | 192 | 0 | 216 | 0 | 0 | 0 | 0 | 0 | 0 | 8 | 0 |
| all slots, u_read_data | 1 | 0 | 0 | 1048 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_slot | 28067 | 7460 | 1248 | 22150 | 80 | 312 | 0 | 0 | 0 | 624 | 0 | 0 |
| all slots, u_to_sched | 27 | 0 | 0 | 32 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_to_sched_data | 0 | 0 | 0 | 1856 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| total | 47556 | 12224 | 2384 | 38778 | 96 | 596 | 146 | 62 | 60 | 1192 | 12 | 2 |

### Clocks

| Clock | Target MHz | Fmax MHz | Margin | nextpnr constraint MHz | Result |
|---|---|---|---|---|---|
| $glbnet$clk_core | 90.0 | 104.18 | +15.8% | 90.00 | pass |
| $glbnet$clk_link | 100.0 | 108.15 | +8.2% | 100.00 | pass |
| $glbnet$clk_sram_out | 90.0 | no interior paths | | | - |
| $glbnet$spi_sck$TRELLIS_IO_IN | 20.0 | 75.23 | +276.2% | 20.00 | pass |
| clk_rx[0] | 100.0 | 175.01 | +75.0% | 100.00 | pass |
| clk_rx[1] | 100.0 | 166.67 | +66.7% | 100.00 | pass |
| clk_rx[2] | 100.0 | 189.18 | +89.2% | 100.00 | pass |
| clk_rx[3] | 100.0 | 169.89 | +69.9% | 100.00 | pass |
| clk_rx[4] | 100.0 | 167.22 | +67.2% | 100.00 | pass |
| clk_rx[5] | 100.0 | 133.12 | +33.1% | 100.00 | pass |
| clk_rx[6] | 100.0 | 167.67 | +67.7% | 100.00 | pass |
| clk_rx[7] | 100.0 | 171.64 | +71.6% | 100.00 | pass |
| g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 287.36 | +187.4% | 12.00 | pass |
| g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 349.65 | +249.6% | 12.00 | pass |
| g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 363.90 | +263.9% | 12.00 | pass |
| g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 237.87 | +137.9% | 12.00 | pass |
| g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 363.11 | +263.1% | 12.00 | pass |
| g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 379.36 | +279.4% | 12.00 | pass |
| g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 359.45 | +259.4% | 12.00 | pass |
| g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 365.76 | +265.8% | 12.00 | pass |

### Worst path of each clock

- $glbnet$spi_sck$TRELLIS_IO_IN: 6.65 ns, 3 logic levels, 5.61 ns routing, from `u_host.u_spi.ready_sync_LUT4_C_Z_LUT4_Z_D_TRELLIS_FF_Q.Q` to `spi_miso$tr_io$IOL.TXDATA0`
- g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.51 ns, 0 logic levels, 0.97 ns routing, from `g_slot[7].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[7].g_link.u_link_io.g_sample.g_double.sample_rise_TRELLIS_FF_Q.CE`
- clk_rx[7]: 2.91 ns, 2 logic levels, 2.16 ns routing, from `g_slot[7].g_link.u_link_io.g_sample.g_double.take_rise_TRELLIS_FF_Q_1.Q` to `g_slot[7].g_link.u_link.u_rx.d_fall_TRELLIS_FF_Q.M`
- g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.23 ns, 1 logic levels, 0.82 ns routing, from `g_slot[6].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[6].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[6]: 2.98 ns, 2 logic levels, 2.05 ns routing, from `g_slot[6].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_8.Q` to `g_slot[6].g_link.u_link.u_rx_fifo.mem.0.0.DIA13`
- g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.26 ns, 0 logic levels, 0.92 ns routing, from `g_slot[5].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[5].g_link.u_link_io.g_sample.g_double.sample_rise_TRELLIS_FF_Q_1.CE`
- clk_rx[5]: 3.76 ns, 2 logic levels, 3.00 ns routing, from `g_slot[5].g_link.u_link_io.g_sample.g_double.take_rise_TRELLIS_FF_Q.Q` to `g_slot[5].g_link.u_link.u_rx.d_fall_TRELLIS_FF_Q.M`
- g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.63 ns, 0 logic levels, 0.81 ns routing, from `g_slot[4].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[4].g_link.u_link_io.g_sample.g_double.sample_rise_TRELLIS_FF_Q_1.CE`
- clk_rx[4]: 2.99 ns, 2 logic levels, 2.06 ns routing, from `g_slot[4].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_5.Q` to `g_slot[4].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2]: 2.45 ns, 0 logic levels, 1.52 ns routing, from `g_slot[3].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[3].g_link.u_link_io.g_sample.g_double.sample_rise_TRELLIS_FF_Q_1.CE`
- clk_rx[3]: 2.94 ns, 2 logic levels, 2.01 ns routing, from `g_slot[3].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_8.Q` to `g_slot[3].g_link.u_link.u_rx_fifo.mem.0.0.DIA10`
- g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.78 ns, 0 logic levels, 0.98 ns routing, from `g_slot[2].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.CLK` to `g_slot[2].g_link.u_link_io.g_sample.g_double.sample_fall_TRELLIS_FF_Q_1.CE`
- clk_rx[2]: 2.64 ns, 2 logic levels, 1.71 ns routing, from `g_slot[2].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_7.Q` to `g_slot[2].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.51 ns, 1 logic levels, 0.85 ns routing, from `g_slot[1].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[1].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[1]: 3.00 ns, 2 logic levels, 2.07 ns routing, from `g_slot[1].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_5.Q` to `g_slot[1].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.79 ns, 1 logic levels, 0.88 ns routing, from `g_slot[0].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[0].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[0]: 2.86 ns, 2 logic levels, 2.10 ns routing, from `g_slot[0].g_link.u_link_io.g_sample.g_double.slot_take_TRELLIS_FF_Q.Q` to `g_slot[0].g_link.u_link.u_rx.d_fall_TRELLIS_FF_Q.M`
- $glbnet$clk_link: 9.25 ns, 16 logic levels, 6.44 ns routing, from `g_slot[6].g_link.u_link.quiet_TRELLIS_FF_Q.Q` to `g_slot[6].g_link.u_link.rx_reset_TRELLIS_FF_Q.M`
- $glbnet$clk_core: 9.60 ns, 9 logic levels, 7.58 ns routing, from `g_slot[5].g_link.u_link.u_rx_fifo.wr_gray_sync_TRELLIS_FF_Q_10.Q` to `g_slot[5].g_link.u_link.lost_count_TRELLIS_FF_Q_5.DI`

### Hold

nextpnr reports no hold violation. It checks hold inside each clock and between clocks that share a driver, and prints the section only when it finds one.

### Paths between clocks

| From | To | Max delay ns |
|---|---|---|
| <async> | posedge $glbnet$clk_core | 6.86 |
| <async> | posedge $glbnet$clk_link | 6.50 |
| <async> | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 5.64 |
| <async> | negedge $glbnet$spi_sck$TRELLIS_IO_IN | 4.74 |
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
| posedge $glbnet$clk_core | <async> | 5.39 |
| posedge $glbnet$clk_core | posedge $glbnet$clk_link | 1.91 |
| posedge $glbnet$clk_core | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 2.28 |
| posedge $glbnet$clk_core | posedge clk_rx[0] | 1.18 |
| posedge $glbnet$clk_core | posedge clk_rx[1] | 1.25 |
| posedge $glbnet$clk_core | posedge clk_rx[2] | 1.12 |
| posedge $glbnet$clk_core | posedge clk_rx[3] | 1.20 |
| posedge $glbnet$clk_core | posedge clk_rx[4] | 1.16 |
| posedge $glbnet$clk_core | posedge clk_rx[5] | 1.83 |
| posedge $glbnet$clk_core | posedge clk_rx[6] | 1.13 |
| posedge $glbnet$clk_core | posedge clk_rx[7] | 0.94 |
| posedge $glbnet$clk_link | posedge $glbnet$clk_core | 1.69 |
| posedge $glbnet$clk_link | posedge clk_rx[0] | 1.43 |
| posedge $glbnet$clk_link | posedge clk_rx[1] | 1.42 |
| posedge $glbnet$clk_link | posedge clk_rx[2] | 1.43 |
| posedge $glbnet$clk_link | posedge clk_rx[3] | 1.15 |
| posedge $glbnet$clk_link | posedge clk_rx[4] | 1.38 |
| posedge $glbnet$clk_link | posedge clk_rx[5] | 1.85 |
| posedge $glbnet$clk_link | posedge clk_rx[6] | 1.37 |
| posedge $glbnet$clk_link | posedge clk_rx[7] | 1.18 |
| posedge $glbnet$clk_link | posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.15 |
| posedge $glbnet$clk_link | negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.40 |
| posedge $glbnet$clk_link | posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.12 |
| posedge $glbnet$clk_link | negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.15 |
| posedge $glbnet$clk_link | posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.14 |
| posedge $glbnet$clk_link | negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.14 |
| posedge $glbnet$clk_link | posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.12 |
| posedge $glbnet$clk_link | negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | 2.14 |
| posedge $glbnet$clk_link | posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.12 |
| posedge $glbnet$clk_link | negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.32 |
| posedge $glbnet$clk_link | posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.12 |
| posedge $glbnet$clk_link | negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.12 |
| posedge $glbnet$clk_link | posedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.35 |
| posedge $glbnet$clk_link | negedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.14 |
| posedge $glbnet$clk_link | posedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.80 |
| posedge $glbnet$clk_link | negedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.56 |
| posedge $glbnet$spi_sck$TRELLIS_IO_IN | posedge $glbnet$clk_core | 2.15 |
| posedge clk_rx[0] | posedge $glbnet$clk_core | 1.12 |
| posedge clk_rx[0] | posedge $glbnet$clk_link | 1.61 |
| negedge clk_rx[0] | posedge $glbnet$clk_link | 0.94 |
| posedge clk_rx[1] | posedge $glbnet$clk_core | 1.15 |
| posedge clk_rx[1] | posedge $glbnet$clk_link | 1.62 |
| negedge clk_rx[1] | posedge $glbnet$clk_link | 0.97 |
| posedge clk_rx[2] | posedge $glbnet$clk_core | 1.16 |
| posedge clk_rx[2] | posedge $glbnet$clk_link | 1.76 |
| negedge clk_rx[2] | posedge $glbnet$clk_link | 1.14 |
| posedge clk_rx[3] | posedge $glbnet$clk_core | 1.12 |
| posedge clk_rx[3] | posedge $glbnet$clk_link | 1.38 |
| negedge clk_rx[3] | posedge $glbnet$clk_link | 0.94 |
| posedge clk_rx[4] | posedge $glbnet$clk_core | 0.93 |
| posedge clk_rx[4] | posedge $glbnet$clk_link | 1.30 |
| negedge clk_rx[4] | posedge $glbnet$clk_link | 0.77 |
| posedge clk_rx[5] | posedge $glbnet$clk_core | 1.47 |
| posedge clk_rx[5] | posedge $glbnet$clk_link | 2.10 |
| negedge clk_rx[5] | posedge $glbnet$clk_link | 1.00 |
| posedge clk_rx[6] | posedge $glbnet$clk_core | 1.06 |
| posedge clk_rx[6] | posedge $glbnet$clk_link | 1.60 |
| negedge clk_rx[6] | posedge $glbnet$clk_link | 0.97 |
| posedge clk_rx[7] | posedge $glbnet$clk_core | 0.92 |
| posedge clk_rx[7] | posedge $glbnet$clk_link | 1.44 |
| negedge clk_rx[7] | posedge $glbnet$clk_link | 0.76 |
| posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[0] | 0.92 |
| negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[0] | 0.91 |
| posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[1] | 0.92 |
| negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[1] | 0.91 |
| posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[2] | 0.93 |
| negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[2] | 0.98 |
| posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[3] | 0.94 |
| negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[3] | 0.97 |
| posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[4] | 0.93 |
| negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[4] | 0.79 |
| posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[5] | 1.17 |
| negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[5] | 1.63 |
| posedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[6] | 1.10 |
| negedge g_slot[6].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[6] | 1.14 |
| posedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[7] | 0.91 |
| negedge g_slot[7].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[7] | 0.97 |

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
| rtl/swb_port.v | 454 | 410 | 90.3 |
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

RTL line coverage: 95.45% (3440 of 3604 lines in 30 files), variant B
Compiled without line points (continuous assignments only): rtl/swb_dl_io.v rtl/swb_sched_eq.v rtl/swb_secded_dec.v rtl/swb_secded_enc.v
31 of 31 coverage scenarios passed

## Place and route of build/release/f6fea187e3/out/pnr_B_s1

Variant B, seed 1, full device.

### Utilisation

| Resource | Used | Available | % |
|---|---|---|---|
| TRELLIS_COMB | 54088 | 83640 | 64.7 |
| TRELLIS_FF | 32425 | 83640 | 38.8 |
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
| u_clkrst | 31 | 40 | 0 | 29 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 2 |
| u_host | 3010 | 1328 | 92 | 2387 | 0 | 23 | 0 | 0 | 0 | 46 | 0 | 0 |
| u_sched | 6959 | 80 | 824 | 3280 | 0 | 206 | 0 | 0 | 0 | 412 | 0 | 0 |
| u_sram | 3874 | 494 | 20 | 2017 | 0 | 5 | 72 | 12 | 60 | 10 | 0 | 0 |
| g_slot[6].g_downlink | 1 | 0 | 0 | 1 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].g_downlink | 1 | 0 | 0 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].g_link | 5 | 0 | 0 | 35 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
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
| g_slot[6].u_dl | 1116 | 398 | 72 | 656 | 1 | 18 | 0 | 0 | 0 | 36 | 0 | 0 |
| g_slot[7].u_dl | 1134 | 398 | 72 | 656 | 1 | 18 | 0 | 0 | 0 | 36 | 0 | 0 |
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
| g_slot[0].u_link | 577 | 292 | 0 | 603 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_link | 568 | 292 | 0 | 602 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_link | 571 | 292 | 0 | 602 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_link | 610 | 292 | 0 | 605 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_link | 574 | 292 | 0 | 606 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_link | 579 | 292 | 0 | 606 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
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
| g_slot[0].u_slot | 3518 | 936 | 156 | 2767 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[1].u_slot | 3518 | 938 | 156 | 2769 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[2].u_slot | 3519 | 926 | 156 | 2769 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[3].u_slot | 3497 | 932 | 156 | 2766 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[4].u_slot | 3508 | 932 | 156 | 2765 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[5].u_slot | 3493 | 930 | 156 | 2765 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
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
| (top and tool cells) | 25 | 0 | 0 | 49 | 0 | 0 | 74 | 50 | 0 | 0 | 4 | 0 |
| all slots, g_downlink | 2 | 0 | 0 | 3 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, g_link | 5 | 0 | 0 | 201 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_buffer_events | 48 | 0 | 0 | 120 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_dl | 2250 | 796 | 144 | 1312 | 2 | 36 | 0 | 0 | 0 | 72 | 0 | 0 |
| all slots, u_from_sched | 0 | 0 | 0 | 36 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_from_sched_data | 0 | 0 | 0 | 54 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link | 3479 | 1752 | 0 | 3624 | 12 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link_io | 78 | 144 | 0 | 162 | 0 | 0 | 0 | 0 | 0 | 0 | 6 | 0 |
| all slots, u_read_data | 1 | 0 | 0 | 1048 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_slot | 21053 | 5594 | 936 | 16601 | 60 | 234 | 0 | 0 | 0 | 468 | 0 | 0 |
| all slots, u_to_sched | 21 | 0 | 0 | 30 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_to_sched_data | 0 | 0 | 0 | 1472 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| total | 40836 | 10228 | 2016 | 32425 | 74 | 504 | 146 | 62 | 60 | 1008 | 10 | 2 |

### Clocks

| Clock | Target MHz | Fmax MHz | Margin | nextpnr constraint MHz | Result |
|---|---|---|---|---|---|
| $glbnet$clk_core | 90.0 | 99.10 | +10.1% | 90.00 | pass |
| $glbnet$clk_link | 100.0 | 106.80 | +6.8% | 100.00 | pass |
| $glbnet$clk_sram_out | 90.0 | no interior paths | | | - |
| $glbnet$spi_sck$TRELLIS_IO_IN | 20.0 | 105.22 | +426.1% | 20.00 | pass |
| clk_rx[0] | 100.0 | 146.63 | +46.6% | 100.00 | pass |
| clk_rx[1] | 100.0 | 172.12 | +72.1% | 100.00 | pass |
| clk_rx[2] | 100.0 | 173.31 | +73.3% | 100.00 | pass |
| clk_rx[3] | 100.0 | 183.35 | +83.3% | 100.00 | pass |
| clk_rx[4] | 100.0 | 155.33 | +55.3% | 100.00 | pass |
| clk_rx[5] | 100.0 | 161.19 | +61.2% | 100.00 | pass |
| g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 323.42 | +223.4% | 12.00 | pass |
| g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 403.88 | +303.9% | 12.00 | pass |
| g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 468.16 | +368.2% | 12.00 | pass |
| g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 393.39 | +293.4% | 12.00 | pass |
| g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 331.13 | +231.1% | 12.00 | pass |
| g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 314.27 | +214.3% | 12.00 | pass |

### Worst path of each clock

- $glbnet$spi_sck$TRELLIS_IO_IN: 4.75 ns, 3 logic levels, 3.72 ns routing, from `u_host.u_spi.flag_late_LUT4_B_Z_TRELLIS_FF_DI_Q_LUT4_A_Z_LUT4_Z_1_A_TRELLIS_FF_Q.Q` to `spi_miso$tr_io$IOL.TXDATA0`
- g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.80 ns, 0 logic levels, 1.20 ns routing, from `g_slot[5].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[5].g_link.u_link_io.g_sample.g_double.sample_rise_TRELLIS_FF_Q_1.CE`
- clk_rx[5]: 3.10 ns, 2 logic levels, 2.17 ns routing, from `g_slot[5].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_6.Q` to `g_slot[5].g_link.u_link.u_rx_fifo.mem.0.0.DIA10`
- g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.90 ns, 0 logic levels, 1.06 ns routing, from `g_slot[4].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[4].g_link.u_link_io.g_sample.g_double.sample_rise_TRELLIS_FF_Q_1.CE`
- clk_rx[4]: 3.22 ns, 2 logic levels, 2.28 ns routing, from `g_slot[4].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_7.Q` to `g_slot[4].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.27 ns, 1 logic levels, 0.70 ns routing, from `g_slot[3].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.Q` to `g_slot[3].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[3]: 2.73 ns, 2 logic levels, 1.79 ns routing, from `g_slot[3].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_5.Q` to `g_slot[3].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.07 ns, 1 logic levels, 0.49 ns routing, from `g_slot[2].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[2].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[2]: 2.89 ns, 2 logic levels, 2.13 ns routing, from `g_slot[2].g_link.u_link_io.g_sample.g_double.slot_take_TRELLIS_FF_Q.Q` to `g_slot[2].g_link.u_link.u_rx.d_fall_TRELLIS_FF_Q.M`
- g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.24 ns, 1 logic levels, 0.66 ns routing, from `g_slot[1].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.Q` to `g_slot[1].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[1]: 2.91 ns, 2 logic levels, 2.15 ns routing, from `g_slot[1].g_link.u_link_io.g_sample.g_double.slot_take_TRELLIS_FF_Q.Q` to `g_slot[1].g_link.u_link.u_rx.d_fall_TRELLIS_FF_Q.M`
- g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.67 ns, 1 logic levels, 0.97 ns routing, from `g_slot[0].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[0].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[0]: 3.41 ns, 2 logic levels, 2.48 ns routing, from `g_slot[0].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_7.Q` to `g_slot[0].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- $glbnet$clk_link: 9.36 ns, 15 logic levels, 6.73 ns routing, from `g_slot[5].g_link.u_link.quiet_TRELLIS_FF_Q_6.Q` to `g_slot[5].g_link.u_link.rx_reset_TRELLIS_FF_Q.CE`
- $glbnet$clk_core: 10.09 ns, 23 logic levels, 7.04 ns routing, from `u_host.dl_base_word_TRELLIS_FF_Q_24.Q` to `g_slot[7].g_downlink.u_dl.u_dma.parse_TRELLIS_FF_Q_5.DI`

### Hold

nextpnr reports no hold violation. It checks hold inside each clock and between clocks that share a driver, and prints the section only when it finds one.

### Paths between clocks

| From | To | Max delay ns |
|---|---|---|
| <async> | posedge $glbnet$clk_core | 5.65 |
| <async> | posedge $glbnet$clk_link | 7.41 |
| <async> | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 7.17 |
| <async> | negedge $glbnet$spi_sck$TRELLIS_IO_IN | 6.76 |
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
| posedge $glbnet$clk_core | <async> | 4.21 |
| posedge $glbnet$clk_core | posedge $glbnet$clk_link | 1.72 |
| posedge $glbnet$clk_core | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 2.37 |
| posedge $glbnet$clk_core | posedge clk_rx[0] | 1.28 |
| posedge $glbnet$clk_core | posedge clk_rx[1] | 1.33 |
| posedge $glbnet$clk_core | posedge clk_rx[2] | 1.15 |
| posedge $glbnet$clk_core | posedge clk_rx[3] | 1.02 |
| posedge $glbnet$clk_core | posedge clk_rx[4] | 1.23 |
| posedge $glbnet$clk_core | posedge clk_rx[5] | 1.67 |
| posedge $glbnet$clk_link | posedge $glbnet$clk_core | 1.65 |
| posedge $glbnet$clk_link | posedge clk_rx[0] | 1.39 |
| posedge $glbnet$clk_link | posedge clk_rx[1] | 1.37 |
| posedge $glbnet$clk_link | posedge clk_rx[2] | 1.14 |
| posedge $glbnet$clk_link | posedge clk_rx[3] | 1.15 |
| posedge $glbnet$clk_link | posedge clk_rx[4] | 1.43 |
| posedge $glbnet$clk_link | posedge clk_rx[5] | 1.63 |
| posedge $glbnet$clk_link | posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.29 |
| posedge $glbnet$clk_link | negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.62 |
| posedge $glbnet$clk_link | posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.15 |
| posedge $glbnet$clk_link | negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.15 |
| posedge $glbnet$clk_link | posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.34 |
| posedge $glbnet$clk_link | negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.14 |
| posedge $glbnet$clk_link | posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.15 |
| posedge $glbnet$clk_link | negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.12 |
| posedge $glbnet$clk_link | posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.57 |
| posedge $glbnet$clk_link | negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.83 |
| posedge $glbnet$clk_link | posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.61 |
| posedge $glbnet$clk_link | negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.67 |
| posedge $glbnet$spi_sck$TRELLIS_IO_IN | posedge $glbnet$clk_core | 1.48 |
| posedge clk_rx[0] | posedge $glbnet$clk_core | 1.12 |
| posedge clk_rx[0] | posedge $glbnet$clk_link | 1.43 |
| negedge clk_rx[0] | posedge $glbnet$clk_link | 1.19 |
| posedge clk_rx[1] | posedge $glbnet$clk_core | 1.14 |
| posedge clk_rx[1] | posedge $glbnet$clk_link | 1.35 |
| negedge clk_rx[1] | posedge $glbnet$clk_link | 0.92 |
| posedge clk_rx[2] | posedge $glbnet$clk_core | 1.12 |
| posedge clk_rx[2] | posedge $glbnet$clk_link | 1.19 |
| negedge clk_rx[2] | posedge $glbnet$clk_link | 0.96 |
| posedge clk_rx[3] | posedge $glbnet$clk_core | 0.95 |
| posedge clk_rx[3] | posedge $glbnet$clk_link | 1.13 |
| negedge clk_rx[3] | posedge $glbnet$clk_link | 0.91 |
| posedge clk_rx[4] | posedge $glbnet$clk_core | 1.37 |
| posedge clk_rx[4] | posedge $glbnet$clk_link | 1.37 |
| negedge clk_rx[4] | posedge $glbnet$clk_link | 0.94 |
| posedge clk_rx[5] | posedge $glbnet$clk_core | 1.68 |
| posedge clk_rx[5] | posedge $glbnet$clk_link | 1.57 |
| negedge clk_rx[5] | posedge $glbnet$clk_link | 0.94 |
| posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[0] | 1.13 |
| negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[0] | 1.11 |
| posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[1] | 0.97 |
| negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[1] | 1.00 |
| posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[2] | 0.77 |
| negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[2] | 1.10 |
| posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[3] | 1.00 |
| negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[3] | 0.91 |
| posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[4] | 1.18 |
| negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[4] | 1.19 |
| posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[5] | 0.96 |
| negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[5] | 1.13 |

Result: pass, every clock meets its target and no hold violation is reported.

## Place and route of build/release/f6fea187e3/out/pnr_B_s2

Variant B, seed 2, full device.

### Utilisation

| Resource | Used | Available | % |
|---|---|---|---|
| TRELLIS_COMB | 54088 | 83640 | 64.7 |
| TRELLIS_FF | 32425 | 83640 | 38.8 |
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
| u_clkrst | 31 | 40 | 0 | 29 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 2 |
| u_host | 3010 | 1328 | 92 | 2387 | 0 | 23 | 0 | 0 | 0 | 46 | 0 | 0 |
| u_sched | 6959 | 80 | 824 | 3280 | 0 | 206 | 0 | 0 | 0 | 412 | 0 | 0 |
| u_sram | 3874 | 494 | 20 | 2017 | 0 | 5 | 72 | 12 | 60 | 10 | 0 | 0 |
| g_slot[6].g_downlink | 1 | 0 | 0 | 1 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].g_downlink | 1 | 0 | 0 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].g_link | 5 | 0 | 0 | 35 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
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
| g_slot[6].u_dl | 1116 | 398 | 72 | 656 | 1 | 18 | 0 | 0 | 0 | 36 | 0 | 0 |
| g_slot[7].u_dl | 1134 | 398 | 72 | 656 | 1 | 18 | 0 | 0 | 0 | 36 | 0 | 0 |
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
| g_slot[0].u_link | 577 | 292 | 0 | 603 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_link | 568 | 292 | 0 | 602 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_link | 571 | 292 | 0 | 602 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_link | 610 | 292 | 0 | 605 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_link | 574 | 292 | 0 | 606 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_link | 579 | 292 | 0 | 606 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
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
| g_slot[0].u_slot | 3518 | 936 | 156 | 2767 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[1].u_slot | 3518 | 938 | 156 | 2769 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[2].u_slot | 3519 | 926 | 156 | 2769 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[3].u_slot | 3497 | 932 | 156 | 2766 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[4].u_slot | 3508 | 932 | 156 | 2765 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[5].u_slot | 3493 | 930 | 156 | 2765 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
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
| (top and tool cells) | 25 | 0 | 0 | 49 | 0 | 0 | 74 | 50 | 0 | 0 | 4 | 0 |
| all slots, g_downlink | 2 | 0 | 0 | 3 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, g_link | 5 | 0 | 0 | 201 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_buffer_events | 48 | 0 | 0 | 120 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_dl | 2250 | 796 | 144 | 1312 | 2 | 36 | 0 | 0 | 0 | 72 | 0 | 0 |
| all slots, u_from_sched | 0 | 0 | 0 | 36 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_from_sched_data | 0 | 0 | 0 | 54 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link | 3479 | 1752 | 0 | 3624 | 12 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link_io | 78 | 144 | 0 | 162 | 0 | 0 | 0 | 0 | 0 | 0 | 6 | 0 |
| all slots, u_read_data | 1 | 0 | 0 | 1048 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_slot | 21053 | 5594 | 936 | 16601 | 60 | 234 | 0 | 0 | 0 | 468 | 0 | 0 |
| all slots, u_to_sched | 21 | 0 | 0 | 30 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_to_sched_data | 0 | 0 | 0 | 1472 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| total | 40836 | 10228 | 2016 | 32425 | 74 | 504 | 146 | 62 | 60 | 1008 | 10 | 2 |

### Clocks

| Clock | Target MHz | Fmax MHz | Margin | nextpnr constraint MHz | Result |
|---|---|---|---|---|---|
| $glbnet$clk_core | 90.0 | 101.66 | +13.0% | 90.00 | pass |
| $glbnet$clk_link | 100.0 | 111.54 | +11.5% | 100.00 | pass |
| $glbnet$clk_sram_out | 90.0 | no interior paths | | | - |
| $glbnet$spi_sck$TRELLIS_IO_IN | 20.0 | 98.41 | +392.0% | 20.00 | pass |
| clk_rx[0] | 100.0 | 164.85 | +64.8% | 100.00 | pass |
| clk_rx[1] | 100.0 | 174.70 | +74.7% | 100.00 | pass |
| clk_rx[2] | 100.0 | 169.32 | +69.3% | 100.00 | pass |
| clk_rx[3] | 100.0 | 170.42 | +70.4% | 100.00 | pass |
| clk_rx[4] | 100.0 | 170.13 | +70.1% | 100.00 | pass |
| clk_rx[5] | 100.0 | 172.53 | +72.5% | 100.00 | pass |
| g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 336.25 | +236.2% | 12.00 | pass |
| g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 399.36 | +299.4% | 12.00 | pass |
| g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 468.16 | +368.2% | 12.00 | pass |
| g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 408.16 | +308.2% | 12.00 | pass |
| g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 301.20 | +201.2% | 12.00 | pass |
| g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 410.51 | +310.5% | 12.00 | pass |

### Worst path of each clock

- $glbnet$spi_sck$TRELLIS_IO_IN: 5.08 ns, 3 logic levels, 4.05 ns routing, from `u_host.u_spi.flag_late_LUT4_B_Z_TRELLIS_FF_DI_Q_LUT4_A_Z_LUT4_Z_1_A_TRELLIS_FF_Q.Q` to `spi_miso$tr_io$IOL.TXDATA0`
- g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.31 ns, 1 logic levels, 0.64 ns routing, from `g_slot[5].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[5].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[5]: 2.90 ns, 2 logic levels, 1.96 ns routing, from `g_slot[5].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_7.Q` to `g_slot[5].g_link.u_link.u_rx_fifo.mem.0.0.DIA12`
- g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2]: 2.43 ns, 0 logic levels, 1.25 ns routing, from `g_slot[4].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[4].g_link.u_link_io.g_sample.g_double.sample_rise_TRELLIS_FF_Q_1.CE`
- clk_rx[4]: 2.94 ns, 2 logic levels, 2.00 ns routing, from `g_slot[4].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_4.Q` to `g_slot[4].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.29 ns, 1 logic levels, 0.65 ns routing, from `g_slot[3].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[3].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[3]: 2.93 ns, 2 logic levels, 2.18 ns routing, from `g_slot[3].g_link.u_link_io.g_sample.g_double.slot_take_TRELLIS_FF_Q.Q` to `g_slot[3].g_link.u_link.u_rx.d_fall_TRELLIS_FF_Q.M`
- g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.07 ns, 1 logic levels, 0.49 ns routing, from `g_slot[2].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.Q` to `g_slot[2].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[2]: 2.95 ns, 2 logic levels, 2.02 ns routing, from `g_slot[2].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_7.Q` to `g_slot[2].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.53 ns, 1 logic levels, 0.68 ns routing, from `g_slot[1].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[1].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[1]: 2.86 ns, 2 logic levels, 1.93 ns routing, from `g_slot[1].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q.Q` to `g_slot[1].g_link.u_link.u_rx_fifo.mem.0.0.DIA11`
- g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.55 ns, 1 logic levels, 0.91 ns routing, from `g_slot[0].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[0].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[0]: 3.03 ns, 2 logic levels, 2.28 ns routing, from `g_slot[0].g_link.u_link_io.g_sample.g_double.slot_take_TRELLIS_FF_Q.Q` to `g_slot[0].g_link.u_link.u_rx.d_fall_TRELLIS_FF_Q.M`
- $glbnet$clk_link: 8.97 ns, 10 logic levels, 6.45 ns routing, from `g_slot[5].g_link.u_link.u_tx_fifo.rd_data_TRELLIS_FF_Q_13.Q` to `g_slot[5].g_link.u_link.u_tx.end_code_TRELLIS_FF_Q.DI`
- $glbnet$clk_core: 9.84 ns, 28 logic levels, 6.67 ns routing, from `u_host.dl_base_word_TRELLIS_FF_Q_19.Q` to `g_slot[7].g_downlink.u_dl.u_dma.next_word_TRELLIS_FF_Q_4.DI`

### Hold

nextpnr reports no hold violation. It checks hold inside each clock and between clocks that share a driver, and prints the section only when it finds one.

### Paths between clocks

| From | To | Max delay ns |
|---|---|---|
| <async> | posedge $glbnet$clk_core | 5.81 |
| <async> | posedge $glbnet$clk_link | 5.84 |
| <async> | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 5.71 |
| <async> | negedge $glbnet$spi_sck$TRELLIS_IO_IN | 5.03 |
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
| posedge $glbnet$clk_core | posedge $glbnet$clk_link | 1.79 |
| posedge $glbnet$clk_core | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 2.85 |
| posedge $glbnet$clk_core | posedge clk_rx[0] | 1.45 |
| posedge $glbnet$clk_core | posedge clk_rx[1] | 1.39 |
| posedge $glbnet$clk_core | posedge clk_rx[2] | 1.13 |
| posedge $glbnet$clk_core | posedge clk_rx[3] | 1.06 |
| posedge $glbnet$clk_core | posedge clk_rx[4] | 1.47 |
| posedge $glbnet$clk_core | posedge clk_rx[5] | 1.21 |
| posedge $glbnet$clk_link | posedge $glbnet$clk_core | 1.60 |
| posedge $glbnet$clk_link | posedge clk_rx[0] | 1.64 |
| posedge $glbnet$clk_link | posedge clk_rx[1] | 1.18 |
| posedge $glbnet$clk_link | posedge clk_rx[2] | 1.33 |
| posedge $glbnet$clk_link | posedge clk_rx[3] | 1.43 |
| posedge $glbnet$clk_link | posedge clk_rx[4] | 1.61 |
| posedge $glbnet$clk_link | posedge clk_rx[5] | 1.58 |
| posedge $glbnet$clk_link | posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.36 |
| posedge $glbnet$clk_link | negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.12 |
| posedge $glbnet$clk_link | posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.33 |
| posedge $glbnet$clk_link | negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.15 |
| posedge $glbnet$clk_link | posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.14 |
| posedge $glbnet$clk_link | negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.12 |
| posedge $glbnet$clk_link | posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.14 |
| posedge $glbnet$clk_link | negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.14 |
| posedge $glbnet$clk_link | posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.43 |
| posedge $glbnet$clk_link | negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.86 |
| posedge $glbnet$clk_link | posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.37 |
| posedge $glbnet$clk_link | negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.38 |
| posedge $glbnet$spi_sck$TRELLIS_IO_IN | posedge $glbnet$clk_core | 1.41 |
| posedge clk_rx[0] | posedge $glbnet$clk_core | 1.36 |
| posedge clk_rx[0] | posedge $glbnet$clk_link | 1.64 |
| negedge clk_rx[0] | posedge $glbnet$clk_link | 0.97 |
| posedge clk_rx[1] | posedge $glbnet$clk_core | 1.39 |
| posedge clk_rx[1] | posedge $glbnet$clk_link | 1.38 |
| negedge clk_rx[1] | posedge $glbnet$clk_link | 0.77 |
| posedge clk_rx[2] | posedge $glbnet$clk_core | 1.16 |
| posedge clk_rx[2] | posedge $glbnet$clk_link | 1.21 |
| negedge clk_rx[2] | posedge $glbnet$clk_link | 0.91 |
| posedge clk_rx[3] | posedge $glbnet$clk_core | 0.94 |
| posedge clk_rx[3] | posedge $glbnet$clk_link | 1.13 |
| negedge clk_rx[3] | posedge $glbnet$clk_link | 0.91 |
| posedge clk_rx[4] | posedge $glbnet$clk_core | 1.15 |
| posedge clk_rx[4] | posedge $glbnet$clk_link | 1.58 |
| negedge clk_rx[4] | posedge $glbnet$clk_link | 1.19 |
| posedge clk_rx[5] | posedge $glbnet$clk_core | 1.15 |
| posedge clk_rx[5] | posedge $glbnet$clk_link | 1.40 |
| negedge clk_rx[5] | posedge $glbnet$clk_link | 0.94 |
| posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[0] | 1.38 |
| negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[0] | 1.12 |
| posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[1] | 1.12 |
| negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[1] | 1.11 |
| posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[2] | 0.92 |
| negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[2] | 1.11 |
| posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[3] | 1.12 |
| negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[3] | 0.94 |
| posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[4] | 1.18 |
| negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[4] | 1.37 |
| posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[5] | 1.19 |
| negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[5] | 0.91 |

Result: pass, every clock meets its target and no hold violation is reported.

## Place and route of build/release/f6fea187e3/out/pnr_B_s3

Variant B, seed 3, full device.

### Utilisation

| Resource | Used | Available | % |
|---|---|---|---|
| TRELLIS_COMB | 54088 | 83640 | 64.7 |
| TRELLIS_FF | 32425 | 83640 | 38.8 |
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
| u_clkrst | 31 | 40 | 0 | 29 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 2 |
| u_host | 3010 | 1328 | 92 | 2387 | 0 | 23 | 0 | 0 | 0 | 46 | 0 | 0 |
| u_sched | 6959 | 80 | 824 | 3280 | 0 | 206 | 0 | 0 | 0 | 412 | 0 | 0 |
| u_sram | 3874 | 494 | 20 | 2017 | 0 | 5 | 72 | 12 | 60 | 10 | 0 | 0 |
| g_slot[6].g_downlink | 1 | 0 | 0 | 1 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].g_downlink | 1 | 0 | 0 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].g_link | 5 | 0 | 0 | 35 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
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
| g_slot[6].u_dl | 1116 | 398 | 72 | 656 | 1 | 18 | 0 | 0 | 0 | 36 | 0 | 0 |
| g_slot[7].u_dl | 1134 | 398 | 72 | 656 | 1 | 18 | 0 | 0 | 0 | 36 | 0 | 0 |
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
| g_slot[0].u_link | 577 | 292 | 0 | 603 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_link | 568 | 292 | 0 | 602 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_link | 571 | 292 | 0 | 602 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_link | 610 | 292 | 0 | 605 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_link | 574 | 292 | 0 | 606 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_link | 579 | 292 | 0 | 606 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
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
| g_slot[0].u_slot | 3518 | 936 | 156 | 2767 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[1].u_slot | 3518 | 938 | 156 | 2769 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[2].u_slot | 3519 | 926 | 156 | 2769 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[3].u_slot | 3497 | 932 | 156 | 2766 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[4].u_slot | 3508 | 932 | 156 | 2765 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[5].u_slot | 3493 | 930 | 156 | 2765 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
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
| (top and tool cells) | 25 | 0 | 0 | 49 | 0 | 0 | 74 | 50 | 0 | 0 | 4 | 0 |
| all slots, g_downlink | 2 | 0 | 0 | 3 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, g_link | 5 | 0 | 0 | 201 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_buffer_events | 48 | 0 | 0 | 120 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_dl | 2250 | 796 | 144 | 1312 | 2 | 36 | 0 | 0 | 0 | 72 | 0 | 0 |
| all slots, u_from_sched | 0 | 0 | 0 | 36 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_from_sched_data | 0 | 0 | 0 | 54 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link | 3479 | 1752 | 0 | 3624 | 12 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link_io | 78 | 144 | 0 | 162 | 0 | 0 | 0 | 0 | 0 | 0 | 6 | 0 |
| all slots, u_read_data | 1 | 0 | 0 | 1048 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_slot | 21053 | 5594 | 936 | 16601 | 60 | 234 | 0 | 0 | 0 | 468 | 0 | 0 |
| all slots, u_to_sched | 21 | 0 | 0 | 30 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_to_sched_data | 0 | 0 | 0 | 1472 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| total | 40836 | 10228 | 2016 | 32425 | 74 | 504 | 146 | 62 | 60 | 1008 | 10 | 2 |

### Clocks

| Clock | Target MHz | Fmax MHz | Margin | nextpnr constraint MHz | Result |
|---|---|---|---|---|---|
| $glbnet$clk_core | 90.0 | 99.51 | +10.6% | 90.00 | pass |
| $glbnet$clk_link | 100.0 | 107.65 | +7.7% | 100.00 | pass |
| $glbnet$clk_sram_out | 90.0 | no interior paths | | | - |
| $glbnet$spi_sck$TRELLIS_IO_IN | 20.0 | 96.92 | +384.6% | 20.00 | pass |
| clk_rx[0] | 100.0 | 170.30 | +70.3% | 100.00 | pass |
| clk_rx[1] | 100.0 | 177.37 | +77.4% | 100.00 | pass |
| clk_rx[2] | 100.0 | 175.13 | +75.1% | 100.00 | pass |
| clk_rx[3] | 100.0 | 167.45 | +67.4% | 100.00 | pass |
| clk_rx[4] | 100.0 | 158.58 | +58.6% | 100.00 | pass |
| clk_rx[5] | 100.0 | 167.95 | +68.0% | 100.00 | pass |
| g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 317.26 | +217.3% | 12.00 | pass |
| g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 468.16 | +368.2% | 12.00 | pass |
| g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 444.84 | +344.8% | 12.00 | pass |
| g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 463.82 | +363.8% | 12.00 | pass |
| g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 312.70 | +212.7% | 12.00 | pass |
| g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 234.85 | +134.8% | 12.00 | pass |

### Worst path of each clock

- $glbnet$spi_sck$TRELLIS_IO_IN: 5.16 ns, 3 logic levels, 4.12 ns routing, from `u_host.u_spi.flag_late_LUT4_B_Z_TRELLIS_FF_DI_Q_LUT4_A_Z_LUT4_Z_1_A_TRELLIS_FF_Q.Q` to `spi_miso$tr_io$IOL.TXDATA0`
- g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2]: 2.24 ns, 1 logic levels, 1.55 ns routing, from `g_slot[5].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[5].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[5]: 2.98 ns, 2 logic levels, 2.04 ns routing, from `g_slot[5].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_3.Q` to `g_slot[5].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2]: 2.14 ns, 0 logic levels, 1.11 ns routing, from `g_slot[4].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[4].g_link.u_link_io.g_sample.g_double.sample_rise_TRELLIS_FF_Q_1.CE`
- clk_rx[4]: 3.15 ns, 2 logic levels, 2.22 ns routing, from `g_slot[4].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_3.Q` to `g_slot[4].g_link.u_link.u_rx_fifo.mem.0.0.DIA12`
- g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.08 ns, 1 logic levels, 0.50 ns routing, from `g_slot[3].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.Q` to `g_slot[3].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[3]: 2.99 ns, 2 logic levels, 2.05 ns routing, from `g_slot[3].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q.Q` to `g_slot[3].g_link.u_link.u_rx_fifo.mem.0.0.DIA11`
- g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.41 ns, 0 logic levels, 0.59 ns routing, from `g_slot[2].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.CLK` to `g_slot[2].g_link.u_link_io.g_sample.g_double.sample_fall_TRELLIS_FF_Q.CE`
- clk_rx[2]: 2.86 ns, 2 logic levels, 1.92 ns routing, from `g_slot[2].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_8.Q` to `g_slot[2].g_link.u_link.u_rx_fifo.mem.0.0.DIA13`
- g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.04 ns, 1 logic levels, 0.49 ns routing, from `g_slot[1].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[1].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[1]: 2.82 ns, 2 logic levels, 2.06 ns routing, from `g_slot[1].g_link.u_link_io.g_sample.g_double.slot_take_TRELLIS_FF_Q.Q` to `g_slot[1].g_link.u_link.u_rx.d_fall_TRELLIS_FF_Q.M`
- g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.79 ns, 1 logic levels, 1.00 ns routing, from `g_slot[0].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[0].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[0]: 2.94 ns, 2 logic levels, 2.00 ns routing, from `g_slot[0].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_6.Q` to `g_slot[0].g_link.u_link.u_rx_fifo.mem.0.0.DIA13`
- $glbnet$clk_link: 9.29 ns, 11 logic levels, 6.77 ns routing, from `g_slot[4].g_link.u_link.u_tx_fifo.rd_data_TRELLIS_FF_Q_4.Q` to `g_slot[4].g_link.u_link.u_tx.end_code_TRELLIS_FF_Q.DI`
- $glbnet$clk_core: 10.05 ns, 9 logic levels, 7.71 ns routing, from `u_host.dl_length_q_TRELLIS_FF_Q_31.Q` to `g_slot[7].g_downlink.u_dl.u_dma.next_word_TRELLIS_FF_Q_18.DI`

### Hold

nextpnr reports no hold violation. It checks hold inside each clock and between clocks that share a driver, and prints the section only when it finds one.

### Paths between clocks

| From | To | Max delay ns |
|---|---|---|
| <async> | posedge $glbnet$clk_core | 6.44 |
| <async> | posedge $glbnet$clk_link | 6.15 |
| <async> | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 6.43 |
| <async> | negedge $glbnet$spi_sck$TRELLIS_IO_IN | 5.67 |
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
| posedge $glbnet$clk_core | <async> | 4.51 |
| posedge $glbnet$clk_core | posedge $glbnet$clk_link | 1.69 |
| posedge $glbnet$clk_core | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 2.40 |
| posedge $glbnet$clk_core | posedge clk_rx[0] | 1.36 |
| posedge $glbnet$clk_core | posedge clk_rx[1] | 1.41 |
| posedge $glbnet$clk_core | posedge clk_rx[2] | 1.13 |
| posedge $glbnet$clk_core | posedge clk_rx[3] | 0.97 |
| posedge $glbnet$clk_core | posedge clk_rx[4] | 1.38 |
| posedge $glbnet$clk_core | posedge clk_rx[5] | 1.33 |
| posedge $glbnet$clk_link | posedge $glbnet$clk_core | 1.84 |
| posedge $glbnet$clk_link | posedge clk_rx[0] | 1.15 |
| posedge $glbnet$clk_link | posedge clk_rx[1] | 1.41 |
| posedge $glbnet$clk_link | posedge clk_rx[2] | 1.14 |
| posedge $glbnet$clk_link | posedge clk_rx[3] | 1.55 |
| posedge $glbnet$clk_link | posedge clk_rx[4] | 1.57 |
| posedge $glbnet$clk_link | posedge clk_rx[5] | 1.61 |
| posedge $glbnet$clk_link | posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.33 |
| posedge $glbnet$clk_link | negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.63 |
| posedge $glbnet$clk_link | posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.12 |
| posedge $glbnet$clk_link | negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.15 |
| posedge $glbnet$clk_link | posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.13 |
| posedge $glbnet$clk_link | negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.15 |
| posedge $glbnet$clk_link | posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.15 |
| posedge $glbnet$clk_link | negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.14 |
| posedge $glbnet$clk_link | posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.40 |
| posedge $glbnet$clk_link | negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.69 |
| posedge $glbnet$clk_link | posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.12 |
| posedge $glbnet$clk_link | negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.85 |
| posedge $glbnet$spi_sck$TRELLIS_IO_IN | posedge $glbnet$clk_core | 1.58 |
| posedge clk_rx[0] | posedge $glbnet$clk_core | 1.25 |
| posedge clk_rx[0] | posedge $glbnet$clk_link | 1.36 |
| negedge clk_rx[0] | posedge $glbnet$clk_link | 0.94 |
| posedge clk_rx[1] | posedge $glbnet$clk_core | 1.18 |
| posedge clk_rx[1] | posedge $glbnet$clk_link | 1.40 |
| negedge clk_rx[1] | posedge $glbnet$clk_link | 0.94 |
| posedge clk_rx[2] | posedge $glbnet$clk_core | 1.13 |
| posedge clk_rx[2] | posedge $glbnet$clk_link | 1.15 |
| negedge clk_rx[2] | posedge $glbnet$clk_link | 0.94 |
| posedge clk_rx[3] | posedge $glbnet$clk_core | 1.12 |
| posedge clk_rx[3] | posedge $glbnet$clk_link | 1.14 |
| negedge clk_rx[3] | posedge $glbnet$clk_link | 0.77 |
| posedge clk_rx[4] | posedge $glbnet$clk_core | 1.38 |
| posedge clk_rx[4] | posedge $glbnet$clk_link | 1.50 |
| negedge clk_rx[4] | posedge $glbnet$clk_link | 1.23 |
| posedge clk_rx[5] | posedge $glbnet$clk_core | 1.13 |
| posedge clk_rx[5] | posedge $glbnet$clk_link | 1.39 |
| negedge clk_rx[5] | posedge $glbnet$clk_link | 0.91 |
| posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[0] | 1.38 |
| negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[0] | 0.99 |
| posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[1] | 0.92 |
| negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[1] | 1.17 |
| posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[2] | 0.92 |
| negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[2] | 1.11 |
| posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[3] | 1.13 |
| negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[3] | 1.11 |
| posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[4] | 1.18 |
| negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[4] | 0.92 |
| posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[5] | 0.94 |
| negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[5] | 1.13 |

Result: pass, every clock meets its target and no hold violation is reported.

## Place and route of build/release/f6fea187e3/out/pnr_B_s4

Variant B, seed 4, full device.

### Utilisation

| Resource | Used | Available | % |
|---|---|---|---|
| TRELLIS_COMB | 54088 | 83640 | 64.7 |
| TRELLIS_FF | 32425 | 83640 | 38.8 |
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
| u_clkrst | 31 | 40 | 0 | 29 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 2 |
| u_host | 3010 | 1328 | 92 | 2387 | 0 | 23 | 0 | 0 | 0 | 46 | 0 | 0 |
| u_sched | 6959 | 80 | 824 | 3280 | 0 | 206 | 0 | 0 | 0 | 412 | 0 | 0 |
| u_sram | 3874 | 494 | 20 | 2017 | 0 | 5 | 72 | 12 | 60 | 10 | 0 | 0 |
| g_slot[6].g_downlink | 1 | 0 | 0 | 1 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[7].g_downlink | 1 | 0 | 0 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[0].g_link | 5 | 0 | 0 | 35 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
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
| g_slot[6].u_dl | 1116 | 398 | 72 | 656 | 1 | 18 | 0 | 0 | 0 | 36 | 0 | 0 |
| g_slot[7].u_dl | 1134 | 398 | 72 | 656 | 1 | 18 | 0 | 0 | 0 | 36 | 0 | 0 |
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
| g_slot[0].u_link | 577 | 292 | 0 | 603 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[1].u_link | 568 | 292 | 0 | 602 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[2].u_link | 571 | 292 | 0 | 602 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[3].u_link | 610 | 292 | 0 | 605 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[4].u_link | 574 | 292 | 0 | 606 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| g_slot[5].u_link | 579 | 292 | 0 | 606 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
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
| g_slot[0].u_slot | 3518 | 936 | 156 | 2767 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[1].u_slot | 3518 | 938 | 156 | 2769 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[2].u_slot | 3519 | 926 | 156 | 2769 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[3].u_slot | 3497 | 932 | 156 | 2766 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[4].u_slot | 3508 | 932 | 156 | 2765 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
| g_slot[5].u_slot | 3493 | 930 | 156 | 2765 | 10 | 39 | 0 | 0 | 0 | 78 | 0 | 0 |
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
| (top and tool cells) | 25 | 0 | 0 | 49 | 0 | 0 | 74 | 50 | 0 | 0 | 4 | 0 |
| all slots, g_downlink | 2 | 0 | 0 | 3 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, g_link | 5 | 0 | 0 | 201 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_buffer_events | 48 | 0 | 0 | 120 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_dl | 2250 | 796 | 144 | 1312 | 2 | 36 | 0 | 0 | 0 | 72 | 0 | 0 |
| all slots, u_from_sched | 0 | 0 | 0 | 36 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_from_sched_data | 0 | 0 | 0 | 54 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link | 3479 | 1752 | 0 | 3624 | 12 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_link_io | 78 | 144 | 0 | 162 | 0 | 0 | 0 | 0 | 0 | 0 | 6 | 0 |
| all slots, u_read_data | 1 | 0 | 0 | 1048 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_slot | 21053 | 5594 | 936 | 16601 | 60 | 234 | 0 | 0 | 0 | 468 | 0 | 0 |
| all slots, u_to_sched | 21 | 0 | 0 | 30 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| all slots, u_to_sched_data | 0 | 0 | 0 | 1472 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| total | 40836 | 10228 | 2016 | 32425 | 74 | 504 | 146 | 62 | 60 | 1008 | 10 | 2 |

### Clocks

| Clock | Target MHz | Fmax MHz | Margin | nextpnr constraint MHz | Result |
|---|---|---|---|---|---|
| $glbnet$clk_core | 90.0 | 93.51 | +3.9% | 90.00 | pass |
| $glbnet$clk_link | 100.0 | 105.52 | +5.5% | 100.00 | pass |
| $glbnet$clk_sram_out | 90.0 | no interior paths | | | - |
| $glbnet$spi_sck$TRELLIS_IO_IN | 20.0 | 102.67 | +413.3% | 20.00 | pass |
| clk_rx[0] | 100.0 | 159.49 | +59.5% | 100.00 | pass |
| clk_rx[1] | 100.0 | 170.59 | +70.6% | 100.00 | pass |
| clk_rx[2] | 100.0 | 189.32 | +89.3% | 100.00 | pass |
| clk_rx[3] | 100.0 | 174.40 | +74.4% | 100.00 | pass |
| clk_rx[4] | 100.0 | 151.75 | +51.8% | 100.00 | pass |
| clk_rx[5] | 100.0 | 170.42 | +70.4% | 100.00 | pass |
| g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 334.45 | +234.4% | 12.00 | pass |
| g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 397.14 | +297.1% | 12.00 | pass |
| g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 444.84 | +344.8% | 12.00 | pass |
| g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 402.25 | +302.2% | 12.00 | pass |
| g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 233.10 | +133.1% | 12.00 | pass |
| g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | 100.0 | 291.89 | +191.9% | 12.00 | pass |

### Worst path of each clock

- $glbnet$spi_sck$TRELLIS_IO_IN: 4.87 ns, 3 logic levels, 3.84 ns routing, from `u_host.u_spi.flag_late_LUT4_B_Z_TRELLIS_FF_DI_Q_LUT4_A_Z_LUT4_Z_1_A_TRELLIS_FF_Q.Q` to `spi_miso$tr_io$IOL.TXDATA0`
- g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.96 ns, 0 logic levels, 1.21 ns routing, from `g_slot[5].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[5].g_link.u_link_io.g_sample.g_double.sample_rise_TRELLIS_FF_Q_1.CE`
- clk_rx[5]: 2.93 ns, 2 logic levels, 2.00 ns routing, from `g_slot[5].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_4.Q` to `g_slot[5].g_link.u_link.u_rx_fifo.mem.0.0.DIA13`
- g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2]: 2.79 ns, 1 logic levels, 1.57 ns routing, from `g_slot[4].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[4].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[4]: 3.30 ns, 2 logic levels, 2.54 ns routing, from `g_slot[4].g_link.u_link_io.g_sample.g_double.slot_take_TRELLIS_FF_Q.Q` to `g_slot[4].g_link.u_link.u_rx.d_fall_TRELLIS_FF_Q.M`
- g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.03 ns, 1 logic levels, 0.67 ns routing, from `g_slot[3].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[3].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[3]: 2.87 ns, 2 logic levels, 1.93 ns routing, from `g_slot[3].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_3.Q` to `g_slot[3].g_link.u_link.u_rx_fifo.mem.0.0.DIA12`
- g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.41 ns, 0 logic levels, 0.59 ns routing, from `g_slot[2].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.CLK` to `g_slot[2].g_link.u_link_io.g_sample.g_double.sample_fall_TRELLIS_FF_Q.CE`
- clk_rx[2]: 2.64 ns, 2 logic levels, 1.71 ns routing, from `g_slot[2].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_5.Q` to `g_slot[2].g_link.u_link.u_rx_fifo.mem.0.0.DIA9`
- g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.14 ns, 1 logic levels, 0.68 ns routing, from `g_slot[1].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[1].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[1]: 2.93 ns, 2 logic levels, 2.00 ns routing, from `g_slot[1].g_link.u_link.u_rx.char_data_TRELLIS_FF_Q_3.Q` to `g_slot[1].g_link.u_link.u_rx_fifo.mem.0.0.DIA12`
- g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2]: 1.76 ns, 1 logic levels, 0.92 ns routing, from `g_slot[0].g_link.u_link_io.g_sample.g_double.slot_fall_TRELLIS_FF_Q.CLK` to `g_slot[0].g_link.u_link_io.g_sample.g_double.slot_rise_TRELLIS_FF_Q.DI`
- clk_rx[0]: 3.14 ns, 2 logic levels, 2.38 ns routing, from `g_slot[0].g_link.u_link_io.g_sample.g_double.slot_take_TRELLIS_FF_Q.Q` to `g_slot[0].g_link.u_link.u_rx.d_fall_TRELLIS_FF_Q.M`
- $glbnet$clk_link: 9.48 ns, 10 logic levels, 7.28 ns routing, from `g_slot[5].g_link.u_link.rx_rd_gray_sync_TRELLIS_FF_Q_8.Q` to `g_slot[5].g_link.u_link.rx_read_TRELLIS_FF_Q_10.DI`
- $glbnet$clk_core: 10.69 ns, 25 logic levels, 7.58 ns routing, from `u_host.dl_base_word_TRELLIS_FF_Q_2.Q` to `g_slot[6].g_downlink.u_dl.u_dma.parse_TRELLIS_FF_Q_5.DI`

### Hold

nextpnr reports no hold violation. It checks hold inside each clock and between clocks that share a driver, and prints the section only when it finds one.

### Paths between clocks

| From | To | Max delay ns |
|---|---|---|
| <async> | posedge $glbnet$clk_core | 5.12 |
| <async> | posedge $glbnet$clk_link | 6.59 |
| <async> | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 5.54 |
| <async> | negedge $glbnet$spi_sck$TRELLIS_IO_IN | 5.52 |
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
| posedge $glbnet$clk_core | <async> | 4.75 |
| posedge $glbnet$clk_core | posedge $glbnet$clk_link | 1.86 |
| posedge $glbnet$clk_core | posedge $glbnet$spi_sck$TRELLIS_IO_IN | 3.28 |
| posedge $glbnet$clk_core | posedge clk_rx[0] | 1.20 |
| posedge $glbnet$clk_core | posedge clk_rx[1] | 1.39 |
| posedge $glbnet$clk_core | posedge clk_rx[2] | 1.15 |
| posedge $glbnet$clk_core | posedge clk_rx[3] | 0.97 |
| posedge $glbnet$clk_core | posedge clk_rx[4] | 1.65 |
| posedge $glbnet$clk_core | posedge clk_rx[5] | 1.26 |
| posedge $glbnet$clk_link | posedge $glbnet$clk_core | 1.69 |
| posedge $glbnet$clk_link | posedge clk_rx[0] | 1.43 |
| posedge $glbnet$clk_link | posedge clk_rx[1] | 1.37 |
| posedge $glbnet$clk_link | posedge clk_rx[2] | 1.40 |
| posedge $glbnet$clk_link | posedge clk_rx[3] | 1.36 |
| posedge $glbnet$clk_link | posedge clk_rx[4] | 1.86 |
| posedge $glbnet$clk_link | posedge clk_rx[5] | 1.64 |
| posedge $glbnet$clk_link | posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.34 |
| posedge $glbnet$clk_link | negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.20 |
| posedge $glbnet$clk_link | posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.13 |
| posedge $glbnet$clk_link | negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.34 |
| posedge $glbnet$clk_link | posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.14 |
| posedge $glbnet$clk_link | negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.12 |
| posedge $glbnet$clk_link | posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.12 |
| posedge $glbnet$clk_link | negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.14 |
| posedge $glbnet$clk_link | posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.36 |
| posedge $glbnet$clk_link | negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.60 |
| posedge $glbnet$clk_link | posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.39 |
| posedge $glbnet$clk_link | negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | 1.82 |
| posedge $glbnet$spi_sck$TRELLIS_IO_IN | posedge $glbnet$clk_core | 1.39 |
| posedge clk_rx[0] | posedge $glbnet$clk_core | 1.20 |
| posedge clk_rx[0] | posedge $glbnet$clk_link | 1.46 |
| negedge clk_rx[0] | posedge $glbnet$clk_link | 0.92 |
| posedge clk_rx[1] | posedge $glbnet$clk_core | 1.10 |
| posedge clk_rx[1] | posedge $glbnet$clk_link | 1.49 |
| negedge clk_rx[1] | posedge $glbnet$clk_link | 0.92 |
| posedge clk_rx[2] | posedge $glbnet$clk_core | 1.14 |
| posedge clk_rx[2] | posedge $glbnet$clk_link | 1.36 |
| negedge clk_rx[2] | posedge $glbnet$clk_link | 0.92 |
| posedge clk_rx[3] | posedge $glbnet$clk_core | 0.95 |
| posedge clk_rx[3] | posedge $glbnet$clk_link | 1.12 |
| negedge clk_rx[3] | posedge $glbnet$clk_link | 0.79 |
| posedge clk_rx[4] | posedge $glbnet$clk_core | 1.14 |
| posedge clk_rx[4] | posedge $glbnet$clk_link | 1.65 |
| negedge clk_rx[4] | posedge $glbnet$clk_link | 1.41 |
| posedge clk_rx[5] | posedge $glbnet$clk_core | 1.34 |
| posedge clk_rx[5] | posedge $glbnet$clk_link | 1.36 |
| negedge clk_rx[5] | posedge $glbnet$clk_link | 0.77 |
| posedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[0] | 1.20 |
| negedge g_slot[0].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[0] | 1.11 |
| posedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[1] | 0.94 |
| negedge g_slot[1].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[1] | 1.14 |
| posedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[2] | 0.92 |
| negedge g_slot[2].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[2] | 0.92 |
| posedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[3] | 1.12 |
| negedge g_slot[3].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[3] | 1.13 |
| posedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[4] | 1.35 |
| negedge g_slot[4].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[4] | 1.11 |
| posedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | posedge clk_rx[5] | 0.94 |
| negedge g_slot[5].g_link.u_link_io.g_sample.clk_rx_delay[2] | negedge clk_rx[5] | 0.92 |

Result: pass, every clock meets its target and no hold violation is reported.
