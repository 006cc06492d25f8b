// Sequencer: template load, acquisition and the window schedule
//
// In SEARCH the search flags drive the quiet and run counts until a mark that
// follows a long enough gap is acquired. In TRACK three offsets follow the
// position one cycle ahead of the window stage, measured from the spiral
// origin, the expected mark and the start of its window. They step by four
// positions a cycle and by a precomputed spacing step at a window event, so
// the window bits and the gate at the pins come from registered offsets.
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

    output logic        delay_line_enable,
    output logic        sync_correlator_enable,
    output logic        dibit_correlator_enable,
    output logic        peak_enable,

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

    // Datapath clock leads and drains, in cycles
    // Cycle s forms a window's first inner bits and cycle c its close. A lead
    // L opens a unit's clock from edge s-L+2 and a drain N keeps it to edge
    // c+N+2. Each has two cycles of margin over the unit's own bound.
    localparam int DELAY_LINE_LEAD = 14;       // the first inner dibit sum reads pins loaded from edge s-10
    localparam int SYNC_CORRELATOR_LEAD = 5;   // the left guard's sum enters the middle register at edge s-1
    localparam int DIBIT_CORRELATOR_LEAD = 4;  // the first inner sum enters the middle register at edge s
    localparam int PEAK_LEAD = 3;              // previous takes the left guard at edge s+1
    localparam int CORRELATOR_DRAIN = 1;       // the right guard and the last inner sums are registered at edge c+1
    localparam int PEAK_DRAIN = 6;             // the offset pipeline after the capture at c+2 ends at edge c+6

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

    logic [20:0] spiral_step;
    logic [20:0] spiral_window_step;
    logic [16:0] mark_step;
    logic [16:0] mark_window_step;

    logic [31:0] spiral_offset;
    logic [31:0] mark_offset;
    logic [31:0] window_offset;
    logic [31:0] spiral_offset_next;
    logic [31:0] mark_offset_next;
    logic [31:0] window_offset_next;
    logic [5:0]  window_width;
    logic [5:0]  mark_index;
    logic [8:0]  spiral;
    logic        advance_pending;
    logic        window_open;

    logic [31:0] lane_offset [4];
    logic [3:0]  inner;
    logic [3:0]  close;
    logic        passed;
    logic        close_any;
    logic        last_mark;
    logic        track_windows;
    logic        advance;
    logic        next_mark;
    logic [9:0]  spiral_increment;
    logic [8:0]  next_spiral;
    logic [31:0] gate_start_offset;
    logic [31:0] gate_end_offset;
    logic        gate_next;
    logic [2:0]  drain;

    assign tracking = (state == TRACK) && enable;
    assign idle = (state == IDLE);
    assign load_start = (state == IDLE) && enable;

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

    // Offset steps at a window event
    // Registered from the configuration one cycle before use, which the rule
    // of configuring while disabled covers.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spiral_step <= '0;
            spiral_window_step <= '0;
            mark_step <= '0;
            mark_window_step <= '0;
        end else begin
            spiral_step <= 21'd4 - {1'b0, spiral_spacing};
            spiral_window_step <= 21'd4 - {1'b0, spiral_spacing} + {16'd0, half_width};
            mark_step <= 17'd4 - {1'b0, mark_spacing};
            mark_window_step <= 17'd4 - {1'b0, mark_spacing} + {12'd0, half_width};
        end
    end

    // Window of the current mark, one cycle ahead of the window stage
    always_comb begin
        for (int j = 0; j < 4; j++) begin
            lane_offset[j] = window_offset + 32'(j);
            inner[j] = lane_offset[j] < {26'd0, window_width};
            close[j] = lane_offset[j] == {26'd0, window_width};
        end
    end

    // A window that was scheduled behind the current position, which only a
    // bad configuration gives, is closed at once so that tracking goes on.
    assign passed = signed'(window_offset) > signed'({26'd0, window_width});
    assign close_any = (|close) || passed;

    assign last_mark = ({1'b0, mark_index} + 7'd1) >= marks;
    assign track_windows = tracking && !advance_pending;
    assign advance = (tracking && advance_pending) || (track_windows && close_any && last_mark);
    assign next_mark = track_windows && close_any && !last_mark;

    assign spiral_increment = {1'b0, spiral} + 10'd1;
    assign next_spiral = (spiral_increment >= spirals_per_rev) ? 9'd0 : spiral_increment[8:0];

    // Offsets of the next cycle
    // At acquisition the spiral origin is the peak, SEARCH_LAG positions
    // behind the window stage plus its lane, and the position one cycle ahead
    // is eight positions past the window stage at the next edge.
    always_comb begin
        spiral_offset_next = spiral_offset + 32'd4;
        mark_offset_next = mark_offset + 32'd4;
        window_offset_next = window_offset + 32'd4;
        if (acquire) begin
            spiral_offset_next = SEARCH_LAG + 32'd8 - {30'd0, peak_lane};
        end else if (advance) begin
            spiral_offset_next = spiral_offset + {{11{spiral_step[20]}}, spiral_step};
            mark_offset_next = spiral_offset + {{11{spiral_step[20]}}, spiral_step};
            window_offset_next = spiral_offset + {{11{spiral_window_step[20]}}, spiral_window_step};
        end else if (next_mark) begin
            mark_offset_next = mark_offset + {{15{mark_step[16]}}, mark_step};
            window_offset_next = mark_offset + {{15{mark_window_step[16]}}, mark_window_step};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spiral_offset <= 32'd4;
            mark_offset <= 32'd4;
            window_offset <= 32'd4;
        end else begin
            spiral_offset <= spiral_offset_next;
            mark_offset <= mark_offset_next;
            window_offset <= window_offset_next;
        end
    end

    // Mark and spiral
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_width <= '0;
            mark_index <= '0;
            spiral <= '0;
            advance_pending <= 1'b0;
        end else if (idle) begin
            mark_index <= '0;
            spiral <= '0;
            advance_pending <= 1'b0;
        end else if (acquire) begin
            spiral <= spiral_first[8:0];
            advance_pending <= 1'b1;
        end else if (advance || next_mark) begin
            if (advance) begin
                mark_index <= '0;
                spiral <= next_spiral;
            end else begin
                mark_index <= mark_index + 6'd1;
            end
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
    assign gate_start_offset = spiral_offset + 32'd51 + {27'd0, half_width};
    assign gate_end_offset = window_offset + 32'd16 - {26'd0, window_width};
    assign gate_next = track_windows && !gate_start_offset[31] && !(last_mark && (signed'(gate_end_offset) > 32'sd0));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_gate <= 1'b0;
        end else begin
            window_gate <= gate_next;
        end
    end

    // Datapath clock enables
    // A unit's enable is set while the window offset lies within its lead of
    // the window or its drain after the close is running. It is always set
    // outside the window schedule (IDLE, LOAD, SEARCH and the first TRACK
    // cycle), where the search flags need every position. The register and
    // the gate's latch make each term govern the edge after next, which the
    // leads and drains above count in.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain <= '0;
        end else if (track_windows && close_any) begin
            drain <= 3'(PEAK_DRAIN);
        end else if (drain != 3'd0) begin
            drain <= drain - 3'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delay_line_enable <= 1'b1;
            sync_correlator_enable <= 1'b1;
            dibit_correlator_enable <= 1'b1;
            peak_enable <= 1'b1;
        end else begin
            delay_line_enable <= !track_windows || (signed'(window_offset) >= -(4 * DELAY_LINE_LEAD + 3));
            sync_correlator_enable <= !track_windows || (signed'(window_offset) >= -(4 * SYNC_CORRELATOR_LEAD + 3))
                                      || (drain > 3'(PEAK_DRAIN - CORRELATOR_DRAIN));
            dibit_correlator_enable <= !track_windows || (signed'(window_offset) >= -(4 * DIBIT_CORRELATOR_LEAD + 3))
                                       || (drain > 3'(PEAK_DRAIN - CORRELATOR_DRAIN));
            peak_enable <= !track_windows || (signed'(window_offset) >= -(4 * PEAK_LEAD + 3)) || (drain != 3'd0);
        end
    end

endmodule
