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
@@ -141,6 +142,8 @@
     int          watch_spiral [0:63];
     int          watch_count;
     int          sentinel_spiral;
+    int          first_bank;
+    logic [31:0] status_before;
 
     // Core domain state
     int  core_cycle;
@@ -150,6 +153,7 @@
     bit  stream_request;
     bit  streaming;
     int  stream_start;
+    real stream_start_time;
     bit  noise_samples;
     int  span_cycle_first;
     int  span_cycle_last;
@@ -192,6 +196,9 @@
         int          waits;
         int          low_cycles;
         real         done_time;
+        real         start_time;
+        int          start_cycle;
+        int          done_cycle;
     } apb_result_t;
 
     // Errors
@@ -235,6 +242,15 @@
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
@@ -271,6 +287,7 @@
         if (stream_request && !streaming) begin
             streaming = 1'b1;
             stream_start = core_cycle;
+            stream_start_time = $realtime;
         end
         drive_core_inputs();
     end
@@ -450,6 +467,9 @@
         result.waits = 0;
         result.low_cycles = 0;
         result.done_time = 0.0;
+        result.start_time = 0.0;
+        result.start_cycle = 0;
+        result.done_cycle = 0;
 
         @(posedge apb_pclk);
         if (!apb_presetn) begin
@@ -457,6 +477,8 @@
             return;
         end
         apb_psel <= 1'b1;
+        result.start_time = $realtime;
+        result.start_cycle = core_cycle;
         apb_penable <= 1'b0;
         apb_pwrite <= write;
         apb_paddr <= address;
@@ -494,6 +516,7 @@
         result.data = apb_prdata;
         result.error = apb_pslverr;
         result.done_time = $realtime;
+        result.done_cycle = core_cycle;
         apb_psel <= 1'b0;
         apb_penable <= 1'b0;
         apb_accesses++;
@@ -620,6 +643,7 @@
         int valid_count;
         case_name = name;
         folder = {case_root, "/", name, "/"};
+        $display("case %s/%s", case_root, name);
         for (int i = 0; i < 8; i++)
             meta[i] = 32'h0;
         $readmemh({folder, "meta.hex"}, meta);
@@ -722,6 +746,18 @@
         return ((kind == 0) ? TIME_BASE : AMPOS_BASE) + 16'(bank) * BANK_STRIDE + 16'(4 * spiral);
     endfunction
 
+    // Active bank: 0 until a revolution completes, then the one not completed
+    function automatic int active_bank(input logic [31:0] status);
+        return status[3] ? int'(!status[2]) : 0;
+    endfunction
+
+    // Bank of record j
+    // The case files count banks from 0, and the engine goes on in the bank that was
+    // active when the case started.
+    function automatic int record_bank(input int j);
+        return int'(record_words[3*j][15:12]) ^ first_bank;
+    endfunction
+
     // Word at position 'position' of the history of one record word: the prefill, then each write
     function automatic bit record_history(input int kind, input int bank, input int spiral, input int position,
                                           input int last_record, output logic [31:0] word);
@@ -731,7 +767,7 @@
             return 1'b1;
         seen = 0;
         for (int j = 0; j < record_count && j <= last_record; j++)
