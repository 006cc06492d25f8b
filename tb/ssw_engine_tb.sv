// Top-level testbench of ssw_engine
module ssw_engine_tb;

    // Register map
    localparam logic [15:0] ADDR_ID              = 16'h0000;
    localparam logic [15:0] ADDR_CONTROL         = 16'h0004;
    localparam logic [15:0] ADDR_STATUS          = 16'h0008;
    localparam logic [15:0] ADDR_TEMPLATE_SELECT = 16'h000C;
    localparam logic [15:0] ADDR_MARK_SPACING    = 16'h0010;
    localparam logic [15:0] ADDR_SPIRAL_SPACING  = 16'h0014;
    localparam logic [15:0] ADDR_BURST           = 16'h0018;
    localparam logic [15:0] ADDR_SEARCH_GAP      = 16'h001C;
    localparam logic [15:0] ADDR_SPIRALS         = 16'h0020;
    localparam logic [15:0] ADDR_AMP_MIN         = 16'h0024;
    localparam logic [15:0] ADDR_GAIN_TIME       = 16'h0028;
    localparam logic [15:0] ADDR_GAIN_POS        = 16'h002C;
    localparam logic [15:0] ADDR_GAIN_CROSS      = 16'h0030;
    localparam logic [15:0] ADDR_LEARN           = 16'h0034;
    localparam logic [15:0] ADDR_DROP_COUNT      = 16'h0038;
    localparam logic [15:0] ADDR_INTEGRATOR_TIME = 16'h003C;
    localparam logic [15:0] ADDR_INTEGRATOR_POS  = 16'h0040;
    localparam logic [15:0] TEMPLATE_BASE        = 16'h1000;
    localparam logic [15:0] TIME_BASE            = 16'h2000;
    localparam logic [15:0] AMPOS_BASE           = 16'h3000;
    localparam logic [15:0] BANK_STRIDE          = 16'h0800;
    localparam logic [15:0] CURRENT_BASE         = 16'h4000;
    localparam logic [15:0] LEARNED_BASE         = 16'h4800;
    localparam logic [31:0] ID_VALUE             = 32'h5353_5701;
    localparam logic [15:0] SCRATCH_ADDRESS      = 16'h4000 + 16'(4 * 490);

    // Bench limits
    localparam int LATENCY = 16;
    localparam int MAX_STREAM = 65536;
    localparam int MAX_LIST = 1024;
    localparam int APB_WAIT_LIMIT = 64;
    localparam int APB_FAIR_WAITS = 24;
    localparam int REPORT_LIMIT = 60;

    // Activities that run beside a stream
    localparam int ACTIVITY_NONE = 0;
    localparam int ACTIVITY_HAMMER = 1;
    localparam int ACTIVITY_STRADDLE = 2;
    localparam int ACTIVITY_APB_RESETS = 3;
    localparam int ACTIVITY_READOUT = 4;

    // Reset kinds
    localparam int RESET_CORE = 0;
    localparam int RESET_APB = 1;
    localparam int RESET_BOTH = 2;

    // Ports
    logic        core_clk;
    logic        core_rst_n;
    logic [23:0] rc_sample;
    logic        rc_window_gate;
    logic [47:0] sv_data;
    logic        sv_valid;
    logic        sv_ready;
    logic        apb_pclk;
    logic        apb_presetn;
    logic        apb_psel;
    logic        apb_penable;
    logic        apb_pwrite;
    logic [15:0] apb_paddr;
    logic [31:0] apb_pwdata;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic        test_mode;
    logic        scan_enable;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;

    ssw_engine dut (
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .rc_sample(rc_sample),
        .rc_window_gate(rc_window_gate),
        .sv_data(sv_data),
        .sv_valid(sv_valid),
        .sv_ready(sv_ready),
        .apb_pclk(apb_pclk),
        .apb_presetn(apb_presetn),
        .apb_psel(apb_psel),
        .apb_penable(apb_penable),
        .apb_pwrite(apb_pwrite),
        .apb_paddr(apb_paddr),
        .apb_pwdata(apb_pwdata),
        .apb_prdata(apb_prdata),
        .apb_pready(apb_pready),
        .apb_pslverr(apb_pslverr),
        .test_mode(test_mode),
        .scan_enable(scan_enable),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // Run settings
    string test_name;
    string case_name;
    string case_root;
    real   core_period_ns;
    real   apb_period_ns;
    real   apb_phase_ns;
    real   apb_slip_ns;
    real   core_reset_ns;
    real   apb_reset_ns;
    int    errors;

    // Case files
    logic [31:0] meta [0:7];
    logic [47:0] setup_words [0:4095];
    logic [23:0] samples [0:MAX_STREAM-1];
    logic [47:0] corrections [0:MAX_LIST-1];
    logic [31:0] record_words [0:3*MAX_LIST-1];
    logic [31:0] learned_words [0:2*MAX_LIST-1];
    logic [31:0] guard_words [0:MAX_LIST-1];
    logic [0:0]  gate_bits [0:MAX_STREAM-1];

    int stream_length;
    int correction_count;
    int record_count;
    int setup_count;
    int span_first;
    int span_last;
    int learned_count;
    int guard_count;

    // Case configuration and expected memory contents
    int          spirals_per_rev;
    int          search_gap;
    logic [31:0] setup_value [0:63];
    logic [31:0] template_init [0:255];
    bit          template_known [0:255];
    logic [31:0] current_init [0:511];
    bit          current_known [0:511];
    logic [31:0] learned_init [0:511];
    bit          learned_known [0:511];
    int          correction_guard [0:MAX_LIST-1];
    int          correction_record [0:MAX_LIST-1];
    int          watch_spiral [0:63];
    int          watch_count;
    int          sentinel_spiral;

    // Core domain state
    int  core_cycle;
    real core_edge_time;
    int  core_reset_edges;
    bit  monitors_on;
    bit  stream_request;
    bit  streaming;
    int  stream_start;
    bit  noise_samples;
    int  span_cycle_first;
    int  span_cycle_last;
    longint samples_driven;
    bit  gate_checks;
    bit  gate_low_required;
    int  gate_mismatches;

    // Link monitor and expected order of taken corrections
    bit          link_checks;
    int          plan [0:MAX_LIST-1];
    int          plan_count;
    int          taken;
    int          taken_cycle [0:MAX_LIST-1];
    bit          link_prev_valid;
    bit          link_prev_taken;
    int          ready_low_from [0:15];
    int          ready_low_to [0:15];
    int          ready_low_count;
    bit          ready_random;
    int          worst_latency;
    int          latency_samples;
    int          correction_mismatches;
    int          record_mismatches;

    // APB side state
    int  apb_cycles_since_release;
    real apb_edge_time;
    real core_reset_fall_time;
    int  apb_accesses;
    bit  apb_lenient;
    logic [31:0] scratch_value;
    bit  scratch_known;

    typedef struct {
        logic [31:0] data;
        bit          error;
        bit          aborted;
        bit          timeout;
        int          waits;
        int          low_cycles;
        real         done_time;
    } apb_result_t;

    // Errors
    function automatic void fail(input string message);
        errors++;
        if (errors <= REPORT_LIMIT)
            $display("ERROR at %0.3f ns: %s", $realtime, message);
    endfunction

    // Clocks
    initial begin
        core_clk = 1'b0;
        #1;
        forever begin
            #(core_period_ns / 2.0);
            core_clk = ~core_clk;
        end
    end

    initial begin
        apb_pclk = 1'b0;
        #1;
        #(apb_phase_ns);
        forever begin
            apb_pclk = 1'b1;
            #(apb_period_ns / 2.0);
            apb_pclk = 1'b0;
            #(apb_period_ns / 2.0 + apb_slip_ns);
            apb_slip_ns = 0.0;
        end
    end

    // Settings and watchdog
    initial begin
        errors = 0;
        core_period_ns = 13.333;
        apb_period_ns = 25.0;
        apb_phase_ns = 3.71;
        apb_slip_ns = 0.0;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("cases=%s", case_root))
            case_root = "tests/cases";
        if (!$value$plusargs("period_ns=%f", core_period_ns))
            core_period_ns = 13.333;
        core_reset_ns = 4.0 * ((core_period_ns > apb_period_ns) ? core_period_ns : apb_period_ns);
        apb_reset_ns = core_reset_ns;
    end

    initial begin
        #4ms;
        fail("watchdog: the run did not finish");
        $display("FIGURE latency_cycles %0d", worst_latency);
        $display("BENCH FAIL watchdog");
        $finish;
    end

    // Core domain: stream driver and monitors
    always @(posedge core_clk) begin
        core_edge_time = $realtime;
        if (!core_rst_n)
            core_reset_edges++;
        else
            core_reset_edges = 0;

        if (monitors_on) begin
            link_monitor();
            gate_monitor();
            // scan_out is low in the RTL; once the chains are stitched it
            // carries each chain's last flop, so only a known value is asked.
            if ($isunknown(scan_out))
                fail($sformatf("scan_out is %b, not a known value", scan_out));
        end

        core_cycle++;

        if (stream_request && !streaming) begin
            streaming = 1'b1;
            stream_start = core_cycle;
        end
        drive_core_inputs();
    end

    function automatic void drive_core_inputs();
        int k;
        bit low;
        k = core_cycle - stream_start;
        if (streaming && k >= 0 && k < stream_length) begin
            rc_sample <= samples[k];
            if (k >= span_first && k <= span_last) begin
                samples_driven += 4;
                if (k == span_first)
                    span_cycle_first = core_cycle;
                span_cycle_last = core_cycle;
            end
        end
        else if (noise_samples)
            rc_sample <= 24'($urandom);
        else
            rc_sample <= 24'h0;

        low = 1'b0;
        for (int i = 0; i < ready_low_count; i++)
            if (streaming && k >= ready_low_from[i] && k < ready_low_to[i])
                low = 1'b1;
        if (ready_random)
            low = ($urandom_range(3) == 0);
        sv_ready <= !low;
    endfunction

    // Link rules and correction order
    function automatic void link_monitor();
        int cycle;
        int index;
        int latency;
        bit presented;
        cycle = core_cycle;

        if ($isunknown(sv_valid))
            fail("sv_valid is unknown");
        if (core_reset_edges >= 3 && sv_valid)
            fail("sv_valid is high during core reset");

        presented = sv_valid && (!link_prev_valid || link_prev_taken);
        if (link_checks && presented && taken < plan_count) begin
            index = plan[taken];
            if (sv_data !== corrections[index]) begin
                correction_mismatches++;
                fail($sformatf("correction %0d is %h, expected %h", index, sv_data, corrections[index]));
            end
            if (!link_prev_valid && sv_ready && !ready_low_near(cycle - stream_start)) begin
                latency = cycle - stream_start - correction_guard[index];
                latency_samples++;
                if (latency > worst_latency)
                    worst_latency = latency;
                if (latency != LATENCY)
                    fail($sformatf("correction %0d presented %0d cycles after its guard sample, expected %0d", index, latency, LATENCY));
            end
        end

        if (link_checks && sv_valid && sv_ready) begin
            if (taken >= plan_count) begin
                correction_mismatches++;
                fail($sformatf("unexpected correction %h", sv_data));
                taken++;
            end
            else begin
                index = plan[taken];
                if (sv_data !== corrections[index]) begin
                    correction_mismatches++;
                    fail($sformatf("correction %0d taken as %h, expected %h", index, sv_data, corrections[index]));
                end
                taken_cycle[taken] = cycle;
                taken++;
            end
        end

        link_prev_valid = sv_valid;
        link_prev_taken = sv_valid && sv_ready;
    endfunction

    function automatic bit ready_low_near(input int k);
        for (int i = 0; i < ready_low_count; i++)
            if (k >= ready_low_from[i] - 2 && k < ready_low_to[i] + 2)
                return 1'b1;
        return ready_random;
    endfunction

    // Window gate
    function automatic void gate_monitor();
        int k;
        k = core_cycle - stream_start;
        if ($isunknown(rc_window_gate))
            fail("rc_window_gate is unknown");
        if (gate_checks && streaming && k >= 0 && k < stream_length) begin
            if (rc_window_gate !== gate_bits[k][0]) begin
                gate_mismatches++;
                fail($sformatf("rc_window_gate is %b in stream cycle %0d, expected %b", rc_window_gate, k, gate_bits[k][0]));
            end
        end
        else if (gate_low_required && !(streaming && k >= stream_length) && rc_window_gate
                 && (core_rst_n || core_reset_edges >= 3))
            fail("rc_window_gate is high while the engine is not tracking");
    endfunction

    // Outputs change only at their clock edge
    // The link flops take a reset asserted at a core edge, so a change of sv_valid or
    // sv_data between edges means an asynchronous path, even during a reset.
    always @(sv_valid or sv_data) begin
        if (monitors_on && $realtime != core_edge_time)
            fail($sformatf("link output changed %0.3f ns after a core_clk edge", $realtime - core_edge_time));
    end

    always @(rc_window_gate) begin
        if (monitors_on && $realtime != core_edge_time && $realtime != core_reset_fall_time)
            fail($sformatf("rc_window_gate changed %0.3f ns after a core_clk edge", $realtime - core_edge_time));
    end

    // A reset of either side may reach the APB outputs at once
    always @(apb_pready or apb_pslverr) begin
        if (monitors_on && apb_presetn && $realtime != apb_edge_time && $realtime != core_reset_fall_time)
            fail($sformatf("apb_pready or apb_pslverr changed %0.3f ns after an apb_pclk edge", $realtime - apb_edge_time));
    end

    // APB protocol
    always @(posedge apb_pclk) begin
        apb_edge_time = $realtime;
        apb_cycles_since_release++;
    end

    always @(posedge apb_pclk) begin
        if (monitors_on && !apb_lenient && apb_presetn && $isunknown({apb_pready, apb_pslverr}))
            fail("apb_pready or apb_pslverr is unknown");
    end

    // The idle APB side holds apb_pready high, so a wait state needs a transfer
    assert property (@(posedge apb_pclk) disable iff (!monitors_on || apb_lenient)
        !apb_psel |-> apb_pready)
        else fail("assertion: apb_pready low without apb_psel");

    assert property (@(posedge apb_pclk) disable iff (!monitors_on)
        !apb_presetn |-> apb_pready && !apb_pslverr)
        else fail("assertion: APB side not idle during apb_presetn");

    assert property (@(posedge core_clk) disable iff (!monitors_on || !core_rst_n || core_reset_edges > 0)
        sv_valid && !sv_ready |=> sv_valid && $stable(sv_data))
        else fail("assertion: sv_data not held while sv_valid && !sv_ready");

    always @(negedge apb_presetn) begin
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
    end

    always @(negedge core_rst_n) begin
        core_reset_fall_time = $realtime;
    end

    // APB master
    // Activities beside a stream share the bus, so one transfer runs at a time.
    bit apb_busy;

    task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                              output apb_result_t result);
        wait (!apb_busy);
        apb_busy = 1'b1;
        apb_transfer(write, address, write_data, result);
        apb_busy = 1'b0;
    endtask

    task automatic apb_transfer(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                                output apb_result_t result);
        result.data = 32'h0;
        result.error = 1'b0;
        result.aborted = 1'b0;
        result.timeout = 1'b0;
        result.waits = 0;
        result.low_cycles = 0;
        result.done_time = 0.0;

        @(posedge apb_pclk);
        if (!apb_presetn) begin
            result.aborted = 1'b1;
            return;
        end
        apb_psel <= 1'b1;
        apb_penable <= 1'b0;
        apb_pwrite <= write;
        apb_paddr <= address;
        apb_pwdata <= write ? write_data : $urandom;

        @(posedge apb_pclk);
        if (!apb_presetn) begin
            result.aborted = 1'b1;
            return;
        end
        if (!apb_pready)
            result.low_cycles++;
        apb_penable <= 1'b1;

        forever begin
            @(posedge apb_pclk);
            if (!apb_presetn) begin
                result.aborted = 1'b1;
                return;
            end
            if (apb_pready)
                break;
            result.waits++;
            result.low_cycles++;
            if (result.waits > APB_WAIT_LIMIT) begin
                result.timeout = 1'b1;
                if (!apb_lenient)
                    fail($sformatf("APB access to %h never completed", address));
                apb_psel <= 1'b0;
                apb_penable <= 1'b0;
                return;
            end
        end

        result.data = apb_prdata;
        result.error = apb_pslverr;
        result.done_time = $realtime;
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        apb_accesses++;
    endtask

    // An access that is answered normally
    function automatic void check_normal(input apb_result_t result, input logic [15:0] address, input string what);
        if (result.aborted || result.timeout)
            fail($sformatf("%s at %h did not complete", what, address));
        else if (result.error)
            fail($sformatf("%s at %h completed with apb_pslverr", what, address));
        else if (result.low_cycles < 5)
            fail($sformatf("%s at %h held apb_pready low for %0d cycles, fewer than 5", what, address, result.low_cycles));
    endfunction

    task automatic apb_write(input logic [15:0] address, input logic [31:0] data);
        apb_result_t result;
        apb_access(1'b1, address, data, result);
        check_normal(result, address, "write");
    endtask

    task automatic apb_read(input logic [15:0] address, output logic [31:0] data);
        apb_result_t result;
        apb_access(1'b0, address, 32'h0, result);
        check_normal(result, address, "read");
        data = result.data;
    endtask

    task automatic apb_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
        logic [31:0] data;
        apb_read(address, data);
        if (data !== expected)
            fail($sformatf("%s at %h reads %h, expected %h", what, address, data, expected));
    endtask

    // An access that must be answered with an error
    task automatic apb_expect_error(input bit write, input logic [15:0] address, input logic [31:0] data, input string what);
        apb_result_t result;
        apb_access(write, address, data, result);
        if (result.aborted || result.timeout)
            fail($sformatf("%s at %h did not complete", what, address));
        else if (!result.error)
            fail($sformatf("%s at %h completed without apb_pslverr", what, address));
        else if (!write && result.data !== 32'h0)
            fail($sformatf("%s at %h read %h with apb_pslverr, expected 0", what, address, result.data));
    endtask

    // Waits
    task automatic core_cycles(input int count);
        repeat (count) @(posedge core_clk);
    endtask

    task automatic apb_cycles(input int count);
        repeat (count) @(posedge apb_pclk);
    endtask

    task automatic wait_stream_cycle(input int k);
        wait (streaming && core_cycle - stream_start >= k);
    endtask

    // Resets
    task automatic assert_reset(input int kind, input real length_ns);
        if (kind != RESET_APB) begin
            gate_checks = 1'b0;
            core_rst_n = 1'b0;
        end
        if (kind != RESET_CORE)
            apb_presetn = 1'b0;
        #(length_ns);
        if (kind != RESET_APB)
            core_rst_n = 1'b1;
        if (kind != RESET_CORE)
            apb_presetn = 1'b1;
        apb_cycles_since_release = 0;
    endtask

    function automatic real reset_length(input int kind);
        return (kind == RESET_APB) ? apb_reset_ns : core_reset_ns;
    endfunction

    // The first access after a reset may be refused while the other side settles
    // It starts in the first apb_pclk cycle after the release, and a write that is
    // answered normally must be found in memory once accesses are normal again.
    task automatic first_access_after_reset(input string what, input bit write);
        apb_result_t result;
        logic [31:0] value;
        logic [31:0] data;
        value = $urandom;
        apb_access(write, write ? SCRATCH_ADDRESS : ADDR_ID, value, result);
        if (result.aborted || result.timeout)
            fail($sformatf("%s: first access after the reset did not complete", what));
        else if (result.error) begin
            if (result.waits != 0)
                fail($sformatf("%s: first access after the reset was refused after %0d wait cycles, not in its first access cycle", what, result.waits));
            if (!write && result.data !== 32'h0)
                fail($sformatf("%s: refused access read %h, expected 0", what, result.data));
        end
        else if (!write && result.data !== ID_VALUE)
            fail($sformatf("%s: first access after the reset read ID as %h", what, result.data));
        else if (write) begin
            scratch_value = value;
            scratch_known = 1'b1;
        end

        wait_sixth_apb_cycle();
        if (scratch_known) begin
            apb_read(SCRATCH_ADDRESS, data);
            if (data !== scratch_value)
                fail($sformatf("%s: scratch word reads %h, expected %h", what, data, scratch_value));
            scratch_value = data;
        end
    endtask

    // From the sixth apb_pclk cycle after both resets, accesses are normal
    // Every release clears the count of edges, so the next access sets apb_psel at the sixth.
    task automatic wait_sixth_apb_cycle();
        wait (core_rst_n && apb_presetn);
        wait (apb_cycles_since_release >= 5);
    endtask

    // Case files
    task automatic load_case(input string name);
        string folder;
        int valid_count;
        case_name = name;
        folder = {case_root, "/", name, "/"};
        for (int i = 0; i < 8; i++)
            meta[i] = 32'h0;
        $readmemh({folder, "meta.hex"}, meta);
        stream_length = meta[0];
        correction_count = meta[1];
        record_count = meta[2];
        setup_count = meta[3];
        span_first = meta[4];
        span_last = meta[5];
        learned_count = meta[6];
        guard_count = meta[7];
        if (stream_length == 0 || stream_length > MAX_STREAM || correction_count > MAX_LIST || record_count > MAX_LIST
            || setup_count == 0 || setup_count > 4096 || learned_count > MAX_LIST || guard_count > MAX_LIST) begin
            fail($sformatf("case %s: meta.hex is missing or out of the bench's range", name));
            stream_length = 0;
            return;
        end
        $readmemh({folder, "setup.hex"}, setup_words);
        $readmemh({folder, "samples.hex"}, samples);
        if (correction_count > 0)
            $readmemh({folder, "corrections.hex"}, corrections);
        if (record_count > 0)
            $readmemh({folder, "records.hex"}, record_words);
        if (learned_count > 0)
            $readmemh({folder, "learned.hex"}, learned_words);
        if (guard_count > 0)
            $readmemh({folder, "guards.hex"}, guard_words);
        $readmemh({folder, "gate.hex"}, gate_bits);

        // Configuration and initial memory contents
        for (int i = 0; i < 256; i++)
            template_known[i] = 1'b0;
        for (int i = 0; i < 512; i++) begin
            current_known[i] = 1'b0;
            learned_known[i] = 1'b0;
        end
        for (int i = 0; i < setup_count; i++) begin
            logic [15:0] address;
            logic [31:0] data;
            address = setup_words[i][47:32];
            data = setup_words[i][31:0];
            if (address < 16'h0100)
                setup_value[address[7:2]] = data;
            else if (address >= TEMPLATE_BASE && address < TEMPLATE_BASE + 16'h0400) begin
                template_init[(address - TEMPLATE_BASE) >> 2] = data;
                template_known[(address - TEMPLATE_BASE) >> 2] = 1'b1;
            end
            else if (address >= CURRENT_BASE && address < CURRENT_BASE + 16'h0800) begin
                current_init[(address - CURRENT_BASE) >> 2] = data;
                current_known[(address - CURRENT_BASE) >> 2] = 1'b1;
            end
            else if (address >= LEARNED_BASE && address < LEARNED_BASE + 16'h0800) begin
                learned_init[(address - LEARNED_BASE) >> 2] = data;
                learned_known[(address - LEARNED_BASE) >> 2] = 1'b1;
            end
        end
        if (setup_words[setup_count-1][47:32] != ADDR_CONTROL || !setup_words[setup_count-1][0])
            fail($sformatf("case %s: the last setup write is not CONTROL with enable", name));
        spirals_per_rev = setup_value[ADDR_SPIRALS[7:2]][9:0];
        search_gap = setup_value[ADDR_SEARCH_GAP[7:2]][15:0];

        // Corrections belong to the valid tracked spirals in order
        valid_count = 0;
        for (int j = 0; j < guard_count; j++)
            if (guard_words[j][31]) begin
                if (valid_count < MAX_LIST) begin
                    correction_guard[valid_count] = int'(guard_words[j][30:0]);
                    correction_record[valid_count] = j;
                end
                valid_count++;
            end
        if (valid_count != correction_count)
            fail($sformatf("case %s: %0d valid guard entries for %0d corrections", name, valid_count, correction_count));

        // Record words to prefill and read back
        watch_count = 0;
        for (int s = 0; s < spirals_per_rev && s < 8; s++)
            add_watch(s);
        for (int j = 0; j < record_count; j++)
            add_watch(int'(record_words[3*j][11:0]));
        sentinel_spiral = (spirals_per_rev < 512) ? spirals_per_rev : -1;
    endtask

    function automatic void add_watch(input int spiral);
        for (int i = 0; i < watch_count; i++)
            if (watch_spiral[i] == spiral)
                return;
        if (watch_count < 64) begin
            watch_spiral[watch_count] = spiral;
            watch_count++;
        end
    endfunction

    // Expected record words
    function automatic logic [31:0] prefill_word(input int kind, input int bank, input int spiral);
        return 32'hE000_0000 | (32'(kind) << 24) | (32'(bank) << 16) | 32'(spiral);
    endfunction

    function automatic logic [15:0] record_address(input int kind, input int bank, input int spiral);
        return ((kind == 0) ? TIME_BASE : AMPOS_BASE) + 16'(bank) * BANK_STRIDE + 16'(4 * spiral);
    endfunction

    // Word at position 'position' of the history of one record word: the prefill, then each write
    function automatic bit record_history(input int kind, input int bank, input int spiral, input int position,
                                          input int last_record, output logic [31:0] word);
        int seen;
        word = prefill_word(kind, bank, spiral);
        if (position == 0)
            return 1'b1;
        seen = 0;
        for (int j = 0; j < record_count && j <= last_record; j++)
            if (record_words[3*j][15:12] == 4'(bank) && int'(record_words[3*j][11:0]) == spiral) begin
                seen++;
                if (seen == position) begin
                    word = record_words[3*j + 1 + kind];
                    return 1'b1;
                end
            end
        return 1'b0;
    endfunction

    function automatic logic [31:0] record_final(input int kind, input int bank, input int spiral, input int last_record);
        logic [31:0] word;
        logic [31:0] found;
        found = prefill_word(kind, bank, spiral);
        for (int position = 1; record_history(kind, bank, spiral, position, last_record, word); position++)
            found = word;
        return found;
    endfunction

    // History of one learned entry: its setup value, then each write
    function automatic bit learned_history(input int spiral, input int position, input int last_write, output logic [31:0] word);
        int seen;
        word = learned_init[spiral];
        if (position == 0)
            return learned_known[spiral];
        seen = 0;
        for (int i = 0; i < learned_count && i <= last_write; i++)
            if (int'(learned_words[2*i]) == spiral) begin
                seen++;
                if (seen == position) begin
                    word = learned_words[2*i + 1];
                    return 1'b1;
                end
            end
        return 1'b0;
    endfunction

    // Position of a read value in a history, at or after 'from', or -1
    function automatic int record_position(input int kind, input int bank, input int spiral, input logic [31:0] value,
                                           input int from, input int last_record);
        logic [31:0] word;
        for (int position = from; record_history(kind, bank, spiral, position, last_record, word); position++)
            if (word === value)
                return position;
        return -1;
    endfunction

    function automatic int learned_position(input int spiral, input logic [31:0] value, input int from, input int last_write);
        logic [31:0] word;
        for (int position = from; position <= learned_count; position++) begin
            if (!learned_history(spiral, position, last_write, word)) begin
                if (position > 0)
                    return -1;
            end
            else if (word === value)
                return position;
        end
        return -1;
    endfunction

    // Index of the last learned write that the first tracked spirals can have made
    function automatic int last_learned_write(input int spirals_done);
        return ((learned_count < spirals_done) ? learned_count : spirals_done) - 1;
    endfunction

    // Pass bookkeeping
    function automatic void plan_in_order();
        for (int m = 0; m < correction_count; m++)
            plan[m] = m;
        plan_count = correction_count;
    endfunction

    function automatic void begin_pass();
        taken = 0;
        link_prev_valid = 1'b0;
        link_prev_taken = 1'b0;
        gate_mismatches = 0;
        samples_driven = 0;
        span_cycle_first = 0;
        span_cycle_last = -1;
    endfunction

    task automatic prefill_records();
        for (int i = 0; i < watch_count; i++)
            for (int bank = 0; bank < 2; bank++)
                for (int kind = 0; kind < 2; kind++)
                    apb_write(record_address(kind, bank, watch_spiral[i]), prefill_word(kind, bank, watch_spiral[i]));
        if (sentinel_spiral >= 0)
            for (int bank = 0; bank < 2; bank++)
                for (int kind = 0; kind < 2; kind++)
                    apb_write(record_address(kind, bank, sentinel_spiral), prefill_word(kind, bank, sentinel_spiral));
    endtask

    // Prefill, setup writes and the wait for SEARCH
    task automatic prepare_case();
        logic [31:0] status;
        int polls;
        begin_pass();
        link_checks = 1'b1;
        gate_checks = 1'b0;
        gate_low_required = 1'b1;
        prefill_records();
        for (int i = 0; i < setup_count; i++)
            apb_write(setup_words[i][47:32], setup_words[i][31:0]);
        polls = 0;
        do begin
            apb_read(ADDR_STATUS, status);
            polls++;
        end while (status[1:0] != 2'd2 && polls < 20);
        if (status[1:0] != 2'd2)
            fail($sformatf("STATUS.state is %0d after enable, never 2", status[1:0]));
    endtask

    // The expected files assume a saturated quiet count, except in acquisition
    task automatic start_stream();
        if (case_name != "acquisition")
            core_cycles(search_gap + 16);
        gate_checks = 1'b1;
        stream_request = 1'b1;
        wait (streaming);
    endtask

    task automatic stop_stream();
        stream_request = 1'b0;
        @(posedge core_clk);
        streaming = 1'b0;
        gate_checks = 1'b0;
    endtask

    // End of the stream: every correction taken, then STATUS and the disable
    task automatic finish_stream(input int revolutions_before);
        logic [31:0] status;
        logic [31:0] next_status;
        int swaps;
        int last_bank;
        int deadline;
        wait_stream_cycle(stream_length);
        deadline = core_cycle + 200;
        wait (taken >= plan_count || core_cycle >= deadline);
        if (taken < plan_count)
            fail($sformatf("%0d of %0d corrections were taken", taken, plan_count));

        swaps = 0;
        last_bank = -1;
        for (int j = 0; j < record_count; j++)
            if (int'(record_words[3*j][11:0]) == spirals_per_rev - 1) begin
                swaps++;
                last_bank = record_words[3*j][15:12];
            end
        apb_read(ADDR_STATUS, status);
        if (guard_count > 0 && status[1:0] != 2'd3)
            fail($sformatf("STATUS.state is %0d at the end of the stream, expected 3", status[1:0]));
        if (int'(status[31:16]) != revolutions_before + swaps)
            fail($sformatf("STATUS.revolutions is %0d, expected %0d", status[31:16], revolutions_before + swaps));
        if (swaps > 0 && (status[2] != last_bank[0] || !status[3]))
            fail($sformatf("STATUS is %h, expected completed bank %0d and any_completed", status, last_bank));

        apb_write(ADDR_CONTROL, setup_value[ADDR_CONTROL[7:2]] & 32'hFFFF_FFFE);
        stop_stream();
        next_status = status;
        apb_read(ADDR_STATUS, status);
        if (status[1:0] != 2'd0)
            fail($sformatf("STATUS.state is %0d after enable was cleared", status[1:0]));
        if (status[31:2] !== next_status[31:2])
            fail($sformatf("STATUS changed from %h to %h when enable was cleared", next_status, status));
        apb_expect(ADDR_INTEGRATOR_TIME, 32'h0, "INTEGRATOR_TIME in IDLE");
        apb_expect(ADDR_INTEGRATOR_POS, 32'h0, "INTEGRATOR_POS in IDLE");
    endtask

    // Final memory contents
    task automatic check_memories(input int last_record, input int last_learned);
        logic [31:0] data;
        logic [31:0] expected;
        for (int i = 0; i < watch_count; i++)
            for (int bank = 0; bank < 2; bank++)
                for (int kind = 0; kind < 2; kind++) begin
                    expected = record_final(kind, bank, watch_spiral[i], last_record);
                    apb_read(record_address(kind, bank, watch_spiral[i]), data);
                    if (data !== expected) begin
                        record_mismatches++;
                        fail($sformatf("record %s of bank %0d spiral %0d is %h, expected %h",
                                       kind ? "ampos" : "time", bank, watch_spiral[i], data, expected));
                    end
                end
        if (sentinel_spiral >= 0)
            for (int bank = 0; bank < 2; bank++)
                for (int kind = 0; kind < 2; kind++) begin
                    apb_read(record_address(kind, bank, sentinel_spiral), data);
                    if (data !== prefill_word(kind, bank, sentinel_spiral)) begin
                        record_mismatches++;
                        fail($sformatf("record word of unused spiral %0d was written", sentinel_spiral));
                    end
                end
        for (int i = 0; i < watch_count; i++) begin
            int spiral;
            int position;
            spiral = watch_spiral[i];
            if (learned_known[spiral]) begin
                position = 0;
                expected = learned_init[spiral];
                while (learned_history(spiral, position + 1, last_learned, data)) begin
                    position++;
                    expected = data;
                end
                apb_read(LEARNED_BASE + 16'(4 * spiral), data);
                if (data !== expected) begin
                    record_mismatches++;
                    fail($sformatf("learned RRO entry %0d is %h, expected %h", spiral, data, expected));
                end
            end
            if (current_known[spiral])
                apb_expect(CURRENT_BASE + 16'(4 * spiral), current_init[spiral], "current RRO entry");
        end
    endtask

    // One whole pass of the case, with an activity beside the stream
    task automatic run_case(input int activity);
        logic [31:0] status;
        int revolutions_before;
        apb_read(ADDR_STATUS, status);
        revolutions_before = status[31:16];
        prepare_case();
        start_stream();
        fork
            run_activity(activity);
            finish_stream(revolutions_before);
        join
        check_memories(record_count, learned_count);
    endtask

    task automatic run_activity(input int activity);
        case (activity)
            ACTIVITY_HAMMER: hammer_memories();
            ACTIVITY_STRADDLE: straddle_readout();
            ACTIVITY_APB_RESETS: apb_resets_in_traffic();
            ACTIVITY_READOUT: revolution_readout();
            default: ;
        endcase
    endtask

    // Memory contention: APB accesses to every shared macro while tracking
    task automatic hammer_memories();
        int record_seen [0:1][0:1][0:63];
        int learned_seen [0:63];
        apb_result_t result;
        logic [31:0] value;
        int choice;
        int index;
        int spiral;
        int bank;
        int kind;
        int position;
        int count;
        for (int i = 0; i < 64; i++) begin
            learned_seen[i] = 0;
            for (int b = 0; b < 2; b++)
                for (int k = 0; k < 2; k++)
                    record_seen[b][k][i] = 0;
        end
        count = 0;
        while (core_cycle - stream_start < stream_length - 40) begin
            choice = $urandom_range(5);
            index = $urandom_range(watch_count - 1);
            spiral = watch_spiral[index];
            case (choice)
                0: begin
                    bank = $urandom_range(1);
                    kind = $urandom_range(1);
                    apb_access(1'b0, record_address(kind, bank, spiral), 32'h0, result);
                    position = record_position(kind, bank, spiral, result.data, record_seen[bank][kind][index], record_count);
                    if (!result.error && position < 0)
                        fail($sformatf("record word %0d of bank %0d spiral %0d read %h out of its write order",
                                       kind, bank, spiral, result.data));
                    else if (position >= 0)
                        record_seen[bank][kind][index] = position;
                end
                1: begin
                    apb_access(1'b0, LEARNED_BASE + 16'(4 * spiral), 32'h0, result);
                    if (learned_known[spiral]) begin
                        position = learned_position(spiral, result.data, learned_seen[index], learned_count);
                        if (!result.error && position < 0)
                            fail($sformatf("learned RRO entry %0d read %h out of its write order", spiral, result.data));
                        else if (position >= 0)
                            learned_seen[index] = position;
                    end
                end
                2: begin
                    apb_access(1'b0, CURRENT_BASE + 16'(4 * spiral), 32'h0, result);
                    if (current_known[spiral] && result.data !== current_init[spiral])
                        fail($sformatf("current RRO entry %0d read %h, expected %h", spiral, result.data, current_init[spiral]));
                end
                3: begin
                    logic [15:0] address;
                    value = $urandom;
                    case ($urandom_range(2))
                        0: address = record_address($urandom_range(1), $urandom_range(1), 500 + $urandom_range(11));
                        1: address = CURRENT_BASE + 16'(4 * (500 + $urandom_range(11)));
                        default: address = LEARNED_BASE + 16'(4 * (500 + $urandom_range(11)));
                    endcase
                    apb_access(1'b1, address, value, result);
                    check_normal(result, address, "contended write");
                    if (result.waits > APB_FAIR_WAITS)
                        fail($sformatf("contended write waited %0d cycles", result.waits));
                    apb_access(1'b0, address, 32'h0, result);
                    if (result.data !== value)
                        fail($sformatf("scratch word %h read %h after writing %h", address, result.data, value));
                end
                4: begin
                    index = $urandom_range(255);
                    apb_access(1'b0, TEMPLATE_BASE + 16'(4 * index), 32'h0, result);
                    if (template_known[index] && result.data !== template_init[index])
                        fail($sformatf("template word %0d read %h, expected %h", index, result.data, template_init[index]));
                end
                default: begin
                    apb_access(1'b0, ADDR_STATUS, 32'h0, result);
                    if (result.data[1:0] != 2'd2 && result.data[1:0] != 2'd3)
                        fail($sformatf("STATUS.state is %0d while streaming", result.data[1:0]));
                end
            endcase
            check_normal(result, apb_paddr, "contended access");
            if (result.waits > APB_FAIR_WAITS)
                fail($sformatf("contended access waited %0d cycles", result.waits));
            count++;
        end
        $display("contention: %0d APB accesses during the stream", count);
    endtask

    // Learned writes made by the tracked spirals up to record 'last_record'
    function automatic int learned_writes_until(input int last_record);
        int count;
        count = 0;
        for (int m = 0; m < correction_count && m < learned_count; m++)
            if (correction_record[m] <= last_record)
                count = m + 1;
        return count;
    endfunction

    // Software readout of each completed revolution
    // The engine writes only the active bank, so reading the completed one meets no
    // contention, and every record is checked before the bank is filled again. The
    // learned entries are read as well, before the next revolution writes them again.
    task automatic revolution_readout();
        logic [31:0] status;
        logic [31:0] data;
        logic [31:0] expected;
        int swap_record [0:MAX_LIST-1];
        int swaps;
        int revolutions_base;
        int done;
        int bank;
        swaps = 0;
        for (int j = 0; j < record_count; j++)
            if (int'(record_words[3*j][11:0]) == spirals_per_rev - 1) begin
                swap_record[swaps] = j;
                swaps++;
            end
        apb_read(ADDR_STATUS, status);
        revolutions_base = status[31:16];
        done = 0;
        while (core_cycle - stream_start < stream_length - 60) begin
            core_cycles(40);
            apb_read(ADDR_STATUS, status);
            while (done < swaps && int'(status[31:16]) - revolutions_base > done) begin
                bank = record_words[3*swap_record[done]][15:12];
                if (int'(status[31:16]) - revolutions_base == done + 1 && status[2] != bank[0])
                    fail($sformatf("STATUS.completed_bank is %0d after swap %0d, expected %0d", status[2], done + 1, bank));
                for (int i = 0; i < watch_count; i++)
                    for (int kind = 0; kind < 2; kind++) begin
                        expected = record_final(kind, bank, watch_spiral[i], swap_record[done]);
                        apb_read(record_address(kind, bank, watch_spiral[i]), data);
                        if (data !== expected) begin
                            record_mismatches++;
                            fail($sformatf("revolution %0d: record %s of bank %0d spiral %0d is %h, expected %h", done + 1,
                                           kind ? "ampos" : "time", bank, watch_spiral[i], data, expected));
                        end
                    end
                check_learned_entries(learned_writes_until(swap_record[done]) - 1, $sformatf("revolution %0d", done + 1));
                done++;
            end
        end
        if (done < swaps)
            $display("readout: %0d of %0d revolutions read during the stream", done, swaps);
    endtask

    // Learned entries hold the value of their last write up to 'last_write', or of the one after
    task automatic check_learned_entries(input int last_write, input string what);
        logic [31:0] data;
        int spiral;
        int position;
        int reached;
        logic [31:0] word;
        for (int i = 0; i < watch_count; i++) begin
            spiral = watch_spiral[i];
            if (!learned_known[spiral])
                continue;
            reached = 0;
            while (learned_history(spiral, reached + 1, last_write, word))
                reached++;
            apb_read(LEARNED_BASE + 16'(4 * spiral), data);
            position = learned_position(spiral, data, reached, learned_count - 1);
            if (position != reached && position != reached + 1) begin
                record_mismatches++;
                fail($sformatf("%s: learned RRO entry %0d is %h, expected write %0d of its history", what, spiral, data, reached));
            end
        end
    endtask

    // Record readout across each bank swap
    task automatic straddle_readout();
        logic [31:0] status;
        logic [31:0] next_status;
        logic [31:0] time_word;
        logic [31:0] ampos_word;
        logic [31:0] old_time;
        logic [31:0] new_time;
        logic [31:0] old_ampos;
        logic [31:0] new_ampos;
        int revolutions_base;
        int swaps;
        int bank;
        int straddles;
        apb_read(ADDR_STATUS, status);
        revolutions_base = int'(status[31:16]);
        swaps = 0;
        straddles = 0;
        for (int j = 0; j < record_count; j++) begin
            if (int'(record_words[3*j][11:0]) != spirals_per_rev - 1)
                continue;
            swaps++;
            bank = record_words[3*j][15:12];
            new_time = record_words[3*j + 1];
            new_ampos = record_words[3*j + 2];
            old_time = record_final(0, bank, spirals_per_rev - 1, j - 1);
            old_ampos = record_final(1, bank, spirals_per_rev - 1, j - 1);
            if (int'(guard_words[j][30:0]) + 60 > stream_length - 40)
                continue;
            wait_stream_cycle(int'(guard_words[j][30:0]) - 12);
            apb_read(ADDR_STATUS, status);
            while (core_cycle - stream_start < int'(guard_words[j][30:0]) + 60) begin
                apb_read(record_address(0, bank, spirals_per_rev - 1), time_word);
                apb_read(record_address(1, bank, spirals_per_rev - 1), ampos_word);
                apb_read(ADDR_STATUS, next_status);
                if (int'(status[31:16]) >= revolutions_base + swaps) begin
                    if (time_word !== new_time || ampos_word !== new_ampos)
                        fail($sformatf("after swap %0d the completed bank reads %h %h, expected %h %h",
                                       swaps, time_word, ampos_word, new_time, new_ampos));
                    if (status[2] != bank[0])
                        fail($sformatf("STATUS.completed_bank is %0d after swap %0d, expected %0d", status[2], swaps, bank));
                end
                else begin
                    if (time_word !== old_time && time_word !== new_time)
                        fail($sformatf("time word of spiral %0d reads %h, neither %h nor %h", spirals_per_rev - 1, time_word, old_time, new_time));
                    if (ampos_word !== old_ampos && ampos_word !== new_ampos)
                        fail($sformatf("ampos word of spiral %0d reads %h, neither %h nor %h", spirals_per_rev - 1, ampos_word, old_ampos, new_ampos));
                    if (int'(next_status[31:16]) >= revolutions_base + swaps)
                        straddles++;
                end
                status = next_status;
            end
            if (int'(status[31:16]) != revolutions_base + swaps)
                fail($sformatf("STATUS.revolutions is %0d after swap %0d, expected %0d", status[31:16], swaps, revolutions_base + swaps));
        end
        if (straddles == 0)
            fail("no record readout straddled a bank swap");
        $display("boundary: %0d readouts straddled a bank swap", straddles);
    endtask

    // APB resets while the engine tracks, which must run on
    task automatic apb_resets_in_traffic();
        apb_result_t result;
        logic [15:0] scratch;
        logic [31:0] data;
        int points [0:2];
        scratch = CURRENT_BASE + 16'(4 * 505);
        points[0] = correction_guard[0] + LATENCY - 3;
        points[1] = (correction_guard[1] + correction_guard[2]) / 2;
        points[2] = correction_guard[2] + 4;
        apb_write(scratch, 32'h1111_0000);
        for (int i = 0; i < 3; i++) begin
            wait_stream_cycle(points[i]);
            fork
                case (i)
                    0: apb_access(1'b0, ADDR_STATUS, 32'h0, result);
                    1: apb_access(1'b1, scratch, 32'h2222_0000 + 32'(i), result);
                    default: ;
                endcase
                begin
                    @(posedge apb_pclk);
                    apb_cycles(i == 1 ? 3 : 0);
                    #(apb_period_ns * 0.29);
                    assert_reset(RESET_APB, apb_reset_ns);
                end
            join
            if (!apb_pready || apb_pslverr)
                fail("APB side is not idle after apb_presetn");
            first_access_after_reset("apb_presetn in traffic", i[0]);
            apb_expect(ADDR_ID, ID_VALUE, "ID after apb_presetn");
            apb_read(ADDR_STATUS, data);
            if (data[1:0] != 2'd3)
                fail($sformatf("STATUS.state is %0d after apb_presetn, expected 3", data[1:0]));
            apb_expect(ADDR_MARK_SPACING, setup_value[ADDR_MARK_SPACING[7:2]] & 32'h0000_FFFF, "MARK_SPACING after apb_presetn");
            apb_read(scratch, data);
            if (data !== 32'h1111_0000 && data !== 32'h2222_0001)
                fail($sformatf("scratch word reads %h after apb_presetn in a write", data));
        end
        apb_expect(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT");
    endtask

    // Register file
    task automatic check_register_file();
        logic [15:0] rw_address [0:11];
        logic [31:0] rw_mask [0:11];
        logic [15:0] ro_address [0:4];
        logic [15:0] unmapped [0:9];
        logic [31:0] value [0:11];
        rw_address = '{ADDR_CONTROL, ADDR_TEMPLATE_SELECT, ADDR_MARK_SPACING, ADDR_SPIRAL_SPACING, ADDR_BURST,
                       ADDR_SEARCH_GAP, ADDR_SPIRALS, ADDR_AMP_MIN, ADDR_GAIN_TIME, ADDR_GAIN_POS, ADDR_GAIN_CROSS, ADDR_LEARN};
        rw_mask = '{32'h0000_0006, 32'h0000_001F, 32'h0000_FFFF, 32'h000F_FFFF, 32'h0000_1F7F,
                    32'h0000_FFFF, 32'h03FF_03FF, 32'h0003_FFFF, 32'h0FFF_0FFF, 32'h0FFF_0FFF, 32'h0FFF_0FFF, 32'h0000_000F};
        ro_address = '{ADDR_ID, ADDR_STATUS, ADDR_DROP_COUNT, ADDR_INTEGRATOR_TIME, ADDR_INTEGRATOR_POS};
        unmapped = '{16'h0044, 16'h00FC, 16'h0100, 16'h0FFC, 16'h1400, 16'h1FFC, 16'h5000, 16'h8000, 16'hC000, 16'hFFFC};

        // Reset values
        apb_expect(ADDR_ID, ID_VALUE, "ID");
        apb_expect(ADDR_ID | 16'h0003, ID_VALUE, "ID at a byte offset");
        for (int i = 0; i < 12; i++)
            apb_expect(rw_address[i], 32'h0, "register after reset");
        for (int i = 1; i < 5; i++)
            apb_expect(ro_address[i], 32'h0, "status register after reset");

        // Fields
        for (int i = 0; i < 12; i++) begin
            apb_write(rw_address[i], 32'hFFFF_FFFF & (i == 0 ? 32'hFFFF_FFFE : 32'hFFFF_FFFF));
            apb_expect(rw_address[i], rw_mask[i], "register with all bits written");
        end
        for (int i = 0; i < 12; i++) begin
            value[i] = $urandom & rw_mask[i];
            apb_write(rw_address[i], value[i] | ~rw_mask[i] & (i == 0 ? 32'hFFFF_FFFE : 32'hFFFF_FFFF));
        end
        for (int i = 0; i < 12; i++)
            apb_expect(rw_address[i], value[i], "register with random bits written");

        // Complements in reverse order, so a write that reaches another register shows
        for (int i = 11; i >= 0; i--) begin
            value[i] = ~value[i] & rw_mask[i];
            apb_write(rw_address[i], value[i]);
        end
        for (int i = 0; i < 12; i++)
            apb_expect(rw_address[i], value[i], "register with its complement written");

        // CONTROL holds against writes elsewhere whose low bits differ
        for (int round = 0; round < 2; round++) begin
            apb_write(ADDR_CONTROL, round ? 32'h0 : 32'h6);
            for (int i = 1; i < 12; i++)
                apb_write(rw_address[i], (round ? 32'h6 : 32'h0) | ($urandom & rw_mask[i] & 32'hFFFF_FFF8));
            apb_expect(ADDR_CONTROL, round ? 32'h0 : 32'h6, "CONTROL after writes to the other registers");
        end
        for (int i = 0; i < 12; i++) begin
            value[i] = $urandom & rw_mask[i];
            apb_write(rw_address[i], value[i]);
        end

        // Read-only and unmapped addresses
        for (int i = 0; i < 5; i++)
            apb_expect_error(1'b1, ro_address[i], 32'hFFFF_FFFF, "write to a read-only register");
        apb_expect(ADDR_ID, ID_VALUE, "ID after a write");
        apb_expect(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT after a write");
        apb_write(TEMPLATE_BASE, 32'h0123_4567);
        apb_write(CURRENT_BASE, 32'h89AB_CDEF);
        for (int i = 0; i < 10; i++) begin
            apb_expect_error(1'b0, unmapped[i], 32'h0, "read of an unmapped address");
            apb_expect_error(1'b1, unmapped[i], 32'hDEAD_BEEF, "write to an unmapped address");
        end
        apb_expect(TEMPLATE_BASE, 32'h0123_4567, "template word 0 after unmapped writes");
        apb_expect(CURRENT_BASE, 32'h89AB_CDEF, "current RRO word 0 after unmapped writes");
        for (int i = 0; i < 12; i++)
            apb_expect(rw_address[i], value[i], "register after unmapped writes");
    endtask

    task automatic expect_reset_values(input string what);
        logic [15:0] address;
        for (int i = 1; i <= 16; i++) begin
            address = 16'(4 * i);
            apb_expect(address, 32'h0, what);
        end
    endtask

    // One case with an activity beside it
    task automatic test_case(input string name, input int activity);
        load_case(name);
        plan_in_order();
        run_case(activity);
    endtask

    // Missed marks, then a second setup, which starts again in bank 0 with clear integrators
    task automatic test_missed();
        test_case("missed", ACTIVITY_READOUT);
        test_case("peaks", ACTIVITY_NONE);
    endtask

    // Back-pressure: sv_ready low over groups of corrections
    task automatic test_backpressure();
        int arrival [0:MAX_LIST-1];
        int drops;
        int count;
        load_case("traffic");
        if (correction_count < 8) begin
            fail("traffic case has fewer than 8 corrections");
            return;
        end
        for (int m = 0; m < correction_count; m++)
            arrival[m] = correction_guard[m] + LATENCY;

        // Four corrections while held: the first stays, two are replaced, the newest is kept
        ready_low_from[0] = arrival[1] - 40;
        ready_low_to[0] = arrival[4] + 60;
        // Ready low for three cycles as a correction arrives
        ready_low_from[1] = arrival[5] - 1;
        ready_low_to[1] = arrival[5] + 3;
        // Two corrections while held, both taken back to back
        ready_low_from[2] = arrival[6] - 30;
        ready_low_to[2] = arrival[7] + 12;
        ready_low_count = 3;

        count = 0;
        for (int m = 0; m < correction_count; m++)
            if (m != 2 && m != 3) begin
                plan[count] = m;
                count++;
            end
        plan_count = count;
        drops = 2;
        fork
            run_case(ACTIVITY_NONE);
            begin
                wait_stream_cycle(ready_low_to[0] + 20);
                apb_expect(ADDR_DROP_COUNT, 32'(drops), "DROP_COUNT after the first hold");
            end
        join

        // The kept correction follows the held one in the next cycle
        if (taken_cycle[2] != taken_cycle[1] + 1)
            fail($sformatf("the pending correction was taken %0d cycles after the held one, expected 1", taken_cycle[2] - taken_cycle[1]));
        if (taken_cycle[5] != taken_cycle[4] + 1)
            fail($sformatf("the second held correction was taken %0d cycles after the first, expected 1", taken_cycle[5] - taken_cycle[4]));
        apb_expect(ADDR_DROP_COUNT, 32'(drops), "DROP_COUNT at the end");
    endtask

    // Boundary: records read across the swap
    task automatic test_boundary();
        load_case("boundary");
        plan_in_order();
        run_case(ACTIVITY_STRADDLE);
    endtask

    // Core reset in mid-traffic, then a whole clean pass
    task automatic core_reset_in_traffic();
        apb_result_t result;
        logic [31:0] data;
        int reset_point;
        int records_done;
        int position;
        load_case("traffic");
        plan_in_order();
        prepare_case();
        start_stream();
        reset_point = (correction_guard[1] + correction_guard[2]) / 2;
        wait_stream_cycle(reset_point);
        fork
            apb_access(1'b0, record_address(0, 0, watch_spiral[0]), 32'h0, result);
            begin
                @(posedge apb_pclk);
                apb_cycles(3);
                #(apb_period_ns * 0.61);
                assert_reset(RESET_CORE, core_reset_ns);
            end
        join
        if (result.aborted || result.timeout)
            fail("the access in progress at core reset did not end");
        else if (!result.error && result.done_time > core_reset_fall_time + 4.0 * apb_period_ns)
            fail("an access completed normally long after core reset was asserted");
        plan_count = taken;
        stop_stream();
        first_access_after_reset("core_rst_n in traffic", 1'b1);
        expect_reset_values("register after core reset in traffic");

        // Memories keep their contents
        for (int i = 0; i < 256; i++)
            if (template_known[i] && i % 3 == 0)
                apb_expect(TEMPLATE_BASE + 16'(4 * i), template_init[i], "template word after core reset");
        records_done = 0;
        for (int j = 0; j < guard_count; j++)
            if (int'(guard_words[j][30:0]) < reset_point)
                records_done = j + 1;
        for (int i = 0; i < watch_count; i++) begin
            int spiral;
            spiral = watch_spiral[i];
            if (current_known[spiral])
                apb_expect(CURRENT_BASE + 16'(4 * spiral), current_init[spiral], "current RRO entry after core reset");
            for (int bank = 0; bank < 2; bank++)
                for (int kind = 0; kind < 2; kind++) begin
                    apb_read(record_address(kind, bank, spiral), data);
                    if (data !== record_final(kind, bank, spiral, records_done - 1))
                        fail($sformatf("record word %0d of bank %0d spiral %0d is %h after core reset, expected %h",
                                       kind, bank, spiral, data, record_final(kind, bank, spiral, records_done - 1)));
                end
            if (learned_known[spiral]) begin
                apb_read(LEARNED_BASE + 16'(4 * spiral), data);
                position = learned_position(spiral, data, 0, last_learned_write(records_done));
                if (position < 0)
                    fail($sformatf("learned RRO entry %0d is %h after core reset, not a value it has held", spiral, data));
            end
        end
    endtask

    task automatic test_reset_traffic();
        load_case("traffic");
        plan_in_order();
        run_case(ACTIVITY_APB_RESETS);
        core_reset_in_traffic();
        load_case("traffic");
        plan_in_order();
        run_case(ACTIVITY_NONE);
    endtask

    // Core reset in the cycle of the first correction and of its learned RRO write
    task automatic test_reset_link();
        int offsets [0:6];
        bit before_edge [0:6];
        int target;
        int spiral;
        int record_index;
        logic [31:0] data;
        int position;
        int learned_new;
        offsets = '{-3, -2, -1, 0, 0, 1, -1};
        before_edge = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1};
        load_case("traffic");
        for (int trial = 0; trial < 7; trial++) begin
            plan_in_order();
            prepare_case();
            start_stream();
            target = stream_start + correction_guard[0] + LATENCY + offsets[trial];
            wait (core_cycle >= target - 1);
            @(posedge core_clk);
            if (before_edge[trial])
                #(core_period_ns - 0.1);
            else
                #0.1;
            assert_reset(RESET_CORE, core_reset_ns);
            plan_count = taken;
            stop_stream();
            wait_sixth_apb_cycle();
            expect_reset_values("register after core reset at the first correction");

            // The learned entry holds its old or its new value, and nothing else moved
            record_index = correction_record[0];
            spiral = record_words[3*record_index][11:0];
            learned_new = -1;
            for (int i = 0; i < watch_count; i++) begin
                int other;
                other = watch_spiral[i];
                if (learned_known[other]) begin
                    apb_read(LEARNED_BASE + 16'(4 * other), data);
                    position = learned_position(other, data, 0, 0);
                    if (position < 0 || (other != spiral && position != 0))
                        fail($sformatf("trial %0d: learned RRO entry %0d is %h after core reset", trial, other, data));
                    if (other == spiral)
                        learned_new = position;
                end
                if (current_known[other])
                    apb_expect(CURRENT_BASE + 16'(4 * other), current_init[other], "current RRO entry after core reset");
                for (int bank = 0; bank < 2; bank++)
                    for (int kind = 0; kind < 2; kind++) begin
                        apb_read(record_address(kind, bank, other), data);
                        if (record_position(kind, bank, other, data, 0, record_index) < 0)
                            fail($sformatf("trial %0d: record word %0d of bank %0d spiral %0d is %h after core reset",
                                           trial, kind, bank, other, data));
                    end
            end
            if (taken > 1)
                fail($sformatf("trial %0d: %0d corrections taken before the reset", trial, taken));
            $display("reset %0d cycles from the first correction%s: %0d taken, learned entry %s", offsets[trial],
                     before_edge[trial] ? ", late in the cycle" : "", taken,
                     learned_new == 1 ? "written" : learned_new == 0 ? "kept" : "unknown");
        end
        plan_in_order();
        run_case(ACTIVITY_NONE);
    endtask

    // One reset asserted in one apb_pclk cycle of a transfer
    task automatic reset_in_transfer(input int kind, input bit write, input int cycle, input real phase_ns, input int trial);
        apb_result_t result;
        logic [15:0] target;
        logic [15:0] neighbour;
        logic [15:0] other;
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] data;
        logic [31:0] register_value;
        bit done;
        target = LEARNED_BASE + 16'(4 * (400 + 2 * (trial % 40)));
        neighbour = target + 16'd4;
        other = CURRENT_BASE + 16'(4 * (400 + trial % 80));
        old_value = {16'hA000 | 16'(trial), 16'h0F0F};
        new_value = {16'h5000 | 16'(trial), 16'hF0F0};
        register_value = 32'h100 + 32'(trial);
        apb_write(target, old_value);
        apb_write(neighbour, ~old_value);
        apb_write(ADDR_MARK_SPACING, register_value);

        // The transfer and the reset beside it
        // A core reset lands 0.1 ns from a core edge, where a cut macro access would show.
        fork
            apb_access(write, target, new_value, result);
            begin
                @(posedge apb_pclk);
                apb_cycles(cycle);
                #(phase_ns);
                if (kind != RESET_APB) begin
                    @(posedge core_clk);
                    #(trial % 2 ? core_period_ns - 0.1 : 0.1);
                end
                assert_reset(kind, reset_length(kind));
            end
        join

        if (result.timeout)
            fail($sformatf("trial %0d: the transfer never ended", trial));
        else if (!result.aborted && !result.error) begin
            if (kind != RESET_APB && result.done_time > core_reset_fall_time + 4.0 * apb_period_ns)
                fail($sformatf("trial %0d: the transfer completed normally long after core reset", trial));
            if (!write && result.data !== old_value)
                fail($sformatf("trial %0d: the read returned %h, expected %h", trial, result.data, old_value));
        end
        if (kind == RESET_CORE && result.aborted)
            fail($sformatf("trial %0d: the transfer was aborted without an APB reset", trial));
        done = write && !result.aborted && !result.error && !result.timeout;

        // An access in the first cycle after the reset, then normal accesses with no
        // repeat of the interrupted one
        first_access_after_reset($sformatf("trial %0d", trial), trial[0]);
        apb_read(target, data);
        if (done && data !== new_value)
            fail($sformatf("trial %0d: completed write lost, target reads %h", trial, data));
        else if (!write && data !== old_value)
            fail($sformatf("trial %0d: a read changed the target to %h", trial, data));
        else if (data !== old_value && data !== new_value)
            fail($sformatf("trial %0d: target reads %h, neither the old nor the new value", trial, data));
        apb_expect(neighbour, ~old_value, $sformatf("trial %0d: neighbour word", trial));
        apb_write(other, 32'hC0DE_0000 + 32'(trial));
        apb_expect(ADDR_ID, ID_VALUE, $sformatf("trial %0d: ID after the reset", trial));
        apb_expect(other, 32'hC0DE_0000 + 32'(trial), $sformatf("trial %0d: word written after the reset", trial));
        apb_expect(target, data, $sformatf("trial %0d: target read again", trial));
        apb_expect(ADDR_MARK_SPACING, (kind == RESET_APB) ? register_value : 32'h0,
                   $sformatf("trial %0d: MARK_SPACING after the reset", trial));
        $display("trial %0d: %s in cycle %0d of a %s: %s, target %s", trial,
                 kind == RESET_CORE ? "core_rst_n" : kind == RESET_APB ? "apb_presetn" : "both resets", cycle,
                 write ? "write" : "read", result.aborted ? "aborted" : result.error ? "pslverr" : "completed",
                 data === new_value ? "new" : "old");
    endtask

    // Accesses while the core is held in reset
    task automatic accesses_during_core_reset();
        apb_result_t result;
        logic [15:0] target;
        target = CURRENT_BASE + 16'(4 * 480);
        apb_write(target, 32'h0BAD_0000);
        core_rst_n = 1'b0;
        apb_cycles(4);
        for (int i = 0; i < 3; i++) begin
            apb_access(i != 1, target, 32'h0BAD_0001 + 32'(i), result);
            if (!result.error || result.waits != 0 || result.data !== 32'h0)
                fail($sformatf("access %0d during core reset: error %b after %0d waits, data %h; expected an error in the first access cycle and 0",
                               i, result.error, result.waits, result.data));
        end
        apb_access(1'b0, ADDR_ID, 32'h0, result);
        if (!result.error || result.waits != 0)
            fail("register read during core reset was not refused at once");
        apb_cycles(2);
        #(apb_period_ns * 0.4);
        core_rst_n = 1'b1;
        apb_cycles_since_release = 0;
        wait_sixth_apb_cycle();
        apb_expect(target, 32'h0BAD_0000, "word written during core reset");
    endtask

    // Reset sweep over a transfer, from a random start
    task automatic test_reset_sweep();
        apb_result_t result;
        int reference_cycles [0:1];
        int trial;
        real phases [0:4];
        phases = '{0.1, 24.9, 12.37, 5.81, 19.03};

        // Random start: no reset yet, samples and link at random, engine set up at random
        random_start();

        check_register_file();
        expect_after_both_resets();
        accesses_during_core_reset();

        // Length of undisturbed transfers
        for (int write = 0; write < 2; write++) begin
            apb_access(write[0], LEARNED_BASE + 16'(4 * 399), 32'h1234_5678, result);
            check_normal(result, LEARNED_BASE + 16'(4 * 399), "reference transfer");
            reference_cycles[write] = result.waits + 3;
            $display("reset sweep: a %s takes %0d access cycles", write ? "write" : "read", result.waits + 1);
        end

        trial = 0;
        for (int kind = 0; kind < 3; kind++)
            for (int write = 1; write >= 0; write--) begin
                if (kind == RESET_BOTH && !write)
                    continue;
                for (int cycle = 0; cycle <= reference_cycles[write]; cycle++) begin
                    apb_slip_ns = 1.37 * (trial % 7);
                    reset_in_transfer(kind, write[0], cycle, phases[trial % 5], trial);
                    trial++;
                end
            end
        $display("reset sweep: %0d trials", trial);

        // Normal operation afterwards
        test_case("peaks", ACTIVITY_NONE);
    endtask

    // Random state before the first reset, then both resets together at the minimum length
    task automatic random_start();
        apb_result_t result;
        apb_lenient = 1'b1;
        noise_samples = 1'b1;
        ready_random = 1'b1;
        core_cycles(20);
        for (int i = 0; i < 6; i++)
            apb_access(1'b1, 16'(4 * $urandom_range(4, 13)), $urandom, result);
        apb_access(1'b1, TEMPLATE_BASE + 16'(4 * $urandom_range(255)), $urandom, result);
        apb_access(1'b1, ADDR_CONTROL, 32'h7, result);
        core_cycles(300 + $urandom_range(200));
        fork
            apb_access(1'b1, 16'(4 * $urandom_range(4, 13)), $urandom, result);
            begin
                @(posedge apb_pclk);
                apb_cycles(2);
                #(apb_period_ns * 0.43);
                assert_reset(RESET_BOTH, core_reset_ns);
            end
        join
        noise_samples = 1'b0;
        ready_random = 1'b0;
        apb_lenient = 1'b0;
        monitors_on = 1'b1;
        link_checks = 1'b1;
        plan_count = 0;
        taken = 0;
        gate_low_required = 1'b1;
        first_access_after_reset("both resets from a random start", 1'b0);
    endtask

    // Register values after both resets
    task automatic expect_after_both_resets();
        apb_slip_ns = 3.3;
        apb_write(ADDR_GAIN_POS, 32'h0123_0456);
        @(posedge apb_pclk);
        #(apb_period_ns * 0.77);
        assert_reset(RESET_BOTH, core_reset_ns);
        first_access_after_reset("both resets", 1'b1);
        expect_reset_values("register after both resets");
    endtask

    // First reset at time zero
    task automatic initial_reset();
        core_rst_n = 1'b0;
        apb_presetn = 1'b0;
        #(2.0 * core_reset_ns);
        @(posedge core_clk);
        #(core_period_ns * 0.3);
        core_rst_n = 1'b1;
        #(apb_period_ns * 1.7);
        apb_presetn = 1'b1;
        apb_cycles_since_release = 0;
        monitors_on = 1'b1;
        wait_sixth_apb_cycle();
    endtask

    // Main sequence
    initial begin
        core_rst_n = 1'b1;
        apb_presetn = 1'b1;
        rc_sample = 24'h0;
        sv_ready = 1'b1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = 16'h0;
        apb_pwdata = 32'h0;
        test_mode = 1'b0;
        scan_enable = 1'b0;
        scan_in = 8'h0;
        core_cycle = 0;
        core_edge_time = -1.0;
        core_reset_edges = 0;
        monitors_on = 1'b0;
        stream_request = 1'b0;
        streaming = 1'b0;
        stream_start = 0;
        noise_samples = 1'b0;
        samples_driven = 0;
        span_cycle_first = 0;
        span_cycle_last = -1;
        gate_checks = 1'b0;
        gate_low_required = 1'b0;
        gate_mismatches = 0;
        link_checks = 1'b0;
        plan_count = 0;
        taken = 0;
        link_prev_valid = 1'b0;
        link_prev_taken = 1'b0;
        ready_low_count = 0;
        ready_random = 1'b0;
        worst_latency = 0;
        latency_samples = 0;
        correction_mismatches = 0;
        record_mismatches = 0;
        apb_cycles_since_release = 0;
        apb_edge_time = -1.0;
        core_reset_fall_time = -1.0;
        apb_accesses = 0;
        apb_lenient = 1'b0;
        apb_busy = 1'b0;
        scratch_value = 32'h0;
        scratch_known = 1'b0;
        #1;

        $display("test %s, core_clk %0.3f ns, apb_pclk %0.3f ns", test_name, core_period_ns, apb_period_ns);
        if (test_name != "reset_sweep")
            initial_reset();

        case (test_name)
            "workload":      test_case("workload", ACTIVITY_READOUT);
            "peaks":         test_case("peaks", ACTIVITY_READOUT);
            "missed":        test_missed();
            "gain":          test_case("gain", ACTIVITY_READOUT);
            "acquisition":   test_case("acquisition", ACTIVITY_READOUT);
            "boundary":      test_boundary();
            "backpressure":  test_backpressure();
            "contention":    test_case("traffic", ACTIVITY_HAMMER);
            "reset_traffic": test_reset_traffic();
            "reset_link":    test_reset_link();
            "reset_sweep":   test_reset_sweep();
            default:         fail($sformatf("unknown test %s", test_name));
        endcase

        // Figures and verdict
        if (test_name == "workload") begin
            real rate;
            rate = 0.0;
            if (span_cycle_last >= span_cycle_first && correction_mismatches == 0 && record_mismatches == 0 && errors == 0)
                rate = real'(samples_driven) / real'(span_cycle_last - span_cycle_first + 1);
            $display("FIGURE samples_per_cycle %0.6f", rate);
        end
        if (latency_samples == 0)
            fail("no correction was presented on a free link");
        $display("FIGURE latency_cycles %0d", worst_latency);
        $display("%0d APB accesses, %0d latency samples, %0d correction, %0d record and %0d gate mismatches, %0d errors",
                 apb_accesses, latency_samples, correction_mismatches, record_mismatches, gate_mismatches, errors);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors", errors);
        $finish;
    end

endmodule
