STA ?= sta
OPENROAD ?= openroad
TILE_SIGNOFF ?= build/signoff/rotation_tile
TOP_SIGNOFF ?= build/signoff/whitener

# The register file report reads the ECO stage's own extraction of the
# final tile, one file a corner.
TILE_PARASITICS ?= build/rotation_tile/extracted
TOP_PARASITICS ?= build/whitener/extracted

.PHONY: flat-timing flat-timing-bad-input regfile-report regfile-report-bad-input power-units power-units-bad-input

# FLAT TIMING
# Both levels' netlists are linked into one design and timed one corner and
# one mode to a session. Three sessions run side by side on one thread each.
FLAT = build/checks/flat
FLAT_JOBS = 3
# Each session reads the hand-off SDC of its mode and corner, whose port
# budgets count from the reference pin that sign-off measured at the top.
# The level's own SDC measured the mean again over both levels' registers,
# the tiles' among them, which came 0.59 ns earlier at the slow corner
# (3.490 ns against 4.083 ns) and read input hold up to 0.44 ns worse than
# sign-off (make_signoff_1).
FLAT_SDC_DIR = build/handoff/whitener
ifeq ($(DEV),1)
flat_sdc = constraints/whitener.sdc
else
flat_sdc = $(FLAT_SDC_DIR)/whitener_$(1).sdc
endif
FLAT_SDC = $(call flat_sdc,func_slow)
FLAT_SESSIONS = $(foreach mode,func shift,$(foreach corner,slow fast typ,$(mode)_$(corner)))
FLAT_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# DEV=1 times the placed levels without parasitics or a clock tree. Its
# results go to a folder of their own and never pass.
ifeq ($(DEV),1)
FLAT_OUT = $(FLAT)/dev
FLAT_TOP_NETLIST = $(FLAT_OUT)/whitener.v
FLAT_TILE_NETLIST = $(FLAT_OUT)/rotation_tile.v
flat_spef =
else
FLAT_OUT = $(FLAT)
FLAT_TOP_NETLIST = $(TOP_SIGNOFF)/layout/final.v
FLAT_TILE_NETLIST = $(TILE_SIGNOFF)/layout/final.v
flat_spef = $(FLAT)/parasitics/$(1).spef
endif

# The placed databases are named by their absolute paths, so that this check
# never starts the flow's own rules for them.
$(FLAT)/dev/%.v: $(CURDIR)/build/%/placed.odb scripts/write_netlist.tcl
	@mkdir -p $(dir $@)
	ODB=$< NETLIST=$@ $(OPENROAD) -no_init -threads 1 -exit scripts/write_netlist.tcl > $(basename $@)_netlist.log 2>&1 \
	  || (cat $(basename $@)_netlist.log; exit 1)

# One SPEF a corner for the whole block: the top's, and the tile's once for
# every tile instance, with each net across a tile boundary joined at the
# tile pin.
flat_merge = $(CHECKS_PYTHON) scripts/merge_spef.py --top $(1) --block rotation_tile=$(2) --output $(3).part > $(basename $(3)).log 2>&1 \
	&& mv $(3).part $(3)

# Both halves are sign-off's own extraction of each level. The ECO stage's
# files scale the resistance with the corner and read 0.034 ns worse on
# chain_entry's weight product (correlation_1).
FLAT_TOP_PARASITICS ?= $(TOP_SIGNOFF)/parasitics
FLAT_TILE_PARASITICS ?= $(TILE_SIGNOFF)/parasitics
flat_corner_slow = slow_1p08V_125C
flat_corner_fast = fast_1p32V_m40C
flat_corner_typ = typ_1p20V_25C

