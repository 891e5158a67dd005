// ----------------------------------------------------------------------------
// reset_port.f  Reset bench of the port partition netlist
// ----------------------------------------------------------------------------
tests/reset/reset_port_tb.sv
