# HOST GUIDE SEQUENCES
# Both scenarios read doc/host_guide.rst at run time, SWB_HOST_GUIDE names a copy
GUIDE_RUN = $(PYTHON) tests/run_top.py --build $(TOP_BUILD)
GUIDE_BAD = $(abspath $(TOP_BUILD))/guide_bad

.PHONY: guide-test guide-bad

guide-test:
	status=0; \
	$(GUIDE_RUN) run --scenario guide || status=1; \
	$(GUIDE_RUN) run --variant B --scenario guide_b || status=1; \
	exit $$status

# A copy of the guide that gives link 3 the interrupt bit of link 2 must fail
# on that read, with the value that the bridge returned.
guide-bad:
	mkdir -p $(GUIDE_BAD)
	sed 's/^    R 0003 00000800            # link 3 left Run/    R 0003 00000400            # link 3 left Run/' \
	  doc/host_guide.rst > $(GUIDE_BAD)/host_guide.rst
	! cmp -s doc/host_guide.rst $(GUIDE_BAD)/host_guide.rst || { echo "FAIL guide-bad: the line to change is missing"; exit 1; }
	SWB_HOST_GUIDE=$(GUIDE_BAD)/host_guide.rst $(GUIDE_RUN) run --scenario guide \
	  --out $(GUIDE_BAD)/run > $(GUIDE_BAD)/run.log 2>&1; \
	cat $(GUIDE_BAD)/run.log; \
	if grep -q '^PASS ' $(GUIDE_BAD)/run.log; then echo "FAIL guide-bad: the changed bit passed"; exit 1; fi; \
	grep -q '^FAIL guide .*register 0003 read 00000800, expected 00000400' $(GUIDE_BAD)/run.log \
	  || { echo "FAIL guide-bad: the run did not fail on the changed read"; exit 1; }; \
	echo "guide-bad: the changed bit fails its scenario"
