// Kogge-Stone carry-propagate adder, sum modulo 2^WIDTH
//
// Synthesis maps a plain add to a ripple of full-adder carries, which is far
// too slow for the wide sums at the ends of the carry-save trees. This adder
// forms the carries in log2(WIDTH) levels of generate and propagate pairs.
module ssw_adder #(
    parameter int WIDTH = 16
) (
    input  logic [WIDTH-1:0] a,
    input  logic [WIDTH-1:0] b,
    output logic [WIDTH-1:0] sum
);

    localparam int LEVELS = $clog2(WIDTH);

    logic [LEVELS:0][WIDTH-1:0] generate_bits;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [LEVELS:0][WIDTH-1:0] propagate_bits;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [WIDTH-1:0]           half_sum;

    assign half_sum = a ^ b;
    assign generate_bits[0] = a & b;
    assign propagate_bits[0] = half_sum;

    // Prefix levels
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
        localparam int SPAN = 1 << level;

        for (genvar index = 0; index < WIDTH; index++) begin : g_bit
            if (index >= SPAN) begin : g_merge
                assign generate_bits[level+1][index] = generate_bits[level][index] | (propagate_bits[level][index] & generate_bits[level][index-SPAN]);
                assign propagate_bits[level+1][index] = propagate_bits[level][index] & propagate_bits[level][index-SPAN];
            end else begin : g_pass
                assign generate_bits[level+1][index] = generate_bits[level][index];
                assign propagate_bits[level+1][index] = propagate_bits[level][index];
            end
        end
    end

    assign sum = half_sum ^ {generate_bits[LEVELS][WIDTH-2:0], 1'b0};

endmodule
