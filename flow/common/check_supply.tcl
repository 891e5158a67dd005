# ----------------------------------------------------------------------------
# check_supply.tcl  Stop on an unconnected supply pin or grid part
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# ------------------------------------------------------------------ Pins
set open_pins {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open_pins] > 0} {
    utl::error FLW 941 "[llength $open_pins] supply pins are unconnected, such as [lindex $open_pins 0]."
}

# ------------------------------------------------------------------ Grid
foreach net {VDD VSS} {
    if {[$block findNet $net] eq "NULL"} {
        utl::error FLW 942 "Supply net $net is missing."
    }
    # The grid check covers the macros' own supply pins too, and stops with
    # an error of its own on any part left unjoined
    if {![check_power_grid -net $net -floorplanning]} {
        utl::error FLW 943 "Supply net $net has parts not joined to its grid."
    }
}
utl::info FLW 944 "Every supply pin is connected to VDD or VSS, and both grids are whole."
