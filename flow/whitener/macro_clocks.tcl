# MACRO CLOCK BRANCHES
# The tree builder balances every clock pin to the registers. The SRAMs must
# be clocked about 0.7 ns ahead of their flops, for the hold of their inputs,
# and each tile's clock pin ahead by the tile's own insertion delay, so that
# the tile's flops line up with the top's. Arrivals are read at the slow
# corner.
set block [ord::get_db_block]
set clock_buffer [[ord::get_db] findMaster sg13g2_buf_16]
set ::branch_buffer_delay 0.15
set ::tolerance 0.1

proc clock_arrival_ns {pin} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk slow]} {
    utl::error FLW 951 "No slow-corner clk arrival at [get_full_name $pin]."
  }
  return [expr {[dict get $times clk slow] * 1e9}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set registers [mean_clock_arrival clk slow]
set targets {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    RM_IHPSG13_1P_512x64_c2_bm_bist {
      lappend targets [list [$inst findITerm A_CLK] [expr {$registers - 0.7}]]
    }
    rotation_tile {
      lappend targets [list [$inst findITerm clk] [expr {$registers - $::env(TILE_INSERTION_NS)}]]
    }
  }
}
if {[llength $targets] != 11} {
  utl::error FLW 952 "[llength $targets] macro clock pins found, 11 expected."
}
utl::info FLW 953 "Register clock arrival [format %.3f $registers] ns at the slow corner."

# Each pin comes to this step unconnected (macro_clocks_off.tcl) and gets a
# buffer of its own beside it. The buffer's input goes on the nearest branch
# of the built tree that arrives early enough, and on earlier ones until the
# pin arrives by its target.
proc tree_branches {clock_net} {
  set found {}
  set pending [list $clock_net]
  while {$pending ne {}} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set arrival 0.0
      set box [[lindex [$net getBTerms] 0] getBBox]
    } else {
      set inst [$driver getInst]
      set arrival [clock_arrival_ns [get_pins [$inst getName]/[[$driver getMTerm] getName]]]
      set box [$inst getBBox]
    }
    lappend found [list $net $arrival [$box xMin] [$box yMin]]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        # The tree builder's dummy loads drive nothing.
        set below [[$inst findITerm X] getNet]
        if {$below ne "NULL"} {
          lappend pending $below
        }
      }
    }
  }
  return $found
}

set ::branches [tree_branches [[$block findBTerm clk] getNet]]
utl::info FLW 958 "[llength $::branches] branches of the clk tree."

# Branches are ranked by the arrival they should give, with about 0.5 ns a
# millimetre of wire, and tried in turn until one lands within tolerance.
proc choose_branch {name input wanted} {
  lassign [[$input getInst] getLocation] x y
  set ranked {}
  foreach candidate $::branches {
    lassign $candidate net arrival bx by
    set distance [expr {(abs($bx - $x) + abs($by - $y)) / 1000.0}]
    set estimate [expr {$arrival + $::branch_buffer_delay + 0.5 * $distance / 1000.0}]
    lappend ranked [list [expr {abs($estimate - $wanted)}] $net]
  }
  set ranked [lsort -real -index 0 $ranked]
  set best {}
  foreach candidate [lrange $ranked 0 9] {
    set net [lindex $candidate 1]
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set reached [clock_arrival_ns [get_pins $name]]
    if {$best eq {} || abs($reached - $wanted) < abs([lindex $best 1] - $wanted)} {
      set best [list $net $reached]
    }
    if {abs($reached - $wanted) <= $::tolerance} {
      break
    }
  }
  lassign $best net reached
  $input disconnect
  $input connect $net
  return $reached
}

set hung {}
foreach target $targets {
  lassign $target iterm wanted
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  if {[$iterm getNet] ne "NULL"} {
    utl::error FLW 959 "$name is still on the tree, macro_clocks_off.tcl did not run."
  }
  set index [llength [$block getInsts]]
  set buffer [odb::dbInst_create $block $clock_buffer macro_clock_buffer_$index]
  set branch [odb::dbNet_create $block macro_clock_net_$index]
  $branch setSigType CLOCK
  $iterm connect $branch
  [$buffer findITerm X] connect $branch
  # The buffer is legalized before its branch is chosen, because the
  # legalizer can move it out of the macro's halo by tens of microns.
  set box [$iterm getBBox]
  $buffer setLocation [$box xMin] [expr {[$box yMin] - 3 * [$clock_buffer getHeight]}]
  $buffer setPlacementStatus PLACED
  detailed_placement
  set reached [choose_branch $name [$buffer findITerm A] $wanted]
  lappend hung [list $name [$buffer findITerm A] $wanted]
  utl::info FLW 955 "$name arrives at [format %.3f $reached] ns on branch [[[$buffer findITerm A] getNet] getName], target [format %.3f $wanted]."
}

# Pins hung later load the same branches, which moved the first ones by up
# to 0.5 ns (top_cts_9). Pins off target are chosen again, twice at most.
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  foreach entry $hung {
    lassign $entry name input wanted
    if {abs([clock_arrival_ns [get_pins $name]] - $wanted) > $::tolerance} {
      set reached [choose_branch $name $input $wanted]
      utl::info FLW 960 "$name chosen again: [format %.3f $reached] ns on branch [[$input getNet] getName], target [format %.3f $wanted]."
    }
  }
}

# CFG_CLK ROOT DELAY
# cfg_clk reaches far fewer registers than clk, so its tree is shorter. The
# two clocks are timed as one synchronous pair, so a chain of buffers goes in
# at the cfg_clk port until its registers' mean arrival meets that of clk.
# One buffer is measured first, and the rest of the chain follows from it.
proc insert_root_buffers {port count first} {
  set block [ord::get_db_block]
  set box [[$block findBTerm $port] getBBox]
  set net [[$block findBTerm $port] getNet]
  for {set index $first} {$index < $first + $count} {incr index} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] cfg_clk_delay_$index]
    set below [odb::dbNet_create $block cfg_clk_delay_net_$index]
    $below setSigType CLOCK
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $below
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $below
    $buffer setLocation [$box xMin] [expr {[$box yMax] + 10000 + ($index % 10) * 4000}]
    $buffer setPlacementStatus PLACED
  }
}
proc clock_gap {} {
  estimate_parasitics -placement
  return [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival cfg_clk slow]}]
}
set gap [clock_gap]
set added 0
if {$gap > 0.1} {
  insert_root_buffers cfg_clk 1 0
  set step [expr {$gap - [clock_gap]}]
  set added 1
  set more [expr {int(floor(([clock_gap] + $step / 2) / $step))}]
  if {$step > 0.01 && $more > 0} {
    insert_root_buffers cfg_clk $more 1
    incr added $more
  }
  set gap [clock_gap]
}
utl::info FLW 957 "$added buffers added at the cfg_clk root, cfg_clk [format %.3f $gap] ns ahead of clk."

global_connect
detailed_placement
estimate_parasitics -placement
foreach target $targets {
  lassign $target iterm wanted
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  utl::info FLW 956 "$name arrives at [format %.3f [clock_arrival_ns [get_pins $name]]] ns, target [format %.3f $wanted]."
}

# PORT REGISTERS
# Port registers far from their clock's mean get a branch of their own.
source [file join [file dirname [info script]] port_clocks.tcl]
