// ----------------------------------------------------------------------------
// capbuf_clock_test_mux.sv  Scan clock select at a clock root
// ----------------------------------------------------------------------------

module capbuf_clock_test_mux (
    input  logic clk,
    input  logic scan_clk,
    input  logic test_mode,
    output logic clk_out
);

    sg13g2_mux2_2 u_cell (
        .A0 (clk),
        .A1 (scan_clk),
        .S  (test_mode),
        .X  (clk_out)
    );

endmodule
