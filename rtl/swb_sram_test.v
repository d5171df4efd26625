// SRAM line test and pattern test, run on the bus while the scheduler is held.
module swb_sram_test #(
  parameter integer GUARD_CYCLES = 2,   // masked writes on each side of a held write
  parameter integer WRITE_CYCLES = 4,   // writes with the lanes enabled
  parameter integer READ_CYCLES  = 8,   // repeated reads of one word
  parameter integer READ_SAMPLE  = 4    // which of the repeated reads is compared
) (
  input  wire        clk,
  input  wire        rst_dev,
  input  wire        rst,

  // host
  input  wire        test_start,
  input  wire        test_pattern,
  input  wire [19:0] test_first,
  input  wire [19:0] test_last,
  input  wire [31:0] test_seed,
  input  wire        init_running,
  output wire        engine_start,
  output wire        test_busy,
  output reg         test_line_done,
  output reg         test_pattern_done,
  output reg  [71:0] test_fail_dq,
  output reg  [19:0] test_fail_addr,
  output reg  [10:0] test_fail_control,
  output reg  [31:0] test_mismatch,

  // scheduler hand-over
  output reg         engine_hold,
  input  wire        sched_idle,

  // SRAM bus
  output reg         bus_own,
  output reg         bus_valid,
  output reg         bus_write,
  output reg  [19:0] bus_addr,
  output reg  [71:0] bus_wdata,
  output reg  [7:0]  bus_lanes,
  input  wire [71:0] rd_word
);

  // The input register holds a read's word four cycles after the access is
  // presented: address register, two SRAM clocks, input register.
  localparam integer RETURN_CYCLES = 4;

  // Steps of one held access. Step 0 loads the access, the bus follows one
  // step later, and a read's result is in by step READ_SAMPLE + 7.
  localparam integer WRITE_BUS_END = 2 * GUARD_CYCLES + WRITE_CYCLES;
  localparam integer READ_BUS_END  = READ_CYCLES;
  localparam integer WRITE_END     = WRITE_BUS_END + 1;
  localparam integer READ_END      = READ_SAMPLE + 8 > READ_BUS_END + 1 ? READ_SAMPLE + 8 : READ_BUS_END + 1;

  localparam integer LANES_ON    = GUARD_CYCLES + 1;
  localparam integer LANES_OFF   = GUARD_CYCLES + WRITE_CYCLES;
  localparam integer READ_MARK   = READ_SAMPLE + 1;
  localparam integer DRAIN_LAST  = RETURN_CYCLES + 4;

  // Holds that do not fit the step counter stop elaboration.
  generate
    if (READ_SAMPLE >= READ_CYCLES || WRITE_END > 15 || READ_END > 15) begin : g_bad_hold
      swb_sram_test_bad_hold u_error ();
    end
  endgenerate

  wire rst_any = rst | rst_dev;

  // STATES
  localparam [3:0] S_IDLE      = 4'd0;
  localparam [3:0] S_QUIESCE   = 4'd1;
  localparam [3:0] S_LINE      = 4'd2;
  localparam [3:0] S_LINE_END  = 4'd3;
  localparam [3:0] S_PAT_WRITE = 4'd4;
  localparam [3:0] S_PAT_GAP   = 4'd5;
  localparam [3:0] S_PAT_READ  = 4'd6;
  localparam [3:0] S_DRAIN     = 4'd7;
  localparam [3:0] S_RELEASE   = 4'd8;

  // line test groups, in the order they run
  localparam [1:0] G_DQ     = 2'd0;
  localparam [1:0] G_LANE   = 2'd1;
  localparam [1:0] G_ADDR_W = 2'd2;
  localparam [1:0] G_ADDR_R = 2'd3;

  // what a sampled word is checked for
  localparam [1:0] K_DQ      = 2'd0;
  localparam [1:0] K_LANE    = 2'd1;
  localparam [1:0] K_ADDR    = 2'd2;

  localparam [19:0] ADDR_LOW  = 20'h00000;
  localparam [19:0] ADDR_HIGH = 20'hfffff;

  reg [3:0]  state;
  reg        pattern_mode;
  reg [1:0]  group;
  reg [6:0]  item;
  reg [1:0]  sub;
  reg [3:0]  step;
  reg [3:0]  wait_count;
  reg [71:0] walk;
  reg [19:0] first;
  reg [19:0] last;
  reg [31:0] seed;
  reg [19:0] count;
  reg [19:0] compare_addr;
  reg        bus_mark;

  reg [RETURN_CYCLES-1:0] mark_pipe;
  reg [71:0] sample_word;
  reg        sample_valid;
  reg        mismatch_now;

  reg        op_write;
  reg [7:0]  op_lanes;
  reg [1:0]  kind;
  reg [71:0] expect_word;
  reg [19:0] expect_addr;

  wire start_now = test_start && state == S_IDLE && !init_running;

  assign engine_start = start_now & ~rst_any;
  assign test_busy    = state != S_IDLE;

  // PATTERN WORDS
  function [71:0] pattern_of(input [19:0] addr, input [31:0] seed_value);
    reg [31:0] low;
    reg [31:0] high;
    begin
      low  = seed_value ^ {addr[11:0], addr};
      high = ~{low[24:0], low[31:25]} ^ {addr[7:0], addr, addr[19:16]};
      pattern_of = {low[7:0] ^ low[31:24] ^ addr[19:12], high, low};
    end
  endfunction

  // ADDRESS TAGS
  // Each address line test word carries its address three times, once
  // inverted, so a word read from the wrong place names both addresses.
  function [71:0] tag_of(input [19:0] addr);
    tag_of = {~addr[11:0], addr, ~addr, addr};
  endfunction

  function [19:0] line_addr(input [6:0] index);
    line_addr = index == 7'd0 ? 20'd0 : 20'd1 << (index - 7'd1);
  endfunction

  // OP DESCRIPTOR
  // Next write or read of the line test, from the group, item and sub-step.
  reg        next_write;
  reg [19:0] next_addr;
  reg [71:0] next_data;
  reg [7:0]  next_lanes;
  reg [1:0]  next_kind;
  reg [71:0] next_expect;
  reg        next_last_sub;

  always @* begin
    next_write    = 1'b1;
    next_addr     = ADDR_LOW;
    next_data     = 72'd0;
    next_lanes    = 8'hff;
    next_kind     = K_DQ;
    next_expect   = 72'd0;
    next_last_sub = 1'b0;
    case (group)
      G_DQ: begin
        next_write    = !sub[1];
        next_addr     = sub[0] ? ADDR_HIGH : ADDR_LOW;
        next_data     = sub[0] ? ~walk : walk;
        next_expect   = next_data;
        next_last_sub = sub == 2'd3;
      end
      G_LANE: begin
        next_write    = sub != 2'd2;
        next_data     = sub == 2'd0 ? 72'd0 : {72{1'b1}};
        next_lanes    = sub == 2'd0 ? 8'hff : 8'd1 << item[2:0];
        next_kind     = K_LANE;
        next_expect   = {63'd0, 9'h1ff} << (9 * item[2:0]);
        next_last_sub = sub == 2'd2;
      end
      G_ADDR_W: begin
        next_addr     = line_addr(item);
        next_data     = tag_of(next_addr);
        next_last_sub = 1'b1;
      end
      default: begin
        next_write    = 1'b0;
        next_addr     = line_addr(item);
        next_kind     = K_ADDR;
        next_expect   = tag_of(next_addr);
        next_last_sub = 1'b1;
      end
    endcase
  end

  wire [6:0] group_last = group == G_DQ ? 7'd71 : group == G_LANE ? 7'd7 : 7'd20;
  wire       op_end     = step == (op_write ? WRITE_END[3:0] : READ_END[3:0]);

  // SEQUENCER
  always @(posedge clk)
    if (rst_any) begin
      state       <= S_IDLE;
      engine_hold <= 1'b0;
      bus_own     <= 1'b0;
      bus_valid   <= 1'b0;
      bus_mark    <= 1'b0;
    end else begin
      bus_valid <= 1'b0;
      bus_mark  <= 1'b0;

      // the pattern test's expected words follow its returns
      if (pattern_mode && mark_pipe[RETURN_CYCLES-1]) begin
        expect_word  <= pattern_of(compare_addr, seed);
        compare_addr <= compare_addr + 20'd1;
      end

      case (state)
        S_IDLE:
          if (start_now) begin
            state        <= S_QUIESCE;
            engine_hold  <= 1'b1;
            pattern_mode <= test_pattern;
            first        <= test_first;
            last         <= test_last;
            seed         <= test_seed;
            wait_count   <= 4'd0;
          end

        // The scheduler's idle flag is taken only from the fourth cycle of
        // the hold on, because a grant made as the hold arrives still shows.
        S_QUIESCE:
          if (sched_idle && wait_count >= 4'd3) begin
            bus_own      <= 1'b1;
            group        <= G_DQ;
            item         <= 7'd0;
            sub          <= 2'd0;
            step         <= 4'd0;
            walk         <= 72'd1;
            count        <= first;
            compare_addr <= first;
            if (!pattern_mode)
              state <= S_LINE;
            else if (first <= last)
              state <= S_PAT_WRITE;
            else
              state <= S_RELEASE;
          end else if (wait_count != 4'hf)
            wait_count <= wait_count + 4'd1;

        // LINE TEST
        S_LINE: begin
          // address and data change only while the bus is idle
          if (step == 4'd0) begin
            op_write    <= next_write;
            bus_addr    <= next_addr;
            bus_wdata   <= next_data;
            op_lanes    <= next_lanes;
            kind        <= next_kind;
            expect_word <= next_expect;
            expect_addr <= next_addr;
          end else if (op_write) begin
            // masked writes around the enabled ones keep data driven steadily
            bus_valid <= step <= WRITE_BUS_END[3:0];
            bus_write <= 1'b1;
            bus_lanes <= (step >= LANES_ON[3:0] && step <= LANES_OFF[3:0]) ? op_lanes : 8'd0;
          end else begin
            bus_valid <= step <= READ_BUS_END[3:0];
            bus_write <= 1'b0;
            bus_mark  <= step == READ_MARK[3:0];
          end

          if (!op_end || step == 4'd0)
            step <= step + 4'd1;
          else begin
            step <= 4'd0;
            if (!next_last_sub)
              sub <= sub + 2'd1;
            else begin
              sub <= 2'd0;
              if (group == G_DQ)
                walk <= {walk[70:0], 1'b0};
              if (item != group_last)
                item <= item + 7'd1;
              else begin
                item <= 7'd0;
                if (group == G_ADDR_R)
                  state <= S_LINE_END;
                else
                  group <= group + 2'd1;
              end
            end
          end
        end

        S_LINE_END:
          state <= S_RELEASE;

        // PATTERN TEST
        S_PAT_WRITE: begin
          bus_valid <= 1'b1;
          bus_write <= 1'b1;
          bus_lanes <= 8'hff;
          bus_addr  <= count;
          bus_wdata <= pattern_of(count, seed);
          if (count == last) begin
            state      <= S_PAT_GAP;
            count      <= first;
            wait_count <= 4'd0;
          end else
            count <= count + 20'd1;
        end

        S_PAT_GAP:
          if (wait_count == 4'd2)
            state <= S_PAT_READ;
          else
            wait_count <= wait_count + 4'd1;

        S_PAT_READ: begin
          bus_valid <= 1'b1;
          bus_write <= 1'b0;
          bus_mark  <= 1'b1;
          bus_addr  <= count;
          if (count == last) begin
            state      <= S_DRAIN;
            wait_count <= 4'd0;
          end else
            count <= count + 20'd1;
        end

        S_DRAIN:
          if (wait_count == DRAIN_LAST[3:0])
            state <= S_RELEASE;
          else
            wait_count <= wait_count + 4'd1;

        // Two idle cycles have passed since the last access, so the
        // scheduler can read at once.
        default: begin
          state       <= S_IDLE;
          engine_hold <= 1'b0;
          bus_own     <= 1'b0;
        end
      endcase
    end

  // RETURN SAMPLING

  always @(posedge clk)
    if (rst_any) begin
      mark_pipe    <= {RETURN_CYCLES{1'b0}};
      sample_valid <= 1'b0;
      mismatch_now <= 1'b0;
    end else begin
      mark_pipe    <= {mark_pipe[RETURN_CYCLES-2:0], bus_valid & bus_mark};
      sample_valid <= mark_pipe[RETURN_CYCLES-1];
      // The case inequality makes an unknown sample count in simulation, as
      // a word taken outside its valid window would on the board.
      mismatch_now <= sample_valid && pattern_mode && (sample_word !== expect_word);
    end

  always @(posedge clk)
    if (mark_pipe[RETURN_CYCLES-1])
      sample_word <= rd_word;

  // ADDRESS DECODE
  // A data line that already failed is left out of every later compare. An
  // address bit is taken from the first copy whose line is good.
  wire [71:0] good      = ~test_fail_dq;
  wire [71:0] sample_xor = sample_word ^ expect_word;
  reg  [19:0] decoded;
  reg         decodable;
  reg  [7:0]  lane_bad;
  integer     b;

  always @* begin
    decodable = 1'b1;
    for (b = 0; b < 20; b = b + 1) begin
      decoded[b] = good[b] ? sample_word[b] : good[40 + b] ? sample_word[40 + b] : ~sample_word[20 + b];
      if (!good[b] && !good[40 + b] && !good[20 + b])
        decodable = 1'b0;
    end
    for (b = 0; b < 8; b = b + 1)
      lane_bad[b] = |(sample_xor[9 * b +: 9] & good[9 * b +: 9]);
  end

  wire tag_consistent = ((sample_word ^ tag_of(decoded)) & good) == 72'd0;

  // RESULTS
  integer j;

  always @(posedge clk)
    if (rst_dev) begin
      test_line_done    <= 1'b0;
      test_pattern_done <= 1'b0;
      test_fail_dq      <= 72'd0;
      test_fail_addr    <= 20'd0;
      test_fail_control <= 11'd0;
      test_mismatch     <= 32'd0;
    end else if (engine_start) begin
      test_line_done    <= 1'b0;
      test_pattern_done <= 1'b0;
      if (test_pattern)
        test_mismatch <= 32'd0;
      else begin
        test_fail_dq      <= 72'd0;
        test_fail_addr    <= 20'd0;
        test_fail_control <= 11'd0;
      end
    end else begin
      if (sample_valid && !pattern_mode)
        case (kind)
          K_DQ:    test_fail_dq <= test_fail_dq | sample_xor;
          K_LANE:  test_fail_control[7:0] <= test_fail_control[7:0] | lane_bad;
          K_ADDR:  if (decodable && tag_consistent)
                     test_fail_addr <= test_fail_addr | (decoded ^ expect_addr);
          default: ;
        endcase

      if (mismatch_now && test_mismatch != 32'hffffffff)
        test_mismatch <= test_mismatch + 32'd1;

      // A lane whose nine lines all fail is put down to its byte write line,
      // and a bus on which every line fails to a control line, because one
      // broken line is far likelier than nine or 72.
      if (state == S_LINE_END) begin
        if (&test_fail_dq)
          test_fail_control[10:8] <= 3'b111;
        else
          for (j = 0; j < 8; j = j + 1)
            if (&test_fail_dq[9 * j +: 9]) begin
              test_fail_control[j]  <= 1'b1;
              test_fail_dq[9 * j +: 9] <= 9'd0;
            end
        test_line_done <= 1'b1;
      end

      if (state == S_DRAIN && wait_count == DRAIN_LAST[3:0])
        test_pattern_done <= 1'b1;
      if (state == S_QUIESCE && sched_idle && wait_count >= 4'd3 && pattern_mode && first > last)
        test_pattern_done <= 1'b1;
    end

endmodule
