// Core side of the APB bridge: decode, register and memory access, acknowledge
//
// A synchronized request is decoded once. A register access completes in
// that cycle; a memory access is passed to the macro's arbiter and waits for
// its grant, and for a read also for the data. The acknowledge then stays
// high with the response until the request has fallen.
module ssw_apb_bridge (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        request,
    input  logic        request_write,
    input  logic [13:0] request_address,
    output logic        acknowledge,
    output logic [31:0] response_data,
    output logic        response_error,

    output logic        register_access,
    input  logic [31:0] register_read_data,
    input  logic        register_error,

    output logic [6:0]  memory_request,
    input  logic [6:0]  memory_grant,
    input  logic [6:0]  memory_read_valid,
    input  logic [31:0] memory_read_data [7]
);

    localparam logic [1:0] IDLE = 2'd0;
    localparam logic [1:0] GRANT = 2'd1;
    localparam logic [1:0] READ = 2'd2;
    localparam logic [1:0] DONE = 2'd3;

    logic [1:0]  state;
    logic        request_sync;
    logic        start;
    logic [6:0]  decoded;
    logic        register_target;
    logic [6:0]  target;
    logic [31:0] selected_data;

    ssw_sync u_request_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(request),
        .q(request_sync)
    );

    assign start = (state == IDLE) && request_sync;

    // Address decode: one bit per macro, in the order template, record time
    // banks 0 and 1, record amplitude-position banks 0 and 1, current and
    // learned RRO
    always_comb begin
        decoded = '0;
        register_target = 1'b0;
        case (request_address[13:10])
            4'h0: begin
                register_target = (request_address[9:6] == 4'd0);
            end
            4'h1: begin
                decoded[0] = (request_address[9:8] == 2'd0);
            end
            4'h2: begin
                decoded[1] = !request_address[9];
                decoded[2] = request_address[9];
            end
            4'h3: begin
                decoded[3] = !request_address[9];
                decoded[4] = request_address[9];
            end
            4'h4: begin
                decoded[5] = !request_address[9];
                decoded[6] = request_address[9];
            end
            default: begin
            end
        endcase
    end

    assign register_access = start && register_target;
    assign memory_request = (state == GRANT) ? target : 7'd0;

    always_comb begin
        selected_data = '0;
        for (int m = 0; m < 7; m++) begin
            if (target[m]) begin
                selected_data = memory_read_data[m];
            end
        end
    end

    // Handshake
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            target <= '0;
            acknowledge <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (request_sync) begin
                        target <= decoded;
                        if (decoded != 7'd0) begin
                            state <= GRANT;
                        end else begin
                            acknowledge <= 1'b1;
                            state <= DONE;
                        end
                    end
                end
                GRANT: begin
                    if ((memory_grant & target) != 7'd0) begin
                        if (request_write) begin
                            acknowledge <= 1'b1;
                            state <= DONE;
                        end else begin
                            state <= READ;
                        end
                    end
                end
                READ: begin
                    if ((memory_read_valid & target) != 7'd0) begin
                        acknowledge <= 1'b1;
                        state <= DONE;
                    end
                end
                default: begin
                    if (!request_sync) begin
                        acknowledge <= 1'b0;
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // Response, which changes only while the acknowledge is low
    always_ff @(posedge clk) begin
        if (start && (decoded == 7'd0)) begin
            response_data <= register_target ? register_read_data : 32'd0;
            response_error <= register_target ? register_error : 1'b1;
        end else if ((state == GRANT) && request_write && ((memory_grant & target) != 7'd0)) begin
            response_data <= '0;
            response_error <= 1'b0;
        end else if ((state == READ) && ((memory_read_valid & target) != 7'd0)) begin
            response_data <= selected_data;
            response_error <= 1'b0;
        end
    end

endmodule
