# ----------------------------------------------------------------------------
# clock_mux.sby  Formal proof of the core clock mux
# ----------------------------------------------------------------------------

[tasks]
free prove
fixed prove periods
tight periods
case

[options]
multiclock on
timeout 180
prove: mode prove
tight: mode cover
tight: depth 160
case: mode bmc
case: depth 30

[engines]
prove: abc pdr
~prove: smtbmc yices

[script]
~case: read_slang --top clock_mux_probe cell_models.sv capbuf_clock_test_mux.sv capbuf_reset_sync.sv capbuf_sync_falling.sv capbuf_clock_mux.sv clock_mux_probe.sv
case: read_slang --top clock_mux_probe cell_models.sv capbuf_clock_test_mux.sv capbuf_reset_sync.sv capbuf_clock_mux.sv clock_mux_probe.sv
read_verilog -formal -sv clock_mux_proof.sv
periods: chparam -set FIXED_PERIODS 1 clock_mux_proof
case: chparam -set EXCLUSIVE_ONLY 1 clock_mux_proof
prep -top clock_mux_proof

[files]
cell_models.sv
clock_mux_probe.sv
clock_mux_proof.sv
${MUX_RTL}/lib/capbuf_clock_test_mux.sv
${MUX_RTL}/lib/capbuf_reset_sync.sv
~case: ${MUX_RTL}/lib/capbuf_sync_falling.sv
${MUX_RTL}/top/capbuf_clock_mux.sv
