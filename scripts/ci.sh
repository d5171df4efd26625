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
( make synth VARIANT=A > build/ci/synth.log 2>&1; echo $? > build/ci/synth.rc ) &
synth_job=$!

# CHECKS AND SIMULATION
stage lint make lint
stage pytest python3 -m pytest -q tests
stage constraints make constraints-check
for unit in sched sram link slot host; do
    stage "$unit" make "$unit-test"
done
stage top make top-ci
stage icarus make top-icarus

# SYNTHESIS AND PACKING
wait $synth_job
if [ "$(cat build/ci/synth.rc 2>/dev/null)" = "0" ]; then
    passed=$((passed + 1))
    echo "=== synth: pass"
    grep -E "LUT4|TRELLIS_FF|DP16KD" build/synth_A/stat.txt | head -5
else
    failed=$((failed + 1))
    failures="$failures synth"
    echo "=== synth: FAIL"
    tail -n 40 build/ci/synth.log
fi
stage pack make pack VARIANT=A

# PLANTED BUGS
stage planted make plant-check
grep -E "^bug|passed" build/ci/planted.log || true

echo "failed stages:${failures:- none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
