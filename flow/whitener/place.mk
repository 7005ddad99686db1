export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/fanout_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl

# The placement steps time the top in their own view, which never reaches
# the SDC that the clock tree and routing read.
PLACE_VIEW_TCL = $(BLOCK_DIR)/place_view.tcl
export PRE_GLOBAL_PLACE_TCL = $(PLACE_VIEW_TCL)
export PRE_RESIZE_TCL = $(PLACE_VIEW_TCL)
export PRE_DETAIL_PLACE_TCL = $(PLACE_VIEW_TCL)
