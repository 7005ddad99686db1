# TIMING ECO ON THE ROUTED DATABASE
# Run through the flow's 'make run' in the ECO variant, whose results folder
# holds a copy of the routed 6_final database. Timing is repaired on
# extracted parasitics, and only the nets of new, moved or resized cells are
# routed again.
source $::env(SCRIPTS_DIR)/load.tcl
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "6_final"}]
load_design $input.odb $input.sdc
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
if {[info exists ::env(LEVEL_VIEW)] && $::env(LEVEL_VIEW) ne ""} {
  source $::env(LEVEL_VIEW)
}
set_propagated_clock [all_clocks]

# EXTRACTION
# Nominal rules with the capacitance scaled to the corner, as sign-off
# extracts, and each corner in a session of its own. adjust_rc scales what an
# earlier call left, so two corners in one session gave the fast corner the
# wrong capacitance, and scaling the resistance too made fast hold 0.128 ns
# better than sign-off's (runs/correlation_1.rst).
proc extract_corners {database} {
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set script $::env(RESULTS_DIR)/eco_extract_$corner.tcl
    set out [open $script w]
    puts $out "read_db $database"
    puts $out "define_process_corner -ext_model_index 0 X"
    puts $out "extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules"
    puts $out "adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale"
    puts $out "write_spef $::env(RESULTS_DIR)/eco_$corner.spef"
    close $out
    exec $::env(OPENROAD_EXE) -no_init -exit $script >@ stdout 2>@ stderr
    read_spef -corner $corner $::env(RESULTS_DIR)/eco_$corner.spef
  }
}
extract_corners $::env(RESULTS_DIR)/$input.odb
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# OUTPUTS WITHOUT A BUFFER
# Scan stitching joins the last flop of a chain straight to its scan_out
# port, and the ports need a buffer of their own.
set block [ord::get_db_block]
set unbuffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![regexp {_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
      lappend unbuffered $net
    }
  }
}
# The fanout count crashes this timer, so fanout is read from the report.
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set electrical_report [sta::redirect_string_end]
sta::redirect_string_begin
report_check_types -max_fanout -violators
set fanout_report [sta::redirect_string_end]
set fanout_drivers {}
foreach line [split $fanout_report "\n"] {
  if {[regexp {^(\S+)/([^/\s]+)\s+(\d+)\s+(\d+)\s+\(VIOLATED\)} $line -> inst_name pin_name limit fanout]} {
    lappend fanout_drivers [list $inst_name $pin_name $limit]
  }
}
# INPUTS WITHOUT A BUFFER
# Stitching joins a chain's first flop straight to its scan_in port too, and
# such a port came out buffered only where hold repair had put a delay cell
# on it (scan_in[0] and scan_in[4] had none in ref14's first tile).
set unbuffered_inputs {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {_(buf|inv|dlygate)|antenna} [[[$iterm getInst] getMaster] getName]]} {
      lappend unbuffered_inputs $net
      break
    }
  }
}
utl::info FLW 963 "[llength $unbuffered] outputs and [llength $unbuffered_inputs] inputs without a buffer, $electrical slew and capacitance violations, [llength $fanout_drivers] drivers over the fanout limit."

