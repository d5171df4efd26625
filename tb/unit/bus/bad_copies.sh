#!/bin/bash
set -u
folder=$1
cycles=$2
seed=$3
service=$4
bound=$5
status=0

# build_copy NAME: weakened copy of rtl/ and its bench
build_copy() {
    python3 tb/unit/bus/weak_copy.py "$1" "$folder/$1/rtl" || return 1
    make --no-print-directory bus-build BUS_SRC="$folder/$1/rtl" BUS_OBJ="$folder/$1/obj" || return 1
}

# expect NAME PATTERN FILES...: the copy must leave a line matching PATTERN
expect() {
    local name=$1 pattern=$2
    shift 2
    if grep -h -E "$pattern" "$@" > "$folder/$name/misses.txt"; then
        echo "$name copy: $(wc -l < "$folder/$name/misses.txt") lines match '$pattern'"
    else
        echo "FAIL bus-load-bad: the $name copy leaves no line matching '$pattern'"
        status=1
    fi
}

run() {
    echo "== $1 copy, $2"
    bash tb/unit/bus/run_bus.sh "$folder/$1/obj/tb_bus" "$folder/$1/$2" "$2" "$cycles" "$seed" \
        --service-bound "$service" "${@:3}"
}

# IDLE CYCLE AFTER EVERY ACCESS
build_copy idle || exit 1
run idle mix
run idle saturate
run idle packet --packet-bound "$bound"
expect idle '^FAIL bar (served against offered|end occupancy|longest interval)' "$folder/idle/mix/report.txt"
expect idle '^FAIL bar efficiency' "$folder/idle/saturate/report.txt"
expect idle '^FAIL bar longest packet' "$folder/idle/packet/report.txt"

# FIXED PRIORITY
build_copy priority || exit 1
run priority mix
expect priority '^FAIL bar longest interval between grants' "$folder/priority/mix/report.txt"

# SCRUB IN THE ROUND
build_copy scrub || exit 1
run scrub saturate
expect scrub '^FAIL bar longest interval between scrub grants' "$folder/scrub/saturate/report.txt"

# CREDIT TO THE WRONG SLOT
build_copy credit || exit 1
run credit mix
expect credit '^ERROR .*credit' "$folder/credit/mix/sim.log"

# LOST MERGE BYTES
build_copy merge || exit 1
run merge mix
expect merge '^ERROR .* returned [0-9a-f]+, expected' "$folder/merge/mix/sim.log"

# REPORT ON BAD TRACES
# A trace cut before its END record, or with a line that the report cannot
# read, must fail on that and not on its figures.
head -n 1000 "$folder/merge/mix/bus.trc" > "$folder/cut.trc"
sed '500a B 123 ? 0 0 0' "$folder/merge/mix/bus.trc" > "$folder/garbled.trc"
for case in "cut:no END record" "garbled:cannot read 'B 123 ?"; do
    trace=${case%%:*}
    python3 tb/unit/bus/bus_report.py "$folder/$trace.trc" --name "$trace" --service-bound "$service" \
        > "$folder/$trace.txt" 2>&1
    if [ $? -ne 0 ] && grep -q "^FAIL $trace: .*${case#*:}" "$folder/$trace.txt"; then
        echo "$trace trace: $(tail -1 "$folder/$trace.txt")"
    else
        echo "FAIL bus-load-bad: the report does not fail the $trace trace on its own fault"
        status=1
    fi
done

exit $status
