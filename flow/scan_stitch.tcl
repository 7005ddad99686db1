# Chains are stitched here, once global placement has given every scan flop
# a location. Each clock gets its own chains in proportion to its flops, and
# a chain runs up and down one vertical stripe of the core.
source [file join [file dirname [info script]] scan_ports.tcl]
set block [ord::get_db_block]
set ports [scan_chain_ports]
set row_band [expr {4 * 3.78}]

# SCAN FLOPS BY CLOCK
set domains [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[llength $clocks] != 1} {
    utl::error FLW 911 "Scan flop [$inst getName] has [llength $clocks] clocks."
  }
  lassign [$inst getLocation] x y
  dict lappend domains [get_full_name $clocks] [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# CHAINS PER CLOCK
set total 0
dict for {clock flops} $domains {
  incr total [llength $flops]
}
set chains {}
set free [llength $ports]
set remaining [dict size $domains]
foreach clock [lsort [dict keys $domains]] {
  set flops [dict get $domains $clock]
  incr remaining -1
  set count [expr {max(1, round(double([llength $flops]) / $total * [llength $ports]))}]
  set count [expr {min($count, $free - $remaining)}]
  if {$remaining == 0} {
    set count $free
  }
  incr free -$count

  # Vertical stripes of equal flop count, each walked bottom to top in
  # bands of four rows, alternating direction from band to band.
  set flops [lsort -real -index 1 $flops]
  set size [expr {int(ceil(double([llength $flops]) / $count))}]
  for {set c 0} {$c < $count} {incr c} {
    set stripe {}
    foreach flop [lrange $flops [expr {$c * $size}] [expr {($c + 1) * $size - 1}]] {
      lassign $flop inst x y
      set band [expr {int($y / $row_band)}]
      set key [expr {$band % 2 ? -$x : $x}]
      lappend stripe [list $inst $band $key]
    }
    set stripe [lsort -real -index 2 $stripe]
    set stripe [lsort -integer -index 1 $stripe]
    lappend chains [list $clock [lmap flop $stripe {lindex $flop 0}]]
  }
}

# CHAIN ENDS
# A chain must never end on the first stage of a synchronizer, so such a
# flop is moved one place towards the start of its chain.
set avoid [expr {[info exists ::env(SCAN_NOT_LAST)] ? $::env(SCAN_NOT_LAST) : {}}]
set fixed {}
foreach chain $chains {
  lassign $chain clock flops
  set last [lindex $flops end]
  foreach pattern $avoid {
    if {[string match $pattern [$last getName]] && [llength $flops] > 1} {
      set flops [lreplace $flops end-1 end $last [lindex $flops end-1]]
      break
    }
  }
  lappend fixed [list $clock $flops]
}
set chains $fixed

# STITCHING
set enable [[$block findBTerm scan_en] getNet]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach chain $chains index $ports {
  lassign $chain clock flops
  # An over-long chain is reported and stitched all the same, so that the
  # placement still gives timing. The floorplan check fails it.
  if {[llength $flops] > 1000} {
    utl::warn FLW 912 "Scan chain $index has [llength $flops] flops, more than 1000."
  }

  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $flops {
    [$inst findITerm SCE] connect $enable
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $q connect $previous
    }
  }

  # The RTL ties each scan output low. The tie goes, and the port joins
  # the last flop's output net.
  set out [$block findBTerm "scan_out\[$index\]"]
  set tied [$out getNet]
  foreach iterm [$tied getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach pin [$tie getITerms] {
      if {[[$pin getMTerm] getSigType] eq "SIGNAL" && [$pin getNet] ne "NULL"} {
        incr used
      }
    }
    if {!$used} {
      odb::dbInst_destroy $tie
    }
  }
  $out disconnect
  odb::dbNet_destroy $tied

  # A buffer beside the port drives it, so that the wire to the next level
  # never loads the chain's last flop, whose output also feeds logic.
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer_$index"]
  set port_net [odb::dbNet_create $block "scan_out_port_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $port_net
  $out connect $port_net
  set box [[lindex [$out getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [expr {[$box yMin] + 2 * [ord::microns_to_dbu 3.78]}]
  $buffer setPlacementStatus PLACED

  puts $report "chain $index clock $clock length [llength $flops] first [[lindex $flops 0] getName] last [[lindex $flops end] getName]"
}
close $report
utl::info FLW 913 "Stitched [llength $chains] scan chains of $total flops."

# The port buffers that global placement adds have no supplies yet, and
# nothing else connects them before detailed placement.
global_connect
