// ----------------------------------------------------------------------------
// clock_mux_probe.sv  Clock mux with its enables brought out
// ----------------------------------------------------------------------------

module clock_mux_probe (
    input  logic ref_fast_clk,
    input  logic ref_slow_clk,
    input  logic core_clk_sel,
    input  logic core_rst_n,
    input  logic scan_clk,
    input  logic test_mode,
    output logic core_clk,
    output logic fast_enable,
    output logic slow_enable
);

    capbuf_clock_mux u_mux (
        .ref_fast_clk (ref_fast_clk),
        .ref_slow_clk (ref_slow_clk),
        .core_clk_sel (core_clk_sel),
        .core_rst_n   (core_rst_n),
        .scan_clk     (scan_clk),
        .test_mode    (test_mode),
        .core_clk     (core_clk)
    );

    assign fast_enable = u_mux.fast_enable;
    assign slow_enable = u_mux.slow_enable;

endmodule
