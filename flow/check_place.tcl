set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_db $::env(ODB)
foreach lib [concat $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib [expr {[info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : {}}]] {
  read_liberty $lib
}
read_sdc $::env(SDC)
if {[info exists ::env(VIEW)]} {
  source $::env(VIEW)
}
set block [ord::get_db_block]
set faults {}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

# MACROS
set die [$block getDieArea]
set macros [lsearch -all -inline -exact -not [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : "none"}
}] none]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend faults "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend faults "macro [$inst getName] leaves the die"
  }
  foreach other $macros {
    set next [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      lappend faults "macro [$inst getName] overlaps [$other getName]"
    }
  }
}

# CELLS
# Global placement leaves cells off the rows, so only a legalised
# placement is checked cell by cell.
set legalised [expr {![info exists ::env(STAGE)] || $::env(STAGE) ne "global"}]
if {$legalised && [catch {check_placement} message]} {
  lappend faults "illegal placement: $message"
}

# ENDPOINTS
# An endpoint that only a set_max_delay bounds (a static input) has no clock
# and is listed as unconstrained, so it counts only without a finite slack.
set listing /tmp/check_place_[pid].txt
check_setup -verbose -unconstrained_endpoints > $listing
set channel [open $listing]
foreach line [split [read $channel] \n] {
  set name [string trim $line]
  if {$name eq {} || [string match Warning* $name]} {
    continue
  }
  set endpoint [get_pins -quiet $name]
  if {$endpoint eq {}} {
    set endpoint [get_ports -quiet $name]
  }
  set paths [find_timing_paths -to $endpoint -path_delay max]
  if {$paths eq {} || [get_property [lindex $paths 0] slack] eq "INF"} {
    lappend faults "endpoint $name is unconstrained"
  }
}
close $channel
file delete $listing

foreach fault [lrange $faults 0 19] {
  puts "CHECK FAIL $fault"
}
if {$faults ne {}} {
  utl::error FLW 931 "[llength $faults] placement checks failed."
}
puts "CHECK PASS supplies, macros, [expr {$legalised ? {placement, } : {}}]endpoints"
