# ----------------------------------------------------------------------------
# synth.tcl  Gate-level synthesis of one level
# ----------------------------------------------------------------------------

set_thread_count $::env(NUM_CORES)

# ------------------------------------------------------------------ Libraries
# The slow corner comes first because the first library sets the time unit.
# Macro views follow the standard cells.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ------------------------------------------------------------------ Design rules
# Registers are kept one for one with the RTL, so the RTL check at sign-off
# can pair them. Same polarity keeps every flop storing its own RTL value.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ------------------------------------------------------------------ Sources
foreach parameter $::env(SYNTH_PARAMETERS) {
    read_rtl -parameter $parameter
}
read_rtl -top $::env(DESIGN_NAME) -ignore_assertions {*}$::env(SYNTH_SOURCES)
link_design $::env(DESIGN_NAME)
set sdc_dirs {}
foreach folder $::env(SYNTH_SDC_DIRS) {
    lappend sdc_dirs -read_dir $folder
}
read_sdc {*}$sdc_dirs $::env(SYNTH_SDC)

# ------------------------------------------------------------------ Build
# The top's merge and window paths start at partition pins across the die,
# and a balanced build left them as ripple chains about 3 ns over the core
# period. The top is built for speed, for about 2% more cells, and the best
# of eight draws is kept, since one draw swung its worst path by 0.7 ns.
set goal {-goal balanced}
if {$::env(DESIGN_NAME) eq "capbuf"} {
    set goal {-goal speed -tries 8}
}
file mkdir $::env(SYNTH_REPORTS)
synthesize {*}$goal -stages $::env(SYNTH_STAGES)

# ------------------------------------------------------------------ Results
write_netlist $::env(SYNTH_NETLIST)
report_results                 > $::env(SYNTH_REPORTS)/results.txt
report_cell_usage              > $::env(SYNTH_REPORTS)/cells.txt
report_estimate -path_count 20 > $::env(SYNTH_REPORTS)/estimate.txt
report_checks -path_count 5    > $::env(SYNTH_REPORTS)/paths.txt
