#!/bin/bash
# Run every CI stage, keep going past a failure, and print one closing count.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

stage() {
    local name=$1
    shift
    local started=$SECONDS
    echo "=== $name: $*"
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - started)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "=== $name: FAIL ($((SECONDS - started)) s), last lines of build/ci/$name.log:"
        tail -n 40 "build/ci/$name.log"
    fi
}

# SYNTHESIS IN THE BACKGROUND
( make synth VARIANT=A > build/ci/synth_A.log 2>&1; echo $? > build/ci/synth_A.rc ) &
synth_a=$!
( make synth VARIANT=B > build/ci/synth_B.log 2>&1; echo $? > build/ci/synth_B.rc ) &
synth_b=$!

# The four-state run spends most of its time elaborating, so it runs beside the rest
( make top-icarus > build/ci/icarus.log 2>&1; echo $? > build/ci/icarus.rc ) &
icarus_job=$!

# CHECKS AND SIMULATION
stage lint make lint
stage pytest python3 -m pytest -q tests
stage constraints make constraints-check
for unit in sched sram link slot host dl bus; do
    stage "$unit" make "$unit-test"
done
stage top make top-ci
stage top_b make vb-top

# FOUR-STATE RUN
wait $icarus_job
if [ "$(cat build/ci/icarus.rc 2>/dev/null)" = "0" ]; then
    passed=$((passed + 1))
    echo "=== icarus: pass"
else
    failed=$((failed + 1))
    failures="$failures icarus"
    echo "=== icarus: FAIL, last lines of build/ci/icarus.log:"
    tail -n 40 build/ci/icarus.log
fi

# SYNTHESIS AND PACKING
wait $synth_a $synth_b
for variant in A B; do
    if [ "$(cat build/ci/synth_$variant.rc 2>/dev/null)" = "0" ]; then
        passed=$((passed + 1))
        echo "=== synth $variant: pass"
        grep -E "LUT4|TRELLIS_FF|DP16KD" build/synth_$variant/stat.txt | head -5
    else
        failed=$((failed + 1))
        failures="$failures synth_$variant"
        echo "=== synth $variant: FAIL"
        tail -n 40 build/ci/synth_$variant.log
    fi
    stage "pack_$variant" make pack VARIANT=$variant
done

# PLANTED BUGS
stage planted make plant-check
grep -E "^bug|passed" build/ci/planted.log || true

echo "failed stages:${failures:- none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
