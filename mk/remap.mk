# SPARE-WORD REMAP AT THE TOP LEVEL
# Builds and runs follow TOP_BUILD, so CI reuses the benches of top-ci and vb-top
REMAP_RUN        = $(PYTHON) tests/run_top.py --build $(TOP_BUILD)
REMAP_SCENARIOS := remap_v1 remap_v2 remap_v3 remap_v4 remap_v5 remap_load_resets remap_log_lost
REMAP_LOAD      := remap_load
REMAP_SEEDS     ?= 1
REMAP_JOBS      ?= 2
# REMAP_SOURCE runs a copy of the design instead of rtl/, for example a commit's
REMAP_SOURCE    ?= rtl
REMAP_RTL        = $(if $(filter rtl,$(REMAP_SOURCE)),,--rtl $(REMAP_SOURCE))

.PHONY: remap-scenarios-test remap-test remap-long remap-plant remap-restore-plant \
        remap-placement-plant

# Builders against the remap model
remap-scenarios-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_remap_scenarios.py

# Short scenarios of both variants. Both sets run even when one fails.
remap-test:
	status=0; \
	$(REMAP_RUN) ci $(REMAP_RTL) --jobs $(REMAP_JOBS) $(addprefix --seed ,$(REMAP_SEEDS)) \
	  $(addprefix --scenario ,$(REMAP_SCENARIOS)) || status=1; \
	$(REMAP_RUN) ci $(REMAP_RTL) --variant B --jobs $(REMAP_JOBS) $(addprefix --seed ,$(REMAP_SEEDS)) \
	  $(addprefix --scenario ,$(addsuffix _b,$(REMAP_SCENARIOS))) || status=1; \
	exit $$status

# Release sizes, and full load over stuck words, outside CI
remap-long:
	status=0; \
	$(REMAP_RUN) ci $(REMAP_RTL) --long --jobs $(REMAP_JOBS) $(addprefix --seed ,$(REMAP_SEEDS)) \
	  $(addprefix --scenario ,$(REMAP_SCENARIOS) $(REMAP_LOAD)) || status=1; \
	$(REMAP_RUN) ci $(REMAP_RTL) --long --variant B --jobs $(REMAP_JOBS) $(addprefix --seed ,$(REMAP_SEEDS)) \
	  $(addprefix --scenario ,$(addsuffix _b,$(REMAP_SCENARIOS) $(REMAP_LOAD))) || status=1; \
	exit $$status

# Each bad copy of the design must fail the scenario that names it, and that
# scenario must pass on the design as it is, or the plant is not judged.
# Scenarios named _b run in variant B.
REMAP_COPIES = $(TOP_BUILD)/remap_copies
# REMAP_PLANT_ONLY="V2 V4" narrows the run to some plants
REMAP_PLANTS = $(filter $(if $(REMAP_PLANT_ONLY),$(addsuffix :%,$(REMAP_PLANT_ONLY)),%), \
                 $(shell PYTHONPATH=$(CURDIR)/model $(PYTHON) -m swbmodel.remap_scenarios plants))
REMAP_JUDGED = $(sort $(foreach p,$(REMAP_PLANTS),$(word 2,$(subst :, ,$(p)))))

