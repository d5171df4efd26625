#!/bin/sh
# Runs link-test on copies of the RTL, each with one planted bug, and fails
# unless every copy fails with the message of the check meant to catch it.
# A bug is one or more replacements in one file, each of a text found exactly once.
set -u
out=${1:?usage: plant.sh OUTPUT_DIR}
status=0

plant() {
    name=$1 file=$2 message=$3
    shift 3
    dir=$out/$name
    rm -rf "$dir"
    mkdir -p "$dir"
    cp rtl/swb_link.v rtl/swb_link_rx.v rtl/swb_link_tx.v rtl/swb_afifo.v rtl/swb_upset_cross.v \
       rtl/swb_secded_enc.v rtl/swb_secded_dec.v rtl/swb_secded_cols.vh rtl/swb_link_io.v "$dir"/
    mkdir -p "$dir/sim"
    cp rtl/sim/ODDRX1F.v rtl/sim/DCCA.v "$dir/sim"/
    python3 - "$dir/$file" "$@" <<'PY' || { echo "FAIL plant $name: pattern not found in $file"; status=1; return; }
import sys
path, pairs = sys.argv[1], sys.argv[2:]
if not pairs or len(pairs) % 2:
    sys.exit(1)
text = open(path).read()
for old, new in zip(pairs[0::2], pairs[1::2]):
    if text.count(old) != 1:
        sys.exit(1)
    text = text.replace(old, new)
open(path, "w").write(text)
PY
    if cmp -s "rtl/$file" "$dir/$file"; then
        echo "FAIL plant $name: $file unchanged"; status=1; return
    fi
    if make --no-print-directory link-test LINK_SRC="$dir" LINK_BUILD="$dir/build" LINK_TEST_SEEDS=1 \
            > "$dir/make.log" 2>&1; then
        echo "FAIL plant $name: link-test passed"; status=1; return
    fi
    if ! cat "$dir"/build/*.log | grep -q "$message"; then
        echo "FAIL plant $name: link-test failed without \"$message\""; status=1; return
    fi
    echo "caught $name: $(cat "$dir"/build/*.log | grep -m1 "$message")"
    rm -rf "$dir/build/sim"
}

# The stale-bit rule keeps the receiver latency of one sample per edge.
plant old_fresh_rule swb_link_rx.v "completed by a stale bit" \
  "localparam RX_DELAY = (RX_SAMPLE == 1) ? RX_SLOTS + 1 : 0;" "localparam RX_DELAY = (RX_SAMPLE == 1) ? 2 : 0;"

# The slot pointers are never cleared.
plant no_slot_clear swb_link_io.v "slot pointers of the two clock copies differ" \
  "slot_clear <= !rst_link && (quiet >= QUIET_CYCLES)" "slot_clear <= 1'b0 && (quiet >= QUIET_CYCLES)"

# The core side keeps its first sample of the upset counts, so the difference
# grows past three events.
plant upset_sample_kept swb_upset_cross.v "more than three transmit FIFO upsets" \
  "    corrected_last     <= corrected_seen;
" "" \
  "      count_corrected     <= 2'd0;
" "      count_corrected     <= 2'd0;
      corrected_last      <= corrected_seen;
"

exit $status
