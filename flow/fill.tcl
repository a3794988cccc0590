# ============================================================================
# fill.tcl : filler cells in the gaps of the rows
# ============================================================================

source flow/open.tcl
open_previous

# Plain fill only: the kit's decap cells break rule M1.b.
filler_placement $fillers
global_connect
check_placement

save_stage
