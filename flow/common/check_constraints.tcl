# ----------------------------------------------------------------------------
# check_constraints.tcl  Stop on unmatched constraints or open endpoints
# ----------------------------------------------------------------------------

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_DB)

# ------------------------------------------------------------------ Queries
# Each query of the SDC must find something. Queries with -quiet are left to
# the writer of the SDC.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query checked_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [checked_QUERY {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}
read_sdc $::env(CHECK_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query {}
    rename checked_$query $query
}
foreach line $unmatched {
    puts "unmatched: $line"
}

# ------------------------------------------------------------------ Setup
# scan_en, test_mode and the scan ports are left free in the functional
# constraints, so the scan pins of the flops and partitions and the scan
# outputs are the only ends allowed untimed. Resets are asynchronous inputs,
# and a port that carries a clock (m_axis_aclk) has no data delay.
set exempt_ports {scan_clk scan_en test_mode scan_in* scan_out* *rst_n}
set exempt_pins  {*/SCE */SCD */scan_en */test_mode */scan_in*}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend exempt_ports [get_full_name $source]
    }
}

sta::redirect_string_begin
check_setup -verbose
set report [sta::redirect_string_end]

# An end bounded by set_max_delay alone (the time bus, raw resets) shows as
# unconstrained in check_setup but has a timed path, which is enough.
proc timed {section name} {
    set object [get_pins -quiet $name]
    if {$object eq ""} {
        set object [get_ports -quiet $name]
    }
    if {$object eq ""} {
        return 0
    }
    if {[string match "input port*" $section]} {
        set paths [find_timing_paths -from $object -path_delay max]
    } else {
        set paths [find_timing_paths -to $object -path_delay max]
    }
    foreach path $paths {
        if {[string is double -strict [get_property $path slack]]} {
            return 1
        }
    }
    return 0
}

set problems {}
set section ""
foreach line [split $report "\n"] {
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> section]} {
        continue
    }
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    # Messages of the timer that land in the report are shown, not judged
    if {[regexp {^\[(INFO|WARNING) [A-Z]+-[0-9]+\]} $name]} {
        puts "note: $name"
        continue
    }
    if {$section eq ""} {
        lappend problems "unread: $line"
        continue
    }
    set allowed 0
    if {[regexp {input ports? missing|output ports? missing|unconstrained endpoint} $section]} {
        foreach pattern [concat $exempt_ports $exempt_pins] {
            if {[string match $pattern $name]} {
                set allowed 1
            }
        }
    }
    # Layout times scan_clk beside the functional clocks on purpose, so every
    # register of a level with a shift clock sees two clocks
    if {[regexp {multiple clocks} $section] && [llength [get_clocks -quiet scan_clk]] > 0} {
        set allowed 1
    }
    if {!$allowed && [regexp {input ports? missing|unconstrained endpoint} $section]} {
        set allowed [timed $section $name]
    }
    if {!$allowed} {
        lappend problems "$section: $name"
    }
}
foreach line $problems {
    puts "setup: $line"
}

set total [expr {[llength $unmatched] + [llength $problems]}]
if {$total > 0} {
    puts "FAIL: $total constraint problems"
    exit 1
}
puts "PASS: every query matches and every endpoint is constrained"
