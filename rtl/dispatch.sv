module dispatch import dtpack_pkg::*; #(
  parameter int NUM_ENGINES = 6
) (
  input  logic clk,
  input  logic rst,
  input  logic enable,
  input  logic head_valid,
  input  logic [127:0] head_data,
  output logic pop,
  input  logic [NUM_ENGINES-1:0] slot_free,
  input  logic [NUM_ENGINES-1:0] engine_busy,
  input  logic clear_valid,
  input  logic [9:0] clear_word,
  output logic completion_valid,
  output logic [31:0] completion_data,
  input  logic completion_accept,
  input  logic completion_space,
  output logic disp_valid,
  output logic [2:0] disp_engine,
  output logic [47:0] disp_base,
  output logic [31:0] disp_count,
  output logic [9:0] disp_prog_addr,
  output logic [7:0] disp_prog_last,
  output logic [15:0] disp_msg_id,
  output logic disp_copy,
  output logic [7:0] busy
);

  logic [NUM_ENGINES-1:0] free_seen;
  logic [NUM_ENGINES-1:0] busy_seen;
  logic [NUM_ENGINES-1:0] free;
  logic [NUM_ENGINES-1:0] tag_valid;
  logic [9:0] tag_address [NUM_ENGINES];
  logic [7:0] tag_last [NUM_ENGINES];
  logic [NUM_ENGINES-1:0] tag_cleared;

  logic choosing;
  logic clear_before;
  logic [NUM_ENGINES-1:0] match_held;
  logic [NUM_ENGINES-1:0] free_held;
  logic [2:0] previous;

  logic [47:0] head_base;
  logic [31:0] head_count;
  logic [9:0] head_prog_addr;
  logic [7:0] head_prog_last;
  logic [15:0] head_msg_id;
  logic [NUM_ENGINES-1:0] match;
  logic start;
  logic finish_empty;

  logic match_any;
  logic [2:0] match_choice;
  logic [NUM_ENGINES-1:0] match_grant_unused;
  logic free_any;
  logic [2:0] free_choice;
  logic [NUM_ENGINES-1:0] free_grant_unused;
  logic launch;
  logic [2:0] target;

  logic [31:0] empty_completion;
  logic head_unused;

  assign head_base = head_data[DESC_BASE_HI:DESC_BASE_LO];
  assign head_count = head_data[DESC_COUNT_HI:DESC_COUNT_LO];
  assign head_prog_addr = head_data[DESC_PROG_ADDR_HI:DESC_PROG_ADDR_LO];
  assign head_prog_last = head_data[DESC_PROG_LAST_HI:DESC_PROG_LAST_LO];
  assign head_msg_id = head_data[DESC_MSG_ID_HI:DESC_MSG_ID_LO];
  assign head_unused = ^{head_data[95:90], head_data[111:104]};

  // engine pulses and levels, registered at the control column
  always_ff @(posedge clk) begin
    if (rst) begin
      free_seen <= '0;
      busy_seen <= '0;
    end else begin
      free_seen <= slot_free;
      busy_seen <= engine_busy;
    end
  end

  always_comb begin
    busy = '0;
    busy[NUM_ENGINES-1:0] = busy_seen | ~free;
  end

  // handles that the caches will hold
  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      logic [9:0] offset;
      offset = clear_word - tag_address[e];
      tag_cleared[e] = clear_valid && (offset[9:8] == 2'b00) && (offset[7:0] <= tag_last[e]);
      match[e] = free[e] && tag_valid[e]
                 && tag_address[e] == head_prog_addr && tag_last[e] == head_prog_last;
    end
  end

  // evaluate, then choose in the next cycle
  assign start = enable && head_valid && !choosing;
  assign finish_empty = start && head_count == 0 && !completion_valid && completion_space;

  round_robin #(
    .COUNT(NUM_ENGINES)
  ) u_match (
    .request(match_held),
    .last(previous),
    .any(match_any),
    .choice(match_choice),
    .grant(match_grant_unused)
  );

  round_robin #(
    .COUNT(NUM_ENGINES)
  ) u_free (
    .request(free_held),
    .last(previous),
    .any(free_any),
    .choice(free_choice),
    .grant(free_grant_unused)
  );

  // a tag clear after the evaluation makes the match stale, so evaluate again
  assign launch = choosing && enable && free_any && !clear_valid && !clear_before;
  assign target = match_any ? match_choice : free_choice;
  assign pop = finish_empty || launch;

  always_ff @(posedge clk) begin
    if (rst) begin
      choosing <= 1'b0;
      clear_before <= 1'b0;
    end else begin
      choosing <= start && head_count != 0;
      clear_before <= clear_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      match_held <= match;
      free_held <= free;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      previous <= 3'(NUM_ENGINES - 1);
    end else if (launch) begin
      previous <= target;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (rst) begin
        free[e] <= 1'b1;
        tag_valid[e] <= 1'b0;
      end else if (launch && target == 3'(e)) begin
        free[e] <= 1'b0;
        tag_valid[e] <= 1'b1;
      end else begin
        if (free_seen[e]) begin
          free[e] <= 1'b1;
        end
        if (tag_cleared[e]) begin
          tag_valid[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (launch && target == 3'(e)) begin
        tag_address[e] <= head_prog_addr;
        tag_last[e] <= head_prog_last;
      end
    end
  end

  // dispatch bus
  always_ff @(posedge clk) begin
    if (rst) begin
      disp_valid <= 1'b0;
    end else begin
      disp_valid <= launch;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      disp_engine <= target;
      disp_base <= head_base;
      disp_count <= head_count;
      disp_prog_addr <= head_prog_addr;
      disp_prog_last <= head_prog_last;
      disp_msg_id <= head_msg_id;
      disp_copy <= !match_any;
    end
  end

  // a count of zero completes at once
  always_ff @(posedge clk) begin
    if (rst) begin
      completion_valid <= 1'b0;
    end else if (finish_empty) begin
      completion_valid <= 1'b1;
    end else if (completion_accept) begin
      completion_valid <= 1'b0;
    end
  end

  always_comb begin
    empty_completion = '0;
    empty_completion[CPL_MSG_ID_HI:CPL_MSG_ID_LO] = head_msg_id;
    empty_completion[CPL_NO_DATA] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (finish_empty) begin
      completion_data <= empty_completion;
    end
  end

endmodule
