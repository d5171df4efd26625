#!/usr/bin/env bash
set -u
out=${1:-build/top/selftest}
cases=tests/cases/top_selftest
tb=tb/top
mkdir -p "$out"
passed=0
failed=0

# BUILD
build() {
  local name=$1; shift
  iverilog -g2012 -o "$out/$name.vvp" "$@" > "$out/$name.icarus.log" 2>&1 || return 1
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module "swb_tb_selftest_$name" \
    -Mdir "$out/$name.obj" -o sim -MAKEFLAGS OPT_FAST=-O2 "$@" > "$out/$name.verilator.log" 2>&1
}

build sram $tb/swb_tb_transport.sv $tb/swb_tb_sram_chip.sv $tb/swb_tb_sram.sv $tb/selftest/swb_tb_selftest_sram.sv || exit 1
build spw $tb/swb_tb_spw_node.sv $tb/selftest/swb_tb_selftest_spw.sv || exit 1
build spi $tb/swb_tb_spi_host.sv $tb/selftest/swb_tb_selftest_spi.sv || exit 1
build hdlc $tb/swb_tb_hdlc_rx.sv $tb/selftest/swb_tb_selftest_hdlc.sv || exit 1
build scan $tb/swb_tb_spi_host.sv $tb/selftest/swb_tb_selftest_scan.sv || exit 1
python3 $tb/selftest/check_scan.py make "$out/scan" || exit 1

# A host that leaves the scan bounds out of the room must differ from choose
sed '/if (2 \* bounds < room) room = 2 \* bounds;/d' $tb/swb_tb_spi_host.sv > "$out/swb_tb_spi_host_edges.sv"
! cmp -s $tb/swb_tb_spi_host.sv "$out/swb_tb_spi_host_edges.sv" || { echo "MISS the bound line of the scan rule is missing"; exit 1; }
iverilog -g2012 -o "$out/scan_edges.vvp" "$out/swb_tb_spi_host_edges.sv" $tb/selftest/swb_tb_selftest_scan.sv \
  > "$out/scan_edges.icarus.log" 2>&1 || exit 1
python3 $tb/selftest/check_hdlc.py make "$out/hdlc_good" || exit 1
python3 $tb/selftest/check_hdlc.py make "$out/hdlc_shared" shared || exit 1

top="$tb/swb_tb_transport.sv $tb/swb_tb_sram_chip.sv $tb/swb_tb_sram.sv $tb/swb_tb_spw_node.sv $tb/swb_tb_spi_host.sv $tb/swb_tb_hdlc_rx.sv $tb/swb_tb_top.sv"
iverilog -g2012 -DSWB_NETLIST -s swb_tb_top -o "$out/stub.vvp" $tb/selftest/swb_top_stub.sv $top || exit 1
iverilog -g2012 -DSWB_NETLIST -DSTUB_UNKNOWN -s swb_tb_top -o "$out/stub_unknown.vvp" $tb/selftest/swb_top_stub.sv $top || exit 1

# CASES
# Good cases must pass and every bad case must be caught.
expect() {
  local name=$1 sim=$2 want=$3; shift 3
  local dir="$out/run_${name}_${sim}_$want$(echo "$*" | tr -c 'a-z0-9' '_' | cut -c1-40)"
  mkdir -p "$dir"
  if [ "$sim" = icarus ]; then
    vvp -n "$out/$name.vvp" +out_dir="$dir" "$@" > "$dir/sim.log" 2>&1
  elif [ "$sim" = stub ]; then
    vvp -n "$out/$name.vvp" +out_dir="$dir" "$@" > "$dir/sim.log" 2>&1
  else
    "$out/$name.obj/sim" +out_dir="$dir" "$@" > "$dir/sim.log" 2>&1
  fi
  local status=$?
  local arg stim=""
  for arg in "$@"; do
    case $arg in +stim_dir=*) stim=${arg#+stim_dir=} ;; esac
  done
  if [ "$name" = spw ] && [ $status -eq 0 ]; then
    python3 $tb/selftest/check_spw.py "$stim" "$dir" >> "$dir/sim.log" 2>&1 || status=1
  fi
  if [ "${name%_edges}" = scan ] && [ $status -eq 0 ]; then
    python3 $tb/selftest/check_scan.py check "$stim" "$dir" >> "$dir/sim.log" 2>&1 || status=1
  fi
  if [ "$name" = hdlc ] && [ $status -eq 0 ]; then
    python3 $tb/selftest/check_hdlc.py check "$stim" "$dir" >> "$dir/sim.log" 2>&1 || status=1
  fi
  local got=PASS
  grep -q "^PASS swb_tb_" "$dir/sim.log" && [ $status -eq 0 ] || got=FAIL
  if [ "$got" = "$want" ]; then
    passed=$((passed + 1))
    echo "ok   $name $sim expected $want $*"
  else
    failed=$((failed + 1))
    echo "MISS $name $sim expected $want, got $got $* (see $dir/sim.log)"
  fi
}

zero="+board_tco_ps=0 +board_flight_ps=0 +stim_dir=$cases"
for sim in verilator icarus; do
  expect sram $sim PASS $zero
  expect sram $sim FAIL $zero +bad=contention
  expect sram $sim FAIL $zero +bad=setup
  expect sram $sim FAIL $zero +bad=late
  expect sram $sim FAIL $zero +bad=clock1
  expect sram $sim FAIL $zero +fault_dq=40:1
  expect sram $sim FAIL $zero +fault_addr=19:0:1
  expect sram $sim FAIL $zero +fault_short=0:1:and
  expect sram $sim FAIL $zero +fault_bw=6
  expect spw $sim PASS +stim_dir=$cases/spw
  expect spw $sim FAIL +stim_dir=$cases/spw_bad
  expect spw $sim FAIL +stim_dir=$cases/spw +spw_bad0=parity
  expect spw $sim FAIL +stim_dir=$cases/spw +spw_bad0=credit
  expect spw $sim FAIL +stim_dir=$cases/spw +spw_bad0=glitch
  expect spw $sim FAIL +stim_dir=$cases/spw +spw_bad0=fast
  expect spi $sim PASS +stim_dir=$cases/spi
  expect spi $sim FAIL +stim_dir=$cases/spi +bad=data
  expect spi $sim FAIL +stim_dir=$cases/spi +spi_css_ns=10
  expect spi $sim FAIL +stim_dir=$cases/spi +spi_gap_ns=150
  expect scan $sim PASS +stim_dir=$out/scan
  expect scan $sim FAIL +stim_dir=$out/scan +bad=count
  expect hdlc $sim PASS +stim_dir=$out/hdlc_good
  expect hdlc $sim FAIL +stim_dir=$out/hdlc_shared
  expect hdlc $sim FAIL +stim_dir=$out/hdlc_good +bad=setup
  expect hdlc $sim FAIL +stim_dir=$out/hdlc_good +bad=hold
  expect hdlc $sim FAIL +stim_dir=$out/hdlc_good +bad=period
done

expect scan_edges icarus FAIL +stim_dir=$out/scan

# the unknown-output check of the top, on a quiet stand-in for the bridge
idle="+stim_dir=$cases/idle +run_ns=40000 +xcheck_from_ns=30000"
expect stub stub PASS $idle
expect stub_unknown stub FAIL $idle

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
