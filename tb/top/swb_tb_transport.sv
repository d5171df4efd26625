`timescale 1ps/1ps

module swb_tb_transport #(
  parameter int W = 1,
  parameter int DEPTH = 64
) (
  input  logic [W-1:0] in,
  input  real          delay_ps,
  output logic [W-1:0] out
);

  logic [W-1:0] value [0:DEPTH-1];
  realtime      due   [0:DEPTH-1];
  int put = 0;
  int get = 0;
  event kick;

  initial out = in;

  // Every change reappears exactly delay_ps later, however close the changes
  // are. A delayed continuous assign would swallow pulses shorter than the
  // delay, and Verilator does not keep the value of a delayed nonblocking
  // assignment.
  always @(in) begin
    if (put - get >= DEPTH)
      $fatal(1, "%m: more than %0d changes in flight", DEPTH);
    value[put % DEPTH] = in;
    due[put % DEPTH]   = $realtime + delay_ps;
    put++;
    -> kick;
  end

  initial forever begin
    if (get == put)
      @(kick);
    if (due[get % DEPTH] > $realtime)
      #(due[get % DEPTH] - $realtime);
    out = value[get % DEPTH];
    get++;
  end

endmodule
