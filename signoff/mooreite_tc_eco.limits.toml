# mooreite_tc_eco: the top level after the per-slot read attribute ECO, same limits

kind = "block"
kit  = "ihp-sg13g2"
cells = 50000                    # ceiling: twice the hub's own estimate of 25,000

[limits]
ir_drop_pct = 1.5                # the top's share of the 3% static drop

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 6.4516          # 155 MHz
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func"]
period_ns      = 12.9032         # 77.5 MHz, clk divided by two
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0            # scan shift, 25 MHz
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name      = ["req*", "ret*"]
modes     = ["func"]
input_ns  = [0.0, 2.6]
output_ns = [0.0, 2.6]

[[timing.port]]
name      = ["m_axi_*"]
modes     = ["func"]
input_ns  = [0.0, 2.3]           # the L2 abuts
output_ns = [0.0, 2.3]

[[timing.port]]
name      = ["s_axil_*"]
modes     = ["func"]
input_ns  = [0.0, 7.0]           # on cfg_clk
output_ns = [0.0, 7.0]

[[timing.port]]
name       = "*"                 # scan ports, and every port in shift
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "sg13g2_buf_4"
load_ff    = 15

[[goal]]
figure = "bench_quads_per_kcycle"     # one-edge quads, all hits, no bank conflicts
min    = 2000

[[goal]]
figure = "bench_hit_latency_cycles"   # one-line hits, acceptance to return
max    = 15

[[goal]]
figure = "die_area_um2"               # bounding box of the L with slices at 62% utilization
max    = 9970000

[[goal]]
figure = "outline_area_um2"           # the L: the 3:2 box less its northeast sixth, held by the L2
value  = "die_area_um2 * 5.0 / 6.0"
max    = 7000000
