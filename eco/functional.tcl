# ----------------------------------------------------------------------------
# functional.tcl  Functional netlist of the ECO layout for the proof
# ----------------------------------------------------------------------------

read_db $::env(EXPORT_DB)
set block [ord::get_db_block]

# The proof compares functional ports only, so the scan outputs go, and the
# fill and decap cells, which have no logic, are left out
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(EXPORT_NETLIST)
