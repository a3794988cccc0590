# ============================================================================
# antenna.tcl : antenna check and repair on the detailed routes
# ============================================================================

source flow/open.tcl
open_previous

set_routing_layers -signal $signal_layers -clock $clock_layers

set before [check_antennas -report_file $reports/$stage.before.rpt]
puts "antenna violations before repair: $before"

# Diodes go in only where a net breaks a rule, and the nets they touch are
# routed again.
if {$before > 0} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_placement
    check_placement
    detailed_route -output_drc $reports/$stage.drc.rpt -verbose 1
    report_router_violations
}
set after [check_antennas -report_file $reports/$stage.rpt]
puts "antenna violations after repair: $after"

save_stage
