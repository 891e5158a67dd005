# ----------------------------------------------------------------------------
# check_place.tcl  Stop on an illegal placement
# ----------------------------------------------------------------------------

# Stops with an error on any cell off its rows, overlapping or too close
check_placement -verbose
