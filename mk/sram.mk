# SRAM CONTROLLER
SRAM_BUILD := $(BUILD)/sram
SRAM_RTL   := rtl/swb_sram.v rtl/swb_sram_io.v rtl/swb_sram_core.v rtl/swb_sram_test.v rtl/swb_scrub.v \
              rtl/swb_fixq.v rtl/swb_remap_policy.v rtl/swb_secded_dec.v rtl/swb_secded_enc.v
SRAM_CORE  := $(filter-out rtl/swb_sram.v rtl/swb_sram_io.v,$(SRAM_RTL))
SRAM_TB    := tb/unit/sram/tb_sram.v tb/unit/sram/nobl_sram.v
SRAM_SRC   ?= rtl
SRAM_SEEDS ?= 1 2 3

.PHONY: sram-lint sram-test sram-policy sram-policy-ooc sram-plant sram-top-plant sram-ooc sram-io sram-io-bad sram-resets

sram-lint:
	verilator --lint-only -Wall -Irtl tb/unit/sram/lint.vlt --top-module swb_sram \
	  $(SRAM_RTL) rtl/sim/ODDRX1F.v rtl/sim/DELAYF.v

# SRAM_SRC selects another copy of the RTL, which is how a planted bug is run.
# Seeds run at nominal delays, then one seed at each delay corner and at
# latency 7. Every run turns on the controller's turnaround check.
SRAM_CORNERS ?= T_CO=3000,T_FLIGHT=500,TAP_PS=15 T_CO=5000,T_FLIGHT=700,TAP_PS=35 \
                SKEW=-200,T_FLIGHT=700 LATENCY=7

# Timing that must fail, each as name:expected failure:parameters. A read
# failure must come first and without contention or an SRAM pin error, and
# a hand-over failure must be contention at the FPGA pins alone.
SRAM_MUST_FAIL ?= early_phase:read:T_CO=3000,T_FLIGHT=500,TAP_PS=15,PHASE_STEPS=14 \
                  no_delay:read:T_CO=3000,T_FLIGHT=500,TAP_PS=15,TAPS=0 \
                  late_phase:handover:SKEW=-200,T_FLIGHT=700,PHASE_STEPS=29 \
                  late_delay:read:T_CO=5000,T_FLIGHT=700,TAP_PS=60,TAPS=127
SRAM_SIM      = $(SRAM_TB) $(patsubst rtl/%,$(SRAM_SRC)/%,$(SRAM_RTL) rtl/sim/ODDRX1F.v rtl/sim/DELAYF.v)

