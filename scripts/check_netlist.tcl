# ----------------------------------------------------------------------------
# check_netlist.tcl  Netlist and parasitics of one level for the checks
# ----------------------------------------------------------------------------

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_DB)

set out $::env(CHECK_OUT)
file mkdir [file dirname $out]
write_verilog $out.v.tmp

# Routed metal is extracted with the layout's own RC settings, the LEF's via
# resistance among them. Before routing the wires are estimated from the
# placement, which for a built clock tree gives its buffered nets their length.
source [file join [file dirname [info script]] .. flow common parasitics.tcl]
if {[string match {[56]_*} [file tail $::env(CHECK_DB)]]} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $out.spef.tmp
} else {
    estimate_parasitics -placement -spef_file $out.spef.tmp
}

file rename -force $out.v.tmp $out.v
file rename -force $out.spef.tmp $out.spef
puts "netlist $out.v and parasitics $out.spef from [file tail $::env(CHECK_DB)]"
