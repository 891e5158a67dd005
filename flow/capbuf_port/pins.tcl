# ----------------------------------------------------------------------------
# pins.tcl  Pin sides of the port partition
# ----------------------------------------------------------------------------

set mac_pins {}
set register_pins {}
set stream_pins {}
set other_pins {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    switch -glob $name {
        gmii_*                         { lappend mac_pins $name }
        cfg_*                          { lappend register_pins $name }
        head_* - rec_* - live - time_* { lappend stream_pins $name }
        default                        { lappend other_pins $name }
    }
}

set die   [ord::get_die_area]
set width [expr {[lindex $die 2] - [lindex $die 0]}]

# MAC pins in the middle third of the south edge, under the input registers
set_io_pin_constraint -pin_names $mac_pins -region bottom:[expr {$width / 3.0}]-[expr {2.0 * $width / 3.0}]

# The top's logic band above the partitions is 151 um tall, and a pin order
# left to placement crossed its wires there (run T13 stopped in detailed
# routing with 97,000 violations after the partition was placed again). The
# register bus therefore leaves in the east part of the north edge, towards
# the register block at the band's east end, and the queue head, record
# stream, live flag and time bus in the part west of it, towards the merge
# and the Gray register at the centre. Clock, reset and test pins stay free.
set split [expr {0.62 * $width}]
set_io_pin_constraint -pin_names $register_pins -region top:[expr {$split}]-[expr {$width}]
set_io_pin_constraint -pin_names $stream_pins   -region top:[expr {0.10 * $width}]-[expr {$split}]
set_io_pin_constraint -pin_names $other_pins    -region top:*
