DL_RTL   := rtl/swb_dl.v rtl/swb_dl_dma.v rtl/swb_dl_hdlc.v rtl/swb_afifo.v \
            rtl/swb_secded_enc.v rtl/swb_secded_dec.v
DL_TB    := tb/unit/dl/tb_dl.sv
DL_BUILD := $(BUILD)/dl
DL_SRC   ?= rtl
DL_SIM   := $(if $(filter rtl,$(DL_SRC)),$(DL_BUILD)/sim,$(DL_SRC)/sim)
DL_SEEDS ?= 1 2 3

.PHONY: dl-lint dl-test dl-test-bug dl-synth dl-ooc

dl-lint:
	verilator --lint-only -Wall -Irtl --top-module swb_dl $(DL_RTL)

# DL_SRC selects another copy of the RTL, which is how a planted bug is run.
# A seed passes only with exit status 0 and its PASS line in the log.
dl-test:
	mkdir -p $(DL_SIM)
	verilator --binary --timing --no-sched-zero-delay -j 2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -I$(DL_SRC) flow/lint.vlt --top-module tb_dl --Mdir $(DL_SIM) -o tb_dl \
	  $(DL_TB) $(patsubst rtl/%,$(DL_SRC)/%,$(DL_RTL)) rtl/sim/ODDRX1F.v \
	  > $(DL_SIM)/build.log 2>&1 || { tail -20 $(DL_SIM)/build.log; exit 1; }
	for seed in $(DL_SEEDS); do \
	  timeout 900 $(DL_SIM)/tb_dl +seed=$$seed > $(DL_SIM)/tb_dl_s$$seed.log 2>&1; \
	  grep -E '^(PASS|FAIL)' $(DL_SIM)/tb_dl_s$$seed.log || echo "FAIL tb_dl seed $$seed: no result"; \
	  grep -q '^PASS tb_dl' $(DL_SIM)/tb_dl_s$$seed.log || { grep -m5 ERROR $(DL_SIM)/tb_dl_s$$seed.log; exit 1; }; \
	done

# Each planted bug must make dl-test fail.
dl-test-bug:
	tb/unit/dl/plant.sh $(DL_BUILD)/bugs
