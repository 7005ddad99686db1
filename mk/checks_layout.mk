# STRICT ANTENNA CHECK
# Sign-off's antenna check and the kit's antenna deck count a net as
# protected when a diode joins it at any layer, so they pass most nets that
# cross a hardened tile's edge, where the top routes to a gate inside the
# tile. scripts/antenna_strict.py runs a stricter copy of the kit's deck,
# written at run time, on each level's final GDS (the top's with the tiles
# and SRAMs merged). A ratio marker fails above 1.1 times its limit, any
# other marker at once. The top takes about 70 minutes, the tile 17.
ANTENNA = build/checks/antenna
ANTENNA_THREADS ?= 2
CHECKS_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: antenna-strict-tile antenna-strict-top antenna-strict-bad-input

# The verdict file is written only when the check passes, so that make
# signoff can run the check beside the sign-off runs and not again after.
$(ANTENNA)/%/verdict.txt: build/%/final.gds scripts/antenna_strict.py
	@mkdir -p $(@D)
	@rm -f $@
	@if $(CHECKS_PYTHON) scripts/antenna_strict.py --gds $< --top $* \
	    --output $(@D) --threads $(ANTENNA_THREADS) > $(@D)/check.txt; then \
	  cat $(@D)/check.txt; cp $(@D)/check.txt $@; \
	else \
	  cat $(@D)/check.txt; exit 1; \
	fi

antenna-strict-tile: $(ANTENNA)/rotation_tile/verdict.txt

antenna-strict-top: $(ANTENNA)/whitener/verdict.txt

# One inverter with 200 um of Metal1 on its input and no diode must fail.
ANTENNA_BAD = $(ANTENNA)/bad_input

antenna-strict-bad-input: scripts/antenna_strict.py scripts/antenna_bad_gds.py
	@rm -rf $(ANTENNA_BAD)
	@mkdir -p $(ANTENNA_BAD)
	$(CHECKS_KLAYOUT_PYTHON) scripts/antenna_bad_gds.py $(ANTENNA_BAD)/antenna_bad.gds
	@if $(CHECKS_PYTHON) scripts/antenna_strict.py --gds $(ANTENNA_BAD)/antenna_bad.gds \
	    --top antenna_bad --output $(ANTENNA_BAD) --threads 1 > $(ANTENNA_BAD)/check.txt; then \
	  cat $(ANTENNA_BAD)/check.txt; \
	  echo "antenna-strict-bad-input: FAIL the check passed a 200 um wire on one inverter"; exit 1; \
	fi
	@cat $(ANTENNA_BAD)/check.txt
	@if ! grep -q '^  Ant.b_Metal1: ' $(ANTENNA_BAD)/check.txt; then \
	  echo "antenna-strict-bad-input: FAIL the check failed without an Ant.b_Metal1 marker"; exit 1; \
	fi
	@echo "antenna-strict-bad-input: PASS the inverter's 200 um wire fails Ant.b_Metal1"
