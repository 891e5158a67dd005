# ----------------------------------------------------------------------------
# check_flat.tcl  Setup and hold across both levels
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] check_hierarchy.tcl]

# Worst and total slack by capturing clock, one path to each endpoint
proc slack_by_clock {side} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1000000 \
        -endpoint_path_count 1 -sort_by_slack]
    set table {}
    foreach path $paths {
        set clock [get_property $path endpoint_clock]
        set name [expr {$clock eq "" || $clock eq "NULL" ? "unclocked" : [get_name $clock]}]
        set slack [get_property $path slack]
        if {![string is double -strict $slack]} {
            error "unreadable slack '$slack' at [get_full_name [get_property $path endpoint]]"
        }
        if {![dict exists $table $name]} {
            dict set table $name [list $slack 0.0 0 0 [get_full_name [get_property $path endpoint]]]
        }
        lassign [dict get $table $name] worst total failing count where
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
        dict set table $name [list $worst $total $failing [incr count] $where]
    }
    return $table
}

foreach mode $::env(CHECK_MODES) {
    load_mode $mode
    if {!$tree_built} {
        puts "NOTE  $mode: clocks ideal, no tree built in both levels"
    }
    foreach side {max min} {
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        set table [slack_by_clock $side]
        if {[dict size $table] == 0} {
            result 0 "$mode $check: no timed path found"
            continue
        }
        foreach name [lsort [dict keys $table]] {
            lassign [dict get $table $name] worst total failing count where
            result [expr {$worst >= 0}] [format "%-6s %-5s %-12s WNS %8.3f ns  TNS %10.3f ns  %5d of %6d endpoints failing  worst at %s" \
                $mode $check $name $worst $total $failing $count $where]
        }
    }
}

verdict check_flat
