#!/bin/bash
set -u
top=$(cd "$(dirname "$0")/.." && pwd)

# A release places and routes with the committed settings alone.
if [ -n "${PNR_FLAGS:-}" ]; then
    echo "release: PNR_FLAGS is set ($PNR_FLAGS), a release runs without it" >&2
    exit 2
fi
commit=$(git -C "$top" rev-parse --verify "${1:-HEAD}^{commit}") || exit 2
short=$(git -C "$top" rev-parse --short=10 "$commit")
work=$top/build/release/$short
record_dir=$top/runs/release_$short
record=$record_dir/README.md
seeds=${RELEASE_SEEDS:-1 2 3 4}
variants=${RELEASE_VARIANTS:-A B}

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

# Each step leaves logs/<name>.log and its exit status in logs/<name>.rc,
# which is all that scripts/seeds_table.py --bars reads besides out/.
run() {
    local name=$1
    shift
    echo "=== $(date -u +%H:%M) $name: $*"
    "$@" > "$logs/$name.log" 2>&1
    echo $? > "$logs/$name.rc"
}

# Simulations run niced and pinned to the last seven cores, so that their
# Verilator builds (up to four jobs each) cannot take the eight cores of place
# and route.
last=$(($(nproc) - 1))
sim_cpus=$((last >= 7 ? last - 6 : 0))-$last

sim() {
    local name=$1
    shift
    run "$name" taskset -c "$sim_cpus" nice -n 10 "$@"
}

# A variant B target that another makefile has not provided yet must fail
# its bar, not run variant A in its place.
has_variant_b() {
    make -n "$@" 2>&1 | grep -q -- '--variant B'
}

no_target() {
    echo "No rule to make target '$1' for variant B" > "$logs/$2.log"
    echo 2 > "$logs/$2.rc"
}

# TOOLS
{
    yosys -V
    nextpnr-ecp5 --version 2>&1 | head -1
    verilator --version
    iverilog -V 2>&1 | head -1
    python3 --version
} > "$logs/tools.txt" 2>&1

# SIMULATION LANES
# Three lanes of three, two and two jobs run beside place and route: full
# load and the full-size SRAM run, then the gate-level runs, then coverage,
# Icarus and the full-length runs. Every lane covers both variants in turn.
(
    for variant in $variants; do
        if [ "$variant" = A ]; then
            SWB_TOP_BUILD="$out/load_A" sim load_A make top-load BUILD="$out" LOAD_JOBS=3
            SWB_TOP_BUILD="$out/load_bad_A" sim load_bad_A make top-load-bad BUILD="$out"
            continue
        fi
        if has_variant_b top-load VARIANT=B BUILD="$out"; then
            SWB_TOP_BUILD="$out/load_B" sim load_B make top-load VARIANT=B BUILD="$out" LOAD_JOBS=3
        else
            no_target "top-load VARIANT=B" load_B
        fi
        if has_variant_b top-load-bad VARIANT=B BUILD="$out"; then
            SWB_TOP_BUILD="$out/load_bad_B" sim load_bad_B make top-load-bad VARIANT=B BUILD="$out"
        else
            no_target "top-load-bad VARIANT=B" load_bad_B
        fi
    done
    sim sram_full make sram-full BUILD="$out"
) &
load_lane=$!

(
    for variant in $variants; do
        sim "netlist_$variant" make netlist-smoke VARIANT=$variant BUILD="$out"
    done
    # Remap scenarios at release size, full load over stuck words included
    remap=$(make -s print-REMAP_SCENARIOS print-REMAP_LOAD 2>/dev/null | tr '\n' ' ')
    for variant in $variants; do
        suffix=; [ "$variant" = B ] && suffix=_b
        echo "$remap" | sed "s/\(\S\+\)/\1$suffix/g" > "$logs/remap_$variant.list"
        if [ -z "$(echo $remap)" ]; then
            echo "no remap scenario list" > "$logs/remap_$variant.log"
            echo 2 > "$logs/remap_$variant.rc"
            continue
        fi
        sim "remap_$variant" python3 tests/run_top.py --build "$out/remap_$variant" ci --long --jobs 2 \
            --variant $variant $(sed 's/\(\S\+\)/--scenario \1/g' "$logs/remap_$variant.list")
    done
    # Every bad copy of the remap must fail the scenario that names it
    sim remap_plant make remap-plant TOP_BUILD="$out/remap_plant"
) &
netlist_lane=$!

