--- a/tb/bte_tb.sv
+++ b/tb/bte_tb.sv
@@ -86,12 +86,14 @@
   localparam logic [7:0] OP_WAIT_STATUS = 8'h0E;
   localparam logic [7:0] OP_READ_EXACT  = 8'h0F;
   localparam logic [7:0] OP_TEST_MODE   = 8'h10;
+  localparam logic [7:0] OP_RESET_WRITE = 8'h11;
   localparam logic [7:0] OP_END         = 8'hFF;
   localparam logic [7:0] OP_MISSING     = 8'hEE;
 
   localparam logic [3:0] DROP_TAIL      = 4'h1;
   localparam logic [3:0] DROP_CHAN      = 4'h2;
   localparam logic [3:0] EXPECT_LAST    = 4'hF;
+  localparam int         POSTED_BIT     = 56;
 
   localparam int STREAM_DEPTH   = 8192;
   localparam int EXPECT_DEPTH   = 256;
@@ -107,6 +109,7 @@
 
   localparam logic [11:0] REG_ID     = 12'h000;
   localparam logic [11:0] REG_STATUS = 12'h004;
+  localparam logic [23:0] ID_HIGH    = 24'hB7E502;
   localparam logic [1:0]  RESP_OKAY   = 2'b00;
   localparam logic [1:0]  RESP_SLVERR = 2'b10;
 
@@ -318,6 +321,7 @@
   int           count_low [16];
   int           count_total [16];
   bit [15:0]    total_known;
+  logic [7:0]   late_total [16];
   bit           est_ready_level = 1'b1;
   logic         est_taken = 1'b0;
   logic [127:0] est_word;
@@ -792,6 +796,7 @@
   logic [1:0]  shadow_ctrl    [16];
   logic [23:0] shadow_doppler [16];
   logic [23:0] shadow_code    [16];
+  logic [23:0] shadow_aid     [16];
   logic [7:0]  lanes = '0;
 
   task automatic shadow_reset();
@@ -799,6 +804,7 @@
       shadow_ctrl[c]    = '0;
       shadow_doppler[c] = '0;
       shadow_code[c]    = '0;
+      shadow_aid[c]     = '0;
     end
   endtask
 
@@ -821,6 +827,7 @@
       5'h00: if (strb[0]) shadow_ctrl[chan] = data[1:0];
       5'h04: shadow_doppler[chan] = merge24(shadow_doppler[chan], data, strb);
       5'h08: shadow_code[chan] = merge24(shadow_code[chan], data, strb);
+      5'h0C: shadow_aid[chan] = merge24(shadow_aid[chan], data, strb);
       default: ;
     endcase
   endtask
@@ -844,7 +851,7 @@
     if (resp !== RESP_OKAY)
       fail($sformatf("read of %03h answers %0d", addr, resp));
     if (addr == REG_ID) begin
-      if (data[31:8] !== 24'hB7E501 || data[7:0] !== lanes)
+      if (data[31:8] !== ID_HIGH || data[7:0] !== lanes)
         fail($sformatf("ID reads %08h", data));
       return;
     end
@@ -858,6 +865,7 @@
       5'h00: expected = {30'b0, shadow_ctrl[chan]};
       5'h04: expected = {8'b0, shadow_doppler[chan]};
       5'h08: expected = {8'b0, shadow_code[chan]};
