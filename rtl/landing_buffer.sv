module landing_buffer
  import dtpack_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         rsp_hit,
  input  logic [511:0] rsp_data,
  input  logic         read_want,
  output logic         read_issue,
  output logic         read_valid,
  output logic [511:0] read_data
);

  localparam int SLOT_BITS = $clog2(SLOTS);

  logic [SLOT_BITS-1:0] fill_pointer;
  logic [SLOT_BITS-1:0] read_pointer;
  logic [SLOT_BITS:0]   landed;

  // the packer's read wins over a response, which then waits in the stage
  // register and is written in the next cycle without a read. A response that
  // meets a full stage pushes the staged line into the array, and the read waits
  logic         stage_full;
  logic [511:0] stage_data;
  logic         stage_load;
  logic         array_write;

  assign read_issue = read_want & (landed != '0) & ~(stage_full & rsp_hit);
  assign array_write = stage_full ? ~read_issue : rsp_hit & ~read_issue;
  assign stage_load = rsp_hit & (stage_full | read_issue);

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_pointer <= '0;
      read_pointer <= '0;
      landed <= '0;
    end else begin
      if (array_write) begin
        fill_pointer <= fill_pointer + 1'b1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 1'b1;
      end
      landed <= landed + (SLOT_BITS+1)'(array_write) - (SLOT_BITS+1)'(read_issue);
    end
  end

  // array inputs. the write data comes straight from the response bus
  // register of this column, so a response is written in its cycle of arrival
  logic                 array_ce;
  logic                 array_we;
  logic [SLOT_BITS-1:0] array_address;

  logic [511:0] array_wdata;

  assign array_ce = array_write | read_issue;
  assign array_we = array_write;
  assign array_address = array_write ? fill_pointer : read_pointer;
  assign array_wdata = stage_full ? stage_data : rsp_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      stage_full <= 1'b0;
    end else begin
      read_valid <= read_issue;
      stage_full <= stage_load | (stage_full & read_issue);
    end
  end

  always_ff @(posedge clk) begin
    if (stage_load) begin
      stage_data <= rsp_data;
    end
  end

  // the stage never holds a line through a cycle with neither a read nor a
  // response
  assert property (@(posedge clk) disable iff (rst) stage_full && !read_issue && !rsp_hit |=> !stage_full);

  sram_64x256 u_array_low (
    .clk(clk),
    .ce(array_ce),
    .we(array_we),
    .addr(array_address),
    .wdata(array_wdata[255:0]),
    .rdata(read_data[255:0])
  );

  sram_64x256 u_array_high (
    .clk(clk),
    .ce(array_ce),
    .we(array_we),
    .addr(array_address),
    .wdata(array_wdata[511:256]),
    .rdata(read_data[511:256])
  );

endmodule
