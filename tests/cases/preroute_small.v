// Small design for tests/test_preroute.py: eight flip-flops fed on M (r, from
// the pins) and eight fed on DI by their LUTs (q).
module preroute_small (
    input  wire       clk,
    input  wire [7:0] a,
    output reg  [7:0] q
);
    reg [7:0] r;
    always @(posedge clk) begin
        r <= a;
        q <= r ^ a;
    end
endmodule
