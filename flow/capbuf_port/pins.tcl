# ----------------------------------------------------------------------------
# pins.tcl  Pin sides of the port partition
# ----------------------------------------------------------------------------

set mac_pins {}
set core_pins {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[string match gmii_* $name]} {
        lappend mac_pins $name
    } else {
        lappend core_pins $name
    }
}

# MAC pins in the middle third of the south edge, under the input registers
set die [ord::get_die_area]
set third [expr {([lindex $die 2] - [lindex $die 0]) / 3.0}]
set_io_pin_constraint -pin_names $mac_pins -region bottom:[expr {$third}]-[expr {2 * $third}]
set_io_pin_constraint -pin_names $core_pins -region top:*
