# ============================================================================
# mooreite_tc.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/mooreite_tc.limits.toml"
design  = "designs/mooreite_tc.json"

[files]
synth = "build/mooreite_tc/synth.v"
def   = "build/mooreite_tc/final.def"
gds   = "build/mooreite_tc/final.gds"

# Scan is stitched by the layout flow, after synthesis.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement"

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
