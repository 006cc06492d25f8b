// Dibit correlator, four lanes of 32 taps of +1 or -1 against the PRBS
//
// A tap with PRBS bit 0 adds the inverted sample, and the coefficient
// registers supply the missing ones and the sign-extension constant as one
// offset row. The tree is cut by the register at edge 3 like the sync-mark
// correlator's.
module ssw_dibit_correlator (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic [3:0][31:0][5:0]     samples,
    input  logic [31:0]               prbs,
    input  logic [11:0]               offset,
    output logic [3:0][11:0]          correlation
);

    localparam int MIDDLE = 4;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        logic [31:0][11:0]        rows;
        logic [MIDDLE-1:0][11:0]  early_sums;
        logic [MIDDLE-1:0][11:0]  middle;
        logic [MIDDLE:0][11:0]    late_rows;
        logic [1:0][11:0]         late_sums;

        // Sign rows
        for (genvar tap = 0; tap < 32; tap++) begin : g_tap
            logic [5:0] flipped;

            assign flipped = samples[lane][tap] ^ {6{~prbs[tap]}};
            assign rows[tap] = 12'({~flipped[5], flipped[4:0]});
        end

        // Tree up to the middle register
        ssw_compressor #(
            .WIDTH(12),
            .ROWS(32),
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
            .WIDTH(12),
            .ROWS(MIDDLE + 1),
            .OUTPUTS(2)
        ) u_late (
            .rows(late_rows),
            .sums(late_sums)
        );

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                correlation[lane] <= '0;
            end else begin
                correlation[lane] <= late_sums[0] + late_sums[1];
            end
        end
    end

endmodule
