# ----------------------------------------------------------------------------
# report_stage.tcl  Slack, cells and utilization of one stage
# ----------------------------------------------------------------------------

define_corners slow fast
foreach lib $::env(REPORT_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(REPORT_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(REPORT_DB)

# A sign-off mode's constraints measure the port budgets from the built tree
if {[info exists ::env(REPORT_TREE)] && $::env(REPORT_TREE) eq "1"} {
    set ::clock_tree_built 1
}
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/common/parasitics.tcl

# ------------------------------------------------------------------ Wires
# Each corner reads a copy of the extracted SPEF whose capacitance unit
# carries that corner's factor
proc scaled_spef {spef corner} {
    set factor [dict get $::corner_wire_capacitance $corner]
    set copy   [file rootname $::env(REPORT_FILE)]_$corner.spef
    set in     [open $spef r]
    set out    [open $copy w]
    set unit   ""
    while {[gets $in line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $line -> value unit]} {
            puts $out [format "*C_UNIT %.6g %s" [expr {$value * $factor}] $unit]
            break
        }
        puts $out $line
        if {[regexp {^\*(NAME_MAP|PORTS|D_NET)} $line]} break
    }
    if {$unit eq ""} {
        close $in
        close $out
        file delete $copy
        error "$spef has no *C_UNIT line in its header"
    }
    fcopy $in $out
    close $in
    close $out
    return $copy
}

# Global routes give the wires of the routing stages before extraction
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
    foreach corner {slow fast} {
        set copy [scaled_spef $::env(REPORT_SPEF) $corner]
        read_spef -corner $corner $copy
        file delete $copy
    }
} elseif {$::env(REPORT_WIRES) eq "global_routing"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# ------------------------------------------------------------------ Slack
proc slack_summary {group side} {
    set paths [find_timing_paths -path_group $group -path_delay $side \
        -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    set worst ""
    set total 0.0
    set failing 0
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq ""} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    if {$worst eq ""} {
        return [list n/a 0.0 0]
    }
    return [list [format %.3f $worst] [format %.3f $total] $failing]
}

set report [open $::env(REPORT_FILE) w]
puts $report [format "%-12s %10s %10s %8s %10s %10s %8s" \
    clock setup_wns setup_tns failing hold_wns hold_tns failing]
foreach clock [all_clocks] {
    set name [get_name $clock]
    puts $report [format "%-12s %10s %10s %8s %10s %10s %8s" $name \
        {*}[slack_summary $name max] {*}[slack_summary $name min]]
}

# Bounds without a clock (set_max_delay to and from ports) form groups of
# their own, so the worst of all groups is given as well
set worst_setup [format %.3f [worst_slack -max]]
set worst_hold  [format %.3f [worst_slack -min]]
puts $report [format "%-12s %10s %10s %8s %10s %10s %8s" all $worst_setup - - $worst_hold - -]
foreach corner {slow fast} {
    puts $report [format "%-12s %10.3f %10s %8s %10.3f %10s %8s" $corner \
        [worst_slack -max -corner $corner] - - [worst_slack -min -corner $corner] - -]
}

# ------------------------------------------------------------------ Area
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cells 0
set area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
        continue
    }
    if {![$master isBlock]} {
        incr cells
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $report [format "cells        %d" $cells]
puts $report [format "utilization  %.1f%%" [expr {100.0 * $area / $core_area}]]
close $report

report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 3 \
    > [file rootname $::env(REPORT_FILE)]_setup.rpt
report_checks -path_delay min -group_path_count 2 -digits 3 \
    > [file rootname $::env(REPORT_FILE)]_hold.rpt
report_clock_skew > [file rootname $::env(REPORT_FILE)]_skew.rpt
report_clock_latency > [file rootname $::env(REPORT_FILE)]_latency.rpt
