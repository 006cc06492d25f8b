--- a/rtl/ssw_fit.sv
+++ b/rtl/ssw_fit.sv
@@ -78,6 +78,7 @@
     logic signed [27:0] sum_it;
     logic signed [17:0] sum_a;
     logic signed [22:0] sum_ia;
+    logic signed [22:0] sum_ia_current;
 
     logic [5:0]         last_index;
     logic signed [6:0]  minus_last;
@@ -550,7 +551,10 @@
         assign amplitude_rows[bit_index] = crossing_index[bit_index] ? 23'(crossing_amplitude) << bit_index : '0;
     end
 
-    assign amplitude_rows[6] = sum_ia;
+    // A crossing that closes in the cycle of burst_start belongs to the new
+    // burst, whose sums that edge clears: it starts from a Sia of zero.
+    assign sum_ia_current = burst_start ? '0 : sum_ia;
+    assign amplitude_rows[6] = sum_ia_current;
 
     ssw_compressor #(
         .WIDTH(23),
@@ -573,7 +577,7 @@
         if (!rst_n) begin
             weighted_amplitude_total <= '0;
         end else if (crossing_done) begin
-            weighted_amplitude_total <= crossing_accept ? amplitude_sum : sum_ia;
+            weighted_amplitude_total <= crossing_accept ? amplitude_sum : sum_ia_current;
         end
     end
 
