# ----------------------------------------------------------------------------
# cts_repair.tcl  Clock ports, port budgets and repair after the tree
# ----------------------------------------------------------------------------

# ------------------------------------------------------------------ Bare clock ports
# The tree builder can leave a clock of a few registers without a tree, and
# sign-off wants every clock port to drive one buffer. Such a port gets a
# buffer for every eight of its loads, which keeps the fanout limit of 8.
set block [ord::get_db_block]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
        set net [$bterm getNet]
        set loads [lmap iterm [$net getITerms] {
            expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
        }]
        if {[llength $loads] < 2} continue
        for {set first 0} {$first < [llength $loads]} {incr first 8} {
            set group [lrange $loads $first [expr {$first + 7}]]
            insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $group] \
                -buffer_name [$bterm getName]_root -net_name [$bterm getName]_root
        }
        utl::info FLW 951 "Clock port [$bterm getName] buffered for [llength $loads] loads."
    }
}

# ------------------------------------------------------------------ Scan outputs
# Chains end on core registers, which shift mode times against the mean
# arrival of both trees, and the receive tree comes about 0.5 ns later. Hold
# repair will not delay a Q pin that also feeds a functional output, so each
# scan output gets a delay cell ahead of its port buffer.
foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    set driver ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        utl::warn FLW 952 "Scan output [$bterm getName] has no port buffer, and gets no delay cell."
        continue
    }
    # A port buffer kept by dont_touch is freed for the insertion alone
    set port_buffer [get_cells [$driver getName]]
    unset_dont_touch $port_buffer
    set delay [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins [$driver getName]/A] \
        -buffer_name scan_out_delay -net_name scan_out_delay]
    set_dont_touch [list $delay $port_buffer]
}

# ------------------------------------------------------------------ Port budgets
# The budgets follow the mean clock arrival, which exists only now
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------ Repair
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
