# ----------------------------------------------------------------------------
# place_repair.tcl  Setup repair of the legal placement
# ----------------------------------------------------------------------------

# The stock flow repairs timing only behind the clock tree. Synthesis leaves
# the sizing of long compare and count chains to layout, so setup is
# repaired here already, on placement wires and ideal clocks.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement

source [file join [file dirname [info script]] check_place.tcl]
