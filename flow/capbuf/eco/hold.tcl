# ----------------------------------------------------------------------------
# hold.tcl  Hold and time-bus ECO on the routed top
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/load_routed.tcl
set block [ord::get_db_block]

# Sign-off of run T15 read hold at the fast corner 0.031, 0.026 and 0.019 ns
# short at three endpoints of bank 7, where the layout's own extraction
# showed more than 0.10 ns, and a fourth passed by 0.002 ns once those were
# mended. All four are captured behind the one inverter of drive 1 in the
# core tree (clkbuf_4_1_0_m_axis_aclk), whose input wire sign-off extracts
# with 2.4 times the resistance and so reads 0.10 ns slower. Each gets one
# delay cell ahead of its pin. Their setup slack at the slow corner is
# 6.7 ns or more.
set hold_pins {
    u_memory.g_bank[7].u_bank.u_macro/A_MEN
    u_memory.g_bank[7].pin_register[1]$_DFF_PP0_/SCD
    u_memory.g_bank[7].pin_register[10]$_DFF_PP0_/SCD
    u_memory.g_bank[7].pin_register[18]$_DFF_PP0_/SCD
}

# Each partition's scan inputs come straight from the top's pins, and the
# partition clocks its first chain stage late in its own tree. Sign-off of
# trial T18 read hold 0.0005 ns short from scan_in[1] to u_port0 in shift
# and capture at the fast corner. Every partition scan input gets a delay
# cell, since shift leaves them more than 40 ns of setup.
foreach pin [get_pins u_port*/scan_in*] {
    lappend hold_pins [get_full_name $pin]
}
if {[llength $hold_pins] != 20} {
    error "ECO expects 16 partition scan inputs, found [expr {[llength $hold_pins] - 4}]"
}

# ------------------------------------------------------------------ Edits
# Only the new cells may move when they are legalized
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

global_route -start_incremental
set touched {}
set index 0
foreach name $hold_pins {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        error "ECO pin $name is not in the layout"
    }
    lappend touched [get_full_name [get_nets -of_objects $pin]]
    set cell [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin \
        -buffer_name eco_hold_$index -net_name eco_hold_$index]
    set_dont_touch $cell
    # The new net's name carries a number that the command appends
    lappend touched [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
    incr index
}

# ------------------------------------------------------------------ Time bus
# The timing view does not show that a slow edge at a partition's time pin
# slows its input buffer. On trial T18 a sg13g2_buf_2 drove 453 fF of
# routed wire to u_port3's time_gray[15], the pin saw 1.37 ns of slew, the
# partition's input buffer took 1.28 ns and the flat path missed its 3.5 ns
# by 0.195 ns. Every buffer or inverter that drives a time pin is made at
# least of drive 8.
#
# Repair also strings weak inverters along the bus. On run S9 the chain to
# u_port3's time_gray[20] held two sg13g2_inv_1 at 0.37 and 0.62 ns of
# slew, the top's part of the path took 3.56 ns and the flat path missed
# by 0.583 ns. Every other buffer or inverter on a chain from a Gray
# register to a time pin is made at least of drive 4, except the hold
# buffers of repair, which keep the test modes' hold at the partitions.
proc stronger {inst drive} {
    set master [get_property $inst ref_name]
    if {![regexp {^sg13g2_(buf|inv)_([0-9]+)$} $master -> kind size]} {
        return 0
    }
    if {$size >= $drive} {
        return 0
    }
    replace_cell $inst sg13g2_${kind}_$drive
    [[ord::get_db_block] findInst [get_full_name $inst]] setPlacementStatus PLACED
    return 1
}

set resized {}
foreach pin [get_pins u_port*/time_gray*] {
    set drive 8
    set net [get_nets -of_objects $pin]
    while {1} {
        set driver [get_pins -of_objects $net -filter "direction == output"]
        set inst [get_cells -of_objects $driver]
        if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} [get_property $inst ref_name]]} {
            break
        }
        if {![string match hold* [get_full_name $inst]] && [stronger $inst $drive]} {
            lappend resized [get_full_name $inst]
        }
        set drive [expr {min($drive, 4)}]
        set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == input"]]
    }
}
set resized [lsort -unique $resized]
foreach name $resized {
    foreach inst_pin [get_pins -of_objects [get_cells $name]] {
        lappend touched [get_full_name [get_nets -of_objects $inst_pin]]
    }
}

detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------ Routing
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "ECO net $name is not in the layout"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -droute_end_iter 20 -verbose 0
utl::info FLW 941 "Routed ECO: [llength $hold_pins] delay cells, [llength $resized] time-bus cells resized,\
    [llength [lsort -unique $touched]] nets routed again."
write_db $::env(LOAD_OUTPUT)
