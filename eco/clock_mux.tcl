# ----------------------------------------------------------------------------
# clock_mux.tcl  Token clock mux copied into the routed top
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/load_routed.tcl
source $::env(ECO_CELLS)
set db     [ord::get_db]
set block  [ord::get_db_block]
set prefix u_clock_mux.

# ============================================================================
# Helpers
# ============================================================================

proc register_name {name} {
    regsub {\$.*$} $name {} name
    return $name
}

proc pin_direction {master pin} {
    set mterm [[[ord::get_db] findMaster $master] findMTerm $pin]
    if {$mterm eq "NULL"} {
        error "cell $master has no pin $pin"
    }
    return [$mterm getIoType]
}

proc is_register {master} {
    return [expr {[[[ord::get_db] findMaster $master] findMTerm CLK] ne "NULL"}]
}

# Inputs and outputs of a net that count, antenna diodes aside
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Scan flops counted from a scan output back to its scan input through
# buffers, inverters and lockup latches
proc chain_length {index} {
    set block [ord::get_db_block]
    set start [[$block findBTerm "scan_in\[$index\]"] getNet]
    set net   [[$block findBTerm "scan_out\[$index\]"] getNet]
    set flops 0
    while {$net ne $start} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            error "scan chain $index breaks at net [$net getName]"
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $master]} {
            incr flops
            set net [[$inst findITerm SCD] getNet]
        } elseif {[string match sg13g2_dl* $master] && ![string match sg13g2_dlygate* $master]} {
            set net [[$inst findITerm D] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "scan chain $index passes $master [$inst getName]"
        }
    }
    return $flops
}

# ============================================================================
# Kept and new cells
# ============================================================================

# The core root keeps its cells and wires: test muxes, gates, join, the
# reset synchronizers and the enable flops. Everything else of the patched
# mux is new, and the old enable logic goes.
set kept_patterns {*_test_mux.u_cell u_fast_gate u_slow_gate u_join u_*_reset_sync.* fast_enable slow_enable}

# Registers are found by name without the suffix that synthesis appends
set layout_cells [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $prefix* $name]} continue
    set local [string range $name [string length $prefix] end]
    if {[string first {$} $local] >= 0} {
        if {![is_register [[$inst getMaster] getName]]} continue
        set local [register_name $local]
    }
    dict set layout_cells $local $inst
}

set new_registers {}
set kept  [dict create]
set added {}
foreach cell $netlist_cells {
    lassign $cell name master pins
    set local [register_name $name]
    set keep 0
    foreach pattern $kept_patterns {
        if {[string match $pattern $local]} {
            set keep 1
        }
    }
    if {$keep} {
        if {![dict exists $layout_cells $local]} {
            error "kept cell $local of the new mux is not in the layout"
        }
        dict set kept $name [dict get $layout_cells $local]
    } else {
        lappend added $cell
        if {[is_register $master]} {
            lappend new_registers $local
        }
    }
}

# Old registers of the mux that the new one does not have
set removed {}
dict for {local inst} $layout_cells {
    if {[is_register [[$inst getMaster] getName]] && [lsearch -exact $new_registers $local] < 0} {
        set keep 0
        foreach pattern $kept_patterns {
            if {[string match $pattern $local]} {
                set keep 1
            }
        }
        if {!$keep} {
            lappend removed $inst
        }
    }
}
if {[llength $removed] == 0} {
    error "no register of the old mux found"
}
utl::info FLW 951 "Mux ECO: [dict size $kept] cells kept, [llength $added] new, [llength $removed] old registers to remove."

# Cells in the input cones of the old registers, up to registers and ports
set cone [dict create]
set queue {}
foreach inst $removed {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend queue [$iterm getNet]
        }
    }
}
while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[dict exists $cone [$inst getName]] || [is_register [[$inst getMaster] getName]] ||
        [[$inst getMaster] isBlock]} continue
    dict set cone [$inst getName] 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend queue [$iterm getNet]
        }
    }
}

# ============================================================================
# Nets
# ============================================================================

set driver_of [dict create]
set pins_of   [dict create]
foreach port $netlist_ports {
    lassign $port name direction
    if {$direction eq "input"} {
        dict set driver_of $name [list port $name]
    }
}
foreach cell $netlist_cells {
    lassign $cell name master pins
    foreach {pin net} $pins {
        if {[pin_direction $master $pin] eq "OUTPUT"} {
            dict set driver_of $net [list $name $pin]
        } else {
            dict lappend pins_of $net [list $name $pin]
        }
    }
}

