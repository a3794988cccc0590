# ============================================================================
# mooreite_tc_eco2.toml : sign-off of the top after the status path ECO
# ============================================================================

include = ["signoff/mooreite_tc_eco.limits.toml", "signoff/mooreite_tc.power.toml",
           "signoff/mooreite_tc_eco2.frozen.toml"]

# The top holds four slices, 28 SRAMs and the hub: every tool gets twice
# its usual time.
patience = 2
design  = "designs/mooreite_tc_eco2.json"

# cfg_clk is clk divided by two outside the block, its rising edges aligned
# with clk's at the ports, and the SDC times paths between the two as
# synchronous (design specification, Section 7). The design still passes
# every signal between the two domains through a synchronizer or holds it
# behind one, so the crossing check takes the two clocks as unrelated and
# every crossing is declared below.

[files]
synth = "build/mooreite_tc_eco2/synth.v"
def   = "build/mooreite_tc_eco2/final.def"
gds   = "build/mooreite_tc_eco2/final.gds"

# The ECO starts from the routed top of release 1.1 (run 110), which the
# flow rebuilds with the same contents.
[frozen]
start  = "build/mooreite_tc_eco/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the status path ECO removes only the cells that no longer drive anything, and adds sinks to the clock tree: the flip-flops of the status reset, the rule capture and the error capture, with the end buffers that clock them. The exceptions are listed in the included file, which the patch stage's report gives. The buffers at slice pins and the timing repairs add cells and move none"

[[goal]]
figure = "cells_moved"
max    = 0

# Scan is stitched by the layout flow, after synthesis.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement"

# Resets: asserted asynchronously, released through two-stage synchronizers
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes  = ["func"]
reason = "rst_n reaches only u_core_reset, two flip-flops on clk whose second stage resets the core and the slices"

[[crossing]]
scheme = "reset"
from   = ["cfg_rst_n"]
to     = ["u_config_reset.stage1", "u_config_reset.stage2", "u_status_reset.stage1", "u_status_reset.stage2"]
modes  = ["func"]
reason = "cfg_rst_n reaches only u_config_reset, on cfg_clk, which resets the register file, and u_status_reset, on clk, which resets the status path"

# Commit and status handshakes
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.grant_q", "u_regs.commit_req_q", "u_commit.copy_req", "u_commit.core_up",
          "u_commit.core_loaded", "u_commit.u_grant_sync.stage2"]
modes  = ["func"]
reason = "the commit handshake: grant and commit request to the core, copy request, core state and the grant seen by the core back to the register side, each through tc_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_status.status_req", "u_regs.ack_q"]
modes  = ["func"]
reason = "the status handshake: the snapshot's toggle request to the register side and its acknowledge back, each through tc_sync"

# Values held behind the handshakes
[[crossing]]
scheme = "qualified"
from   = ["u_regs.g_base[*].value", "u_regs.g_attr[*].value"]
to     = ["u_commit.base_copy", "u_commit.attr_copy"]
modes  = ["func"]
reason = "BASE and ATTR are copied on the copy gate's clock, whose enable follows the synchronized grant, while the register side holds them"

[[crossing]]
scheme = "qualified"
from   = ["u_status.snap_error", "u_status.snap_rule", "u_status.snap_addr"]
to     = ["u_regs.error_q", "u_regs.rule_q", "u_regs.error_addr_q", "u_regs.u_error_addr_gate.u_cell"]
modes  = ["func"]
reason = "the status snapshot is taken on the synchronized request, while the core side holds it until the acknowledge returns; only the register reset, with which both sides reset, clears it"

# Fields that the interface specification fixes
[[allow]]
what   = "constant_output"
names  = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]",
          "m_axi_arlen", "m_axi_arsize", "m_axi_arburst", "s_axil_bresp", "s_axil_rresp"]
reason = "every read is one aligned 32-byte burst of two 16-byte INCR beats, and the register file answers every access OKAY"

[[allow]]
what   = "unread_input"
names  = ["m_axi_rresp[0]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "register addresses are word aligned, so their two low bits are not decoded; an L2 response counts as an error on bit 1 of RRESP alone (SLVERR and DECERR)"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "tc_slice"
lef  = "build/tc_slice/views/tc_slice.lef"
gds  = "build/tc_slice/final.gds"
lib  = { slow = "build/tc_slice/views/tc_slice_slow.lib", typical = "build/tc_slice/views/tc_slice_typ.lib", fast = "build/tc_slice/views/tc_slice_fast.lib" }

[[mode]]
name = "func"
sdc  = ["constraints/mooreite_tc.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mooreite_tc.sdc"]
