# ============================================================================
# flat_timing.tcl : slice crossings and clock arrivals, both levels flat
# ============================================================================

# One session times one mode at one corner, because with several corners
# loaded a fast corner can take slow delays.
set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
file mkdir $out_dir

source flow/settings/platform.tcl

proc need_file {path} {
    if {$path eq "" || ![file readable $path]} {
        puts "FLAT ERROR missing input file '$path'"
        exit 1
    }
    return $path
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set cell_lib ""
foreach {name lib suffix} $all_corners {
    if {$name eq $corner} {
        set cell_lib $lib
        set sram_suffix $suffix
    }
}
if {$cell_lib eq ""} {
    puts "FLAT ERROR unknown corner $corner"
    exit 1
}

define_corners $corner
read_liberty [need_file $platform/lib/$cell_lib.lib]
foreach master $sram_masters {
    read_liberty [need_file $platform/lib/${master}_$sram_suffix.lib]
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

# The slice links as a module of the top, so the design has no LEF and is
# timed from Liberty alone.
read_verilog [need_file $::env(FLAT_SLICE_NETLIST)]
read_verilog [need_file $::env(FLAT_TOP_NETLIST)]
if {![link_design mooreite_tc]} {
    puts "FLAT ERROR the top does not link"
    exit 1
}

set slices [lsort [lmap cell [get_cells *] {
    expr {[get_property $cell ref_name] eq "tc_slice" ? [get_full_name $cell] : [continue]}
}]]
if {[llength $slices] != 4} {
    puts "FLAT ERROR [llength $slices] slice instances, 4 expected"
    exit 1
}

set slice_spef [need_file $::env(FLAT_SLICE_SPEF)]
foreach slice $slices {
    read_spef -path $slice $slice_spef
}
read_spef [need_file $::env(FLAT_TOP_SPEF)]
set estimated [expr {[info exists ::env(FLAT_ESTIMATED)] && $::env(FLAT_ESTIMATED) eq "1"}]
if {$estimated} {
    puts "FLAT NOTE the top's parasitics are estimated from its global routes, not extracted"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The top's constraints in the sign-off mode, with clocks propagated
# through both levels' trees
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc [need_file constraints/mooreite_tc.sdc]
set_propagated_clock [all_clocks]

# A planted fault, for the check's own test
if {[info exists ::env(FLAT_FAULT)] && $::env(FLAT_FAULT) ne ""} {
    source [need_file $::env(FLAT_FAULT)]
}

# ----------------------------------------------------------------------------
# Parasitic annotation
# ----------------------------------------------------------------------------

# A driver without parasitics, or with them only in part, counts only if
# its net has a load.
with_output_to_variable report {report_parasitic_annotation -report_unannotated}
set unannotated 0
set listed 0
set counts 0
set named 0
foreach line [split $report "\n"] {
    set name [string trim $line]
    if {[regexp {^Found (\d+) (partially )?unannotated} $name -> count]} {
        incr listed $count
        incr counts
        continue
    }
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        puts "FLAT ERROR unparsed line of the annotation report: $line"
        exit 1
    }
    incr named
    set loads 0
    foreach net [get_nets -quiet -of_objects $pin] {
        incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    }
    if {$loads} {
        incr unannotated
        puts "FLAT NOTE loaded driver without parasitics: $name"
    }
}
if {$counts != 2 || $listed != $named} {
    puts "FLAT ERROR the annotation report counts $listed drivers and lists $named"
    exit 1
}

# ----------------------------------------------------------------------------
# Mean clock arrival of each slice
# ----------------------------------------------------------------------------

# An unclocked pin has no finite arrival.
proc clock_arrival {pin side} {
    set time [get_property $pin arrival_${side}_rise]
    if {![string is double -strict $time] || abs($time) > 1e6} {
        return nan
    }
    return $time
}

# A register's latency is taken midway between early and late, as the port
# budgets take it. SRAMs and clock gates are no sinks of the tree.
set sinks [open $out_dir/clock_$mode\_$corner.csv w]
puts $sinks "level,instance,pin,kind,early_ns,late_ns"
set mean_sum [dict create]
set mean_count [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    set cell [get_property $pin instance]
    set level hub
    foreach slice $slices {
        if {[string match $slice/* $name]} {
            set level $slice
        }
    }
    set kind register
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        set kind sram
    } elseif {[get_property $cell is_clock_gate]} {
        set kind gate
    }
    if {[string match *BIST* [get_property $pin lib_pin_name]]} continue
    set early [clock_arrival $pin min]
    set late  [clock_arrival $pin max]
    puts $sinks "$level,[get_full_name $cell],$name,$kind,$early,$late"
    if {$kind eq "register" && $early ne "nan" && $late ne "nan"} {
        if {![dict exists $mean_sum $level]} {
            dict set mean_sum $level 0.0
        }
        dict set mean_sum $level [expr {[dict get $mean_sum $level] + ($early + $late) / 2.0}]
        dict incr mean_count $level
    }
}

# Each slice's clock pin, at the first cell inside the slice
foreach slice $slices {
    set loads [get_pins -quiet -of_objects [get_nets -quiet $slice/clk] -filter "direction == input"]
    if {$loads eq ""} {
        puts "FLAT ERROR no clock load inside $slice"
        exit 1
    }
    foreach pin $loads {
        puts $sinks "$slice,$slice,[get_full_name $pin],slice_clock,[clock_arrival $pin min],[clock_arrival $pin max]"
    }
}
close $sinks

set means [dict create]
foreach slice $slices {
    if {![dict exists $mean_count $slice]} {
        puts "FLAT ERROR no clocked register in $slice"
        exit 1
    }
    dict set means $slice [expr {[dict get $mean_sum $slice] / [dict get $mean_count $slice]}]
}

# ----------------------------------------------------------------------------
# Crossing paths
# ----------------------------------------------------------------------------

# The worst path through every slice pin, late and early. A path's points
# show where it enters and leaves a slice; the pin's time is taken at the
# slice's own cell on that pin, so the slice's part leaves out the few um
# of wire between that cell and the pin edge.
proc slice_of {name} {
    foreach slice $::slices {
        if {[string match $slice/* $name]} {
            return $slice
        }
    }
    return ""
}

# The leaf loads of a slice output outside that slice, inside another
# slice where the net runs straight to it
proc outer_loads {pin} {
    set loads {}
    foreach net [get_nets -quiet -of_objects $pin] {
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            if {![get_property $load is_hierarchical]} {
                lappend loads $load
                continue
            }
            set name [get_full_name $load]
            set slice [slice_of $name]
            set port [string range $name [string length $slice/] end]
            lappend loads {*}[get_pins -quiet -of_objects [get_nets -quiet $slice/$port] \
                                  -filter "direction == input"]
        }
    }
    return $loads
}

# Where a path leaves or enters a slice: the driver of each output, with
# any loads of the slice's own on its net, and the loads of each input
set out_driver [dict create]
set in_load    [dict create]
foreach slice $slices {
    foreach pin [get_pins $slice/*] {
        set port [string range [get_full_name $pin] [string length $slice/] end]
        set net  [get_nets -quiet $slice/$port]
        if {[get_property $pin direction] eq "input"} {
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                dict set in_load [get_full_name $load] [list $slice $port]
            }
        } else {
            set own [lmap load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                get_full_name $load
            }]
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                dict set out_driver [get_full_name $driver] [list $slice $port $own]
            }
        }
    }
}

set crossings [open $out_dir/crossings_$mode\_$corner.csv w]
puts $crossings "mode,corner,check,path,slack_ns,startpoint,endpoint,slice,pin,direction,pin_arrival_ns,mean_arrival_ns,end_arrival_ns,margin_ns"
set seen [dict create]
set path_count 0
set quiet_pins 0
set quiet [open $out_dir/quiet_$mode\_$corner.csv w]
puts $quiet "slice,pin"
foreach slice $slices {
    foreach pin [get_pins $slice/*] {
        set port [string range [get_full_name $pin] [string length $slice/] end]
        if {$port eq "clk"} continue

        set direction [expr {[get_property $pin direction] eq "input" ? "input" : "output"}]
        set inner [get_pins -quiet -of_objects [get_nets -quiet $slice/$port] \
                       -filter "direction == $direction"]
        if {$inner eq ""} {
            incr quiet_pins
            puts $quiet "$slice,$port"
            continue
        }

        # An output's driver can feed the slice's own logic too, so its
        # paths are also taken through the loads outside.
        set through [list -through $inner]
        if {$direction eq "output"} {
            set outer [outer_loads $pin]
            if {$outer eq ""} {
                incr quiet_pins
                puts $quiet "$slice,$port"
                continue
            }
            lappend through -through $outer
        }
        foreach {check delay} {setup max hold min} {
            set ends [find_timing_paths {*}$through -path_delay $delay -group_path_count 1]
            if {![llength $ends]} {
                if {$check eq "setup"} {
                    incr quiet_pins
                    puts $quiet "$slice,$port"
                }
                continue
            }
            set end [lindex $ends 0]
            set names [lmap point [get_property $end points] {get_full_name [$point pin]}]
            set key "$check [join $names { }]"
            if {[dict exists $seen $key]} continue
            dict set seen $key 1
            incr path_count

            set slack [get_property $end slack]
            set start [get_full_name [get_property $end startpoint]]
            set stop  [get_full_name [get_property $end endpoint]]
            set end_arrival [get_property $end arrival]
            set margin [expr {[$end margin] * 1e9}]

            # Exits and entries along the path
            set written 0
            set previous ""
            foreach point [get_property $end points] {
                set name    [get_full_name [$point pin]]
                set arrival [expr {[$point arrival] * 1e9}]
                if {[dict exists $out_driver $previous]} {
                    lassign [dict get $out_driver $previous] crossed crossed_port own
                    if {$name ni $own} {
                        puts $crossings [join [list $mode $corner $check $path_count $slack $start $stop \
                            $crossed $crossed_port out $previous_arrival [dict get $means $crossed] \
                            $end_arrival $margin] ,]
                        incr written
                    }
                }
                if {[dict exists $in_load $name]} {
                    lassign [dict get $in_load $name] crossed crossed_port
                    puts $crossings [join [list $mode $corner $check $path_count $slack $start $stop \
                        $crossed $crossed_port in $arrival [dict get $means $crossed] $end_arrival $margin] ,]
                    incr written
                }
                set previous $name
                set previous_arrival $arrival
            }
            if {!$written} {
                puts "FLAT ERROR a path through $slice/$port crosses no slice edge: $names"
                exit 1
            }
        }
    }
}
close $crossings
close $quiet

# ----------------------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------------------

set summary [open $out_dir/summary_$mode\_$corner.csv w]
puts $summary "item,value"
puts $summary "setup_slack_ns,[worst_slack -max]"
puts $summary "hold_slack_ns,[worst_slack -min]"
puts $summary "unannotated_drivers,$unannotated"
puts $summary "crossing_paths,$path_count"
puts $summary "pins_without_paths,$quiet_pins"
puts $summary "slice_parasitics,$slice_spef"
puts $summary "top_parasitics,$::env(FLAT_TOP_SPEF)"
puts $summary "estimated_top,$estimated"
foreach slice $slices {
    puts $summary "mean_arrival_$slice\_ns,[dict get $means $slice]"
}
close $summary
puts "FLAT DONE $mode $corner: $path_count crossing paths"
