// Input register at the pins and the replicated delay line
//
// The pin register feeds only the replicas, one for each correlator and lane,
// so the fan-out to the product rows starts one stage after the pins. Window
// index w holds position 4k - 32 + w, so w = 32 to 35 are the newest samples
// and each replica shifts by four indices a cycle.
module ssw_delay_line #(
    parameter int SYNC_TAPS = 24
) (
    input  logic                              clk,
    input  logic                              rst_n,
    input  logic [3:0][5:0]                   sample_in,
    output logic [3:0][SYNC_TAPS-1:0][5:0]    sync_samples,
    output logic [3:0][31:0][5:0]             dibit_samples
);

    logic [3:0][5:0] pins;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pins <= '0;
        end else begin
            pins <= sample_in;
        end
    end

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        localparam int SYNC_FIRST = 33 + lane - SYNC_TAPS;
        localparam int DIBIT_FIRST = 1 + lane;

        // Keep the replicas apart: synthesis would otherwise merge equal registers and restore the fan-out.
        (* keep *) logic [35:SYNC_FIRST][5:0] sync_line;
        (* keep *) logic [35:DIBIT_FIRST][5:0] dibit_line;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                sync_line <= '0;
                dibit_line <= '0;
            end else begin
                sync_line <= {pins, sync_line[35:SYNC_FIRST+4]};
                dibit_line <= {pins, dibit_line[35:DIBIT_FIRST+4]};
            end
        end

        assign sync_samples[lane] = sync_line[32+lane:SYNC_FIRST];
        assign dibit_samples[lane] = dibit_line[32+lane:DIBIT_FIRST];
    end

endmodule
