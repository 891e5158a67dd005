# ----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by location, one per tree
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Follows a clock pin back through buffers, inverters and clock gates to the
# root of its tree: the first other cell (a clock mux) or a port.
proc clock_root {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return "unclocked"
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return "undriven"
        }
        set inst   [$driver getInst]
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

# ------------------------------------------------------------------ Trees
set flops {}
set root_of {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend flops $inst
        dict set root_of $inst [clock_root [$inst findITerm CLK]]
    }
}
foreach root [lsort -unique [dict values $root_of]] {
    set count [llength [lsearch -all [dict values $root_of] $root]]
    utl::info FLW 931 "Clock tree $root holds $count scan flops."
}

# ------------------------------------------------------------------ Chains
# SCAN_CHAINS lists {chain root-pattern}; chains that share a pattern share
# its flops.
set groups {}
foreach entry $::env(SCAN_CHAINS) {
    lassign $entry chain pattern
    dict lappend groups $pattern $chain
}
set members {}
foreach inst $flops {
    set root [dict get $root_of $inst]
    set found {}
    dict for {pattern chains} $groups {
        if {[string match $pattern $root]} {
            lappend found $pattern
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 932 "Flop [$inst getName] on tree $root matches [llength $found] chain patterns."
    }
    dict lappend members [lindex $found 0] $inst
}

# Serpentine order over bands of ten rows keeps each chain local
set band [expr {round(37.8 * $dbu)}]
proc serpentine_key {inst band} {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    if {$row % 2} {
        set x [expr {-$x}]
    }
    return [list $row $x]
}
proc compare_keys {a b} {
    lassign $a row_a x_a
    lassign $b row_b x_b
    if {$row_a != $row_b} {
        return [expr {$row_a - $row_b}]
    }
    return [expr {$x_a < $x_b ? -1 : ($x_a > $x_b)}]
}

# A chain never ends on a synchronizer's first stage, recognized by its name
# in the synchronizer wrappers.
proc first_stage {inst} {
    return [string match *meta* [$inst getName]]
}

set chain_flops {}
dict for {pattern chains} $groups {
    if {![dict exists $members $pattern]} {
        utl::error FLW 933 "No scan flop on a tree matching $pattern."
    }
    set keyed [lmap inst [dict get $members $pattern] {list [serpentine_key $inst $band] $inst}]
    set ordered [lmap pair [lsort -command compare_keys -index 0 $keyed] {lindex $pair 1}]
    set total [llength $ordered]
    set parts [llength $chains]
    for {set i 0} {$i < $parts} {incr i} {
        set first [expr {$i * $total / $parts}]
        set last  [expr {($i + 1) * $total / $parts - 1}]
        set chain [lrange $ordered $first $last]
        if {[first_stage [lindex $chain end]]} {
            for {set j [expr {[llength $chain] - 1}]} {$j >= 0} {incr j -1} {
                if {![first_stage [lindex $chain $j]]} break
            }
            set tail  [lindex $chain $j]
            set chain [linsert [lreplace $chain $j $j] end $tail]
        }
        dict set chain_flops [lindex $chains $i] $chain
    }
}

# ------------------------------------------------------------------ Stitch
proc output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

dict for {chain flops_in_chain} $chain_flops {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        utl::error FLW 934 "Ports of scan chain $chain are missing."
    }

    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$chain"]
        $scan_in connect $previous
    }
    foreach inst $flops_in_chain {
        set scd [$inst findITerm SCD]
        $scd disconnect
        $scd connect $previous
        set previous [output_net [$inst findITerm Q]]
    }

    # The RTL ties the scan outputs low. A tie that drives nothing else goes.
    set old [$scan_out getNet]
    $scan_out disconnect
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set ties [lmap iterm [$old getITerms] {$iterm getInst}]
        set only_ties [expr {[llength $ties] > 0}]
        foreach tie $ties {
            if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
                set only_ties 0
            }
        }
        if {$only_ties || [llength $ties] == 0} {
            foreach tie $ties {
                odb::dbInst_destroy $tie
            }
            odb::dbNet_destroy $old
        }
    }
    $scan_out connect $previous
    utl::info FLW 935 "Scan chain $chain: [llength $flops_in_chain] flops on tree\
        [dict get $root_of [lindex $flops_in_chain 0]], ends at [[lindex $flops_in_chain end] getName]."
}
