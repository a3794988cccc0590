# ============================================================================
# detail_place.tcl : port buffers, electrical repair and legal placement
# ============================================================================

source flow/open.tcl
open_previous

set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

estimate_parasitics -placement

# Every port that switches gets a buffer, outputs of the level's own
# strength.
buffer_ports -inputs {*}[expr {$input_buffer eq "" ? "" : [list -buffer_cell $input_buffer]}]
buffer_ports -outputs {*}[expr {$output_buffer eq "" ? "" : [list -buffer_cell $output_buffer]}]
repair_design

# Setup is repaired on legal places, since repairs made on the overlapping
# global placement were lost again in legalization.
stage_hook detail_place
detailed_placement
repair_timing -setup
improve_placement
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_stage_timing
report_design_area > $reports/$stage.area.rpt

save_stage
