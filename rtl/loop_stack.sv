module loop_stack
  import dtpack_pkg::*;
(
  input  logic              clk,
  input  logic              scan_en,
  input  logic [LEVELS-1:0] level_enable,
  input  logic [63:0]       word,
  input  logic              execute,
  input  logic              start,
  input  logic [ADDR_W-1:0] start_base,
  input  logic [31:0]       start_count,
  input  logic              start_one,
  output logic [7:0]        loop_next,
  output logic              loop_finish,
  output logic [ADDR_W-1:0] block_base
);

  localparam int STRIDE_W = STRIDE_HI - STRIDE_LO + 1;
  localparam int LOAD_W = COUNT_HI - COUNT_LO + 1;

  logic [LEVELS-1:0]               level_clk;
  logic [LEVELS-1:0][31:0]         count;
  logic [LEVELS-1:0]               count_one;
  logic [LEVELS-1:0][ADDR_W-1:0]   address;
  logic [LEVELS-1:0][STRIDE_W-1:0] stride;
  logic [LEVELS-1:0][7:0]          target;

  // sums and decrements from registers
  logic [LEVELS-1:0][ADDR_W-1:0] address_sum;
  logic [LEVELS-1:0][31:0]       count_less;
  logic [LEVELS-1:0]             count_two;

  always_comb begin
    for (int i = 0; i < LEVELS; i++) begin
      address_sum[i] = address[i] + {{(ADDR_W - STRIDE_W){stride[i][STRIDE_W-1]}}, stride[i]};
      count_less[i] = count[i] - 32'd1;
      count_two[i] = count[i] == 32'd2;
    end
  end

  // word fields
  logic [1:0]        kind;
  logic [2:0]        level;
  logic [7:0]        next;
  logic [LEVELS-1:0] close;

  assign kind = word[KIND_HI:KIND_LO];
  assign level = word[LEVEL_HI:LEVEL_LO];
  assign next = word[NEXT_HI:NEXT_LO];
  assign close = word[CLOSE_HI:CLOSE_LO];

  // exit decision
  logic [LEVELS-1:0] alive;
  logic [LEVELS-1:0] survivor;
  logic              survivor_any;

  assign alive = close & ~count_one;
  assign survivor_any = |alive;

  always_comb begin
    for (int j = 0; j < LEVELS; j++) begin
      survivor[j] = alive[j];
      for (int k = j + 1; k < LEVELS; k++) begin
        survivor[j] = survivor[j] & ~alive[k];
      end
    end
  end

  // selection
  logic [7:0]        target_select;
  logic [ADDR_W-1:0] sum_select;
  logic [LEVELS-1:0] reenter;

  always_comb begin
    target_select = '0;
    sum_select = '0;
    for (int j = 0; j < LEVELS; j++) begin
      target_select = target_select | ({8{survivor[j]}} & target[j]);
      sum_select = sum_select | ({ADDR_W{survivor[j]}} & address_sum[j]);
    end
  end

  always_comb begin
    for (int i = 0; i < LEVELS; i++) begin
      reenter[i] = 1'b0;
      for (int j = 0; j < i; j++) begin
        reenter[i] = reenter[i] | survivor[j];
      end
    end
  end

  // next word goes to the cache address pins, word 0 when level 0 exits
  assign loop_next = target_select | ({8{~survivor_any & ~close[0]}} & next);
  assign loop_finish = close[0] & ~survivor_any;

  // block address before the word's own updates
  logic [LEVELS-1:0] level_hit;

  always_comb begin
    block_base = '0;
    for (int i = 0; i < LEVELS; i++) begin
      level_hit[i] = level == i[2:0];
      block_base = block_base | ({ADDR_W{level_hit[i]}} & address[i]);
    end
  end

  // loads
  logic                count_load;
  logic                stride_load;
  logic [LOAD_W-1:0]   load_count;
  logic                load_one;
  logic [STRIDE_W-1:0] load_stride;
  logic [7:0]          load_target;

  assign count_load = execute & (kind == KIND_COUNT);
  assign stride_load = execute & (kind == KIND_STRIDE);
  assign load_count = word[COUNT_HI:COUNT_LO];
  assign load_one = ~|word[COUNT_HI:COUNT_LO+1];
  assign load_stride = word[STRIDE_HI:STRIDE_LO];
  assign load_target = word[TARGET_HI:TARGET_LO];

  // levels, of which only level 0 needs a full count because a count load
  // carries 27 bits
  for (genvar i = 0; i < LEVELS; i++) begin : g_level
    localparam int COUNT_BITS = (i == 0) ? 32 : LOAD_W;

    logic                  loop_back;
    logic                  reentry;
    logic                  count_write;
    logic                  stride_write;
    logic                  restart;
    logic                  address_load;
    logic [ADDR_W-1:0]     outer_address;
    logic [COUNT_BITS-1:0] count_q;
    logic [COUNT_BITS-1:0] reload_q;
    logic                  count_one_q;
    logic                  reload_one_q;
    logic [ADDR_W-1:0]     address_q;
    logic [STRIDE_W-1:0]   stride_q;
    logic [7:0]            target_q;

    assign loop_back = execute & survivor[i];
    assign reentry = execute & reenter[i];
    assign count_write = count_load & level_hit[i];
    assign stride_write = stride_load & level_hit[i];

    // a count load on level 0 leaves the address alone
    if (i == 0) begin : g_outer
      assign restart = start;
      assign address_load = start;
      assign outer_address = start_base;
    end else begin : g_inner
      assign restart = 1'b0;
      assign address_load = count_write;
      assign outer_address = address[i-1];
    end

    clock_gate u_gate (
      .clk(clk),
      .enable(level_enable[i]),
      .test_enable(scan_en),
      .gated_clk(level_clk[i])
    );

    always_ff @(posedge level_clk[i]) begin
      if (restart) begin
        count_q <= COUNT_BITS'(start_count);
        reload_q <= COUNT_BITS'(start_count);
        count_one_q <= start_one;
        reload_one_q <= start_one;
      end else if (count_write) begin
        count_q <= COUNT_BITS'(load_count);
        reload_q <= COUNT_BITS'(load_count);
        count_one_q <= load_one;
        reload_one_q <= load_one;
      end else if (loop_back) begin
        count_q <= COUNT_BITS'(count_less[i]);
        count_one_q <= count_two[i];
      end else if (reentry) begin
        count_q <= reload_q;
        count_one_q <= reload_one_q;
      end

      if (address_load) begin
        address_q <= outer_address;
      end else if (loop_back || reentry) begin
        address_q <= sum_select;
      end

      if (stride_write) begin
        stride_q <= load_stride;
        target_q <= load_target;
      end
    end

    assign count[i] = 32'(count_q);
    assign count_one[i] = count_one_q;
    assign address[i] = address_q;
    assign stride[i] = stride_q;
    assign target[i] = target_q;
  end

endmodule
