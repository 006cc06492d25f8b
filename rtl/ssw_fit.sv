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
        OP_TIME_LOW,
        OP_TIME_HIGH,
        OP_POSITION,
        OP_INDEX_TIME,
        OP_DEVIATION
    } operation_t;

    localparam int STEPS = 11;
    localparam int SPLIT = 27;
    localparam int OPERATIONS = 17;

    logic [5:0]         done_stage;
    logic [3:0]         step;
    logic [3:0]         step_next;
    (* keep *) logic [OPERATIONS-1:0] issue;
    (* keep *) logic [2:0][OPERATIONS-1:0] issue_copy;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [OPERATIONS-1:0] operation;
    /* verilator lint_on UNUSEDSIGNAL */

    logic               sums_write;
    logic               sums_clk;
    logic [6:0]         count;
    logic [10:0]        sum_i;
    logic signed [11:0] sum_i_negative;
    logic [16:0]        sum_ii;
    logic [11:0]        index_square;
    logic [16:0]        sum_ii_next;
    logic signed [21:0] sum_t;
    logic signed [27:0] sum_it;
    logic signed [17:0] sum_a;
    logic signed [22:0] sum_ia;

    logic [5:0]         last_index;
    logic signed [6:0]  minus_last;
    logic signed [13:0] centre_offset;

    logic signed [34:0] multiplicand;
    logic signed [18:0] multiplier;
    logic [2:0][53:0]   operands;
    logic [9:0][2:0]    multiplier_digit;
    logic [11:0][57:0]  product_rows;
    logic [1:0][57:0]   product_partial;
    logic [1:0][57:0]   product;
    (* keep *) logic [3:0] add_accumulator;
    (* keep *) logic [3:0] add_index_time;
    logic signed [57:0] addend;
    logic signed [57:0] late_addend;
    logic [2:0][57:0]   sum_rows;
    logic [1:0][57:0]   sum_partial;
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

    logic [6:0][22:0]   amplitude_rows;
    logic [1:0][22:0]   amplitude_partial;
    logic signed [22:0] amplitude_sum;
    logic [16:0]        amplitude_total;
    logic signed [22:0] weighted_amplitude_total;
    logic signed [40:0] position_product;
    logic signed [31:0] position_raw;
    logic signed [40:0] time_shifted;
    logic               valid_stage;

    function automatic logic [2:0] recode(logic high, logic middle, logic low);
        logic negate;
        logic double;
        logic single;
        negate = high & ~(middle & low);
        double = (high & ~middle & ~low) | (~high & middle & low);
        single = middle ^ low;
        return {negate, double, single};
    endfunction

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
    assign sums_write = burst_start || (crossing_accept && (done_stage[3] || operation[OP_INDEX_TIME]));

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
            sum_i_negative <= '0;
            sum_ii <= '0;
            sum_t <= '0;
            sum_it <= '0;
            sum_a <= '0;
            sum_ia <= '0;
        end else if (burst_start) begin
            count <= '0;
            sum_i <= '0;
            sum_i_negative <= '0;
            sum_ii <= '0;
            sum_t <= '0;
            sum_it <= '0;
            sum_a <= '0;
            sum_ia <= '0;
        end else if (operation[OP_INDEX_TIME]) begin
            sum_it <= 28'(result);
        end else begin
            count <= count + 7'd1;
            sum_i <= sum_i + 11'(crossing_index);
            sum_i_negative <= sum_i_negative - 12'(crossing_index);
            sum_ii <= sum_ii_next;
            sum_t <= sum_t + 22'(crossing_deviation);
            sum_a <= sum_a + 18'(crossing_amplitude);
            sum_ia <= weighted_amplitude_total;
        end
    end

    // Square of the index, held from edge 5 and taken one cycle early
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            index_square <= '0;
        end else begin
            index_square <= 12'(crossing_index * crossing_index);
        end
    end

    ssw_adder #(
        .WIDTH(17)
    ) u_square_sum (
        .a(sum_ii),
        .b(17'(index_square)),
        .sum(sum_ii_next)
    );

    // Last index registered, so the configuration stays off the product path
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_index <= '0;
            minus_last <= '0;
            centre_offset <= '0;
        end else begin
            last_index <= 6'(marks - 7'd1);
            minus_last <= 7'sd1 - 7'(signed'(marks));
            centre_offset <= -14'({1'b0, 6'(marks - 7'd1), 7'd0});
        end
    end

    // Time-fit set of the last crossing's outcome, taken when the crossing
    // closes (edge 5), so that the accept flag's fanout stays off the
    // product stage that reads the set at edges 6 and 7. Windows close at
    // least 16 cycles apart (D >= 64), and the fit steps of the previous
    // crossing have written time_with by the end of the 15th cycle after
    // its close, so the set is complete when it is taken.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            time_selected <= '0;
            reciprocal_selected <= '0;
            exponent_selected <= '0;
        end else if (crossing_done) begin
            time_selected <= crossing_accept ? time_with : time_without;
            reciprocal_selected <= crossing_accept ? reciprocal_with : reciprocal_without;
            exponent_selected <= crossing_accept ? exponent_with : exponent_without;
        end
    end

    // Operation planned one cycle ahead, one-hot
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

    // The operand selects read three copies of the operation, one for each
    // part of the operands, since one register would drive over a hundred
    // loads.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue <= '0;
            issue_copy <= '0;
        end else if (!enable) begin
            issue <= '0;
            issue_copy <= '0;
        end else begin
            issue <= OPERATIONS'(1) << schedule({done_stage[2:0], crossing_done}, crossing_last, crossing_accept, step_next);
            issue_copy <= {3{OPERATIONS'(1) << schedule({done_stage[2:0], crossing_done}, crossing_last, crossing_accept, step_next)}};
        end
    end

    // Product operands, an AND-OR of the one-hot operation
    function automatic logic [53:0] operand_select(logic [OPERATIONS-1:0] selected);
        logic signed [34:0] selected_multiplicand;
        logic signed [18:0] selected_multiplier;
        selected_multiplicand = '0;
        selected_multiplier = '0;
        if (selected[OP_SPREAD]) begin
            selected_multiplicand = selected_multiplicand | 35'(sum_t);
            selected_multiplier = selected_multiplier | 19'(minus_last);
        end
        if (selected[OP_WEIGHT_IT]) begin
            selected_multiplicand = selected_multiplicand | 35'(count);
            selected_multiplier = selected_multiplier | 19'(last_index);
        end
        if (selected[OP_WEIGHT_T]) begin
            selected_multiplicand = selected_multiplicand | 35'(sum_i);
            selected_multiplier = selected_multiplier | 19'(minus_last);
        end
        if (selected[OP_COUNT_SQUARES]) begin
            selected_multiplicand = selected_multiplicand | 35'(sum_ii);
            selected_multiplier = selected_multiplier | 19'(count);
        end
        if (selected[OP_DENOMINATOR]) begin
            selected_multiplicand = selected_multiplicand | 35'(sum_i);
            selected_multiplier = selected_multiplier | 19'(sum_i_negative);
        end
        if (selected[OP_DENOMINATOR_WITH] || selected[OP_SLOPE]) begin
            selected_multiplicand = selected_multiplicand | 35'(weight_it);
            selected_multiplier = selected_multiplier | 19'(last_index);
        end
        if (selected[OP_TIME_T]) begin
            selected_multiplicand = selected_multiplicand | 35'(sum_t);
            selected_multiplier = selected_multiplier | weight_t;
        end
        if (selected[OP_TIME_WITHOUT]) begin
            selected_multiplicand = selected_multiplicand | 35'(sum_it);
            selected_multiplier = selected_multiplier | 19'(weight_it);
        end
        if (selected[OP_TIME_WITH]) begin
            selected_multiplicand = selected_multiplicand | 35'(spread);
            selected_multiplier = selected_multiplier | 19'(minus_last);
        end
        if (selected[OP_SLOPE_SCALED]) begin
            selected_multiplicand = selected_multiplicand | 35'(slope);
            selected_multiplier = selected_multiplier | 19'(reciprocal_with);
        end
        if (selected[OP_TIME_LOW]) begin
            selected_multiplicand = selected_multiplicand | 35'(time_selected[SPLIT-1:0]);
            selected_multiplier = selected_multiplier | 19'(reciprocal_selected);
        end
        if (selected[OP_TIME_HIGH]) begin
            selected_multiplicand = selected_multiplicand | 35'(signed'(time_selected[41:SPLIT]));
            selected_multiplier = selected_multiplier | 19'(reciprocal_selected);
        end
        if (selected[OP_POSITION]) begin
            selected_multiplicand = selected_multiplicand | 35'(weighted_amplitude_total);
            selected_multiplier = selected_multiplier | 19'(reciprocal);
        end
        if (selected[OP_INDEX_TIME]) begin
            selected_multiplicand = selected_multiplicand | 35'(crossing_deviation);
            selected_multiplier = selected_multiplier | 19'(crossing_index);
        end
        if (selected[OP_DEVIATION]) begin
            selected_multiplicand = selected_multiplicand | slope_scaled;
            selected_multiplier = selected_multiplier | 19'(crossing_deviation);
        end
        return {selected_multiplicand, selected_multiplier};
    endfunction

    for (genvar part = 0; part < 3; part++) begin : g_operands
        assign operands[part] = operand_select(issue_copy[part]);
    end

    assign multiplicand = {operands[1][53:37], operands[0][36:19]};
    assign multiplier = operands[2][18:0];

    // Addend of the accumulate stage, one more row of the product tree
    // The accumulator and the sum of i * dev are added late, since the
    // operation just before may still be writing them.
    always_comb begin
        addend = '0;
        if (issue[OP_WEIGHT_IT]) begin
            addend = addend | (58'(sum_i_negative) <<< 1);
        end
        if (issue[OP_WEIGHT_T]) begin
            addend = addend | (58'(sum_ii) <<< 1);
        end
        if (issue[OP_DENOMINATOR_WITH]) begin
            addend = addend | 58'(sum_ii);
        end
        if (issue[OP_SLOPE]) begin
            addend = addend | 58'(weight_t);
        end
        if (issue[OP_TIME_LOW]) begin
            addend = addend | (58'sd1 <<< (16 + exponent_selected));
        end
        if (issue[OP_POSITION]) begin
            addend = addend | (58'sd1 <<< (7 + exponent)) | (58'(centre_offset) <<< (8 + exponent));
        end
    end

    // Product stage, radix-4 Booth rows reduced to carry-save form
    // The high half of T' * y(Dn) is placed at the split before the register,
    // where its addend is zero. The rows are sign-extended to the accumulator
    // width, so that the halves add up to the product without a correction.
    always_comb begin
        for (int digit = 0; digit < 10; digit++) begin
            multiplier_digit[digit] = recode(multiplier[(2*digit+1 > 18) ? 18 : 2*digit+1], multiplier[2*digit], (digit == 0) ? 1'b0 : multiplier[2*digit-1]);
        end
    end

    for (genvar digit = 0; digit < 10; digit++) begin : g_product_row
        logic signed [35:0] magnitude;

        assign magnitude = multiplier_digit[digit][1] ? {multiplicand, 1'b0} : (multiplier_digit[digit][0] ? 36'(multiplicand) : '0);
        assign product_rows[digit] = 58'(signed'(magnitude ^ {36{multiplier_digit[digit][2]}})) << (2 * digit);
    end

    always_comb begin
        product_rows[10] = '0;
        for (int digit = 0; digit < 10; digit++) begin
            product_rows[10][2*digit] = multiplier_digit[digit][2];
        end
    end

    assign product_rows[11] = addend;

    ssw_compressor #(
        .WIDTH(58),
        .ROWS(12),
        .OUTPUTS(2)
    ) u_product_tree (
        .rows(product_rows),
        .sums(product_partial)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operation <= '0;
            add_accumulator <= '0;
            add_index_time <= '0;
            product <= '0;
        end else begin
            operation <= issue;
            add_accumulator <= {4{issue[OP_DENOMINATOR] || issue[OP_DENOMINATOR_WITH] || issue[OP_TIME_WITHOUT] || issue[OP_TIME_WITH] || issue[OP_TIME_HIGH] || issue[OP_DEVIATION]}};
            add_index_time <= {4{issue[OP_SPREAD] || issue[OP_INDEX_TIME]}};
            product[0] <= issue[OP_TIME_HIGH] ? (product_partial[0] << SPLIT) : product_partial[0];
            product[1] <= issue[OP_TIME_HIGH] ? (product_partial[1] << SPLIT) : product_partial[1];
        end
    end

    // Accumulate stage
    // Each copy of the late-addend selects drives one group of bits, which
    // keeps the select nets off the buffer trees.
    for (genvar group = 0; group < 4; group++) begin : g_late_group
        localparam int LOW = 15 * group;
        localparam int HIGH = (group == 3) ? 57 : 15 * group + 14;

        logic [57:0] index_time_wide;

        assign index_time_wide = 58'(sum_it);
        assign late_addend[HIGH:LOW] = (add_accumulator[group] ? accumulator[HIGH:LOW] : '0) | (add_index_time[group] ? index_time_wide[HIGH:LOW] : '0);
    end

    assign sum_rows[0] = late_addend;
    assign sum_rows[1] = product[0];
    assign sum_rows[2] = product[1];

    ssw_compressor #(
        .WIDTH(58),
        .ROWS(3),
        .OUTPUTS(2)
    ) u_sum_tree (
        .rows(sum_rows),
        .sums(sum_partial)
    );

    ssw_adder #(
        .WIDTH(58)
    ) u_sum (
        .a(sum_partial[0]),
        .b(sum_partial[1]),
        .sum(result)
    );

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
            position_product <= '0;
        end else begin
            if (operation[OP_SPREAD]) begin
                spread <= 28'(result);
            end
            if (operation[OP_WEIGHT_IT]) begin
                weight_it <= 13'(result);
            end
            if (operation[OP_WEIGHT_T]) begin
                weight_t <= 19'(result);
            end
            if (operation[OP_SLOPE]) begin
                slope <= 19'(result);
            end
            if (operation[OP_TIME_WITHOUT]) begin
                time_without <= 42'(result);
            end
            if (operation[OP_TIME_WITH]) begin
                time_with <= 42'(result);
            end
            if (operation[OP_SLOPE_SCALED]) begin
                slope_scaled <= 35'(result);
            end
            if (operation[OP_POSITION]) begin
                position_product <= 41'(result);
            end
            if (operation[OP_COUNT_SQUARES] || operation[OP_DENOMINATOR] || operation[OP_DENOMINATOR_WITH] || operation[OP_TIME_T] || operation[OP_TIME_WITHOUT] || operation[OP_TIME_LOW] || operation[OP_TIME_HIGH] || operation[OP_DEVIATION]) begin
                accumulator <= result;
            end
        end
    end

    // Amplitude sums with the last crossing, edge 6
    // The index-weighted sum has a small multiplier of its own, so that the
    // close does not steer the operands of the shared product stage. The
    // accept flag only picks the sum at the register, since it fans out widely.
    for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_amplitude_row
        assign amplitude_rows[bit_index] = crossing_index[bit_index] ? 23'(crossing_amplitude) << bit_index : '0;
    end

    assign amplitude_rows[6] = sum_ia;

    ssw_compressor #(
        .WIDTH(23),
        .ROWS(7),
        .OUTPUTS(2)
    ) u_amplitude_tree (
        .rows(amplitude_rows),
        .sums(amplitude_partial)
    );

    ssw_adder #(
        .WIDTH(23)
    ) u_amplitude_sum (
        .a(amplitude_partial[0]),
        .b(amplitude_partial[1]),
        .sum(amplitude_sum)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            weighted_amplitude_total <= '0;
        end else if (crossing_done) begin
            weighted_amplitude_total <= crossing_accept ? amplitude_sum : sum_ia;
        end
    end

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
    // The sum of squares of Dn with the last crossing joins its product as
    // an addend, since only this reciprocal reads that accumulator value.
    always_comb begin
        case (step)
            4'd7, 4'd8: reciprocal_operand = 21'(accumulator);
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

    // Position shift, edge 11
    // The centre offset is a multiple of the shift's step, so it joins the
    // rounding addend of the product and the shift stays exact.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position_raw <= '0;
            valid_stage <= 1'b0;
        end else begin
            position_raw <= 32'(position_product >>> (8 + exponent));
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
