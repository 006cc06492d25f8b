// Least-squares sums over the accepted crossings of a burst, and the time and position solve
//
// One multiply-accumulate unit, a product stage followed by an accumulate
// stage, does all the wide arithmetic. After each crossing other than the last
// a step counter runs the time fit from the sums so far, without and with the
// last crossing, so that when the last window closes only the product with
// y(Dn), the amplitude centroid and the deviation of the last crossing remain.
module ssw_fit (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      enable,
    input  logic                      scan_enable,
    input  logic [6:0]                marks,
    input  logic [17:0]               amp_min,
    input  logic                      burst_start,
    input  logic                      crossing_done,
    input  logic                      crossing_accept,
    input  logic [5:0]                crossing_index,
    input  logic                      crossing_last,
    // The whole deviation is taken at edge 9, so the offset and fraction
    // inputs stay only for the port list of the engine.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic signed [6:0]         crossing_offset,
    input  logic signed [11:0]        crossing_amplitude,
    input  logic signed [15:0]        crossing_deviation,
    input  logic signed [8:0]         crossing_fraction,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic                      fit_done,
    output logic                      fit_valid,
    output logic [6:0]                fit_count,
    output logic signed [23:0]        fit_time,
    output logic signed [23:0]        fit_position,
    output logic signed [17:0]        fit_amplitude
);

    typedef enum logic [4:0] {
        OP_NONE,
        OP_SPREAD,
        OP_WEIGHT_IT,
        OP_WEIGHT_T,
        OP_COUNT_SQUARES,
        OP_DENOMINATOR,
        OP_DENOMINATOR_WITH,
        OP_SLOPE,
        OP_TIME_T,
        OP_TIME_WITHOUT,
        OP_TIME_WITH,
        OP_SLOPE_SCALED,
        OP_AMPLITUDE,
        OP_TIME_LOW,
        OP_TIME_HIGH,
        OP_POSITION,
        OP_INDEX_TIME,
        OP_DEVIATION
    } operation_t;

    localparam int STEPS = 11;
    localparam int SPLIT = 27;

    logic [5:0]         done_stage;
    logic [3:0]         step;
    logic [3:0]         step_next;
    operation_t         planned;
    operation_t         issue;
    operation_t         operation;

    logic               sums_write;
    logic               sums_clk;
    logic [6:0]         count;
    logic [10:0]        sum_i;
    logic [16:0]        sum_ii;
    logic signed [21:0] sum_t;
    logic signed [27:0] sum_it;
    logic signed [17:0] sum_a;
    logic signed [22:0] sum_ia;

    logic [5:0]         last_index;
    logic signed [6:0]  minus_last;

    logic signed [27:0] multiplicand;
    logic signed [18:0] multiplier;
    logic signed [46:0] product;
    logic signed [23:0] product_high;
    logic signed [57:0] addend;
    logic signed [57:0] product_placed;
    logic signed [57:0] product_high_placed;
    logic signed [57:0] result;

    logic signed [27:0] spread;
    logic signed [12:0] weight_it;
    logic signed [18:0] weight_t;
    logic signed [18:0] slope;
    logic signed [41:0] time_without;
    logic signed [41:0] time_with;
    logic signed [34:0] slope_scaled;
    logic signed [57:0] accumulator;

    logic [20:0]        reciprocal_operand;
    logic [4:0]         exponent;
    logic [15:0]        reciprocal;
    logic [4:0]         exponent_without;
    logic [4:0]         exponent_with;
    logic [15:0]        reciprocal_without;
    logic [15:0]        reciprocal_with;

    logic signed [41:0] time_selected;
    logic [15:0]        reciprocal_selected;
    logic [4:0]         exponent_selected;

    logic [16:0]        amplitude_total;
    logic signed [22:0] weighted_amplitude_total;
    logic signed [38:0] position_product;
    logic signed [31:0] position_raw;
    logic signed [40:0] time_shifted;
    logic               valid_stage;

    function automatic logic signed [23:0] saturate(logic signed [40:0] value);
        if (value > 41'sd8388607) begin
            return 24'sd8388607;
        end else if (value < -41'sd8388608) begin
            return -24'sd8388608;
        end else begin
            return 24'(value);
        end
    endfunction

    // Fit sequence restarts at edge 10 of every crossing but the last
    always_comb begin
        if (done_stage[3] && !crossing_last) begin
            step_next = 4'd1;
        end else if (step == 4'(STEPS)) begin
            step_next = '0;
        end else if (step != 4'd0) begin
            step_next = step + 4'd1;
        end else begin
            step_next = '0;
        end
    end

    // Crossing stages
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_stage <= '0;
            step <= '0;
            fit_done <= 1'b0;
        end else if (!enable) begin
            done_stage <= '0;
            step <= '0;
            fit_done <= 1'b0;
        end else begin
            done_stage <= {done_stage[4:0], crossing_done};
            fit_done <= done_stage[5] && crossing_last;
            step <= step_next;
        end
    end

    // Sums update at edge 10, sum of i * dev at edge 11
    assign sums_write = burst_start || (crossing_accept && (done_stage[3] || (operation == OP_INDEX_TIME)));

    ssw_clock_gate u_sums_gate (
        .clk(clk),
        .enable(sums_write),
        .test_enable(scan_enable),
        .gated_clk(sums_clk)
    );

    always_ff @(posedge sums_clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= '0;
            sum_i <= '0;
            sum_ii <= '0;
            sum_t <= '0;
            sum_it <= '0;
            sum_a <= '0;
            sum_ia <= '0;
        end else if (burst_start) begin
            count <= '0;
            sum_i <= '0;
            sum_ii <= '0;
            sum_t <= '0;
            sum_it <= '0;
            sum_a <= '0;
            sum_ia <= '0;
        end else if (operation == OP_INDEX_TIME) begin
            sum_it <= 28'(result);
        end else begin
            count <= count + 7'd1;
            sum_i <= sum_i + 11'(crossing_index);
            sum_ii <= sum_ii + 17'(crossing_index * crossing_index);
            sum_t <= sum_t + 22'(crossing_deviation);
            sum_a <= sum_a + 18'(crossing_amplitude);
            sum_ia <= weighted_amplitude_total;
        end
    end

    assign last_index = 6'(marks - 7'd1);
    assign minus_last = -7'(signed'({1'b0, last_index}));

    // Time-fit set of the last crossing's outcome
    assign time_selected = crossing_accept ? time_with : time_without;
    assign reciprocal_selected = crossing_accept ? reciprocal_with : reciprocal_without;
    assign exponent_selected = crossing_accept ? exponent_with : exponent_without;

    // Operation planned one cycle ahead; the amplitude product comes straight from the close
    function automatic operation_t schedule(logic [3:0] stage, logic last, logic accept, logic [3:0] count_step);
        if (stage[0] && last) begin
            return OP_TIME_LOW;
        end else if (stage[1] && last) begin
            return OP_TIME_HIGH;
        end else if (stage[2] && last) begin
            return OP_POSITION;
        end else if (stage[3] && !last) begin
            return OP_INDEX_TIME;
        end else if (stage[3] && accept) begin
            return OP_DEVIATION;
        end else begin
            case (count_step)
                4'd1: return OP_SPREAD;
                4'd2: return OP_WEIGHT_IT;
                4'd3: return OP_WEIGHT_T;
                4'd4: return OP_COUNT_SQUARES;
                4'd5: return OP_DENOMINATOR;
                4'd6: return OP_DENOMINATOR_WITH;
                4'd7: return OP_SLOPE;
                4'd8: return OP_TIME_T;
                4'd9: return OP_TIME_WITHOUT;
                4'd10: return OP_TIME_WITH;
                4'd11: return OP_SLOPE_SCALED;
                default: return OP_NONE;
            endcase
        end
    endfunction

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            planned <= OP_NONE;
        end else if (!enable) begin
            planned <= OP_NONE;
        end else begin
            planned <= schedule({done_stage[2:0], crossing_done}, crossing_last, crossing_accept, step_next);
        end
    end

    assign issue = crossing_done ? OP_AMPLITUDE : planned;

    // Product operands
    always_comb begin
        case (issue)
            OP_SPREAD: begin
                multiplicand = 28'(sum_t);
                multiplier = 19'(minus_last);
            end
            OP_WEIGHT_IT: begin
                multiplicand = 28'(count);
                multiplier = 19'(last_index);
            end
            OP_WEIGHT_T: begin
                multiplicand = 28'(sum_i);
                multiplier = 19'(minus_last);
            end
            OP_COUNT_SQUARES: begin
                multiplicand = 28'(sum_ii);
                multiplier = 19'(count);
            end
            OP_DENOMINATOR: begin
                multiplicand = 28'(sum_i);
                multiplier = -19'(sum_i);
            end
            OP_DENOMINATOR_WITH, OP_SLOPE: begin
                multiplicand = 28'(weight_it);
                multiplier = 19'(last_index);
            end
            OP_TIME_T: begin
                multiplicand = 28'(sum_t);
                multiplier = weight_t;
            end
            OP_TIME_WITHOUT: begin
                multiplicand = sum_it;
                multiplier = 19'(weight_it);
            end
            OP_TIME_WITH: begin
                multiplicand = spread;
                multiplier = 19'(minus_last);
            end
            OP_SLOPE_SCALED: begin
                multiplicand = 28'(slope);
                multiplier = 19'(reciprocal_with);
            end
            OP_AMPLITUDE: begin
                multiplicand = 28'(crossing_amplitude);
                multiplier = crossing_accept ? 19'(crossing_index) : '0;
            end
            OP_TIME_LOW: begin
                multiplicand = 28'(time_selected[SPLIT-1:0]);
                multiplier = 19'(reciprocal_selected);
            end
            OP_TIME_HIGH: begin
                multiplicand = 28'(signed'(time_selected[41:SPLIT]));
                multiplier = 19'(reciprocal_selected);
            end
            OP_POSITION: begin
                multiplicand = 28'(weighted_amplitude_total);
                multiplier = 19'(reciprocal);
            end
            OP_INDEX_TIME: begin
                multiplicand = 28'(crossing_deviation);
                multiplier = 19'(crossing_index);
            end
            OP_DEVIATION: begin
                multiplicand = 28'(slope_scaled[SPLIT-1:0]);
                multiplier = 19'(crossing_deviation);
            end
            default: begin
                multiplicand = '0;
                multiplier = '0;
            end
        endcase
    end

    // Product stage; the top of K * y(Dn) takes a small second product
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operation <= OP_NONE;
            product <= '0;
            product_high <= '0;
        end else begin
            operation <= issue;
            product <= 47'(multiplicand) * 47'(multiplier);
            product_high <= 24'(crossing_deviation) * 24'(signed'(slope_scaled[34:SPLIT]));
        end
    end

    // Accumulate stage
    always_comb begin
        case (operation)
            OP_SPREAD: addend = 58'(sum_it);
            OP_WEIGHT_IT: addend = -(58'(sum_i) <<< 1);
            OP_WEIGHT_T: addend = 58'(sum_ii) <<< 1;
            OP_DENOMINATOR, OP_DENOMINATOR_WITH, OP_TIME_WITHOUT, OP_TIME_HIGH: addend = accumulator;
            OP_SLOPE: addend = 58'(weight_t);
            OP_TIME_WITH: addend = 58'(time_without);
            OP_AMPLITUDE: addend = 58'(sum_ia);
            OP_TIME_LOW: addend = 58'sd1 <<< (16 + exponent_selected);
            OP_POSITION: addend = 58'sd1 <<< (7 + exponent);
            OP_INDEX_TIME: addend = 58'(sum_it);
            OP_DEVIATION: addend = accumulator;
            default: addend = '0;
        endcase
    end

    assign product_placed = (operation == OP_TIME_HIGH) ? (58'(product) <<< SPLIT) : 58'(product);
    assign product_high_placed = (operation == OP_DEVIATION) ? (58'(product_high) <<< SPLIT) : '0;
    assign result = addend + product_placed + product_high_placed;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spread <= '0;
            weight_it <= '0;
            weight_t <= '0;
            slope <= '0;
            time_without <= '0;
            time_with <= '0;
            slope_scaled <= '0;
            accumulator <= '0;
            weighted_amplitude_total <= '0;
            position_product <= '0;
        end else begin
            case (operation)
                OP_SPREAD: spread <= 28'(result);
                OP_WEIGHT_IT: weight_it <= 13'(result);
                OP_WEIGHT_T: weight_t <= 19'(result);
                OP_SLOPE: slope <= 19'(result);
                OP_TIME_WITHOUT: time_without <= 42'(result);
                OP_TIME_WITH: time_with <= 42'(result);
                OP_SLOPE_SCALED: slope_scaled <= 35'(result);
                OP_AMPLITUDE: weighted_amplitude_total <= 23'(result);
                OP_POSITION: position_product <= 39'(result);
                OP_COUNT_SQUARES, OP_DENOMINATOR, OP_DENOMINATOR_WITH, OP_TIME_T, OP_TIME_LOW, OP_TIME_HIGH, OP_DEVIATION: accumulator <= result;
                default: ;
            endcase
        end
    end

    // Amplitude sum with the last crossing, edge 6
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            amplitude_total <= '0;
        end else if (crossing_accept) begin
            amplitude_total <= 17'(sum_a + 18'(crossing_amplitude));
        end else begin
            amplitude_total <= 17'(sum_a);
        end
    end

    // Reciprocal of Dn at step 7, of Dn with the last crossing at step 8, else of Sa
    always_comb begin
        case (step)
            4'd7: reciprocal_operand = 21'(accumulator);
            4'd8: reciprocal_operand = 21'(accumulator) + 21'(sum_ii);
            default: reciprocal_operand = 21'(amplitude_total);
        endcase
    end

    ssw_reciprocal #(
        .WIDTH(21)
    ) u_reciprocal (
        .clk(clk),
        .rst_n(rst_n),
        .operand(reciprocal_operand),
        .exponent(exponent),
        .reciprocal(reciprocal)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            exponent_without <= '0;
            exponent_with <= '0;
            reciprocal_without <= '0;
            reciprocal_with <= '0;
        end else begin
            if (step == 4'd8) begin
                exponent_without <= exponent;
            end
            if (step == 4'd9) begin
                exponent_with <= exponent;
                reciprocal_without <= reciprocal;
            end
            if (step == 4'd10) begin
                reciprocal_with <= reciprocal;
            end
        end
    end

    // Position shift and centre, edge 11
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position_raw <= '0;
            valid_stage <= 1'b0;
        end else begin
            position_raw <= 32'(position_product >>> (8 + exponent)) - 32'(signed'({1'b0, last_index, 7'd0}));
            valid_stage <= (count >= 7'd2) && (19'(sum_a) >= 19'(signed'({1'b0, amp_min})));
        end
    end

    assign time_shifted = 41'(accumulator >>> (17 + exponent_selected));

    // Result, edge 12
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fit_valid <= 1'b0;
            fit_count <= '0;
            fit_time <= '0;
            fit_position <= '0;
            fit_amplitude <= '0;
        end else if (done_stage[5] && crossing_last) begin
            fit_valid <= valid_stage;
            fit_count <= count;
            fit_amplitude <= sum_a;
            if (valid_stage) begin
                fit_time <= saturate(time_shifted);
                fit_position <= saturate(41'(position_raw));
            end else begin
                fit_time <= '0;
                fit_position <= '0;
            end
        end
    end

endmodule
