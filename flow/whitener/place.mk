export PLACE_DENSITY = 0.60

# The tiles obstruct every routing layer, so the placer's congestion estimate
# finds 42% of the top's GCells over capacity, the tiles' share of the die, in
# every routability round. The rounds then inflate cells against an overflow
# that no placement can reduce (by 53% and 210% in top_floorplan_2), and the
# chain entry's arithmetic spread out until its weight product missed by
# 0.37 ns. Routability is left to global routing.
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(BLOCK_DIR)/fanout_split.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl

# The placement steps time the top in their own view, which never reaches
# the SDC that the clock tree and routing read.
PLACE_VIEW_TCL = $(BLOCK_DIR)/place_view.tcl
export PRE_GLOBAL_PLACE_TCL = $(PLACE_VIEW_TCL)
export PRE_RESIZE_TCL = $(PLACE_VIEW_TCL)
export PRE_DETAIL_PLACE_TCL = $(PLACE_VIEW_TCL)
