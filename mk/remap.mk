# SPARE-WORD REMAP AT THE TOP LEVEL
# Builds and runs follow TOP_BUILD, so CI reuses the benches of top-ci and vb-top
REMAP_RUN        = $(PYTHON) tests/run_top.py --build $(TOP_BUILD)
REMAP_SCENARIOS := remap_v1 remap_v2 remap_v3 remap_v4 remap_v5
REMAP_LOAD      := remap_load
REMAP_SEEDS     ?= 1
REMAP_JOBS      ?= 2

.PHONY: remap-scenarios-test remap-test remap-long remap-plant

# Builders against the remap model
remap-scenarios-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_remap_scenarios.py

# Short scenarios of both variants. Both sets run even when one fails.
remap-test:
	status=0; \
	$(REMAP_RUN) ci --jobs $(REMAP_JOBS) $(addprefix --seed ,$(REMAP_SEEDS)) \
	  $(addprefix --scenario ,$(REMAP_SCENARIOS)) || status=1; \
	$(REMAP_RUN) ci --variant B --jobs $(REMAP_JOBS) $(addprefix --seed ,$(REMAP_SEEDS)) \
	  $(addprefix --scenario ,$(addsuffix _b,$(REMAP_SCENARIOS))) || status=1; \
	exit $$status

# Release sizes, and full load over stuck words, outside CI
remap-long:
	status=0; \
	$(REMAP_RUN) ci --long --jobs $(REMAP_JOBS) $(addprefix --seed ,$(REMAP_SEEDS)) \
	  $(addprefix --scenario ,$(REMAP_SCENARIOS) $(REMAP_LOAD)) || status=1; \
	$(REMAP_RUN) ci --long --variant B --jobs $(REMAP_JOBS) $(addprefix --seed ,$(REMAP_SEEDS)) \
	  $(addprefix --scenario ,$(addsuffix _b,$(REMAP_SCENARIOS) $(REMAP_LOAD))) || status=1; \
	exit $$status

# Each bad copy of the design must fail the scenario that names it, and that
# scenario must pass on the design as it is, or the plant is not judged.
REMAP_COPIES = $(TOP_BUILD)/remap_copies
REMAP_PLANTS = $(shell PYTHONPATH=$(CURDIR)/model $(PYTHON) -m swbmodel.remap_scenarios plants)

remap-plant:
	@test -n "$(REMAP_PLANTS)" || { echo "FAIL remap-plant: no plants listed"; exit 1; }
	mkdir -p $(REMAP_COPIES)
	status=0; \
	$(REMAP_RUN) ci --jobs $(REMAP_JOBS) $(addprefix --scenario ,$(sort $(foreach p,$(REMAP_PLANTS),$(word 2,$(subst :, ,$(p)))))) \
	  > $(REMAP_COPIES)/good.log 2>&1 || { echo "FAIL remap-plant: a scenario fails on the design itself"; \
	  grep '^FAIL' $(REMAP_COPIES)/good.log; status=1; }; \
	for plant in $(REMAP_PLANTS); do \
	  name=$${plant%%:*}; scenario=$${plant#*:}; \
	  $(MODEL_RUN) swbmodel.remap_scenarios plant $$name $(REMAP_COPIES)/$$name || { status=1; continue; }; \
	  if $(REMAP_RUN) run --rtl $(REMAP_COPIES)/$$name --scenario $$scenario \
	      > $(REMAP_COPIES)/$$name-$$scenario.log 2>&1; then \
	    echo "plant $$name: MISSED by $$scenario"; status=1; \
	  else \
	    echo "plant $$name: caught by $$scenario: $$(grep -m1 '^FAIL' $(REMAP_COPIES)/$$name-$$scenario.log)"; \
	  fi; \
	done; \
	exit $$status
