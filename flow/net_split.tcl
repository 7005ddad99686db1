# Shared by the clock and fanout repairs. The flow sources these inside a
# procedure, so the names they share carry '::'.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc iterm_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A buffer for each group of up to ::fanout_limit loads, at the group's
# centre. Loads are taken in order of height and then across, so that a
# group is compact. Returns the input pins of the new buffers.
proc split_loads {net loads name master type} {
  set ordered [lsort -integer -index 2 [lsort -integer -index 1 \
    [lmap load $loads {concat [list $load] [iterm_location $load]}]]]
  set inputs {}
  set index 0
  for {set first 0} {$first < [llength $ordered]} {incr first $::fanout_limit} {
    set group [lrange $ordered $first [expr {$first + $::fanout_limit - 1}]]
    set buffer [odb::dbInst_create $::block $master ${name}_$index]
    set below [odb::dbNet_create $::block ${name}_net_$index]
    $below setSigType $type
    set xs {}
    set ys {}
    foreach entry $group {
      lassign $entry load x y
      $load disconnect
      $load connect $below
      lappend xs $x
      lappend ys $y
    }
    [$buffer findITerm X] connect $below
    [$buffer findITerm A] connect $net
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend inputs [$buffer findITerm A]
    incr index
  }
  return $inputs
}
