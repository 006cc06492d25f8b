--- a/rtl/ssw_loops.sv
+++ b/rtl/ssw_loops.sv
@@ -427,12 +427,12 @@
         if (!rst_n) begin
             integrator_time <= '0;
             integrator_position <= '0;
-        end else if (clear) begin
-            integrator_time <= '0;
-            integrator_position <= '0;
         end else if (valid_product) begin
             integrator_time <= next_integrator_time;
             integrator_position <= next_integrator_position;
+        end else if (clear) begin
+            integrator_time <= '0;
+            integrator_position <= '0;
         end
     end
 
@@ -441,7 +441,7 @@
             correction_valid <= 1'b0;
             correction_data <= '0;
         end else begin
-            correction_valid <= valid_product && !clear;
+            correction_valid <= valid_product;
             correction_data <= {output_position, output_time};
         end
     end
