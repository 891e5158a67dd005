# A clock mux gate renamed in the hand-off constraints, as after a netlist change
s|u_clock_mux\.u_fast_gate/B|u_clock_mux.u_fast_gate_0/B|
