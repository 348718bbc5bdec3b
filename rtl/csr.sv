module csr import dtpack_pkg::*; #(
  parameter int NUM_ENGINES = 6
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic request_toggle,
  input  logic request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_data,
  input  logic [3:0] request_strobe,
  input  logic axil_reset,
  output logic response_toggle,
  output logic response_error,
  output logic [31:0] response_data,
  output logic idle,
  output logic store_valid,
  output logic store_write,
  output logic [9:0] store_word,
  output logic [63:0] store_wdata,
  input  logic [63:0] store_rdata,
  output logic enable,
  input  logic [7:0] busy,
  input  logic [8:0] desc_level,
  input  logic [8:0] cpl_level,
  input  logic [31:0] done_count
);

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    STORE_WAIT
  } state_t;

  state_t state;
  logic request_seen;
  logic write;
  logic [15:0] address;
  logic [31:0] data;
  logic [3:0] strobe;
  logic [2:0] store_stage;
  logic store_high;

  logic arrived;
  logic aligned;
  logic in_store;
  logic high_half;
  logic full_strobe;
  logic register_hit;
  logic [31:0] register_value;
  logic [31:0] status;
  logic store_issue;
  logic respond;
  logic respond_error;
  logic [31:0] respond_data;

  logic gated_clk;
  logic [31:0] low_half;

  // the request toggle and its fields hold until the answer
  assign arrived = state == IDLE && request_toggle != request_seen
                   && !axil_reset && store_stage == 0;

  always_ff @(posedge clk) begin
    if (rst || axil_reset) begin
      request_seen <= request_toggle;
    end else if (arrived) begin
      request_seen <= request_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (arrived) begin
      write <= request_write;
      address <= request_address;
      data <= request_data;
      strobe <= request_strobe;
    end
  end

  // decode
  assign aligned = address[1:0] == 2'b00;
  assign in_store = aligned && address[15:13] == STORE_BASE[15:13];
  assign high_half = address[2];
  assign full_strobe = strobe == 4'hF;

  always_comb begin
    status = '0;
    status[7:0] = busy;
    status[16] = desc_level == 0;
    status[17] = cpl_level == 0;
  end

  always_comb begin
    register_hit = 1'b1;
    register_value = '0;
    case (address)
      REG_ID: register_value = ID_VALUE;
      REG_CONFIG: register_value = 32'(NUM_ENGINES);
      REG_CONTROL: register_value[CONTROL_ENABLE] = enable;
      REG_STATUS: register_value = status;
      REG_DESC_LEVEL: register_value = 32'(desc_level);
      REG_CPL_LEVEL: register_value = 32'(cpl_level);
      REG_DONE_COUNT: register_value = done_count;
      default: register_hit = 1'b0;
    endcase
  end

  // a read or a high-half write goes to the store, a low-half write only
  // loads the holding register
  assign store_issue = state == DECODE && !axil_reset && in_store
                       && (!write || (full_strobe && high_half));

  always_comb begin
    respond = 1'b0;
    respond_error = 1'b0;
    respond_data = '0;
    if (state == DECODE && !axil_reset && !store_issue) begin
      respond = 1'b1;
      if (write) begin
        respond_error = !(address == REG_CONTROL || (in_store && full_strobe));
      end else begin
        respond_error = !register_hit;
        respond_data = register_value;
      end
    end else if (state == STORE_WAIT && !axil_reset && store_stage[2]) begin
      respond = 1'b1;
      if (!write) begin
        respond_data = store_high ? store_rdata[63:32] : store_rdata[31:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else if (axil_reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (arrived) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          state <= store_issue ? STORE_WAIT : IDLE;
        end
        default: begin
          if (store_stage[2]) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // the answer to a store access waits for the read data and for the tag
  // clear in the dispatcher
  always_ff @(posedge clk) begin
    if (rst) begin
      store_valid <= 1'b0;
      store_stage <= '0;
    end else begin
      store_valid <= store_issue;
      store_stage <= {store_stage[1:0], store_issue};
    end
  end

  always_ff @(posedge clk) begin
    if (store_issue) begin
      store_write <= write;
      store_word <= address[12:3];
      store_wdata <= {data, low_half};
      store_high <= high_half;
    end
  end

  // answer toggle on the free clock
  always_ff @(posedge clk) begin
    if (rst) begin
      response_toggle <= 1'b0;
    end else if (respond) begin
      response_toggle <= !response_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b0;
    end else begin
      idle <= state == IDLE && request_toggle == request_seen && !axil_reset
              && store_stage == 0;
    end
  end

  // register file
  clock_gate u_gate (
    .clk(clk),
    .enable(rst || state != IDLE),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      enable <= 1'b0;
      low_half <= '0;
    end else if (state == DECODE && !axil_reset && write) begin
      if (address == REG_CONTROL && strobe[0]) begin
        enable <= data[CONTROL_ENABLE];
      end
      if (in_store && full_strobe && !high_half) begin
        low_half <= data;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (respond) begin
      response_error <= respond_error;
      response_data <= respond_data;
    end
  end

endmodule
