# ----------------------------------------------------------------------------
# pins.tcl  Pin sides of the port partition
# ----------------------------------------------------------------------------

# The floorplan sources this first, and pin placement again once the
# buffers and the logic have a global placement, which the self-test pins
# follow. Each pass replaces the constraints of the one before.
clear_io_pin_constraints

set mac_pins {}
set register_pins {}
set stream_pins {}
set test_pins {}
set enable_pins {}
set other_pins {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    switch -glob $name {
        gmii_*                         { lappend mac_pins $name }
        cfg_*                          { lappend register_pins $name }
        head_* - rec_* - live - time_* { lappend stream_pins $name }
        mbist_*                        { lappend test_pins $name }
        enabled                        { lappend enable_pins $name }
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

# ------------------------------------------------------------------ Self-test
# The self-test pins leave the north edge straight above the command
# register, which the floorplan holds beside the buffers at the south end,
# and the enable flag above its own register. Each group gets two pin slots
# of 0.96 um a pin, centred on the mean x of its registers and kept over the
# buffers.
set block [ord::get_db_block]

proc centre_x {insts} {
    set sum 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    }
    return [expr {[ord::dbu_to_microns 1] * $sum / [llength $insts]}]
}

proc pin_region {centre count low high} {
    set half [expr {max(10.0, 0.96 * $count)}]
    set from [expr {max($low, $centre - $half)}]
    set to   [expr {min($high, $centre + $half)}]
    if {$to - $from < 2.0 * $half} {
        if {$from == $low} {
            set to [expr {min($high, $from + 2.0 * $half)}]
        } else {
            set from [expr {max($low, $to - 2.0 * $half)}]
        }
    }
    return [format "top:%.2f-%.2f" $from $to]
}

set buffers {}
set registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend buffers $inst
    } elseif {[$inst getGroup] ne "NULL" && [[$inst getGroup] getName] eq "mbist"} {
        lappend registers $inst
    }
}
set enable_registers {}
foreach name $enable_pins {
    set net [[$block findBTerm $name] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend enable_registers [$iterm getInst]
        }
    }
}
if {[llength $buffers] != 2} {
    utl::error FLW 904 "Self-test pins: found [llength $buffers] buffers, expected 2."
}

# At the floorplan nothing is placed yet, so the pins wait on the north edge
if {![[lindex $buffers 0] isPlaced]} {
    set_io_pin_constraint -pin_names [concat $test_pins $enable_pins] -region top:*
    utl::info FLW 905 "Self-test pins wait on the north edge until the logic is placed."
    return
}

foreach inst [concat $registers $enable_registers] {
    if {![$inst isPlaced]} {
        utl::error FLW 909 "Self-test pins: [$inst getName] is not placed."
    }
}
if {[llength $registers] == 0 || [llength $enable_registers] != [llength $enable_pins]} {
    utl::error FLW 910 "Self-test pins: found [llength $registers] cells of the command register and\
        [llength $enable_registers] drivers of [llength $enable_pins] enable pins."
}
set low  [ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap inst $buffers {[$inst getBBox] xMin}]]]
set high [ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap inst $buffers {[$inst getBBox] xMax}]]]
set test_region   [pin_region [centre_x $registers] [llength $test_pins] $low $high]
set enable_region [pin_region [centre_x $enable_registers] [llength $enable_pins] 0.0 $width]
set_io_pin_constraint -pin_names $test_pins   -region $test_region
set_io_pin_constraint -pin_names $enable_pins -region $enable_region
utl::info FLW 906 [format "Self-test pins at %s over a command register of %d cells, enable flag at %s." \
    $test_region [llength $registers] $enable_region]
