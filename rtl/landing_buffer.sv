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

  // the response write wins over the packer's read
  assign read_issue = read_want & (landed != '0) & ~rsp_hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_pointer <= '0;
      read_pointer <= '0;
      landed <= '0;
    end else begin
      if (rsp_hit) begin
        fill_pointer <= fill_pointer + 1'b1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 1'b1;
      end
      landed <= landed + (SLOT_BITS+1)'(rsp_hit) - (SLOT_BITS+1)'(read_issue);
    end
  end

  // array inputs. the write data comes straight from the response bus
  // register of this column, so a response is written in its cycle of arrival
  logic                 array_ce;
  logic                 array_we;
  logic [SLOT_BITS-1:0] array_address;

  assign array_ce = rsp_hit | read_issue;
  assign array_we = rsp_hit;
  assign array_address = rsp_hit ? fill_pointer : read_pointer;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_issue;
    end
  end

  sram_64x256 u_array_low (
    .clk(clk),
    .ce(array_ce),
    .we(array_we),
    .addr(array_address),
    .wdata(rsp_data[255:0]),
    .rdata(read_data[255:0])
  );

  sram_64x256 u_array_high (
    .clk(clk),
    .ce(array_ce),
    .we(array_we),
    .addr(array_address),
    .wdata(rsp_data[511:256]),
    .rdata(read_data[511:256])
  );

endmodule
