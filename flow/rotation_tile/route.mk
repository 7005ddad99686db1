# Configuration of the clock-tree, routing and finishing stages. It adds to
# the placement configuration without changing it, so that placement keeps
# its inputs.
BLOCK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(BLOCK_DIR)/config.mk
include $(FLOW_DIR)/route.mk

export LEVEL_SDC = $(SDC_FILE)
