// APB3 slave and the APB side of the bridge to the core
//
// Every access is decided in its setup phase, so pready and pslverr are
// registered. A normal access holds its address and data in flops without
// reset, raises the level request once the handshake is idle, and completes
// when the synchronized acknowledge arrives. While the bridge or the slave
// itself is held in reset, an access completes in its first access cycle
// with pslverr.
module ssw_apb_slave (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        pin_rst_n,
    input  logic        bridge_rst_n,

    input  logic        psel,
    input  logic        penable,
    input  logic        pwrite,
    input  logic [15:0] paddr,
    input  logic [31:0] pwdata,
    output logic [31:0] prdata,
    output logic        pready,
    output logic        pslverr,

    output logic        request,
    output logic        request_write,
    output logic [13:0] request_address,
    output logic [31:0] request_data,
    input  logic        acknowledge,
    input  logic [31:0] response_data,
    input  logic        response_error
);

    localparam logic [1:0] IDLE = 2'd0;
    localparam logic [1:0] WAIT = 2'd1;
    localparam logic [1:0] DONE = 2'd2;

    logic [1:0] state;
    logic       acknowledge_sync;
    logic       setup;

    assign setup = psel && !penable;

    ssw_sync u_acknowledge_sync (
        .clk(clk),
        .rst_n(bridge_rst_n),
        .d(acknowledge),
        .q(acknowledge_sync)
    );

    // Transfer state and response
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            pready <= 1'b1;
            prdata <= '0;
        end else begin
            case (state)
                IDLE: begin
                    if (setup) begin
                        if (!bridge_rst_n) begin
                            prdata <= '0;
                            state <= DONE;
                        end else begin
                            pready <= 1'b0;
                            state <= WAIT;
                        end
                    end
                end
                WAIT: begin
                    if (!bridge_rst_n) begin
                        pready <= 1'b1;
                        prdata <= '0;
                        state <= DONE;
                    end else if (request && acknowledge_sync) begin
                        pready <= 1'b1;
                        prdata <= response_data;
                        state <= DONE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Error response
    // This flop leaves reset with the pin, two edges before the rest of the
    // slave, and refuses until the slave is running. An access set up in the
    // first cycle after the reset is released therefore ends with pslverr in
    // its first access cycle instead of a ready answer that nothing served.
    always_ff @(posedge clk or negedge pin_rst_n) begin
        if (!pin_rst_n) begin
            pslverr <= 1'b0;
        end else if (!rst_n) begin
            pslverr <= 1'b1;
        end else begin
            case (state)
                IDLE: begin
                    pslverr <= setup && !bridge_rst_n;
                end
                WAIT: begin
                    if (!bridge_rst_n) begin
                        pslverr <= 1'b1;
                    end else if (request && acknowledge_sync) begin
                        pslverr <= response_error;
                    end
                end
                default: begin
                    pslverr <= 1'b0;
                end
            endcase
        end
    end

    // Request level, raised when the handshake is idle
    always_ff @(posedge clk or negedge bridge_rst_n) begin
        if (!bridge_rst_n) begin
            request <= 1'b0;
        end else if (state != WAIT) begin
            request <= 1'b0;
        end else if (request && acknowledge_sync) begin
            request <= 1'b0;
        end else if (!acknowledge_sync) begin
            request <= 1'b1;
        end
    end

    // Address and data change only while the request is low, so the core
    // side reads them without synchronizing
    always_ff @(posedge clk) begin
        if ((state == IDLE) && setup) begin
            request_write <= pwrite;
            request_address <= paddr[15:2];
            request_data <= pwdata;
        end
    end

endmodule
