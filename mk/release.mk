# SIGN-OFF
SIGNOFF_BUILD := $(BUILD)/signoff
YOSYS_SHARE   := $(shell yosys-config --datdir 2>/dev/null)

.PHONY: release report-pnr report-selftest netlist-cells netlist-synth netlist-model-check netlist-smoke \
        coverage-report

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
# the SRAM log, replies and image of the gate-level run.
NETLIST_BUILD    := $(SIGNOFF_BUILD)/netlist
NETLIST_SCENARIO := smoke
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
	  chparam -set VARIANT \"A\" $(NETLIST_PARAMS) $(TOP); synth_ecp5 -top $(TOP) -nowidelut; \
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
	  --params $(NETLIST_BUILD)/run.params --scenario $(NETLIST_SCENARIO) --out $(NETLIST_BUILD)/smoke

# LINE COVERAGE
# The figure covers the files directly under rtl/. The primitive models in
# rtl/sim are left out. Verilator puts line points only on procedural code, so
# a file of continuous assignments has none and is listed apart.
COVERAGE_BUILD := $(SIGNOFF_BUILD)/coverage

coverage-report:
	rm -rf $(COVERAGE_BUILD)
	mkdir -p $(COVERAGE_BUILD)
	$(PYTHON) scripts/signoff_sim.py coverage --out $(COVERAGE_BUILD)/runs | tee $(COVERAGE_BUILD)/runs.log
	find $(COVERAGE_BUILD)/runs -name coverage.dat > $(COVERAGE_BUILD)/files.txt
	test -s $(COVERAGE_BUILD)/files.txt
	verilator_coverage --write-info $(COVERAGE_BUILD)/coverage.info $$(cat $(COVERAGE_BUILD)/files.txt)
	awk -F'[:,]' -v listed="$(RTL)" ' \
	  /^SF:/ { file = $$2; sub(/.*\/rtl\//, "rtl/", file); keep = (file ~ /^rtl\/[^\/]+\.v$$/) } \
	  /^DA:/ && keep { total[file]++; if ($$3 > 0) hit[file]++ } \
	  END { \
	    print "| File | Lines | Hit | % |"; print "|---|---|---|---|"; \
	    for (file in total) { \
	      printf "| %s | %d | %d | %.1f |\n", file, total[file], hit[file], 100 * hit[file] / total[file] | "sort"; \
	      lines += total[file]; hits += hit[file]; files++ } \
	    close("sort"); \
	    split(listed, all, " "); \
	    for (i in all) if (!(all[i] in total) && all[i] ~ /\.v$$/) { missing = missing " " all[i] } \
	    if (lines == 0) { print "no coverage points in rtl/"; exit 1 } \
	    printf "\nRTL line coverage: %.1f%% (%d of %d lines in %d files)\n", 100 * hits / lines, hits, lines, files; \
	    if (missing != "") print "No line coverage points (not compiled, or continuous assignments only):" missing }' \
	  $(COVERAGE_BUILD)/coverage.info > $(COVERAGE_BUILD)/summary.md || { cat $(COVERAGE_BUILD)/summary.md; false; }
	cat $(COVERAGE_BUILD)/summary.md
