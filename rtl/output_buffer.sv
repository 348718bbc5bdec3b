module output_buffer #(
  parameter int MESSAGE_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  // flits from the packer, written from its flit register in the next cycle
  input  logic         flit_write,
  input  logic [511:0] flit_write_data,
  input  logic [6:0]   flit_write_bytes,
  input  logic         flit_write_last,
  output logic         flit_write_ready,
  // message identifiers in start order
  input  logic         message_push,
  input  logic [15:0]  message_push_id,
  output logic         message_space,
  // flit port
  output logic         flit_ready,
  input  logic         flit_grant,
  output logic         flit_valid,
  output logic [511:0] flit_data,
  output logic [6:0]   flit_bytes,
  output logic         flit_last,
  output logic [15:0]  flit_msg_id
);

  localparam int FLITS = 64;
  localparam int FLIT_BITS = $clog2(FLITS);
  localparam int MESSAGE_BITS = $clog2(MESSAGE_DEPTH);

  // message queue, with the byte count of each message's last flit
  logic [15:0]             message_ids [MESSAGE_DEPTH];
  logic [6:0]              message_bytes [MESSAGE_DEPTH];
  logic [MESSAGE_BITS-1:0] message_write_pointer;
  logic [MESSAGE_BITS-1:0] message_pack_pointer;
  logic [MESSAGE_BITS-1:0] message_read_pointer;
  logic [MESSAGE_BITS:0]   message_count;
  logic                    message_pop;

  always_ff @(posedge clk) begin
    if (message_push) begin
      message_ids[message_write_pointer] <= message_push_id;
    end
    if (flit_write && flit_write_last) begin
      message_bytes[message_pack_pointer] <= flit_write_bytes;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      message_write_pointer <= '0;
      message_pack_pointer <= '0;
      message_read_pointer <= '0;
      message_count <= '0;
    end else begin
      if (message_push) begin
        message_write_pointer <= message_write_pointer + 1'b1;
      end
      if (flit_write && flit_write_last) begin
        message_pack_pointer <= message_pack_pointer + 1'b1;
      end
      if (message_pop) begin
        message_read_pointer <= message_read_pointer + 1'b1;
      end
      message_count <= message_count + (MESSAGE_BITS+1)'(message_push) - (MESSAGE_BITS+1)'(message_pop);
    end
  end

  assign message_space = message_count != (MESSAGE_BITS+1)'(MESSAGE_DEPTH);

  // last flag of each stored flit
  logic [FLITS-1:0]     side_last;
  logic [FLIT_BITS-1:0] write_pointer;
  logic [FLIT_BITS-1:0] read_pointer;
  logic [FLIT_BITS:0]   stored;
  logic                 read;

  always_ff @(posedge clk) begin
    if (flit_write) begin
      side_last[write_pointer] <= flit_write_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      if (flit_write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read) begin
        read_pointer <= read_pointer + 1'b1;
      end
      stored <= stored + (FLIT_BITS+1)'(flit_write) - (FLIT_BITS+1)'(read);
    end
  end

  assign flit_write_ready = stored != (FLIT_BITS+1)'(FLITS);

  // flits announced and not yet granted, at most two. a flit is announced
  // when its read is issued, because a grant cannot reach the engine before
  // the read data lands in the prefetch queue
  logic [1:0] announced;
  logic       pop;

  assign pop = flit_valid;

  // the packer's write wins over the read
  assign read = (stored != '0) & ~flit_write & ((announced - {1'b0, flit_grant}) < 2'd2);
  assign message_pop = read & side_last[read_pointer];

  always_ff @(posedge clk) begin
    if (rst) begin
      announced <= '0;
    end else begin
      announced <= announced + {1'b0, read} - {1'b0, flit_grant};
    end
  end

  // array inputs
  logic                 array_ce;
  logic                 array_we;
  logic [FLIT_BITS-1:0] array_address;
  logic [511:0]         array_rdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      array_ce <= 1'b0;
      array_we <= 1'b0;
    end else begin
      array_ce <= flit_write | read;
      array_we <= flit_write;
    end
  end

  always_ff @(posedge clk) begin
    array_address <= flit_write ? write_pointer : read_pointer;
  end

  sram_64x256 u_array_low (
    .clk(clk),
    .ce(array_ce),
    .we(array_we),
    .addr(array_address),
    .wdata(flit_write_data[255:0]),
    .rdata(array_rdata[255:0])
  );

  sram_64x256 u_array_high (
    .clk(clk),
    .ce(array_ce),
    .we(array_we),
    .addr(array_address),
    .wdata(flit_write_data[511:256]),
    .rdata(array_rdata[511:256])
  );

  // read pipeline, side fields travel with the read
  logic        sent;
  logic        sent_last;
  logic [6:0]  sent_bytes;
  logic [15:0] sent_id;
  logic        arrive;
  logic        arrive_last;
  logic [6:0]  arrive_bytes;
  logic [15:0] arrive_id;

  always_ff @(posedge clk) begin
    if (rst) begin
      sent <= 1'b0;
      arrive <= 1'b0;
    end else begin
      sent <= read;
      arrive <= sent;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      sent_last <= side_last[read_pointer];
      sent_bytes <= side_last[read_pointer] ? message_bytes[message_read_pointer] : 7'd64;
      sent_id <= message_ids[message_read_pointer];
    end
    if (sent) begin
      arrive_last <= sent_last;
      arrive_bytes <= sent_bytes;
      arrive_id <= sent_id;
    end
  end

  // prefetch queue, the head drives the flit port
  logic         head_valid;
  logic         spare_valid;
  logic [511:0] spare_data;
  logic [6:0]   spare_bytes;
  logic         spare_last;
  logic [15:0]  spare_id;
  logic         head_after_pop;
  logic         head_from_spare;
  logic         head_load;
  logic         spare_load;
  logic         head_clk;
  logic         spare_clk;

  assign head_after_pop = pop ? spare_valid : head_valid;
  assign head_from_spare = pop & spare_valid;
  assign head_load = head_from_spare | (arrive & ~head_after_pop);
  assign spare_load = arrive & head_after_pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      flit_ready <= 1'b0;
      flit_valid <= 1'b0;
    end else begin
      head_valid <= head_after_pop | arrive;
      spare_valid <= (spare_valid & ~pop) | spare_load;
      flit_ready <= read;
      flit_valid <= flit_grant;
    end
  end

  clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  clock_gate u_spare_gate (
    .clk(clk),
    .enable(spare_load),
    .test_enable(scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_from_spare) begin
      flit_data <= spare_data;
      flit_bytes <= spare_bytes;
      flit_last <= spare_last;
      flit_msg_id <= spare_id;
    end else begin
      flit_data <= array_rdata;
      flit_bytes <= arrive_bytes;
      flit_last <= arrive_last;
      flit_msg_id <= arrive_id;
    end
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= array_rdata;
    spare_bytes <= arrive_bytes;
    spare_last <= arrive_last;
    spare_id <= arrive_id;
  end

endmodule
