# ----------------------------------------------------------------------------
# check_hierarchy.tcl  Both levels linked flat for the timing checks
# ----------------------------------------------------------------------------

set failures 0
set corner   $::env(CHECK_CORNER)

proc result {ok text} {
    if {$ok} {
        puts "PASS  $text"
    } else {
        puts "FAIL  $text"
        incr ::failures
    }
}

proc verdict {check} {
    if {$::failures > 0} {
        puts "$check ($::corner): $::failures items failed"
        exit 1
    }
    puts "$check ($::corner): all items passed"
}

proc need_file {path} {
    if {![file readable $path]} {
        puts "FAIL  cannot read $path"
        exit 1
    }
    return $path
}

# ============================================================================
# Libraries and netlists
# ============================================================================

# One corner a session, because a generated clock's latency mixes the
# corners when several are loaded
if {$corner ni {slow fast}} {
    error "corner $corner is neither slow nor fast"
}
foreach lib $::env(CHECK_[string toupper $corner]_LIBS) {
    read_liberty [need_file $lib]
}
read_verilog [need_file $::env(CHECK_PORT_NETLIST)]
read_verilog [need_file $::env(CHECK_TOP_NETLIST)]

set partitions {u_port0 u_port1 u_port2 u_port3}
set tree_built [expr {$::env(CHECK_TREE) eq "1"}]

# ============================================================================
# Modes
# ============================================================================

# Links the design afresh, which drops the constraints of the mode before,
# and reads the parasitics and the mode's constraints.
proc load_mode {mode} {
    if {![link_design capbuf]} {
        error "the top does not link"
    }
    foreach partition $::partitions {
        if {[llength [get_cells -quiet $partition]] != 1} {
            error "no partition instance $partition"
        }
    }

    read_spef [need_file $::env(CHECK_TOP_SPEF)]
    foreach partition $::partitions {
        read_spef -path $partition [need_file $::env(CHECK_PORT_SPEF)]
    }

    set ::clock_tree_built $::tree_built
    read_sdc [need_file [file join $::env(CHECK_SDC_DIR) capbuf_$mode.sdc]]
    flat_constraints $mode

    if {$::tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# ============================================================================
# Constraints that only the flat design needs
# ============================================================================

proc flat_constraints {mode} {
    # Receive crossings of each partition under the top's clock names, with
    # the bound of the partition's own constraints
    if {[llength [get_clocks -quiet core_clk]] == 1} {
        set core_period [get_property [get_clocks core_clk] period]
        foreach port {0 1 2 3} {
            set rx_clock [get_clocks -quiet rx_clk$port]
            if {[llength $rx_clock] != 1} continue
            set bound [expr {min([get_property $rx_clock period], $core_period)}]
            # Two-flop synchronizers and Gray pointers, as in the partition
            set_max_delay $bound -ignore_clock_latency -from $rx_clock -to [get_clocks core_clk]
            set_max_delay $bound -ignore_clock_latency -from [get_clocks core_clk] -to $rx_clock
            # Hold is meaningless on an asynchronous crossing into a synchronizer
            set_false_path -hold -from $rx_clock -to [get_clocks core_clk]
            set_false_path -hold -from [get_clocks core_clk] -to $rx_clock
        }
    }

    # The top bounds the time bus at the partition pins, which end no path
    # in a flat design, so the same 3.5 ns runs through them to the
    # synchronizers. In the test modes the bus is an ordinary path of
    # scan_clk, as in the top's own constraints.
    if {$mode in {shift capture}} {
        return
    }
    set gray [get_cells u_time.time_gray*]
    set bus  [get_pins u_port*/time_gray*]
    set_max_delay 3.5 -ignore_clock_latency -from $gray -through $bus
    # The receive side samples the bus asynchronously, so it has no hold check
    set_false_path -hold -from $gray -through $bus
}

# ============================================================================
# Clock arrivals
# ============================================================================

# {clock early late} of the rising edge at a register clock pin, counted
# from the source edge that causes it; empty where no clock arrives
proc clock_latency {pin} {
    with_output_to_variable text {report_arrival -digits 6 $pin}
    set found {}
    foreach line [split $text "\n"] {
        if {[string trim $line] eq ""} continue
        if {![regexp {^\((\S+) ([v^])\) r (\S+):(\S+) f \S+:\S+$} [string trim $line] -> clock edge early late]} {
            error "unparsed arrival of [get_full_name $pin]: $line"
        }
        if {$early eq "---"} continue
        set waveform [[get_clocks $clock] waveform]
        set edge_time [sta::time_sta_ui [lindex $waveform [expr {$edge eq "^" ? 0 : 1}]]]
        lappend found [list $clock [expr {$early - $edge_time}] [expr {$late - $edge_time}]]
    }
    return $found
}

# Level of a pin: the partition instance it lies in, or top
proc level_of {name} {
    if {[regexp {^(u_port[0-3])/} $name -> partition]} {
        return $partition
    }
    return top
}
