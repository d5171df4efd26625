#!/bin/bash
# Run every CI stage, keep going past a failure, and print one closing count.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.rc

# Each stage writes its log and a result file. The stages run in four lanes
# side by side, and the results are printed in a fixed order at the end.
run_stage() {
    local name=$1
    shift
    local started=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        echo "pass $((SECONDS - started))" > "build/ci/$name.rc"
    else
        echo "FAIL $((SECONDS - started))" > "build/ci/$name.rc"
    fi
}

# SYNTHESIS AND PACKING
(
    run_stage synth_A make synth VARIANT=A
    run_stage synth_B make synth VARIANT=B
    run_stage pack_A make pack VARIANT=A
    run_stage pack_B make pack VARIANT=B
) &
synthesis=$!

# FOUR-STATE RUN
# It spends most of its time elaborating, so it starts first.
run_stage icarus make top-icarus &
icarus=$!

# UNIT TESTBENCHES
(
    for unit in sched sram link slot host dl bus; do
        run_stage "$unit" make "$unit-test"
    done
) &
units=$!

# CHECKS AND TOP-LEVEL SIMULATION
run_stage lint make lint
run_stage pytest python3 -m pytest -q tests
run_stage constraints make constraints-check
run_stage top make top-ci
run_stage top_b make vb-top
run_stage remap make remap-test

wait $synthesis $units $icarus

# PLANTED BUGS
run_stage planted make plant-check

# RESULTS
passed=0
failed=0
failures=""
for name in lint pytest constraints sched sram link slot host dl bus top top_b remap icarus \
            synth_A synth_B pack_A pack_B planted; do
    read -r result seconds < "build/ci/$name.rc" 2>/dev/null || { result=FAIL; seconds=0; }
    if [ "$result" = pass ]; then
        passed=$((passed + 1))
        echo "=== $name: pass ($seconds s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "=== $name: FAIL ($seconds s), last lines of build/ci/$name.log:"
        tail -n 40 "build/ci/$name.log" 2>/dev/null
    fi
done
for variant in A B; do
    grep -E "LUT4|TRELLIS_FF|DP16KD" "build/synth_$variant/stat.txt" 2>/dev/null | head -5
done
grep -E "^bug|passed" build/ci/planted.log || true

echo "failed stages:${failures:- none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