# A database that meets timing on its extracted parasitics is kept as routed.
# It is copied, not written, because extraction drops the router's patches.
# Slew and capacitance are only reported: repair_design on the routed tile
# left a diagonal wire on a port net that the router then refused (DRT-1010).
if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0 && !$electrical && ![llength $fanout_drivers]
    && ![llength $unbuffered] && ![llength $unbuffered_inputs]} {
  utl::info FLW 962 "No setup or hold violation on extracted parasitics, the routed database is kept."
  file copy -force $::env(RESULTS_DIR)/$input.odb $::env(RESULTS_DIR)/6_1_fill.odb
  file copy -force $::env(RESULTS_DIR)/$input.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

# REPAIR
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
remove_fillers
# Incremental routing follows the edits from here on, as in the top's ECO.
# Begun only after the repair, it left the resizer's buffering without a
# global router to ask, and OpenROAD stopped on signal 11 in
# GlobalRouter::getPinGridPositions (tile routed from commit 734ddf7).
global_route -start_incremental
# insert_buffer crashes here while it names the new cell, so the buffer is
# made by hand, beside the driver, and takes the port onto a net of its own.
set port_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set port_nets {}
foreach net $unbuffered {
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  regsub -all {[^A-Za-z0-9]} [$net getName] _ label
  set buffer [odb::dbInst_create $block $port_buffer port_buffer_$label]
  set outside [odb::dbNet_create $block port_net_$label]
  lappend port_nets [$net getName] port_net_$label
  foreach bterm [$net getBTerms] {
    $bterm connect $outside
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $outside
  lassign [$driver getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
foreach net $unbuffered_inputs {
  set load {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set load [$iterm getInst]
      break
    }
  }
  regsub -all {[^A-Za-z0-9]} [$net getName] _ label
  set buffer [odb::dbInst_create $block $port_buffer port_buffer_$label]
  set outside [odb::dbNet_create $block port_net_$label]
  lappend port_nets [$net getName] port_net_$label
  foreach bterm [$net getBTerms] {
    $bterm connect $outside
  }
  [$buffer findITerm A] connect $outside
  [$buffer findITerm X] connect $net
  lassign [$load getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
global_connect

# SLEW, CAPACITANCE AND FANOUT
# The tile of make_signoff_3, synthesized with the RTL's register names,
# came out of routing with a register-file select net 0.024 ns over the slew
# limit at the slow corner (one gate driving seven buffers and a mux) and two
# drivers of 9 loads against the limit of 8, none of which repair at the
# clock tree had left. repair_design on a routed tile left a diagonal wire
# that the router refused, so, as in the top's ECO, a buffer beside the
# driver of a slew or capacitance violator takes over all its loads, and a
# driver over the fanout limit keeps limit - 1 loads and hands the rest,
# those with the most setup slack, to a buffer beside it.
proc eco_find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}
proc eco_net_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}
proc eco_place_beside {block buffer driver} {
  set box [$driver getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 10000)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 10000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
set driver_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set buffered [dict create]
set slew_buffers 0
foreach line [split $electrical_report "\n"] {
  if {![regexp {^(\S+)/([^/\s]+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> inst_name pin_name]} {
    continue
  }
  set inst [eco_find_inst $block $inst_name]
  if {$inst eq "NULL"} {
    utl::warn FLW 966 "$inst_name, over a slew or capacitance limit, is not in the database."
    continue
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {[dict exists $buffered [$net getName]]} {
    continue
  }
  set driver [eco_net_driver $net]
  if {$driver eq "NULL"} {
    continue
  }
  regsub -all {[^A-Za-z0-9]} [$net getName] _ label
  set buffer [odb::dbInst_create $block $driver_buffer load_buffer_$label]
  set loads_net [odb::dbNet_create $block load_net_$label]
  foreach pin [$net getITerms] {
    if {$pin ne $driver} {
      $pin connect $loads_net
    }
  }
  foreach bterm [$net getBTerms] {
    $bterm connect $loads_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $loads_net
  eco_place_beside $block $buffer $driver
  # The other pins of the net over the limit are now on the loads' net.
  dict set buffered [$net getName] 1
  dict set buffered [$loads_net getName] 1
  incr slew_buffers
}
set split 0
foreach entry $fanout_drivers {
  lassign $entry inst_name pin_name limit
  set inst [eco_find_inst $block $inst_name]
  if {$inst eq "NULL"} {
    utl::warn FLW 967 "$inst_name, over the fanout limit, is not in the database."
    continue
  }
  set driver [$inst findITerm $pin_name]
  if {$driver eq "NULL" || [set net [$driver getNet]] eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $buffered [$net getName]]} {
    continue
  }
  set loads {}
  foreach pin [$net getITerms] {
    if {$pin ne $driver} {
      set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
      set slack [get_property [get_pins $name] slack_max]
      if {$slack eq "" || $slack eq "INF"} {
        set slack 1e9
      }
      lappend loads [list $slack $pin]
    }
  }
  set count [expr {[llength $loads] + [llength [$net getBTerms]] - ($limit - 1)}]
  if {$count <= 0} {
    continue
  }
  regsub -all {[^A-Za-z0-9]} [$net getName] _ label
  # A net split in an earlier round can pass the limit again once hold
  # repair adds loads, and the names are then taken (ODB-0440 in the second
  # round of tile_route_trial_1).
  set base $label
  set index 1
  while {[$block findNet fanout_net_$label] ne "NULL" || [$block findInst fanout_buffer_$label] ne "NULL"} {
    set label ${base}_$index
    incr index
  }
  set buffer [odb::dbInst_create $block $driver_buffer fanout_buffer_$label]
  set loads_net [odb::dbNet_create $block fanout_net_$label]
  foreach load [lrange [lsort -real -decreasing -index 0 $loads] 0 [expr {$count - 1}]] {
    [lindex $load 1] connect $loads_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $loads_net
  eco_place_beside $block $buffer $driver
  dict set buffered [$net getName] 1
  incr split
}
utl::info FLW 965 "$slew_buffers nets over a slew or capacitance limit buffered at their drivers, $split over the fanout limit split."
global_connect

repair_timing_helper
detailed_placement
check_placement

# Nets of every new, moved or resized cell lose their wires, and global
# routing then routes them again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
# Nets whose pins changed (new, split or merged by buffering) lose their
# wires too.
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 961 "[dict size $touched] nets are routed again."
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# ROUTING AND FILL
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
if {![design_is_routed]} {
  error "ECO left nets unrouted."
}

# PORT NET NAMES
# A port buffer takes its port onto a new net, and the written netlist would
# then give the port's name to the net on the buffer's far side, so that the
# port drove against the buffer there (ref14's tile). Once routing is done,
# the two nets swap names, which leaves the routing as it is.
foreach {inside outside} $port_nets {
  set inside_net [$block findNet $inside]
  set outside_net [$block findNet $outside]
  $inside_net rename port_swap_$outside
  $outside_net rename $inside
  $inside_net rename $outside
}

# RESULT
# The database is written ahead of extraction, which drops the router's
# patches.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
extract_corners $::env(RESULTS_DIR)/6_1_fill.odb
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
