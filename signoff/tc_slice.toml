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

# Scan is stitched by the layout flow, after synthesis.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement"

[[allow]]
what   = "unread_input"
names  = ["bank_pos", "resp_valid"]
reason = "bank_pos carries texel positions only below 16 lanes and is one unused bit at 16; resp_valid feeds only the merge's response-order assertion, since the home expects each response from its own window"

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

# The slice has no reset synchronizer of its own.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
reason = "rst_n is the output of the hub's reset synchronizer: asserted asynchronously, released on a clk edge, and its release is bounded by the SDC's 3.5 ns maximum delay from the slice edge"

# Slice bench with a hub model, for the rules that hold only at the slice's
# own ports
[[extra_bench]]
top      = "tc_slice_tb"
files    = ["tb/tc_slice_tb.sv"]
plusargs = ["+test=park", "+test=random +seed=1", "+test=random +seed=2"]
