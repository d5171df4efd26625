`verilator_config
lint_off -rule UNUSEDPARAM -file "*rtl/sim/*"
lint_off -rule SYNCASYNCNET -file "*rtl/swb_link_io.v" -match "*rst_link*"
lint_off -rule MULTIDRIVEN -file "*rtl/swb_link_io.v" -match "*pin_?_out*"
