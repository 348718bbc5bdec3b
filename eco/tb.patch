--- a/tb/dtpack_tb.sv
+++ b/tb/dtpack_tb.sv
@@ -240,9 +240,10 @@
 
   // messages and predictions
 
-  function automatic void add_candidate(MessageRecord m, Datatype source, address_t base, logic [31:0] count);
+  function automatic void add_candidate(MessageRecord m, Datatype source, address_t base, logic [31:0] count,
+                                        bit skip = 1'b0);
     Candidate c = new();
-    Sequencer sequencer = new();
+    Sequencer sequencer = new(skip);
     block_t map[$];
     c.source = source;
     if (m.endless) begin
@@ -256,7 +257,7 @@
       m.candidates.push_back(c);
       return;
     end
-    source.type_map(base, longint'(count), map);
+    source.type_map(base, longint'(count), map, skip);
     take_map(c, map);
     m.candidates.push_back(c);
   endfunction
@@ -1087,7 +1088,7 @@
     reg_expect(REG_DESC_LEVEL, 0);
     reg_expect(REG_CPL_LEVEL, 0);
     reg_expect(REG_DONE_COUNT, 32'(completions_since_reset));
-    reg_expect(REG_CONTROL, 32'(registers.enable));
+    reg_expect(REG_CONTROL, {30'b0, registers.skip_zero, registers.enable});
   endtask
 
   function automatic void set_latency(int minimum, int maximum);
@@ -1671,15 +1672,16 @@
     reg_expect(REG_CONFIG, 32'(engines));
     reg_expect(REG_CONTROL, 0);
     reg_write(REG_CONTROL, 32'hFFFF_FFFF);
-    reg_expect(REG_CONTROL, 1);
+    reg_expect(REG_CONTROL, 3);
     reg_write(REG_CONTROL, 32'h0, 4'b1110);
-    reg_expect(REG_CONTROL, 1);
+    reg_expect(REG_CONTROL, 3);
     reg_write(REG_CONTROL, 32'hFFFF_FFFE, 4'b0001);
-    reg_expect(REG_CONTROL, 0);
+    reg_expect(REG_CONTROL, 2);
     reg_write(REG_CONTROL, 32'h2);
-    reg_expect(REG_CONTROL, 0);
+    reg_expect(REG_CONTROL, 2);
     reg_write(REG_CONTROL, 32'h1, 4'b0000);
-    reg_expect(REG_CONTROL, 0);
+    reg_expect(REG_CONTROL, 2);
+    reg_write(REG_CONTROL, 32'h0);
     check_idle();
 
     // read-only and unmapped addresses
@@ -2350,6 +2352,8 @@
     $display("FIGURE cycles %0d", cycle - start);
   endtask
 
+`include "eco_tests.svh"
+
   // sequence
 
   initial begin : main
@@ -2379,7 +2383,11 @@
       "pack16": test_pack16();
       "count_bits": test_count_bits();
       "copy_order": test_copy_order();
-      default: fail($sformatf("unknown test %s", test_name));
+      default: begin
+        bit known;
+        eco_run(test_name, known);
+        if (!known) fail($sformatf("unknown test %s", test_name));
+      end
     endcase
     check_idle();
     foreach (messages[id]) begin
--- a/tb/dtpack_tb_pkg.sv
+++ b/tb/dtpack_tb_pkg.sv
@@ -66,6 +66,7 @@
     int length;
     longint value;
     int target;
+    int closing;
   } logical_word_t;
 
   // a committed datatype, its program and where the program sits in the store
@@ -133,6 +134,7 @@
       longint inner_offsets[LEVELS] = offsets;
       TypeNode rest[$] = n.body;
       int stride_index;
+      int count_index;
       logical_word_t count_load, stride_load;
       inner_offsets[level + 1] = offsets[level] + n.disp;
       if (level + 1 > depth) depth = level + 1;
@@ -149,6 +151,7 @@
       stride_index = logical.size();
       logical.push_back(stride_load);
       if (!n.count_first) logical.push_back(count_load);
+      count_index = n.count_first ? stride_index - 1 : stride_index + 1;
       waiting.push_back(stride_index);
 
       if (rest.size() > 0 && rest[0].kind == NODE_LOOP && rest[0].hoist) begin
@@ -159,6 +162,11 @@
       end
       emit(rest, level + 1, inner_offsets);
       logical[logical.size() - 1].close[level + 1] = 1'b1;
+      logical[count_index].closing = logical.size() - 1;
+    endfunction
+
+    function int next_word(int i);
+      return (i + 1 < logical.size()) ? permutation[i + 1] : (i * 37) % 256;
     endfunction
 
     function void compile();
@@ -202,11 +210,12 @@
       for (int i = 0; i < logical.size(); i++) words.push_back('0);
       foreach (logical[i]) begin
         logical_word_t w = logical[i];
-        next = (i + 1 < logical.size()) ? permutation[i + 1] : (i * 37) % 256;
+        next = next_word(i);
         target = (w.target >= 0) ? permutation[w.target] : 0;
         case (w.kind)
           KIND_BLOCK: words[permutation[i]] = block_word(w.level, next, w.close, w.length, w.value);
-          KIND_COUNT: words[permutation[i]] = count_word(w.level, next, w.close, w.value);
+          KIND_COUNT: words[permutation[i]] = count_word(w.level, next, w.close, w.value, logical[w.closing].close,
+                                                         next_word(w.closing));
           KIND_STRIDE: words[permutation[i]] = stride_word(w.level, next, w.close, target, w.value);
           default: words[permutation[i]] = none_word(w.level, next, w.close);
         endcase
@@ -214,7 +223,7 @@
     endfunction
 
     // type map from the tree alone, base + i * extent + displacement for each block of each instance
-    local function void flatten(TypeNode nodes[$], ref address_t frames[$], ref block_t blocks[$]);
+    local function void flatten(TypeNode nodes[$], bit skip, ref address_t frames[$], ref block_t blocks[$]);
       foreach (nodes[i]) begin
         TypeNode n = nodes[i];
         if (n.kind == NODE_BLOCK) begin
@@ -223,23 +232,23 @@
           b.length = n.length;
           blocks.push_back(b);
         end else if (n.kind == NODE_LOOP) begin
-          longint iterations = (n.count == 0) ? 1 : n.count;
+          longint iterations = (n.count == 0) ? longint'(!skip) : n.count;
           for (longint k = 0; k < iterations; k++) begin
             frames.push_back(frames[frames.size() - 1] + address_t'(n.disp + k * n.stride));
-            flatten(n.body, frames, blocks);
+            flatten(n.body, skip, frames, blocks);
             void'(frames.pop_back());
           end
         end
       end
     endfunction
 
-    function void type_map(address_t base, longint instances, ref block_t blocks[$]);
+    function void type_map(address_t base, longint instances, ref block_t blocks[$], input bit skip = 0);
       address_t frames[$];
       blocks.delete();
       for (longint i = 0; i < instances; i++) begin
         frames.delete();
         frames.push_back(base + address_t'(i * extent));
-        flatten(body, frames, blocks);
+        flatten(body, skip, frames, blocks);
       end
     endfunction
 
