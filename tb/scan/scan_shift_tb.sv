// Scan shift through the eight chains of a stitched ssw_engine netlist
`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam real PERIOD = 50.0;
    localparam int COMPARED = 300;
    localparam int HISTORY = 4096;

    // Both clocks share their edges in shift.
    logic clock = 1'b0;
    always #(PERIOD / 2) clock = !clock;

    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    ssw_engine dut (
        .core_clk(clock),
        .core_rst_n(1'b1),
        .rc_sample(24'd0),
        .rc_window_gate(),
        .sv_data(),
        .sv_valid(),
        .sv_ready(1'b1),
        .apb_pclk(clock),
        .apb_presetn(1'b1),
        .apb_psel(1'b0),
        .apb_penable(1'b0),
        .apb_pwrite(1'b0),
        .apb_paddr(16'd0),
        .apb_pwdata(32'd0),
        .apb_prdata(),
        .apb_pready(),
        .apb_pslverr(),
        .test_mode(1'b1),
        .scan_enable(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // Patterns
    // Each chain gets its own 16-bit LFSR sequence, so a chain that is one
    // flop short or long, or wired to another chain's input, never matches.
    logic [15:0] lfsr [CHAINS];
    logic [CHAINS-1:0] sent [HISTORY];
    logic [CHAINS-1:0] seen [HISTORY];

    function automatic logic [CHAINS-1:0] next_bits();
        logic [CHAINS-1:0] bits;
        for (int chain = 0; chain < CHAINS; chain++) begin
            bits[chain] = lfsr[chain][0];
            lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5],
                           lfsr[chain][15:1]};
        end
        return bits;
    endfunction

    // Shift
    // The input changes and the output is read at the falling edge, half a
    // period away from the capturing edge. After rising edge k the last flop
    // of a chain of length L holds the bit sent before edge k - L + 1.
    int lengths [CHAINS];
    int longest;
    int cycles;
    int errors [CHAINS];

    initial begin
        string text;

        // Chain lengths from the netlist trace
        if (!$value$plusargs("lengths=%s", text)
            || $sscanf(text, "%d,%d,%d,%d,%d,%d,%d,%d", lengths[0], lengths[1], lengths[2],
                       lengths[3], lengths[4], lengths[5], lengths[6], lengths[7]) != CHAINS) begin
            $display("SCAN SHIFT FAIL: +lengths=L0,...,L7 is missing or incomplete");
            $finish;
        end
        longest = 0;
        foreach (lengths[chain]) begin
            longest = lengths[chain] > longest ? lengths[chain] : longest;
        end
        if (longest + COMPARED > HISTORY) begin
            $display("SCAN SHIFT FAIL: a chain of %0d flops is longer than the bench holds", longest);
            $finish;
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            lfsr[chain] = 16'hACE1 ^ (16'(chain) * 16'h1F35);
            errors[chain] = 0;
        end
        cycles = longest + COMPARED;
        sent[0] = next_bits();
        scan_in = sent[0];
        for (int k = 1; k <= cycles; k++) begin
            @(negedge clock);
            seen[k] = scan_out;
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (k >= lengths[chain] && seen[k][chain] !== sent[k - lengths[chain]][chain]) begin
                    errors[chain]++;
                end
            end
            sent[k] = next_bits();
            scan_in = sent[k];
        end
        report();
        $finish;
    end

    // Results
    // A failing chain is compared once more with the pattern inverted and at
    // other lengths, so that the message names the fault.
    function automatic bit follows(int chain, int length, bit inverted);
        for (int k = longest + 1; k <= cycles; k++) begin
            if (seen[k][chain] !== (sent[k - length][chain] ^ inverted)) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    task automatic report();
        int failed;
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int unknown;
            int compared;
            int found;
            unknown = 0;
            compared = cycles - lengths[chain] + 1;
            for (int k = lengths[chain]; k <= cycles; k++) begin
                unknown += (seen[k][chain] === 1'bx || seen[k][chain] === 1'bz);
            end
            if (errors[chain] == 0) begin
                $display("chain %0d: %0d flops, %0d bits shifted through", chain, lengths[chain], compared);
                continue;
            end
            failed++;
            $display("chain %0d: %0d of %0d bits wrong, %0d of them unknown", chain, errors[chain],
                     compared, unknown);
            found = 0;
            for (int length = 1; length <= longest && !found; length++) begin
                if (follows(chain, length, 1'b0)) begin
                    $display("chain %0d: scan_out follows scan_in after %0d cycles, the netlist has %0d flops",
                             chain, length, lengths[chain]);
                    found = 1;
                end else if (follows(chain, length, 1'b1)) begin
                    $display("chain %0d: scan_out is scan_in inverted, after %0d cycles", chain, length);
                    found = 1;
                end
            end
            if (!found) begin
                $display("chain %0d: scan_out does not follow scan_in at any length", chain);
            end
        end
        if (failed > 0) begin
            $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
        end else begin
            $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
        end
    endtask

endmodule
