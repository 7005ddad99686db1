# MODE
# Without SIGNOFF_MODE the file serves the flow, which times func but leaves
# scan_en free so that the shift paths get hold repair.
set sdc_mode flow
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set sdc_mode $::env(SIGNOFF_MODE)
}
if {$sdc_mode ni {flow func shift}} {
  error "rotation_tile.sdc: unknown mode $sdc_mode"
}

# CLOCK
set clk_period 8.5
if {$sdc_mode eq "shift"} {
  set clk_period 40.0
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.255 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST CONTROLS
switch $sdc_mode {
  func {
    # Capture runs with the scan enable low, as the top holds it outside shift.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
  }
  shift {
    # scan_en stays free, so that its paths to every SE and SCE pin are timed
    # along with the chains.
    set_case_analysis 1 [get_ports test_mode]
  }
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.02 [all_outputs]

# PORT BUDGETS
# Outside delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

proc port_budget {outside limit inputs outputs} {
  if {$inputs ne ""} {
    set_input_delay {*}$outside -max $limit [get_ports $inputs]
    set_input_delay {*}$outside -min 0.0 [get_ports $inputs]
  }
  if {$outputs ne ""} {
    set_output_delay {*}$outside -max $limit [get_ports $outputs]
    set_output_delay {*}$outside -min 0.0 [get_ports $outputs]
  }
}

# The links and the factor port leave 60% of the period to the top's own
# flops and wires, each way. Shift gives every port half the period.
set clk_half [expr {$clk_period / 2}]
set link_budget [expr {0.6 * $clk_period}]
if {$sdc_mode eq "shift"} {
  set link_budget $clk_half
}

# Forward chain
port_budget $clk_outside $link_budget \
  {fwd_in_data* fwd_in_valid fwd_in_kind* fwd_in_last fwd_out_credit} \
  {fwd_out_data* fwd_out_valid fwd_out_kind* fwd_out_last fwd_in_credit}

# Return chain
port_budget $clk_outside $link_budget \
  {ret_in_data* ret_in_valid ret_in_kind* ret_in_last ret_out_credit} \
  {ret_out_data* ret_out_valid ret_out_kind* ret_out_last ret_in_credit}

# Factor port
port_budget $clk_outside $link_budget \
  {fac_valid fac_write fac_addr* fac_wdata*} \
  {fac_ready fac_rvalid fac_rdata*}

# Reset and scan
port_budget $clk_outside $clk_half {rst_n scan_en test_mode scan_in*} {scan_out*}

# STATIC TILE INDEX
# cfg_tile is tied to a constant at the top and never toggles, so it gets no
# port budget. One period bounds its paths, and the hold check is cut because
# a tied input has no edge to race the clock.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports cfg_tile*]
set_false_path -hold -from [get_ports cfg_tile*]
