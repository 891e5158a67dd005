# ----------------------------------------------------------------------------
# macro_place.tcl  SRAM placement of the port partition
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
    }
}
if {[llength $srams] != 2} {
    utl::error FLW 901 "Expected two SRAMs in the partition, found [llength $srams]."
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]

# ------------------------------------------------------------------ Stack
# Heights are kept on the row pitch, so the rows between and above stay whole.
set row_height   3.78
set site_width   0.48
set south_rows   16
set min_gap      10.0
set sram_width   [expr {[[[lindex $srams 0] getMaster] getWidth] / double($dbu)}]
set sram_height  [expr {[[[lindex $srams 0] getMaster] getHeight] / double($dbu)}]

set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_w  [expr {[$core dx] / double($dbu)}]

set x       [expr {$core_x0 + round(($core_w - $sram_width) / 2.0 / $site_width) * $site_width}]
set y_lower [expr {$core_y0 + $south_rows * $row_height}]
set lower_top [expr {$y_lower + $sram_height}]
set y_upper [expr {$core_y0 + ceil(($lower_top + $min_gap - $core_y0) / $row_height) * $row_height}]

# The lower SRAM faces its pins south into the south channel, the upper one
# is mirrored so that its pins face north into the logic.
place_macro -macro_name [[lindex $srams 0] getName] -location [list $x $y_lower] -orientation R0
place_macro -macro_name [[lindex $srams 1] getName] -location [list $x $y_upper] -orientation MX
foreach sram $srams {
    $sram setPlacementStatus FIRM
}

# ------------------------------------------------------------------ Gap
# The array edges carry Metal2 shapes just inside the outline, so the two
# SRAMs never abut and nothing is placed between them.
set lower_box [[lindex $srams 0] getBBox]
set upper_box [[lindex $srams 1] getBBox]
set gap [expr {([$upper_box yMin] - [$lower_box yMax]) / double($dbu)}]
if {$gap < $min_gap} {
    utl::error FLW 902 "SRAM gap of $gap um is under $min_gap um."
}
odb::dbBlockage_create $block [$lower_box xMin] [$lower_box yMax] [$lower_box xMax] [$upper_box yMin]
utl::info FLW 903 [format "SRAMs at x %.2f um, y %.2f and %.2f um, gap %.2f um." \
    [expr {[$lower_box xMin] / double($dbu)}] [expr {[$lower_box yMin] / double($dbu)}] \
    [expr {[$upper_box yMin] / double($dbu)}] $gap]
