# ============================================================================
# handoff_views.tcl : top timing view and abstract, one corner a session
# ============================================================================

source flow/open.tcl

# The views come from the routed top, so both clock trees are in every arc.
set ::clock_tree_built 1
open_previous

set corner $::env(VIEW_CORNER)
set out    $::env(HANDOFF_OUT)
file mkdir $out

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The flow writes one extraction with each corner's capacitance scale in
# its unit line, so the file must carry this corner's scale.
set spef $::env(HANDOFF_SPEF)
set file [open $spef]
set head [read $file 4096]
close $file
set scale [dict get $corner_capacitance $corner]
if {![regexp {\*C_UNIT\s+([0-9.]+)\s+PF} $head -> unit] || $unit != $scale} {
    puts "HANDOFF ERROR $spef does not carry the $corner capacitance scale $scale"
    exit 1
}
read_spef $spef

# ----------------------------------------------------------------------------
# Mean clock arrival at the top's registers
# ----------------------------------------------------------------------------

# The port delays count from this mean, midway between early and late.
# The slices are blocks here, and clock gates are no sinks of the tree.
set means [open $out/mooreite_tc_clocks_$corner.csv w]
puts $means "clock,registers,mean_ns"
foreach clock {clk cfg_clk} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_property $pin instance]
        if {[get_property $cell is_macro] || [get_property $cell is_memory]
            || [get_property $cell is_clock_gate]} continue
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]
            || abs($early) > 1e6 || abs($late) > 1e6} {
            puts "HANDOFF ERROR no clock arrival at [get_full_name $pin]"
            exit 1
        }
        set sum [expr {$sum + ($early + $late) / 2.0}]
        incr count
    }
    if {!$count} {
        puts "HANDOFF ERROR no register on $clock"
        exit 1
    }
    puts $means "$clock,$count,[expr {$sum / $count}]"
}
close $means

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -corner $corner -library_name mooreite_tc_$corner -cell_name mooreite_tc \
    $out/mooreite_tc_$corner.lib

# The abstract is finished outside this session: its obstructions are
# drawn again from the outline, the notch and the pins.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/mooreite_tc_abstract.lef
}
