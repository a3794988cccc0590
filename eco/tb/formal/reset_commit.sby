# ============================================================================
# reset_commit.sby : proof of the register reset's commit in tc_regs
# ============================================================================

# prove: k-induction on the patched tc_regs. fault: the same property on a
# copy whose write channel opens before cfg_up, which must fail. cover:
# the states round the property are reached.

[tasks]
prove
fault
cover

[options]
prove: mode prove
prove: depth 8
fault: mode bmc
fault: depth 24
cover: mode cover
cover: depth 24
multiclock off

[engines]
smtbmc yices

[script]
read_verilog -formal -sv gate_model.sv
read_verilog -formal -sv tc_sync.sv
prove: read_verilog -formal -sv tc_regs.sv
cover: read_verilog -formal -sv tc_regs.sv
fault: read_verilog -formal -sv -DMAIN_ONLY tc_regs_fault.sv
prep -flatten -top tc_regs

[files]
gate_model.sv
reset_commit.svh
tc_sync.sv
prove: tc_regs.sv
cover: tc_regs.sv
fault: tc_regs_fault.sv
