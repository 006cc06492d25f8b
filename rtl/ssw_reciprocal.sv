// Piecewise-linear reciprocal y(x) ~ 2^(16+e) / x in two stages
//
// The first stage finds the leading one e and the 12-bit fraction u below it,
// and the second applies the segment's line B[s] - ((A[s] * v) >> 8) with
// s = u[11:8] and v = u[7:0]. An operand of 0 gives B[0] and e = 0. The
// exponent is registered with the first stage, one cycle ahead of y.
module ssw_reciprocal #(
    parameter int WIDTH = 17
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] operand,
    output logic [4:0]       exponent,
    output logic [15:0]      reciprocal
);

    logic [4:0]        leading;
    logic [11:0]       scaled;
    logic [3:0]        segment;
    logic [7:0]        fraction;
    logic [11:0]       slope;
    logic [15:0]       intercept;
    logic [11:0]       correction;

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

    // Segment line
    always_comb begin
        case (segment)
            4'd0: slope = 12'd3855;
            4'd1: slope = 12'd3427;
            4'd2: slope = 12'd3066;
            4'd3: slope = 12'd2759;
            4'd4: slope = 12'd2497;
            4'd5: slope = 12'd2270;
            4'd6: slope = 12'd2072;
            4'd7: slope = 12'd1900;
            4'd8: slope = 12'd1748;
            4'd9: slope = 12'd1613;
            4'd10: slope = 12'd1494;
            4'd11: slope = 12'd1387;
            4'd12: slope = 12'd1291;
            4'd13: slope = 12'd1205;
            4'd14: slope = 12'd1128;
            default: slope = 12'd1057;
        endcase
    end

    always_comb begin
        case (segment)
            4'd0: intercept = 16'd65507;
            4'd1: intercept = 16'd61656;
            4'd2: intercept = 16'd58234;
            4'd3: intercept = 16'd55171;
            4'd4: intercept = 16'd52414;
            4'd5: intercept = 16'd49919;
            4'd6: intercept = 16'd47651;
            4'd7: intercept = 16'd45580;
            4'd8: intercept = 16'd43682;
            4'd9: intercept = 16'd41935;
            4'd10: intercept = 16'd40323;
            4'd11: intercept = 16'd38830;
            4'd12: intercept = 16'd37443;
            4'd13: intercept = 16'd36153;
            4'd14: intercept = 16'd34948;
            default: intercept = 16'd33821;
        endcase
    end

    assign correction = 12'((20'(slope) * 20'(fraction)) >> 8);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reciprocal <= '0;
        end else begin
            reciprocal <= intercept - 16'(correction);
        end
    end

endmodule
