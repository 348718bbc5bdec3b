module engine
  import dtpack_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  // dispatch
  input  logic         disp_valid,
  input  logic [2:0]   disp_engine,
  input  logic [47:0]  disp_base,
  input  logic [31:0]  disp_count,
  input  logic [7:0]   disp_prog_last,
  input  logic [15:0]  disp_msg_id,
  input  logic         disp_copy,
  output logic         slot_free,
  // program copy
  output logic         copy_req,
  input  logic         copy_valid,
  input  logic [2:0]   copy_engine,
  input  logic [7:0]   copy_index,
  input  logic [63:0]  copy_data,
  input  logic         copy_last,
  // host line requests
  output logic         req_valid,
  output logic [41:0]  req_line,
  input  logic         req_credit,
  // host responses
  input  logic         rsp_valid,
  input  logic [2:0]   rsp_tag,
  input  logic [511:0] rsp_data,
  // flits
  output logic         flit_ready,
  input  logic         flit_grant,
  output logic         flit_valid,
  output logic [511:0] flit_data,
  output logic [6:0]   flit_bytes,
  output logic         flit_last,
  output logic [15:0]  flit_msg_id,
  output logic         busy
);

  localparam int BLOCK_FIFO_DEPTH = 4;
  localparam int MESSAGE_DEPTH = 8;
  localparam logic [2:0] ENGINE_ID = 3'(INDEX);

  // the program length is known from the copy's last word
  logic unused_prog_last;

  assign unused_prog_last = ^disp_prog_last;

  // broadcast filters
  logic disp_hit;
  logic copy_hit;
  logic rsp_hit;

  assign disp_hit = disp_valid & (disp_engine == ENGINE_ID);
  assign copy_hit = copy_valid & (copy_engine == ENGINE_ID);
  assign rsp_hit = rsp_valid & (rsp_tag == ENGINE_ID);

  // engine clock, kept running for every arrival and for reset
  logic engine_clk;
  logic engine_enable;

  assign engine_enable = rst | busy | disp_hit | copy_hit | rsp_hit | flit_grant | req_credit;

  clock_gate u_gate (
    .clk(clk),
    .enable(engine_enable),
    .test_enable(scan_en),
    .gated_clk(engine_clk)
  );

  // sequencer
  logic              staged;
  logic              message_space;
  logic              message_start;
  logic [15:0]       message_id;
  logic              block_valid;
  logic [ADDR_W-1:0] block_address;
  logic [3:0]        block_length;
  logic              block_cross;
  logic              block_end;
  logic              block_marker;
  logic              block_pop;

  sequencer #(
    .FIFO_DEPTH(BLOCK_FIFO_DEPTH)
  ) u_sequencer (
    .clk(engine_clk),
    .rst(rst),
    .scan_en(scan_en),
    .disp_hit(disp_hit),
    .disp_base(disp_base),
    .disp_count(disp_count),
    .disp_msg_id(disp_msg_id),
    .disp_copy(disp_copy),
    .slot_free(slot_free),
    .staged(staged),
    .copy_req(copy_req),
    .copy_hit(copy_hit),
    .copy_index(copy_index),
    .copy_data(copy_data),
    .copy_last(copy_last),
    .message_space(message_space),
    .message_start(message_start),
    .message_id(message_id),
    .block_valid(block_valid),
    .block_address(block_address),
    .block_length(block_length),
    .block_cross(block_cross),
    .block_end(block_end),
    .block_marker(block_marker),
    .block_pop(block_pop)
  );

  // block fifo
  localparam int BLOCK_W = ADDR_W + 4 + 3;

  logic               head_valid;
  logic [BLOCK_W-1:0] head_data;
  logic [ADDR_W-1:0]  head_address;
  logic [3:0]         head_length;
  logic               head_cross;
  logic               head_end;
  logic               head_marker;

  block_fifo #(
    .WIDTH(BLOCK_W),
    .DEPTH(BLOCK_FIFO_DEPTH)
  ) u_block_fifo (
    .clk(engine_clk),
    .rst(rst),
    .scan_en(scan_en),
    .push(block_valid),
    .push_data({block_address, block_length, block_cross, block_end, block_marker}),
    .pop(block_pop),
    .head_valid(head_valid),
    .head_data(head_data)
  );

  assign {head_address, head_length, head_cross, head_end, head_marker} = head_data;

  // coalescer
  logic       slot_release;
  logic       record_push;
  logic       record_full;
  logic [5:0] record_offset;
  logic [3:0] record_length;
  logic [6:0] record_spacing;
  logic [5:0] record_repeat;
  logic       record_cross;
  logic       record_step;
  logic       record_end;
  logic       record_empty;

  coalescer u_coalescer (
    .clk(engine_clk),
    .rst(rst),
    .head_valid(head_valid),
    .head_address(head_address),
    .head_length(head_length),
    .head_cross(head_cross),
    .head_end(head_end),
    .head_marker(head_marker),
    .head_pop(block_pop),
    .req_valid(req_valid),
    .req_line(req_line),
    .req_credit(req_credit),
    .slot_release(slot_release),
    .record_push(record_push),
    .record_full(record_full),
    .record_offset(record_offset),
    .record_length(record_length),
    .record_spacing(record_spacing),
    .record_repeat(record_repeat),
    .record_cross(record_cross),
    .record_step(record_step),
    .record_end(record_end),
    .record_empty(record_empty)
  );

  // block queue of run records
  localparam int RECORD_W = 6 + 4 + 7 + 6 + 4;

  logic                queue_valid;
  logic [RECORD_W-1:0] queue_data;
  logic                queue_pop;
  logic [5:0]          queue_offset;
  logic [3:0]          queue_length;
  logic [6:0]          queue_spacing;
  logic [5:0]          queue_repeat;
  logic                queue_cross;
  logic                queue_step;
  logic                queue_end;
  logic                queue_empty;

  block_queue #(
    .WIDTH(RECORD_W),
    .DEPTH(BLOCK_QUEUE_DEPTH)
  ) u_block_queue (
    .clk(engine_clk),
    .rst(rst),
    .scan_en(scan_en),
    .push(record_push),
    .push_data({record_offset, record_length, record_spacing, record_repeat,
                record_cross, record_step, record_end, record_empty}),
    .full(record_full),
    .pop(queue_pop),
    .head_valid(queue_valid),
    .head_data(queue_data)
  );

  assign {queue_offset, queue_length, queue_spacing, queue_repeat,
          queue_cross, queue_step, queue_end, queue_empty} = queue_data;

  // landing buffer
  logic         line_read_want;
  logic         line_read_issue;
  logic         line_read_valid;
  logic [511:0] line_read_data;

  landing_buffer u_landing_buffer (
    .clk(engine_clk),
    .rst(rst),
    .rsp_hit(rsp_hit),
    .rsp_data(rsp_data),
    .read_want(line_read_want),
    .read_issue(line_read_issue),
    .read_valid(line_read_valid),
    .read_data(line_read_data)
  );

  // byte packer
  logic         flit_write;
  logic [511:0] flit_write_data;
  logic [6:0]   flit_write_bytes;
  logic         flit_write_last;
  logic         flit_write_ready;

  byte_packer u_byte_packer (
    .clk(engine_clk),
    .rst(rst),
    .scan_en(scan_en),
    .record_valid(queue_valid),
    .record_offset(queue_offset),
    .record_length(queue_length),
    .record_spacing(queue_spacing),
    .record_repeat(queue_repeat),
    .record_cross(queue_cross),
    .record_step(queue_step),
    .record_end(queue_end),
    .record_empty(queue_empty),
    .record_pop(queue_pop),
    .slot_release(slot_release),
    .line_read_want(line_read_want),
    .line_read_issue(line_read_issue),
    .line_read_valid(line_read_valid),
    .line_read_data(line_read_data),
    .flit_write(flit_write),
    .flit_write_data(flit_write_data),
    .flit_write_bytes(flit_write_bytes),
    .flit_write_last(flit_write_last),
    .flit_write_ready(flit_write_ready)
  );

  // output buffer
  output_buffer #(
    .MESSAGE_DEPTH(MESSAGE_DEPTH)
  ) u_output_buffer (
    .clk(engine_clk),
    .rst(rst),
    .scan_en(scan_en),
    .flit_write(flit_write),
    .flit_write_data(flit_write_data),
    .flit_write_bytes(flit_write_bytes),
    .flit_write_last(flit_write_last),
    .flit_write_ready(flit_write_ready),
    .message_push(message_start),
    .message_push_id(message_id),
    .message_space(message_space),
    .flit_ready(flit_ready),
    .flit_grant(flit_grant),
    .flit_valid(flit_valid),
    .flit_data(flit_data),
    .flit_bytes(flit_bytes),
    .flit_last(flit_last),
    .flit_msg_id(flit_msg_id)
  );

  // busy from dispatch until the last flit of every started message is sent
  logic [5:0] messages;
  logic [5:0] messages_next;

  assign messages_next = messages + 6'(message_start) - 6'(flit_valid & flit_last);

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      messages <= '0;
      busy <= 1'b0;
    end else begin
      messages <= messages_next;
      busy <= disp_hit | staged | (messages_next != '0);
    end
  end

endmodule
