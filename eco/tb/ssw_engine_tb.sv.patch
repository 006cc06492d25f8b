--- a/tb/ssw_engine_tb.sv
+++ b/tb/ssw_engine_tb.sv
@@ -99,6 +99,7 @@
     string test_name;
     string case_name;
     string case_root;
+    string case_roots [$];
     real   core_period_ns;
     real   apb_period_ns;
     real   apb_phase_ns;
@@ -235,6 +236,15 @@
             test_name = "workload";
         if (!$value$plusargs("cases=%s", case_root))
             case_root = "tests/cases";
+
+        // Several case roots, separated by commas
+        for (int from = 0, i = 0; i <= case_root.len(); i++)
+            if (i == case_root.len() || case_root[i] == ",") begin
+                case_roots.push_back(case_root.substr(from, i - 1));
+                from = i + 1;
+            end
+        case_root = case_roots[0];
+
         if (!$value$plusargs("period_ns=%f", core_period_ns))
             core_period_ns = 13.333;
         core_reset_ns = 4.0 * ((core_period_ns > apb_period_ns) ? core_period_ns : apb_period_ns);
@@ -620,6 +630,7 @@
         int valid_count;
         case_name = name;
         folder = {case_root, "/", name, "/"};
+        $display("case %s/%s", case_root, name);
         for (int i = 0; i < 8; i++)
             meta[i] = 32'h0;
         $readmemh({folder, "meta.hex"}, meta);
@@ -1326,9 +1337,13 @@
     endtask
 
     // Missed marks, then a second setup, which starts again in bank 0 with clear integrators
+    // The two cases are run from each root in turn.
     task automatic test_missed();
-        test_case("missed", ACTIVITY_READOUT);
-        test_case("peaks", ACTIVITY_NONE);
+        foreach (case_roots[r]) begin
+            case_root = case_roots[r];
+            test_case("missed", ACTIVITY_READOUT);
+            test_case("peaks", ACTIVITY_NONE);
+        end
     endtask
 
     // Back-pressure: sv_ready low over groups of corrections
