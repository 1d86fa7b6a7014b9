--- a/rtl/bte_sched.sv
+++ b/rtl/bte_sched.sv
@@ -183,7 +183,9 @@
       status_b_busy <= 1'b0;
     end else begin
       status_queue  <= queue_live;
-      status_b_busy <= busy;
+      // Stage B's bit also covers an update that waits for C1, so that
+      // STATUS never reads 0 in the cycle of the hand-off
+      status_b_busy <= busy || c1_valid;
     end
   end
 
