# LINK INTERFACE
LINK_BUILD := $(BUILD)/link
LINK_RTL   := rtl/swb_link.v rtl/swb_link_rx.v rtl/swb_link_tx.v rtl/swb_afifo.v rtl/swb_upset_cross.v \
              rtl/swb_secded_enc.v rtl/swb_secded_dec.v
LINK_IO    := rtl/swb_link_io.v rtl/sim/ODDRX1F.v rtl/sim/DCCA.v
LINK_TB    := tb/unit/link/tb_link.sv
LINK_SRC   ?= rtl
LINK_TEST_SEEDS ?= 1 2 3

.PHONY: link-lint link-test link-test-bug link-depth-stop link-x link-ooc link-window

link-lint:
	verilator --lint-only -Wall -Irtl --top-module swb_link $(LINK_RTL)
	verilator --lint-only -Wall --timescale 1ps/1ps -Irtl flow/link_lint.vlt \
	  --top-module swb_link_io $(LINK_IO)
	yosys -q -p "read_verilog -I$(LINK_SRC) $(patsubst rtl/%,$(LINK_SRC)/%,$(LINK_RTL)); \
	  hierarchy -top swb_link; proc; flatten; opt; \
	  select -assert-none w:clk_core %co:+[CLK] t:\$$adff t:\$$adffe t:\$$dffsr t:\$$dffsre \
	  t:\$$aldff t:\$$aldffe %u %u %u %u %u %i" \
	  || (echo "FAIL link-lint: a clk_core flop has an asynchronous reset"; false)

# LINK_SRC selects another copy of the RTL, which is how a planted bug is run.
link-test:
	mkdir -p $(LINK_BUILD)/sim
	verilator --binary --timing --no-sched-zero-delay -j 2 --timescale 1ps/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -I$(LINK_SRC) flow/link_lint.vlt \
	  --top-module tb_link --Mdir $(LINK_BUILD)/sim -o tb_link \
	  $(LINK_TB) $(patsubst rtl/%,$(LINK_SRC)/%,$(LINK_RTL) $(LINK_IO)) \
	  > $(LINK_BUILD)/sim_build.log 2>&1 || (tail -20 $(LINK_BUILD)/sim_build.log; false)
	for seed in $(LINK_TEST_SEEDS); do \
	  $(LINK_BUILD)/sim/tb_link +seed=$$seed > $(LINK_BUILD)/tb_link_s$$seed.log 2>&1; \
	  grep -E '^(PASS|FAIL)' $(LINK_BUILD)/tb_link_s$$seed.log || echo "FAIL tb_link seed $$seed: no result"; \
	  grep -q '^PASS tb_link' $(LINK_BUILD)/tb_link_s$$seed.log || exit 1; \
	done
	mkdir -p $(LINK_BUILD)/fresh
	verilator --binary --timing -j 2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -I$(LINK_SRC) \
	  flow/link_lint.vlt --top-module tb_link_fresh --Mdir $(LINK_BUILD)/fresh -o tb_link_fresh \
	  tb/unit/link/tb_link_fresh.sv $(patsubst rtl/%,$(LINK_SRC)/%,rtl/swb_link_rx.v $(LINK_IO)) \
	  > $(LINK_BUILD)/fresh_build.log 2>&1 || (tail -20 $(LINK_BUILD)/fresh_build.log; false)
	$(LINK_BUILD)/fresh/tb_link_fresh > $(LINK_BUILD)/tb_link_fresh.log 2>&1; \
	  grep -E '^(PASS|FAIL)' $(LINK_BUILD)/tb_link_fresh.log || echo "FAIL tb_link_fresh: no result"; \
	  grep -q '^PASS tb_link_fresh' $(LINK_BUILD)/tb_link_fresh.log

# Each planted bug must make link-test fail with the message of its check.
link-test-bug:
	tb/unit/link/plant.sh $(LINK_BUILD)/bugs

