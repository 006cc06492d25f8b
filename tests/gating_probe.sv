// The top-level testbench beside an ungated reference engine, with clock gate counts
//
// The reference is an earlier revision of the RTL with every module renamed,
// driven by the same inputs as the bench's engine. Their outputs, the
// peak's crossing outputs and its running maximum must agree in every cycle,
// the correlations whenever the window stage reads them, and the search flags
// outside TRACK. At the end we print how many edges each gate passed.
module gating_probe;

    localparam int REPORTED = 20;

    ssw_engine_tb tb ();

    // Reference engine
    logic        reference_window_gate;
    logic [47:0] reference_sv_data;
    logic        reference_sv_valid;
    logic [31:0] reference_prdata;
    logic        reference_pready;
    logic        reference_pslverr;
    logic [7:0]  reference_scan_out;

    ref_ssw_engine reference (
        .core_clk(tb.dut.core_clk),
        .core_rst_n(tb.dut.core_rst_n),
        .rc_sample(tb.dut.rc_sample),
        .rc_window_gate(reference_window_gate),
        .sv_data(reference_sv_data),
        .sv_valid(reference_sv_valid),
        .sv_ready(tb.dut.sv_ready),
        .apb_pclk(tb.dut.apb_pclk),
        .apb_presetn(tb.dut.apb_presetn),
        .apb_psel(tb.dut.apb_psel),
        .apb_penable(tb.dut.apb_penable),
        .apb_pwrite(tb.dut.apb_pwrite),
        .apb_paddr(tb.dut.apb_paddr),
        .apb_pwdata(tb.dut.apb_pwdata),
        .apb_prdata(reference_prdata),
        .apb_pready(reference_pready),
        .apb_pslverr(reference_pslverr),
        .test_mode(tb.dut.test_mode),
        .scan_enable(tb.dut.scan_enable),
        .scan_in(tb.dut.scan_in),
        .scan_out(reference_scan_out)
    );

    // Comparison
    int mismatches = 0;
    int compared = 0;

    task automatic mismatch(string text);
        if (mismatches < REPORTED) begin
            $display("PROBE MISMATCH %0.3f ns: %s", $realtime, text);
        end
        mismatches++;
    endtask

    always @(negedge tb.dut.core_clk) begin
        if (tb.dut.core_rst_n && tb.dut.apb_presetn) begin
            compared++;
            if ({tb.dut.rc_window_gate, tb.dut.sv_valid, tb.dut.sv_data} != {reference_window_gate, reference_sv_valid, reference_sv_data}) begin
                mismatch("window gate or link");
            end
            if ({tb.dut.apb_pready, tb.dut.apb_pslverr} != {reference_pready, reference_pslverr}) begin
                mismatch("APB response");
            end
            if (tb.dut.apb_pready && tb.dut.apb_prdata != reference_prdata) begin
                mismatch("APB read data");
            end
            if ({tb.dut.u_peak.burst_start, tb.dut.u_peak.crossing_done, tb.dut.u_peak.crossing_accept,
                 tb.dut.u_peak.crossing_index, tb.dut.u_peak.crossing_last, tb.dut.u_peak.crossing_offset,
                 tb.dut.u_peak.crossing_amplitude, tb.dut.u_peak.crossing_deviation, tb.dut.u_peak.crossing_fraction}
                != {reference.u_peak.burst_start, reference.u_peak.crossing_done, reference.u_peak.crossing_accept,
                    reference.u_peak.crossing_index, reference.u_peak.crossing_last, reference.u_peak.crossing_offset,
                    reference.u_peak.crossing_amplitude, reference.u_peak.crossing_deviation, reference.u_peak.crossing_fraction}) begin
                mismatch("crossing");
            end
            if ({tb.dut.u_peak.best_value, tb.dut.u_peak.best_left, tb.dut.u_peak.best_right,
                 tb.dut.u_peak.best_offset, tb.dut.u_peak.best_amplitude, tb.dut.u_peak.best_rising,
                 tb.dut.u_peak.best_falling}
                != {reference.u_peak.best_value, reference.u_peak.best_left, reference.u_peak.best_right,
                    reference.u_peak.best_offset, reference.u_peak.best_amplitude, reference.u_peak.best_rising,
                    reference.u_peak.best_falling}) begin
                mismatch("window maximum");
            end
            // Every correlation that the window stage reads: the sync sums and
            // the left neighbour in window and close cycles, the dibit sums of
            // inner lanes
            if (tb.dut.u_peak.win_inner != 4'd0 || tb.dut.u_peak.win_close) begin
                if (tb.dut.u_peak.sync_correlation != reference.u_peak.sync_correlation
                    || tb.dut.u_peak.previous != reference.u_peak.previous) begin
                    mismatch("sync correlation in a window");
                end
                for (int lane = 0; lane < 4; lane++) begin
                    if (tb.dut.u_peak.win_inner[lane]
                        && tb.dut.u_peak.dibit_correlation[lane] != reference.u_peak.dibit_correlation[lane]) begin
                        mismatch("dibit correlation in a window");
                    end
                end
            end
            if (tb.dut.u_sequencer.state != 2'd3
                && {tb.dut.u_peak.search_above, tb.dut.u_peak.search_peak}
                   != {reference.u_peak.search_above, reference.u_peak.search_peak}) begin
                mismatch("search flags outside TRACK");
            end
        end
    end

    // Gate counts
    // tracking is sampled at the falling edge, so it is the value in the
    // cycle that ends at the next rising edge.
    logic       tracking_sampled = 1'b0;
    logic [6:0] memory_previous = '0;
    longint     core_edges = 0;
    longint     track_edges = 0;
    longint     delay_line_edges = 0;
    longint     sync_correlator_edges = 0;
    longint     dibit_correlator_edges = 0;
    longint     peak_edges = 0;
    longint     memory_edges [7];
    longint     memory_track_edges [7];

    initial begin
        for (int m = 0; m < 7; m++) begin
            memory_edges[m] = 0;
            memory_track_edges[m] = 0;
        end
    end

    always @(negedge tb.dut.core_clk) begin
        tracking_sampled = tb.dut.tracking;
    end

    always @(posedge tb.dut.core_clk) begin
        core_edges++;
        if (tracking_sampled) begin
            track_edges++;
        end
    end

    always @(posedge tb.dut.delay_line_clk) begin
        if (tracking_sampled) delay_line_edges++;
    end

    always @(posedge tb.dut.sync_correlator_clk) begin
        if (tracking_sampled) sync_correlator_edges++;
    end

    always @(posedge tb.dut.dibit_correlator_clk) begin
        if (tracking_sampled) dibit_correlator_edges++;
    end

    always @(posedge tb.dut.peak_clk) begin
        if (tracking_sampled) peak_edges++;
    end

    always @(tb.dut.memory_clk) begin
        for (int m = 0; m < 7; m++) begin
            if (tb.dut.memory_clk[m] && !memory_previous[m]) begin
                memory_edges[m]++;
                if (tracking_sampled) memory_track_edges[m]++;
            end
        end
        memory_previous = tb.dut.memory_clk;
    end

    function automatic real percent(longint part, longint whole);
        return (whole == 0) ? 0.0 : 100.0 * real'(part) / real'(whole);
    endfunction

    final begin
        string names [7] = '{"template", "record_time0", "record_time1", "record_ampos0", "record_ampos1",
                             "rro_current", "rro_learned"};
        $display("PROBE core edges %0d, in TRACK %0d", core_edges, track_edges);
        $display("PROBE open in TRACK: delay line %0.1f%%, sync correlator %0.1f%%, dibit correlator %0.1f%%, peak %0.1f%%",
                 percent(delay_line_edges, track_edges), percent(sync_correlator_edges, track_edges),
                 percent(dibit_correlator_edges, track_edges), percent(peak_edges, track_edges));
        for (int m = 0; m < 7; m++) begin
            $display("PROBE memory gate %s open %0.2f%% of all edges, %0.2f%% in TRACK", names[m],
                     percent(memory_edges[m], core_edges), percent(memory_track_edges[m], track_edges));
        end
        $display("PROBE %0d cycles compared, %0d mismatches", compared, mismatches);
        if (mismatches == 0 && compared > 0)
            $display("PROBE PASS");
        else
            $display("PROBE FAIL");
    end

endmodule
