# PORT REGISTER CLOCKS (clock-tree stage, after macro_clocks.tcl)
# Sign-off holds every register on a port path within 0.5 ns of its clock's
# mean arrival at each corner (3% of the period or 0.5 ns with macros). The
# tree builder balances the registers only coarsely: in top_signoff_6 one
# port register, u_link_turn.out_last_reg, an ungated flop and the first of
# scan chain 25, took the clock 0.849 ns after the mean at the slow corner,
# on a late leaf. On that run's clock tree the whole east end of the top
# took the clock about 0.8 ns after the mean on placement estimates, so no
# leaf near such a register arrives early enough. Each port register more
# than port_clock_limit from its clock's mean at the slow corner therefore
# gets a buffer of its own beside it, shared with the other such registers
# of its leaf, and the buffer's input goes on the branch of the same clock's
# ungated tree that brings the registers nearest the mean, as the macros'
# clock pins are hung in macro_clocks.tcl. Registers behind a clock gate
# stay on their gate's branch and are only reported.
# On make_signoff_2's clock tree (top_cts_12), the three port registers of
# u_link_turn arrived at 5.444 ns against a mean of 4.642 ns. No branch
# within 1.5 mm took them nearer than 5.058 ns, hence the radius of 2.5 mm.
# Through 7 repeaters from a branch about 2.2 mm away they arrived at
# 4.748 ns, with no new slew or fanout violation.
# Arrivals are read on placement estimates at the slow corner, where the
# spread is widest; top_signoff_6 had the same register over at every corner.
# The flow sources this file inside a procedure, so shared names carry '::'.
set ::port_clock_limit 0.3
set ::port_clock_tolerance 0.15
set ::port_clock_radius [ord::microns_to_dbu 2500]
set ::port_clock_buffer_delay 0.12
source [file join [file dirname [info script]] clock_chain.tcl]

proc port_clock_arrival {pin clock} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock slow]} {
    return {}
  }
  return [expr {[dict get $times $clock slow] * 1e9}]
}

proc port_clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc port_clock_is_register {master} {
  return [regexp {^sg13g2_(s?df|dl)} [$master getName]]
}

# Nets of a clock's ungated tree: the port's net and every net below a
# buffer or inverter of it. Clock gates end the walk.
proc port_clock_tree {port} {
  set block [ord::get_db_block]
  set found {}
  set pending [list [[$block findBTerm $port] getNet]]
  while {$pending ne {}} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

# Registers on port paths: endpoints of paths from the data inputs, and
# startpoints of paths to the outputs. The clock ports start no data path.
set port_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {clk cfg_clk}} {
    lappend port_inputs $port
  }
}
set ::port_clock_pins [dict create]
proc port_clock_add {objects} {
  foreach object $objects {
    # Ports come back too, and have no instance.
    if {[catch {get_full_name [$object instance]} name]} {
      continue
    }
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL" && [port_clock_is_register [$inst getMaster]]} {
      dict set ::port_clock_pins [$inst getName] 1
    }
  }
}
port_clock_add [get_fanout -from $port_inputs -endpoints_only -flat]
port_clock_add [get_fanin -to [all_outputs] -startpoints_only -flat]
# Branches that can take one more load: a driver with fewer loads than the
# fanout limit of 8, and no macro clock pin or its own buffer below it.
proc port_clock_branches {nets} {
  set found {}
  foreach net $nets {
    set driver [port_clock_driver $net]
    if {$driver eq "NULL" || [string match macro_clock_net_* [$net getName]]} {
      continue
    }
    set loads 0
    set macro 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
        if {[[[$iterm getInst] getMaster] isBlock]} {
          set macro 1
        }
      }
    }
    if {!$macro && $loads < 8} {
      lappend found $net
    }
  }
  return $found
}

proc port_clock_pin_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK GATE GATE_N}} {
      return $iterm
    }
  }
  return NULL
}

