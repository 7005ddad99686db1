# Ports matching a pattern, bus bits in index order
proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {$names eq {}} {
    utl::error FLW 901 "No port matches $pattern."
  }
  return [lsort -command {apply {{a b} {
    if {[regexp {^(.*)\[(\d+)\]$} $a - bus_a i] && [regexp {^(.*)\[(\d+)\]$} $b - bus_b j] && $bus_a eq $bus_b} {
      return [expr {$i - $j}]
    }
    return [string compare $a $b]
  }}} $names]
}

# Pins in a row from (x, y), one step of (dx, dy) apart. Vertical edges take
# Metal3, horizontal edges Metal2.
proc place_row {names x y dx dy} {
  set layer [expr {$dx == 0 ? "Metal3" : "Metal2"}]
  set size [expr {$dx == 0 ? {0.8 0.3} : {0.3 0.8}}]
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
  }
}

# Every signal port must have a place by now.
proc check_pins_placed {} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" && [$bterm getSigType] eq "SIGNAL"} {
      utl::error FLW 902 "Port [$bterm getName] has no place on the edge."
    }
  }
}
