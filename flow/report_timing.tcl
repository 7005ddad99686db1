# Slow corner only, so that no generated clock mixes corners.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_db $::env(ODB)
foreach lib [concat $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib [expr {[info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : {}}]] {
  read_liberty $lib
}
# With a built tree the port budgets count from the registers' mean clock
# arrival, which the SDC measures once the clocks are propagated.
set tree [expr {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE)}]
if {$tree} {
  set ::clock_tree_built 1
}
source $platform/setRC.tcl
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isPlaced]} {
    set placed 1
    break
  }
}
set parasitics [expr {$placed ? {placement estimate} : {none (netlist)}}]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set parasitics "extracted ([file tail $::env(SPEF)])"
} elseif {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  set parasitics "extracted (nominal rules)"
} elseif {$placed} {
  estimate_parasitics -placement
}
read_sdc $::env(SDC)
if {[info exists ::env(VIEW)]} {
  source $::env(VIEW)
}
if {$tree} {
  set_propagated_clock [all_clocks]
}

set report [open $::env(REPORT) w]
puts $report "level $::env(LEVEL)"
puts $report "parasitics $parasitics"
puts $report "clocks [expr {$tree ? {propagated} : {ideal}}]"
# The timer returns seconds.
puts $report "setup_wns [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]]"
puts $report "setup_tns [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e9}]]"
puts $report "hold_wns [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]]"
puts $report "endpoints_failing [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]"

# WORST PATHS
# One line per endpoint: slack, start, end, the number of cells that are not
# buffers or inverters, all cells, and each cell's delay with its wire. The
# launching flop counts in neither number, its clock to output is the first
# delay.
set lines {}
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1] {
  set depth 0
  set cells 0
  set stages {}
  set previous {}
  set points [get_property $path points]
  set launch [expr {![get_property [get_property [lindex $points 0] pin] is_port]}]
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      if {$previous eq {}} {
        set previous $arrival
      }
      continue
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {$previous ne {}} {
      lappend stages "[string map {sg13g2_ {}} $cell]:[format %.2f [expr {$arrival - $previous}]]"
    }
    set previous $arrival
    incr cells
    if {![regexp {_(buf|inv|dly|dlygate)} $cell]} {
      incr depth
    }
  }
  lappend lines [format "%.3f %s %s %d %d %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    [expr {$depth - $launch}] [expr {$cells - $launch}] [join $stages " "]]
}
puts $report "\nslack start end logic_depth cells stage_delays"
puts $report [join [lsort -real -index 0 $lines] \n]
close $report

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {fanout cap slew input_pins} -digits 3 > [file rootname $::env(REPORT)]_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 >> [file rootname $::env(REPORT)]_paths.rpt

puts [exec cat $::env(REPORT)]
