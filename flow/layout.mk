# FLOORPLAN
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export LOAD_ADDITIONAL_FILES = 0
export TIE_SEPARATION = 5

# PLACEMENT
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export HOLD_SLACK_MARGIN = 0.05

# CLOCK TREE
# Liberty allows a fanout of 8, and the tree is held to it like any other net.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# CAPACITANCE MARGIN
# Repair aimed at the limits themselves left a tile register at 300.4 fF
# against 300 once routed (u_sequencer.request_addr[3]_reg, tile_signoff_5):
# repair at placement, after the tree and on global routes aims 10% under.
export CAP_MARGIN = 10
