# ----------------------------------------------------------------------------
# check_floorplan.tcl  Placed layout against the floorplan and scan targets
# ----------------------------------------------------------------------------

set level $::env(CHECK_LEVEL)
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures 0

proc result {ok text} {
    if {$ok} {
        puts "PASS  $text"
    } else {
        puts "FAIL  $text"
        incr ::failures
    }
}
proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# Flow settings, as written in the level's config.mk
set settings {}
set file [open $::env(CHECK_SETTINGS)]
foreach line [split [read $file] "\n"] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $file

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# ============================================================================
# Routing layers
# ============================================================================

if {$level eq "capbuf_port"} {
    set top_layer Metal5
    set supply_layer TopMetal1
} else {
    set top_layer TopMetal1
    set supply_layer TopMetal2
}
result [expr {[dict get $settings MAX_ROUTING_LAYER] eq $top_layer}] \
    "signal routing ends at [dict get $settings MAX_ROUTING_LAYER], target $top_layer"

set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high_pins {}
set supply_pins {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {[$bterm getSigType] in {POWER GROUND}} {
                lappend supply_pins [$layer getName]
            } elseif {[$layer getRoutingLevel] > $top_level} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
result [expr {[llength $high_pins] == 0}] "no signal pin above $top_layer ([llength $high_pins] found)"
if {$level eq "capbuf_port"} {
    set supply_layers [lsort -unique $supply_pins]
    result [expr {$supply_layers eq $supply_layer}] "supply pins on $supply_layer (found: $supply_layers)"
}

# ============================================================================
# Utilization and keep-outs
# ============================================================================

set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$level eq "capbuf_port"} {
    set synth_area $::env(CHECK_SYNTH_AREA)
    set target [expr {$synth_area / $core_area}]
    result [expr {abs($target - 0.52) <= 0.01}] \
        [format "synthesized cells and SRAMs fill %.1f%% of the core, target 52%%" [expr {100 * $target}]]
}
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "INFO  placed cells and macros fill %.1f%% of the core" [expr {100 * $placed_area / $core_area}]]

set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
proc overlaps {box x0 y0 x1 y1} {
    return [expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}]
}
set intruders 0
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo_x}]
    set y0 [expr {[$box yMin] - $halo_y}]
    set x1 [expr {[$box xMax] + $halo_x}]
    set y1 [expr {[$box yMax] + $halo_y}]
    foreach row [$block getRows] {
        if {[overlaps [$row getBBox] $x0 $y0 $x1 $y1]} {
            incr intruders
        }
    }
    foreach cell $cells {
        if {[$cell isPlaced] && [overlaps [$cell getBBox] $x0 $y0 $x1 $y1]} {
            incr intruders
        }
    }
}
result [expr {$intruders == 0}] \
    "rows and cells keep [dict get $settings MACRO_ROWS_HALO_X] x [dict get $settings MACRO_ROWS_HALO_Y] um off every macro ($intruders inside)"

# ============================================================================
# Macros
# ============================================================================

proc macros_of {master_pattern} {
    set found {}
    foreach macro $::macros {
        if {[string match $master_pattern [[$macro getMaster] getName]]} {
            lappend found $macro
        }
    }
    return [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $found]
}

