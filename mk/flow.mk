# CONSTRAINTS
constraints-check:
	mkdir -p $(BUILD)/flow
	$(PYTHON) flow/pinplan.py --out $(BUILD)/flow/swb.lpf
	diff -u flow/swb.lpf $(BUILD)/flow/swb.lpf
	$(PYTHON) scripts/check_constraints.py --lpf flow/swb.lpf --top rtl/swb_top.v

# PLANTED BUGS
plant-check:
	$(PYTHON) scripts/plant.py run --work $(BUILD)/plant
