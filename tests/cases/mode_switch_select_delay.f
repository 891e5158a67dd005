// ----------------------------------------------------------------------------
// mode_switch_select_delay.f  core_clk_sel delayed by 300 ns at the mux
// ----------------------------------------------------------------------------
tests/cases/mode_switch_select_delay.sv
