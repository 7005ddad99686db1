# MODE
# Without SIGNOFF_MODE the file serves the flow, which times func but leaves
# scan_en free so that the shift paths get hold repair.
set sdc_mode flow
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set sdc_mode $::env(SIGNOFF_MODE)
}
if {$sdc_mode ni {flow func shift}} {
  error "whitener.sdc: unknown mode $sdc_mode"
}

# CLOCKS
set clk_period 8.5
set cfg_period 17.0
if {$sdc_mode eq "shift"} {
  set clk_period 40.0
  set cfg_period 40.0
}
create_clock -name clk -period $clk_period [get_ports clk]

# cfg_clk comes from the chip's divider on clk, which test mode bypasses, and
# rises with every other clk edge. It is declared on its own port for two
# reasons. The block holds no path from the clk port to the cfg_clk port, so a
# generated clock would have no master to reach. Sign-off also rejects a source
# latency on a generated clock, and the divider's delay (0 to 0.3 ns after clk
# at the pins) needs one as its window. The two clocks are still
# timed against each other on every path, as one synchronous pair
# (related_clocks in the sign-off configuration).
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_latency -source -min 0.0 [get_clocks cfg_clk]
set_clock_latency -source -max 0.3 [get_clocks cfg_clk]

set_clock_uncertainty -setup 0.255 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST CONTROLS
switch $sdc_mode {
  flow {
    # Hold test_mode low in the flow to avoid timing the reset bypass at 8.5 ns, a path that only shift mode has.
    set_case_analysis 0 [get_ports test_mode]
  }
  func {
    # Capture runs with the scan enable low and the reset synchronizers in the path.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
  }
  shift {
    # Shift runs with the reset synchronizers bypassed. scan_en stays free, so
    # that its paths to every SE and SCE pin are timed, and the chains with it.
    set_case_analysis 1 [get_ports test_mode]
  }
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk cfg_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.02 [all_outputs]

# PORT BUDGETS
# Outside delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]

# The flow loads the slow and fast corners together, so its reference
# register is the one nearest the mean at both, while sign-off takes the
# nearest at each corner on its own. Input hold that the ECO read as met
# (-0.001 ns) missed by 0.099 ns at sign-off's fast corner (top_signoff_5),
# so the flow repairs input hold with a margin of 0.15 ns.
set ::input_hold [expr {$sdc_mode eq "flow" ? -0.15 : 0.0}]
proc port_budget {outside limit inputs outputs} {
  if {$inputs ne ""} {
    set_input_delay {*}$outside -max $limit [get_ports $inputs]
    set_input_delay {*}$outside -min $::input_hold [get_ports $inputs]
  }
  if {$outputs ne ""} {
    set_output_delay {*}$outside -max $limit [get_ports $outputs]
    set_output_delay {*}$outside -min 0.0 [get_ports $outputs]
  }
}

set clk_half [expr {$clk_period / 2}]
set cfg_half [expr {$cfg_period / 2}]
set fft_budget 5.5
set doppler_budget 4.25
set axil_budget 7.7
if {$sdc_mode eq "shift"} {
  set fft_budget $clk_half
  set doppler_budget $clk_half
  set axil_budget $cfg_half
}

# Range FFT stream
port_budget $clk_outside $fft_budget \
  {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser*} \
  {s_axis_tready}

# Doppler stream
port_budget $clk_outside $doppler_budget \
  {m_axis_tready} \
  {m_axis_tdata* m_axis_tvalid m_axis_tlast}

# AXI4-Lite registers
port_budget $cfg_outside $axil_budget \
  {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready} \
  {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid irq}

# Resets
port_budget $clk_outside $clk_half {rst_n} {}
port_budget $cfg_outside $cfg_half {cfg_rst_n} {}

# Scan
port_budget $clk_outside $clk_half {scan_en test_mode scan_in*} {scan_out*}

# SHIFT PATHS IN THE FLOW
# The flow times one mode, func with scan_en free, so every scan hop is also
# a setup path of one functional cycle. The chains shift at 40 ns, which the
# shift mode times, and the top's chains run around the tiles with hops of up
# to about 1.4 mm, which one 8.5 ns cycle does not allow for: at the clock
# tree (top_cts_5) such hops missed setup by up to 0.8 ns and held hold
# repair back, which left 0.46 ns of hold on a scan input. In the flow only,
# a scan data input and a scan output have four cycles for setup and keep
# hold on the launch edge. The sign-off modes have no such exception: shift
# times these paths at 40 ns, and func holds scan_en low.
if {$sdc_mode eq "flow"} {
  foreach clock {clk cfg_clk} {
    set scan_data {}
    foreach pin [all_registers -clock $clock -data_pins] {
      if {[get_property $pin lib_pin_name] eq "SCD"} {
        lappend scan_data $pin
      }
    }
    if {[llength $scan_data]} {
      set_multicycle_path -setup 4 -from [get_clocks $clock] -to $scan_data
      set_multicycle_path -hold 3 -from [get_clocks $clock] -to $scan_data
    }
  }
  set_multicycle_path -setup 4 -from [get_clocks clk] -to [get_ports scan_out*]
  set_multicycle_path -hold 3 -from [get_clocks clk] -to [get_ports scan_out*]
}
