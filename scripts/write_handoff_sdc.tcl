# ----------------------------------------------------------------------------
# write_handoff_sdc.tcl  Stand-alone hand-off constraints of one mode
# ----------------------------------------------------------------------------

# The mode's constraints are sourced on the routed layout of one corner, with
# every SDC command and object query wrapped, so that each command is written
# out with its variables, sources and port budgets resolved and is then run
# from that text. The text is what the hand-off file holds, so the session
# times exactly what the file says.

# The router's shell runs a script command by command, which breaks the
# line numbers that carry each comment over, so the script sources itself
# once as a whole
if {![info exists ::handoff_whole]} {
    set ::handoff_whole 1
    source [info script]
    exit 0
}

package require json

set level      $::env(HANDOFF_LEVEL)
set mode       $::env(HANDOFF_MODE)
set corner     $::env(HANDOFF_CORNER)
set run        $::env(HANDOFF_RUN)
set source_sdc [file normalize $::env(HANDOFF_SDC)]
set project    [file normalize $::env(HANDOFF_PROJECT)]

# The constraints must be the ones that sign-off judged on this layout
if {[info exists ::env(HANDOFF_SIGNOFF_REPORT)] && $::env(HANDOFF_SIGNOFF_REPORT) ne ""} {
    package require sha256
    set channel [open $::env(HANDOFF_SIGNOFF_REPORT)]
    set inputs [dict get [json::json2dict [read $channel]] inputs]
    close $channel
    set key constraints/[file tail $source_sdc]
    if {![dict exists $inputs $key]} {
        puts "ERROR sign-off did not judge $key"
        exit 1
    }
    if {[sha2::sha256 -hex -file $source_sdc] ne [dict get $inputs $key]} {
        puts "ERROR $source_sdc differs from the $key that sign-off judged on run $run"
        exit 1
    }
}

# ============================================================================
# Routed layout at one corner
# ============================================================================

foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_def $::env(HANDOFF_DEF)

# The SPEF of the sign-off extraction gives its own hierarchy divider
set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(HANDOFF_SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(HANDOFF_SPEF)
sta::set_path_divider /

set ::clock_tree_built 1

# ============================================================================
# Mean clock arrival
# ============================================================================

namespace eval handoff {
    variable depth     0
    variable objects   [dict create]
    variable arrivals  [dict create]
    variable lines     {}
    variable emitted   [dict create]
    variable title     ""
    variable sources   [dict create]
    variable delays    {}
    variable visited   [dict create]
}

proc handoff::is_macro {pin} {
    set inst [sta::sta_to_db_inst [$pin instance]]
    return [[$inst getMaster] isBlock]
}

# The active edge of a register's clock pin, or "" for a clock gate or
# divider, whose output is itself a clock
proc handoff::active_edge {pin} {
    set vertex [lindex [$pin vertices] 0]
    set edges  [$vertex out_edge_iterator]
    set active ""
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q" combinational}} {
            continue
        }
        if {[sta::is_clock [$edge to_pin]]} {
            set active ""
            break
        }
        set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
    $edges finish
    return $active
}

# Early and late latency of one clock's active edge at a register, midway
# between the two; "" where the clock does not reach the pin
proc handoff::pin_latency {pin clock edge} {
    sta::redirect_string_begin
    report_arrival -digits 6 $pin
    set text [sta::redirect_string_end]

    set waveform [[lindex [get_clocks $clock] 0] waveform]
    set times {}
    foreach line [split $text \n] {
        if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> name source rise_early rise_late fall_early fall_late]} {
            continue
        }
        if {$name ne $clock} {
            continue
        }
        set offset [sta::time_sta_ui [lindex $waveform [expr {$source eq "^" ? 0 : 1}]]]
        if {$edge eq "rise"} {
            set pair [list $rise_early $rise_late]
        } else {
            set pair [list $fall_early $fall_late]
        }
        foreach time $pair {
            if {[string is double -strict $time]} {
                lappend times [expr {$time - $offset}]
            }
        }
    }
    if {![llength $times]} {
        return ""
    }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# Mean over every register of the clock, macros and clock gates left out,