estimate_parasitics -placement
set block [ord::get_db_block]
set port_buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set buffers 0
set repeaters 0
set kept 0
set over {}
foreach clock {clk cfg_clk} {
  set mean [mean_clock_arrival $clock slow]
  set tree [port_clock_tree $clock]
  set tree_names [dict create]
  foreach net $tree {
    dict set tree_names [$net getName] 1
  }
  # Port registers over the limit, grouped by their leaf net.
  set registers 0
  set groups [dict create]
  dict for {name unused} $::port_clock_pins {
    set inst [$block findInst $name]
    set clock_iterm [port_clock_pin_of $inst]
    if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins $name/[[$clock_iterm getMTerm] getName]]
    set arrival [port_clock_arrival $pin $clock]
    if {$arrival eq ""} {
      continue
    }
    incr registers
    if {abs($arrival - $mean) <= $::port_clock_limit} {
      continue
    }
    if {![dict exists $tree_names [[$clock_iterm getNet] getName]]} {
      utl::warn FLW 971 "$name takes $clock at [format %.3f $arrival] ns against the mean of [format %.3f $mean] ns behind a clock gate, and stays."
      lappend over $name
      incr kept
      continue
    }
    utl::info FLW 976 "$name takes $clock at [format %.3f $arrival] ns against the mean of [format %.3f $mean] ns on [[$clock_iterm getNet] getName]."
    dict lappend groups [[$clock_iterm getNet] getName] [list $clock_iterm $pin]
  }
  utl::info FLW 973 "$clock: $registers port registers, mean arrival [format %.3f $mean] ns at the slow corner, [dict size $groups] leaves with registers over [format %.2f $::port_clock_limit] ns."

  dict for {home members} $groups {
    set index [llength [$block getInsts]]
    set buffer [odb::dbInst_create $block $port_buffer_master port_clock_buffer_$index]
    set branch [odb::dbNet_create $block port_clock_net_$index]
    $branch setSigType CLOCK
    foreach member $members {
      set clock_iterm [lindex $member 0]
      $clock_iterm disconnect
      $clock_iterm connect $branch
    }
    [$buffer findITerm X] connect $branch
    set first [[lindex $members 0 0] getInst]
    lassign [$first getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    detailed_placement
    incr buffers
    set input [$buffer findITerm A]
    set probe [lindex $members 0 1]
    lassign [$buffer getLocation] x y
    # Branches are ranked by the arrival they should give, with 0.12 ns for
    # each buffer on the way, and tried in turn with their repeaters.
    set ranked {}
    foreach net [port_clock_branches $tree] {
      set driver [port_clock_driver $net]
      lassign [[$driver getInst] getLocation] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance > $::port_clock_radius} {
        continue
      }
      set driver_arrival [port_clock_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] $clock]
      if {$driver_arrival eq ""} {
        continue
      }
      set estimate [expr {$driver_arrival + $::port_clock_buffer_delay * ([clock_chain_repeaters $distance] + 1)}]
      lappend ranked [list [expr {abs($estimate - $mean)}] $net $dx $dy]
    }
    set ranked [lsort -real -index 0 $ranked]
    set best {}
    foreach candidate [lrange $ranked 0 9] {
      lassign $candidate unused net dx dy
      set made [clock_chain $net $input $dx $dy $x $y]
      estimate_parasitics -placement
      set reached [port_clock_arrival $probe $clock]
      clock_unchain $made $input
      if {$reached ne "" && ($best eq {} || abs($reached - $mean) < abs([lindex $best 1] - $mean))} {
        set best [list $net $reached $dx $dy]
      }
      if {$reached ne "" && abs($reached - $mean) <= $::port_clock_tolerance} {
        break
      }
    }
    if {$best eq {}} {
      utl::error FLW 977 "No branch of the $clock tree reaches the port registers of $home."
    }
    lassign $best net reached dx dy
    set made [clock_chain $net $input $dx $dy $x $y]
    incr repeaters [llength [lindex $made 0]]
    detailed_placement
    estimate_parasitics -placement
    foreach member $members {
      lassign $member clock_iterm pin
      set now [port_clock_arrival $pin $clock]
      utl::info FLW 972 "[get_full_name $pin] moved from $home to [$branch getName] under [$net getName]: [format %.3f $now] ns, $clock mean [format %.3f $mean] ns."
      if {abs($now - $mean) > $::port_clock_limit} {
        lappend over [get_full_name $pin]
      }
    }
  }
}
global_connect
utl::info FLW 974 "$buffers buffers and $repeaters repeaters added for port registers, $kept registers behind clock gates left; [llength $over] still over [format %.2f $::port_clock_limit] ns from the mean."
