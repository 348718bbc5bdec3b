--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -20,6 +20,7 @@
   output logic [63:0] store_wdata,
   input  logic [63:0] store_rdata,
   output logic enable,
+  output logic skip_zero,
   input  logic [7:0] busy,
   input  logic [8:0] desc_level,
   input  logic [8:0] cpl_level,
@@ -97,7 +98,10 @@
     case (address)
       REG_ID: register_value = ID_VALUE;
       REG_CONFIG: register_value = 32'(NUM_ENGINES);
-      REG_CONTROL: register_value[CONTROL_ENABLE] = enable;
+      REG_CONTROL: begin
+        register_value[CONTROL_ENABLE] = enable;
+        register_value[CONTROL_SKIP_ZERO] = skip_zero;
+      end
       REG_STATUS: register_value = status;
       REG_DESC_LEVEL: register_value = 32'(desc_level);
       REG_CPL_LEVEL: register_value = 32'(cpl_level);
@@ -205,10 +209,12 @@
   always_ff @(posedge gated_clk) begin
     if (rst) begin
       enable <= 1'b0;
+      skip_zero <= 1'b0;
       low_half <= '0;
     end else if (state == DECODE && !axil_reset && write) begin
       if (address == REG_CONTROL && strobe[0]) begin
         enable <= data[CONTROL_ENABLE];
+        skip_zero <= data[CONTROL_SKIP_ZERO];
       end
       if (in_store && full_strobe && !high_half) begin
         low_half <= data;
--- a/rtl/dispatch.sv
+++ b/rtl/dispatch.sv
@@ -4,6 +4,7 @@
   input  logic clk,
   input  logic rst,
   input  logic enable,
+  input  logic skip_zero,
   input  logic head_valid,
   input  logic [127:0] head_data,
   output logic pop,
@@ -23,6 +24,7 @@
   output logic [7:0] disp_prog_last,
   output logic [15:0] disp_msg_id,
   output logic disp_copy,
+  output logic [NUM_ENGINES-1:0] skip_staged,
   output logic [7:0] busy
 );
 
@@ -173,6 +175,7 @@
       if (launch && target == 3'(e)) begin
         tag_address[e] <= head_prog_addr;
         tag_last[e] <= head_prog_last;
+        skip_staged[e] <= skip_zero;
       end
     end
   end
--- a/rtl/dtpack.sv
+++ b/rtl/dtpack.sv
@@ -71,6 +71,8 @@
 
   // control column
   logic enable;
+  logic skip_zero;
+  logic [NUM_ENGINES-1:0] skip_staged;
   logic [7:0] busy;
   logic [8:0] desc_level;
   logic [8:0] cpl_level;
@@ -199,6 +201,7 @@
     .store_wdata(store_wdata),
     .store_rdata(store_rdata),
     .enable(enable),
+    .skip_zero(skip_zero),
     .busy(busy),
     .desc_level(desc_level),
     .cpl_level(cpl_level),
@@ -248,6 +251,7 @@
     .clk(clk),
     .rst(rst),
     .enable(enable),
+    .skip_zero(skip_zero),
     .head_valid(head_valid),
     .head_data(head_data),
     .pop(head_pop),
@@ -267,6 +271,7 @@
     .disp_prog_last(disp_prog_last),
     .disp_msg_id(disp_msg_id),
     .disp_copy(disp_copy),
+    .skip_staged(skip_staged),
     .busy(busy)
   );
 
@@ -454,6 +459,7 @@
       .disp_prog_last(column_dispatch[90:83]),
       .disp_msg_id(column_dispatch[106:91]),
       .disp_copy(column_dispatch[107]),
+      .skip_staged(skip_staged[e]),
       .slot_free(engine_slot_free[e]),
       .copy_req(engine_copy_req[e]),
       .copy_valid(copy_bus_valid[e+1]),
--- a/rtl/engine.sv
+++ b/rtl/engine.sv
@@ -14,6 +14,7 @@
   input  logic [7:0]   disp_prog_last,
   input  logic [15:0]  disp_msg_id,
   input  logic         disp_copy,
+  input  logic         skip_staged,
   output logic         slot_free,
   // program copy
   output logic         copy_req,
@@ -96,6 +97,7 @@
     .disp_count(disp_count),
     .disp_msg_id(disp_msg_id),
     .disp_copy(disp_copy),
+    .skip_staged(skip_staged),
     .slot_free(slot_free),
     .staged(staged),
     .copy_req(copy_req),
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -12,6 +12,7 @@
   input  logic [31:0]       disp_count,
   input  logic [15:0]       disp_msg_id,
   input  logic              disp_copy,
