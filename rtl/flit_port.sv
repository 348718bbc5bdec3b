module flit_port import dtpack_pkg::*; #(
  parameter int NUM_ENGINES = 6
) (
  input  logic clk,
  input  logic rst,
  input  logic rst_n,
  input  logic [NUM_ENGINES-1:0] flit_ready,
  output logic [NUM_ENGINES-1:0] flit_grant,
  input  logic west_valid,
  input  logic [538:0] west_flit,
  input  logic east_valid,
  input  logic [538:0] east_flit,
  output logic m_axis_tvalid,
  input  logic m_axis_tready,
  output logic [511:0] m_axis_tdata,
  output logic [63:0] m_axis_tkeep,
  output logic m_axis_tlast,
  output logic [2:0] m_axis_tid,
  output logic [15:0] m_axis_tuser,
  input  logic completion_space,
  output logic completion_valid,
  output logic [31:0] completion_data
);

  // A grant comes back as a flit at the spine after the grant registers at
  // the source and the column, the flit register in the engine and one merge
  // stage per column crossed. Grants to nearer columns are held back so that
  // every flit arrives ARRIVAL cycles after its grant, and one grant a cycle
  // then never meets another flit in a chain or at the spine.
  localparam int WEST = (NUM_ENGINES + 1) / 2;
  localparam int ARRIVAL = 3 + WEST;
  localparam int CHAIN_W = 539;
  localparam int OUT_W = 596;

  // grants out, flits in flight and queued, cover the ARRIVAL + 2 cycles from
  // a grant to its pop, so that the port carries one flit a cycle
  localparam int FIFO_LOG2 = (ARRIVAL + 2 > FLIT_FIFO_DEPTH) ? 4 : 3;
  localparam int FIFO_DEPTH = 1 << FIFO_LOG2;

  logic [NUM_ENGINES-1:0] ready_seen;
  logic [7:0] pending [NUM_ENGINES];
  logic [FIFO_LOG2:0] outstanding;
  logic [NUM_ENGINES-1:0] eligible;
  logic grant_any;
  logic [2:0] grant_choice;
  logic [NUM_ENGINES-1:0] grant_now;
  logic [2:0] previous;

  logic arrive;
  logic [CHAIN_W-1:0] arrive_flit;
  logic [CHAIN_W-1:0] head;
  logic [FIFO_LOG2:0] fifo_count;
  logic head_valid;
  logic [511:0] head_data;
  logic [6:0] head_bytes;
  logic head_last;
  logic [15:0] head_msg_id;
  logic [2:0] head_engine;
  logic [63:0] head_keep;
  logic marker;

  logic [1:0] out_used;
  logic [OUT_W-1:0] out_word;
  logic [OUT_W-1:0] port_word;
  logic taken;
  logic [OUT_W-1:0] taken_word;
  logic accept_last;
  logic take_marker;
  logic send_flit;
  logic fifo_pop;
  logic [31:0] flit_completion;
  logic [31:0] marker_completion;
  logic taken_unused;

  // flit_ready pulses, counted per engine
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_seen <= '0;
    end else begin
      ready_seen <= flit_ready;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (rst) begin
        pending[e] <= '0;
      end else begin
        pending[e] <= pending[e] + 8'(ready_seen[e]) - 8'(grant_now[e]);
      end
    end
  end

  // one grant per cycle while the queue has room for it
  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      eligible[e] = pending[e] != 0 && outstanding < (FIFO_LOG2 + 1)'(FIFO_DEPTH);
    end
  end

  round_robin #(
    .COUNT(NUM_ENGINES)
  ) u_arbiter (
    .request(eligible),
    .last(previous),
    .any(grant_any),
    .choice(grant_choice),
    .grant(grant_now)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      previous <= 3'(NUM_ENGINES - 1);
      outstanding <= '0;
    end else begin
      if (grant_any) begin
        previous <= grant_choice;
      end
      outstanding <= outstanding + (FIFO_LOG2 + 1)'(grant_any) - (FIFO_LOG2 + 1)'(fifo_pop);
    end
  end

  // grant delay lines, one cycle per column nearer the spine than the
  // farthest west column
  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_grant
    localparam int DELAY = (e < WEST) ? e : 2 * WEST - 1 - e;

    logic [DELAY:0] line;

    assign line[0] = grant_now[e];

    if (DELAY > 0) begin : g_delay
      always_ff @(posedge clk) begin
        if (rst) begin
          line[DELAY:1] <= '0;
        end else begin
          line[DELAY:1] <= line[DELAY-1:0];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        flit_grant[e] <= 1'b0;
      end else begin
        flit_grant[e] <= line[DELAY];
      end
    end
  end

  // arrivals from the two merge chains, never in the same cycle
  assign arrive = west_valid || east_valid;
  assign arrive_flit = west_valid ? west_flit : east_flit;

  flop_fifo #(
    .WIDTH(CHAIN_W),
    .DEPTH_LOG2(FIFO_LOG2)
  ) u_fifo (
    .clk(clk),
    .rst(rst),
    .push(arrive),
    .push_data(arrive_flit),
    .pop(fifo_pop),
    .head(head),
    .count(fifo_count)
  );

  assign head_valid = fifo_count != 0;
  assign head_data = head[511:0];
  assign head_bytes = head[518:512];
  assign head_last = head[519];
  assign head_msg_id = head[535:520];
  assign head_engine = head[538:536];
  assign marker = head_bytes == 0;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      head_keep[i] = 7'(i) < head_bytes;
    end
  end

  // a last flit or an empty marker moves on only while the completion
  // queue has room for every completion already on its way
  assign accept_last = taken && taken_word[576];
  assign take_marker = head_valid && marker && completion_space && !accept_last;
  assign send_flit = head_valid && !marker && out_used < 2'd2
                     && (!head_last || completion_space);
  assign fifo_pop = take_marker || send_flit;

  assign out_word = {head_msg_id, head_engine, head_last, head_keep, head_data};

  skid_buffer #(
    .WIDTH(OUT_W),
    .DEPTH_LOG2(1),
    .CLEARED(OUT_W - 512)
  ) u_output (
    .clk(clk),
    .rst(rst),
    .rst_n(rst_n),
    .push(send_flit),
    .push_data(out_word),
    .used(out_used),
    .out_valid(m_axis_tvalid),
    .out_data(port_word),
    .out_ready(m_axis_tready),
    .taken(taken),
    .taken_data(taken_word)
  );

  assign m_axis_tdata = port_word[511:0];
  assign m_axis_tkeep = port_word[575:512];
  assign m_axis_tlast = port_word[576];
  assign m_axis_tid = port_word[579:577];
  assign m_axis_tuser = port_word[595:580];

  // completions, one per cycle
  always_comb begin
    flit_completion = '0;
    flit_completion[CPL_MSG_ID_HI:CPL_MSG_ID_LO] = taken_word[595:580];
    flit_completion[CPL_ENGINE_HI:CPL_ENGINE_LO] = taken_word[579:577];
    marker_completion = '0;
    marker_completion[CPL_MSG_ID_HI:CPL_MSG_ID_LO] = head_msg_id;
    marker_completion[CPL_ENGINE_HI:CPL_ENGINE_LO] = head_engine;
    marker_completion[CPL_NO_DATA] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      completion_valid <= 1'b0;
    end else begin
      completion_valid <= accept_last || take_marker;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_last) begin
      completion_data <= flit_completion;
    end else if (take_marker) begin
      completion_data <= marker_completion;
    end
  end

  assign taken_unused = ^taken_word[575:0];

  // off from the first edge of a reset on, power-up included
  assert property (@(posedge clk) disable iff (rst) !(west_valid && east_valid));

endmodule