# Three slots a edge would take a bit four edges after its own, past what the
# stale-bit flags can mark, so elaboration must stop.
link-depth-stop:
	mkdir -p $(LINK_BUILD)
	if verilator --lint-only -Wall -Irtl -GRX_SLOTS=3 --top-module swb_link $(LINK_RTL) \
	  > $(LINK_BUILD)/depth_stop.log 2>&1; then echo "FAIL link-depth-stop: RX_SLOTS = 3 elaborated"; false; fi
	grep -m1 swb_link_rx_delay_above_3_edges $(LINK_BUILD)/depth_stop.log

# Four-state run in Icarus: no unknown control output after reset.
link-x:
	mkdir -p $(LINK_BUILD)/x
	iverilog -g2005 -I$(LINK_SRC) -o $(LINK_BUILD)/x/tb_link_x tb/unit/link/tb_link_x.v \
	  $(patsubst rtl/%,$(LINK_SRC)/%,$(LINK_RTL) $(LINK_IO))
	vvp -n $(LINK_BUILD)/x/tb_link_x > $(LINK_BUILD)/x/tb_link_x.log 2>&1; \
	  grep -E '^(PASS|FAIL|ERROR)' $(LINK_BUILD)/x/tb_link_x.log | head -5
	grep -q '^PASS tb_link_x' $(LINK_BUILD)/x/tb_link_x.log

# Unit clocks a third above their real rates (100, 100 and 90 MHz).
link-ooc:
	mkdir -p $(LINK_BUILD)/ooc
	yosys -q -l $(LINK_BUILD)/ooc/yosys.log -p "read_verilog -Irtl $(LINK_RTL); \
	  synth_ecp5 -nowidelut -top swb_link -json $(LINK_BUILD)/ooc/swb_link.json; \
	  tee -q -o $(LINK_BUILD)/ooc/stat.txt stat"
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
	  --json $(LINK_BUILD)/ooc/swb_link.json --pre-pack flow/link_ooc_clocks.py \
	  --seed $(or $(LINK_SEED),1) --report $(LINK_BUILD)/ooc/report.json \
	  --detailed-timing-report --write $(LINK_BUILD)/ooc/routed.json \
	  --sdf $(LINK_BUILD)/ooc/routed.sdf --log $(LINK_BUILD)/ooc/nextpnr.log > /dev/null 2>&1 \
	  || (grep -E 'ERROR|FAIL' $(LINK_BUILD)/ooc/nextpnr.log; false)
	grep -E 'Total (LUT4s|DFFs)|DP16KD:' $(LINK_BUILD)/ooc/nextpnr.log
	grep 'Max frequency' $(LINK_BUILD)/ooc/nextpnr.log | tail -3
	$(PYTHON) scripts/check_crossings.py --routed $(LINK_BUILD)/ooc/routed.json \
	  --sdf $(LINK_BUILD)/ooc/routed.sdf --list $(or $(LINK_CROSSINGS),flow/crossings.tsv) \
	  --report $(LINK_BUILD)/ooc/crossings.txt > $(LINK_BUILD)/ooc/crossings.out; \
	  status=$$?; grep -v 'g_slot\\\[[1-7]\\\]' $(LINK_BUILD)/ooc/crossings.out; exit $$status

# Receive window of link 0 on its own pins, with the received characters sent
# back. The pins are those of flow/swb.lpf, and the spare clock and reset
# inputs take the oscillator, SPI clock, reset and chip-select pins.
# LINK_RX_GLOBAL=0 keeps D xor S on fabric routing instead of the DCCA, and
# LINK_RX_SAMPLE=0 has the receiver sample the D pin on the DCCA clock, and
# LINK_RX_SLOTS=1 builds the rotation of release 3.1, one sample per edge.
# LINK_GLOBAL_NS is the assumed insertion delay of the global network, which
# nextpnr reports as zero, and LINK_MARGIN_NS the smallest margin that passes.
LINK_WINDOW     := $(LINK_BUILD)/window
LINK_WINDOW_TOP ?= flow/swb_link_window.v
LINK_GLOBAL_NS  ?= 0:6
LINK_MARGIN_NS  ?= 0.5
# The one-link design's own logic is placed freely, far from a receive DCC on
# the side rows, so its clk_rx Fmax is not a figure of the device and the run
# goes on with a failing clock (--timing-allow-fail); the full-device runs time
# clk_rx. LINK_NUMBER=n puts the link on link n's pins. With LINK_WINDOW_FIXED=1 its
# receive cells take link n's sites of flow/preplace.py and their routes are
# fixed as in the full-device flow (flow/rxroute.py); with 0 both are left
# to nextpnr.
LINK_NUMBER       ?= 0
LINK_WINDOW_FIXED ?= 1
LINK_WINDOW_FLOW  := --pre-place flow/preplace.py --pre-route flow/preroute.py --post-route flow/rxroute_check.py

