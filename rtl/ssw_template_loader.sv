// Template loader: reads the eight words of one template into the coefficient registers
module ssw_template_loader (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic        abort,
    input  logic [4:0]  template_select,

    output logic        request,
    output logic [7:0]  address,
    input  logic        read_valid,
    input  logic [31:0] read_data,

    output logic        coef_load,
    output logic [2:0]  coef_load_word,
    output logic [31:0] coef_load_data,
    output logic        done
);

    logic       receiving;
    logic [2:0] return_word;

    // Read issue, one word a cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request <= 1'b0;
            address <= '0;
        end else if (abort) begin
            request <= 1'b0;
        end else if (start) begin
            request <= 1'b1;
            address <= {template_select, 3'd0};
        end else if (request) begin
            if (address[2:0] == 3'd7) begin
                request <= 1'b0;
            end else begin
                address <= address + 8'd1;
            end
        end
    end

    // Returned words
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            receiving <= 1'b0;
            return_word <= '0;
        end else if (abort) begin
            receiving <= 1'b0;
        end else if (start) begin
            receiving <= 1'b1;
            return_word <= '0;
        end else if (coef_load) begin
            return_word <= return_word + 3'd1;
            if (return_word == 3'd7) begin
                receiving <= 1'b0;
            end
        end
    end

    assign coef_load = receiving && read_valid;
    assign coef_load_word = return_word;
    assign coef_load_data = read_data;
    assign done = coef_load && (return_word == 3'd7);

endmodule
