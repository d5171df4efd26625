# FULL LOAD, OUTSIDE CI
# Reads longer than 4 KB behind back-to-back commands miss the credit stall bar, see the bench note
LOAD_SCENARIOS   := load load_built load_hold load_drop load_flips load_long load_queue load_w12 load_w12_hazard
LOAD_SCENARIOS_B := load_b load_b_flips load_b_drop
LOAD_SWEEPS      := load_reset_device load_reset_soft
LOAD_STEPS       ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14
LOAD_SEEDS       ?= 1
LOAD_JOBS        ?= 4
LOAD_RUN          = $(TOP_RUN) ci --jobs $(LOAD_JOBS) $(addprefix --seed ,$(LOAD_SEEDS))

.PHONY: top-load top-load-a top-load-b top-load-sweep top-load-bad top-load-bad-a top-load-bad-b

# VARIANT picks the set, A by default
top-load: top-load-$(VARIANT)

top-load-bad: top-load-bad-$(VARIANT)

# The sweep runs even when a scenario fails, and the target fails if either did.
top-load-a top-load-A:
	status=0; \
	$(LOAD_RUN) $(addprefix --scenario ,$(LOAD_SCENARIOS)) || status=1; \
	$(MAKE) top-load-sweep || status=1; \
	exit $$status

top-load-b top-load-B:
	$(LOAD_RUN) --variant B $(addprefix --scenario ,$(LOAD_SCENARIOS_B))

top-load-sweep:
	$(LOAD_RUN) $(addprefix --scenario ,$(LOAD_SWEEPS)) $(addprefix --step ,$(LOAD_STEPS))

# A copy of the design whose scheduler grants in one cycle of eight must miss
# the rate bars. A run that passes, or fails without a missed rate bar, fails
# the target. The copy that grants each stream once in eight cycles is run
# for its figures only, since a link needs about a fifth of that rate.
LOAD_COPIES  = $(TOP_BUILD)/copies
LOAD_BAD_RUN = $(TOP_RUN) run --timeout-scale 4 --rtl $(LOAD_COPIES)

top-load-bad-a top-load-bad-A:
	$(PYTHON) tb/top/slow_copy.py grant8 $(LOAD_COPIES)/grant8
	-$(LOAD_BAD_RUN)/grant8 --scenario load
	grep -q '^FAIL bar rate_share' $(TOP_BUILD)/runs/load-s1-verilator-grant8/check.log
	$(PYTHON) tb/top/slow_copy.py stream8 $(LOAD_COPIES)/stream8
	-$(LOAD_BAD_RUN)/stream8 --scenario load
	grep '^FAIL bar\|^PASS /\|^FAIL /' $(TOP_BUILD)/runs/load-s1-verilator-stream8/check.log

# Variant B runs keep to the vb folder of the build
top-load-bad-b top-load-bad-B:
	$(PYTHON) tb/top/slow_copy.py grant8 $(LOAD_COPIES)/grant8
	-$(LOAD_BAD_RUN)/grant8 --variant B --scenario load_b
	grep -q '^FAIL bar rate_share' $(TOP_BUILD)/vb/runs/load_b-s1-verilator-grant8/check.log
	$(PYTHON) tb/top/slow_copy.py stream8 $(LOAD_COPIES)/stream8
	-$(LOAD_BAD_RUN)/stream8 --variant B --scenario load_b
	grep '^FAIL bar\|^PASS /\|^FAIL /' $(TOP_BUILD)/vb/runs/load_b-s1-verilator-stream8/check.log
