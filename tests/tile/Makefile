ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/tile
RTL := $(ROOT)/rtl
PYTHON ?= python3
VERILATOR ?= verilator

JOBS ?= 3

# Warnings that the clock gate model and the testbenches raise are not errors here
VFLAGS := --binary --timing --assert -j $(JOBS) -Wno-fatal -Wno-WIDTH -Wno-INITIALDLY -Wno-LATCH \
          -Wno-MULTIDRIVEN -I$(RTL)

PACKAGE := $(RTL)/whitener_pkg.sv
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
# Every tile position with its own return source, and tile 5 with the return
# chain fed from its forward output through one register, as at the turn.
# Half of the runs add random stalls on the links.
TILE_RUNS := open0 open1 open2 open3 open4 open5 loop5 loop5-stall

open0_GENERATOR := --tile 0 --seed 11
open0_BENCH := +tile=0 +stall
open1_GENERATOR := --tile 1 --seed 12
open1_BENCH := +tile=1
open2_GENERATOR := --tile 2 --seed 13
open2_BENCH := +tile=2 +stall
open3_GENERATOR := --tile 3 --seed 14
open3_BENCH := +tile=3
open4_GENERATOR := --tile 4 --seed 15
open4_BENCH := +tile=4 +stall
open5_GENERATOR := --tile 5 --seed 16
open5_BENCH := +tile=5
loop5_GENERATOR := --tile 5 --seed 17 --loop
loop5_BENCH := +tile=5 +loop
loop5-stall_GENERATOR := --tile 5 --seed 18 --loop
loop5-stall_BENCH := +tile=5 +loop +stall

.PHONY: $(addprefix tile-,$(TILE_RUNS))

tile: $(addprefix tile-,$(TILE_RUNS))

$(addprefix tile-,$(TILE_RUNS)): tile-%: $(BUILD)/tile/Vtb_tile
	$(PYTHON) gen_vectors.py tile $(BUILD)/tile/$* $($*_GENERATOR)
	$(call run_bench,$< +vectors=$(BUILD)/tile/$* $($*_BENCH),$(BUILD)/tile/$*.log,TILE)

# WHOLE CHAIN
# Six tiles linked as in the top, with profile swaps, lambda changes, steady
# whitening and back-to-back leakage vectors
CHAIN_SEEDS := 1 2 3

chain: $(addprefix chain-,$(CHAIN_SEEDS))

$(addprefix chain-,$(CHAIN_SEEDS)): chain-%: $(BUILD)/chain/Vtb_chain
	$(PYTHON) gen_vectors.py chain $(BUILD)/chain/seed$* --seed $* --chirps 8
	$(call run_bench,$< +vectors=$(BUILD)/chain/seed$*,$(BUILD)/chain/seed$*.log,CHAIN)

# The benches must fail on a wrong expectation
bad-input: $(BUILD)/boundary/Vtb_boundary $(BUILD)/rotation/Vtb_rotation $(BUILD)/tile/Vtb_tile \
           $(BUILD)/chain/Vtb_chain
	$(PYTHON) gen_vectors.py boundary $(BUILD)/bad/boundary --corrupt
	$(PYTHON) gen_vectors.py rotation $(BUILD)/bad/rotation --corrupt --count 500
	$(PYTHON) gen_vectors.py tile $(BUILD)/bad/tile --corrupt --loop --chirps 2
	$(BUILD)/boundary/Vtb_boundary +vectors=$(BUILD)/bad/boundary | grep "BOUNDARY FAIL"
	$(BUILD)/rotation/Vtb_rotation +vectors=$(BUILD)/bad/rotation | grep "ROTATION FAIL"
	$(PYTHON) gen_vectors.py chain $(BUILD)/bad/chain --corrupt --chirps 2
	$(BUILD)/tile/Vtb_tile +vectors=$(BUILD)/bad/tile +tile=5 +loop | grep "TILE FAIL"
	$(BUILD)/chain/Vtb_chain +vectors=$(BUILD)/bad/chain | grep "CHAIN FAIL"
