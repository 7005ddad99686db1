HANDOFF = build/handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_JOBS ?= 2
HANDOFF_PYTHON ?= python3
STA ?= sta
OPENROAD ?= openroad

.PHONY: handoff handoff-views handoff-as-built

# DATABASES
# The views are taken from the levels' own make targets, so a stale database
# is rebuilt first and a current one is only read.
HANDOFF_DATABASES = $(TILE)/final.odb $(TILE)/final.gds $(TILE)/rotation_tile.gds $(TILE)/rotation_tile.lef \
  $(TILE)/final.lef.check $(TILE)/abstract.sdc $(foreach corner,$(ABSTRACT_CORNERS),$(TILE)/rotation_tile_$(corner).lib $(TILE)/extracted/$(corner).spef) \
  $(TOP)/final.odb $(TOP)/final.gds $(foreach corner,slow fast typ,$(TOP)/extracted/$(corner).spef)

# Pattern rules make some of them look intermediate, and make would delete
# them after use. .PRECIOUS would also keep a view that a failed step left
# half written.
.NOTINTERMEDIATE: $(HANDOFF_DATABASES)

# RELEASE TREE
# Files over 1 MB are stored gzipped without a name or time stamp, so that an
# unchanged view packs to the same bytes.
HANDOFF_TILE = $(HANDOFF)/rotation_tile
HANDOFF_TOP = $(HANDOFF)/whitener
HANDOFF_REPORTS = $(HANDOFF)/reports
HANDOFF_FILES = \
  $(HANDOFF_TILE)/rotation_tile.lef \
  $(foreach corner,$(ABSTRACT_CORNERS),$(HANDOFF_TILE)/rotation_tile_$(corner).lib $(HANDOFF_TILE)/rotation_tile_$(corner).spef.gz) \
  $(HANDOFF_TILE)/rotation_tile.gds.gz \
  $(HANDOFF_TILE)/rotation_tile.v.gz \
  $(HANDOFF_TILE)/rotation_tile_physical.v.gz \
  $(HANDOFF_TILE)/rotation_tile_pins.csv \
  $(HANDOFF_TOP)/whitener.gds.gz \
  $(HANDOFF_TOP)/whitener.v.gz \
  $(HANDOFF_TOP)/whitener_physical.v.gz \
  $(foreach corner,slow fast typ,$(HANDOFF_TOP)/whitener_$(corner).spef.gz) \
  $(foreach mode,func shift,$(foreach corner,slow fast typ,$(HANDOFF_TOP)/whitener_$(mode)_$(corner).sdc)) \
  $(HANDOFF_TOP)/whitener_pins.csv \
  $(HANDOFF_TOP)/whitener.lef \
  $(foreach corner,slow fast typ,$(HANDOFF_TOP)/whitener_$(corner).lib) \
  $(HANDOFF_REPORTS)/rotation_tile_pin_summary.rst \
  $(HANDOFF_REPORTS)/whitener_pin_summary.rst \
  $(HANDOFF_REPORTS)/rotation_tile_model_accuracy.txt

# ENTRY POINTS
# The databases are brought up to date one at a time, since the flow's own
# make must not run two stages side by side. The views then run on
# HANDOFF_JOBS threads. HANDOFF_KEEP reaches every sub-make, which the -o
# option itself does not.
handoff:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory $(HANDOFF_KEEP) $(HANDOFF_DATABASES) && \
	$(MAKE) --no-print-directory $(HANDOFF_KEEP) -j $(HANDOFF_JOBS) handoff-views && \
	$(HANDOFF_PYTHON) scripts/handoff/manifest.py $(HANDOFF) $(HANDOFF_FILES) --exclude work $(HANDOFF_RUNS) --note "$(HANDOFF_NOTE)" && \
	echo "handoff: done in $$(($$(date +%s) - start)) s"

handoff-views: $(HANDOFF_FILES)

# The manifest names each level's database by the last route or ECO run of
# that level in runs/runs.csv. HANDOFF_RUNS="--run whitener=NAME" names
# another.
HANDOFF_RUNS ?=

# Packs the databases as they stand, even where their sources have moved on
# since, and says so in the manifest. No flow stage runs.
handoff-as-built:
	$(MAKE) --no-print-directory handoff HANDOFF_KEEP="$(addprefix -o ,$(HANDOFF_DATABASES))" \
	  HANDOFF_NOTE="databases taken as built (make -o), not checked against the sources"

