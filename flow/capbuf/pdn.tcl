# ----------------------------------------------------------------------------
# pdn.tcl  Power grid of the capture buffer top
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
# Rails on Metal1, TopMetal1 straps up and TopMetal2 straps across, which are
# the block's supply pins. No TopMetal2 line is wider than 5 um, and the
# ring's two lines stand 5 um apart, so the wide-line spacing rule of
# TopMetal2 holds throughout.
#
# TopMetal1 is the only vertical signal layer over the banks, so its straps
# stand 151.2 um apart. With 75.6 um the top drew 0.09% of static IR drop
# (run S5), and its detailed routing started with more violations on
# TopMetal1 (trial T43 against T44).
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 5.00 -spacings 5.00 \
    -core_offsets 4.50
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 151.20 -offset 13.60 \
    -spacing 5.00 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 2.20 -pitch 75.60 -offset 13.60 \
    -spacing 5.00 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------ Partitions
# Their supply pins are TopMetal1 straps, joined from the TopMetal2 straps
# that cross them.
define_pdn_grid -name partition -macro -cells capbuf_port -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------ Banks
# The banks' supply pins run upright on Metal4 (VDD! near the pin edge,
# VDDARRAY! beyond it), so Metal5 straps every 15 um cross both.
define_pdn_grid -name bank -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist \
    -voltage_domains CORE -halo {2.00 2.00}
add_pdn_stripe -grid bank -layer Metal5 -width 2.00 -pitch 15.00 -offset 3.00 -spacing 5.50
add_pdn_connect -grid bank -layers {Metal4 Metal5}
add_pdn_connect -grid bank -layers {Metal5 TopMetal1}
