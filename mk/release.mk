# SIGN-OFF
SIGNOFF_BUILD := $(BUILD)/signoff
YOSYS_SHARE   := $(shell yosys-config --datdir 2>/dev/null)

.PHONY: release report-pnr report-selftest netlist-synth netlist-smoke coverage-report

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
# the SRAM log, replies and image of the netlist run.
NETLIST_BUILD    := $(SIGNOFF_BUILD)/netlist
NETLIST_SCENARIO := smoke
NETLIST_PARAMS    = $(shell $(PYTHON) -c "import json; p = json.load(open('tests/cases/scenarios/$(NETLIST_SCENARIO).json'))['params']; print(' '.join('-set %s %d' % kv for kv in sorted(p.items())))")
NETLIST_CELLS    := $(YOSYS_SHARE)/ecp5/cells_sim.v

netlist-synth:
	mkdir -p $(NETLIST_BUILD)
	test -n "$(NETLIST_PARAMS)"
	yosys -q -l $(NETLIST_BUILD)/yosys.log -p "read_verilog -Irtl $(RTL); \
	  chparam -set VARIANT \"A\" $(NETLIST_PARAMS) $(TOP); synth_ecp5 -top $(TOP) -nowidelut; \
	  write_verilog -noattr $(NETLIST_BUILD)/$(TOP).v; tee -q -o $(NETLIST_BUILD)/stat.txt stat"
	echo "$(NETLIST_PARAMS)" > $(NETLIST_BUILD)/params.txt

netlist-smoke: netlist-synth
	rm -rf $(NETLIST_BUILD)/rtl $(NETLIST_BUILD)/gates
	$(MAKE) --no-print-directory top-run SCENARIO=$(NETLIST_SCENARIO) TOP_RUN_DIR=$(NETLIST_BUILD)/rtl
	$(MAKE) --no-print-directory top-run SCENARIO=$(NETLIST_SCENARIO) TOP_RUN_DIR=$(NETLIST_BUILD)/gates \
	  TOP_DUT="$(NETLIST_BUILD)/$(TOP).v $(NETLIST_CELLS) $(SIM_PRIM)" TOP_DUT_INCLUDE=$(YOSYS_SHARE)/ecp5 \
	  TOP_CHECK=0
	test -s $(NETLIST_BUILD)/rtl/issue.trc
	! test -e $(NETLIST_BUILD)/gates/issue.trc
	cp $(NETLIST_BUILD)/rtl/issue.trc $(NETLIST_BUILD)/gates/issue.trc
	$(MODEL_RUN) swbmodel.check $(NETLIST_BUILD)/gates > $(NETLIST_BUILD)/check.log 2>&1 \
	  || { tail -40 $(NETLIST_BUILD)/check.log; false; }
	tail -3 $(NETLIST_BUILD)/check.log
	for file in sram.log sram.img link0.rx spi.rx; do \
	  cmp -s $(NETLIST_BUILD)/rtl/$$file $(NETLIST_BUILD)/gates/$$file \
	    && echo "$$file: netlist run equal to the RTL run" || echo "$$file: netlist run differs from the RTL run"; \
	done

# LINE COVERAGE
# The figure covers the files directly under rtl/. The primitive models in
# rtl/sim are left out. Verilator puts line points only on procedural code, so
# a file of continuous assignments has none and is listed apart.
COVERAGE_BUILD := $(SIGNOFF_BUILD)/coverage

coverage-report:
	rm -rf $(COVERAGE_BUILD)
	mkdir -p $(COVERAGE_BUILD)
	$(MAKE) --no-print-directory top-ci TOP_BUILD=$(COVERAGE_BUILD)/top TOP_VERILATOR_FLAGS=--coverage-line
	find $(COVERAGE_BUILD)/top -name 'coverage*.dat' > $(COVERAGE_BUILD)/files.txt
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
