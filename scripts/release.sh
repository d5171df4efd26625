#!/bin/bash
set -u
top=$(cd "$(dirname "$0")/.." && pwd)
commit=$(git -C "$top" rev-parse --verify "${1:-HEAD}^{commit}") || exit 2
short=$(git -C "$top" rev-parse --short=10 "$commit")
work=$top/build/release/$short
record=$top/runs/release_$short.md
seeds="1 2 3 4"
jobs=2

# CLEAN CHECKOUT
# The release builds a fresh clone of the commit, so that nothing uncommitted
# in the working tree can reach the figures.
rm -rf "$work"
mkdir -p "$work"
git clone -q --no-checkout "$top" "$work/src" && git -C "$work/src" checkout -q "$commit" || exit 2
src=$work/src
out=$work/out
logs=$work/logs
mkdir -p "$out" "$logs"
cd "$src" || exit 2

results=()
missed=0

# Record one bar: name, status (pass, FAIL, NOT RUN), figure.
bar() {
    results+=("| $1 | $2 | $3 |")
    [ "$2" = pass ] || missed=$((missed + 1))
}

run() {
    local name=$1
    shift
    echo "=== $name: $*"
    "$@" > "$logs/$name.log" 2>&1
}

# TOOLS
{
    yosys -V
    nextpnr-ecp5 --version 2>&1 | head -1
    verilator --version
    iverilog -V 2>&1 | head -1
    python3 --version
} > "$logs/tools.txt" 2>&1

# FLOW SETTINGS
# No allow-fail and no unconstrained-IO option may reach place and route.
pnr_command=$(make -n pnr VARIANT=A SEED=1 BUILD="$out" PNR_FLAGS= 2>/dev/null | grep nextpnr-ecp5)
if [ -z "$pnr_command" ]; then
    bar "place-and-route command" FAIL "make -n pnr gives no nextpnr-ecp5 line"
elif echo "$pnr_command" | grep -qE -- '--timing-allow-fail|--lpf-allow-unconstrained|--force'; then
    bar "place-and-route command" FAIL "$(echo "$pnr_command" | grep -oE -- '--timing-allow-fail|--lpf-allow-unconstrained|--force' | sort -u | xargs)"
else
    bar "place-and-route command" pass "no allow-fail or unconstrained-IO option"
fi

# PINS
if run constraints make constraints-check BUILD="$out"; then
    bar "pins and I/O standards (constraints-check)" pass "$(tail -1 "$logs/constraints.log")"
else
    bar "pins and I/O standards (constraints-check)" FAIL "see logs/constraints.log"
fi

# VARIANTS
for variant in A B; do
    if [ "$variant" = B ] && ! grep -qE '^\s*swb_dl\b' rtl/swb_top.v; then
        bar "variant B" "NOT RUN" "not built yet: rtl/swb_top.v instantiates no swb_dl downlink"
        continue
    fi

    # synthesis
    if ! run "synth_$variant" make synth VARIANT=$variant BUILD="$out"; then
        bar "variant $variant synthesis" FAIL "see logs/synth_$variant.log"
        continue
    fi
    bar "variant $variant synthesis" pass "$(grep -E 'TRELLIS_COMB|LUT4 ' "$out/synth_$variant/stat.txt" | head -1 | xargs)"

    # place and route, two seeds at a time
    for seed in $seeds; do
        run "pnr_${variant}_s$seed" make pnr VARIANT=$variant SEED=$seed BUILD="$out" PNR_FLAGS= &
        while [ "$(jobs -rp | wc -l)" -ge $jobs ]; do
            wait -n
        done
    done
    wait

    met_other=0
    for seed in $seeds; do
        folder=$out/pnr_${variant}_s$seed
        python3 scripts/pnr_report.py "$folder" --variant $variant --out "$folder/summary.md" \
            > "$logs/report_${variant}_s$seed.log" 2>&1
        report_status=$?
        cp "$folder/summary.md" "$work/summary_${variant}_s$seed.md" 2>/dev/null
        if [ $report_status -eq 0 ]; then
            timing=pass
            [ "$seed" != 1 ] && met_other=1
        else
            timing=FAIL
        fi
        figure=$(grep -E '^\| (\$glbnet\$)?(clk_core|clk_link|spi_sck)' "$folder/summary.md" 2>/dev/null \
            | awk -F'|' '{gsub(/ /, "", $2); gsub(/ /, "", $4); printf "%s %s, ", $2, $4}')
        [ -z "$figure" ] && figure="$(tail -1 "$logs/report_${variant}_s$seed.log")"
        bar "variant $variant seed $seed timing" "$timing" "${figure%, }"
    done

    # crossing checks, about 20 minutes each on the full design, two at a time
    for seed in $seeds; do
        folder=$out/pnr_${variant}_s$seed
        ( python3 scripts/check_crossings.py --routed "$folder/routed.json" --sdf "$folder/routed.sdf" \
              --list flow/crossings.tsv --report "$folder/crossings.txt"; echo $? > "$folder/crossings.rc" ) \
            > "$logs/crossings_${variant}_s$seed.log" 2>&1 &
        while [ "$(jobs -rp | wc -l)" -ge $jobs ]; do
            wait -n
        done
    done
    wait
    for seed in $seeds; do
        if [ "$(cat "$out/pnr_${variant}_s$seed/crossings.rc" 2>/dev/null)" = 0 ]; then
            bar "variant $variant seed $seed crossings" pass "$(tail -1 "$logs/crossings_${variant}_s$seed.log")"
        else
            bar "variant $variant seed $seed crossings" FAIL "$(tail -1 "$logs/crossings_${variant}_s$seed.log")"
        fi
    done
    if [ $met_other -eq 1 ]; then
        bar "variant $variant timing on another seed" pass "at least one of seeds 2 to 4 meets every clock"
    else
        bar "variant $variant timing on another seed" FAIL "no seed of 2 to 4 meets every clock"
    fi

    # bitstream of the committed seed
    # make pnr stops before ecppack when nextpnr reports a timing error, so
    # the packing is run here on whatever configuration was written.
    config=$out/pnr_${variant}_s1/swb_top.config
    if [ -s "$config" ] && ecppack --compress "$config" "$work/swb_top_$variant.bit" > "$logs/ecppack_$variant.log" 2>&1; then
        bar "variant $variant bitstream (ecppack, seed 1)" pass "$(stat -c %s "$work/swb_top_$variant.bit") bytes"
    else
        bar "variant $variant bitstream (ecppack, seed 1)" FAIL "no configuration or ecppack failed, see logs/ecppack_$variant.log"
    fi
