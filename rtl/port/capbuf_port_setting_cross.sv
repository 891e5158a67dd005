// ----------------------------------------------------------------------------
// capbuf_port_setting_cross.sv  Port settings handshake into receive clock
// ----------------------------------------------------------------------------

module capbuf_port_setting_cross #(
    parameter int WIDTH = 1
) (
    input  logic             core_clk,
    input  logic             core_rst_n,
    input  logic             rx_clk,
    input  logic             rx_rst_n,
    input  logic             scan_en,
    input  logic [WIDTH-1:0] setting,
    output logic             hold_enable,
    output logic             pending,
    output logic [WIDTH-1:0] rx_setting
);

    // ------------------------------------------------------------------------
    // Core side
    // ------------------------------------------------------------------------

    logic [WIDTH-1:0] core_hold;
    logic             request;
    logic             acknowledge;
    logic             acknowledge_synced;
    logic             hold_load;
    logic             hold_clk;

    // Bit 0 is the port enable
    assign pending     = request != acknowledge_synced;
    assign hold_load   = !pending && core_hold != setting;
    assign hold_enable = core_hold[0];

    capbuf_sync u_acknowledge_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (acknowledge),
        .q     (acknowledge_synced)
    );

    capbuf_clock_gate u_hold_gate (
        .clk     (core_clk),
        .enable  (hold_load),
        .scan_en (scan_en),
        .gclk    (hold_clk)
    );

    always_ff @(posedge hold_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_hold <= '0;
            request   <= 1'b0;
        end else begin
            core_hold <= setting;
            request   <= !request;
        end
    end

    // ------------------------------------------------------------------------
    // Receive side
    // ------------------------------------------------------------------------

    logic request_synced;
    logic copy_load;
    logic copy_clk;

    assign copy_load = request_synced != acknowledge;

    capbuf_sync u_request_sync (
        .clk   (rx_clk),
        .rst_n (rx_rst_n),
        .d     (request),
        .q     (request_synced)
    );

    capbuf_clock_gate u_copy_gate (
        .clk     (rx_clk),
        .enable  (copy_load),
        .scan_en (scan_en),
        .gclk    (copy_clk)
    );

    // The held value is stable from the request until its acknowledge
    always_ff @(posedge copy_clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            rx_setting  <= '0;
            acknowledge <= 1'b0;
        end else begin
            rx_setting  <= core_hold;
            acknowledge <= request_synced;
        end
    end

endmodule
