# OUTLINE
# Core 925.92 x 1391.04 um (1929 sites, 368 rows), inside a margin of one
# site pitch (4.8 um) and one row (3.78 um) for the edge pins and the ends of
# the Metal5 straps. The derivation is in runs/tile_synth_4.rst.
export DIE_AREA = 0 0 935.52 1398.6
export CORE_AREA = 4.8 3.78 930.72 1394.82
export MAX_ROUTING_LAYER = Metal4

# PINS, GRID AND SCAN
# The pin script is given as FOOTPRINT_TCL so that the flow keeps its pins
# instead of running its own pin placer.
export FOOTPRINT_TCL = $(BLOCK_DIR)/pins.tcl
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
