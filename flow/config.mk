FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
PLATFORM_LIBS = $(PLATFORM_HOME)/ihp-sg13g2/lib

export PLATFORM = ihp-sg13g2
export NUM_CORES ?= 8

# CORNERS
# Synthesis and the single-corner steps map and time at the slow corner.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
# Gated register banks must stay flops. Memory inference would join words
# written on different gated clocks into one cell that cannot be mapped.
export SYNTH_SLANG_ARGS = --no-implicit-memories
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export REMOVE_ABC_BUFFERS = 1
export SYNTH_REPEATABLE_BUILD = 1
