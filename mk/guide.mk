# HOST GUIDE SEQUENCES
# Both scenarios read doc/host_guide.rst at run time, SWB_HOST_GUIDE names a copy
GUIDE_RUN = $(PYTHON) tests/run_top.py --build $(TOP_BUILD)
GUIDE_BAD = $(abspath $(TOP_BUILD))/guide_bad

.PHONY: guide-test guide-bad guide-bad-bringup

guide-test:
	status=0; \
	$(GUIDE_RUN) run --scenario guide || status=1; \
	$(GUIDE_RUN) run --variant B --scenario guide_b || status=1; \
	$(GUIDE_RUN) run --scenario bringup || status=1; \
	$(GUIDE_RUN) run --variant B --scenario bringup_b || status=1; \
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

# A copy whose line test expects address line 0 to fail must fail on that read
guide-bad-bringup:
	mkdir -p $(GUIDE_BAD)
	sed 's/^    R 005b 00000000            # FAIL_ADDR/    R 005b 00000001            # FAIL_ADDR/' \
	  doc/host_guide.rst > $(GUIDE_BAD)/host_guide_bringup.rst
	! cmp -s doc/host_guide.rst $(GUIDE_BAD)/host_guide_bringup.rst || { echo "FAIL guide-bad-bringup: the line to change is missing"; exit 1; }
	SWB_HOST_GUIDE=$(GUIDE_BAD)/host_guide_bringup.rst $(GUIDE_RUN) run --scenario bringup \
	  --out $(GUIDE_BAD)/run_bringup > $(GUIDE_BAD)/run_bringup.log 2>&1; \
	cat $(GUIDE_BAD)/run_bringup.log; \
	if grep -q '^PASS ' $(GUIDE_BAD)/run_bringup.log; then echo "FAIL guide-bad-bringup: the changed bit passed"; exit 1; fi; \
	grep -q '^FAIL bringup .*register 005b read 00000000, expected 00000001' $(GUIDE_BAD)/run_bringup.log \
	  || { echo "FAIL guide-bad-bringup: the run did not fail on the changed read"; exit 1; }; \
	echo "guide-bad-bringup: the changed bit fails its scenario"