define flat_parasitics
$(FLAT)/parasitics/$(1).spef: $(FLAT_TOP_PARASITICS)/$(flat_corner_$(1)).spef $(FLAT_TILE_PARASITICS)/$(flat_corner_$(1)).spef scripts/merge_spef.py
	@mkdir -p $$(dir $$@)
	@echo "flat timing: merging $$< and $$(word 2,$$^)"
	@$$(call flat_merge,$$<,$$(word 2,$$^),$$@) || (cat $$(basename $$@).log; exit 1)
endef
$(foreach corner,slow fast typ,$(eval $(call flat_parasitics,$(corner))))

# One session, MODE_CORNER, written to STEM.txt with its log in STEM.log.
flat_run = SIGNOFF_MODE=$(firstword $(subst _, ,$(1))) CORNER=$(lastword $(subst _, ,$(1))) DEV=$(DEV) \
	LIBERTY_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2/lib \
	SDC=$(2) TOP_NETLIST=$(3) TILE_NETLIST=$(4) REPORT=$(5).txt \
	SPEF=$(or $(6),$(FLAT)/parasitics/$(lastword $(subst _, ,$(1))).spef) \
	$(STA) -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl > $(5).log 2>&1

define flat_session
$(FLAT_OUT)/$(1).txt: scripts/flat_timing.tcl $(call flat_sdc,$(1)) $(FLAT_TOP_NETLIST) $(FLAT_TILE_NETLIST) $(call flat_spef,$(lastword $(subst _, ,$(1))))
	@mkdir -p $(FLAT_OUT)
	@rm -f $(FLAT_OUT)/$(1).row
	@echo "flat timing $(1) in $(FLAT_OUT)/$(1).log"
	@$(call flat_run,$(1),$(call flat_sdc,$(1)),$(FLAT_TOP_NETLIST),$(FLAT_TILE_NETLIST),$(FLAT_OUT)/$(1)) || (tail -n 5 $(FLAT_OUT)/$(1).log; exit 1)
endef
$(foreach session,$(FLAT_SESSIONS),$(eval $(call flat_session,$(session))))

