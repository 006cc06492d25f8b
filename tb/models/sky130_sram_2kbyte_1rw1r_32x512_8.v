// Cycle model of the sky130 OpenRAM macro sky130_sram_2kbyte_1rw1r_32x512_8
// (512 words of 32 bits, a read-write port 0 and a read port 1), written from
// the macro's pins and Liberty timing. Each port samples its pins at the
// rising edge of its clock and does the access in the low phase. A read word
// appears on dout 3 ns after the falling edge, and dout is unknown from 1 ns
// after the next rising edge. Power pins and the array's analog behaviour
// are not modelled. An access whose next rising edge comes later than 20 ns
// is reported, since the macro holds its wordline on until that edge.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
    inout             vccd1,
    inout             vssd1,
`endif
    input             clk0,
    input             csb0,
    input             web0,
    input      [3:0]  wmask0,
    input      [8:0]  addr0,
    input      [31:0] din0,
    output reg [31:0] dout0,
    input             clk1,
    input             csb1,
    input      [8:0]  addr1,
    output reg [31:0] dout1
);

    // The Liberty gives 0.38 to 0.53 ns from the falling edge. The model
    // waits 3 ns, so that logic which samples dout early in the low phase
    // sees an unknown word.
    localparam READ_DELAY = 3;
    localparam HOLD = 1;

    reg [31:0] memory [0:511];

    // Port 0 pins at the rising edge
    reg        select0;
    reg        write0;
    reg [3:0]  mask0;
    reg [8:0]  address0;
    reg [31:0] data0;

    always @(posedge clk0) begin
        select0 = !csb0;
        write0 = !web0;
        mask0 = wmask0;
        address0 = addr0;
        data0 = din0;
        #(HOLD) dout0 = 32'bx;
    end

    // Port 0 access
    integer lane;

    always @(negedge clk0) begin
        if (select0 && write0)
            for (lane = 0; lane < 4; lane = lane + 1)
                if (mask0[lane])
                    memory[address0][8*lane +: 8] = data0[8*lane +: 8];
        if (select0 && !write0)
            dout0 <= #(READ_DELAY) memory[address0];
    end

    // Port 1
    reg       select1;
    reg [8:0] address1;

    always @(posedge clk1) begin
        select1 = !csb1;
        address1 = addr1;
        #(HOLD) dout1 = 32'bx;
    end

    always @(negedge clk1) begin
        if (select1)
            dout1 <= #(READ_DELAY) memory[address1];
    end

    // Port 0 pins next to a rising edge
    // In a zero-delay simulation the pins of an access change only at a
    // rising edge of clk0, so a change within WINDOW ns of an edge comes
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
    // csb0 again, must follow within ACCESS_END ns (1.5 periods at 75 MHz).
    localparam real ACCESS_END = 20.0;
    real access_edge = -1.0;

    always @(posedge clk0) begin
        if (access_edge >= 0.0 && $realtime - access_edge > ACCESS_END)
            $display("BENCH FAIL %m: the access at %0.3f ns was ended only at %0.3f ns", access_edge, $realtime);
        access_edge = (csb0 === 1'b0) ? $realtime : -1.0;
    end

endmodule
