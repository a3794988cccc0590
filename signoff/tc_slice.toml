# ============================================================================
# tc_slice.toml : sign-off configuration of the slice
# ============================================================================

include = "signoff/tc_slice.limits.toml"
design  = "designs/tc_slice.json"

[files]
synth = "build/tc_slice/synth.v"
def   = "build/tc_slice/final.def"
gds   = "build/tc_slice/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc  = ["constraints/tc_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tc_slice.sdc"]
