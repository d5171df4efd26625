# yosys -c flow/synth.tcl, with VARIANT, TOP, OUT and SOURCES in the environment
yosys -import

set variant $::env(VARIANT)
set top $::env(TOP)
set out $::env(OUT)

# READ
foreach source $::env(SOURCES) {
    read_verilog -Irtl $source
}
chparam -set VARIANT "\"$variant\"" $top

# SYNTHESIZE
synth_ecp5 -top $top -nowidelut -json $out/$top.json

# REPORT
tee -o $out/stat.txt stat
tee -o $out/stat_hier.txt stat -top $top
check -assert
