# SPECIFICATION
SPEC_BUILD := $(BUILD)/spec
SPEC_DOCS  := doc/specification.rst doc/interface.rst doc/design_review.rst

.PHONY: spec-doc spec-test

# Any docutils warning stops the build, so a broken table cannot drop out of the HTML.
spec-doc:
	mkdir -p $(SPEC_BUILD)
	for doc in $(SPEC_DOCS); do \
	  $(PYTHON) -m docutils --halt=warning --report=warning $$doc \
	    $(SPEC_BUILD)/$$(basename $$doc .rst).html || exit 1; \
	done

spec-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_spec_codes.py tests/test_spec_packets.py \
	  tests/test_spec_commands.py tests/test_spec_registers.py tests/test_spec_memory.py
