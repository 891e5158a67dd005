// ----------------------------------------------------------------------------
// capture_port_tb.sv  Scan capture cycle of the port partition
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module capture_port_tb;

    logic       scan_clk;
    logic       scan_en;
    logic [3:0] scan_in;
    wire  [3:0] scan_out;

    // Test mode with the resets held high and the inputs at fixed values,
    // drawn once. The top carries scan_clk on the core clock pin.
    capbuf_port dut (
        .gmii_rx_clk        (1'b0),
        .gmii_rx_rst_n      (1'b1),
        .gmii_rxd           (8'h73),
        .gmii_rx_dv         (1'b1),
        .gmii_rx_er         (1'b1),
        .core_clk           (scan_clk),
        .core_rst_n         (1'b1),
        .port_index         (2'd3),
        .time_gray          (32'hec99_108d),
        .cfg_valid          (1'b1),
        .cfg_write          (1'b0),
        .cfg_addr           (7'h39),
        .cfg_wdata          (32'h8201_e2bd),
        .cfg_done           (),
        .cfg_rdata          (),
        .cfg_error          (),
        .head_valid         (),
        .head_done          (),
        .head_discard       (),
        .head_desc          (),
        .head_hits          (),
        .rec_grant          (1'b1),
        .rec_pop            (1'b1),
        .rec_valid          (),
        .rec_data           (),
        .rec_last           (),
        .live               (),
        .enabled            (),
        .mbist_run          (1'b1),
        .mbist_access       (1'b1),
        .mbist_write        (1'b0),
        .mbist_masked       (1'b1),
        .mbist_address      (9'h1a5),
        .mbist_pattern      (2'd2),
        .mbist_fail         (),
        .mbist_fail_address (),
        .mbist_fail_buffer  (),
        .scan_clk           (scan_clk),
        .scan_en            (scan_en),
        .test_mode          (1'b1),
        .scan_in            (scan_in),
        .scan_out           (scan_out)
    );

`ifdef CAPTURE_REFERENCE
    capture_reference #(
        .LEVEL ("capbuf_port")
    ) u_reference (
        .scan_clk (scan_clk),
        .scan_en  (scan_en)
    );

    assign scan_in = '0;
`else
    capture_scan #(
        .CHAINS (4),
        .LEVEL  ("capbuf_port")
    ) u_scan (
        .scan_clk (scan_clk),
        .scan_en  (scan_en),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );
`endif

endmodule
