# CLOCK ECO ON THE ROUTED TOP
# The tree builder places the west column's clock buffers in channel 0,
# beyond tile 0, and its leaf nets cross the tile: the column's registers
# came 0.6 ns after the others (port skew 0.79 ns) and the far ends of those
# nets saw up to 0.95 ns of slew (top_signoff_2). Here the column gets a
# tree of its own, fed by one wire across the tile, and every other clock
# net that still runs far from its driver gets a buffer at its far sinks.
# Run in the ECO variant ahead of eco.tcl, which repairs timing on the
# result. The database is written back as 6_final.odb.
source $::env(SCRIPTS_DIR)/load.tcl

# LOADING
# The database loads with its clocks alone, and the level's SDC follows.
# With the flow's written SDC loaded first, its multicycle paths from every
# clock made each clock arrival that the SDC measures slow to read, and
# loading took 25 minutes (top_eco_5).
set clocks [open $::env(RESULTS_DIR)/6_clocks.sdc w]
puts $clocks "create_clock -name clk -period 8.5 \[get_ports clk\]"
puts $clocks "create_clock -name cfg_clk -period 17.0 \[get_ports cfg_clk\]"
close $clocks
load_design 6_final.odb 6_clocks.sdc
set_dont_use $::env(DONT_USE_CELLS)

# Capture mode, whose SDC has no multicycle path: the arrivals that this
# step reads would be as slow to read as above.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(LEVEL_SDC)
source $::env(LEVEL_VIEW)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set clock_buffer [[ord::get_db] findMaster sg13g2_buf_16]
set tile_box [[$block findInst u_tile0] getBBox]
set west_edge [$tile_box xMin]
set leaf_size 8
set far_limit 400000
set trunk_limit 1600000

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc pin_of {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc arrival_ns {iterm} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[pin_of $iterm] vertices] 0] rise 1]
  if {![dict exists $times clk slow]} {
    utl::error FLW 970 "No slow-corner clk arrival at [[pin_of $iterm] full_name]."
  }
  return [expr {[dict get $times clk slow] * 1e9}]
}

proc location {iterm} {
  [$iterm getInst] getLocation
}

# Nets of a clock's tree, from its port down through its buffers, and with
# gates=1 through its clock gates as well.
proc clock_nets {port gates} {
  set found {}
  set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {$pending ne {}} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || [$master isBlock]} {
        continue
      }
      if {!$gates && ![string match sg13g2_buf_* [$master getName]]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        set below [$output getNet]
        if {[$output isOutputSignal] && $below ne "NULL" && [$below getSigType] eq "CLOCK"} {
          lappend pending $below
        }
      }
    }
  }
  return $found
}

# Clock pins of the clk registers, split at the tile's west edge.
proc register_pins {side} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times clk slow]} {
      continue
    }
    set west [expr {[lindex [$inst getLocation] 0] < $::west_edge}]
    if {$west == ($side eq "west")} {
      lappend pins $pin
      set ::register_pin([$inst getName]) $pin
    }
  }
  return $pins
}

proc mean_ns {pins} {
  sta::worst_slack_cmd max
  set sum 0.0
  foreach pin $pins {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set sum [expr {$sum + [dict get $times clk slow]}]
  }
  return [expr {$sum / [llength $pins] * 1e9}]
}

# A buffer for each group of up to leaf_size loads, at the group's centre,
# level by level until one buffer drives them all. Loads are taken in order
# of height, since the column is narrow.
proc buffer_tree {loads name} {
  set level 0
  while {[llength $loads] > 1 || $level == 0} {
    set ordered [lsort -integer -index 1 [lmap load $loads {list $load [lindex [location $load] 1]}]]
    set above {}
    for {set first 0} {$first < [llength $ordered]} {incr first $::leaf_size} {
      set group [lrange $ordered $first [expr {$first + $::leaf_size - 1}]]
      set buffer [odb::dbInst_create $::block $::clock_buffer ${name}_${level}_$first]
      set net [odb::dbNet_create $::block ${name}_net_${level}_$first]
      $net setSigType CLOCK
      set xs {}
      set ys {}
      foreach entry $group {
        set load [lindex $entry 0]
        $load disconnect
        $load connect $net
        lassign [location $load] x y
        lappend xs $x
        lappend ys $y
      }
      [$buffer findITerm X] connect $net
      set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
      set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend above [$buffer findITerm A]
    }
    set loads $above
    incr level
  }
  return [lindex $loads 0]
}

