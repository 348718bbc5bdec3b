`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 32;
  localparam int EXTRA_CYCLES = 16;

  // both clocks at 10 ns and in phase, as in mode shift

  logic clk = 1'b0;
  logic axil_clk = 1'b0;

  always begin
    #5;
    clk = 1'b1;
    axil_clk = 1'b1;
    #5;
    clk = 1'b0;
    axil_clk = 1'b0;
  end

  // design ports, functional inputs held and resets released

  logic rst_n = 1'b1;
  logic axil_rst_n = 1'b1;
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
  logic scan_en = 1'b1;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  dtpack dut (.*);

  // chain lengths from the chain report, one hex line per chain

  int lengths [CHAINS];
  int longest = 0;
  int cycles;
  bit pattern [CHAINS][];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int failures = 0;

  initial begin
    string chain_file;
    logic [15:0] lfsr;
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "scan: no +chains=FILE with the chain lengths");
    end
    foreach (lengths[chain]) begin
      lengths[chain] = -1;
    end
    $readmemh(chain_file, lengths);
    foreach (lengths[chain]) begin
      if (lengths[chain] <= 0) begin
        $fatal(1, "scan: no length for chain %0d in %s", chain, chain_file);
      end
      longest = (lengths[chain] > longest) ? lengths[chain] : longest;
    end
    cycles = longest + EXTRA_CYCLES;

    // a different maximal-length sequence on each chain, so that a chain
    // read on the wrong output or one place off does not match
    foreach (pattern[chain]) begin
      lfsr = 16'hACE1 ^ 16'(chain * 997);
      pattern[chain] = new[cycles];
      for (int shift = 0; shift < cycles; shift++) begin
        pattern[chain][shift] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end
  end

  // after a given shift edge, a chain of L flops shows the bit driven L - 1
  // edges earlier, inverted once by each flop
  function automatic void check_outputs(int shift);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int first = shift - lengths[chain] + 1;
      logic expected;
      if (first < 0) begin
        continue;
      end
      expected = pattern[chain][first] ^ lengths[chain][0];
      compared[chain]++;
      if (scan_out[chain] !== expected) begin
        mismatches[chain]++;
        failures++;
        if (mismatches[chain] == 1) begin
          $error("scan: chain %0d of %0d flops gave %b after shift %0d, expected %b",
                 chain, lengths[chain], scan_out[chain], shift, expected);
        end
      end
    end
  endfunction

  // scan_in changes between edges; scan_out is read before the next change

  initial begin
    #1;
    for (int shift = 0; shift < cycles; shift++) begin
      @(negedge clk);
      if (shift > 0) begin
        check_outputs(shift - 1);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][shift];
      end
    end
    @(negedge clk);
    check_outputs(cycles - 1);

    foreach (compared[chain]) begin
      if (compared[chain] < EXTRA_CYCLES) begin
        failures++;
        $error("scan: chain %0d was compared at %0d shifts only", chain, compared[chain]);
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS: %0d chains of up to %0d flops, %0d shifts, every output as expected",
               CHAINS, longest, cycles);
    end else begin
      $error("SCAN FAIL: %0d wrong bits in %0d shifts", failures, cycles);
    end
    $finish;
  end

endmodule
