# BOARD BRING-UP
BRINGUP_RUN   = $(PYTHON) tests/run_top.py --build $(TOP_BUILD)
BRINGUP_LIST  = bringup bringup_reinit_wait bringup_reinit_reset bringup_refused \
                bringup_trim_core bringup_trim_device bringup_line_dq_chip0 \
                bringup_line_dq_chip1 bringup_line_check bringup_line_address \
                bringup_line_address_short bringup_line_byte_write
BRINGUP_JOBS ?= 2
BRINGUP_OUT   = $(abspath $(TOP_BUILD))/bringup_default

.PHONY: bringup-test bringup-long bringup-default

bringup-test:
	status=0; \
	$(BRINGUP_RUN) ci --jobs $(BRINGUP_JOBS) $(addprefix --scenario ,$(BRINGUP_LIST)) || status=1; \
	$(BRINGUP_RUN) ci --variant B --jobs $(BRINGUP_JOBS) \
	  $(addprefix --scenario ,$(addsuffix _b,$(BRINGUP_LIST))) || status=1; \
	exit $$status

# Release sizes, outside CI
bringup-long:
	status=0; \
	$(BRINGUP_RUN) ci --long --jobs $(BRINGUP_JOBS) $(addprefix --scenario ,$(BRINGUP_LIST)) || status=1; \
	$(BRINGUP_RUN) ci --long --variant B --jobs $(BRINGUP_JOBS) \
	  $(addprefix --scenario ,$(addsuffix _b,$(BRINGUP_LIST))) || status=1; \
	exit $$status

# The off-nominal board with the trims left at 23 steps and 127 taps must
# fail its reads in both images.
bringup-default:
	mkdir -p $(BRINGUP_OUT)
	status=0; \
	for case in "A bringup_default" "B bringup_default_b"; do \
	  set -- $$case; \
	  $(BRINGUP_RUN) run --variant $$1 --scenario $$2 --out $(BRINGUP_OUT)/$$2 \
	    > $(BRINGUP_OUT)/$$2.log 2>&1; \
	  tail -n 3 $(BRINGUP_OUT)/$$2.log; \
	  if grep -q '^PASS ' $(BRINGUP_OUT)/$$2.log; then \
	    echo "FAIL bringup-default: $$2 passed with the default trims"; status=1; \
	  elif ! grep -q '^FAIL sram.decode' $(BRINGUP_OUT)/$$2/check.log; then \
	    echo "FAIL bringup-default: $$2 failed, but not on its reads"; status=1; \
	  else \
	    echo "bringup-default: $$2 fails its reads as it must"; \
	  fi; \
	done; \
	exit $$status
