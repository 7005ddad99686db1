set corner $::env(CORNER)
set corners {
  slow sg13g2_stdcell_slow_1p08V_125C
  fast sg13g2_stdcell_fast_1p32V_m40C
  typ  sg13g2_stdcell_typ_1p20V_25C
}
if {![dict exists $corners $corner]} {
  error "model_accuracy: unknown corner $corner"
}

# TILE
# Either the routed tile with its parasitics, or its timing view alone
# inside a wrapper that brings every pin out to a port of the same name.
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/[dict get $corners $corner].lib
set view [expr {[info exists ::env(VIEW)] && $::env(VIEW) ne ""}]
if {$view} {
  read_liberty $::env(VIEW)
  read_verilog $::env(WRAPPER)
  link_design rotation_tile_view
  create_clock -name clk -period $::env(PERIOD) [get_ports clk]
  set_load 0.02 [all_outputs]
} else {
  read_verilog $::env(NETLIST)
  link_design rotation_tile
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
}
set_propagated_clock [all_clocks]

# BOUNDARY AS THE VIEW SEES IT
# The view is written with every port delay at zero, no uncertainty and no
# derate, so both sides are timed that way, each port on its own. Sign-off
# derates both alike.
set clock [get_clocks clk]
set period [get_property $clock period]
set_clock_uncertainty 0 $clock
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay 0 -clock $clock $inputs
set_output_delay 0 -clock $clock $outputs

set out [open $::env(REPORT) w]
puts $out "# corner $corner, period $period ns"

# INPUTS
# A path end lives only until the next search, so each slack is read at once.
proc worst_slack {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

foreach port $inputs {
  set name [get_full_name $port]
  set setup [worst_slack -from $port -path_delay max]
  set hold [worst_slack -from $port -path_delay min]
  if {$setup eq "" || $hold eq ""} continue
  puts $out [format "setup %s %.5f" $name [expr {$period - $setup}]]
  puts $out [format "hold %s %.5f" $name [expr {-$hold}]]
}

# OUTPUTS
# An output delay of zero makes the setup slack the period less the latest
# arrival, and the hold slack the earliest arrival.
foreach port $outputs {
  set name [get_full_name $port]
  set late [worst_slack -to $port -path_delay max]
  set early [worst_slack -to $port -path_delay min]
  if {$late eq "" || $early eq ""} continue
  puts $out [format "output_max %s %.5f" $name [expr {$period - $late}]]
  puts $out [format "output_min %s %.5f" $name $early]
}

# CLOCK INSERTION
if {!$view} {
  report_clock_latency -clocks $clock -digits 5 > $::env(REPORT).latency
}
close $out
