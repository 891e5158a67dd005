# ----------------------------------------------------------------------------
# place_repair.tcl  Port buffers and setup repair of the legal placement
# ----------------------------------------------------------------------------

# ------------------------------------------------------------------ Port buffers
# Every signal port gets a buffer of its own beside its pin, as sign-off
# asks, the receive pins in the receive strip under their partitions. Clock
# ports are left to the tree.
set block  [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

# The receive strip opens for the port buffers
set core      [$block getCoreArea]
set strip_top [expr {[$core yMin] + round($::env(RECEIVE_STRIP) * [$block getDbUnitsPerMicron])}]
set opened 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMin] == [$core yMin] && [$box yMax] == $strip_top && [$box dx] == [$core dx]} {
        odb::dbBlockage_destroy $blockage
        incr opened
    }
}
if {$opened != 1} {
    utl::error FLW 984 "Found $opened placement blockages over the receive strip, expected 1."
}

proc only_buffer {net} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || [llength [$net getBTerms]] != 1} {
        return 0
    }
    set master [[[lindex $loads 0] getInst] getMaster]
    return [string match sg13g2_buf_* [$master getName]]
}

set buffered 0
set port_buffers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net  [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
    if {$name in $clock_ports} continue

    # A buffer between the pin and the old net, placed at the pin
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {[$bterm getIoType] eq "INPUT" && [only_buffer $net]} continue
    if {[$bterm getIoType] eq "OUTPUT" && $driver ne "NULL" &&
        [string match sg13g2_buf_* [[$driver getMaster] getName]] &&
        [llength [$net getITerms]] == 1} continue

    # The pin's net keeps the port's name, so that a flat netlist does not
    # join it to the inner net
    $bterm disconnect
    if {[$net getName] eq $name} {
        $net rename "port_net_$buffered"
    }
    set pin_net [odb::dbNet_create $block $name]
    set cell [odb::dbInst_create $block $buffer_master "port_buffer_$buffered"]
    $bterm connect $pin_net
    if {[$bterm getIoType] eq "INPUT"} {
        [$cell findITerm A] connect $pin_net
        [$cell findITerm X] connect $net
    } else {
        [$cell findITerm A] connect $net
        [$cell findITerm X] connect $pin_net
    }
    set box [$bterm getBBox]
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
    lappend port_buffers [$cell getName]
    incr buffered
}
utl::info FLW 983 "Buffered $buffered ports beside their pins."
detailed_placement

# Setup repair would take out some port buffers (core_clk_sel and two scan
# inputs), and hold repair would move the receive buffers away from their pins
if {[llength $port_buffers] > 0} {
    set_dont_touch [get_cells $port_buffers]
}

# ------------------------------------------------------------------ Setup
# The stock flow repairs timing only behind the clock tree. Synthesis leaves
# the sizing of long compare and count chains to layout, so setup is
# repaired here already, on placement wires and ideal clocks.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement

source [file join [file dirname [info script]] check_place.tcl]
