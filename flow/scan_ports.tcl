# Scan chains of this level, by index into scan_in. The lowest bits belong
# to the hard blocks, each taking as many as its own scan_in is wide, in
# instance order. The rest are this level's own chains.
proc scan_chain_ports {} {
  set block [ord::get_db_block]
  set width 0
  foreach bterm [$block getBTerms] {
    if {[string match {scan_in\[*\]} [$bterm getName]]} {
      incr width
    }
  }
  set taken 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[string match {scan_in\[*\]} [$mterm getName]]} {
        incr taken
      }
    }
  }
  if {$width <= $taken} {
    utl::error FLW 914 "scan_in has $width bits and the blocks take $taken, which leaves no chain for this level."
  }
  set indices {}
  for {set index $taken} {$index < $width} {incr index} {
    lappend indices $index
  }
  return $indices
}
