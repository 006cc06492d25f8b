// Record writer and bank control
//
// Every burst finished in TRACK leaves one time word and one
// amplitude-position word at its spiral's address in the active bank. The
// request carries its bank, and the banks swap at the edge where the request
// of the revolution's last spiral passes to the arbiters, so the completed
// bank changes together with the active bank.
module ssw_record_writer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        access_rst_n,
    input  logic        scan_enable,

    input  logic        record_start,
    input  logic        fit_valid,
    input  logic [6:0]  fit_count,
    input  logic [23:0] fit_time,
    input  logic [23:0] fit_position,
    input  logic [17:0] fit_amplitude,
    input  logic [8:0]  spiral,
    input  logic [9:0]  spirals_per_rev,
    input  logic        clear_bank,

    output logic        request,
    output logic        request_bank,
    output logic [8:0]  address,
    output logic [31:0] time_word,
    output logic [31:0] ampos_word,

    output logic        completed_bank,
    output logic        any_completed,
    output logic [15:0] revolutions
);

    logic        gated_clk;
    logic        gate_enable;
    logic        active_bank;
    logic        request_last;
    logic [15:0] position_word;
    logic [15:0] amplitude_word;

    assign gate_enable = record_start || request || (clear_bank && active_bank);

    ssw_clock_gate u_gate (
        .clk(clk),
        .enable(gate_enable),
        .test_enable(scan_enable),
        .gated_clk(gated_clk)
    );

    // Saturation to 16 bits
    always_comb begin
        if (fit_position[23] && (fit_position[22:15] != 8'hFF)) begin
            position_word = 16'h8000;
        end else if (!fit_position[23] && (fit_position[22:15] != 8'h00)) begin
            position_word = 16'h7FFF;
        end else begin
            position_word = fit_position[15:0];
        end
    end

    always_comb begin
        if (fit_amplitude[17] && (fit_amplitude[16:15] != 2'b11)) begin
            amplitude_word = 16'h8000;
        end else if (!fit_amplitude[17] && (fit_amplitude[16:15] != 2'b00)) begin
            amplitude_word = 16'h7FFF;
        end else begin
            amplitude_word = fit_amplitude[15:0];
        end
    end

    // Write request
    always_ff @(posedge gated_clk or negedge access_rst_n) begin
        if (!access_rst_n) begin
            request <= 1'b0;
            request_bank <= 1'b0;
            request_last <= 1'b0;
            address <= '0;
            time_word <= '0;
            ampos_word <= '0;
        end else begin
            request <= record_start;
            if (record_start) begin
                request_bank <= active_bank;
                request_last <= ({1'b0, spiral} == spirals_per_rev - 10'd1);
                address <= spiral;
                time_word <= {fit_valid, fit_count, fit_time};
                ampos_word <= {position_word, amplitude_word};
            end
        end
    end

    // Bank swap and status
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            active_bank <= 1'b0;
            completed_bank <= 1'b0;
            any_completed <= 1'b0;
            revolutions <= '0;
        end else if (clear_bank) begin
            active_bank <= 1'b0;
        end else if (request && request_last) begin
            active_bank <= !request_bank;
            completed_bank <= request_bank;
            any_completed <= 1'b1;
            revolutions <= revolutions + 16'd1;
        end
    end

endmodule
