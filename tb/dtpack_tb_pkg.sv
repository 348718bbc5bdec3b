package dtpack_tb_pkg;

  import dtpack_pkg::*;
  import dtpack_model_pkg::*;

  typedef enum int {NODE_BLOCK, NODE_LOOP, NODE_NONE} node_kind_t;

  // datatype tree

  class TypeNode;
    node_kind_t kind;
    int length;
    int outer;
    longint disp;
    longint count;
    longint stride;
    bit count_first;
    bit hoist;
    TypeNode body[$];

    static function TypeNode block(int length, longint disp, int outer = 0);
      TypeNode n = new();
      n.kind = NODE_BLOCK;
      n.length = length;
      n.disp = disp;
      n.outer = outer;
      return n;
    endfunction

    static function TypeNode loop(longint count, longint stride, longint disp = 0, bit count_first = 1);
      TypeNode n = new();
      n.kind = NODE_LOOP;
      n.count = count;
      n.stride = stride;
      n.disp = disp;
      n.count_first = count_first;
      return n;
    endfunction

    static function TypeNode none(int level = 0);
      TypeNode n = new();
      n.kind = NODE_NONE;
      n.outer = level;
      return n;
    endfunction

    function TypeNode copy();
      TypeNode n = new();
      n.kind = kind;
      n.length = length;
      n.outer = outer;
      n.disp = disp;
      n.count = count;
      n.stride = stride;
      n.count_first = count_first;
      n.hoist = hoist;
      foreach (body[i]) n.body.push_back(body[i].copy());
      return n;
    endfunction
  endclass

  typedef struct {
    logic [1:0] kind;
    int level;
    logic [7:0] close;
    int length;
    longint value;
    int target;
  } logical_word_t;

  // a committed datatype, its program and where the program sits in the store

  class Datatype;
    string name;
    TypeNode body[$];
    longint extent;
    bit shuffle;
    int permutation[$];
    logical_word_t logical[$];
    word_t words[$];
    int store_address;
    int depth;

    function new(string name, longint extent);
      this.name = name;
      this.extent = extent;
    endfunction

    function int last();
      return words.size() - 1;
    endfunction

    function Datatype copy(string name);
      Datatype t = new(name, extent);
      foreach (body[i]) t.body.push_back(body[i].copy());
      t.shuffle = shuffle;
      t.permutation = permutation;
      t.store_address = store_address;
      return t;
    endfunction

    local function void emit(TypeNode nodes[$], int level, longint offsets[LEVELS]);
      foreach (nodes[i]) begin
        TypeNode n = nodes[i];
        logical_word_t w;
        w.close = '0;
        w.target = -1;
        case (n.kind)
          NODE_BLOCK: begin
            w.kind = KIND_BLOCK;
            w.level = level - n.outer;
            w.length = n.length;
            w.value = offsets[level - n.outer] + n.disp;
            logical.push_back(w);
          end
          NODE_NONE: begin
            w.kind = KIND_NONE;
            w.level = n.outer;
            logical.push_back(w);
          end
          NODE_LOOP: begin
            int waiting[$];
            emit_loop(n, level, offsets, waiting);
          end
        endcase
      end
    endfunction

    // a loop compiles to a count load and a stride load ahead of its body, and the
    // last word of the body closes its level. a hoisted first child has its loads
    // ahead of its parent's loop-back target, so its count comes back by re-entry
    local function void emit_loop(TypeNode n, int level, longint offsets[LEVELS], ref int waiting[$]);
      longint inner_offsets[LEVELS] = offsets;
      TypeNode rest[$] = n.body;
      int stride_index;
      logical_word_t count_load, stride_load;
      inner_offsets[level + 1] = offsets[level] + n.disp;
      if (level + 1 > depth) depth = level + 1;
      count_load.kind = KIND_COUNT;
      count_load.level = level + 1;
      count_load.close = '0;
      count_load.value = n.count;
      count_load.target = -1;
      stride_load.kind = KIND_STRIDE;
      stride_load.level = level + 1;
      stride_load.close = '0;
      stride_load.value = n.stride;
      if (n.count_first) logical.push_back(count_load);
      stride_index = logical.size();
      logical.push_back(stride_load);
      if (!n.count_first) logical.push_back(count_load);
      waiting.push_back(stride_index);

      if (rest.size() > 0 && rest[0].kind == NODE_LOOP && rest[0].hoist) begin
        emit_loop(rest.pop_front(), level + 1, inner_offsets, waiting);
      end else begin
        foreach (waiting[k]) logical[waiting[k]].target = logical.size();
        waiting.delete();
      end
      emit(rest, level + 1, inner_offsets);
      logical[logical.size() - 1].close[level + 1] = 1'b1;
    endfunction

    function void compile();
      logical_word_t start;
      longint offsets[LEVELS];
      int next, target;
      foreach (offsets[i]) offsets[i] = 0;
      logical.delete();
      words.delete();
      depth = 0;
      start.kind = KIND_STRIDE;
      start.level = 0;
      start.close = '0;
      start.value = extent;
      start.target = 1;
      logical.push_back(start);
      if (body.size() == 0) body.push_back(TypeNode::none());
      if (body[0].kind == NODE_LOOP && body[0].hoist) begin
        int waiting[$] = '{0};
        TypeNode rest[$] = body;
        emit_loop(rest.pop_front(), 0, offsets, waiting);
        emit(rest, 0, offsets);
      end else begin
        emit(body, 0, offsets);
      end
      logical[logical.size() - 1].close[0] = 1'b1;

      // word 0 stays first and the rest may be laid out in any order
      if (permutation.size() != logical.size()) begin
        permutation.delete();
        foreach (logical[i]) permutation.push_back(i);
        if (shuffle) begin
          for (int i = logical.size() - 1; i > 1; i--) begin
            int j = 1 + $urandom_range(i - 1);
            int swap = permutation[i];
            permutation[i] = permutation[j];
            permutation[j] = swap;
          end
        end
      end
      for (int i = 0; i < logical.size(); i++) words.push_back('0);
      foreach (logical[i]) begin
        logical_word_t w = logical[i];
        next = (i + 1 < logical.size()) ? permutation[i + 1] : (i * 37) % 256;
        target = (w.target >= 0) ? permutation[w.target] : 0;
        case (w.kind)
          KIND_BLOCK: words[permutation[i]] = block_word(w.level, next, w.close, w.length, w.value);
          KIND_COUNT: words[permutation[i]] = count_word(w.level, next, w.close, w.value);
          KIND_STRIDE: words[permutation[i]] = stride_word(w.level, next, w.close, target, w.value);
          default: words[permutation[i]] = none_word(w.level, next, w.close);
        endcase
      end
    endfunction

    // type map from the tree alone, base + i * extent + displacement for each block of each instance
    local function void flatten(TypeNode nodes[$], ref address_t frames[$], ref block_t blocks[$]);
      foreach (nodes[i]) begin
        TypeNode n = nodes[i];
        if (n.kind == NODE_BLOCK) begin
          block_t b;
          b.address = frames[frames.size() - 1 - n.outer] + address_t'(n.disp);
          b.length = n.length;
          blocks.push_back(b);
        end else if (n.kind == NODE_LOOP) begin
          longint iterations = (n.count == 0) ? 1 : n.count;
          for (longint k = 0; k < iterations; k++) begin
            frames.push_back(frames[frames.size() - 1] + address_t'(n.disp + k * n.stride));
            flatten(n.body, frames, blocks);
            void'(frames.pop_back());
          end
        end
      end
    endfunction

    function void type_map(address_t base, longint instances, ref block_t blocks[$]);
      address_t frames[$];
      blocks.delete();
      for (longint i = 0; i < instances; i++) begin
        frames.delete();
        frames.push_back(base + address_t'(i * extent));
        flatten(body, frames, blocks);
      end
    endfunction

    function int instance_bytes();
      block_t blocks[$];
      int total = 0;
      type_map('0, 1, blocks);
      foreach (blocks[i]) total += blocks[i].length;
      return total;
    endfunction
  endclass

  // random datatypes

  class TypeFactory;
    int max_depth = 7;

    function int random_length();
      case ($urandom_range(5))
        0: return 1;
        1: return 4;
        2: return 8;
        3: return 16;
        default: return 1 + $urandom_range(15);
      endcase
    endfunction

    function longint random_stride(int span);
      case ($urandom_range(6))
        0: return span;
        1: return -span;
        2: return 64;
        3: return -longint'($urandom_range(200));
        4: return 0;
        default: return longint'($urandom_range(300)) - 60;
      endcase
    endfunction

    function TypeNode random_block(int depth);
      TypeNode n = TypeNode::block(random_length(), longint'($urandom_range(400)) - 200);
      if (depth > 0 && $urandom_range(7) == 0) n.outer = 1 + $urandom_range(depth - 1);
      return n;
    endfunction

    // budget is the number of blocks that one pass over the body may emit
    function void random_body(int depth, int budget, ref TypeNode nodes[$]);
      int children = 1 + $urandom_range(2);
      for (int i = 0; i < children && budget > 0; i++) begin
        if (depth < max_depth && budget >= 2 && $urandom_range(depth < 3 ? 1 : 2) == 0) begin
          longint count = 1 + $urandom_range((budget < 8) ? budget - 1 : 3);
          TypeNode loop;
          loop = TypeNode::loop(($urandom_range(9) == 0) ? 0 : count, 0, longint'($urandom_range(128)) - 64,
                                1'($urandom_range(1)));
          random_body(depth + 1, budget / int'(count), loop.body);
          loop.stride = random_stride(16 + $urandom_range(48));
          nodes.push_back(loop);
          budget -= int'(count);
        end else if ($urandom_range(11) == 0) begin
          nodes.push_back(TypeNode::none($urandom_range(7)));
        end else begin
          nodes.push_back(random_block(depth));
          budget--;
        end
      end

      // a hoisted loop must be the only loop of its body, because a sibling's
      // loads would overwrite the reload and stride that its re-entry uses
      if (nodes.size() > 0 && nodes[0].kind == NODE_LOOP) begin
        int loops = 0;
        foreach (nodes[i]) if (nodes[i].kind == NODE_LOOP) loops++;
        nodes[0].hoist = loops == 1 && $urandom_range(1) == 0;
      end
    endfunction

    function Datatype random_type(string name, int budget);
      Datatype t = new(name, 0);
      random_body(0, budget, t.body);
      if ($urandom_range(5) == 0) t.body.push_back(TypeNode::none($urandom_range(7)));
      t.extent = random_stride(64 + $urandom_range(192));
      t.shuffle = 1'($urandom_range(1));
      t.compile();
      return t;
    endfunction

    // one loop per level down to level 7, blocks at the bottom
    function Datatype deep_type(string name);
      Datatype t = new(name, 96);
      TypeNode parent = null;
      for (int level = 1; level < LEVELS; level++) begin
        TypeNode loop = TypeNode::loop(1 + $urandom_range(1), random_stride(24), longint'($urandom_range(16)) - 8,
                                       1'($urandom_range(1)));
        loop.hoist = 1'($urandom_range(1));
        if (parent == null) t.body.push_back(loop);
        else parent.body.push_back(loop);
        parent = loop;
      end
      parent.body.push_back(TypeNode::block(1 + $urandom_range(15), 0));
      parent.body.push_back(TypeNode::block(3, 20, 2));
      t.body.push_back(TypeNode::block(5, -3));
      t.shuffle = 1;
      t.compile();
      return t;
    endfunction

    // a loop on every level with a count of 2 or 3, loaded once and then
    // reloaded only by re-entry
    function Datatype nested(string name);
      Datatype t = new(name, 200);
      TypeNode parent = null;
      for (int level = 1; level < LEVELS; level++) begin
        TypeNode loop = TypeNode::loop(2 + (level % 3 == 0), random_stride(24), longint'($urandom_range(16)) - 8,
                                       1'($urandom_range(1)));
        loop.hoist = 1'b1;
        if (parent == null) t.body.push_back(loop);
        else parent.body.push_back(loop);
        parent = loop;
      end
      parent.body.push_back(TypeNode::block(1 + $urandom_range(15), 0));
      parent.body.push_back(TypeNode::block(3, 20, 2));
      t.body.push_back(TypeNode::block(5, -3));
      t.shuffle = 1;
      t.compile();
      return t;
    endfunction

    // loops nested down to the given level, each run once except the innermost,
    // which runs count times over one block
    static function TypeNode chain(int level, longint count, int length, longint disp = 0);
      TypeNode top = null;
      TypeNode parent = null;
      for (int depth = 1; depth <= level; depth++) begin
        TypeNode loop = TypeNode::loop((depth == level) ? count : 1, (depth == level) ? length : 64,
                                       (depth == 1) ? disp : 0);
        if (parent == null) top = loop;
        else parent.body.push_back(loop);
        parent = loop;
      end
      parent.body.push_back(TypeNode::block(length, 0));
      return top;
    endfunction

    // one chain per level, each with the same long count of one-byte blocks
    static function Datatype long_counts(string name, longint count);
      Datatype t = new(name, 1 << 16);
      for (int level = 1; level < LEVELS; level++) t.body.push_back(chain(level, count, 1, 4096 * level));
      t.compile();
      return t;
    endfunction

    // dense 8-byte elements counted on one level, level 0 taking its count
    // from the descriptor
    static function Datatype counted_on(string name, int level, longint count);
      Datatype t = new(name, 8);
      if (level == 0) t.body.push_back(TypeNode::block(8, 0));
      else t.body.push_back(chain(level, count, 8));
      t.compile();
      return t;
    endfunction

    static function Datatype dense(string name, int length, longint stride);
      Datatype t = new(name, stride);
      t.body.push_back(TypeNode::block(length, 0));
      t.compile();
      return t;
    endfunction

    // MPI_Type_vector of b doubles every s doubles
    static function Datatype vector(string name, int blocks, int spacing);
      Datatype t = new(name, 8 * spacing);
      TypeNode loop = TypeNode::loop(blocks, 8);
      loop.body.push_back(TypeNode::block(8, 0));
      t.body.push_back(loop);
      t.compile();
      return t;
    endfunction

    // an int32 at 0 and a double at 8, extent 16
    static function Datatype pair(string name);
      Datatype t = new(name, 16);
      t.body.push_back(TypeNode::block(4, 0));
      t.body.push_back(TypeNode::block(8, 8));
      t.compile();
      return t;
    endfunction

    // indexed blocks that cross lines, some at negative displacements
    static function Datatype indexed(string name);
      Datatype t = new(name, 160);
      t.body.push_back(TypeNode::block(16, 56));
      t.body.push_back(TypeNode::block(12, -10));
      t.body.push_back(TypeNode::block(7, 125));
      t.body.push_back(TypeNode::block(16, 120));
      t.body.push_back(TypeNode::block(1, 63));
      t.shuffle = 1;
      t.compile();
      return t;
    endfunction

    // a zero count load in the base revision runs its body once
    static function Datatype zero_count(string name);
      Datatype t = new(name, 40);
      TypeNode loop = TypeNode::loop(0, 24);
      loop.body.push_back(TypeNode::block(6, 2));
      t.body.push_back(loop);
      t.body.push_back(TypeNode::block(2, 30));
      t.compile();
      return t;
    endfunction

    static function Datatype empty(string name);
      Datatype t = new(name, 64);
      t.body.push_back(TypeNode::none(0));
      t.compile();
      return t;
    endfunction
  endclass

  // ready pattern of one port, a share of cycles held in bursts

  class ReadyPattern;
    int percent;
    int burst;
    int period;
    int left;
    bit state;
    bit repeated[$];
    int position;

    function new(int percent = 100, int burst = 1);
      set(percent, burst);
    endfunction

    function void set(int percent, int burst = 1);
      this.percent = percent;
      this.burst = burst;
      period = 0;
      left = 0;
      state = 1;
      repeated.delete();
      position = 0;
    endfunction

    // the values of a string of 0 and 1, repeated
    function bit set_sequence(string values);
      set(0);
      foreach (values[i]) begin
        if (values[i] != "0" && values[i] != "1") return 0;
        repeated.push_back(values[i] == "1");
      end
      return repeated.size() > 0;
    endfunction

    // ready for one cycle in every period
    function void set_period(int period);
      set(0);
      this.period = period;
      left = period - 1;
    endfunction

    function bit next();
      if (repeated.size() > 0) begin
        bit value = repeated[position];
        position = (position + 1) % repeated.size();
        return value;
      end
      if (period > 0) begin
        if (left == 0) begin
          left = period - 1;
          return 1;
        end
        left--;
        return 0;
      end
      if (percent >= 100) return 1;
      if (percent <= 0) return 0;
      if (left == 0) begin
        state = ($urandom_range(99) < percent);
        left = (burst <= 1) ? 1 : 1 + $urandom_range(burst - 1);
      end
      left--;
      return state;
    endfunction
  endclass

  // one outcome that a message may have

  class Candidate;
    Datatype source;
    Prediction prediction;
    byte_t reference[$];
  endclass

  class MessageRecord;
    int id;
    int order;
    string label;
    logic [127:0] descriptor;
    bit zero_count;
    Candidate candidates[$];
    int engine = -1;
    int offset = 0;
    int flits = 0;
    byte_t received[$];
    bit accepted;
    bit last_seen;
    bit completed;
    bit dead;
    bit endless;
    longint flit_cycle;
    longint accept_cycle;
    longint last_cycle;
    longint complete_cycle;

    function int total_bytes();
      return (candidates.size() > 0) ? candidates[0].prediction.bytes.size() : 0;
    endfunction
  endclass

endpackage
