# tc_slice: the slice partition, placed four times, mirrored only

kind = "block"
kit  = "ihp-sg13g2"
cells = 46000                    # ceiling: twice the estimate of 23,000

[limits]
ir_drop_pct = 1.5                # the slice's share of the 3% static drop

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 6.4516          # 155 MHz
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0            # scan shift, 25 MHz
uncertainty_ns = [0.05, 0.2]

[[goal]]
figure = "die_area_um2"          # slice outline at 62% utilization of its core less SRAMs and halos
max    = 1170000
