// ----------------------------------------------------------------------------
// mode_switch.f  Mode-switch bench of the full netlist
// ----------------------------------------------------------------------------
tests/mode_switch/mode_switch_tb.sv
