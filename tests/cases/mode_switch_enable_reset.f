// ----------------------------------------------------------------------------
// mode_switch_enable_reset.f  Clock mux enables cleared by core reset
// ----------------------------------------------------------------------------
tests/cases/mode_switch_enable_reset.sv
