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

  // one message as the program alone defines it: its blocks, bytes, host
  // requests in order and the sequencer's word count. the bench checks bytes
  // with it apart from the cycle model below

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


  // cycle model of the block, stepped at every clk edge. payload bits that no
  // reset or transfer has defined yet are marked unknown and are not compared

  typedef struct {
    bit rst_n;
    bit axil_rst_n;
    bit axil_edge;
    bit host_req_ready;
    bit host_rsp_valid;
    bit [511:0] host_rsp_data;
    bit [2:0] host_rsp_tag;
    bit m_axis_tready;
    bit desc_valid;
    bit [127:0] desc_data;
    bit cpl_ready;
    bit awvalid;
    bit [15:0] awaddr;
    bit wvalid;
    bit [31:0] wdata;
    bit [3:0] wstrb;
    bit bready;
    bit arvalid;
    bit [15:0] araddr;
    bit rready;
  } pins_in_t;

  typedef struct {
    bit host_req_valid;
    bit [47:0] host_req_addr;
    bit [2:0] host_req_tag;
    bit request_known;
    bit host_rsp_ready;
    bit m_axis_tvalid;
    bit [511:0] m_axis_tdata;
    bit [63:0] tdata_known;
    bit [63:0] m_axis_tkeep;
    bit m_axis_tlast;
    bit [2:0] m_axis_tid;
    bit [15:0] m_axis_tuser;
    bit flit_known;
    bit desc_ready;
    bit cpl_valid;
    bit [31:0] cpl_data;
    bit cpl_known;
    bit awready;
    bit wready;
    bit bvalid;
    bit [1:0] bresp;
    bit bresp_known;
    bit arready;
    bit rvalid;
    bit [1:0] rresp;
    bit [31:0] rdata;
    bit rresp_known;
    bit rdata_known;
  } pins_out_t;

  // a flit on its way, with a known flag for each data byte
  typedef struct {
    bit [511:0] data;
    bit [63:0] known;
    bit [6:0] bytes;
    bit last;
    bit [15:0] msg_id;
    bit [2:0] engine;
  } flit_t;

  typedef struct {
    bit [47:0] address;
    bit [3:0] length;
    bit two_lines;
    bit message_end;
    bit marker;
  } block_entry_t;

  typedef struct {
    bit [5:0] offset;
    bit [3:0] length;
    bit [6:0] spacing;
    bit [5:0] repeats;
    bit two_lines;
    bit step;
    bit message_end;
    bit empty;
  } record_t;

  typedef struct {
    bit [2:0] engine;
    bit [47:0] base;
    bit [31:0] count;
    bit [7:0] prog_last;
    bit [15:0] msg_id;
    bit copy;
  } dispatch_word_t;

  typedef struct {
    bit [2:0] engine;
    bit [7:0] index;
    bit [63:0] data;
    bit last;
  } copy_word_t;

  typedef struct {
    bit [2:0] tag;
    bit [511:0] data;
  } response_t;

  typedef struct {
    bit [2:0] tag;
    bit [41:0] line;
  } request_t;

  // rotating choice: the first requester after the last one chosen, else the lowest
  function automatic int rotate_pick(bit [7:0] request, int last, int count);
    int choice = -1;
    for (int step = count; step >= 1; step--) begin
      int i = (last + step) % count;
      if (request[i]) choice = i;
    end
    return choice;
  endfunction

  // output register with a queue behind it. a transfer taken at an edge
  // leaves the queue at that edge, and is reported as taken in the next cycle
  class PortQueue #(type T = int);
    T items[$];
    bit valid;
    T data;
    bit loaded;
    bit taken;
    T taken_item;
    bit load_now;

    function int used();
      return items.size();
    endfunction

    function void clock(bit rst, bit rst_n, bit ready, bit push, T push_item);
      bit handshake = valid && ready && rst_n && !rst;
      bit following = valid && items.size() > 1;
      bit open = !valid || ready;
      load_now = open && (following || push);
      if (load_now) begin
        data = following ? items[1] : push_item;
        loaded = 1;
      end
      taken = handshake;
      if (handshake) taken_item = items[0];
      if (rst) begin
        items.delete();
      end else begin
        if (push) items.push_back(push_item);
        if (handshake) void'(items.pop_front());
      end
      if (!rst_n || rst) valid = 0;
      else if (open) valid = following || push;
    endfunction
  endclass


  // AXI4-Lite port, stepped at axil_clk edges only

  class AxilPortModel;
    bit open, address_held, data_held, read_held;
    bit [15:0] write_address, read_address;
    bit [31:0] write_data;
    bit [3:0] write_strobe;
    bit write_doomed, read_doomed, last_write;
    bit waiting, waiting_write, response_seen, answering;
    bit b_presented, b_ready_seen, r_presented, r_ready_seen;
    bit request_toggle, request_write;
    bit [15:0] request_address;
    bit [31:0] request_data;
    bit [3:0] request_strobe;
    bit axil_reset;
    bit awready, wready, arready;
    bit bvalid, rvalid;
    bit [1:0] bresp, rresp;
    bit [31:0] rdata;
    bit bresp_known, rresp_known, rdata_known;
    bit defined;

    function void clock(pins_in_t in, bit response_toggle, bit response_error, bit [31:0] response_data,
                        bit response_known, bit core_idle);
      bit core_up = in.rst_n;
      bit up = in.axil_rst_n;
      bit address_take = up && in.awvalid && awready;
      bit data_take = up && in.wvalid && wready;
      bit read_take = up && in.arvalid && arready;
      bit answered = (b_presented && b_ready_seen) || (r_presented && r_ready_seen);
      bit free = !waiting && !answering;
      bit write_pending = address_held && data_held;
      bit pick_write = write_pending && (!read_held || !last_write);
      bit pick_read = read_held && (!write_pending || last_write);
      bit start_write = free && pick_write && ((open && core_up) || write_doomed);
      bit start_read = free && pick_read && ((open && core_up) || read_doomed);
      bit send = (start_write && !write_doomed) || (start_read && !read_doomed);
      bit arrived = waiting && response_toggle != response_seen;
      bit failing = waiting && !core_up;
      bit finish = arrived || failing;
      bit finish_error = failing || response_error;
      bit b_load = (finish && waiting_write) || (start_write && write_doomed);
      bit r_load = (finish && !waiting_write) || (start_read && read_doomed);
      bit answer_error = finish ? finish_error : 1'b1;
      bit [31:0] answer_data = (finish && !finish_error) ? response_data : '0;
      bit answer_known = (finish && !finish_error) ? response_known : 1'b1;
      bit open_next = core_up && (open || core_idle);
      bit address_next = (address_held || address_take) && !start_write;
      bit data_next = (data_held || data_take) && !start_write;
      bit read_next = (read_held || read_take) && !start_read;
      bit bvalid_before = bvalid;
      bit rvalid_before = rvalid;

      if (free && (pick_write || pick_read)) begin
        request_write = pick_write;
        request_address = pick_write ? write_address : read_address;
        request_data = write_data;
        request_strobe = write_strobe;
      end
      if (in.awvalid && awready) write_address = in.awaddr;
      if (in.wvalid && wready) begin
        write_data = in.wdata;
        write_strobe = in.wstrb;
      end
      if (in.arvalid && arready) read_address = in.araddr;

      if (!up) response_seen = 0;
      else if ((!open && open_next) || arrived) response_seen = response_toggle;

      // response registers load whenever their channel is free, also in reset,
      // and are defined from the edge after the valids are
      if (!bvalid || in.bready) begin
        bresp = answer_error ? RESP_SLVERR : RESP_OKAY;
        bresp_known = defined;
        bvalid = up && b_load;
      end else if (!up) begin
        bvalid = 0;
      end
      if (!rvalid || in.rready) begin
        rresp = answer_error ? RESP_SLVERR : RESP_OKAY;
        rdata = answer_data;
        rresp_known = defined;
        rdata_known = defined && answer_known;
        rvalid = up && r_load;
      end else if (!up) begin
        rvalid = 0;
      end

      axil_reset = !up;
      if (!up) defined = 1;
      if (!up) begin
        {open, address_held, data_held, read_held, write_doomed, read_doomed} = '0;
        {last_write, waiting, waiting_write, answering, request_toggle} = '0;
        {awready, wready, arready} = '0;
        {b_presented, r_presented, b_ready_seen, r_ready_seen} = '0;
        return;
      end
      b_presented = bvalid_before;
      r_presented = rvalid_before;
      b_ready_seen = in.bready;
      r_ready_seen = in.rready;
      write_doomed = (write_doomed && !start_write) || (!core_up && (address_next || data_next));
      read_doomed = (read_doomed && !start_read) || (!core_up && read_next);
      open = open_next;
      address_held = address_next;
      data_held = data_next;
      read_held = read_next;
      if (start_write || start_read) last_write = start_write;
      if (send) begin
        waiting = 1;
        waiting_write = start_write;
        request_toggle = !request_toggle;
      end else if (finish) begin
        waiting = 0;
      end
      if (b_load || r_load) answering = 1;
      else if (answered) answering = 0;
      awready = core_up && open_next && !address_next;
      wready = core_up && open_next && !data_next;
      arready = core_up && open_next && !read_next;
    endfunction
  endclass

  // register file and the clk side of the crossing

  typedef enum bit [1:0] {ACCESS_IDLE, ACCESS_DECODE, ACCESS_STORE} access_state_t;

  class RegisterModel;
    int engines;
    access_state_t state;
    bit request_seen;
    bit write;
    bit [15:0] address;
    bit [31:0] data;
    bit [3:0] strobe;
    bit [2:0] store_stage;
    bit store_high;
    bit store_valid, store_write;
    bit [9:0] store_word;
    bit [63:0] store_wdata;
    bit response_toggle, response_error;
    bit [31:0] response_data;
    bit response_known;
    bit idle;
    bit enable;
    bit [31:0] low_half;

    function void clock(bit rst, bit request_toggle, bit request_write, bit [15:0] request_address,
                        bit [31:0] request_data, bit [3:0] request_strobe, bit axil_reset,
                        bit [63:0] store_rdata, bit store_rdata_known, bit [7:0] busy, int desc_level,
                        int cpl_level, bit [31:0] done_count);
      bit arrived = state == ACCESS_IDLE && request_toggle != request_seen && !axil_reset && store_stage == 0;
      bit in_store = address[1:0] == 0 && address[15:13] == STORE_BASE[15:13];
      bit high_half = address[2];
      bit full_strobe = strobe == 4'hF;
      bit hit = 1;
      bit [31:0] value = '0;
      bit issue = state == ACCESS_DECODE && !axil_reset && in_store && (!write || (full_strobe && high_half));
      bit respond = 0;
      bit error = 0;
      bit [31:0] answer = '0;
      bit answer_known = 1;
      bit store_done = store_stage[2];

      case (address)
        REG_ID: value = ID_VALUE;
        REG_CONFIG: begin
          value = 32'(engines);
          answer_known = engines != 0;
        end
        REG_CONTROL: value[CONTROL_ENABLE] = enable;
        REG_STATUS: value = {14'b0, cpl_level == 0, desc_level == 0, 8'b0, busy};
        REG_DESC_LEVEL: value = 32'(desc_level);
        REG_CPL_LEVEL: value = 32'(cpl_level);
        REG_DONE_COUNT: value = done_count;
        default: hit = 0;
      endcase
      if (state == ACCESS_DECODE && !axil_reset && !issue) begin
        respond = 1;
        if (write) begin
          error = !(address == REG_CONTROL || (in_store && full_strobe));
        end else begin
          error = !hit;
          answer = value;
        end
      end else if (state == ACCESS_STORE && !axil_reset && store_done) begin
        respond = 1;
        if (!write) begin
          answer = store_high ? store_rdata[63:32] : store_rdata[31:0];
          answer_known = store_rdata_known;
        end
      end

      if (issue) begin
        store_write = write;
        store_word = address[12:3];
        store_wdata = {data, low_half};
        store_high = high_half;
      end
      if (respond) begin
        response_error = error;
        response_data = answer;
        response_known = answer_known || write;
      end
      if (rst) begin
        enable = 0;
        low_half = '0;
      end else if (state == ACCESS_DECODE && !axil_reset && write) begin
        if (address == REG_CONTROL && strobe[0]) enable = data[CONTROL_ENABLE];
        if (in_store && full_strobe && !high_half) low_half = data;
      end
      idle = !rst && state == ACCESS_IDLE && request_toggle == request_seen && !axil_reset && store_stage == 0;
      if (arrived) begin
        write = request_write;
        address = request_address;
        data = request_data;
        strobe = request_strobe;
      end
      if (rst || axil_reset || arrived) request_seen = request_toggle;
      if (rst) begin
        state = ACCESS_IDLE;
        store_valid = 0;
        store_stage = '0;
        response_toggle = 0;
        return;
      end
      store_valid = issue;
      store_stage = {store_stage[1:0], issue};
      if (respond) response_toggle = !response_toggle;
      if (axil_reset) state = ACCESS_IDLE;
      else if (state == ACCESS_IDLE && arrived) state = ACCESS_DECODE;
      else if (state == ACCESS_DECODE) state = issue ? ACCESS_STORE : ACCESS_IDLE;
      else if (state == ACCESS_STORE && store_done) state = ACCESS_IDLE;
    endfunction
  endclass

  // microcode store: four banks served one access a cycle, the register
  // file's access first, then program copies round robin

  class StoreModel;
    int engines;
    word_t memory[STORE_WORDS];
    bit memory_known[STORE_WORDS];
    bit request_seen[8], request_before[8], running[8];
    bit [9:0] base[8], word[8];
    bit [7:0] last[8], index[8];
    int copy_previous;
    bit read_copy, read_active;
    bit [2:0] read_engine;
    bit [7:0] read_index;
    bit read_last;
    word_t read_value;
    bit read_known;
    bit copy_valid;
    bit [2:0] copy_engine;
    bit [7:0] copy_index;
    word_t copy_data;
    bit copy_data_known;
    bit copy_last;
    bit clear_valid;
    bit [9:0] clear_word;

    function new();
      foreach (memory_known[i]) memory_known[i] = 0;
    endfunction

    function void clock(bit rst, bit store_valid, bit store_write, bit [9:0] store_word, word_t store_wdata,
                        bit table_valid, bit [2:0] table_engine, bit [9:0] table_address, bit [7:0] table_last,
                        bit copy_request[8]);
      bit [7:0] eligible = '0;
      int choice;
      bit [9:0] select;
      bit writing = store_valid && store_write;
      bit [7:0] granted_index = '0;
      bit granted_last = 0;
      bit covered[8];
      // no method is called in this loop: one simulator loses a vector built
      // bit by bit in a loop that also makes a call
      for (int e = 0; e < engines; e++) begin
        bit [9:0] offset = store_word - base[e];
        eligible[e] = running[e] && request_seen[e] && !store_valid;
        covered[e] = offset[9:8] == 0 && offset[7:0] <= last[e];
      end
      choice = rotate_pick(eligible, copy_previous, engines);
      select = store_valid ? store_word : ((choice >= 0) ? word[choice] : 10'd0);
      if (choice >= 0) begin
        granted_index = index[choice];
        granted_last = index[choice] == last[choice];
      end

      // copy data and read data share one output register
      if (read_active) begin
        copy_engine = read_engine;
        copy_index = read_index;
        copy_last = read_last;
        copy_data = read_value;
        copy_data_known = read_known;
      end
      copy_valid = !rst && read_copy;
      if (store_valid || choice >= 0) begin
        read_engine = (choice >= 0) ? 3'(choice) : 3'd0;
        read_index = granted_index;
        read_last = granted_last;
        read_value = memory[select];
        read_known = memory_known[select];
        if (writing) begin
          memory[select] = store_wdata;
          memory_known[select] = 1;
        end
      end
      read_copy = !rst && choice >= 0;
      read_active = !rst && (choice >= 0 || (store_valid && !store_write));
      clear_valid = !rst && writing;
      clear_word = store_word;

      for (int e = 0; e < engines; e++) begin
        bit rising = request_seen[e] && !request_before[e];
        bit granted = choice == e;
        if (rst) begin
          index[e] = '0;
          word[e] = '0;
        end else if (rising || (writing && running[e] && covered[e])) begin
          index[e] = '0;
          word[e] = base[e];
        end else if (granted) begin
          index[e]++;
          word[e]++;
        end
        if (rst) running[e] = 0;
        else if (table_valid && table_engine == e) running[e] = 0;
        else if (rising) running[e] = 1;
        else if (granted && granted_last) running[e] = 0;
        if (table_valid && table_engine == e) begin
          base[e] = table_address;
          last[e] = table_last;
        end
        request_before[e] = !rst && request_seen[e];
        request_seen[e] = !rst && copy_request[e];
      end
      if (rst) copy_previous = engines - 1;
      else if (choice >= 0) copy_previous = choice;
    endfunction
  endclass

  // descriptor queue: an edge register, an SRAM ring and a two-entry head

  class DescQueueModel;
    bit incoming;
    bit [127:0] incoming_data;
    bit [127:0] ring[$];
    bit reading;
    bit [127:0] read_value;
    bit [127:0] head[$];
    bit desc_ready;
    int level;

    function void clock(bit rst, bit rst_n, bit desc_valid, bit [127:0] desc_data, bit pop);
      bit head_space = head.size() + int'(reading) < 2;
      bit bypass = incoming && ring.size() == 0 && !reading && head_space;
      bit ring_write = incoming && !bypass;
      bit ring_read = !ring_write && ring.size() != 0 && head_space;
      bit [127:0] push_data = reading ? read_value : incoming_data;
      bit push = bypass || reading;
      bit taken = desc_valid && desc_ready;
      desc_ready = rst_n && (level + int'(incoming) + int'(desc_ready)) < 256;
      level = rst ? 0 : level + int'(incoming) - int'(pop);
      if (rst) begin
        head.delete();
        ring.delete();
        reading = 0;
      end else begin
        if (pop) void'(head.pop_front());
        if (push) head.push_back(push_data);
        if (ring_write) ring.push_back(incoming_data);
        if (ring_read) read_value = ring.pop_front();
        reading = ring_read;
      end
      incoming = !rst && taken && rst_n;
      if (taken) incoming_data = desc_data;
    endfunction
  endclass

  // dispatcher: evaluates the head in one cycle and launches it in the next

  class DispatchModel;
    int engines;
    bit free_seen[8], busy_seen[8], free[8], tag_valid[8];
    bit [9:0] tag_address[8];
    bit [7:0] tag_last[8];
    bit choosing, clear_before;
    bit [7:0] match_held, free_held;
    int previous;
    bit disp_valid;
    dispatch_word_t disp;
    bit [9:0] disp_prog_addr;
    bit completion_valid;
    bit [31:0] completion_data;

    // results of the cycle, for the queues
    bit pop;
    bit start, finish_empty, launch;
    int target;
    bit match_any;

    function bit [7:0] busy();
      bit [7:0] b = '0;
      for (int e = 0; e < engines; e++) b[e] = busy_seen[e] || !free[e];
      return b;
    endfunction

    function void evaluate(bit enable, bit head_valid, bit [127:0] head, bit clear_valid, bit completion_space);
      int match_choice = rotate_pick(match_held, previous, engines);
      int free_choice = rotate_pick(free_held, previous, engines);
      start = enable && head_valid && !choosing;
      finish_empty = start && head[DESC_COUNT_HI:DESC_COUNT_LO] == 0 && !completion_valid && completion_space;
      launch = choosing && enable && free_choice >= 0 && !clear_valid && !clear_before;
      match_any = match_choice >= 0;
      target = match_any ? match_choice : free_choice;
      pop = finish_empty || launch;
    endfunction

    function void clock(bit rst, bit [127:0] head, bit clear_valid, bit [9:0] clear_word, bit slot_free[8],
                        bit engine_busy[8], bit completion_accept);
      bit [9:0] prog_addr = head[DESC_PROG_ADDR_HI:DESC_PROG_ADDR_LO];
      bit [7:0] prog_last = head[DESC_PROG_LAST_HI:DESC_PROG_LAST_LO];
      if (start) begin
        for (int e = 0; e < engines; e++) begin
          match_held[e] = free[e] && tag_valid[e] && tag_address[e] == prog_addr && tag_last[e] == prog_last;
          free_held[e] = free[e];
        end
      end
      if (launch) begin
        disp.engine = 3'(target);
        disp.base = head[DESC_BASE_HI:DESC_BASE_LO];
        disp.count = head[DESC_COUNT_HI:DESC_COUNT_LO];
        disp.prog_last = prog_last;
        disp.msg_id = head[DESC_MSG_ID_HI:DESC_MSG_ID_LO];
        disp.copy = !match_any;
        disp_prog_addr = prog_addr;
      end
      if (finish_empty) completion_data = completion(int'(head[DESC_MSG_ID_HI:DESC_MSG_ID_LO]), 0, 1);
      for (int e = 0; e < engines; e++) begin
        bit [9:0] offset = clear_word - tag_address[e];
        bit cleared = clear_valid && offset[9:8] == 0 && offset[7:0] <= tag_last[e];
        if (rst) begin
          free[e] = 1;
          tag_valid[e] = 0;
        end else if (launch && target == e) begin
          free[e] = 0;
          tag_valid[e] = 1;
          tag_address[e] = prog_addr;
          tag_last[e] = prog_last;
        end else begin
          if (free_seen[e]) free[e] = 1;
          if (cleared) tag_valid[e] = 0;
        end
        free_seen[e] = !rst && slot_free[e];
        busy_seen[e] = !rst && engine_busy[e];
      end
      if (rst) begin
        choosing = 0;
        clear_before = 0;
        previous = engines - 1;
        disp_valid = 0;
        completion_valid = 0;
        return;
      end
      choosing = start && head[DESC_COUNT_HI:DESC_COUNT_LO] != 0;
      clear_before = clear_valid;
      if (launch) previous = target;
      disp_valid = launch;
      if (finish_empty) completion_valid = 1;
      else if (completion_accept) completion_valid = 0;
    endfunction
  endclass

  // completion queue: an SRAM ring behind a four-entry output queue

  class CplQueueModel;
    int level;
    bit [31:0] done_count;
    bit space;
    bit [31:0] ring[$];
    bit reading;
    bit [31:0] read_value;
    PortQueue #(bit [31:0]) out = new();

    function void clock(bit rst, bit rst_n, bit flit_valid, bit [31:0] flit_completion, bit dispatch_valid,
                        bit [31:0] dispatch_completion, bit cpl_ready);
      bit post = flit_valid || dispatch_valid;
      bit [31:0] post_data = flit_valid ? flit_completion : dispatch_completion;
      bit out_space = out.used() + int'(reading) < 4;
      bit bypass = post && ring.size() == 0 && !reading && out_space;
      bit ring_write = post && !bypass;
      bit ring_read = !ring_write && ring.size() != 0 && out_space;
      int taken = int'(out.taken);
      space = !rst && (level + int'(post)) <= 256 - CPL_SPACE_MIN;
      done_count = rst ? 0 : done_count + 32'(post);
      level = rst ? 0 : level + int'(post) - taken;
      out.clock(rst, rst_n, cpl_ready, bypass || reading, reading ? read_value : post_data);
      if (rst) begin
        ring.delete();
        reading = 0;
        return;
      end
      if (ring_write) ring.push_back(post_data);
      if (ring_read) read_value = ring.pop_front();
      reading = ring_read;
    endfunction
  endclass

  // host port: a request queue per engine, round robin onto host_req, and the
  // response edge register

  class HostPortModel;
    int engines;
    bit arrived[8];
    bit [41:0] arrived_line[8];
    bit [41:0] queue[8][$];
    int previous;
    bit credit[8];
    PortQueue #(request_t) out = new();
    bit host_rsp_ready;
    bit rsp_valid;
    response_t rsp;

    function void clock(bit rst, bit rst_n, bit req_valid[8], bit [41:0] req_line[8], bit host_req_ready,
                        bit host_rsp_valid, bit [511:0] host_rsp_data, bit [2:0] host_rsp_tag);
      bit [7:0] waiting = '0;
      int choice = -1;
      request_t item;
      if (out.used() < 2) begin
        for (int e = 0; e < engines; e++) waiting[e] = queue[e].size() != 0;
        choice = rotate_pick(waiting, previous, engines);
      end
      item.tag = (choice >= 0) ? 3'(choice) : 3'd0;
      item.line = (choice >= 0) ? queue[choice][0] : '0;
      out.clock(rst, rst_n, host_req_ready, choice >= 0, item);
      for (int e = 0; e < engines; e++) begin
        credit[e] = !rst && choice == e;
        if (rst) begin
          queue[e].delete();
        end else begin
          if (choice == e) void'(queue[e].pop_front());
          if (arrived[e]) queue[e].push_back(arrived_line[e]);
        end
        arrived[e] = !rst && req_valid[e];
        if (req_valid[e]) arrived_line[e] = req_line[e];
      end
      if (rst) previous = engines - 1;
      else if (choice >= 0) previous = choice;
      rsp_valid = !rst && host_rsp_valid && host_rsp_ready && rst_n;
      if (host_rsp_valid) begin
        rsp.tag = host_rsp_tag;
        rsp.data = host_rsp_data;
      end
      host_rsp_ready = rst_n;
    endfunction
  endclass

  // flit port: grants held back to the farthest column's arrival cycle at
  // the spine, a queue of 8 or 16 flits and the m_axis register

  class FlitPortModel;
    int engines;
    int west;
    bit ready_seen[8];
    int pending[8];
    int outstanding;
    int depth;
    bit [7:0] delay_line[8];
    int previous;
    bit grant[8];
    flit_t queue[$];
    PortQueue #(flit_t) out = new();
    bit [6:0] port_bytes;
    bit port_last;
    bit [15:0] port_msg_id;
    bit [2:0] port_engine;
    bit fields_known;
    bit completion_valid;
    bit [31:0] completion_data;

    int delay[8];

    // cycles a grant waits so that every flit reaches the spine 3 + west
    // cycles after its grant
    function void place(int count);
      engines = count;
      west = (count + 1) / 2;
      depth = (3 + west + 2 > FLIT_FIFO_DEPTH) ? 16 : 8;
      for (int e = 0; e < count; e++) delay[e] = (e < west) ? e : 2 * west - 1 - e;
    endfunction

    function void clock(bit rst, bit rst_n, bit flit_ready[8], bit arrive, flit_t arriving, bit m_axis_tready,
                        bit completion_space);
      bit [7:0] eligible = '0;
      int choice;
      bit head_valid = queue.size() != 0;
      flit_t head;
      flit_t taken_item = out.taken_item;
      bit accept_last = out.taken && taken_item.last;
      bit marker, take_marker, send_flit;
      for (int e = 0; e < engines; e++)
        eligible[e] = pending[e] != 0 && outstanding < depth;
      choice = rotate_pick(eligible, previous, engines);
      if (head_valid) head = queue[0];
      marker = head_valid && head.bytes == 0;
      take_marker = marker && completion_space && !accept_last;
      send_flit = head_valid && !marker && out.used() < 2 && (!head.last || completion_space);

      // the qualifiers of the m_axis register are cleared by reset, the data is not
      out.clock(rst, rst_n, m_axis_tready, send_flit, head);
      if (rst) begin
        {port_bytes, port_last, port_msg_id, port_engine} = '0;
        fields_known = 1;
      end else if (out.load_now) begin
        port_bytes = out.data.bytes;
        port_last = out.data.last;
        port_msg_id = out.data.msg_id;
        port_engine = out.data.engine;
        fields_known = 1;
      end

      if (accept_last) completion_data = completion(int'(taken_item.msg_id), int'(taken_item.engine), 0);
      else if (take_marker) completion_data = completion(int'(head.msg_id), int'(head.engine), 1);
      completion_valid = !rst && (accept_last || take_marker);

      if (rst) begin
        queue.delete();
      end else begin
        if (take_marker || send_flit) void'(queue.pop_front());
        if (arrive) queue.push_back(arriving);
      end
      for (int e = 0; e < engines; e++) begin
        pending[e] = rst ? 0 : (pending[e] + int'(ready_seen[e]) - int'(choice == e)) & 8'hFF;
        ready_seen[e] = !rst && flit_ready[e];
        delay_line[e][0] = choice == e;
        grant[e] = !rst && delay_line[e][delay[e]];
        delay_line[e] = rst ? '0 : delay_line[e] << 1;
      end
      if (rst) begin
        previous = engines - 1;
        outstanding = 0;
        return;
      end
      if (choice >= 0) previous = choice;
      outstanding += int'(choice >= 0) - int'(take_marker || send_flit);
    endfunction
  endclass

  // one engine column

  class EngineModel;
    int index;

    // staging register and program copy
    bit staged, staged_copy;
    bit [47:0] staged_base;
    bit [31:0] staged_count;
    bit staged_one;
    bit [15:0] staged_msg_id;
    bit slot_free;
    bit copy_req, copy_write;
    bit [7:0] copy_write_index;
    word_t copy_write_data;
    bit copy_write_last;
    bit [7:0] program_depth;

    // cache and loop
    word_t cache[256];
    bit running;
    word_t word;
    bit [7:0] word_address;
    bit [31:0] count[LEVELS], reload[LEVELS];
    bit count_one[LEVELS], reload_one[LEVELS];
    bit [47:0] address[LEVELS];
    bit [34:0] stride[LEVELS];
    bit [7:0] target[LEVELS];

    // block register and the reservation of block fifo entries
    bit slot_reserved, stage_valid, stage_marker, stage_end;
    bit [47:0] stage_base;
    bit [23:0] stage_disp;
    bit [3:0] stage_length;
    int reserved;
    bit stop;
    block_entry_t blocks[$];

    // coalescer
    bit [41:0] last_line;
    bit last_line_valid, first_requested, second_requested;
    int credits, slots_used;
    bit req_valid;
    bit [41:0] req_line;
    bit open_valid, open_complete;
    record_t open;
    bit [5:0] open_last_offset;
    record_t records[$];

    // landing buffer
    bit [511:0] landing[SLOTS];
    int fill_pointer, read_pointer, landed;
    bit line_valid;
    bit [511:0] line_data;
    bit stage_full;
    bit [511:0] stage_data;

    // byte packer
    bit active, step;
    bit [5:0] offset;
    bit [3:0] length;
    bit [6:0] spacing, remaining;
    bit crossing, message_end, empty;
    bit [511:0] current_line, next_line, ahead_line;
    bit next_valid, ahead_valid, read_pending, slot_release;
    bit extract_valid;
    bit [127:0] extract_data;
    bit [4:0] extract_count, extract_skip;
    bit extract_end;
    bit [511:0] flit;
    bit [63:0] flit_known;
    bit [6:0] fill;

    // output buffer
    bit [15:0] message_ids[8];
    bit [6:0] message_bytes[8];
    int message_write, message_pack, message_read, message_count;
    bit side_last[64];
    int write_pointer, flit_read_pointer, stored, announced;
    bit array_ce, array_we;
    int array_address;
    bit [511:0] array[64];
    bit [63:0] array_known[64];
    bit [511:0] array_out;
    bit [63:0] array_out_known;
    bit sent, sent_last, arrive, arrive_last;
    bit [6:0] sent_bytes, arrive_bytes;
    bit [15:0] sent_id, arrive_id;
    bit head_valid, spare_valid;
    flit_t spare;
    bit flit_ready, flit_valid;
    flit_t head;
    int messages;
    bit busy;

    function new(int index);
      this.index = index;
      foreach (array_known[i]) array_known[i] = '0;
      flit_known = '0;
    endfunction

    function void clock(bit rst, bit disp_valid, dispatch_word_t disp, bit copy_valid, copy_word_t copy,
                        bit req_credit, bit rsp_valid, response_t rsp, bit flit_grant);
      bit disp_hit = disp_valid && disp.engine == index;
      bit copy_hit = copy_valid && copy.engine == index;
      bit rsp_hit = rsp_valid && rsp.tag == index;
      bit message_space = message_count != 8;
      bit flit_write_ready = stored != 64;

      // sequencer
      bit can_start = staged && !staged_copy && message_space;
      bit execute = running && !stop;
      bit [1:0] kind = word[KIND_HI:KIND_LO];
      int level = int'(word[LEVEL_HI:LEVEL_LO]);
      bit [7:0] close = word[CLOSE_HI:CLOSE_LO];
      int survivor = -1;
      bit loop_finish, finish, start, copy_take, word_block;
      bit [7:0] loop_next;
      bit [47:0] block_base = address[level];
      bit [47:0] moved;
      bit [7:0] cache_address;
      int reserved_next;

      // coalescer
      bit head_block, new_line, need_first, need_second, request, requests_done;
      bit extend, merge, record_push, done;
      bit [41:0] first_line;
      bit [5:0] head_offset;
      bit [6:0] head_spacing;
      block_entry_t h;
      bit have_block = blocks.size() != 0;
      bit released = slot_release;

      // packer and landing buffer
      bit contiguous, extract_free, extract, last_extract;
      bit step_alone, step_after, load, step_at_load, stepping;
      bit [4:0] size, most, bytes;
      bit [6:0] take;
      bit read_issue, array_write, stage_load, next_load, ahead_load;
      record_t r;
      bit have_record = records.size() != 0;
      bit [4:0] left;
      bit [6:0] room, place_end;
      bit full, spill, closing, flit_write, place, consume;

      // output buffer
      bit read, message_pop, pop, head_after_pop, head_from_spare, head_load, spare_load;
      int messages_next;

      for (int i = LEVELS - 1; i >= 0 && survivor < 0; i--) if (close[i] && !count_one[i]) survivor = i;
      loop_finish = close[0] && survivor < 0;
      loop_next = (survivor >= 0) ? target[survivor] : (close[0] ? 8'd0 : word[NEXT_HI:NEXT_LO]);
      finish = execute && loop_finish;
      start = can_start && (!running || finish);
      copy_take = copy_hit && copy_req;
      word_block = kind == KIND_BLOCK;
      if (copy_write) cache_address = copy_write_index;
      else if (!running) cache_address = 8'd0;
      else if (stop) cache_address = word_address;
      else cache_address = loop_next;

      // coalescer rule
      if (have_block) h = blocks[0];
      else h = '{default: '0};
      first_line = h.address[47:6];
      head_offset = h.address[5:0];
      head_block = have_block && !h.marker;
      new_line = !last_line_valid || first_line != last_line;
      need_first = head_block && new_line && !first_requested && !second_requested;
      need_second = head_block && h.two_lines && !second_requested && !new_line;
      request = (need_first || need_second) && credits != 0 && slots_used != SLOTS;
      requests_done = !(need_first || need_second) || (request && !(need_first && h.two_lines));
      head_spacing = {1'b0, head_offset} - {1'b0, open_last_offset};
      extend = open_valid && !open_complete && !open.two_lines && !open.empty && head_block && !new_line
               && !first_requested && !h.two_lines && h.length == open.length
               && (open.repeats == 0 || head_spacing == open.spacing);
      merge = open_valid && !open_complete && have_block && h.marker;
      record_push = open_valid && records.size() != BLOCK_QUEUE_DEPTH
                    && (open_complete || (have_block && !extend && !merge));
      done = have_block && requests_done && (extend || merge || !open_valid || record_push);

      // packer
      if (have_record) r = records[0];
      else r = '{default: '0};
      size = {1'b0, length} + 5'd1;
      most = 5'(16 / int'(size));
      contiguous = !crossing && spacing == {2'b00, size};
      take = !contiguous ? 7'd1 : ((remaining < {2'b00, most}) ? remaining : {2'b00, most});
      bytes = empty ? 5'd0 : 5'(take[4:0] * size);
      left = extract_count - extract_skip;
      room = 7'd64 - fill;
      full = fill[6];
      spill = !full && {2'b00, left} > room;
      closing = extract_end && (full ? left == 0 : !spill);
      // an exactly filled flit goes at once while the active record has bytes
      flit_write = extract_valid && flit_write_ready
                   && (full || spill || extract_end || (!full && {2'b00, left} == room && active && !empty));
      place = extract_valid && !full && (flit_write_ready || !(spill || extract_end));
      consume = extract_valid && (full ? closing && flit_write : place && !spill);
      place_end = fill + {2'b00, left};
      extract_free = !extract_valid || consume;
      extract = active && !step && extract_free && (!crossing || next_valid);
      last_extract = extract && (empty || remaining == take);
      step_alone = active && step && next_valid;
      step_after = last_extract && crossing;
      load = have_record && (!active || last_extract);
      step_at_load = load && r.step && next_valid && !step_after;
      stepping = step_alone || step_after || step_at_load;
      read_issue = !(next_valid && ahead_valid) && !read_pending && landed != 0 && !(stage_full && rsp_hit);
      next_load = (stepping && ahead_valid) || (line_valid && (!next_valid || (stepping && !ahead_valid)));
      ahead_load = line_valid && next_valid && (!stepping || ahead_valid);
      array_write = stage_full ? !read_issue : rsp_hit && !read_issue;
      stage_load = rsp_hit && (stage_full || read_issue);

      // output buffer
      read = stored != 0 && !flit_write && (announced - int'(flit_grant)) < 2;
      message_pop = read && side_last[flit_read_pointer];
      pop = flit_valid;
      head_after_pop = pop ? spare_valid : head_valid;
      head_from_spare = pop && spare_valid;
      head_load = head_from_spare || (arrive && !head_after_pop);
      spare_load = arrive && head_after_pop;
      messages_next = messages + int'(start) - int'(flit_valid && head.last);
      reserved_next = reserved + int'(execute) - int'(slot_reserved && !stage_valid) - int'(done);

      // output buffer, prefetch registers first, from the array's output as it stands
      if (head_load) begin
        if (head_from_spare) begin
          head = spare;
        end else begin
          head.data = array_out;
          head.known = array_out_known;
          head.bytes = arrive_bytes;
          head.last = arrive_last;
          head.msg_id = arrive_id;
        end
      end
      if (spare_load) begin
        spare.data = array_out;
        spare.known = array_out_known;
        spare.bytes = arrive_bytes;
        spare.last = arrive_last;
        spare.msg_id = arrive_id;
      end
      if (sent) begin
        arrive_last = sent_last;
        arrive_bytes = sent_bytes;
        arrive_id = sent_id;
      end
      if (read) begin
        sent_last = side_last[flit_read_pointer];
        sent_bytes = sent_last ? message_bytes[message_read] : 7'd64;
        sent_id = message_ids[message_read];
      end
      if (start) message_ids[message_write] = staged_msg_id;
      if (flit_write && closing) message_bytes[message_pack] = (full || spill) ? 7'd64 : place_end;
      if (flit_write) side_last[write_pointer] = closing;

      // the array works one cycle behind its request, and writes the
      // packer's flit register as it stands then
      if (array_ce) begin
        array_out = array[array_address];
        array_out_known = array_known[array_address];
        if (array_we) begin
          array[array_address] = flit;
          array_known[array_address] = flit_known;
        end
      end
      array_address = flit_write ? write_pointer : flit_read_pointer;
      if (rst) begin
        {message_write, message_pack, message_read, message_count} = '0;
        {write_pointer, flit_read_pointer, stored, announced} = '0;
        {array_ce, array_we, sent, arrive, head_valid, spare_valid, flit_ready, flit_valid} = '0;
        messages = 0;
        busy = 0;
      end else begin
        message_write = (message_write + int'(start)) % 8;
        message_pack = (message_pack + int'(flit_write && closing)) % 8;
        message_read = (message_read + int'(message_pop)) % 8;
        message_count += int'(start) - int'(message_pop);
        write_pointer = (write_pointer + int'(flit_write)) % 64;
        flit_read_pointer = (flit_read_pointer + int'(read)) % 64;
        stored += int'(flit_write) - int'(read);
        announced += int'(read) - int'(flit_grant);
        array_ce = flit_write || read;
        array_we = flit_write;
        head_valid = head_after_pop || arrive;
        spare_valid = (spare_valid && !pop) || spare_load;
        arrive = sent;
        sent = read;
        flit_ready = read;
        flit_valid = flit_grant;
        messages = messages_next;
        busy = disp_hit || staged || messages_next != 0;
      end

      // packer: flit register, extract stage, record and line registers
      if (place) begin
        bit [5:0] rotate = fill[5:0] - 6'(extract_skip);
        bit [1023:0] doubled = {896'b0, extract_data} << (8 * int'(rotate));
        bit [511:0] rotated = doubled[511:0] | doubled[1023:512];
        for (int p = 0; p < 64; p++) begin
          if (p >= fill && p < place_end) begin
            flit[8*p +: 8] = rotated[8*p +: 8];
            flit_known[p] = 1;
          end
        end
      end
      if (extract) extract_skip = '0;
      else if (flit_write && spill) extract_skip = extract_skip + room[4:0];
      if (extract) begin
        bit [1023:0] window = {384'b0, next_line[127:0], current_line};
        extract_data = 128'(window >> (8 * int'(offset)));
        extract_count = bytes;
        extract_end = message_end && last_extract;
      end
      if (load) begin
        offset = r.offset;
        length = r.length;
        spacing = r.spacing;
        remaining = {1'b0, r.repeats} + 7'd1;
        crossing = r.two_lines;
        message_end = r.message_end;
        empty = r.empty;
      end else if (extract) begin
        offset = contiguous ? offset + 6'(bytes) : offset + spacing[5:0];
        remaining = remaining - take;
      end
      if (stepping) current_line = next_line;
      if (next_load) next_line = ahead_valid ? ahead_line : line_data;
      if (ahead_load) ahead_line = line_data;
      if (rst) begin
        {active, step, fill, extract_valid, next_valid, ahead_valid, read_pending, slot_release} = '0;
      end else begin
        if (load) begin
          active = 1;
          step = r.step && !step_at_load;
        end else begin
          if (last_extract) active = 0;
          if (step_alone) step = 0;
        end
        if (flit_write) fill = '0;
        else if (place) fill = place_end;
        extract_valid = extract || (extract_valid && !consume);
        if (read_issue) read_pending = 1;
        else if (line_valid) read_pending = 0;
        if (next_load) next_valid = 1;
        else if (stepping) next_valid = 0;
        if (ahead_load) ahead_valid = 1;
        else if (stepping) ahead_valid = 0;
        slot_release = stepping;
      end

      // landing buffer, the packer's read first; a response that meets it
      // waits in the stage register
      if (array_write) landing[fill_pointer] = stage_full ? stage_data : rsp.data;
      else if (read_issue) line_data = landing[read_pointer];
      if (stage_load) stage_data = rsp.data;
      if (rst) begin
        {fill_pointer, read_pointer, landed} = '0;
        line_valid = 0;
        stage_full = 0;
      end else begin
        fill_pointer = (fill_pointer + int'(array_write)) % SLOTS;
        read_pointer = (read_pointer + int'(read_issue)) % SLOTS;
        landed += int'(array_write) - int'(read_issue);
        line_valid = read_issue;
        stage_full = stage_load || (stage_full && read_issue);
      end

      // block queue and coalescer
      if (rst) begin
        records.delete();
      end else begin
        if (load) void'(records.pop_front());
        if (record_push) records.push_back(open);
      end
      if (request) begin
        last_line = need_first ? first_line : last_line + 42'd1;
        req_line = last_line;
      end
      if (done) begin
        if (extend) begin
          open_last_offset = head_offset;
          if (open.repeats == 0) open.spacing = head_spacing;
          open.repeats++;
          open.message_end = h.message_end;
        end else if (merge) begin
          open.message_end = 1;
        end else begin
          open.offset = head_offset;
          open_last_offset = head_offset;
          open.length = h.length;
          open.spacing = '0;
          open.repeats = '0;
          open.two_lines = h.two_lines && !h.marker;
          open.step = !h.marker && (first_requested || (new_line && !second_requested));
          open.message_end = h.message_end;
          open.empty = h.marker;
        end
      end
      if (rst) begin
        {last_line_valid, first_requested, second_requested, req_valid, open_valid, open_complete} = '0;
        credits = HOST_FIFO_DEPTH;
        slots_used = 1;
      end else begin
        if (done && h.message_end) last_line_valid = 0;
        else if (request) last_line_valid = 1;
        if (done) begin
          first_requested = 0;
          second_requested = 0;
        end else if (request) begin
          first_requested |= need_first;
          second_requested |= need_second;
        end
        credits += int'(req_credit) - int'(request);
        slots_used += int'(request) - int'(released);
        req_valid = request;
        if (done) begin
          if (extend) begin
            open_complete = h.message_end || open.repeats == 6'd63;
          end else if (merge) begin
            open_complete = 1;
          end else begin
            open_valid = 1;
            open_complete = h.message_end || h.two_lines || h.marker;
          end
        end else if (record_push) begin
          open_valid = 0;
        end
      end

      // block fifo
      if (rst) begin
        blocks.delete();
      end else begin
        if (done) void'(blocks.pop_front());
        if (stage_valid) begin
          block_entry_t b;
          b.address = stage_base + {{24{stage_disp[23]}}, stage_disp};
          b.length = stage_length;
          b.two_lines = 7'(b.address[5:0]) + 7'(stage_length) > 7'd63;
          b.message_end = stage_end;
          b.marker = stage_marker;
          blocks.push_back(b);
        end
      end

      // sequencer: block register and stop
      if (execute) begin
        stage_marker = !word_block;
        stage_end = loop_finish;
        stage_base = block_base;
        stage_disp = word[DISP_HI:DISP_LO];
        stage_length = word[LEN_HI:LEN_LO];
      end
      if (rst) begin
        {slot_reserved, stage_valid, stop} = '0;
        reserved = 0;
      end else begin
        slot_reserved = execute;
        stage_valid = execute && (word_block || loop_finish);
        reserved = reserved_next;
        stop = reserved_next >= 4;
      end

      // loop stack, each level clocked only while it can change
      moved = (survivor >= 0) ? address[survivor] + {{13{stride[survivor][34]}}, stride[survivor]} : '0;
      for (int i = LEVELS - 1; i >= 0; i--) begin
        bit enabled = (i == 0) ? (running || can_start) : (running && program_depth[i]);
        bit count_write = execute && kind == KIND_COUNT && level == i;
        bit stride_write = execute && kind == KIND_STRIDE && level == i;
        bit loop_back = execute && survivor == i;
        bit reentry = execute && survivor >= 0 && i > survivor;
        bit [26:0] loaded = word[COUNT_HI:COUNT_LO];
        bit [31:0] width_mask = (i == 0) ? 32'hFFFF_FFFF : 32'h07FF_FFFF;
        if (!enabled) continue;
        if (i == 0 && start) begin
          count[0] = staged_count;
          reload[0] = staged_count;
          count_one[0] = staged_one;
          reload_one[0] = staged_one;
        end else if (count_write) begin
          count[i] = 32'(loaded);
          reload[i] = 32'(loaded);
          count_one[i] = loaded[26:1] == 0;
          reload_one[i] = loaded[26:1] == 0;
        end else if (loop_back) begin
          count_one[i] = count[i] == 2;
          count[i] = (count[i] - 1) & width_mask;
        end else if (reentry) begin
          count[i] = reload[i];
          count_one[i] = reload_one[i];
        end
        if (i == 0 ? start : count_write) address[i] = (i == 0) ? staged_base : address[i - 1];
        else if (loop_back || reentry) address[i] = moved;
        if (stride_write) begin
          stride[i] = word[STRIDE_HI:STRIDE_LO];
          target[i] = word[TARGET_HI:TARGET_LO];
        end
      end

      // cache, read before write
      if (copy_write || running || can_start) begin
        word = cache[cache_address];
        if (copy_write) cache[cache_address] = copy_write_data;
      end
      word_address = cache_address;
      if (copy_write) begin
        bit [7:0] touched = copy_write_data[CLOSE_HI:CLOSE_LO];
        bit [7:0] depth;
        if (copy_write_data[KIND_HI:KIND_LO] != KIND_NONE) touched[copy_write_data[LEVEL_HI:LEVEL_LO]] = 1;
        for (int i = 0; i < LEVELS; i++) depth[i] = (touched >> i) != 0;
        if (!rst) program_depth = (copy_write_index == 0) ? depth : program_depth | depth;
      end
      if (rst) program_depth = '1;

      // staging register and copy
      if (disp_hit) begin
        staged_base = disp.base;
        staged_count = disp.count;
        staged_one = disp.count == 1;
        staged_msg_id = disp.msg_id;
      end
      if (rst) begin
        {running, slot_free, copy_req, copy_write, staged, staged_copy} = '0;
        return;
      end
      copy_req = staged && staged_copy && !running && !(copy_take && copy.last) && !(copy_write && copy_write_last);
      running = start || (running && !finish);
      slot_free = start;
      if (disp_hit) begin
        staged = 1;
        staged_copy = disp.copy;
      end else begin
        if (start) staged = 0;
        if (copy_write && copy_write_last) staged_copy = 0;
      end
      copy_write = copy_take;
      if (copy_take) begin
        copy_write_index = copy.index;
        copy_write_data = copy.data;
        copy_write_last = copy.last;
      end
    endfunction
  endclass

  // the block: units, the column buses and the two clock domains

  class BlockModel;
    int engines;
    int west;
    AxilPortModel axil = new();
    RegisterModel registers = new();
    StoreModel store = new();
    DescQueueModel descriptors = new();
    DispatchModel dispatcher = new();
    CplQueueModel completions = new();
    HostPortModel host = new();
    FlitPortModel flits = new();
    EngineModel engine[8];
    bit rst;
    bit core_known;
    bit axil_known;

    bit dispatch_valid[8];
    dispatch_word_t dispatch_word[8];
    bit copy_valid[8];
    copy_word_t copy_word[8];
    bit response_valid[8];
    response_t response_word[8];
    bit merge_valid[8];
    flit_t merge_word[8];
    bit grant_pulse[8];
    bit credit_pulse[8];

    function new();
      foreach (engine[e]) engine[e] = new(e);
    endfunction

    // the engine count is read from CONFIG after reset, before any traffic
    function void set_engines(int count);
      engines = count;
      west = (count + 1) / 2;
      registers.engines = count;
      store.engines = count;
      dispatcher.engines = count;
      host.engines = count;
      flits.place(count);
      for (int e = 0; e < count; e++) begin
        dispatcher.free[e] = 1;
        engine[e].program_depth = '1;
        engine[e].credits = HOST_FIFO_DEPTH;
        engine[e].slots_used = 1;
      end
      store.copy_previous = count - 1;
      dispatcher.previous = count - 1;
      host.previous = count - 1;
      flits.previous = count - 1;
    endfunction

    function bit [63:0] keep(bit [6:0] bytes);
      return (bytes >= 64) ? '1 : ((64'd1 << bytes) - 64'd1);
    endfunction

    function pins_out_t outputs();
      pins_out_t o;
      o.host_req_valid = host.out.valid;
      o.host_req_addr = {host.out.data.line, 6'b0};
      o.host_req_tag = host.out.data.tag;
      o.request_known = host.out.loaded;
      o.host_rsp_ready = host.host_rsp_ready;
      o.m_axis_tvalid = flits.out.valid;
      o.m_axis_tdata = flits.out.data.data;
      o.tdata_known = flits.out.loaded ? flits.out.data.known : '0;
      o.m_axis_tkeep = keep(flits.port_bytes);
      o.m_axis_tlast = flits.port_last;
      o.m_axis_tid = flits.port_engine;
      o.m_axis_tuser = flits.port_msg_id;
      o.flit_known = flits.fields_known;
      o.desc_ready = descriptors.desc_ready;
      o.cpl_valid = completions.out.valid;
      o.cpl_data = completions.out.data;
      o.cpl_known = completions.out.loaded;
      o.awready = axil.awready;
      o.wready = axil.wready;
      o.bvalid = axil.bvalid;
      o.bresp = axil.bresp;
      o.bresp_known = axil.bresp_known;
      o.arready = axil.arready;
      o.rvalid = axil.rvalid;
      o.rresp = axil.rresp;
      o.rdata = axil.rdata;
      o.rresp_known = axil.rresp_known;
      o.rdata_known = axil.rdata_known;
      return o;
    endfunction

    function void clock(pins_in_t in);
      bit [127:0] head = (descriptors.head.size() != 0) ? descriptors.head[0] : '0;
      bit head_valid = descriptors.head.size() != 0;
      bit slot_free[8], engine_busy[8], copy_request[8], req_valid[8], flit_ready[8];
      bit [41:0] req_line[8];
      bit arrive;
      flit_t arriving;
      bit completion_accept;
      bit rst_before = rst;
      bit [7:0] busy = dispatcher.busy();
      bit next_dispatch_valid[8], next_copy_valid[8], next_response_valid[8], next_merge_valid[8];
      dispatch_word_t next_dispatch_word[8];
      copy_word_t next_copy_word[8];
      response_t next_response_word[8];
      flit_t next_merge_word[8];

      for (int e = 0; e < 8; e++) begin
        slot_free[e] = e < engines && engine[e].slot_free;
        engine_busy[e] = e < engines && engine[e].busy;
        copy_request[e] = e < engines && engine[e].copy_req;
        req_valid[e] = e < engines && engine[e].req_valid;
        req_line[e] = engine[e].req_line;
        flit_ready[e] = e < engines && engine[e].flit_ready;
      end
      arrive = engines > 0 && (merge_valid[west - 1] || merge_valid[west]);
      arriving = (engines > 0 && merge_valid[west - 1]) ? merge_word[west - 1] : merge_word[west];

      // column stages, from the values before the edge
      for (int e = 0; e < engines; e++) begin
        bit upstream_valid;
        flit_t upstream;
        flit_t local_flit = engine[e].head;
        bit source_valid;
        response_t source;
        next_dispatch_valid[e] = !rst && ((e == 0) ? dispatcher.disp_valid : dispatch_valid[e - 1]);
        next_dispatch_word[e] = dispatch_word[e];
        if (e == 0 ? dispatcher.disp_valid : dispatch_valid[e - 1])
          next_dispatch_word[e] = (e == 0) ? dispatcher.disp : dispatch_word[e - 1];
        next_copy_valid[e] = !rst && ((e == 0) ? store.copy_valid : copy_valid[e - 1]);
        next_copy_word[e] = copy_word[e];
        if (e == 0 ? store.copy_valid : copy_valid[e - 1])
          next_copy_word[e] = (e == 0) ? '{store.copy_engine, store.copy_index, store.copy_data, store.copy_last}
                                       : copy_word[e - 1];
        if (e == west - 1 || e == west) begin
          source_valid = host.rsp_valid;
          source = host.rsp;
        end else if (e < west) begin
          source_valid = response_valid[e + 1];
          source = response_word[e + 1];
        end else begin
          source_valid = response_valid[e - 1];
          source = response_word[e - 1];
        end
        next_response_valid[e] = !rst && source_valid;
        next_response_word[e] = source_valid ? source : response_word[e];
        if (e == 0 || e == engines - 1) begin
          upstream_valid = 0;
        end else if (e < west) begin
          upstream_valid = merge_valid[e - 1];
          upstream = merge_word[e - 1];
        end else begin
          upstream_valid = merge_valid[e + 1];
          upstream = merge_word[e + 1];
        end
        local_flit.engine = 3'(e);
        next_merge_valid[e] = !rst && (upstream_valid || engine[e].flit_valid);
        next_merge_word[e] = engine[e].flit_valid ? local_flit : (upstream_valid ? upstream : merge_word[e]);
      end

      dispatcher.evaluate(registers.enable, head_valid, head, store.clear_valid, completions.space);
      completion_accept = dispatcher.completion_valid && !flits.completion_valid;

      for (int e = 0; e < engines; e++)
        engine[e].clock(rst, dispatch_valid[e], dispatch_word[e], copy_valid[e], copy_word[e], credit_pulse[e],
                        response_valid[e], response_word[e], grant_pulse[e]);
      for (int e = 0; e < engines; e++) begin
        grant_pulse[e] = !rst && flits.grant[e];
        credit_pulse[e] = !rst && host.credit[e];
        dispatch_valid[e] = next_dispatch_valid[e];
        dispatch_word[e] = next_dispatch_word[e];
        copy_valid[e] = next_copy_valid[e];
        copy_word[e] = next_copy_word[e];
        response_valid[e] = next_response_valid[e];
        response_word[e] = next_response_word[e];
        merge_valid[e] = next_merge_valid[e];
        merge_word[e] = next_merge_word[e];
      end

      begin
        // values that cross between units, as they stood before the edge
        bit flit_completion_valid = flits.completion_valid;
        bit [31:0] flit_completion = flits.completion_data;
        bit dispatch_completion_valid = dispatcher.completion_valid;
        bit [31:0] dispatch_completion = dispatcher.completion_data;
        bit completion_space = completions.space;
        int cpl_level = completions.level;
        bit [31:0] done_count = completions.done_count;
        int desc_level = descriptors.level;
        bit clear_valid = store.clear_valid;
        bit [9:0] clear_word = store.clear_word;
        word_t store_rdata = store.copy_data;
        bit store_rdata_known = store.copy_data_known;
        bit store_valid = registers.store_valid;
        bit store_write = registers.store_write;
        bit [9:0] store_word = registers.store_word;
        word_t store_wdata = registers.store_wdata;
        bit table_valid = dispatcher.disp_valid;
        bit [2:0] table_engine = dispatcher.disp.engine;
        bit [9:0] table_address = dispatcher.disp_prog_addr;
        bit [7:0] table_last = dispatcher.disp.prog_last;
        bit response_toggle = registers.response_toggle;
        bit response_error = registers.response_error;
        bit [31:0] response_data = registers.response_data;
        bit response_known = registers.response_known;
        bit core_idle = registers.idle;
        bit request_toggle = axil.request_toggle;
        bit request_write = axil.request_write;
        bit [15:0] request_address = axil.request_address;
        bit [31:0] request_data = axil.request_data;
        bit [3:0] request_strobe = axil.request_strobe;
        bit axil_reset = axil.axil_reset;
        bit pop = dispatcher.pop;

        completions.clock(rst, in.rst_n, flit_completion_valid, flit_completion, dispatch_completion_valid,
                          dispatch_completion, in.cpl_ready);
        flits.clock(rst, in.rst_n, flit_ready, arrive, arriving, in.m_axis_tready, completion_space);
        host.clock(rst, in.rst_n, req_valid, req_line, in.host_req_ready, in.host_rsp_valid, in.host_rsp_data,
                   in.host_rsp_tag);
        dispatcher.clock(rst, head, clear_valid, clear_word, slot_free, engine_busy, completion_accept);
        descriptors.clock(rst, in.rst_n, in.desc_valid, in.desc_data, pop);
        store.clock(rst, store_valid, store_write, store_word, store_wdata, table_valid, table_engine, table_address,
                    table_last, copy_request);
        registers.clock(rst, request_toggle, request_write, request_address, request_data, request_strobe, axil_reset,
                        store_rdata, store_rdata_known, busy, desc_level, cpl_level, done_count);
        if (in.axil_edge) begin
          axil.clock(in, response_toggle, response_error, response_data, response_known, core_idle);
          if (!in.axil_rst_n) axil_known = 1;
        end
      end
      rst = !in.rst_n;
      if (rst_before) core_known = 1;
    endfunction
  endclass

endpackage
