# ============================================================================
# views.tcl : abstract and timing view of the slice, one corner a session
# ============================================================================

source flow/open.tcl
open_previous

set views  $::env(SLICE_VIEWS)
set corner $::env(VIEW_CORNER)

estimate_parasitics -placement
write_timing_model -corner $corner -library_name tc_slice_$corner -cell_name tc_slice \
    $views/tc_slice_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/tc_slice.lef
}
