// Window maximum, crossing acceptance, sub-sample interpolation and search flags
//
// In each window-stage cycle the inner lanes and the running maximum are
// compared pairwise, and the earliest of the largest becomes the maximum with
// its neighbours and its acceptance flags. A maximum in lane 3 takes its right
// neighbour from lane 0 of the next cycle. When the window closes, the crossing
// is held until the next close, and the parabola's offset is formed over
// edges 6 to 9: curvature and numerator with the curvature normalized, the
// reciprocal of the curvature beside the numerator normalized by the same
// exponent and recoded into Booth digits, the product in carry-save form, and
// its rounded sum. The window state and the held crossing run on clk, and
// everything else on datapath_clk, which stops between windows in TRACK.
module ssw_peak (
    input  logic                      clk,
    input  logic                      datapath_clk,
    input  logic                      rst_n,
    input  logic                      enable,
    input  logic [3:0][15:0]          sync_correlation,
    input  logic [3:0][11:0]          dibit_correlation,
    input  logic signed [15:0]        threshold,
    input  logic [4:0]                half_width,
    input  logic [3:0]                win_inner,
    input  logic                      win_close,
    input  logic [5:0]                win_index,
    input  logic                      win_first,
    input  logic                      win_last,
    output logic [3:0]                search_above,
    output logic [3:0]                search_peak,
    output logic                      burst_start,
    output logic                      crossing_done,
    output logic                      crossing_accept,
    output logic [5:0]                crossing_index,
    output logic                      crossing_last,
    output logic signed [6:0]         crossing_offset,
    output logic signed [11:0]        crossing_amplitude,
    output logic signed [15:0]        crossing_deviation,
    output logic signed [8:0]         crossing_fraction
);

    logic signed [15:0] value [4];
    logic signed [15:0] left_of [4];
    logic signed [15:0] right_of [3];
    logic signed [15:0] previous;
    logic [3:0]         above;
    logic [3:0]         rising;
    logic [2:0]         falling;
    logic [3:0][3:0]    not_below;
    logic [3:0]         best_not_below;
    logic [3:0]         take;

    logic [3:0]         above_stage;
    logic [3:0]         peak_stage;

    logic               open;
    logic               pending;
    logic signed [6:0]  base;
    logic signed [6:0]  base_now;
    logic [1:0]         first_lane;

    logic signed [15:0] best_value;
    logic signed [15:0] best_left;
    logic signed [15:0] best_right;
    logic signed [6:0]  best_offset;
    logic signed [11:0] best_amplitude;
    logic               best_rising;
    logic               best_falling;

    logic signed [15:0] next_value;
    logic signed [15:0] next_left;
    logic signed [15:0] next_right;
    logic signed [6:0]  next_offset;
    logic signed [11:0] next_amplitude;
    logic               next_rising;
    logic               next_falling;
    logic               next_pending;

    logic [16:0]        curvature;
    logic signed [16:0] numerator;
    logic signed [17:0] numerator_scaled;
    (* keep *) logic [1:0][8:0][2:0] numerator_digit;
    logic [4:0]         exponent;
    logic [1:0][15:0]   reciprocal;
    logic [9:0][40:0]   product_rows;
    logic [1:0][40:0]   product_partial;
    logic [1:0][40:0]   product_carry_save;
    // Only the rounded top of the product is used
    /* verilator lint_off UNUSEDSIGNAL */
    logic [40:0]        product;
    /* verilator lint_on UNUSEDSIGNAL */

    function automatic logic [8:0][2:0] booth_digits(logic [17:0] operand);
        logic [8:0][2:0] digits;
        logic [18:0]     extended;
        extended = {operand, 1'b0};
        for (int digit = 0; digit < 9; digit++) begin
            digits[digit][2] = extended[2*digit+2] & ~(extended[2*digit+1] & extended[2*digit]);
            digits[digit][1] = (extended[2*digit+2] & ~extended[2*digit+1] & ~extended[2*digit]) | (~extended[2*digit+2] & extended[2*digit+1] & extended[2*digit]);
            digits[digit][0] = extended[2*digit+1] ^ extended[2*digit];
        end
        return digits;
    endfunction

    // Lane comparisons
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        assign value[lane] = sync_correlation[lane];
        assign above[lane] = value[lane] > threshold;
        assign best_not_below[lane] = best_value >= value[lane];

        for (genvar later = 0; later < 4; later++) begin : g_pair
            if (later > lane) begin : g_compare
                assign not_below[lane][later] = value[lane] >= value[later];
            end else begin : g_unused
                assign not_below[lane][later] = 1'b0;
            end
        end

        if (lane == 0) begin : g_first
            assign left_of[lane] = previous;
            assign rising[lane] = value[lane] > previous;
        end else begin : g_inner
            assign left_of[lane] = value[lane-1];
            assign rising[lane] = !not_below[lane-1][lane];
        end

        if (lane < 3) begin : g_right
            assign right_of[lane] = value[lane+1];
            assign falling[lane] = not_below[lane][lane+1];
        end
    end

    // Earliest largest of the running maximum and the inner lanes
    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            take[lane] = win_inner[lane] && (!open || !best_not_below[lane]);
            for (int other = 0; other < 4; other++) begin
                if (other < lane && win_inner[other] && not_below[other][lane]) begin
                    take[lane] = 1'b0;
                end
                if (other > lane && win_inner[other] && !not_below[lane][other]) begin
                    take[lane] = 1'b0;
                end
            end
        end
    end

    always_comb begin
        first_lane = 2'd3;
        for (int lane = 3; lane >= 0; lane--) begin
            if (win_inner[lane]) begin
                first_lane = 2'(lane);
            end
        end
    end

    assign base_now = open ? base : -7'(half_width) - 7'(first_lane);

    always_comb begin
        next_value = best_value;
        next_left = best_left;
        next_right = best_right;
        next_offset = best_offset;
        next_amplitude = best_amplitude;
        next_rising = best_rising;
        next_falling = best_falling;
        next_pending = 1'b0;
        if (pending) begin
            next_right = value[0];
            next_falling = !rising[0];
        end
        for (int lane = 0; lane < 4; lane++) begin
            if (take[lane]) begin
                next_value = value[lane];
                next_left = left_of[lane];
                next_offset = base_now + 7'(lane);
                next_amplitude = dibit_correlation[lane];
                next_rising = above[lane] && rising[lane];
                if (lane < 3) begin
                    next_right = right_of[lane];
                    next_falling = falling[lane];
                end else begin
                    next_pending = 1'b1;
                end
            end
        end
    end

    // Window state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open <= 1'b0;
            pending <= 1'b0;
            burst_start <= 1'b0;
            crossing_done <= 1'b0;
        end else if (!enable) begin
            open <= 1'b0;
            pending <= 1'b0;
            burst_start <= 1'b0;
            crossing_done <= 1'b0;
        end else begin
            open <= !win_close && (open || (win_inner != 4'd0));
            pending <= next_pending;
            burst_start <= win_first && (win_inner != 4'd0) && !open;
            crossing_done <= win_close;
        end
    end

    always_ff @(posedge datapath_clk or negedge rst_n) begin
        if (!rst_n) begin
            base <= '0;
            best_value <= '0;
            best_left <= '0;
            best_right <= '0;
            best_offset <= '0;
            best_amplitude <= '0;
            best_rising <= 1'b0;
            best_falling <= 1'b0;
        end else begin
            base <= base_now + 7'sd4;
            best_value <= next_value;
            best_left <= next_left;
            best_right <= next_right;
            best_offset <= next_offset;
            best_amplitude <= next_amplitude;
            best_rising <= next_rising;
            best_falling <= next_falling;
        end
    end

    // Crossing held until the next close
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            crossing_accept <= 1'b0;
            crossing_index <= '0;
            crossing_last <= 1'b0;
            crossing_offset <= '0;
            crossing_amplitude <= '0;
        end else if (win_close) begin
            crossing_accept <= next_rising && next_falling;
            crossing_index <= win_index;
            crossing_last <= win_last;
            crossing_offset <= next_offset;
            crossing_amplitude <= next_amplitude;
        end
    end

    // Search flags; lane 3 is completed by lane 0 of the next cycle
    always_ff @(posedge datapath_clk or negedge rst_n) begin
        if (!rst_n) begin
            previous <= '0;
            above_stage <= '0;
            peak_stage <= '0;
            search_above <= '0;
            search_peak <= '0;
        end else begin
            previous <= value[3];
            above_stage <= above;
            peak_stage <= above & rising & {1'b1, falling};
            search_above <= above_stage;
            search_peak <= peak_stage & {!rising[0], 3'b111};
        end
    end

    // Curvature and numerator
    // The curvature goes straight into the reciprocal's first stage, which
    // registers it normalized at edge 6, so that the product stages have
    // edges 8 and 9 to themselves.
    assign curvature = 17'((18'(best_value) <<< 1) - 18'(best_left) - 18'(best_right));

    always_ff @(posedge datapath_clk or negedge rst_n) begin
        if (!rst_n) begin
            numerator <= '0;
        end else begin
            numerator <= 17'(best_right) - 17'(best_left);
        end
    end

    // Reciprocal of the curvature
    // Each reciprocal bit drives two loads in each of nine rows, so the rows
    // share two copies of the register. The Booth digits likewise have two
    // copies, one for the low and one for the high half of every row.
    ssw_reciprocal #(
        .WIDTH(17),
        .COPIES(2)
    ) u_curvature_reciprocal (
        .clk(datapath_clk),
        .rst_n(rst_n),
        .operand(curvature),
        .exponent(exponent),
        .reciprocal(reciprocal)
    );

    // Numerator scaled by 2^(16-e), so the product below has a fixed shift
    assign numerator_scaled = 18'(35'(numerator) <<< (5'd16 - exponent));

    always_ff @(posedge datapath_clk or negedge rst_n) begin
        if (!rst_n) begin
            numerator_digit <= '0;
        end else begin
            numerator_digit <= {2{booth_digits(numerator_scaled)}};
        end
    end

    // Offset multiply and round
    // Each radix-4 row is the reciprocal times the digit's magnitude, inverted
    // when negative. The negation ones, the rounding constant and the
    // whole-sample offset above the fraction share the last row, so that the
    // top of the sum is the deviation without a borrow select after the adder.
    for (genvar digit = 0; digit < 9; digit++) begin : g_product_row
        logic [16:0] magnitude;
        logic [2:0]  low_digit;
        logic [2:0]  high_digit;
        logic [15:0] multiple;

        assign low_digit = numerator_digit[0][digit];
        assign high_digit = numerator_digit[1][digit];
        assign multiple = reciprocal[digit / 5];
        assign magnitude[8:0] = low_digit[1] ? {multiple[7:0], 1'b0} : (low_digit[0] ? multiple[8:0] : '0);
        assign magnitude[16:9] = high_digit[1] ? multiple[15:8] : (high_digit[0] ? {1'b0, multiple[15:9]} : '0);
        assign product_rows[digit] = 41'(signed'({1'b0, magnitude} ^ {{9{high_digit[2]}}, {9{low_digit[2]}}})) << (2 * digit);
    end

    always_comb begin
        product_rows[9] = (41'(crossing_offset) << 33) | 41'd16777216;
        for (int digit = 0; digit < 9; digit++) begin
            product_rows[9][2*digit] = numerator_digit[0][digit][2];
        end
    end

    ssw_compressor #(
        .WIDTH(41),
        .ROWS(10),
        .OUTPUTS(2)
    ) u_product_tree (
        .rows(product_rows),
        .sums(product_partial)
    );

    always_ff @(posedge datapath_clk or negedge rst_n) begin
        if (!rst_n) begin
            product_carry_save <= '0;
        end else begin
            product_carry_save <= product_partial;
        end
    end

    ssw_adder #(
        .WIDTH(41)
    ) u_product_sum (
        .a(product_carry_save[0]),
        .b(product_carry_save[1]),
        .sum(product)
    );

    // No clamp to +-128 is built: with |r| <= q, which acceptance ensures,
    // the rounded offset stays within that range for every curvature and this
    // reciprocal table, and the offset of a missed crossing is never used.
    // The offset row has no bits below 33, so its lowest bit flips the
    // fraction's sign bit and nothing beneath it.
    always_ff @(posedge datapath_clk or negedge rst_n) begin
        if (!rst_n) begin
            crossing_fraction <= '0;
            crossing_deviation <= '0;
        end else begin
            crossing_fraction <= {product[33] ^ crossing_offset[0], product[32:25]};
            crossing_deviation <= product[40:25];
        end
    end

endmodule
