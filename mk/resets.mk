# RESETS ALONE IN MID-TRAFFIC
RESETS_SCENARIOS := reset_device reset_pll1 reset_pll2 reset_link reset_slot
RESETS_SEEDS     ?= 1 2

.PHONY: resets-test resets-top

# Model tests of the reset checks, then every reset scenario through the emulator and the checker
resets-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model_resets.py
	for name in $(RESETS_SCENARIOS); do \
	  $(MODEL_RUN) swbmodel.gen --scenario $$name --seed $(SEED) --out $(BUILD)/resets/self/$$name --emulate || exit 1; \
	  $(MODEL_RUN) swbmodel.check $(BUILD)/resets/self/$$name || exit 1; \
	done

resets-top:
	$(PYTHON) tests/run_top.py ci --jobs 2 $(addprefix --scenario ,$(RESETS_SCENARIOS)) \
	  $(addprefix --seed ,$(RESETS_SEEDS))