if {$level eq "capbuf_port"} {
    set srams [macros_of RM_IHPSG13_2P_512x32*]
    result [expr {[llength $srams] == 2}] "two port-buffer SRAMs ([llength $srams] found)"
    if {[llength $srams] == 2} {
        lassign $srams lower upper
        set lower_box [$lower getBBox]
        set upper_box [$upper getBBox]
        result [expr {[$lower getOrient] eq "R0" && [$upper getOrient] eq "MX"}] \
            "lower SRAM R0 with pins south, upper MX with pins north ([$lower getOrient], [$upper getOrient])"
        result [expr {[$lower_box xMin] == [$upper_box xMin]}] "SRAMs stacked on one x"
        set west [um [expr {[$lower_box xMin] - [$core xMin]}]]
        set east [um [expr {[$core xMax] - [$lower_box xMax]}]]
        result [expr {abs($west - $east) <= 0.48 && min($west, $east) >= 50.0}] \
            [format "side channels %.1f and %.1f um, centred and at least 50 um" $west $east]
        set gap [um [expr {[$upper_box yMin] - [$lower_box yMax]}]]
        result [expr {$gap >= 10.0}] [format "SRAM gap %.2f um, at least 10 um" $gap]
        set covered 0
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {[$box xMin] <= [$lower_box xMin] && [$box xMax] >= [$lower_box xMax] &&
                [$box yMin] <= [$lower_box yMax] && [$box yMax] >= [$upper_box yMin]} {
                set covered 1
            }
        }
        result $covered "placement blockage over the SRAM gap"
        result [expr {[$lower_box yMin] < [$core yMin] + [$core dy] / 4}] "SRAMs at the south end"
    }
} else {
    set ports [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
        [macros_of capbuf_port]]
    result [expr {[llength $ports] == 4}] "four partitions ([llength $ports] found)"
    set names [lmap port $ports {$port getName}]
    result [expr {$names eq {u_port0 u_port1 u_port2 u_port3}}] "partitions west to east in port order ($names)"
    set previous ""
    foreach port $ports {
        set box [$port getBBox]
        set strip [expr {[dict exists $settings RECEIVE_STRIP] ? [dict get $settings RECEIVE_STRIP] : 0.0}]
        result [expr {[$port getOrient] eq "R0" && [$box yMin] - [$core yMin] <= ($strip + 10.0) * $dbu}] \
            [format "%s R0 at the south edge, above a receive strip of %.2f um" [$port getName] $strip]
        if {$previous ne ""} {
            set channel [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
            result [expr {$channel >= 0 && $channel <= 40.0}] \
                [format "channel %s to %s %.1f um, at most 40 um" [$previous getName] [$port getName] $channel]
        }
        set previous $port
    }
    set banks [macros_of RM_IHPSG13_1P_512x64*]
    result [expr {[llength $banks] == 8}] "eight capture banks ([llength $banks] found)"
    if {[llength $banks] == 8} {
        set row_one [lrange $banks 0 3]
        set row_two [lrange $banks 4 7]
        set low  [lsort -unique [lmap bank $row_one {[$bank getBBox] yMin}]]
        set high [lsort -unique [lmap bank $row_two {[$bank getBBox] yMin}]]
        result [expr {[llength $low] == 1 && [llength $high] == 1}] "banks in two rows"
        result [expr {[lsort -unique [lmap bank $row_one {$bank getOrient}]] eq "MX" &&
                      [lsort -unique [lmap bank $row_two {$bank getOrient}]] eq "R0"}] \
            "bank row 1 MX with pins up, row 2 R0 with pins down"
        set band_bottom [lindex [lsort -integer [lmap port $ports {[$port getBBox] yMax}]] end]
        result [expr {[lindex $low 0] > $band_bottom}] "bank rows above the partitions and the logic band"
    }
}

# ============================================================================
# Pins
# ============================================================================

proc side_of {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set die $::die
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    return inside
}

if {$level eq "capbuf_port"} {
    set sides {gmii_* south * north}
} else {
    set sides {gmii* south m_axis_* east apb_* east irq east * west}
}
set misplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} break
    }
    if {[llength [$bterm getBPins]] == 0 || [side_of $bterm] ne $side} {
        lappend misplaced $name
    }
}
result [expr {[llength $misplaced] == 0}] \
    "every pin on its edge ([llength $misplaced] misplaced[expr {[llength $misplaced] ? ", such as [lindex $misplaced 0]" : ""}])"

# ============================================================================
# Scan chains
# ============================================================================

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
proc clock_root {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return unclocked }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return undriven }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_s?lgcp_} $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return [$inst getName]
        }
    }
}