sram-test: sram-policy sram-engine
	mkdir -p $(SRAM_BUILD)/sim
	iverilog -g2012 -Wall -Wno-timescale -I$(SRAM_SRC) -o $(SRAM_BUILD)/sim/tb_sram.vvp $(SRAM_SIM)
	for seed in $(SRAM_SEEDS); do \
	  vvp -n $(SRAM_BUILD)/sim/tb_sram.vvp +seed=$$seed +sram_turnaround_check \
	    > $(SRAM_BUILD)/sim/seed$$seed.log 2>&1; \
	  status=$$?; tail -1 $(SRAM_BUILD)/sim/seed$$seed.log; \
	  grep -q '^PASS tb_sram' $(SRAM_BUILD)/sim/seed$$seed.log && [ $$status -eq 0 ] || exit 1; \
	done
	for corner in $(SRAM_CORNERS); do \
	  iverilog -g2012 -Wno-timescale -I$(SRAM_SRC) $$(echo $$corner | sed 's/\([A-Z_]*=\)/-Ptb_sram.\1/g; s/,/ /g') \
	    -o $(SRAM_BUILD)/sim/corner.vvp $(SRAM_SIM) || exit 1; \
	  vvp -n $(SRAM_BUILD)/sim/corner.vvp +seed=1 +sram_turnaround_check > $(SRAM_BUILD)/sim/corner.log 2>&1; \
	  status=$$?; tail -1 $(SRAM_BUILD)/sim/corner.log; \
	  grep -q '^PASS tb_sram' $(SRAM_BUILD)/sim/corner.log && [ $$status -eq 0 ] || exit 1; \
	done
	# Reads directly after writes must fail, each one with a turnaround
	# warning and with contention at the SRAM pins. With the input delay their
	# data, which follows sram_oe_n, also comes too late for the input
	# registers, so no more reads than warnings may return a wrong word, and
	# no SRAM pin may see any other error.
	iverilog -g2012 -Wno-timescale -I$(SRAM_SRC) -Ptb_sram.READ_AFTER_WRITE=1 \
	  -o $(SRAM_BUILD)/sim/overlap.vvp $(SRAM_SIM)
	vvp -n $(SRAM_BUILD)/sim/overlap.vvp +seed=1 +sram_turnaround_check > $(SRAM_BUILD)/sim/overlap.log 2>&1; \
	  log=$(SRAM_BUILD)/sim/overlap.log; tail -1 $$log; \
	  warnings=$$(grep -c '^WARNING .* in the cycle after a write' $$log); \
	  contentions=$$(grep -c '^ERROR bus contention at the SRAM pins' $$log); \
	  reads=$$(grep -c '^ERROR read of .*: got data' $$log); \
	  others=$$(grep -c -e ': ERROR' -e '^ERROR bus contention at the FPGA pins' $$log); \
	  echo "read after write: $$warnings warnings, $$contentions contentions, $$reads wrong words, $$others other pin errors"; \
	  grep -q '^FAIL tb_sram' $$log && [ $$warnings -gt 0 ] && [ $$warnings -eq $$contentions ] \
	    && [ $$reads -le $$warnings ] && [ $$others -eq 0 ]
	for case in $(SRAM_MUST_FAIL); do \
	  name=$${case%%:*}; rest=$${case#*:}; expect=$${rest%%:*}; params=$${rest#*:}; \
	  iverilog -g2012 -Wno-timescale -I$(SRAM_SRC) $$(echo $$params | sed 's/\([A-Z_]*=\)/-Ptb_sram.\1/g; s/,/ /g') \
	    -o $(SRAM_BUILD)/sim/$$name.vvp $(SRAM_SIM) || exit 1; \
	  log=$(SRAM_BUILD)/sim/$$name.log; \
	  vvp -n $(SRAM_BUILD)/sim/$$name.vvp +seed=1 +sram_turnaround_check > $$log 2>&1; \
	  reads=$$(grep -c '^ERROR read of' $$log); \
	  at_sram=$$(grep -c '^ERROR bus contention at the SRAM pins' $$log); \
	  at_fpga=$$(grep -c '^ERROR bus contention at the FPGA pins' $$log); \
	  pins=$$(grep -c ': ERROR' $$log); warnings=$$(grep -c '^WARNING' $$log); \
	  first=$$(grep -m1 '^ERROR' $$log | cut -c1-13); \
	  echo "$$name ($$params): $$reads read errors, $$at_fpga contentions at the FPGA pins, $$at_sram at the SRAM pins, $$pins SRAM pin errors"; \
	  grep -q '^FAIL tb_sram' $$log && [ $$at_sram -eq 0 ] && [ $$pins -eq 0 ] && [ $$warnings -eq 0 ] || exit 1; \
	  if [ $$expect = read ]; then \
	    [ "$$first" = "ERROR read of" ] && [ $$at_fpga -eq 0 ] || exit 1; \
	  else \
	    [ $$at_fpga -gt 0 ] && [ $$reads -eq 0 ] && [ "$$(grep -c '^ERROR' $$log)" -eq $$at_fpga ] || exit 1; \
	  fi; \
	done

# TEST ENGINE
# The line test on a clean SRAM pair and with one planted board fault per
# case, the pattern test, and memory_valid with the re-initialisation, at
# nominal timing. Then the line test at timing corners where full-rate reads
# fail, which the corner case also requires of the pattern test.
ENGINE_CASES   ?= clean dq_chip0 dq_chip1 dq_check dq_short addr_stuck addr_short byte_lane pattern memory
ENGINE_CORNERS ?= early_phase:T_CO=3000,T_FLIGHT=500,TAP_PS=15,PHASE_STEPS=14 \
                  no_delay:T_CO=3000,T_FLIGHT=500,TAP_PS=15,TAPS=0 \
                  late_delay:T_CO=5000,T_FLIGHT=700,TAP_PS=60,TAPS=127 \
                  phase_0:PHASE_STEPS=0 phase_47:PHASE_STEPS=47
ENGINE_SIM      = tb/unit/sram/tb_sram_test.v tb/unit/sram/nobl_sram.v \
                  $(patsubst rtl/%,$(SRAM_SRC)/%,$(SRAM_RTL) rtl/sim/ODDRX1F.v rtl/sim/DELAYF.v)

.PHONY: sram-engine sram-engine-ooc

sram-engine:
	mkdir -p $(SRAM_BUILD)/engine
	iverilog -g2012 -Wall -Wno-timescale -Wno-sensitivity-entire-array -I$(SRAM_SRC) \
	  -o $(SRAM_BUILD)/engine/tb.vvp $(ENGINE_SIM)
	for case in $(ENGINE_CASES); do \
	  log=$(SRAM_BUILD)/engine/$$case.log; \
	  vvp -n $(SRAM_BUILD)/engine/tb.vvp +case=$$case +seed=1 +sram_turnaround_check > $$log 2>&1; \
	  status=$$?; grep -E '^([A-Za-z0-9 ]+: line test|pattern test|re-init|memory_valid)' $$log; \
	  grep -m3 -E '^(ERROR|FAIL)|: ERROR' $$log; tail -1 $$log; \
	  grep -q '^PASS tb_sram_test' $$log && [ $$status -eq 0 ] || exit 1; \
	done
	for corner in $(ENGINE_CORNERS); do \
	  name=$${corner%%:*}; params=$${corner#*:}; log=$(SRAM_BUILD)/engine/$$name.log; \
	  iverilog -g2012 -Wno-timescale -I$(SRAM_SRC) \
	    $$(echo $$params | sed 's/\([A-Z_]*=\)/-Ptb_sram_test.\1/g; s/,/ /g') \
	    -o $(SRAM_BUILD)/engine/$$name.vvp $(ENGINE_SIM) || exit 1; \
	  vvp -n $(SRAM_BUILD)/engine/$$name.vvp +case=corner +seed=1 +sram_turnaround_check > $$log 2>&1; \
	  status=$$?; echo "$$name ($$params):"; \
	  grep -E '^(off nominal: line test|pattern test|line tests)' $$log; grep -m3 '^ERROR' $$log; \
	  grep -q '^PASS tb_sram_test' $$log && [ $$status -eq 0 ] || exit 1; \
	done

# The engine alone, at the bar of the other units.
sram-engine-ooc:
	mkdir -p $(SRAM_BUILD)/engine_ooc
	yosys -q -l $(SRAM_BUILD)/engine_ooc/yosys.log -p "read_verilog -Irtl rtl/swb_sram_test.v; \
	  synth_ecp5 -nowidelut -top swb_sram_test -json $(SRAM_BUILD)/engine_ooc/engine.json; \
	  tee -q -o $(SRAM_BUILD)/engine_ooc/stat.txt stat"
	nextpnr-ecp5 $(NEXTPNR_DEVICE) --out-of-context --placer static --freq 120 \
	  --json $(SRAM_BUILD)/engine_ooc/engine.json --seed $(or $(SRAM_SEED),1) \
	  --report $(SRAM_BUILD)/engine_ooc/report.json --detailed-timing-report \
	  --log $(SRAM_BUILD)/engine_ooc/nextpnr.log > /dev/null 2>&1 \
	  || (grep -E 'ERROR|FAIL' $(SRAM_BUILD)/engine_ooc/nextpnr.log; false)
	grep -E 'Total (LUT4s|DFFs)|DP16KD:' $(SRAM_BUILD)/engine_ooc/nextpnr.log
	grep 'Max frequency' $(SRAM_BUILD)/engine_ooc/nextpnr.log | tail -1

# Remap policy of swb_sram_core against the model (check_policy.py), both
# variants side by side. The testbench's own errors and the replay of its
# trace must both pass.
POLICY_RTL  = $(patsubst rtl/%,$(SRAM_SRC)/%,$(SRAM_CORE))
POLICY_SEED ?= 1

sram-policy:
	mkdir -p $(SRAM_BUILD)/policy
	for variant in A B; do \
	  iverilog -g2012 -Wno-timescale -I$(SRAM_SRC) -Ptb_policy.VARIANT=\"$$variant\" \
	    -o $(SRAM_BUILD)/policy/tb_$$variant.vvp tb/unit/sram/tb_policy.v $(POLICY_RTL) || exit 1; \
	done
	for variant in A B; do \
	  vvp -n $(SRAM_BUILD)/policy/tb_$$variant.vvp +seed=$(POLICY_SEED) \
	    +trace=$(SRAM_BUILD)/policy/$$variant.trc > $(SRAM_BUILD)/policy/$$variant.log 2>&1 & \
	done; wait
	status=0; for variant in A B; do \
	  log=$(SRAM_BUILD)/policy/$$variant.log; grep -E '^(ERROR|PASS|FAIL)' $$log | head -5; \
	  grep -q '^PASS tb_policy' $$log || status=1; \
	  $(PYTHON) tb/unit/sram/check_policy.py $(SRAM_BUILD)/policy/$$variant.trc \
	    > $(SRAM_BUILD)/policy/$$variant.check 2>&1 || status=1; \
	  grep -v '^pass' $(SRAM_BUILD)/policy/$$variant.check; \
	done; exit $$status

# Every planted bug must make sram-test fail.
sram-plant:
	bash tb/unit/sram/plant.sh $(SRAM_BUILD)/plant

# The top-level SRAM models against two bad copies, outside CI: a scheduler
# without the turnaround rule must show contention at the SRAM pins in
# traffic, and a bench that ignores stuck bits must fail sram_stuck.
sram-top-plant:
	bash tb/unit/sram/top_plant.sh $(SRAM_BUILD)/top_plant

sram-ooc:
	mkdir -p $(SRAM_BUILD)/ooc
	yosys -q -l $(SRAM_BUILD)/ooc/yosys.log -p "read_verilog -Irtl $(SRAM_CORE); \
	  synth_ecp5 -nowidelut -top swb_sram_core -json $(SRAM_BUILD)/ooc/swb_sram_core.json; \
	  tee -q -o $(SRAM_BUILD)/ooc/stat.txt stat"
	nextpnr-ecp5 $(NEXTPNR_DEVICE) --out-of-context --placer static --freq 120 \
	  --json $(SRAM_BUILD)/ooc/swb_sram_core.json --seed $(or $(SRAM_SEED),1) \
	  --report $(SRAM_BUILD)/ooc/report.json --detailed-timing-report \
	  --log $(SRAM_BUILD)/ooc/nextpnr.log > /dev/null 2>&1 \
	  || (grep -E 'ERROR|FAIL' $(SRAM_BUILD)/ooc/nextpnr.log; false)
	grep -E 'Total (LUT4s|DFFs)|DP16KD:' $(SRAM_BUILD)/ooc/nextpnr.log
	grep 'Max frequency' $(SRAM_BUILD)/ooc/nextpnr.log | tail -1

# The remap policy alone, at the same bar.
sram-policy-ooc:
	mkdir -p $(SRAM_BUILD)/policy_ooc
	yosys -q -l $(SRAM_BUILD)/policy_ooc/yosys.log -p "read_verilog -Irtl rtl/swb_remap_policy.v; \
	  synth_ecp5 -nowidelut -top swb_remap_policy -json $(SRAM_BUILD)/policy_ooc/policy.json"
	nextpnr-ecp5 $(NEXTPNR_DEVICE) --out-of-context --placer static --freq 120 \
	  --json $(SRAM_BUILD)/policy_ooc/policy.json --seed $(or $(SRAM_SEED),1) \
	  --report $(SRAM_BUILD)/policy_ooc/report.json --detailed-timing-report \
	  --log $(SRAM_BUILD)/policy_ooc/nextpnr.log > /dev/null 2>&1 \
	  || (grep -E 'ERROR|FAIL' $(SRAM_BUILD)/policy_ooc/nextpnr.log; false)
	grep -E 'Total (LUT4s|DFFs)' $(SRAM_BUILD)/policy_ooc/nextpnr.log
	grep 'Max frequency' $(SRAM_BUILD)/policy_ooc/nextpnr.log | tail -1

# swb_sram placed on the SRAM pins of flow/swb.lpf, to check that every pin
# register sits in its I/O cell and to time the paths from and to them.
sram-io:
	mkdir -p $(SRAM_BUILD)/io
	grep '"sram_' flow/swb.lpf > $(SRAM_BUILD)/io/sram_pins.lpf
	printf '%s\n' 'LOCATE COMP "clk" SITE "A4";' 'LOCATE COMP "clk_sram_out" SITE "F2";' \
	  'LOCATE COMP "rst" SITE "J20";' 'LOCATE COMP "probe" SITE "H2";' \
	  'IOBUF PORT "clk" IO_TYPE=LVCMOS25;' 'IOBUF PORT "clk_sram_out" IO_TYPE=LVCMOS25;' \
	  'IOBUF PORT "rst" IO_TYPE=LVCMOS25;' 'IOBUF PORT "probe" IO_TYPE=LVCMOS25;' \
	  'FREQUENCY PORT "clk" 120 MHZ;' 'FREQUENCY PORT "clk_sram_out" 120 MHZ;' \
	  >> $(SRAM_BUILD)/io/sram_pins.lpf
	yosys -q -l $(SRAM_BUILD)/io/yosys.log -p "read_verilog -Irtl $(SRAM_RTL) tb/unit/sram/sram_pins.v; \
	  synth_ecp5 -nowidelut -top sram_pins -json $(SRAM_BUILD)/io/sram_pins.json"
	nextpnr-ecp5 $(NEXTPNR_DEVICE) --placer static --seed $(or $(SRAM_SEED),1) \
	  --json $(SRAM_BUILD)/io/sram_pins.json --lpf $(SRAM_BUILD)/io/sram_pins.lpf \
	  --report $(SRAM_BUILD)/io/report.json --detailed-timing-report --write $(SRAM_BUILD)/io/routed.json \
	  --log $(SRAM_BUILD)/io/nextpnr.log > /dev/null 2>&1 \
	  || (grep -E 'ERROR|FAIL' $(SRAM_BUILD)/io/nextpnr.log; false)
	$(PYTHON) tb/unit/sram/check_iologic.py $(SRAM_BUILD)/io/routed.json
	grep 'Max frequency' $(SRAM_BUILD)/io/nextpnr.log | tail -2

# Each copy of the routed fixture with a DQ delay fault must fail the check.
sram-io-bad:
	test -s $(SRAM_BUILD)/io/routed.json || { echo "FAIL sram-io-bad: run make sram-io first"; false; }
	for bad in $$($(PYTHON) tb/unit/sram/bad_iologic.py $(SRAM_BUILD)/io/routed.json $(SRAM_BUILD)/io/bad); do \
	  if $(PYTHON) tb/unit/sram/check_iologic.py $$bad > $$bad.out 2>&1; then \
	    echo "FAIL sram-io-bad: $$bad passed"; exit 1; fi; \
	  echo "caught $$(basename $$bad .json): $$(grep -m1 '^FAIL' $$bad.out)"; \
	done
	echo "PASS sram-io-bad"

# Flip-flops of swb_sram that the core or device reset clears, and the loads
# on the reset nets.
sram-resets:
	mkdir -p $(SRAM_BUILD)/resets
	yosys -q -l $(SRAM_BUILD)/resets/yosys.log -p "read_verilog -Irtl $(SRAM_RTL); \
	  synth_ecp5 -nowidelut -top swb_sram -json $(SRAM_BUILD)/resets/swb_sram.json"
	$(PYTHON) tb/unit/sram/reset_loads.py $(SRAM_BUILD)/resets/swb_sram.json swb_sram rst rst_dev

# FULL SIZE
# Power-up initialisation of all 1,048,576 words and one whole scrub pass at
# SCRUB_INTERVAL 256, with planted single and double flips, in Verilator on a
# cycle-level SRAM model. Outside CI. SRAM_FULL_PARAMS (for example
# -GSCRUB_WORDS=4096) shrinks the run to check the harness itself. The model
# returns each word in its own cycle, so the build drops the delay of the
# DELAYF model (--no-timing).
SRAM_FULL_PARAMS ?=
SRAM_FULL_SEED   ?= 1

.PHONY: sram-full

sram-full:
	mkdir -p $(SRAM_BUILD)/full
	verilator --cc --exe --build -j 3 --no-timing -Wno-fatal -Wno-TIMESCALEMOD -Wno-WIDTH -I$(SRAM_SRC) \
	  -Mdir $(SRAM_BUILD)/full/obj --top-module tb_sram_full $(SRAM_FULL_PARAMS) \
	  -CFLAGS -O2 -MAKEFLAGS OPT_FAST=-O2 tb/unit/sram/tb_sram_full.v tb/unit/sram/sram_full.cpp \
	  $(patsubst rtl/%,$(SRAM_SRC)/%,$(SRAM_RTL) rtl/sim/ODDRX1F.v rtl/sim/DELAYF.v) > $(SRAM_BUILD)/full/build.log 2>&1 \
	  || { tail -20 $(SRAM_BUILD)/full/build.log; false; }
	/usr/bin/time -f 'run time %e s' $(SRAM_BUILD)/full/obj/Vtb_sram_full +seed=$(SRAM_FULL_SEED) \
	  +sram_turnaround_check > $(SRAM_BUILD)/full/run.log 2>&1; status=$$?; \
	  grep -E '^(initialisation|planted|scrub pass|memory|link reads|run time)' $(SRAM_BUILD)/full/run.log; \
	  grep -m5 -E '^(ERROR|FAIL)' $(SRAM_BUILD)/full/run.log; \
	  grep -q '^PASS tb_sram_full' $(SRAM_BUILD)/full/run.log && [ $$status -eq 0 ]
