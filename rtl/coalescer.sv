module coalescer
  import dtpack_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  // block fifo head
  input  logic              head_valid,
  input  logic [ADDR_W-1:0] head_address,
  input  logic [3:0]        head_length,
  input  logic              head_cross,
  input  logic              head_end,
  input  logic              head_marker,
  output logic              head_pop,
  // host line requests
  output logic              req_valid,
  output logic [LINE_W-1:0] req_line,
  input  logic              req_credit,
  // landing slots freed by the packer
  input  logic              slot_release,
  // records towards the block queue
  output logic              record_push,
  input  logic              record_full,
  output logic [5:0]        record_offset,
  output logic [3:0]        record_length,
  output logic [6:0]        record_spacing,
  output logic [5:0]        record_repeat,
  output logic              record_cross,
  output logic              record_step,
  output logic              record_end,
  output logic              record_empty
);

  localparam int CREDIT_W = $clog2(HOST_FIFO_DEPTH + 1);
  localparam int SLOT_W = $clog2(SLOTS + 1);

  // last line requested
  logic [LINE_W-1:0] last_line;
  logic              last_line_valid;
  logic              first_requested;
  logic              second_requested;

  logic [LINE_W-1:0] first_line;
  logic [LINE_W-1:0] second_line;
  logic [5:0]        head_offset;
  logic              head_block;
  logic              new_line;

  // the second line of a crossing block always follows the last line requested
  assign first_line = head_address[ADDR_W-1:6];
  assign second_line = last_line + 1'b1;
  assign head_offset = head_address[5:0];
  assign head_block = head_valid & ~head_marker;
  assign new_line = ~last_line_valid | (first_line != last_line);

  // requests go out ahead of the record side, and the block remembers them
  logic [CREDIT_W-1:0] credits;
  logic [SLOT_W-1:0]   slots_used;
  logic                need_first;
  logic                need_second;
  logic                can_request;
  logic                request;
  logic                requests_done;

  assign need_first = head_block & new_line & ~first_requested & ~second_requested;
  assign need_second = head_block & head_cross & ~second_requested & ~new_line;
  assign can_request = (credits != '0) & (slots_used != SLOT_W'(SLOTS));
  assign request = (need_first | need_second) & can_request;
  assign requests_done = ~(need_first | need_second) | (request & ~(need_first & head_cross));

  // open record
  logic       open_valid;
  logic       open_complete;
  logic [5:0] open_offset;
  logic [5:0] open_last_offset;
  logic [3:0] open_length;
  logic [6:0] open_spacing;
  logic [5:0] open_repeat;
  logic       open_cross;
  logic       open_step;
  logic       open_end;
  logic       open_empty;

  logic [6:0] head_spacing;
  logic       spacing_match;
  logic       extend;
  logic       merge;
  logic       open_free;
  logic       done;

  assign head_spacing = {1'b0, head_offset} - {1'b0, open_last_offset};
  assign spacing_match = (open_repeat == 6'd0) | (head_spacing == open_spacing);

  assign extend = open_valid & ~open_complete & ~open_cross & ~open_empty
                & head_block & ~new_line & ~first_requested & ~head_cross
                & (head_length == open_length) & spacing_match;
  assign merge = open_valid & ~open_complete & head_valid & head_marker;

  assign record_push = open_valid & ~record_full
                     & (open_complete | (head_valid & ~extend & ~merge));
  assign open_free = ~open_valid | record_push;

  assign done = head_valid & requests_done & (extend | merge | open_free);
  assign head_pop = done;

  // the slot under the packer stays in use from reset on
  always_ff @(posedge clk) begin
    if (rst) begin
      last_line_valid <= 1'b0;
      first_requested <= 1'b0;
      second_requested <= 1'b0;
      credits <= CREDIT_W'(HOST_FIFO_DEPTH);
      slots_used <= SLOT_W'(1);
      req_valid <= 1'b0;
    end else begin
      if (done && head_end) begin
        last_line_valid <= 1'b0;
      end else if (request) begin
        last_line_valid <= 1'b1;
      end
      if (done) begin
        first_requested <= 1'b0;
        second_requested <= 1'b0;
      end else if (request) begin
        first_requested <= first_requested | need_first;
        second_requested <= second_requested | need_second;
      end
      credits <= credits - CREDIT_W'(request) + CREDIT_W'(req_credit);
      slots_used <= slots_used + SLOT_W'(request) - SLOT_W'(slot_release);
      req_valid <= request;
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      last_line <= need_first ? first_line : second_line;
      req_line <= need_first ? first_line : second_line;
    end
  end

  // record building
  always_ff @(posedge clk) begin
    if (rst) begin
      open_valid <= 1'b0;
      open_complete <= 1'b0;
    end else if (done) begin
      if (extend) begin
        open_complete <= head_end | (open_repeat == 6'd62);
      end else if (merge) begin
        open_complete <= 1'b1;
      end else begin
        open_valid <= 1'b1;
        open_complete <= head_end | head_cross | head_marker;
      end
    end else if (record_push) begin
      open_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (done) begin
      if (extend) begin
        open_last_offset <= head_offset;
        open_repeat <= open_repeat + 1'b1;
        open_end <= head_end;
        if (open_repeat == 6'd0) begin
          open_spacing <= head_spacing;
        end
      end else if (merge) begin
        open_end <= 1'b1;
      end else begin
        open_offset <= head_offset;
        open_last_offset <= head_offset;
        open_length <= head_length;
        open_spacing <= '0;
        open_repeat <= '0;
        open_cross <= head_cross & ~head_marker;
        open_step <= ~head_marker & (first_requested | (new_line & ~second_requested));
        open_end <= head_end;
        open_empty <= head_marker;
      end
    end
  end

  assign record_offset = open_offset;
  assign record_length = open_length;
  assign record_spacing = open_spacing;
  assign record_repeat = open_repeat;
  assign record_cross = open_cross;
  assign record_step = open_step;
  assign record_end = open_end;
  assign record_empty = open_empty;

endmodule
