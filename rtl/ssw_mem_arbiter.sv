// Fixed-priority arbiter for the read-write port of one SRAM
//
// The engine always wins and APB waits, which is safe because no engine
// requester holds a port for more than eight consecutive cycles. The access
// is registered here, so these flops drive the macro pins directly, and the
// read data comes back from the wrapper two edges after that.
module ssw_mem_arbiter #(
    parameter int ADDRESS_WIDTH = 9
) (
    input  logic                     clk,
    input  logic                     rst_n,

    input  logic                     engine_request,
    input  logic                     engine_write,
    input  logic [ADDRESS_WIDTH-1:0] engine_address,
    input  logic [31:0]              engine_write_data,
    output logic                     engine_read_valid,

    input  logic                     apb_request,
    input  logic                     apb_write,
    input  logic [ADDRESS_WIDTH-1:0] apb_address,
    input  logic [31:0]              apb_write_data,
    output logic                     apb_grant,
    output logic                     apb_read_valid,

    output logic                     mem_enable,
    output logic                     mem_write,
    output logic [ADDRESS_WIDTH-1:0] mem_address,
    output logic [31:0]              mem_write_data
);

    logic engine_read_access;
    logic apb_read_access;
    logic engine_read_macro;
    logic apb_read_macro;

    assign apb_grant = apb_request && !engine_request;

    // Access registers at the macro pins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_enable <= 1'b0;
            mem_write <= 1'b0;
            mem_address <= '0;
            mem_write_data <= '0;
        end else begin
            mem_enable <= engine_request || apb_request;
            if (engine_request) begin
                mem_write <= engine_write;
                mem_address <= engine_address;
                mem_write_data <= engine_write_data;
            end else if (apb_request) begin
                mem_write <= apb_write;
                mem_address <= apb_address;
                mem_write_data <= apb_write_data;
            end
        end
    end

    // Read owner, aligned with the wrapper's read data
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            engine_read_access <= 1'b0;
            apb_read_access <= 1'b0;
            engine_read_macro <= 1'b0;
            apb_read_macro <= 1'b0;
            engine_read_valid <= 1'b0;
            apb_read_valid <= 1'b0;
        end else begin
            engine_read_access <= engine_request && !engine_write;
            apb_read_access <= apb_grant && !apb_write;
            engine_read_macro <= engine_read_access;
            apb_read_macro <= apb_read_access;
            engine_read_valid <= engine_read_macro;
            apb_read_valid <= apb_read_macro;
        end
    end

endmodule
