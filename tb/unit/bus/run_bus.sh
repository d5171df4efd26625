#!/bin/bash
set -u
binary=$1
folder=$2
mode=$3
cycles=$4
seed=$5
shift 5

# A run passes with the bench's PASS line, exit status 0 and no missed bar.

mkdir -p "$folder"
echo '# no timed flips, the bench plants its own' > "$folder/flips.stim"
status=0

timeout 1800 "$binary" +mode="$mode" +cycles="$cycles" +seed="$seed" +trace="$folder/bus.trc" \
  +out_dir="$folder" +stim_dir="$folder" +sram_turnaround_check > "$folder/sim.log" 2>&1 || status=1
grep -E '^(ERROR|FAIL tb_bus|tb_bus:)' "$folder/sim.log" | head -8
grep -q '^PASS tb_bus' "$folder/sim.log" || status=1

python3 tb/unit/bus/bus_report.py "$folder/bus.trc" --name "$(basename "$folder")" \
  --out "$folder/figures.md" "$@" > "$folder/report.txt" 2>&1 || status=1
grep -E '^FAIL bar' "$folder/report.txt" | head -40
tail -1 "$folder/report.txt"
exit $status
