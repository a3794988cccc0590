# ============================================================================
# port_timing_fault.py : a late request input in the top's slow view
# ============================================================================

# One nanosecond more setup on req0_valid, as a view would show that lost
# part of the clock tree's latency on that input
if corner == "slow":
    for arc in pins["req0_valid"]["arcs"]:
        if arc["type"] == "setup_rising":
            for table in arc["tables"].values():
                table.rows = [[value + 1.0 for value in row] for row in table.rows]
