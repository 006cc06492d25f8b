// Template registers: Booth digits of the sync-mark coefficients, PRBS and threshold
//
// Each coefficient b4..b0 is extended to b4 b4 b3 b2 b1 b0 0 and recoded as it
// is loaded into three radix-4 digits of weight 1, 4 and 16, each held as
// {negate, double, single}. The correlators add each row as an unsigned value
// with its sign bit inverted, so the offsets below collect the negation ones
// and the sign-extension constants of all rows; they are registered one cycle
// after the digits, which is the cycle in which the correlators add them.
module ssw_coefficients #(
    parameter int SYNC_TAPS = 24
) (
    input  logic                              clk,
    input  logic                              rst_n,
    input  logic                              scan_enable,
    input  logic                              coef_load,
    input  logic [2:0]                        coef_load_word,
    input  logic [31:0]                       coef_load_data,
    output logic [SYNC_TAPS-1:0][2:0][2:0]    booth_digit,
    output logic [15:0]                       sync_offset,
    output logic [31:0]                       prbs,
    output logic [11:0]                       dibit_offset,
    output logic signed [15:0]                threshold
);

    localparam logic [15:0] SYNC_SIGN_CONSTANT = 16'(-1344 * SYNC_TAPS);

    logic [15:0] sync_offset_next;
    logic [11:0] dibit_offset_next;

    function automatic logic [2:0] recode(logic high, logic middle, logic low);
        logic negate;
        logic double;
        logic single;
        negate = high & ~(middle & low);
        double = (high & ~middle & ~low) | (~high & middle & low);
        single = middle ^ low;
        return {negate, double, single};
    endfunction

    function automatic logic [2:0][2:0] digits(logic [4:0] coefficient);
        logic [2:0][2:0] result;
        result[0] = recode(coefficient[1], coefficient[0], 1'b0);
        result[1] = recode(coefficient[3], coefficient[2], coefficient[1]);
        result[2] = recode(coefficient[4], coefficient[4], coefficient[3]);
        return result;
    endfunction

    // Word loads
    logic load_clk;

    ssw_clock_gate u_gate (
        .clk(clk),
        .enable(coef_load),
        .test_enable(scan_enable),
        .gated_clk(load_clk)
    );

    always_ff @(posedge load_clk or negedge rst_n) begin
        if (!rst_n) begin
            booth_digit <= '0;
            prbs <= '0;
            threshold <= '0;
        end else if (coef_load) begin
            for (int tap = 0; tap < SYNC_TAPS; tap++) begin
                if (coef_load_word == 3'(tap / 6)) begin
                    booth_digit[tap] <= digits(coef_load_data[5*(tap%6)+:5]);
                end
            end
            if (coef_load_word == 3'd6) begin
                prbs <= coef_load_data;
            end
            if (coef_load_word == 3'd7) begin
                threshold <= coef_load_data[15:0];
            end
        end
    end

    // Row offsets
    always_comb begin
        sync_offset_next = SYNC_SIGN_CONSTANT;
        for (int tap = 0; tap < SYNC_TAPS; tap++) begin
            sync_offset_next = sync_offset_next + {15'd0, booth_digit[tap][0][2]};
            sync_offset_next = sync_offset_next + {13'd0, booth_digit[tap][1][2], 2'd0};
            sync_offset_next = sync_offset_next + {11'd0, booth_digit[tap][2][2], 4'd0};
        end
    end

    always_comb begin
        dibit_offset_next = 12'(-1024);
        for (int tap = 0; tap < 32; tap++) begin
            dibit_offset_next = dibit_offset_next + {11'd0, ~prbs[tap]};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sync_offset <= '0;
            dibit_offset <= '0;
        end else begin
            sync_offset <= sync_offset_next;
            dibit_offset <= dibit_offset_next;
        end
    end

endmodule
