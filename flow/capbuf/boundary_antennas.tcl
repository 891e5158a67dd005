# ----------------------------------------------------------------------------
# boundary_antennas.tcl  Antenna diodes at the partition boundary
# ----------------------------------------------------------------------------

# The router's antenna check passes nets into the partition that sign-off's
# check finds far over the limit (a ratio of 1,781 against 200 on a receive
# net that repair had buffered in the band). Each partition input and each
# top gate on a partition output gets a diode beside it. This runs after
# the repairs of global routing, which buffer some of these nets, and routes
# the changed nets again. Receive nets that come straight from the top's own
# pins, 30 um below, get none. A diode of a south pin goes into the receive
# strip under the partition, or it would hang 1.6 mm of wire on that net.
global_route -start_incremental
set block  [ord::get_db_block]
set diode  [[ord::get_db] findMaster sg13g2_antennanp]
set ::diode_count 0

proc place_diode {block diode net x y} {
    set name "boundary_diode_$::diode_count"
    set inst [odb::dbInst_create $block $diode $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    incr ::diode_count
}

proc from_top_pin {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return 1
        }
    }
    return 0
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "capbuf_port"} continue
    set top_edge    [[$inst getBBox] yMax]
    set bottom_edge [[$inst getBBox] yMin]
    set middle      [expr {($top_edge + $bottom_edge) / 2}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[from_top_pin $net]} continue

        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            if {$y < $middle} {
                place_diode $block $diode $net $x [expr {$bottom_edge - 2 * [$diode getHeight]}]
            } else {
                place_diode $block $diode $net $x $top_edge
            }
            continue
        }
        foreach load [$net getITerms] {
            set cell [$load getInst]
            if {[$load isInputSignal] && ![[$cell getMaster] isBlock] && [$cell getMaster] ne $diode} {
                lassign [$cell getLocation] x y
                place_diode $block $diode $net $x $y
            }
        }
    }
}
utl::info FLW 991 "Placed $::diode_count antenna diodes at the partition boundary."

global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental
write_guides $::env(RESULTS_DIR)/route.guide
