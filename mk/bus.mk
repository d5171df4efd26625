# BUS LOAD OF THE SCHEDULER AND SRAM PATH
# tb_bus drives the 16 slot streams of swb_sched beside swb_sram and the SRAM
# pair model. BUS_SRC selects another copy of the RTL.
BUS_BUILD  ?= $(BUILD)/bus
BUS_SRC    ?= rtl
BUS_SEED   ?= 1
BUS_CYCLES ?= 182000
BUS_OBJ    ?= $(BUS_BUILD)/obj
BUS_RTL    := swb_sched.v swb_sched_skid.v swb_sched_eq.v swb_secded_enc.v swb_secded_dec.v \
              swb_sram.v swb_sram_io.v swb_sram_core.v swb_scrub.v swb_fixq.v swb_pipe.v \
              swb_pipe_data.v sim/ODDRX1F.v
BUS_TB     := tb/unit/bus/tb_bus.sv tb/top/swb_tb_sram.sv tb/top/swb_tb_sram_chip.sv \
              tb/top/swb_tb_transport.sv

# Write reply bound of the scheduler: 65 words at 57 cycles each, from
# Reply latency in the specification, with the fix queue and the mailbox in
# every round.
BUS_REPLY_BOUND ?= 3705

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
	$(BUS_RUN) $(BUS_BUILD)/obj/tb_bus $(BUS_BUILD)/test mix 50000 $(BUS_SEED)

# Full-length runs, outside CI. Every run goes ahead when an earlier one
# fails, and the target fails if any did.
bus-load: bus-build
	status=0; \
	for mode in mix saturate; do \
	  echo "== $$mode"; \
	  $(BUS_RUN) $(BUS_BUILD)/obj/tb_bus $(BUS_BUILD)/$$mode $$mode $(BUS_CYCLES) $(BUS_SEED) || status=1; \
	done; \
	echo "== packet"; \
	$(BUS_RUN) $(BUS_BUILD)/obj/tb_bus $(BUS_BUILD)/packet packet $(BUS_CYCLES) $(BUS_SEED) \
	  --packet-bound $(BUS_REPLY_BOUND) || status=1; \
	exit $$status

# Weakened copies of the scheduler must miss bars. The idle copy puts an
# idle cycle after every access and the priority copy drops the round-robin.
# Each must miss a rate, growth or service bar of the mix, or the efficiency,
# rate or growth bar of the saturation run. The service bar of the saturation
# run is left out, because the design itself misses it. The merge copy loses written bytes and must fail the
# bench's data check. A copy that builds but misses nothing fails the target.
BUS_COPIES = $(BUS_BUILD)/copies

bus-load-bad:
	status=0; \
	for copy in idle priority merge; do \
	  $(PYTHON) tb/unit/bus/weak_copy.py $$copy $(BUS_COPIES)/$$copy/rtl || exit 1; \
	  $(MAKE) --no-print-directory bus-build BUS_SRC=$(BUS_COPIES)/$$copy/rtl BUS_OBJ=$(BUS_COPIES)/$$copy/obj \
	    || exit 1; \
	  for mode in mix saturate; do \
	    run=$(BUS_COPIES)/$$copy/$$mode; \
	    echo "== $$copy copy, $$mode"; \
	    $(BUS_RUN) $(BUS_COPIES)/$$copy/obj/tb_bus $$run $$mode $(BUS_CYCLES) $(BUS_SEED); \
	  done; \
	  if [ $$copy = merge ]; then \
	    grep -q 'ERROR cycle .* returned' $(BUS_COPIES)/$$copy/mix/sim.log \
	      || { echo "FAIL bus-load-bad: the merge copy passes the data check"; status=1; }; \
	  else \
	    { grep -h -E '^FAIL bar (efficiency|served against offered|end occupancy|longest interval)' \
	        $(BUS_COPIES)/$$copy/mix/report.txt; \
	      grep -h -E '^FAIL bar (efficiency|served against offered|end occupancy)' \
	        $(BUS_COPIES)/$$copy/saturate/report.txt; } > $(BUS_COPIES)/$$copy/misses.txt; \
	    [ -s $(BUS_COPIES)/$$copy/misses.txt ] \
	      || { echo "FAIL bus-load-bad: the $$copy copy misses no bar"; status=1; }; \
	    echo "$$copy copy: $$(wc -l < $(BUS_COPIES)/$$copy/misses.txt) bars missed"; \
	  fi; \
	done; \
	exit $$status
