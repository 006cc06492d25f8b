// Least-squares sums over the accepted crossings of a burst, and the time and position solve
//
// The sums run on a gated clock that is enabled only when a crossing is added
// or a burst starts. During the last window the time fit's denominator, its
// weights and y(Dn) are formed from the sums without and with the last
// crossing, and the matching set is held when that window closes. The time
// product is then split around the last deviation: with
// T = T' + delta * K, where T' holds the sums so far and the whole-sample part
// of the last deviation, T' * y(Dn) is formed while the last crossing is still
// being interpolated, and only delta * (K * y(Dn)) waits for the fraction.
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
    input  logic signed [6:0]         crossing_offset,
    input  logic signed [11:0]        crossing_amplitude,
    input  logic signed [15:0]        crossing_deviation,
    input  logic signed [8:0]         crossing_fraction,
    output logic                      fit_done,
    output logic                      fit_valid,
    output logic [6:0]                fit_count,
    output logic signed [23:0]        fit_time,
    output logic signed [23:0]        fit_position,
    output logic signed [17:0]        fit_amplitude
);

    logic [3:0]         added_stage;
    logic [5:0]         finish_stage;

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
    logic [11:0]        last_square;
    logic [6:0]         count_with;
    logic [10:0]        sum_i_with;
    logic [16:0]        sum_ii_with;
    logic [20:0]        denominator_without;
    logic [20:0]        denominator_with;
    logic signed [18:0] weight_t_without;
    logic signed [18:0] weight_t_with;
    logic signed [12:0] weight_it_without;
    logic signed [12:0] weight_it_with;
    logic signed [19:0] slope_with;
    logic [4:0]         exponent_without;
    logic [4:0]         exponent_with;
    logic [15:0]        reciprocal_without;
    logic [15:0]        reciprocal_with;

    logic signed [18:0] weight_t_hold;
    logic signed [12:0] weight_it_hold;
    logic signed [19:0] slope_hold;
    logic [15:0]        reciprocal_hold;
    logic [4:0]         exponent_hold;

    logic [16:0]        amplitude_total;
    logic signed [22:0] weighted_amplitude_total;
    logic [4:0]         amplitude_exponent;
    logic [15:0]        amplitude_reciprocal;

    logic signed [40:0] product_t;
    logic signed [40:0] product_it;
    logic signed [26:0] product_offset;
    logic signed [36:0] slope_scaled;
    logic signed [41:0] time_base;
    logic [36:0]        time_low;
    logic signed [37:0] time_high;
    logic signed [57:0] time_main;
    logic signed [45:0] time_fraction;
    logic signed [57:0] time_product;
    logic signed [40:0] time_shifted;
    logic [27:0]        position_low;
    logic signed [27:0] position_high;
    logic signed [39:0] position_product;
    logic signed [31:0] position_raw;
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

    // Crossing stages
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            added_stage <= '0;
            finish_stage <= '0;
            fit_done <= 1'b0;
        end else if (!enable) begin
            added_stage <= '0;
            finish_stage <= '0;
            fit_done <= 1'b0;
        end else begin
            added_stage <= {added_stage[2:0], crossing_done && crossing_accept};
            finish_stage <= {finish_stage[4:0], crossing_done && crossing_last};
            fit_done <= finish_stage[5];
        end
    end

    // Sums update at edge 10
    assign sums_write = burst_start || added_stage[3];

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
        end else if (added_stage[3]) begin
            count <= count + 7'd1;
            sum_i <= sum_i + 11'(crossing_index);
            sum_ii <= sum_ii + 17'(crossing_index * crossing_index);
            sum_t <= sum_t + 22'(crossing_deviation);
            sum_it <= sum_it + 28'(crossing_deviation * signed'({1'b0, crossing_index}));
            sum_a <= sum_a + 18'(crossing_amplitude);
            sum_ia <= sum_ia + 23'(crossing_amplitude * signed'({1'b0, crossing_index}));
        end
    end

    // Denominator and weights without and with the last crossing
    assign last_index = 6'(marks - 7'd1);
    assign last_square = 12'(last_index * last_index);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_with <= '0;
            sum_i_with <= '0;
            sum_ii_with <= '0;
            denominator_without <= '0;
            denominator_with <= '0;
            weight_t_without <= '0;
            weight_t_with <= '0;
            weight_it_without <= '0;
            weight_it_with <= '0;
            slope_with <= '0;
        end else begin
            count_with <= count + 7'd1;
            sum_i_with <= sum_i + 11'(last_index);
            sum_ii_with <= sum_ii + 17'(last_square);
            denominator_without <= 21'(25'(count) * 25'(sum_ii) - 25'(sum_i) * 25'(sum_i));
            denominator_with <= 21'(25'(count_with) * 25'(sum_ii_with) - 25'(sum_i_with) * 25'(sum_i_with));
            weight_t_without <= 19'((20'(sum_ii) <<< 1) - 20'(last_index) * 20'(sum_i));
            weight_t_with <= 19'((20'(sum_ii_with) <<< 1) - 20'(last_index) * 20'(sum_i_with));
            weight_it_without <= 13'(14'(last_index) * 14'(count) - (14'(sum_i) <<< 1));
            weight_it_with <= 13'(14'(last_index) * 14'(count_with) - (14'(sum_i_with) <<< 1));
            slope_with <= 20'(weight_t_with) + 20'(signed'({1'b0, last_index})) * 20'(weight_it_with);
        end
    end

    ssw_reciprocal #(
        .WIDTH(21)
    ) u_denominator_without (
        .clk(clk),
        .rst_n(rst_n),
        .operand(denominator_without),
        .exponent(exponent_without),
        .reciprocal(reciprocal_without)
    );

    ssw_reciprocal #(
        .WIDTH(21)
    ) u_denominator_with (
        .clk(clk),
        .rst_n(rst_n),
        .operand(denominator_with),
        .exponent(exponent_with),
        .reciprocal(reciprocal_with)
    );

    // Time-fit set selected when the last window closes
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            weight_t_hold <= '0;
            weight_it_hold <= '0;
            slope_hold <= '0;
            reciprocal_hold <= '0;
            exponent_hold <= '0;
        end else if (crossing_done && crossing_last) begin
            if (crossing_accept) begin
                weight_t_hold <= weight_t_with;
                weight_it_hold <= weight_it_with;
                slope_hold <= slope_with;
                reciprocal_hold <= reciprocal_with;
                exponent_hold <= exponent_with;
            end else begin
                weight_t_hold <= weight_t_without;
                weight_it_hold <= weight_it_without;
                slope_hold <= '0;
                reciprocal_hold <= reciprocal_without;
                exponent_hold <= exponent_without;
            end
        end
    end

    // Amplitude sums with the last crossing, edge 6
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            amplitude_total <= '0;
            weighted_amplitude_total <= '0;
        end else if (crossing_accept) begin
            amplitude_total <= 17'(sum_a + 18'(crossing_amplitude));
            weighted_amplitude_total <= sum_ia + 23'(crossing_amplitude * signed'({1'b0, crossing_index}));
        end else begin
            amplitude_total <= 17'(sum_a);
            weighted_amplitude_total <= sum_ia;
        end
    end

    // y(Sa), edges 7 and 8; valid spirals have Sa >= 0
    ssw_reciprocal #(
        .WIDTH(17)
    ) u_amplitude (
        .clk(clk),
        .rst_n(rst_n),
        .operand(amplitude_total),
        .exponent(amplitude_exponent),
        .reciprocal(amplitude_reciprocal)
    );

    // Time: edge 7 St * wt, Sit * wit, (p - E) * K and K * y(Dn); edge 8 T';
    // edge 9 T' * y(Dn) in two halves; edge 10 halves joined and delta * K * y(Dn);
    // edge 11 sum and rounding; edge 12 shift and saturation
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_t <= '0;
            product_it <= '0;
            product_offset <= '0;
            slope_scaled <= '0;
            time_base <= '0;
            time_low <= '0;
            time_high <= '0;
            time_main <= '0;
            time_fraction <= '0;
            time_product <= '0;
        end else begin
            product_t <= 41'(sum_t) * 41'(weight_t_hold);
            product_it <= 41'(sum_it) * 41'(weight_it_hold);
            product_offset <= 27'(crossing_offset) * 27'(slope_hold);
            slope_scaled <= 37'(slope_hold) * 37'(signed'({1'b0, reciprocal_hold}));
            time_base <= 42'(product_t) + 42'(product_it) + (42'(product_offset) <<< 8);
            time_low <= 37'(time_base[20:0]) * 37'(reciprocal_hold);
            time_high <= 38'(signed'(time_base[41:21])) * 38'(signed'({1'b0, reciprocal_hold}));
            time_main <= (58'(time_high) <<< 21) + 58'(signed'({1'b0, time_low}));
            time_fraction <= 46'(crossing_fraction) * 46'(slope_scaled);
            time_product <= time_main + 58'(time_fraction) + (58'sd1 <<< (16 + exponent_hold));
        end
    end

    assign time_shifted = 41'(time_product >>> (17 + exponent_hold));

    // Position: edge 9 Sia * y(Sa) in two halves; edge 10 joined and rounded;
    // edge 11 shift and centre; edge 12 saturation
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position_low <= '0;
            position_high <= '0;
            position_product <= '0;
            position_raw <= '0;
            valid_stage <= 1'b0;
        end else begin
            position_low <= 28'(weighted_amplitude_total[11:0]) * 28'(amplitude_reciprocal);
            position_high <= 28'(signed'(weighted_amplitude_total[22:12])) * 28'(signed'({1'b0, amplitude_reciprocal}));
            position_product <= (40'(position_high) <<< 12) + 40'(signed'({1'b0, position_low})) + (40'sd1 <<< (7 + amplitude_exponent));
            position_raw <= 32'(position_product >>> (8 + amplitude_exponent)) - 32'(signed'({1'b0, last_index, 7'd0}));
            valid_stage <= (count >= 7'd2) && (19'(sum_a) >= 19'(signed'({1'b0, amp_min})));
        end
    end

    // Result, edge 12
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fit_valid <= 1'b0;
            fit_count <= '0;
            fit_time <= '0;
            fit_position <= '0;
            fit_amplitude <= '0;
        end else if (finish_stage[5]) begin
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
