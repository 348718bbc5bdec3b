module desc_queue (
  input  logic clk,
  input  logic rst,
  input  logic rst_n,
  input  logic desc_valid,
  output logic desc_ready,
  input  logic [127:0] desc_data,
  output logic head_valid,
  output logic [127:0] head_data,
  input  logic pop,
  output logic [8:0] level
);

  logic incoming;
  logic [127:0] incoming_data;
  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic [8:0] stored;
  logic reading;
  logic [1:0] head_count;
  logic head_space;
  logic bypass;
  logic sram_write;
  logic sram_read;
  logic [127:0] sram_rdata;

  // edge registers
  always_ff @(posedge clk) begin
    if (rst) begin
      incoming <= 1'b0;
    end else begin
      incoming <= desc_valid && desc_ready && rst_n;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_valid && desc_ready) begin
      incoming_data <= desc_data;
    end
  end

  // ready leaves room for the descriptor in the edge register and one more
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= (10'(level) + 10'(incoming) + 10'(desc_ready)) < 10'd256;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      level <= '0;
    end else begin
      level <= level + 9'(incoming) - 9'(pop);
    end
  end

  // sram ring, written first and read when the head has room
  assign head_space = (3'(head_count) + 3'(reading)) < 3'd2;
  assign bypass = incoming && (stored == 0) && !reading && head_space;
  assign sram_write = incoming && !bypass;
  assign sram_read = !sram_write && (stored != 0) && head_space;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      reading <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 8'(sram_write);
      read_pointer <= read_pointer + 8'(sram_read);
      stored <= stored + 9'(sram_write) - 9'(sram_read);
      reading <= sram_read;
    end
  end

  sram_256x128 u_sram (
    .clk(clk),
    .ce(sram_write || sram_read),
    .we(sram_write),
    .addr(sram_write ? write_pointer : read_pointer),
    .wdata(incoming_data),
    .rdata(sram_rdata)
  );

  // head for the dispatcher
  flop_fifo #(
    .WIDTH(128),
    .DEPTH_LOG2(1)
  ) u_head (
    .clk(clk),
    .rst(rst),
    .push(bypass || reading),
    .push_data(reading ? sram_rdata : incoming_data),
    .pop(pop),
    .head(head_data),
    .count(head_count)
  );

  assign head_valid = head_count != 0;

endmodule
