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

# SRAM STRIPS
# The macros' pins lie on their bottom edge, so R0 faces them south, to
# the capture registers in the band below. CT0 to CT4 are packed from the
# west end of the north strip, 20 um apart, so that the 384-bit read runs
# to the chain entry in the west column over the shortest distance.
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set master [[ord::get_db] findMaster $sram]
set sram_width [ord::dbu_to_microns [$master getWidth]]
set sram_height [ord::dbu_to_microns [$master getHeight]]
set sram_gap 20.16
set north_y [expr {floor(($core_top - $sram_height) / 3.78) * 3.78}]
for {set i 0} {$i < 5} {incr i} {
  set x [expr {$core_left + $i * ($sram_width + $sram_gap)}]
  put [macro u_ct$i* $sram] [expr {ceil($x / 0.48) * 0.48}] $north_y
}

# The second strip lies 80 um lower. CT5 sits at its west end, under CT0,
# for the same reason. FS sits over the middle of the tile row, because the
# factor bus reaches all four tiles and is shortest from there.
lassign $::env(TILE_ORIGIN) tile_x0 tile_y0
set tile_width [ord::dbu_to_microns [[[ord::get_db] findMaster rotation_tile] getWidth]]
set tile_count $::env(TILE_COUNT)
set row_width [expr {$tile_count * $tile_width + ($tile_count - 1) * $::env(TILE_CHANNEL)}]
set second_y [expr {floor(($north_y - 80 - $sram_height) / 3.78) * 3.78}]
put [macro u_ct5* $sram] [expr {ceil($core_left / 0.48) * 0.48}] $second_y
put [macro u_fs* $sram] [expr {round(($tile_x0 + ($row_width - $sram_width) / 2) / 0.48) * 0.48}] $second_y

# TILES
# The tiles stand in a row along the south edge, west to east, all R0, with
# 40 um channels for the link registers.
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
  put [macro u_tile$t rotation_tile] [expr {$tile_x0 + $t * ($tile_width + $::env(TILE_CHANNEL))}] $tile_y0
}
