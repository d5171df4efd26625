// Equality of two word addresses, kept as bit pairs so that it maps to three LUT levels.
module swb_sched_eq (
  input  wire [19:0] a,
  input  wire [19:0] b,
  output wire        equal
);

  // Without keep, synthesis folds the pairs into a chain of up to seven
  // LUTs and twice the area.
  (* keep *) wire [9:0] pair;

  genvar k;
  generate
    for (k = 0; k < 10; k = k + 1) begin : g_pair
      assign pair[k] = a[2*k +: 2] == b[2*k +: 2];
    end
  endgenerate

  assign equal = &pair;

endmodule
