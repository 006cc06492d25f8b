// Piecewise-linear reciprocal y(x) ~ 2^(16+e) / x in two stages
//
// The first stage finds the leading one e and the 12-bit fraction u below it,
// and the second applies the segment's line B[s] - ((A[s] * v) >> 8) with
// s = u[11:8] and v = u[7:0]. An operand of 0 gives B[0] and e = 0. The
// exponent is registered with the first stage, one cycle ahead of y. With
// COPIES above one, y is held in that many equal registers, each for a share
// of the loads.
module ssw_reciprocal #(
    parameter int WIDTH = 17,
    parameter int COPIES = 1
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic [WIDTH-1:0]        operand,
    output logic [4:0]              exponent,
    output logic [COPIES-1:0][15:0] reciprocal
);

    localparam logic [15:0][11:0] SLOPE = {
        12'd1057, 12'd1128, 12'd1205, 12'd1291, 12'd1387, 12'd1494, 12'd1613, 12'd1748,
        12'd1900, 12'd2072, 12'd2270, 12'd2497, 12'd2759, 12'd3066, 12'd3427, 12'd3855
    };
    localparam logic [15:0][15:0] INTERCEPT = {
        16'd33821, 16'd34948, 16'd36153, 16'd37443, 16'd38830, 16'd40323, 16'd41935, 16'd43682,
        16'd45580, 16'd47651, 16'd49919, 16'd52414, 16'd55171, 16'd58234, 16'd61656, 16'd65507
    };

    function automatic logic [15:0][23:0] line_base();
        logic [15:0][23:0] base;
        for (int index = 0; index < 16; index++) begin
            base[index] = {INTERCEPT[index], 8'd255} - 24'(SLOPE[index]) * 24'd255;
        end
        return base;
    endfunction

    localparam logic [15:0][23:0] BASE = line_base();

    logic [4:0]        leading;
    logic [11:0]       scaled;
    logic [3:0]        segment;
    logic [7:0]        fraction;
    logic [8:0][23:0]  rows;
    logic [1:0][23:0]  partial;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [23:0]       line;
    /* verilator lint_on UNUSEDSIGNAL */

    // Normalize and segment select
    always_comb begin
        leading = '0;
        for (int index = 1; index < WIDTH; index++) begin
            if (operand[index]) begin
                leading = 5'(index);
            end
        end
    end

    assign scaled = 12'({operand, 12'd0} >> leading);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            exponent <= '0;
            segment <= '0;
            fraction <= '0;
        end else begin
            exponent <= leading;
            segment <= scaled[11:8];
            fraction <= scaled[7:0];
        end
    end

    // Segment line as one carry-save sum
    // B - ((A * v) >> 8) is the top of 256 * B + 255 - A * v, and with
    // A * v = 255 * A - A * ~v that becomes a per-segment constant plus eight
    // plain rows of A against the inverted fraction bits.
    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_row
        assign rows[bit_index] = 24'(SLOPE[segment] & {12{~fraction[bit_index]}}) << bit_index;
    end

    assign rows[8] = BASE[segment];

    ssw_compressor #(
        .WIDTH(24),
        .ROWS(9),
        .OUTPUTS(2)
    ) u_tree (
        .rows(rows),
        .sums(partial)
    );

    ssw_adder #(
        .WIDTH(24)
    ) u_line (
        .a(partial[0]),
        .b(partial[1]),
        .sum(line)
    );

    for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
        (* keep *) logic [15:0] held;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                held <= '0;
            end else begin
                held <= line[23:8];
            end
        end

        assign reciprocal[copy] = held;
    end

endmodule
