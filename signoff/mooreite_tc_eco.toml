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
