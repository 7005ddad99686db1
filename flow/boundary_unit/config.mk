include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

export DESIGN_NAME = boundary_unit
export DESIGN_NICKNAME = boundary_unit
export VERILOG_FILES = $(shell $(FLOW_DIR)/rtl_files.py $(PROJECT_DIR)/rtl boundary_unit)
export SDC_FILE = $(FLOW_DIR)/boundary_unit/boundary_unit.sdc
