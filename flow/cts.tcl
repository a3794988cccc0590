# ============================================================================
# cts.tcl : clock tree, then setup and hold against it
# ============================================================================

source flow/open.tcl
open_previous

set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

set tree_args [list -buf_list $tree_buffers -root_buf $tree_root_buffer \
                   -sink_clustering_size $tree_cluster_size]
stage_hook cts
clock_tree_synthesis {*}$tree_args

# ----------------------------------------------------------------------------
# Timing against the tree
# ----------------------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival once the tree
# stands, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

repair_timing -setup -setup_margin $tree_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage_timing
report_clock_tree
report_design_area > $reports/$stage.area.rpt

save_stage
