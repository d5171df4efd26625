// Initialisation and re-initialisation writes, background scrub requests and memory_valid.
module swb_scrub #(
  parameter INIT_WORDS     = 1 << 20,
  parameter SCRUB_WORDS    = 1 << 20,
  parameter SCRUB_INTERVAL = 256       // at least 2
) (
  input  wire        clk,
  input  wire        rst_dev,
  input  wire        rst,
  input  wire        scrub_disable,
  input  wire        reinit_start,
  input  wire        engine_start,
  input  wire        engine_busy,
  output wire        scrub_valid,
  output wire [19:0] scrub_addr,
  output wire        scrub_init,
  input  wire        scrub_ready,
  output reg         init_done,
  output reg         memory_valid,
  output wire        init_running,
  output reg  [31:0] scrub_passes,
  output reg  [19:0] scrub_position
);

  localparam integer TIMER_BITS = $clog2(SCRUB_INTERVAL);
  localparam integer INIT_LAST  = INIT_WORDS - 1;
  localparam integer SCRUB_LAST = SCRUB_WORDS - 1;
  localparam integer TIMER_LAST = SCRUB_INTERVAL - 1;

  wire rst_any = rst | rst_dev;

  reg                  request;
  reg                  reinit;
  reg [19:0]           init_addr;
  reg [TIMER_BITS-1:0] timer;

  wire initialising = ~init_done | reinit;

  assign init_running = initialising;
  assign scrub_valid  = request & ~rst_any;
  assign scrub_addr   = initialising ? init_addr : scrub_position;
  assign scrub_init   = initialising;

  wire take        = scrub_valid & scrub_ready;
  wire init_last   = init_addr == INIT_LAST[19:0];
  wire init_finish = take && initialising && init_last;
  wire tick        = timer == TIMER_LAST[TIMER_BITS-1:0];
  wire reinit_now  = reinit_start && !initialising && !engine_busy && !rst_any;

  // INITIALISATION
  // init_done and a running re-initialisation survive a core reset, but an
  // unfinished pass restarts at word 0.
  always @(posedge clk)
    if (rst_dev)
      init_done <= 1'b0;
    else if (init_finish)
      init_done <= 1'b1;

  // reinit_now needs !initialising and init_finish needs initialising, so
  // the two never meet and the clear may take the reset's branch.
  always @(posedge clk)
    if (rst_dev || init_finish)
      reinit <= 1'b0;
    else if (reinit_now)
      reinit <= 1'b1;

  // The address is cleared while no request is up instead of by the reset.
  // Every reset clears the request, so the next pass starts at word 0.
  always @(posedge clk)
    if (!request)
      init_addr <= 20'd0;
    else if (take && initialising)
      init_addr <= init_addr + 20'd1;

  // MEMORY VALID
  // A re-initialisation start clears the flag as well, because the words are
  // being zeroed under whatever the host had written.
  always @(posedge clk)
    if (rst_dev || engine_start || reinit_now)
      memory_valid <= 1'b0;
    else if (init_finish)
      memory_valid <= 1'b1;

  // INTERVAL TIMER
  // No reset, so the timer keeps its phase through a core reset. It restarts
  // with every initialisation and waits while the memory is not valid.
  always @(posedge clk)
    if (initialising || !memory_valid || tick)
      timer <= {TIMER_BITS{1'b0}};
    else
      timer <= timer + 1'b1;

  // REQUEST
  // A waiting scrub read is dropped as memory_valid clears. The timer holds
  // while the memory is not valid, so no new one is raised until it is.
  always @(posedge clk)
    if (rst_any || reinit_now || engine_start)
      request <= 1'b0;
    else if (initialising)
      request <= ~(take & init_last);
    else if (take)
      request <= 1'b0;
    else if (tick && !scrub_disable)
      request <= 1'b1;

  // POSITION AND PASSES
  always @(posedge clk)
    if (rst_any) begin
      scrub_position <= 20'd0;
      scrub_passes   <= 32'd0;
    end else if (take && !initialising) begin
      if (scrub_position == SCRUB_LAST[19:0]) begin
        scrub_position <= 20'd0;
        scrub_passes   <= scrub_passes + 32'd1;
      end else begin
        scrub_position <= scrub_position + 20'd1;
      end
    end

endmodule
