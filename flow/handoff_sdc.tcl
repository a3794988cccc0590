# ============================================================================
# handoff_sdc.tcl : one level's constraints of one mode, resolved
# ============================================================================

source flow/open.tcl

# The constraints are read after the extraction, so that the port delays
# take their reference register from the routed clock tree, as sign-off
# does, and they are written out with every choice made.
set ::clock_tree_built 1
read_db $::env(PREVIOUS)
read_spef $::env(HANDOFF_SPEF)
read_constraints

write_sdc -no_timestamp $::env(HANDOFF_SDC)
