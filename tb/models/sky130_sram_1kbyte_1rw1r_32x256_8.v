// Behavioural model of the sky130 OpenRAM 256x32 macro, without access messages
module sky130_sram_1kbyte_1rw1r_32x256_8 (
`ifdef USE_POWER_PINS
    vccd1,
    vssd1,
`endif
    clk0, csb0, web0, wmask0, addr0, din0, dout0,
    clk1, csb1, addr1, dout1
);

    parameter NUM_WMASKS = 4;
    parameter DATA_WIDTH = 32;
    parameter ADDR_WIDTH = 8;
    parameter RAM_DEPTH = 1 << ADDR_WIDTH;
    parameter DELAY = 3;
    parameter T_HOLD = 1;
    // Longest wait for the edge that ends an access, 1.5 periods at 75 MHz
    parameter real ACCESS_END_NS = 20.0;

`ifdef USE_POWER_PINS
    inout vccd1;
    inout vssd1;
`endif
    input                   clk0;
    input                   csb0;
    input                   web0;
    input  [NUM_WMASKS-1:0] wmask0;
    input  [ADDR_WIDTH-1:0] addr0;
    input  [DATA_WIDTH-1:0] din0;
    output [DATA_WIDTH-1:0] dout0;
    input                   clk1;
    input                   csb1;
    input  [ADDR_WIDTH-1:0] addr1;
    output [DATA_WIDTH-1:0] dout1;

    reg                  csb0_reg;
    reg                  web0_reg;
    reg [NUM_WMASKS-1:0] wmask0_reg;
    reg [ADDR_WIDTH-1:0] addr0_reg;
    reg [DATA_WIDTH-1:0] din0_reg;
    reg [DATA_WIDTH-1:0] dout0;
    reg                  csb1_reg;
    reg [ADDR_WIDTH-1:0] addr1_reg;
    reg [DATA_WIDTH-1:0] dout1;
    reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];

    // Port 0 inputs registered at the rising edge
    always @(posedge clk0) begin
        csb0_reg = csb0;
        web0_reg = web0;
        wmask0_reg = wmask0;
        addr0_reg = addr0;
        din0_reg = din0;
        #(T_HOLD) dout0 = {DATA_WIDTH{1'bx}};
    end

    // Port 1 inputs registered at the rising edge
    always @(posedge clk1) begin
        csb1_reg = csb1;
        addr1_reg = addr1;
        #(T_HOLD) dout1 = {DATA_WIDTH{1'bx}};
    end

    // Write and read at the falling edge
    always @(negedge clk0) begin
        if (!csb0_reg && !web0_reg) begin
            if (wmask0_reg[0])
                mem[addr0_reg][7:0] = din0_reg[7:0];
            if (wmask0_reg[1])
                mem[addr0_reg][15:8] = din0_reg[15:8];
            if (wmask0_reg[2])
                mem[addr0_reg][23:16] = din0_reg[23:16];
            if (wmask0_reg[3])
                mem[addr0_reg][31:24] = din0_reg[31:24];
        end
    end

    always @(negedge clk0) begin
        if (!csb0_reg && web0_reg)
            dout0 <= #(DELAY) mem[addr0_reg];
    end

    always @(negedge clk1) begin
        if (!csb1_reg)
            dout1 <= #(DELAY) mem[addr1_reg];
    end

    // Input timing around the rising edge
    // Port 0 inputs of an access may change only at a rising edge of clk0 in a
    // zero-delay simulation, so any change within WINDOW ns of an edge comes
    // from an asynchronous path, such as a reset that cuts an access.
    localparam real WINDOW = 0.5;
    real edge_time = -1.0;
    real change_time = -1.0;
    reg  csb0_seen = 1'b1;

    always @(posedge clk0) begin
        if (change_time > edge_time && $realtime - change_time < WINDOW)
            $display("BENCH FAIL %m: port 0 pins changed %0.3f ns before a rising edge", $realtime - change_time);
        edge_time = $realtime;
    end

    always @(csb0 or web0 or wmask0 or addr0 or din0) begin
        if (csb0 !== 1'b1 || csb0_seen !== 1'b1) begin
            change_time = $realtime;
            if (edge_time >= 0.0 && $realtime > edge_time && $realtime - edge_time < WINDOW)
                $display("BENCH FAIL %m: port 0 pins changed %0.3f ns after a rising edge", $realtime - edge_time);
        end
        csb0_seen = csb0;
    end

    // Access left open
    // The macro's wordline and sense or write enables stay on while clk0 is
    // low after a selected edge, so the next rising edge, which registers
    // csb0 again, must follow within ACCESS_END_NS.
    real access_edge = -1.0;

    always @(posedge clk0) begin
        if (access_edge >= 0.0 && $realtime - access_edge > ACCESS_END_NS)
            $display("BENCH FAIL %m: the access at %0.3f ns was ended only at %0.3f ns", access_edge, $realtime);
        access_edge = (csb0 === 1'b0) ? $realtime : -1.0;
    end

endmodule