# SUMMARY
# A session that stopped leaves no row and counts as failed, and so does
# every DEV row.
flat_row_format = '%-6s %-6s %9s %9s %8s %s\n'
define flat_summary
	@{ printf $(flat_row_format) mode corner setup_ns hold_ns failing inputs; \
	  for session in $(2); do \
	    cat $(1)/$$session.row 2>/dev/null || printf $(flat_row_format) $${session%_*} $${session#*_} - - - none; \
	  done; } > $(1)/summary.txt
	@cat $(1)/summary.txt
	@awk -v name=$(3) 'NR > 1 { \
	    session = $$1 "/" $$2; \
	    if ($$6 == "none") { problems = problems " " session " no result;"; next } \
	    if ($$6 == "DEV") dev = 1; \
	    if ($$3 < 0) problems = problems " " session " setup " $$3 ";"; \
	    if ($$4 < 0) problems = problems " " session " hold " $$4 ";"; \
	    if (setup == "" || $$3 < setup) setup = $$3; \
	    if (hold == "" || $$4 < hold) hold = $$4; \
	  } \
	  END { \
	    if (dev) problems = " DEV run without parasitics, never a pass;" problems; \
	    if (problems != "") { print name ": FAIL" problems; exit 1 } \
	    print name ": PASS " NR - 1 " sessions, worst setup " setup " ns, worst hold " hold " ns"; \
	  }' $(1)/summary.txt
endef

# Every session reruns, so that no result outlives an input that went missing.
# The merged parasitics are prerequisites here too, so that under make -j the
# bad-input target, which reads the slow corner's, waits for the same merge
# instead of running a second one into the same file (make_signoff_4).
flat-timing: $(foreach corner,slow fast typ,$(call flat_spef,$(corner)))
	@rm -f $(FLAT_SESSIONS:%=$(FLAT_OUT)/%.txt) $(FLAT_SESSIONS:%=$(FLAT_OUT)/%.row)
	@$(FLAT_MAKE) -k -j $(FLAT_JOBS) $(FLAT_SESSIONS:%=$(FLAT_OUT)/%.txt) || true
	$(call flat_summary,$(FLAT_OUT),$(FLAT_SESSIONS),flat-timing)

# BAD INPUTS
# A tile netlist with one input cut from its net must stop the session, and
# so must a tile SPEF without the net of the tile's fwd_in_valid port, which
# leaves that boundary net its top half alone. A 1 ns clock must fail the
# summary on setup. A tile SPEF whose names are hierarchical under its own
# divider ('|', where the top's is '/') must stop the merge.
FLAT_BAD = $(FLAT_OUT)/bad_input
FLAT_BAD_PORT = fwd_in_valid
FLAT_BAD_TOP_SPEF = $(FLAT_TOP_PARASITICS)/$(flat_corner_slow).spef
FLAT_BAD_TILE_SPEF = $(FLAT_TILE_PARASITICS)/$(flat_corner_slow).spef

flat-timing-bad-input: $(FLAT_TOP_NETLIST) $(FLAT_TILE_NETLIST) $(FLAT_SDC) scripts/flat_timing.tcl scripts/merge_spef.py \
  $(call flat_spef,slow) $(FLAT_BAD_TOP_SPEF) $(FLAT_BAD_TILE_SPEF)
	@rm -rf $(FLAT_BAD)
	@mkdir -p $(FLAT_BAD)/cut $(FLAT_BAD)/period $(FLAT_BAD)/join $(FLAT_BAD)/divider
	@sed '0,/\.A(\([^()]*\))/s//.A()/' $(FLAT_TILE_NETLIST) > $(FLAT_BAD)/rotation_tile_cut.v
	@sed 's/^create_clock -name clk -period 8.500000 /create_clock -name clk -period 1.000000 /' $(FLAT_SDC) > $(FLAT_BAD)/whitener_1ns.sdc
	@awk '/^\*D_NET/ { net = $$0 "\n"; inside = 1; next } \
	  inside { net = net $$0 "\n"; if ($$1 == "*P" && $$2 == "$(FLAT_BAD_PORT)") dropped = 1; \
	    if ($$1 == "*END") { if (!dropped) printf "%s", net; inside = 0; dropped = 0 } next } \
	  { print }' $(FLAT_BAD_TILE_SPEF) > $(FLAT_BAD)/rotation_tile_slow.spef
	@sed -e 's/^\*DIVIDER .*/*DIVIDER |/' -e '0,/^\(\*[0-9][0-9]* u_regfile\)\//s//\1|/' $(FLAT_BAD_TILE_SPEF) > $(FLAT_BAD)/rotation_tile_nested.spef
	@if cmp -s $(FLAT_TILE_NETLIST) $(FLAT_BAD)/rotation_tile_cut.v || cmp -s $(FLAT_SDC) $(FLAT_BAD)/whitener_1ns.sdc \
	  || cmp -s $(FLAT_BAD_TILE_SPEF) $(FLAT_BAD)/rotation_tile_slow.spef \
	  || ! grep -q '^\*[0-9]* u_regfile|' $(FLAT_BAD)/rotation_tile_nested.spef; then \
	  echo "flat-timing-bad-input: FAIL the bad inputs could not be made"; exit 1; fi
	@echo "flat timing on the cut netlist, at 1 ns, without the tile's $(FLAT_BAD_PORT) net and with a nested tile name, logs in $(FLAT_BAD)"
	@( $(call flat_run,func_slow,$(FLAT_SDC),$(FLAT_TOP_NETLIST),$(FLAT_BAD)/rotation_tile_cut.v,$(FLAT_BAD)/cut/func_slow) ) & \
	 ( $(call flat_merge,$(FLAT_BAD_TOP_SPEF),$(FLAT_BAD)/rotation_tile_slow.spef,$(FLAT_BAD)/join/slow.spef) \
	   && $(call flat_run,func_slow,$(FLAT_SDC),$(FLAT_TOP_NETLIST),$(FLAT_TILE_NETLIST),$(FLAT_BAD)/join/func_slow,$(FLAT_BAD)/join/slow.spef) ) & \
	 ( $(call flat_run,func_slow,$(FLAT_BAD)/whitener_1ns.sdc,$(FLAT_TOP_NETLIST),$(FLAT_TILE_NETLIST),$(FLAT_BAD)/period/func_slow); \
	   $(call flat_merge,$(FLAT_BAD_TOP_SPEF),$(FLAT_BAD)/rotation_tile_nested.spef,$(FLAT_BAD)/divider/slow.spef) ); \
	 wait
	@if ! grep -q 'inputs without a driver' $(FLAT_BAD)/cut/func_slow.log; then \
	  tail -n 5 $(FLAT_BAD)/cut/func_slow.log; \
	  echo "flat-timing-bad-input: FAIL the cut netlist was not refused"; exit 1; fi
	@grep -m1 'inputs without a driver' $(FLAT_BAD)/cut/func_slow.log
	@if ! grep -q 'drivers are partly annotated: .*first u_tile[0-9]/' $(FLAT_BAD)/join/func_slow.log; then \
	  tail -n 5 $(FLAT_BAD)/join/slow.log $(FLAT_BAD)/join/func_slow.log; \
	  echo "flat-timing-bad-input: FAIL the boundary net without its tile half was not refused"; exit 1; fi
	@grep -m1 'drivers are partly annotated' $(FLAT_BAD)/join/func_slow.log
	@if [ -e $(FLAT_BAD)/divider/slow.spef ] || ! grep -q 'is hierarchical' $(FLAT_BAD)/divider/slow.log; then \
	  tail -n 5 $(FLAT_BAD)/divider/slow.log; \
	  echo "flat-timing-bad-input: FAIL the nested tile name was merged"; exit 1; fi
	@cat $(FLAT_BAD)/divider/slow.log
	@if $(FLAT_MAKE) flat-timing-bad-summary > $(FLAT_BAD)/period/summary.log 2>&1; then \
	  cat $(FLAT_BAD)/period/summary.log; \
	  echo "flat-timing-bad-input: FAIL the 1 ns clock passed"; exit 1; fi
	@cat $(FLAT_BAD)/period/summary.log
	@if ! grep -q 'func/slow setup -' $(FLAT_BAD)/period/summary.log; then \
	  echo "flat-timing-bad-input: FAIL the 1 ns clock failed without a negative setup slack"; exit 1; fi
	@echo "flat-timing-bad-input: PASS the cut netlist, the half boundary net and the nested tile name were refused and the 1 ns clock failed on setup"

.PHONY: flat-timing-bad-summary
flat-timing-bad-summary:
	$(call flat_summary,$(FLAT_BAD)/period,func_slow,flat-timing)

# REGISTER FILE
# The routed tile is read with its extracted parasitics and a built tree, the
# placed one with estimated wires and ideal clocks.
REGFILE = build/checks/regfile
REGFILE_ODB ?= $(firstword $(wildcard $(CURDIR)/build/rotation_tile/final.odb) $(CURDIR)/build/rotation_tile/placed.odb)
REGFILE_BAD_ODB = $(CURDIR)/build/whitener/placed.odb
regfile_tree = $(if $(filter %/final.odb,$(1)),CLOCK_TREE=1 SPEF_DIR=$(CURDIR)/$(TILE_PARASITICS))
regfile_run = $(call regfile_tree,$(1)) ODB=$(1) SDC=constraints/rotation_tile.sdc REPORT=$(2) \
	$(OPENROAD) -no_init -threads 1 -exit scripts/regfile_report.tcl > $(basename $(2)).log 2>&1

regfile-report: $(foreach corner,slow fast typ,$(TILE_PARASITICS)/$(corner).spef)
	@mkdir -p $(REGFILE)
	@rm -f $(REGFILE)/report.txt
	@if $(call regfile_run,$(REGFILE_ODB),$(REGFILE)/report.txt); then \
	  cat $(REGFILE)/report.txt; \
	  echo "regfile-report: PASS $(REGFILE)/report.txt"; \
	else \
	  tail -n 5 $(REGFILE)/report.log; \
	  echo "regfile-report: FAIL see $(REGFILE)/report.log"; exit 1; \
	fi

# The top's database holds no register file, so the report must stop there.
regfile-report-bad-input:
	@mkdir -p $(REGFILE)/bad_input
	@if $(call regfile_run,$(REGFILE_BAD_ODB),$(REGFILE)/bad_input/report.txt); then \
	  echo "regfile-report-bad-input: FAIL a report was written for $(REGFILE_BAD_ODB)"; exit 1; \
	fi
	@if ! grep -q 'instances of module tile_regfile' $(REGFILE)/bad_input/report.log; then \
	  tail -n 5 $(REGFILE)/bad_input/report.log; \
	  echo "regfile-report-bad-input: FAIL the report stopped for another reason"; exit 1; \
	fi
	@grep -m1 'instances of module tile_regfile' $(REGFILE)/bad_input/report.log
	@echo "regfile-report-bad-input: PASS the register file was not found in $(REGFILE_BAD_ODB)"

# POWER BY UNIT
# Sign-off's power tables of both levels, summed by unit and by class. The
# tables are read where sign-off left them and never rebuilt here.
POWER = build/checks/power
power_units = $(CHECKS_PYTHON) scripts/power_units.py --tile $(1) --top $(2) --output $(3) > $(basename $(3)).log 2>&1

power-units: scripts/power_units.py
	@mkdir -p $(POWER)
	@rm -f $(POWER)/units.txt
	@if $(call power_units,$(TILE_SIGNOFF),$(TOP_SIGNOFF),$(POWER)/units.txt); then \
	  cat $(POWER)/units.txt; \
	  echo "power-units: PASS $(POWER)/units.txt"; \
	else \
	  tail -n 5 $(POWER)/units.log; \
	  echo "power-units: FAIL see $(POWER)/units.log"; exit 1; \
	fi

# The tile's table with one row cut short must be refused. The other files
# of the level are linked from sign-off's folder.
POWER_BAD = $(POWER)/bad_input
POWER_BAD_TILE = $(POWER_BAD)/rotation_tile

power-units-bad-input: scripts/power_units.py
	@rm -rf $(POWER_BAD)
	@mkdir -p $(POWER_BAD_TILE)/power
	@ln -s $(abspath $(TILE_SIGNOFF))/report.json $(POWER_BAD_TILE)/report.json
	@for file in clocks.log power.log; do ln -s $(abspath $(TILE_SIGNOFF))/power/$$file $(POWER_BAD_TILE)/power/$$file; done
	@sed '100s/\t[^\t]*$$//' $(TILE_SIGNOFF)/power/instances.tsv > $(POWER_BAD_TILE)/power/instances.tsv
	@if cmp -s $(TILE_SIGNOFF)/power/instances.tsv $(POWER_BAD_TILE)/power/instances.tsv; then \
	  echo "power-units-bad-input: FAIL the corrupt table could not be made"; exit 1; fi
	@if $(call power_units,$(POWER_BAD_TILE),$(TOP_SIGNOFF),$(POWER_BAD)/units.txt); then \
	  echo "power-units-bad-input: FAIL a report was written from $(POWER_BAD_TILE)/power/instances.tsv"; exit 1; \
	fi
	@if ! grep -q 'instances.tsv:100: cannot parse' $(POWER_BAD)/units.log; then \
	  tail -n 5 $(POWER_BAD)/units.log; \
	  echo "power-units-bad-input: FAIL the report stopped for another reason"; exit 1; \
	fi
	@cat $(POWER_BAD)/units.log
	@echo "power-units-bad-input: PASS the table with a short line 100 was refused"

# REGISTER ACTIVITY
# Clock gating of each unit's flops in both levels' final databases, and how
# often the ungated ones hold their value under sign-off's workload. The
# activity files are read where sign-off left them and never rebuilt here.
REGISTER_ACTIVITY = build/checks/register_activity
REGISTER_PERIOD_NS = 8.5
TILE_FINAL_ODB ?= build/rotation_tile/final.odb
TOP_FINAL_ODB ?= build/whitener/final.odb
TILE_ACTIVITY ?= build/signoff/rotation_tile/activity/activity.tcl
TOP_ACTIVITY ?= build/signoff/whitener/activity/activity.tcl
register_activity = $(OPENROAD) -python -no_init -threads 1 scripts/register_activity.py --level $(1) --odb $(2) \
	--activity $(3) --period-ns $(REGISTER_PERIOD_NS) --out $(4) > $(basename $(4)).log 2>&1

.PHONY: register-activity register-activity-bad-input

register-activity: scripts/register_activity.py
	@mkdir -p $(REGISTER_ACTIVITY)
	@rm -f $(REGISTER_ACTIVITY)/*.txt $(REGISTER_ACTIVITY)/*.log
	@if $(call register_activity,rotation_tile,$(TILE_FINAL_ODB),$(TILE_ACTIVITY),$(REGISTER_ACTIVITY)/rotation_tile.txt) \
	  && $(call register_activity,whitener,$(TOP_FINAL_ODB),$(TOP_ACTIVITY),$(REGISTER_ACTIVITY)/whitener.txt); then \
	  cat $(REGISTER_ACTIVITY)/rotation_tile.txt $(REGISTER_ACTIVITY)/whitener.txt > $(REGISTER_ACTIVITY)/report.txt; \
	  cat $(REGISTER_ACTIVITY)/report.txt; \
	  echo "register-activity: PASS $(REGISTER_ACTIVITY)/report.txt"; \
	else \
	  tail -n 3 $(REGISTER_ACTIVITY)/*.log; \
	  echo "register-activity: FAIL see $(REGISTER_ACTIVITY)"; exit 1; \
	fi

# A copy of the tile's activity file with line 100 cut short must be refused.
REGISTER_ACTIVITY_BAD = $(REGISTER_ACTIVITY)/bad_input

register-activity-bad-input: scripts/register_activity.py
	@rm -rf $(REGISTER_ACTIVITY_BAD)
	@mkdir -p $(REGISTER_ACTIVITY_BAD)
	@sed '100s/ [^ ]*}$$//' $(TILE_ACTIVITY) > $(REGISTER_ACTIVITY_BAD)/activity.tcl
	@if cmp -s $(TILE_ACTIVITY) $(REGISTER_ACTIVITY_BAD)/activity.tcl; then \
	  echo "register-activity-bad-input: FAIL the corrupt activity file could not be made"; exit 1; fi
	@if $(call register_activity,rotation_tile,$(TILE_FINAL_ODB),$(REGISTER_ACTIVITY_BAD)/activity.tcl,$(REGISTER_ACTIVITY_BAD)/rotation_tile.txt); then \
	  echo "register-activity-bad-input: FAIL a report was written from $(REGISTER_ACTIVITY_BAD)/activity.tcl"; exit 1; \
	fi
	@if ! grep -q 'activity.tcl:100: cannot parse' $(REGISTER_ACTIVITY_BAD)/rotation_tile.log; then \
	  tail -n 5 $(REGISTER_ACTIVITY_BAD)/rotation_tile.log; \
	  echo "register-activity-bad-input: FAIL the report stopped for another reason"; exit 1; \
	fi
	@grep -m1 'register activity: FAIL' $(REGISTER_ACTIVITY_BAD)/rotation_tile.log
	@echo "register-activity-bad-input: PASS the activity file with a short line 100 was refused"
