// Servo link: output register with one pending correction
module ssw_link (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        access_rst_n,

    input  logic        correction_valid,
    input  logic [47:0] correction_data,

    output logic        sv_valid,
    output logic [47:0] sv_data,
    input  logic        sv_ready,

    output logic [15:0] drop_count
);

    logic        pending_valid;
    logic [47:0] pending_data;
    logic        taken;

    assign taken = sv_valid && sv_ready;

    // Presented and pending corrections
    always_ff @(posedge clk or negedge access_rst_n) begin
        if (!access_rst_n) begin
            sv_valid <= 1'b0;
            sv_data <= '0;
            pending_valid <= 1'b0;
            pending_data <= '0;
        end else if (!sv_valid || taken) begin
            if (pending_valid) begin
                sv_valid <= 1'b1;
                sv_data <= pending_data;
                pending_valid <= correction_valid;
                if (correction_valid) begin
                    pending_data <= correction_data;
                end
            end else begin
                sv_valid <= correction_valid;
                if (correction_valid) begin
                    sv_data <= correction_data;
                end
            end
        end else if (correction_valid) begin
            pending_valid <= 1'b1;
            pending_data <= correction_data;
        end
    end

    // Replaced corrections
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_count <= '0;
        end else if (sv_valid && !taken && pending_valid && correction_valid) begin
            drop_count <= drop_count + 16'd1;
        end
    end

endmodule
