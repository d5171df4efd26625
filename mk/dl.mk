DL_RTL   := rtl/swb_dl.v rtl/swb_dl_dma.v rtl/swb_dl_hdlc.v rtl/swb_afifo.v rtl/swb_upset_cross.v \
            rtl/swb_secded_enc.v rtl/swb_secded_dec.v
DL_TB    := tb/unit/dl/tb_dl.sv
DL_BUILD := $(BUILD)/dl
DL_SRC   ?= rtl
DL_SIM   := $(if $(filter rtl,$(DL_SRC)),$(DL_BUILD)/sim,$(DL_SRC)/sim)
DL_SEEDS ?= 1 2 3

.PHONY: dl-lint dl-test dl-test-bug dl-synth dl-ooc dl-cover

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

dl-synth:
	mkdir -p $(DL_BUILD)/ooc
	yosys -q -l $(DL_BUILD)/ooc/yosys.log -p "read_verilog -Irtl $(DL_RTL); \
	  synth_ecp5 -nowidelut -top swb_dl -json $(DL_BUILD)/ooc/swb_dl.json; \
	  tee -q -o $(DL_BUILD)/ooc/stat.txt stat"

# Out of context at 120 MHz for clk and 133 MHz for clk_link, a third above 90 and 100.
dl-ooc: dl-synth
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
	  --json $(DL_BUILD)/ooc/swb_dl.json --pre-pack tb/unit/dl/ooc_clocks.py \
	  --seed $(or $(DL_SEED),1) --report $(DL_BUILD)/ooc/report.json \
	  --detailed-timing-report --write $(DL_BUILD)/ooc/routed.json \
	  --sdf $(DL_BUILD)/ooc/routed.sdf --log $(DL_BUILD)/ooc/nextpnr.log > /dev/null 2>&1 \
	  || (grep -E 'ERROR|FAIL' $(DL_BUILD)/ooc/nextpnr.log; false)
	grep -E 'Total (LUT4s|DFFs)|DP16KD:' $(DL_BUILD)/ooc/nextpnr.log
	$(PYTHON) tb/unit/host/ooc_check.py $(DL_BUILD)/ooc/report.json clk=120 clk_link=133
	$(PYTHON) scripts/check_crossings.py --routed $(DL_BUILD)/ooc/routed.json \
	  --sdf $(DL_BUILD)/ooc/routed.sdf --list tb/unit/dl/crossings.tsv \
	  --report $(DL_BUILD)/ooc/crossings.txt

# Line coverage of the unit RTL over DL_SEEDS.
dl-cover:
	mkdir -p $(DL_BUILD)/cover
	verilator --binary --timing --no-sched-zero-delay --coverage-line -j 2 --timescale 1ps/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -Irtl flow/lint.vlt --top-module tb_dl \
	  --Mdir $(DL_BUILD)/cover -o tb_dl $(DL_TB) $(DL_RTL) rtl/sim/ODDRX1F.v \
	  > $(DL_BUILD)/cover/build.log 2>&1 || { tail -20 $(DL_BUILD)/cover/build.log; exit 1; }
	rm -f $(DL_BUILD)/cover/*.dat
	for seed in $(DL_SEEDS); do \
	  (cd $(DL_BUILD)/cover && ./tb_dl +seed=$$seed +verilator+coverage+file+cover_$$seed.dat > tb_dl_s$$seed.log 2>&1); \
	  grep -q '^PASS tb_dl' $(DL_BUILD)/cover/tb_dl_s$$seed.log || { echo "FAIL tb_dl seed $$seed"; exit 1; }; \
	done
	verilator_coverage --write-info $(DL_BUILD)/cover/cover.info $(DL_BUILD)/cover/cover_*.dat
	verilator_coverage --annotate $(DL_BUILD)/cover/annotated --annotate-min 1 \
	  $(DL_BUILD)/cover/cover_*.dat > /dev/null
	awk -F'[:,]' '/^SF:/ { file = $$2 } /^DA:/ { lines[file]++; if ($$3 > 0) hit[file]++ } \
	  END { for (f in lines) if (f ~ /^rtl\//) printf "%s %d of %d lines\n", f, hit[f], lines[f] }' \
	  $(DL_BUILD)/cover/cover.info | sort
