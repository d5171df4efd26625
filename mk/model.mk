MODEL_BUILD     := build/model
MODEL_RUN       := PYTHONPATH=$(CURDIR)/model $(PYTHON) -m
MODEL_SCENARIOS := smoke traffic flag same_word read_clear drop flips flip_merge errors resets sram_stuck
SCENARIO        ?= smoke

.PHONY: pymodel-test pymodel-gen pymodel-gen-long pymodel-selfcheck pymodel-check

# UNIT TESTS
pymodel-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model_codes.py tests/test_model_check.py \
	  tests/test_model_queue.py

# STIMULUS
# One directory per scenario under build/model, short versions for CI, long ones for release runs.
pymodel-gen:
	for name in $(MODEL_SCENARIOS); do \
	  $(MODEL_RUN) swbmodel.gen --scenario $$name --seed $(SEED) --out $(MODEL_BUILD)/$$name || exit 1; \
	done

pymodel-gen-long:
	for name in $(MODEL_SCENARIOS); do \
	  $(MODEL_RUN) swbmodel.gen --long --scenario $$name --seed $(SEED) --out $(MODEL_BUILD)/long/$$name || exit 1; \
	done

# Every scenario through the emulator and the checker, so a scenario that the model itself cannot pass fails here.
pymodel-selfcheck:
	for name in $(MODEL_SCENARIOS); do \
	  $(MODEL_RUN) swbmodel.gen --scenario $$name --seed $(SEED) --out $(MODEL_BUILD)/self/$$name --emulate || exit 1; \
	  $(MODEL_RUN) swbmodel.check $(MODEL_BUILD)/self/$$name || exit 1; \
	done

# Check one finished run: make pymodel-check RUN_DIR=build/top/smoke
pymodel-check:
	test -n "$(RUN_DIR)" || { echo "RUN_DIR is not set"; exit 1; }
	$(MODEL_RUN) swbmodel.check $(RUN_DIR)
