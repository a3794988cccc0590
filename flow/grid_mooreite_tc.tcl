# ============================================================================
# grid_mooreite_tc.tcl : top power grid on TopMetal1 and TopMetal2
# ============================================================================

source flow/open.tcl
open_previous

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# TopMetal2 carries the top's supply pins and runs over the slices.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width \
    -pitch $strap_pitch -spacing [expr {$strap_pitch / 2.0 - $strap_width}] \
    -offset $strap_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width \
    -pitch $strap_pitch -spacing [expr {$strap_pitch / 2.0 - $strap_width}] \
    -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# A slice's supply pins are its TopMetal1 straps, reached from TopMetal2.
define_pdn_grid -name slices -macro -cells tc_slice -voltage_domains CORE
add_pdn_connect -grid slices -layers [list TopMetal1 $slice_strap_layer]

pdngen

save_stage
