# SLVT share and idle power checks

POWER_WORK ?= build/power_check
POWER_THREADS ?= 3
POWER_SIMULATOR ?= tools/power_sim.sh
POWER_STA ?= laypnr -no_splash -threads $(POWER_THREADS) -exit
PNR ?= laypnr
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
IDLE_POWER = PLATFORM_DIR=$(PLATFORM_DIR) SIM_THREADS=$(POWER_THREADS) $(PYTHON) scripts/idle_power.py \
  --simulator "$(POWER_SIMULATOR)" --sta "$(POWER_STA)"

.PHONY: slvt-share idle-power check-slvt-cases check-power-cases power-checks

# SLVT share from the final layouts, or the placed ones until those exist
slvt-share:
	@mkdir -p $(POWER_WORK)
	@$(PYTHON) scripts/slvt_share.py --build build > $(POWER_WORK)/slvt_share.txt; status=$$?; \
	  cat $(POWER_WORK)/slvt_share.txt; exit $$status

# Idle over full-load power
# Each level takes its routed netlist and parasitics once final.v exists, and until then a
# netlist written from its placed database with the placement estimate of the wires. The
# report names the stage of every level, so a placed figure is never taken for a routed one.
# POWER_PLACED_LEVELS=rxv_top takes the placed top while its routed one has no parasitics.
POWER_LEVELS := rxv_slice rxv_hub rxv_top
POWER_PLACED := $(POWER_WORK)/placed
power_routed = $(wildcard build/$(1)/layout/final.v)
POWER_PLACED_LEVELS ?= $(strip $(foreach l,$(POWER_LEVELS),$(if $(call power_routed,$(l)),,$(l))))
power_placed = $(filter $(1),$(POWER_PLACED_LEVELS))
power_netlist = $(if $(call power_placed,$(1)),$(POWER_PLACED)/$(1).v,build/$(1)/layout/final.v)
power_spef = $(if $(call power_placed,$(1)),--spef $(1)=$(POWER_PLACED)/$(1).spef,)
POWER_STAGE := $(if $(POWER_PLACED_LEVELS),final except placed $(POWER_PLACED_LEVELS),final)

define power_placed_level
$(POWER_PLACED)/$(1).v: build/$(1)/layout/placed.odb scripts/placed_parasitics.tcl
	@mkdir -p $(POWER_PLACED)
	@LEVEL=$(1) LAYOUT_DIR=build/$(1)/layout PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(POWER_THREADS) \
	  NETLIST=build/$(1)/synth/$(1).v FUNC_SDC=constraints/$(1)_func.sdc SHIFT_SDC=constraints/$(1)_shift.sdc \
	  VIEWS_DIR=build/$(1)/abstract SPEF_OUT=$(POWER_PLACED)/$(1).spef NETLIST_OUT=$$@ \
	  $(PNR) -no_splash -threads $(POWER_THREADS) -exit scripts/placed_parasitics.tcl \
	  > $(POWER_PLACED)/$(1).log 2>&1 || { tail -n 20 $(POWER_PLACED)/$(1).log; exit 1; }
endef
$(foreach level,$(POWER_LEVELS),$(eval $(call power_placed_level,$(level))))

idle-power: $(foreach l,$(POWER_PLACED_LEVELS),$(POWER_PLACED)/$(l).v)
	@mkdir -p $(POWER_WORK)/run
	@$(IDLE_POWER) --work $(POWER_WORK)/run --stage "$(POWER_STAGE)" \
	  $(foreach l,$(POWER_LEVELS),--netlist $(l)=$(call power_netlist,$(l)) $(call power_spef,$(l))) \
	  > $(POWER_WORK)/run/idle_power.txt 2>&1; status=$$?; \
	  cat $(POWER_WORK)/run/idle_power.txt; exit $$status

# Kept inputs: the small block passes, each bad copy fails on its fault
SLVT_CASES := slvt_over.def:'^FAIL SLVT share$$' slvt_over.v:'^FAIL SLVT share$$' \
  slvt_unparsed.def:'unparsed line' slvt_unknown_master.def:'neither a kit cell'

