# FANOUT REPAIR AT THE TOP
# The top splits every signal net over a fanout of 8 after repair_design,
# clock-gate outputs included, as flow/fanout_repair.tcl did for both levels
# up to commit 734ddf7. Left to the tree builder, the top's gated nets made
# its balancing chains 0.4 to 0.55 ns shorter, the registers' mean clock
# arrival fell from 4.18 to 3.62 ns, and no branch near the tiles' clock pins
# then arrived early enough for their targets: the macro step hung them on the
# trunk, whose root buffer went from 0.35 to 1.21 ns, and hold repair stopped
# at its buffer limit (RSZ-0060, trial of commit 734ddf7). The tile keeps its
# gated nets whole (flow/fanout_repair.tcl).
set ::block [ord::get_db_block]
set ::fanout_limit 8
source [file join [file dirname [file dirname [info script]]] net_split.tcl]
set fanout_buffer [[ord::get_db] findMaster sg13g2_buf_4]

set split 0
foreach net [$::block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [net_driver $net] eq "NULL"} {
    continue
  }
  set level 0
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] <= $::fanout_limit} {
      break
    }
    split_loads $net $loads fanout_split_${split}_$level $fanout_buffer SIGNAL
    incr level
  }
  if {$level > 0} {
    incr split
  }
}
utl::info FLW 983 "$split signal nets split to a fanout of $::fanout_limit."
global_connect