-            if (record_words[3*j][15:12] == 4'(bank) && int'(record_words[3*j][11:0]) == spiral) begin
+            if (record_bank(j) == bank && int'(record_words[3*j][11:0]) == spiral) begin
                 seen++;
                 if (seen == position) begin
                     word = record_words[3*j + 1 + kind];
@@ -824,11 +860,15 @@
                     apb_write(record_address(kind, bank, sentinel_spiral), prefill_word(kind, bank, sentinel_spiral));
     endtask
 
-    // Prefill, setup writes and the wait for SEARCH
+    // Active bank, prefill, setup writes and the wait for SEARCH
     task automatic prepare_case();
         logic [31:0] status;
         int polls;
         begin_pass();
+        apb_read(ADDR_STATUS, status_before);
+        first_bank = active_bank(status_before);
+        $display("records from bank %0d", first_bank);
+
         link_checks = 1'b1;
         gate_checks = 1'b0;
         gate_low_required = 1'b1;
@@ -878,7 +918,7 @@
         for (int j = 0; j < record_count; j++)
             if (int'(record_words[3*j][11:0]) == spirals_per_rev - 1) begin
                 swaps++;
-                last_bank = record_words[3*j][15:12];
+                last_bank = record_bank(j);
             end
         apb_read(ADDR_STATUS, status);
         if (guard_count > 0 && status[1:0] != 2'd3)
@@ -887,6 +927,8 @@
             fail($sformatf("STATUS.revolutions is %0d, expected %0d", status[31:16], revolutions_before + swaps));
         if (swaps > 0 && (status[2] != last_bank[0] || !status[3]))
             fail($sformatf("STATUS is %h, expected completed bank %0d and any_completed", status, last_bank));
+        if (swaps == 0 && status[3:2] !== status_before[3:2])
+            fail($sformatf("STATUS is %h with no swap, expected completed bank and any_completed as before, %h", status, status_before));
 
         apb_write(ADDR_CONTROL, setup_value[ADDR_CONTROL[7:2]] & 32'hFFFF_FFFE);
         stop_stream();
@@ -1094,7 +1136,7 @@
             core_cycles(40);
             apb_read(ADDR_STATUS, status);
             while (done < swaps && int'(status[31:16]) - revolutions_base > done) begin
-                bank = record_words[3*swap_record[done]][15:12];
+                bank = record_bank(swap_record[done]);
                 if (int'(status[31:16]) - revolutions_base == done + 1 && status[2] != bank[0])
                     fail($sformatf("STATUS.completed_bank is %0d after swap %0d, expected %0d", status[2], done + 1, bank));
                 for (int i = 0; i < watch_count; i++)
@@ -1160,7 +1202,7 @@
             if (int'(record_words[3*j][11:0]) != spirals_per_rev - 1)
                 continue;
             swaps++;
-            bank = record_words[3*j][15:12];
+            bank = record_bank(j);
             new_time = record_words[3*j + 1];
             new_ampos = record_words[3*j + 2];
             old_time = record_final(0, bank, spirals_per_rev - 1, j - 1);
@@ -1325,10 +1367,28 @@
         run_case(activity);
     endtask
 
-    // Missed marks, then a second setup, which starts again in bank 0 with clear integrators
+    // Missed marks, then a second setup, which goes on in the active bank with clear integrators
+    // The two cases are run from each root in turn.
+    // With +reset_cases a core reset comes before every case but the first, so that each
+    // one starts in bank 0 whatever the RTL does with the active bank over a disable.
     task automatic test_missed();
-        test_case("missed", ACTIVITY_READOUT);
-        test_case("peaks", ACTIVITY_NONE);
+        bit reset_cases;
+        reset_cases = $test$plusargs("reset_cases");
+        foreach (case_roots[r]) begin
+            case_root = case_roots[r];
+            if (reset_cases && r > 0)
+                reset_before_case();
+            test_case("missed", ACTIVITY_READOUT);
+            if (reset_cases)
+                reset_before_case();
+            test_case("peaks", ACTIVITY_NONE);
+        end
+    endtask
+
+    task automatic reset_before_case();
+        assert_reset(RESET_CORE, core_reset_ns);
+        wait_sixth_apb_cycle();
+        expect_reset_values("register after a core reset between cases");
     endtask
 
     // Back-pressure: sv_ready low over groups of corrections
@@ -1384,6 +1444,7 @@
         load_case("boundary");
         plan_in_order();
         run_case(ACTIVITY_STRADDLE);
+        test_bank_kept();
     endtask
 
     // Core reset in mid-traffic, then a whole clean pass
@@ -1519,6 +1580,305 @@
         end
         plan_in_order();
         run_case(ACTIVITY_NONE);
+        test_disable_sweep();
+    endtask
+
+    // Completed bank across disables and re-enables
+    // The missed case completes one revolution into bank 0 and begins the next in bank
+    // 1. The engine is then enabled and disabled with no stream, and enabled again for
+    // the first two bursts of the stream with SPIRAL_FIRST moved on by two. Their
+    // records differ from the ones of those spiral numbers in the completed bank, so a
+    // write there shows.
+    task automatic test_bank_kept();
+        logic [31:0] status_swap;
+        logic [31:0] status;
+        logic [31:0] next_status;
+        logic [31:0] data;
+        logic [31:0] control;
+        logic [31:0] spirals_setting;
+        logic [31:0] completed_words [0:1][0:511];
+        logic [31:0] active_words [0:1][0:511];
+        int moved [0:511];
+        int completed;
+        int active;
+        int swap_record;
+        int spiral;
+        int target;
+        int polls;
+        int shift;
+        shift = 2;
+        load_case("missed");
+        plan_in_order();
+        run_case(ACTIVITY_NONE);
+        if (first_bank != 0) begin
+            fail($sformatf("bank test: the missed case started in bank %0d, expected 0", first_bank));
+            return;
+        end
+
+        // One revolution completed into bank 0
+        apb_read(ADDR_STATUS, status_swap);
+        completed = status_swap[2];
+        active = active_bank(status_swap);
+        if (status_swap[3:0] != 4'b1000) begin
+            fail($sformatf("bank test: STATUS is %h after the missed case, expected completed bank 0 in IDLE", status_swap));
+            return;
+        end
+        swap_record = -1;
+        for (int j = 0; j < record_count; j++)
+            if (int'(record_words[3*j][11:0]) == spirals_per_rev - 1)
+                swap_record = j;
+        if (swap_record < 0 || swap_record == record_count - 1 || record_bank(record_count - 1) != active) begin
+            fail("bank test: the missed case does not begin a second revolution in bank 1");
+            return;
+        end
+        for (int s = 0; s < spirals_per_rev; s++)
+            for (int kind = 0; kind < 2; kind++) begin
+                apb_read(record_address(kind, completed, s), completed_words[kind][s]);
+                if (completed_words[kind][s] !== record_final(kind, completed, s, swap_record))
+                    fail($sformatf("completed bank %0d: record %s of spiral %0d is %h, expected %h", completed,
+                                   kind ? "ampos" : "time", s, completed_words[kind][s], record_final(kind, completed, s, swap_record)));
+                apb_read(record_address(kind, active, s), active_words[kind][s]);
+                moved[s] = -1;
+            end
+
+        // Enable and disable with no stream
+        control = setup_value[ADDR_CONTROL[7:2]];
+        apb_write(ADDR_CONTROL, control);
+        polls = 0;
+        do begin
+            apb_read(ADDR_STATUS, status);
+            polls++;
+        end while (status[1:0] != 2'd2 && polls < 20);
+        if (status !== {status_swap[31:2], 2'd2})
+            fail($sformatf("bank test: STATUS is %h after the enable, expected %h", status, {status_swap[31:2], 2'd2}));
+        apb_write(ADDR_CONTROL, control & 32'hFFFF_FFFE);
+        apb_expect(ADDR_STATUS, status_swap, "STATUS after an enable and a disable");
+
+        // Second run: the first two bursts, their RRO entries moved with their spiral numbers
+        for (int m = 0; m < 2; m++) begin
+            spiral = record_words[3*correction_record[m]][11:0];
+            target = spiral + shift;
+            if (target >= spirals_per_rev - 1 || !current_known[spiral] || !learned_known[spiral]) begin
+                fail($sformatf("bank test: burst %0d at spiral %0d cannot move to spiral %0d", m, spiral, target));
+                return;
+            end
+            moved[target] = correction_record[m];
+            apb_write(CURRENT_BASE + 16'(4 * target), current_init[spiral]);
+            apb_write(LEARNED_BASE + 16'(4 * target), learned_init[spiral]);
+        end
+        spirals_setting = setup_value[ADDR_SPIRALS[7:2]];
+        spirals_setting[25:16] = 10'((int'(spirals_setting[25:16]) + shift) % spirals_per_rev);
+        apb_write(ADDR_SPIRALS, spirals_setting);
+        begin_pass();
+        plan_in_order();
+        plan_count = 2;
+        link_checks = 1'b1;
+        gate_low_required = 1'b1;
+        apb_write(ADDR_CONTROL, control);
+        polls = 0;
+        do begin
+            apb_read(ADDR_STATUS, status);
+            polls++;
+        end while (status[1:0] != 2'd2 && polls < 20);
+        start_stream();
+
+        // The third burst may have begun by the time the core sees the disable, and is
+        // dropped. rc_window_gate follows gate.hex only until then.
+        wait_stream_cycle(correction_guard[1] + LATENCY + 4);
+        gate_checks = 1'b0;
+        gate_low_required = 1'b0;
+        apb_write(ADDR_CONTROL, control & 32'hFFFF_FFFE);
+        stop_stream();
+        gate_low_required = 1'b1;
+        if (taken != 2)
+            fail($sformatf("bank test: %0d of 2 corrections taken in the second run", taken));
+
+        // STATUS, the completed bank, STATUS again
+        apb_read(ADDR_STATUS, status);
+        for (int s = 0; s < spirals_per_rev; s++)
+            for (int kind = 0; kind < 2; kind++) begin
+                apb_read(record_address(kind, completed, s), data);
+                if (data !== completed_words[kind][s]) begin
+                    record_mismatches++;
+                    fail($sformatf("completed bank %0d: record %s of spiral %0d is %h, %h after the swap", completed,
+                                   kind ? "ampos" : "time", s, data, completed_words[kind][s]));
+                end
+            end
+        apb_read(ADDR_STATUS, next_status);
+        if (status !== status_swap || next_status !== status_swap)
+            fail($sformatf("bank test: STATUS reads %h and %h around the readout, %h after the swap", status, next_status, status_swap));
+
+        // The second run's records in the active bank, and its learned entries
+        for (int s = 0; s < spirals_per_rev; s++)
+            for (int kind = 0; kind < 2; kind++) begin
+                logic [31:0] expected;
+                expected = (moved[s] >= 0) ? record_words[3*moved[s] + 1 + kind] : active_words[kind][s];
+                apb_read(record_address(kind, active, s), data);
+                if (data !== expected) begin
+                    record_mismatches++;
+                    fail($sformatf("second run: record %s of bank %0d spiral %0d is %h, expected %h",
+                                   kind ? "ampos" : "time", active, s, data, expected));
+                end
+            end
+        for (int m = 0; m < 2; m++) begin
+            target = int'(record_words[3*correction_record[m]][11:0]) + shift;
+            apb_read(LEARNED_BASE + 16'(4 * target), data);
+            if (int'(learned_words[2*m]) != target - shift || data !== learned_words[2*m + 1]) begin
+                record_mismatches++;
+                fail($sformatf("second run: learned RRO entry %0d is %h, expected %h", target, data, learned_words[2*m + 1]));
+            end
+        end
+        apb_expect(ADDR_INTEGRATOR_TIME, 32'h0, "INTEGRATOR_TIME in IDLE");
+        apb_expect(ADDR_INTEGRATOR_POS, 32'h0, "INTEGRATOR_POS in IDLE");
+        $display("bank test: completed bank %0d kept over three disables, second run in bank %0d", completed, active);
+    endtask
+
+    // Next apb_pclk rising edge 'after_ns' into stream cycle k
+    // One low phase of apb_pclk is lengthened to get there, since the two clocks would
+    // otherwise meet in only a few phases. Called at least 40 ns before that cycle.
+    task automatic apb_edge_into_cycle(input int k, input real after_ns);
+        real target;
+        real gap;
+        target = stream_start_time + k * core_period_ns + after_ns;
+        @(posedge apb_pclk);
+        gap = target - $realtime - apb_period_ns;
+        apb_slip_ns = gap - apb_period_ns * $floor(gap / apb_period_ns);
+        #(target - $realtime - 1.0);
+    endtask
+
+    function automatic string guard_text(input int offset);
+        return $sformatf("c%s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
+    endfunction
+
+    // CONTROL write of enable 0 in the last cycles of a burst
+    // One trial for each start of the write, from before the fit result of the first
+    // tracked burst of alignment/peaks to after it, with RRO and learning on. The burst
+    // is finished whole or dropped whole, and the write's start and completion, taken
+    // in core cycles from the burst's last right guard sample, decide which where the
+    // documented bound does.
+    task automatic test_disable_sweep();
+        apb_result_t result;
+        logic [31:0] control;
+        logic [31:0] status;
+        logic [31:0] data;
+        logic [31:0] words [0:1];
+        real start_ns [0:63];
+        bit finished [0:63];
+        string root;
+        string outcome [0:2];
+        int state [0:2];
+        int guard;
+        int record_index;
+        int spiral;
+        int next_spiral;
+        int bank;
+        int polls;
+        int trials;
+        int start;
+        int done;
+        int finished_count;
+        root = case_root;
+        case_root = {root, "/alignment"};
+        load_case("peaks");
+        case_root = root;
+        control = setup_value[ADDR_CONTROL[7:2]];
+        guard = correction_guard[0];
+        record_index = correction_record[0];
+        spiral = record_words[3*record_index][11:0];
+        next_spiral = record_words[3*record_index + 3][11:0];
+        if (control[2:1] != 2'b11 || record_index != 0 || int'(learned_words[0]) != spiral || !learned_known[spiral]
+            || learned_words[1] === learned_init[spiral] || spiral == spirals_per_rev - 1) begin
+            fail("disable sweep: the case's first burst is not a valid learned spiral before a swap");
+            return;
+        end
+
+        // Setup without the enable
+        prefill_records();
+        for (int i = 0; i < setup_count - 1; i++)
+            apb_write(setup_words[i][47:32], setup_words[i][31:0]);
+
+        trials = 0;
+        finished_count = 0;
+        for (int offset = -8; offset <= 15; offset++) begin
+            begin_pass();
+            plan_in_order();
+            plan_count = 1;
+            link_checks = 1'b1;
+            gate_checks = 1'b0;
+            gate_low_required = 1'b1;
+            apb_read(ADDR_STATUS, status_before);
+            first_bank = active_bank(status_before);
+            bank = record_bank(record_index);
+            for (int b = 0; b < 2; b++)
+                for (int kind = 0; kind < 2; kind++) begin
+                    apb_write(record_address(kind, b, spiral), prefill_word(kind, b, spiral));
+                    apb_write(record_address(kind, b, next_spiral), prefill_word(kind, b, next_spiral));
+                end
+            apb_write(LEARNED_BASE + 16'(4 * spiral), learned_init[spiral]);
+            apb_write(ADDR_CONTROL, control);
+            polls = 0;
+            do begin
+                apb_read(ADDR_STATUS, status);
+                polls++;
+            end while (status[1:0] != 2'd2 && polls < 20);
+            start_stream();
+
+            // The disabling write, with rro_enable and learn_enable kept
+            // rc_window_gate follows gate.hex only until the core sees the write.
+            wait_stream_cycle(guard + offset - 4);
+            gate_checks = 1'b0;
+            gate_low_required = 1'b0;
+            apb_edge_into_cycle(guard + offset, 1.5 + 4.0 * (trials % 3));
+            apb_access(1'b1, ADDR_CONTROL, control & 32'hFFFF_FFFE, result);
+            check_normal(result, ADDR_CONTROL, "disabling write");
+            start = result.start_cycle - stream_start - guard;
+            done = result.done_cycle - stream_start - guard;
+            start_ns[trials] = result.start_time - stream_start_time;
+            wait_stream_cycle(guard + LATENCY + 24);
+            stop_stream();
+            gate_low_required = 1'b1;
+
+            // Record, learned entry and correction: 2 written, 0 unchanged, 1 neither
+            for (int kind = 0; kind < 2; kind++)
+                apb_read(record_address(kind, bank, spiral), words[kind]);
+            state[0] = (words[0] === record_words[3*record_index + 1] && words[1] === record_words[3*record_index + 2]) ? 2 :
+                       (words[0] === prefill_word(0, bank, spiral) && words[1] === prefill_word(1, bank, spiral)) ? 0 : 1;
+            apb_read(LEARNED_BASE + 16'(4 * spiral), data);
+            state[1] = (data === learned_words[1]) ? 2 : (data === learned_init[spiral]) ? 0 : 1;
+            state[2] = (taken == 1) ? 2 : 0;
+            foreach (outcome[i])
+                outcome[i] = (state[i] == 2) ? (i == 2 ? "sent" : "written") :
+                             (state[i] == 0) ? (i == 2 ? "missing" : "unchanged") : "neither";
+            finished[trials] = (state[0] == 2);
+            if (state[0] != state[1] || state[0] != state[2]) begin
+                record_mismatches++;
+                fail($sformatf("disable trial %0d in cycles %s to %s: record %s, learned RRO entry %s, correction %s",
+                               trials, guard_text(start), guard_text(done), outcome[0], outcome[1], outcome[2]));
+            end
+            else if (done <= 11 && finished[trials])
+                fail($sformatf("disable trial %0d in cycles %s to %s: burst finished, expected dropped", trials, guard_text(start), guard_text(done)));
+            else if (start >= 13 && !finished[trials])
+                fail($sformatf("disable trial %0d in cycles %s to %s: burst dropped, expected finished", trials, guard_text(start), guard_text(done)));
+            for (int i = 0; i < trials; i++)
+                if (finished[i] && !finished[trials] && start_ns[i] < start_ns[trials])
+                    fail($sformatf("disable trial %0d in cycles %s to %s: burst dropped after trial %0d, with an earlier write, finished it",
+                                   trials, guard_text(start), guard_text(done), i));
+
+            // Nothing else written, and the engine idle with STATUS kept
+            for (int kind = 0; kind < 2; kind++) begin
+                apb_expect(record_address(kind, 1 - bank, spiral), prefill_word(kind, 1 - bank, spiral), "record word of the other bank");
+                apb_expect(record_address(kind, bank, next_spiral), prefill_word(kind, bank, next_spiral), "record word of the next burst");
+            end
+            apb_expect(ADDR_STATUS, status_before, "STATUS after the disable");
+            apb_expect(ADDR_INTEGRATOR_TIME, 32'h0, "INTEGRATOR_TIME in IDLE");
+            apb_expect(ADDR_INTEGRATOR_POS, 32'h0, "INTEGRATOR_POS in IDLE");
+            $display("disable trial %0d in cycles %s to %s: record %s, learned RRO entry %s, correction %s",
+                     trials, guard_text(start), guard_text(done), outcome[0], outcome[1], outcome[2]);
+            finished_count += finished[trials];
+            trials++;
+        end
+        if (finished_count == 0 || finished_count == trials)
+            fail($sformatf("disable sweep: %0d of %0d trials finished the burst, expected both outcomes", finished_count, trials));
     endtask
 
     // One reset asserted in one apb_pclk cycle of a transfer
@@ -1737,6 +2097,7 @@
         stream_request = 1'b0;
         streaming = 1'b0;
         stream_start = 0;
+        stream_start_time = 0.0;
         noise_samples = 1'b0;
         samples_driven = 0;
         span_cycle_first = 0;
@@ -1763,6 +2124,8 @@
         apb_busy = 1'b0;
         scratch_value = 32'h0;
         scratch_known = 1'b0;
+        first_bank = 0;
+        status_before = 32'h0;
         #1;
 
         $display("test %s, core_clk %0.3f ns, apb_pclk %0.3f ns", test_name, core_period_ns, apb_period_ns);
