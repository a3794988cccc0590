# ============================================================================
# handoff_spef.tcl : one level's parasitics at each corner, named
# ============================================================================

source flow/settings/platform.tcl
source flow/settings/$::env(LEVEL).tcl

set level  $::env(LEVEL)
set source $::env(HANDOFF_SOURCE)
set out    $::env(HANDOFF_OUT)
file mkdir $out

# The flow writes one extraction three times, and only the capacitance
# scale of its unit line tells the corners apart: the typical file has no
# corner in its name.
foreach {corner cell_lib sram_suffix} $all_corners {
    set spef [expr {$corner eq "typ" ? "$source/final.spef" : "$source/final.$corner.spef"}]
    if {![file readable $spef]} {
        puts "HANDOFF ERROR no parasitics $spef"
        exit 1
    }
    set file [open $spef]
    set head [read $file 4096]
    close $file
    set scale [dict get $corner_capacitance $corner]
    if {![regexp {\*C_UNIT\s+([0-9.]+)\s+PF} $head -> unit] || $unit != $scale} {
        puts "HANDOFF ERROR $spef does not carry the $corner capacitance scale $scale"
        exit 1
    }
    file copy -force $spef $out/${level}_$corner.spef
    puts "HANDOFF $spef is $corner, capacitance scale $unit"
}
