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

# A pin beside a fence gets its buffer inside the fence. Left outside, the
# buffers of the APB and readout pins were legalized up to 1.4 mm away, in
# the rows above bank row 2, and their wires crossed both bank rows (run
# S6). A fence ends one row short of the edges that bound the pin sides, so
# a pin within 10 um of a fence counts as beside it.
proc pin_group {block x y} {
    set reach [expr {10 * [$block getDbUnitsPerMicron]}]
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
            set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
            if {$dx + $dy <= $reach} {
                return [lindex [$region getGroups] 0]
            }
        }
    }
    return NULL
}

set buffered 0
set fenced   0
set port_buffers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net  [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
    if {$name in $clock_ports} continue

    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }

    # A buffer that synthesis already put on the pin's net serves as the
    # port buffer
    set cell NULL
    if {[$bterm getIoType] eq "INPUT" && [only_buffer $net]} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set cell [$iterm getInst]
            }
        }
    }
    if {[$bterm getIoType] eq "OUTPUT" && $driver ne "NULL" &&
        [string match sg13g2_buf_* [[$driver getMaster] getName]] &&
        [llength [$net getITerms]] == 1} {
        set cell $driver
    }

    # Otherwise a new buffer between the pin and the old net. The pin's net
    # keeps the port's name, so that a flat netlist does not join it to the
    # inner net.
    if {$cell eq "NULL"} {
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
        incr buffered
    }
    set box [$bterm getBBox]
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax])}]
    set group [pin_group $block $x $y]
    if {$group ne "NULL" && [$cell getGroup] eq "NULL"} {
        $group addInst $cell
        incr fenced
    }
    lappend port_buffers [$cell getName]
}
utl::info FLW 983 [format "Placed %d port buffers beside their pins, %d of them new and %d inside a fence." \
    [llength $port_buffers] $buffered $fenced]
detailed_placement

# Setup repair would take out some port buffers (core_clk_sel and two scan
# inputs), and hold repair would move the receive buffers away from their
# pins. Their pin nets are held too, since the repair otherwise put a
# buffer 400 um away on the pin side of core_clk_sel's (run S6).
if {[llength $port_buffers] > 0} {
    set_dont_touch [get_cells $port_buffers]
    set pin_nets {}
    foreach name $port_buffers {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]] == 1} {
                lappend pin_nets [$net getName]
            }
        }
    }
    set_dont_touch [get_nets $pin_nets]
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
