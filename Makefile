BUILD    ?= build
VARIANT  ?= A
SEED     ?= 1
PYTHON   ?= python3
TOP      := swb_top
RTL      := $(sort $(wildcard rtl/*.v))
SIM_PRIM := $(sort $(wildcard rtl/sim/*.v))
NEXTPNR_DEVICE := --85k --package CABGA381 --speed 8

.PHONY: all lint test ci synth pack pnr pnr-seeds pnr-checks bitstream release model clean

all: ci

include $(sort $(wildcard mk/*.mk))

# LINT
lint:
	verilator --lint-only -Wall --timescale 1ps/1ps -Irtl flow/lint.vlt --top-module $(TOP) $(RTL) $(SIM_PRIM)
	# Variant B leaves the link settings of slots 6 and 7 unread
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --timescale 1ps/1ps -Irtl flow/lint.vlt --top-module $(TOP) \
	  -GVARIANT='"B"' $(RTL) $(SIM_PRIM)
	# Pointer differences must wrap at their own width
	$(PYTHON) scripts/check_widths.py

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
# Every setting of the recorded runs is here. The floorplan regions of both
# variants come from flow/preplace.py. The static placer was quicker than the
# default and used less wire on the full design. Router2 no longer converges
# once the scheduler's compare nets crowd the core, while router1 routes the
# same placement in 14 minutes and follows the timing (runs/pnr_A_0100b70).
# PNR_FLAGS is for trials and stays empty in a release.
PNR_DIR      = $(BUILD)/pnr_$(VARIANT)_s$(SEED)
PNR_SETTINGS = --placer static --pre-place flow/preplace.py --pre-route flow/preroute.py \
               --post-route flow/rxroute_check.py --router router1

# The command line is written to command.txt and run from there, so the
# release table judges the command that made the bitstream.
PNR_COMMAND  = nextpnr-ecp5 $(NEXTPNR_DEVICE) --json $(SYNTH_JSON) --lpf flow/swb.lpf --seed $(SEED) \
               $(PNR_SETTINGS) $(PNR_FLAGS) \
               --textcfg $(PNR_DIR)/$(TOP).config --report $(PNR_DIR)/report.json \
               --detailed-timing-report --write $(PNR_DIR)/routed.json --sdf $(PNR_DIR)/routed.sdf \
               --log $(PNR_DIR)/nextpnr.log

pnr: synth
	rm -rf $(PNR_DIR)
	mkdir -p $(PNR_DIR)
	echo '$(strip $(PNR_COMMAND))' > $(PNR_DIR)/command.txt
	status=0; sh $(PNR_DIR)/command.txt > $(PNR_DIR)/stdout.txt 2>&1 & run=$$!; \
	sh flow/legalise_watch.sh $$run $(PNR_DIR)/nextpnr.log & watch=$$!; \
	wait $$run || status=$$?; kill $$watch 2>/dev/null; \
	grep -E 'Max frequency|ERROR' $(PNR_DIR)/nextpnr.log | tail -12; \
	if [ -s $(PNR_DIR)/routed.json ]; then \
	  ecppack --compress $(PNR_DIR)/$(TOP).config $(PNR_DIR)/$(TOP).bit || status=1; \
	  $(PYTHON) scripts/placement_png.py $(PNR_DIR)/routed.json $(PNR_DIR)/placement.png || status=1; \
	fi; \
	exit $$status

# Seeds side by side, one core each: make pnr-seeds VARIANT=A SEEDS="1 2 3 4"
SEEDS ?= 1 2 3 4

pnr-seeds: synth
	$(MAKE) -j$(words $(SEEDS)) -k $(addprefix pnr-seed-,$(SEEDS))

pnr-seed-%:
	$(MAKE) --no-print-directory pnr SEED=$*

# ROUTED CHECKS
# Every routed seed of a run: endpoint timing grouped by cause, clock
# crossings, the receive window of every link, the SPI pins, the PLL reference
# routes and, in variant B, the downlink outputs. A missing dl-timing target
# fails the seed.
pnr-checks:
	status=0; for seed in $(SEEDS); do \
	  folder=$(BUILD)/pnr_$(VARIANT)_s$$seed; \
	  $(PYTHON) scripts/sta_report.py --routed $$folder/routed.json --sdf $$folder/routed.sdf --lpf flow/swb.lpf \
	    --report $$folder/sta.md --tsv $$folder/sta.tsv > $$folder/sta.out 2>&1 \
	    || { echo "seed $$seed: endpoint report FAIL"; status=1; }; \
	  $(PYTHON) scripts/check_crossings.py --routed $$folder/routed.json --sdf $$folder/routed.sdf \
	    --list flow/crossings.tsv --variant $(VARIANT) --report $$folder/crossings.txt > $$folder/crossings.out 2>&1 \
	    || { echo "seed $$seed: crossings FAIL"; status=1; }; \
	  $(MAKE) --no-print-directory link-window-routed ROUTED=$$folder LINK_COUNT=$(if $(filter B,$(VARIANT)),6,8) \
	    > $$folder/window.out 2>&1 || { echo "seed $$seed: receive window FAIL"; status=1; }; \
	  $(MAKE) --no-print-directory spi-timing ROUTED=$$folder > $$folder/spi.out 2>&1 \
	    || { echo "seed $$seed: SPI timing FAIL"; status=1; }; \
	  $(MAKE) --no-print-directory pll-reference ROUTED=$$folder > $$folder/pll.out 2>&1 \
	    || { echo "seed $$seed: PLL reference FAIL"; status=1; }; \
	  if [ "$(VARIANT)" = B ]; then \
	    $(MAKE) --no-print-directory dl-timing ROUTED=$$folder > $$folder/dl.out 2>&1 \
	      || { echo "seed $$seed: downlink timing FAIL"; status=1; }; \
	  fi; \
	done; \
	$(PYTHON) scripts/seeds_table.py $(foreach seed,$(SEEDS),$(BUILD)/pnr_$(VARIANT)_s$(seed)) || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/*

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh
