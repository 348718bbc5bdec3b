  // ECO revision: CONTROL.skip_zero and the skip of a zero count load

  typedef enum int {SKIP_OFF, SKIP_ON, SKIP_EITHER} skip_mode_t;

  int eco_store = 0;

  task automatic set_control(bit enable, bit skip);
    reg_write(REG_CONTROL, {30'b0, skip, enable});
  endtask

  // programs go to consecutive store words, wrapping at the end of the store
  task automatic eco_program(Datatype t);
    if (eco_store + t.words.size() > STORE_WORDS) eco_store = 0;
    write_program(t, eco_store);
    eco_store += t.words.size();
  endtask

  // A hand-built program has no type map, so its bytes come from the model
  // alone.
  function automatic void eco_candidate(MessageRecord m, Datatype source, address_t base, logic [31:0] count, bit skip,
                                        bit model_only);
    Candidate c = new();
    Sequencer sequencer = new(skip);
    if (!model_only || m.endless) begin
      add_candidate(m, source, base, count, skip);
      return;
    end
    c.source = source;
    c.prediction = sequencer.run(source.words, base, count);
    if (c.prediction.error != "") fail($sformatf("model: %s: %s", source.name, c.prediction.error));
    c.reference = c.prediction.bytes;
    m.candidates.push_back(c);
  endfunction

  // Either meaning is allowed where the launch may fall on both sides of a
  // CONTROL write. The bytes then tell which one the engine took.
  function automatic MessageRecord eco_message(Datatype source, address_t base, logic [31:0] count, string label,
                                               skip_mode_t mode, bit model_only = 1'b0, bit endless = 1'b0);
    MessageRecord m = new();
    if (next_id > 16'hFFFF) fail("bench: message identifiers exhausted");
    m.id = next_id++;
    m.label = label;
    m.endless = endless;
    m.descriptor = descriptor(base, count, source.store_address, source.last(), m.id);
    m.zero_count = count == 0;
    if (!m.zero_count) begin
      if (mode != SKIP_ON) eco_candidate(m, source, base, count, 1'b0, model_only);
      if (mode != SKIP_OFF) eco_candidate(m, source, base, count, 1'b1, model_only);
      if (mode == SKIP_EITHER && m.candidates[0].prediction.bytes == m.candidates[1].prediction.bytes)
        fail($sformatf("bench: %s gives the same bytes with and without the skip", source.name));
    end
    messages[m.id] = m;
    return m;
  endfunction

  function automatic MessageRecord eco_send(Datatype source, address_t base, logic [31:0] count, string label,
                                            skip_mode_t mode, bit model_only = 1'b0);
    MessageRecord m = eco_message(source, base, count, label, mode, model_only);
    submit(m);
    return m;
  endfunction

  // the word index of the first count load of the given count
  function automatic int count_load_at(Datatype t, longint count);
    foreach (t.words[i])
      if (t.words[i][KIND_HI:KIND_LO] == KIND_COUNT && longint'(t.words[i][COUNT_HI:COUNT_LO]) == count) return i;
    fail($sformatf("bench: %s has no count load of %0d", t.name, count));
    return -1;
  endfunction

  // loops on levels 1 to depth, one inside the other, each counted 2 and each
  // with a block ahead of the next; returns the innermost
  function automatic TypeNode nest(Datatype t, int depth);
    TypeNode parent = null;
    for (int level = 1; level <= depth; level++) begin
      TypeNode loop = TypeNode::loop(2, 24 + 8 * level, 4 * level);
      loop.body.push_back(TypeNode::block(1 + level, 8 * level));
      add_node(t, parent, loop);
      parent = loop;
    end
    return parent;
  endfunction

  function automatic void add_node(Datatype t, TypeNode parent, TypeNode n);
    if (parent == null) t.body.push_back(n);
    else parent.body.push_back(n);
  endfunction

  function automatic TypeNode loop_of(longint count, longint stride, longint disp, TypeNode body[$]);
    TypeNode n = TypeNode::loop(count, stride, disp);
    n.body = body;
    return n;
  endfunction

  // a zero count at each level, with the skipped word's own close mask and
  // next address pointing elsewhere, and a none word whose low bits are zero
  task automatic test_eco_level();
    set_control(1, 1);
    for (int level = 1; level < LEVELS; level++) begin
      Datatype t = new($sformatf("zero_level_%0d", level), 512);
      TypeNode parent = nest(t, level - 1);
      TypeNode inner = TypeNode::loop(3, 8);
      TypeNode zero;
      int at;
      inner.body.push_back(TypeNode::block(8, 0));
      zero = loop_of(0, 16, 8, '{TypeNode::block(4, 2)});
      if (level < LEVELS - 1) zero.body.push_back(inner);
      add_node(t, parent, TypeNode::none(level));
      add_node(t, parent, zero);
      add_node(t, parent, TypeNode::block(3, 100));
      t.shuffle = level % 2;
      t.compile();
      at = count_load_at(t, 0);
      t.words[at][CLOSE_HI:CLOSE_LO] = 8'h80 | 8'(1 << (level - 1));
      t.words[at][NEXT_HI:NEXT_LO] = 8'(at);
      eco_program(t);
      for (int instances = 1; instances <= 3; instances += 2)
        void'(eco_send(t, 48'h10_0000_0000 + 48'(level) * 48'h1_0000, instances, t.name, SKIP_ON));
    end
    wait_quiet();
  endtask

  // zero levels inside zero and non-zero levels, and a block that reads a
  // skipped level after its loop, which only the model can predict
  task automatic test_eco_nested();
    Datatype t = new("zero_nested", 300);
    Datatype after = new("zero_level_after", 128);
    TypeNode outer = TypeNode::loop(3, 96, 8);
    TypeNode level2 = loop_of(0, 32, 0, '{TypeNode::block(2, 0), loop_of(0, 8, 4, '{TypeNode::block(5, 0)})});
    TypeNode full2 = loop_of(2, 40, 16, '{loop_of(0, 8, 0, '{TypeNode::block(6, 1)}), TypeNode::block(7, 3)});
    int at;
    outer.body = '{TypeNode::block(4, 0), level2, TypeNode::block(3, 50), full2, loop_of(0, 4, 0, '{full2.copy()})};
    t.body.push_back(outer);
    t.body.push_back(TypeNode::block(2, 250));
    t.shuffle = 1;
    t.compile();
    eco_program(t);

    after.body.push_back(loop_of(2, 24, 8, '{TypeNode::block(4, 0)}));
    after.body.push_back(loop_of(0, 24, 40, '{TypeNode::block(4, 0)}));
    after.body.push_back(TypeNode::block(6, 3));
    after.compile();
    at = after.last();
    after.words[at][LEVEL_HI:LEVEL_LO] = 3'd1;
    eco_program(after);

    set_control(1, 1);
    for (int instances = 1; instances <= 4; instances++) begin
      void'(eco_send(t, 48'h11_0000_0000 + 48'(instances) * 48'h1_0000, instances, t.name, SKIP_ON));
      void'(eco_send(after, 48'h12_0000_0000 + 48'(instances) * 48'h1_0000, instances, after.name, SKIP_ON, 1'b1));
    end
    wait_quiet();
  endtask

  // an indexed type with block lengths 2, 0, 3 and 0, whose zero levels are
  // loaded again after every loop-back of level 0
  task automatic test_eco_reentry();
    Datatype t = new("zero_reentry", 256);
    int lengths[4] = '{2, 0, 3, 0};
    foreach (lengths[i]) t.body.push_back(loop_of(lengths[i], 8, 64 * i, '{TypeNode::block(8, 0)}));
    t.shuffle = 1;
    t.compile();
    eco_program(t);
    set_control(1, 1);
    for (int instances = 1; instances <= 5; instances++)
      void'(eco_send(t, 48'h13_0000_0000 + 48'(instances) * 48'h1_0000, instances, t.name, SKIP_ON));
    wait_quiet();
  endtask

  // the skip closes outer levels on its word: one level, seven levels, and
  // the last word of a full cache
  task automatic test_eco_close_outer();
    Datatype one = new("zero_closes_one", 48);
    Datatype seven = new("zero_closes_seven", 2048);
    Datatype full = new("zero_closes_full", 4096);
    TypeNode inner;
    one.body.push_back(TypeNode::block(5, 0));
    one.body.push_back(loop_of(0, 8, 16, '{TypeNode::block(8, 0)}));
    one.compile();
    eco_program(one);

    inner = nest(seven, LEVELS - 2);
    inner.body.push_back(loop_of(0, 8, 0, '{TypeNode::block(9, 0)}));
    seven.shuffle = 1;
    seven.compile();
    eco_program(seven);

    for (int i = 0; i < 252; i++) full.body.push_back(TypeNode::block(1 + i % 16, 16 * i));
    full.body.push_back(loop_of(0, 8, 8, '{TypeNode::block(8, 0)}));
    full.compile();
    if (full.words.size() != 256) fail($sformatf("bench: %s has %0d words, not 256", full.name, full.words.size()));
    eco_program(full);

    set_control(1, 1);
    void'(eco_send(one, 48'h14_0000_0000, 4, one.name, SKIP_ON));
    void'(eco_send(one, 48'h14_0001_0000, 1, one.name, SKIP_ON));
    void'(eco_send(seven, 48'h14_0002_0000, 1, seven.name, SKIP_ON));
    void'(eco_send(seven, 48'h14_0003_0000, 3, seven.name, SKIP_ON));
    void'(eco_send(full, 48'h14_0010_0000, 4, full.name, SKIP_ON));
    wait_quiet();
  endtask

  // Levels that hold a clear count-is-1 flag from their last re-entry meet a
  // skip at each level. Level L and L + 1 are re-entered with counts 2 and 3
  // when L - 1 loops back, and the zero load of L comes first in the next
  // pass. Then every outer level of a skip at each level decides, once
  // surviving and once exiting.
  task automatic test_eco_inner_stale();
    set_control(1, 1);
    for (int level = 1; level < LEVELS - 1; level++) begin
      Datatype t = new($sformatf("stale_%0d", level), 1024);
      TypeNode parent = nest(t, level - 1);
      add_node(t, parent, loop_of(0, 16, 4, '{loop_of(2, 8, 0, '{TypeNode::block(3, 0)})}));
      add_node(t, parent, loop_of(2, 40, 8, '{loop_of(3, 8, 0, '{TypeNode::block(2, 1)})}));
      t.compile();
      eco_program(t);
      void'(eco_send(t, 48'h15_0000_0000 + 48'(level) * 48'h1_0000, 3, t.name, SKIP_ON));
    end
    for (int level = 2; level < LEVELS; level++) begin
      Datatype t = new($sformatf("deciding_%0d", level), 1024);
      TypeNode parent = nest(t, level - 1);
      parent.body.push_back(loop_of(0, 8, 0, '{TypeNode::block(9, 0)}));
      t.shuffle = 1;
      t.compile();
      eco_program(t);
      void'(eco_send(t, 48'h16_0000_0000 + 48'(level) * 48'h1_0000, 2, t.name, SKIP_ON));
    end
    wait_quiet();
  endtask

  // a program whose only loop is counted zero completes without data
  task automatic test_eco_only_loop();
    Datatype t = new("zero_only_loop", 64);
    MessageRecord sent[$];
    t.body.push_back(loop_of(0, 8, 0, '{TypeNode::block(8, 0)}));
    t.compile();
    eco_program(t);
    set_control(1, 1);
    sent.push_back(eco_send(t, 48'h17_0000_0000, 1, t.name, SKIP_ON));
    sent.push_back(eco_send(t, 48'h17_0001_0000, 4, t.name, SKIP_ON));
    wait_quiet();
    foreach (sent[i]) if (sent[i].flits != 0) fail($sformatf("message %0d of %s sent %0d flits", sent[i].id, t.name, sent[i].flits));
  endtask

  // a zero count load on level 0 is not skipped and runs the rest once
  task automatic test_eco_level0();
    Datatype t = new("zero_level_0", 64);
    t.words = '{stride_word(0, 1, '0, 2, 64),
                count_word(0, 2, '0, 0, 8'h01, 3),
                block_word(0, 3, '0, 8, 0),
                block_word(0, 0, 8'h01, 4, 24)};
    eco_program(t);
    set_control(1, 1);
    for (int instances = 1; instances <= 3; instances++)
      void'(eco_send(t, 48'h18_0000_0000 + 48'(instances) * 48'h1_0000, instances, t.name, SKIP_ON, 1'b1));
    wait_quiet();
  endtask

  // A program whose first word is a zero count load on level 1. Skipped, it
  // goes straight to level 0's block. Run, it emits one block on level 1
  // first.
  function automatic Datatype first_word_zero(string name);
    Datatype t = new(name, 64);
    t.words = '{count_word(1, 1, '0, 0, '0, 3),
                stride_word(1, 2, '0, 2, 8),
                block_word(1, 3, 8'h02, 8, 0),
                stride_word(0, 4, '0, 0, 64),
                block_word(0, 0, 8'h01, 4, 32)};
    return t;
  endfunction

  task automatic wait_accepted(MessageRecord m);
    longint start = cycle;
    while (!m.accepted) begin
      clk_tick();
      if (cycle - start > 20_000) fail($sformatf("watchdog: message %0d not accepted", m.id));
    end
  endtask

  task automatic wait_message_flits(MessageRecord m, int count);
    longint start = cycle;
    while (m.flits < count) begin
      clk_tick();
      if (cycle - start > 20_000) fail($sformatf("watchdog: message %0d (%s) sent no flits", m.id, m.label));
    end
  endtask

  // A CONTROL write starts at every cycle from 10 before to 9 after the
  // descriptor, in both phases of axil_clk and in both directions, so that
  // its decode lands before, at and after the launch. The descriptors that
  // took the new value must be exactly those whose write started early
  // enough. Then staged descriptors whose bit differs from the running one,
  // and a staged one that starts in the cycle in which the running one
  // finishes.
  task automatic test_eco_toggle();
    Datatype first = first_word_zero("first_word_zero");
    Datatype body = new("zero_every_instance", 96);
    MessageRecord running[$];
    MessageRecord m;
    int sent = 0;
    eco_program(first);
    body.body.push_back(TypeNode::block(8, 0));
    body.body.push_back(loop_of(0, 8, 16, '{TypeNode::block(8, 0)}));
    body.body.push_back(TypeNode::block(4, 40));
    body.compile();
    eco_program(body);
    set_latency(20, 20);

    for (int sweep = 0; sweep < 4; sweep++) begin
      bit old_bit = sweep / 2;
      int phase = sweep % 2;
      string taken = "";
      int old_count = 0;
      for (int offset = -10; offset < 10; offset++) begin
        bit took_new;
        set_control(1, old_bit);
        clk_tick(4);
        fork
          begin
            clk_tick(10 + offset);
            set_control(1, !old_bit);
          end
        join_none
        clk_tick(10 + phase);
        m = eco_send(first, 48'h20_0000_0000 + 48'(sent++) * 48'h1000, 2, "write near launch", SKIP_EITHER, 1'b1);
        wait fork;
        wait_quiet();
        if (m.candidates.size() != 1) fail($sformatf("bench: message %0d kept %0d meanings", m.id, m.candidates.size()));
        took_new = (m.candidates[0].prediction.bytes.size() == 8) != old_bit;
        taken = {taken, took_new ? "n" : "o"};
        if (took_new && old_count != 0)
          fail($sformatf("a write %0d cycles after the descriptor reached it, an earlier one did not", offset));
        if (!took_new) old_count++;
      end
      $display("eco_toggle: %0d to %0d, descriptor at phase %0d, new (n) or old (o) bit by write start from -10 to 9: %s",
               old_bit, !old_bit, phase, taken);
      if (old_count == 0 || old_count == 20) fail("bench: the writes did not straddle the launch");
    end

    // Staged behind running descriptors of the other bit. The bit changes
    // back while they wait, which must not reach them.
    for (int pass = 0; pass < 2; pass++) begin
      bit skip = pass == 0;
      MessageRecord staged[$];
      set_control(1, skip);
      running.delete();
      for (int e = 0; e < engines; e++)
        running.push_back(eco_send(body, 48'h21_0000_0000 + 48'(e) * 48'h10_0000, 120, "running",
                                   skip ? SKIP_ON : SKIP_OFF));
      foreach (running[i]) wait_message_flits(running[i], 1);
      set_control(1, !skip);
      for (int e = 0; e < engines; e++)
        staged.push_back(eco_send(body, 48'h22_0000_0000 + 48'(e) * 48'h10_0000, 30, "staged", skip ? SKIP_OFF : SKIP_ON));
      foreach (staged[i]) wait_accepted(staged[i]);
      clk_tick(30);
      set_control(1, skip);
      foreach (running[i]) if (running[i].completed) fail("bench: a running descriptor ended before the bit changed back");
      wait_quiet();
    end

    // a program of its own handle, held by one engine only, so the second
    // descriptor waits in that engine's staging register and starts as the
    // first one finishes
    for (int pass = 0; pass < 2; pass++) begin
      bit skip = pass == 0;
      Datatype own = first_word_zero($sformatf("first_word_zero_%0d", pass));
      MessageRecord second;
      eco_program(own);
      set_control(1, skip);
      m = eco_send(own, 48'h23_0000_0000 + 48'(pass) * 48'h10_0000, 40, "finishing", skip ? SKIP_ON : SKIP_OFF, 1'b1);
      wait_message_flits(m, 1);
      set_control(1, !skip);
      second = eco_send(own, 48'h24_0000_0000 + 48'(pass) * 48'h10_0000, 6, "starting", skip ? SKIP_OFF : SKIP_ON, 1'b1);
      wait_quiet();
      if (second.engine != m.engine)
        fail($sformatf("bench: message %0d ran on engine %0d, not behind message %0d on engine %0d", second.id,
                       second.engine, m.id, m.engine));
    end
  endtask

  // rst_n alone, with the bit set in the running and the staged copies
  task automatic test_eco_core_reset();
    Datatype t = new("zero_after_reset", 64);
    MessageRecord m;
    t.body.push_back(TypeNode::block(8, 0));
    t.body.push_back(loop_of(0, 8, 16, '{TypeNode::block(8, 0)}));
    t.compile();
    eco_program(t);
    set_latency(30, 60);
    set_control(1, 1);
    for (int i = 0; i < 2 * engines; i++) void'(eco_send(t, 48'h25_0000_0000 + 48'(i) * 48'h10_0000, 200, "before reset", SKIP_ON));
    wait_flits(flits_accepted + 2 * engines);
    rst_n = 1'b0;
    clk_tick(3);
    rst_n = 1'b1;
    reg_expect(REG_CONTROL, 0);
    set_control(1, 0);
    for (int i = 0; i < 2 * engines; i++) void'(eco_send(t, 48'h26_0000_0000 + 48'(i) * 48'h1000, 3, "after reset", SKIP_OFF));
    wait_quiet();
  endtask

  // axil_rst_n alone keeps the bit, and the descriptors that use it
  task automatic test_eco_axil_reset();
    Datatype t = new("zero_across_axil_reset", 64);
    t.body.push_back(TypeNode::block(8, 0));
    t.body.push_back(loop_of(0, 8, 16, '{TypeNode::block(8, 0)}));
    t.compile();
    eco_program(t);
    set_latency(30, 60);
    set_control(1, 1);
    for (int i = 0; i < 3 * engines; i++) void'(eco_send(t, 48'h27_0000_0000 + 48'(i) * 48'h10_0000, 100, "across axil_rst_n", SKIP_ON));
    wait_flits(flits_accepted + engines);
    axil_reset_pulse(2);
    reg_expect(REG_CONTROL, 3);
    wait_quiet();
    reg_expect(REG_CONTROL, 3);
  endtask

  // strobes: the bit moves only with strobe 0
  task automatic test_eco_strobe();
    set_control(1, 0);
    reg_write(REG_CONTROL, 32'h3, 4'b1110);
    reg_expect(REG_CONTROL, 1);
    reg_write(REG_CONTROL, 32'h3, 4'b0001);
    reg_expect(REG_CONTROL, 3);
    reg_write(REG_CONTROL, 32'h1, 4'b1110);
    reg_expect(REG_CONTROL, 3);
    reg_write(REG_CONTROL, 32'h0, 4'b0000);
    reg_expect(REG_CONTROL, 3);
    reg_write(REG_CONTROL, 32'hFFFF_FFFD);
    reg_expect(REG_CONTROL, 1);
  endtask

  // Every single-bit count on a level above 0. Counts beyond a few thousand
  // are checked over their first flits, one to an engine, and rst_n then
  // ends them.
  task automatic test_eco_count_bits();
    MessageRecord endless[$];
    set_latency(20, 20);
    set_control(1, 1);
    for (int bit_index = 0; bit_index <= COUNT_HI; bit_index++) begin
      Datatype t = new($sformatf("count_bit_%0d", bit_index), 1 << 20);
      t.body.push_back(TypeFactory::chain(1 + bit_index % (LEVELS - 1), longint'(1) << bit_index, 16, 8));
      t.compile();
      eco_program(t);
      if (bit_index < 12) begin
        void'(eco_send(t, 48'h28_0000_0000 + 48'(bit_index) * 48'h100_0000, 1, t.name, SKIP_ON));
        if (bit_index == 11) wait_quiet();
      end else begin
        endless.push_back(eco_message(t, 48'h28_0000_0000 + 48'(bit_index) * 48'h100_0000, 1, t.name, SKIP_ON, 1'b0, 1'b1));
        submit(endless[$]);
      end
      if (endless.size() == engines || (bit_index == COUNT_HI && endless.size() > 0)) begin
        foreach (endless[i]) wait_message_flits(endless[i], 4);
        rst_n = 1'b0;
        clk_tick(3);
        rst_n = 1'b1;
        set_control(1, 1);
        endless.delete();
      end
    end
    wait_quiet();
  endtask

  // blocks whose low 27 bits are zero, with the bit set and no zero count
  task automatic test_eco_blocks();
    TypeFactory factory = new();
    Datatype types[$];
    types.push_back(factory.deep_type("deep"));
    types.push_back(factory.nested("nested"));
    types.push_back(TypeFactory::vector("vector", 4, 6));
    types.push_back(TypeFactory::pair("pair"));
    types.push_back(TypeFactory::indexed("indexed"));
    while (types.size() < 12) begin
      Datatype t = factory.random_type($sformatf("random_%0d", types.size()), 16);
      bit zero = 1'b0;
      foreach (t.words[i]) zero |= t.words[i][KIND_HI:KIND_LO] == KIND_COUNT && t.words[i][COUNT_HI:COUNT_LO] == 0;
      if (!zero) types.push_back(t);
    end
    foreach (types[i]) eco_program(types[i]);
    set_control(1, 1);
    set_latency(10, 80);
    for (int round = 0; round < 3; round++)
      foreach (types[i]) void'(eco_send(types[i], random_address(), 1 + $urandom_range(3), types[i].name, SKIP_ON));
    wait_quiet();
  endtask

  // every run of the ECO revision in one
  task automatic eco_run(string name, output bit known);
    string all[$] = '{"eco_strobe", "eco_level", "eco_nested", "eco_reentry", "eco_close_outer", "eco_inner_stale",
                      "eco_only_loop", "eco_level0", "eco_count_bits", "eco_blocks", "eco_toggle", "eco_axil_reset",
                      "eco_core_reset"};
    known = 1'b1;
    if (name == "eco") begin
      foreach (all[i]) begin
        bit unused;
        $display("eco: %s", all[i]);
        eco_run(all[i], unused);
      end
      set_control(1, 0);
      return;
    end
    case (name)
      "eco_strobe": test_eco_strobe();
      "eco_level": test_eco_level();
      "eco_nested": test_eco_nested();
      "eco_reentry": test_eco_reentry();
      "eco_close_outer": test_eco_close_outer();
      "eco_inner_stale": test_eco_inner_stale();
      "eco_only_loop": test_eco_only_loop();
      "eco_level0": test_eco_level0();
      "eco_count_bits": test_eco_count_bits();
      "eco_blocks": test_eco_blocks();
      "eco_toggle": test_eco_toggle();
      "eco_axil_reset": test_eco_axil_reset();
      "eco_core_reset": test_eco_core_reset();
      default: known = 1'b0;
    endcase
  endtask

