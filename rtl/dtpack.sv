module dtpack import dtpack_pkg::*; #(
  parameter int NUM_ENGINES = 3
) (
  input  logic clk,
  input  logic axil_clk,
  input  logic rst_n,
  input  logic axil_rst_n,
  output logic host_req_valid,
  input  logic host_req_ready,
  output logic [47:0] host_req_addr,
  output logic [2:0] host_req_tag,
  input  logic host_rsp_valid,
  output logic host_rsp_ready,
  input  logic [511:0] host_rsp_data,
  input  logic [2:0] host_rsp_tag,
  output logic m_axis_tvalid,
  input  logic m_axis_tready,
  output logic [511:0] m_axis_tdata,
  output logic [63:0] m_axis_tkeep,
  output logic m_axis_tlast,
  output logic [2:0] m_axis_tid,
  output logic [15:0] m_axis_tuser,
  input  logic desc_valid,
  output logic desc_ready,
  input  logic [127:0] desc_data,
  output logic cpl_valid,
  input  logic cpl_ready,
  output logic [31:0] cpl_data,
  input  logic s_axil_awvalid,
  output logic s_axil_awready,
  input  logic [15:0] s_axil_awaddr,
  input  logic s_axil_wvalid,
  output logic s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0] s_axil_wstrb,
  output logic s_axil_bvalid,
  input  logic s_axil_bready,
  output logic [1:0] s_axil_bresp,
  input  logic s_axil_arvalid,
  output logic s_axil_arready,
  input  logic [15:0] s_axil_araddr,
  output logic s_axil_rvalid,
  input  logic s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0] s_axil_rresp,
  input  logic scan_en,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out
);

  // engines 0 to WEST-1 lie west of the spine, the rest east of it
  localparam int WEST = (NUM_ENGINES + 1) / 2;
  localparam int DISPATCH_W = 108;
  localparam int COPY_W = 76;
  localparam int RESPONSE_W = 515;
  localparam int CHAIN_W = 539;

  logic rst;

  // crossing between axil_port and the clk side
  logic request_toggle;
  logic request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic [3:0] request_strobe;
  logic axil_reset;
  logic response_toggle;
  logic response_error;
  logic [31:0] response_data;
  logic core_idle;

  // control column
  logic enable;
  logic [7:0] busy;
  logic [8:0] desc_level;
  logic [8:0] cpl_level;
  logic [31:0] done_count;
  logic store_valid;
  logic store_write;
  logic [9:0] store_word;
  logic [63:0] store_wdata;
  logic [63:0] store_rdata;
  logic clear_valid;
  logic [9:0] clear_word;
  logic head_valid;
  logic [127:0] head_data;
  logic head_pop;
  logic dispatch_completion_valid;
  logic [31:0] dispatch_completion;
  logic dispatch_completion_accept;
  logic completion_space;
  logic disp_valid;
  logic [2:0] disp_engine;
  logic [47:0] disp_base;
  logic [31:0] disp_count;
  logic [9:0] disp_prog_addr;
  logic [7:0] disp_prog_last;
  logic [15:0] disp_msg_id;
  logic disp_copy;
  logic copy_valid;
  logic [2:0] copy_engine;
  logic [7:0] copy_index;
  logic [63:0] copy_data;
  logic copy_last;

  // spine
  logic rsp_valid;
  logic [2:0] rsp_tag;
  logic [511:0] rsp_data;
  logic [NUM_ENGINES-1:0] credit_source;
  logic [NUM_ENGINES-1:0] grant_source;
  logic west_valid;
  logic [CHAIN_W-1:0] west_flit;
  logic east_valid;
  logic [CHAIN_W-1:0] east_flit;
  logic flit_completion_valid;
  logic [31:0] flit_completion;

  // engine columns
  logic [NUM_ENGINES:0] dispatch_valid;
  logic [DISPATCH_W-1:0] dispatch_word [NUM_ENGINES+1];
  logic [NUM_ENGINES:0] copy_bus_valid;
  logic [COPY_W-1:0] copy_word [NUM_ENGINES+1];
  logic [NUM_ENGINES-1:0] response_valid;
  logic [RESPONSE_W-1:0] response_word [NUM_ENGINES];
  logic [NUM_ENGINES-1:0] merge_valid;
  logic [CHAIN_W-1:0] merge_word [NUM_ENGINES];
  logic [NUM_ENGINES-1:0] engine_slot_free;
  logic [NUM_ENGINES-1:0] engine_copy_req;
  logic [NUM_ENGINES-1:0] engine_req_valid;
  logic [NUM_ENGINES-1:0][LINE_W-1:0] engine_req_line;
  logic [NUM_ENGINES-1:0] engine_credit;
  logic [NUM_ENGINES-1:0] engine_flit_ready;
  logic [NUM_ENGINES-1:0] engine_grant;
  logic [NUM_ENGINES-1:0] engine_busy;

  logic scan_unused;

  // core reset, registered once at the west edge
  always_ff @(posedge clk) begin
    rst <= !rst_n;
  end

  assign scan_out = '0;
  assign scan_unused = ^scan_in;

  axil_port u_axil_port (
    .axil_clk(axil_clk),
    .axil_rst_n(axil_rst_n),
    .core_rst_n(rst_n),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .request_strobe(request_strobe),
    .axil_reset(axil_reset),
    .response_toggle(response_toggle),
    .response_error(response_error),
    .response_data(response_data),
    .core_idle(core_idle)
  );

  csr #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_csr (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .request_strobe(request_strobe),
    .axil_reset(axil_reset),
    .response_toggle(response_toggle),
    .response_error(response_error),
    .response_data(response_data),
    .idle(core_idle),
    .store_valid(store_valid),
    .store_write(store_write),
    .store_word(store_word),
    .store_wdata(store_wdata),
    .store_rdata(store_rdata),
    .enable(enable),
    .busy(busy),
    .desc_level(desc_level),
    .cpl_level(cpl_level),
    .done_count(done_count)
  );

  ucode_store #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_ucode_store (
    .clk(clk),
    .rst(rst),
    .store_valid(store_valid),
    .store_write(store_write),
    .store_word(store_word),
    .store_wdata(store_wdata),
    .store_rdata(store_rdata),
    .table_valid(disp_valid),
    .table_engine(disp_engine),
    .table_address(disp_prog_addr),
    .table_last(disp_prog_last),
    .copy_req(engine_copy_req),
    .clear_valid(clear_valid),
    .clear_word(clear_word),
    .copy_valid(copy_valid),
    .copy_engine(copy_engine),
    .copy_index(copy_index),
    .copy_data(copy_data),
    .copy_last(copy_last)
  );

  desc_queue u_desc_queue (
    .clk(clk),
    .rst(rst),
    .rst_n(rst_n),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .head_valid(head_valid),
    .head_data(head_data),
    .pop(head_pop),
    .level(desc_level)
  );

  dispatch #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_dispatch (
    .clk(clk),
    .rst(rst),
    .enable(enable),
    .head_valid(head_valid),
    .head_data(head_data),
    .pop(head_pop),
    .slot_free(engine_slot_free),
    .engine_busy(engine_busy),
    .clear_valid(clear_valid),
    .clear_word(clear_word),
    .completion_valid(dispatch_completion_valid),
    .completion_data(dispatch_completion),
    .completion_accept(dispatch_completion_accept),
    .completion_space(completion_space),
    .disp_valid(disp_valid),
    .disp_engine(disp_engine),
    .disp_base(disp_base),
    .disp_count(disp_count),
    .disp_prog_addr(disp_prog_addr),
    .disp_prog_last(disp_prog_last),
    .disp_msg_id(disp_msg_id),
    .disp_copy(disp_copy),
    .busy(busy)
  );

  cpl_queue u_cpl_queue (
    .clk(clk),
    .rst(rst),
    .rst_n(rst_n),
    .flit_valid(flit_completion_valid),
    .flit_completion(flit_completion),
    .dispatch_valid(dispatch_completion_valid),
    .dispatch_completion(dispatch_completion),
    .dispatch_accept(dispatch_completion_accept),
    .space(completion_space),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_data(cpl_data),
    .level(cpl_level),
    .done_count(done_count)
  );

  host_port #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_host_port (
    .clk(clk),
    .rst(rst),
    .rst_n(rst_n),
    .req_valid(engine_req_valid),
    .req_line(engine_req_line),
    .req_credit(credit_source),
    .host_req_valid(host_req_valid),
    .host_req_ready(host_req_ready),
    .host_req_addr(host_req_addr),
    .host_req_tag(host_req_tag),
    .host_rsp_valid(host_rsp_valid),
    .host_rsp_ready(host_rsp_ready),
    .host_rsp_data(host_rsp_data),
    .host_rsp_tag(host_rsp_tag),
    .rsp_valid(rsp_valid),
    .rsp_tag(rsp_tag),
    .rsp_data(rsp_data)
  );

  flit_port #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_flit_port (
    .clk(clk),
    .rst(rst),
    .rst_n(rst_n),
    .flit_ready(engine_flit_ready),
    .flit_grant(grant_source),
    .west_valid(west_valid),
    .west_flit(west_flit),
    .east_valid(east_valid),
    .east_flit(east_flit),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tid(m_axis_tid),
    .m_axis_tuser(m_axis_tuser),
    .completion_space(completion_space),
    .completion_valid(flit_completion_valid),
    .completion_data(flit_completion)
  );

  // dispatch and copy buses run east from the control column
  assign dispatch_valid[0] = disp_valid;
  assign dispatch_word[0] = {disp_copy, disp_msg_id, disp_prog_last, disp_count, disp_base, disp_engine};
  assign copy_bus_valid[0] = copy_valid;
  assign copy_word[0] = {copy_last, copy_data, copy_index, copy_engine};

  // merge chains end at the spine from both sides
  assign west_valid = merge_valid[WEST-1];
  assign west_flit = merge_word[WEST-1];
  assign east_valid = merge_valid[WEST];
  assign east_flit = merge_word[WEST];

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_column
    logic column_response_valid;
    logic [RESPONSE_W-1:0] column_response;
    logic upstream_valid;
    logic [CHAIN_W-1:0] upstream_flit;
    logic flit_valid;
    logic [511:0] flit_data;
    logic [6:0] flit_bytes;
    logic flit_last;
    logic [15:0] flit_msg_id;
    logic [DISPATCH_W-1:0] column_dispatch;
    logic [COPY_W-1:0] column_copy;

    bus_stage #(
      .WIDTH(DISPATCH_W)
    ) u_dispatch_stage (
      .clk(clk),
      .rst(rst),
      .in_valid(dispatch_valid[e]),
      .in_data(dispatch_word[e]),
      .out_valid(dispatch_valid[e+1]),
      .out_data(dispatch_word[e+1])
    );

    bus_stage #(
      .WIDTH(COPY_W)
    ) u_copy_stage (
      .clk(clk),
      .rst(rst),
      .in_valid(copy_bus_valid[e]),
      .in_data(copy_word[e]),
      .out_valid(copy_bus_valid[e+1]),
      .out_data(copy_word[e+1])
    );

    // responses run outward from the spine
    if (e == WEST - 1 || e == WEST) begin : g_response_spine
      assign column_response_valid = rsp_valid;
      assign column_response = {rsp_tag, rsp_data};
    end else if (e < WEST) begin : g_response_west
      assign column_response_valid = response_valid[e+1];
      assign column_response = response_word[e+1];
    end else begin : g_response_east
      assign column_response_valid = response_valid[e-1];
      assign column_response = response_word[e-1];
    end

    bus_stage #(
      .WIDTH(RESPONSE_W)
    ) u_response_stage (
      .clk(clk),
      .rst(rst),
      .in_valid(column_response_valid),
      .in_data(column_response),
      .out_valid(response_valid[e]),
      .out_data(response_word[e])
    );

    // flits merge inward towards the spine
    if (e == 0 || e == NUM_ENGINES - 1) begin : g_chain_end
      assign upstream_valid = 1'b0;
      assign upstream_flit = '0;
    end else if (e < WEST) begin : g_chain_west
      assign upstream_valid = merge_valid[e-1];
      assign upstream_flit = merge_word[e-1];
    end else begin : g_chain_east
      assign upstream_valid = merge_valid[e+1];
      assign upstream_flit = merge_word[e+1];
    end

    merge_stage #(
      .WIDTH(CHAIN_W)
    ) u_merge_stage (
      .clk(clk),
      .rst(rst),
      .upstream_valid(upstream_valid),
      .upstream_data(upstream_flit),
      .local_valid(flit_valid),
      .local_data({3'(e), flit_msg_id, flit_last, flit_bytes, flit_data}),
      .out_valid(merge_valid[e]),
      .out_data(merge_word[e])
    );

    // grant and credit pulses, registered again at the column
    pulse_stage #(
      .WIDTH(2)
    ) u_pulse_stage (
      .clk(clk),
      .rst(rst),
      .in_pulse({grant_source[e], credit_source[e]}),
      .out_pulse({engine_grant[e], engine_credit[e]})
    );

    assign column_dispatch = dispatch_word[e+1];
    assign column_copy = copy_word[e+1];

    engine #(
      .INDEX(e)
    ) u_engine (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .disp_valid(dispatch_valid[e+1]),
      .disp_engine(column_dispatch[2:0]),
      .disp_base(column_dispatch[50:3]),
      .disp_count(column_dispatch[82:51]),
      .disp_prog_last(column_dispatch[90:83]),
      .disp_msg_id(column_dispatch[106:91]),
      .disp_copy(column_dispatch[107]),
      .slot_free(engine_slot_free[e]),
      .copy_req(engine_copy_req[e]),
      .copy_valid(copy_bus_valid[e+1]),
      .copy_engine(column_copy[2:0]),
      .copy_index(column_copy[10:3]),
      .copy_data(column_copy[74:11]),
      .copy_last(column_copy[75]),
      .req_valid(engine_req_valid[e]),
      .req_line(engine_req_line[e]),
      .req_credit(engine_credit[e]),
      .rsp_valid(response_valid[e]),
      .rsp_tag(response_word[e][514:512]),
      .rsp_data(response_word[e][511:0]),
      .flit_ready(engine_flit_ready[e]),
      .flit_grant(engine_grant[e]),
      .flit_valid(flit_valid),
      .flit_data(flit_data),
      .flit_bytes(flit_bytes),
      .flit_last(flit_last),
      .flit_msg_id(flit_msg_id),
      .busy(engine_busy[e])
    );
  end

endmodule
