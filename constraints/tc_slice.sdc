# ============================================================================
# tc_slice.sdc : slice constraints, functional and scan shift
# ============================================================================

# The layout flow reads this file in mode "layout": functional clocks with
# scan_en and test_mode left free, so that shift paths also get hold repair.
# Mode "views" is the same without drivers, for the timing views.
set mode func
if {[info exists ::env(FLOW_SDC_MODE)]} { set mode $::env(FLOW_SDC_MODE) }
if {[info exists ::env(SIGNOFF_MODE)]}  { set mode $::env(SIGNOFF_MODE) }

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

set period [expr {$mode eq "shift" ? 40.0 : 6.4516}]

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.2  [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
    # Functional mode: chains hold and the SRAMs run
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # Scan shift: every chain shifts and the SRAMs are idle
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

# Hub outputs drive a wire of about 600 um across the strip before its
# first repeater, so the slice sizes their drivers for 100 fF.
set_load 0.1 [all_outputs]
set_load 0.015 [get_ports scan_out*]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Hub ports
# ----------------------------------------------------------------------------

# Port budgets (Floorplan and Budgets, Section 9)
set hub_input_delay  5.05
set hub_output_delay 4.75

# Home
set home_inputs [get_ports {quad_valid quad_stamp* quad_slot* quad_low* quad_column_*
                            quad_row_* lookup_grant resp_* notice_*}]
set home_outputs [get_ports {quad_ready result_* head_* lookup_valid
                             lookup_bank* lookup_line* lookup_stamp* lookup_head
                             lookup_pos* release_head}]
set_input_delay  {*}$outside -max $hub_input_delay  $home_inputs
set_input_delay  {*}$outside -min 0.0               $home_inputs
set_output_delay {*}$outside -max $hub_output_delay $home_outputs
set_output_delay {*}$outside -min 0.0               $home_outputs

# Bank
set bank_inputs [get_ports {bank_valid bank_line* bank_head bank_home* bank_pos*
                            bank_release* miss_ack fill_valid fill_entry* fill_beat
                            fill_data* flush}]
set bank_outputs [get_ports {bank_hold bank_resp_* bank_notice_* miss_valid
                             miss_line* miss_entry* fill_ready}]
set_input_delay  {*}$outside -max $hub_input_delay  $bank_inputs
set_input_delay  {*}$outside -min 0.0               $bank_inputs
set_output_delay {*}$outside -max $hub_output_delay $bank_outputs
set_output_delay {*}$outside -min 0.0               $bank_outputs

# Status
set status_outputs [get_ports {idle rule}]
set_output_delay {*}$outside -max $hub_output_delay $status_outputs
set_output_delay {*}$outside -min 0.0               $status_outputs

# ----------------------------------------------------------------------------
# Test ports
# ----------------------------------------------------------------------------

# Chains run straight to the top's scan ports, so half the period is left
# to the top and half to the slice.
set test_delay [expr {0.5 * $period}]
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay  {*}$outside -max $test_delay $test_inputs
set_input_delay  {*}$outside -min 0.0         $test_inputs
set_output_delay {*}$outside -max $test_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0         [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

# rst_n is asserted asynchronously. Its release leaves the hub's synchronizer
# on a clock edge, reaches the slice edge within 2.5 ns in every placement,
# and must then reach every flip-flop within 3.5 ns to be seen in one cycle.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_max_delay 3.5 -ignore_clock_latency -from [get_ports rst_n]

# Assertion is asynchronous, so removal is not timed.
set_false_path -hold -from [get_ports rst_n]
