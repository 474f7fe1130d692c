# Checks that run on every landing

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 5
LEVELS := rxv_hub rxv_slice rxv_top

.PHONY: test test-model bench-signoff early-signoff placed-slack routed-check

# check-handoff-cases needs only the routed netlists and the layout flow's SPEF; the hand-off
# itself and make handoff-check need the whole sign-off runs, which CI does not make.
test: test-model check-floorplan-cases check-spare-cases check-eco-cases check-pll-model check-pll-model-cases \
  bench-signoff place early-signoff \
  route routed-check spare-cells check-sim-cases scan-sim reset-sim equivalence equivalence-cases \
  check-handoff-cases check-hold-cases check-top-cells-cases

# Reference model and trace checker
test-model:
	$(PYTHON) -m pytest -q tests

# Sources, lock, bench, coverage and mutants at every level, the three levels side by side
bench-signoff:
	@mkdir -p build/signoff
	@pids=""; \
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	    --out build/signoff/$$level.bench > build/signoff/$$level.bench.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for level in $(LEVELS); do grep -v "^ *note" build/signoff/$$level.bench.log | tail -n 8; done; \
	exit $$status

# Constraints and taps on each placed layout. CI makes no whole sign-off runs, so the top
# times its partitions by the layout flow's models here.
early-signoff: place
	@for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --early build/$$level/layout/placed.def -j $(SIGNOFF_CORES) \
	    $$([ $$level = rxv_top ] && echo -D partition_models=abstract) \
	    --out build/signoff/$$level.early || exit 1; \
	done

# Negative placed slack must stand in signoff/pending. Out of the landing checks since the
# levels route: the routed slack binds, and placed slack with ideal clocks is a guide.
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

# Router violations and routed slack must stand in signoff/pending
routed-check: route
	@for level in $(LEVELS); do \
	  $(PYTHON) scripts/check_routed.py --level $$level --summary build/$$level/layout/reports/final_summary.txt \
	    --drc build/$$level/layout/reports/route_drc.rpt --pending signoff/pending || exit 1; \
	done
