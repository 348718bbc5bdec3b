module sequencer
  import dtpack_pkg::*;
#(
  parameter int FIFO_DEPTH = 8
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  // staging register
  input  logic              disp_hit,
  input  logic [ADDR_W-1:0] disp_base,
  input  logic [31:0]       disp_count,
  input  logic [15:0]       disp_msg_id,
  input  logic              disp_copy,
  output logic              slot_free,
  output logic              staged,
  // program copy
  output logic              copy_req,
  input  logic              copy_hit,
  input  logic [7:0]        copy_index,
  input  logic [63:0]       copy_data,
  input  logic              copy_last,
  // message start
  input  logic              message_space,
  output logic              message_start,
  output logic [15:0]       message_id,
  // blocks towards the coalescer
  output logic              block_valid,
  output logic [ADDR_W-1:0] block_address,
  output logic [3:0]        block_length,
  output logic              block_cross,
  output logic              block_end,
  output logic              block_marker,
  input  logic              block_pop
);

  localparam int RESERVE_W = $clog2(FIFO_DEPTH + 1);

  // staging register
  logic [ADDR_W-1:0] staged_base;
  logic [31:0]       staged_count;
  logic              staged_one;
  logic [15:0]       staged_msg_id;
  logic              staged_copy;
  logic              running;
  logic              start;
  logic              can_start;
  logic              copy_write;
  logic [7:0]        copy_write_index;
  logic [63:0]       copy_write_data;
  logic              copy_write_last;

  assign can_start = staged & ~staged_copy & message_space;

  always_ff @(posedge clk) begin
    if (rst) begin
      staged <= 1'b0;
      staged_copy <= 1'b0;
    end else if (disp_hit) begin
      staged <= 1'b1;
      staged_copy <= disp_copy;
    end else begin
      if (start) begin
        staged <= 1'b0;
      end
      if (copy_write && copy_write_last) begin
        staged_copy <= 1'b0;
      end
    end
  end

  logic staging_clk;

  clock_gate u_staging_gate (
    .clk(clk),
    .enable(disp_hit),
    .test_enable(scan_en),
    .gated_clk(staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staged_base <= disp_base;
    staged_count <= disp_count;
    staged_one <= disp_count == 32'd1;
    staged_msg_id <= disp_msg_id;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_free <= 1'b0;
    end else begin
      slot_free <= start;
    end
  end

  assign message_start = start;
  assign message_id = staged_msg_id;

  // program copy, words registered before the cache write
  logic copy_take;

  assign copy_take = copy_hit & copy_req;

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_req <= 1'b0;
      copy_write <= 1'b0;
    end else begin
      copy_req <= staged & staged_copy & ~running & ~(copy_take & copy_last) & ~(copy_write & copy_write_last);
      copy_write <= copy_take;
    end
  end

  logic copy_clk;

  clock_gate u_copy_gate (
    .clk(clk),
    .enable(copy_take),
    .test_enable(scan_en),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_write_index <= copy_index;
    copy_write_data <= copy_data;
    copy_write_last <= copy_last;
  end

  // levels that the cached program touches, as a thermometer
  logic [LEVELS-1:0] word_levels;
  logic [LEVELS-1:0] word_depth;
  logic [LEVELS-1:0] program_depth;

  always_comb begin
    word_levels = copy_write_data[CLOSE_HI:CLOSE_LO];
    if (copy_write_data[KIND_HI:KIND_LO] != KIND_NONE) begin
      word_levels[copy_write_data[LEVEL_HI:LEVEL_LO]] = 1'b1;
    end
    for (int i = 0; i < LEVELS; i++) begin
      word_depth[i] = |(word_levels >> i);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      program_depth <= '1;
    end else if (copy_write) begin
      if (copy_write_index == 8'd0) begin
        program_depth <= word_depth;
      end else begin
        program_depth <= program_depth | word_depth;
      end
    end
  end

  // level clocks run only while a level can change
  logic [LEVELS-1:0] level_enable;

  always_comb begin
    level_enable = {LEVELS{running}} & program_depth;
    level_enable[0] = running | can_start;
  end

  // cache and loop
  logic              stop;
  logic              execute;
  logic              cache_ce;
  logic [7:0]        cache_address;
  logic [7:0]        word_address;
  logic [63:0]       word;
  logic [7:0]        loop_next;
  logic              loop_finish;
  logic              finish;
  logic [ADDR_W-1:0] block_base;

  assign execute = running & ~stop;
  assign finish = execute & loop_finish;
  assign start = can_start & (~running | finish);

  // copy and start come from registers ahead of the loop's own select
  always_comb begin
    if (copy_write) begin
      cache_address = copy_write_index;
    end else if (!running) begin
      cache_address = 8'd0;
    end else if (stop) begin
      cache_address = word_address;
    end else begin
      cache_address = loop_next;
    end
  end

  assign cache_ce = copy_write | running | can_start;

  sram_256x64 u_cache (
    .clk(clk),
    .ce(cache_ce),
    .we(copy_write),
    .addr(cache_address),
    .wdata(copy_write_data),
    .rdata(word)
  );

  always_ff @(posedge clk) begin
    word_address <= cache_address;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
    end else begin
      running <= start | (running & ~finish);
    end
  end

  loop_stack u_loop_stack (
    .clk(clk),
    .scan_en(scan_en),
    .level_enable(level_enable),
    .word(word),
    .execute(execute),
    .start(start),
    .start_base(staged_base),
    .start_count(staged_count),
    .start_one(staged_one),
    .loop_next(loop_next),
    .loop_finish(loop_finish),
    .block_base(block_base)
  );

  // block register
  logic              slot_reserved;
  logic              stage_valid;
  logic              stage_marker;
  logic              stage_end;
  logic [ADDR_W-1:0] stage_base;
  logic [23:0]       stage_disp;
  logic [3:0]        stage_length;
  logic              word_block;

  assign word_block = word[KIND_HI:KIND_LO] == KIND_BLOCK;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_reserved <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      slot_reserved <= execute;
      stage_valid <= execute & (word_block | loop_finish);
    end
  end

  logic stage_clk;

  clock_gate u_stage_gate (
    .clk(clk),
    .enable(execute),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_marker <= ~word_block;
    stage_end <= loop_finish;
    stage_base <= block_base;
    stage_disp <= word[DISP_HI:DISP_LO];
    stage_length <= word[LEN_HI:LEN_LO];
  end

  // displacement add, outside the loop
  assign block_address = stage_base + {{(ADDR_W - 24){stage_disp[23]}}, stage_disp};
  assign block_cross = ({1'b0, block_address[5:0]} + {3'b000, stage_length}) > 7'd63;
  assign block_valid = stage_valid;
  assign block_length = stage_length;
  assign block_end = stage_end;
  assign block_marker = stage_marker;

  // every executed word reserves a fifo entry until the block register shows
  // that it emitted nothing, which lets the stop come from a register
  // without looking at the cache's read data
  logic [RESERVE_W-1:0] reserved;
  logic [RESERVE_W-1:0] reserved_next;
  logic                 reserve_unused;

  assign reserve_unused = slot_reserved & ~stage_valid;

  assign reserved_next = reserved
                       + RESERVE_W'(execute)
                       - RESERVE_W'(reserve_unused)
                       - RESERVE_W'(block_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= '0;
      stop <= 1'b0;
    end else begin
      reserved <= reserved_next;
      stop <= reserved_next >= RESERVE_W'(FIFO_DEPTH);
    end
  end

endmodule
