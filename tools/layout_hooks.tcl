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
        detail_route {
            # Each round of repair is routed and extracted again, and a
            # round that loses is undone.
            repair_routed_timing -setup_margin $::route_setup_margin -hold_margin $::hold_margin \
                -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]
        }
    }
}
