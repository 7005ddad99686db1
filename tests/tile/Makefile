ROOT := $(abspath ../..)
RTL := $(ROOT)/rtl
PYTHON ?= python3
VERILATOR ?= verilator

# CHANNEL COUNT AND LINK DEPTH
# Both default to the package. The benches always compile a copy of the
# package with the given values put in, so that either can be tried alone.
CHANNELS ?= $(shell sed -n 's/^ *localparam int CHANNELS *= *\([0-9]*\);.*/\1/p' $(RTL)/whitener_pkg.sv)
LINK_DEPTH ?= package
BUILD ?= $(ROOT)/build/tile/c$(CHANNELS)-d$(LINK_DEPTH)
LAST_TILE := $(shell expr $(CHANNELS) / 2 - 1)
OTHER_CHANNELS := $(if $(filter 8,$(CHANNELS)),12,8)

JOBS ?= 3

# Warnings that the clock gate model and the testbenches raise are not errors here
VFLAGS := --binary --timing --assert -j $(JOBS) -Wno-fatal -Wno-WIDTH -Wno-INITIALDLY -Wno-LATCH \
          -Wno-MULTIDRIVEN -I$(RTL)

PACKAGE := $(BUILD)/whitener_pkg.sv
BOUNDARY_RTL := $(PACKAGE) $(RTL)/seed_table.sv $(RTL)/boundary_unit.sv
ROTATION_RTL := $(PACKAGE) $(RTL)/rotation_unit.sv
TILE_RTL := $(BOUNDARY_RTL) $(RTL)/rotation_unit.sv $(RTL)/tile_regfile.sv \
            $(RTL)/element_fifo.sv $(RTL)/result_queue.sv $(RTL)/tile_sequencer.sv \
            $(RTL)/clock_gate.sv sg13g2_slgcp_1.v $(RTL)/rotation_tile.sv

# Run a bench, show its log and require its PASS line
define run_bench
	$(1) > $(2); status=$$?; cat $(2); test $$status -eq 0 && grep -q "$(3) PASS" $(2)
endef

.PHONY: all boundary rotation regfile tile chain bad-input seed-table

all: seed-table boundary rotation regfile tile chain

$(PACKAGE): $(RTL)/whitener_pkg.sv
	mkdir -p $(@D)
	sed -e 's/^\( *localparam int CHANNELS *= *\)[0-9]*;/\1$(CHANNELS);/' \
	    $(if $(filter-out package,$(LINK_DEPTH)),-e 's/^\( *localparam int LINK_DEPTH *= *\)[^;]*;/\1$(LINK_DEPTH);/') \
	    $< > $@
	grep -q "localparam int CHANNELS *= *$(CHANNELS);" $@
	$(if $(filter-out package,$(LINK_DEPTH)),grep -q "localparam int LINK_DEPTH *= *$(LINK_DEPTH);" $@)

# The committed table must match the model
seed-table:
	$(PYTHON) $(ROOT)/model/gen_seed_table.py --output $(BUILD)/seed_table.sv
	cmp $(BUILD)/seed_table.sv $(RTL)/seed_table.sv

# UNIT BENCHES
$(BUILD)/boundary/Vtb_boundary: $(BOUNDARY_RTL) tb_boundary.sv
	$(VERILATOR) $(VFLAGS) --top-module tb_boundary -Mdir $(BUILD)/boundary $^

$(BUILD)/rotation/Vtb_rotation: $(ROTATION_RTL) tb_rotation.sv
	$(VERILATOR) $(VFLAGS) --top-module tb_rotation -Mdir $(BUILD)/rotation $^

$(BUILD)/regfile/Vtb_regfile: $(PACKAGE) $(RTL)/clock_gate.sv sg13g2_slgcp_1.v \
                              $(RTL)/tile_regfile.sv tb_regfile.sv
	$(VERILATOR) $(VFLAGS) --top-module tb_regfile -Mdir $(BUILD)/regfile $^

$(BUILD)/tile/Vtb_tile: $(TILE_RTL) tb_tile.sv
	$(VERILATOR) $(VFLAGS) --top-module tb_tile -Mdir $(BUILD)/tile $^

$(BUILD)/chain/Vtb_chain: $(TILE_RTL) tb_chain.sv
	$(VERILATOR) $(VFLAGS) --top-module tb_chain -Mdir $(BUILD)/chain $^

boundary: $(BUILD)/boundary/Vtb_boundary
	$(PYTHON) gen_vectors.py boundary $(BUILD)/boundary/vectors --seed 1 --count 3000
	$(call run_bench,$< +vectors=$(BUILD)/boundary/vectors,$(BUILD)/boundary/run.log,BOUNDARY)