# as {mean count}; {0.0 0} for a clock that reaches no register here
proc handoff::mean_arrival {clock} {
    variable arrivals
    if {[dict exists $arrivals $clock]} {
        return [dict get $arrivals $clock]
    }
    foreach other [sta::all_clocks] {
        if {![$other is_virtual] && ![$other is_propagated]} {
            handoff::real::set_propagated_clock $other
        }
    }
    set total 0.0
    set count 0
    foreach pin [sta::all_registers -clock_pins] {
        if {[is_macro $pin]} {
            continue
        }
        set edge [active_edge $pin]
        if {$edge eq ""} {
            continue
        }
        set latency [pin_latency $pin $clock $edge]
        if {$latency eq ""} {
            continue
        }
        set total [expr {$total + $latency}]
        incr count
    }
    set result [list [expr {$count ? $total / $count : 0.0}] $count]
    dict set arrivals $clock $result
    return $result
}

# The budgets count from this mark, which the port delay commands turn into
# plain numbers
proc at_mean_arrival {clock} {
    incr handoff::depth
    set clock [get_name [lindex [handoff::real::get_clocks $clock] 0]]
    handoff::mean_arrival $clock
    incr handoff::depth -1
    return [list -clock $clock -reference_pin mean_arrival:$clock]
}

# ============================================================================
# Source files and their comments
# ============================================================================

proc handoff::file_lines {path} {
    variable sources
    if {![dict exists $sources $path]} {
        set channel [open $path]
        dict set sources $path [split [read $channel] \n]
        close $channel
    }
    return [dict get $sources $path]
}