check-slvt-cases:
	@mkdir -p $(POWER_WORK)/cases
	@$(PYTHON) scripts/slvt_share.py --input rxv_slice=tests/cases/slvt_small.def > $(POWER_WORK)/cases/slvt_small.txt \
	  || { cat $(POWER_WORK)/cases/slvt_small.txt; echo "slvt_small: failed a good input"; exit 1; }
	@for entry in $(SLVT_CASES); do \
	  case=$${entry%%:*}; fault=$${entry#*:}; level=rxv_slice; \
	  case $$case in *.v) level=rxv_hub;; esac; \
	  if $(PYTHON) scripts/slvt_share.py --input $$level=tests/cases/$$case > $(POWER_WORK)/cases/$$case.txt; then \
	    echo "$$case: passed a bad input"; exit 1; fi; \
	  grep -q "$$fault" $(POWER_WORK)/cases/$$case.txt || { echo "$$case: no failure on $$fault"; exit 1; }; \
	  echo "$$case: $$(tail -n 1 $(POWER_WORK)/cases/$$case.txt)"; \
	done
	@echo "SLVT cases: 1 good input passed, 4 bad inputs failed"

# Kept power reports of one corner: the good pair passes, each bad report fails on its fault
POWER_CASE = $(PYTHON) scripts/idle_power.py --corners TT
POWER_CASES := power_idle_high_TT.rpt:power_workload_TT.rpt:'^FAIL idle power at most' \
  power_idle_low_coverage_TT.rpt:power_workload_TT.rpt:'covers .* below 95%' \
  power_idle_TT.rpt:power_workload_cut_TT.rpt:'incomplete'

