# ============================================================================
# layout_hooks.tcl : layout tool settings by stage
# ============================================================================

proc stage_settings {stage where} {
    switch -- $where {
        detail_place {
            # Close every end within reach, not only the worst, and search
            # harder: at normal effort the top's repair stopped early on the
            # hub's slice-to-slice paths. The top has room to spare, so it
            # also buys speed with area more readily.
            set_opt_config -close_reachable 1
            set_effort high
            if {$::level eq "mooreite_tc"} {
                set_opt_config -area_per_period 10
            }
        }
        cts {
            # Without a bound the tree builder spends skew on timing, and
            # the port registers must stay near the mean arrival.
            lappend ::tree_args -max_skew $::tree_max_skew
        }
        eco {
            # Close every end within reach and buy the last picoseconds with
            # area: at its usual price the repair left input paths a few
            # picoseconds short, their port buffers unsized.
            set_opt_config -close_reachable 1
            set_opt_config -area_per_period 10
            set_effort high

            # Cells on routed nets stay where they are, and the die is not
            # placed again round the repairs.
            lappend ::setup_args -skip_cell_moves -skip_placing_again
            lappend ::hold_args -skip_placing_again

            # At the top a buffering pass put 2,927 buffers on the hub's long
            # wires for 21 ends 0.04 ns short, which the router could not
            # then route round the locked cells, so only steps that change a
            # few cells at a time are taken there.
            if {$::level eq "mooreite_tc"} {
                lappend ::setup_args -few_cells
            }
        }
        eco_route {
            # The router ends a call whose violations fall too slowly. At
            # the top's crowded corner by the notch, the ECO's reroute left
            # 622 violations that way, so further calls, each bounded in
            # time, go on while violations remain.
            set tries 0
            while {[detailed_route_num_drvs] > 0 && $tries < $::eco_route_tries} {
                detailed_route -droute_time_limit $::eco_route_seconds \
                    -output_drc $::reports/$::stage.drc.rpt -verbose 1
                incr tries
            }
        }
        detail_route {
            # Each round of repair is routed and extracted again, and a
            # round that loses is undone.
            repair_routed_timing -setup_margin $::route_setup_margin -hold_margin $::hold_margin \
                -extract_args [list -ext_model_file $::route_rules]
        }
    }
}
