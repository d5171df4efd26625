.PHONY: shell-check dl-timing pll-reference

# SHELL OF BOTH IMAGES
# Folders of make pnr, read only. The pin file and floorplan script default to
# the checkout's own, so a run from another commit names its copies.
LPF_A      ?= flow/swb.lpf
LPF_B      ?= flow/swb.lpf
PREPLACE_A ?= flow/preplace.py
PREPLACE_B ?= flow/preplace.py

shell-check:
	@test -n "$(ROUTED_A)" -a -n "$(ROUTED_B)" || { echo "FAIL shell-check: give ROUTED_A and ROUTED_B"; exit 1; }
	mkdir -p $(BUILD)/shell
	status=0; $(PYTHON) scripts/check_shell.py --routed-a $(ROUTED_A)/routed.json --routed-b $(ROUTED_B)/routed.json \
	  --lpf-a $(LPF_A) --lpf-b $(LPF_B) --preplace-a $(PREPLACE_A) --preplace-b $(PREPLACE_B) \
	  --log-a $(ROUTED_A)/stdout.txt --log-b $(ROUTED_B)/stdout.txt > $(BUILD)/shell/shell_check.txt || status=$$?; \
	grep -v '^same' $(BUILD)/shell/shell_check.txt; exit $$status

# DOWNLINK OUTPUTS
# A variant B folder of make pnr, read only.
dl-timing:
	@test -n "$(ROUTED)" || { echo "FAIL dl-timing: give ROUTED"; exit 1; }
	$(PYTHON) scripts/check_dl_timing.py --routed $(ROUTED)/routed.json --sdf $(ROUTED)/routed.sdf

# PLL REFERENCES
# A folder of make pnr, read only.
pll-reference:
	@test -n "$(ROUTED)" || { echo "FAIL pll-reference: give ROUTED"; exit 1; }
	$(PYTHON) scripts/check_pll_reference.py --routed $(ROUTED)/routed.json --sdf $(ROUTED)/routed.sdf
