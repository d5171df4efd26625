BUILD    ?= build
VARIANT  ?= A
SEED     ?= 1
PYTHON   ?= python3
TOP      := swb_top
RTL      := $(sort $(wildcard rtl/*.v))
SIM_PRIM := $(sort $(wildcard rtl/sim/*.v))
NEXTPNR_DEVICE := --85k --package CABGA381 --speed 8

.PHONY: all lint test ci synth pack pnr bitstream release model clean

all: ci

include $(sort $(wildcard mk/*.mk))

# LINT
lint:
	verilator --lint-only -Wall --timescale 1ps/1ps -Irtl flow/lint.vlt --top-module $(TOP) $(RTL) $(SIM_PRIM)
	# Variant B leaves the link settings of slots 6 and 7 unread
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --timescale 1ps/1ps -Irtl flow/lint.vlt --top-module $(TOP) \
	  -GVARIANT='"B"' $(RTL) $(SIM_PRIM)

# SYNTHESIS
# Stages rerun when the content of their inputs changes, not their dates.
SYNTH_DIR  = $(BUILD)/synth_$(VARIANT)
SYNTH_JSON = $(SYNTH_DIR)/$(TOP).json

synth:
	mkdir -p $(SYNTH_DIR)
	bash scripts/stage.sh $(SYNTH_DIR)/inputs.sha "$(RTL) rtl/swb_secded_cols.vh flow/synth.tcl" "$(VARIANT)" \
	  env VARIANT=$(VARIANT) TOP=$(TOP) OUT=$(SYNTH_DIR) SOURCES="$(RTL)" \
	  yosys -q -l $(SYNTH_DIR)/yosys.log -c flow/synth.tcl

# PACK ONLY
pack: synth
	nextpnr-ecp5 $(NEXTPNR_DEVICE) --json $(SYNTH_JSON) --lpf flow/swb.lpf --pack-only \
	  --log $(BUILD)/synth_$(VARIANT)/pack.log

# PLACE AND ROUTE
PNR_DIR = $(BUILD)/pnr_$(VARIANT)_s$(SEED)

pnr: synth
	mkdir -p $(PNR_DIR)
	nextpnr-ecp5 $(NEXTPNR_DEVICE) --json $(SYNTH_JSON) --lpf flow/swb.lpf --seed $(SEED) \
	  --placer static $(PNR_FLAGS) \
	  --textcfg $(PNR_DIR)/$(TOP).config --report $(PNR_DIR)/report.json \
	  --detailed-timing-report --write $(PNR_DIR)/routed.json --sdf $(PNR_DIR)/routed.sdf \
	  --log $(PNR_DIR)/nextpnr.log
	ecppack --compress $(PNR_DIR)/$(TOP).config $(PNR_DIR)/$(TOP).bit
	$(PYTHON) scripts/placement_png.py $(PNR_DIR)/routed.json $(PNR_DIR)/placement.png

clean:
	rm -rf $(BUILD)/*

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh
