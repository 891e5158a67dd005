# ----------------------------------------------------------------------------
# remove_dangling.tcl  Buffers that drive nothing, off the routed level
# ----------------------------------------------------------------------------

# Rounds of the routed repair that are taken back can leave their buffers in
# place with nothing on the output, and their input wires then load the nets
# that they hang on (up to 0.26 pF on a receive input). Such buffers go, and
# the nets that fed them are routed again.
read_db $::env(CLEAN_DB)
set block [ord::get_db_block]
set_routing_layers -signal $::env(CLEAN_ROUTING_LAYERS)

proc real_loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [$master getName]]} {
            incr count
        }
    }
    return $count
}

set dangling {}
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [real_loads $net] == 0} {
                lappend dangling $inst
            }
        }
    }
}
utl::info FLW 931 "[llength $dangling] buffers drive nothing."

global_route -start_incremental
set touched {}
foreach inst $dangling {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$iterm isInputSignal]} {
            lappend touched [$net getName]
        } elseif {[$iterm isOutputSignal]} {
            # Antenna diodes on the output go with it
            foreach diode [$net getITerms] {
                if {[$diode getInst] ne $inst} {
                    odb::dbInst_destroy [$diode getInst]
                }
            }
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
}
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -droute_end_iter 20 -verbose 0
utl::info FLW 932 "Removed [llength $dangling] buffers and routed [llength [lsort -unique $touched]] nets again."
write_db $::env(CLEAN_OUTPUT)
