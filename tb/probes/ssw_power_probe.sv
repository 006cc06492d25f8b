// Cycle counts for the power figures, bound into the RTL beside the bench

module ssw_power_window_probe (
    input logic       clk,
    input logic       rst_n,
    input logic       tracking,
    input logic [3:0] win_inner,
    input logic       win_close,
    input logic       window_gate
);

    longint cycles = 0, running = 0, tracked = 0, inner = 0, inner_tracked = 0, gated = 0, gated_tracked = 0;
    longint windows = 0, closing = 0;
    logic   inner_before = 1'b0;

    always @(posedge clk) begin
        cycles++;
        if (rst_n) running++;
        if (tracking) tracked++;
        if (|win_inner) inner++;
        if (|win_inner && tracking) inner_tracked++;
        if (window_gate) gated++;
        if (window_gate && tracking) gated_tracked++;
        if (|win_inner && !inner_before) windows++;
        if (win_close) closing++;
        inner_before <= |win_inner;
    end

    final $display("POWER window %m cycles %0d running %0d tracking %0d win_inner %0d win_inner_tracking %0d window_gate %0d window_gate_tracking %0d windows %0d win_close %0d",
                   cycles, running, tracked, inner, inner_tracked, gated, gated_tracked, windows, closing);

endmodule

module ssw_power_sram_probe (
    input logic clk,
    input logic enable,
    input logic write
);

    longint cycles = 0, selected = 0, written = 0;

    always @(posedge clk) begin
        cycles++;
        if (enable) selected++;
        if (enable && write) written++;
    end

    final $display("POWER sram %m cycles %0d selected %0d written %0d", cycles, selected, written);

endmodule

bind ssw_sequencer ssw_power_window_probe u_power_probe (.clk(clk), .rst_n(rst_n), .tracking(tracking), .win_inner(win_inner), .win_close(win_close), .window_gate(window_gate));
bind ssw_sram_512x32 ssw_power_sram_probe u_power_probe (.clk(clk), .enable(enable), .write(write));
bind ssw_sram_256x32 ssw_power_sram_probe u_power_probe (.clk(clk), .enable(enable), .write(write));
