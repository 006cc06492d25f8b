// Models of the kits' latch clock gates, which the Liberty cell models leave out

module records_latch_gate (
    input  logic clk,
    input  logic enable,
    output logic gated_clk
);

    logic enable_latched;

    always_latch begin
        if (!clk)
            enable_latched = enable;
    end

    assign gated_clk = clk & enable_latched;

endmodule

// sky130hd
module sky130_fd_sc_hd__sdlclkp_1 (input logic CLK, input logic GATE, input logic SCE, output logic GCLK);
    records_latch_gate u_gate (.clk(CLK), .enable(GATE | SCE), .gated_clk(GCLK));
endmodule

module sky130_fd_sc_hd__sdlclkp_2 (input logic CLK, input logic GATE, input logic SCE, output logic GCLK);
    records_latch_gate u_gate (.clk(CLK), .enable(GATE | SCE), .gated_clk(GCLK));
endmodule

module sky130_fd_sc_hd__sdlclkp_4 (input logic CLK, input logic GATE, input logic SCE, output logic GCLK);
    records_latch_gate u_gate (.clk(CLK), .enable(GATE | SCE), .gated_clk(GCLK));
endmodule

module sky130_fd_sc_hd__dlclkp_1 (input logic CLK, input logic GATE, output logic GCLK);
    records_latch_gate u_gate (.clk(CLK), .enable(GATE), .gated_clk(GCLK));
endmodule

module sky130_fd_sc_hd__dlclkp_2 (input logic CLK, input logic GATE, output logic GCLK);
    records_latch_gate u_gate (.clk(CLK), .enable(GATE), .gated_clk(GCLK));
endmodule

module sky130_fd_sc_hd__dlclkp_4 (input logic CLK, input logic GATE, output logic GCLK);
    records_latch_gate u_gate (.clk(CLK), .enable(GATE), .gated_clk(GCLK));
endmodule

// IHP SG13G2
module sg13g2_slgcp_1 (input logic CLK, input logic GATE, input logic SCE, output logic GCLK);
    records_latch_gate u_gate (.clk(CLK), .enable(GATE | SCE), .gated_clk(GCLK));
endmodule

module sg13g2_lgcp_1 (input logic CLK, input logic GATE, output logic GCLK);
    records_latch_gate u_gate (.clk(CLK), .enable(GATE), .gated_clk(GCLK));
endmodule