done

# SIMULATION
if run netlist make netlist-smoke BUILD="$out"; then
    bar "netlist smoke test (gates with INIT_WORDS 1024)" pass "$(grep '^PASS netlist smoke' "$logs/netlist.log" | sed 's/.*: //')"
else
    bar "netlist smoke test (gates with INIT_WORDS 1024)" FAIL "$(grep -E '^FAIL|Error' "$logs/netlist.log" | head -1)"
fi

run coverage make coverage-report BUILD="$out"
coverage=$(sed -n 's/^RTL line coverage: \([0-9.]*\)%.*/\1/p' "$logs/coverage.log" | tail -1)
scenarios=$(grep 'coverage scenarios passed' "$logs/coverage.log")
if [ -z "$coverage" ]; then
    bar "line coverage of rtl/" FAIL "no figure, see logs/coverage.log"
elif awk "BEGIN { exit !($coverage >= 90.0) }"; then
    bar "line coverage of rtl/" pass "$coverage% against 90%, $scenarios"
else
    bar "line coverage of rtl/" FAIL "$coverage% against 90%, $scenarios"
fi
cp "$out/signoff/coverage/summary.md" "$work/coverage.md" 2>/dev/null

if run icarus make top-icarus; then
    bar "four-state run (top-icarus)" pass "$(grep '^PASS' "$logs/icarus.log" | tail -1)"
else
    bar "four-state run (top-icarus)" FAIL "$(grep '^FAIL' "$logs/icarus.log" | head -1)"
fi

# The long versions of the CI scenarios are the release-length runs.
if run long python3 tests/run_top.py ci --long --jobs $jobs; then
    bar "full-length Verilator runs" pass "$(tail -1 "$logs/long.log")"
else
    bar "full-length Verilator runs" FAIL "$(tail -1 "$logs/long.log"), see logs/long.log"
fi

# The worst-case load of the specification is 20 M partial-write words and
# 20 M read words a second, 60 M of 90 M bus cycles, so at least one long run
# must keep the SRAM bus busy for two thirds of its cycles.
python3 scripts/signoff_sim.py rates build/top/runs/*-long > "$work/rates.md" 2> "$logs/rates.log"
busiest=$(awk -F'|' 'NR > 2 { gsub(/[ %]/, "", $5); if ($5 + 0 > max) max = $5 + 0 } END { print max + 0 }' "$work/rates.md")
if awk "BEGIN { exit !($busiest >= 66.7) }"; then
    bar "worst-case load in a long run" pass "SRAM bus busy $busiest% of cycles, 66.7% needed"
else
    bar "worst-case load in a long run" FAIL "SRAM bus busy at most $busiest% of cycles, 66.7% needed"
fi

# SUMMARY
{
    echo "# Release run of $short"
    echo
    echo "Commit $commit, built from a fresh clone by scripts/release.sh on $(date -u +%Y-%m-%d)."
    echo "Tools: $(head -2 "$logs/tools.txt" | tr '\n' ' ')"
    echo
    echo "| Bar | Result | Figure |"
    echo "|---|---|---|"
    printf '%s\n' "${results[@]}"
    echo
    if [ $missed -eq 0 ]; then
        echo "Every bar is met."
    else
        echo "$missed bars are missed or were not run. Logs are in build/release/$short/logs."
    fi
    if [ -s "$work/rates.md" ]; then
        echo
        echo "## Rates of the long runs"
        echo
        cat "$work/rates.md"
    fi
    if [ -e "$work/coverage.md" ]; then
        echo
        echo "## Line coverage"
        echo
        cat "$work/coverage.md"
    fi
    for summary in "$work"/summary_*.md; do
        [ -e "$summary" ] || continue
        echo
        sed 's/^#/##/' "$summary"
    done
} > "$record"

echo "summary: $record"
cat "$record" | sed -n '1,/^$/p; /^| Bar/,/^$/p'
[ $missed -eq 0 ]