# COPIES
$(HANDOFF_TILE)/rotation_tile.lef: $(TILE)/rotation_tile.lef $(TILE)/final.lef.check
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TILE)/rotation_tile_%.lib: $(TILE)/rotation_tile_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TILE)/rotation_tile_%.spef.gz: $(TILE)/extracted/%.spef
	@mkdir -p $(@D)
	gzip -n -c $< > $@

$(HANDOFF_TILE)/rotation_tile.gds.gz: $(TILE)/rotation_tile.gds
	@mkdir -p $(@D)
	gzip -n -c $< > $@

$(HANDOFF_TOP)/whitener_%.spef.gz: $(TOP)/extracted/%.spef
	@mkdir -p $(@D)
	gzip -n -c $< > $@

# The top's GDS holds the tiles' and the SRAMs' layout, merged as for DRC and LVS.
$(HANDOFF_TOP)/whitener.gds.gz: $(TOP)/final.gds
	@mkdir -p $(@D)
	gzip -n -c $< > $@

# NETLISTS AND PIN LISTS
# The logic netlist leaves out cells without logic. The physical one keeps
# every placed cell with its supply pins, as LVS sees the layout.
define handoff_level
$$(HANDOFF_WORK)/$(1).v $$(HANDOFF_WORK)/$(1)_physical.v &: build/$(1)/final.odb scripts/handoff/write_netlists.tcl
	@mkdir -p $$(@D)
	ODB=$$< NETLIST=$$(HANDOFF_WORK)/$(1).v PHYSICAL=$$(HANDOFF_WORK)/$(1)_physical.v \
	  $$(OPENROAD) -no_init -threads 1 -exit scripts/handoff/write_netlists.tcl > $$(HANDOFF_WORK)/$(1)_netlists.log 2>&1 \
	  || (tail -n 5 $$(HANDOFF_WORK)/$(1)_netlists.log; exit 1)

$$(HANDOFF)/$(1)/$(1).v.gz: $$(HANDOFF_WORK)/$(1).v
	@mkdir -p $$(@D)
	gzip -n -c $$< > $$@

$$(HANDOFF)/$(1)/$(1)_physical.v.gz: $$(HANDOFF_WORK)/$(1)_physical.v
	@mkdir -p $$(@D)
	gzip -n -c $$< > $$@

$$(HANDOFF)/$(1)/$(1)_pins.csv: build/$(1)/final.odb scripts/handoff/pin_list.py
	@mkdir -p $$(@D) $$(HANDOFF_WORK)
	$$(OPENROAD) -python -no_init -exit scripts/handoff/pin_list.py $$< $$@ > $$(HANDOFF_WORK)/$(1)_pins.log 2>&1 \
	  || (tail -n 5 $$(HANDOFF_WORK)/$(1)_pins.log; exit 1)

$$(HANDOFF_REPORTS)/$(1)_pin_summary.rst: $$(HANDOFF)/$(1)/$(1)_pins.csv scripts/handoff/pin_list.py
	@mkdir -p $$(@D)
	$$(HANDOFF_PYTHON) scripts/handoff/pin_list.py --summary $(1) $$< $$@ > /dev/null
endef
$(foreach level,rotation_tile whitener,$(eval $(call handoff_level,$(level))))

# CONSTRAINTS
# Each mode's SDC is read on the routed top as sign-off reads it, with the
# tiles and SRAMs as their views, and written out with every port budget
# fixed to a register clock pin. That pin is chosen near the mean clock
# arrival of one corner, so there is a file for each mode and corner.
define handoff_sdc
$$(HANDOFF_TOP)/whitener_$(1)_$(2).sdc: $$(HANDOFF_WORK)/whitener.v $$(TOP_SDC) $$(TILE)/rotation_tile_$(2).lib $$(TOP)/extracted/$(2).spef scripts/handoff/write_sdc.tcl
	@mkdir -p $$(@D)
	MODE=$(1) CORNER=$(2) NETLIST=$$< SDC=$$(TOP_SDC) TILE_LIB=$$(TILE)/rotation_tile_$(2).lib SPEF=$$(TOP)/extracted/$(2).spef OUTPUT=$$@ \
	  $$(STA) -no_init -no_splash -threads 1 -exit scripts/handoff/write_sdc.tcl > $$(HANDOFF_WORK)/whitener_$(1)_$(2)_sdc.log 2>&1 \
	  || (tail -n 5 $$(HANDOFF_WORK)/whitener_$(1)_$(2)_sdc.log; exit 1)
endef
$(foreach mode,func shift,$(foreach corner,slow fast typ,$(eval $(call handoff_sdc,$(mode),$(corner)))))

