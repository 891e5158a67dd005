# ----------------------------------------------------------------------------
# capbuf_gbe.sdc  Gigabit constraints with one late time bus bit
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] ../../../constraints/capbuf_gbe.sdc]

# Bit 5 of the Gray register is clocked 5 ns late, which must show as a
# time bus spread above 4 ns while the clocks are ideal
set_clock_latency 5.0 [get_pins -of_objects [get_cells {u_time.time_gray\[5\]*}] -filter "direction == input && is_clock == 1"]