link-window: flow/swb.lpf
	mkdir -p $(LINK_WINDOW)
	grep -E '"link_[ds]_(in|out)\[$(LINK_NUMBER)\]"' flow/swb.lpf | sed 's/\[$(LINK_NUMBER)\]/[0]/' \
	  > $(LINK_WINDOW)/window.lpf
	grep -E '"clk_osc" (SITE|IO_TYPE)' flow/swb.lpf | sed 's/clk_osc/clk_link/' >> $(LINK_WINDOW)/window.lpf
	grep -E '"spi_sck" (SITE|IO_TYPE)' flow/swb.lpf | sed 's/spi_sck/clk_core/' >> $(LINK_WINDOW)/window.lpf
	grep -E '"rst_n"' flow/swb.lpf | sed 's/rst_n/rst_link/' >> $(LINK_WINDOW)/window.lpf
	grep -E '"spi_cs_n"' flow/swb.lpf | sed 's/spi_cs_n/rst_core/' >> $(LINK_WINDOW)/window.lpf
	printf 'FREQUENCY PORT "clk_link" 133 MHZ;\nFREQUENCY PORT "clk_core" 120 MHZ;\nFREQUENCY NET "clk_rx" 133 MHZ;\n' \
	  >> $(LINK_WINDOW)/window.lpf
	test $$(grep -c LOCATE $(LINK_WINDOW)/window.lpf) -eq 8
	yosys -q -l $(LINK_WINDOW)/yosys.log -p "read_verilog -I$(LINK_SRC) \
	  $(patsubst rtl/%,$(LINK_SRC)/%,$(LINK_RTL) rtl/swb_link_io.v) $(LINK_WINDOW_TOP); \
	  chparam -set RX_GLOBAL $(or $(LINK_RX_GLOBAL),1) -set RX_SAMPLE $(or $(LINK_RX_SAMPLE),1) \
	  -set RX_SLOTS $(or $(LINK_RX_SLOTS),2) swb_link_window; \
	  synth_ecp5 -nowidelut -top swb_link_window -json $(LINK_WINDOW)/window.json"
	SWB_WINDOW_LINK=$(LINK_NUMBER) nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer static --timing-allow-fail \
	  --seed $(or $(LINK_SEED),1) $(if $(filter 1,$(LINK_WINDOW_FIXED)),$(LINK_WINDOW_FLOW)) \
	  --json $(LINK_WINDOW)/window.json --lpf $(LINK_WINDOW)/window.lpf \
	  --write $(LINK_WINDOW)/routed.json --sdf $(LINK_WINDOW)/routed.sdf \
	  --report $(LINK_WINDOW)/report.json --log $(LINK_WINDOW)/nextpnr.log > $(LINK_WINDOW)/stdout.txt 2>&1 \
	  || (grep -E 'ERROR' $(LINK_WINDOW)/nextpnr.log; false)
	grep 'Max frequency' $(LINK_WINDOW)/nextpnr.log | tail -3
	$(PYTHON) scripts/check_rx_window.py --routed $(LINK_WINDOW)/routed.json \
	  --sdf $(LINK_WINDOW)/routed.sdf --global-ns $(LINK_GLOBAL_NS) --margin-ns $(LINK_MARGIN_NS) --links 1 \
	  --report $(LINK_WINDOW)/window.txt

# All eight links on their own pins (flow/swb_link_window8.v), their receive
# cells at the full-device sites and their routes fixed together as in the
# full-device flow, where the links share the fabric entries of the DCCs.
LINK_WINDOW_ALL := $(LINK_BUILD)/window_all

