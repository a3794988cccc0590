# ============================================================================
# grid_tc_slice.tcl : slice power grid on Metal5 and TopMetal1
# ============================================================================

source flow/open.tcl
open_previous

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The straps on TopMetal1 are the slice's supply pins, which the top joins
# from TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width \
    -pitch $strap_pitch -spacing [expr {$strap_pitch / 2.0 - $strap_width}] \
    -offset $strap_offset
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAMs' supply pins run upright on Metal4, so Metal5 straps cross them
# and climb to TopMetal1.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE \
    -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width \
    -pitch $sram_strap_pitch -spacing [expr {$sram_strap_pitch / 2.0 - $sram_strap_width}] \
    -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers [list Metal5 $strap_layer]

pdngen

save_stage
