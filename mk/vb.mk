# VARIANT B AT THE TOP LEVEL
VB_RUN       := $(PYTHON) tests/run_top.py
VB_SEEDS     ?= 1
VB_JOBS      ?= 2
VB_SCENARIOS := dl_block dl_stop dl_error

.PHONY: vb-test vb-selfcheck vb-top

vb-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model_hdlc.py

# The downlink scenarios through the emulator and the checker
vb-selfcheck:
	for name in $(VB_SCENARIOS); do \
	  $(MODEL_RUN) swbmodel.gen --scenario $$name --seed $(SEED) --out $(BUILD)/vb/self/$$name --emulate || exit 1; \
	  $(MODEL_RUN) swbmodel.check $(BUILD)/vb/self/$$name || exit 1; \
	done

vb-top:
	$(VB_RUN) ci --variant B --jobs $(VB_JOBS) $(addprefix --seed ,$(VB_SEEDS))
