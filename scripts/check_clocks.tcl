# ----------------------------------------------------------------------------
# check_clocks.tcl  Clock insertion, skew, slew and core duty cycle
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] check_hierarchy.tcl]

# ============================================================================
# Limits
# ============================================================================

set port_insertion 2.7
set port_skew      0.6
set core_insertion 5.1
set core_skew      0.8
set core_root      u_clock_mux.u_core_test_mux.u_cell/X

# The shift-mode window of the partition clock pins, as the partition's
# constraints give it
set pin_window [need_file $::env(CHECK_PIN_WINDOW)]
set window_text [read [open $pin_window]]
foreach name {scan_pin_late core_pin_late} {
    if {![regexp -line "^set $name +(\\S+)\$" $window_text -> $name]} {
        error "$pin_window sets no $name"
    }
}
puts [format "INFO  partition pin window from %s: scan_clk late %.2f ns, core_clk late %.2f ns" \
    [file tail $pin_window] $scan_pin_late $core_pin_late]

# The trees are measured with propagated clocks even before both levels have
# them, so that a missing tree shows as a failure
set tree_built 1
if {$::env(CHECK_TREE) ne "1"} {
    puts "NOTE  not every level has a clock tree yet"
}

# ============================================================================
# Sinks and their domains
# ============================================================================

# Every mode shares the trees, so each sink keeps the domain that it has in
# gigabit mode, where every functional clock runs. In shift mode scan_clk
# reaches all of them.
load_mode gbe

proc drives_clock {cell} {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        if {[get_property $pin is_clock]} {
            return 1
        }
    }
    return 0
}

# A macro has a clock pin for each of its clocks, so each pin is placed by
# the clocks that reach that pin itself
set domain_clocks {core_clk core rx_clk0 rx0 rx_clk1 rx1 rx_clk2 rx2 rx_clk3 rx3 pclk pclk
                   ref_fast ref ref_slow ref}
