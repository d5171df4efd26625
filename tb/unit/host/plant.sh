#!/bin/sh
# Runs host-test on copies of the RTL, each with one planted bug, and fails
# unless every copy fails.
set -u
out=${1:?usage: plant.sh OUTPUT_DIR}

plant() {
    name=$1 file=$2 from=$3 to=$4
    dir=$out/$name
    rm -rf "$dir"
    mkdir -p "$dir"
    cp rtl/swb_host.v rtl/swb_spi.v rtl/swb_host_log.v rtl/swb_clkrst.v "$dir"/
    grep -qF -- "$from" "$dir/$file" || { echo "FAIL plant $name: pattern not found in $file"; exit 1; }
    sed -i "s|$from|$to|" "$dir/$file"
    if cmp -s "rtl/$file" "$dir/$file"; then
        echo "FAIL plant $name: $file unchanged"; exit 1
    fi
    if make --no-print-directory host-test HOST_SRC="$dir" > "$dir/make.log" 2>&1; then
        echo "FAIL plant $name: host-test passed"; exit 1
    fi
    echo "caught $name: $(grep -m1 -E 'ERROR|FAIL' "$dir/make.log")"
}

# A request that meets a core reset is acknowledged without the error bit.
plant reset_error swb_host.v "        ack_error  <= 1'b1;" "        ack_error  <= 1'b0;"

# The late acknowledge of a read is not reported in the next frame.
plant late_status swb_spi.v "7'd3: spi_miso <= status_late;" "7'd3: spi_miso <= 1'b0;"

# A soft reset does not wait for the scheduler to go idle.
plant quiesce swb_clkrst.v "(sched_idle && soft_count >= 2)" "(soft_count >= 2)"

# irq_n has no power-up value and stays unknown until the core clock runs.
plant irq_power_up swb_host.v "    irq_n      = 1'b1;" "    irq_n      = 1'bx;"

echo "PASS host-test-bug"
