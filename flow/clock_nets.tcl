# CLOCK NET REPAIR (clock-tree stage)
# The tree builder leaves two kinds of clock net that the kit's limits do
# not allow. The root buffer under a clock gate can drive 16 sinks against a
# fanout limit of 8 (top_signoff_3), and a leaf net can still reach registers
# far from its buffer, whose clock pins then see slow edges. Both are mended
# here on placement estimates, ahead of timing repair.
# The flow sources this file inside a procedure, so shared names carry '::'.
set ::block [ord::get_db_block]
set ::fanout_limit 8
# A split net carries at most 8 loads, buffer inputs or clock pins, and up
# to a few hundred microns of wire, which a buf_8 drives within the slew
# limit. The sized trees (CLOCK_SPLIT_BUFFER, Clock power in the plan) take
# it; the released trees keep buf_16.
set clock_buffer [[ord::get_db] findMaster [expr {[info exists ::env(CLOCK_SPLIT_BUFFER)] && $::env(CLOCK_SPLIT_BUFFER) ne "" ? $::env(CLOCK_SPLIT_BUFFER) : "sg13g2_buf_16"}]]
set leaf_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set far_limit [ord::microns_to_dbu 400]

source [file join [file dirname [info script]] net_split.tcl]

proc clock_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net getSigType] eq "CLOCK" && [net_driver $net] ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# FAR SINKS
# Register clock pins over far_limit from their net's driver are grouped in
# squares of far_limit, and each group gets a buffer of its own. Only flops
# and latches count: the nets between the tree's own buffers are long by
# design, and a buffer there put 0.4 to 0.5 ns into the trunk (top_cts_7
# trial).
set far_groups 0
foreach net [clock_nets] {
  lassign [iterm_location [net_driver $net]] dx dy
  set groups [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_(s?df|dl)} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [iterm_location $iterm] x y
    if {abs($x - $dx) + abs($y - $dy) > $far_limit} {
      dict lappend groups "[expr {$x / $far_limit}] [expr {$y / $far_limit}]" $iterm
    }
  }
  dict for {key loads} $groups {
    split_loads $net $loads far_clock_$far_groups $leaf_buffer CLOCK
    incr far_groups
  }
}
utl::info FLW 981 "$far_groups groups of far clock sinks buffered."

# FANOUT
# Every clock net with more loads than the limit is split into groups of at
# most the limit, level by level, until its driver sees no more than that.
set split 0
foreach net [clock_nets] {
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
    split_loads $net $loads clock_split_${split}_$level $clock_buffer CLOCK
    incr level
  }
  if {$level > 0} {
    incr split
  }
}
utl::info FLW 982 "$split clock nets split to a fanout of $::fanout_limit."

global_connect
detailed_placement
estimate_parasitics -placement
