// 256x32 SRAM on the IHP two-port macro, port B and BIST unused
module ssw_sram_256x32 (
    input  logic        clk,
    input  logic        enable,
    input  logic        write,
    input  logic [7:0]  address,
    input  logic [31:0] write_data,
    output logic [31:0] read_data
);

    logic [31:0] macro_data;

    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK(clk),
        .A_MEN(enable),
        .A_WEN(write),
        .A_REN(!write),
        .A_ADDR(address),
        .A_DIN(write_data),
        .A_DLY(1'b1),
        .A_DOUT(macro_data),
        .A_BM({32{1'b1}}),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR('0),
        .A_BIST_DIN('0),
        .A_BIST_BM('0),
        .B_CLK(1'b0),
        .B_MEN(1'b0),
        .B_WEN(1'b0),
        .B_REN(1'b0),
        .B_ADDR('0),
        .B_DIN('0),
        .B_DLY(1'b1),
        .B_DOUT(),
        .B_BM('0),
        .B_BIST_CLK(1'b0),
        .B_BIST_EN(1'b0),
        .B_BIST_MEN(1'b0),
        .B_BIST_WEN(1'b0),
        .B_BIST_REN(1'b0),
        .B_BIST_ADDR('0),
        .B_BIST_DIN('0),
        .B_BIST_BM('0)
    );

    // The macro's output is valid soon after the access edge. It is captured
    // again at the next rising edge so that read data reaches the logic in
    // the same cycle as on sky130.
    always_ff @(posedge clk) begin
        read_data <= macro_data;
    end

endmodule
