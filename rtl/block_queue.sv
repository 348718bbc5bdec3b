module block_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 64
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int POINTER_W = $clog2(DEPTH);

  logic [WIDTH-1:0]     entry [DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0]   fill;

  // each entry clocks only when it is written
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    clock_gate u_gate (
      .clk(clk),
      .enable(push && write_pointer == POINTER_W'(k)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_data;
    end

    assign entry[k] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
      full <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      fill <= fill + (POINTER_W+1)'(push) - (POINTER_W+1)'(pop);
      full <= fill + (POINTER_W+1)'(push) - (POINTER_W+1)'(pop) == (POINTER_W+1)'(DEPTH);
    end
  end

  assign head_valid = fill != '0;
  assign head_data = entry[read_pointer];

endmodule
