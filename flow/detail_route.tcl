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

# Where the level asks for it, the repair reads the kit's via resistances,
# which the platform's RC settings take as a tenth of them.
if {[info exists route_kit_vias] && $route_kit_vias} {
    foreach {layer ohms} $cut_resistance {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
}

# Where the level names a corner for it, the repair extracts with the
# rules' capacitance scaled as sign-off scales it at that corner, so that
# it closes what sign-off reads. On nominal capacitance the top's repair
# ended at +0.122 ns, and the same wires read -0.157 ns at the slow corner's
# scale (run 35). Resistance rows are kept as they are.
proc write_scaled_rules {source target scale} {
    set in [open $source]
    set out [open $target w]
    set resistance 0
    while {[gets $in line] >= 0} {
        if {[regexp {^Metal \d+ (\S+)} $line -> kind]} {
            set resistance [expr {$kind eq "RESOVER"}]
        }
        set fields [regexp -all -inline {\S+} $line]
        if {!$resistance && [llength $fields] == 4 && [string is double -strict [lindex $fields 0]]} {
            lassign $fields distance coupling fringe ohms
            set line [format "%s %g %g %s" $distance [expr {$coupling * $scale}] \
                          [expr {$fringe * $scale}] $ohms]
        }
        puts $out $line
    }
    close $in
    close $out
}

set route_rules $platform/rcx_patterns.rules
if {[info exists route_capacitance_corner]} {
    set route_rules $build_dir/$stage.rules
    write_scaled_rules $platform/rcx_patterns.rules $route_rules \
        [dict get $corner_capacitance $route_capacitance_corner]
}
stage_hook detail_route
report_router_violations

# The database is written before extraction, which drops the router's
# patches.
save_stage
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/$stage.spef
read_spef $build_dir/$stage.spef
report_stage_timing
