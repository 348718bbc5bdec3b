`timescale 1ns/1ps

module xcheck_tb;

  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 128;

  // clocks, axil_clk rising at every second clk edge

  logic clk = 1'b0;
  logic axil_clk = 1'b0;

  always begin
    #0.454;
    clk = 1'b1;
    axil_clk = ~axil_clk;
    #0.455;
    clk = 1'b0;
  end

  // design ports, idle

  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;
  logic host_req_valid;
  logic host_req_ready = 1'b0;
  logic [47:0] host_req_addr;
  logic [2:0] host_req_tag;
  logic host_rsp_valid = 1'b0;
  logic host_rsp_ready;
  logic [511:0] host_rsp_data = '0;
  logic [2:0] host_rsp_tag = '0;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic [511:0] m_axis_tdata;
  logic [63:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic [2:0] m_axis_tid;
  logic [15:0] m_axis_tuser;
  logic desc_valid = 1'b0;
  logic desc_ready;
  logic [127:0] desc_data = '0;
  logic cpl_valid;
  logic cpl_ready = 1'b0;
  logic [31:0] cpl_data;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [15:0] s_axil_awaddr = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [15:0] s_axil_araddr = '0;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  dtpack dut (.*);

  // checks

  int cycle = 0;
  int failures = 0;
  bit reported[string];

  function automatic void expect_known(string name, bit unknown, string value);
    if (!unknown) begin
      return;
    end
    failures++;
    if (!reported.exists(name)) begin
      reported[name] = 1'b1;
      $error("xcheck: %s is %s at %.3f ns, clk cycle %0d after reset", name, value, $realtime, cycle);
    end
  endfunction

  // data may be unknown only while its valid is low
  function automatic void expect_known_when(string name, logic valid, bit unknown, string value);
    expect_known({name, " (valid high)"}, valid === 1'b1 && unknown, value);
  endfunction

  function automatic void check_outputs();
    expect_known("host_req_valid", $isunknown(host_req_valid), $sformatf("%b", host_req_valid));
    expect_known("host_rsp_ready", $isunknown(host_rsp_ready), $sformatf("%b", host_rsp_ready));
    expect_known("m_axis_tvalid", $isunknown(m_axis_tvalid), $sformatf("%b", m_axis_tvalid));
    expect_known("m_axis_tkeep", $isunknown(m_axis_tkeep), $sformatf("%h", m_axis_tkeep));
    expect_known("m_axis_tlast", $isunknown(m_axis_tlast), $sformatf("%b", m_axis_tlast));
    expect_known("m_axis_tid", $isunknown(m_axis_tid), $sformatf("%b", m_axis_tid));
    expect_known("m_axis_tuser", $isunknown(m_axis_tuser), $sformatf("%h", m_axis_tuser));
    expect_known("desc_ready", $isunknown(desc_ready), $sformatf("%b", desc_ready));
    expect_known("cpl_valid", $isunknown(cpl_valid), $sformatf("%b", cpl_valid));
    expect_known("s_axil_awready", $isunknown(s_axil_awready), $sformatf("%b", s_axil_awready));
    expect_known("s_axil_wready", $isunknown(s_axil_wready), $sformatf("%b", s_axil_wready));
    expect_known("s_axil_bvalid", $isunknown(s_axil_bvalid), $sformatf("%b", s_axil_bvalid));
    expect_known("s_axil_bresp", $isunknown(s_axil_bresp), $sformatf("%b", s_axil_bresp));
    expect_known("s_axil_arready", $isunknown(s_axil_arready), $sformatf("%b", s_axil_arready));
    expect_known("s_axil_rvalid", $isunknown(s_axil_rvalid), $sformatf("%b", s_axil_rvalid));
    expect_known("s_axil_rresp", $isunknown(s_axil_rresp), $sformatf("%b", s_axil_rresp));
    expect_known("scan_out", $isunknown(scan_out), $sformatf("%h", scan_out));

    expect_known_when("host_req_addr", host_req_valid, $isunknown(host_req_addr), $sformatf("%h", host_req_addr));
    expect_known_when("host_req_tag", host_req_valid, $isunknown(host_req_tag), $sformatf("%b", host_req_tag));
    expect_known_when("m_axis_tdata", m_axis_tvalid, $isunknown(m_axis_tdata), $sformatf("%h", m_axis_tdata));
    expect_known_when("cpl_data", cpl_valid, $isunknown(cpl_data), $sformatf("%h", cpl_data));
    expect_known_when("s_axil_rdata", s_axil_rvalid, $isunknown(s_axil_rdata), $sformatf("%h", s_axil_rdata));
  endfunction

  // both resets held, then released between edges

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;

    // outputs are sampled between edges, once they have settled. The ready
    // inputs stay low at first, so that a valid register without reset
    // holds its X instead of loading a known value.
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      cycle++;
      check_outputs();
    end

    host_req_ready = 1'b1;
    m_axis_tready = 1'b1;
    cpl_ready = 1'b1;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      cycle++;
      check_outputs();
    end

    if (failures == 0) begin
      $display("XCHECK PASS: no control output X or Z in %0d clk cycles after reset", cycle);
    end else begin
      $error("XCHECK FAIL: %0d unknown samples on %0d outputs in %0d clk cycles after reset",
             failures, reported.num(), cycle);
    end
    $finish;
  end

endmodule
