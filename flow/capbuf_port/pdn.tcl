# ----------------------------------------------------------------------------
# pdn.tcl  Power grid of the port partition
# ----------------------------------------------------------------------------

# ------------------------------------------------------------------ Connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------ Core grid
# Rails on Metal1 and TopMetal1 straps, which are the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60 \
    -spacing 5.00 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ------------------------------------------------------------------ SRAM grid
# The SRAMs' supply pins run north on Metal4 (VDD! in the 47 um next to the
# pin edge, VDDARRAY! above it), so Metal5 straps every 15 um cross both.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist \
    -voltage_domains CORE -halo {2.00 2.00}
add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -pitch 15.00 -offset 3.00 -spacing 5.50
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
