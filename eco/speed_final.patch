--- a/rtl/bte_acs_lane.sv
+++ b/rtl/bte_acs_lane.sv
@@ -88,6 +88,35 @@
     exceeds = !difference[15] && (difference != 16'd0);
   endfunction
 
+  // Sign of a + b + c + carry_in[0] + carry_in[1], modulo 2^16. A carry-save
+  // layer feeds a parallel-prefix carry into the top bit, so the compare
+  // takes four prefix levels where a ripple carry takes fifteen.
+  function automatic logic sum_negative(input logic [15:0] a, input logic [15:0] b,
+                                        input logic [15:0] c, input logic [1:0] carry_in);
+    logic [15:0] sum_bits;
+    logic [15:0] carry_bits;
+    logic [15:0] generate_bits;
+    logic [15:0] propagate_bits;
+    logic        top;
+
+    sum_bits       = a ^ b ^ c;
+    carry_bits     = {(a[14:0] & b[14:0]) | (a[14:0] & c[14:0]) | (b[14:0] & c[14:0]), carry_in[0]};
+    generate_bits  = sum_bits & carry_bits;
+    propagate_bits = sum_bits ^ carry_bits;
+    top            = propagate_bits[15];
+
+    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in[1]);
+    for (int span = 1; span < 16; span = 2 * span) begin
+      for (int position = 15; position >= span; position--) begin
+        generate_bits[position]  = generate_bits[position]
+                                 | (propagate_bits[position] & generate_bits[position - span]);
+        propagate_bits[position] = propagate_bits[position] & propagate_bits[position - span];
+      end
+    end
+
+    sum_negative = top ^ generate_bits[14];
+  endfunction
+
   // ===========================================================================
   // Lane clock
   // ===========================================================================
@@ -250,7 +279,7 @@
     logic        [15:0] branch_1;
     logic        [15:0] metric_0;
     logic        [15:0] metric_1;
-    logic signed [15:0] difference;
+    logic               negative;
 
     assign branch_0 = {{4{branch[2 * PAIR + B1][11]}}, branch[2 * PAIR + B1]};
     assign branch_1 = {{4{branch[2 * PAIR + 1 - B1][11]}}, branch[2 * PAIR + 1 - B1]};
@@ -263,14 +292,18 @@
       assign metric_1 = path_metric[X1] + branch_1;
     end
 
+    // The difference is path_metric[X0] + ~path_metric[X1] + 1, plus or minus
+    // third_double, whose negation is its complement plus 1
     if (NEW) begin : g_down
-      assign difference = path_metric[X0] - path_metric[X1] - third_double;
+      assign negative = sum_negative(path_metric[X0], ~path_metric[X1], ~third_double, 2'b11);
     end else begin : g_up
-      assign difference = path_metric[X0] - path_metric[X1] + third_double;
+      assign negative = sum_negative(path_metric[X0], ~path_metric[X1], third_double, 2'b01);
     end
 
-    assign decision[y]    = mask_now ? sign_now : difference < 0;
-    assign metric_next[y] = decision[y] ? metric_1 : metric_0;
+    // Both sums are complete before the select, which synthesis would
+    // otherwise share as one adder behind a multiplexer
+    assign decision[y]    = mask_now ? sign_now : negative;
+    assign metric_next[y] = ({16{!decision[y]}} & metric_0) | ({16{decision[y]}} & metric_1);
   end
 
   // Without bubbles the lanes step on every cycle of the update, and a step