# BLOCK VIEWS
# The block's abstract and its timing model at each corner. The model times
# the tiles by their own views, so it is no better than they are.
$(HANDOFF_TOP)/whitener.lef: $(TOP)/final.odb scripts/handoff/write_lef.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	ODB=$< LEF=$@ $(OPENROAD) -no_init -threads 1 -exit scripts/handoff/write_lef.tcl > $(HANDOFF_WORK)/whitener_lef.log 2>&1 \
	  || (tail -n 5 $(HANDOFF_WORK)/whitener_lef.log; exit 1)

$(HANDOFF_WORK)/whitener_model.sdc: $(TOP_SDC)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

$(HANDOFF_TOP)/whitener_%.lib: $(HANDOFF_WORK)/whitener.v $(HANDOFF_WORK)/whitener_model.sdc $(TILE)/rotation_tile_%.lib $(TOP)/extracted/%.spef scripts/handoff/write_model.tcl
	@mkdir -p $(@D)
	CORNER=$* NETLIST=$< SDC=$(HANDOFF_WORK)/whitener_model.sdc TILE_LIB=$(TILE)/rotation_tile_$*.lib SPEF=$(TOP)/extracted/$*.spef OUTPUT=$@ \
	  $(STA) -no_init -no_splash -threads 1 -exit scripts/handoff/write_model.tcl > $(HANDOFF_WORK)/whitener_$*_model.log 2>&1 \
	  || (tail -n 5 $(HANDOFF_WORK)/whitener_$*_model.log; exit 1)

# MODEL ACCURACY
# The tile's slow and fast views against the routed tile with its extracted
# parasitics, one corner and one side to an OpenSTA session, and the top's
# worst slack through a tile pin, which is what it has in hand for their error.
$(HANDOFF_REPORTS)/rotation_tile_model_accuracy.txt: $(HANDOFF_WORK)/rotation_tile.v $(TILE)/abstract.sdc \
  $(TILE)/rotation_tile_slow.lib $(TILE)/rotation_tile_fast.lib $(TILE)/extracted/slow.spef $(TILE)/extracted/fast.spef \
  $(HANDOFF_WORK)/whitener.v $(TOP_SDC) $(TOP)/extracted/slow.spef $(TOP)/extracted/fast.spef \
  scripts/handoff/model_accuracy.py scripts/handoff/model_accuracy.tcl scripts/handoff/boundary_slack.tcl
	@mkdir -p $(@D)
	$(HANDOFF_PYTHON) scripts/handoff/model_accuracy.py --netlist $< --sdc $(TILE)/abstract.sdc --lib-dir $(TILE) \
	  --spef-dir $(TILE)/extracted --top-netlist $(HANDOFF_WORK)/whitener.v --top-sdc $(TOP_SDC) \
	  --top-spef-dir $(TOP)/extracted --build $(HANDOFF_WORK)/model_accuracy --output $@ --sta $(STA) --jobs $(HANDOFF_JOBS)

# BAD INPUT
# The manifest must refuse a release tree that holds a file it does not list,
# misses one it lists, or holds a large file unpacked.
HANDOFF_BAD = $(HANDOFF_WORK)/bad_input

.PHONY: handoff-bad-input
handoff-bad-input:
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)/whitener
	@echo "module whitener; endmodule" | gzip -n > $(HANDOFF_BAD)/whitener/whitener.v.gz
	@echo stale > $(HANDOFF_BAD)/whitener/whitener_old.sdc
	@head -c 2000000 /dev/zero > $(HANDOFF_BAD)/whitener/whitener.gds
	@if $(HANDOFF_PYTHON) scripts/handoff/manifest.py $(HANDOFF_BAD) $(HANDOFF_BAD)/whitener/whitener.v.gz \
	  $(HANDOFF_BAD)/whitener/whitener.gds $(HANDOFF_BAD)/whitener/whitener.lef > $(HANDOFF_BAD).log 2>&1; then \
	  echo "handoff-bad-input: FAIL the manifest accepted the bad tree"; exit 1; fi
	@for problem in 'whitener_old.sdc is not a view' 'whitener.lef is missing' 'whitener.gds is 2000000 bytes and not gzipped'; do \
	  if ! grep -q "$$problem" $(HANDOFF_BAD).log; then \
	    cat $(HANDOFF_BAD).log; echo "handoff-bad-input: FAIL no '$$problem'"; exit 1; fi; \
	done
	@echo "handoff-bad-input: PASS the manifest refused an unlisted file, a missing one and an unpacked large one"
