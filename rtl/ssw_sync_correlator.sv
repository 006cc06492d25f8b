// Sync-mark correlator, four lanes of SYNC_TAPS Booth-recoded taps
//
// Each tap adds three rows, the sample selected by one radix-4 digit at shifts
// of 0, 2 and 4 bits. A row is formed as an unsigned 7-bit value with its sign
// bit inverted and without the negation one; the coefficient registers supply
// the sum of those corrections as one offset row. The carry-save tree is cut
// by the register at edge 3, and the offset, the rest of the tree and the
// final add follow at edge 4.
module ssw_sync_correlator #(
    parameter int SYNC_TAPS = 24
) (
    input  logic                              clk,
    input  logic                              rst_n,
    input  logic [3:0][SYNC_TAPS-1:0][5:0]    samples,
    input  logic [SYNC_TAPS-1:0][2:0][2:0]    booth_digit,
    input  logic [15:0]                       offset,
    output logic [3:0][15:0]                  correlation
);

    localparam int ROWS = 3 * SYNC_TAPS;
    localparam int MIDDLE = 8;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        logic [ROWS-1:0][15:0]    rows;
        logic [MIDDLE-1:0][15:0]  early_sums;
        logic [MIDDLE-1:0][15:0]  middle;
        logic [MIDDLE:0][15:0]    late_rows;
        logic [1:0][15:0]         late_sums;
        logic [15:0]              total;

        // Booth rows, grouped by digit weight
        for (genvar digit = 0; digit < 3; digit++) begin : g_digit
            for (genvar tap = 0; tap < SYNC_TAPS; tap++) begin : g_tap
                logic [5:0] x;
                logic       negate;
                logic       double;
                logic       single;
                logic [6:0] selected;
                logic [6:0] flipped;

                assign x = samples[lane][tap];
                assign negate = booth_digit[tap][digit][2];
                assign double = booth_digit[tap][digit][1];
                assign single = booth_digit[tap][digit][0];
                assign selected[0] = single & x[0];
                for (genvar bit_index = 1; bit_index < 6; bit_index++) begin : g_bit
                    assign selected[bit_index] = (single & x[bit_index]) | (double & x[bit_index-1]);
                end
                assign selected[6] = (single | double) & x[5];
                assign flipped = selected ^ {7{negate}};
                assign rows[digit*SYNC_TAPS+tap] = 16'({~flipped[6], flipped[5:0]}) << (2 * digit);
            end
        end

        // Tree up to the middle register
        ssw_compressor #(
            .WIDTH(16),
            .ROWS(ROWS),
            .OUTPUTS(MIDDLE)
        ) u_early (
            .rows(rows),
            .sums(early_sums)
        );

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                middle <= '0;
            end else begin
                middle <= early_sums;
            end
        end

        // Offset, rest of the tree and final sum
        assign late_rows = {offset, middle};

        ssw_compressor #(
            .WIDTH(16),
            .ROWS(MIDDLE + 1),
            .OUTPUTS(2)
        ) u_late (
            .rows(late_rows),
            .sums(late_sums)
        );

        ssw_adder #(
            .WIDTH(16)
        ) u_final (
            .a(late_sums[0]),
            .b(late_sums[1]),
            .sum(total)
        );

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                correlation[lane] <= '0;
            end else begin
                correlation[lane] <= total;
            end
        end
    end

endmodule
