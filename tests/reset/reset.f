// ----------------------------------------------------------------------------
// reset.f  Reset bench of the full netlist
// ----------------------------------------------------------------------------
tests/reset/reset_tb.sv
