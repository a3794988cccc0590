# ============================================================================
# netlist.tcl : layout netlist and its copy for the equivalence check
# ============================================================================

read_db $::env(EQUIV_DB)
write_verilog $::env(EQUIV_NETLIST)

# The RTL ties scan_out low and the stitched chains drive it, so the check's
# copy goes without these ports, as does the reference.
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
if {$removed == 0} {
    error "equivalence netlist: no scan_out port in [$block getName]"
}
puts "equivalence netlist: $removed scan output bits taken off the copy"
write_verilog $::env(EQUIV_COPY)
