# OUTLINE
# The width is set by one strip of all seven SRAMs along the north edge, and
# the height by the 2.5:1 aspect. The tile row stands against the east end,
# 100 um short of the die edge for the turn-around link stage and the top's
# own scan ports, so the west column takes the rest of the width. Tile origins
# and channels are whole sites and rows, so that the tiles' pins stay on the
# top's tracks.
export TILE_COUNT = 4
export TILE_CHANNELS = 45.12 45.12 45.12
export SRAM_GAP = 20.16
TILE_SIZE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(TILE_DIR)/rotation_tile.lef)
SRAM_WIDTH := $(shell awk '$$1 == "SIZE" {print $$2; exit}' $(SRAM_DIR)/lef/$(SRAM).lef)
CHANNEL_SUM := $(shell echo $(TILE_CHANNELS) | awk '{for (i = 1; i <= NF; i++) s += $$i; print s}')
DIE_SIZE := $(shell awk 'BEGIN {w = 2 * 9.6 + 7 * $(SRAM_WIDTH) + 6 * $(SRAM_GAP); w = int(w / 0.48 + 0.999) * 0.48; printf "%.2f %.2f", w, int(w / 2.5 / 3.78 + 0.5) * 3.78}')
TILE_X := $(shell awk 'BEGIN {x = $(word 1,$(DIE_SIZE)) - 100 - $(TILE_COUNT) * $(word 1,$(TILE_SIZE)) - $(CHANNEL_SUM); printf "%.2f", int(x / 0.48) * 0.48}')
export TILE_ORIGIN = $(TILE_X) 151.2
export DIE_AREA = 0 0 $(DIE_SIZE)
export CORE_AREA = 9.6 7.56 $(shell awk 'BEGIN {print $(word 1,$(DIE_SIZE)) - 9.6, $(word 2,$(DIE_SIZE)) - 7.56}')
export MAX_ROUTING_LAYER = Metal5

# PINS, MACROS, GRID AND SCAN
# The pin script is given as FOOTPRINT_TCL so that the flow keeps its pins
# instead of running its own pin placer.
export FOOTPRINT_TCL = $(BLOCK_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/macros.tcl
export MACRO_PLACE_HALO = 20 20
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export SCAN_NOT_LAST = *u_reset_*stage*0*
