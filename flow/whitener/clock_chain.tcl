# CLOCK CONNECTIONS THROUGH REPEATERS (clock-tree stage, port_clocks.tcl)
# The flow sources this file inside a procedure, so shared names carry '::'.
# A connection from a far branch runs through repeaters at most
# clock_chain_step apart, the tree builder's own buffer distance, so that the
# placement estimate holds for it as it does for the tree. On one long wire
# it does not: the tile's clock pin in make_signoff_2 hung on a branch about
# 1.4 ns earlier routed and extracted (1.609 ns at slow) than the estimate
# that chose it (3.026 ns), because the estimate gives every clock wire
# Metal2's resistance and long routes run on Metal4 and Metal5.
set ::clock_chain_step [ord::microns_to_dbu 300]
if {![info exists ::clock_chain_serial]} {
  set ::clock_chain_serial 0
}

# Repeaters go beside the macros, never over them. Placed inside an SRAM
# or a tile they were legalized up to 472 um away in a trial on
# make_signoff_2's tree, 0.5 to 0.7 ns later than the arrival that chose
# their branches. A point inside a macro (with a
# margin) moves to the nearest point outside it, within the core.
set ::clock_chain_margin [ord::microns_to_dbu 10]
set ::clock_chain_blocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::clock_chain_blocks [list [expr {[$box xMin] - $::clock_chain_margin}] [expr {[$box yMin] - $::clock_chain_margin}] \
      [expr {[$box xMax] + $::clock_chain_margin}] [expr {[$box yMax] + $::clock_chain_margin}]]
  }
}

proc clock_chain_clear {x y} {
  set core [[ord::get_db_block] getCoreArea]
  for {set round 0} {$round < 4} {incr round} {
    set inside {}
    foreach box $::clock_chain_blocks {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set inside $box
        break
      }
    }
    if {$inside eq {}} {
      break
    }
    lassign $inside x0 y0 x1 y1
    set options {}
    foreach {nx ny} [list $x0 $y $x1 $y $x $y0 $x $y1] {
      if {$nx >= [$core xMin] && $nx <= [$core xMax] && $ny >= [$core yMin] && $ny <= [$core yMax]} {
        lappend options [list [expr {abs($nx - $x) + abs($ny - $y)}] $nx $ny]
      }
    }
    if {$options eq {}} {
      break
    }
    lassign [lindex [lsort -real -index 0 $options] 0] unused x y
  }
  return [list $x $y]
}

proc clock_chain_repeaters {distance} {
  return [expr {int($distance / $::clock_chain_step)}]
}

# Joins from_net to the input to_iterm at (x2, y2) through repeaters placed
# along an L from (x1, y1), and returns the cells and nets it made.
proc clock_chain {from_net to_iterm x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set count [clock_chain_repeaters [expr {abs($x2 - $x1) + abs($y2 - $y1)}]]
  set insts {}
  set nets {}
  set upstream $from_net
  set along_x [expr {abs($x2 - $x1)}]
  set total [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  for {set k 1} {$k <= $count} {incr k} {
    set walked [expr {$total * $k / ($count + 1)}]
    if {$walked <= $along_x} {
      set x [expr {$x1 + ($x2 > $x1 ? $walked : -$walked)}]
      set y $y1
    } else {
      set x $x2
      set rest [expr {$walked - $along_x}]
      set y [expr {$y1 + ($y2 > $y1 ? $rest : -$rest)}]
    }
    incr ::clock_chain_serial
    set inst [odb::dbInst_create $block $master clock_repeater_$::clock_chain_serial]
    set net [odb::dbNet_create $block clock_repeater_net_$::clock_chain_serial]
    $net setSigType CLOCK
    [$inst findITerm A] connect $upstream
    [$inst findITerm X] connect $net
    lassign [clock_chain_clear [expr {int($x)}] [expr {int($y)}]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend insts $inst
    lappend nets $net
    set upstream $net
  }
  $to_iterm disconnect
  $to_iterm connect $upstream
  return [list $insts $nets]
}

proc clock_unchain {made to_iterm} {
  lassign $made insts nets
  $to_iterm disconnect
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
}

