module merge_stage #(
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic rst,
  input  logic upstream_valid,
  input  logic [WIDTH-1:0] upstream_data,
  input  logic local_valid,
  input  logic [WIDTH-1:0] local_data,
  output logic out_valid,
  output logic [WIDTH-1:0] out_data
);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= upstream_valid || local_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (local_valid) begin
      out_data <= local_data;
    end else if (upstream_valid) begin
      out_data <= upstream_data;
    end
  end

  // equal grant-to-spine delays keep the chain free of collisions. disable iff
  // reads rst after the edge, which keeps the check off at the first edge
  // while the reset flop still shows its power-up value
  assert property (@(posedge clk) disable iff (rst) !(upstream_valid && local_valid));

endmodule
