# ----------------------------------------------------------------------------
# macro_place.tcl  Partitions, banks and fixed regions of the top
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set site_width 0.48
set row_height 3.78

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}

set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]

# ------------------------------------------------------------------ Partitions
# Along the south edge in port order, u_port0 at the west end, above the
# receive strip
set ports {}
foreach n {0 1 2 3} {
    set inst [$block findInst u_port$n]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "capbuf_port"} {
        utl::error FLW 961 "Partition instance u_port$n is missing."
    }
    lappend ports $inst
}
set port_width  [microns [[[lindex $ports 0] getMaster] getWidth]]
set port_height [microns [[[lindex $ports 0] getMaster] getHeight]]
set port_pitch  [expr {$port_width + $::env(PORT_CHANNEL)}]
set ports_y0    [expr {$core_y0 + $::env(RECEIVE_STRIP)}]

foreach inst $ports n {0 1 2 3} {
    set x [expr {$core_x0 + $n * $port_pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $ports_y0] -orientation R0
    $inst setPlacementStatus FIRM
}
set ports_top [expr {$ports_y0 + $port_height}]

# The receive strip stays empty until the port buffers are placed, or the
# global placer fills it with logic 1.6 mm from the rest of its cone
odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] [expr {round($ports_y0 * $dbu)}]

# The channels between partitions hold no logic
for {set n 0} {$n < 3} {incr n} {
    set x0 [expr {$core_x0 + $n * $port_pitch + $port_width}]
    set x1 [expr {$x0 + $::env(PORT_CHANNEL)}]
    odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($ports_y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($ports_top * $dbu)}]
}

# ------------------------------------------------------------------ Banks
# Row 1 is mirrored so that its pins face up into the bank channel, and
# row 2 faces its pins down into the same channel. Bank b of the capture
# memory goes to row b / 4, in address order from west to east.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
        lappend banks $inst
    }
}
if {[llength $banks] != 8} {
    utl::error FLW 962 "Expected eight capture banks, found [llength $banks]."
}
set bank_width  [microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [microns [[[lindex $banks 0] getMaster] getHeight]]

# The outer banks stand flush with the core's edges and keep BANK_GAP to
# their neighbours, so the middle gap takes the rest of the width. Most
# nets between the band and the bank channel cross bank row 1 at the
# centre, where the merge, the time count and the register block sit.
# With three gaps of 60 um, 7,000 of the 10,000 violations left after
# three passes of detailed routing lay over bank row 1 between x 1,000 and
# 2,200 um, mostly on TopMetal1, the only vertical layer over a bank
# (trial T40).
proc site_floor {value} {
    return [expr {floor($value / 0.48 + 1e-6) * 0.48}]
}
set bank_x(0) $core_x0
set bank_x(1) [expr {$core_x0 + [snap [expr {$bank_width + $::env(BANK_GAP)}] $site_width]}]
# place_macro puts the pins on their tracks, which can move a bank by one
# site, so the east bank keeps a site to the core's edge
set bank_x(3) [expr {$core_x0 + [site_floor [expr {$core_x1 - $core_x0 - $bank_width - $site_width}]]}]
set bank_x(2) [expr {$core_x0 + [site_floor [expr {$bank_x(3) - $core_x0 - $bank_width - $::env(BANK_GAP)}]]}]
set middle_gap [expr {$bank_x(2) - $bank_x(1) - $bank_width}]
if {$middle_gap < $::env(BANK_GAP)} {
    utl::error FLW 968 [format "The middle bank gap of %.2f um is narrower than the outer ones." $middle_gap]
}

set row1_y [expr {$core_y0 + ceil(($port_height + $::env(BAND_HEIGHT)) / $row_height - 1e-6) * $row_height}]
set row2_y [expr {$core_y0 + ceil(($row1_y + $bank_height + $::env(BANK_CHANNEL) - $core_y0) / $row_height) * $row_height}]

foreach inst $banks {
    if {![regexp {g_bank\\?\[(\d)\\?\]} [$inst getName] -> b]} {
        utl::error FLW 963 "Bank [$inst getName] has no bank index in its name."
    }
    set x $bank_x([expr {$b % 4}])
    if {$b < 4} {
        place_macro -macro_name [$inst getName] -location [list $x $row1_y] -orientation MX
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $row2_y] -orientation R0
    }
    $inst setPlacementStatus FIRM
}

