--- a/tb/bte_tb.sv
+++ b/tb/bte_tb.sv
@@ -285,6 +285,14 @@
   int           arrivals = 0;
   int           dropped = 0;
 
+  // With +est_stall, est_ready also falls for runs of 1 to 400 cycles, each
+  // followed by 1 to 40 cycles of release, so that the pipeline and then the
+  // correlation link stall
+  bit          est_stall  = 1'b0;
+  bit          stall_low  = 1'b0;
+  int          stall_left = 0;
+  logic [31:0] rng_stall;
+
   task automatic show_word(input string label, input logic [127:0] word);
     $display("  %s %032h chan %0d system %0d delay_valid %0d count %0d bin %0d state %0d",
              label, word, word[3:0], word[4], word[5], word[15:8], word[20:16], word[23:21]);
@@ -379,6 +387,14 @@
       est_ready = (xorshift(rng_est) % 100) < 60;
     else
       est_ready = est_ready_level;
+    if (est_stall) begin
+      if (stall_left == 0) begin
+        stall_low  = !stall_low;
+        stall_left = 1 + int'(xorshift(rng_stall) % (stall_low ? 400 : 40));
+      end
+      stall_left = stall_left - 1;
+      est_ready  = est_ready && !stall_low;
+    end
     est_taken     = (est_valid === 1'b1) && est_ready;
     est_word      = est_data;
     est_hold      = (est_valid === 1'b1) && !est_ready && rst_n;
@@ -1227,6 +1243,184 @@
   endtask
 
   // ===========================================================================
+  // STATUS poll
+  // ===========================================================================
+
+  // With +status_poll the agent reads STATUS whenever it is free, 0 to 3 AXI
+  // cycles apart, because reads at a fixed phase missed a gap of one core
+  // cycle. Updates are counted from the ports, which holds only without
+  // malformed blocks, resets and disables, so each of these fails the run.
+  localparam int STATUS_RISE_EDGES = 3;
+  localparam int STATUS_FALL_EDGES = 2;
+
+  typedef struct {
+    logic [3:0] chan;
+    longint     beat_edge;
+    bit         first;
+  } queued_update;
+
+  bit           status_poll       = 1'b0;
+  logic [31:0]  rng_poll;
+  int           poll_idle         = 0;
+  queued_update queued [$];
+  int           poll_blocks  [16] = '{default: 0};
+  int           poll_beat    [16] = '{default: 0};
+  bit           poll_enabled [16] = '{default: 1'b0};
+  logic         poll_corr_ready;
+  logic         poll_est_valid;
+  logic [3:0]   poll_est_chan;
+  longint       estimate_edge     = 0;
+  longint       estimate_beat     = 0;
+  int           poll_reads        = 0;
+  int           checked_pending   = 0;
+  int           checked_idle      = 0;
+  int           poll_updates      = 0;
+  int           poll_estimates    = 0;
+  int           held_cycles       = 0;
+  int           stalled_cycles    = 0;
+
+  // Outputs are sampled at the falling edge, because a netlist's flops can
+  // change before the rising edge's process reads them
+  always @(negedge clk) begin
+    poll_corr_ready = corr_ready;
+    poll_est_valid  = est_valid;
+    poll_est_chan   = est_data[3:0];
+  end
+
+  // Edges are numbered as the cycle count reads after them
+  always @(posedge clk) begin
+    longint edge_now;
+    int     chan;
+    edge_now = cycle + 1;
+    if (status_poll && checks_on) begin
+      if (rst_n !== 1'b1 || axi_rst_n !== 1'b1)
+        fail("status poll: reset in a polled run");
+
+      // enables
+      for (int c = 0; c < 16; c++)
+        if (shadow_ctrl[c][0] != poll_enabled[c]) begin
+          foreach (queued[i])
+            if (queued[i].chan == 4'(c))
+              fail($sformatf("status poll: channel %0d enabled or disabled with updates queued",
+                             c));
+          poll_enabled[c] = shadow_ctrl[c][0];
+          poll_blocks[c]  = 0;
+          poll_beat[c]    = 0;
+        end
+
+      // blocks and halves
+      if (corr_valid === 1'b1 && poll_corr_ready === 1'b1) begin
+        chan = int'(corr_chan);
+        if (!poll_enabled[chan])
+          fail($sformatf("status poll: beat of disabled channel %0d", chan));
+        if ((corr_last === 1'b1) != (poll_beat[chan] == 3))
+          fail($sformatf("status poll: malformed block of channel %0d", chan));
+        poll_beat[chan] = (poll_beat[chan] + 1) % 4;
+        if (corr_last === 1'b1) begin
+          poll_blocks[chan] = poll_blocks[chan] + 1;
+          if (poll_blocks[chan] % 8 == 0) begin
+            queued.push_back('{chan: corr_chan, beat_edge: edge_now,
+                               first: poll_blocks[chan] == 8});
+            if (poll_blocks[chan] != 8)
+              poll_updates = poll_updates + 1;
+          end
+        end
+      end
+
+      // estimates, which also retire the first updates queued ahead
+      if (poll_est_valid === 1'b1 && est_ready === 1'b1) begin
+        while (queued.size() > 0 && queued[0].first)
+          void'(queued.pop_front());
+        if (queued.size() == 0)
+          fail($sformatf("status poll: estimate of channel %0d with no update queued",
+                         poll_est_chan));
+        if (queued[0].chan != poll_est_chan)
+          fail($sformatf("status poll: estimate of channel %0d, expected channel %0d",
+                         poll_est_chan, queued[0].chan));
+        estimate_edge  = edge_now;
+        estimate_beat  = queued[0].beat_edge;
+        poll_estimates = poll_estimates + 1;
+        void'(queued.pop_front());
+      end
+
+      if (poll_est_valid === 1'b1 && est_ready !== 1'b1)
+        held_cycles = held_cycles + 1;
+      if (corr_valid === 1'b1 && poll_corr_ready !== 1'b1)
+        stalled_cycles = stalled_cycles + 1;
+    end
+  end
+
+  // An update is pending from STATUS_RISE_EDGES after its beat up to the edge
+  // of its estimate. Gives the beat's edge of the oldest one, else -1.
+  function automatic longint pending_beat(input longint handshake);
+    if (estimate_edge == handshake && estimate_beat + STATUS_RISE_EDGES <= handshake)
+      return estimate_beat;
+    foreach (queued[i])
+      if (!queued[i].first && queued[i].beat_edge + STATUS_RISE_EDGES <= handshake)
+        return queued[i].beat_edge;
+    return -1;
+  endfunction
+
+  // The register file takes STATUS at the read address handshake, the AXI edge
+  // after the one at which arready is seen
+  task automatic poll_status();
+    logic [31:0] data;
+    longint      handshake;
+    longint      beat;
+    bit          idle;
+    int          waited = 0;
+    s_axi_araddr  = REG_STATUS;
+    s_axi_arprot  = 3'b000;
+    s_axi_arvalid = 1'b1;
+    s_axi_rready  = 1'b1;
+    while (s_axi_arready !== 1'b1)
+      axi_wait("read address", waited);
+    axi_tick();
+    handshake     = cycle;
+    beat          = pending_beat(handshake);
+    idle          = queued.size() == 0 && handshake >= estimate_edge + STATUS_FALL_EDGES;
+    s_axi_arvalid = 1'b0;
+    while (s_axi_rvalid !== 1'b1)
+      axi_wait("read data", waited);
+    data = s_axi_rdata;
+    if (s_axi_rresp !== RESP_OKAY || data[31:4] !== '0)
+      fail($sformatf("STATUS reads %08h response %0d", data, s_axi_rresp));
+    axi_tick();
+    s_axi_rready  = 1'b0;
+    axi_transfers = axi_transfers + 1;
+    poll_reads    = poll_reads + 1;
+
+    if (beat >= 0) begin
+      checked_pending = checked_pending + 1;
+      if (data[3:0] == 4'b0)
+        fail($sformatf("STATUS reads 0 at edge %0d, %0d edges after the beat of a pending update",
+                       handshake, handshake - beat));
+    end
+    if (idle) begin
+      checked_idle = checked_idle + 1;
+      if (data[3:0] != 4'b0)
+        fail($sformatf("STATUS reads %0h at edge %0d, %0d edges after the last estimate", data[3:0],
+                       handshake, handshake - estimate_edge));
+    end
+  endtask
+
+  task automatic poll_report();
+    string counts;
+    int    open = 0;
+    foreach (queued[i])
+      if (!queued[i].first)
+        open = open + 1;
+    counts = $sformatf("%0d reads, %0d while pending, %0d while idle, %0d updates, %0d estimates",
+                       poll_reads, checked_pending, checked_idle, poll_updates, poll_estimates);
+    $display("status poll: %s, %0d cycles estimate held, %0d cycles link stalled", counts,
+             held_cycles, stalled_cycles);
+    if (checked_pending == 0 || checked_idle == 0)
+      fail("status poll: no read checked while an update was pending, or while idle");
+    if (open != 0 || poll_updates != poll_estimates)
+      fail($sformatf("status poll: %0d updates and %0d estimates", poll_updates, poll_estimates));
+  endtask
+
+  // ===========================================================================
   // Background register traffic of the random runs
   // ===========================================================================
 
@@ -1342,6 +1536,13 @@
         requests_completed = requests_completed + 1;
       end else if (random_axi && (xorshift(rng_axi) % 100) < 35) begin
         random_access();
+      end else if (status_poll) begin
+        if (poll_idle > 0) begin
+          poll_idle = poll_idle - 1;
+        end else begin
+          poll_status();
+          poll_idle = int'(xorshift(rng_poll) % 4);
+        end
       end
     end
   end
@@ -1541,6 +1742,10 @@
     rng_est       = 32'h8765_4321 ^ (seed * 32'h85EB_CA6B);
     rng_axi       = 32'h0F1E_2D3C ^ (seed * 32'hC2B2_AE35);
     rng_pt        = 32'h5A5A_A5A5 ^ (seed * 32'h27D4_EB2F);
+    rng_poll      = 32'h3C3C_C3C3 ^ (seed * 32'h1656_67B1);
+    rng_stall     = 32'hC3A5_5A3C ^ (seed * 32'h61C8_8647);
+    status_poll   = $test$plusargs("status_poll");
+    est_stall     = $test$plusargs("est_stall");
     random_axi    = 1'b0;
     checks_on     = 1'b0;
     last_progress = 0;
@@ -1595,6 +1800,8 @@
     request(REQ_IDENTIFY, '0, '0, '0, 1'b1, result);
     run_stream();
     final_checks();
+    if (status_poll)
+      poll_report();
     $display("BENCH PASS");
     $finish;
   end
