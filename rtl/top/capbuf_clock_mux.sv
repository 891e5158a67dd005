// ----------------------------------------------------------------------------
// capbuf_clock_mux.sv  Glitch-free core clock select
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

    // Each side holds its enable input low while its synchronized reset is
    // asserted, so the side that owns after a reset cannot raise its enable
    // before the other side's enable has fallen.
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
    // Ownership token
    // ------------------------------------------------------------------------

    // Every flop of the handover runs on the falling edge of its reference,
    // so each enable changes only while its clock is low at the gate. The
    // fast side owns the core clock while the two tokens are equal, and the
    // slow side while they differ. Only the owner acts on the select. An
    // owner that is not wanted clears its enable and toggles its token on
    // the next falling edge, once the enable has been seen low, so the token
    // moves only after the old enable has fallen. A new owner that is not
    // wanted either passes the token straight back.
    logic fast_select;
    logic fast_other_token;
    logic fast_token;
    logic fast_owner;
    logic fast_enable;
    logic slow_select;
    logic slow_other_token;
    logic slow_token;
    logic slow_owner;
    logic slow_enable;

    // Fast side
    // The select synchronizers have no reset and carry the select through a
    // core reset. Cleared by it, they would let the fast side, which owns
    // after a reset, raise its enable for two edges with ref_slow selected.
    capbuf_sync_falling u_fast_select_sync (
        .clk   (fast_clk),
        .rst_n (1'b1),
        .d     (core_clk_sel),
        .q     (fast_select)
    );

    capbuf_sync_falling u_fast_token_sync (
        .clk   (fast_clk),
        .rst_n (fast_reset_n),
        .d     (slow_token),
        .q     (fast_other_token)
    );

    assign fast_owner = fast_token == fast_other_token;

    always_ff @(negedge fast_clk or negedge fast_reset_n) begin
        if (!fast_reset_n) begin
            fast_token <= 1'b0;
        end else if (fast_owner && fast_select && !fast_enable) begin
            fast_token <= !fast_token;
        end
    end

    // The enable flop has no reset, so a high phase in progress finishes and
    // the core clock stops at the next falling edge
    always_ff @(negedge fast_clk) begin
        fast_enable <= fast_reset_n && fast_owner && !fast_select;
    end

    // Slow side
    capbuf_sync_falling u_slow_select_sync (
        .clk   (slow_clk),
        .rst_n (1'b1),
        .d     (core_clk_sel),
        .q     (slow_select)
    );

    capbuf_sync_falling u_slow_token_sync (
        .clk   (slow_clk),
        .rst_n (slow_reset_n),
        .d     (fast_token),
        .q     (slow_other_token)
    );

    assign slow_owner = slow_token != slow_other_token;

    always_ff @(negedge slow_clk or negedge slow_reset_n) begin
        if (!slow_reset_n) begin
            slow_token <= 1'b0;
        end else if (slow_owner && !slow_select && !slow_enable) begin
            slow_token <= !slow_token;
        end
    end

    always_ff @(negedge slow_clk) begin
        slow_enable <= slow_reset_n && slow_owner && slow_select;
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