remap-plant:
	@test -n "$(REMAP_PLANTS)" || { echo "FAIL remap-plant: no plants listed"; exit 1; }
	mkdir -p $(REMAP_COPIES)
	status=0; \
	: > $(REMAP_COPIES)/good_a.log; : > $(REMAP_COPIES)/good_b.log; \
	$(if $(filter-out %_b,$(REMAP_JUDGED)),$(REMAP_RUN) ci $(REMAP_RTL) --jobs $(REMAP_JOBS) \
	  $(addprefix --scenario ,$(filter-out %_b,$(REMAP_JUDGED))) > $(REMAP_COPIES)/good_a.log 2>&1 || status=1;) \
	$(if $(filter %_b,$(REMAP_JUDGED)),$(REMAP_RUN) ci $(REMAP_RTL) --variant B --jobs $(REMAP_JOBS) \
	  $(addprefix --scenario ,$(filter %_b,$(REMAP_JUDGED))) > $(REMAP_COPIES)/good_b.log 2>&1 || status=1;) \
	grep -h '^PASS\|^FAIL' $(REMAP_COPIES)/good_a.log $(REMAP_COPIES)/good_b.log; \
	if [ $$status != 0 ]; then echo "FAIL remap-plant: a scenario fails on the design itself"; exit 1; fi; \
	for plant in $(REMAP_PLANTS); do \
	  name=$${plant%%:*}; scenario=$${plant#*:}; \
	  variant=; case $$scenario in *_b) variant="--variant B";; esac; \
	  $(MODEL_RUN) swbmodel.remap_scenarios plant $$name $(REMAP_COPIES)/$$name --source $(REMAP_SOURCE) || { status=1; continue; }; \
	  log=$(REMAP_COPIES)/$$name-$$scenario.log; \
	  $(REMAP_RUN) run $$variant --rtl $(REMAP_COPIES)/$$name --scenario $$scenario > $$log 2>&1; \
	  if grep -q '^PASS ' $$log; then \
	    echo "plant $$name: MISSED by $$scenario"; status=1; \
	  elif grep -q '^FAIL .*\(simulation failed\|checker failed\)' $$log; then \
	    echo "plant $$name: caught by $$scenario: $$(grep -m1 '^FAIL ' $$log)"; \
	  else \
	    echo "plant $$name: not judged, $$scenario did not run: $$(grep -m1 '^FAIL' $$log)"; status=1; \
	  fi; \
	  rm -rf $(TOP_BUILD)/verilator/*_$$name/obj $(TOP_BUILD)/vb/verilator/*_$$name/obj; \
	done; \
	exit $$status

# The host of remap_load_resets writes back the table that it read before the
# device reset. A copy of that run whose kept entries read free, apart from
# the early word, restores an old readout and must fail the checker.
REMAP_STALE = $(TOP_BUILD)/remap_copies/stale_restore

remap-restore-plant:
	$(MODEL_RUN) swbmodel.remap_scenarios stale-restore \
	  $(TOP_BUILD)/runs/remap_load_resets-s1-verilator $(REMAP_STALE)
	if $(MODEL_RUN) swbmodel.check $(REMAP_STALE) > $(REMAP_STALE).log 2>&1; then \
	  echo "FAIL remap-restore-plant: the checker passed an old readout"; exit 1; fi
	grep -E '^  remap\.(entry_kept|load_written)' $(REMAP_STALE).log || \
	  { echo "FAIL remap-restore-plant: no restore check failed"; exit 1; }
	echo "PASS remap-restore-plant"

# remap_load_resets_misplaced is seed 1 of remap_load_resets with each reset
# started at the commit of its copy instead of 20 ns after the grant, so the
# run must fail the check that a placed reset cuts a copy in flight, three
# times and on nothing else.
REMAP_MISPLACED = $(TOP_BUILD)/runs/remap_load_resets_misplaced-s1-verilator

remap-placement-plant:
	mkdir -p $(REMAP_COPIES)
	if $(REMAP_RUN) run --scenario remap_load_resets_misplaced > $(REMAP_COPIES)/misplaced.log 2>&1; then \
	  echo "FAIL remap-placement-plant: the misplaced resets passed"; exit 1; fi
	grep -E '^  remap\.reset_cut_copy: 3 failed' $(REMAP_MISPLACED)/check.log || \
	  { echo "FAIL remap-placement-plant: remap.reset_cut_copy did not fail for all three resets"; \
	    grep -m1 '^FAIL' $(REMAP_COPIES)/misplaced.log; exit 1; }
	if grep -E '^  ' $(REMAP_MISPLACED)/check.log | grep -v '^  remap\.reset_cut_copy:'; then \
	  echo "FAIL remap-placement-plant: other checks failed as well"; exit 1; fi
	echo "PASS remap-placement-plant"
