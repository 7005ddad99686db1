# OUTLINE
# Core 1116.48 x 1674.54 um (2326 sites, 443 rows), inside a margin of one
# site pitch (4.8 um) and one row (3.78 um) for the edge pins and the ends of
# the Metal5 straps. The derivation is in runs/tile_synth_1.rst.
export DIE_AREA = 0 0 1126.08 1682.1
export CORE_AREA = 4.8 3.78 1121.28 1678.32
export MAX_ROUTING_LAYER = Metal4

# PINS, GRID AND SCAN
# The pin script is given as FOOTPRINT_TCL so that the flow keeps its pins
# instead of running its own pin placer.
export FOOTPRINT_TCL = $(BLOCK_DIR)/pins.tcl
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export SCAN_PORTS = 0 1 2 3 4
