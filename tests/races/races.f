// ----------------------------------------------------------------------------
// races.f  Reset race bench of the RTL
// ----------------------------------------------------------------------------
tests/races/races_tb.sv
