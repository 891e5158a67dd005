# ----------------------------------------------------------------------------
# check_clock_mux.tcl  Clock-gating checks at the clock mux gates
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] check_hierarchy.tcl]

# Sign-off holds each functional mode with case analysis on the mux enables,
# which removes the gating checks at both mux gates. Here the enables are
# left free, so each gate's enable is checked against its own reference:
# it must settle before the reference rises and change only after it falls.
set gates {u_clock_mux.u_fast_gate u_clock_mux.u_slow_gate}

# A required margin on top of the cell's own, for the bad-input case
set margin 0.0
if {[info exists ::env(CHECK_GATING_MARGIN)]} {
    set margin $::env(CHECK_GATING_MARGIN)
}

foreach mode {gbe fe} {
    load_mode $mode
    foreach gate $gates {
        set enable [get_pins -quiet $gate/B]
        if {[llength $enable] != 1} {
            result 0 "$mode: no enable pin at $gate"
            continue
        }
        unset_case_analysis $enable
        if {$margin > 0} {
            set_clock_gating_check -setup $margin -hold $margin [get_cells $gate]
        }
    }
    foreach gate $gates {
        foreach side {max min} {
            set check [expr {$side eq "max" ? "setup" : "hold"}]
            set paths [find_timing_paths -path_delay $side -to [get_pins $gate/B]]
            if {[llength $paths] == 0} {
                result 0 "$mode $check at $gate: no gating check found"
                continue
            }
            set path  [lindex $paths 0]
            set slack [get_property $path slack]
            if {![string is double -strict $slack]} {
                result 0 "$mode $check at $gate: unreadable slack '$slack'"
                continue
            }
            set clock [get_name [get_property $path endpoint_clock]]
            result [expr {$slack >= 0}] [format "%-4s gating %-5s at %-24s %8.3f ns, enable from %s against %s" \
                $mode $check $gate $slack [get_full_name [get_property $path startpoint]] $clock]
        }
    }
}

verdict check_clock_mux
