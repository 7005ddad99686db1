CHECKS = build/checks
CHECKS_PYTHON ?= python3
CHECKS_THREADS ?= 3
OPENROAD ?= openroad

# NETLISTS
# Both default to the routed levels. The top's netlist instantiates
# rotation_tile by name, so its check reads the tile's netlist as well.
TILE_NETLIST ?= build/rotation_tile/results/ihp-sg13g2/rotation_tile/eco/6_final.v
TOP_NETLIST ?= build/whitener/results/ihp-sg13g2/whitener/eco_antenna/6_final.v

# Placed netlists for a check before routing, as in
# make scan-shift-top TILE_NETLIST=build/checks/scan/rotation_tile_placed.v TOP_NETLIST=build/checks/scan/whitener_placed.v
# The databases are read as they stand and never named as prerequisites,
# since that would let make rerun a level's flow.
scan-netlists-placed:
	@mkdir -p $(CHECKS)/scan
	@for level in rotation_tile whitener; do \
	  if [ ! -e build/$$level/placed.odb ]; then echo "scan-netlists-placed: FAIL missing build/$$level/placed.odb"; exit 1; fi; \
	  ODB=build/$$level/placed.odb NETLIST=$(CHECKS)/scan/$${level}_placed.v $(OPENROAD) -no_init -threads 1 -exit \
	    scripts/scan/write_netlist.tcl > $(CHECKS)/scan/write_$$level.log 2>&1 || { cat $(CHECKS)/scan/write_$$level.log; exit 1; }; \
	  echo "wrote $(CHECKS)/scan/$${level}_placed.v"; \
	done

.PHONY: scan-netlists-placed scan-shift-tile scan-shift-top scan-shift-bad-input four-state four-state-compile four-state-bad-input

# SCAN SHIFT
SCAN_SHIFT = $(CHECKS_PYTHON) scripts/scan/scan_shift.py

scan-shift-tile:
	$(SCAN_SHIFT) tile $(TILE_NETLIST) --build $(CHECKS)/scan/tile --jobs $(CHECKS_THREADS)

scan-shift-top:
	$(SCAN_SHIFT) top $(TOP_NETLIST) $(TILE_NETLIST) --build $(CHECKS)/scan/top --jobs $(CHECKS_THREADS)

# A link cut in a copy of the tile must fail the trace, and a scan enable
# tied low must fail the shift itself. Either failing for another reason,
# such as a missing netlist, fails this target.
scan-shift-bad-input:
	@mkdir -p $(CHECKS)/scan
	@for mode in link:'^trace: .* scan flops on no chain' enable:'^shift: chain [0-9]* shows'; do \
	  log=$(CHECKS)/scan/bad_$${mode%%:*}.log; \
	  if $(SCAN_SHIFT) tile $(TILE_NETLIST) --build $(CHECKS)/scan/bad_$${mode%%:*} --break $${mode%%:*} --jobs $(CHECKS_THREADS) > $$log 2>&1; then \
	    cat $$log; echo "scan-shift bad-input: FAIL the check passed a tile with a broken $${mode%%:*}"; exit 1; \
	  fi; \
	  if ! grep -q "$${mode#*:}" $$log; then \
	    cat $$log; echo "scan-shift bad-input: FAIL the check did not fail on the broken $${mode%%:*}"; exit 1; \
	  fi; \
	  grep -E '^(broken|trace|shift|scan-shift)' $$log; \
	done
	@echo "scan-shift bad-input: PASS the check failed on a cut link and on a scan enable tied low"

# FOUR-STATE
FOUR_STATE = $(CHECKS_PYTHON) scripts/four_state/four_state.py --build $(CHECKS)/four_state

four-state-compile:
	$(FOUR_STATE) --compile-only

four-state: four-state-compile
	$(FOUR_STATE)

# An unknown AXI4-Lite register and a cfg domain left out of reset must each
# show unknown ready outputs, which the good run never has.
four-state-bad-input: four-state-compile
	@for mode in x_register skip_cfg_reset; do \
	  log=$(CHECKS)/four_state/bad_$$mode.out; \
	  if $(FOUR_STATE) --bad $$mode > $$log 2>&1; then \
	    cat $$log; echo "four-state bad-input: FAIL the check passed with $$mode"; exit 1; \
	  fi; \
	  if ! grep -q '^four-state: s_axil_wready is' $$log; then \
	    cat $$log; echo "four-state bad-input: FAIL the check did not see $$mode"; exit 1; \
	  fi; \
	  grep -m 3 '^four-state: s_axil_wready is' $$log; tail -n 1 $$log; \
	done
	@echo "four-state bad-input: PASS the check failed on an unknown register and on a skipped cfg_rst_n"