# START
remove_fillers
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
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
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# WEST COLUMN TREE
# Every clk pin in the column whose net is driven from beyond the tile's
# west edge moves to a tree of the column's own. Each tree is hung where it
# brings its registers nearest to the other registers' mean arrival plus
# 0.15 ns, which keeps the column well within the port skew limit while
# moving it as little as that allows.
sta::worst_slack_cmd max
set west [register_pins west]
set rest [register_pins rest]
utl::info FLW 971 "[llength $west] registers in the west column at [format %.3f [mean_ns $west]] ns, [llength $rest] others at [format %.3f [mean_ns $rest]] ns, placement estimates."

# The edits are judged on placement estimates, which put the column 0.2 ns
# nearer the others than the extracted layout does. The gap is measured on
# the extracted database first, and the target is moved by the difference.
set gap_estimated [expr {[mean_ns $west] - [mean_ns $rest]}]
set script $::env(RESULTS_DIR)/eco_clock_extract.tcl
set out [open $script w]
puts $out "read_db $::env(RESULTS_DIR)/6_final.odb"
puts $out "define_process_corner -ext_model_index 0 X"
puts $out "extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules"
puts $out "adjust_rc -res_factor 1.12 -cc_factor 1.12 -gndc_factor 1.12"
puts $out "write_spef $::env(RESULTS_DIR)/eco_clock_slow.spef"
close $out
exec $::env(OPENROAD_EXE) -no_init -exit $script >@ stdout 2>@ stderr
read_spef -corner slow $::env(RESULTS_DIR)/eco_clock_slow.spef
set gap_extracted [expr {[mean_ns $west] - [mean_ns $rest]}]
utl::info FLW 979 "West column [format %.3f $gap_extracted] ns after the others extracted, [format %.3f $gap_estimated] ns estimated."
estimate_parasitics -placement
set crossing {}
set branches {}
foreach net [clock_nets clk 0] {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    continue
  }
  set from_east [expr {[lindex [location $driver] 0] >= $west_edge}]
  set feeds_macro 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set feeds_macro 1
    }
    if {$from_east && [$iterm isInputSignal] && [lindex [location $iterm] 0] < $west_edge} {
      lappend crossing $iterm
    }
  }
  if {$from_east && !$feeds_macro} {
    lappend branches $net
  }
}
utl::info FLW 972 "[llength $crossing] clock pins in the west column are driven from beyond tile 0."
if {![llength $crossing]} {
  utl::error FLW 973 "No clock pin of the west column is driven across tile 0."
}
set target_gap [expr {0.15 - ($gap_extracted - $gap_estimated)}]

