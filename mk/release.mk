# SIGN-OFF
SIGNOFF_BUILD := $(BUILD)/signoff
YOSYS_SHARE   := $(shell yosys-config --datdir 2>/dev/null)

.PHONY: release report-pnr report-selftest netlist-cells netlist-synth netlist-model-check netlist-smoke \
        coverage-report

# Value of a make variable, for scripts: make -s print-VB_LONG
print-%:
	@echo '$($*)'

# Full-size runs from a fresh clone of HEAD, outside CI.
release:
	bash scripts/release.sh

# Summary of one place-and-route folder: make report-pnr VARIANT=A SEED=1
report-pnr:
	$(PYTHON) scripts/pnr_report.py $(PNR_DIR) $(REPORT_FLAGS)

report-selftest:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_pnr_report.py

# NETLIST SMOKE TEST
# The netlist is synthesized with the smoke scenario's own parameters
# (INIT_WORDS 1024), since a full SRAM initialisation would take 12 ms of
# gate-level time. The scheduler's issue trace exists only in RTL simulation,
# so the checker replays the trace of an RTL run of the same stimulus against
# the SRAM log, replies and image of the gate-level run. Variant B runs
# dl_block, whose frames pass through both downlinks.
NETLIST_BUILD    := $(SIGNOFF_BUILD)/netlist_$(VARIANT)
NETLIST_SCENARIO ?= $(if $(filter B,$(VARIANT)),dl_block,smoke)
NETLIST_CASE     := tests/cases/scenarios/$(NETLIST_SCENARIO).json
NETLIST_PARAMS    = $(shell $(PYTHON) -c "import json; p = json.load(open('$(NETLIST_CASE)'))['params']; \
                      print(' '.join('-set %s %d' % kv for kv in sorted(p.items())))")

# The cell models are gathered from the yosys library into one build file.
# The library includes cells_ff.vh and cells_io.vh twice, which Verilator
# refuses. Its TRELLIS_IO does not build in Verilator and its DP16KD is an
# empty shell whose outputs float, so both are left out and the models in
# tb/netlist stand in.
netlist-cells:
	mkdir -p $(NETLIST_BUILD)
	{ sed '/`include/d' $(YOSYS_SHARE)/ecp5/common_sim.vh; cat $(YOSYS_SHARE)/ecp5/ccu2c_sim.vh; \
	  sed '/`include/d' $(YOSYS_SHARE)/ecp5/cells_sim.v; } \
	  | awk '/^module (TRELLIS_IO|DP16KD)\(/ { skip = 1 } !skip { print } skip && /^endmodule/ { skip = 0 }' \
	  > $(NETLIST_BUILD)/ecp5_cells_sim.v
	grep -q '^module TRELLIS_FF' $(NETLIST_BUILD)/ecp5_cells_sim.v
	! grep -qE '^module (TRELLIS_IO|DP16KD)' $(NETLIST_BUILD)/ecp5_cells_sim.v

netlist-synth: netlist-cells
	test -n "$(NETLIST_PARAMS)"
	yosys -q -l $(NETLIST_BUILD)/yosys.log -p "read_verilog -Irtl $(RTL); \
	  chparam -set VARIANT \"$(VARIANT)\" $(NETLIST_PARAMS) $(TOP); synth_ecp5 -top $(TOP) -nowidelut; \
	  rename $(TOP) swb_top_gates; write_verilog -noattr $(NETLIST_BUILD)/swb_top_gates.v; \
	  tee -q -o $(NETLIST_BUILD)/stat.txt stat"
	echo "$(NETLIST_PARAMS)" | sed 's/-set //g' | xargs -n 2 > $(NETLIST_BUILD)/run.params

# The gates of one clock-crossing FIFO against its RTL, as a check of the block RAM model.
netlist-model-check: netlist-cells
	yosys -q -p "read_verilog rtl/swb_afifo.v; chparam -set WIDTH 14 -set ADDR_BITS 10 swb_afifo; \
	  synth_ecp5 -top swb_afifo -nowidelut; rename swb_afifo afifo_gates; \
	  write_verilog -noattr $(NETLIST_BUILD)/afifo_gates.v"
	iverilog -g2012 -o $(NETLIST_BUILD)/tb_dp16kd.vvp tb/netlist/tb_dp16kd.sv rtl/swb_afifo.v \
	  $(NETLIST_BUILD)/afifo_gates.v $(NETLIST_BUILD)/ecp5_cells_sim.v tb/netlist/DP16KD.v
	vvp -n $(NETLIST_BUILD)/tb_dp16kd.vvp > $(NETLIST_BUILD)/tb_dp16kd.log 2>&1 || { tail -8 $(NETLIST_BUILD)/tb_dp16kd.log; false; }
	grep '^PASS tb_dp16kd' $(NETLIST_BUILD)/tb_dp16kd.log

netlist-smoke: netlist-synth netlist-model-check
	$(PYTHON) scripts/signoff_sim.py netlist --netlist $(NETLIST_BUILD)/swb_top_gates.v \
	  --cells $(NETLIST_BUILD)/ecp5_cells_sim.v \
	  --params $(NETLIST_BUILD)/run.params --scenario $(NETLIST_SCENARIO) --variant $(VARIANT) \
	  --out $(NETLIST_BUILD)/smoke

# LINE COVERAGE
# The figure covers the files directly under rtl/ that the variant compiles,
# as yosys elaborates it, so variant B counts the downlink units. The
# primitive models in rtl/sim are left out. Verilator puts line points only on
# procedural code, so a file of continuous assignments has none and is listed
# apart. Variant B runs its full-length list at CI length, or its CI scenarios
# while VB_LONG is not defined.
COVERAGE_BUILD     := $(SIGNOFF_BUILD)/coverage_$(VARIANT)
COVERAGE_SCENARIOS ?= $(if $(filter B,$(VARIANT)),$(VB_LONG))

coverage-report:
	rm -rf $(COVERAGE_BUILD)
	mkdir -p $(COVERAGE_BUILD)
	$(PYTHON) scripts/signoff_sim.py coverage --variant $(VARIANT) $(addprefix --scenario ,$(COVERAGE_SCENARIOS)) \
	  --out $(COVERAGE_BUILD) > $(COVERAGE_BUILD)/runs.log 2>&1; status=$$?; cat $(COVERAGE_BUILD)/runs.log; exit $$status
