# ----------------------------------------------------------------------------
# check_topmetal2.tcl  Wide TopMetal2 lines against the kit's TM2.bR
# ----------------------------------------------------------------------------

set layer_name TopMetal2
set wide       5.0
set run        50.0
set spacing    5.0
set failures   0

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer $layer_name]
if {$layer eq "NULL"} {
    error "no layer $layer_name in the technology"
}

# ============================================================================
# Shapes
# ============================================================================

# {net x0 y0 x1 y1} of every TopMetal2 rectangle of the supply wiring and
# the block pins; via enclosures are too short to make a parallel run
set shapes {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer} continue
            lappend shapes [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] ne $layer} continue
            lappend shapes [list [[$bterm getNet] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
puts "INFO  [llength $shapes] $layer_name rectangles in [file tail $::env(CHECK_DEF)]"
if {[llength $shapes] == 0} {
    puts "FAIL  no $layer_name shape found"
    exit 1
}

# ============================================================================
# Pairs
# ============================================================================

set wide_dbu    [expr {round($wide * $dbu)}]
set run_dbu     [expr {round($run * $dbu)}]
set spacing_dbu [expr {round($spacing * $dbu)}]

set wide_count 0
set checked    0
set faults     {}
set count [llength $shapes]
for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $shapes $i] net_a ax0 ay0 ax1 ay1
    set a_wide [expr {min($ax1 - $ax0, $ay1 - $ay0) > $wide_dbu}]
    incr wide_count $a_wide
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $shapes $j] net_b bx0 by0 bx1 by1
        if {!$a_wide && min($bx1 - $bx0, $by1 - $by0) <= $wide_dbu} continue

        # Overlap of the projections (parallel run) and gap on each axis
        set run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        set run_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
        set gap_x [expr {max($ax0, $bx0) - min($ax1, $bx1)}]
        set gap_y [expr {max($ay0, $by0) - min($ay1, $by1)}]

        # Shapes of one net that touch are one line
        if {$gap_x <= 0 && $gap_y <= 0} {
            if {$net_a ne $net_b} {
                lappend faults [format "%s and %s touch at (%.2f, %.2f)" $net_a $net_b \
                    [expr {max($ax0, $bx0) / double($dbu)}] [expr {max($ay0, $by0) / double($dbu)}]]
            }
            continue
        }
        incr checked
        foreach {parallel gap} [list $run_x $gap_y $run_y $gap_x] {
            if {$parallel > $run_dbu && $gap > 0 && $gap < $spacing_dbu} {
                lappend faults [format "%s (%.2f, %.2f)-(%.2f, %.2f) and %s (%.2f, %.2f)-(%.2f, %.2f) %.2f um apart over %.2f um" \
                    $net_a [expr {$ax0 / double($dbu)}] [expr {$ay0 / double($dbu)}] \
                    [expr {$ax1 / double($dbu)}] [expr {$ay1 / double($dbu)}] \
                    $net_b [expr {$bx0 / double($dbu)}] [expr {$by0 / double($dbu)}] \
                    [expr {$bx1 / double($dbu)}] [expr {$by1 / double($dbu)}] \
                    [expr {$gap / double($dbu)}] [expr {$parallel / double($dbu)}]]
            }
        }
    }
}

puts "INFO  $wide_count rectangles wider than $wide um, $checked pairs with one of them measured"
foreach fault $faults {
    puts "FAIL  $fault"
    incr failures
}
if {$failures == 0} {
    puts "PASS  lines wider than $wide um keep $spacing um where they run side by side over $run um (TM2.bR)"
}

# ============================================================================
# Verdict
# ============================================================================

if {$failures > 0} {
    puts "check_topmetal2: $failures pairs too close"
    exit 1
}
puts "check_topmetal2: all items passed"
