source [file join [file dirname [file dirname [info script]]] pin_util.tcl]
set block [ord::get_db_block]
set tile [[ord::get_db] findMaster rotation_tile]
set tile_width [ord::dbu_to_microns [$tile getWidth]]
set tile_height [ord::dbu_to_microns [$tile getHeight]]
lassign $::env(TILE_ORIGIN) tile_x0 tile_y0
source [file join [file dirname [info script]] tile_row.tcl]
set tile_edges [tile_row_x]

# STREAMS
# Both streams sit on the west edge. The output is level with tile 0's link
# pins, where chain_exit takes the return chain, and the input is level with
# the tile row's north edge, nearer the corner-turn macros that it writes.
set west_pitch 5.04
set link_y [expr {$tile_y0 + $tile_height / 2}]
set north_y [expr {$tile_y0 + $tile_height}]
set m_axis [concat [ports m_axis_tdata*] [ports m_axis_tvalid] [ports m_axis_tlast] [ports m_axis_tready]]
set s_axis [concat [ports s_axis_tdata*] [ports s_axis_tvalid] [ports s_axis_tlast] [ports s_axis_tuser*] [ports s_axis_tready]]
place_row $m_axis 0 [expr {$link_y - [llength $m_axis] * $west_pitch / 2}] 0 $west_pitch
place_row $s_axis 0 [expr {$north_y - [llength $s_axis] * $west_pitch / 2}] 0 $west_pitch

# CLOCKS AND RESETS
# The clocks enter under the middle of the tile row, half way between the
# clock pins of tiles 1 and 2. The tiles' own trees take 1.5 to 1.8 ns, so
# their pins want the shortest branches from the root. The top's registers
# are clocked that much later, which leaves time for the longer runs to the
# west column and the macro strip.
set south_pitch 4.8
set row_centre [expr {([lindex $tile_edges 0] + [lindex $tile_edges end] + $tile_width) / 2}]
set centre [expr {round($row_centre / 0.48) * 0.48}]
place_row {clk cfg_clk} $centre 0 $south_pitch 0
place_row {rst_n cfg_rst_n} [expr {$centre - $south_pitch}] 0 -$south_pitch 0

# REGISTERS
# The AXI4-Lite slave sits under the middle of the west column, among the
# stream and chain units that its registers set.
set axil {}
foreach channel_ports {awaddr* awvalid awready wdata* wstrb* wvalid wready bresp* bvalid bready araddr* arvalid arready rdata* rresp* rvalid rready} {
  lappend axil {*}[ports s_axil_$channel_ports]
}
lappend axil irq
set axil_x [expr {round(($tile_x0 - [llength $axil] * $south_pitch) / 2 / 0.48) * 0.48}]
place_row $axil $axil_x 0 $south_pitch 0

# SCAN
# Each tile chain's ports stand right under the tile's own scan pins, so
# they share an x and run straight up. The top's own chains and the test
# controls take the east margin.
source [file join [file dirname [file dirname [info script]]] scan_ports.tcl]
set tile_chains [llength [lsearch -all [lmap mterm [$tile getMTerms] {$mterm getName}] {scan_in\[*\]}]]
set tile_count [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] rotation_tile]]
for {set t 0} {$t < $tile_count} {incr t} {
  set tile_x [lindex $tile_edges $t]
  for {set c 0} {$c < $tile_chains} {incr c} {
    foreach name {scan_in scan_out} {
      set mterm [$tile findMTerm "$name\[$c\]"]
      set x [expr {$tile_x + [ord::dbu_to_microns [[$mterm getBBox] xCenter]]}]
      place_row "$name\[[expr {$tile_chains * $t + $c}]\]" $x 0 $south_pitch 0
    }
  }
}
set own {}
foreach index [scan_chain_ports] {
  lappend own "scan_in\[$index\]" "scan_out\[$index\]"
}
set east_x [expr {[lindex $tile_edges end] + $tile_width + 10}]
place_row [concat scan_en test_mode $own] [expr {round($east_x / 0.48) * 0.48}] 0 $south_pitch 0

check_pins_placed