# Nothing is placed beside the banks in their rows, so that their pins and
# the band below are reached through open gaps.
foreach y [list $row1_y $row2_y] {
    set y0 [expr {round($y * $dbu)}]
    set y1 [expr {round(($y + $bank_height) * $dbu)}]
    set edge [$core xMin]
    foreach b {0 1 2 3} {
        set x [expr {round($bank_x($b) * $dbu)}]
        if {$x > $edge} {
            odb::dbBlockage_create $block $edge $y0 $x $y1
        }
        set edge [expr {$x + round($bank_width * $dbu)}]
    }
    if {[$core xMax] > $edge} {
        odb::dbBlockage_create $block $edge $y0 [$core xMax] $y1
    }
}

# The rows above bank row 2 lead nowhere, since its pins face down. Left
# open, they took 12,000 um2 of channel logic and port buffers, whose wires
# then crossed the bank row twice (run S6).
odb::dbBlockage_create $block [$core xMin] [expr {round(($row2_y + $bank_height) * $dbu)}] \
    [$core xMax] [$core yMax]

# ------------------------------------------------------------------ Regions
# The time count with its Gray register and the clock mux sit at the centre
# of the band, where the bus and the core root reach all four partitions
# alike. The APB logic sits at the east end of the band, and the stream
# output registers at the east end of the bank channel, beside their pins.
proc fence {name x0 y0 x1 y1 pattern} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            $group addInst $inst
            incr count
        }
    }
    if {$count == 0} {
        utl::error FLW 964 "Region $name matches no instance ($pattern)."
    }
    utl::info FLW 965 [format "Region %s holds %d cells in %.0f x %.0f um." $name $count \
        [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}

set band_y0 [expr {$ports_top + $::env(MACRO_ROWS_HALO_Y)}]
set band_y1 [expr {$row1_y - $::env(MACRO_ROWS_HALO_Y)}]
set centre  [expr {[snap [expr {($core_x0 + $core_x1) / 2.0}] $site_width]}]
fence time      [expr {$centre - 75.36}] $band_y0 [expr {$centre + 75.36}] $band_y1 {u_time.*}
fence clock_mux [expr {$centre - 165.6}] $band_y0 [expr {$centre - 75.36}] $band_y1 {u_clock_mux.*}
fence apb       [expr {$core_x1 - 300.0}] $band_y0 $core_x1 $band_y1 {u_apb.*}

set channel_y0 [expr {$row1_y + $bank_height + $::env(MACRO_ROWS_HALO_Y)}]
set channel_y1 [expr {$row2_y - $::env(MACRO_ROWS_HALO_Y)}]
fence stream    [expr {$core_x1 - 90.0}] $channel_y0 $core_x1 $channel_y1 {u_output_fifo.m_axis_t*}

# ------------------------------------------------------------------ Self-test
# Each bank's command register sits in the channel beside its bank, centred
# on the BIST pins in the middle of the pin edge. Its region starts four
# rows clear of the edge, because one that touched the edge pushed the read
# data registers away from their pins and the bank outputs up to 60 fF. The
# sequencer sits in the middle of the channel where the read mux gathers the
# banks, between the two middle bank columns, and reaches all eight banks
# and the four partitions alike.
proc literal {text} {
    return [string map {\\ \\\\ * \\* ? \\? [ \\[ ] \\]} $text]
}

set test_width  240.0
set test_gap    [expr {4 * $row_height}]
set test_height [expr {8 * $row_height}]
foreach inst $banks {
    set box    [$inst getBBox]
    set select [[$inst findITerm A_BIST_EN] getBBox]
    set x      [snap [microns [expr {([$select xMin] + [$select xMax]) / 2}]] $site_width]
    if {[microns [$box yMin]] < $channel_y0} {
        set y0 [expr {$channel_y0 + $test_gap}]
        set y1 [expr {$y0 + $test_height}]
    } else {
        set y1 [expr {$channel_y1 - $test_gap}]
        set y0 [expr {$y1 - $test_height}]
    }
    regexp {g_bank\\?\[(\d)\\?\]} [$inst getName] -> b
    set bank_of($b) $inst
    set test [string map {.u_bank.u_macro .u_test.} [$inst getName]]
    fence test_$b [expr {$x - $test_width / 2}] $y0 [expr {$x + $test_width / 2}] $y1 "[literal $test]*"
}

set west_box [$bank_of(1) getBBox]
set east_box [$bank_of(2) getBBox]
set middle   [snap [microns [expr {([$west_box xMax] + [$east_box xMin]) / 2}]] $site_width]
set channel_middle [expr {($channel_y0 + $channel_y1) / 2}]
fence mbist [expr {$middle - 150.0}] [expr {$channel_middle - $test_height / 2}] \
    $middle [expr {$channel_middle + $test_height / 2}] {u_mbist.*}

utl::info FLW 966 [format "Partitions to y %.2f um, bank rows at y %.2f and %.2f um, middle bank gap %.2f um." \
    $ports_top $row1_y $row2_y $middle_gap]
