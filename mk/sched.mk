SCHED_BUILD  ?= $(BUILD)/sched
SCHED_MODEL  := model/murphi/sched_pipeline.m
SCHED_RUMUR  := rumur --threads 2 --pack-state off --deadlock-detection off --counterexample-trace diff
SCHED_RTL    := rtl/swb_sched.v rtl/swb_sched_skid.v rtl/swb_sched_eq.v rtl/swb_secded_enc.v
SCHED_SRC    ?= rtl
SCHED_SEEDS  ?= 1 2 3 4
SCHED_CYCLES ?= 20000
SCHED_CASES  := $(sort $(wildcard tests/cases/sched_*.txt))

.PHONY: model-pipeline model-pipeline-bugs model-pipeline-checks sched-lint sched-test sched-round sched-plant sched-ooc

# PIPELINE MODEL
# Each configuration gives slot requests, flips, copies and reserve requests.
# The first two run without the remap, the others with copies. Each verifier
# must end inside five minutes and print "No error found", so a crash, a
# time-out or a missing summary fails.
SCHED_MODEL_CONFIGS := 3:0:0:0 2:1:0:0 2:0:1:0 1:0:2:0 1:1:1:0 1:0:1:1
SCHED_MODEL_BUGS    := 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19

# Faults up to 11 are tried on the configurations without copies, the remap
# faults on those with copies, cheapest first.
SCHED_MODEL_BUG_CONFIGS = $(if $(filter $(1),1 2 3 4 5 6 7 8 9 10 11),3:0:0:0 2:1:0:0,1:0:1:1 1:0:2:0 1:1:1:0 2:0:1:0)

define sched_model_copy
set -- $$(echo $(1) | tr : ' '); \
sed -e "s/^  OPS:      3;/  OPS:      $$1;/" -e "s/^  FLIPS:    1;/  FLIPS:    $$2;/" \
    -e "s/^  COPIES:   0;/  COPIES:   $$3;/" -e "s/^  RESERVE:  0;/  RESERVE:  $$4;/" \
    -e "s/^  BUG:      0;/  BUG:      $(2);/" $(SCHED_MODEL) > $(3) && \
test $$(grep -c -E "^  (OPS|FLIPS|COPIES|RESERVE|BUG): +[0-9]+;" $(3)) -eq 5
endef

model-pipeline:
	mkdir -p $(SCHED_BUILD)/murphi
	for config in $(SCHED_MODEL_CONFIGS); do \
	  run=$(SCHED_BUILD)/murphi/run_$$(echo $$config | tr : _); \
	  $(call sched_model_copy,$$config,0,$$run.m) || exit 1; \
	  $(SCHED_RUMUR) --output $$run.c $$run.m && cc -O2 -mcx16 -o $$run $$run.c -lpthread || exit 1; \
	  rm -f $$run.c; \
	  timeout 300 $$run > $$run.log 2>&1 || { tail -40 $$run.log; echo "FAIL model-pipeline $$config"; exit 1; }; \
	  grep -q "No error found" $$run.log || { echo "FAIL model-pipeline $$config"; exit 1; }; \
	  echo "PASS model-pipeline ops:flips:copies:reserve $$config: $$(grep 'states, .* rules fired' $$run.log)"; \
	done

# Each planted fault must make the verifier of one of its configurations
# report an error. The search stops at the first that does.
model-pipeline-bugs:
	mkdir -p $(SCHED_BUILD)/murphi
	for bug in $(SCHED_MODEL_BUGS); do \
	  found=""; \
	  configs="$(call SCHED_MODEL_BUG_CONFIGS,1)"; \
	  [ $$bug -gt 11 ] && configs="$(call SCHED_MODEL_BUG_CONFIGS,12)"; \
	  for config in $$configs; do \
	    [ -z "$$found" ] || break; \
	    run=$(SCHED_BUILD)/murphi/bug$${bug}_$$(echo $$config | tr : _); \
	    $(call sched_model_copy,$$config,$$bug,$$run.m) || exit 1; \
	    $(SCHED_RUMUR) --output $$run.c $$run.m && cc -O2 -mcx16 -o $$run $$run.c -lpthread || exit 1; \
	    rm -f $$run.c; \
	    timeout 300 $$run > $$run.log 2>&1; \
	    if [ $$? -eq 1 ] && grep -q "error trace for the error" $$run.log; then \
	      found="$$config: $$(grep -A2 'error trace for the error' $$run.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	    fi; \
	  done; \
	  [ -n "$$found" ] || { echo "FAIL model-pipeline-bugs: planted fault $$bug not found"; exit 1; }; \
	  echo "planted fault $$bug found, $$found"; \
	done

