HOST_RTL   := rtl/swb_host.v rtl/swb_spi.v rtl/swb_host_log.v
HOST_BUILD := build/host
HOST_SRC   ?= rtl
HOST_SIM   := $(if $(filter rtl,$(HOST_SRC)),$(HOST_BUILD)/sim,$(HOST_SRC))
HOST_IVERILOG := iverilog -g2012 -Wall -Wno-timescale

.PHONY: host-lint host-test host-test-bug host-synth host-ooc

host-lint:
	verilator --lint-only -Wall --top-module swb_host $(HOST_RTL)
	verilator --lint-only -Wall --timescale 1ps/1ps flow/lint.vlt --top-module swb_clkrst \
	  rtl/swb_clkrst.v rtl/sim/EHXPLLL.v

# HOST_SRC selects another copy of the RTL, which is how a planted bug is run.
# A bench passes only with exit status 0 and its PASS line in the log.
host-test:
	mkdir -p $(HOST_SIM)
	$(HOST_IVERILOG) -o $(HOST_SIM)/tb_host.vvp tb/unit/host/tb_host.sv \
	  $(addprefix $(HOST_SRC)/,swb_host.v swb_spi.v swb_host_log.v swb_clkrst.v swb_sram_io.v) \
	  rtl/sim/EHXPLLL.v rtl/sim/DELAYF.v rtl/sim/ODDRX1F.v
	$(HOST_IVERILOG) -o $(HOST_SIM)/tb_clkrst.vvp tb/unit/host/tb_clkrst.sv \
	  $(HOST_SRC)/swb_clkrst.v rtl/sim/EHXPLLL.v
	$(HOST_IVERILOG) -o $(HOST_SIM)/tb_host_x.vvp tb/unit/host/tb_host_x.sv \
	  $(addprefix $(HOST_SRC)/,swb_host.v swb_spi.v swb_host_log.v swb_clkrst.v) rtl/sim/EHXPLLL.v
	for bench in tb_host tb_clkrst tb_host_x; do \
	  timeout 600 vvp -n $(HOST_SIM)/$$bench.vvp > $(HOST_SIM)/$$bench.log 2>&1 \
	    || { tail -20 $(HOST_SIM)/$$bench.log; exit 1; }; \
	  grep "^PASS $$bench" $(HOST_SIM)/$$bench.log \
	    || { tail -20 $(HOST_SIM)/$$bench.log; exit 1; }; \
	done
	grep -h -E '^(worst|soft reset|core reset|clk_sram_out|DQ input delay)' $(HOST_SIM)/tb_host.log \
	  $(HOST_SIM)/tb_clkrst.log

# Each planted bug must make host-test fail.
host-test-bug:
	tb/unit/host/plant.sh $(HOST_BUILD)/bugs

# Out of context there is no pad for the MISO register, so it stays in the fabric.
host-synth:
	mkdir -p $(HOST_BUILD)/ooc
	yosys -q -l $(HOST_BUILD)/ooc/yosys.log -p "read_verilog $(HOST_RTL); setattr -unset syn_useioff w:*; \
	  synth_ecp5 -nowidelut -top swb_host -json $(HOST_BUILD)/ooc/swb_host.json; \
	  tee -q -o $(HOST_BUILD)/ooc/stat.txt stat"

# Out of context at 120 MHz for clk_core and 27 MHz for spi_sck.
host-ooc: host-synth
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
	  --json $(HOST_BUILD)/ooc/swb_host.json --pre-pack tb/unit/host/ooc_clocks.py \
	  --seed $(or $(HOST_SEED),1) --report $(HOST_BUILD)/ooc/report.json \
	  --detailed-timing-report --write $(HOST_BUILD)/ooc/routed.json \
	  --sdf $(HOST_BUILD)/ooc/routed.sdf --log $(HOST_BUILD)/ooc/nextpnr.log > /dev/null 2>&1 \
	  || (grep -E 'ERROR|FAIL' $(HOST_BUILD)/ooc/nextpnr.log; false)
	$(PYTHON) tb/unit/host/ooc_check.py $(HOST_BUILD)/ooc/report.json clk=120 spi_sck=27
	$(PYTHON) scripts/check_crossings.py --routed $(HOST_BUILD)/ooc/routed.json \
	  --sdf $(HOST_BUILD)/ooc/routed.sdf --list tb/unit/host/crossings.tsv \
	  --report $(HOST_BUILD)/ooc/crossings.txt
