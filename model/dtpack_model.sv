package dtpack_model_pkg;

  import dtpack_pkg::*;

  typedef logic [ADDR_W-1:0] address_t;
  typedef logic [63:0] word_t;
  typedef logic [7:0] byte_t;

  typedef struct {
    address_t address;
    int length;
  } block_t;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam int STORE_WORDS = 1024;

  // host memory contents

  function automatic byte_t host_byte(address_t address);
    logic [63:0] h;
    h = {16'h0, address} ^ 64'h9E37_79B9_7F4A_7C15;
    h = h * 64'hBF58_476D_1CE4_E5B9;
    h = h ^ (h >> 31);
    h = h * 64'h94D0_49BB_1331_11EB;
    h = h ^ (h >> 29);
    return h[7:0] ^ h[47:40];
  endfunction

  function automatic logic [511:0] host_line(address_t line_address);
    logic [511:0] line;
    for (int k = 0; k < 64; k++) begin
      line[8*k +: 8] = host_byte(line_address + address_t'(k));
    end
    return line;
  endfunction

  // microword encoding

  function automatic word_t header(logic [1:0] kind, int level, int next, logic [7:0] close);
    word_t w = '0;
    w[KIND_HI:KIND_LO] = kind;
    w[LEVEL_HI:LEVEL_LO] = 3'(level);
    w[NEXT_HI:NEXT_LO] = 8'(next);
    w[CLOSE_HI:CLOSE_LO] = close;
    return w;
  endfunction

  function automatic word_t block_word(int level, int next, logic [7:0] close, int length, longint disp);
    word_t w = header(KIND_BLOCK, level, next, close);
    w[LEN_HI:LEN_LO] = 4'(length - 1);
    w[DISP_HI:DISP_LO] = 24'(disp);
    return w;
  endfunction

  function automatic word_t count_word(int level, int next, logic [7:0] close, longint count,
                                       logic [7:0] skip_close = '0, int skip_next = 0);
    word_t w = header(KIND_COUNT, level, next, close);
    w[SKIP_CLOSE_HI:SKIP_CLOSE_LO] = skip_close;
    w[SKIP_NEXT_HI:SKIP_NEXT_LO] = 8'(skip_next);
    w[COUNT_HI:COUNT_LO] = 27'(count);
    return w;
  endfunction

  function automatic word_t stride_word(int level, int next, logic [7:0] close, int target, longint stride);
    word_t w = header(KIND_STRIDE, level, next, close);
    w[TARGET_HI:TARGET_LO] = 8'(target);
    w[STRIDE_HI:STRIDE_LO] = 35'(stride);
    return w;
  endfunction

  function automatic word_t none_word(int level, int next, logic [7:0] close);
    return header(KIND_NONE, level, next, close);
  endfunction

  // one message as the design must produce it. the model gives the order and
  // contents of its host requests, flits and completion, and the sequencer's word
  // count, but not the cycle of any port event, because engine choice, dispatch
  // and arbitration timing belong to the design

  class Prediction;
    block_t blocks[$];
    byte_t bytes[$];
    address_t lines[$];
    int words;
    int stalls;
    bit finished;
    string error;

    // an unfinished prediction is a prefix, so only its full flits are known
    function int flit_count();
      return finished ? (bytes.size() + 63) / 64 : bytes.size() / 64;
    endfunction

    function void flit(int index, output logic [511:0] data, output logic [63:0] keep, output bit last);
      int first = 64 * index;
      int size = bytes.size() - first;
      if (size > 64) size = 64;
      data = '0;
      keep = '0;
      for (int k = 0; k < size; k++) begin
        data[8*k +: 8] = bytes[first + k];
        keep[k] = 1'b1;
      end
      last = finished && (first + size == bytes.size());
    endfunction

    function int cycles();
      return words + stalls;
    endfunction
  endclass

  // microword interpreter and line-request rule

  class Sequencer;
    logic [31:0] count[LEVELS];
    logic [31:0] reload[LEVELS];
    address_t address[LEVELS];
    address_t stride[LEVELS];
    logic [7:0] target[LEVELS];
    bit one[LEVELS];
    bit count_known[LEVELS];
    bit address_known[LEVELS];
    bit stride_known[LEVELS];
    bit skip_zero;
    int word_limit = 4_000_000;
    bit prefix_only;

    function new(bit skip_zero = 0);
      this.skip_zero = skip_zero;
    endfunction

    // every state change of one word is formed from the levels as they stood before it
    function Prediction run(word_t code[$], address_t base, logic [31:0] instances);
      Prediction p = new();
      int pc = 0;
      foreach (count_known[i]) begin
        count_known[i] = 0;
        address_known[i] = 0;
        stride_known[i] = 0;
      end
      count[0] = instances;
      reload[0] = instances;
      one[0] = (instances <= 1);
      address[0] = base;
      count_known[0] = 1;
      address_known[0] = 1;

      while (!p.finished) begin
        word_t w;
        logic [1:0] kind;
        int level, next, survivor;
        logic [7:0] close;
        logic [31:0] new_count[LEVELS];
        logic [31:0] new_reload[LEVELS];
        address_t new_address[LEVELS];
        address_t new_stride[LEVELS];
        logic [7:0] new_target[LEVELS];
        bit new_one[LEVELS];
        bit new_count_known[LEVELS];
        bit new_address_known[LEVELS];
        bit new_stride_known[LEVELS];
        bit skipped;

        if (pc >= code.size()) begin
          p.error = $sformatf("word %0d lies past the program's last word %0d", pc, code.size() - 1);
          return p;
        end
        if (p.words >= word_limit) begin
          if (prefix_only) break;
          p.error = $sformatf("program did not finish within %0d words", word_limit);
          return p;
        end
        w = code[pc];
        p.words++;
        kind = w[KIND_HI:KIND_LO];
        level = int'(w[LEVEL_HI:LEVEL_LO]);
        next = int'(w[NEXT_HI:NEXT_LO]);
        close = w[CLOSE_HI:CLOSE_LO];

        new_count = count;
        new_reload = reload;
        new_address = address;
        new_stride = stride;
        new_target = target;
        new_one = one;
        new_count_known = count_known;
        new_address_known = address_known;
        new_stride_known = stride_known;

        // the ECO's skip turns a zero count load into the loop's closing word
        skipped = skip_zero && kind == KIND_COUNT && w[COUNT_HI:COUNT_LO] == 0;
        if (skipped) begin
          close = w[SKIP_CLOSE_HI:SKIP_CLOSE_LO];
          next = int'(w[SKIP_NEXT_HI:SKIP_NEXT_LO]);
        end

        // exit decision
        survivor = -1;
        for (int i = LEVELS - 1; i >= 0; i--) begin
          if (close[i] && !(skipped && i == level)) begin
            if (!count_known[i]) begin
              p.error = $sformatf("word %0d closes level %0d before its count is loaded", pc, i);
              return p;
            end
            if (!one[i]) begin
              survivor = i;
              break;
            end
          end
        end

        // block, from the address before this word's updates
        if (kind == KIND_BLOCK) begin
          block_t b;
          if (!address_known[level]) begin
            p.error = $sformatf("block at word %0d uses level %0d before it is loaded", pc, level);
            return p;
          end
          b.address = address[level] + address_t'(signed'(w[DISP_HI:DISP_LO]));
          b.length = int'(w[LEN_HI:LEN_LO]) + 1;
          p.blocks.push_back(b);
        end

        // loop-back and re-entry
        if (survivor >= 0) begin
          address_t moved;
          if (!stride_known[survivor] || !address_known[survivor]) begin
            p.error = $sformatf("level %0d loops back at word %0d before its stride is loaded", survivor, pc);
            return p;
          end
          moved = address[survivor] + stride[survivor];
          new_count[survivor] = count[survivor] - 1;
          new_one[survivor] = (count[survivor] - 1 == 1);
          new_address[survivor] = moved;
          for (int i = survivor + 1; i < LEVELS; i++) begin
            new_count[i] = reload[i];
            new_one[i] = (reload[i] <= 1);
            new_address[i] = moved;
            new_address_known[i] = 1;
          end
          next = int'(target[survivor]);
        end else if (close[0]) begin
          p.finished = 1;
        end

        // loads win over loop-back and re-entry
        if (kind == KIND_COUNT && !skipped) begin
          logic [31:0] loaded = 32'(w[COUNT_HI:COUNT_LO]);
          new_count[level] = loaded;
          new_reload[level] = loaded;
          new_one[level] = (loaded <= 1);
          new_count_known[level] = 1;
          if (level > 0) begin
            new_address[level] = address[level - 1];
            new_address_known[level] = address_known[level - 1];
          end
        end
        if (kind == KIND_STRIDE) begin
          new_stride[level] = address_t'(signed'(w[STRIDE_HI:STRIDE_LO]));
          new_target[level] = w[TARGET_HI:TARGET_LO];
          new_stride_known[level] = 1;
        end

        count = new_count;
        reload = new_reload;
        address = new_address;
        stride = new_stride;
        target = new_target;
        one = new_one;
        count_known = new_count_known;
        address_known = new_address_known;
        stride_known = new_stride_known;
        pc = next;
      end

      coalesce(p);
      foreach (p.blocks[i]) begin
        for (int k = 0; k < p.blocks[i].length; k++) begin
          p.bytes.push_back(host_byte(p.blocks[i].address + address_t'(k)));
        end
      end
      return p;
    endfunction

    // the last line requested is forgotten between messages
    static function void coalesce(Prediction p);
      logic [LINE_W-1:0] previous = '0;
      bit previous_valid = 0;
      foreach (p.blocks[i]) begin
        address_t last_byte = p.blocks[i].address + address_t'(p.blocks[i].length - 1);
        logic [LINE_W-1:0] first_line = p.blocks[i].address[ADDR_W-1:6];
        logic [LINE_W-1:0] last_line = last_byte[ADDR_W-1:6];
        if (first_line == last_line) begin
          if (!(previous_valid && first_line == previous)) p.lines.push_back({first_line, 6'b0});
          previous = first_line;
        end else begin
          if (previous_valid && first_line == previous) begin
            p.lines.push_back({last_line, 6'b0});
          end else begin
            p.lines.push_back({first_line, 6'b0});
            p.lines.push_back({last_line, 6'b0});
            p.stalls++;
          end
          previous = last_line;
        end
        previous_valid = 1;
      end
    endfunction
  endclass

  // register map and microcode store

  class RegisterFile;
    int engines;
    bit enable;
    word_t store[STORE_WORDS];
    bit store_known[STORE_WORDS];
    logic [31:0] held_low;
    bit held_known;

    function new(int engines = 6);
      this.engines = engines;
      enable = 0;
      held_known = 0;
      foreach (store_known[i]) store_known[i] = 0;
    endfunction

    // the store keeps its contents across rst_n, which clears the held low half
    function void core_reset();
      enable = 0;
      held_low = '0;
      held_known = 1;
    endfunction

    // addresses are decoded in full
    function bit is_store(logic [15:0] address);
      return address >= STORE_BASE && address < STORE_BASE + 16'(8 * STORE_WORDS) && address[1:0] == 0;
    endfunction

    function bit is_dynamic(logic [15:0] address);
      return address inside {REG_STATUS, REG_DESC_LEVEL, REG_CPL_LEVEL, REG_DONE_COUNT};
    endfunction

    function logic [1:0] write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe);
      if (address == REG_CONTROL) begin
        if (strobe[0]) enable = data[CONTROL_ENABLE];
        return RESP_OKAY;
      end
      if (is_store(address)) begin
        int w = int'(address - STORE_BASE) >> 3;
        if (strobe != 4'hF) return RESP_SLVERR;
        if (!address[2]) begin
          held_low = data;
          held_known = 1;
        end else begin
          store[w] = {data, held_low};
          store_known[w] = held_known;
        end
        return RESP_OKAY;
      end
      return RESP_SLVERR;
    endfunction

    // the mask marks the bits that can be checked, and it is empty for dynamic registers
    function logic [1:0] read(logic [15:0] address, output logic [31:0] data, output logic [31:0] mask);
      data = '0;
      mask = '1;
      case (address)
        REG_ID: data = ID_VALUE;
        REG_CONFIG: data = 32'(engines);
        REG_CONTROL: data = {31'b0, enable};
        REG_STATUS, REG_DESC_LEVEL, REG_CPL_LEVEL, REG_DONE_COUNT: mask = '0;
        default: begin
          if (is_store(address)) begin
            int w = int'(address - STORE_BASE) >> 3;
            data = address[2] ? store[w][63:32] : store[w][31:0];
            if (!store_known[w]) mask = '0;
          end else begin
            return RESP_SLVERR;
          end
        end
      endcase
      return RESP_OKAY;
    endfunction

    function bit program_words(int first, int last, output word_t words[$]);
      words.delete();
      for (int i = 0; i <= last; i++) begin
        int w = (first + i) % STORE_WORDS;
        if (!store_known[w]) return 0;
        words.push_back(store[w]);
      end
      return 1;
    endfunction
  endclass

  // completion word

  function automatic logic [31:0] completion(int msg_id, int engine, bit no_data);
    logic [31:0] c = '0;
    c[CPL_MSG_ID_HI:CPL_MSG_ID_LO] = 16'(msg_id);
    c[CPL_ENGINE_HI:CPL_ENGINE_LO] = 3'(engine);
    c[CPL_NO_DATA] = no_data;
    return c;
  endfunction

  function automatic logic [127:0] descriptor(address_t base, logic [31:0] count, int prog_addr, int prog_last, int msg_id);
    logic [127:0] d = '0;
    d[DESC_BASE_HI:DESC_BASE_LO] = base;
    d[DESC_COUNT_HI:DESC_COUNT_LO] = count;
    d[DESC_PROG_ADDR_HI:DESC_PROG_ADDR_LO] = 10'(prog_addr);
    d[DESC_PROG_LAST_HI:DESC_PROG_LAST_LO] = 8'(prog_last);
    d[DESC_MSG_ID_HI:DESC_MSG_ID_LO] = 16'(msg_id);
    return d;
  endfunction

  // self-check on cases with known answers

  function automatic string expect_lines(string name, Prediction p, address_t lines[$]);
    if (p.error != "") return {name, ": ", p.error};
    if (p.lines.size() != lines.size()) return $sformatf("%s: %0d line requests, expected %0d", name, p.lines.size(), lines.size());
    foreach (lines[i]) begin
      if (p.lines[i] !== lines[i]) return $sformatf("%s: request %0d is %h, expected %h", name, i, p.lines[i], lines[i]);
    end
    return "";
  endfunction

  function automatic string expect_blocks(string name, Prediction p, block_t blocks[$]);
    if (p.error != "") return {name, ": ", p.error};
    if (p.blocks.size() != blocks.size()) return $sformatf("%s: %0d blocks, expected %0d", name, p.blocks.size(), blocks.size());
    foreach (blocks[i]) begin
      if (p.blocks[i].address !== blocks[i].address || p.blocks[i].length != blocks[i].length)
        return $sformatf("%s: block %0d is %h+%0d, expected %h+%0d", name, i, p.blocks[i].address,
                         p.blocks[i].length, blocks[i].address, blocks[i].length);
    end
    return "";
  endfunction

  function automatic string self_check();
    Sequencer s = new();
    Prediction p;
    word_t code[$];
    address_t lines[$];
    block_t blocks[$];
    string message;
    logic [511:0] data;
    logic [63:0] keep;
    bit last;
    RegisterFile registers = new(6);
    logic [31:0] value, mask;

    // a 16-byte block at 2^48 - 8 requests the last line, then line 0
    code = '{stride_word(0, 1, 0, 1, 16), block_word(0, 0, 8'h01, 16, 0)};
    p = s.run(code, 48'hFFFF_FFFF_FFF8, 1);
    lines = '{48'hFFFF_FFFF_FFC0, 48'h0};
    message = expect_lines("wrap", p, lines);
    if (message != "") return message;
    if (p.bytes.size() != 16 || p.bytes[8] !== host_byte(0) || p.bytes[0] !== host_byte(48'hFFFF_FFFF_FFF8))
      return "wrap: packed bytes do not wrap to address 0";

    // stride -8 from 0x144 requests lines 5, 4 and 5 again
    code = '{stride_word(0, 1, 0, 1, -8), block_word(0, 0, 8'h01, 8, 0)};
    p = s.run(code, 48'h144, 3);
    lines = '{48'h140, 48'h100, 48'h140, 48'h100};
    message = expect_lines("descending", p, lines);
    if (message != "") return message;
    if (p.stalls != 1) return $sformatf("descending: %0d stall cycles, expected 1", p.stalls);

    // dense 8-byte elements take one word per element after the first
    code = '{stride_word(0, 1, 0, 1, 8), block_word(0, 0, 8'h01, 8, 0)};
    p = s.run(code, 48'h1000, 100);
    if (p.words != 101) return $sformatf("dense: %0d words, expected 101", p.words);
    if (p.lines.size() != 13 || p.flit_count() != 13) return "dense: wrong line or flit count";

    // vector of 2 doubles every 4 doubles, 3 instances, level 0 looping back to the block
    code = '{stride_word(0, 1, 0, 3, 32), count_word(1, 2, 0, 2), stride_word(1, 3, 0, 3, 8),
                block_word(1, 0, 8'h03, 8, 0)};
    p = s.run(code, 48'h2000, 3);
    blocks.delete();
    for (int i = 0; i < 3; i++) begin
      for (int k = 0; k < 2; k++) blocks.push_back('{48'h2000 + 48'(32 * i + 8 * k), 8});
    end
    message = expect_blocks("vector", p, blocks);
    if (message != "") return message;

    // struct of an int32 at 0 and a double at 8, extent 16
    code = '{stride_word(0, 1, 0, 1, 16), block_word(0, 2, 0, 4, 0), block_word(0, 0, 8'h01, 8, 8)};
    p = s.run(code, 48'h3004, 2);
    blocks = '{'{48'h3004, 4}, '{48'h300C, 8}, '{48'h3014, 4}, '{48'h301C, 8}};
    message = expect_blocks("struct", p, blocks);
    if (message != "") return message;

    // a zero count runs the body once in the base revision
    code = '{stride_word(0, 1, 0, 1, 64), count_word(1, 2, 0, 0), stride_word(1, 3, 0, 3, 4),
                block_word(1, 0, 8'h03, 2, 0)};
    p = s.run(code, 48'h4000, 2);
    blocks = '{'{48'h4000, 2}, '{48'h4040, 2}};
    message = expect_blocks("zero count", p, blocks);
    if (message != "") return message;

    // a zero reload re-enters as one iteration when level 0 loops back past the load
    code = '{stride_word(0, 1, 0, 3, 64), count_word(1, 2, 0, 0), stride_word(1, 3, 0, 3, 4),
             block_word(1, 0, 8'h03, 2, 0)};
    s.word_limit = 1000;
    p = s.run(code, 48'h4000, 2);
    s.word_limit = 4_000_000;
    message = expect_blocks("zero reload", p, blocks);
    if (message != "") return message;

    // displacements are signed
    code = '{stride_word(0, 1, 0, 1, 24), block_word(0, 2, 0, 3, -5), block_word(0, 0, 8'h01, 2, 9)};
    p = s.run(code, 48'h100, 2);
    blocks = '{'{48'hFB, 3}, '{48'h109, 2}, '{48'h113, 3}, '{48'h121, 2}};
    message = expect_blocks("negative displacement", p, blocks);
    if (message != "") return message;

    // a program with no block still finishes
    code = '{stride_word(0, 1, 0, 1, 64), none_word(0, 0, 8'h01)};
    p = s.run(code, 48'h0, 5);
    if (p.error != "") return {"empty: ", p.error};
    if (!p.finished || p.bytes.size() != 0 || p.lines.size() != 0 || p.words != 6) return "empty: wrong outcome";

    // a program cut at the word limit gives a prefix with no last flit
    code = '{stride_word(0, 1, 0, 1, 8), block_word(0, 0, 8'h01, 8, 0)};
    s.word_limit = 101;
    s.prefix_only = 1;
    p = s.run(code, 48'h6000, 32'h8000_0005);
    s.word_limit = 4_000_000;
    s.prefix_only = 0;
    if (p.error != "" || p.finished || p.blocks.size() != 100 || p.flit_count() != 12) return "prefix: wrong outcome";
    p.flit(11, data, keep, last);
    if (last || keep != '1) return "prefix: flit 11 is marked last or partial";

    // a 65-byte message ends on a one-byte flit
    code = '{stride_word(0, 1, 0, 1, 1), block_word(0, 0, 8'h01, 1, 0)};
    p = s.run(code, 48'h5000, 65);
    if (p.flit_count() != 2) return "65 bytes: wrong flit count";
    p.flit(0, data, keep, last);
    if (keep != '1 || last) return "65 bytes: first flit wrong";
    p.flit(1, data, keep, last);
    if (keep != 64'h1 || !last || data[7:0] !== host_byte(48'h5040)) return "65 bytes: last flit wrong";

    // the store's low half waits in one register for the high half
    if (registers.write(STORE_BASE + 16'h10, 32'h1111_2222, 4'hF) != RESP_OKAY) return "store: low write refused";
    if (registers.write(STORE_BASE + 16'h04, 32'h3333_4444, 4'hF) != RESP_OKAY) return "store: high write refused";
    void'(registers.read(STORE_BASE + 16'h00, value, mask));
    if (value !== 32'h1111_2222 || mask != '1) return "store: high write did not take the held low half";
    if (registers.write(STORE_BASE + 16'h0C, 32'h0, 4'h7) != RESP_SLVERR) return "store: partial write accepted";
    if (registers.write(REG_ID, 32'h0, 4'hF) != RESP_SLVERR) return "registers: write to ID accepted";
    if (registers.read(16'h001C, value, mask) != RESP_SLVERR || value != 0) return "registers: unmapped read";
    return "";
  endfunction

endpackage
