module axil_port (
  input  logic axil_clk,
  input  logic axil_rst_n,
  input  logic core_rst_n,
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
  output logic request_toggle,
  output logic request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  output logic [3:0] request_strobe,
  output logic axil_reset,
  input  logic response_toggle,
  input  logic response_error,
  input  logic [31:0] response_data,
  input  logic core_idle
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic open;
  logic address_held;
  logic data_held;
  logic read_held;
  logic [15:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  logic [15:0] read_address;
  logic write_doomed;
  logic read_doomed;
  logic last_write;
  logic waiting;
  logic waiting_write;
  logic response_seen;
  logic answering;
  logic b_presented;
  logic b_ready_seen;
  logic r_presented;
  logic r_ready_seen;

  logic address_take;
  logic data_take;
  logic read_take;
  logic answered;
  logic free;
  logic write_pending;
  logic read_pending;
  logic pick_write;
  logic pick_read;
  logic start_write;
  logic start_read;
  logic send;
  logic arrived;
  logic fail;
  logic finish;
  logic finish_error;
  logic b_load;
  logic r_load;
  logic b_error;
  logic r_error;
  logic [31:0] r_value;
  logic open_next;
  logic address_held_next;
  logic data_held_next;
  logic read_held_next;

  // handshakes on the address and data channels. The readies are registered
  // from rst_n at the edge before, so a handshake can still fall at an edge
  // with rst_n low; it is taken and answered with SLVERR.
  assign address_take = axil_rst_n && s_axil_awvalid && s_axil_awready;
  assign data_take = axil_rst_n && s_axil_wvalid && s_axil_wready;
  assign read_take = axil_rst_n && s_axil_arvalid && s_axil_arready;

  always_ff @(posedge axil_clk) begin
    if (s_axil_awvalid && s_axil_awready) begin
      write_address <= s_axil_awaddr;
    end
    if (s_axil_wvalid && s_axil_wready) begin
      write_data <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
    if (s_axil_arvalid && s_axil_arready) begin
      read_address <= s_axil_araddr;
    end
  end

  // one access at a time, alternating when a read and a write both wait
  assign answered = (b_presented && b_ready_seen) || (r_presented && r_ready_seen);
  assign free = !waiting && !answering;
  assign write_pending = address_held && data_held;
  assign read_pending = read_held;
  assign pick_write = write_pending && (!read_pending || !last_write);
  assign pick_read = read_pending && (!write_pending || last_write);
  assign start_write = free && pick_write && ((open && core_rst_n) || write_doomed);
  assign start_read = free && pick_read && ((open && core_rst_n) || read_doomed);
  assign send = (start_write && !write_doomed) || (start_read && !read_doomed);

  // an access already accepted fails when the core goes into reset
  assign arrived = waiting && response_toggle != response_seen;
  assign fail = waiting && !core_rst_n;
  assign finish = arrived || fail;
  assign finish_error = fail || response_error;

  assign b_load = (finish && waiting_write) || (start_write && write_doomed);
  assign r_load = (finish && !waiting_write) || (start_read && read_doomed);
  assign b_error = finish ? finish_error : 1'b1;
  assign r_error = finish ? finish_error : 1'b1;
  assign r_value = (finish && !finish_error) ? response_data : '0;

  // the port opens once the clk side is idle after either reset
  always_comb begin
    open_next = open;
    if (!core_rst_n) begin
      open_next = 1'b0;
    end else if (!open && core_idle) begin
      open_next = 1'b1;
    end
    address_held_next = (address_held || address_take) && !start_write;
    data_held_next = (data_held || data_take) && !start_write;
    read_held_next = (read_held || read_take) && !start_read;
  end

  always_ff @(posedge axil_clk) begin
    axil_reset <= !axil_rst_n;
  end

  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      open <= 1'b0;
      address_held <= 1'b0;
      data_held <= 1'b0;
      read_held <= 1'b0;
      write_doomed <= 1'b0;
      read_doomed <= 1'b0;
      last_write <= 1'b0;
      waiting <= 1'b0;
      waiting_write <= 1'b0;
      answering <= 1'b0;
      request_toggle <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_arready <= 1'b0;
    end else begin
      open <= open_next;
      address_held <= address_held_next;
      data_held <= data_held_next;
      read_held <= read_held_next;
      write_doomed <= (write_doomed && !start_write)
                      || (!core_rst_n && (address_held_next || data_held_next));
      read_doomed <= (read_doomed && !start_read) || (!core_rst_n && read_held_next);
      if (start_write || start_read) begin
        last_write <= start_write;
      end
      if (send) begin
        waiting <= 1'b1;
        waiting_write <= start_write;
        request_toggle <= !request_toggle;
      end else if (finish) begin
        waiting <= 1'b0;
      end
      if (b_load || r_load) begin
        answering <= 1'b1;
      end else if (answered) begin
        answering <= 1'b0;
      end
      s_axil_awready <= core_rst_n && open_next && !address_held_next;
      s_axil_wready <= core_rst_n && open_next && !data_held_next;
      s_axil_arready <= core_rst_n && open_next && !read_held_next;
    end
  end

  // request fields, held until the answer. They may load whenever no request
  // is out, which keeps rst_n off their enables.
  always_ff @(posedge axil_clk) begin
    if (free && (pick_write || pick_read)) begin
      request_write <= pick_write;
      request_address <= pick_write ? write_address : read_address;
      request_data <= write_data;
      request_strobe <= write_strobe;
    end
  end

  // the answer toggle is taken as it stands whenever the port opens
  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      response_seen <= 1'b0;
    end else if (!open && open_next) begin
      response_seen <= response_toggle;
    end else if (arrived) begin
      response_seen <= response_toggle;
    end
  end

  // response channels, each ready drives only its own register enables
  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      s_axil_bvalid <= 1'b0;
    end else if (!s_axil_bvalid || s_axil_bready) begin
      s_axil_bvalid <= b_load;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (!s_axil_bvalid || s_axil_bready) begin
      s_axil_bresp <= b_error ? SLVERR : OKAY;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      s_axil_rvalid <= 1'b0;
    end else if (!s_axil_rvalid || s_axil_rready) begin
      s_axil_rvalid <= r_load;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (!s_axil_rvalid || s_axil_rready) begin
      s_axil_rresp <= r_error ? SLVERR : OKAY;
      s_axil_rdata <= r_value;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      b_presented <= 1'b0;
      r_presented <= 1'b0;
      b_ready_seen <= 1'b0;
      r_ready_seen <= 1'b0;
    end else begin
      b_presented <= s_axil_bvalid;
      r_presented <= s_axil_rvalid;
      b_ready_seen <= s_axil_bready;
      r_ready_seen <= s_axil_rready;
    end
  end

endmodule