(
    for variant in $variants; do
        sim "coverage_$variant" make coverage-report VARIANT=$variant BUILD="$out"
    done
    if [[ " $variants " == *" A "* ]]; then
        SWB_TOP_BUILD="$out/icarus_A" sim icarus_A make top-icarus
    fi
    if [[ " $variants " == *" B "* ]]; then
        sim icarus_B python3 tests/run_top.py --build "$out/icarus_B" run --sim icarus --variant B \
            --scenario dl_block --xcheck 30000
    fi
    # Variant A's full-length list is the runner's CI list and B's is VB_LONG.
    python3 -c 'import sys; sys.path.insert(0, "tests"); import run_top; print(" ".join(run_top.CI_SCENARIOS))' \
        > "$logs/long_A.list"
    make -s print-VB_LONG > "$logs/long_B.list" 2>/dev/null
    # The bring-up scenarios have lanes of their own (below), so the
    # full-length lists leave them out and each runs once.
    for name in $(make -s print-BRINGUP_LIST 2>/dev/null); do
        sed -i "s/\(^\| \)$name\( \|$\)/\1\2/; s/  */ /g" "$logs/long_A.list"
        sed -i "s/\(^\| \)${name}_b\( \|$\)/\1\2/; s/  */ /g" "$logs/long_B.list"
    done
    for variant in $variants; do
        if [ -z "$(cat "$logs/long_$variant.list")" ]; then
            echo "no full-length list for variant $variant" > "$logs/long_$variant.log"
            echo 2 > "$logs/long_$variant.rc"
            continue
        fi
        sim "long_$variant" python3 tests/run_top.py --build "$out/long_$variant" ci --long --jobs 2 \
            --variant $variant $(sed 's/\(\S\+\)/--scenario \1/g' "$logs/long_$variant.list")
    done
) &
bench_lane=$!

# SCHEDULER ALONE
# The scheduler of release 2.0 is built from its own commit and makefile, and
# the current one on four seeds, to give the remap's growth and clock.
sched_base=${SCHED_BASE:-ece3b711264e1a58adfc74032cd1a53b3d0a7147}
(
    git -C "$src" worktree add -q --detach "$work/base" "$sched_base" > "$logs/sched_base.log" 2>&1
    sim sched_base make -C "$work/base" sched-ooc BUILD="$out/sched_base" SCHED_SEED=1
    for seed in $seeds; do
        sim "sched_s$seed" make sched-ooc BUILD="$out/sched" SCHED_SEED=$seed &
    done
    wait
    run sched_growth python3 scripts/sched_growth.py --before "$out/sched_base/sched/ooc_s1/stat.txt" \
        --after "$out/sched/sched/ooc_s1/stat.txt" \
        --logs $(for seed in $seeds; do echo "$out/sched/sched/ooc_s$seed/nextpnr.log"; done)

    # BRING-UP
    # The test engine alone and on its unit bench, the board models, the
    # bring-up scenarios of both images at release size, and the off-nominal
    # board with the trims left at their defaults, which must fail.
    sim sram_engine_ooc make sram-engine-ooc BUILD="$out"
    sim sram_engine make sram-engine BUILD="$out"
    sim board_runs make board-runs BUILD="$out"
    sim bringup_default make bringup-default BUILD="$out" TOP_BUILD="$out/bringup_default"
    bringup=$(make -s print-BRINGUP_LIST 2>/dev/null | tr '\n' ' ')
    for variant in $variants; do
        suffix=; [ "$variant" = B ] && suffix=_b
        echo "$bringup" | sed "s/\(\S\+\)/\1$suffix/g" > "$logs/bringup_$variant.list"
        if [ -z "$(echo $bringup)" ]; then
            echo "no bring-up scenario list" > "$logs/bringup_$variant.log"
            echo 2 > "$logs/bringup_$variant.rc"
            continue
        fi
        sim "bringup_$variant" python3 tests/run_top.py --build "$out/bringup_$variant" ci --long --jobs 2 \
            --variant $variant $(sed 's/\(\S\+\)/--scenario \1/g' "$logs/bringup_$variant.list")
    done
) &
sched_lane=$!

