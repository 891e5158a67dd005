// ----------------------------------------------------------------------------
// stamps.f  Stamp load checkers for the testbench
// ----------------------------------------------------------------------------
tests/stamps/stamp_watch.sv
tests/stamps/stamp_load_check.sv
