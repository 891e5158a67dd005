// ----------------------------------------------------------------------------
// mode_switch_select_delay.sv  core_clk_sel reaching the clock mux late
// ----------------------------------------------------------------------------

// The mux sees each change of core_clk_sel 300 ns after the bench makes it,
// so the core root is still on the old reference when the settling check
// looks at it 240 ns after the change. Pulses pass unchanged.
module mode_switch_select_delay (
    input logic core_clk_sel
);

    logic delayed = 1'b0;

    always @(core_clk_sel)
        delayed <= #300 core_clk_sel;

    initial
        force mode_switch_tb.dut.core_clk_sel = delayed;

endmodule

bind mode_switch_tb mode_switch_select_delay u_select_delay (.core_clk_sel(core_clk_sel));