# PINS AND SRAM MARGINS
run constraints make constraints-check BUILD="$out"
run sram_margins make sram-margins BUILD="$out"

# PLACE AND ROUTE
# Both variants side by side, every seed on one core: eight nextpnr jobs.
pnr_jobs=()
for variant in $variants; do
    (
        run "synth_$variant" make synth VARIANT=$variant BUILD="$out"
        [ "$(cat "$logs/synth_$variant.rc")" = 0 ] || exit 0
        # Each seed folder keeps the command it ran (command.txt), which the
        # table fails if it carries an allow-fail or unconstrained-IO option
        # or lacks the floorplan or router1.
        run "pnr_$variant" make pnr-seeds VARIANT=$variant SEEDS="$seeds" BUILD="$out" PNR_FLAGS=
        for seed in $seeds; do
            folder=$out/pnr_${variant}_s$seed
            run "report_${variant}_s$seed" python3 scripts/pnr_report.py "$folder" --variant $variant \
                --out "$folder/summary.md"
        done
        run "checks_$variant" make pnr-checks VARIANT=$variant SEEDS="$seeds" BUILD="$out"
    ) &
    pnr_jobs+=($!)
done
wait "${pnr_jobs[@]}"

# SHELL OF A AGAINST B
if [[ " $variants " == *" A "* && " $variants " == *" B "* ]]; then
    for seed in $seeds; do
        run "shell_s$seed" make shell-check ROUTED_A="$out/pnr_A_s$seed" ROUTED_B="$out/pnr_B_s$seed" \
            BUILD="$out/shell_s$seed"
    done
fi

wait $load_lane $netlist_lane $bench_lane $sched_lane

# RECORD
mkdir -p "$record_dir"
python3 scripts/seeds_table.py --bars "$work" --variants "$variants" --seeds "$seeds" > "$work/bars.md" 2> "$logs/bars.err"
bars_status=$?
for variant in $variants; do
    for seed in $seeds; do
        cp "$out/pnr_${variant}_s$seed/placement.png" "$record_dir/placement_${variant}_s$seed.png" 2>/dev/null
    done
done
{
    echo "# Release run of $short"
    echo
    echo "Commit $commit, variants $variants, seeds $seeds, built from a fresh clone by scripts/release.sh on $(date -u +%Y-%m-%d)."
    echo "Tools: $(head -2 "$logs/tools.txt" | tr '\n' ' ')"
    echo
    cat "$work/bars.md"
    if [ -s "$logs/bars.err" ]; then
        echo
        echo "The bar table stopped: $(tail -1 "$logs/bars.err")"
    fi
    echo
    echo "Logs are in build/release/$short/logs."
    echo
    echo "## Bitstreams"
    echo
    echo "The delivered image of each variant is the bitstream of seed $(echo $seeds | cut -d' ' -f1), the committed seed."
    echo
    echo "| Variant | Seed | Bytes | SHA-256 |"
    echo "|---|---|---|---|"
    for variant in $variants; do
        for seed in $seeds; do
            bit=$out/pnr_${variant}_s$seed/swb_top.bit
            [ -s "$bit" ] || continue
            echo "| $variant | $seed | $(stat -c %s "$bit") | $(sha256sum "$bit" | cut -d' ' -f1) |"
        done
    done
    for variant in $variants; do
        for table in $(find "$out/load_$variant" "$out/load_bad_$variant" -name bars.txt 2>/dev/null | sort); do
            echo
            echo "## Variant $variant $(basename "$(dirname "$table")")"
            echo
            cat "$table"
        done
        if [ -e "$out/signoff/coverage_$variant/summary.md" ]; then
            echo
            echo "## Line coverage of variant $variant"
            echo
            cat "$out/signoff/coverage_$variant/summary.md"
        fi
        for seed in $seeds; do
            summary=$out/pnr_${variant}_s$seed/summary.md
            [ -e "$summary" ] || continue
            echo
            sed 's/^#/##/' "$summary"
        done
    done
} | sed -e "s#$top/##g" -e "s#$(readlink -f "$top/build")/#build/#g" > "$record"

echo "summary: $record"
sed -n '/^| Bar/,/^Every bar\|bars are missed/p' "$record"
[ $bars_status -eq 0 ]
