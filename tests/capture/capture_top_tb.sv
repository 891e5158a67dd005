// ----------------------------------------------------------------------------
// capture_top_tb.sv  Scan capture cycle of the full netlist
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module capture_top_tb;

    logic        scan_clk;
    logic        scan_en;
    logic [19:0] scan_in;
    wire  [19:0] scan_out;

    // Test mode with every reset held high, the functional clocks at 0 and
    // the other inputs at fixed values, drawn once
    capbuf dut (
        .gmii0_rx_clk   (1'b0),
        .gmii0_rx_rst_n (1'b1),
        .gmii0_rxd      (8'h30),
        .gmii0_rx_dv    (1'b0),
        .gmii0_rx_er    (1'b1),
        .gmii1_rx_clk   (1'b0),
        .gmii1_rx_rst_n (1'b1),
        .gmii1_rxd      (8'h83),
        .gmii1_rx_dv    (1'b0),
        .gmii1_rx_er    (1'b1),
        .gmii2_rx_clk   (1'b0),
        .gmii2_rx_rst_n (1'b1),
        .gmii2_rxd      (8'h9d),
        .gmii2_rx_dv    (1'b1),
        .gmii2_rx_er    (1'b0),
        .gmii3_rx_clk   (1'b0),
        .gmii3_rx_rst_n (1'b1),
        .gmii3_rxd      (8'h18),
        .gmii3_rx_dv    (1'b0),
        .gmii3_rx_er    (1'b0),
        .m_axis_aclk    (),
        .m_axis_tdata   (),
        .m_axis_tvalid  (),
        .m_axis_tlast   (),
        .m_axis_tready  (1'b0),
        .apb_pclk       (1'b0),
        .apb_presetn    (1'b1),
        .apb_paddr      (12'h173),
        .apb_psel       (1'b1),
        .apb_penable    (1'b1),
        .apb_pwrite     (1'b1),
        .apb_pwdata     (32'hb185_2f27),
        .apb_prdata     (),
        .apb_pready     (),
        .apb_pslverr    (),
        .irq            (),
        .ref_fast_clk   (1'b0),
        .ref_slow_clk   (1'b0),
        .core_clk_sel   (1'b1),
        .core_rst_n     (1'b1),
        .scan_clk       (scan_clk),
        .scan_en        (scan_en),
        .test_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

`ifdef CAPTURE_REFERENCE
    capture_reference #(
        .LEVEL ("capbuf")
    ) u_reference (
        .scan_clk (scan_clk),
        .scan_en  (scan_en)
    );

    assign scan_in = '0;
`else
    capture_scan #(
        .CHAINS (20),
        .LEVEL  ("capbuf")
    ) u_scan (
        .scan_clk (scan_clk),
        .scan_en  (scan_en),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );
`endif

endmodule
