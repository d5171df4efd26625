// Simple dual-port RAM with a registered read port, inferred as EBR.
module swb_oq_ram #(
  parameter WIDTH      = 72,
  parameter ADDR_WIDTH = 10
) (
  input  wire                  clk,
  input  wire                  write_enable,
  input  wire [ADDR_WIDTH-1:0] write_address,
  input  wire [WIDTH-1:0]      write_data,
  input  wire [ADDR_WIDTH-1:0] read_address,
  output reg  [WIDTH-1:0]      read_data
);

  reg [WIDTH-1:0] memory [0:(1 << ADDR_WIDTH) - 1];

  always @(posedge clk) begin
    if (write_enable)
      memory[write_address] <= write_data;
    read_data <= memory[read_address];
  end

endmodule
