FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
TILE_THREADS = 8
TOP_THREADS = 8
SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

.PHONY: help synth place tile-synth tile-floorplan tile-place tile-abstract top-synth top-floorplan top-place boundary-synth clean-tile clean-top

help:
	@echo "make synth            synthesise both levels"
	@echo "make place            place both levels, tile first"
	@echo "make tile-synth       rotation_tile netlist: build/rotation_tile/synth.v"
	@echo "make tile-floorplan   rotation_tile outline, pins, scan flops, grid: build/rotation_tile/floorplan.odb"
	@echo "make tile-place       rotation_tile placed with timing repair: build/rotation_tile/placed.odb"
	@echo "make tile-abstract    rotation_tile LEF for the top: build/rotation_tile/rotation_tile.lef"
	@echo "make top-synth        whitener netlist: build/whitener/synth.v"
	@echo "make top-floorplan    whitener outline, macros, pins, scan flops, grid: build/whitener/floorplan.odb"
	@echo "make top-place        whitener placed with timing repair: build/whitener/placed.odb"
	@echo "make boundary-synth   boundary_unit alone, timed at the slow corner: build/boundary_unit/timing.rpt"

synth: tile-synth top-synth
place: tile-place top-place

# CONTENT STAMPS
# A stamp is rewritten only when the checksums of its inputs change, so a
# stage reruns on a change of content and never on a touched file. Each
# stage then runs the flow's own steps unconditionally, because the flow
# would otherwise redo every step behind a newer RTL file.
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $^ > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $@ changed"; fi
endef

SYNTH_FLOW = flow/config.mk flow/synth.tcl flow/rtl_files.py
FLOORPLAN_FLOW = flow/layout.mk flow/tracks.tcl flow/fastroute.tcl flow/pin_util.tcl flow/scan_replace.tcl
PLACE_FLOW = flow/scan_stitch.tcl flow/place_repair.tcl

# ROTATION TILE
TILE = build/rotation_tile
TILE_RESULTS = $(TILE)/results/ihp-sg13g2/rotation_tile/base
TILE_RTL = $(shell flow/rtl_files.py rtl rotation_tile)
TILE_SDC = $(firstword $(wildcard constraints/rotation_tile.sdc) build/flow/rotation_tile.sdc)
TILE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/rotation_tile/config.mk WORK_HOME=$(CURDIR)/$(TILE) NUM_CORES=$(TILE_THREADS)

$(TILE)/stamps/synth.sha: $(TILE_RTL) $(TILE_SDC) $(SYNTH_FLOW) flow/rotation_tile/config.mk
	$(stamp)

$(TILE)/stamps/floorplan.sha: $(TILE)/synth.v $(SYNTH_FLOW) $(FLOORPLAN_FLOW) flow/rotation_tile/config.mk flow/rotation_tile/floorplan.mk flow/rotation_tile/pins.tcl flow/rotation_tile/pdn.tcl
	$(stamp)

$(TILE)/stamps/place.sha: $(TILE)/floorplan.odb $(TILE_SDC) $(SYNTH_FLOW) $(FLOORPLAN_FLOW) $(PLACE_FLOW) flow/rotation_tile/config.mk flow/rotation_tile/floorplan.mk flow/rotation_tile/place.mk
	$(stamp)

$(TILE)/synth.v: $(TILE)/stamps/synth.sha
	$(TILE_ORFS) clean_synth
	$(TILE_ORFS) do-yosys-canonicalize do-yosys
	ln -sf $(CURDIR)/$(TILE_RESULTS)/1_2_yosys.v $@

$(TILE)/floorplan.odb: $(TILE)/stamps/floorplan.sha
	$(TILE_ORFS) clean_floorplan
	$(TILE_ORFS) do-1_synth do-floorplan
	ln -sf $(CURDIR)/$(TILE_RESULTS)/2_floorplan.odb $@

$(TILE)/placed.odb: $(TILE)/stamps/place.sha
	$(TILE_ORFS) clean_place
	$(TILE_ORFS) do-place
	ln -sf $(CURDIR)/$(TILE_RESULTS)/3_place.odb $@

$(TILE)/place_timing.rpt: $(TILE)/placed.odb flow/report_timing.tcl
	LEVEL=rotation_tile ODB=$< SDC=$(TILE_RESULTS)/3_place.sdc REPORT=$@ \
	  $(OPENROAD) -no_init -threads $(TILE_THREADS) -exit flow/report_timing.tcl > $(TILE)/place_timing.log

$(TILE)/check_place.log: $(TILE)/placed.odb $(TILE_SDC) flow/check_place.tcl
	ODB=$< SDC=$(TILE_SDC) $(OPENROAD) -no_init -threads 1 -exit flow/check_place.tcl > $@.new 2>&1 || (cat $@.new; exit 1)
	@if grep -E 'STA-036[0-9]' $@.new; then echo "CHECK FAIL constraints that match nothing"; exit 1; fi
	mv $@.new $@

