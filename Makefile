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

# SYNTHESIS
$(BUILD)/synth_$(VARIANT)/$(TOP).json: $(RTL) flow/synth.tcl
	mkdir -p $(BUILD)/synth_$(VARIANT)
	VARIANT=$(VARIANT) TOP=$(TOP) OUT=$(BUILD)/synth_$(VARIANT) SOURCES="$(RTL)" \
	  yosys -q -l $(BUILD)/synth_$(VARIANT)/yosys.log -c flow/synth.tcl

synth: $(BUILD)/synth_$(VARIANT)/$(TOP).json

# PACK ONLY
pack: $(BUILD)/synth_$(VARIANT)/$(TOP).json flow/swb.lpf
	nextpnr-ecp5 $(NEXTPNR_DEVICE) --json $< --lpf flow/swb.lpf --pack-only \
	  --log $(BUILD)/synth_$(VARIANT)/pack.log

# PLACE AND ROUTE
PNR_DIR = $(BUILD)/pnr_$(VARIANT)_s$(SEED)

pnr: $(BUILD)/synth_$(VARIANT)/$(TOP).json flow/swb.lpf
	mkdir -p $(PNR_DIR)
	nextpnr-ecp5 $(NEXTPNR_DEVICE) --json $< --lpf flow/swb.lpf --seed $(SEED) \
	  --placer static $(PNR_FLAGS) \
	  --textcfg $(PNR_DIR)/$(TOP).config --report $(PNR_DIR)/report.json \
	  --detailed-timing-report --write $(PNR_DIR)/routed.json --sdf $(PNR_DIR)/routed.sdf \
	  --log $(PNR_DIR)/nextpnr.log
	ecppack --compress $(PNR_DIR)/$(TOP).config $(PNR_DIR)/$(TOP).bit
	$(PYTHON) scripts/placement_png.py $(PNR_DIR)/routed.json $(PNR_DIR)/placement.png

flow/swb.lpf: flow/pinplan.py
	$(PYTHON) flow/pinplan.py --out $@

rtl/swb_secded_cols.vh: scripts/gen_secded.py
	$(PYTHON) scripts/gen_secded.py $@

clean:
	rm -rf $(BUILD)/*

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh
