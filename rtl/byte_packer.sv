module byte_packer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  // records from the block queue
  input  logic         record_valid,
  input  logic [5:0]   record_offset,
  input  logic [3:0]   record_length,
  input  logic [6:0]   record_spacing,
  input  logic [5:0]   record_repeat,
  input  logic         record_cross,
  input  logic         record_step,
  input  logic         record_end,
  input  logic         record_empty,
  output logic         record_pop,
  // landing slots
  output logic         slot_release,
  output logic         line_read_want,
  input  logic         line_read_issue,
  input  logic         line_read_valid,
  input  logic [511:0] line_read_data,
  // flits towards the output buffer
  output logic         flit_write,
  output logic [511:0] flit_write_data,
  output logic [6:0]   flit_write_bytes,
  output logic         flit_write_last,
  input  logic         flit_write_ready
);

  // active record
  logic       active;
  logic [5:0] offset;
  logic [3:0] length;
  logic [6:0] spacing;
  logic [6:0] remaining;
  logic       crossing;
  logic       step;
  logic       message_end;
  logic       empty;

  // line window
  logic [511:0] current_line;
  logic [511:0] next_line;
  logic         next_valid;
  logic [511:0] ahead_line;
  logic         ahead_valid;
  logic         next_load;
  logic         ahead_load;
  logic         read_pending;

  // extract stage
  logic         extract_valid;
  logic [127:0] extract_data;
  logic [4:0]   extract_count;
  logic [4:0]   extract_skip;
  logic         extract_end;

  // flit assembly
  logic [511:0] flit;
  logic [6:0]   fill;
  logic         consume;

  // blocks per cycle for a contiguous run, from the block size
  logic [4:0] size;
  logic [4:0] most;

  assign size = {1'b0, length} + 5'd1;

  always_comb begin
    case (length)
      4'd0: most = 5'd16;
      4'd1: most = 5'd8;
      4'd2: most = 5'd5;
      4'd3: most = 5'd4;
      4'd4: most = 5'd3;
      4'd5, 4'd6, 4'd7: most = 5'd2;
      default: most = 5'd1;
    endcase
  end

  logic       contiguous;
  logic [6:0] take;
  logic [4:0] bytes;
  logic       extract_free;
  logic       extract;
  logic       last_extract;

  assign contiguous = ~crossing & (spacing == {2'b00, size});
  assign take = !contiguous ? 7'd1 : (remaining < {2'b00, most}) ? remaining : {2'b00, most};
  assign bytes = empty ? 5'd0 : 5'(take[4:0] * size);
  assign extract_free = ~extract_valid | consume;
  assign extract = active & ~step & extract_free & (~crossing | next_valid);
  assign last_extract = extract & (empty | remaining == take);

  // line steps: before a record that starts in the next slot, after a crossing block
  logic step_alone;
  logic step_after;
  logic load;
  logic step_at_load;
  logic stepping;

  assign step_alone = active & step & next_valid;
  assign step_after = last_extract & crossing;
  assign load = record_valid & (~active | last_extract);
  assign step_at_load = load & record_step & next_valid & ~step_after;
  assign stepping = step_alone | step_after | step_at_load;
  assign record_pop = load;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      step <= 1'b0;
    end else if (load) begin
      active <= 1'b1;
      step <= record_step & ~step_at_load;
    end else begin
      if (last_extract) begin
        active <= 1'b0;
      end
      if (step_alone) begin
        step <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      offset <= record_offset;
      length <= record_length;
      spacing <= record_spacing;
      remaining <= {1'b0, record_repeat} + 7'd1;
      crossing <= record_cross;
      message_end <= record_end;
      empty <= record_empty;
    end else if (extract) begin
      offset <= contiguous ? offset + {1'b0, bytes} : offset + spacing[5:0];
      remaining <= remaining - take;
    end
  end

  // line registers, each line read from the array once. The ahead line is
  // read while the next line waits, so that a read that a response write
  // delays costs no extract
  assign line_read_want = ~(next_valid & ahead_valid) & ~read_pending;
  assign next_load = (stepping & ahead_valid) | (line_read_valid & (~next_valid | (stepping & ~ahead_valid)));
  assign ahead_load = line_read_valid & next_valid & (~stepping | ahead_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
      ahead_valid <= 1'b0;
      read_pending <= 1'b0;
      slot_release <= 1'b0;
    end else begin
      if (line_read_issue) begin
        read_pending <= 1'b1;
      end else if (line_read_valid) begin
        read_pending <= 1'b0;
      end
      if (next_load) begin
        next_valid <= 1'b1;
      end else if (stepping) begin
        next_valid <= 1'b0;
      end
      if (ahead_load) begin
        ahead_valid <= 1'b1;
      end else if (stepping) begin
        ahead_valid <= 1'b0;
      end
      slot_release <= stepping;
    end
  end

  // read data always finds a free line register
  assert property (@(posedge clk) disable iff (rst) line_read_valid |-> !(next_valid && ahead_valid) || stepping);

  logic current_clk;
  logic next_clk;

  clock_gate u_current_gate (
    .clk(clk),
    .enable(stepping),
    .test_enable(scan_en),
    .gated_clk(current_clk)
  );

  clock_gate u_next_gate (
    .clk(clk),
    .enable(next_load),
    .test_enable(scan_en),
    .gated_clk(next_clk)
  );

  logic ahead_clk;

  clock_gate u_ahead_gate (
    .clk(clk),
    .enable(ahead_load),
    .test_enable(scan_en),
    .gated_clk(ahead_clk)
  );

  always_ff @(posedge current_clk) begin
    current_line <= next_line;
  end

  always_ff @(posedge next_clk) begin
    next_line <= ahead_valid ? ahead_line : line_read_data;
  end

  always_ff @(posedge ahead_clk) begin
    ahead_line <= line_read_data;
  end

  // extraction, up to 16 bytes from the current line and the head of the next
  logic [639:0] window;
  logic [127:0] window_bytes;

  assign window = {next_line[127:0], current_line};
  assign window_bytes = 128'(window >> {offset, 3'b000});

  always_ff @(posedge clk) begin
    if (rst) begin
      extract_valid <= 1'b0;
    end else begin
      extract_valid <= extract | (extract_valid & ~consume);
    end
  end

  logic extract_clk;

  clock_gate u_extract_gate (
    .clk(clk),
    .enable(extract),
    .test_enable(scan_en),
    .gated_clk(extract_clk)
  );

  always_ff @(posedge extract_clk) begin
    extract_data <= window_bytes;
    extract_count <= bytes;
    extract_end <= message_end & last_extract;
  end

  // append into the flit register. a completed flit is written to the
  // output array from this register in the next cycle, so bytes past the
  // end of the flit stay in the extract stage until then
  logic [4:0]   left;
  logic [6:0]   room;
  logic         full;
  logic         spill;
  logic         closing;
  logic         place;
  logic [5:0]   rotate;
  logic [631:0] spread;
  logic [511:0] rotated;
  logic [6:0]   place_end;
  logic [63:0]  place_mask;

  assign left = extract_count - extract_skip;
  assign room = 7'd64 - fill;
  assign full = fill[6];
  assign spill = ~full & ({2'b00, left} > room);
  assign closing = extract_end & (full ? (left == 5'd0) : ~spill);

  // write when the flit spills over, when a held full flit meets more bytes,
  // and at the message end. a flit filled exactly is written at once while the
  // active record still has bytes, because it cannot then be the message's
  // last. holding it would cost one cycle in five at 16 bytes per extract
  logic filled;
  logic follows;

  assign filled = ~full & ({2'b00, left} == room);
  assign follows = active & ~empty;
  assign flit_write = extract_valid & flit_write_ready & (full | spill | extract_end | (filled & follows));
  assign place = extract_valid & ~full & (flit_write_ready | ~(spill | extract_end));
  assign consume = extract_valid & (full ? closing & flit_write : place & ~spill);

  assign rotate = fill[5:0] - {1'b0, extract_skip};
  assign spread = {504'd0, extract_data} << {rotate, 3'b000};
  assign rotated = spread[511:0] | {392'd0, spread[631:512]};
  assign place_end = fill + {2'b00, left};

  always_comb begin
    for (int p = 0; p < 64; p++) begin
      place_mask[p] = place && (7'(p) >= fill) && (7'(p) < place_end);
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 64; p++) begin
      if (place_mask[p]) begin
        flit[p*8 +: 8] <= rotated[p*8 +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= '0;
    end else if (flit_write) begin
      fill <= '0;
    end else if (place) begin
      fill <= place_end;
    end
  end

  always_ff @(posedge clk) begin
    if (extract) begin
      extract_skip <= '0;
    end else if (flit_write && spill) begin
      extract_skip <= extract_skip + room[4:0];
    end
  end

  assign flit_write_data = flit;
  assign flit_write_last = closing;
  assign flit_write_bytes = (full | spill) ? 7'd64 : place_end;

endmodule
