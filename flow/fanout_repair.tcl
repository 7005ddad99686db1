# FANOUT REPAIR
# repair_design leaves a few nets inside the register file with 22 or 23
# loads on a nor3_1, which sign-off saw at 6.6 ns of slew against 2.51 ns
# (tile_signoff_4). They are the write-port selects of the diagonal words'
# reciprocal fields, which synthesis merges into one gate. Every signal net
# still over the fanout limit after repair gets a buffer for each group of
# loads. Nets driven from a port are left to the port buffers.
# Clock nets are left to the tree builder, gated ones too: before the tree
# they are signal nets, and a buffer split here put a buf_4 and a second
# subtree under chain_entry's weight clock gate, whose registers then took
# the clock 0.93 ns after the registers they feed (top_signoff_4_partial,
# setup -0.145 ns). A net counts as a clock net when a clock gate drives it
# or it reaches a register's or a macro's clock pin.
proc clock_net {net} {
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin in {CLK GCLK A_CLK B_CLK clk GATE_N}} {
      return 1
    }
  }
  return 0
}
set ::block [ord::get_db_block]
set ::fanout_limit 8
source [file join [file dirname [info script]] net_split.tcl]
set fanout_buffer [[ord::get_db] findMaster sg13g2_buf_4]

set split 0
foreach net [$::block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [net_driver $net] eq "NULL" || [clock_net $net]} {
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
