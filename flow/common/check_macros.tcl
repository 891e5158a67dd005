# ----------------------------------------------------------------------------
# check_macros.tcl  Stop on a macro that is not legally placed
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set tech_grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# ------------------------------------------------------------------ Each macro
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        utl::error FLW 911 "Macro $name is [$inst getPlacementStatus], not fixed."
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        utl::error FLW 912 "Macro $name lies outside the core."
    }
    lassign [$inst getLocation] x y
    if {$x % $tech_grid != 0 || $y % $tech_grid != 0} {
        utl::error FLW 913 "Macro $name is off the manufacturing grid."
    }
}

# ------------------------------------------------------------------ Pairs
foreach a $macros {
    foreach b $macros {
        if {[$a getName] >= [$b getName]} continue
        set box_a [$a getBBox]
        set box_b [$b getBBox]
        if {[$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax] &&
            [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
            utl::error FLW 914 "Macros [$a getName] and [$b getName] overlap."
        }
    }
}
utl::info FLW 915 "[llength $macros] macros legally placed."