.PHONY: link-window-all
link-window-all: flow/swb.lpf
	mkdir -p $(LINK_WINDOW_ALL)
	grep -E '"link_[ds]_(in|out)\[[0-7]\]"' flow/swb.lpf > $(LINK_WINDOW_ALL)/window.lpf
	grep -E '"clk_osc" (SITE|IO_TYPE)' flow/swb.lpf | sed 's/clk_osc/clk_link/' >> $(LINK_WINDOW_ALL)/window.lpf
	grep -E '"spi_sck" (SITE|IO_TYPE)' flow/swb.lpf | sed 's/spi_sck/clk_core/' >> $(LINK_WINDOW_ALL)/window.lpf
	grep -E '"rst_n"' flow/swb.lpf | sed 's/rst_n/rst_link/' >> $(LINK_WINDOW_ALL)/window.lpf
	grep -E '"spi_cs_n"' flow/swb.lpf | sed 's/spi_cs_n/rst_core/' >> $(LINK_WINDOW_ALL)/window.lpf
	printf 'FREQUENCY PORT "clk_link" 133 MHZ;\nFREQUENCY PORT "clk_core" 120 MHZ;\n' >> $(LINK_WINDOW_ALL)/window.lpf
	test $$(grep -c LOCATE $(LINK_WINDOW_ALL)/window.lpf) -eq 36
	yosys -q -l $(LINK_WINDOW_ALL)/yosys.log -p "read_verilog -I$(LINK_SRC) \
	  $(patsubst rtl/%,$(LINK_SRC)/%,$(LINK_RTL) rtl/swb_link_io.v) $(LINK_WINDOW_TOP) flow/swb_link_window8.v; \
	  synth_ecp5 -nowidelut -top swb_link_window8 -json $(LINK_WINDOW_ALL)/window.json"
	SWB_WINDOW_LINK=all nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer static --timing-allow-fail \
	  --seed $(or $(LINK_SEED),1) $(LINK_WINDOW_FLOW) \
	  --json $(LINK_WINDOW_ALL)/window.json --lpf $(LINK_WINDOW_ALL)/window.lpf \
	  --write $(LINK_WINDOW_ALL)/routed.json --sdf $(LINK_WINDOW_ALL)/routed.sdf \
	  --log $(LINK_WINDOW_ALL)/nextpnr.log > $(LINK_WINDOW_ALL)/stdout.txt 2>&1 \
	  || (grep -E 'ERROR|Error' $(LINK_WINDOW_ALL)/stdout.txt; false)
	grep 'rxroute_check' $(LINK_WINDOW_ALL)/stdout.txt
	$(PYTHON) scripts/check_rx_window.py --routed $(LINK_WINDOW_ALL)/routed.json \
	  --sdf $(LINK_WINDOW_ALL)/routed.sdf --global-ns $(LINK_GLOBAL_NS) --margin-ns $(LINK_MARGIN_NS) --links 8 \
	  --report $(LINK_WINDOW_ALL)/window.txt

# Receive window of every link and SPI timing at the pins of one full-device
# routed design, for example ROUTED=build/pnr_A_s1. Both only read the folder.
ROUTED     ?= $(BUILD)/pnr_$(VARIANT)_s$(SEED)
LINK_COUNT ?= $(if $(filter B,$(VARIANT)),6,8)

.PHONY: link-window-routed spi-timing

link-window-routed:
	$(PYTHON) scripts/check_rx_window.py --routed $(ROUTED)/routed.json --sdf $(ROUTED)/routed.sdf \
	  --global-ns $(LINK_GLOBAL_NS) --margin-ns $(LINK_MARGIN_NS) --links $(LINK_COUNT)

# The SPI pins keep the global delay they were timed with in release 3.1.
SPI_GLOBAL_NS ?= 0:3

spi-timing:
	$(PYTHON) scripts/check_spi_timing.py --routed $(ROUTED)/routed.json --sdf $(ROUTED)/routed.sdf \
	  --global-ns $(SPI_GLOBAL_NS)
