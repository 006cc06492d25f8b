// Workload records of an ssw_engine netlist, written out for comparison
module records_tb;

    // Register map
    localparam logic [15:0] ADDR_CONTROL        = 16'h0004;
    localparam logic [15:0] ADDR_STATUS         = 16'h0008;
    localparam logic [15:0] ADDR_SEARCH_GAP     = 16'h001C;
    localparam logic [15:0] ADDR_SPIRALS        = 16'h0020;
    localparam logic [15:0] ADDR_DROP_COUNT     = 16'h0038;
    localparam logic [15:0] TIME_BASE           = 16'h2000;
    localparam logic [15:0] AMPOS_BASE          = 16'h3000;
    localparam logic [15:0] BANK_STRIDE         = 16'h0800;
    localparam logic [15:0] LEARNED_BASE        = 16'h4800;

    localparam int MAX_STREAM = 65536;
    localparam int MAX_CORRECTIONS = 1024;
    localparam int APB_WAIT_LIMIT = 64;

    localparam real CORE_PERIOD_NS = 13.333;
    localparam real APB_PERIOD_NS = 25.0;

    // Ports
    logic        core_clk;
    logic        core_rst_n;
    logic [23:0] rc_sample;
    logic        rc_window_gate;
    logic [47:0] sv_data;
    logic        sv_valid;
    logic        sv_ready;
    logic        apb_pclk;
    logic        apb_presetn;
    logic        apb_psel;
    logic        apb_penable;
    logic        apb_pwrite;
    logic [15:0] apb_paddr;
    logic [31:0] apb_pwdata;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic        test_mode;
    logic        scan_enable;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;

    ssw_engine dut (
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .rc_sample(rc_sample),
        .rc_window_gate(rc_window_gate),
        .sv_data(sv_data),
        .sv_valid(sv_valid),
        .sv_ready(sv_ready),
        .apb_pclk(apb_pclk),
        .apb_presetn(apb_presetn),
        .apb_psel(apb_psel),
        .apb_penable(apb_penable),
        .apb_pwrite(apb_pwrite),
        .apb_paddr(apb_paddr),
        .apb_pwdata(apb_pwdata),
        .apb_prdata(apb_prdata),
        .apb_pready(apb_pready),
        .apb_pslverr(apb_pslverr),
        .test_mode(test_mode),
        .scan_enable(scan_enable),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // Case files
    string       case_folder;
    string       dump_name;
    int          dump;
    logic [31:0] meta [0:7];
    logic [47:0] setup_words [0:4095];
    logic [23:0] samples [0:MAX_STREAM-1];
    int          stream_length;
    int          setup_count;
    logic [31:0] control_value;
    int          spirals;
    int          search_gap;
    bit          learned_known [0:511];

    // Run state
    int          errors;
    int          core_cycle;
    bit          streaming;
    int          stream_start;
    logic [47:0] corrections [0:MAX_CORRECTIONS-1];
    int          correction_count;

    function automatic void fail(input string message);
        errors++;
        $display("ERROR at %0.3f ns: %s", $realtime, message);
    endfunction

    // Clocks
    initial begin
        core_clk = 1'b0;
        #1;
        forever #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
    end

    initial begin
        apb_pclk = 1'b0;
        #4.71;
        forever begin
            apb_pclk = 1'b1;
            #(APB_PERIOD_NS / 2.0);
            apb_pclk = 1'b0;
            #(APB_PERIOD_NS / 2.0);
        end
    end

    initial begin
        #3ms;
        $display("RECORDS FAIL watchdog: the run did not finish");
        $finish;
    end

    // Samples, and corrections taken on the link
    always @(posedge core_clk) begin
        int k;
        if (core_rst_n && sv_valid === 1'b1 && sv_ready) begin
            if (correction_count < MAX_CORRECTIONS)
                corrections[correction_count] = sv_data;
            correction_count++;
        end
        else if (core_rst_n && $isunknown(sv_valid))
            fail("sv_valid is unknown");

        core_cycle++;
        k = core_cycle - stream_start;
        if (streaming && k >= 0 && k < stream_length)
            rc_sample <= samples[k];
        else
            rc_sample <= 24'h0;
    end

    // APB master
    task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data);
        int waits;
        @(posedge apb_pclk);
        apb_psel <= 1'b1;
        apb_penable <= 1'b0;
        apb_pwrite <= write;
        apb_paddr <= address;
        apb_pwdata <= write ? write_data : 32'h0;
        @(posedge apb_pclk);
        apb_penable <= 1'b1;
        waits = 0;
        do begin
            @(posedge apb_pclk);
            waits++;
        end while (apb_pready !== 1'b1 && waits <= APB_WAIT_LIMIT);
        if (apb_pready !== 1'b1)
            fail($sformatf("APB access to %h never completed", address));
        else if (apb_pslverr !== 1'b0)
            fail($sformatf("APB access to %h completed with apb_pslverr", address));
        read_data = apb_prdata;
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
    endtask

    task automatic apb_write(input logic [15:0] address, input logic [31:0] data);
        logic [31:0] unused;
        apb_access(1'b1, address, data, unused);
    endtask

    task automatic apb_read(input logic [15:0] address, output logic [31:0] data);
        apb_access(1'b0, address, 32'h0, data);
    endtask

    // Dump lines
    task automatic dump_word(input string section, input logic [15:0] address);
        logic [31:0] data;
        apb_read(address, data);
        if ($isunknown(data))
            fail($sformatf("%s word at %h is unknown", section, address));
        $fdisplay(dump, "%s %h %h", section, address, data);
    endtask

    function automatic logic [15:0] record_address(input int kind, input int bank, input int spiral);
        return ((kind == 0) ? TIME_BASE : AMPOS_BASE) + 16'(bank) * BANK_STRIDE + 16'(4 * spiral);
    endfunction

    function automatic logic [31:0] prefill_word(input int kind, input int bank, input int spiral);
        return 32'hE000_0000 | (32'(kind) << 24) | (32'(bank) << 16) | 32'(spiral);
    endfunction

    task automatic dump_bank(input string section, input int bank);
        for (int spiral = 0; spiral <= spirals; spiral++)
            for (int kind = 0; kind < 2; kind++)
                dump_word(section, record_address(kind, bank, spiral));
    endtask

    // Case
    task automatic load_case();
        for (int i = 0; i < 8; i++)
            meta[i] = 32'h0;
        $readmemh({case_folder, "/meta.hex"}, meta);
        stream_length = meta[0];
        setup_count = meta[3];
        if (stream_length == 0 || stream_length > MAX_STREAM || setup_count == 0 || setup_count > 4096) begin
            $display("RECORDS FAIL case %s: meta.hex is missing or out of range", case_folder);
            $finish;
        end
        $readmemh({case_folder, "/setup.hex"}, setup_words);
        $readmemh({case_folder, "/samples.hex"}, samples);
        spirals = 0;
        search_gap = 0;
        control_value = 32'h0;
        for (int i = 0; i < 512; i++)
            learned_known[i] = 1'b0;
        for (int i = 0; i < setup_count; i++) begin
            if (setup_words[i][47:32] >= LEARNED_BASE && setup_words[i][47:32] < LEARNED_BASE + 16'h0800)
                learned_known[(setup_words[i][47:32] - LEARNED_BASE) >> 2] = 1'b1;
            if (setup_words[i][47:32] == ADDR_SPIRALS)
                spirals = int'(setup_words[i][9:0]);
            if (setup_words[i][47:32] == ADDR_SEARCH_GAP)
                search_gap = int'(setup_words[i][15:0]);
            if (setup_words[i][47:32] == ADDR_CONTROL)
                control_value = setup_words[i][31:0];
        end
        if (spirals == 0 || spirals > 511 || !control_value[0]) begin
            $display("RECORDS FAIL case %s: no spiral count or no enable in setup.hex", case_folder);
            $finish;
        end
    endtask

    // Readout of each completed revolution during the stream
    // The engine writes only the active bank, so the completed one holds still
    // for a whole revolution after the swap.
    task automatic revolution_readout();
        logic [31:0] status;
        int revolutions_before;
        int revolutions;
        apb_read(ADDR_STATUS, status);
        revolutions_before = int'(status[31:16]);
        revolutions = revolutions_before;
        while (core_cycle - stream_start < stream_length - 80) begin
            repeat (40) @(posedge core_clk);
            apb_read(ADDR_STATUS, status);
            if (int'(status[31:16]) > revolutions) begin
                revolutions = int'(status[31:16]);
                dump_bank($sformatf("revolution%0d", revolutions - revolutions_before), int'(status[2]));
            end
        end
    endtask

    // Main sequence
    initial begin
        logic [31:0] status;
        errors = 0;
        core_cycle = 0;
        streaming = 1'b0;
        stream_start = 0;
        correction_count = 0;
        core_rst_n = 1'b0;
        apb_presetn = 1'b0;
        rc_sample = 24'h0;
        sv_ready = 1'b1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = 16'h0;
        apb_pwdata = 32'h0;
        test_mode = 1'b0;
        scan_enable = 1'b0;
        scan_in = 8'h0;

        if (!$value$plusargs("case=%s", case_folder))
            case_folder = "tests/cases/workload";
        if (!$value$plusargs("dump=%s", dump_name))
            dump_name = "records.txt";
        load_case();
        dump = $fopen(dump_name, "w");
        if (dump == 0) begin
            $display("RECORDS FAIL cannot write %s", dump_name);
            $finish;
        end

        // Both resets, released apart
        #(8.0 * APB_PERIOD_NS);
        @(posedge core_clk);
        #(CORE_PERIOD_NS * 0.3);
        core_rst_n = 1'b1;
        #(APB_PERIOD_NS * 1.7);
        apb_presetn = 1'b1;
        repeat (6) @(posedge apb_pclk);

        // Known words under every record, then the case's setup
        for (int spiral = 0; spiral <= spirals; spiral++)
            for (int bank = 0; bank < 2; bank++)
                for (int kind = 0; kind < 2; kind++)
                    apb_write(record_address(kind, bank, spiral), prefill_word(kind, bank, spiral));
        for (int i = 0; i < setup_count; i++)
            apb_write(setup_words[i][47:32], setup_words[i][31:0]);

        // Stream from SEARCH with the quiet count saturated
        for (int polls = 0; polls < 20; polls++) begin
            apb_read(ADDR_STATUS, status);
            if (status[1:0] == 2'd2)
                break;
        end
        if (status[1:0] != 2'd2)
            fail($sformatf("STATUS.state is %0d after enable, never 2", status[1:0]));

        // Set between edges, so that the first sample lands on the same edge
        // in every simulator and netlist
        repeat (search_gap + 16) @(posedge core_clk);
        @(negedge core_clk);
        stream_start = core_cycle + 1;
        streaming = 1'b1;
        revolution_readout();

        // The next spiral's last window closes at least 64 cycles after the
        // stream, so enable is cleared at once to keep its record out.
        wait (core_cycle - stream_start >= stream_length);
        apb_write(ADDR_CONTROL, control_value & 32'hFFFF_FFFE);
        streaming = 1'b0;
        repeat (40) @(posedge core_clk);

        // Final contents
        for (int bank = 0; bank < 2; bank++)
            dump_bank("final", bank);

        // Learned entries that setup.hex leaves out hold whatever the SRAM
        // powered up with, so only those that it wrote are compared
        for (int spiral = 0; spiral < 512; spiral++)
            if (learned_known[spiral])
                dump_word("learned", LEARNED_BASE + 16'(4 * spiral));
        dump_word("register", ADDR_STATUS);
        dump_word("register", ADDR_DROP_COUNT);

        // Corrections in the order taken
        for (int i = 0; i < correction_count && i < MAX_CORRECTIONS; i++)
            $fdisplay(dump, "correction %h %h", 16'(i), corrections[i]);
        $fclose(dump);

        if (correction_count > MAX_CORRECTIONS)
            fail($sformatf("%0d corrections, more than the bench keeps", correction_count));
        $display("%0d corrections, %0d stream cycles", correction_count, stream_length);
        if (errors == 0)
            $display("RECORDS DONE");
        else
            $display("RECORDS FAIL %0d errors", errors);
        $finish;
    end

endmodule