set scan_flops 0
foreach cell $cells {
    if {[string match sg13g2_sdf* [[$cell getMaster] getName]]} {
        incr scan_flops
    }
}
# Placement and repair put buffers and inverter pairs into the chain, so
# these are searched, and the next flop must see the data uninverted
proc scan_successor {net chain} {
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue] > 0 && [llength $seen] < 256} {
        set queue [lassign $queue item]
        lassign $item net inverted
        lappend seen $net
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_out\[$chain\]" && !$inverted} {
                return end
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD" && !$inverted} {
                return $inst
            }
            if {[regexp {^sg13g2_dl[hl]} $master] && [[$iterm getMTerm] getName] eq "D" && !$inverted} {
                return $inst
            }
            if {![$iterm isInputSignal]} continue
            if {[regexp {^sg13g2_buf_} $master]} {
                set output [[$inst findITerm X] getNet]
                set flip 0
            } elseif {[regexp {^sg13g2_inv_} $master]} {
                set output [[$inst findITerm Y] getNet]
                set flip 1
            } else {
                continue
            }
            if {$output ne "NULL" && $output ni $seen} {
                lappend queue [list $output [expr {$inverted ^ $flip}]]
            }
        }
    }
    return NULL
}

set chains [expr {$level eq "capbuf_port" ? {0 1 2 3} : {16 17 18 19}}]
set on_chains 0
set lockups {}
foreach chain $chains {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        result 0 "scan chain $chain has its input"
        continue
    }
    set net [$bterm getNet]
    set roots {}
    set root ""
    set crossings 0
    set crossing_at ""
    set after_lockup 0
    set length 0
    set last NULL
    set ended 0
    while {$length <= $scan_flops && $net ne "NULL"} {
        set next [scan_successor $net $chain]
        if {$next eq "end"} {
            set ended 1
            break
        }
        if {$next eq "NULL"} break
        if {[regexp {^sg13g2_dl[hl]} [[$next getMaster] getName]]} {
            lappend lockups $next
            set after_lockup 1
            set net [[$next findITerm Q] getNet]
            continue
        }
        incr length
        set last $next
        set next_root [clock_root [$next findITerm CLK]]
        if {$root ne "" && $next_root ne $root && !$after_lockup} {
            incr crossings
            set crossing_at " at [$next getName]"
        }
        set root $next_root
        set after_lockup 0
        lappend roots $root
        set net [[$next findITerm Q] getNet]
    }
    set roots [lsort -unique $roots]
    incr on_chains $length
    result [expr {$ended && $length > 0}] "scan chain $chain runs from scan_in to scan_out ($length flops)"
    result [expr {$crossings == 0}] \
        "scan chain $chain changes clock tree only through lockup latches ($roots)$crossing_at"
    if {$last ne "NULL"} {
        result [expr {![string match *meta* [$last getName]]}] \
            "scan chain $chain does not end on a synchronizer's first stage ([$last getName])"
    }
}
result [expr {$on_chains == $scan_flops}] "every scan flop on a chain ($on_chains of $scan_flops)"

# Latches other than the lockups in the chains would be registers off scan
set plain {}
foreach cell $cells {
    if {[regexp {^sg13g2_(df|dlh|dll)} [[$cell getMaster] getName]] && $cell ni $lockups} {
        lappend plain $cell
    }
}
result [expr {[llength $plain] == 0}] \
    "every register is a scan flop ([llength $plain] plain, [llength $lockups] lockup latches)"

# scan_en reaches the scan enable pins through a buffer tree
set scan_net [[$block findBTerm scan_en] getNet]
set direct [llength [$scan_net getITerms]]
result [expr {$direct <= 8}] "scan_en drives a buffer tree ($direct pins on the port's own net)"

# ============================================================================
# Verdict
# ============================================================================

if {$failures > 0} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
