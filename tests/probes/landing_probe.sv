// cycles in which the packer wanted a landed line and the array was taken by
// a response write, and the runs of back-to-back responses, for each engine
module landing_probe (
  input logic       clk,
  input logic       rst,
  input logic       rsp_hit,
  input logic       read_want,
  input logic       read_issue,
  input logic [6:0] landed
);

  int wanted;
  int lost;
  int responses;
  int run;
  int longest;
  int runs[64];

  always @(posedge clk) begin
    if (!rst) begin
      if (read_want) wanted++;
      if (read_want && landed != 0 && !read_issue) lost++;
      if (rsp_hit) begin
        responses++;
        run++;
      end else if (run != 0) begin
        runs[run > 63 ? 63 : run]++;
        if (run > longest) longest = run;
        run = 0;
      end
    end
  end

  final begin
    string lengths = "";
    for (int i = 1; i < 64; i++) if (runs[i] != 0) lengths = {lengths, $sformatf(" %0d:%0d", i, runs[i])};
    $display("PROBE %m responses %0d reads wanted %0d lost to a response %0d longest run %0d runs%s", responses,
             wanted, lost, longest, lengths);
  end

endmodule

bind landing_buffer landing_probe u_landing_probe (
  .clk(clk),
  .rst(rst),
  .rsp_hit(rsp_hit),
  .read_want(read_want),
  .read_issue(read_issue),
  .landed(landed)
);