check-power-cases:
	@mkdir -p $(POWER_WORK)/cases
	@$(POWER_CASE) --report idle:TT=tests/cases/power_idle_TT.rpt --report workload:TT=tests/cases/power_workload_TT.rpt \
	  > $(POWER_WORK)/cases/power_good.txt || { cat $(POWER_WORK)/cases/power_good.txt; echo "power_good: failed a good input"; exit 1; }
	@for entry in $(POWER_CASES); do \
	  idle=$${entry%%:*}; rest=$${entry#*:}; workload=$${rest%%:*}; fault=$${rest#*:}; \
	  if $(POWER_CASE) --report idle:TT=tests/cases/$$idle --report workload:TT=tests/cases/$$workload \
	    > $(POWER_WORK)/cases/$$idle.$$workload.txt; then echo "$$idle with $$workload: passed a bad input"; exit 1; fi; \
	  grep -q "$$fault" $(POWER_WORK)/cases/$$idle.$$workload.txt || { echo "$$idle with $$workload: no failure on $$fault"; exit 1; }; \
	  echo "$$idle with $$workload: $$(grep '^FAIL' $(POWER_WORK)/cases/$$idle.$$workload.txt | head -n 1)"; \
	done
	@echo "power cases: 1 good pair passed, 3 bad pairs failed"

power-checks: slvt-share idle-power

# Own cells of the routed top
# One laypnr session a corner, each on the sign-off run's parasitics of that corner. As for
# the hold buffers, a session writes status and, where inputs are absent, missing, so that
# the table names the cause.
TOP_CELLS_LEVEL ?= rxv_top
TOP_CELLS_DIR ?= build/top_cells
TOP_CELLS_ODB ?= build/$(TOP_CELLS_LEVEL)/layout/final.odb
TOP_CELLS_CORNERS := TT SS
TOP_CELLS_SPEF_TT ?= build/signoff/$(TOP_CELLS_LEVEL)/parasitics/TT.spef
TOP_CELLS_SPEF_SS ?= build/signoff/$(TOP_CELLS_LEVEL)/parasitics/SS.spef
TOP_CELLS_RUN = timeout 1200 $(PNR) -no_splash -threads $(POWER_THREADS) -exit

# Corner, output folder, SPEF
top_cells_session = mkdir -p $(2); for input in $(TOP_CELLS_ODB) $(3); do test -f $$input || echo $$input >> $(2)/missing; done; \
  if test -f $(2)/missing; then echo 2 > $(2)/status; else \
  LEVEL=$(TOP_CELLS_LEVEL) CORNER=$(1) ODB=$(TOP_CELLS_ODB) SPEF=$(3) OUT_DIR=$(2) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(POWER_THREADS) \
  $(TOP_CELLS_RUN) -log $(2)/session.log scripts/top_cells.tcl > $(2)/session.out 2>&1; echo $$? > $(2)/status; fi
top_cells_runs = $(foreach corner,$(TOP_CELLS_CORNERS),--run $(corner) $(1)/$(corner))

.PHONY: top-cells check-top-cells-cases
top-cells: scripts/top_cells.tcl scripts/top_cells.py
	@rm -rf $(TOP_CELLS_DIR) && mkdir -p $(TOP_CELLS_DIR)
	@$(foreach corner,$(TOP_CELLS_CORNERS),$(call top_cells_session,$(corner),$(TOP_CELLS_DIR)/$(corner),$(TOP_CELLS_SPEF_$(corner)));)
	@$(PYTHON) scripts/top_cells.py $(call top_cells_runs,$(TOP_CELLS_DIR)) > $(TOP_CELLS_DIR)/top_cells.txt; \
	  status=$$?; cat $(TOP_CELLS_DIR)/top_cells.txt; exit $$status

# Bad inputs: each must end in FAIL with its own fault. The sessions read the placed top,
# which CI has. The first case names SPEFs that are not there, the second gives the TT
# session a SPEF with a net that the top lacks and the SS session one of another design,
# and the third reads a kept SS summary with a line cut short.
TOP_CELLS_CASES := $(TOP_CELLS_DIR)_cases
TOP_CELLS_CASE_ODB := build/rxv_top/layout/placed.odb
check-top-cells-cases: $(TOP_CELLS_CASE_ODB)
	@rm -rf $(TOP_CELLS_CASES) && mkdir -p $(TOP_CELLS_CASES)
	@if $(MAKE) --no-print-directory top-cells TOP_CELLS_DIR=$(TOP_CELLS_CASES)/no_spef TOP_CELLS_ODB=$(TOP_CELLS_CASE_ODB) \
	  TOP_CELLS_SPEF_TT=$(TOP_CELLS_CASES)/absent.spef TOP_CELLS_SPEF_SS=$(TOP_CELLS_CASES)/absent.spef \
	  > $(TOP_CELLS_CASES)/no_spef.txt 2>&1; then echo "top cells case no_spef: passed a bad input"; exit 1; fi
	@grep -q "^FAIL  TT session: missing input $(TOP_CELLS_CASES)/absent.spef$$" $(TOP_CELLS_CASES)/no_spef.txt \
	  || { cat $(TOP_CELLS_CASES)/no_spef.txt; echo "top cells case no_spef: failed, but not on the missing SPEF"; exit 1; }
	@if $(MAKE) --no-print-directory top-cells TOP_CELLS_DIR=$(TOP_CELLS_CASES)/other_layout TOP_CELLS_ODB=$(TOP_CELLS_CASE_ODB) \
	  TOP_CELLS_SPEF_TT=tests/cases/spef_unknown_net.spef TOP_CELLS_SPEF_SS=tests/cases/spef_other_design.spef \
	  > $(TOP_CELLS_CASES)/other_layout.txt 2>&1; then echo "top cells case other_layout: passed a bad input"; exit 1; fi
	@grep -q "^FAIL  TT session ended with exit code 1 (.*spef_unknown_net.spef: nets not in rxv_top: 1 (first no_such_net))" \
	  $(TOP_CELLS_CASES)/other_layout.txt || { cat $(TOP_CELLS_CASES)/other_layout.txt; \
	  echo "top cells case other_layout: failed, but not on the net that the top lacks"; exit 1; }
	@grep -q "spef_other_design.spef is for design rxv_slice, the database for rxv_top" $(TOP_CELLS_CASES)/other_layout/SS/session.out \
	  || { echo "top cells case other_layout: the SS session did not end on the SPEF of another design"; exit 1; }
	@if $(PYTHON) scripts/top_cells.py --run TT tests/cases/top_cells_TT --run SS tests/cases/top_cells_unparsed_SS \
	  > $(TOP_CELLS_CASES)/unparsed.txt; then echo "top cells case unparsed: passed a bad input"; exit 1; fi
	@grep -q "^FAIL  tests/cases/top_cells_unparsed_SS/summary.txt:.*: unparsed line" $(TOP_CELLS_CASES)/unparsed.txt \
	  || { echo "top cells case unparsed: failed, but not on the unparsed line"; exit 1; }
	@$(PYTHON) scripts/top_cells.py --run TT tests/cases/top_cells_TT --run SS tests/cases/top_cells_SS \
	  > $(TOP_CELLS_CASES)/good.txt || { cat $(TOP_CELLS_CASES)/good.txt; echo "top cells case good: failed a good input"; exit 1; }
	@cat $(TOP_CELLS_CASES)/no_spef.txt $(TOP_CELLS_CASES)/other_layout.txt $(TOP_CELLS_CASES)/unparsed.txt
	@echo "top cells cases: the kept good pair passed; the missing SPEFs, the SPEFs of other layouts and the unparsed line failed"
