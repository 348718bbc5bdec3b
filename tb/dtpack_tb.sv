`timescale 1ns/1ps

module dtpack_tb #(
  // the engine count that the design's sources were built with; the bench
  // never overrides the design's parameters, it checks CONFIG against this
  parameter int NUM_ENGINES = 3
);

  import dtpack_pkg::*;
  import dtpack_model_pkg::*;
  import dtpack_tb_pkg::*;

  // clocks

  real period_ns = 0.909;
  real drive_delay = 0.18;
  logic clk = 1'b0;
  logic axil_clk = 1'b0;

  initial begin
    real high_ns, low_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    drive_delay = period_ns / 5.0;
    forever begin
      #(low_ns);
      clk = 1'b1;
      axil_clk = ~axil_clk;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // design ports

  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;
  logic host_req_valid;
  logic host_req_ready = 1'b0;
  logic [47:0] host_req_addr;
  logic [2:0] host_req_tag;
  logic host_rsp_valid = 1'b0;
  logic host_rsp_ready;
  logic [511:0] host_rsp_data = '0;
  logic [2:0] host_rsp_tag = '0;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic [511:0] m_axis_tdata;
  logic [63:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic [2:0] m_axis_tid;
  logic [15:0] m_axis_tuser;
  logic desc_valid = 1'b0;
  logic desc_ready;
  logic [127:0] desc_data = '0;
  logic cpl_valid;
  logic cpl_ready = 1'b0;
  logic [31:0] cpl_data;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [15:0] s_axil_awaddr = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [15:0] s_axil_araddr = '0;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  dtpack dut (
    .clk(clk),
    .axil_clk(axil_clk),
    .rst_n(rst_n),
    .axil_rst_n(axil_rst_n),
    .host_req_valid(host_req_valid),
    .host_req_ready(host_req_ready),
    .host_req_addr(host_req_addr),
    .host_req_tag(host_req_tag),
    .host_rsp_valid(host_rsp_valid),
    .host_rsp_ready(host_rsp_ready),
    .host_rsp_data(host_rsp_data),
    .host_rsp_tag(host_rsp_tag),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tid(m_axis_tid),
    .m_axis_tuser(m_axis_tuser),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_data(cpl_data),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bench state

  string test_name = "workload";
  bit failed = 1'b0;
  int engines = 0;
  longint cycle = 0;
  longint run_start = 0;
  longint cycle_limit = 3_000_000;
  int watchdog_cycles = 20_000;
  longint core_progress = 0;
  longint axil_progress = 0;

  RegisterFile registers = new(6);
  MessageRecord messages[int];
  MessageRecord pending[$];
  MessageRecord presented = null;
  int next_id = 1;
  int next_order = 0;
  int outstanding = 0;
  int desc_gap_percent = 0;
  longint descriptors_accepted = 0;
  int endless_words = 4000;

  address_t host_seen[8][$];
  address_t host_queue_address[8][$];
  longint host_queue_due[8][$];
  longint host_last_due[8] = '{default: 0};
  int host_latency_min = 20;
  int host_latency_max = 20;
  int host_pick = 0;
  int host_presented_tag = 0;
  bit host_presenting = 1'b0;
  int engine_last_order[8] = '{default: -1};

  ReadyPattern request_pattern = new(100);
  ReadyPattern flit_pattern = new(100);
  ReadyPattern completion_pattern = new(100);
  ReadyPattern write_response_pattern = new(100);
  ReadyPattern read_response_pattern = new(100);

  longint requests_accepted = 0;
  longint responses_sent = 0;
  longint flits_accepted = 0;
  longint bytes_accepted = 0;
  longint last_flits = 0;
  longint data_completions = 0;
  longint completions = 0;
  longint completions_since_reset = 0;

  bit measuring = 1'b0;
  longint measure_from = 0;
  longint measure_to = 0;
  longint measure_start_cycle = -1;
  longint measure_start_bytes = 0;
  longint measure_end_cycle = -1;
  longint measure_end_bytes = 0;
  longint window_bytes[8] = '{default: 0};
  longint engine_bytes[8] = '{default: 0};

  bit logging = 1'b0;
  int flit_engines[$];
  int request_engines[$];

  bit core_low_previous = 1'b0;
  int core_high_run = 0;
  bit request_waiting = 1'b0;
  logic [50:0] request_held = '0;
  bit flit_waiting = 1'b0;
  logic [595:0] flit_held = '0;
  bit completion_waiting = 1'b0;
  logic [31:0] completion_held = '0;

  bit axil_low_previous = 1'b0;
  bit axil_was_reset = 1'b0;
  int write_token = 0;
  int read_token = 0;
  bit write_busy = 1'b0;
  bit read_busy = 1'b0;
  bit write_in_flight = 1'b0;
  bit read_in_flight = 1'b0;
  int forked_response = 0;
  logic [31:0] forked_data = '0;
  bit aw_fire = 1'b0;
  bit w_fire = 1'b0;
  bit b_fire = 1'b0;
  bit ar_fire = 1'b0;
  bit r_fire = 1'b0;
  logic [1:0] b_resp = '0;
  logic [1:0] r_resp = '0;
  logic [31:0] r_data = '0;
  int aw_count = 0;
  int w_count = 0;
  int b_count = 0;
  int ar_count = 0;
  int r_count = 0;
  int reset_handshakes = 0;
  bit b_waiting = 1'b0;
  logic [1:0] b_held = '0;
  bit r_waiting = 1'b0;
  logic [33:0] r_held = '0;
  byte response_order[$];

  // failure

  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (test %s, cycle %0d)", reason, test_name, cycle);
      $fatal(1, "%s", reason);
    end
  endfunction

  // messages and predictions

  function automatic void add_candidate(MessageRecord m, Datatype source, address_t base, logic [31:0] count);
    Candidate c = new();
    Sequencer sequencer = new();
    block_t map[$];
    c.source = source;
    if (m.endless) begin
      sequencer.prefix_only = 1'b1;
      sequencer.word_limit = endless_words;
    end
    c.prediction = sequencer.run(source.words, base, count);
    if (c.prediction.error != "") fail($sformatf("model: %s: %s", source.name, c.prediction.error));
    if (m.endless) begin
      if (c.prediction.finished) fail($sformatf("bench: %s finishes within %0d words", source.name, endless_words));
      m.candidates.push_back(c);
      return;
    end
    source.type_map(base, longint'(count), map);
    take_map(c, map);
    m.candidates.push_back(c);
  endfunction

  // the reference bytes of a candidate, from a type map that its program must agree with
  function automatic void take_map(Candidate c, block_t map[$]);
    string name = c.source.name;
    if (map.size() != c.prediction.blocks.size())
      fail($sformatf("type map of %s has %0d blocks, its program emits %0d", name, map.size(),
                     c.prediction.blocks.size()));
    foreach (map[i]) begin
      if (map[i].address !== c.prediction.blocks[i].address || map[i].length != c.prediction.blocks[i].length)
        fail($sformatf("type map of %s: block %0d is %h+%0d, its program emits %h+%0d", name, i,
                       map[i].address, map[i].length, c.prediction.blocks[i].address, c.prediction.blocks[i].length));
      for (int k = 0; k < map[i].length; k++) c.reference.push_back(host_byte(map[i].address + address_t'(k)));
    end
  endfunction

  // a program written word by word, with the type map that its test derives
  function automatic MessageRecord make_listed_message(Datatype source, address_t base, logic [31:0] count,
                                                      block_t map[$], string label);
    MessageRecord m = new();
    Candidate c = new();
    Sequencer sequencer = new();
    if (next_id > 16'hFFFF) fail("bench: message identifiers exhausted");
    if (count == 0) fail($sformatf("bench: %s sent with a count of zero", source.name));
    m.id = next_id++;
    m.label = label;
    m.descriptor = descriptor(base, count, source.store_address, source.last(), m.id);
    c.source = source;
    c.prediction = sequencer.run(source.words, base, count);
    if (c.prediction.error != "") fail($sformatf("model: %s: %s", source.name, c.prediction.error));
    take_map(c, map);
    m.candidates.push_back(c);
    messages[m.id] = m;
    return m;
  endfunction

  function automatic MessageRecord make_message(Datatype source, address_t base, logic [31:0] count, string label,
                                               bit endless = 1'b0);
    MessageRecord m = new();
    if (next_id > 16'hFFFF) fail("bench: message identifiers exhausted");
    m.id = next_id++;
    m.label = label;
    m.endless = endless;
    m.descriptor = descriptor(base, count, source.store_address, source.last(), m.id);
    m.zero_count = (count == 0);
    if (!m.zero_count) add_candidate(m, source, base, count);
    messages[m.id] = m;
    return m;
  endfunction

  function automatic address_t random_address();
    return {16'($urandom()), 32'($urandom())};
  endfunction

  function automatic void submit(MessageRecord m);
    pending.push_back(m);
  endfunction

  function automatic MessageRecord send(Datatype source, address_t base, logic [31:0] count, string label);
    MessageRecord m = make_message(source, base, count, label);
    submit(m);
    return m;
  endfunction

  // flit check against the model's flit of the same index

  function automatic string flit_mismatch(Prediction p, int index);
    logic [511:0] data;
    logic [63:0] keep;
    bit last;
    if (index >= p.flit_count()) return $sformatf("flit %0d, but the model has %0d flits", index, p.flit_count());
    p.flit(index, data, keep, last);
    if (m_axis_tkeep !== keep) return $sformatf("flit %0d: tkeep %h, expected %h", index, m_axis_tkeep, keep);
    if (m_axis_tlast !== last) return $sformatf("flit %0d: tlast %b, expected %b", index, m_axis_tlast, last);
    for (int k = 0; k < 64; k++) begin
      if (keep[k] && m_axis_tdata[8*k +: 8] !== data[8*k +: 8])
        return $sformatf("flit %0d: byte %0d is %h, expected %h", index, k, m_axis_tdata[8*k +: 8], data[8*k +: 8]);
    end
    return "";
  endfunction

  function automatic void check_flit();
    MessageRecord m;
    int id = int'(m_axis_tuser);
    int engine = int'(m_axis_tid);
    string reasons[$];
    Candidate kept[$];
    int size = 0;
    flits_accepted++;
    core_progress = cycle;
    if (!messages.exists(id)) fail($sformatf("flit for unknown message %0d", id));
    m = messages[id];
    if (m.dead) fail($sformatf("flit of message %0d after the core reset that dropped it", id));
    if (!m.accepted) fail($sformatf("flit of message %0d before its descriptor was accepted", id));
    if (m.completed) fail($sformatf("flit of message %0d after its completion", id));
    if (m.last_seen) fail($sformatf("flit of message %0d after its last flit", id));
    if (m.zero_count) fail($sformatf("flit of message %0d, a descriptor with a count of zero", id));
    if (engine >= engines) fail($sformatf("flit of message %0d with tid %0d, beyond %0d engines", id, engine, engines));
    if (m.engine < 0) begin
      m.engine = engine;
      if (m.order <= engine_last_order[engine])
        fail($sformatf("message %0d on engine %0d started after a later descriptor", id, engine));
      engine_last_order[engine] = m.order;
    end else if (m.engine != engine) begin
      fail($sformatf("flit of message %0d with tid %0d, earlier flits on %0d", id, engine, m.engine));
    end
    foreach (m.candidates[i]) begin
      string reason = flit_mismatch(m.candidates[i].prediction, m.flits);
      if (reason == "") kept.push_back(m.candidates[i]);
      else reasons.push_back(reason);
    end
    if (kept.size() == 0) fail($sformatf("message %0d (%s): %s", id, m.label, reasons[0]));
    m.candidates = kept;
    for (int k = 0; k < 64; k++) begin
      if (m_axis_tkeep[k]) begin
        m.received.push_back(m_axis_tdata[8*k +: 8]);
        size++;
      end
    end
    m.flits++;
    m.offset += size;
    m.flit_cycle = cycle;
    if (logging) flit_engines.push_back(engine);
    if (measuring && measure_start_cycle >= 0 && measure_end_cycle < 0) window_bytes[engine] += size;
    bytes_accepted += size;
    engine_bytes[engine] += size;
    if (measuring) begin
      if (measure_start_cycle < 0 && bytes_accepted >= measure_from) begin
        measure_start_cycle = cycle;
        measure_start_bytes = bytes_accepted;
      end
      if (measure_end_cycle < 0 && bytes_accepted >= measure_to) begin
        measure_end_cycle = cycle;
        measure_end_bytes = bytes_accepted;
      end
    end
    if (m_axis_tlast) begin
      m.last_seen = 1'b1;
      m.last_cycle = cycle;
      last_flits++;
      if (m.received.size() != m.candidates[0].reference.size())
        fail($sformatf("message %0d packed %0d bytes, its type map has %0d", id, m.received.size(),
                       m.candidates[0].reference.size()));
      foreach (m.received[i]) begin
        if (m.received[i] !== m.candidates[0].reference[i])
          fail($sformatf("message %0d: packed byte %0d is %h, the type map gives %h", id, i, m.received[i],
                         m.candidates[0].reference[i]));
      end
      m.received.delete();
    end
  endfunction

  // host requests of one message, in order on its engine's tag
  function automatic void check_requests(MessageRecord m);
    Prediction p = m.candidates[0].prediction;
    int e = m.engine;
    for (int i = 0; i < p.lines.size(); i++) begin
      address_t seen;
      if (host_seen[e].size() == 0)
        fail($sformatf("message %0d on engine %0d: host request %0d of %0d (line %h) never came", m.id, e, i,
                       p.lines.size(), p.lines[i]));
      seen = host_seen[e].pop_front();
      if (seen !== p.lines[i])
        fail($sformatf("message %0d on engine %0d: host request %0d is %h, expected %h", m.id, e, i, seen, p.lines[i]));
    end
  endfunction

  function automatic void check_completion();
    MessageRecord m;
    int id = int'(cpl_data[CPL_MSG_ID_HI:CPL_MSG_ID_LO]);
    int engine = int'(cpl_data[CPL_ENGINE_HI:CPL_ENGINE_LO]);
    bit no_data = cpl_data[CPL_NO_DATA];
    completions++;
    completions_since_reset++;
    core_progress = cycle;
    if (cpl_data[31:20] != 0) fail($sformatf("completion %h has reserved bits set", cpl_data));
    if (!messages.exists(id)) fail($sformatf("completion for unknown message %0d", id));
    m = messages[id];
    if (m.dead) fail($sformatf("completion of message %0d after the core reset that dropped it", id));
    if (!m.accepted) fail($sformatf("completion of message %0d before its descriptor was accepted", id));
    if (m.completed) fail($sformatf("second completion of message %0d", id));
    if (m.endless)
      fail($sformatf("completion of message %0d (%s), whose program runs for far longer", id, m.label));
    if (m.zero_count) begin
      if (engine != 0 || !no_data)
        fail($sformatf("completion of zero-count message %0d: engine %0d no_data %b, expected 0 and 1", id, engine, no_data));
    end else begin
      if (engine >= engines) fail($sformatf("completion of message %0d names engine %0d", id, engine));
      if (m.engine < 0) begin
        Candidate kept[$];
        if (!no_data) fail($sformatf("completion of message %0d without no_data, but no flit came", id));
        foreach (m.candidates[i]) if (m.candidates[i].prediction.bytes.size() == 0) kept.push_back(m.candidates[i]);
        if (kept.size() == 0)
          fail($sformatf("message %0d (%s) completed with no_data, the model expects %0d bytes", id, m.label,
                         m.total_bytes()));
        m.candidates = kept;
        m.engine = engine;
      end else begin
        if (engine != m.engine) fail($sformatf("completion of message %0d names engine %0d, its flits came from %0d", id, engine, m.engine));
        if (no_data) fail($sformatf("completion of message %0d has no_data set after %0d flits", id, m.flits));
        if (!m.last_seen) fail($sformatf("completion of message %0d before its last flit", id));
        if (m.last_cycle >= cycle) fail($sformatf("completion of message %0d in the cycle of its last flit", id));
        data_completions++;
        check_requests(m);
      end
    end
    if (cpl_data !== completion(id, m.zero_count ? 0 : m.engine, m.total_bytes() == 0))
      fail($sformatf("completion %h of message %0d differs from the model's", cpl_data, id));
    m.completed = 1'b1;
    m.complete_cycle = cycle;
    outstanding--;
    foreach (m.candidates[i]) begin
      Candidate c = m.candidates[i];
      c.reference.delete();
    end
  endfunction

  // every output against the cycle model, then the model steps over the edge.
  // axil_clk rises with every odd clk edge

  BlockModel model = new();
  longint model_edges = 0;

  function automatic void expect_port(string port, logic [511:0] actual, bit [511:0] expected, bit [511:0] known);
    if ((((actual ^ expected) & known) !== '0))
      fail($sformatf("cycle check: %s is %0h, the model expects %0h", port, actual & known, expected & known));
  endfunction

  function automatic void step_model();
    pins_out_t o = model.outputs();
    pins_in_t in;
    bit [511:0] tdata_known;
    for (int k = 0; k < 64; k++) tdata_known[8*k +: 8] = {8{o.tdata_known[k]}};
    model_edges++;
    if (model.core_known) begin
      expect_port("host_req_valid", host_req_valid, o.host_req_valid, 1);
      expect_port("host_req_addr", host_req_addr, o.host_req_addr, {512{o.request_known}});
      expect_port("host_req_tag", host_req_tag, o.host_req_tag, {512{o.request_known}});
      expect_port("host_rsp_ready", host_rsp_ready, o.host_rsp_ready, 1);
      expect_port("m_axis_tvalid", m_axis_tvalid, o.m_axis_tvalid, 1);
      expect_port("m_axis_tdata", m_axis_tdata, o.m_axis_tdata, tdata_known);
      expect_port("m_axis_tkeep", m_axis_tkeep, o.m_axis_tkeep, {512{o.flit_known}});
      expect_port("m_axis_tlast", m_axis_tlast, o.m_axis_tlast, {512{o.flit_known}});
      expect_port("m_axis_tid", m_axis_tid, o.m_axis_tid, {512{o.flit_known}});
      expect_port("m_axis_tuser", m_axis_tuser, o.m_axis_tuser, {512{o.flit_known}});
      expect_port("desc_ready", desc_ready, o.desc_ready, 1);
      expect_port("cpl_valid", cpl_valid, o.cpl_valid, 1);
      expect_port("cpl_data", cpl_data, o.cpl_data, {512{o.cpl_known}});
    end
    if (model.core_known && model.axil_known) begin
      expect_port("s_axil_awready", s_axil_awready, o.awready, 1);
      expect_port("s_axil_wready", s_axil_wready, o.wready, 1);
      expect_port("s_axil_bvalid", s_axil_bvalid, o.bvalid, 1);
      expect_port("s_axil_bresp", s_axil_bresp, o.bresp, {512{o.bresp_known}});
      expect_port("s_axil_arready", s_axil_arready, o.arready, 1);
      expect_port("s_axil_rvalid", s_axil_rvalid, o.rvalid, 1);
      expect_port("s_axil_rresp", s_axil_rresp, o.rresp, {512{o.rresp_known}});
      expect_port("s_axil_rdata", s_axil_rdata, o.rdata, {512{o.rdata_known}});
    end
    // scan_out is not compared: the RTL ties it low, and once the chains
    // are stitched it carries each chain's last flop in functional mode too

    in.rst_n = rst_n;
    in.axil_rst_n = axil_rst_n;
    in.axil_edge = model_edges % 2 == 1;
    in.host_req_ready = host_req_ready;
    in.host_rsp_valid = host_rsp_valid;
    in.host_rsp_data = host_rsp_data;
    in.host_rsp_tag = host_rsp_tag;
    in.m_axis_tready = m_axis_tready;
    in.desc_valid = desc_valid;
    in.desc_data = desc_data;
    in.cpl_ready = cpl_ready;
    in.awvalid = s_axil_awvalid;
    in.awaddr = s_axil_awaddr;
    in.wvalid = s_axil_wvalid;
    in.wdata = s_axil_wdata;
    in.wstrb = s_axil_wstrb;
    in.bready = s_axil_bready;
    in.arvalid = s_axil_arvalid;
    in.araddr = s_axil_araddr;
    in.rready = s_axil_rready;
    note_count_loads();
    note_copy_reads();
    model.clock(in);
    check_count_loads();
    check_copy_reads();
  endfunction

  // count loads that the model executes on levels 1 to 7, tallied by the bits
  // that the level's count register holds after the edge

  bit count_watch = 1'b0;
  bit count_loading[8];
  int count_level[8];
  logic [26:0] count_loaded[8];
  int held_one[LEVELS][COUNT_HI+1];
  int held_zero[LEVELS][COUNT_HI+1];

  function automatic void note_count_loads();
    if (!count_watch) return;
    for (int e = 0; e < engines; e++) begin
      EngineModel unit = model.engine[e];
      word_t w = unit.word;
      count_loading[e] = !model.rst && unit.running && !unit.stop && w[KIND_HI:KIND_LO] == KIND_COUNT;
      count_level[e] = int'(w[LEVEL_HI:LEVEL_LO]);
      count_loaded[e] = w[COUNT_HI:COUNT_LO];
    end
  endfunction

  function automatic void check_count_loads();
    if (!count_watch) return;
    for (int e = 0; e < engines; e++) begin
      int level = count_level[e];
      logic [31:0] held;
      if (!count_loading[e] || level == 0) continue;
      held = model.engine[e].count[level];
      if (held !== 32'(count_loaded[e]))
        fail($sformatf("model: engine %0d holds %h on level %0d after a count load of %h", e, held, level,
                       count_loaded[e]));
      for (int k = 0; k <= COUNT_HI; k++) begin
        if (held[k]) held_one[level][k]++;
        else held_zero[level][k]++;
      end
    end
  endfunction

  // copy reads as the model's store grants them, against the interface's
  // order: none while the register file has the store, else the first
  // requesting engine after the last one granted, from engine 0 after rst_n.
  // a store write restarts every copy in progress that covers the word from
  // index 0, and every other read takes the next index

  bit copy_watch = 1'b0;
  bit copy_reset;
  bit copy_store_access;
  bit copy_store_write;
  bit copy_requesting[8];
  bit copy_starting[8];
  bit copy_covered[8];
  bit copy_restarted[8];
  int copy_next_index[8];
  int copy_last_granted = 0;
  longint copy_grants = 0;
  longint copy_contested = 0;
  longint copy_all_engines = 0;
  longint copy_restarts = 0;
  longint copies_finished = 0;

  function automatic void note_copy_reads();
    if (!copy_watch) return;
    copy_reset = model.rst;
    copy_store_access = model.registers.store_valid;
    copy_store_write = model.registers.store_valid && model.registers.store_write;
    for (int e = 0; e < engines; e++) begin
      bit [9:0] offset = model.registers.store_word - model.store.base[e];
      copy_requesting[e] = model.store.running[e] && model.store.request_seen[e];
      copy_starting[e] = model.store.request_seen[e] && !model.store.request_before[e];
      copy_covered[e] = model.store.running[e] && offset[9:8] == 0 && offset[7:0] <= model.store.last[e];
    end
  endfunction

  function automatic void check_copy_reads();
    int requesting = 0;
    int expected = -1;
    int granted;
    if (!copy_watch) return;
    if (copy_reset) begin
      copy_last_granted = engines - 1;
      foreach (copy_next_index[e]) copy_next_index[e] = 0;
      foreach (copy_restarted[e]) copy_restarted[e] = 1'b0;
      return;
    end
    for (int step = 1; step <= engines; step++) begin
      int e = (copy_last_granted + step) % engines;
      if (copy_requesting[e]) begin
        requesting++;
        if (expected < 0) expected = e;
      end
    end
    if (copy_store_access) expected = -1;
    granted = model.store.read_copy ? int'(model.store.read_engine) : -1;
    if (granted != expected)
      fail($sformatf("copy read granted to engine %0d, the order gives %0d (last granted %0d, %0d requesting, store access %b)",
                     granted, expected, copy_last_granted, requesting, copy_store_access));
    if (granted >= 0) begin
      if (int'(model.store.read_index) != copy_next_index[granted])
        fail($sformatf("copy read of engine %0d at index %0d, expected index %0d", granted, model.store.read_index,
                       copy_next_index[granted]));
      copy_grants++;
      if (requesting > 1) copy_contested++;
      if (requesting == engines) copy_all_engines++;
      if (copy_restarted[granted]) copy_restarts++;
      copy_restarted[granted] = 1'b0;
      copy_next_index[granted]++;
      if (model.store.read_last) begin
        copies_finished++;
        copy_next_index[granted] = 0;
      end
      copy_last_granted = granted;
    end
    for (int e = 0; e < engines; e++) begin
      if (copy_starting[e]) copy_next_index[e] = 0;
      if (copy_store_write && copy_covered[e]) begin
        copy_restarted[e] = copy_next_index[e] > 0;
        copy_next_index[e] = 0;
      end
    end
  endfunction

  // a core reset drops the messages in flight and the host's reads

  function automatic void core_reset_seen();
    foreach (messages[id]) begin
      MessageRecord m = messages[id];
      if (m.accepted && !m.completed && !m.dead) begin
        m.dead = 1'b1;
        outstanding--;
      end
    end
    for (int e = 0; e < 8; e++) begin
      host_seen[e].delete();
      host_queue_address[e].delete();
      host_queue_due[e].delete();
      host_last_due[e] = 0;
      engine_last_order[e] = -1;
    end
    host_presenting = 1'b0;
    if (presented != null) pending.push_front(presented);
    presented = null;
    completions_since_reset = 0;
    registers.core_reset();
  endfunction

  // agents on clk

  task automatic descriptor_side();
    if (desc_valid && desc_ready) begin
      presented.accepted = 1'b1;
      presented.accept_cycle = cycle;
      presented.order = next_order++;
      outstanding++;
      descriptors_accepted++;
      core_progress = cycle;
      presented = null;
    end
    if (presented == null) begin
      if (pending.size() > 0 && $urandom_range(99) >= desc_gap_percent) begin
        presented = pending.pop_front();
        desc_valid <= 1'b1;
        desc_data <= presented.descriptor;
      end else begin
        desc_valid <= 1'b0;
      end
    end
  endtask

  task automatic host_request_side();
    if (host_req_valid && host_req_ready) begin
      int tag = int'(host_req_tag);
      longint due;
      if (host_req_addr[5:0] != 0) fail($sformatf("host request %h is not a line address", host_req_addr));
      if (tag >= engines) fail($sformatf("host request with tag %0d, beyond %0d engines", tag, engines));
      host_seen[tag].push_back(host_req_addr);
      if (logging) request_engines.push_back(tag);
      due = cycle + host_latency_min + $urandom_range(host_latency_max - host_latency_min);
      if (due <= host_last_due[tag]) due = host_last_due[tag] + 1;
      host_last_due[tag] = due;
      host_queue_address[tag].push_back(host_req_addr);
      host_queue_due[tag].push_back(due);
      requests_accepted++;
      core_progress = cycle;
    end
  endtask

  task automatic host_response_side();
    if (host_presenting && host_rsp_ready) begin
      void'(host_queue_address[host_presented_tag].pop_front());
      void'(host_queue_due[host_presented_tag].pop_front());
      host_presenting = 1'b0;
      responses_sent++;
      core_progress = cycle;
    end
    if (!host_presenting) begin
      for (int i = 0; i < 8 && !host_presenting; i++) begin
        int tag = (host_pick + i) % 8;
        if (host_queue_due[tag].size() > 0 && host_queue_due[tag][0] <= cycle) begin
          host_rsp_valid <= 1'b1;
          host_rsp_tag <= 3'(tag);
          host_rsp_data <= host_line(host_queue_address[tag][0]);
          host_presenting = 1'b1;
          host_presented_tag = tag;
          host_pick = tag + 1;
        end
      end
      if (!host_presenting) host_rsp_valid <= 1'b0;
    end
  endtask

  // outputs during and after a core reset, and held data until ready
  function automatic void check_core_outputs();
    if (core_low_previous && (host_req_valid || host_rsp_ready || m_axis_tvalid || desc_ready || cpl_valid))
      fail($sformatf("clk outputs high after an edge with rst_n low: host_req_valid %b host_rsp_ready %b m_axis_tvalid %b desc_ready %b cpl_valid %b",
                     host_req_valid, host_rsp_ready, m_axis_tvalid, desc_ready, cpl_valid));
    if (core_high_run >= 3 && !host_rsp_ready) fail("host_rsp_ready low out of reset");
    if (request_waiting && (!host_req_valid || {host_req_addr, host_req_tag} !== request_held))
      fail("host request dropped or changed before host_req_ready");
    if (flit_waiting && (!m_axis_tvalid || {m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tid, m_axis_tuser} !== flit_held))
      fail("flit dropped or changed before m_axis_tready");
    if (completion_waiting && (!cpl_valid || cpl_data !== completion_held))
      fail("completion dropped or changed before cpl_ready");
  endfunction

  // +seed=N seeds the main process, and each clocked process at its first
  // edge with a seed of its own: $urandom draws from the calling process, so
  // without this the host latencies and ready patterns followed only the
  // simulator's seed
  function automatic void seed_process(int offset);
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed + offset));
  endfunction

  bit core_side_seeded = 1'b0;
  bit axil_side_seeded = 1'b0;

  always @(posedge clk) begin : core_side
    bit core_up;
    if (!core_side_seeded) begin
      core_side_seeded = 1'b1;
      seed_process(1);
    end
    cycle = cycle + 1;
    step_model();
    core_up = rst_n;
    if (!core_up && !core_low_previous) core_reset_seen();
    check_core_outputs();

    if (core_up) begin
      descriptor_side();
      host_request_side();
      host_response_side();
      if (m_axis_tvalid && m_axis_tready) check_flit();
      if (cpl_valid && cpl_ready) check_completion();
      if (last_flits - data_completions > 256)
        fail($sformatf("%0d last flits accepted with their completions not taken, beyond the completion queue",
                       last_flits - data_completions));
    end else begin
      desc_valid <= 1'b0;
      host_rsp_valid <= 1'b0;
    end
    host_req_ready <= core_up && request_pattern.next();
    m_axis_tready <= core_up && flit_pattern.next();
    cpl_ready <= core_up && completion_pattern.next();

    request_waiting = core_up && host_req_valid && !host_req_ready;
    request_held = {host_req_addr, host_req_tag};
    flit_waiting = core_up && m_axis_tvalid && !m_axis_tready;
    flit_held = {m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tid, m_axis_tuser};
    completion_waiting = core_up && cpl_valid && !cpl_ready;
    completion_held = cpl_data;
    core_low_previous = !core_up;
    core_high_run = core_up ? core_high_run + 1 : 0;

    // watchdog
    if (cycle - run_start > cycle_limit) fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
    if ((outstanding > 0 || pending.size() > 0 || write_busy || read_busy) &&
        cycle - core_progress > watchdog_cycles && cycle - axil_progress > watchdog_cycles)
      fail($sformatf("watchdog: no handshake for %0d cycles with %0d messages open", watchdog_cycles, outstanding));
  end

  // AXI4-Lite side


  always @(posedge axil_clk) begin : axil_side
    bit port_up, aw, w, b, ar, r;
    if (!axil_side_seeded) begin
      axil_side_seeded = 1'b1;
      seed_process(2);
    end
    port_up = axil_rst_n;
    if (axil_low_previous && (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid))
      fail("AXI4-Lite ready or valid high after an edge with axil_rst_n low");
    if (b_waiting && (!s_axil_bvalid || s_axil_bresp !== b_held)) fail("bvalid dropped or bresp changed before bready");
    if (r_waiting && (!s_axil_rvalid || {s_axil_rresp, s_axil_rdata} !== r_held))
      fail("rvalid dropped or read data changed before rready");
    // variables may start random at time 0, so the flag is trusted only after it
    if ($time > 0 && axil_was_reset && s_axil_bvalid && s_axil_rvalid)
      fail("a write response and a read response presented together");

    aw_fire <= 1'b0;
    w_fire <= 1'b0;
    b_fire <= 1'b0;
    ar_fire <= 1'b0;
    r_fire <= 1'b0;
    if (!port_up) begin
      write_in_flight <= 1'b0;
      read_in_flight <= 1'b0;
      aw_count = 0;
      w_count = 0;
      b_count = 0;
      ar_count = 0;
      r_count = 0;
    end else begin
      // valid and ready high make a transfer at an edge with rst_n low too
      aw = s_axil_awvalid && s_axil_awready;
      w = s_axil_wvalid && s_axil_wready;
      b = s_axil_bvalid && s_axil_bready;
      ar = s_axil_arvalid && s_axil_arready;
      r = s_axil_rvalid && s_axil_rready;
      if (!rst_n) reset_handshakes += int'(aw) + int'(w) + int'(ar);
      if (b) begin
        if (aw_count <= b_count || w_count <= b_count) fail("write response without an accepted write");
        if (s_axil_bresp != RESP_OKAY && s_axil_bresp != RESP_SLVERR) fail($sformatf("bresp %0d", s_axil_bresp));
        b_count++;
        response_order.push_back("W");
      end
      if (r) begin
        if (ar_count <= r_count) fail("read response without an accepted read");
        if (s_axil_rresp != RESP_OKAY && s_axil_rresp != RESP_SLVERR) fail($sformatf("rresp %0d", s_axil_rresp));
        r_count++;
        response_order.push_back("R");
      end
      if (aw) aw_count++;
      if (w) w_count++;
      if (ar) ar_count++;
      if (aw || w || b || ar || r) axil_progress = cycle;
      write_in_flight <= aw_count > b_count && w_count > b_count;
      read_in_flight <= ar_count > r_count;
      aw_fire <= aw;
      w_fire <= w;
      b_fire <= b;
      ar_fire <= ar;
      r_fire <= r;
      b_resp <= s_axil_bresp;
      r_resp <= s_axil_rresp;
      r_data <= s_axil_rdata;
    end
    s_axil_bready <= port_up && write_response_pattern.next();
    s_axil_rready <= port_up && read_response_pattern.next();
    b_waiting = port_up && s_axil_bvalid && !s_axil_bready;
    b_held = s_axil_bresp;
    r_waiting = port_up && s_axil_rvalid && !s_axil_rready;
    r_held = {s_axil_rresp, s_axil_rdata};
    axil_low_previous = !port_up;
    if (!port_up) axil_was_reset = 1'b1;
  end

  // test threads act a fixed delay after an edge, never at it

  task automatic clk_tick(int count = 1);
    repeat (count) begin
      @(posedge clk);
      #(drive_delay);
    end
  endtask

  task automatic axil_tick(int count = 1);
    repeat (count) begin
      @(posedge axil_clk);
      #(drive_delay);
    end
  endtask

  // response is -1 when an axil_rst_n pulse dropped the access
  task automatic axil_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output int response);
    int token;
    while (write_busy) axil_tick();
    write_busy = 1'b1;
    token = ++write_token;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    response = -1;
    forever begin
      axil_tick();
      if (write_token != token) return;
      if (aw_fire) s_axil_awvalid = 1'b0;
      if (w_fire) s_axil_wvalid = 1'b0;
      if (b_fire) begin
        response = int'(b_resp);
        break;
      end
    end
    write_busy = 1'b0;
  endtask

  task automatic axil_read(input logic [15:0] address, output logic [31:0] data, output int response);
    int token;
    while (read_busy) axil_tick();
    read_busy = 1'b1;
    token = ++read_token;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    response = -1;
    data = '0;
    forever begin
      axil_tick();
      if (read_token != token) return;
      if (ar_fire) begin
        s_axil_arvalid = 1'b0;
      end
      if (r_fire) begin
        response = int'(r_resp);
        data = r_data;
        break;
      end
    end
    read_busy = 1'b0;
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    int response;
    logic [1:0] expected;
    axil_write(address, data, strobe, response);
    expected = registers.write(address, data, strobe);
    if (response != int'(expected))
      fail($sformatf("write of %h to %h with strobes %b: response %0d, expected %0d", data, address, strobe,
                     response, expected));
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    int response;
    logic [31:0] expected, mask;
    logic [1:0] expected_response;
    axil_read(address, data, response);
    expected_response = registers.read(address, expected, mask);
    if (response != int'(expected_response))
      fail($sformatf("read of %h: response %0d, expected %0d", address, response, expected_response));
    if (((data ^ expected) & mask) != 0)
      fail($sformatf("read of %h: %h, expected %h", address, data, expected));
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] value, logic [31:0] mask = '1);
    logic [31:0] data;
    reg_read(address, data);
    if (((data ^ value) & mask) != 0) fail($sformatf("register %h reads %h, expected %h", address, data, value & mask));
  endtask

  task automatic set_enable(bit enable);
    reg_write(REG_CONTROL, 32'(enable));
  endtask

  task automatic write_program(Datatype t, int address);
    t.store_address = address;
    foreach (t.words[i]) begin
      logic [15:0] byte_address = STORE_BASE + 16'(8 * ((address + i) % STORE_WORDS));
      reg_write(byte_address, t.words[i][31:0]);
      reg_write(byte_address + 16'd4, t.words[i][63:32]);
    end
  endtask

  task automatic reset_both(int count = 8);
    axil_drop();
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    clk_tick(count);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    clk_tick(2);
  endtask

  // the master drops whatever it was doing
  function automatic void axil_drop();
    write_token++;
    read_token++;
    write_busy = 1'b0;
    read_busy = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
  endfunction

  task automatic axil_reset_pulse(int count);
    axil_drop();
    axil_rst_n = 1'b0;
    axil_tick(count);
    axil_rst_n = 1'b1;
  endtask

  task automatic wait_quiet(int limit = 400_000);
    longint start = cycle;
    while (outstanding > 0 || pending.size() > 0 || presented != null) begin
      clk_tick();
      if (cycle - start > limit) fail($sformatf("watchdog: traffic not finished after %0d cycles", limit));
    end
  endtask

  task automatic wait_flits(longint count, int limit = 100_000);
    longint start = cycle;
    while (flits_accepted < count) begin
      clk_tick();
      if (cycle - start > limit) fail($sformatf("watchdog: %0d flits not reached", count));
    end
  endtask

  task automatic read_engines();
    logic [31:0] data;
    int response;
    axil_read(REG_CONFIG, data, response);
    if (response != 0) fail($sformatf("CONFIG read: response %0d", response));
    set_engines(data);
  endtask

  function automatic void set_engines(logic [31:0] data);
    engines = int'(data[3:0]);
    if (data[31:4] != 0 || engines < 3 || engines > 8) fail($sformatf("CONFIG reads %h, not 3 to 8 engines", data));
    if (engines != NUM_ENGINES) fail($sformatf("CONFIG reads %0d engines, the bench built %0d", engines, NUM_ENGINES));
    registers.engines = engines;
    model.set_engines(engines);
  endfunction

  task automatic check_idle();
    logic [31:0] data;
    clk_tick(16);
    for (int e = 0; e < 8; e++) begin
      if (host_seen[e].size() != 0)
        fail($sformatf("engine %0d made %0d host requests that no message explains, first %h", e,
                       host_seen[e].size(), host_seen[e][0]));
      if (host_queue_address[e].size() != 0) fail($sformatf("engine %0d left %0d host reads unanswered", e, host_queue_address[e].size()));
    end
    reg_read(REG_STATUS, data);
    if (data[7:0] != 0 || !data[16] || !data[17]) fail($sformatf("STATUS reads %h when idle", data));
    reg_expect(REG_DESC_LEVEL, 0);
    reg_expect(REG_CPL_LEVEL, 0);
    reg_expect(REG_DONE_COUNT, 32'(completions_since_reset));
    reg_expect(REG_CONTROL, 32'(registers.enable));
  endtask

  function automatic void set_latency(int minimum, int maximum);
    host_latency_min = minimum;
    host_latency_max = maximum;
  endfunction

  function automatic void all_ready();
    request_pattern.set(100);
    flit_pattern.set(100);
    completion_pattern.set(100);
    write_response_pattern.set(100);
    read_response_pattern.set(100);
    desc_gap_percent = 0;
  endfunction

  // background register reads, where SLVERR is allowed across a core reset
  bit background_stop = 1'b0;
  bit background_running = 1'b0;
  int background_reads = 0;

  task automatic background_traffic(bit core_reset_allowed);
    logic [15:0] addresses[$] = '{REG_ID, REG_CONFIG, STORE_BASE, STORE_BASE + 16'd4, STORE_BASE + 16'd12};
    background_running = 1'b1;
    while (!background_stop) begin
      logic [15:0] address = addresses[$urandom_range(addresses.size() - 1)];
      logic [31:0] data, expected, mask;
      int response;
      axil_read(address, data, response);
      if (core_reset_allowed && response == int'(RESP_SLVERR)) begin
        if (data != 0) fail($sformatf("read of %h refused across rst_n returned %h, not 0", address, data));
      end else if (response >= 0) begin
        void'(registers.read(address, expected, mask));
        if (response != 0) fail($sformatf("background read of %h: response %0d", address, response));
        if (((data ^ expected) & mask) != 0) fail($sformatf("background read of %h: %h, expected %h", address, data, expected));
      end
      background_reads++;
      axil_tick($urandom_range(3));
    end
    background_running = 1'b0;
  endtask

  task automatic stop_background();
    background_stop = 1'b1;
    while (background_running) clk_tick();
    background_stop = 1'b0;
  endtask

  function automatic void start_measure(longint total, int parts);
    measuring = 1'b1;
    measure_from = bytes_accepted + total / parts;
    measure_to = bytes_accepted + total - total / parts;
    measure_start_cycle = -1;
    measure_end_cycle = -1;
  endfunction

  function automatic real measured_rate();
    if (measure_start_cycle < 0 || measure_end_cycle <= measure_start_cycle) fail("measurement window not reached");
    return real'(measure_end_bytes - measure_start_bytes) / real'(measure_end_cycle - measure_start_cycle);
  endfunction

  task automatic core_reset_pulse();
    rst_n = 1'b0;
    clk_tick(3);
    rst_n = 1'b1;
    set_enable(1);
  endtask

  // one copy of a program per engine, each at its own address and so with its own handle
  task automatic write_copies(Datatype t, int address, ref Datatype copies[$]);
    copies.delete();
    for (int e = 0; e < engines; e++) begin
      Datatype c = t.copy($sformatf("%s_%0d", t.name, e));
      c.compile();
      write_program(c, address + e * t.words.size());
      copies.push_back(c);
    end
  endtask

  // with every staging register free and no cache holding their handles, a batch
  // goes to consecutive engines
  function automatic void expect_consecutive(string what, MessageRecord batch[$], int first);
    foreach (batch[i]) begin
      int expected = (first + i) % engines;
      if (batch[i].engine != expected)
        fail($sformatf("%s: message %0d ran on engine %0d, expected engine %0d", what, batch[i].id, batch[i].engine, expected));
    end
  endfunction

  // from index first on, each entry is the next engine after the one before it,
  // in cyclic order, among the engines that still have work left
  function automatic void check_rotation(string what, int order[$], int left[8], int first);
    string seen = "";
    foreach (order[i]) seen = {seen, $sformatf("%0d", order[i])};
    $display("%s order: %s", what, seen);
    foreach (order[i]) begin
      if (i >= first && i > 0) begin
        int expected = -1;
        for (int step = 1; step <= engines && expected < 0; step++) begin
          if (left[(order[i - 1] + step) % engines] > 0) expected = (order[i - 1] + step) % engines;
        end
        if (order[i] != expected)
          fail($sformatf("%s %0d came from engine %0d after engine %0d, expected engine %0d", what, i, order[i],
                         order[i - 1], expected));
      end
      if (left[order[i]] <= 0) fail($sformatf("%s %0d from engine %0d, which had nothing left", what, i, order[i]));
      left[order[i]]--;
    end
  endfunction

  // flit and host request order with every engine holding work
  task automatic check_arbiters();
    Datatype copies[$];
    MessageRecord batch[$];
    int left[8];
    int first;
    longint taken_before;
    write_copies(TypeFactory::dense("rotation", 8, 8), 700, copies);
    core_reset_pulse();
    set_latency(20, 20);

    // engine 0 fills the flit port, the others pack behind it, then one flit leaves every 12 cycles
    flit_pattern.set(0);
    taken_before = flits_accepted;
    batch.push_back(send(copies[0], 48'h30_0000_0000, 256, "flit order"));
    clk_tick(800);
    for (int e = 1; e < engines; e++) begin
      batch.push_back(send(copies[e], 48'h30_0000_0000 + 48'(e) * 48'h10_0000, 128, "flit order"));
    end
    clk_tick(800);
    if (flits_accepted != taken_before || !m_axis_tvalid)
      fail("bench: the flit port did not fill while m_axis_tready was low");
    flit_engines.delete();
    logging = 1'b1;
    flit_pattern.set_period(12);
    wait_quiet();
    logging = 1'b0;
    flit_pattern.set(100);
    expect_consecutive("flit order after rst_n", batch, 0);
    foreach (left[e]) left[e] = 0;
    foreach (batch[i]) left[batch[i].engine] = batch[i].flits;
    first = 0;
    while (first < flit_engines.size() && flit_engines[first] == 0) first++;
    if (first == 0 || first == flit_engines.size()) fail("bench: engine 0 did not lead the flits");
    check_rotation("flit", flit_engines, left, first);

    // every engine waits to request, then one request is taken every 6 cycles
    request_pattern.set(0);
    taken_before = requests_accepted;
    batch.delete();
    for (int e = 0; e < engines; e++) begin
      batch.push_back(send(copies[e], 48'h31_0000_0000 + 48'(e) * 48'h10_0000, 256, "request order"));
    end
    clk_tick(300);
    if (requests_accepted != taken_before || !host_req_valid)
      fail("bench: no host request waiting while host_req_ready was low");
    request_engines.delete();
    logging = 1'b1;
    request_pattern.set_period(6);
    wait_quiet();
    logging = 1'b0;
    request_pattern.set(100);
    foreach (batch[i]) begin
      if (batch[i].engine != i)
        fail($sformatf("request order: message %0d ran on engine %0d, not on engine %0d, whose cache holds its handle",
                       batch[i].id, batch[i].engine, i));
    end
    foreach (left[e]) left[e] = 0;
    foreach (batch[i]) left[i] = batch[i].candidates[0].prediction.lines.size();
    check_rotation("host request", request_engines, left, engines);
  endtask

  // runs

  // dense 8-byte elements on every engine at 400 cycles of host latency
  task automatic test_workload();
    Datatype dense = TypeFactory::dense("dense8", 8, 8);
    int per_engine = 16;
    int elements = 384;
    int in_window[8];
    longint total, start;
    real rate;
    Sequencer sequencer = new();
    Prediction ideal;
    write_program(dense, 0);
    set_latency(400, 400);
    set_enable(1);
    total = longint'(engines) * per_engine * elements * 8;
    start_measure(total, 16);
    start = cycle;
    for (int i = 0; i < engines * per_engine; i++) begin
      void'(send(dense, 48'h1000_0000 + 48'(i) * 48'h1_0000, elements, "dense"));
    end
    wait_quiet();
    foreach (in_window[e]) in_window[e] = 0;
    foreach (messages[id]) begin
      if (messages[id].complete_cycle >= measure_start_cycle && messages[id].complete_cycle <= measure_end_cycle)
        in_window[messages[id].engine]++;
    end
    rate = measured_rate();
    ideal = sequencer.run(dense.words, 0, elements);
    $display("workload: %0d bytes in cycles %0d to %0d; the model needs %0d sequencer cycles per descriptor",
             measure_end_bytes - measure_start_bytes, measure_start_cycle, measure_end_cycle, ideal.cycles());
    for (int e = 0; e < engines; e++) begin
      real engine_rate = real'(window_bytes[e]) / real'(measure_end_cycle - measure_start_cycle);
      $display("workload: engine %0d finished %0d descriptors in the window", e, in_window[e]);
      if (in_window[e] < 10) $display("workload: note, engine %0d has fewer than 10 descriptors in the window", e);
      $display("workload: engine %0d packed %.3f bytes per cycle in the window", e, engine_rate);
      // one block per cycle on every engine, less 5% for the edges of the window
      if (engine_rate < 7.6)
        fail($sformatf("engine %0d packed %.3f bytes per cycle of dense 8-byte data, not one block per cycle", e, engine_rate));
    end
    $display("workload: %.3f bytes per engine per cycle", rate / engines);
    $display("FIGURE pack_bytes_per_cycle %.4f", rate);
    $display("FIGURE engines %0d", engines);
    $display("FIGURE cycles %0d", cycle - start);
  endtask

  // random datatypes and the specification's examples
  task automatic test_random();
    TypeFactory factory = new();
    Datatype types[$];
    Datatype descending = TypeFactory::dense("descending", 8, -8);
    Datatype wrap = TypeFactory::dense("wrap16", 16, 16);
    MessageRecord batch[$];
    int cursor = 1000;
    int used = 0;
    longint start;
    types.push_back(descending);
    types.push_back(wrap);
    types.push_back(TypeFactory::vector("vector", 3, 5));
    types.push_back(TypeFactory::pair("pair"));
    types.push_back(TypeFactory::indexed("indexed"));
    types.push_back(TypeFactory::zero_count("zero_count_load"));
    types.push_back(factory.deep_type("deep_a"));
    types.push_back(factory.deep_type("deep_b"));
    for (int i = 0; i < 32; i++) types.push_back(factory.random_type($sformatf("random_%0d", i), 4 + $urandom_range(40)));
    foreach (types[i]) begin
      used += types[i].words.size();
      if (types[i].words.size() > 256 || used > STORE_WORDS)
        fail($sformatf("bench: %s needs %0d words, %0d in all", types[i].name, types[i].words.size(), used));
      write_program(types[i], cursor);
      cursor = (cursor + types[i].words.size()) % STORE_WORDS;
      $display("random: %s at word %0d, %0d words, %0d levels, %0d bytes an instance", types[i].name,
               types[i].store_address, types[i].words.size(), types[i].depth + 1, types[i].instance_bytes());
    end
    set_latency(10, 120);
    set_enable(1);
    start = cycle;

    batch.push_back(make_message(descending, 48'h144, 24, "stride -8 from 0x144"));
    batch.push_back(make_message(wrap, 48'hFFFF_FFFF_FFF8, 3, "wrap at 2^48"));
    batch.push_back(make_message(descending, 48'h0000_0000_0014, 6, "descending through 0"));
    foreach (types[i]) begin
      int size = types[i].instance_bytes();
      for (int j = 0; j < 3; j++) begin
        address_t base;
        logic [31:0] count = (size == 0) ? 3 : 32'(1 + $urandom_range((2048 / size > 5) ? 5 : 2048 / size));
        case ($urandom_range(4))
          0: base = random_address() & 48'hFFFF_FFFF_FFC0;
          1: base = random_address() & 48'hFFFF_FFFF_FFF8 | 48'h4;
          2: base = random_address();
          3: base = 48'hFFFF_FFFF_FFF8;
          default: base = 48'h4000 + 48'(4096 * i + 2);
        endcase
        batch.push_back(make_message(types[i], base, count, types[i].name));
      end
    end
    batch.shuffle();
    foreach (batch[i]) submit(batch[i]);
    wait_quiet();
    $display("random: %0d messages, %0d flits, %0d host reads", batch.size(), flits_accepted, requests_accepted);
    every_engine(factory.nested("nested"), 0, 3, "re-entry on every level");
    every_engine(TypeFactory::long_counts("long_counts", (1 << 10) + 3), 200, 1, "long counts on every level");
    $display("FIGURE cycles %0d", cycle - start);
  endtask

  // one copy of the program per engine, sent with the engines idle so that each
  // engine runs one
  task automatic every_engine(Datatype t, int address, logic [31:0] count, string label);
    Datatype copies[$];
    MessageRecord batch[$];
    int after = -1;
    foreach (messages[id]) begin
      if (messages[id].accepted && !messages[id].zero_count && (after < 0 || messages[id].order > messages[after].order))
        after = id;
    end
    write_copies(t, address, copies);
    foreach (copies[e]) batch.push_back(send(copies[e], random_address(), count, label));
    wait_quiet();
    expect_consecutive(label, batch, (after < 0) ? 0 : messages[after].engine + 1);
    $display("random: %s, %0d words, %0d bytes on each of %0d engines", label, t.words.size(), batch[0].total_bytes(), engines);
  endtask

  // back-pressure on every port, random host latency
  task automatic test_backpressure();
    TypeFactory factory = new();
    Datatype types[$];
    int cursor = 0;
    longint start;
    types.push_back(TypeFactory::dense("dense8", 8, 8));
    types.push_back(TypeFactory::pair("pair"));
    types.push_back(TypeFactory::indexed("indexed"));
    types.push_back(TypeFactory::empty("empty"));
    for (int i = 0; i < 8; i++) types.push_back(factory.random_type($sformatf("random_%0d", i), 4 + $urandom_range(20)));
    foreach (types[i]) begin
      write_program(types[i], cursor);
      cursor += types[i].words.size();
    end
    set_enable(1);
    set_latency(1, 400);
    request_pattern.set(60, 8);
    flit_pattern.set(50, 4);
    completion_pattern.set(40, 16);
    write_response_pattern.set(50, 3);
    read_response_pattern.set(50, 3);
    desc_gap_percent = 60;
    start = cycle;
    fork
      background_traffic(0);
    join_none
    for (int i = 0; i < 48; i++) begin
      Datatype t = types[$urandom_range(types.size() - 1)];
      int size = t.instance_bytes();
      logic [31:0] count = (size == 0) ? 2 : 32'(1 + $urandom_range(1536 / size > 7 ? 7 : 1536 / size));
      if (i % 9 == 4) count = 0;
      void'(send(t, random_address(), count, t.name));
    end
    wait_quiet();
    stop_background();
    all_ready();
    $display("backpressure: %0d flits, %0d host reads, %0d register reads", flits_accepted, requests_accepted, background_reads);
    $display("FIGURE cycles %0d", cycle - start);
  endtask

  // rst_n in mid-traffic, then rst_n pulses with a store write in flight
  task automatic test_core_reset();
    Datatype dense = TypeFactory::dense("dense8", 8, 8);
    Datatype pair = TypeFactory::pair("pair");
    TypeFactory factory = new();
    Datatype mixed = factory.random_type("random", 12);
    longint start = cycle;
    int dead = 0;
    MessageRecord first;
    write_program(dense, 0);
    write_program(pair, 2);
    write_program(mixed, 5);
    set_enable(1);
    set_latency(30, 150);
    fork
      background_traffic(1);
    join_none
    for (int i = 0; i < 24; i++) begin
      case (i % 3)
        0: void'(send(dense, 48'h2_0000_0000 + 48'(i) * 48'h1_0000, 200, "dense"));
        1: void'(send(pair, 48'h3_0000_0004 + 48'(i) * 48'h1_0000, 60, "pair"));
        default: void'(send(mixed, 48'h4_0000_0000 + 48'(i) * 48'h1_0000, 4, "random"));
      endcase
    end
    wait_flits(40);

    // mid-traffic reset, with the next descriptor and an access waiting at its end
    rst_n = 1'b0;
    clk_tick(5);
    first = make_message(dense, 48'h5_0000_0000, 20, "first after reset");
    pending.push_front(first);
    rst_n = 1'b1;
    reg_write(REG_CONTROL, 32'h1);
    foreach (messages[id]) if (messages[id].dead) dead++;
    $display("core_reset: %0d messages dropped by the reset", dead);
    if (dead == 0) fail("core reset hit no message in flight");
    wait_quiet();
    stop_background();
    check_idle();

    // two-cycle pulses at each phase of axil_clk with a store write, then a store read, accepted
    for (int variant = 0; variant < 4; variant++) begin
      int phase = variant % 2;
      bit read = variant >= 2;
      int word = 1000 + variant;
      string access = read ? "read" : "write";
      forked_data = '1;
      if (read) begin
        fork
          axil_read(STORE_BASE + 16'(8 * word), forked_data, forked_response);
        join_none
        while (!read_in_flight) clk_tick();
      end else begin
        fork
          axil_write(STORE_BASE + 16'(8 * word + 4), 32'hDEAD_0000 + 32'(variant), 4'hF, forked_response);
        join_none
        while (!write_in_flight) clk_tick();
      end
      // phase 0 takes rst_n low first at a clk edge between axil_clk edges, phase 1 at one on an axil_clk edge
      if (phase == 1) clk_tick();
      rst_n = 1'b0;
      clk_tick(2);
      rst_n = 1'b1;
      while (write_busy || read_busy) clk_tick();
      if (forked_response != int'(RESP_SLVERR) || (read && forked_data != 0))
        fail($sformatf("store %s in flight across rst_n at phase %0d: response %0d data %h, expected SLVERR and 0",
                       access, phase, forked_response, forked_data));
      if (!read) registers.store_known[word] = 1'b0;
      $display("core_reset: %s in flight at axil_clk phase %0d ended with SLVERR", access, phase);
    end
    reg_expect(REG_CONTROL, 0);
    set_enable(1);
    for (int i = 0; i < 6; i++) void'(send((i % 2 == 1) ? pair : mixed, 48'h6_0000_0000 + 48'(i) * 48'h1_0000, 8, "after pulses"));
    wait_quiet();
    long_counts_cut();
    $display("FIGURE cycles %0d", cycle - start);
  endtask

  // a count with bit 26 set on one loop level, or bit 31 on level 0, starts on
  // every engine after rst_n, and each must still be packing when rst_n cuts it
  task automatic long_counts_cut();
    set_latency(20, 60);
    for (int level = 0; level < LEVELS; level++) begin
      Datatype counted = TypeFactory::counted_on($sformatf("long_level_%0d", level), level, (1 << 26) + 5);
      Datatype copies[$];
      MessageRecord batch[$];
      write_copies(counted, 600, copies);
      core_reset_pulse();
      for (int e = 0; e < engines; e++) begin
        MessageRecord m = make_message(copies[e], 48'h7_0000_0000 + 48'(e) * 48'h100_0000,
                                       (level == 0) ? 32'h8000_0005 : 32'd1, $sformatf("long count on level %0d", level), 1'b1);
        submit(m);
        batch.push_back(m);
      end
      clk_tick(600);
      expect_consecutive($sformatf("long count on level %0d", level), batch, 0);
      foreach (batch[e]) begin
        MessageRecord m = batch[e];
        Prediction p = m.candidates[0].prediction;
        if (m.flits < 20 || cycle - m.flit_cycle > 100)
          fail($sformatf("long count on level %0d: engine %0d stopped after %0d flits, %0d cycles ago", level, e, m.flits,
                         cycle - m.flit_cycle));
        if (host_seen[e].size() > p.lines.size()) fail("bench: the model's prefix of a long count is too short");
        foreach (host_seen[e][i]) begin
          if (host_seen[e][i] !== p.lines[i])
            fail($sformatf("long count on level %0d, engine %0d: host request %0d is %h, expected %h", level, e, i,
                           host_seen[e][i], p.lines[i]));
        end
      end
      $display("core_reset: long counts on level %0d still packing on every engine after %0d flits", level, batch[0].flits);
    end
    core_reset_pulse();
    check_idle();
  endtask

  // keeps the engines busy across the next axil_rst_n pulse
  function automatic void top_up(Datatype dense);
    if (outstanding + pending.size() < 2 * engines) begin
      for (int i = 0; i < engines; i++) void'(send(dense, random_address() & 48'hFFFF_FFFF_FFC0, 300, "top up"));
    end
  endfunction

  // axil_rst_n in mid-traffic while the engines go on
  task automatic test_axil_reset();
    Datatype dense = TypeFactory::dense("dense8", 8, 8);
    Datatype pair = TypeFactory::pair("pair");
    longint start = cycle;
    logic [31:0] data;
    write_program(dense, 0);
    write_program(pair, 2);
    for (int w = 10; w < 16; w++) begin
      reg_write(STORE_BASE + 16'(8 * w), 32'h1000_0000 * w + 32'h0101);
      reg_write(STORE_BASE + 16'(8 * w + 4), 32'h0F00_0000 + 32'(w));
    end
    set_enable(1);
    set_latency(30, 200);
    for (int i = 0; i < 24; i++) begin
      if (i % 2 == 1) void'(send(dense, 48'h7_0000_0000 + 48'(i) * 48'h1_0000, 300, "dense"));
      else void'(send(pair, 48'h8_0000_0004 + 48'(i) * 48'h1_0000, 80, "pair"));
    end
    fork
      background_traffic(0);
    join_none
    wait_flits(30);
    if (outstanding == 0) fail("bench: traffic ended before the axil_rst_n pulse");

    // pulse with accesses going on, then an access in the first cycle after it
    axil_reset_pulse(2);
    reg_write(REG_CONTROL, 32'h1);
    stop_background();
    reg_expect(REG_CONTROL, 1);

    // a store read waiting on the clk side
    for (int lag = 0; lag < 3; lag++) begin
      logic [15:0] victim = STORE_BASE + 16'(8 * (10 + lag));
      logic [15:0] other = STORE_BASE + 16'(8 * (13 + lag) + 4);
      top_up(dense);
      fork
        axil_read(victim, forked_data, forked_response);
      join_none
      while (!read_in_flight) axil_tick();
      axil_tick(lag);
      axil_reset_pulse(1 + lag % 2);
      reg_read(other, data);
      $display("axil_reset: read %h waited %0d cycles before the pulse, the next read returned %h", victim, lag, data);
    end

    // a store write in flight finishes on its own
    top_up(dense);
    fork
      axil_write(STORE_BASE + 16'(8 * 20 + 4), 32'h1234_5678, 4'hF, forked_response);
    join_none
    while (!write_in_flight) axil_tick();
    if (outstanding == 0) fail("bench: traffic ended before the last axil_rst_n pulse");
    axil_reset_pulse(1);
    registers.store_known[20] = 1'b0;
    reg_write(STORE_BASE + 16'(8 * 21), 32'hAAAA_5555);
    reg_write(STORE_BASE + 16'(8 * 21 + 4), 32'h5555_AAAA);
    reg_expect(STORE_BASE + 16'(8 * 21), 32'hAAAA_5555);
    wait_quiet();
    $display("FIGURE cycles %0d", cycle - start);
  endtask

  // register map, strobes, store semantics and queue levels
  task automatic test_registers();
    logic [15:0] read_only[$] = '{REG_ID, REG_CONFIG, REG_STATUS, REG_DESC_LEVEL, REG_CPL_LEVEL, REG_DONE_COUNT};
    logic [15:0] unmapped[$] = '{16'h001C, 16'h0020, 16'h0100, 16'h1000, 16'h1FFC, 16'h4000, 16'h8000, 16'hFFFC,
                                 16'h0001, 16'h0006, 16'h000A, 16'h2002, 16'h2005, 16'h3FFF};
    logic [31:0] data;
    int write_response, read_response;
    longint start = cycle;
    longint stalled_at;
    Datatype short_type = TypeFactory::dense("dense8", 8, 8);
    Datatype big, copied, changed;
    MessageRecord during_copy, running, after;
    int changed_word;

    // a write and a read pending together after reset start with the write, then alternate
    response_order.delete();
    fork
      axil_write(REG_CONTROL, 32'h0, 4'hF, write_response);
      axil_read(REG_CONFIG, data, read_response);
    join
    if (write_response != 0 || read_response != 0) fail("first accesses after reset refused");
    if (response_order.size() != 2 || response_order[0] != "W")
      fail("a write and a read pending together after reset: the read was served first");
    set_engines(data);
    response_order.delete();
    fork
      repeat (3) axil_write(REG_CONTROL, 32'h0, 4'hF, write_response);
      repeat (3) axil_read(REG_ID, data, read_response);
    join
    if (response_order.size() != 6 || response_order[0] != "W")
      fail("pending writes and reads did not start with the write after a read");
    for (int i = 1; i < 6; i++) begin
      if (response_order[i] == response_order[i - 1]) fail("pending reads and writes did not alternate");
    end

    // an access that arrives while the previous response is held waits for its handshake
    for (int held = 0; held < 2; held++) begin
      string first = held ? "R" : "W";
      response_order.delete();
      if (held) read_response_pattern.set(0);
      else write_response_pattern.set(0);
      fork
        if (held) reg_read(REG_CONFIG, data);
        else reg_write(REG_CONTROL, 32'h0);
        begin
          while (!(held ? s_axil_rvalid : s_axil_bvalid)) axil_tick();
          if (held) reg_write(REG_CONTROL, 32'h0);
          else reg_read(REG_CONFIG, data);
        end
        begin
          while (!(held ? s_axil_rvalid : s_axil_bvalid)) axil_tick();
          axil_tick(40);
          write_response_pattern.set(100);
          read_response_pattern.set(100);
        end
      join
      if (response_order.size() != 2 || response_order[0] != first)
        fail($sformatf("an access pending behind a held %s response was answered first", held ? "read" : "write"));
    end

    // identification and control
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CONFIG, 32'(engines));
    reg_expect(REG_CONTROL, 0);
    reg_write(REG_CONTROL, 32'hFFFF_FFFF);
    reg_expect(REG_CONTROL, 1);
    reg_write(REG_CONTROL, 32'h0, 4'b1110);
    reg_expect(REG_CONTROL, 1);
    reg_write(REG_CONTROL, 32'hFFFF_FFFE, 4'b0001);
    reg_expect(REG_CONTROL, 0);
    reg_write(REG_CONTROL, 32'h2);
    reg_expect(REG_CONTROL, 0);
    reg_write(REG_CONTROL, 32'h1, 4'b0000);
    reg_expect(REG_CONTROL, 0);
    check_idle();

    // read-only and unmapped addresses
    foreach (read_only[i]) begin
      reg_write(read_only[i], 32'hFFFF_FFFF);
      reg_read(read_only[i], data);
    end
    reg_expect(REG_DONE_COUNT, 0);
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'h5A5A_5A5A);
      reg_read(unmapped[i], data);
    end

    // store halves, the held low half and strobes
    for (int w = 0; w < 4; w++) begin
      int word = (w == 3) ? 1023 : 500 + w;
      reg_write(STORE_BASE + 16'(8 * word), 32'h1111_0000 + 32'(word));
      reg_write(STORE_BASE + 16'(8 * word + 4), 32'h2222_0000 + 32'(word));
    end
    for (int w = 0; w < 4; w++) begin
      int word = (w == 3) ? 1023 : 500 + w;
      reg_expect(STORE_BASE + 16'(8 * word), 32'h1111_0000 + 32'(word));
      reg_expect(STORE_BASE + 16'(8 * word + 4), 32'h2222_0000 + 32'(word));
    end
    reg_write(STORE_BASE + 16'(8 * 500), 32'hAAAA_0001);
    reg_expect(STORE_BASE + 16'(8 * 500), 32'h1111_0000 + 32'd500);
    reg_write(STORE_BASE + 16'(8 * 500), 32'hBBBB_0002, 4'b0111);
    reg_write(STORE_BASE + 16'(8 * 501), 32'hCCCC_0003, 4'b1110);
    reg_write(STORE_BASE + 16'(8 * 502 + 4), 32'hDDDD_0004, 4'b1000);
    reg_write(STORE_BASE + 16'(8 * 502 + 4), 32'hEEEE_0005);
    reg_expect(STORE_BASE + 16'(8 * 502), 32'hAAAA_0001);
    reg_expect(STORE_BASE + 16'(8 * 502 + 4), 32'hEEEE_0005);
    reg_expect(STORE_BASE + 16'(8 * 501), 32'h1111_0000 + 32'd501);
    reg_write(STORE_BASE + 16'(8 * 1023 + 4), 32'h3333_0000);
    reg_expect(STORE_BASE + 16'(8 * 1023), 32'hAAAA_0001);

    // queue levels while disabled, then a full descriptor queue
    write_program(short_type, 100);
    for (int i = 0; i < 10; i++) void'(send(short_type, 48'h9_0000_0000 + 48'(i) * 48'h1000, (i == 4) ? 0 : 2, "queued"));
    while (pending.size() > 0 || presented != null) clk_tick();
    clk_tick(40);
    reg_expect(REG_DESC_LEVEL, 10);
    if (completions != 0) fail("a zero-count descriptor completed while CONTROL.enable is clear");
    reg_read(REG_STATUS, data);
    if (data[16] || data[7:0] != 0) fail($sformatf("STATUS reads %h with descriptors queued and dispatch disabled", data));
    if (requests_accepted != 0 || flits_accepted != 0) fail("traffic while CONTROL.enable is clear");
    for (int i = 0; i < 250; i++) void'(send(short_type, 48'hA_0000_0000 + 48'(i) * 48'h1000, 1, "filling"));
    stalled_at = descriptors_accepted;
    for (int quiet = 0; quiet < 100; quiet++) begin
      clk_tick();
      if (descriptors_accepted != stalled_at) begin
        stalled_at = descriptors_accepted;
        quiet = 0;
      end
    end
    if (descriptors_accepted != 256) fail($sformatf("descriptor queue took %0d descriptors, expected 256", descriptors_accepted));
    reg_expect(REG_DESC_LEVEL, 256);

    // a full completion queue holds back last flits
    completion_pattern.set(0);
    set_enable(1);
    stalled_at = flits_accepted;
    for (int quiet = 0; quiet < 300; quiet++) begin
      clk_tick();
      if (flits_accepted != stalled_at) begin
        stalled_at = flits_accepted;
        quiet = 0;
      end
    end
    reg_read(REG_CPL_LEVEL, data);
    $display("registers: completion queue holds %0d with cpl_ready low", data);
    if (data != 32'(last_flits + 1) || data < 248 || data > 256)
      fail($sformatf("CPL_LEVEL reads %0d with %0d last flits and one zero count, expected 248 to 256", data, last_flits));
    reg_expect(REG_DONE_COUNT, data);
    reg_read(REG_STATUS, data);
    if (data[17]) fail("STATUS shows the completion queue empty while it is full");
    completion_pattern.set(100);
    wait_quiet();
    check_idle();

    // store reads and writes in a bank that engines are copying from
    big = factory_block_program("long", 119, 600);
    write_program(big, 0);
    for (int i = 0; i < 3; i++) void'(send(big, 48'hB_0000_0000 + 48'(i) * 48'h1_0000, 1, "copy"));
    while (pending.size() > 0 || presented != null) clk_tick();
    for (int w = 200; w < 216; w++) begin
      reg_write(STORE_BASE + 16'(8 * w), 32'h4444_0000 + 32'(w));
      reg_write(STORE_BASE + 16'(8 * w + 4), 32'h5555_0000 + 32'(w));
      reg_expect(STORE_BASE + 16'(8 * w + 4), 32'h5555_0000 + 32'(w));
      reg_expect(STORE_BASE + 16'(8 * (w - 200)), big.words[w - 200][31:0]);
      reg_expect(STORE_BASE + 16'(8 * (w - 200) + 4), big.words[w - 200][63:32]);
    end
    wait_quiet();

    // a store write during the copy of that program, then during its run
    copied = factory_block_program("copied", 119, 600);
    changed = copied.copy("changed");
    changed_word = 60;
    changed.body[changed_word - 1].length = (changed.body[changed_word - 1].length % 4) + 1;
    write_program(copied, 300);
    changed.store_address = 300;
    changed.compile();
    foreach (copied.words[i]) begin
      if ((i == changed_word) != (copied.words[i] != changed.words[i]) || copied.words[i][31:0] != changed.words[i][31:0])
        fail("bench: the changed program differs in more than one high half");
    end
    during_copy = make_message(changed, 48'hC_0000_0000, 1, "store write during copy");
    submit(during_copy);
    while (!during_copy.accepted) clk_tick();
    clk_tick(20);
    reg_write(STORE_BASE + 16'(8 * (300 + changed_word)), changed.words[changed_word][31:0]);
    reg_write(STORE_BASE + 16'(8 * (300 + changed_word) + 4), changed.words[changed_word][63:32]);
    running = make_message(changed, 48'hD_0000_0000, 16, "store write during run");
    submit(running);
    while (!running.accepted) clk_tick();
    clk_tick(1000);
    if (running.completed) fail("bench: the running message ended before the store write");
    reg_read(REG_STATUS, data);
    if (data[7:0] == 0 || !data[16]) fail($sformatf("STATUS reads %h while an engine runs", data));
    reg_write(STORE_BASE + 16'(8 * (300 + changed_word)), copied.words[changed_word][31:0]);
    reg_write(STORE_BASE + 16'(8 * (300 + changed_word) + 4), copied.words[changed_word][63:32]);
    after = make_message(copied, 48'hE_0000_0000, 1, "after the store write");
    submit(after);
    wait_quiet();
    $display("FIGURE cycles %0d", cycle - start);
  endtask

  // a program of blocks at increasing displacements with lengths of 1 to 4 bytes
  function automatic Datatype factory_block_program(string name, int blocks, longint extent);
    Datatype t = new(name, extent);
    for (int i = 0; i < blocks; i++) t.body.push_back(TypeNode::block(1 + $urandom_range(3), 5 * i));
    t.compile();
    return t;
  endfunction

  // the design review's cases
  task automatic test_review();
    Datatype dense = TypeFactory::dense("dense8", 8, 8);
    Datatype bytes = TypeFactory::dense("dense1", 1, 1);
    Datatype shared = TypeFactory::dense("shared", 8, 8);
    Datatype empty = TypeFactory::empty("empty");
    Datatype pair = TypeFactory::pair("pair");
    Datatype long_program = new("long", 2048);
    MessageRecord full, single, zero, nothing, big, huge;
    MessageRecord same[$];
    int used[8];
    int distinct = 0;
    longint start = cycle;
    long_program.body.push_back(TypeNode::block(16, 0));
    for (int i = 0; i < 254; i++) long_program.body.push_back(TypeNode::block(8, 16 + 8 * i));
    long_program.compile();
    if (long_program.words.size() != 256) fail("bench: the long program is not 256 words");
    write_program(dense, 0);
    write_program(bytes, 2);
    write_program(shared, 4);
    write_program(empty, 6);
    write_program(pair, 8);
    write_program(long_program, 256);
    set_enable(1);
    set_latency(40, 120);

    full = send(dense, 48'h10_0000_0000, 64, "512 bytes");
    single = send(bytes, 48'h11_0000_0003, 65, "65 bytes");
    void'(send(dense, 48'h12_0000_0000, 10, "before zero count"));
    zero = send(dense, 48'h13_0000_0000, 0, "zero count");
    void'(send(dense, 48'h14_0000_0000, 10, "after zero count"));
    nothing = send(empty, 48'h15_0000_0000, 5, "no block");
    for (int i = 0; i < 4; i++) same.push_back(send(shared, 48'h16_0000_0000 + 48'(i) * 48'h1_0000, 512, "same handle"));
    wait_quiet();
    if (full.flits != 8) fail($sformatf("512-byte message took %0d flits", full.flits));
    if (single.flits != 2) fail($sformatf("65-byte message took %0d flits", single.flits));
    if (nothing.engine < 0) fail("message with no block was not run by an engine");
    foreach (used[e]) used[e] = 0;
    foreach (same[i]) used[same[i].engine]++;
    foreach (used[e]) if (used[e] > 0) distinct++;
    if (distinct < 2) fail("messages with one handle all ran on one engine");
    $display("review: four messages with one handle ran on %0d engines", distinct);

    // host latency of 800 cycles
    set_latency(800, 800);
    watchdog_cycles = 40_000;
    void'(send(dense, 48'h17_0000_0000, 512, "latency 800"));
    void'(send(dense, 48'h18_0000_0000, 512, "latency 800"));
    void'(send(pair, 48'h19_0000_0004, 100, "latency 800"));
    wait_quiet();

    // a 256-word program with 4 KB and 64 KB messages
    set_latency(100, 100);
    big = send(long_program, 48'h1A_0000_0000, 2, "4 KB");
    huge = send(long_program, 48'h1B_0000_0040, 32, "64 KB");
    wait_quiet();
    if (big.flits != 64 || huge.flits != 1024) fail("4 KB or 64 KB message took the wrong number of flits");
    $display("FIGURE cycles %0d", cycle - start);
    cycle_output_slots(2);
    cycle_output_slots(1);
    check_arbiters();
  endtask

  // messages of a few flits until every engine has passed through all 64 slots
  // of its output buffer. with two flits the last flag alternates from slot to
  // slot, and with one flit every slot holds a last flit
  task automatic cycle_output_slots(int flits);
    Datatype short_type = TypeFactory::dense($sformatf("flits_%0d", flits), 8, 8);
    MessageRecord sent[$];
    int done[8];
    int needed = 64 / flits + 1;
    int least = 0;
    write_program(short_type, 740 + 2 * flits);
    for (int round = 0; round < 8 && least < needed; round++) begin
      for (int i = 0; i < 16 * engines; i++) begin
        sent.push_back(send(short_type, 48'h40_0000_0000 + 48'(sent.size()) * 48'h100, 8 * flits, "short"));
      end
      wait_quiet();
      foreach (done[e]) done[e] = 0;
      foreach (sent[i]) done[sent[i].engine]++;
      least = sent.size();
      for (int e = 0; e < engines; e++) if (done[e] < least) least = done[e];
    end
    if (least < needed) fail($sformatf("bench: an engine ran only %0d of %0d messages of %0d flits", least, sent.size(), flits));
    $display("review: %0d messages of %0d flit(s) each, at least %0d on every engine", sent.size(), flits, least);
  endtask

  // contiguous 16-byte blocks on every engine at the contracted host latency.
  // +latency, +latency_min and +block give the other rows of the latency table
  // and +per_engine the 4 KB descriptors of each engine. with a spread latency
  // the requests lead the packer by the first response's latency and the lead
  // grows at every stall, so the window must be long against the latency
  task automatic test_pack16();
    int latency = 237;
    int earliest;
    int block = 16;
    int per_engine = 4;
    int elements;
    longint total, start;
    real rate, engine_rate;
    string figure;
    Datatype dense;
    Datatype ending = new("crossing_end", 64);
    int lags[2];
    void'($value$plusargs("latency=%d", latency));
    if (!$value$plusargs("latency_min=%d", earliest)) earliest = latency;
    void'($value$plusargs("block=%d", block));
    void'($value$plusargs("per_engine=%d", per_engine));
    if (block < 1 || block > 16) fail($sformatf("bench: block of %0d bytes", block));
    if (earliest < 1 || earliest > latency) fail($sformatf("bench: latency from %0d to %0d cycles", earliest, latency));
    if (per_engine < 1) fail($sformatf("bench: %0d descriptors per engine", per_engine));
    figure = (earliest == latency) ? "pack16_bytes_per_cycle" : "pack16_spread_bytes_per_cycle";
    dense = TypeFactory::dense($sformatf("dense%0d", block), block, block);
    elements = 4096 / block;
    write_program(dense, 0);
    set_latency(earliest, latency);
    set_enable(1);
    total = longint'(engines) * per_engine * elements * block;
    start_measure(total, 8);
    start = cycle;
    for (int i = 0; i < engines * per_engine; i++) begin
      void'(send(dense, 48'h2000_0000 + 48'(i) * 48'h1_0000, elements, dense.name));
    end
    wait_quiet();
    rate = measured_rate();
    engine_rate = rate / engines;
    $display("pack16: %0d-byte blocks at %0d to %0d cycles of host latency, %0d descriptors per engine, %.3f bytes per engine per cycle",
             block, earliest, latency, per_engine, engine_rate);
    $display("FIGURE %s %.4f", figure, rate);
    $display("FIGURE cycles %0d", cycle - start);
    if (engine_rate < 0.99 * block)
      fail($sformatf("%0d-byte blocks packed at %.3f bytes per engine per cycle, under one block per cycle", block,
                     engine_rate));

    // messages that end on a flit boundary with a crossing block, then a final
    // word without a block. the full flit must wait for the end record. at a
    // latency of one cycle the flit fills before that record arrives, and at
    // the contracted latency the record is already waiting
    ending.body.push_back(TypeNode::block(16, 56));
    for (int k = 0; k < 40; k++) ending.body.push_back(TypeNode::none(0));
    ending.compile();
    write_program(ending, 16);
    lags = '{1, latency};
    foreach (lags[pass]) begin
      set_latency(lags[pass], lags[pass]);
      for (int i = 0; i < 3 * engines; i++)
        void'(send(ending, 48'h3000_0000 + 48'(i) * 48'h1_0000, 4 * (1 + i % 3), "crossing end"));
      wait_quiet();
    end
  endtask

  // each level from 1 to 7 in turn takes its count and loops back three
  // times. the first loop-back forms the count-is-1 flag from the whole count
  // register and the second exits on that flag, while its stride load moves
  // the target on. the block after the loop reads the level's address, which
  // an early exit leaves a stride short. level 0 counts the instances, so no
  // loaded count has to run down
  function automatic Datatype count_probe(string name, logic [26:0] counts[LEVELS]);
    Datatype t = new(name, 2048);
    t.words.push_back(stride_word(0, 1, '0, 1, t.extent));
    for (int level = 1; level < LEVELS; level++) begin
      int first = t.words.size();
      longint stride = 24 + 16 * level;
      t.words.push_back(count_word(level, first + 1, '0, counts[level]));
      t.words.push_back(stride_word(level, first + 2, '0, first + 3, stride));
      t.words.push_back(block_word(level, first + 4, 8'(1 << level), level + 1, 0));
      t.words.push_back(stride_word(level, first + 4, 8'(1 << level), first + 4, stride));
      t.words.push_back(block_word(level, first + 5, '0, 8, 0));
    end
    t.words.push_back(block_word(0, 0, 8'h01, 4, 0));
    return t;
  endfunction

  // a count of 2 or 3 exits after one or two loop-backs, and 0 or 1 at once
  function automatic void probe_map(logic [26:0] counts[LEVELS], address_t base, int instances, ref block_t map[$]);
    map.delete();
    for (int i = 0; i < instances; i++) begin
      address_t outer = base + address_t'(i * 2048);
      address_t at = outer;
      for (int level = 1; level < LEVELS; level++) begin
        int loops = (counts[level] > 3) ? 3 : ((counts[level] > 1) ? int'(counts[level]) - 1 : 0);
        map.push_back('{at, level + 1});
        at += address_t'(loops * (24 + 16 * level));
        map.push_back('{at, 8});
      end
      map.push_back('{outer, 4});
    end
  endfunction

  // count bits 11 to 25 on levels 1 to 7, each bit set on every level in one
  // program and clear in the others, then all of them set, then counts of 3.
  // the 3 in every count makes a lost high bit exit one loop-back early, in
  // the count register and in its decrement
  task automatic test_count_bits();
    int low = 11;
    int high = 25;
    int address = 0;
    longint start = cycle;
    foreach (held_one[level, k]) begin
      held_one[level][k] = 0;
      held_zero[level][k] = 0;
    end
    count_watch = 1'b1;
    set_latency(20, 80);
    set_enable(1);
    for (int p = 0; p <= high - low + 2; p++) begin
      logic [26:0] counts[LEVELS];
      block_t map[$];
      Datatype t;
      address_t base = 48'h50_0000_0000 + 48'(p) * 48'h10_0000 + 48'(7 * p);
      foreach (counts[level]) begin
        if (p <= high - low) counts[level] = (27'd1 << (low + (p + level) % (high - low + 1))) + 27'd3;
        else if (p == high - low + 1) counts[level] = 27'h3FF_F803;
        else counts[level] = 27'd3;
      end
      t = count_probe($sformatf("count_probe_%0d", p), counts);
      write_program(t, address);
      address += t.words.size();
      probe_map(counts, base, 2, map);
      submit(make_listed_message(t, base, 2, map, t.name));
    end
    wait_quiet();
    count_watch = 1'b0;
    for (int level = 1; level < LEVELS; level++) begin
      int least_one = -1;
      int least_zero = -1;
      for (int k = low; k <= high; k++) begin
        if (held_one[level][k] == 0 || held_zero[level][k] == 0)
          fail($sformatf("count bit %0d of level %0d held as 1 in %0d loads and as 0 in %0d", k, level,
                         held_one[level][k], held_zero[level][k]));
        if (least_one < 0 || held_one[level][k] < least_one) least_one = held_one[level][k];
        if (least_zero < 0 || held_zero[level][k] < least_zero) least_zero = held_zero[level][k];
      end
      $display("count_bits: level %0d held each of bits %0d to %0d as 1 in %0d or more loads and as 0 in %0d or more",
               level, low, high, least_one, least_zero);
    end
    $display("FIGURE cycles %0d", cycle - start);
  endtask

  // contiguous 16-byte blocks on every engine, more than the flit port
  // carries from five engines on. every engine must keep a fair share of the
  // flits while all of them pack. each engine runs one message of its own
  // copy of the program, because with one handle the dispatcher may queue a
  // second message on an engine whose cache holds it. +tready repeats a
  // string of m_axis_tready values, such as 11100
  task automatic test_flit_share();
    Datatype contiguous = TypeFactory::dense("dense16", 16, 16);
    Datatype copies[$];
    MessageRecord batch[$];
    string pattern = "1";
    longint window = 3000;
    longint opening[8];
    longint sent[8];
    longint from, total;
    real mean;
    int least;
    bit started, finished;
    void'($value$plusargs("tready=%s", pattern));
    if (!flit_pattern.set_sequence(pattern)) fail($sformatf("bench: tready pattern %s", pattern));
    write_copies(contiguous, 0, copies);
    set_latency(20, 40);
    set_enable(1);
    from = cycle;
    for (int e = 0; e < engines; e++)
      batch.push_back(send(copies[e], 48'h20_0000_0000 + 48'(e) * 48'h100_0000, 2500, "flit share"));

    // the window opens once every engine has made a host request
    do begin
      clk_tick();
      started = pending.size() == 0 && presented == null;
      for (int e = 0; e < engines; e++) started &= host_seen[e].size() > 0;
      if (cycle - from > 2000) fail("bench: not every engine started within 2000 cycles");
    end while (!started);
    foreach (opening[e]) opening[e] = engine_bytes[e];
    from = cycle;
    do begin
      clk_tick();
      finished = 1'b0;
      foreach (batch[i]) finished |= batch[i].last_seen;
    end while (cycle - from < window && !finished);

    total = 0;
    least = 0;
    foreach (sent[e]) begin
      sent[e] = engine_bytes[e] - opening[e];
      if (e < engines) total += sent[e];
      if (e < engines && sent[e] < sent[least]) least = e;
    end
    mean = real'(total) / engines;
    for (int e = 0; e < engines; e++)
      $display("flit_share: engine %0d sent %0d bytes, %.1f%% of the mean", e, sent[e], 100.0 * sent[e] / mean);
    $display("flit_share: %0d engines, tready %s, %0d cycles from cycle %0d: %0d bytes, %.2f bytes per cycle, least %0d on engine %0d (%.1f%% of the mean %.0f)",
             engines, pattern, cycle - from, from, total, real'(total) / (cycle - from), sent[least], least,
             100.0 * sent[least] / mean, mean);
    if (cycle - from < 1000) fail($sformatf("bench: a message ended %0d cycles into the window", cycle - from));
    if (sent[least] < 0.9 * mean)
      fail($sformatf("engine %0d sent %0d bytes in %0d cycles, under 90%% of the mean of %0d engines (%.0f)", least,
                     sent[least], cycle - from, engines, mean));

    // the rest of the messages is dropped by rst_n
    flit_pattern.set(100);
    core_reset_pulse();
  endtask

  // the specification's dense 8-byte elements, 16 descriptors of 4 KiB on
  // every engine, with host latencies drawn from 1 to 237 cycles. eight
  // engines need all of the host and flit buses, one line and one flit a cycle
  task automatic test_dense_rate();
    Datatype dense = TypeFactory::dense("dense8", 8, 8);
    int per_engine = 16;
    int elements = 512;
    longint total, start, cycles;
    real rate, cap, engine_rate;
    write_program(dense, 0);
    set_latency(1, 237);
    set_enable(1);
    total = longint'(engines) * per_engine * elements * 8;
    start_measure(total, 8);
    start = cycle;
    for (int i = 0; i < engines * per_engine; i++)
      void'(send(dense, 48'h2800_0000 + 48'(i) * 48'h1_0000, elements, "dense rate"));
    wait_quiet();
    rate = measured_rate();
    cycles = measure_end_cycle - measure_start_cycle;
    cap = (engines < 8) ? 8.0 * engines : 64.0;
    for (int e = 0; e < engines; e++) begin
      engine_rate = real'(window_bytes[e]) / cycles;
      $display("dense_rate: engine %0d sent %0d bytes, %.3f bytes per cycle in the window", e, window_bytes[e],
               engine_rate);
    end
    $display("dense_rate: %0d engines, %0d bytes in cycles %0d to %0d, %.3f bytes per cycle, %.3f per engine, %.1f%% of %.0f",
             engines, measure_end_bytes - measure_start_bytes, measure_start_cycle, measure_end_cycle, rate,
             rate / engines, 100.0 * rate / cap, cap);
    $display("FIGURE dense_rate_bytes_per_cycle %.4f", rate);
    $display("FIGURE cycles %0d", cycle - start);
    if (rate < 0.99 * cap) fail($sformatf("%0d engines packed %.3f bytes per cycle, under 99%% of %.0f", engines, rate, cap));
    // an engine's own bytes are counted over the window of the total, so
    // each is held to 95% of an even share, as in the workload run
    for (int e = 0; e < engines; e++) begin
      engine_rate = real'(window_bytes[e]) / cycles;
      if (engine_rate < 0.95 * cap / engines)
        fail($sformatf("engine %0d packed %.3f bytes per cycle, under 95%% of an even share of %.0f", e, engine_rate,
                       cap));
    end
  endtask

  // AXI4-Lite handshakes at an axil_clk edge with rst_n low, whose ready was
  // registered with rst_n high. phase 0 takes rst_n low first at a clk edge
  // between axil_clk edges, phase 1 at the axil_clk edge of the handshake.
  // +case runs one of the six, 0 to 2 at phase 0 and 3 to 5 at phase 1
  task automatic test_reset_handshake();
    int only = -1;
    void'($value$plusargs("case=%d", only));
    for (int index = 0; index < 6; index++) begin
      if (only >= 0 && index != only) continue;
      case (index % 3)
        0: reset_read(index / 3);
        1: reset_write(index / 3, 1'b0);
        default: reset_write(index / 3, 1'b1);
      endcase
    end
  endtask

  // rst_n low for six clk edges, from the next one or from the one after it
  task automatic reset_six(int phase, output longint rose);
    if (phase == 1) clk_tick();
    rst_n = 1'b0;
    clk_tick(6);
    rst_n = 1'b1;
    rose = cycle;
  endtask

  // the port answers once, then serves a normal read
  task automatic after_reset(string what, int reads, int writes, int handshakes);
    int b_before, r_before;
    clk_tick(100);
    b_before = b_count;
    r_before = r_count;
    if (reset_handshakes != handshakes)
      fail($sformatf("bench: %s made %0d handshakes at edges with rst_n low, expected %0d", what, reset_handshakes,
                     handshakes));
    if (b_count != writes || r_count != reads)
      fail($sformatf("%s: %0d write and %0d read responses, expected %0d and %0d", what, b_count, r_count, writes,
                     reads));
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CONTROL, 0);
    clk_tick(40);
    if (b_count != b_before || r_count != r_before + 2)
      fail($sformatf("%s: %0d write and %0d read responses to two normal reads", what, b_count - b_before,
                     r_count - r_before));
  endtask

  task automatic reset_read(int phase);
    string what = $sformatf("read at phase %0d", phase);
    int handshakes = reset_handshakes;
    int reads = r_count;
    int writes = b_count;
    longint rose;
    axil_tick();
    if (!s_axil_arready) fail($sformatf("bench: %s: arready low with the port idle", what));
    forked_data = '1;
    fork
      axil_read(REG_ID, forked_data, forked_response);
    join_none
    reset_six(phase, rose);
    while (read_busy && cycle - rose < 300) clk_tick();
    if (read_busy) fail($sformatf("%s: no response in the 300 cycles after rst_n rose", what));
    if (forked_response != int'(RESP_SLVERR) || forked_data != 0)
      fail($sformatf("%s: response %0d data %h, expected SLVERR and 0", what, forked_response, forked_data));
    after_reset(what, reads + 1, writes, handshakes + 1);
    $display("reset_handshake: %s answered with SLVERR and 0", what);
  endtask

  // a CONTROL write whose data follows its address into rst_n, or a store
  // write taken whole at the edge with rst_n low, which must leave the word
  task automatic reset_write(int phase, bit whole);
    string what = $sformatf("write data at phase %0d", phase);
    int word = 900 + phase;
    int handshakes, reads, writes;
    longint rose;
    if (whole) begin
      what = $sformatf("store write at phase %0d", phase);
      reg_write(STORE_BASE + 16'(8 * word), 32'h600D_0000 + 32'(word));
      reg_write(STORE_BASE + 16'(8 * word + 4), 32'h600D_1000 + 32'(word));
    end
    reads = r_count;
    writes = b_count;
    handshakes = reset_handshakes;
    axil_tick();
    write_busy = 1'b1;
    s_axil_awaddr = whole ? STORE_BASE + 16'(8 * word + 4) : REG_CONTROL;
    s_axil_wdata = whole ? 32'hBAD0_0000 + 32'(word) : 32'h1;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = whole;
    if (!whole) begin
      do axil_tick(); while (!aw_fire);
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b1;
    end
    if (!s_axil_wready || (whole && !s_axil_awready))
      fail($sformatf("bench: %s: ready low before the edge", what));
    fork
      reset_six(phase, rose);
      begin
        do axil_tick(); while (!w_fire);
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
      end
    join
    while (b_count == writes && cycle - rose < 300) clk_tick();
    if (b_count == writes) fail($sformatf("%s: no response in the 300 cycles after rst_n rose", what));
    if (b_resp != RESP_SLVERR) fail($sformatf("%s: response %0d, expected SLVERR", what, b_resp));
    write_busy = 1'b0;
    after_reset(what, reads, writes + 1, handshakes + (whole ? 2 : 1));
    if (whole) begin
      reg_expect(STORE_BASE + 16'(8 * word), 32'h600D_0000 + 32'(word));
      reg_expect(STORE_BASE + 16'(8 * word + 4), 32'h600D_1000 + 32'(word));
    end
    $display("reset_handshake: %s answered with SLVERR", what);
  endtask

  // a store write that leaves a word as it was still restarts a copy that covers it
  task automatic rewrite_word(Datatype t, int index);
    int word = (t.store_address + index) % STORE_WORDS;
    reg_write(STORE_BASE + 16'(8 * word), t.words[index][31:0]);
    reg_write(STORE_BASE + 16'(8 * word + 4), t.words[index][63:32]);
  endtask

  // store writes that leave the programs as they were, until stopped
  bit rewrite_stop = 1'b0;
  bit rewrite_running = 1'b0;

  task automatic rewrite_traffic(Datatype programs[$]);
    rewrite_running = 1'b1;
    while (!rewrite_stop) begin
      Datatype t = programs[$urandom_range(programs.size() - 1)];
      rewrite_word(t, $urandom_range(t.last()));
      clk_tick(60 + $urandom_range(400));
    end
    rewrite_running = 1'b0;
  endtask

  // long copies on every engine at once with store accesses among them, then
  // a mix of long and short programs whose copies start as engines finish
  task automatic test_copy_order();
    Datatype programs[$];
    MessageRecord batch[$];
    int address = 0;
    longint start = cycle;
    copy_watch = 1'b1;
    copy_last_granted = engines - 1;
    for (int i = 0; i < 6; i++) begin
      Datatype t = factory_block_program($sformatf("copy_%0d", i), (i < 3) ? 239 - 24 * i : 6 + 10 * i, 1200);
      write_program(t, address);
      address += t.words.size();
      programs.push_back(t);
    end
    set_latency(20, 60);

    for (int round = 0; round < 2; round++) begin
      logic [31:0] data;
      batch.delete();
      set_enable(1);
      for (int i = 0; i < 3; i++)
        batch.push_back(send(programs[i], 48'h60_0000_0000 + 48'(round * 3 + i) * 48'h1_0000, 1, "long copy"));
      foreach (batch[i]) while (!batch[i].accepted) clk_tick();
      clk_tick(40);
      rewrite_word(programs[1], 100);
      rewrite_word(programs[0], programs[0].last());
      reg_write(STORE_BASE + 16'(8 * 1000), 32'h0BAD_0000 + 32'(round));
      reg_write(STORE_BASE + 16'(8 * 1000 + 4), 32'h0000_BAD0);
      reg_read(STORE_BASE + 16'(8 * 20), data);
      rewrite_word(programs[2], 0);
      wait_quiet();
      expect_consecutive("long copies", batch, 0);
      core_reset_pulse();
    end

    fork
      rewrite_traffic(programs);
    join_none
    for (int i = 0; i < 48; i++)
      void'(send(programs[$urandom_range(programs.size() - 1)], random_address(), 1 + $urandom_range(1), "mixed copy"));
    wait_quiet();
    rewrite_stop = 1'b1;
    while (rewrite_running) clk_tick();
    copy_watch = 1'b0;
    $display("copy_order: %0d copy reads, %0d with engines competing, %0d with all %0d, %0d copies, %0d restarts",
             copy_grants, copy_contested, copy_all_engines, engines, copies_finished, copy_restarts);
    if (copy_all_engines == 0 || copy_restarts < 2)
      fail("bench: the copies did not overlap on every engine or no store write restarted one");
    $display("FIGURE cycles %0d", cycle - start);
  endtask

  // sequence

  initial begin : main
    string message;
    int seed;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    message = self_check();
    if (message != "") fail({"model self-check: ", message});
    clk_tick();
    reset_both();
    run_start = cycle;
    all_ready();
    if (test_name != "registers") read_engines();
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "backpressure": test_backpressure();
      "core_reset": test_core_reset();
      "axil_reset": test_axil_reset();
      "registers": test_registers();
      "review": test_review();
      "flit_share": test_flit_share();
      "dense_rate": test_dense_rate();
      "reset_handshake": test_reset_handshake();
      "pack16": test_pack16();
      "count_bits": test_count_bits();
      "copy_order": test_copy_order();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    check_idle();
    foreach (messages[id]) begin
      if (messages[id].accepted && !messages[id].completed && !messages[id].dead)
        fail($sformatf("message %0d never completed", id));
    end
    $display("%s: %0d descriptors, %0d flits, %0d completions, %0d host reads in %0d cycles", test_name,
             descriptors_accepted, flits_accepted, completions, requests_accepted, cycle - run_start);
    $display("BENCH PASS");
    $finish;
  end

endmodule
