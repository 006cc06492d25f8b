// Coupled timing and position PI loops with RRO correction and learning
//
// The RRO entries of a burst's spiral are read from both tables when its
// first window opens. A valid fit then passes through three stages: the RRO
// subtract (edge 13), the six gain products (edge 14) and the integrator sums
// with saturation (edge 15), which give the correction for the link. Each
// product is built from radix-4 Booth digits of its gain and reduced in a
// carry-save tree, the two integral products of a loop in one tree whose
// carry-save pair is added to the integrator at edge 15. The learned entry is
// formed at edge 14 and written through the arbiter after it.
module ssw_loops (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               access_rst_n,
    input  logic               scan_enable,

    input  logic               loop_start,
    input  logic signed [23:0] fit_time,
    input  logic signed [23:0] fit_position,
    input  logic               clear,

    input  logic               burst_open,
    input  logic [8:0]         burst_spiral,

    input  logic               rro_enable,
    input  logic               learn_enable,
    input  logic [3:0]         learn_shift,
    input  logic signed [11:0] gain_pt,
    input  logic signed [11:0] gain_it,
    input  logic signed [11:0] gain_pp,
    input  logic signed [11:0] gain_ip,
    input  logic signed [11:0] gain_ct,
    input  logic signed [11:0] gain_cp,

    output logic               rro_read_request,
    output logic [8:0]         rro_address,
    input  logic               current_read_valid,
    input  logic [31:0]        current_read_data,
    input  logic               learned_read_valid,
    input  logic [31:0]        learned_read_data,
    output logic               learned_write_request,
    output logic [31:0]        learned_write_data,

    output logic               correction_valid,
    output logic [47:0]        correction_data,
    output logic signed [23:0] integrator_time,
    output logic signed [23:0] integrator_position
);

    // Saturation of a sign-extended sum, by its top bits
    function automatic logic signed [23:0] sat24(input logic [24:0] value);
        if (value[24] == value[23]) begin
            sat24 = value[23:0];
        end else if (value[24]) begin
            sat24 = 24'sh800000;
        end else begin
            sat24 = 24'sh7FFFFF;
        end
    endfunction

    function automatic logic signed [15:0] sat16(input logic [24:0] value);
        if ((&value[24:15]) || !(|value[24:15])) begin
            sat16 = value[15:0];
        end else if (value[24]) begin
            sat16 = 16'sh8000;
        end else begin
            sat16 = 16'sh7FFF;
        end
    endfunction

    // sat24(sat24(integrator + step) + proportional) from the step sum and the three-term sum
    function automatic logic signed [23:0] limited_sum(input logic [24:0] step_sum,
                                                       input logic [24:0] total,
                                                       input logic signed [19:0] proportional);
        if (step_sum[24] == step_sum[23]) begin
            limited_sum = sat24(total);
        end else if (step_sum[24]) begin
            limited_sum = proportional[19] ? 24'sh800000 : 24'sh800000 + 24'(proportional);
        end else begin
            limited_sum = proportional[19] ? 24'sh7FFFFF + 24'(proportional) : 24'sh7FFFFF;
        end
    endfunction

    // 3:2 compressors over 25-bit rows, with carry_in in the free low bit of the carry row
    function automatic logic [1:0][24:0] compress(input logic [24:0] a,
                                                  input logic [24:0] b,
                                                  input logic [24:0] c,
                                                  input logic carry_in);
        compress[0] = a ^ b ^ c;
        compress[1] = {(a[23:0] & b[23:0]) | (a[23:0] & c[23:0]) | (b[23:0] & c[23:0]), carry_in};
    endfunction

    // Radix-4 Booth digits of a gain: negate, one and two times per digit
    function automatic logic [5:0][2:0] booth_digits(input logic [11:0] gain);
        logic [2:0] triple;
        for (int k = 0; k < 6; k++) begin
            triple = {gain[2*k+1], gain[2*k], (k == 0) ? 1'b0 : gain[2*k-1]};
            booth_digits[k][2] = triple[2];
            booth_digits[k][1] = (triple == 3'b100) || (triple == 3'b011);
            booth_digits[k][0] = triple[1] ^ triple[0];
        end
    endfunction

    // Rows of gain * multiplicand: one per Booth digit of the gain, each as
    // {~sign, bits[15:0]} of the selected multiple, with the negate bit of the
    // digit below in its free low bits. The sign offsets and the negate bit of
    // the top digit are left to the caller.
    function automatic logic [5:0][32:0] booth_rows(input logic [5:0][2:0] digits, input logic [15:0] multiplicand);
        logic [16:0] selected;
        for (int k = 0; k < 6; k++) begin
            if (digits[k][0]) begin
                selected = {multiplicand[15], multiplicand};
            end else if (digits[k][1]) begin
                selected = {multiplicand, 1'b0};
            end else begin
                selected = '0;
            end
            selected = selected ^ {17{digits[k][2]}};
            booth_rows[k] = 33'({!selected[16], selected[15:0]}) << (2 * k);
            if (k > 0) begin
                booth_rows[k][2*k-2] = digits[k-1][2];
            end
        end
    endfunction

    // Sign offsets of the Booth rows: -(2^16 + 2^18 + ... + 2^26) per product
    // The rows are 33 bits wide, so that bits [32:8] of a carry-save pair sum
    // to the shifted step modulo 2^25 and the pair can be added to the
    // sign-extended integrator without resolving its sign first.
    localparam logic [32:0] SIGN_OFFSET = -(33'd1365 << 16);
    localparam logic [32:0] SIGN_OFFSET_PAIR = -(33'd2730 << 16);

    logic               gated_clk;
    logic               gate_enable;
    logic [31:0]        current_entry;
    logic [31:0]        learned_entry;
    logic               valid_subtract;
    logic               valid_product;
    logic signed [15:0] error_time;
    (* keep *) logic signed [15:0] error_time_proportional;
    (* keep *) logic signed [15:0] error_position_proportional;
    logic signed [15:0] error_position;
    logic [1:0][24:0]   integral_step_time;
    logic               integral_carry_time;
    logic signed [19:0] proportional_time;
    logic [1:0][24:0]   integral_step_position;
    logic               integral_carry_position;
    logic signed [19:0] proportional_position;

    logic [5:0][2:0]    digits_pt;
    logic [5:0][2:0]    digits_it;
    logic [5:0][2:0]    digits_pp;
    logic [5:0][2:0]    digits_ip;
    logic [5:0][2:0]    digits_ct;
    logic [5:0][2:0]    digits_cp;
    logic signed [15:0] rro_time;
    logic signed [15:0] rro_position;
    logic [12:0][32:0]  rows_time;
    logic [12:0][32:0]  rows_position;
    logic [6:0][32:0]   rows_proportional_time;
    logic [6:0][32:0]   rows_proportional_position;
    logic [1:0][32:0]   partial_time;
    logic [1:0][32:0]   partial_position;
    logic [1:0][32:0]   partial_proportional_time;
    logic [1:0][32:0]   partial_proportional_position;
    logic [8:0]         low_sum_time;
    logic [8:0]         low_sum_position;
    logic [27:0]        total_proportional_time;
    logic [27:0]        total_proportional_position;
    logic [1:0][24:0]   step_rows_time;
    logic [1:0][24:0]   step_rows_position;
    logic [1:0][24:0]   total_rows_time;
    logic [1:0][24:0]   total_rows_position;
    logic [24:0]        step_time;
    logic [24:0]        step_position;
    logic [24:0]        total_time;
    logic [24:0]        total_position;
    logic signed [23:0] next_integrator_time;
    logic signed [23:0] next_integrator_position;
    logic signed [23:0] output_time;
    logic signed [23:0] output_position;
    logic [16:0]        learned_sum_time;
    logic [16:0]        learned_sum_position;
    logic [24:0]        difference_time;
    logic [24:0]        difference_position;

    assign gate_enable = current_read_valid || learned_read_valid || loop_start || valid_subtract
                         || valid_product || correction_valid || clear;

    ssw_clock_gate u_gate (
        .clk(clk),
        .enable(gate_enable),
        .test_enable(scan_enable),
        .gated_clk(gated_clk)
    );

    // RRO read at the first window and learned write after the loop stage
    always_ff @(posedge clk or negedge access_rst_n) begin
        if (!access_rst_n) begin
            rro_read_request <= 1'b0;
            rro_address <= '0;
        end else begin
            rro_read_request <= burst_open;
            if (burst_open) begin
                rro_address <= burst_spiral;
            end
        end
    end

    ssw_adder #(.WIDTH(17)) u_learned_time_adder (
        .a(17'(signed'(learned_entry[15:0]))),
        .b(17'(error_time >>> learn_shift)),
        .sum(learned_sum_time)
    );

    ssw_adder #(.WIDTH(17)) u_learned_position_adder (
        .a(17'(signed'(learned_entry[31:16]))),
        .b(17'(error_position >>> learn_shift)),
        .sum(learned_sum_position)
    );

    always_ff @(posedge clk or negedge access_rst_n) begin
        if (!access_rst_n) begin
            learned_write_request <= 1'b0;
            learned_write_data <= '0;
        end else begin
            learned_write_request <= valid_subtract && learn_enable;
            learned_write_data <= {sat16(25'(signed'(learned_sum_position))), sat16(25'(signed'(learned_sum_time)))};
        end
    end

    // RRO entries of the burst
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            current_entry <= '0;
            learned_entry <= '0;
        end else begin
            if (current_read_valid) begin
                current_entry <= current_read_data;
            end
            if (learned_read_valid) begin
                learned_entry <= learned_read_data;
            end
        end
    end

    // Edge 13: RRO subtract
    // The stage registers load on every gated edge because only the edge after
    // a valid one uses them; the link and the arbiter take their data with the
    // valid bit.
    assign rro_time = rro_enable ? signed'(current_entry[15:0]) : 16'sd0;
    assign rro_position = rro_enable ? signed'(current_entry[31:16]) : 16'sd0;

    // The difference is taken as the complement of ~fit + rro, which needs no
    // carry into the adder.
    ssw_adder #(.WIDTH(25)) u_time_difference (
        .a(~25'(fit_time)),
        .b(25'(rro_time)),
        .sum(difference_time)
    );

    ssw_adder #(.WIDTH(25)) u_position_difference (
        .a(~25'(fit_position)),
        .b(25'(rro_position)),
        .sum(difference_position)
    );

    // The proportional products take copies of the errors, which keeps the
    // fanout of each error register to one product tree pair.
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_subtract <= 1'b0;
            error_time <= '0;
            error_position <= '0;
            error_time_proportional <= '0;
            error_position_proportional <= '0;
        end else begin
            valid_subtract <= loop_start;
            error_time <= sat16(~difference_time);
            error_position <= sat16(~difference_position);
            error_time_proportional <= sat16(~difference_time);
            error_position_proportional <= sat16(~difference_position);
        end
    end

    // Edge 14: gain products
    // The gains are recoded into Booth digits in registers of their own, which
    // take a register write one cycle later, so that the digit decode and its
    // fanout stay out of the product stage.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            digits_pt <= '0;
            digits_it <= '0;
            digits_pp <= '0;
            digits_ip <= '0;
            digits_ct <= '0;
            digits_cp <= '0;
        end else begin
            digits_pt <= booth_digits(gain_pt);
            digits_it <= booth_digits(gain_it);
            digits_pp <= booth_digits(gain_pp);
            digits_ip <= booth_digits(gain_ip);
            digits_ct <= booth_digits(gain_ct);
            digits_cp <= booth_digits(gain_cp);
        end
    end

    assign rows_time[5:0] = booth_rows(digits_it, error_time);
    assign rows_time[11:6] = booth_rows(digits_ct, error_position);
    assign rows_time[12] = SIGN_OFFSET_PAIR | {21'd0, digits_it[5][2] & digits_ct[5][2], digits_it[5][2] ^ digits_ct[5][2], 10'd0};
    assign rows_position[5:0] = booth_rows(digits_ip, error_position);
    assign rows_position[11:6] = booth_rows(digits_cp, error_time);
    assign rows_position[12] = SIGN_OFFSET_PAIR | {21'd0, digits_ip[5][2] & digits_cp[5][2], digits_ip[5][2] ^ digits_cp[5][2], 10'd0};
    assign rows_proportional_time[5:0] = booth_rows(digits_pt, error_time_proportional);
    assign rows_proportional_time[6] = SIGN_OFFSET | {22'd0, digits_pt[5][2], 10'd0};
    assign rows_proportional_position[5:0] = booth_rows(digits_pp, error_position_proportional);
    assign rows_proportional_position[6] = SIGN_OFFSET | {22'd0, digits_pp[5][2], 10'd0};

    ssw_compressor #(.WIDTH(33), .ROWS(13), .OUTPUTS(2)) u_time_tree (
        .rows(rows_time),
        .sums(partial_time)
    );

    ssw_compressor #(.WIDTH(33), .ROWS(13), .OUTPUTS(2)) u_position_tree (
        .rows(rows_position),
        .sums(partial_position)
    );

    ssw_compressor #(.WIDTH(33), .ROWS(7), .OUTPUTS(2)) u_proportional_time_tree (
        .rows(rows_proportional_time),
        .sums(partial_proportional_time)
    );

    ssw_compressor #(.WIDTH(33), .ROWS(7), .OUTPUTS(2)) u_proportional_position_tree (
        .rows(rows_proportional_position),
        .sums(partial_proportional_position)
    );

    // Carries into bit 8 of the integral steps
    ssw_adder #(.WIDTH(9)) u_time_low (
        .a({1'b0, partial_time[0][7:0]}),
        .b({1'b0, partial_time[1][7:0]}),
        .sum(low_sum_time)
    );

    ssw_adder #(.WIDTH(9)) u_position_low (
        .a({1'b0, partial_position[0][7:0]}),
        .b({1'b0, partial_position[1][7:0]}),
        .sum(low_sum_position)
    );

    // Proportional products
    ssw_adder #(.WIDTH(28)) u_proportional_time_adder (
        .a(partial_proportional_time[0][27:0]),
        .b(partial_proportional_time[1][27:0]),
        .sum(total_proportional_time)
    );

    ssw_adder #(.WIDTH(28)) u_proportional_position_adder (
        .a(partial_proportional_position[0][27:0]),
        .b(partial_proportional_position[1][27:0]),
        .sum(total_proportional_position)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_product <= 1'b0;
            integral_step_time <= '0;
            integral_carry_time <= 1'b0;
            proportional_time <= '0;
            integral_step_position <= '0;
            integral_carry_position <= 1'b0;
            proportional_position <= '0;
        end else begin
            valid_product <= valid_subtract;
            integral_step_time[0] <= partial_time[0][32:8];
            integral_step_time[1] <= partial_time[1][32:8];
            integral_carry_time <= low_sum_time[8];
            proportional_time <= total_proportional_time[27:8];
            integral_step_position[0] <= partial_position[0][32:8];
            integral_step_position[1] <= partial_position[1][32:8];
            integral_carry_position <= low_sum_position[8];
            proportional_position <= total_proportional_position[27:8];
        end
    end

    // Edge 15: integrators and outputs
    // The integral step arrives as a carry-save pair. The output adds the
    // proportional term to the saturated integrator; it is formed beside the
    // integrator sum instead of after it: the three-term sum where the
    // integrator stays in range, else the limit plus the term.
    assign step_rows_time = compress(25'(integrator_time), integral_step_time[0], integral_step_time[1], integral_carry_time);
    assign step_rows_position = compress(25'(integrator_position), integral_step_position[0], integral_step_position[1], integral_carry_position);
    assign total_rows_time = compress(step_rows_time[0], step_rows_time[1], 25'(proportional_time), 1'b0);
    assign total_rows_position = compress(step_rows_position[0], step_rows_position[1], 25'(proportional_position), 1'b0);

    ssw_adder #(.WIDTH(25)) u_step_time_adder (
        .a(step_rows_time[0]),
        .b(step_rows_time[1]),
        .sum(step_time)
    );

    ssw_adder #(.WIDTH(25)) u_step_position_adder (
        .a(step_rows_position[0]),
        .b(step_rows_position[1]),
        .sum(step_position)
    );

    ssw_adder #(.WIDTH(25)) u_total_time_adder (
        .a(total_rows_time[0]),
        .b(total_rows_time[1]),
        .sum(total_time)
    );

    ssw_adder #(.WIDTH(25)) u_total_position_adder (
        .a(total_rows_position[0]),
        .b(total_rows_position[1]),
        .sum(total_position)
    );

    assign next_integrator_time = sat24(step_time);
    assign next_integrator_position = sat24(step_position);
    assign output_time = limited_sum(step_time, total_time, proportional_time);
    assign output_position = limited_sum(step_position, total_position, proportional_position);

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            integrator_time <= '0;
            integrator_position <= '0;
        end else if (clear) begin
            integrator_time <= '0;
            integrator_position <= '0;
        end else if (valid_product) begin
            integrator_time <= next_integrator_time;
            integrator_position <= next_integrator_position;
        end
    end

    always_ff @(posedge gated_clk or negedge access_rst_n) begin
        if (!access_rst_n) begin
            correction_valid <= 1'b0;
            correction_data <= '0;
        end else begin
            correction_valid <= valid_product && !clear;
            correction_data <= {output_position, output_time};
        end
    end

endmodule
