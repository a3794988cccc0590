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

# A path's launch, and its data time inside the slices and inside the top.
# A register launches at its clock arrival, so its clock to output counts
# to its own level. Every later step counts to the slices only where both
# of its pins lie in one slice, so a wire between two slices, or between a
# slice and the hub, counts to the top. A path from a port starts at the
# port's arrival.
proc owner_of {pin} {
    expr {[get_property $pin is_port] ? "" : [slice_of [get_full_name $pin]]}
}

proc path_levels {end check} {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    set points [get_property $end points]
    set pin [[lindex $points 0] pin]
    set previous [expr {[[lindex $points 0] arrival] * 1e9}]
    set launch $previous
    if {![get_property $pin is_port]} {
        foreach candidate [get_pins -of_objects [get_property $pin instance]] {
            if {[get_property $candidate is_register_clock]} {
                set launch [clock_arrival $candidate $side]
            }
        }
        if {$launch eq "nan"} {
            puts "FLAT ERROR no clock arrival at the register of [get_full_name $pin]"
            exit 1
        }
    }
    set owner [owner_of $pin]
    set parts [dict create slice 0.0 top 0.0]
    dict set parts [expr {$owner eq "" ? "top" : "slice"}] [expr {$previous - $launch}]
    foreach point [lrange $points 1 end] {
        set arrival [expr {[$point arrival] * 1e9}]
        set next [owner_of [$point pin]]
        set level [expr {$owner ne "" && $next eq $owner ? "slice" : "top"}]
        dict set parts $level [expr {[dict get $parts $level] + $arrival - $previous}]
        set previous $arrival
        set owner $next
    }
    list $launch [dict get $parts slice] [dict get $parts top]
}

set levels [open $out_dir/levels_$mode\_$corner.csv w]
puts $levels "path,check,launch_ns,slice_ns,top_ns"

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
            puts $levels [join [list $path_count $check {*}[path_levels $end $check]] ,]
        }
    }
}
close $crossings
close $quiet
close $levels

# ----------------------------------------------------------------------------
# Worst path of each class
# ----------------------------------------------------------------------------

# Registers and SRAMs by level, and the ports. A class is a pair of
# startpoint and endpoint sets, and one between slices pairs each slice with
# the other three.
set registers [dict create hub {}]
foreach slice $slices {
    dict set registers $slice {}
}
foreach cell [all_registers -edge_triggered] {
    set owner [slice_of [get_full_name $cell]]
    dict lappend registers [expr {$owner eq "" ? "hub" : $owner}] $cell
}
set hub_registers [dict get $registers hub]
set slice_registers [concat {*}[lmap slice $slices {dict get $registers $slice}]]
set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]

set classes [list \
    within_hub     [list [list $hub_registers $hub_registers]] \
    hub_to_slice   [list [list $hub_registers $slice_registers]] \
    slice_to_hub   [list [list $slice_registers $hub_registers]] \
    slice_to_slice [lmap slice $slices {
        list [dict get $registers $slice] \
             [concat {*}[lmap other $slices {
                 expr {$other eq $slice ? [continue] : [dict get $registers $other]}
             }]]
    }] \
    within_slice   [lmap slice $slices {
        list [dict get $registers $slice] [dict get $registers $slice]
    }] \
    port_to_slice  [list [list $inputs $slice_registers]] \
    slice_to_port  [list [list $slice_registers $outputs]] \
    port_to_hub    [list [list $inputs $hub_registers]] \
    hub_to_port    [list [list $hub_registers $outputs]] \
    port_to_port   [list [list $inputs $outputs]]]

set class_file [open $out_dir/classes_$mode\_$corner.csv w]
puts $class_file "class,check,slack_ns,startpoint,endpoint,launch_ns,arrival_ns,required_ns,slice_ns,top_ns"
set class_report [open $out_dir/classes_$mode\_$corner.rpt w]
foreach {class pairs} $classes {
    foreach {check delay} {setup max hold min} {
        set worst ""
        foreach pair $pairs {
            lassign $pair from to
            foreach end [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1] {
                if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
                    set worst $end
                }
            }
        }
        if {$worst eq ""} {
            puts $class_file "$class,$check,none,,,,,,,"
            continue
        }
        set start [get_property [lindex [get_property $worst points] 0] pin]
        set stop  [get_property $worst endpoint]
        lassign [path_levels $worst $check] launch in_slices in_top
        puts $class_file [join [list $class $check [get_property $worst slack] [get_full_name $start] \
            [get_full_name $stop] $launch [get_property $worst arrival] [get_property $worst required] \
            $in_slices $in_top] ,]

        # The same path in full, for the report
        set origin [expr {[get_property $start is_port] ? $start : [get_property $start instance]}]
        puts $class_report "Class $class, $check, $mode, $corner"
        with_output_to_variable text {
            report_checks -from $origin -to $stop -path_delay $delay -format full_clock_expanded \
                -fields {slew cap fanout} -digits 3
        }
        puts $class_report $text
    }
}
close $class_file
close $class_report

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
