module host_port import dtpack_pkg::*; #(
  parameter int NUM_ENGINES = 6
) (
  input  logic clk,
  input  logic rst,
  input  logic rst_n,
  input  logic [NUM_ENGINES-1:0] req_valid,
  input  logic [NUM_ENGINES-1:0][LINE_W-1:0] req_line,
  output logic [NUM_ENGINES-1:0] req_credit,
  output logic host_req_valid,
  input  logic host_req_ready,
  output logic [47:0] host_req_addr,
  output logic [2:0] host_req_tag,
  input  logic host_rsp_valid,
  output logic host_rsp_ready,
  input  logic [511:0] host_rsp_data,
  input  logic [2:0] host_rsp_tag,
  output logic rsp_valid,
  output logic [2:0] rsp_tag,
  output logic [511:0] rsp_data
);

  localparam int FIFO_LOG2 = 2;
  localparam int REQUEST_W = 3 + LINE_W;

  logic [NUM_ENGINES-1:0] arrived;
  logic [NUM_ENGINES-1:0][LINE_W-1:0] arrived_line;
  logic [NUM_ENGINES-1:0][LINE_W-1:0] head_line;
  logic [FIFO_LOG2:0] fifo_count [NUM_ENGINES];
  logic [NUM_ENGINES-1:0] waiting;
  logic [NUM_ENGINES-1:0] pop;

  logic [1:0] out_used;
  logic send;
  logic [2:0] choice;
  logic [2:0] previous;
  logic [LINE_W-1:0] chosen_line;
  logic [REQUEST_W-1:0] request;
  logic [REQUEST_W-1:0] request_out;
  logic [REQUEST_W-1:0] taken_unused;
  logic taken_flag_unused;

  // request fifo per engine, one credit back per request taken
  always_ff @(posedge clk) begin
    if (rst) begin
      arrived <= '0;
    end else begin
      arrived <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (req_valid[e]) begin
        arrived_line[e] <= req_line[e];
      end
    end
  end

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_engine
    flop_fifo #(
      .WIDTH(LINE_W),
      .DEPTH_LOG2(FIFO_LOG2)
    ) u_fifo (
      .clk(clk),
      .rst(rst),
      .push(arrived[e]),
      .push_data(arrived_line[e]),
      .pop(pop[e]),
      .head(head_line[e]),
      .count(fifo_count[e])
    );

    assign waiting[e] = fifo_count[e] != 0;
  end

  // round robin onto the host request port
  round_robin #(
    .COUNT(NUM_ENGINES)
  ) u_arbiter (
    .request((out_used < 2'd2) ? waiting : '0),
    .last(previous),
    .any(send),
    .choice(choice),
    .grant(pop)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      previous <= 3'(NUM_ENGINES - 1);
    end else if (send) begin
      previous <= choice;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      req_credit <= '0;
    end else begin
      req_credit <= pop;
    end
  end

  always_comb begin
    chosen_line = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      chosen_line = chosen_line | ({LINE_W{pop[e]}} & head_line[e]);
    end
  end

  assign request = {choice, chosen_line};

  skid_buffer #(
    .WIDTH(REQUEST_W),
    .DEPTH_LOG2(1)
  ) u_output (
    .clk(clk),
    .rst(rst),
    .rst_n(rst_n),
    .push(send),
    .push_data(request),
    .used(out_used),
    .out_valid(host_req_valid),
    .out_data(request_out),
    .out_ready(host_req_ready),
    .taken(taken_flag_unused),
    .taken_data(taken_unused)
  );

  assign host_req_tag = request_out[REQUEST_W-1:LINE_W];
  assign host_req_addr = {request_out[LINE_W-1:0], 6'b0};

  // responses, registered at the edge and broadcast to the columns
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_rsp_ready <= 1'b0;
    end else begin
      host_rsp_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= host_rsp_valid && host_rsp_ready && rst_n;
    end
  end

  always_ff @(posedge clk) begin
    if (host_rsp_valid) begin
      rsp_tag <= host_rsp_tag;
      rsp_data <= host_rsp_data;
    end
  end

endmodule
