// Carry-save reduction of equal-width rows by levels of 3:2 compressors
//
// Each level packs groups of three rows into a sum and a carry row, and rows
// left over pass to the next level. Levels are added until at most OUTPUTS
// rows remain, and unused outputs are zero. All arithmetic is modulo
// 2^WIDTH, so the carry out of the top bit is dropped.
module ssw_compressor #(
    parameter int WIDTH = 16,
    parameter int ROWS = 72,
    parameter int OUTPUTS = 2
) (
    input  logic [ROWS-1:0][WIDTH-1:0]    rows,
    output logic [OUTPUTS-1:0][WIDTH-1:0] sums
);

    function automatic int reduced(int count);
        return count / 3 * 2 + count % 3;
    endfunction

    function automatic int count_after(int levels);
        int count;
        count = ROWS;
        for (int level = 0; level < levels; level++) begin
            count = reduced(count);
        end
        return count;
    endfunction

    function automatic int level_count();
        int count;
        int levels;
        count = ROWS;
        levels = 0;
        while (count > OUTPUTS) begin
            count = reduced(count);
            levels++;
        end
        return levels;
    endfunction

    localparam int LEVELS = level_count();

    for (genvar level = 0; level <= LEVELS; level++) begin : g_level
        localparam int COUNT = count_after(level);

        logic [COUNT-1:0][WIDTH-1:0] vec;

        if (level == 0) begin : g_input
            assign vec = rows;
        end else begin : g_adders
            localparam int PREVIOUS = count_after(level - 1);
            localparam int GROUPS = PREVIOUS / 3;

            for (genvar group = 0; group < GROUPS; group++) begin : g_group
                logic [WIDTH-1:0] a;
                logic [WIDTH-1:0] b;
                logic [WIDTH-1:0] c;
                logic [WIDTH-2:0] majority;

                assign a = g_level[level-1].vec[3*group];
                assign b = g_level[level-1].vec[3*group+1];
                assign c = g_level[level-1].vec[3*group+2];
                assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
                assign vec[2*group] = a ^ b ^ c;
                assign vec[2*group+1] = {majority, 1'b0};
            end

            for (genvar rest = 0; rest < PREVIOUS % 3; rest++) begin : g_rest
                assign vec[2*GROUPS+rest] = g_level[level-1].vec[3*GROUPS+rest];
            end
        end
    end

    assign sums = (OUTPUTS * WIDTH)'(g_level[LEVELS].vec);

endmodule
