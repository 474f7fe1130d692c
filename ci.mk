# Checks that run on every landing

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
LEVELS := rxv_hub rxv_slice rxv_top

.PHONY: test test-model bench-signoff early-signoff placed-slack

test: test-model check-floorplan-cases bench-signoff place early-signoff placed-slack

# Reference model and trace checker
test-model:
	$(PYTHON) -m pytest -q tests

# Sources, lock and bench at every level
bench-signoff:
	@for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench -j $(SIGNOFF_CORES) \
	    --out build/signoff/$$level.bench || exit 1; \
	done

# Constraints and taps on each placed layout
early-signoff: place
	@for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --early build/$$level/layout/placed.def -j $(SIGNOFF_CORES) \
	    --out build/signoff/$$level.early || exit 1; \
	done

# Negative placed slack must stand in signoff/pending
placed-slack: place
	@for level in $(LEVELS); do \
	  wns=$$(awk '$$1 == "wns_ps" {print $$2}' build/$$level/layout/reports/summary.txt); \
	  test -n "$$wns" || { echo "$$level: no wns_ps in the placed summary"; exit 1; }; \
	  if awk "BEGIN {exit !($$wns < 0)}"; then \
	    grep -q "^$$level:placed_wns" signoff/pending 2>/dev/null \
	      || { echo "$$level: placed WNS $$wns ps is not listed in signoff/pending"; exit 1; }; \
	  fi; \
	  echo "$$level: placed WNS $$wns ps"; \
	done
