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

# ------------------------------------------------------------------ Self-test
# The self-test's command register and selects drive the BIST pins of both
# buffers, which lie in the middle of each SRAM's pin edge, so they are held
# beside the upper SRAM's pins, the ones facing into the logic. Left free,
# the placer pulled them 1 mm north to the self-test pins. The comparison
# and its results stay free beside the read data register.
set facing  [lindex $srams 1]
set selects [lmap pin {A_BIST_EN B_BIST_EN} {[$facing findITerm $pin] getBBox}]
set middle  [expr {([[lindex $selects 0] xMin] + [[lindex $selects 1] xMax]) / 2.0 / $dbu}]
set centre  [expr {round($middle / $site_width) * $site_width}]
set test_y0 [expr {[$upper_box yMax] / double($dbu) + $::env(MACRO_ROWS_HALO_Y)}]
set test_y1 [expr {$test_y0 + 6 * $row_height}]

set region [odb::dbRegion_create $block mbist]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round(($centre - 60.0) * $dbu)}] [expr {round($test_y0 * $dbu)}] \
    [expr {round(($centre + 60.0) * $dbu)}] [expr {round($test_y1 * $dbu)}]
set group [odb::dbGroup_create $region mbist]
set patterns {u_mbist.run$* u_mbist.access$* u_mbist.write$* u_mbist.masked$* u_mbist.address*
              u_mbist.pattern* u_mbist.idle_before* u_mbist.a_bist_enable* u_mbist.b_bist_enable*}
set count 0
foreach inst [$block getInsts] {
    foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
            $group addInst $inst
            incr count
            break
        }
    }
}
if {$count == 0} {
    utl::error FLW 907 "No self-test command register found for its region."
}
utl::info FLW 908 [format "Self-test command register, %d cells, at x %.2f to %.2f um, y %.2f to %.2f um." \
    $count [expr {$centre - 60.0}] [expr {$centre + 60.0}] $test_y0 $test_y1]
