module pulse_stage #(
  parameter int WIDTH = 1
) (
  input  logic clk,
  input  logic rst,
  input  logic [WIDTH-1:0] in_pulse,
  output logic [WIDTH-1:0] out_pulse
);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_pulse <= '0;
    end else begin
      out_pulse <= in_pulse;
    end
  end

endmodule
