// Sequencer: template load, acquisition and the window schedule
//
// A 32-bit counter follows the position of lane 0 in the window stage. In
// SEARCH the search flags drive the quiet and run counts until a mark that
// follows a long enough gap is acquired. In TRACK the expected mark positions E(j, i) are built by adding the mark and
// spiral spacings, and the window bits are registered one cycle ahead so that
// they line up with the window stage. The window gate at the pins is formed
// from the same schedule, 20 positions ahead.
module ssw_sequencer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        enable,

    input  logic [15:0] mark_spacing,
    input  logic [19:0] spiral_spacing,
    input  logic [6:0]  marks,
    input  logic [4:0]  half_width,
    input  logic [15:0] search_gap,
    input  logic [9:0]  spirals_per_rev,
    input  logic [9:0]  spiral_first,

    output logic        load_start,
    input  logic        load_done,

    input  logic [3:0]  search_above,
    input  logic [3:0]  search_peak,

    output logic [3:0]  win_inner,
    output logic        win_close,
    output logic [5:0]  win_index,
    output logic        win_first,
    output logic        win_last,
    output logic        window_gate,

    output logic        burst_open,
    output logic [8:0]  burst_spiral,

    output logic [1:0]  state,
    output logic        tracking,
    output logic        idle
);

    localparam logic [1:0] IDLE = 2'd0;
    localparam logic [1:0] LOAD = 2'd1;
    localparam logic [1:0] SEARCH = 2'd2;
    localparam logic [1:0] TRACK = 2'd3;

    // The search flags of a window-stage cycle need the next cycle's
    // correlations and are registered at the edge after that, so they arrive
    // two cycles (eight positions) after their positions left the window
    // stage.
    localparam logic [31:0] SEARCH_LAG = 32'd8;

    logic [31:0] stage_position;
    logic [31:0] next_position;

    logic        search_first;
    logic        above_previous;
    logic [15:0] quiet;
    logic [15:0] run;
    logic        above_any;
    logic        peak_any;
    logic [1:0]  peak_lane;
    logic [15:0] quiet_next;
    logic [15:0] run_now;
    logic        acquire;

    logic [31:0] spiral_origin;
    logic [31:0] mark_expected;
    logic [31:0] window_start;
    logic [5:0]  window_width;
    logic [5:0]  mark_index;
    logic [8:0]  spiral;
    logic        advance_pending;
    logic        window_open;

    logic [31:0] offset;
    logic [31:0] lane_offset [4];
    logic [3:0]  inner;
    logic [3:0]  close;
    logic        passed;
    logic        close_any;
    logic        last_mark;
    logic        track_windows;
    logic        advance;
    logic        next_mark;
    logic [31:0] next_origin;
    logic [31:0] next_expected;
    logic [9:0]  spiral_increment;
    logic [8:0]  next_spiral;
    logic [31:0] gate_start_offset;
    logic [31:0] gate_end_offset;
    logic        gate_next;

    assign tracking = (state == TRACK) && enable;
    assign idle = (state == IDLE);
    assign load_start = (state == IDLE) && enable;

    // Window-stage position
    assign next_position = stage_position + 32'd4;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_position <= '0;
        end else begin
            stage_position <= next_position;
        end
    end

    // Acquisition
    assign above_any = |search_above;
    assign peak_any = |search_peak;

    always_comb begin
        if (search_peak[0]) begin
            peak_lane = 2'd0;
        end else if (search_peak[1]) begin
            peak_lane = 2'd1;
        end else if (search_peak[2]) begin
            peak_lane = 2'd2;
        end else begin
            peak_lane = 2'd3;
        end
    end

    always_comb begin
        if (above_any || search_first) begin
            quiet_next = '0;
        end else if (quiet == 16'hFFFF) begin
            quiet_next = quiet;
        end else begin
            quiet_next = quiet + 16'd1;
        end
    end

    always_comb begin
        if (search_first) begin
            run_now = '0;
        end else if (above_previous) begin
            run_now = run;
        end else begin
            run_now = quiet;
        end
    end

    assign acquire = (state == SEARCH) && enable && peak_any && (run_now >= search_gap);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            search_first <= 1'b0;
            above_previous <= 1'b0;
            quiet <= '0;
            run <= '0;
        end else if (state != SEARCH) begin
            search_first <= 1'b1;
            above_previous <= 1'b0;
            quiet <= '0;
            run <= '0;
        end else begin
            search_first <= 1'b0;
            above_previous <= above_any;
            quiet <= quiet_next;
            if (above_any) begin
                run <= run_now;
            end
        end
    end

    // State
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
        end else if (!enable) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    state <= LOAD;
                end
                LOAD: begin
                    if (load_done) begin
                        state <= SEARCH;
                    end
                end
                SEARCH: begin
                    if (acquire) begin
                        state <= TRACK;
                    end
                end
                default: begin
                    state <= TRACK;
                end
            endcase
        end
    end

    // Window of the current mark, one cycle ahead of the window stage
    assign offset = next_position - window_start;

    always_comb begin
        for (int j = 0; j < 4; j++) begin
            lane_offset[j] = offset + 32'(j);
            inner[j] = lane_offset[j] < {26'd0, window_width};
            close[j] = lane_offset[j] == {26'd0, window_width};
        end
    end

    // A window that was scheduled behind the current position, which only a
    // bad configuration gives, is closed at once so that tracking goes on.
    assign passed = signed'(offset) > signed'({26'd0, window_width});
    assign close_any = (|close) || passed;

    assign last_mark = ({1'b0, mark_index} + 7'd1) >= marks;
    assign track_windows = tracking && !advance_pending;
    assign advance = (tracking && advance_pending) || (track_windows && close_any && last_mark);
    assign next_mark = track_windows && close_any && !last_mark;

    // Next mark and next spiral
    assign next_origin = spiral_origin + {12'd0, spiral_spacing};
    assign next_expected = advance ? next_origin : mark_expected + {16'd0, mark_spacing};
    assign spiral_increment = {1'b0, spiral} + 10'd1;
    assign next_spiral = (spiral_increment >= spirals_per_rev) ? 9'd0 : spiral_increment[8:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spiral_origin <= '0;
            mark_expected <= '0;
            window_start <= '0;
            window_width <= '0;
            mark_index <= '0;
            spiral <= '0;
            advance_pending <= 1'b0;
        end else if (idle) begin
            mark_index <= '0;
            spiral <= '0;
            advance_pending <= 1'b0;
        end else if (acquire) begin
            spiral_origin <= stage_position - SEARCH_LAG + {30'd0, peak_lane};
            spiral <= spiral_first[8:0];
            advance_pending <= 1'b1;
        end else if (advance || next_mark) begin
            if (advance) begin
                spiral_origin <= next_origin;
                mark_index <= '0;
                spiral <= next_spiral;
            end else begin
                mark_index <= mark_index + 6'd1;
            end
            mark_expected <= next_expected;
            window_start <= next_expected - {27'd0, half_width};
            window_width <= {half_width, 1'b1};
            advance_pending <= 1'b0;
        end
    end

    // Window bits for the window stage
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            win_inner <= '0;
            win_close <= 1'b0;
            win_index <= '0;
            win_first <= 1'b0;
            win_last <= 1'b0;
            window_open <= 1'b0;
            burst_open <= 1'b0;
            burst_spiral <= '0;
        end else begin
            win_inner <= track_windows ? inner : 4'd0;
            win_close <= track_windows && close_any;
            win_index <= mark_index;
            win_first <= (mark_index == 6'd0);
            win_last <= last_mark;
            burst_open <= track_windows && (|inner) && !window_open && (mark_index == 6'd0);
            if (!track_windows || close_any) begin
                window_open <= 1'b0;
            end else if (|inner) begin
                window_open <= 1'b1;
            end
            if (track_windows && (|inner) && !window_open && (mark_index == 6'd0)) begin
                burst_spiral <= spiral;
            end
        end
    end

    // Window gate at the pins, which run 16 positions ahead of the window
    // stage and are registered once more here
    assign gate_start_offset = stage_position + 32'd55 + {27'd0, half_width} - spiral_origin;
    assign gate_end_offset = offset + 32'd16 - {26'd0, window_width};
    assign gate_next = track_windows && !gate_start_offset[31] && !(last_mark && (signed'(gate_end_offset) > 32'sd0));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_gate <= 1'b0;
        end else begin
            window_gate <= gate_next;
        end
    end

endmodule
