# ----------------------------------------------------------------------------
# scan_stitch.tcl  Top scan chains by location, with lockup latches
# ----------------------------------------------------------------------------

# The flow sources this file inside a procedure, so what the procedures
# below share is kept in the global namespace.
set ::scan_block [ord::get_db_block]
set block $::scan_block
set dbu   [$block getDbUnitsPerMicron]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The root of a clock pin's tree and whether an odd number of inverters lies
# on the way: back through buffers, inverters and clock gates to the first
# other cell (a test mux) or a port.
proc clock_domain {iterm} {
    set inverted 0
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return [list unclocked 0]
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inverted]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return [list undriven 0]
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_s?lgcp_} $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^sg13g2_inv_} $master]} {
            set inverted [expr {!$inverted}]
            set iterm [$inst findITerm A]
        } elseif {[regexp {^sg13g2_buf_} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return [list [$inst getName] $inverted]
        }
    }
}

# A synchronizer's first stage, known by its name in the wrappers
proc first_stage {inst} {
    return [string match *meta* [$inst getName]]
}

# ------------------------------------------------------------------ Domains
set core_root $::env(SCAN_CORE_ROOT)
set core_flops {}
set other_flops {}
set ::scan_domain_of {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set domain [clock_domain [$inst findITerm CLK]]
    if {[lindex $domain 0] in {unclocked undriven}} {
        utl::error FLW 991 "Scan flop [$inst getName] has no clock tree."
    }
    dict set ::scan_domain_of $inst $domain
    if {[lindex $domain 0] eq $core_root} {
        lappend core_flops $inst
    } else {
        lappend other_flops $inst
    }
}
set domain_of $::scan_domain_of
foreach domain [lsort -unique [dict values $domain_of]] {
    set count [llength [lsearch -all -exact [dict values $domain_of] $domain]]
    utl::info FLW 992 "Tree [lindex $domain 0][expr {[lindex $domain 1] ? " inverted" : ""}]\
        holds $count scan flops."
}

# ------------------------------------------------------------------ Order
# Serpentine over bands of ten rows keeps each chain local. Flops on an
# inverted clock shift on the falling edge, so they go ahead of the rising
# ones: a falling flop then feeds a rising one half a cycle later, and no
# rising flop feeds a falling one. The falling flops end on the tree where
# the rising ones start, so that step stays within one tree, and every other
# change of tree goes through a lockup latch.
proc tree_ranks {flops} {
    set falling [lsort -unique [lmap inst $flops {
        lassign [dict get $::scan_domain_of $inst] root inverted
        if {!$inverted} continue
        set root
    }]]
    set rising [lsort -unique [lmap inst $flops {
        lassign [dict get $::scan_domain_of $inst] root inverted
        if {$inverted} continue
        set root
    }]]
    if {[lindex $rising 0] in $falling} {
        set first [lindex $rising 0]
        set falling [concat [lsearch -all -inline -not -exact $falling $first] [list $first]]
    }
    set ranks {}
    foreach root $falling {
        dict set ranks [list $root 1] [dict size $ranks]
    }
    foreach root $rising {
        dict set ranks [list $root 0] [dict size $ranks]
    }
    return $ranks
}

set ::scan_band [expr {round(37.8 * $dbu)}]
proc order_key {inst ranks} {
    lassign [$inst getLocation] x y
    set row [expr {$y / $::scan_band}]
    if {$row % 2} {
        set x [expr {-$x}]
    }
    return [list [dict get $ranks [dict get $::scan_domain_of $inst]] $row $x]
}
proc compare_keys {a b} {
    foreach ka $a kb $b {
        if {$ka != $kb} {
            return [expr {$ka < $kb ? -1 : 1}]
        }
    }
    return 0
}
proc ordered {flops} {
    set ranks [tree_ranks $flops]
    set keyed [lmap inst $flops {list [order_key $inst $ranks] $inst}]
    return [lmap pair [lsort -command compare_keys -index 0 $keyed] {lindex $pair 1}]
}