+      5'h0C: expected = {8'b0, shadow_aid[chan]};
       5'h10: begin
         if (data[31:8] !== '0 || $isunknown(data))
           fail($sformatf("COUNT %0d reads %08h", chan, data));
@@ -1033,19 +1041,21 @@
       reg_write(reg_group(c, 0), 32'hFFFF_FFFE, 4'hF);
       reg_write(reg_group(c, 4), pattern, 4'hF);
       reg_write(reg_group(c, 8), ~pattern, 4'hF);
+      reg_write(reg_group(c, 12), {pattern[15:0], pattern[31:16]}, 4'hF);
     end
     for (int c = 0; c < 16; c++)
-      for (int offset = 0; offset < 12; offset += 4)
+      for (int offset = 0; offset < 16; offset += 4)
         reg_read(reg_group(c, offset));
 
     // every channel register, one byte strobe at a time
     for (int c = 0; c < 16; c++) begin
-      for (int offset = 0; offset < 12; offset += 4)
+      for (int offset = 0; offset < 16; offset += 4)
         for (int b = 0; b < 4; b++) begin
           case (offset)
             0:       pattern = ~{30'b0, shadow_ctrl[c][1], 1'b1};
             4:       pattern = ~{8'b0, shadow_doppler[c]};
-            default: pattern = ~{8'b0, shadow_code[c]};
+            8:       pattern = ~{8'b0, shadow_code[c]};
+            default: pattern = ~{8'b0, shadow_aid[c]};
           endcase
           reg_write(reg_group(c, offset), pattern, 4'b0001 << b);
           reg_read(reg_group(c, offset));
@@ -1088,7 +1098,7 @@
       reg_read(unmapped_list[i]);
     end
     for (int c = 0; c < 16; c += 3)
-      for (int offset = 0; offset < 12; offset += 4)
+      for (int offset = 0; offset < 16; offset += 4)
         reg_read(reg_group(c, offset));
 
     // read-only registers ignore writes
@@ -1145,9 +1155,12 @@
     read_late_response(reg_group(12, 4), reg_group(12, 8));
     read_late_response(12'h400, REG_ID);
 
-    // every channel back to disabled
-    for (int c = 0; c < 16; c++)
+    // every channel back to disabled and without aiding
+    for (int c = 0; c < 16; c++) begin
       reg_write(reg_group(c, 0), 32'h0, 4'hF);
+      reg_write(reg_group(c, 12), 32'h0, 4'hF);
+      reg_read(reg_group(c, 12));
+    end
     reg_expect(REG_STATUS, 32'h0);
   endtask
 
@@ -1158,6 +1171,12 @@
   bit core_reset_asserted = 1'b0;
   bit axi_reset_asserted  = 1'b0;
 
+  // A write that the case arms goes out in the first AXI cycle after the next
+  // reset ends
+  bit          reset_write_armed = 1'b0;
+  logic [11:0] reset_write_addr;
+  logic [31:0] reset_write_data;
+
   task automatic core_reset_sequence(input int cycles, input logic [3:0] epoch);
     logic [31:0] rdata;
     logic [1:0]  rresp;
@@ -1180,6 +1199,10 @@
     axi_tick();
     if (corr_valid !== 1'b1)
       fail("no beat offered when the core reset ends");
+    if (reset_write_armed) begin
+      reg_write(reset_write_addr, reset_write_data, 4'hF);
+      reset_write_armed = 1'b0;
+    end
     axi_read(reg_group(0, 16), rdata, rresp);
     if (rresp !== RESP_OKAY || rdata !== 32'h0)
       fail($sformatf("COUNT 0 reads %08h after the core reset", rdata));
@@ -1201,8 +1224,17 @@
     #(half_ns / 2.0);
     axi_rst_n = 1'b1;
 
-    // AW, W and AR offered in the first cycle after the release
+    // AW, W and AR offered in the first cycle after the release; an armed
+    // write reads its own register, which holds its default until then
     axi_tick();
+    if (reset_write_armed) begin
+      axi_write_read(reset_write_addr, reset_write_data, reset_write_addr, 1'b0, bresp, rdata,
+                     rresp, same_edge);
+      check_write(reset_write_addr, bresp);
+      check_read(reset_write_addr, rdata, rresp);
+      shadow_write(reset_write_addr, reset_write_data, 4'hF);
+      reset_write_armed = 1'b0;
+    end
     axi_write_read(reg_group(9, 4), 32'h0012_3456, reg_group(0, 0), 1'b0, bresp, rdata, rresp,
                    same_edge);
     check_write(reg_group(9, 4), bresp);
@@ -1286,7 +1318,7 @@
       3:       reg_read(12'h300 + {r[19:12], 2'b00});
       4:       reg_read(r[5] ? REG_ID : REG_STATUS);
       5: begin
-        addr = reg_group(chan, r[16] ? 12 : 20 + 4 * int'(r[13:12] % 3));
+        addr = reg_group(chan, 20 + 4 * int'(r[13:12] % 3));
         reg_write(addr, value, r[23:20]);
       end
       6: begin
@@ -1343,8 +1375,10 @@
       REQ_SYNC: begin
         chan = int'(addr[3:0]);
         axi_read(reg_group(chan, 16), request_result[slot], resp);
-        if (resp !== RESP_OKAY || request_result[slot][31:8] !== '0)
-          fail($sformatf("COUNT %0d reads %08h", chan, request_result[slot]));
+        if (resp !== RESP_OKAY || request_result[slot][31:16] !== '0
+            || request_result[slot][15:8] !== data[15:8])
+          fail($sformatf("COUNT %0d reads %08h, expected LATE %0d", chan, request_result[slot],
+                         data[15:8]));
         count_offset[chan] = request_result[slot][7:0] - data[7:0];
         if (count_offset[chan] != 0)
           $display("channel %0d: %0d update(s) not started before the disable",
@@ -1365,7 +1399,7 @@
       end
       REQ_IDENTIFY: begin
         axi_read(REG_ID, data, resp);
-        if (resp !== RESP_OKAY || data[31:8] !== 24'hB7E501 || data[7:0] < 3 || data[7:0] > 6)
+        if (resp !== RESP_OKAY || data[31:8] !== ID_HIGH || data[7:0] < 3 || data[7:0] > 6)
           fail($sformatf("ID reads %08h", data));
         lanes = data[7:0];
       end
@@ -1463,7 +1497,13 @@
           send_beat(entry[67:64], entry[68], entry[63:0]);
         end
         OP_IDLE: repeat (int'(entry[31:0])) core_tick();
-        OP_WRITE: request(REQ_WRITE, entry[43:32], entry[31:0], entry[51:48], 1'b1, result);
+        OP_WRITE: request(REQ_WRITE, entry[43:32], entry[31:0], entry[51:48], !entry[POSTED_BIT],
+                          result);
+        OP_RESET_WRITE: begin
+          reset_write_armed = 1'b1;
+          reset_write_addr  = entry[43:32];
+          reset_write_data  = entry[31:0];
+        end
         OP_READ: request(REQ_READ, entry[43:32], '0, '0, 1'b1, result);
         OP_READ_EXACT: request(REQ_READ_EXACT, entry[43:32], entry[31:0], '0, 1'b1, result);
         OP_DRAIN: begin
@@ -1494,6 +1534,7 @@
         OP_MEASURE: request(REQ_MEASURE, '0, '0, '0, 1'b0, result);
         OP_TOTAL: begin
           count_total[entry[67:64]] = int'(entry[15:0]);
+          late_total[entry[67:64]]  = entry[23:16];
           total_known[entry[67:64]] = 1'b1;
         end
         OP_REGMAP: request(REQ_REGMAP, '0, '0, '0, 1'b1, result);
@@ -1541,7 +1582,8 @@
     for (int c = 0; c < 16; c++)
       if (total_known[c]) begin
         final_count = 8'(count_total[c]) + count_offset[c];
-        request(REQ_READ_EXACT, reg_group(c, 16), {24'b0, final_count}, '0, 1'b1, result);
+        request(REQ_READ_EXACT, reg_group(c, 16), {16'b0, late_total[c], final_count}, '0, 1'b1,
+                result);
       end
 
     if (workload_mode) begin
@@ -1577,7 +1619,7 @@
     if (!$value$plusargs("period_ns=%f", period_ns))
       period_ns = 6.982;
     random_mode   = test_name == "random";
-    workload_mode = test_name == "workload";
+    workload_mode = test_name == "workload" || test_name == "aid_workload";
     case_name     = random_mode ? $sformatf("random%0d", seed) : test_name;
     rng_corr      = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
     rng_est       = 32'h8765_4321 ^ (seed * 32'h85EB_CA6B);
@@ -1596,6 +1638,7 @@
       count_offset[c] = '0;
       count_low[c]    = 0;
       count_total[c]  = 0;
+      late_total[c]   = '0;
     end
 
     // case files