# Plants 20 to 22 break the remap so that one check of the model meets the
# fault first: the two-hit stop, the memory image through the table and the
# read data. Each must stop its verifier with that check's own message.
SCHED_MODEL_CHECKS := 20:1:0:2:0:an_access_hits_two_entries \
                      21:1:0:1:1:memory_image_matches_the_reference_when_quiet \
                      22:2:0:1:0:read_data_is_not_the_last_write_before_it

model-pipeline-checks:
	mkdir -p $(SCHED_BUILD)/murphi
	status=0; \
	for plant in $(SCHED_MODEL_CHECKS); do \
	  bug=$${plant%%:*}; rest=$${plant#*:}; config=$${rest%:*}; message=$$(echo $${rest##*:} | tr _ ' '); \
	  run=$(SCHED_BUILD)/murphi/check$${bug}_$$(echo $$config | tr : _); \
	  $(call sched_model_copy,$$config,$$bug,$$run.m) || exit 1; \
	  $(SCHED_RUMUR) --output $$run.c $$run.m && cc -O2 -mcx16 -o $$run $$run.c -lpthread || exit 1; \
	  rm -f $$run.c; \
	  timeout 300 $$run > $$run.log 2>&1; code=$$?; \
	  found=$$(grep -A2 'error trace for the error' $$run.log | tail -1 | sed 's/^[[:space:]]*//'); \
	  if [ $$code -eq 1 ] && echo "$$found" | grep -q "$$message"; then \
	    echo "plant $$bug caught, $$config: $$found ($$(grep -o '[0-9]* states' $$run.log | tail -1))"; \
	  else \
	    echo "FAIL model-pipeline-checks: plant $$bug not caught by \"$$message\" (exit $$code, $${found:-no error trace})"; status=1; \
	  fi; \
	done; exit $$status

# LINT
sched-lint:
	verilator --lint-only -Wall -Irtl --top-module swb_sched $(SCHED_RTL)
	verilator --lint-only -Wall -Irtl -DSWB_SIM --top-module swb_sched $(SCHED_RTL)

# UNIT TESTBENCH
# SCHED_SRC selects another copy of the RTL, which is how a planted bug is run.
# A run passes only with exit status 0, its PASS line, and a clean replay of
# its issue trace against its SRAM log. A case with a "# stop:" line passes
# only if the simulation stops with that message.
SCHED_SIM = $(SCHED_BUILD)/sim

sched-test:
	mkdir -p $(SCHED_SIM)
	verilator --binary --timing -Wno-fatal -Wno-WIDTH -Wno-MULTIDRIVEN -Wno-INITIALDLY -DSWB_SIM \
	  -I$(SCHED_SRC) --top-module tb_sched -Mdir $(SCHED_SIM)/obj -o tb_sched \
	  tb/unit/sched/tb_sched.sv $(patsubst rtl/%,$(SCHED_SRC)/%,$(SCHED_RTL)) \
	  $(SCHED_SRC)/swb_secded_dec.v > $(SCHED_SIM)/build.log 2>&1 || { grep -i error $(SCHED_SIM)/build.log; exit 1; }
	for seed in $(SCHED_SEEDS); do \
	  run=$(SCHED_SIM)/seed$$seed; \
	  $(SCHED_SIM)/obj/tb_sched +seed=$$seed +cycles=$(SCHED_CYCLES) +issue_trace=$$run.trc \
	    +sram_log=$$run.sram > $$run.log 2>&1; status=$$?; \
	  grep -E "^(ERROR|tb_sched)" $$run.log | head -5; \
	  [ $$status -eq 0 ] && grep -q "^PASS tb_sched" $$run.log || { echo "FAIL sched-test seed $$seed"; exit 1; }; \
	  python3 tb/unit/sched/replay.py $$run.trc $$run.sram || exit 1; \
	done
	for case in $(SCHED_CASES); do \
	  run=$(SCHED_SIM)/$$(basename $$case .txt); \
	  $(SCHED_SIM)/obj/tb_sched +case=$$case +issue_trace=$$run.trc +sram_log=$$run.sram > $$run.log 2>&1; status=$$?; \
	  grep -E "^(ERROR|FAIL|tb_sched)" $$run.log | head -5; \
	  stop=$$(sed -n 's/^# stop: //p' $$case); \
	  if [ -n "$$stop" ]; then \
	    [ $$status -ne 0 ] && grep -q "^ERROR .*$$stop" $$run.log || { echo "FAIL sched-test $$case did not stop: $$stop"; exit 1; }; \
	    echo "PASS $$case stopped: $$stop"; continue; \
	  fi; \
	  [ $$status -eq 0 ] && grep -q "^PASS tb_sched" $$run.log || { echo "FAIL sched-test $$case"; exit 1; }; \
	  cut=$$(grep -q "^[0-9]* copycut " $$case && echo --async-resets); \
	  python3 tb/unit/sched/replay.py $$run.trc $$run.sram $$cut || exit 1; \
	done
	$(MAKE) -s sched-round SCHED_SRC=$(SCHED_SRC) SCHED_BUILD=$(SCHED_BUILD)
	@echo "PASS sched-test"

# SATURATION
# Every requester always waits. The round, 65 words of one stream and the
# shared position of the fix queue and the mailbox are checked against the
# figures of Per-stream service.
sched-round:
	mkdir -p $(SCHED_SIM)/round
	verilator --binary --timing -Wno-fatal -Wno-WIDTH -Wno-MULTIDRIVEN -Wno-INITIALDLY -DSWB_SIM \
	  -I$(SCHED_SRC) --top-module tb_sched_round -Mdir $(SCHED_SIM)/round/obj -o tb_sched_round \
	  tb/unit/sched/tb_sched_round.sv $(patsubst rtl/%,$(SCHED_SRC)/%,$(SCHED_RTL)) \
	  > $(SCHED_SIM)/round/build.log 2>&1 || { grep -i error $(SCHED_SIM)/round/build.log; exit 1; }
	$(SCHED_SIM)/round/obj/tb_sched_round > $(SCHED_SIM)/round/run.log 2>&1; status=$$?; \
	grep -E "^(ERROR|tb_sched_round)" $(SCHED_SIM)/round/run.log | head -12; \
	[ $$status -eq 0 ] && grep -q "^PASS tb_sched_round" $(SCHED_SIM)/round/run.log || { echo "FAIL sched-round"; exit 1; }

# Every planted bug must make sched-test fail.
sched-plant:
	bash tb/unit/sched/plant.sh $(SCHED_BUILD)/plant

# OUT OF CONTEXT AT 120 MHZ
# Each seed has its own folder, so the four seeds can run side by side.
SCHED_SEED ?= 1
SCHED_OOC   = $(SCHED_BUILD)/ooc_s$(SCHED_SEED)

sched-ooc:
	mkdir -p $(SCHED_OOC)
	yosys -q -l $(SCHED_OOC)/yosys.log -p "read_verilog -I$(SCHED_SRC) $(patsubst rtl/%,$(SCHED_SRC)/%,$(SCHED_RTL)); \
	  synth_ecp5 -nowidelut -top swb_sched -json $(SCHED_OOC)/swb_sched.json; \
	  tee -q -o $(SCHED_OOC)/stat.txt stat"
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --freq 120 \
	  --json $(SCHED_OOC)/swb_sched.json --seed $(SCHED_SEED) \
	  --report $(SCHED_OOC)/report.json --detailed-timing-report \
	  --log $(SCHED_OOC)/nextpnr.log > /dev/null 2>&1 \
	  || { grep -E "ERROR|FAIL" $(SCHED_OOC)/nextpnr.log; exit 1; }
	grep -E "Max frequency for clock|LUT4|TRELLIS_FF|DPR16X4|DP16KD" $(SCHED_OOC)/nextpnr.log $(SCHED_OOC)/stat.txt | tail -8
