# REPEATERS ON STATIC INPUTS
# test_mode runs from its port to the four tiles and the west column. The
# SDC holds it by case analysis, so the flow buffers no port for it and
# repair leaves its net alone, even with a buffer at its port: global routing
# read 5.5 to 5.9 ns of slew on it against 2.51 (trials of commit 28d6de5),
# and sign-off saw 2.733 ns at tile_antenna_655/A (top_signoff_4_partial).
# Its loads are taken in order across the die in windows of 900 um, and
# each window gets a buffer at its middle that drives the window's loads and
# the next window's buffer, a chain from the port along the tile row. The
# net is constant in every mode, so the chain's delay is never timed.
set block [ord::get_db_block]
set repeater [[ord::get_db] findMaster sg13g2_buf_8]
set window [ord::microns_to_dbu 900]
# The inputs held by case analysis in every mode of constraints/whitener.sdc.
foreach name {test_mode} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 987 "No port $name for a repeater chain."
  }
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set px [$box xMin]
  set loads {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $iterm [expr {abs($x - $px)}] $x $y]
  }
  set loads [lsort -integer -index 1 $loads]
  set groups [dict create]
  foreach entry $loads {
    dict lappend groups [expr {[lindex $entry 1] / $window}] $entry
  }
  set driving $net
  set count 0
  foreach key [lsort -integer [dict keys $groups]] {
    set group [dict get $groups $key]
    set buffer [odb::dbInst_create $block $repeater static_repeater_${name}_$count]
    set below [odb::dbNet_create $block static_net_${name}_$count]
    set xs {}
    set ys {}
    foreach entry $group {
      lassign $entry iterm - x y
      $iterm disconnect
      $iterm connect $below
      lappend xs $x
      lappend ys $y
    }
    [$buffer findITerm A] connect $driving
    [$buffer findITerm X] connect $below
    $buffer setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    $buffer setPlacementStatus PLACED
    set driving $below
    incr count
  }
  utl::info FLW 987 "$name: a chain of $count repeaters over [llength $loads] loads."
}
detailed_placement
check_placement -verbose
global_connect
