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
    }
}