# Register clock pins below the given pins, through buffers and gates.
proc registers_below {iterms} {
  set found {}
  set pending $iterms
  while {$pending ne {}} {
    set iterm [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set inst [$iterm getInst]
    if {[info exists ::register_pin([$inst getName])]} {
      lappend found $::register_pin([$inst getName])
      continue
    }
    foreach output [$inst getITerms] {
      set below [$output getNet]
      if {[$output isOutputSignal] && $below ne "NULL" && [$below getSigType] eq "CLOCK"} {
        foreach load [$below getITerms] {
          if {[$load isInputSignal]} {
            lappend pending $load
          }
        }
      }
    }
  }
  return $found
}

# The column's pins are hung in classes by the delay from the pin to the
# mean of its registers, 0.15 ns a class, because on one tree the registers
# of a pin that is a clock gate's input came 1.2 ns after those of a pin on
# a flop (clock step trial on top_route_2). Each class gets a tree of its
# own, and hangs on a branch of the existing tree through a buffer of its
# own beside the branch's driver, which drives the wire across the tile, so
# that the branch itself sees one input. Branches are tried in order of the
# arrival that they should give, with about 0.5 ns a millimetre of wire, and
# the one that brings the class's registers nearest to target_gap after the
# registers east of the column is kept. Only branches within trunk_limit of
# the class's root are tried: trunks from beside the clock root were 3 mm
# long, and their 1 ns of wire delay was 0.5 ns over the estimate (second
# clock step trial).
proc hang_trunk {class net} {
  set trunk $::trunk($class)
  lassign [location [driver_of $net]] x y
  $trunk setLocation $x $y
  [$trunk findITerm A] disconnect
  [$trunk findITerm A] connect $net
  estimate_parasitics -placement
  return [expr {[mean_ns $::below($class)] - [mean_ns $::rest]}]
}

set classes [dict create]
foreach iterm $crossing {
  set registers [registers_below [list $iterm]]
  if {![llength $registers]} {
    continue
  }
  set depth [expr {[mean_ns $registers] - [arrival_ns $iterm]}]
  dict lappend classes [expr {int(round($depth / 0.15))}] $iterm
}
dict for {class pins} $classes {
  if {![llength $pins]} {
    continue
  }
  set below($class) [registers_below $pins]
  set root [buffer_tree $pins west_clock_${class}]
  set trunk($class) [odb::dbInst_create $block $clock_buffer west_clock_${class}_trunk]
  set trunk_net [odb::dbNet_create $block west_clock_${class}_trunk_net]
  $trunk_net setSigType CLOCK
  [$trunk($class) findITerm X] connect $trunk_net
  $root connect $trunk_net
  $trunk($class) setPlacementStatus PLACED

  set nearest {}
  lassign [location $root] rx ry
  foreach net $branches {
    lassign [location [driver_of $net]] bx by
    lappend nearest [list [expr {abs($bx - $rx) + abs($by - $ry)}] $net]
  }
  hang_trunk $class [lindex [lsort -integer -index 0 $nearest] 0 1]
  set offset [expr {[mean_ns $below($class)] - [arrival_ns [$trunk($class) findITerm A]]}]
  set wanted [expr {[mean_ns $rest] + $target_gap}]
  set ranked {}
  foreach net $branches {
    set driver [driver_of $net]
    lassign [location $driver] bx by
    set distance [expr {abs($bx - $rx) + abs($by - $ry)}]
    if {$distance > $trunk_limit} {
      continue
    }
    set estimate [expr {[arrival_ns $driver] + 0.5 * $distance / 1e6 + $offset}]
    lappend ranked [list [expr {abs($estimate - $wanted)}] $net]
  }
  set best {}
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 5] {
    set net [lindex $candidate 1]
    set gap [hang_trunk $class $net]
    set early [expr {$gap <= $target_gap + 0.05}]
    if {$best eq {} || $early > [lindex $best 2] || ($early == [lindex $best 2] && abs($gap - $target_gap) < abs([lindex $best 1] - $target_gap))} {
      set best [list $net $gap $early]
    }
  }
  lassign $best net gap
  set gap [hang_trunk $class $net]

  # A class that arrives early on its best branch gets buffers in series at
  # its root until it reaches the target.
  set delays 0
  while {$gap < $target_gap - 0.05 && $delays < 12} {
    set buffer [odb::dbInst_create $block $clock_buffer west_clock_${class}_delay_$delays]
    set delayed [odb::dbNet_create $block west_clock_${class}_delay_net_$delays]
    $delayed setSigType CLOCK
    set above [$root getNet]
    $root disconnect
    $root connect $delayed
    [$buffer findITerm A] connect $above
    [$buffer findITerm X] connect $delayed
    lassign [location $root] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set root [$buffer findITerm A]
    estimate_parasitics -placement
    set gap [expr {[mean_ns $below($class)] - [mean_ns $rest]}]
    incr delays
  }
  utl::info FLW 974 "West column class $class: [llength $pins] pins, [llength $below($class)] registers on [$net getName] with $delays delay buffers, [format %.3f $gap] ns after the others, target [format %.3f $target_gap] ns."
}

# FAR SINKS
# A clock net that still reaches registers over far_limit from its driver
# gets a buffer at each group of them, which takes the long wire off their
# clock pins. Sinks are grouped in squares of far_limit, so that no group
# spans a tile. Nets between tree buffers are left as the tree builder
# balanced them.
set repeated 0
foreach net [concat [clock_nets clk 1] [clock_nets cfg_clk 1]] {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [location $driver] dx dy
  set groups [dict create]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_(s?df|dl)} [$master getName]]} {
      continue
    }
    lassign [location $iterm] x y
    if {abs($x - $dx) + abs($y - $dy) > $far_limit} {
      dict lappend groups "[expr {$x / $far_limit}] [expr {$y / $far_limit}]" $iterm
    }
  }
  dict for {key far} $groups {
    set top [buffer_tree $far far_clock_$repeated]
    $top connect $net
    incr repeated
  }
}
utl::info FLW 975 "$repeated groups of far clock sinks buffered."

# LEGALIZATION AND ROUTING
global_connect
detailed_placement
check_placement
estimate_parasitics -placement
utl::info FLW 976 "West column registers at [format %.3f [mean_ns $west]] ns, others at [format %.3f [mean_ns $rest]] ns."

set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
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
utl::info FLW 977 "[dict size $touched] nets are routed again."
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_clock.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_clock_route_drc.rpt -verbose 1]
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
if {![design_is_routed -verbose]} {
  error "Clock ECO left nets unrouted."
}
write_db $::env(RESULTS_DIR)/6_final.odb
