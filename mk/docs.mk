# GENERATED DOCUMENTS
# The pin and bank plan and the floorplan are written from the pin file and
# the floorplan script. Each check writes the note again and fails on any
# difference from the committed one.
DOCS_DIR = $(BUILD)/docs

.PHONY: docs docs-check pins-doc-check floorplan-doc-check floorplan-fit sram-margins sram-margins-doc-check

docs:
	$(PYTHON) flow/pindoc.py --out doc/pins.rst
	$(PYTHON) flow/floorplandoc.py --out doc/floorplan.rst
	$(PYTHON) scripts/sram_margins.py --out doc/sram_timing.rst --json tests/cases/sram_margins.json

docs-check: pins-doc-check floorplan-doc-check sram-margins-doc-check

pins-doc-check:
	mkdir -p $(DOCS_DIR)
	$(PYTHON) flow/pindoc.py --lpf flow/swb.lpf --top rtl/swb_top.v --out $(DOCS_DIR)/pins.rst
	diff -u doc/pins.rst $(DOCS_DIR)/pins.rst

floorplan-doc-check:
	mkdir -p $(DOCS_DIR)
	$(PYTHON) flow/floorplandoc.py --preplace flow/preplace.py --lpf flow/swb.lpf \
	  --work $(DOCS_DIR)/sites --out $(DOCS_DIR)/floorplan.rst
	diff -u doc/floorplan.rst $(DOCS_DIR)/floorplan.rst

# The margin table and allowed settings of the SRAM timing note, from its
# figures table and the RTL's phase and input delay. Any margin under 0.5 ns
# fails, and so does a default pair that is not the best one.
sram-margins:
	$(PYTHON) scripts/sram_margins.py

sram-margins-doc-check:
	mkdir -p $(DOCS_DIR)
	$(PYTHON) scripts/sram_margins.py --out $(DOCS_DIR)/sram_timing.rst --json $(DOCS_DIR)/sram_margins.json
	diff -u doc/sram_timing.rst $(DOCS_DIR)/sram_timing.rst
	diff -u tests/cases/sram_margins.json $(DOCS_DIR)/sram_margins.json

# Cells bound to each region against its sites, on the synthesized netlist
floorplan-fit: synth
	$(PYTHON) flow/floorplandoc.py --preplace flow/preplace.py --work $(DOCS_DIR)/sites \
	  --netlist $(SYNTH_JSON)
