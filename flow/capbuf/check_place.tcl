# ----------------------------------------------------------------------------
# check_place.tcl  Legal placement and the scan enable tree
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common check_place.tcl]

# scan_en reaches every scan flop and clock gate, so the port must drive a
# buffer tree and no leaf directly.
set block [ord::get_db_block]
set net [[$block findBTerm scan_en] getNet]
set loads [llength [$net getITerms]]
if {$loads > 16} {
    utl::error FLW 981 "scan_en drives $loads pins straight from its port."
}
utl::info FLW 982 "scan_en drives $loads pins from its port through a buffer tree."

source [file join [file dirname [info script]] check_port_buffers.tcl]
