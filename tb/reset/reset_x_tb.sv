// Four-state check of ssw_engine's control outputs after each reset
`timescale 1ns / 1ps

module reset_x_tb;

    localparam real CORE_PERIOD = 13.333;
    localparam real APB_PERIOD = 25.0;
    localparam real RESET_LENGTH = 4 * (APB_PERIOD > CORE_PERIOD ? APB_PERIOD : CORE_PERIOD);
    localparam int CHECKED_CYCLES = 500;
    localparam int REPORTED = 10;

    // Clocks
    // The APB clock starts 3.1 ns after the core clock, and the two periods
    // have no common multiple in the run, so their edges drift.
    logic core_clk = 1'b0;
    logic apb_pclk = 1'b0;

    always #(CORE_PERIOD / 2) core_clk = !core_clk;

    initial begin
        #3.1;
        forever #(APB_PERIOD / 2) apb_pclk = !apb_pclk;
    end

    // Idle inputs
    logic        core_rst_n = 1'b1;
    logic        apb_presetn = 1'b1;
    logic        rc_window_gate;
    logic [47:0] sv_data;
    logic        sv_valid;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic [7:0]  scan_out;

    ssw_engine dut (
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .rc_sample(24'd0),
        .rc_window_gate(rc_window_gate),
        .sv_data(sv_data),
        .sv_valid(sv_valid),
        .sv_ready(1'b1),
        .apb_pclk(apb_pclk),
        .apb_presetn(apb_presetn),
        .apb_psel(1'b0),
        .apb_penable(1'b0),
        .apb_pwrite(1'b0),
        .apb_paddr(16'd0),
        .apb_pwdata(32'd0),
        .apb_prdata(apb_prdata),
        .apb_pready(apb_pready),
        .apb_pslverr(apb_pslverr),
        .test_mode(1'b0),
        .scan_enable(1'b0),
        .scan_in(8'd0),
        .scan_out(scan_out)
    );

    // Output checks
    // Control outputs are read at every falling edge of their own clock once
    // a reset has ended. Data outputs are only counted, since no transfer is
    // valid while the inputs are idle. Unknown bits are found by an XOR
    // reduction, because Icarus 13 takes $isunknown of a concatenation as true
    // in an if condition even when every bit is known.
    string phase = "power-up";
    logic  checking = 1'b0;
    int    unknown = 0;
    int    core_cycles = 0;
    int    apb_cycles = 0;
    int    sv_data_unknown = 0;
    int    apb_prdata_unknown = 0;

    task automatic report_unknown(string text);
        if (unknown < REPORTED) begin
            $display("%0.3f ns, after %s: unknown %s", $realtime, phase, text);
        end
        unknown++;
    endtask

    always @(negedge core_clk) begin
        if (checking) begin
            core_cycles++;
            if (^{sv_valid, rc_window_gate, scan_out} === 1'bx) begin
                report_unknown($sformatf("sv_valid %b, rc_window_gate %b, scan_out %b",
                                         sv_valid, rc_window_gate, scan_out));
            end
            if (sv_valid === 1'b1 && ^sv_data === 1'bx) begin
                report_unknown($sformatf("sv_data %h while sv_valid is high", sv_data));
            end
            sv_data_unknown += (^sv_data === 1'bx);
        end
    end

    always @(negedge apb_pclk) begin
        if (checking) begin
            apb_cycles++;
            if (^{apb_pready, apb_pslverr} === 1'bx) begin
                report_unknown($sformatf("apb_pready %b, apb_pslverr %b", apb_pready, apb_pslverr));
            end
            apb_prdata_unknown += (^apb_prdata === 1'bx);
        end
    end

    // Resets
    // Each reset is asserted at a time unrelated to either clock, held for
    // its minimum length and released, and the outputs are then checked for
    // CHECKED_CYCLES core cycles.
    task automatic reset(string name, bit core, bit apb);
        phase = name;
        checking = 1'b0;
        @(negedge core_clk);
        #2.9;
        core_rst_n = !core;
        apb_presetn = !apb;
        #(RESET_LENGTH);
        core_rst_n = 1'b1;
        apb_presetn = 1'b1;
        checking = 1'b1;
        repeat (CHECKED_CYCLES) @(posedge core_clk);
    endtask

    // Every flop starts unknown, with both clocks running and no reset.
    initial begin
        repeat (3) @(posedge apb_pclk);
        reset("both resets", 1'b1, 1'b1);
        reset("core_rst_n alone", 1'b1, 1'b0);
        reset("apb_presetn alone", 1'b0, 1'b1);
        checking = 1'b0;
        $display("checked %0d core and %0d APB cycles after three resets of %0.1f ns",
                 core_cycles, apb_cycles, RESET_LENGTH);
        $display("note: sv_data unknown in %0d core cycles, apb_prdata unknown in %0d APB cycles",
                 sv_data_unknown, apb_prdata_unknown);
        if (unknown > 0) begin
            $display("RESET X FAIL: %0d unknown control outputs", unknown);
        end else begin
            $display("RESET X PASS: no unknown control output");
        end
        $finish;
    end

endmodule
