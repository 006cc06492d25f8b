// Clock gate cell for RTL simulation, latch open while CLK is low
module sky130_fd_sc_hd__sdlclkp_2 (
    input  logic CLK,
    input  logic GATE,
    input  logic SCE,
    output logic GCLK
);

    logic enable;

    always_latch begin
        if (!CLK) enable = GATE || SCE;
    end

    assign GCLK = CLK && enable;

endmodule
