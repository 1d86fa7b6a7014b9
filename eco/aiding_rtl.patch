--- a/rtl/bte_acs_lane.sv
+++ b/rtl/bte_acs_lane.sv
@@ -17,8 +17,11 @@
 
   input  logic             acs_step,
   input  logic             swap,
+  input  logic             step_mask,
+  input  logic             step_sign,
 
   input  logic [15:0]      ref_metric,
+  input  logic [7:0]       search_valid,
   input  logic [1:0]       search_step,
   input  logic             offset_shift,
   input  logic             final_take,
@@ -220,9 +223,18 @@
   logic [7:0][15:0] metric_next;
   logic [7:0]       decision;
   logic [15:0]      third_double;
+  logic             mask_now;
+  logic             sign_now;
 
   assign third_double = {{5{third[9]}}, third, 1'b0};
 
+  // Aided step: a masked block j - 3 leaves one valid candidate, which its
+  // sign names, so the compare is bypassed.
+  always_ff @(posedge lane_clk) begin
+    mask_now <= step_mask;
+    sign_now <= step_sign;
+  end
+
   // New state y = {u, b1, b2} from x0 = {b1, b2, 0} and x1 = {b1, b2, 1}.
   // Both branches carry the sign (-1)^(u ^ b1), and their difference is
   // (-1)^u 2 R3, so the compare does not wait for the two sums.
@@ -257,7 +269,7 @@
       assign difference = path_metric[X0] - path_metric[X1] + third_double;
     end
 
-    assign decision[y]    = difference < 0;
+    assign decision[y]    = mask_now ? sign_now : difference < 0;
     assign metric_next[y] = decision[y] ? metric_1 : metric_0;
   end
 
@@ -298,30 +310,39 @@
   // Bin-best search
   // ===========================================================================
 
-  // States 0 to 7 in order, two compares a cycle over four cycles
+  // States 0 to 7 in order, two compares a cycle over four cycles. Invalid
+  // states are passed over, and the first valid state is taken as it comes.
   logic [15:0] search_metric;
   logic [2:0]  search_state;
+  logic        search_found;
   logic [15:0] start_metric;
   logic [2:0]  start_state;
+  logic        start_found;
   logic [2:0]  first_index;
   logic [2:0]  second_index;
   logic        first_take;
   logic        second_take;
   logic [15:0] middle_metric;
   logic [2:0]  middle_state;
+  logic        middle_found;
 
   assign start_metric  = (search_step == 2'd0) ? shadow[0] : search_metric;
   assign start_state   = (search_step == 2'd0) ? 3'd0 : search_state;
+  assign start_found   = (search_step == 2'd0) ? search_valid[0] : search_found;
   assign first_index   = {search_step, 1'b1};
   assign second_index  = (search_step == 2'd3) ? 3'd7 : {search_step + 2'd1, 1'b0};
-  assign first_take    = exceeds(shadow[first_index], start_metric);
+  assign first_take    = search_valid[first_index]
+                      && (!start_found || exceeds(shadow[first_index], start_metric));
   assign middle_metric = first_take ? shadow[first_index] : start_metric;
   assign middle_state  = first_take ? first_index : start_state;
-  assign second_take   = exceeds(shadow[second_index], middle_metric);
+  assign middle_found  = start_found || search_valid[first_index];
+  assign second_take   = search_valid[second_index]
+                      && (!middle_found || exceeds(shadow[second_index], middle_metric));
 
   always_ff @(posedge lane_clk) begin
     search_metric <= second_take ? shadow[second_index] : middle_metric;
     search_state  <= second_take ? second_index : middle_state;
+    search_found  <= middle_found || search_valid[second_index];
   end
 
   // ===========================================================================
Only in b/rtl: bte_acs_lane.sv.orig
--- a/rtl/bte_regs.sv
+++ b/rtl/bte_regs.sv
@@ -37,8 +37,17 @@
   output logic             smp_system,
   output logic [23:0]      smp_doppler,
   output logic [23:0]      smp_code,
+  output logic [7:0]       smp_sign,
+  output logic [7:0]       smp_mask,
+  output logic [7:0]       smp_update,
+  output logic             smp_mark,
+
+  input  logic             clear_valid,
+  input  logic [3:0]       clear_chan,
+  input  logic             clear_mark,
 
   input  logic [15:0][7:0] upd_count,
+  input  logic [15:0][7:0] late_count,
   input  logic             status_queue,
   input  logic             status_b_busy,
   input  logic             status_c1_busy,
@@ -49,13 +58,14 @@
   // Register map
   // ===========================================================================
 
-  localparam logic [7:0]  REVISION      = 8'd1;
+  localparam logic [7:0]  REVISION      = 8'd2;
   localparam logic [15:0] ID_MARK       = 16'hB7E5;
   localparam logic [1:0]  RESP_OKAY     = 2'b00;
   localparam logic [1:0]  RESP_SLVERR   = 2'b10;
   localparam logic [2:0]  REG_CTRL      = 3'd0;
   localparam logic [2:0]  REG_DOPPLER   = 3'd1;
   localparam logic [2:0]  REG_CODE      = 3'd2;
+  localparam logic [2:0]  REG_AID       = 3'd3;
   localparam logic [2:0]  REG_COUNT     = 3'd4;
 
   localparam logic [31:0] ID_VALUE = {ID_MARK, REVISION, 8'(LANES)};
@@ -110,7 +120,7 @@
       s_axi_wready  <= aw_start;
       if (aw_start) begin
         for (int c = 0; c < 16; c++) begin
-          write_group[c] <= aw_group & (aw_chan == c[3:0]) & (aw_reg <= REG_CODE);
+          write_group[c] <= aw_group & (aw_chan == c[3:0]) & (aw_reg <= REG_AID);
         end
         write_reg   <= aw_reg[1:0];
         write_error <= ~aw_group & ~aw_global;
@@ -132,6 +142,10 @@
   logic [15:0]       ctrl_system;
   logic [15:0][23:0] doppler;
   logic [15:0][23:0] code;
+  logic [15:0][7:0]  aid_sign;
+  logic [15:0][7:0]  aid_mask;
+  logic [15:0][7:0]  aid_update;
+  logic [15:0]       aid_mark;
   logic [15:0]       group_clk;
   logic [23:0]       load_data;
 
@@ -144,10 +158,16 @@
     logic        ctrl_load;
     logic [2:0]  doppler_load;
     logic [2:0]  code_load;
+    logic [2:0]  aid_load;
+    logic        aid_clear;
     logic        enable_bit;
     logic        system_bit;
     logic [23:0] doppler_value;
     logic [23:0] code_value;
+    logic [7:0]  sign_value;
+    logic [7:0]  mask_value;
+    logic [7:0]  update_value;
+    logic        mark_bit;
 
     assign group_write = write_fire & write_group[c];
     assign ctrl_load   = ~axi_rst_sync_n | (group_write & (write_reg == REG_CTRL[1:0]) & s_axi_wstrb[0]);
@@ -155,11 +175,16 @@
     for (genvar b = 0; b < 3; b++) begin : g_byte
       assign doppler_load[b] = ~axi_rst_sync_n | (group_write & (write_reg == REG_DOPPLER[1:0]) & s_axi_wstrb[b]);
       assign code_load[b]    = ~axi_rst_sync_n | (group_write & (write_reg == REG_CODE[1:0]) & s_axi_wstrb[b]);
+      assign aid_load[b]     = ~axi_rst_sync_n | (group_write & (write_reg == REG_AID[1:0]) & s_axi_wstrb[b]);
     end
 
+    // The core clears a mask that it sampled, unless the MASK byte has been
+    // written since, which the mark shows.
+    assign aid_clear = clear_valid & (clear_chan == c[3:0]) & (clear_mark == mark_bit);
+
     bte_clock_gate u_gate (
       .clk         (axi_clk),
-      .enable      (group_write | ~axi_rst_sync_n),
+      .enable      (group_write | ~axi_rst_sync_n | aid_clear),
       .test_enable (scan_en),
       .gated_clk   (group_clk[c])
     );
@@ -178,12 +203,28 @@
           code_value[8*b +: 8] <= load_data[8*b +: 8];
         end
       end
+      if (aid_load[0]) begin
+        sign_value <= load_data[7:0];
+      end
+      if (aid_load[1]) begin
+        mask_value <= load_data[15:8];
+        mark_bit   <= ~mark_bit & axi_rst_sync_n;
+      end else if (aid_clear) begin
+        mask_value <= 8'd0;
+      end
+      if (aid_load[2]) begin
+        update_value <= load_data[23:16];
+      end
     end
 
     assign ctrl_enable[c] = enable_bit;
     assign ctrl_system[c] = system_bit;
     assign doppler[c]     = doppler_value;
     assign code[c]        = code_value;
+    assign aid_sign[c]    = sign_value;
+    assign aid_mask[c]    = mask_value;
+    assign aid_update[c]  = update_value;
+    assign aid_mark[c]    = mark_bit;
   end
 
   assign chan_enable = ctrl_enable;
@@ -192,6 +233,10 @@
   assign smp_system  = ctrl_system[smp_chan];
   assign smp_doppler = doppler[smp_chan];
   assign smp_code    = code[smp_chan];
+  assign smp_sign    = aid_sign[smp_chan];
+  assign smp_mask    = aid_mask[smp_chan];
+  assign smp_update  = aid_update[smp_chan];
+  assign smp_mark    = aid_mark[smp_chan];
 
   // ===========================================================================
   // Read mux
@@ -223,7 +268,8 @@
         REG_CTRL:    read_value[1:0]  = {ctrl_system[ar_chan], ctrl_enable[ar_chan]};
         REG_DOPPLER: read_value[23:0] = doppler[ar_chan];
         REG_CODE:    read_value[23:0] = code[ar_chan];
-        REG_COUNT:   read_value[7:0]  = upd_count[ar_chan];
+        REG_AID:     read_value[23:0] = {aid_update[ar_chan], aid_mask[ar_chan], aid_sign[ar_chan]};
+        REG_COUNT:   read_value[15:0] = {late_count[ar_chan], upd_count[ar_chan]};
         default:     read_value       = 32'd0;
       endcase
     end else begin
--- a/rtl/bte_sched.sv
+++ b/rtl/bte_sched.sv
@@ -28,7 +28,15 @@
   input  logic              smp_system,
   input  logic [23:0]       smp_doppler,
   input  logic [23:0]       smp_code,
+  input  logic [7:0]        smp_sign,
+  input  logic [7:0]        smp_mask,
+  input  logic [7:0]        smp_update,
+  input  logic              smp_mark,
+  output logic              clear_valid,
+  output logic [3:0]        clear_chan,
+  output logic              clear_mark,
   output logic [15:0][7:0]  upd_count,
+  output logic [15:0][7:0]  late_count,
   output logic              status_queue,
   output logic              status_b_busy,
 
@@ -93,6 +101,15 @@
     exceeds = !difference[15] && (difference != 16'd0);
   endfunction
 
+  // States whose three bits are all admitted, the newest block in bit 2
+  function automatic logic [7:0] admitted(input logic [2:0] mask, input logic [2:0] sign);
+    for (int y = 0; y < 8; y++) begin
+      admitted[y] = (!mask[2] || y[2] == sign[2])
+                 && (!mask[1] || y[1] == sign[1])
+                 && (!mask[0] || y[0] == sign[0]);
+    end
+  endfunction
+
   // ===========================================================================
   // Update start
   // ===========================================================================
@@ -187,6 +204,92 @@
   end
 
   // ===========================================================================
+  // Aiding sample
+  // ===========================================================================
+
+  // A pending mask aids the update that it names and is cleared. One that
+  // names any of the 128 numbers before this update has missed its update, so
+  // it is cleared and counted.
+  logic [7:0]       aid_distance;
+  logic             aid_pending;
+  logic             aid_apply;
+  logic             aid_late;
+  logic [7:0]       late_now;
+  logic [7:0]       mask_used;
+  logic             clear_again;
+  logic [15:0][2:0] carry_mask;
+  logic [15:0][2:0] carry_sign;
+  logic [2:0]       older_mask;
+  logic [2:0]       older_sign;
+  logic [7:0]       run_mask;
+  logic [7:0]       run_sign;
+  logic [7:0]       start_valid;
+  logic [7:0]       end_valid;
+
+  assign aid_distance = smp_update - count_now;
+  assign aid_pending  = smp_mask != 8'd0;
+  assign aid_apply    = aid_pending && aid_distance == 8'd0;
+  assign aid_late     = aid_pending && aid_distance[7];
+  assign late_now     = late_count[upd_chan] + 8'd1;
+  assign mask_used    = aid_apply ? smp_mask : 8'd0;
+  assign older_mask   = upd_first ? 3'd0 : carry_mask[upd_chan];
+  assign older_sign   = carry_sign[upd_chan];
+
+  // The register file reads the late counts on its own clock, so they reset
+  // through D. They share the clock of the update counts.
+  always_ff @(posedge count_clk) begin
+    for (int c = 0; c < 16; c++) begin
+      if (!rst_sync_n) begin
+        late_count[c] <= 8'd0;
+      end else if (upd_pop && upd_chan == 4'(c) && aid_late) begin
+        late_count[c] <= late_now;
+      end
+    end
+  end
+
+  // Blocks 5 to 7 stay in force for the first three steps of the channel's
+  // next update.
+  always_ff @(posedge sample_clk) begin
+    if (upd_pop) begin
+      carry_mask[upd_chan] <= mask_used[7:5];
+      carry_sign[upd_chan] <= smp_sign[7:5];
+    end
+  end
+
+  // Step j takes its decision from block j - 3, so run bit j holds block j - 3.
+  always_ff @(posedge sample_clk) begin
+    if (upd_pop) begin
+      run_mask    <= {mask_used[4:0], older_mask};
+      run_sign    <= {smp_sign[4:0], older_sign};
+      start_valid <= admitted(older_mask, older_sign);
+      end_valid   <= admitted(mask_used[7:5], smp_sign[7:5]);
+    end
+  end
+
+  // The register file reads the clear on its own clock, whose edge comes
+  // within two core cycles, so the request stands for two cycles and resets
+  // through D.
+  always_ff @(posedge clk) begin
+    if (!rst_sync_n) begin
+      clear_valid <= 1'b0;
+      clear_again <= 1'b0;
+    end else if (upd_pop) begin
+      clear_valid <= aid_apply || aid_late;
+      clear_again <= aid_apply || aid_late;
+    end else begin
+      clear_valid <= clear_again;
+      clear_again <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge sample_clk) begin
+    if (upd_pop) begin
+      clear_chan <= upd_chan;
+      clear_mark <= smp_mark;
+    end
+  end
+
+  // ===========================================================================
   // Stage L prompt reads
   // ===========================================================================
 
@@ -299,6 +402,21 @@
   assign issue_step  = 3'(issue_phase - 4'(BUBBLES));
   assign window      = 3'(5'(issue_step) + 5'd11 - 5'(prompt_count));
 
+  // The mask of a step leaves two cycles ahead of its ACS, and the lane
+  // registers it once more.
+  logic [2:0] mask_step;
+  logic       step_mask;
+  logic       step_sign;
+  logic [7:0] search_valid;
+
+  assign mask_step    = 3'(phase + 4'd2 - 4'(BUBBLES));
+  assign search_valid = (phase < 4'd4) ? end_valid : start_valid;
+
+  always_ff @(posedge clk) begin
+    step_mask <= run_mask[mask_step];
+    step_sign <= run_sign[mask_step];
+  end
+
   bte_lag u_lag (
     .clk         (clk),
     .scan_en     (scan_en),
@@ -372,7 +490,10 @@
       .factor_load  (factor_load),
       .acs_step     (acs_step),
       .swap         (swap),
+      .step_mask    (step_mask),
+      .step_sign    (step_sign),
       .ref_metric   (ref_metric),
+      .search_valid (search_valid),
       .search_step  (phase[1:0]),
       .offset_shift (phase == 4'd0),
       .final_take   (phase == 4'd4),
@@ -659,6 +780,10 @@
 
   assert property (@(posedge clk) disable iff (!rst_n)
     (win_wr_en & ~win_wr_allow) == 4'd0);
+
+  // The register file takes a clear request before the next update starts.
+  assert property (@(posedge clk) disable iff (!rst_n)
+    upd_pop |-> !clear_valid);
   // verilator lint_on SYNCASYNCNET
 
 endmodule
Only in b/rtl: bte_sched.sv.orig
--- a/rtl/siegenite_bte.sv
+++ b/rtl/siegenite_bte.sv
@@ -109,7 +109,15 @@
   logic              smp_system;
   logic [23:0]       smp_doppler;
   logic [23:0]       smp_code;
+  logic [7:0]        smp_sign;
+  logic [7:0]        smp_mask;
+  logic [7:0]        smp_update;
+  logic              smp_mark;
+  logic              clear_valid;
+  logic [3:0]        clear_chan;
+  logic              clear_mark;
   logic [15:0][7:0]  upd_count;
+  logic [15:0][7:0]  late_count;
   logic              status_queue;
   logic              status_b_busy;
   logic              status_c1_busy;
@@ -209,7 +217,15 @@
     .smp_system      (smp_system),
     .smp_doppler     (smp_doppler),
     .smp_code        (smp_code),
+    .smp_sign        (smp_sign),
+    .smp_mask        (smp_mask),
+    .smp_update      (smp_update),
+    .smp_mark        (smp_mark),
+    .clear_valid     (clear_valid),
+    .clear_chan      (clear_chan),
+    .clear_mark      (clear_mark),
     .upd_count       (upd_count),
+    .late_count      (late_count),
     .status_queue    (status_queue),
     .status_b_busy   (status_b_busy),
     .c1_valid        (c1_valid),
@@ -340,7 +356,15 @@
     .smp_system     (smp_system),
     .smp_doppler    (smp_doppler),
     .smp_code       (smp_code),
+    .smp_sign       (smp_sign),
+    .smp_mask       (smp_mask),
+    .smp_update     (smp_update),
+    .smp_mark       (smp_mark),
+    .clear_valid    (clear_valid),
+    .clear_chan     (clear_chan),
+    .clear_mark     (clear_mark),
     .upd_count      (upd_count),
+    .late_count     (late_count),
     .status_queue   (status_queue),
     .status_b_busy  (status_b_busy),
     .status_c1_busy (status_c1_busy),
Only in b/rtl: siegenite_bte.sv.orig
