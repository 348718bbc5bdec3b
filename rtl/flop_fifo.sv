module flop_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG2 = 2
) (
  input  logic clk,
  input  logic rst,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic [WIDTH-1:0] head,
  output logic [DEPTH_LOG2:0] count
);

  localparam int DEPTH = 2 ** DEPTH_LOG2;

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [DEPTH_LOG2-1:0] read_pointer;
  logic [DEPTH_LOG2-1:0] write_pointer;
  logic [DEPTH_LOG2-1:0] next_entry;

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      read_pointer <= read_pointer + DEPTH_LOG2'(pop);
      write_pointer <= write_pointer + DEPTH_LOG2'(push);
      count <= count + (DEPTH_LOG2 + 1)'(push) - (DEPTH_LOG2 + 1)'(pop);
    end
  end

  // head register, a copy of entry read_pointer, so that no read mux lies
  // in front of the logic that consumes it
  assign next_entry = read_pointer + 1'b1;

  always_ff @(posedge clk) begin
    if (pop || count == 0) begin
      head <= (count > 1) ? entries[next_entry] : push_data;
    end
  end

endmodule
