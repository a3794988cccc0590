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

# Where the level's settings give them, the kit's cut resistances replace
# the platform's estimates, and each corner reads the capacitance scaled as
# sign-off scales it.
if {[info exists cut_resistance]} {
    foreach {layer ohms} $cut_resistance {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/$stage.spef
if {[info exists corner_capacitance]} {
    set file [open $build_dir/$stage.spef]
    set text [read $file]
    close $file
    foreach {corner cell_lib sram_suffix} $corners {
        regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $corner_capacitance $corner] PF" scaled
        set file [open $build_dir/$stage.$corner.spef w]
        puts -nonewline $file $scaled
        close $file
        read_spef -corner $corner $build_dir/$stage.$corner.spef
    }
    read_constraints
    foreach {corner cell_lib sram_suffix} $corners {
        read_spef -corner $corner $build_dir/$stage.$corner.spef
    }
} else {
    read_spef $build_dir/$stage.spef
}
report_stage_timing
report_clock_tree
report_design_area > $reports/$stage.area.rpt
