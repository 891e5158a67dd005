// ----------------------------------------------------------------------------
// scan_port_tb.sv  Scan shift of the port partition netlist
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module scan_port_tb;

    logic       scan_clk;
    logic [3:0] scan_in;
    wire  [3:0] scan_out;

    // Shift mode with the resets held high. The top carries scan_clk on the
    // core clock pin, and the receive root has its own test mux.
    capbuf_port dut (
        .gmii_rx_clk        (1'b0),
        .gmii_rx_rst_n      (1'b1),
        .gmii_rxd           (8'd0),
        .gmii_rx_dv         (1'b0),
        .gmii_rx_er         (1'b0),
        .core_clk           (scan_clk),
        .core_rst_n         (1'b1),
        .port_index         (2'd0),
        .time_gray          (32'd0),
        .cfg_valid          (1'b0),
        .cfg_write          (1'b0),
        .cfg_addr           (7'd0),
        .cfg_wdata          (32'd0),
        .cfg_done           (),
        .cfg_rdata          (),
        .cfg_error          (),
        .head_valid         (),
        .head_done          (),
        .head_discard       (),
        .head_desc          (),
        .head_hits          (),
        .rec_grant          (1'b0),
        .rec_pop            (1'b0),
        .rec_valid          (),
        .rec_data           (),
        .rec_last           (),
        .live               (),
        .enabled            (),
        .mbist_run          (1'b0),
        .mbist_access       (1'b0),
        .mbist_write        (1'b0),
        .mbist_masked       (1'b0),
        .mbist_address      (9'd0),
        .mbist_pattern      (2'd0),
        .mbist_fail         (),
        .mbist_fail_address (),
        .mbist_fail_buffer  (),
        .scan_clk           (scan_clk),
        .scan_en            (1'b1),
        .test_mode          (1'b1),
        .scan_in            (scan_in),
        .scan_out           (scan_out)
    );

    scan_chain_check #(
        .CHAINS (4),
        .LEVEL  ("capbuf_port")
    ) u_check (
        .scan_clk (scan_clk),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

endmodule
