// Register stages for data that is only looked at beside its valid bit.
module swb_pipe_data #(
  parameter WIDTH  = 64,
  parameter STAGES = 2
) (
  input  wire             clk,
  input  wire             in_valid,
  input  wire [WIDTH-1:0] in,
  output wire [WIDTH-1:0] out
);

  // Each stage loads only with its own valid bit. Besides saving power, the
  // enable keeps synthesis from merging the copies that several slots take
  // of one shared bus, so every slot keeps stages of its own along its route.
  generate
    if (STAGES == 0) begin : g_wire
      assign out = in;
    end else begin : g_regs
      reg [WIDTH-1:0] stage [0:STAGES-1];
      reg [STAGES-1:0] valid;
      integer i;

      initial valid = {STAGES{1'b0}};

      always @(posedge clk) begin
        valid[0] <= in_valid;
        if (in_valid)
          stage[0] <= in;
        for (i = 1; i < STAGES; i = i + 1) begin
          valid[i] <= valid[i-1];
          if (valid[i-1])
            stage[i] <= stage[i-1];
        end
      end

      assign out = stage[STAGES-1];
    end
  endgenerate

endmodule
