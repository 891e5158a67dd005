// ----------------------------------------------------------------------------
// mode_switch_enable_reset.sv  Clock mux enables cleared by core reset
// ----------------------------------------------------------------------------

// Both gate enables are held low while core_rst_n is low, as an enable flop
// with an asynchronous reset would hold them, so a reset asserted in a high
// phase of the selected reference cuts that phase short.
module mode_switch_enable_reset (
    input logic core_rst_n
);

    always @(negedge core_rst_n) begin
        force mode_switch_tb.dut.\u_clock_mux.u_fast_gate .B = 1'b0;
        force mode_switch_tb.dut.\u_clock_mux.u_slow_gate .B = 1'b0;
    end

    always @(posedge core_rst_n) begin
        release mode_switch_tb.dut.\u_clock_mux.u_fast_gate .B;
        release mode_switch_tb.dut.\u_clock_mux.u_slow_gate .B;
    end

endmodule

bind mode_switch_tb mode_switch_enable_reset u_enable_reset (.core_rst_n(core_rst_n));
