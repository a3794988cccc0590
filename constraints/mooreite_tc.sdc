# ============================================================================
# mooreite_tc.sdc : top-level constraints, functional and scan shift
# ============================================================================

# The layout flow reads this file in mode "layout": functional clocks with
# scan_en and test_mode left free, so that shift paths also get hold repair.
# Mode "views" is the same without drivers, for the timing views.
set mode func
if {[info exists ::env(FLOW_SDC_MODE)]} { set mode $::env(FLOW_SDC_MODE) }
if {[info exists ::env(SIGNOFF_MODE)]}  { set mode $::env(SIGNOFF_MODE) }

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# cfg_clk is clk divided by two outside the block, with rising edges aligned
# at the ports, so the two clocks share an origin and every path between
# them is timed as synchronous. In scan shift both run at 25 MHz in phase.
set core_period   [expr {$mode eq "shift" ? 40.0 : 6.4516}]
set config_period [expr {$mode eq "shift" ? 40.0 : 12.9032}]

create_clock -name clk     -period $core_period   [get_ports clk]
create_clock -name cfg_clk -period $config_period [get_ports cfg_clk]
set_clock_uncertainty -setup 0.2  [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk cfg_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
    # Functional mode: chains hold, resets pass the synchronizers, SRAMs run
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # Scan shift: every chain shifts, resets bypass the synchronizers and
    # the SRAMs are idle
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# The layout flow leaves the test controls free. They change only at shift
# speed, and the sign-off modes hold them constant, so in the flow their
# paths get the bound of the shift port budget rather than the core period.
if {$mode in {layout views}} {
    set_max_delay 16.0 -from [get_ports {scan_en test_mode}]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# A view written with a driver would count its delay into every arc.
if {$mode ne "views"} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside   [at_mean_arrival clk]
set config_outside [at_mean_arrival cfg_clk]

# In scan shift every port is held to 40% of its clock's period.
set shift [expr {$mode eq "shift"}]

# ----------------------------------------------------------------------------
# clk: quad request and texel return ports
# ----------------------------------------------------------------------------

set pipe_delay [expr {$shift ? 0.4 * $core_period : 2.6}]
set pipe_inputs  [get_ports {req*_valid req*_u* req*_v* req*_slot*}]
set pipe_outputs [get_ports {req*_ready ret*_valid ret*_texel*}]
set_input_delay  {*}$core_outside -max $pipe_delay $pipe_inputs
set_input_delay  {*}$core_outside -min 0.0         $pipe_inputs
set_output_delay {*}$core_outside -max $pipe_delay $pipe_outputs
set_output_delay {*}$core_outside -min 0.0         $pipe_outputs

# ----------------------------------------------------------------------------
# clk: AXI4 read master
# ----------------------------------------------------------------------------

set axi_delay [expr {$shift ? 0.4 * $core_period : 2.3}]
set axi_inputs  [get_ports {m_axi_arready m_axi_rvalid m_axi_rdata* m_axi_rid*
                            m_axi_rresp* m_axi_rlast}]
set axi_outputs [get_ports {m_axi_arvalid m_axi_araddr* m_axi_arid* m_axi_arlen*
                            m_axi_arsize* m_axi_arburst* m_axi_arcache* m_axi_arprot*
                            m_axi_rready}]
set_input_delay  {*}$core_outside -max $axi_delay $axi_inputs
set_input_delay  {*}$core_outside -min 0.0        $axi_inputs
set_output_delay {*}$core_outside -max $axi_delay $axi_outputs
set_output_delay {*}$core_outside -min 0.0        $axi_outputs

# ----------------------------------------------------------------------------
# cfg_clk: AXI4-Lite slave
# ----------------------------------------------------------------------------

set axil_delay [expr {$shift ? 0.4 * $config_period : 7.0}]
set axil_inputs  [get_ports {s_axil_awvalid s_axil_awaddr* s_axil_wvalid s_axil_wdata*
                             s_axil_wstrb* s_axil_bready s_axil_arvalid s_axil_araddr*
                             s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp*
                             s_axil_arready s_axil_rvalid s_axil_rdata* s_axil_rresp*}]
set_input_delay  {*}$config_outside -max $axil_delay $axil_inputs
set_input_delay  {*}$config_outside -min 0.0         $axil_inputs
set_output_delay {*}$config_outside -max $axil_delay $axil_outputs
set_output_delay {*}$config_outside -min 0.0         $axil_outputs

# ----------------------------------------------------------------------------
# Test ports
# ----------------------------------------------------------------------------

# Chains 0 to 19 shift on clk and chain 20 on cfg_clk.
set core_test_delay   [expr {0.4 * $core_period}]
set config_test_delay [expr {0.4 * $config_period}]

set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_test_inputs   [get_ports [concat scan_en test_mode $core_scan_in]]
set core_test_outputs  [get_ports $core_scan_out]
set config_test_input  [get_ports {scan_in[20]}]
set config_test_output [get_ports {scan_out[20]}]

set_input_delay  {*}$core_outside   -max $core_test_delay   $core_test_inputs
set_input_delay  {*}$core_outside   -min 0.0                $core_test_inputs
set_output_delay {*}$core_outside   -max $core_test_delay   $core_test_outputs
set_output_delay {*}$core_outside   -min 0.0                $core_test_outputs
set_input_delay  {*}$config_outside -max $config_test_delay $config_test_input
set_input_delay  {*}$config_outside -min 0.0                $config_test_input
set_output_delay {*}$config_outside -max $config_test_delay $config_test_output
set_output_delay {*}$config_outside -min 0.0                $config_test_output

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n and cfg_rst_n are asynchronous to both clocks. In functional mode
# they reach only their synchronizers, and the bound keeps an assertion
# within one core cycle of the pin. In scan shift test_mode passes them to
# every flip-flop, which must see them within 40% of the shift period. The
# layout flow, with test_mode free, takes the shift bound.
set reset_bound [expr {$mode eq "func" ? 5.0 : 16.0}]
set_input_delay 0.0 -clock clk     [get_ports rst_n]
set_input_delay 0.0 -clock cfg_clk [get_ports cfg_rst_n]
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]

# Assertion is asynchronous and release is synchronized, so removal from
# the pins is not timed.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
