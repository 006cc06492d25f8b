// Spiral timing engine
module ssw_engine #(
    parameter int SYNC_TAPS = 16
) (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic [23:0] rc_sample,
    output logic        rc_window_gate,
    output logic [47:0] sv_data,
    output logic        sv_valid,
    input  logic        sv_ready,
    input  logic        apb_pclk,
    input  logic        apb_presetn,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [15:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,
    input  logic        test_mode,
    input  logic        scan_enable,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // The scan chains are stitched in layout, which connects scan_in and
    // drives scan_out.
    assign scan_out = '0;

    // Resets
    logic rst_n;
    logic access_rst_n;
    logic core_bridge_rst_n;
    logic apb_rst_n;
    logic apb_bridge_rst_n;
    logic bridge_rst_in_n;

    assign bridge_rst_in_n = core_rst_n && apb_presetn;

    ssw_reset_sync u_core_reset (
        .clk(core_clk),
        .rst_in_n(core_rst_n),
        .test_mode(test_mode),
        .rst_out_n(rst_n)
    );

    ssw_reset_sync #(.SYNC_ASSERT(1'b1)) u_access_reset (
        .clk(core_clk),
        .rst_in_n(core_rst_n),
        .test_mode(test_mode),
        .rst_out_n(access_rst_n)
    );

    ssw_reset_sync #(.SYNC_ASSERT(1'b1)) u_core_bridge_reset (
        .clk(core_clk),
        .rst_in_n(bridge_rst_in_n),
        .test_mode(test_mode),
        .rst_out_n(core_bridge_rst_n)
    );

    ssw_reset_sync u_apb_reset (
        .clk(apb_pclk),
        .rst_in_n(apb_presetn),
        .test_mode(test_mode),
        .rst_out_n(apb_rst_n)
    );

    ssw_reset_sync #(.SYNC_ASSERT(1'b1)) u_apb_bridge_reset (
        .clk(apb_pclk),
        .rst_in_n(bridge_rst_in_n),
        .test_mode(test_mode),
        .rst_out_n(apb_bridge_rst_n)
    );

    // APB bridge
    logic        bridge_request;
    logic        bridge_write;
    logic [13:0] bridge_address;
    logic [31:0] bridge_write_data;
    logic        bridge_acknowledge;
    logic [31:0] bridge_response_data;
    logic        bridge_response_error;
    logic        register_access;
    logic [31:0] register_read_data;
    logic        register_error;
    logic [6:0]  memory_request;
    logic [6:0]  memory_grant;
    logic [6:0]  memory_read_valid;
    logic [31:0] memory_read_data [7];

    ssw_apb_slave u_apb_slave (
        .clk(apb_pclk),
        .rst_n(apb_rst_n),
        .pin_rst_n(apb_presetn),
        .bridge_rst_n(apb_bridge_rst_n),
        .psel(apb_psel),
        .penable(apb_penable),
        .pwrite(apb_pwrite),
        .paddr(apb_paddr),
        .pwdata(apb_pwdata),
        .prdata(apb_prdata),
        .pready(apb_pready),
        .pslverr(apb_pslverr),
        .request(bridge_request),
        .request_write(bridge_write),
        .request_address(bridge_address),
        .request_data(bridge_write_data),
        .acknowledge(bridge_acknowledge),
        .response_data(bridge_response_data),
        .response_error(bridge_response_error)
    );

    ssw_apb_bridge u_apb_bridge (
        .clk(core_clk),
        .rst_n(core_bridge_rst_n),
        .request(bridge_request),
        .request_write(bridge_write),
        .request_address(bridge_address),
        .acknowledge(bridge_acknowledge),
        .response_data(bridge_response_data),
        .response_error(bridge_response_error),
        .register_access(register_access),
        .register_read_data(register_read_data),
        .register_error(register_error),
        .memory_request(memory_request),
        .memory_grant(memory_grant),
        .memory_read_valid(memory_read_valid),
        .memory_read_data(memory_read_data)
    );

    // Registers
    logic        enable;
    logic        rro_enable;
    logic        learn_enable;
    logic [4:0]  template_select;
    logic [15:0] mark_spacing;
    logic [19:0] spiral_spacing;
    logic [6:0]  marks;
    logic [4:0]  half_width;
    logic [15:0] search_gap;
    logic [9:0]  spirals_per_rev;
    logic [9:0]  spiral_first;
    logic [17:0] amp_min;
    logic [11:0] gain_pt;
    logic [11:0] gain_it;
    logic [11:0] gain_pp;
    logic [11:0] gain_ip;
    logic [11:0] gain_ct;
    logic [11:0] gain_cp;
    logic [3:0]  learn_shift;
    logic [1:0]  state;
    logic        completed_bank;
    logic        any_completed;
    logic [15:0] revolutions;
    logic [15:0] drop_count;
    logic [23:0] integrator_time;
    logic [23:0] integrator_position;

    ssw_registers u_registers (
        .clk(core_clk),
        .rst_n(rst_n),
        .scan_enable(scan_enable),
        .access(register_access),
        .write(bridge_write),
        .address(bridge_address[5:0]),
        .write_data(bridge_write_data),
        .read_data(register_read_data),
        .error(register_error),
        .state(state),
        .completed_bank(completed_bank),
        .any_completed(any_completed),
        .revolutions(revolutions),
        .drop_count(drop_count),
        .integrator_time(integrator_time),
        .integrator_position(integrator_position),
        .enable(enable),
        .rro_enable(rro_enable),
        .learn_enable(learn_enable),
        .template_select(template_select),
        .mark_spacing(mark_spacing),
        .spiral_spacing(spiral_spacing),
        .marks(marks),
        .half_width(half_width),
        .search_gap(search_gap),
        .spirals_per_rev(spirals_per_rev),
        .spiral_first(spiral_first),
        .amp_min(amp_min),
        .gain_pt(gain_pt),
        .gain_it(gain_it),
        .gain_pp(gain_pp),
        .gain_ip(gain_ip),
        .gain_ct(gain_ct),
        .gain_cp(gain_cp),
        .learn_shift(learn_shift)
    );

    // Sequencer and template load
    logic        load_start;
    logic        load_done;
    logic [3:0]  search_above;
    logic [3:0]  search_peak;
    logic [3:0]  win_inner;
    logic        win_close;
    logic [5:0]  win_index;
    logic        win_first;
    logic        win_last;
    logic        burst_open;
    logic [8:0]  burst_spiral;
    logic        tracking;
    logic        idle;
    logic        delay_line_enable;
    logic        sync_correlator_enable;
    logic        dibit_correlator_enable;
    logic        peak_enable;
    logic        template_request;
    logic [7:0]  template_address;
    logic        template_read_valid;
    logic [31:0] template_read_data;
    logic        coef_load;
    logic [2:0]  coef_load_word;
    logic [31:0] coef_load_data;

    ssw_sequencer u_sequencer (
        .clk(core_clk),
        .rst_n(rst_n),
        .enable(enable),
        .mark_spacing(mark_spacing),
        .spiral_spacing(spiral_spacing),
        .marks(marks),
        .half_width(half_width),
        .search_gap(search_gap),
        .spirals_per_rev(spirals_per_rev),
        .spiral_first(spiral_first),
        .load_start(load_start),
        .load_done(load_done),
        .search_above(search_above),
        .search_peak(search_peak),
        .win_inner(win_inner),
        .win_close(win_close),
        .win_index(win_index),
        .win_first(win_first),
        .win_last(win_last),
        .window_gate(rc_window_gate),
        .burst_open(burst_open),
        .burst_spiral(burst_spiral),
        .delay_line_enable(delay_line_enable),
        .sync_correlator_enable(sync_correlator_enable),
        .dibit_correlator_enable(dibit_correlator_enable),
        .peak_enable(peak_enable),
        .state(state),
        .tracking(tracking),
        .idle(idle)
    );

    ssw_template_loader u_template_loader (
        .clk(core_clk),
        .rst_n(access_rst_n),
        .start(load_start),
        .abort(!enable),
        .template_select(template_select),
        .request(template_request),
        .address(template_address),
        .read_valid(template_read_valid),
        .read_data(template_read_data),
        .coef_load(coef_load),
        .coef_load_word(coef_load_word),
        .coef_load_data(coef_load_data),
        .done(load_done)
    );

    // Datapath
    logic [3:0][SYNC_TAPS-1:0][5:0]  sync_samples;
    logic [3:0][31:0][5:0]           dibit_samples;
    logic [SYNC_TAPS-1:0][2:0][2:0]  booth_digit;
    logic [15:0]                     sync_offset;
    logic [31:0]                     prbs;
    logic [11:0]                     dibit_offset;
    logic signed [15:0]              threshold;
    logic [3:0][15:0]                sync_correlation;
    logic [3:0][11:0]                dibit_correlation;
    logic                            burst_start;
    logic                            crossing_done;
    logic                            crossing_accept;
    logic [5:0]                      crossing_index;
    logic                            crossing_last;
    logic signed [6:0]               crossing_offset;
    logic signed [11:0]              crossing_amplitude;
    logic signed [15:0]              crossing_deviation;
    logic signed [8:0]               crossing_fraction;
    logic                            fit_done;
    logic                            fit_valid;
    logic [6:0]                      fit_count;
    logic [23:0]                     fit_time;
    logic [23:0]                     fit_position;
    logic [17:0]                     fit_amplitude;
    logic                            delay_line_clk;
    logic                            sync_correlator_clk;
    logic                            dibit_correlator_clk;
    logic                            peak_clk;

    // Datapath clock gates
    // In TRACK these units run only around the windows. The peak's window
    // state and held crossing stay on core_clk.
    ssw_clock_gate u_delay_line_gate (
        .clk(core_clk),
        .enable(delay_line_enable),
        .test_enable(scan_enable),
        .gated_clk(delay_line_clk)
    );

    ssw_clock_gate u_sync_correlator_gate (
        .clk(core_clk),
        .enable(sync_correlator_enable),
        .test_enable(scan_enable),
        .gated_clk(sync_correlator_clk)
    );

    ssw_clock_gate u_dibit_correlator_gate (
        .clk(core_clk),
        .enable(dibit_correlator_enable),
        .test_enable(scan_enable),
        .gated_clk(dibit_correlator_clk)
    );

    ssw_clock_gate u_peak_gate (
        .clk(core_clk),
        .enable(peak_enable),
        .test_enable(scan_enable),
        .gated_clk(peak_clk)
    );

    ssw_delay_line #(.SYNC_TAPS(SYNC_TAPS)) u_delay_line (
        .clk(delay_line_clk),
        .rst_n(rst_n),
        .sample_in(rc_sample),
        .sync_samples(sync_samples),
        .dibit_samples(dibit_samples)
    );

    ssw_coefficients #(.SYNC_TAPS(SYNC_TAPS)) u_coefficients (
        .clk(core_clk),
        .rst_n(rst_n),
        .scan_enable(scan_enable),
        .coef_load(coef_load),
        .coef_load_word(coef_load_word),
        .coef_load_data(coef_load_data),
        .booth_digit(booth_digit),
        .sync_offset(sync_offset),
        .prbs(prbs),
        .dibit_offset(dibit_offset),
        .threshold(threshold)
    );

    ssw_sync_correlator #(.SYNC_TAPS(SYNC_TAPS)) u_sync_correlator (
        .clk(sync_correlator_clk),
        .rst_n(rst_n),
        .samples(sync_samples),
        .booth_digit(booth_digit),
        .offset(sync_offset),
        .correlation(sync_correlation)
    );

    ssw_dibit_correlator u_dibit_correlator (
        .clk(dibit_correlator_clk),
        .rst_n(rst_n),
        .samples(dibit_samples),
        .prbs(prbs),
        .offset(dibit_offset),
        .correlation(dibit_correlation)
    );

    ssw_peak u_peak (
        .clk(core_clk),
        .datapath_clk(peak_clk),
        .rst_n(rst_n),
        .enable(enable),
        .sync_correlation(sync_correlation),
        .dibit_correlation(dibit_correlation),
        .threshold(threshold),
        .half_width(half_width),
        .win_inner(win_inner),
        .win_close(win_close),
        .win_index(win_index),
        .win_first(win_first),
        .win_last(win_last),
        .search_above(search_above),
        .search_peak(search_peak),
        .burst_start(burst_start),
        .crossing_done(crossing_done),
        .crossing_accept(crossing_accept),
        .crossing_index(crossing_index),
        .crossing_last(crossing_last),
        .crossing_offset(crossing_offset),
        .crossing_amplitude(crossing_amplitude),
        .crossing_deviation(crossing_deviation),
        .crossing_fraction(crossing_fraction)
    );

    ssw_fit u_fit (
        .clk(core_clk),
        .rst_n(rst_n),
        .enable(enable),
        .scan_enable(scan_enable),
        .marks(marks),
        .amp_min(amp_min),
        .burst_start(burst_start),
        .crossing_done(crossing_done),
        .crossing_accept(crossing_accept),
        .crossing_index(crossing_index),
        .crossing_last(crossing_last),
        .crossing_offset(crossing_offset),
        .crossing_amplitude(crossing_amplitude),
        .crossing_deviation(crossing_deviation),
        .crossing_fraction(crossing_fraction),
        .fit_done(fit_done),
        .fit_valid(fit_valid),
        .fit_count(fit_count),
        .fit_time(fit_time),
        .fit_position(fit_position),
        .fit_amplitude(fit_amplitude)
    );

    // Loops and link
    logic        rro_read_request;
    logic [8:0]  rro_address;
    logic        current_read_valid;
    logic [31:0] current_read_data;
    logic        learned_read_valid;
    logic [31:0] learned_read_data;
    logic        learned_write_request;
    logic [31:0] learned_write_data;
    logic        correction_valid;
    logic [47:0] correction_data;

    ssw_loops u_loops (
        .clk(core_clk),
        .rst_n(rst_n),
        .access_rst_n(access_rst_n),
        .scan_enable(scan_enable),
        .loop_start(fit_done && fit_valid && tracking),
        .fit_time(fit_time),
        .fit_position(fit_position),
        .clear(idle),
        .burst_open(burst_open),
        .burst_spiral(burst_spiral),
        .rro_enable(rro_enable),
        .learn_enable(learn_enable),
        .learn_shift(learn_shift),
        .gain_pt(gain_pt),
        .gain_it(gain_it),
        .gain_pp(gain_pp),
        .gain_ip(gain_ip),
        .gain_ct(gain_ct),
        .gain_cp(gain_cp),
        .rro_read_request(rro_read_request),
        .rro_address(rro_address),
        .current_read_valid(current_read_valid),
        .current_read_data(current_read_data),
        .learned_read_valid(learned_read_valid),
        .learned_read_data(learned_read_data),
        .learned_write_request(learned_write_request),
        .learned_write_data(learned_write_data),
        .correction_valid(correction_valid),
        .correction_data(correction_data),
        .integrator_time(integrator_time),
        .integrator_position(integrator_position)
    );

    ssw_link u_link (
        .clk(core_clk),
        .rst_n(rst_n),
        .access_rst_n(access_rst_n),
        .correction_valid(correction_valid),
        .correction_data(correction_data),
        .sv_valid(sv_valid),
        .sv_data(sv_data),
        .sv_ready(sv_ready),
        .drop_count(drop_count)
    );

    // Records
    logic        record_request;
    logic        record_bank;
    logic [8:0]  record_address;
    logic [31:0] record_time_word;
    logic [31:0] record_ampos_word;

    ssw_record_writer u_record_writer (
        .clk(core_clk),
        .rst_n(rst_n),
        .access_rst_n(access_rst_n),
        .scan_enable(scan_enable),
        .record_start(fit_done && tracking),
        .fit_valid(fit_valid),
        .fit_count(fit_count),
        .fit_time(fit_time),
        .fit_position(fit_position),
        .fit_amplitude(fit_amplitude),
        .spiral(burst_spiral),
        .spirals_per_rev(spirals_per_rev),
        .clear_bank(!enable),
        .request(record_request),
        .request_bank(record_bank),
        .address(record_address),
        .time_word(record_time_word),
        .ampos_word(record_ampos_word),
        .completed_bank(completed_bank),
        .any_completed(any_completed),
        .revolutions(revolutions)
    );

    // Memories
    logic        engine_request [7];
    logic        engine_write [7];
    logic [8:0]  engine_address [7];
    logic [31:0] engine_write_data [7];
    logic        engine_read_valid [7];
    logic        mem_enable [7];
    logic        mem_select [7];
    logic        mem_write [7];
    logic [8:0]  mem_address [7];
    logic [31:0] mem_write_data [7];
    logic [6:0]  select_previous;
    logic [6:0]  memory_clock_enable;
    logic [6:0]  memory_clk;

    // The SRAMs stay deselected while the chains shift, so that shifting
    // neither writes them nor draws their read current.
    for (genvar m = 0; m < 7; m++) begin : g_select
        assign mem_select[m] = mem_enable[m] && !scan_enable;
        assign memory_clock_enable[m] = mem_select[m] || select_previous[m];
    end

    // Trailing edge of each access
    // The edge after an access captures its read data and deselects the
    // macro. Without it the macro would be left with its wordline enabled
    // while the gated clock stays low. The reset value keeps the macros
    // clocked, and deselected, through a reset.
    always_ff @(posedge core_clk or negedge access_rst_n) begin
        if (!access_rst_n) begin
            select_previous <= '1;
        end else begin
            for (int m = 0; m < 7; m++) begin
                select_previous[m] <= mem_select[m];
            end
        end
    end

    assign engine_request[0] = template_request;
    assign engine_write[0] = 1'b0;
    assign engine_address[0] = {1'b0, template_address};
    assign engine_write_data[0] = '0;

    assign engine_request[1] = record_request && !record_bank;
    assign engine_request[2] = record_request && record_bank;
    assign engine_request[3] = record_request && !record_bank;
    assign engine_request[4] = record_request && record_bank;

    for (genvar m = 1; m < 5; m++) begin : g_record_port
        assign engine_write[m] = 1'b1;
        assign engine_address[m] = record_address;
    end

    assign engine_write_data[1] = record_time_word;
    assign engine_write_data[2] = record_time_word;
    assign engine_write_data[3] = record_ampos_word;
    assign engine_write_data[4] = record_ampos_word;

    assign engine_request[5] = rro_read_request;
    assign engine_write[5] = 1'b0;
    assign engine_address[5] = rro_address;
    assign engine_write_data[5] = '0;

    assign engine_request[6] = rro_read_request || learned_write_request;
    assign engine_write[6] = learned_write_request;
    assign engine_address[6] = rro_address;
    assign engine_write_data[6] = learned_write_data;

    assign template_read_valid = engine_read_valid[0];
    assign template_read_data = memory_read_data[0];
    assign current_read_valid = engine_read_valid[5];
    assign current_read_data = memory_read_data[5];
    assign learned_read_valid = engine_read_valid[6];
    assign learned_read_data = memory_read_data[6];

    ssw_mem_arbiter #(.ADDRESS_WIDTH(8)) u_template_arbiter (
        .clk(core_clk),
        .rst_n(access_rst_n),
        .engine_request(engine_request[0]),
        .engine_write(engine_write[0]),
        .engine_address(engine_address[0][7:0]),
        .engine_write_data(engine_write_data[0]),
        .engine_read_valid(engine_read_valid[0]),
        .apb_request(memory_request[0]),
        .apb_write(bridge_write),
        .apb_address(bridge_address[7:0]),
        .apb_write_data(bridge_write_data),
        .apb_grant(memory_grant[0]),
        .apb_read_valid(memory_read_valid[0]),
        .mem_enable(mem_enable[0]),
        .mem_write(mem_write[0]),
        .mem_address(mem_address[0][7:0]),
        .mem_write_data(mem_write_data[0])
    );

    assign mem_address[0][8] = 1'b0;

    // SRAM clock gates
    // A macro and its read-data register see a clock edge only at an access
    // and at the edge after it. While the chains shift every gate is open
    // and no port is selected.
    ssw_clock_gate u_template_clock_gate (
        .clk(core_clk),
        .enable(memory_clock_enable[0]),
        .test_enable(scan_enable),
        .gated_clk(memory_clk[0])
    );

    ssw_sram_256x32 u_template (
        .clk(memory_clk[0]),
        .enable(mem_select[0]),
        .write(mem_write[0]),
        .address(mem_address[0][7:0]),
        .write_data(mem_write_data[0]),
        .read_data(memory_read_data[0])
    );

    for (genvar m = 1; m < 7; m++) begin : g_port
        ssw_mem_arbiter #(.ADDRESS_WIDTH(9)) u_arbiter (
            .clk(core_clk),
            .rst_n(access_rst_n),
            .engine_request(engine_request[m]),
            .engine_write(engine_write[m]),
            .engine_address(engine_address[m]),
            .engine_write_data(engine_write_data[m]),
            .engine_read_valid(engine_read_valid[m]),
            .apb_request(memory_request[m]),
            .apb_write(bridge_write),
            .apb_address(bridge_address[8:0]),
            .apb_write_data(bridge_write_data),
            .apb_grant(memory_grant[m]),
            .apb_read_valid(memory_read_valid[m]),
            .mem_enable(mem_enable[m]),
            .mem_write(mem_write[m]),
            .mem_address(mem_address[m]),
            .mem_write_data(mem_write_data[m])
        );
    end

    ssw_clock_gate u_record_time0_clock_gate (
        .clk(core_clk),
        .enable(memory_clock_enable[1]),
        .test_enable(scan_enable),
        .gated_clk(memory_clk[1])
    );

    ssw_sram_512x32 u_record_time0 (
        .clk(memory_clk[1]),
        .enable(mem_select[1]),
        .write(mem_write[1]),
        .address(mem_address[1]),
        .write_data(mem_write_data[1]),
        .read_data(memory_read_data[1])
    );

    ssw_clock_gate u_record_time1_clock_gate (
        .clk(core_clk),
        .enable(memory_clock_enable[2]),
        .test_enable(scan_enable),
        .gated_clk(memory_clk[2])
    );

    ssw_sram_512x32 u_record_time1 (
        .clk(memory_clk[2]),
        .enable(mem_select[2]),
        .write(mem_write[2]),
        .address(mem_address[2]),
        .write_data(mem_write_data[2]),
        .read_data(memory_read_data[2])
    );

    ssw_clock_gate u_record_ampos0_clock_gate (
        .clk(core_clk),
        .enable(memory_clock_enable[3]),
        .test_enable(scan_enable),
        .gated_clk(memory_clk[3])
    );

    ssw_sram_512x32 u_record_ampos0 (
        .clk(memory_clk[3]),
        .enable(mem_select[3]),
        .write(mem_write[3]),
        .address(mem_address[3]),
        .write_data(mem_write_data[3]),
        .read_data(memory_read_data[3])
    );

    ssw_clock_gate u_record_ampos1_clock_gate (
        .clk(core_clk),
        .enable(memory_clock_enable[4]),
        .test_enable(scan_enable),
        .gated_clk(memory_clk[4])
    );

    ssw_sram_512x32 u_record_ampos1 (
        .clk(memory_clk[4]),
        .enable(mem_select[4]),
        .write(mem_write[4]),
        .address(mem_address[4]),
        .write_data(mem_write_data[4]),
        .read_data(memory_read_data[4])
    );

    ssw_clock_gate u_rro_current_clock_gate (
        .clk(core_clk),
        .enable(memory_clock_enable[5]),
        .test_enable(scan_enable),
        .gated_clk(memory_clk[5])
    );

    ssw_sram_512x32 u_rro_current (
        .clk(memory_clk[5]),
        .enable(mem_select[5]),
        .write(mem_write[5]),
        .address(mem_address[5]),
        .write_data(mem_write_data[5]),
        .read_data(memory_read_data[5])
    );

    ssw_clock_gate u_rro_learned_clock_gate (
        .clk(core_clk),
        .enable(memory_clock_enable[6]),
        .test_enable(scan_enable),
        .gated_clk(memory_clk[6])
    );

    ssw_sram_512x32 u_rro_learned (
        .clk(memory_clk[6]),
        .enable(mem_select[6]),
        .write(mem_write[6]),
        .address(mem_address[6]),
        .write_data(mem_write_data[6]),
        .read_data(memory_read_data[6])
    );

endmodule
