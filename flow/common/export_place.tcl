# ----------------------------------------------------------------------------
# export_place.tcl  Placed layout, netlists and timing of one level
# ----------------------------------------------------------------------------

foreach lib $::env(EXPORT_LIBS) {
    read_liberty $lib
}
read_db $::env(EXPORT_DB)
read_sdc $::env(EXPORT_SDC)
source $::env(FLOW_DIR)/common/parasitics.tcl
estimate_parasitics -placement

set out $::env(EXPORT_DIR)
set design $::env(DESIGN_NAME)
write_def $out/$design.def
write_verilog $out/$design.v

# ------------------------------------------------------------------ Timing
set report [open $out/timing.rpt w]
puts $report [format "%-12s %10s %10s %10s %9s" clock period wns tns endpoints]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set paths [find_timing_paths -path_group $name -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    set worst 0.0
    set total 0.0
    set failing 0
    if {[llength $paths] > 0} {
        set worst [get_property [lindex $paths 0] slack]
    }
    foreach path $paths {
        set slack [get_property $path slack]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    puts $report [format "%-12s %10.3f %10.3f %10.3f %9d" $name [get_property $clock period] \
        $worst $total $failing]
}
close $report

report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 3 \
    > $out/paths.rpt
report_design_area > $out/area.rpt
set cells [llength [get_cells *]]
set buffers [llength [get_cells -filter "ref_name =~ sg13g2_buf_*" *]]
set report [open $out/cells.rpt w]
puts $report "cells   $cells\nbuffers $buffers"
close $report

# ------------------------------------------------------------------ Proof copy
# The proof compares functional ports only, so the scan outputs go
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $out/${design}_functional.v
