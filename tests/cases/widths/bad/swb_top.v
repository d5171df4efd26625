// Pointer differences of a small queue, compared in a wider context.
module swb_top #(parameter VARIANT = "A") (
  input  wire [3:0] head,
  input  wire [3:0] tail,
  input  wire [2:0] state,
  output wire       full,
  output reg        last,
  output wire [7:0] gap
);

  localparam DEPTH = 8;

  assign full = (tail - head) == DEPTH;
  assign gap  = tail - head;

  always @* begin
    case (state + 3'd1)
      8: last = 1'b1;
      default: last = 1'b0;
    endcase
  end

endmodule
