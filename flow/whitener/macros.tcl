set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Instances by name, each exactly once
proc macro {pattern master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 921 "[llength $found] instances of $master match $pattern."
  }
  return [lindex $found 0]
}

proc put {inst x y} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# SRAM STRIP
# All seven macros stand in one strip along the north edge, R0, so that their
# pins on the bottom edge face south into the band over the tile row. FS
# takes the fifth place, over the middle of the tile row, because its bus
# runs to the north edge of all four tiles. Its longest hop is then about
# 2 mm. The corner-turn macros fill the other places in order, four west of
# FS and two east of it. Their read passes a capture and a transport register
# on its way to the chain entry, so the two far macros can stand 4 to 5 mm
# from it.
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set master [[ord::get_db] findMaster $sram]
set sram_width [ord::dbu_to_microns [$master getWidth]]
set sram_height [ord::dbu_to_microns [$master getHeight]]
set north_y [expr {floor(($core_top - $sram_height) / 3.78) * 3.78}]
set slot 0
foreach name {u_ct0 u_ct1 u_ct2 u_ct3 u_fs u_ct4 u_ct5} {
  set x [expr {$core_left + $slot * ($sram_width + $::env(SRAM_GAP))}]
  put [macro $name* $sram] [expr {ceil($x / 0.48 - 1e-6) * 0.48}] $north_y
  incr slot
}

# TILES
# The tiles stand in a row along the south edge, west to east, all R0, with
# the channels of TILE_CHANNELS between them for the link registers.
source [file join [file dirname [info script]] tile_row.tcl]
set tile_x [tile_row_x]
set tile_count $::env(TILE_COUNT)
if {[llength $tile_x] != $tile_count} {
  utl::error FLW 923 "TILE_CHANNELS gives [llength $tile_x] tile positions for $tile_count tiles."
}
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "rotation_tile"} {
    incr placed
  }
}
if {$placed != $tile_count} {
  utl::error FLW 922 "The netlist has $placed tiles and the floorplan is drawn for $tile_count."
}
for {set t 0} {$t < $tile_count} {incr t} {
  put [macro u_tile$t rotation_tile] [lindex $tile_x $t] [lindex $::env(TILE_ORIGIN) 1]
}

# STREAM OUTPUT REGION
# stream_out is held beside the m_axis pins. Left free, the placer put it
# beside tile 0 with chain_exit, 1.2 mm from the pins, and the wire from
# m_axis_tready took 0.67 ns of the Doppler port's input budget. chain_exit
# stays beside tile 0, because chain_entry's marker_issue reaches its bins
# queue through logic and had only 0.24 ns to spare. The long run is then
# from the output FIFO to the port registers, a whole cycle. Synthesis names
# stream_out's registers after its ports, so they are found by those names.
# Only registers join the group, and their logic follows them.
set pin_y {}
foreach bterm [$block getBTerms] {
  if {[string match m_axis_* [$bterm getName]]} {
    lappend pin_y [[[lindex [$bterm getBPins] 0] getBBox] yCenter]
  }
}
set pin_y [lsort -integer $pin_y]
set core_bottom [$core yMin]
set row [ord::microns_to_dbu 3.78]
set bottom [expr {$core_bottom + ([lindex $pin_y 0] - [ord::microns_to_dbu 50] - $core_bottom) / $row * $row}]
set top [expr {$core_bottom + ([lindex $pin_y end] + [ord::microns_to_dbu 50] - $core_bottom) / $row * $row}]
set region [odb::dbRegion_create $block stream_output]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] $bottom [expr {[$core xMin] + [ord::microns_to_dbu 200.16]}] $top
set group [odb::dbGroup_create $region stream_output]
set members 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst findITerm CLK] eq "NULL"} {
    continue
  }
  if {[string match u_stream_out.* $name] || [string match m_axis_t*_reg $name] || [string match chirp_count*_reg $name]} {
    $group addInst $inst
    incr members
  }
}
if {$members < 50} {
  utl::error FLW 924 "Only $members stream_out registers found for the stream output region."
}
utl::info FLW 925 "$members stream_out registers held beside the m_axis pins."
