module round_robin #(
  parameter int COUNT = 8
) (
  input  logic [COUNT-1:0] request,
  input  logic [2:0] last,
  output logic any,
  output logic [2:0] choice,
  output logic [COUNT-1:0] grant
);

  logic [COUNT-1:0] upper;
  logic [2:0] upper_choice;
  logic [2:0] lower_choice;

  // requests after the last one chosen come first
  always_comb begin
    for (int i = 0; i < COUNT; i++) begin
      upper[i] = request[i] && (3'(i) > last);
    end
  end

  always_comb begin
    upper_choice = '0;
    lower_choice = '0;
    for (int i = COUNT - 1; i >= 0; i--) begin
      if (upper[i]) begin
        upper_choice = 3'(i);
      end
      if (request[i]) begin
        lower_choice = 3'(i);
      end
    end
  end

  assign any = |request;
  assign choice = (|upper) ? upper_choice : lower_choice;

  always_comb begin
    for (int i = 0; i < COUNT; i++) begin
      grant[i] = any && (choice == 3'(i));
    end
  end

endmodule
