# ============================================================================
# final.tcl : checks, timing on extracted wires and the final views
# ============================================================================

source flow/open.tcl
open_previous

check_placement

# The router's checker runs afresh on the whole design.
drt::check_drc -output_file $reports/$stage.drc.rpt
set file [open $reports/$stage.drc.rpt]
set markers [regexp -all {violation type} [read $file]]
close $file
set_router_violations $markers

set antennas [check_antennas -report_file $reports/$stage.antenna.rpt]
puts "antenna violations: $antennas"

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage
write_verilog $build_dir/$stage.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/$stage.spef
read_spef $build_dir/$stage.spef
report_stage_timing
report_clock_tree
report_design_area > $reports/$stage.area.rpt
