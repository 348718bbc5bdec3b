module ucode_store #(
  parameter int NUM_ENGINES = 6
) (
  input  logic clk,
  input  logic rst,
  input  logic store_valid,
  input  logic store_write,
  input  logic [9:0] store_word,
  input  logic [63:0] store_wdata,
  output logic [63:0] store_rdata,
  input  logic table_valid,
  input  logic [2:0] table_engine,
  input  logic [9:0] table_address,
  input  logic [7:0] table_last,
  input  logic [NUM_ENGINES-1:0] copy_req,
  output logic clear_valid,
  output logic [9:0] clear_word,
  output logic copy_valid,
  output logic [2:0] copy_engine,
  output logic [7:0] copy_index,
  output logic [63:0] copy_data,
  output logic copy_last
);

  logic [NUM_ENGINES-1:0] request_seen;
  logic [NUM_ENGINES-1:0] request_before;
  logic [NUM_ENGINES-1:0] running;
  logic [NUM_ENGINES-1:0] covered;
  logic [9:0] base [NUM_ENGINES];
  logic [7:0] last [NUM_ENGINES];
  logic [7:0] index [NUM_ENGINES];
  logic [9:0] word [NUM_ENGINES];

  logic [NUM_ENGINES-1:0] eligible;
  logic copy_any;
  logic [2:0] copy_choice;
  logic [NUM_ENGINES-1:0] copy_grant;
  logic [2:0] copy_previous;
  logic store_write_now;

  logic [9:0] grant_word;
  logic [7:0] grant_index;
  logic grant_last;
  logic [9:0] select_word;
  logic [3:0][63:0] bank_rdata;

  logic read_copy;
  logic read_active;
  logic [1:0] read_bank;
  logic [2:0] read_engine;
  logic [7:0] read_index;
  logic read_last;

  // copy requests, registered at the store
  always_ff @(posedge clk) begin
    if (rst) begin
      request_seen <= '0;
      request_before <= '0;
    end else begin
      request_seen <= copy_req;
      request_before <= request_seen;
    end
  end

  // store writes that land inside a program range, modulo 1024
  assign store_write_now = store_valid && store_write;

  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      logic [9:0] offset;
      offset = store_word - base[e];
      covered[e] = (offset[9:8] == 2'b00) && (offset[7:0] <= last[e]);
    end
  end

  // per-engine copy state
  always_ff @(posedge clk) begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (rst) begin
        running[e] <= 1'b0;
      end else if (table_valid && table_engine == 3'(e)) begin
        running[e] <= 1'b0;
      end else if (request_seen[e] && !request_before[e]) begin
        running[e] <= 1'b1;
      end else if (copy_grant[e] && index[e] == last[e]) begin
        running[e] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (table_valid && table_engine == 3'(e)) begin
        base[e] <= table_address;
        last[e] <= table_last;
      end
    end
  end

  // a store write restarts a running copy of the written range
  always_ff @(posedge clk) begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (rst) begin
        index[e] <= '0;
        word[e] <= '0;
      end else if ((request_seen[e] && !request_before[e])
                   || (store_write_now && running[e] && covered[e])) begin
        index[e] <= '0;
        word[e] <= base[e];
      end else if (copy_grant[e]) begin
        index[e] <= index[e] + 8'd1;
        word[e] <= word[e] + 10'd1;
      end
    end
  end

  // copy reads round robin, after the axi access
  assign eligible = running & request_seen;

  round_robin #(
    .COUNT(NUM_ENGINES)
  ) u_arbiter (
    .request(store_valid ? '0 : eligible),
    .last(copy_previous),
    .any(copy_any),
    .choice(copy_choice),
    .grant(copy_grant)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_previous <= 3'(NUM_ENGINES - 1);
    end else if (copy_any) begin
      copy_previous <= copy_choice;
    end
  end

  always_comb begin
    grant_word = '0;
    grant_index = '0;
    grant_last = 1'b0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      grant_word = grant_word | ({10{copy_grant[e]}} & word[e]);
      grant_index = grant_index | ({8{copy_grant[e]}} & index[e]);
      grant_last = grant_last || (copy_grant[e] && index[e] == last[e]);
    end
  end

  // four banks on word bits 9:8
  assign select_word = store_valid ? store_word : grant_word;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    sram_256x64 u_sram (
      .clk(clk),
      .ce((store_valid || copy_any) && select_word[9:8] == 2'(b)),
      .we(store_write_now),
      .addr(select_word[7:0]),
      .wdata(store_wdata),
      .rdata(bank_rdata[b])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_copy <= 1'b0;
      read_active <= 1'b0;
    end else begin
      read_copy <= copy_any;
      read_active <= copy_any || (store_valid && !store_write);
    end
  end

  always_ff @(posedge clk) begin
    if (copy_any || store_valid) begin
      read_bank <= select_word[9:8];
      read_engine <= copy_choice;
      read_index <= grant_index;
      read_last <= grant_last;
    end
  end

  // read data registered before use
  always_ff @(posedge clk) begin
    if (rst) begin
      copy_valid <= 1'b0;
    end else begin
      copy_valid <= read_copy;
    end
  end

  always_ff @(posedge clk) begin
    if (read_active) begin
      copy_engine <= read_engine;
      copy_index <= read_index;
      copy_last <= read_last;
      copy_data <= bank_rdata[read_bank];
    end
  end

  assign store_rdata = copy_data;

  // tag clear for the dispatcher, one cycle after the write
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_valid <= 1'b0;
    end else begin
      clear_valid <= store_write_now;
    end
  end

  always_ff @(posedge clk) begin
    clear_word <= store_word;
  end

endmodule
