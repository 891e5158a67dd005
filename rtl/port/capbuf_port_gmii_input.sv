// ----------------------------------------------------------------------------
// capbuf_port_gmii_input.sv  Receive clock root and GMII input registers
// ----------------------------------------------------------------------------

module capbuf_port_gmii_input (
    input  logic       gmii_rx_clk,
    input  logic       scan_clk,
    input  logic       test_mode,
    input  logic       rst_n,
    input  logic [7:0] gmii_rxd,
    input  logic       gmii_rx_dv,
    input  logic       gmii_rx_er,
    output logic       rx_clk,
    output logic [7:0] rx_data,
    output logic       rx_valid,
    output logic       rx_error
);

    capbuf_clock_test_mux u_root (
        .clk       (gmii_rx_clk),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (rx_clk)
    );

    always_ff @(posedge rx_clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_data  <= '0;
            rx_valid <= 1'b0;
            rx_error <= 1'b0;
        end else begin
            rx_data  <= gmii_rxd;
            rx_valid <= gmii_rx_dv;
            rx_error <= gmii_rx_er;
        end
    end

endmodule