$(TILE)/rotation_tile.lef: $(TILE)/floorplan.odb flow/write_abstract.tcl
	ODB=$< LEF=$@ $(OPENROAD) -no_init -threads 1 -exit flow/write_abstract.tcl

tile-synth: $(TILE)/synth.v
tile-floorplan: $(TILE)/floorplan.odb
tile-place: $(TILE)/placed.odb $(TILE)/place_timing.rpt $(TILE)/check_place.log
tile-abstract: $(TILE)/rotation_tile.lef

clean-tile:
	rm -rf $(TILE)

# WHITENER
TOP = build/whitener
TOP_RESULTS = $(TOP)/results/ihp-sg13g2/whitener/base
TOP_RTL = $(shell flow/rtl_files.py rtl whitener)
SRAM_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
TOP_LIBS = EXTRA_LIBS="$(SRAM_LIBS)/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib $(wildcard $(TILE)/rotation_tile_slow.lib)"
TOP_SDC = $(firstword $(wildcard constraints/whitener.sdc) build/flow/whitener.sdc)
TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/whitener/config.mk WORK_HOME=$(CURDIR)/$(TOP) NUM_CORES=$(TOP_THREADS)

$(TOP)/stamps/synth.sha: $(TOP_RTL) $(TOP_SDC) $(SYNTH_FLOW) flow/whitener/config.mk
	$(stamp)

$(TOP)/stamps/floorplan.sha: $(TOP)/synth.v $(SYNTH_FLOW) $(FLOORPLAN_FLOW) flow/whitener/config.mk flow/whitener/floorplan.mk flow/whitener/pins.tcl flow/whitener/pdn.tcl flow/whitener/macros.tcl $(TILE)/rotation_tile.lef
	$(stamp)

$(TOP)/stamps/place.sha: $(TOP)/floorplan.odb $(TOP_SDC) $(SYNTH_FLOW) $(FLOORPLAN_FLOW) $(PLACE_FLOW) flow/whitener/config.mk flow/whitener/floorplan.mk flow/whitener/place.mk
	$(stamp)

$(TOP)/synth.v: $(TOP)/stamps/synth.sha
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) do-yosys-canonicalize do-yosys
	ln -sf $(CURDIR)/$(TOP_RESULTS)/1_2_yosys.v $@

$(TOP)/floorplan.odb: $(TOP)/stamps/floorplan.sha
	$(TOP_ORFS) clean_floorplan
	$(TOP_ORFS) do-1_synth do-floorplan
	ln -sf $(CURDIR)/$(TOP_RESULTS)/2_floorplan.odb $@

$(TOP)/placed.odb: $(TOP)/stamps/place.sha
	$(TOP_ORFS) clean_place
	$(TOP_ORFS) do-place
	ln -sf $(CURDIR)/$(TOP_RESULTS)/3_place.odb $@

$(TOP)/place_timing.rpt: $(TOP)/placed.odb flow/report_timing.tcl
	LEVEL=whitener ODB=$< SDC=$(TOP_RESULTS)/3_place.sdc REPORT=$@ $(TOP_LIBS) \
	  $(OPENROAD) -no_init -threads $(TOP_THREADS) -exit flow/report_timing.tcl > $(TOP)/place_timing.log

$(TOP)/check_place.log: $(TOP)/placed.odb $(TOP_SDC) flow/check_place.tcl
	ODB=$< SDC=$(TOP_SDC) $(TOP_LIBS) $(OPENROAD) -no_init -threads 1 -exit flow/check_place.tcl > $@.new 2>&1 || (cat $@.new; exit 1)
	@if grep -E 'STA-036[0-9]' $@.new; then echo "CHECK FAIL constraints that match nothing"; exit 1; fi
	mv $@.new $@

top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-place: $(TOP)/placed.odb $(TOP)/place_timing.rpt $(TOP)/check_place.log

clean-top:
	rm -rf $(TOP)

# BOUNDARY UNIT
BOUNDARY = build/boundary_unit
BOUNDARY_RESULTS = $(BOUNDARY)/results/ihp-sg13g2/boundary_unit/base
BOUNDARY_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/boundary_unit/config.mk WORK_HOME=$(CURDIR)/$(BOUNDARY) NUM_CORES=1

$(BOUNDARY)/stamps/synth.sha: $(shell flow/rtl_files.py rtl boundary_unit) $(SYNTH_FLOW) flow/boundary_unit/config.mk flow/boundary_unit/boundary_unit.sdc flow/report_timing.tcl
	$(stamp)

$(BOUNDARY)/timing.rpt: $(BOUNDARY)/stamps/synth.sha
	$(BOUNDARY_ORFS) clean_synth
	$(BOUNDARY_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	LEVEL=boundary_unit ODB=$(BOUNDARY_RESULTS)/1_synth.odb SDC=flow/boundary_unit/boundary_unit.sdc REPORT=$@ \
	  $(OPENROAD) -no_init -threads 1 -exit flow/report_timing.tcl | tee $(BOUNDARY)/timing.log

boundary-synth: $(BOUNDARY)/timing.rpt

-include mk/ci.mk
