set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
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
# the capture registers in the band below. CT0 to CT4 fill the north strip
# edge to edge. CT5 and FS sit below its east end, 80 um lower.
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set master [[ord::get_db] findMaster $sram]
set sram_width [ord::dbu_to_microns [$master getWidth]]
set sram_height [ord::dbu_to_microns [$master getHeight]]
set north_y [expr {floor(($core_top - $sram_height) / 3.78) * 3.78}]
set north_gap [expr {($core_right - $core_left - 5 * $sram_width) / 4}]
for {set i 0} {$i < 5} {incr i} {
  set x [expr {$core_left + $i * ($sram_width + $north_gap)}]
  put [macro u_ct$i* $sram] [expr {floor($x / 0.48) * 0.48}] $north_y
}

set second_y [expr {floor(($north_y - 80 - $sram_height) / 3.78) * 3.78}]
set fs_x [expr {floor(($core_right - $sram_width) / 0.48) * 0.48}]
set ct5_x [expr {floor(($fs_x - 40 - $sram_width) / 0.48) * 0.48}]
put [macro u_ct5* $sram] $ct5_x $second_y
put [macro u_fs* $sram] $fs_x $second_y

# TILES
# Six tiles in a row along the south edge, west to east, all R0, with 40 um
# channels for the link registers.
lassign $::env(TILE_ORIGIN) tile_x0 tile_y0
set tile_width [ord::dbu_to_microns [[[ord::get_db] findMaster rotation_tile] getWidth]]
for {set t 0} {$t < 6} {incr t} {
  put [macro u_tile$t rotation_tile] [expr {$tile_x0 + $t * ($tile_width + $::env(TILE_CHANNEL))}] $tile_y0
}
