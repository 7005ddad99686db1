CI = build/ci
CI_THREADS ?= 2
CI_CHECKS ?= lock,design,bench
CI_STEPS = ci-lock ci-tile-rtl ci-top-rtl ci-model ci-tile-place ci-tile-early ci-tile-floorplan ci-top-synth ci-top-early
CI_PYTHON ?= python3

.PHONY: ci $(CI_STEPS)

# Every step runs, so that one failure does not hide the next.
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "PASS $$step"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$step"; \
	  fi; \
	done; \
	mkdir -p $(CI); \
	echo "$$passed passed, $$failed failed" | tee $(CI)/summary.txt; \
	test $$failed -eq 0

ci-lock:
	signoff lock

ci-tile-rtl:
	signoff run signoff/rotation_tile.toml --only $(CI_CHECKS) -j $(CI_THREADS) --out $(CI)/rotation_tile_rtl

ci-top-rtl:
	signoff run signoff/whitener.toml --only $(CI_CHECKS) -j $(CI_THREADS) --out $(CI)/whitener_rtl

ci-model:
	$(CI_PYTHON) -m pytest -q model/tests

ci-tile-place:
	$(MAKE) --no-print-directory tile-place TILE_THREADS=$(CI_THREADS)

ci-tile-early:
	signoff run signoff/rotation_tile.toml --early $(TILE)/placed.odb -j $(CI_THREADS) --out $(CI)/rotation_tile_early

ci-tile-floorplan:
	$(OPENROAD) -python scripts/check_floorplan.py rotation_tile $(TILE)/placed.odb

ci-top-synth:
	$(MAKE) --no-print-directory top-synth TOP_THREADS=$(CI_THREADS)

ci-top-early:
	signoff run signoff/whitener.toml --early $(TOP)/synth.v -j $(CI_THREADS) --out $(CI)/whitener_early
