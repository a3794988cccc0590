# ============================================================================
# top_estimate.tcl : top netlist and estimated parasitics before routing
# ============================================================================

# Until the top is routed and extracted, flat timing takes its wires as the
# router's estimate from the latest database.
source flow/open.tcl
if {![file readable $::env(PREVIOUS)]} {
    puts "ESTIMATE ERROR missing database '$::env(PREVIOUS)'"
    exit 1
}
open_previous

set spef    $::env(ESTIMATE_SPEF)
set netlist $::env(ESTIMATE_NETLIST)
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[llength [$net getGuides]]} {
        set routed 1
        break
    }
}
if {$routed} {
    estimate_parasitics -global_routing -spef_file $spef
} else {
    estimate_parasitics -placement -spef_file $spef
}
write_verilog $netlist
puts "ESTIMATE DONE $netlist and $spef from $::env(PREVIOUS)"
