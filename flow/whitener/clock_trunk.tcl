# CLOCK TRUNK (PRE_CTS_TCL, after macro_clocks_off.tcl)
# The flow sources this file inside a procedure, so shared names carry '::'.
set ::block [ord::get_db_block]
set ::trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set ::spur_master [[ord::get_db] findMaster sg13g2_buf_8]
set tap_master [[ord::get_db] findMaster sg13g2_buf_8]
set ::trunk_loads 8
set ::spur_step [ord::microns_to_dbu 400]
set group_limit 128
set group_span [ord::microns_to_dbu 1000]
set gate_limit 8
set gate_span [ord::microns_to_dbu 200]
set pad_tolerance 0.08

proc is_register {inst} {
  return [regexp {^sg13g2_(s?df|dl)} [[$inst getMaster] getName]]
}

proc is_gate {inst} {
  return [string match sg13g2_slgcp_* [[$inst getMaster] getName]]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# New buffer at (x, y) between the net above and a new clock net below.
proc clock_buffer {master name above x y} {
  set inst [odb::dbInst_create $::block $master $name]
  set below [odb::dbNet_create $::block ${name}_net]
  $below setSigType CLOCK
  [$inst findITerm A] connect $above
  [$inst findITerm X] connect $below
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $below
}

# Paths run through corners {x0 y0 x1 y1 ...}.
proc path_length {corners} {
  set length 0
  foreach {x0 y0} [lrange $corners 0 end-2] {x1 y1} [lrange $corners 2 end] {
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

proc path_point {corners walked} {
  foreach {x0 y0} [lrange $corners 0 end-2] {x1 y1} [lrange $corners 2 end] {
    set part [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$walked <= $part} {
      set x [expr {$x0 + ($x1 - $x0) * $walked / max($part, 1)}]
      set y [expr {$y0 + ($y1 - $y0) * $walked / max($part, 1)}]
      return [list $x $y]
    }
    set walked [expr {$walked - $part}]
  }
  return [lrange $corners end-1 end]
}

# TILE ROW
# The tiles block Metal1 to Metal5, so every clock wire keeps to the
# channels and to the bands above and below the row.
set tile_boxes {}
foreach inst [$::block getInsts] {
  if {[[$inst getMaster] getName] eq "rotation_tile"} {
    set box [$inst getBBox]
    lappend tile_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set tile_boxes [lsort -integer -index 0 $tile_boxes]
set ::row_west [lindex $tile_boxes 0 0]
set ::row_east [lindex $tile_boxes end 2]
set ::row_bottom [tcl::mathfunc::min {*}[lmap box $tile_boxes {lindex $box 1}]]
set ::row_top [tcl::mathfunc::max {*}[lmap box $tile_boxes {lindex $box 3}]]
set ::channels {}
foreach left [lrange $tile_boxes 0 end-1] right [lrange $tile_boxes 1 end] {
  lappend ::channels [lindex $left 2] [lindex $right 0]
}

proc region {x y} {
  if {$y >= $::row_top} {
    return north
  }
  if {$y <= $::row_bottom} {
    return south
  }
  if {$x <= $::row_west} {
    return west
  }
  if {$x >= $::row_east} {
    return east
  }
  set index 0
  foreach {left right} $::channels {
    if {$x >= $left && $x <= $right} {
      return channel_$index
    }
    incr index
  }
  return tile
}

proc is_band {region} {
  return [expr {$region in {north south}}]
}

# Straight only within a region or between a band and a channel or column
proc reachable {from to} {
  return [expr {$from eq $to || [is_band $from] != [is_band $to]}]
}

# SINKS
set port [$::block findBTerm clk]
set clock_net [$port getNet]
$clock_net setSigType CLOCK
lassign [centre [$port getBBox]] port_x port_y
set registers {}
set gates {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  lassign [centre [$inst getBBox]] x y
  if {[is_register $inst]} {
    lappend registers [list $iterm $x $y]
  } elseif {[is_gate $inst]} {
    lappend gates [list $iterm $x $y]
  } else {
    utl::warn FLW 990 "[$inst getName] stays on the clock port's net."
  }
}

# TRUNK
set channel_x {}
foreach {left right} $::channels {
  if {$port_x > $left && $port_x < $right} {
    set channel_x [expr {($left + $right) / 2}]
  }
}
if {$channel_x eq {}} {
  utl::error FLW 991 "The clk port at x = [ord::dbu_to_microns $port_x] um is under no channel of the tile row."
}
set north_x {}
set north_y {}
set west_x {}
set west_y {}
foreach sink [concat $registers $gates] {
  lassign $sink iterm x y
  switch [region $x $y] {
    north {
      lappend north_x $x
      lappend north_y $y
    }
    west {
      lappend west_x $x
      lappend west_y $y
    }
  }
}
set band_y [expr {([tcl::mathfunc::min {*}$north_y] + [tcl::mathfunc::max {*}$north_y]) / 2}]
set south_y [expr {([[$::block getCoreArea] yMin] + $::row_bottom) / 2}]

# Equally spaced buf_16, the last at the path's end
set ::trunk {}
proc trunk_leg {above corners step} {
  set length [path_length $corners]
  set count [expr {max(1, round(double($length) / $step))}]
  set nets {}
  for {set index 1} {$index <= $count} {incr index} {
    lassign [path_point $corners [expr {double($length) * $index / $count}]] x y
    set above [clock_buffer $::trunk_master clock_trunk_[llength $::trunk] $above $x $y]
    lappend ::trunk [list $above [expr {int($x)}] [expr {int($y)}] [region $x $y]]
    lappend nets $above
  }
  return $nets
}

# Port, channel and junction in the north band
# The spacing is 0.6 mm for Metal4 in the channel and 0.7 mm for Metal5
# along the bands.
set metal4_step [ord::microns_to_dbu 600]
set metal5_step [ord::microns_to_dbu 700]
set root [trunk_leg $clock_net [list $port_x $port_y $channel_x $south_y] $metal4_step]
set channel_leg [trunk_leg $root [list $channel_x $south_y $channel_x $band_y] $metal4_step]
set junction [lindex $channel_leg end]

# North band
set west_leg [trunk_leg $junction [list $channel_x $band_y [tcl::mathfunc::min {*}$north_x] $band_y] $metal5_step]
set east_leg [trunk_leg $junction [list $channel_x $band_y [tcl::mathfunc::max {*}$north_x] $band_y] $metal5_step]

# West column
# The column is about 2 mm nearer the port along the south band than over
# the north band.
set first [llength $::trunk]
set south_leg [trunk_leg $root [list $channel_x $south_y [tcl::mathfunc::min {*}$west_x] $south_y] $metal5_step]
set column_x [median $west_x]
set ranked {}
foreach point [lrange $::trunk $first end] {
  lassign $point net x y
  lappend ranked [list [expr {abs($x - $column_x)}] $net $x]
}
lassign [lindex [lsort -integer -index 0 $ranked] 0] unused foot foot_x
set column_leg [trunk_leg $foot [list $foot_x $south_y $foot_x [median $west_y]] $metal4_step]
utl::info FLW 992 "[llength $::trunk] trunk repeaters: [llength $channel_leg] up the channel at x = [ord::dbu_to_microns $channel_x] um, [llength $west_leg] west and [llength $east_leg] east along y = [ord::dbu_to_microns $band_y] um, [llength $south_leg] west along y = [ord::dbu_to_microns $south_y] um and [llength $column_leg] up x = [ord::dbu_to_microns $foot_x] um."

# TAP GROUPS
# Groups of like size give leaf trees of like depth.
proc halve {sinks limit span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $limit && $width + $height <= $span} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [halve [lrange $sorted 0 [expr {$half - 1}]] $limit $span] [halve [lrange $sorted $half end] $limit $span]]
}

proc by_region {sinks limit span} {
  set regions [dict create]
  foreach sink $sinks {
    lassign $sink iterm x y
    dict lappend regions [region $x $y] $sink
  }
  set groups {}
  foreach name [lsort [dict keys $regions]] {
    set groups [concat $groups [halve [dict get $regions $name] $limit $span]]
  }
  return $groups
}

set groups {}
set index 0
foreach group [by_region $gates $gate_limit $gate_span] {
  lappend groups [list clock_gate_tap_$index $group]
  incr index
}
set index 0
foreach group [by_region $registers $group_limit $group_span] {
  lappend groups [list clock_tap_$index $group]
  incr index
}

# Tap buffers
set taps {}
foreach entry $groups {
  lassign $entry name group
  set xs [lmap sink $group {lindex $sink 1}]
  set ys [lmap sink $group {lindex $sink 2}]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set inst [odb::dbInst_create $::block $tap_master ${name}_buffer]
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  foreach sink $group {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend taps [list [$inst findITerm A] $x $y [region $x $y] $net [lmap sink $group {lindex $sink 0}]]
}

# TAP FEEDS
# Each tap hangs on the nearest reachable trunk net with room under the
# fanout limit, through buf_8 repeaters when far. Gate taps go first and
# take the nearest repeaters, because the trees below the gates make their
# registers the latest.
set ::spurs 0
proc hang {input x y tap_region} {
  set ranked {}
  foreach point $::trunk {
    lassign $point net tx ty trunk_region
    if {[reachable $trunk_region $tap_region] && [net_loads $net] < $::trunk_loads} {
      lappend ranked [list [expr {abs($tx - $x) + abs($ty - $y)}] $net $tx $ty]
    }
  }
  if {$ranked eq {}} {
    utl::error FLW 993 "No trunk repeater with room reaches [[$input getInst] getName]."
  }
  lassign [lindex [lsort -real -index 0 $ranked] 0] distance net tx ty
  if {[is_band $tap_region]} {
    set corners [list $tx $ty $tx $y $x $y]
  } else {
    set corners [list $tx $ty $x $ty $x $y]
  }
  set count [expr {int($distance / $::spur_step)}]
  for {set index 1} {$index <= $count} {incr index} {
    lassign [path_point $corners [expr {double($distance) * $index / ($count + 1)}]] sx sy
    set net [clock_buffer $::spur_master clock_spur_$::spurs $net $sx $sy]
    incr ::spurs
  }
  $input connect $net
}

foreach tap $taps {
  lassign $tap input x y tap_region
  hang $input $x $y $tap_region
}
utl::info FLW 994 "[llength $taps] taps with $::spurs spur repeaters."

# TILE FEEDS
# The trunk has no branch near the tiles' clock pins that arrives as late as
# they need, and macro_clocks.tcl then hung tile 3 on a long wire 0.41 ns
# late. Each tile pin gets a branch of its own where its buffer will stand,
# balanced below with the taps on buf_2 alone, since macro_clocks.tcl looks
# for branches through buffers only.
if {![info exists ::env(TILE_INSERTION_NS)]} {
  utl::error FLW 986 "TILE_INSERTION_NS is not set."
}
set feeds {}
foreach inst [$::block getInsts] {
  if {[[$inst getMaster] getName] ne "rotation_tile"} {
    continue
  }
  set box [[$inst findITerm clk] getBBox]
  set x [$box xMin]
  set y [expr {[$box yMin] - 3 * [$tap_master getHeight]}]
  set name clock_feed_[llength $feeds]
  set buffer [odb::dbInst_create $::block $tap_master ${name}_buffer]
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  hang [$buffer findITerm A] $x $y [region $x $y]
  lappend feeds [list [$buffer findITerm A] [$buffer findITerm X] $::env(TILE_INSERTION_NS)]
}

# TREES BELOW THE TAPS
# The trees are built here, so that the balance below counts their delay.
# cfg_clk goes in the same call, because the call's long wire repair
# buffers the cfg_clk port and a later call then skips the net with one
# sink. The flow's own call thus finds nothing left. Gate outputs are
# listed, or the gate drives its split buffers with its own weak edge.
if {![info exists ::env(CTS_ARGS)] || $::env(CTS_ARGS) eq ""} {
  utl::error FLW 997 "CTS_ARGS must give the tree builder's arguments, or the trunk is buffered again."
}
if {[lsearch -exact $::env(CTS_ARGS) -wire_unit] < 0} {
  utl::error FLW 999 "CTS_ARGS must give -wire_unit, which a second call of the tree builder needs (CTS-0065)."
}

set tree_nets [list [[[$::block findBTerm cfg_clk] getNet] getName]]
foreach tap $taps {
  set net [lindex $tap 4]
  if {[string match clock_tap_* [$net getName]]} {
    lappend tree_nets [$net getName]
  }
}

# A tree on a split net (fanout_split.tcl) adds two levels to its registers,
# so only spread ones get one. Left on their buf_4, the chain_entry weight
# registers saw 0.47 ns clock edges at the slow corner.
proc load_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [centre [[$iterm getInst] getBBox]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {$xs eq {}} {
    return 0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

set split_span [ord::microns_to_dbu 150]
foreach inst [$::block getInsts] {
  if {![is_gate $inst]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  lappend tree_nets [$gated getName]
  set pending [list $gated]
  while {$pending ne {}} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set below [[[$iterm getInst] findITerm X] getNet]
        if {[load_span $below] > $split_span} {
          lappend tree_nets [$below getName]
        }
        lappend pending $below
      }
    }
  }
}

set points {}
foreach tap $taps {
  lassign $tap input x y tap_region net sinks
  if {[string match clock_tap_* [$net getName]]} {
    lappend points [list $input $net tap 0.0]
  } else {
    foreach iterm $sinks {
      lappend points [list $iterm [[[$iterm getInst] findITerm GCLK] getNet] gate 0.0]
    }
  }
}
# A feed allows 0.15 ns for the pin's own buffer and 0.15 ns between the
# latest tap and the registers' mean.
foreach feed $feeds {
  lassign $feed input output lead
  lappend points [list $input $output feed [expr {$lead + 0.3}]]
}

# The tree builder splits its net list at spaces and reads no braces.
clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets [join $tree_nets]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [[[$::block findBTerm cfg_clk] getNet] getName]]]

# BALANCE
# Register taps and gates are padded to one register arrival at the slow
# corner, on placement estimates.
proc late_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [expr {[$path arrival] * 1e9}]
}

proc register_arrival {net} {
  set total 0.0
  set count 0
  set pending [list $net]
  while {$pending ne {}} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        set total [expr {$total + [late_arrival $iterm]}]
        incr count
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
    }
  }
  return [expr {$total / max($count, 1)}]
}

