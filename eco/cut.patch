--- a/rtl/loop_stack.sv
+++ b/rtl/loop_stack.sv
@@ -66,7 +66,7 @@
   logic [LEVELS-1:0] skip_close;
   logic [7:0]        skip_next;
 
-  assign skip = skip_run & (kind == KIND_COUNT) & (level != 3'd0) & ~|word[COUNT_HI:COUNT_LO];
+  assign skip = 1'b0;
   assign skip_next = word[SKIP_NEXT_HI:SKIP_NEXT_LO];
 
   always_comb begin
--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -100,7 +100,7 @@
       REG_CONFIG: register_value = 32'(NUM_ENGINES);
       REG_CONTROL: begin
         register_value[CONTROL_ENABLE] = enable;
-        register_value[CONTROL_SKIP_ZERO] = skip_zero;
+        register_value[CONTROL_SKIP_ZERO] = 1'b0;
       end
       REG_STATUS: register_value = status;
       REG_DESC_LEVEL: register_value = 32'(desc_level);
