# CLOCK TREE REPORT
# Reads a database with its tree built and reports what the tree costs:
# cells by type, levels from the clock port to each register, register
# clock arrival and slew, and the clock network's power at the typical
# corner. Placement estimates stand in for wires until the level is routed.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set libs $platform/lib
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set extra_slow [expr {[info exists ::env(EXTRA_SLOW)] ? $::env(EXTRA_SLOW) : ""}]
set extra_typ [expr {[info exists ::env(EXTRA_TYP)] ? $::env(EXTRA_TYP) : ""}]

define_corners slow typ
read_liberty -corner slow $libs/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner typ $libs/sg13g2_stdcell_typ_1p20V_25C.lib
foreach lib $extra_slow {
  read_liberty -corner slow $lib
}
foreach lib $extra_typ {
  read_liberty -corner typ $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {[info exists ::env(VIEW)] && $::env(VIEW) ne ""} {
  source $::env(VIEW)
}
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set report [open $::env(REPORT) w]
proc say {text} {
  puts $text
  puts $::report $text
}

# CLOCK CELLS
# A cell counts when its output drives a clock net: buffers, inverters and
# gates of the tree, the tile's clock pins left aside.
set masters [dict create]
set clock_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      dict incr masters [[$inst getMaster] getName]
      incr clock_cells
      break
    }
  }
}
say "clock cells $clock_cells"
foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $masters] {
  say [format "  %-18s %6d" $master $count]
}

# LEVELS
# Cells between the clock port and each register's clock pin.
proc is_register {inst} {
  return [regexp {^sg13g2_(s?df|dl)} [[$inst getMaster] getName]]
}
set levels [dict create]
set pending {}
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] ne "NULL" && [[$bterm getNet] getSigType] eq "CLOCK" && [$bterm getIoType] eq "INPUT"} {
    lappend pending [list [$bterm getNet] 0]
  }
}
set seen [dict create]
while {$pending ne {}} {
  lassign [lindex $pending 0] net depth
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      dict incr levels $depth
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [[$out getNet] getSigType] eq "CLOCK"} {
        lappend pending [list [$out getNet] [expr {$depth + 1}]]
      }
    }
  }
}
say "register clock pins by levels of cells from the port"
foreach depth [lsort -integer [dict keys $levels]] {
  say [format "  %2d levels %6d" $depth [dict get $levels $depth]]
}

# ARRIVAL AND SLEW
# Arrival of each register's active edge and its rising slew, at every
# register clock pin of clk.
source /opt/signoff/sdc.tcl
lassign [::clock_arrival::measure clk] name pins means
foreach corner {slow typ} {
  set arrivals {}
  set worst_slew 0.0
  dict for {pin corners} $pins {
    lappend arrivals [expr {[dict get $corners $corner] * 1e9}]
    set vertex [lindex [$pin vertices] 0]
    set slew [$vertex slew_scenes_string rise [list [sta::find_scene $corner]] max 0 4]
    if {$slew > $worst_slew} {
      set worst_slew $slew
    }
  }
  set arrivals [lsort -real $arrivals]
  say [format "%s: %d clk registers, arrival min %.3f mean %.3f max %.3f ns, spread %.3f ns, worst clock-pin slew %.3f ns" \
    $corner [llength $arrivals] [lindex $arrivals 0] [expr {[dict get $means $corner] * 1e9}] [lindex $arrivals end] \
    [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] $worst_slew]
}

# POWER
# Every input toggles at 0.1 a cycle and the clocks at their rate, gated
# branches included, so that trees compare on equal terms. Sign-off's
# figures use the workload's activity and read lower.
set_power_activity -input -activity 0.1
report_power -corner typ > $::env(REPORT).power
set power [open $::env(REPORT).power]
foreach line [split [read $power] \n] {
  if {[regexp {^(Clock|Sequential|Combinational|Macro|Total)\s} $line]} {
    say $line
  }
}
close $power
close $report
