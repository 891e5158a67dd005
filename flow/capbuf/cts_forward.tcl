# ----------------------------------------------------------------------------
# cts_forward.tcl  Forwarded readout clock from the readout leaves
# ----------------------------------------------------------------------------

# m_axis_aclk hangs on the core root, while the readout registers sit at the
# end of the tree, about 2.9 ns later, and their outputs then miss the 35%
# of the period that the pin budget leaves. The port is driven instead by a
# buffer on the tree net one level above the readout registers' leaves, so
# that the clock leaves its pin together with the data.
set block [ord::get_db_block]
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}
proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

set register NULL
foreach inst [$block getInsts] {
    if {[string match {u_output_fifo.m_axis_tdata*} [$inst getName]] &&
        [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        set register $inst
        break
    }
}
if {$register eq "NULL"} {
    utl::error FLW 993 "No readout register found for the forwarded clock."
}

set leaf   [[$register findITerm CLK] getNet]
set tap    $leaf
set parent [driver_of $leaf]
if {$parent ne "NULL" && [string match sg13g2_buf_* [[$parent getMaster] getName]]} {
    set above [[$parent findITerm A] getNet]
    if {[load_count $above] < 8} {
        set tap $above
    }
}
if {[load_count $tap] >= 8} {
    utl::error FLW 994 "Tree net [$tap getName] has no room for the forwarded clock."
}

# The root net carries the port's name from synthesis. It is renamed, so
# that the port's own net keeps that name and a flat netlist does not join
# the two.
set port [$block findBTerm m_axis_aclk]
set root [$port getNet]
$port disconnect
$root rename core_clk_root
set forward [odb::dbNet_create $block m_axis_aclk]
$port connect $forward
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] m_axis_aclk_buffer]
[$buffer findITerm A] connect $tap
[$buffer findITerm X] connect $forward
$buffer setLocation {*}[$register getLocation]
$buffer setPlacementStatus PLACED
utl::info FLW 995 "m_axis_aclk now leaves from tree net [$tap getName]."

# ------------------------------------------------------------------ Mux flops
# The tree builder balances each reference net against the core tree
# behind the mux gates, and on run T10 it put 3.4 to 3.8 ns of buffers
# ahead of the mux's own flops. The fast enable then changed 0.15 ns after
# the next rising edge at its gate. Each flop of the mux is driven from its
# test mux output again, through the inverter of a falling-edge flop where
# it has one, and the buffers that are left driving nothing are removed.
# The enable sits on the output itself, beside the gate, and the token and
# the reset, select and token synchronizers of its side share one buffer,
# because the eight flops of a side on one output broke the fanout limit of
# 8 and the clock slew limit.
proc clock_sink {inst} {
    set clock [$inst findITerm CLK]
    set driver [driver_of [$clock getNet]]
    if {$driver ne "NULL" && [string match sg13g2_inv_* [[$driver getMaster] getName]] &&
        ![string match clkbuf_* [$driver getName]]} {
        return [$driver findITerm A]
    }
    return $clock
}

set moved 0
foreach side {fast slow} {
    set test_mux [$block findInst u_clock_mux.u_${side}_test_mux.u_cell]
    set root [[$test_mux findITerm X] getNet]
    set flops_clock [odb::dbNet_create $block ${side}_mux_flops_clock]
    set flops_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] ${side}_mux_flops_buffer]
    [$flops_buffer findITerm A] connect $root
    [$flops_buffer findITerm X] connect $flops_clock
    $flops_buffer setLocation {*}[$test_mux getLocation]
    $flops_buffer setPlacementStatus PLACED
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match "u_clock_mux.${side}_*" $name] &&
            ![string match "u_clock_mux.u_${side}_*_sync.*" $name]} continue
        if {[$inst findITerm CLK] eq "NULL"} continue
        set net [expr {[string match "u_clock_mux.${side}_enable*" $name] ? $root : $flops_clock}]
        set sink [clock_sink $inst]
        if {[$sink getNet] ne $net} {
            $sink disconnect
            $sink connect $net
            incr moved
        }
    }
}

