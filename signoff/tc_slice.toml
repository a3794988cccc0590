# ============================================================================
# tc_slice.toml : sign-off configuration of the slice
# ============================================================================

include = "signoff/tc_slice.limits.toml"
design  = "designs/tc_slice.json"

[files]
synth = "build/tc_slice/synth.v"
def   = "build/tc_slice/final.def"
gds   = "build/tc_slice/final.gds"

# Port budgets of the slice, one set for all four placements. A hub path
# runs from a slice register to a slice register in one cycle; the slice's
# part of it is derived in the floorplan specification, Section 9.
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "sg13g2_buf_4"
load_ff    = 15

[[timing.port]]
name      = "*"
input_ns  = [0.0, 5.05]
output_ns = [0.0, 4.75]
driver    = "sg13g2_buf_4"
load_ff   = 100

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
