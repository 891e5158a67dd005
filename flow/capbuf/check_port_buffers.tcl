# ----------------------------------------------------------------------------
# check_port_buffers.tcl  Port cells beside their pins
# ----------------------------------------------------------------------------

# Every cell on a signal port's net must lie within 150 um of the pin,
# counted from the point of the core nearest to it, so that the port's
# wire stays within the budget that the constraints give it. Clock ports
# feed their trees, and the scan and test-mode ports are static or run
# at the scan clock, so the repairs buffer those where their loads are.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set limit 150.0

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
if {[llength $clock_ports] == 0} {
    utl::error FLW 986 "No clock is defined, so the clock ports are unknown."
}

set count 0
set far   {}
set worst 0.0
foreach pin [$block getBTerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$pin getSigType] in {POWER GROUND}} continue
    if {[$pin getName] in $clock_ports} continue
    if {[string match scan_* [$pin getName]] || [$pin getName] eq "test_mode"} continue
    set pin_box [$pin getBBox]
    set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax])}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set box  [$inst getBBox]
        set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
        set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
        set distance [expr {double($dx + $dy) / $dbu}]
        set worst [expr {max($worst, $distance)}]
        if {$distance > $limit} {
            lappend far [format "%s at %s, %.1f um" [$pin getName] [$inst getName] $distance]
        }
        incr count
    }
}

if {$count == 0} {
    utl::error FLW 988 "No cell on any signal port's net."
}
if {[llength $far] > 0} {
    foreach line [lrange $far 0 19] {
        utl::warn FLW 989 "Port cell far from its pin: $line."
    }
    utl::error FLW 990 [format "%d of %d cells on port nets lie over %.0f um from their pins." \
        [llength $far] $count $limit]
}
utl::info FLW 991 [format "%d cells on port nets lie within %.1f um of their pins." $count $worst]