proc handoff::is_ruled {line} {
    return [regexp {^#\s*=+\s*$} $line]
}

proc handoff::is_command_line {line} {
    variable commands
    return [expr {[lindex [regexp -inline {^\s*(\S+)} $line] 1] in $commands}]
}

# The ruled title above a line, as {index text}, or {}
proc handoff::title_above {lines index} {
    for {set i [expr {$index - 1}]} {$i >= 2} {incr i -1} {
        if {[is_ruled [lindex $lines $i]] && [is_ruled [lindex $lines [expr {$i - 2}]]]} {
            return [list $i [string trim [string range [lindex $lines [expr {$i - 1}]] 1 end]]]
        }
    }
    return {}
}

# The comment block that belongs to the command at index: the nearest one
# above it, across variable settings and blank lines, but not across another
# constraint or a ruled title
proc handoff::comment_above {lines index} {
    set i [expr {$index - 1}]
    while {$i >= 0} {
        set line [lindex $lines $i]
        if {[is_ruled $line] || [is_command_line $line]} {
            return {}
        }
        if {[string match "#*" [string trim $line]]} {
            break
        }
        incr i -1
    }
    if {$i < 0} {
        return {}
    }
    set last $i
    while {$i >= 0 && [string match "#*" [string trim [lindex $lines $i]]] && ![is_ruled [lindex $lines $i]]} {
        incr i -1
    }
    set block {}
    foreach line [lrange $lines [expr {$i + 1}] $last] {
        lappend block [string trim $line]
    }
    return [list [expr {$i + 1}] $block]
}

# Comments between a file's banner and its first title or command
proc handoff::preamble {lines} {
    set i 0
    while {$i < [llength $lines] && [string match "#*" [lindex $lines $i]]} {
        incr i
    }
    set block {}
    foreach line [lrange $lines $i end] {
        if {[is_ruled $line] || [is_command_line $line]} {
            break
        }
        if {[string match "#*" [string trim $line]]} {
            lappend block [string trim $line]
        } elseif {[llength $block]} {
            break
        }
    }
    return $block
}

proc handoff::emit {text} {
    variable lines
    lappend lines $text
}

# Title and comment of the calling SDC line, each once
proc handoff::annotate {frame} {
    variable emitted
    variable title
    if {[dict get $frame type] ne "source" || ![dict exists $frame file]} {
        return
    }
    set path  [dict get $frame file]
    set lines [file_lines $path]
    set index [expr {[dict get $frame line] - 1}]

    variable visited
    if {![dict exists $visited $path]} {
        dict set visited $path 1
        set preamble [preamble $lines]
        if {[llength $preamble]} {
            emit ""
            foreach line $preamble {
                emit $line
            }
        }
    }

    set above [title_above $lines $index]
    if {[llength $above] && "$path:[lindex $above 0]" ne $title} {
        set title "$path:[lindex $above 0]"
        emit ""
        emit "# [string repeat = 76]"
        emit "# [lindex $above 1]"
        emit "# [string repeat = 76]"
        emit ""
    }

    set comment [comment_above $lines $index]
    if {[llength $comment] && ![dict exists $emitted "$path:[lindex $comment 0]"]} {
        dict set emitted "$path:[lindex $comment 0]" 1
        emit ""
        foreach line [lindex $comment 1] {
            emit $line
        }
    }
}

# ============================================================================
# Object queries
# ============================================================================

# Each query returns its objects and remembers the text that finds them again
set handoff::queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells
                      all_inputs all_outputs all_clocks all_registers current_design
                      get_fanin}

# A query that starts from other objects, or traces the netlist, is written
# as the names that it found, since its own text would hold the session's
# object handles
set handoff::kinds {Pin get_pins Instance get_cells Net get_nets Port get_ports}

proc handoff::names_query {result} {
    variable kinds
    set kind ""
    set names {}
    foreach object $result {
        if {![regexp {_p_([A-Za-z]+)$} $object -> class] || ![dict exists $kinds $class]} {
            error "no query writes an object of $object"
        }
        if {$kind ne "" && $kind ne [dict get $kinds $class]} {
            error "a query returned objects of more than one kind"
        }
        set kind [dict get $kinds $class]
        lappend names [string map {[ \[ ] \] * \* ? \?} [get_full_name $object]]
    }
    return "\[$kind [list $names]\]"
}

foreach query $handoff::queries {
    rename ::$query ::handoff::real::$query
    proc ::$query {args} [string map [list QUERY $query] {
        incr handoff::depth
        set result [handoff::real::QUERY {*}$args]
        incr handoff::depth -1
        if {"QUERY" ni {all_inputs all_outputs all_clocks all_registers current_design} && ![llength $result]} {
            error "QUERY $args matches nothing on the routed $::level"
        }
        set words [list QUERY]
        set handles 0
        foreach word $args {
            if {[regexp {_p_[A-Za-z]+} $word]} {
                set handles 1
            }
            lappend words [join $word " "]
        }
        if {$handles || "QUERY" eq "get_fanin"} {
            dict set handoff::objects $result [handoff::names_query $result]
        } else {
            dict set handoff::objects $result "\[$words\]"
        }
        return $result
    }]
}

# ============================================================================
# Constraints
# ============================================================================

set handoff::commands {
    create_clock create_generated_clock group_path set_clock_gating_check set_clock_groups
    set_clock_latency set_clock_sense set_sense set_clock_transition set_clock_uncertainty
    set_data_check set_disable_timing set_false_path set_ideal_latency set_ideal_network
    set_ideal_transition set_input_delay set_max_delay set_max_time_borrow set_min_delay
    set_min_pulse_width set_multicycle_path set_output_delay set_propagated_clock
    set_case_analysis set_drive set_driving_cell set_fanout_load set_input_transition set_load
    set_logic_dc set_logic_one set_logic_zero set_max_area set_max_capacitance set_max_fanout
    set_max_transition set_min_capacitance set_operating_conditions set_port_fanout_number
    set_resistance set_timing_derate set_units set_wire_load_mode set_wire_load_model
    set_disable_inferred_clock_gating unset_case_analysis unset_clock_latency
    unset_propagated_clock unset_path_exceptions unset_input_delay unset_output_delay
    unset_timing_derate set_hierarchy_separator
}

# A word of the written command: objects as the query that found them, and
# numbers to 0.1 ps
proc handoff::word {word} {
    variable objects
    if {[dict exists $objects $word]} {
        return [dict get $objects $word]
    }
    if {[regexp {_p_[A-Za-z]+} $word]} {
        error "an object list reached a constraint without a query that names it: $word"
    }
    if {[string is double -strict $word] && ![string is integer -strict $word]} {
        set word [format %.4f $word]
        regsub {0+$} $word "" word
        regsub {\.$} $word ".0" word
        return $word
    }
    return [list $word]
}

proc handoff::ns {value} {
    return [format %.3f $value]
}

# Port delays against the mean arrival: inputs arrive the mean later, and
# outputs are required the mean later, so the budget of an output shrinks
# by it. Setup budgets take the slow corner's mean and hold budgets the fast
# corner's, which is pessimistic at the other corner in both cases.
proc handoff::resolve_budget {command words} {
    variable fast_arrivals
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0 || ![string match mean_arrival:* [lindex $words $at+1]]} {
        return [list $words ""]
    }
    set clock [string range [lindex $words $at+1] [string length mean_arrival:] end]
    set words [lreplace $words $at $at+1]

    if {"-max" in $words && "-min" ni $words} {
        set side max
        lassign [mean_arrival $clock] mean count
        set corner $::corner
    } elseif {"-min" in $words && "-max" ni $words} {
        set side min
        if {$::corner eq "fast"} {
            lassign [mean_arrival $clock] mean count
            set corner $::corner
        } elseif {![dict exists $fast_arrivals $clock]} {
            error "no fast-corner arrival of $clock for its hold budget"
        } else {
            lassign [dict get $fast_arrivals $clock] mean count
            set corner fast
        }
    } else {
        error "$command against the mean arrival of $clock needs exactly one of -max and -min"
    }

    set at [lsearch -exact $words -$side]
    set budget [lindex $words $at+1]
    if {$command eq "set_input_delay"} {
        set delay [expr {$budget + $mean}]
    } else {
        set delay [expr {$budget - $mean}]
    }
    set words [lreplace $words $at+1 $at+1 [ns $delay]]

    if {$count} {
        set note "# $clock mean arrival [ns $mean] ns at $count registers, $::level run $::run, $corner corner"
    } else {
        set note "# $clock reaches no register of $::level, so the budget counts from its ideal edge"
    }
    lappend handoff::delays [list $clock $corner [ns $mean] $count]
    return [list $words $note]
}