# An input of the mux that no kept cell reads is taken where the old logic
# read it: the net of the same polarity on the port's buffer chain that
# feeds a gate of the old cones
proc port_net {port cone} {
    set block [ord::get_db_block]
    set queue [list [[$block findBTerm $port] getNet] 0]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net inverted]
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {!$inverted && [dict exists $cone [$inst getName]] && ![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                return $net
            }
            if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                lappend queue [[$inst findITerm X] getNet] $inverted
            } elseif {[string match sg13g2_inv_* $master]} {
                lappend queue [[$inst findITerm Y] getNet] [expr {!$inverted}]
            }
        }
    }
    error "no net of port $port feeds the old mux logic"
}

proc kept_net {kept pins} {
    foreach item $pins {
        lassign $item name pin
        if {[dict exists $kept $name]} {
            return [[[dict get $kept $name] findITerm $pin] getNet]
        }
    }
    return NULL
}

set layout_net [dict create]
set new_nets {}
dict for {net driver} $driver_of {
    lassign $driver name pin
    set pins [expr {[dict exists $pins_of $net] ? [dict get $pins_of $net] : {}}]
    if {$name eq "port"} {
        set found [kept_net $kept $pins]
        if {$found eq "NULL"} {
            set found [port_net $pin $cone]
        }
    } elseif {[dict exists $kept $name]} {
        set found [[[dict get $kept $name] findITerm $pin] getNet]
    } else {
        # A tie that a kept cell already has is not built twice
        set found NULL
        foreach cell $added {
            if {[lindex $cell 0] eq $name && [string match sg13g2_tie* [lindex $cell 1]]} {
                set found [kept_net $kept $pins]
            }
        }
        if {$found eq "NULL"} {
            set found [odb::dbNet_create $block $prefix$net]
            if {$found eq "NULL"} {
                error "net $prefix$net exists already"
            }
            lappend new_nets $found
        }
    }
    dict set layout_net $net $found
}

# ============================================================================
# Edits
# ============================================================================

# Start the incremental global route before any cell or pin changes
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked [$inst getName]
    }
}
set before [chain_length 19]
global_route -start_incremental
set touched {}

# ------------------------------------------------------------------ New cells
set twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set created {}
foreach cell $added {
    lassign $cell name master pins
    set skip 0
    if {[string match sg13g2_tie* $master]} {
        set output [lindex $pins 1]
        if {[lsearch -exact $new_nets [dict get $layout_net $output]] < 0} {
            set skip 1
        }
    }
    if {$skip} continue
    if {[dict exists $twins $master]} {
        set master [dict get $twins $master]
        set inst_name $prefix$name
    } else {
        set inst_name ${prefix}eco_[string trim $name _]
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $inst_name]
    if {$inst eq "NULL"} {
        error "cell $inst_name exists already"
    }
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect [dict get $layout_net $net]
        lappend touched [[dict get $layout_net $net] getName]
    }
    dict set created $name $inst
}

# ------------------------------------------------------------------ Kept data pins
# Only the D pins of kept registers take new drivers. Clock and reset pins
# keep the tree and the synchronizers that they have.
dict for {name inst} $kept {
    foreach cell $netlist_cells {
        if {[lindex $cell 0] ne $name} continue
        foreach {pin net} [lindex $cell 2] {
            set target [dict get $layout_net $net]
            if {$pin ne "D" || [lsearch -exact $new_nets $target] < 0} continue
            set iterm [$inst findITerm D]
            lappend touched [[$iterm getNet] getName] [$target getName]
            $iterm disconnect
            $iterm connect $target
        }
    }
}

# ------------------------------------------------------------------ Old registers
# Each side's new flops take the old first stage's place in its scan chain
set slots [dict create]
foreach inst $removed {
    set local  [register_name [string range [$inst getName] [string length $prefix] end]]
    set side   [expr {[string match *fast* $local] ? "fast" : [string match *slow* $local] ? "slow" : ""}]
    if {$side eq "" || [dict exists $slots $side]} {
        error "old register $local has no side of its own"
    }
    set next {}
    foreach iterm [net_loads [[$inst findITerm Q] getNet]] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend next $iterm
        }
    }
    if {[llength $next] != 1} {
        error "old register $local feeds [llength $next] scan inputs"
    }
    dict set slots $side [list [[$inst findITerm SCD] getNet] [[$inst findITerm SCE] getNet] $next [$inst getLocation]]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend touched [[$iterm getNet] getName]
        }
    }
    odb::dbInst_destroy $inst
}