# The timer leaves the memories' BIST clock pins out of its registers' clock
# pins, so they are added by name
set sink_pins [all_registers -edge_triggered -clock_pins]
set bist_pins [get_pins -hierarchical */*_BIST_CLK]
set domains {}
set strays {}
foreach pin [concat $sink_pins $bist_pins] {
    # Clock gates and dividers are part of the tree, not its sinks
    if {[drives_clock [get_cells -of_objects $pin]]} continue
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    foreach {clock domain} $domain_clocks {
        if {$clock in $clocks} {
            dict set domains [get_full_name $pin] $domain
            break
        }
    }
    if {![dict exists $domains [get_full_name $pin]]} {
        lappend strays [get_full_name $pin]
    }
}
result [expr {[llength $strays] == 0}] \
    "every register clock pin has a functional clock ([llength $strays] without[expr {[llength $strays] ? ", such as [lindex $strays 0]" : ""}])"
foreach domain {core rx0 rx1 rx2 rx3 pclk} {
    set count [llength [lsearch -all [dict values $domains] $domain]]
    result [expr {$count > 0}] "domain $domain has sinks ($count)"
}

# The memories' BIST clock pins are core sinks like their functional ones: a
# bank's A_BIST_CLK and a buffer's B_BIST_CLK share the functional clock's
# net, and a buffer's A_BIST_CLK has a clock gate of its own
set bist_pins [lmap pin $bist_pins {get_full_name $pin}]
set bist_strays [lmap name $bist_pins {
    expr {[dict exists $domains $name] && [dict get $domains $name] eq "core" ? [continue] : $name}
}]
result [expr {[llength $bist_pins] > 0 && [llength $bist_strays] == 0}] \
    "every memory BIST clock pin is a core sink ([llength $bist_pins] pins, [llength $bist_strays] not[expr {[llength $bist_strays] ? ", such as [lindex $bist_strays 0]" : ""}])"

# ============================================================================
# Clock-path slew limit of the constraints
# ============================================================================

# Searches the mode's SDC and the files that it sources for a clock-path
# set_max_transition
proc sdc_clock_slew {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set limit ""
    foreach line [split $text "\n"] {
        if {[regexp {^\s*set_max_transition\s+(\S+)\s+.*-clock_path} $line -> value]} {
            set limit $value
        }
        if {[regexp {^\s*source\s+\$constraints/(\S+)} $line -> sourced]} {
            set found [sdc_clock_slew [file join [file dirname $file] $sourced]]
            if {$found ne ""} {
                set limit $found
            }
        }
    }
    return $limit
}

# Rows of the limit report: pin, limit, slew, slack
proc slew_rows {net} {
    with_output_to_variable text {
        report_check_types -max_slew -net $net -max_count 100000 -digits 4
    }
    set rows {}
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq "" || $line eq "max slew" || [string match Pin* $line] || [string match ---* $line]} continue
        if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\((MET|VIOLATED)\)$} $line -> pin limit slew slack]} {
            error "unparsed slew row on [get_full_name $net]: $line"
        }
        lappend rows [list $pin $limit $slew $slack]
    }
    return $rows
}

# Latest sink and the two ends of the skew in a list of {name late middle}
proc extremes {sinks} {
    set latest [lindex [lsort -real -index 1 $sinks] end]
    set order  [lsort -real -index 2 $sinks]
    return [list $latest [lindex $order 0] [lindex $order end]]
}

# ============================================================================
# Modes
# ============================================================================

# The insertion and skew targets are set for the functional clocks. In the
# shift and capture modes scan_clk drives every tree through the test muxes
# at 20 MHz, so its figures are reported and not judged.
# {clock early late} at the first cell that a partition clock pin drives
proc pin_arrival {partition pin} {
    set net [get_nets -quiet $partition/$pin]
    if {[llength $net] != 1} {
        error "no net $partition/$pin"
    }
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        if {[get_property $load is_hierarchical]} continue
        if {[get_property [get_cells -of_objects $load] ref_name] eq "sg13g2_antennanp"} continue
        # An arrival without a clock is a plain signal, as scan_clk is
        # in operation
        with_output_to_variable text {report_arrival -digits 6 $load}
        if {[regexp {^\s*r \S+:\S+ f \S+:\S+\s*$} $text]} {
            return {}
        }
        return [clock_latency $load]
    }
    error "$partition/$pin drives no cell"
}

proc judge {mode ok text} {
    if {$mode in {shift capture}} {
        puts "INFO  $text, $mode mode, not judged"
    } else {
        result $ok $text
    }
}

foreach mode $::env(CHECK_MODES) {
    load_mode $mode

    # ------------------------------------------------------------ Latencies
    set groups {}
    set unclocked {}
    dict for {name domain} $domains {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            error "sink $name is gone after linking again"
        }
        set arrivals [clock_latency $pin]
        if {[llength $arrivals] == 0} {
            lappend unclocked $name
            continue
        }
        set early Inf
        set late -Inf
        foreach arrival $arrivals {
            lassign $arrival clock pin_early pin_late
            set early [expr {min($early, $pin_early)}]
            set late  [expr {max($late, $pin_late)}]
        }
        set middle [expr {($early + $late) / 2.0}]
        dict lappend groups [list $domain [level_of $name]] [list $name $late $middle]
    }
    result [expr {[llength $unclocked] == 0}] \
        "$mode: every sink clocked ([llength $unclocked] without a clock[expr {[llength $unclocked] ? ", such as [lindex $unclocked 0]" : ""}])"

    set core_sinks {}
    foreach key [lsort [dict keys $groups]] {
        lassign $key domain level
        set sinks [dict get $groups $key]
        lassign [extremes $sinks] latest first last
        set insertion [lindex $latest 1]
        set skew [expr {[lindex $last 2] - [lindex $first 2]}]
        set where "[llength $sinks] sinks, latest [lindex $latest 0]"
        switch -glob $domain {
            rx* - pclk {
                judge $mode [expr {$insertion <= $port_insertion}] \
                    [format "%-5s %-4s at %-7s insertion %6.3f ns, limit %.1f (%s)" \
                        $mode $domain $level $insertion $port_insertion $where]
                judge $mode [expr {$skew <= $port_skew}] \
                    [format "%-5s %-4s at %-7s skew      %6.3f ns, limit %.1f" \
                        $mode $domain $level $skew $port_skew]
            }
            core {
                lappend core_sinks {*}$sinks
                puts [format "INFO  %-5s core at %-7s insertion %6.3f ns, skew %6.3f ns (%s)" \
                    $mode $level $insertion $skew $where]
            }
            default {
                puts [format "INFO  %-5s %-4s at %-7s insertion %6.3f ns, skew %6.3f ns (%s)" \
                    $mode $domain $level $insertion $skew $where]
            }
        }
    }

    # The BIST clock pins are judged with the other core sinks below
    set bist_sinks [lsearch -all -inline -glob -index 0 $core_sinks *_BIST_CLK]
    if {[llength $bist_sinks] > 0} {
        lassign [extremes $bist_sinks] latest first last
        puts [format "INFO  %-5s core BIST clock pins insertion %6.3f ns, middle %6.3f to %6.3f ns (%d pins, latest %s)" \
            $mode [lindex $latest 1] [lindex $first 2] [lindex $last 2] [llength $bist_sinks] [lindex $latest 0]]
    }

    # The core clock counts from the mux input that the mode selects, so
    # gigabit and fast-Ethernet modes cover both references
    if {[llength $core_sinks] == 0} {
        result 0 "$mode: core clock reaches no sink"
    } else {
        lassign [extremes $core_sinks] latest first last
        judge $mode [expr {[lindex $latest 1] <= $core_insertion}] \
            [format "%-5s core across both levels insertion %6.3f ns, limit %.1f (latest %s)" \
                $mode [lindex $latest 1] $core_insertion [lindex $latest 0]]
        judge $mode [expr {[lindex $last 2] - [lindex $first 2] <= $core_skew}] \
            [format "%-5s core across both levels skew      %6.3f ns, limit %.1f (%s to %s)" \
                $mode [expr {[lindex $last 2] - [lindex $first 2]}] $core_skew \
                [lindex $first 0] [lindex $last 0]]
    }

    # ------------------------------------------------------------ Partition pins
    # Arrivals at the first cell behind each partition clock pin. In shift
    # and capture both pins carry scan_clk and must keep to the window that
    # the partition was signed off with. In the functional modes scan_clk
    # must reach no partition.
    foreach partition $::partitions {
        set scan [pin_arrival $partition scan_clk]
        set core [pin_arrival $partition core_clk]
        if {$mode ni {shift capture}} {
            result [expr {[llength $scan] == 0 && [llength $core] > 0}] \
                [format "%-5s %s clock pins: core_clk clocked, scan_clk idle (%d clocks at scan_clk)" \
                    $mode $partition [llength $scan]]
            continue
        }
        if {[llength $scan] != 1 || [llength $core] != 1} {
            result 0 "$mode $partition: scan_clk ($scan) and core_clk ($core) do not each carry one clock"
            continue
        }
        lassign [lindex $scan 0] scan_clock scan_early scan_late
        lassign [lindex $core 0] core_clock core_early core_late
        set scan_after [expr {$scan_late - $core_early}]
        set core_after [expr {$core_late - $scan_early}]
        result [expr {$scan_after <= $scan_pin_late && $core_after <= $core_pin_late}] \
            [format "%-5s %s pin window: scan_clk up to %.3f ns after core_clk (limit %.2f), core_clk up to %.3f ns after scan_clk (limit %.2f)" \
                $mode $partition $scan_after $scan_pin_late $core_after $core_pin_late]
    }

    # ------------------------------------------------------------ Slew
    set sdc_limit [sdc_clock_slew [file join $::env(CHECK_SDC_DIR) capbuf_$mode.sdc]]
    if {$sdc_limit eq ""} {
        puts "NOTE  $mode: the constraints set no clock-path max transition, so the limit is Liberty's max_transition"
    }
    set nets {}
    foreach net [get_nets -of_objects [get_pins -hierarchical * -filter "is_clock == 1"]] {
        dict set nets [get_full_name $net] $net
    }
    set pins 0
    set worst {}
    set over {}
    foreach net [dict values $nets] {
        foreach row [slew_rows $net] {
            lassign $row pin limit slew slack
            if {$sdc_limit ne "" && $sdc_limit - $slew < $slack} {
                set limit $sdc_limit
                set slack [expr {$sdc_limit - $slew}]
            }
            incr pins
            if {$worst eq "" || $slack < [lindex $worst 3]} {
                set worst [list $pin $limit $slew $slack]
            }
            if {$slack < 0} {
                lappend over $pin
            }
        }
    }
    if {$pins == 0} {
        result 0 "$mode: no clock-tree pin found for the slew check"
    } else {
        lassign $worst pin limit slew slack
        result [expr {[llength $over] == 0}] \
            [format "%-5s clock-tree slew on %d pins of %d nets, worst %.3f ns against %.3f at %s (%d over)" \
                $mode $pins [dict size $nets] $slew $limit $pin [llength $over]]
    }

    # ------------------------------------------------------------ Duty cycle
    set root [get_pins -quiet $core_root]
    if {[llength $root] != 1} {
        result 0 "$mode: core root $core_root not found"
        continue
    }
    with_output_to_variable text {report_arrival -digits 6 $root}
    set rise ""
    set fall ""
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq ""} continue
        if {![regexp {^\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock edge rise_early rise_late fall_early fall_late]} {
            error "unparsed arrival at the core root: $line"
        }
        set waveform [[get_clocks $clock] waveform]
        if {$edge eq "^" && $rise_late ne "---"} {
            set rise [expr {$rise_late - [sta::time_sta_ui [lindex $waveform 0]]}]
            set high [expr {[sta::time_sta_ui [lindex $waveform 1]] - [sta::time_sta_ui [lindex $waveform 0]]}]
        }
        if {$edge eq "v" && $fall_late ne "---"} {
            set fall [expr {$fall_late - [sta::time_sta_ui [lindex $waveform 1]]}]
        }
    }
    if {$rise eq "" || $fall eq ""} {
        result 0 "$mode: no rise and fall arrival at the core root"
    } else {
        puts [format "FIGURE %-5s core root duty-cycle distortion %+.3f ns (rise %.3f, fall %.3f), high phase %.3f ns" \
            $mode [expr {$fall - $rise}] $rise $fall [expr {$high + $fall - $rise}]]
    }
}

verdict check_clocks
