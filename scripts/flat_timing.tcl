set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
set dev [expr {[info exists ::env(DEV)] && $::env(DEV) eq "1"}]

# LIBRARIES
set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
  typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
}
if {![dict exists $corners $corner]} {
  error "flat_timing: unknown corner $corner"
}
lassign [dict get $corners $corner] stdcell_corner sram_corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/$stdcell_corner.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_corner.lib

# NETLISTS
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(TILE_NETLIST)
link_design whitener

set tiles [get_cells -quiet -filter "ref_name == rotation_tile" *]
if {![llength $tiles]} {
  error "flat_timing: no rotation_tile instance in the top netlist"
}
foreach tile $tiles {
  if {![get_property $tile is_hierarchical]} {
    error "flat_timing: [get_full_name $tile] did not link to the tile netlist"
  }
}
set tile_names [lsort [lmap tile $tiles {get_full_name $tile}]]

# A module missing from the netlists links as an empty black box, and a cut
# wire leaves a load with no driver. Neither stops the timer, so both are
# counted here.
set black_boxes {}
set floating {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    lappend black_boxes [get_full_name $inst]
    continue
  }
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![$pin is_load] || [$pin is_driver]} continue
    set net [$pin net]
    if {$net eq "NULL"} {
      lappend floating [get_full_name $pin]
      continue
    }
    if {![info exists driven($net)]} {
      set driven($net) [llength [sta::net_driver_pins $net]]
    }
    if {!$driven($net)} {
      lappend floating [get_full_name $pin]
    }
  }
  $pins finish
}
if {[llength $black_boxes]} {
  error "flat_timing: [llength $black_boxes] instances without a cell, first [lindex $black_boxes 0]"
}
if {[llength $floating]} {
  error "flat_timing: [llength $floating] inputs without a driver, first [lrange $floating 0 4]"
}

# PARASITICS
if {$dev} {
  set parasitics "none (DEV run on placed netlists, not a sign-off result)"
} else {
  read_spef $::env(TOP_SPEF)
  foreach tile $tile_names {
    read_spef -path $tile $::env(TILE_SPEF)
  }
  set parasitics "$::env(TOP_SPEF) on the top, $::env(TILE_SPEF) on $tile_names"
}

# CONSTRAINTS
# The placed levels have no clock tree yet, so a DEV run keeps ideal clocks.
if {!$dev} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {!$dev} {
  set_propagated_clock [all_clocks]
}

# The SDC measures the clock arrival with the parasitics in place, but the
# output loads that it sets are timed wrongly until the top's SPEF is read
# again.
if {!$dev} {
  read_spef $::env(TOP_SPEF)
}

# Every loaded net must carry its extracted parasitics, those of the tile
# ports too, where the top's and the tiles' SPEF meet. An input port that
# nothing reads has no wire to extract and is let through.
if {!$dev} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> count names partial]} {
    error "flat_timing: unreadable parasitic annotation report\n$annotation"
  }
  set listed [lsearch -all -inline -not [lmap name [split $names \n] {string trim $name}] {}]
  if {[llength $listed] != $count} {
    error "flat_timing: $count unannotated drivers, but [llength $listed] listed"
  }
  set unannotated {}
  foreach name $listed {
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [[sta::top_instance] find_pin $name]
    }
    if {$driver eq "NULL"} {
      lappend unannotated $name
      continue
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction != output"]]} {
      lappend unannotated $name
    }
  }
  if {[llength $unannotated] || $partial} {
    error "flat_timing: [llength $unannotated] loaded nets without parasitics and $partial partly annotated, first [lrange $unannotated 0 4]"
  }
  set unread [expr {$count - [llength $unannotated]}]
}

# SLACK
proc ns {seconds} {
  format %.3f [expr {$seconds * 1e9}]
}

proc owner {pin} {
  set path [get_full_name $pin]
  foreach tile $::tile_names {
    if {[string match $tile/* $path]} {
      return $tile
    }
  }
  return top
}

# A search frees the paths of the one before, so each search is turned into
# rows before the next one starts.
proc path_rows {args} {
  set rows {}
  foreach path [find_timing_paths {*}$args] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set from [owner $start]
    set to [owner $end]
    set where [expr {$from eq $to ? $from : "$from>$to"}]
    lappend rows [list [get_property $path slack] $where [get_full_name $start] [get_full_name $end]]
  }
  return $rows
}

proc path_lines {rows} {
  set lines {}
  foreach row [lrange [lsort -real -index 0 [lsort -unique $rows]] 0 9] {
    lassign $row slack where start end
    lappend lines [format "%8.3f  %-15s %s -> %s" $slack $where $start $end]
  }
  if {![llength $lines]} {
    lappend lines "  (no path)"
  }
  return [join $lines \n]
}

set tile_registers {}
foreach register [all_registers -cells] {
  if {[owner $register] ne "top"} {
    lappend tile_registers $register
  }
}
set tile_ports {}
foreach tile $tile_names {
  lappend tile_ports {*}[get_pins $tile/*]
}

set report [open $::env(REPORT) w]
puts $report "flat timing of whitener, mode $mode, corner $corner"
puts $report "netlists $::env(TOP_NETLIST) with $::env(TILE_NETLIST) on $tile_names"
puts $report "parasitics $parasitics"
if {!$dev} {
  puts $report "unannotated drivers $unread, every one an input port that nothing reads"
}
puts $report "clocks [expr {$dev ? {ideal} : {propagated}}]"
puts $report "clk mean arrival [format %.3f [mean_clock_arrival clk]] ns, over the registers of both levels"

set results {}
foreach {side name} {max setup min hold} {
  set wns [sta::worst_slack_cmd $side]
  set tns [sta::total_negative_slack_cmd $side]
  set failing [sta::endpoint_violation_count $side]
  dict set results $name [list $wns $failing]
  puts $report "$name worst [ns $wns] ns, total [ns $tns] ns, failing endpoints $failing"
}

foreach {side name} {max setup min hold} {
  set options [list -path_delay $side -group_path_count 10 -endpoint_path_count 1]
  puts $report "\nworst $name paths (slack ns, where, start -> end)"
  puts $report [path_lines [path_rows {*}$options]]
  puts $report "\nworst $name paths that start or end in a tile"
  set rows [path_rows {*}$options -from $tile_registers]
  lappend rows {*}[path_rows {*}$options -to $tile_registers]
  puts $report [path_lines $rows]
  puts $report "\nworst $name paths across a tile boundary"
  puts $report [path_lines [path_rows {*}$options -through $tile_ports]]
}
close $report

# SUMMARY ROW
lassign [dict get $results setup] setup_wns setup_failing
lassign [dict get $results hold] hold_wns hold_failing
set row [open [file rootname $::env(REPORT)].row w]
puts $row [format "%-6s %-6s %9s %9s %8d %s" $mode $corner [ns $setup_wns] [ns $hold_wns] \
  [expr {$setup_failing + $hold_failing}] [expr {$dev ? "DEV" : "final"}]]
close $row
puts [exec cat $::env(REPORT)]
