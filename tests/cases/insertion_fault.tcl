# ============================================================================
# insertion_fault.tcl : broken and slow clock tree in slice 2
# ============================================================================

# The cell that clocks the first register of slice 2 is cut from the
# timing graph, so the registers behind it get no clock arrival.
foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[string match u_slice2/* [get_full_name $pin]]} {
        set register $pin
        break
    }
}
foreach pin [get_pins -of_objects [get_nets -of_objects $register] -filter "direction == output"] {
    set_disable_timing [get_property $pin instance]
}

# Every other clock buffer of slice 2 takes three times its delay.
set buffers [get_cells u_slice2/clkbuf*]
if {![llength $buffers]} {
    error "no clock buffers in u_slice2"
}
set_timing_derate -early 3.0 -clock -cell_delay $buffers
set_timing_derate -late  3.0 -clock -cell_delay $buffers
