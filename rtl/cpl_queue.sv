module cpl_queue import dtpack_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  logic rst_n,
  input  logic flit_valid,
  input  logic [31:0] flit_completion,
  input  logic dispatch_valid,
  input  logic [31:0] dispatch_completion,
  output logic dispatch_accept,
  output logic space,
  output logic cpl_valid,
  input  logic cpl_ready,
  output logic [31:0] cpl_data,
  output logic [8:0] level,
  output logic [31:0] done_count
);

  logic post;
  logic [31:0] post_data;
  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic [8:0] stored;
  logic reading;
  logic [2:0] out_used;
  logic out_space;
  logic bypass;
  logic sram_write;
  logic sram_read;
  logic [31:0] sram_rdata;
  logic taken;
  logic [31:0] taken_unused;

  // the flit port first, then the dispatcher
  assign dispatch_accept = dispatch_valid && !flit_valid;
  assign post = flit_valid || dispatch_valid;
  assign post_data = flit_valid ? flit_completion : dispatch_completion;

  always_ff @(posedge clk) begin
    if (rst) begin
      level <= '0;
      done_count <= '0;
      space <= 1'b0;
    end else begin
      level <= level + 9'(post) - 9'(taken);
      done_count <= done_count + 32'(post);
      space <= (10'(level) + 10'(post)) <= 10'(256 - CPL_SPACE_MIN);
    end
  end

  // sram ring behind a four-entry output buffer
  assign out_space = (4'(out_used) + 4'(reading)) < 4'd4;
  assign bypass = post && (stored == 0) && !reading && out_space;
  assign sram_write = post && !bypass;
  assign sram_read = !sram_write && (stored != 0) && out_space;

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

  sram_256x32 u_sram (
    .clk(clk),
    .ce(sram_write || sram_read),
    .we(sram_write),
    .addr(sram_write ? write_pointer : read_pointer),
    .wdata(post_data),
    .rdata(sram_rdata)
  );

  skid_buffer #(
    .WIDTH(32),
    .DEPTH_LOG2(2)
  ) u_output (
    .clk(clk),
    .rst(rst),
    .rst_n(rst_n),
    .push(bypass || reading),
    .push_data(reading ? sram_rdata : post_data),
    .used(out_used),
    .out_valid(cpl_valid),
    .out_data(cpl_data),
    .out_ready(cpl_ready),
    .taken(taken),
    .taken_data(taken_unused)
  );

endmodule