# ------------------------------------------------------------------ Scan chain
foreach side {fast slow} {
    lassign [dict get $slots $side] previous enable next location
    set flops {}
    foreach local [lsort $new_registers] {
        if {[string match *${side}* $local]} {
            lappend flops $local
        }
    }
    foreach local $flops {
        set inst [dict get $created [lindex [lsearch -inline -glob [dict keys $created] $local\$*] 0]]
        [$inst findITerm SCD] connect $previous
        [$inst findITerm SCE] connect $enable
        lappend touched [$previous getName] [$enable getName]
        set previous [[$inst findITerm Q] getNet]
    }
    set iterm [lindex $next 0]
    $iterm disconnect
    $iterm connect $previous
    lappend touched [$previous getName]
    utl::info FLW 952 "Mux ECO: $side side, [llength $flops] flops stitched in place of the old first stage."
}

# ------------------------------------------------------------------ Dead logic
# Cells of the old logic whose outputs now drive nothing go, with their
# antenna diodes, until none is left
set swept 0
set queue [lsort -unique $touched]
while {[llength $queue] > 0} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[llength [net_loads $net]] > 0 || [llength [$net getBTerms]] > 0} continue
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {[is_register [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} continue
    }
    foreach iterm [$net getITerms] {
        if {$iterm ne $driver} {
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    if {$driver ne "NULL"} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                lappend queue [[$iterm getNet] getName]
                lappend touched [[$iterm getNet] getName]
            }
        }
        odb::dbInst_destroy $inst
        incr swept
    }
    odb::dbNet_destroy $net
}
utl::info FLW 953 "Mux ECO: $swept cells of the old logic removed."

# ============================================================================
# Placement
# ============================================================================

# The mux has a fence of its own, and the new cells join its group. They
# are placed into free pieces of the fence rows by the procedure below,
# because the legalizer could not fit the flops between the locked cells.
set group [[lindex [dict values $kept] 0] getGroup]
if {$group eq "NULL" || [$group getRegion] eq "NULL"} {
    error "the mux cells have no fence"
}
set fence [lindex [[$group getRegion] getBoundaries] 0]
set x_low  [$fence xMin]
set x_high [$fence xMax]
set y_low  [$fence yMin]
set y_high [$fence yMax]
dict for {name inst} $created {
    $group addInst $inst
}
set anchors [dict create fast [lindex [dict get $slots fast] 3] slow [lindex [dict get $slots slow] 3]]

# Fill inside the fence makes room, and is put back afterwards
set fill_masters {}
set fill_removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    set bounds [$inst getBBox]
    if {[$bounds xMin] >= $x_low && [$bounds xMax] <= $x_high && [$bounds yMin] >= $y_low && [$bounds yMax] <= $y_high} {
        lappend fill_masters [[$inst getMaster] getName]
        odb::dbInst_destroy $inst
        incr fill_removed
    }
}

# Each cell takes the free piece of a fence row nearest to its anchor,
# largest cells first
proc place_in_fence {cells fence anchors} {
    set block [ord::get_db_block]
    lassign $fence x_low y_low x_high y_high
    set pieces {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $y_low || [$box yMax] > $y_high || [$box xMax] <= $x_low || [$box xMin] >= $x_high} continue
        set site  [$row getSpacing]
        set left  [expr {max([$box xMin], $x_low + ($site - ($x_low - [$box xMin]) % $site) % $site)}]
        set right [expr {min([$box xMax], $x_high)}]
        set used {}
        foreach inst [$block getInsts] {
            set bounds [$inst getBBox]
            if {[$bounds yMax] <= [$box yMin] || [$bounds yMin] >= [$box yMax]} continue
            if {[$bounds xMax] <= $left || [$bounds xMin] >= $right} continue
            if {[$inst getPlacementStatus] eq "NONE"} continue
            lappend used [list [$bounds xMin] [$bounds xMax]]
        }
        foreach blockage [$block getBlockages] {
            set bounds [$blockage getBBox]
            if {[$blockage isSoft] || [$bounds yMax] <= [$box yMin] || [$bounds yMin] >= [$box yMax]} continue
            lappend used [list [$bounds xMin] [$bounds xMax]]
        }
        set position $left
        foreach span [lsort -integer -index 0 $used] {
            lassign $span start stop
            if {$start > $position} {
                lappend pieces [list [$box yMin] $position $start [$row getOrient] $site]
            }
            set position [expr {max($position, $stop)}]
        }
        if {$right > $position} {
            lappend pieces [list [$box yMin] $position $right [$row getOrient] $site]
        }
    }

    set order {}
    foreach inst $cells {
        lappend order [list $inst [$inst getName] [[$inst getMaster] getWidth]]
    }
    foreach item [lsort -integer -decreasing -index 2 [lsort -index 1 $order]] {
        lassign $item inst name width
        lassign [cell_anchor $anchors $name] anchor_x anchor_y
        set best {}
        set best_cost {}
        set index 0
        foreach piece $pieces {
            lassign $piece y start stop orient site
            if {$stop - $start >= $width} {
                set x [expr {min(max($anchor_x, $start), $stop - $width)}]
                set x [expr {$start + (($x - $start) / $site) * $site}]
                set cost [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
                if {$best_cost eq "" || $cost < $best_cost} {
                    set best [list $index $x]
                    set best_cost $cost
                }
            }
            incr index
        }
        if {$best eq ""} {
            error "no free row piece in the fence for $name"
        }
        lassign $best index x
        lassign [lindex $pieces $index] y start stop orient site
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set rest {}
        if {$x > $start} {
            lappend rest [list $y $start $x $orient $site]
        }
        if {$stop > $x + $width} {
            lappend rest [list $y [expr {$x + $width}] $stop $orient $site]
        }
        set pieces [lreplace $pieces $index $index {*}$rest]
    }
}

