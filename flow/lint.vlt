`verilator_config
// Primitive models stand in for silicon, so their unused pins and parameters are expected
lint_off -file "*rtl/sim/*"
lint_off -rule ZERODLY -file "*rtl/sim/*"
