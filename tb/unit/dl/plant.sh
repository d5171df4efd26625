#!/bin/sh
# Runs dl-test on copies of the RTL, each with one planted bug, and fails
# unless every copy fails. A bug is one or more replacements in one file,
# each of a text found exactly once.
set -u
out=${1:?usage: plant.sh OUTPUT_DIR [NAME]}
only=${2:-}
expect=

plant() {
    name=$1 file=$2
    shift 2
    if [ -n "$only" ] && [ "$only" != "$name" ]; then
        expect=
        return 0
    fi
    dir=$out/$name
    rm -rf "$dir"
    mkdir -p "$dir"
    cp rtl/swb_dl.v rtl/swb_dl_dma.v rtl/swb_dl_hdlc.v rtl/swb_afifo.v rtl/swb_upset_cross.v \
       rtl/swb_secded_enc.v rtl/swb_secded_dec.v rtl/swb_secded_cols.vh "$dir"/
    python3 - "$dir/$file" "$@" <<'PY' || { echo "FAIL plant $name: pattern not found in $file"; exit 1; }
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
        echo "FAIL plant $name: $file unchanged"; exit 1
    fi
    if make --no-print-directory dl-test DL_SRC="$dir" DL_SEEDS="1 2" > "$dir/make.log" 2>&1; then
        echo "FAIL plant $name: dl-test passed"; exit 1
    fi
    if [ -n "$expect" ] && ! grep -q "$expect" "$dir/make.log"; then
        echo "FAIL plant $name: dl-test failed without '$expect'"; exit 1
    fi
    expect=
    echo "caught $name: $(grep -m1 -E '^[0-9]+ ERROR' "$dir/make.log" || grep -m1 '^FAIL' "$dir/make.log")"
    find "$dir/sim" -type f ! -name '*.log' -delete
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

# The read buffer keeps rr_err as a plain bit beside the code word, bit 64
# as before the mark (design review W3): one upset of it hides the error.
plant plain_error_bit swb_dl_dma.v \
  "  reg  [71:0] buffer [0:15];" "  reg  [72:0] buffer [0:15];" \
  "buffer[buffer_write] <= {rr_check ^ rr_mark, rr_hold_data};" \
  "buffer[buffer_write] <= {rr_check, rr_hold_err, rr_hold_data};" \
  "  wire [71:0] head_entry = buffer[buffer_read];" "  wire [72:0] head_entry = buffer[buffer_read];" \
  "  reg  [7:0]  head_check;" "  reg  [7:0]  head_check;
  reg         head_plain;" \
  "head_check <= head_entry[71:64];" "{head_check, head_plain} <= head_entry[72:64];" \
  "head_bad  <= head_uncorrectable;" "head_bad  <= head_uncorrectable | head_plain;"

# An even mark: an upset of data bits 48 to 63 turns it into a correctable word.
plant even_mark swb_dl_dma.v "localparam [7:0] RR_ERR_MARK = 8'h7F;" "localparam [7:0] RR_ERR_MARK = 8'hFF;"

# A single error in the read buffer is found but not corrected.
plant no_correction swb_dl_dma.v "head_word <= head_word ^ head_flip;" "head_word <= head_word;"

# A host stop in the cycle of the start is taken.
plant stop_with_start swb_dl_dma.v "            next_word    <= base[22:3];" \
  "            next_word    <= base[22:3];
            stop_req     <= stop;"

# A block that reaches into the reserve is started.
plant reserve_open swb_dl_dma.v "if (start && init_done && past_reserve) begin" \
  "if (start && init_done && 1'b0) begin"

# A block that ends exactly at 0x7FF000 is refused.
plant reserve_edge swb_dl_dma.v "+ {1'b0, length} > RESERVE_BYTE;" "+ {1'b0, length} >= RESERVE_BYTE;"

# The end of the block is formed in 24 bits and wraps.
plant reserve_sum_wraps swb_dl_dma.v \
  "wire past_reserve = {2'd0, base[22:3], 3'd0} + {1'b0, length} > RESERVE_BYTE;" \
  "wire [23:0] block_end = {1'b0, base[22:3], 3'd0} + length;
  wire past_reserve = {1'b0, block_end} > RESERVE_BYTE;"

# A refused start raises no error interrupt.
plant refused_no_irq swb_dl_dma.v "            evt_error    <= 1'b1;" "            evt_error    <= 1'b0;"

# The refused bit stays set through the next block.
plant refused_sticky swb_dl_dma.v "            refused      <= 1'b0;
            frames       <= 32'd0;
            stop_req     <= 1'b0;" "            frames       <= 32'd0;
            stop_req     <= 1'b0;"

# The frame FIFO's corrected count crosses in binary, so two bits move at
# once from 1 to 2. The Gray check of the testbench must be among the errors.
expect="moved more than one Gray step"
plant binary_count swb_upset_cross.v \
  "corrected_gray <= corrected_next ^ (corrected_next >> 1);" "corrected_gray <= corrected_next;"

echo "PASS dl-test-bug"
