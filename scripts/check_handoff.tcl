# ----------------------------------------------------------------------------
# check_handoff.tcl  Hand-off constraints and models read in a fresh session
# ----------------------------------------------------------------------------

set level $::env(CHECK_LEVEL)
set sdc   $::env(CHECK_SDC)
set failures 0

proc fail {text} {
    puts "FAIL  $::level [file tail $::sdc]: $text"
    incr ::failures
}

# ============================================================================
# Views
# ============================================================================

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $level

# ============================================================================
# Constraints
# ============================================================================

if {[catch {read_sdc $sdc} message]} {
    fail "read_sdc stopped: $message"
    puts "FAIL  $level [file tail $sdc]"
    exit 1
}

# ------------------------------------------------------------------ Clocks
set channel [open $sdc]
set text [read $channel]
close $channel

set named {}
foreach {match name} [regexp -all -inline {(?:^|\n)\s*create(?:_generated)?_clock\s[^\n]*-name\s+(\S+)} $text] {
    lappend named $name
}
if {![llength $named]} {
    fail "creates no clock"
}
foreach name $named {
    set clock [sta::find_clock $name]
    if {$clock eq "NULL" || $clock eq ""} {
        fail "clock $name was not created"
    } elseif {[$clock is_virtual]} {
        fail "clock $name has no source pin"
    }
}

# ------------------------------------------------------------------ Ports
# The constraints as read, written out with every object expanded
set written [file join $::env(CHECK_WORK) [file rootname [file tail $sdc]].written.sdc]
write_sdc -no_timestamp $written
set channel [open $written]
set effective [read $channel]
close $channel

proc ports_of {command} {
    set found {}
    foreach line [split $::effective \n] {
        if {[lindex [split $line] 0] ne $command} {
            continue
        }
        foreach {match braced plain} [regexp -all -inline {get_ports (?:\{([^\}]+)\}|([^\s\]]+))} $line] {
            foreach name [concat $braced $plain] {
                dict set found $name 1
            }
        }
    }
    return $found
}
set delayed_inputs  [ports_of set_input_delay]
set delayed_outputs [ports_of set_output_delay]

# A port without a delay must start or end a bounded path, or be held by
# case analysis or carry a clock
set data_pins [dict create]
foreach pin [all_registers -data_pins] {
    dict set data_pins [get_full_name $pin] 1
}

set unconstrained {}
set idle 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    set pin [sta::get_port_pin $port]
    if {[sta::is_clock_src $pin] || [sta::pin_sim_logic_value $pin] in {0 1}} {
        continue
    }
    set direction [sta::port_direction $port]
    if {$direction eq "input"} {
        if {[dict exists $delayed_inputs $name]} {
            continue
        }
        set paths [find_timing_paths -from $port -path_delay max -group_path_count 1]
    } elseif {$direction eq "output"} {
        if {[dict exists $delayed_outputs $name]} {
            continue
        }
        set paths [find_timing_paths -to $port -path_delay max -group_path_count 1]
    } else {
        continue
    }
    if {[llength $paths]} {
        continue
    }

    # A port whose paths stop at an arc that case analysis disables, such as
    # an idle test clock at its mux, reaches no check in this mode
    if {$direction eq "input"} {
        set open [find_timing_paths -from $port -path_delay max -unconstrained -group_path_count 100]
    } else {
        set open [find_timing_paths -to $port -path_delay max -unconstrained -group_path_count 100]
    }
    set reached {}
    foreach path $open {
        set end [$path pin]
        if {[dict exists $data_pins [get_full_name $end]] || [$end is_top_level_port]} {
            lappend reached [get_full_name $end]
        }
    }
    if {[llength $reached]} {
        lappend unconstrained "$name to [lindex $reached 0]"
    } else {
        incr idle
    }
}
if {[llength $unconstrained]} {
    fail "[llength $unconstrained] ports unconstrained: [lrange $unconstrained 0 9]"
}

# ------------------------------------------------------------------ Budgets
# Bits of one bus with the same check are counted together
proc bus_summary {items} {
    set groups [dict create]
    foreach item $items {
        regexp {^(\S+?)(\[\d+\])? \((.*)\)$} $item -> base index check
        dict lappend groups [list $base $check] $item
    }
    set text {}
    dict for {key members} $groups {
        lassign $key base check
        if {[llength $members] > 1} {
            lappend text "$base, [llength $members] bits ($check)"
        } else {
            lappend text [lindex $members 0]
        }
    }
    return [join $text "; "]
}

# A budget must reach a check at setup and at hold, which a partition model
# without arcs from this mode's clock does not give. An input whose paths all
# end at a port buffer without loads is unread and counts as idle.
set untimed {}
set budgeted 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    set pin [sta::get_port_pin $port]
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        continue
    }
    if {[dict exists $delayed_inputs $name]} {
        set side -from
    } elseif {[dict exists $delayed_outputs $name]} {
        set side -to
    } else {
        continue
    }
    incr budgeted
    foreach {delay check} {max setup min hold} {
        if {[llength [find_timing_paths $side $port -path_delay $delay -group_path_count 1]]} {
            continue
        }
        if {$side eq "-from"} {
            set read 0
            foreach path [find_timing_paths -from $port -path_delay $delay -unconstrained -group_path_count 100] {
                set end [$path pin]
                if {[$end is_load] || [$end is_top_level_port]} {
                    set read 1
                }
            }
            if {!$read} {
                incr idle
                break
            }
        }
        lappend untimed "$name ($check)"
    }
}
if {[llength $untimed]} {
    fail "[llength $untimed] port budgets reach no check: [bus_summary $untimed]"
}

