# ----------------------------------------------------------------------------
# check_timebus.tcl  Arrival spread of time_gray at the synchronizers
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] check_hierarchy.tcl]

set spread_limit 4.0
set bits         32

# Earliest and latest of the late arrivals at a pin, both edges, of data
# launched by the core clock. The bus has no hold check, so the timer keeps
# no early arrival there, and every bit is taken under the same derate.
proc data_window {pin} {
    with_output_to_variable text {report_arrival -digits 6 $pin}
    set early Inf
    set late -Inf
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq ""} continue
        if {![regexp {^\((\S+) ([v^])\) r \S+:(\S+) f \S+:(\S+)$} $line -> clock edge rise fall]} {
            error "unparsed arrival of [get_full_name $pin]: $line"
        }
        if {$clock ne "core_clk"} continue
        set waveform [[get_clocks $clock] waveform]
        set edge_time [sta::time_sta_ui [lindex $waveform [expr {$edge eq "^" ? 0 : 1}]]]
        foreach value [list $rise $fall] {
            if {$value ne "---"} {
                set early [expr {min($early, $value - $edge_time)}]
                set late  [expr {max($late, $value - $edge_time)}]
            }
        }
    }
    return [list $early $late]
}

# The bus is only sampled in operation, so the test modes are left out
foreach mode $::env(CHECK_MODES) {
    if {$mode in {shift capture}} continue
    load_mode $mode

    set registers [get_cells u_time.time_gray*]
    result [expr {[llength $registers] == $bits}] "$mode: $bits Gray registers in the top ([llength $registers] found)"

    # First stage of each bit in each partition, found from the partition pin
    set stages {}
    set strays {}
    foreach partition $partitions {
        for {set bit 0} {$bit < $bits} {incr bit} {
            set pin [sta::find_pin "$partition/time_gray\[$bit\]"]
            if {$pin eq "NULL" || $pin eq ""} {
                error "no pin $partition/time_gray\[$bit\]"
            }
            # Antenna diodes end no path, though the timer lists their pins
            set endpoints {}
            foreach endpoint [get_fanout -from $pin -endpoints_only] {
                if {[get_property [get_cells -of_objects $endpoint] ref_name] ne "sg13g2_antennanp"} {
                    lappend endpoints $endpoint
                }
            }
            if {[llength $endpoints] != 1} {
                lappend strays "$partition/time_gray\[$bit\] ([llength $endpoints] registers)"
            }
            dict set stages $partition $bit $endpoints
        }
    }
    result [expr {[llength $strays] == 0}] \
        "$mode: each bit reaches exactly one register in each partition ([llength $strays] do not[expr {[llength $strays] ? ", such as [lindex $strays 0]" : ""}])"

    foreach partition $partitions {
        set earliest Inf
        set latest -Inf
        dict for {bit endpoints} [dict get $stages $partition] {
            foreach endpoint $endpoints {
                lassign [data_window $endpoint] early late
                if {$early == Inf || $late == -Inf} {
                    error "no arrival from core_clk at [get_full_name $endpoint]"
                }
                if {$early < $earliest} {
                    set earliest $early
                    set first [get_full_name $endpoint]
                }
                if {$late > $latest} {
                    set latest $late
                    set last [get_full_name $endpoint]
                }
            }
        }
        set spread [expr {$latest - $earliest}]
        result [expr {$spread <= $spread_limit}] \
            [format "%-4s %s time bus spread %.3f ns, limit %.1f (earliest %.3f at %s, latest %.3f at %s)" \
                $mode $partition $spread $spread_limit $earliest $first $latest $last]
    }
}

verdict check_timebus
