# ============================================================================
# detail_route.tcl : detailed routing on the global routes
# ============================================================================

source flow/open.tcl
open_previous

set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $reports/$stage.drc.rpt -verbose 1

# Setup and hold are repaired on extracted wires, since global routes read
# setup about half a nanosecond too late and hold too early.
set_dont_use $dont_use
stage_hook detail_route
report_router_violations

# The database is written before extraction, which drops the router's
# patches.
save_stage
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/$stage.spef
read_spef $build_dir/$stage.spef
report_stage_timing
