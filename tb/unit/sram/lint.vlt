`verilator_config
lint_off -rule UNUSEDPARAM -file "*rtl/sim/*"
lint_off -rule MULTIDRIVEN -file "*rtl/sim/*"
lint_off -rule TIMESCALEMOD -file "*rtl/swb_*"
lint_off -rule ZERODLY -file "*rtl/sim/*"
lint_off -rule BLKSEQ -file "*rtl/sim/*"
