# ============================================================================
# views.tcl : slice abstract and timing views, per corner
# ============================================================================

source flow/open.tcl

# The views come from the routed slice, so its clock tree is in every arc.
set ::clock_tree_built 1
open_previous

set views  $::env(SLICE_VIEWS)
set corner $::env(VIEW_CORNER)

# The stage's own extraction, with the capacitance of this corner as
# sign-off scales it
set spef [file rootname $::env(PREVIOUS)].spef
set file [open $spef]
set text [read $file]
close $file
set scale [dict get $corner_capacitance $corner]
if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
    error "no capacitance unit of 1 PF in $spef"
}
set file [open $views/tc_slice_$corner.spef w]
puts -nonewline $file $text
close $file
read_spef $views/tc_slice_$corner.spef

write_timing_model -corner $corner -library_name tc_slice_$corner -cell_name tc_slice \
    $views/tc_slice_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/tc_slice.lef
}
