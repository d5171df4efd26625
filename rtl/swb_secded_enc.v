// SEC-DED check-bit encoder for K data bits and R check bits.
module swb_secded_enc #(
  parameter K = 64,
  parameter R = 8
) (
  input  wire [K-1:0] data,
  output wire [R-1:0] check
);

`include "swb_secded_cols.vh"

  localparam [511:0] COLS = (K == 64 && R == 8) ? SECDED_COLS_64_8 :
                            (K == 9  && R == 5) ? SECDED_COLS_9_5  :
                            (K == 8  && R == 5) ? SECDED_COLS_8_5  : 512'd0;

  genvar i, j;
  generate
    for (j = 0; j < R; j = j + 1) begin : g_check
      wire [K-1:0] term;
      for (i = 0; i < K; i = i + 1) begin : g_term
        if (COLS[8*i+j]) begin : g_on
          assign term[i] = data[i];
        end else begin : g_off
          assign term[i] = 1'b0;
        end
      end
      assign check[j] = ^term;
    end
  endgenerate

endmodule
