# MACRO CLOCK PINS OFF THE TREE
# The tree builder would balance the SRAM and tile clock pins with the
# registers, and its balancing of the tiles' 1.8 ns insertion delay put the
# registers 5.4 ns after the clock pin. The pins are taken off the clock net
# here and hung on the built tree by macro_clocks.tcl.
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  switch [[$inst getMaster] getName] {
    RM_IHPSG13_1P_512x64_c2_bm_bist {
      [$inst findITerm A_CLK] disconnect
      incr count
    }
    rotation_tile {
      [$inst findITerm clk] disconnect
      incr count
    }
  }
}
if {$count != 11} {
  utl::error FLW 950 "$count macro clock pins taken off the tree, 11 expected."
}
