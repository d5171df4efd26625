// Pointer differences of a small queue, taken at the width of the pointers.
module swb_top #(parameter VARIANT = "A") (
  input  wire [3:0] head,
  input  wire [3:0] tail,
  input  wire [2:0] state,
  output wire       full,
  output reg        last,
  output wire [7:0] gap
);

  localparam [3:0] DEPTH = 4'd8;

  wire [3:0] used = tail - head;
  wire [2:0] next = state + 3'd1;

  assign full = used == DEPTH;
  assign gap  = {4'd0, used};

  always @* begin
    case (next)
      3'd0: last = 1'b1;
      default: last = 1'b0;
    endcase
  end

endmodule
