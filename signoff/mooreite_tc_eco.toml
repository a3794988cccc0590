# ============================================================================
# mooreite_tc_eco.toml : sign-off of the top after the read attribute ECO
# ============================================================================

include = ["signoff/mooreite_tc_eco.limits.toml", "signoff/mooreite_tc.power.toml"]

# The top holds four slices, 28 SRAMs and the hub: every tool gets twice
# its usual time.
patience = 2
design  = "designs/mooreite_tc_eco.json"

# cfg_clk is clk divided by two outside the block, its rising edges aligned
# with clk's at the ports, and paths between the two are timed as
# synchronous (design specification, Section 7).
related_clocks = [["cfg_clk", "clk"]]

[files]
synth = "build/mooreite_tc_eco/synth.v"
def   = "build/mooreite_tc_eco/final.def"
gds   = "build/mooreite_tc_eco/final.gds"

# The ECO starts from the top's routed database of run 98, which the frozen
# flow rebuilds with the same contents.
[frozen]
start  = "build/mooreite_tc/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # Removed: the tie cells of m_axi_arcache and m_axi_arprot, which output
    # buffers now drive from the AR stage
    "_41957_", "_41958_", "_41940_", "_41941_", "_41942_", "_41943_",
    "_41944_",
    # Removed: the old next-state logic of owed, b_valid_q, aw_ready_q,
    # w_ready_q, commit_pending and r_data_q[6:0], whose cones the patch
    # replaced (the patch stage's report lists them)
    "_41509_", "hold27890", "_41512_", "_37611_", "_37610_", "remap26289",
    "remap26287", "remap26288", "_37614_", "_37613_", "_37616_", "_37615_",
    "remap26418", "remap25713", "remap25712", "_37617_", "_37618_", "rebuffer24711",
    "_37649_", "_37638_", "_37635_", "rebuffer20321", "_37643_", "_37632_",
    "_37631_", "_37648_", "remap26512", "_37673_", "_37660_", "remap19481",
    "_37672_", "_37667_", "_37661_", "_41494_", "_41493_", "_41491_",
    "_41490_", "_41488_", "_41487_", "_41489_",
    # Clock tree: new end buffers for the new sinks, the register-side ATTR
    # clock gates and their flip-flops, the core-side copies, the AR stage
    # and the three data bits that the ATTR registers newly read
    "eco_clock_buffer_*",
    "u_regs.g_attr*",
    "u_commit.attr_copy*",
    "u_axi_master.base_attr*",
    "u_axi_master.ar_attr_q*",
    "u_regs.w_data[2]$_DFFE_PP0P_", "u_regs.w_data[3]$_DFFE_PP0P_", "u_regs.w_data[4]$_DFFE_PP0P_",
]
reason = "the functional patch of the read attribute ECO removes only the cells that no longer drive anything and adds sinks to the clock tree; each entry's comment gives its cause"

# Figures of the ECO: no frozen cell moves, and the cells added stay within
# twice the plan's estimate of 400 to 700.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 1400

# Scan is stitched by the layout flow, after synthesis.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement"

# Both resets are asserted asynchronously and released through the hub's
# two-stage reset synchronizers. Shift mode only shifts the chains.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes  = ["func"]
reason = "rst_n reaches only u_core_reset, two flip-flops on clk whose second stage resets the core and the slices"

[[crossing]]
scheme = "reset"
from   = ["cfg_rst_n"]
to     = ["u_config_reset.stage1", "u_config_reset.stage2"]
modes  = ["func"]
reason = "cfg_rst_n reaches only u_config_reset, two flip-flops on cfg_clk whose second stage resets the register file"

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
