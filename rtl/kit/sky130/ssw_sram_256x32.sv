// 256x32 SRAM on the sky130 OpenRAM macro, port 1 unused
module ssw_sram_256x32 (
    input  logic        clk,
    input  logic        enable,
    input  logic        write,
    input  logic [7:0]  address,
    input  logic [31:0] write_data,
    output logic [31:0] read_data
);

    logic [31:0] macro_data;

    // Port 1 gets no clock edge, so it never starts a cycle and its control
    // logic draws no clock power. The tie cells sit beside the macro.
    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0(clk),
        .csb0(!enable),
        .web0(!write),
        .wmask0(4'hF),
        .addr0(address),
        .din0(write_data),
        .dout0(macro_data),
        .clk1(1'b0),
        .csb1(1'b1),
        .addr1('0),
        .dout1()
    );

    // The macro drives dout0 after the falling edge and only for a read, so
    // the word is captured at the next rising edge, where the IHP wrapper
    // captures it too.
    always_ff @(posedge clk) begin
        read_data <= macro_data;
    end

endmodule
