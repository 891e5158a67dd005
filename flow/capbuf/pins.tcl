# ----------------------------------------------------------------------------
# pins.tcl  Pin sides of the capture buffer top
# ----------------------------------------------------------------------------

# Runs after the macros are placed, since the pins follow them
source [file join [file dirname [info script]] .. common check_macros.tcl]

set block [ord::get_db_block]

# ------------------------------------------------------------------ South
# Each receive pin goes straight below the partition pin that it feeds, on
# the same layer, so the receive wires are short and run straight north.
set placed 0
foreach n {0 1 2 3} {
    set inst [$block findInst u_port$n]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match gmii_* $pin]} continue
        set name [string map [list gmii_ gmii${n}_] $pin]
        if {[$block findBTerm $name] eq "NULL"} {
            utl::error FLW 971 "Top pin $name for u_port$n/$pin is missing."
        }
        set box [$iterm getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        place_pin -pin_name $name -layer Metal4 -location [list $x 0] -pin_size {0.20 0.72} \
            -force_to_die_boundary
        incr placed
    }
}
if {$placed != 48} {
    utl::error FLW 972 "Placed $placed receive pins, expected 48."
}
utl::info FLW 973 "Placed $placed receive pins under their partitions."

# ------------------------------------------------------------------ East and west
# The logic band lies between the partitions and bank row 1, the bank
# channel between the two bank rows.
set port_box  [[$block findInst u_port0] getBBox]
set row1_box  [[$block findInst {u_memory.g_bank\[0\].u_bank.u_macro}] getBBox]
set row2_box  [[$block findInst {u_memory.g_bank\[4\].u_bank.u_macro}] getBBox]
set band_y0    [ord::dbu_to_microns [$port_box yMax]]
set band_y1    [ord::dbu_to_microns [$row1_box yMin]]
set channel_y0 [ord::dbu_to_microns [$row1_box yMax]]
set channel_y1 [ord::dbu_to_microns [$row2_box yMin]]

set readout {}
set apb {}
set west {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    switch -glob $name {
        gmii*    {}
        m_axis_* {lappend readout $name}
        apb_*    -
        irq      {lappend apb $name}
        default  {lappend west $name}
    }
}

# Readout pins and m_axis_aclk at the height of the bank channel, APB pins
# at the east end of the logic band, clocking and test pins along the band
set_io_pin_constraint -pin_names $readout -region right:${channel_y0}-${channel_y1}
set_io_pin_constraint -pin_names $apb     -region right:${band_y0}-${band_y1}
set_io_pin_constraint -pin_names $west    -region left:${band_y0}-${band_y1}
utl::info FLW 974 [format "Pins: %d readout, %d APB, %d west." \
    [llength $readout] [llength $apb] [llength $west]]
