module skid_buffer #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG2 = 1,
  parameter int CLEARED = 0
) (
  input  logic clk,
  input  logic rst,
  input  logic rst_n,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  output logic [DEPTH_LOG2:0] used,
  output logic out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic out_ready,
  output logic taken,
  output logic [WIDTH-1:0] taken_data
);

  localparam int DEPTH = 2 ** DEPTH_LOG2;

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [DEPTH_LOG2-1:0] read_pointer;
  logic [DEPTH_LOG2-1:0] write_pointer;
  logic [DEPTH_LOG2:0] count;
  logic presented;
  logic ready_seen;
  logic following;
  logic [DEPTH_LOG2-1:0] next_entry;
  logic load_valid;
  logic [WIDTH-1:0] load_data;

  // handshake of the last edge, from registered copies of the port
  assign taken = presented && ready_seen;

  // count still includes the entry taken at the last edge. The port register
  // always holds entry read_pointer + taken.
  assign used = count - (DEPTH_LOG2 + 1)'(taken);
  assign next_entry = read_pointer + DEPTH_LOG2'(taken) + 1'b1;
  assign following = out_valid && (used > 1);
  assign load_valid = following || push;
  assign load_data = following ? entries[next_entry] : push_data;

  // port registers, the ready input drives only their enables
  always_ff @(posedge clk) begin
    if (!rst_n || rst) begin
      out_valid <= 1'b0;
    end else if (!out_valid || out_ready) begin
      out_valid <= load_valid;
    end
  end

  // the top CLEARED bits are qualifiers that must read 0 after reset, and an
  // idle port keeps its last word so that they stay known
  localparam int KEPT = WIDTH - CLEARED;

  always_ff @(posedge clk) begin
    if ((!out_valid || out_ready) && load_valid) begin
      out_data[KEPT-1:0] <= load_data[KEPT-1:0];
    end
  end

  if (CLEARED > 0) begin : g_cleared
    always_ff @(posedge clk) begin
      if (rst) begin
        out_data[WIDTH-1:KEPT] <= '0;
      end else if ((!out_valid || out_ready) && load_valid) begin
        out_data[WIDTH-1:KEPT] <= load_data[WIDTH-1:KEPT];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      presented <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      presented <= out_valid && rst_n;
      ready_seen <= out_ready;
    end
  end

  // storage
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
      read_pointer <= read_pointer + DEPTH_LOG2'(taken);
      write_pointer <= write_pointer + DEPTH_LOG2'(push);
      count <= used + (DEPTH_LOG2 + 1)'(push);
    end
  end

  assign taken_data = entries[read_pointer];

endmodule