# ------------------------------------------------------------------ Endpoints
sta::redirect_string_begin
check_setup -verbose -generated_clocks
set report [string trim [sta::redirect_string_end]]
if {$report ne ""} {
    fail "check_setup reports:\n$report"
}

# ============================================================================
# Timing models of the level
# ============================================================================

# Every corner's model needs setup and hold from one pin at each scan input,
# scan_en and test_mode, and clock to output at each scan output. A scan
# port with a budget in this mode must have these from a pin that carries a
# clock here, or the chip cannot time it through the model.
proc model_arcs {cell} {
    set arcs [dict create]
    foreach set [$cell timing_arc_sets] {
        set from [$set from]
        if {$from eq "NULL"} {
            continue
        }
        dict lappend arcs [[$set to] name] [list [$from name] [$set role]]
    }
    return $arcs
}

proc model_ports {cell} {
    set names {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_bus]} {
            set members [$port member_iterator]
            while {[$members has_next]} {
                lappend names [[$members next] name]
            }
            $members finish
        } else {
            lappend names [$port name]
        }
    }
    $ports finish
    return $names
}

# Pins from which a port has every role asked for
proc related_pins {arcs port roles} {
    set found {}
    set pins {}
    if {[dict exists $arcs $port]} {
        foreach arc [dict get $arcs $port] {
            lassign $arc pin role
            if {$role in $roles} {
                dict lappend found $pin $role
                if {$pin ni $pins} {
                    lappend pins $pin
                }
            }
        }
    }
    set complete {}
    foreach pin $pins {
        set all 1
        foreach role $roles {
            if {$role ni [dict get $found $pin]} {
                set all 0
            }
        }
        if {$all} {
            lappend complete $pin
        }
    }
    return $complete
}

proc carries_clock {name} {
    set port [get_ports -quiet $name]
    if {![llength $port]} {
        return 0
    }
    set pin [sta::get_port_pin $port]
    return [expr {[sta::is_clock_src $pin] && [sta::pin_sim_logic_value $pin] ni {0 1}}]
}

if {![info exists ::env(CHECK_MODELS)] || ![llength $::env(CHECK_MODELS)]} {
    fail "no timing model of $level was given"
}
set timed [dict create]
foreach model $::env(CHECK_MODELS) {
    if {![file exists $model]} {
        fail "[file tail $model] is missing"
        continue
    }
    set before [get_libs *]
    read_liberty $model
    set library {}
    foreach candidate [get_libs *] {
        if {$candidate ni $before} {
            set library $candidate
        }
    }
    set cell [expr {$library eq "" ? "NULL" : [$library find_liberty_cell $level]}]
    if {$cell eq "NULL" || $cell eq ""} {
        fail "[file tail $model] has no cell $level"
        continue
    }
    set arcs  [model_arcs $cell]
    set ports [model_ports $cell]
    set tail  [file tail $model]

    set scan_inputs  [lsearch -all -inline -glob $ports {scan_in\[*}]
    set scan_outputs [lsearch -all -inline -glob $ports {scan_out\[*}]
    if {![llength $scan_inputs] || ![llength $scan_outputs]} {
        fail "$tail has no scan ports"
    }
    set missing {}
    foreach port [concat $scan_inputs scan_en test_mode] {
        if {$port ni $ports} {
            lappend missing "$port (no pin)"
        } elseif {![llength [related_pins $arcs $port {setup hold}]]} {
            lappend missing "$port (setup and hold)"
        }
    }
    foreach port $scan_outputs {
        if {![llength [related_pins $arcs $port {{Reg Clk to Q}}]]} {
            lappend missing "$port (clock to output)"
        }
    }
    if {[llength $missing]} {
        fail "$tail lacks [llength $missing] scan arcs: [join $missing {; }]"
    }

    set untimed {}
    foreach port [concat $scan_inputs $scan_outputs] {
        if {[dict exists $delayed_inputs $port]} {
            set pins [related_pins $arcs $port {setup hold}]
        } elseif {[dict exists $delayed_outputs $port]} {
            set pins [related_pins $arcs $port {{Reg Clk to Q}}]
        } else {
            continue
        }
        set clocked [lmap pin $pins {if {[carries_clock $pin]} {set pin} else continue}]
        if {![llength $clocked]} {
            lappend untimed "$port (from [join $pins {, }])"
        }
        foreach pin $clocked {
            dict lappend timed "$pin $tail" $port
        }
    }
    if {[llength $untimed]} {
        fail "$tail gives [llength $untimed] budgeted scan ports no arc from a clock of this mode: [join [lsort -dictionary $untimed] {; }]"
    }
}
dict for {key ports} $timed {
    lassign $key pin model
    if {[string match *_slow.lib $model]} {
        puts "INFO  $level [file tail $sdc]: [llength $ports] scan ports timed from $pin in the model: [join [lsort -dictionary $ports] { }]"
    }
}

if {$failures} {
    puts "FAIL  $level [file tail $sdc]"
    exit 1
}
puts "PASS  $level [file tail $sdc]: [llength $named] clocks, [llength [get_ports *]] ports, $budgeted budgets, $idle idle in this mode"
