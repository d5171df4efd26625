SCHED_BUILD := build/sched
SCHED_MODEL := model/murphi/sched_pipeline.m
SCHED_RUMUR := rumur --threads 2 --deadlock-detection off --counterexample-trace diff

.PHONY: model-pipeline model-pipeline-bugs

# PIPELINE MODEL
# The verifier must end inside five minutes and print "No error found", so a
# crash, a time-out or a missing summary fails the target.
model-pipeline:
	mkdir -p $(SCHED_BUILD)/murphi
	$(SCHED_RUMUR) --output $(SCHED_BUILD)/murphi/pipeline.c $(SCHED_MODEL)
	cc -O2 -mcx16 -o $(SCHED_BUILD)/murphi/pipeline $(SCHED_BUILD)/murphi/pipeline.c -lpthread
	timeout 300 $(SCHED_BUILD)/murphi/pipeline > $(SCHED_BUILD)/murphi/pipeline.log 2>&1 || \
	  { tail -40 $(SCHED_BUILD)/murphi/pipeline.log; exit 1; }
	grep -q "No error found" $(SCHED_BUILD)/murphi/pipeline.log
	grep "states, .* rules fired" $(SCHED_BUILD)/murphi/pipeline.log

# Each planted fault must make the verifier report an error.
model-pipeline-bugs:
	mkdir -p $(SCHED_BUILD)/murphi
	for bug in 1 2 3 4 5; do \
	  sed "s/^  BUG:      0;/  BUG:      $$bug;/" $(SCHED_MODEL) > $(SCHED_BUILD)/murphi/bug$$bug.m || exit 1; \
	  $(SCHED_RUMUR) --output $(SCHED_BUILD)/murphi/bug$$bug.c $(SCHED_BUILD)/murphi/bug$$bug.m || exit 1; \
	  cc -O2 -mcx16 -o $(SCHED_BUILD)/murphi/bug$$bug $(SCHED_BUILD)/murphi/bug$$bug.c -lpthread || exit 1; \
	  timeout 300 $(SCHED_BUILD)/murphi/bug$$bug > $(SCHED_BUILD)/murphi/bug$$bug.log 2>&1; \
	  if [ $$? -ne 1 ] || ! grep -q "error trace for the error" $(SCHED_BUILD)/murphi/bug$$bug.log; then \
	    echo "planted fault $$bug not found"; exit 1; fi; \
	  echo "planted fault $$bug: $$(grep -A2 'error trace for the error' $(SCHED_BUILD)/murphi/bug$$bug.log | tail -1)"; \
	done
