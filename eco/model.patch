--- a/model/dtpack_model.sv
+++ b/model/dtpack_model.sv
@@ -187,17 +187,18 @@
         new_address_known = address_known;
         new_stride_known = stride_known;
 
-        // the ECO's skip turns a zero count load into the loop's closing word
-        skipped = skip_zero && kind == KIND_COUNT && w[COUNT_HI:COUNT_LO] == 0;
+        // the ECO's skip turns a zero count load above level 0 into the loop's
+        // closing word, in which only the levels outside the skipped one decide
+        skipped = skip_zero && kind == KIND_COUNT && level != 0 && w[COUNT_HI:COUNT_LO] == 0;
         if (skipped) begin
-          close = w[SKIP_CLOSE_HI:SKIP_CLOSE_LO];
+          close = w[SKIP_CLOSE_HI:SKIP_CLOSE_LO] & 8'((1 << level) - 1);
           next = int'(w[SKIP_NEXT_HI:SKIP_NEXT_LO]);
         end
 
         // exit decision
         survivor = -1;
         for (int i = LEVELS - 1; i >= 0; i--) begin
-          if (close[i] && !(skipped && i == level)) begin
+          if (close[i]) begin
             if (!count_known[i]) begin
               p.error = $sformatf("word %0d closes level %0d before its count is loaded", pc, i);
               return p;
@@ -313,6 +314,7 @@
   class RegisterFile;
     int engines;
     bit enable;
+    bit skip_zero;
     word_t store[STORE_WORDS];
     bit store_known[STORE_WORDS];
     logic [31:0] held_low;
@@ -321,6 +323,7 @@
     function new(int engines = 6);
       this.engines = engines;
       enable = 0;
+      skip_zero = 0;
       held_known = 0;
       foreach (store_known[i]) store_known[i] = 0;
     endfunction
@@ -328,6 +331,7 @@
     // the store keeps its contents across rst_n, which clears the held low half
     function void core_reset();
       enable = 0;
+      skip_zero = 0;
       held_low = '0;
       held_known = 1;
     endfunction
@@ -343,7 +347,10 @@
 
     function logic [1:0] write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe);
       if (address == REG_CONTROL) begin
-        if (strobe[0]) enable = data[CONTROL_ENABLE];
+        if (strobe[0]) begin
+          enable = data[CONTROL_ENABLE];
+          skip_zero = data[CONTROL_SKIP_ZERO];
+        end
         return RESP_OKAY;
       end
       if (is_store(address)) begin
@@ -368,7 +375,7 @@
       case (address)
         REG_ID: data = ID_VALUE;
         REG_CONFIG: data = 32'(engines);
