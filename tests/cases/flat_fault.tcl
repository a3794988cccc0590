# ============================================================================
# flat_fault.tcl : slow hub cells on slice 1's reset path
# ============================================================================

# Derates the hub's cells and wires on the worst reset path into slice 1 by
# ten, so that the path fails flat while the slice's own part is unchanged.
set loads [get_pins -of_objects [get_nets u_slice1/rst_n] -filter "direction == input"]
set ends  [find_timing_paths -through $loads -path_delay max -group_path_count 1]
if {![llength $ends]} {
    error "no reset path into u_slice1"
}
foreach point [get_property [lindex $ends 0] points] {
    set pin [$point pin]
    if {[string match u_slice* [get_full_name $pin]] || [get_property $pin is_port]} continue
    set_timing_derate -late 10.0 -cell_delay [get_property $pin instance]
    set_timing_derate -late 10.0 -net_delay [get_nets -of_objects $pin]
}
