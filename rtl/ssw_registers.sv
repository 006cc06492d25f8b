// Register file of the core domain
module ssw_registers (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_enable,

    input  logic        access,
    input  logic        write,
    input  logic [5:0]  address,
    input  logic [31:0] write_data,
    output logic [31:0] read_data,
    output logic        error,

    input  logic [1:0]  state,
    input  logic        completed_bank,
    input  logic        any_completed,
    input  logic [15:0] revolutions,
    input  logic [15:0] drop_count,
    input  logic [23:0] integrator_time,
    input  logic [23:0] integrator_position,

    output logic        enable,
    output logic        rro_enable,
    output logic        learn_enable,
    output logic [4:0]  template_select,
    output logic [15:0] mark_spacing,
    output logic [19:0] spiral_spacing,
    output logic [6:0]  marks,
    output logic [4:0]  half_width,
    output logic [15:0] search_gap,
    output logic [9:0]  spirals_per_rev,
    output logic [9:0]  spiral_first,
    output logic [17:0] amp_min,
    output logic [11:0] gain_pt,
    output logic [11:0] gain_it,
    output logic [11:0] gain_pp,
    output logic [11:0] gain_ip,
    output logic [11:0] gain_ct,
    output logic [11:0] gain_cp,
    output logic [3:0]  learn_shift
);

    localparam logic [5:0] ID = 6'h00;
    localparam logic [5:0] CONTROL = 6'h01;
    localparam logic [5:0] STATUS = 6'h02;
    localparam logic [5:0] TEMPLATE_SELECT = 6'h03;
    localparam logic [5:0] MARK_SPACING = 6'h04;
    localparam logic [5:0] SPIRAL_SPACING = 6'h05;
    localparam logic [5:0] BURST = 6'h06;
    localparam logic [5:0] SEARCH_GAP = 6'h07;
    localparam logic [5:0] SPIRALS = 6'h08;
    localparam logic [5:0] AMP_MIN = 6'h09;
    localparam logic [5:0] GAIN_TIME = 6'h0A;
    localparam logic [5:0] GAIN_POS = 6'h0B;
    localparam logic [5:0] GAIN_CROSS = 6'h0C;
    localparam logic [5:0] LEARN = 6'h0D;
    localparam logic [5:0] DROP_COUNT = 6'h0E;
    localparam logic [5:0] INTEGRATOR_TIME = 6'h0F;
    localparam logic [5:0] INTEGRATOR_POS = 6'h10;

    logic read_only;
    logic mapped;
    logic write_enable;

    // Read mux
    always_comb begin
        read_only = 1'b0;
        mapped = 1'b1;
        read_data = '0;
        case (address)
            ID: begin
                read_only = 1'b1;
                read_data = 32'h5353_5701;
            end
            CONTROL: begin
                read_data = {29'd0, learn_enable, rro_enable, enable};
            end
            STATUS: begin
                read_only = 1'b1;
                read_data = {revolutions, 12'd0, any_completed, completed_bank, state};
            end
            TEMPLATE_SELECT: begin
                read_data = {27'd0, template_select};
            end
            MARK_SPACING: begin
                read_data = {16'd0, mark_spacing};
            end
            SPIRAL_SPACING: begin
                read_data = {12'd0, spiral_spacing};
            end
            BURST: begin
                read_data = {19'd0, half_width, 1'b0, marks};
            end
            SEARCH_GAP: begin
                read_data = {16'd0, search_gap};
            end
            SPIRALS: begin
                read_data = {6'd0, spiral_first, 6'd0, spirals_per_rev};
            end
            AMP_MIN: begin
                read_data = {14'd0, amp_min};
            end
            GAIN_TIME: begin
                read_data = {4'd0, gain_it, 4'd0, gain_pt};
            end
            GAIN_POS: begin
                read_data = {4'd0, gain_ip, 4'd0, gain_pp};
            end
            GAIN_CROSS: begin
                read_data = {4'd0, gain_cp, 4'd0, gain_ct};
            end
            LEARN: begin
                read_data = {28'd0, learn_shift};
            end
            DROP_COUNT: begin
                read_only = 1'b1;
                read_data = {16'd0, drop_count};
            end
            INTEGRATOR_TIME: begin
                read_only = 1'b1;
                read_data = {{8{integrator_time[23]}}, integrator_time};
            end
            INTEGRATOR_POS: begin
                read_only = 1'b1;
                read_data = {{8{integrator_position[23]}}, integrator_position};
            end
            default: begin
                mapped = 1'b0;
            end
        endcase
    end

    assign error = !mapped || (write && read_only);
    assign write_enable = access && write && !error;

    // Configuration
    logic config_clk;

    ssw_clock_gate u_gate (
        .clk(clk),
        .enable(write_enable),
        .test_enable(scan_enable),
        .gated_clk(config_clk)
    );

    always_ff @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            enable <= 1'b0;
            rro_enable <= 1'b0;
            learn_enable <= 1'b0;
            template_select <= '0;
            mark_spacing <= '0;
            spiral_spacing <= '0;
            marks <= '0;
            half_width <= '0;
            search_gap <= '0;
            spirals_per_rev <= '0;
            spiral_first <= '0;
            amp_min <= '0;
            gain_pt <= '0;
            gain_it <= '0;
            gain_pp <= '0;
            gain_ip <= '0;
            gain_ct <= '0;
            gain_cp <= '0;
            learn_shift <= '0;
        end else if (write_enable) begin
            case (address)
                CONTROL: begin
                    enable <= write_data[0];
                    rro_enable <= write_data[1];
                    learn_enable <= write_data[2];
                end
                TEMPLATE_SELECT: begin
                    template_select <= write_data[4:0];
                end
                MARK_SPACING: begin
                    mark_spacing <= write_data[15:0];
                end
                SPIRAL_SPACING: begin
                    spiral_spacing <= write_data[19:0];
                end
                BURST: begin
                    marks <= write_data[6:0];
                    half_width <= write_data[12:8];
                end
                SEARCH_GAP: begin
                    search_gap <= write_data[15:0];
                end
                SPIRALS: begin
                    spirals_per_rev <= write_data[9:0];
                    spiral_first <= write_data[25:16];
                end
                AMP_MIN: begin
                    amp_min <= write_data[17:0];
                end
                GAIN_TIME: begin
                    gain_pt <= write_data[11:0];
                    gain_it <= write_data[27:16];
                end
                GAIN_POS: begin
                    gain_pp <= write_data[11:0];
                    gain_ip <= write_data[27:16];
                end
                GAIN_CROSS: begin
                    gain_ct <= write_data[11:0];
                    gain_cp <= write_data[27:16];
                end
                LEARN: begin
                    learn_shift <= write_data[3:0];
                end
                default: begin
                end
            endcase
        end
    end

endmodule