-        REG_CONTROL: data = {31'b0, enable};
+        REG_CONTROL: data = {30'b0, skip_zero, enable};
         REG_STATUS, REG_DESC_LEVEL, REG_CPL_LEVEL, REG_DONE_COUNT: mask = '0;
         default: begin
           if (is_store(address)) begin
@@ -857,6 +864,7 @@
     bit response_known;
     bit idle;
     bit enable;
+    bit skip_zero;
     bit [31:0] low_half;
 
     function void clock(bit rst, bit request_toggle, bit request_write, bit [15:0] request_address,
@@ -882,7 +890,10 @@
           value = 32'(engines);
           answer_known = engines != 0;
         end
-        REG_CONTROL: value[CONTROL_ENABLE] = enable;
+        REG_CONTROL: begin
+          value[CONTROL_ENABLE] = enable;
+          value[CONTROL_SKIP_ZERO] = skip_zero;
+        end
         REG_STATUS: value = {14'b0, cpl_level == 0, desc_level == 0, 8'b0, busy};
         REG_DESC_LEVEL: value = 32'(desc_level);
         REG_CPL_LEVEL: value = 32'(cpl_level);
@@ -918,9 +929,13 @@
       end
       if (rst) begin
         enable = 0;
+        skip_zero = 0;
         low_half = '0;
       end else if (state == ACCESS_DECODE && !axil_reset && write) begin
-        if (address == REG_CONTROL && strobe[0]) enable = data[CONTROL_ENABLE];
+        if (address == REG_CONTROL && strobe[0]) begin
+          enable = data[CONTROL_ENABLE];
+          skip_zero = data[CONTROL_SKIP_ZERO];
+        end
         if (in_store && full_strobe && !high_half) low_half = data;
       end
       idle = !rst && state == ACCESS_IDLE && request_toggle == request_seen && !axil_reset && store_stage == 0;
@@ -1101,6 +1116,7 @@
     bit free_seen[8], busy_seen[8], free[8], tag_valid[8];
     bit [9:0] tag_address[8];
     bit [7:0] tag_last[8];
+    bit skip_staged[8];
     bit choosing, clear_before;
     bit [7:0] match_held, free_held;
     int previous;
@@ -1134,7 +1150,7 @@
     endfunction
 
     function void clock(bit rst, bit [127:0] head, bit clear_valid, bit [9:0] clear_word, bit slot_free[8],
-                        bit engine_busy[8], bit completion_accept);
+                        bit engine_busy[8], bit completion_accept, bit skip_zero);
       bit [9:0] prog_addr = head[DESC_PROG_ADDR_HI:DESC_PROG_ADDR_LO];
       bit [7:0] prog_last = head[DESC_PROG_LAST_HI:DESC_PROG_LAST_LO];
       if (start) begin
@@ -1156,6 +1172,7 @@
       for (int e = 0; e < engines; e++) begin
         bit [9:0] offset = clear_word - tag_address[e];
         bit cleared = clear_valid && offset[9:8] == 0 && offset[7:0] <= tag_last[e];
+        if (launch && target == e) skip_staged[e] = skip_zero;
         if (rst) begin
           free[e] = 1;
           tag_valid[e] = 0;
@@ -1384,6 +1401,7 @@
     // cache and loop
     word_t cache[256];
     bit running;
+    bit skip_run;
     word_t word;
     bit [7:0] word_address;
     bit [31:0] count[LEVELS], reload[LEVELS];
@@ -1465,7 +1483,7 @@
     endfunction
 
     function void clock(bit rst, bit disp_valid, dispatch_word_t disp, bit copy_valid, copy_word_t copy,
-                        bit req_credit, bit rsp_valid, response_t rsp, bit flit_grant);
+                        bit req_credit, bit rsp_valid, response_t rsp, bit flit_grant, bit skip_staged);
       bit disp_hit = disp_valid && disp.engine == index;
       bit copy_hit = copy_valid && copy.engine == index;
       bit rsp_hit = rsp_valid && rsp.tag == index;
@@ -1477,7 +1495,9 @@
       bit execute = running && !stop;
       bit [1:0] kind = word[KIND_HI:KIND_LO];
       int level = int'(word[LEVEL_HI:LEVEL_LO]);
-      bit [7:0] close = word[CLOSE_HI:CLOSE_LO];
+      bit skip = skip_run && kind == KIND_COUNT && level != 0 && word[COUNT_HI:COUNT_LO] == 0;
+      bit [7:0] close = skip ? word[SKIP_CLOSE_HI:SKIP_CLOSE_LO] & 8'((1 << level) - 1) : word[CLOSE_HI:CLOSE_LO];
+      bit [7:0] exit_next = skip ? word[SKIP_NEXT_HI:SKIP_NEXT_LO] : word[NEXT_HI:NEXT_LO];
       int survivor = -1;
       bit loop_finish, finish, start, copy_take, word_block;
       bit [7:0] loop_next;
@@ -1514,7 +1534,7 @@
 
       for (int i = LEVELS - 1; i >= 0 && survivor < 0; i--) if (close[i] && !count_one[i]) survivor = i;
       loop_finish = close[0] && survivor < 0;
-      loop_next = (survivor >= 0) ? target[survivor] : (close[0] ? 8'd0 : word[NEXT_HI:NEXT_LO]);
+      loop_next = (survivor >= 0) ? target[survivor] : (close[0] ? 8'd0 : exit_next);
       finish = execute && loop_finish;
       start = can_start && (!running || finish);
       copy_take = copy_hit && copy_req;
@@ -1833,7 +1853,7 @@
       moved = (survivor >= 0) ? address[survivor] + {{13{stride[survivor][34]}}, stride[survivor]} : '0;
       for (int i = LEVELS - 1; i >= 0; i--) begin
         bit enabled = (i == 0) ? (running || can_start) : (running && program_depth[i]);
-        bit count_write = execute && kind == KIND_COUNT && level == i;
+        bit count_write = execute && kind == KIND_COUNT && !skip && level == i;
         bit stride_write = execute && kind == KIND_STRIDE && level == i;
         bit loop_back = execute && survivor == i;
         bit reentry = execute && survivor >= 0 && i > survivor;
@@ -1845,6 +1865,7 @@
           reload[0] = staged_count;
           count_one[0] = staged_one;
           reload_one[0] = staged_one;
+          skip_run = skip_staged;
         end else if (count_write) begin
           count[i] = 32'(loaded);
           reload[i] = 32'(loaded);
@@ -2075,7 +2096,7 @@
 
       for (int e = 0; e < engines; e++)
         engine[e].clock(rst, dispatch_valid[e], dispatch_word[e], copy_valid[e], copy_word[e], credit_pulse[e],
-                        response_valid[e], response_word[e], grant_pulse[e]);
+                        response_valid[e], response_word[e], grant_pulse[e], dispatcher.skip_staged[e]);
       for (int e = 0; e < engines; e++) begin
         grant_pulse[e] = !rst && flits.grant[e];
         credit_pulse[e] = !rst && host.credit[e];
@@ -2129,7 +2150,8 @@
         flits.clock(rst, in.rst_n, flit_ready, arrive, arriving, in.m_axis_tready, completion_space);
         host.clock(rst, in.rst_n, req_valid, req_line, in.host_req_ready, in.host_rsp_valid, in.host_rsp_data,
                    in.host_rsp_tag);
-        dispatcher.clock(rst, head, clear_valid, clear_word, slot_free, engine_busy, completion_accept);
+        dispatcher.clock(rst, head, clear_valid, clear_word, slot_free, engine_busy, completion_accept,
+                         registers.skip_zero);
         descriptors.clock(rst, in.rst_n, in.desc_valid, in.desc_data, pop);
         store.clock(rst, store_valid, store_write, store_word, store_wdata, table_valid, table_engine, table_address,
                     table_last, copy_request);
