// ----------------------------------------------------------------------------
// capbuf_clock_mux_release_1_1.sv  Release 1.1 clock mux, a bad input
// ----------------------------------------------------------------------------

module capbuf_clock_mux (
    input  logic ref_fast_clk,
    input  logic ref_slow_clk,
    input  logic core_clk_sel,
    input  logic core_rst_n,
    input  logic scan_clk,
    input  logic test_mode,
    output logic core_clk
);

    // ------------------------------------------------------------------------
    // Reference roots
    // ------------------------------------------------------------------------

    logic fast_clk;
    logic slow_clk;
    logic fast_reset_n;
    logic slow_reset_n;

    capbuf_clock_test_mux u_fast_test_mux (
        .clk       (ref_fast_clk),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (fast_clk)
    );

    capbuf_clock_test_mux u_slow_test_mux (
        .clk       (ref_slow_clk),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (slow_clk)
    );

    // The enables reset low. The core clock starts only after the selected
    // reference has seen the core reset end.
    capbuf_reset_sync u_fast_reset_sync (
        .clk       (fast_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (fast_reset_n)
    );

    capbuf_reset_sync u_slow_reset_sync (
        .clk       (slow_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (slow_reset_n)
    );

    // ------------------------------------------------------------------------
    // Cross-coupled enables
    // ------------------------------------------------------------------------

    // Both stages run on the falling edge. Each enable then changes only
    // while its own clock is low at the gate, and each side waits for the
    // other enable to fall before it raises its own. The reset clears only
    // the first stage, so a core reset that falls in a high phase lets that
    // phase finish and stops the clock at the next falling edge.
    logic fast_meta;
    logic fast_enable;
    logic slow_meta;
    logic slow_enable;

    always_ff @(negedge fast_clk or negedge fast_reset_n) begin
        if (!fast_reset_n) begin
            fast_meta <= 1'b0;
        end else begin
            fast_meta <= !core_clk_sel && !slow_enable;
        end
    end

    always_ff @(negedge fast_clk) begin
        fast_enable <= fast_meta;
    end

    always_ff @(negedge slow_clk or negedge slow_reset_n) begin
        if (!slow_reset_n) begin
            slow_meta <= 1'b0;
        end else begin
            slow_meta <= core_clk_sel && !fast_enable;
        end
    end

    always_ff @(negedge slow_clk) begin
        slow_enable <= slow_meta;
    end

    // ------------------------------------------------------------------------
    // Gates and core root
    // ------------------------------------------------------------------------

    logic fast_gated;
    logic slow_gated;
    logic joined_clk;

    // Kit cells keep the root path fixed for case analysis on the enables
    sg13g2_and2_2 u_fast_gate (
        .A (fast_clk),
        .B (fast_enable),
        .X (fast_gated)
    );

    sg13g2_and2_2 u_slow_gate (
        .A (slow_clk),
        .B (slow_enable),
        .X (slow_gated)
    );

    sg13g2_or2_2 u_join (
        .A (fast_gated),
        .B (slow_gated),
        .X (joined_clk)
    );

    capbuf_clock_test_mux u_core_test_mux (
        .clk       (joined_clk),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (core_clk)
    );

endmodule
