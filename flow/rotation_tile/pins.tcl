source [file join [file dirname [file dirname [info script]]] pin_util.tcl]
set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# LINK PINS
# Each west pin faces its partner on the east edge at the same height, so
# that a link crosses the channel to the next tile in a straight line.
set west {}
set east {}
foreach field {data valid kind last} {
  lappend west {*}[ports fwd_in_$field*]
  lappend east {*}[ports fwd_out_$field*]
}
lappend west fwd_in_credit
lappend east fwd_out_credit
foreach field {data valid kind last} {
  lappend west {*}[ports ret_out_$field*]
  lappend east {*}[ports ret_in_$field*]
}
lappend west ret_out_credit
lappend east ret_in_credit

set link_pitch 5.04
set y [expr {$die_height / 2 - ([llength $west] - 1) * $link_pitch / 2}]
place_row $west 0 $y 0 $link_pitch
place_row $east $die_width $y 0 $link_pitch

# SOUTH PINS
# clk stands at the centre, with the reset west of it and scan east of it.
set south_pitch 4.8
set centre [expr {round($die_width / 2 / 0.48) * 0.48}]
place_row clk $centre 0 $south_pitch 0
place_row [concat rst_n [ports cfg_tile*]] [expr {$centre - $south_pitch}] 0 -$south_pitch 0
place_row [concat [ports scan_en] [ports test_mode] [ports scan_in*] [ports scan_out*]] \
  [expr {$centre + $south_pitch}] 0 $south_pitch 0

# FACTOR PORT
# The factor port faces the factor store in the macro strip to the north,
# so its nets reach the tile over the band above the row and never run down
# the channels between tiles. Writes come in west of the centre, reads leave
# east of it.
set north_pitch 4.8
set writes [concat [ports fac_valid] [ports fac_write] [ports fac_addr*] [ports fac_wdata*]]
set reads [concat [ports fac_ready] [ports fac_rvalid] [ports fac_rdata*]]
place_row [lreverse $writes] [expr {$centre - $north_pitch}] $die_height -$north_pitch 0
place_row $reads $centre $die_height $north_pitch 0

check_pins_placed
