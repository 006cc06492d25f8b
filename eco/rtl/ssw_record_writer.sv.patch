--- a/rtl/ssw_record_writer.sv
+++ b/rtl/ssw_record_writer.sv
@@ -39,6 +39,8 @@
     logic [15:0] position_word;
     logic [15:0] amplitude_word;
 
+    // The clear_bank term changes no state. It stays so that the enable of
+    // the laid-out clock gate is unchanged.
     assign gate_enable = record_start || request || (clear_bank && active_bank);
 
     ssw_clock_gate u_gate (
@@ -91,14 +93,14 @@
     end
 
     // Bank swap and status
+    // The active bank is kept when enable is cleared, so that a new run goes
+    // on filling it and never writes the completed bank.
     always_ff @(posedge gated_clk or negedge rst_n) begin
         if (!rst_n) begin
             active_bank <= 1'b0;
             completed_bank <= 1'b0;
             any_completed <= 1'b0;
             revolutions <= '0;
-        end else if (clear_bank) begin
-            active_bank <= 1'b0;
         end else if (request && request_last) begin
             active_bank <= !request_bank;
             completed_bank <= request_bank;
