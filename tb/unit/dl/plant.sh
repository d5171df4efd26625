#!/bin/sh
# Runs dl-test on copies of the RTL, each with one planted bug, and fails
# unless every copy fails.
set -u
out=${1:?usage: plant.sh OUTPUT_DIR}

plant() {
    name=$1 file=$2 from=$3 to=$4
    dir=$out/$name
    rm -rf "$dir"
    mkdir -p "$dir"
    cp rtl/swb_dl.v rtl/swb_dl_dma.v rtl/swb_dl_hdlc.v rtl/swb_afifo.v \
       rtl/swb_secded_enc.v rtl/swb_secded_dec.v rtl/swb_secded_cols.vh "$dir"/
    python3 - "$dir/$file" "$from" "$to" <<'PY' || { echo "FAIL plant $name: pattern not found in $file"; exit 1; }
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(old, new))
PY
    if cmp -s "rtl/$file" "$dir/$file"; then
        echo "FAIL plant $name: $file unchanged"; exit 1
    fi
    if make --no-print-directory dl-test DL_SRC="$dir" DL_SEEDS="1 2" > "$dir/make.log" 2>&1; then
        echo "FAIL plant $name: dl-test passed"; exit 1
    fi
    echo "caught $name: $(grep -m1 -E '^[0-9]+ ERROR' "$dir/make.log" || grep -m1 '^FAIL' "$dir/make.log")"
}

# A zero is stuffed after six ones instead of five.
plant stuffing swb_dl_hdlc.v "wire stuff_due = (ones == 3'd5);" "wire stuff_due = (ones == 3'd6);"

# The FCS starts from zero.
plant fcs_init swb_dl_hdlc.v "crc <= crc_byte(16'hFFFF, head_char[7:0]);" "crc <= crc_byte(16'h0000, head_char[7:0]);"

# A host stop between frames is ignored.
plant host_stop swb_dl_hdlc.v "end else if (stop_pending || stop_host) begin" "end else if (stop_pending) begin"

# A zero frame length does not end the block.
plant zero_length swb_dl_dma.v "length_zero <= (length_high == 8'd0) && (head_byte == 8'd0);" "length_zero <= 1'b0;"

# Consecutive frames share one flag.
plant shared_flag swb_dl_hdlc.v "        next_state = ST_SPACE;" "        next_state = ST_GAP;"

# The forwarded clock is inverted, so data changes on its rising edge.
plant clock_phase swb_dl_hdlc.v "tx_s      <= {2{phase_next >= PHASE_HALF}};" "tx_s      <= {2{phase_next < PHASE_HALF}};"

echo "PASS dl-test-bug"