proc handoff::constraint {command words} {
    variable depth
    if {$depth > 0} {
        return [handoff::real::$command {*}$words]
    }
    annotate [info frame -2]

    lassign [resolve_budget $command $words] words note
    set text [list $command]
    foreach word $words {
        lappend text [word $word]
    }
    set text [join $text " "]
    if {$note ne ""} {
        emit $note
    }
    emit $text

    # The written line is what the session runs
    incr depth
    set result [uplevel #0 $text]
    incr depth -1
    return $result
}

foreach command $handoff::commands {
    if {[info commands ::$command] eq ""} {
        continue
    }
    rename ::$command ::handoff::real::$command
    proc ::$command {args} "handoff::constraint $command \$args"
}

# ============================================================================
# Sourcing
# ============================================================================

# Only the constraint files are followed. The budget helper of the sign-off
# command is left out, since at_mean_arrival above stands in for it.
rename ::source ::handoff::real::source
proc ::source {path args} {
    if {[string match /opt/signoff/* $path]} {
        return
    }
    uplevel 1 [list ::handoff::real::source $path {*}$args]
}

# Every command that the constraint files run is a Tcl builtin, an object
# query or a wrapped constraint; anything else would be lost from the file
set handoff::allowed [concat $handoff::queries $handoff::commands at_mean_arrival \
    {::handoff::real::source set expr foreach if list lindex llength lappend lsort concat join split string
     info file source incr format for while min max puts dict unset append
     get_name get_full_name}]

# Only commands at the level of the files themselves are judged
proc handoff::step {command op} {
    variable allowed
    if {[info level] != 1} {
        return
    }
    set name [lindex [regexp -inline {^\s*(\S+)} $command] 1]
    if {$name ni $allowed && ![string match ::tcl::* $name] && ![string match tcl::mathfunc::* $name]} {
        error "$name in the constraints has no counterpart in the hand-off file"
    }
}

if {[info exists ::env(HANDOFF_FAST_ARRIVALS)] && $::env(HANDOFF_FAST_ARRIVALS) ne ""} {
    set channel [open $::env(HANDOFF_FAST_ARRIVALS)]
    set handoff::fast_arrivals [read $channel]
    close $channel
} else {
    set handoff::fast_arrivals [dict create]
}

trace add execution ::handoff::real::source enterstep handoff::step
::source $source_sdc
trace remove execution ::handoff::real::source enterstep handoff::step

# Clocks are propagated on the routed level, as sign-off times it
handoff::emit ""
handoff::emit "# [string repeat = 76]"
handoff::emit "# Routed clocks"
handoff::emit "# [string repeat = 76]"
handoff::emit ""
handoff::emit "set_propagated_clock \[all_clocks\]"
handoff::real::set_propagated_clock [handoff::real::all_clocks]

# ============================================================================
# Results
# ============================================================================

set channel [open $::env(HANDOFF_ARRIVALS) w]
puts $channel $handoff::arrivals
close $channel

foreach {clock value} $handoff::arrivals {
    lassign $value mean count
    puts [format "%-10s %-6s %-12s mean arrival %.3f ns at %d registers" $level $corner $clock $mean $count]
}

# Cross-check against the mean that sign-off recorded for the same clock,
# mode and corner, where it recorded one
if {[info exists ::env(HANDOFF_SIGNOFF_REPORT)] && $::env(HANDOFF_SIGNOFF_REPORT) ne ""} {
    set channel [open $::env(HANDOFF_SIGNOFF_REPORT)]
    set figures [dict get [json::json2dict [read $channel]] figures]
    close $channel
    foreach {clock value} $handoff::arrivals {
        set key clock_arrival_${clock}_${mode}_$::env(HANDOFF_CORNER_NAME)_ns
        if {![dict exists $figures $key]} {
            continue
        }
        set recorded [dict get $figures $key]
        if {[dict exists $recorded value]} {
            set recorded [dict get $recorded value]
        }
        set difference [expr {abs([lindex $value 0] - $recorded)}]
        if {$difference > 0.002} {
            puts "ERROR $clock mean arrival [format %.4f [lindex $value 0]] ns differs from sign-off's [format %.4f $recorded] ns"
            exit 1
        }
        puts "INFO  $clock mean arrival agrees with sign-off's within [format %.1f [expr {$difference * 1000}]] ps"
    }
}

if {![info exists ::env(HANDOFF_OUT)] || $::env(HANDOFF_OUT) eq ""} {
    exit 0
}

# ------------------------------------------------------------------ File
set banner [lindex [handoff::file_lines $source_sdc] 1]
regsub {^#\s*\S+\s+} $banner "" description
set relative constraints/[file tail $source_sdc]

set channel [open $::env(HANDOFF_OUT) w]
puts $channel "# [string repeat - 76]"
puts $channel "# [file tail $::env(HANDOFF_OUT)]  $description, hand-off"
puts $channel "# [string repeat - 76]"
puts $channel ""
set header "Generated by scripts/write_handoff_sdc.tcl from $relative and the\
    files it sources, on the routed $level of run $run. Port budgets that count from\
    the mean clock arrival at the registers are written as plain numbers, setup\
    budgets with the slow corner's mean and hold budgets with the fast corner's.\
    Edit the source constraints, not this file."
set row "#"
foreach word $header {
    if {[string length "$row $word"] > 78} {
        puts $channel $row
        set row "#"
    }
    append row " $word"
}
puts $channel $row
set previous "#"
foreach line $handoff::lines {
    if {$line eq "" && $previous eq ""} {
        continue
    }
    puts $channel $line
    set previous $line
}
close $channel
puts "INFO  wrote $::env(HANDOFF_OUT)"
