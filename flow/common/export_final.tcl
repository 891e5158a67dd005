# ----------------------------------------------------------------------------
# export_final.tcl  Final DEF and netlists of one level
# ----------------------------------------------------------------------------

read_db $::env(EXPORT_DB)
set block  [ord::get_db_block]
set out    $::env(EXPORT_DIR)
set design $::env(DESIGN_NAME)

# ------------------------------------------------------------------ Obstructions
# Routing obstructions served the router alone and are not part of the layout
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}

# ------------------------------------------------------------------ Layout
write_def $out/$design.def

# ------------------------------------------------------------------ Netlists
# Fill cells have no function, so the netlist leaves them out
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/$design.v
