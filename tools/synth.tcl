# ============================================================================
# synth.tcl : gatesyn script for one level
# ============================================================================

set level   $::env(LEVEL)
set netlist $::env(SYNTH_NETLIST)

set_thread_count $::env(THREADS)

# Libraries
read_lef -tech $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# Each constant port gets a tie cell of its own, so that no tie net spans
# the die.
set_tie_cells -per_port

# Registers keep their names and polarity, so that the sign-off RTL check
# and the equivalence check can pair them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $box
}
read_rtl -top $level -library_dir $::env(RTL_DIR) {*}$boxes {*}$::env(RTL_FILES)
set_reset_inputs $::env(SYNTH_RESETS)

# The constraints source the sign-off command's port delay procedures.
set ::env(FLOW_SDC_MODE) layout
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize

# Reports
report_results
report_cell_usage
stat

write_netlist $netlist