# A cell of one side sits by that side's old first stage, others between
proc cell_anchor {anchors name} {
    set local [register_name $name]
    foreach side {fast slow} {
        if {[string match *${side}* $local]} {
            return [dict get $anchors $side]
        }
    }
    return [list [expr {([lindex [dict get $anchors fast] 0] + [lindex [dict get $anchors slow] 0]) / 2}] \
                 [expr {([lindex [dict get $anchors fast] 1] + [lindex [dict get $anchors slow] 1]) / 2}]]
}

proc reroute {names} {
    set block [ord::get_db_block]
    set rerouted {}
    foreach name [lsort -unique $names] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        lappend rerouted $name
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    return $rerouted
}

set fence_box [list $x_low $y_low $x_high $y_high]
place_in_fence [dict values $created] $fence_box $anchors
set rerouted [reroute $touched]
global_route -end_incremental

# ============================================================================
# Hold
# ============================================================================

# In the test modes both references carry scan_clk, so each token crossing
# becomes a hold path of one clock, and sign-off of the first ECO run read
# it 0.043 ns short. Every data pin of the new flops and the enables that
# reads less than the margin on the global routes gets a delay cell. The
# margin covers the clock wires that sign-off extracts with more resistance.
set hold_margin 0.150
estimate_parasitics -global_routing
set endpoints {}
dict for {name inst} $created {
    if {[is_register [[$inst getMaster] getName]]} {
        lappend endpoints [$inst getName]/D [$inst getName]/SCD
    }
}
foreach side {fast slow} {
    set enable [dict get $layout_cells ${side}_enable]
    lappend endpoints [$enable getName]/D [$enable getName]/SCD
}

set short {}
foreach name $endpoints {
    set slack [get_property [get_pins $name] slack_min]
    if {$slack < $hold_margin} {
        lappend short $name
        utl::info FLW 956 [format "Mux ECO: hold %.3f ns at %s" $slack $name]
    }
}
if {[llength $short] > 0} {
    global_route -start_incremental
    set index 0
    set delay_cells {}
    set hold_touched {}
    foreach name $short {
        set pin [get_pins $name]
        lappend hold_touched [get_full_name [get_nets -of_objects $pin]]
        set cell [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin \
            -buffer_name ${prefix}eco_hold_$index -net_name ${prefix}eco_hold_$index]
        set inst [$block findInst [get_full_name $cell]]
        $group addInst $inst
        lappend delay_cells $inst
        lappend hold_touched [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
        incr index
    }
    place_in_fence $delay_cells $fence_box $anchors
    lappend rerouted {*}[reroute $hold_touched]
    global_route -end_incremental
    estimate_parasitics -global_routing
}
set worst_hold  1e9
set worst_setup 1e9
foreach name $endpoints {
    set worst_hold  [expr {min($worst_hold, [get_property [get_pins $name] slack_min])}]
    set worst_setup [expr {min($worst_setup, [get_property [get_pins $name] slack_max])}]
}
utl::info FLW 957 [format "Mux ECO: %d delay cells, worst slack at the new endpoints %.3f ns setup, %.3f ns hold." \
    [llength $short] $worst_setup $worst_hold]

# ============================================================================
# Fill and routing
# ============================================================================

filler_placement [lsort -unique $fill_masters]
foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement
detailed_route -droute_end_iter 20 -verbose 0

# ============================================================================
# Results
# ============================================================================

set after [chain_length 19]
utl::info FLW 954 "Mux ECO: [expr {[dict size $created] + [llength $short]}] cells added, $swept removed with [llength $removed] old registers, $fill_removed fill cells replaced, [llength $rerouted] nets routed again."
utl::info FLW 955 "Scan chain 19: $after flops on the reference roots of the clock mux, $before before the ECO."
write_db $::env(ECO_OUTPUT)