# Delay cells are counted once, from the first reading, and later rounds
# change only buf_2. Trading one kind for the other made the balance swing
# by 0.3 ns from round to round. A buf_2 follows any delay cell to sharpen
# the edge.
set ::slow_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set ::fine_master [[ord::get_db] findMaster sg13g2_buf_2]
set slow_step 0.65
set fine_step 0.15
set ::pad_serial 0
proc pad_point {input feed cells slow fine} {
  foreach cell $cells {
    set below [[$cell findITerm X] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $below
  }
  $input disconnect
  lassign [[$input getInst] getLocation] x y
  set above $feed
  set cells {}
  foreach master [concat [lrepeat $slow $::slow_master] [lrepeat $fine $::fine_master]] {
    set name clock_delay_$::pad_serial
    set above [clock_buffer $master $name $above $x $y]
    lappend cells [$::block findInst $name]
    incr ::pad_serial
  }
  $input connect $above
  return $cells
}

# Gates more than late_limit after the latest register tap are left late
# and reported, since the target would otherwise move every register.
set late_limit 0.5
set_propagated_clock [get_clocks clk]
set padding [dict create]
foreach point $points {
  set input [lindex $point 0]
  dict set padding $input [list [$input getNet] {} 0 0]
}
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set arrivals {}
  foreach point $points {
    lassign $point input probe kind lead
    if {$kind eq "feed"} {
      lappend arrivals [expr {[late_arrival $probe] + $lead}]
    } else {
      lappend arrivals [register_arrival $probe]
    }
  }
  if {$round == 0} {
    set latest_tap 0.0
    foreach point $points arrival $arrivals {
      if {[lindex $point 2] eq "tap"} {
        set latest_tap [expr {max($latest_tap, $arrival)}]
      }
    }
    set target $latest_tap
    foreach point $points arrival $arrivals {
      if {[lindex $point 2] ne "feed" && $arrival <= $latest_tap + $late_limit} {
        set target [expr {max($target, $arrival)}]
      }
    }
  }
  set changed 0
  foreach point $points arrival $arrivals {
    set input [lindex $point 0]
    set error [expr {$target - $arrival}]
    lassign [dict get $padding $input] feed cells slow fine
    if {abs($error) <= $pad_tolerance || ($round == 0 && $error < 0)} {
      continue
    }
    if {[lindex $point 2] eq "feed"} {
      set fine [expr {max(0, $fine + round($error / $fine_step))}]
    } elseif {$round == 0} {
      set slow [expr {max(0, int(($error - $fine_step) / $slow_step))}]
      set fine [expr {max($slow > 0 ? 1 : 0, round(($error - $slow * $slow_step) / $fine_step))}]
    } else {
      set fine [expr {$fine + round($error / $fine_step)}]
      if {$fine < 1 && $slow > 0} {
        incr slow -1
        set fine [expr {$fine + round($slow_step / $fine_step)}]
      }
      set fine [expr {max($fine, 0)}]
    }
    dict set padding $input [list $feed [pad_point $input $feed $cells $slow $fine] $slow $fine]
    incr changed
  }
  utl::info FLW 995 "Balance round $round: arrivals [format %.3f [tcl::mathfunc::min {*}$arrivals]] to [format %.3f [tcl::mathfunc::max {*}$arrivals]] ns against [format %.3f $target] ns, [llength $points] points, $changed padded again."
  if {$changed == 0} {
    break
  }
}
foreach point $points arrival $arrivals {
  if {[lindex $point 2] ne "feed" && $arrival > $target + $pad_tolerance} {
    utl::warn FLW 998 "[[[lindex $point 0] getInst] getName] clocks its registers at [format %.3f $arrival] ns, over the target of [format %.3f $target] ns."
  }
}
unset_propagated_clock [get_clocks clk]

set delay_cells 0
dict for {input entry} $padding {
  incr delay_cells [llength [lindex $entry 1]]
}
utl::info FLW 996 "[llength $::trunk] trunk repeaters, $::spurs spur repeaters, [llength $taps] tap buffers and $delay_cells delay cells on the clk trunk."
