BLOCK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(BLOCK_DIR)/../config.mk

SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TILE_DIR ?= $(PROJECT_DIR)/build/rotation_tile
TILE_VIEW_DIR ?= $(TILE_DIR)

export DESIGN_NAME = whitener
export DESIGN_NICKNAME = whitener

# MACROS
# Synthesis keeps the tile a black box and runs without its timing views.
# Placement depends on them in the Makefile, so it never runs without.
# Placement reads the views of the tile with its tree built (TILE_VIEW_DIR
# from the Makefile), and the later stages the routed tile's.
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef $(TILE_DIR)/rotation_tile.lef
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(wildcard $(TILE_VIEW_DIR)/rotation_tile_slow.lib)
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(wildcard $(TILE_VIEW_DIR)/rotation_tile_fast.lib)
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds

# SYNTHESIS
export VERILOG_FILES ?= $(shell $(FLOW_DIR)/rtl_files.py $(PROJECT_DIR)/rtl whitener)
export SDC_FILE ?= $(firstword $(wildcard $(PROJECT_DIR)/constraints/whitener.sdc) $(PROJECT_DIR)/build/flow/whitener.sdc)
export SYNTH_BLACKBOXES = rotation_tile
export SYNTH_RTL_NAMES ?= 1

include $(FLOW_DIR)/layout.mk $(BLOCK_DIR)/floorplan.mk $(BLOCK_DIR)/place.mk
