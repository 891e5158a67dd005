// ----------------------------------------------------------------------------
// scan_top.f  Scan shift bench of the full netlist
// ----------------------------------------------------------------------------
tests/scan/scan_chain_check.sv
tests/scan/scan_top_tb.sv
