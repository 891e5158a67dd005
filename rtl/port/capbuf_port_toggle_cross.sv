// ----------------------------------------------------------------------------
// capbuf_port_toggle_cross.sv  Event toggles from receive to core clock
// ----------------------------------------------------------------------------

module capbuf_port_toggle_cross #(
    parameter int COUNT = 1
) (
    input  logic             rx_clk,
    input  logic             rx_rst_n,
    input  logic [COUNT-1:0] events,
    input  logic             core_clk,
    input  logic             core_rst_n,
    output logic [COUNT-1:0] pulses
);

    logic [COUNT-1:0] toggles;
    logic [COUNT-1:0] toggles_synced;
    logic [COUNT-1:0] toggles_before;

    always_ff @(posedge rx_clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            toggles <= '0;
        end else begin
            toggles <= toggles ^ events;
        end
    end

    capbuf_sync #(
        .WIDTH (COUNT)
    ) u_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (toggles),
        .q     (toggles_synced)
    );

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            toggles_before <= '0;
        end else begin
            toggles_before <= toggles_synced;
        end
    end

    assign pulses = toggles_synced ^ toggles_before;

endmodule