+  input  logic              skip_staged,
   output logic              slot_free,
   output logic              staged,
   // program copy
@@ -223,6 +224,7 @@
     .start_base(staged_base),
     .start_count(staged_count),
     .start_one(staged_one),
+    .skip_staged(skip_staged),
     .loop_next(loop_next),
     .loop_finish(loop_finish),
     .block_base(block_base)
--- a/rtl/loop_stack.sv
+++ b/rtl/loop_stack.sv
@@ -10,6 +10,7 @@
   input  logic [ADDR_W-1:0] start_base,
   input  logic [31:0]       start_count,
   input  logic              start_one,
+  input  logic              skip_staged,
   output logic [7:0]        loop_next,
   output logic              loop_finish,
   output logic [ADDR_W-1:0] block_base
@@ -49,23 +50,62 @@
   assign next = word[NEXT_HI:NEXT_LO];
   assign close = word[CLOSE_HI:CLOSE_LO];
 
-  // exit decision
+  // bit of the running descriptor, taken from the dispatcher at start
+  logic skip_run;
+
+  always_ff @(posedge level_clk[0]) begin
+    if (start) begin
+      skip_run <= skip_staged;
+    end
+  end
+
+  // a zero count load above level 0 acts as its loop's closing word, in which
+  // only the levels outside the skipped one decide
+  logic              skip;
+  logic [LEVELS-1:0] outer;
+  logic [LEVELS-1:0] skip_close;
+  logic [7:0]        skip_next;
+
+  assign skip = skip_run & (kind == KIND_COUNT) & (level != 3'd0) & ~|word[COUNT_HI:COUNT_LO];
+  assign skip_next = word[SKIP_NEXT_HI:SKIP_NEXT_LO];
+
+  always_comb begin
+    for (int i = 0; i < LEVELS; i++) begin
+      outer[i] = i[2:0] < level;
+    end
+  end
+
+  assign skip_close = word[SKIP_CLOSE_HI:SKIP_CLOSE_LO] & outer;
+
+  // exit decision, for the word's own close mask and for the skip's
   logic [LEVELS-1:0] alive;
+  logic [LEVELS-1:0] word_survivor;
+  logic [LEVELS-1:0] skip_alive;
+  logic [LEVELS-1:0] skip_survivor;
   logic [LEVELS-1:0] survivor;
   logic              survivor_any;
+  logic              exit_close;
+  logic [7:0]        exit_next;
 
   assign alive = close & ~count_one;
-  assign survivor_any = |alive;
+  assign skip_alive = skip_close & ~count_one;
 
   always_comb begin
     for (int j = 0; j < LEVELS; j++) begin
-      survivor[j] = alive[j];
+      word_survivor[j] = alive[j];
+      skip_survivor[j] = skip_alive[j];
       for (int k = j + 1; k < LEVELS; k++) begin
-        survivor[j] = survivor[j] & ~alive[k];
+        word_survivor[j] = word_survivor[j] & ~alive[k];
+        skip_survivor[j] = skip_survivor[j] & ~skip_alive[k];
       end
     end
   end
 
+  assign survivor = skip ? skip_survivor : word_survivor;
+  assign survivor_any = skip ? |skip_alive : |alive;
+  assign exit_close = skip ? skip_close[0] : close[0];
+  assign exit_next = skip ? skip_next : next;
+
   // selection
   logic [7:0]        target_select;
   logic [ADDR_W-1:0] sum_select;
@@ -90,8 +130,8 @@
   end
 
   // next word goes to the cache address pins, word 0 when level 0 exits
-  assign loop_next = target_select | ({8{~survivor_any & ~close[0]}} & next);
-  assign loop_finish = close[0] & ~survivor_any;
+  assign loop_next = target_select | ({8{~survivor_any & ~exit_close}} & exit_next);
+  assign loop_finish = exit_close & ~survivor_any;
 
   // block address before the word's own updates
   logic [LEVELS-1:0] level_hit;
@@ -112,7 +152,7 @@
   logic [STRIDE_W-1:0] load_stride;
   logic [7:0]          load_target;
 
-  assign count_load = execute & (kind == KIND_COUNT);
+  assign count_load = execute & (kind == KIND_COUNT) & ~skip;
   assign stride_load = execute & (kind == KIND_STRIDE);
   assign load_count = word[COUNT_HI:COUNT_LO];
   assign load_one = ~|word[COUNT_HI:COUNT_LO+1];