set chains {}
set core_ordered [ordered $core_flops]
set parts [llength $::env(SCAN_CORE_CHAINS)]
set total [llength $core_ordered]
for {set i 0} {$i < $parts} {incr i} {
    dict set chains [lindex $::env(SCAN_CORE_CHAINS) $i] \
        [lrange $core_ordered [expr {$i * $total / $parts}] [expr {($i + 1) * $total / $parts - 1}]]
}
dict set chains $::env(SCAN_OTHER_CHAIN) [ordered $other_flops]

# No tree's run of a chain ends on a synchronizer's first stage, since the
# lockup latch or the scan output after it would then read that stage: the
# last other flop of the run moves to its end.
proc end_runs_clean {chain flops} {
    set result {}
    set run {}
    foreach inst [concat $flops [list NULL]] {
        if {$run ne {} && ($inst eq "NULL" ||
                [dict get $::scan_domain_of $inst] ne [dict get $::scan_domain_of [lindex $run 0]])} {
            if {[first_stage [lindex $run end]]} {
                for {set j [expr {[llength $run] - 1}]} {$j >= 0} {incr j -1} {
                    if {![first_stage [lindex $run $j]]} break
                }
                if {$j < 0} {
                    utl::error FLW 993 "Scan chain $chain has only first synchronizer stages on one tree."
                }
                set run [linsert [lreplace $run $j $j] end [lindex $run $j]]
            }
            lappend result {*}$run
            set run {}
        }
        lappend run $inst
    }
    return $result
}
dict for {chain flops} $chains {
    dict set chains $chain [end_runs_clean $chain $flops]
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

# A lockup latch is open while the clock of the flop before it is low, so it
# holds that flop's old value through the high phase and the next tree may
# take it late. The reset pin is tied high.
set ::scan_latch_master [[ord::get_db] findMaster $::env(SCAN_LOCKUP_CELL)]
set ::scan_tie_master   [[ord::get_db] findMaster sg13g2_tiehi]
proc lockup {chain index from} {
    set block $::scan_block
    set latch_master $::scan_latch_master
    set tie_master $::scan_tie_master
    set name "scan_lockup_${chain}_$index"
    set latch [odb::dbInst_create $block $latch_master $name]
    set tie   [odb::dbInst_create $block $tie_master "${name}_tie"]
    set high  [odb::dbNet_create $block "${name}_high"]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm GATE_N] connect [[$from findITerm CLK] getNet]
    [$latch findITerm D] connect [output_net [$from findITerm Q]]
    set out [odb::dbNet_create $block "${name}_q"]
    [$latch findITerm Q] connect $out
    foreach cell [list $latch $tie] {
        $cell setLocation {*}[$from getLocation]
        $cell setPlacementStatus PLACED
    }
    return $out
}

set latches 0
dict for {chain flops} $chains {
    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        utl::error FLW 994 "Ports of scan chain $chain are missing."
    }

    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$chain"]
        $scan_in connect $previous
    }
    set before NULL
    foreach inst $flops {
        if {$before ne "NULL"} {
            lassign [dict get $domain_of $before] root_before inverted_before
            lassign [dict get $domain_of $inst] root inverted
            if {$inverted_before == $inverted && $root_before ne $root} {
                set previous [lockup $chain $latches $before]
                incr latches
            } elseif {!$inverted_before && $inverted} {
                utl::error FLW 995 "Chain $chain would pass from a rising to a falling flop at [$inst getName]."
            } else {
                set previous [output_net [$before findITerm Q]]
            }
        }
        set scd [$inst findITerm SCD]
        $scd disconnect
        $scd connect $previous
        set before $inst
    }
    set previous [output_net [$before findITerm Q]]

    # The RTL ties the scan outputs low. A tie that drives nothing else goes.
    set old [$scan_out getNet]
    $scan_out disconnect
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set ties [lmap iterm [$old getITerms] {$iterm getInst}]
        set only_ties 1
        foreach tie $ties {
            if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
                set only_ties 0
            }
        }
        if {$only_ties} {
            foreach tie $ties {
                odb::dbInst_destroy $tie
            }
            odb::dbNet_destroy $old
        }
    }
    $scan_out connect $previous
    set trees [lsort -unique [lmap inst $flops {lindex [dict get $domain_of $inst] 0}]]
    utl::info FLW 996 "Scan chain $chain: [llength $flops] flops on [join $trees {, }],\
        ends at [[lindex $flops end] getName]."
}
utl::info FLW 997 "$latches lockup latches inserted."