rotation: $(BUILD)/rotation/Vtb_rotation
	$(PYTHON) gen_vectors.py rotation $(BUILD)/rotation/vectors --seed 2 --count 1000
	$(call run_bench,$< +vectors=$(BUILD)/rotation/vectors,$(BUILD)/rotation/run.log,ROTATION)

regfile: $(BUILD)/regfile/Vtb_regfile
	$(call run_bench,$<,$(BUILD)/regfile/run.log,REGFILE)

# WHOLE TILE
# Every tile position with its own return source, and the last tile with the
# return chain fed from its forward output through one register, as at the
# turn. Even tiles and one loop run add random stalls on the links.
TILE_INDICES := $(shell seq 0 $(LAST_TILE))
OPEN_RUNS := $(addprefix tile-open,$(TILE_INDICES))

.PHONY: $(OPEN_RUNS) tile-loop tile-loop-stall

tile: $(OPEN_RUNS) tile-loop tile-loop-stall

$(OPEN_RUNS): tile-open%: $(BUILD)/tile/Vtb_tile
	$(PYTHON) gen_vectors.py tile $(BUILD)/tile/open$* --channels $(CHANNELS) --tile $* --seed 1$*
	$(call run_bench,$< +vectors=$(BUILD)/tile/open$* +tile=$* $(if $(filter 0 2 4,$*),+stall),$(BUILD)/tile/open$*.log,TILE)

tile-loop: $(BUILD)/tile/Vtb_tile
	$(PYTHON) gen_vectors.py tile $(BUILD)/tile/loop --channels $(CHANNELS) --seed 17 --loop
	$(call run_bench,$< +vectors=$(BUILD)/tile/loop +tile=$(LAST_TILE) +loop,$(BUILD)/tile/loop.log,TILE)

tile-loop-stall: $(BUILD)/tile/Vtb_tile
	$(PYTHON) gen_vectors.py tile $(BUILD)/tile/loop-stall --channels $(CHANNELS) --seed 18 --loop
	$(call run_bench,$< +vectors=$(BUILD)/tile/loop-stall +tile=$(LAST_TILE) +loop +stall,$(BUILD)/tile/loop-stall.log,TILE)

# WHOLE CHAIN
# All tiles linked as in the top, with profile swaps, lambda changes, steady
# whitening and back-to-back leakage vectors
CHAIN_SEEDS := 1 2 3

chain: $(addprefix chain-,$(CHAIN_SEEDS))

$(addprefix chain-,$(CHAIN_SEEDS)): chain-%: $(BUILD)/chain/Vtb_chain
	$(PYTHON) gen_vectors.py chain $(BUILD)/chain/seed$* --channels $(CHANNELS) --seed $* --chirps 8
	$(call run_bench,$< +vectors=$(BUILD)/chain/seed$*,$(BUILD)/chain/seed$*.log,CHAIN)

# The benches must fail on a wrong expectation and on vectors made for the
# other channel count
bad-input: $(BUILD)/boundary/Vtb_boundary $(BUILD)/rotation/Vtb_rotation $(BUILD)/tile/Vtb_tile \
           $(BUILD)/chain/Vtb_chain
	$(PYTHON) gen_vectors.py boundary $(BUILD)/bad/boundary --corrupt
	$(PYTHON) gen_vectors.py rotation $(BUILD)/bad/rotation --corrupt --count 500
	$(PYTHON) gen_vectors.py tile $(BUILD)/bad/tile --channels $(CHANNELS) --corrupt --loop --chirps 2
	$(PYTHON) gen_vectors.py tile $(BUILD)/bad/tile-channels --channels $(OTHER_CHANNELS) --loop --chirps 2
	$(BUILD)/boundary/Vtb_boundary +vectors=$(BUILD)/bad/boundary | grep "BOUNDARY FAIL"
	$(BUILD)/rotation/Vtb_rotation +vectors=$(BUILD)/bad/rotation | grep "ROTATION FAIL"
	$(PYTHON) gen_vectors.py chain $(BUILD)/bad/chain --channels $(CHANNELS) --corrupt --chirps 2
	$(BUILD)/tile/Vtb_tile +vectors=$(BUILD)/bad/tile +tile=$(LAST_TILE) +loop | grep "TILE FAIL"
	$(BUILD)/tile/Vtb_tile +vectors=$(BUILD)/bad/tile-channels +tile=$(LAST_TILE) +loop | grep "TILE FAIL"
	$(BUILD)/chain/Vtb_chain +vectors=$(BUILD)/bad/chain | grep "CHAIN FAIL"
