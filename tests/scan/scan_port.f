// ----------------------------------------------------------------------------
// scan_port.f  Scan shift bench of the port partition
// ----------------------------------------------------------------------------
tests/scan/scan_chain_check.sv
tests/scan/scan_port_tb.sv
