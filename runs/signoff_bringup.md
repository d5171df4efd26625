# Sign-off flow bring-up

These runs brought up the release flow: the place-and-route summary, the
crossing list, line coverage and the gate-level smoke run. Every figure below
was made on the working tree of the day, not on a release commit.

## Hold in nextpnr-ecp5 0.11.1

We needed to know whether nextpnr checks hold before relying on it. A probe
design (`tests/cases/signoff/report_probe.v`, module `probe_hold`) delays a
copy of its clock through six LUTs and passes data between flops on the early
and the late copy. nextpnr relates the two clocks through their common driver,
adds the clock skew and reports the violation after routing:

    Info: 1 Hold/min time violations (showing 10 worst paths):
    ERROR: Hold/min time violation for path 'posedge chain[6]' -> 'posedge clk$TRELLIS_IO_IN':
    Info:   clk-skew  0.00 -1.08 Net  (2,45) -> (2,47)
    Info:       hold -0.23 -0.46 Source e_TRELLIS_FF_Q.M

The run ends with exit status 1 when `--timing-allow-fail` is not given. A
clean run prints no hold section at all, so `pnr_report.py` reports "no hold
violation" from its absence and fails on its presence. Hold is checked inside
each clock and between clocks that share a driver. Paths between unrelated
clocks are not checked for hold, which is right for the asynchronous
crossings, since the crossing check bounds them.

## Crossing list against routed designs

We checked `flow/crossings.tsv` on out-of-context runs of `swb_link` and
`swb_host` with `--write` and `--sdf`. Yosys names a flop after a net next to
it, and not always after its own register:

- `status_capt[3]` of the link is called `link_fast_TRELLIS_FF_Q`, after the
  output port it drives.
- Most flops of the SPI read shifter are called
  `u_spi.ready_sync_LUT4_C_Z_LUT4_D_Z_LUT4_Z_<n>_B_TRELLIS_FF_Q`, after the
  logic that feeds them.
- Receiver flops fed from `rx_stop_meta` are called
  `rx_stop_meta_TRELLIS_FF_DI_Q_...`, so an unanchored `meta` pattern would
  have passed them as synchronizers.

Every row is now anchored to `<register>_TRELLIS_FF_Q(_<n>)`. The held read
data of the SPI side is matched by a row for any flop of `u_spi`, after the
toggle and level rows.

The downlink of variant B added one held-data crossing that the first list
missed. The DMA engine takes the block end cause from the framer once the
synchronized ended flag is seen.

| Run | Endpoints | Unlisted before | Unlisted after | Over bound |
|---|---|---|---|---|
| `swb_link`, seed 1 | 93 | 1 | 0 | 0 |
| `swb_host`, seed 1 | 86 | 32 | 0 | 0 |
| `swb_dl`, seed 1 | 44 | 2 | 0 | 0 |

## Gate-level smoke run

The synthesized netlist of variant A (`write_verilog -noattr`, 54 MB, 40,688
LUT4, 32,413 TRELLIS_FF, 88 DP16KD) needed four changes before it would run:

- The yosys cell library includes `cells_ff.vh` and `cells_io.vh` twice.
  Icarus and Verilator refuse the second definitions, so the netlist target
  gathers the models into one build file without the includes.
- The yosys `TRELLIS_IO` model compares `T` with `z`, which Verilator does not
  build at a pad (`Unsupported: tristate in top-level IO`). The project model
  `tb/netlist/TRELLIS_IO.v` replaces it.
- The yosys `DP16KD` model declares the ports and parameters and nothing
  else, so every block RAM output floats. The first gate-level run brought
  every link to Run and initialised the SRAM, yet no port counted a packet
  (`SPI: ERROR register 0106 read 00000000, expected 00000008`). The model
  `tb/netlist/DP16KD.v` covers the 1024x18 form that all 88 block RAMs use
  and stops on any other. `make netlist-model-check` compares the gates of
  `swb_afifo` with its RTL: 1,373 reads equal, against 2,368 differences
  with the word address taken from the wrong bits.
- The testbench sets `INIT_WORDS` and `SCRUB_INTERVAL` on `swb_top`, which the
  gates no longer have. The shell `tb/netlist/swb_top.v` takes the parameters,
  stops the run if they differ from the synthesis values and instantiates the
  gates as `swb_top_gates`.

Build times of the gate-level testbench:

| Simulator and options | Build |
|---|---|
| Icarus 13, elaboration only | 21 min 40 s |
| Verilator, C++ at -O1 | stopped after 15 min with 6 of 151 files compiled |
| Verilator, C++ at -O0, `--output-split-cfuncs 1000` | 9 min 22 s |

Our first gate-level run used a netlist synthesized before `SRAM_CLK_PHASE`
was added to `swb_top`. The SRAM models reported `address/control hold 0 ps <
500 ps` from 87 us on, because the gates still had the SRAM clock in phase
with the core clock. The netlist target now synthesizes from the tree it runs
in, so the gates and the RTL run always share their sources.

The smoke scenario then passed on the gates. The checker replayed the RTL
issue trace against the gate-level results, and every result file of the
gate-level run was equal to that of the RTL run:

    PASS netlist smoke (smoke seed 1, gates built with INIT_WORDS 1024 SCRUB_INTERVAL 64):
      14505 passed, 0 failed
    - Verilator: $finish at 237us; walltime 132.991 s; speed 1.792 us/s

## First full place and route of variant A

`pnr_report.py` and the crossing check were run on the first full run
(`build/pnr_A_s1`, seed 1, synthesized from the working tree of the day).

| Clock | Target MHz | Fmax MHz |
|---|---|---|
| clk_core | 90 | 55.17 (fail) |
| clk_link | 100 | 100.26 |
| clk_rx[0] to clk_rx[7] | 100 | 155.71 to 191.79 |
| spi_sck | 20 | 95.55 |

- The worst clk_core path runs 18.13 ns through 16 logic levels, from the
  write skid of channel 1 in `u_sched` to a distributed RAM of its tag lanes.
- nextpnr reports 9 hold violations inside `clk_rx[1]`, `clk_rx[5]` and
  `clk_rx[7]`, with 0.55 to 0.68 ns of clock skew between neighbouring
  flops. Only 4 DCCAs are used, so the receive clocks run on fabric routing.
- The crossing check finds 862 endpoints, all listed and within their bounds.
  It took 18 min 55 s.
- `ecppack` packs the configuration into 1,361,977 bytes.
- The 64-bit read data of the eight `u_from_sched` pipes is merged into one
  register chain (143 flops in slot 7 against 14 in the others), since all
  eight carry the same word.

## Line coverage

The nine CI scenarios on a `--coverage-line` build of the top-level testbench
cover 1,928 of 2,020 line points (95.4%) in 20 files of `rtl/`. Three of the
nine scenarios (traffic, drop and flips) failed the checker on that tree, and
their coverage is counted all the same. The downlink files of variant B and
the files of continuous assignments only have no line points and are listed
apart.

## Not checked

- Hold between unrelated clocks and on the I/O paths, which the LPF does not
  constrain. The SRAM bus has its own budget in the SRAM timing note.
- The CI scenarios keep the SRAM bus busy for at most 14% of its cycles, far
  from the two thirds of the worst-case load.
