# ----------------------------------------------------------------------------
# check_tree_balance.tcl  Core clock balance across both levels
# ----------------------------------------------------------------------------

# The core skew across both levels is judged on the flat layout after
# routing. Before detailed routing it is estimated here on the global routes,
# from the top's own core sinks and the partition pins, each pin with the
# spread of the partition's core sinks that its slow view gives. The stage
# fails when the estimate leaves less than the reserve below the limit.
# With the trunks on Metal5 and TopMetal1, their extracted capacitance is
# about a third above the global routes' estimate, which makes the top's
# registers later once routed: trial T58 read 0.391 ns here and 0.655 ns on
# its flat layout, so the reserve is 0.30 ns.
set core_skew_limit 0.8
set routing_reserve 0.30
set partition_cell  capbuf_port
set core_clock      core_clk

foreach lib $::env(BALANCE_LIBS) {
    read_liberty $lib
}
read_db $::env(BALANCE_DB)
set ::clock_tree_built 1
read_sdc $::env(BALANCE_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/common/parasitics.tcl
estimate_parasitics -global_routing

# ------------------------------------------------------------------ View
# min_clock_tree_path and max_clock_tree_path of the core_clk pin, each as
# {slews values}
proc view_tree_paths {lib pin} {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    if {![regexp {lu_table_template\(template_11\)\s*\{[^\}]*index_1\("([^"]+)"\)} $text -> index]} {
        error "$lib has no slew template for its clock tree paths"
    }
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        error "$lib has no pin $pin"
    }
    set end [string first "    pin(" $text [expr {$start + 1}]]
    set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    set paths {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set pattern "timing_type : $kind;"
        append pattern {\s*cell_rise\(template_11\)\s*\{\s*values\("([^"]+)"\)}
        if {![regexp $pattern $body -> values]} {
            error "$lib gives $pin no $kind"
        }
        dict set paths $kind [list [split $index ,] [split $values ,]]
    }
    return $paths
}

proc table_at {table slew} {
    lassign $table slews values
    set last [expr {[llength $slews] - 1}]
    for {set i 0} {$i < $last} {incr i} {
        if {$slew <= [lindex $slews [expr {$i + 1}]]} break
    }
    set i [expr {min($i, $last - 1)}]
    set x0 [lindex $slews $i]
    set x1 [lindex $slews [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# ------------------------------------------------------------------ Arrivals
# Middle of the early and late rising arrival, counted from the clock's edge
proc core_middle {pin clock} {
    with_output_to_variable text {report_arrival -digits 6 $pin}
    foreach line [split $text "\n"] {
        if {[regexp "^\\($clock \\^\\) r (\\S+):(\\S+) f" [string trim $line] -> early late]} {
            if {$early eq "---"} break
            return [expr {($early + $late) / 2.0}]
        }
    }
    error "no rising $clock arrival at [get_full_name $pin]"
}

set view [lsearch -inline -glob $::env(BALANCE_LIBS) *${partition_cell}_slow.lib]
if {$view eq ""} {
    error "no slow partition view among the libraries"
}
set tree_paths [view_tree_paths $view core_clk]

set sinks {}
set partitions [get_cells -filter "ref_name == $partition_cell" *]
if {[llength $partitions] == 0} {
    error "no $partition_cell instance"
}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq $partition_cell} continue
    if {$core_clock ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
    set gated 0
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        if {[get_property $output is_clock]} {
            set gated 1
        }
    }
    if {$gated} continue
    lappend sinks [list [get_full_name $pin] [core_middle $pin $core_clock]]
}
if {[llength $sinks] == 0} {
    error "no top register on $core_clock"
}
set top [lsort -real -index 1 $sinks]

set ends {}
foreach cell $partitions {
    set pin [get_pins [get_full_name $cell]/core_clk]
    set middle [core_middle $pin $core_clock]
    set slew [get_property $pin slew_max_rise]
    set first [expr {$middle + [table_at [dict get $tree_paths min_clock_tree_path] $slew]}]
    set last  [expr {$middle + [table_at [dict get $tree_paths max_clock_tree_path] $slew]}]
    lappend ends [list [get_full_name $cell] $middle $first $last]
    puts [format "INFO  core clock at %s: pin %.3f ns, sinks %.3f to %.3f ns (slew %.3f ns)" \
        [get_full_name $cell] $middle $first $last $slew]
}

# ------------------------------------------------------------------ Balance
set top_first [lindex $top 0 1]
set top_last  [lindex $top end 1]
set partition_first [tcl::mathfunc::min {*}[lmap end $ends {lindex $end 2}]]
set partition_last  [tcl::mathfunc::max {*}[lmap end $ends {lindex $end 3}]]
set skew [expr {max($top_last, $partition_last) - min($top_first, $partition_first)}]
puts [format "INFO  core clock at the top's %d sinks: %.3f to %.3f ns (earliest %s, latest %s)" \
    [llength $top] $top_first $top_last [lindex $top 0 0] [lindex $top end 0]]
set ok [expr {$skew <= $core_skew_limit - $routing_reserve}]
puts [format "%s  core skew across both levels on the global routes %.3f ns, at most %.2f (limit %.1f less %.2f for routing)" \
    [expr {$ok ? "PASS" : "FAIL"}] $skew [expr {$core_skew_limit - $routing_reserve}] $core_skew_limit $routing_reserve]
if {!$ok} {
    exit 1
}
