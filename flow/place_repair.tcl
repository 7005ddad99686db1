# Setup repair on placement estimates. Hold waits for the clock tree. The
# passes are bounded, because repair would otherwise keep adding buffers on
# paths that need another register stage in the RTL.
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -max_passes 10

# BUFFER CHAINS
# Repair strings buffers in series on paths it cannot fix, and there they
# only add delay. Every repair buffer next to another one goes, and the
# rest is repaired without buffering. The buffers are named one by one,
# because remove_buffers with no names strips every buffer of the design.
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(rebuffer|split|gain)\d+} [$inst getName]]} {
    continue
  }
  set neighbours {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend neighbours [[$other getInst] getName]
      }
    }
  }
  if {[lsearch -regexp $neighbours {^(rebuffer|split|gain)\d+}] >= 0} {
    lappend chained [$inst getName]
  }
}
utl::info FLW 941 "Removing [llength $chained] repair buffers that stand in chains."
if {$chained ne {}} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -max_passes 10 -skip_buffering
}

detailed_placement
check_placement
estimate_parasitics -placement

# Buffers from repair join the supplies here, as no later step of
# placement connects them.
global_connect