set removed 1
set buffers 0
while {$removed > 0} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} continue
        set output [$inst findITerm X]
        if {$output eq "NULL"} {
            set output [$inst findITerm Y]
        }
        set net [$output getNet]
        if {$net ne "NULL" && [load_count $net] > 0} continue
        foreach iterm [$inst getITerms] {
            $iterm disconnect
        }
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
        incr buffers
    }
}
utl::info FLW 997 "Clock mux flops on their test mux outputs: $moved clock pins moved, $buffers tree cells removed."

# ------------------------------------------------------------------ Shift-mode balance
# In shift mode scan_clk enters every tree at its test mux, and the tree
# builder balances the scan_clk net to those mux inputs alone. The core tree
# below its mux then reaches the top's registers about 2 ns after the APB
# and reference trees, and up to 1 ns after the partitions' receive trees,
# which breaks the port skew of shift mode and makes every crossing between
# those trees a hold path. Delay cells on the scan_clk inputs of the early
# trees act in shift mode alone, since the functional clocks enter the muxes
# on their other input. The reference muxes take six more than the others,
# because their flops no longer sit behind the tree builder's balancing
# buffers. The partitions' views give their scan_clk pins the insertion of
# the receive tree behind them, and the tree builder brings those pins that
# much earlier. The cells at those pins keep both partition clock pins
# within the window that the partition was signed off with (scan_clk up to
# 0.70 ns after core_clk, core_clk up to 1.10 ns after scan_clk), and they
# follow the top's core tree to the pins: with its trunks on Metal5 and
# TopMetal1, two cells put scan_clk 0.04 to 0.15 ns after core_clk at the
# slow corner (trial T58), and three up to 0.77 ns after (trial T56).
set shift_delays {
    u_pclk_test_mux.u_cell/A1               sg13g2_dlygate4sd3_1 3
    u_clock_mux.u_fast_test_mux.u_cell/A1   sg13g2_dlygate4sd3_1 9
    u_clock_mux.u_slow_test_mux.u_cell/A1   sg13g2_dlygate4sd3_1 9
    u_port*/scan_clk                        sg13g2_dlygate4sd3_1 2
    u_port*/scan_clk                        sg13g2_buf_4         1
}
foreach {pattern cell count} $shift_delays {
    foreach pin [get_pins $pattern] {
        set name [string map {. _ / _ * _} [get_full_name $pin]]
        for {set i 0} {$i < $count} {incr i} {
            set delay [insert_buffer -buffer_cell $cell -load_pins $pin \
                -buffer_name ${name}_shift_delay -net_name ${name}_shift_delay]
            set_dont_touch $delay
        }
    }
    utl::info FLW 998 "Shift-mode delay of $count cells $cell at [llength [get_pins $pattern]] pins $pattern."
}

# The partitions were signed off with a buffer of drive 4 at every pin. A
# delay cell at scan_clk would give the receive tree a slower edge than that,
# and it skews the tree enough to break shift-mode hold inside the partition.
foreach pin [get_pins u_port*/scan_clk] {
    set name [string map {. _ / _} [get_full_name $pin]]
    set_dont_touch [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
        -buffer_name ${name}_driver -net_name ${name}_driver]
}

# The partitions' chain heads sit on receive and core trees that reach them
# up to 0.3 ns after the mean arrival of scan_clk at the top's registers,
# against which the scan inputs' hold budget counts. Each scan input into a
# partition gets a delay cell beside the partition pin.
set delayed 0
foreach pin [get_pins u_port*/scan_in*] {
    set name [string map {. _ / _ \[ _ \] _} [get_full_name $pin]]
    set_dont_touch [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin \
        -buffer_name ${name}_delay -net_name ${name}_delay]
    incr delayed
}
utl::info FLW 999 "Hold delay cells at $delayed partition scan inputs."

source [file join [file dirname [info script]] .. common cts_repair.tcl]
