// SEC-DED decoder: syndrome, single-bit correction and error class.
module swb_secded_dec #(
  parameter K = 64,
  parameter R = 8
) (
  input  wire [K-1:0] data_in,
  input  wire [R-1:0] check_in,
  output wire [K-1:0] data_out,
  output wire [R-1:0] syndrome,
  output wire         corrected,     // single error, data_out fixed
  output wire         uncorrectable
);

`include "swb_secded_cols.vh"

  localparam [511:0] COLS = (K == 64 && R == 8) ? SECDED_COLS_64_8 :
                            (K == 9  && R == 5) ? SECDED_COLS_9_5  :
                            (K == 8  && R == 5) ? SECDED_COLS_8_5  : 512'd0;

  wire [R-1:0] check_calc;

  swb_secded_enc #(.K(K), .R(R)) u_enc (
    .data  (data_in),
    .check (check_calc)
  );

  assign syndrome = check_calc ^ check_in;

  // MATCH SYNDROME TO DATA COLUMNS
  wire [K-1:0] flip;
  genvar i;
  generate
    for (i = 0; i < K; i = i + 1) begin : g_flip
      assign flip[i] = (syndrome == COLS[8*i +: R]);
    end
  endgenerate

  wire check_bit_error = (syndrome != {R{1'b0}}) &&
                         ((syndrome & (syndrome - 1'b1)) == {R{1'b0}});

  assign data_out      = data_in ^ flip;
  assign corrected     = (|flip) | check_bit_error;
  assign uncorrectable = (syndrome != {R{1'b0}}) & ~corrected;

endmodule
