# BUS LOAD OF THE SCHEDULER AND SRAM PATH
# tb_bus drives the 16 slot streams of swb_sched beside swb_sram and the SRAM
# pair model. BUS_SRC selects another copy of the RTL.
BUS_BUILD  ?= $(BUILD)/bus
BUS_SRC    ?= rtl
BUS_SEED   ?= 1
BUS_CYCLES ?= 182000
BUS_OBJ    ?= $(BUS_BUILD)/obj
BUS_RTL    := swb_sched.v swb_sched_skid.v swb_sched_eq.v swb_secded_enc.v swb_secded_dec.v \
              swb_sram.v swb_sram_io.v swb_sram_core.v swb_sram_test.v swb_scrub.v swb_fixq.v swb_remap_policy.v swb_pipe.v \
              swb_pipe_data.v sim/ODDRX1F.v sim/DELAYF.v
BUS_TB     := tb/unit/bus/tb_bus.sv tb/top/swb_tb_sram.sv tb/top/swb_tb_sram_chip.sv \
              tb/top/swb_tb_transport.sv

# Bounds from the specification. Between two grants a backlogged stream
# waits at most one round of 48 cycles with a due scrub and one hazard stall
# of 16 (Per-stream service). A 65-word write takes at most 3,271 cycles at
# the scheduler (Reply latency).
BUS_SERVICE_BOUND ?= 64
BUS_REPLY_BOUND   ?= 3271

.PHONY: bus-build bus-test bus-load bus-load-bad

# $(1) RTL folder, $(2) object folder
define bus_build
mkdir -p $(2)
verilator --binary --timing -j 2 -Wno-WIDTH -Wno-TIMESCALEMOD -DSWB_SIM -I$(1) --top-module tb_bus \
  -Mdir $(2) -o tb_bus -CFLAGS -O2 $(BUS_TB) $(addprefix $(1)/,$(BUS_RTL)) > $(2)/build.log 2>&1 \
  || { grep -E '%(Error|Warning)' $(2)/build.log | head -20; exit 1; }
endef

BUS_RUN    := bash tb/unit/bus/run_bus.sh

bus-build:
	$(call bus_build,$(BUS_SRC),$(BUS_OBJ))

# Short run for CI: 50,000 cycles of the worst-case mix.
bus-test: bus-build
	$(BUS_RUN) $(BUS_OBJ)/tb_bus $(BUS_BUILD)/test mix 50000 $(BUS_SEED) \
	  --service-bound $(BUS_SERVICE_BOUND)

# Full-length runs, outside CI. Every run goes ahead when an earlier one
# fails, and the target fails if any did.
bus-load: bus-build
	status=0; \
	for mode in mix saturate; do \
	  echo "== $$mode"; \
	  $(BUS_RUN) $(BUS_OBJ)/tb_bus $(BUS_BUILD)/$$mode $$mode $(BUS_CYCLES) $(BUS_SEED) \
	    --service-bound $(BUS_SERVICE_BOUND) || status=1; \
	done; \
	echo "== packet"; \
	$(BUS_RUN) $(BUS_OBJ)/tb_bus $(BUS_BUILD)/packet packet $(BUS_CYCLES) $(BUS_SEED) \
	  --service-bound $(BUS_SERVICE_BOUND) --packet-bound $(BUS_REPLY_BOUND) || status=1; \
	exit $$status

# Weakened copies of the scheduler must miss bars: an idle cycle after every
# access, fixed priority, the scrubber in the round, credits to the wrong
# slot and lost merge bytes. The report must also fail a cut and a garbled
# trace. A copy that builds but misses nothing fails the target.
bus-load-bad:
	bash tb/unit/bus/bad_copies.sh $(BUS_BUILD)/copies $(BUS_CYCLES) $(BUS_SEED) $(BUS_SERVICE_BOUND) \
	  $(BUS_REPLY_BOUND)
