# ----------------------------------------------------------------------------
# check_handoff.tcl  Hand-off constraints read in a fresh session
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

# ------------------------------------------------------------------ Endpoints
sta::redirect_string_begin
check_setup -verbose -generated_clocks
set report [string trim [sta::redirect_string_end]]
if {$report ne ""} {
    fail "check_setup reports:\n$report"
}

if {$failures} {
    puts "FAIL  $level [file tail $sdc]"
    exit 1
}
puts "PASS  $level [file tail $sdc]: [llength $named] clocks, [llength [get_ports *]] ports, $idle idle in this mode"
