# Flat timing of the whole hierarchy, the partition budget check and the forwarded clock's
# latency, with laypnr

FLAT_THREADS ?= 2
FLAT_TIMEOUT ?= 1200
FLAT_PNR ?= laypnr
FLAT_RUN = timeout $(FLAT_TIMEOUT) $(FLAT_PNR) -no_splash -threads $(FLAT_THREADS) -exit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3

# Port budgets of the hand-off SDC, resolved with the sign-off timing's own timer and
# options: the reference pin is the register nearest the mean clock arrival, and at the top
# hundreds lie within 0.01 ps of it, where laypnr's delays differ from OpenROAD's by up to
# 0.14 ps. One thread a session, as the sign-off timing.
BUDGET_TIMER ?= openroad
BUDGET_RUN = timeout $(FLAT_TIMEOUT) $(BUDGET_TIMER) -no_splash -no_init -threads 1 -exit

# The hand-off check: flat timing from the hand-off alone, with laypnr as make flat-timing.
# --no-guess ends a session at any message of something dropped or guessed, among them an
# SDC line whose objects are not found or that does nothing, and --run-record writes what
# the session read and why it ended. --allow passes only what the flat timing of the
# committed SDCs gives too: in the flat netlist the partitions' reset pins are hierarchical,
# so the top's reset bound ends nowhere there (scripts/flat_timing.tcl bounds the resets
# inside the partitions instead); the raw resets have no input delay in the functional
# mode; the forwarded clock's port and, in the functional mode, the ring reset
# synchronizers are not timed; and in the shift mode the timer finds no way from ref_clk
# through the PLL's bypass arc to core_clk, as the sign-off timing does too.
HANDOFF_ALLOW_func := STA-3440:no path can end at 'u_hub/ring_rst_n' or at 9 more of the list,STA-9760:3 input(s) have no delay,STA-9764:check_setup: 8 unconstrained endpoint(s)
HANDOFF_ALLOW_shift := STA-1062:generated clock core_clk has a pin with no way from its master ref_clk,STA-9764:check_setup: 1 unconstrained endpoint(s)
# Mode, run record
HANDOFF_RUN = timeout $(FLAT_TIMEOUT) $(FLAT_PNR) -no_splash -threads $(FLAT_THREADS) --no-guess \
  --allow "$(HANDOFF_ALLOW_$(1))" --run-record $(2) -exit

# Each level's hand-off SDC read alone, with its own netlist and SPEF and, for the top, the
# partitions' timing views, under --no-guess as well. Passed: the raw resets without input
# delay and the synchronizers that they reach untimed in the functional mode, and at the
# top the partitions' pins without timing arcs (reserved and constant bits), the forwarded
# clock's port, and the bypass arc as above.
HANDOFF_READ_ALLOW_rxv_hub_func := STA-9760:2 input(s) have no delay,STA-9764:check_setup: 2 unconstrained endpoint(s)
HANDOFF_READ_ALLOW_rxv_slice_func := $(HANDOFF_READ_ALLOW_rxv_hub_func)
HANDOFF_READ_ALLOW_rxv_top := STA-9716:pin slice0_data[127] of rxv_hub has no timing group,STA-9716:pin res_ack_data[127] of rxv_slice has no timing group
HANDOFF_READ_ALLOW_rxv_top_func := $(HANDOFF_READ_ALLOW_rxv_top),STA-9760:3 input(s) have no delay,STA-9764:check_setup: 8 unconstrained endpoint(s)
HANDOFF_READ_ALLOW_rxv_top_shift := $(HANDOFF_READ_ALLOW_rxv_top),$(HANDOFF_ALLOW_shift)
# Level, mode, run record
HANDOFF_READ_RUN = timeout $(FLAT_TIMEOUT) $(FLAT_PNR) -no_splash -threads 1 --no-guess \
  $(if $(HANDOFF_READ_ALLOW_$(1)_$(2)),--allow "$(HANDOFF_READ_ALLOW_$(1)_$(2))") --run-record $(3) -exit

FLAT_DIR := build/flat_timing
FLAT_LEVELS := rxv_slice rxv_hub rxv_top
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
FLAT_RUNS := $(foreach m,$(FLAT_MODES),$(foreach c,$(FLAT_CORNERS),$(m)_$(c)))
empty :=
space := $(empty) $(empty)
comma := ,

# Inputs
# Routed netlists once every level has one, with sign-off's extraction where a whole
# sign-off run left it and the layout flow's SPEF otherwise. Until then the placed
# databases, with estimated parasitics and ideal clocks, since no tree is built yet.
FLAT_ROUTED := $(if $(strip $(foreach l,$(FLAT_LEVELS),$(if $(wildcard build/$(l)/layout/final.v),,$(l)))),,yes)
FLAT_INPUTS ?= $(if $(FLAT_ROUTED),routed,placed)
FLAT_OUT := $(FLAT_DIR)/$(FLAT_INPUTS)

ifeq ($(FLAT_INPUTS),routed)
flat_netlist = build/$(1)/layout/final.v
flat_spef = $(or $(wildcard build/signoff/$(1)/parasitics/$(2).spef),build/$(1)/layout/final.spef)
flat_spef_source = $(if $(wildcard build/signoff/$(1)/parasitics/$(2).spef),signoff,flow)
FLAT_CLOCKS := propagated
else
flat_netlist = $(FLAT_DIR)/placed/$(1).v
flat_spef = $(FLAT_DIR)/placed/$(1).spef
flat_spef_source = estimate
FLAT_CLOCKS := ideal
endif

# Placed netlists and estimates, one session a level
$(FLAT_DIR)/placed/%.v $(FLAT_DIR)/placed/%.spef: build/%/layout/placed.odb scripts/placed_views.tcl
	@mkdir -p $(FLAT_DIR)/placed
	@LEVEL=$* LAYOUT_DIR=build/$*/layout PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(FLAT_THREADS) \
	  OUT_DIR=$(FLAT_DIR)/placed $(FLAT_RUN) -log $(FLAT_DIR)/placed/$*.log scripts/placed_views.tcl \
	  > $(FLAT_DIR)/placed/$*.out 2>&1 || { tail -n 20 $(FLAT_DIR)/placed/$*.out; exit 1; }

# One session for each mode and corner. The status file holds the session's exit code
# (124 for a time-out), and the missing file the inputs that were not there, so that the
# verdict names the cause and a failed session still ends the rule.
flat_inputs = $(3) $(foreach l,$(FLAT_LEVELS),$(call flat_netlist,$(l)) $(call flat_spef,$(l),$(2)))
flat_session = for input in $(call flat_inputs,$(1),$(2),$(3)); do \
    test -f $$input || echo $$input >> $(4)/missing; done; \
  if test -f $(4)/missing; then echo 2 > $(4)/status; else \
  MODE=$(1) CORNER=$(2) SDC=$(3) OUT_DIR=$(4) PLATFORM_DIR=$(PLATFORM_DIR) \
  THREADS=$(FLAT_THREADS) INPUTS=$(FLAT_INPUTS) CLOCKS=$(FLAT_CLOCKS) \
  PARASITICS=$(subst $(space),$(comma),$(strip $(foreach l,$(FLAT_LEVELS),$(l):$(call flat_spef_source,$(l),$(2))))) \
  $(foreach l,$(FLAT_LEVELS),NETLIST_$(l)=$(call flat_netlist,$(l)) SPEF_$(l)=$(call flat_spef,$(l),$(2))) \
  $(FLAT_RUN) -log $(4)/session.log scripts/flat_timing.tcl > $(4)/session.out 2>&1; echo $$? > $(4)/status; fi
# Placed views are made here from the databases that exist. A missing input is left to
# the session's own test, which fails the verdict.
flat_built = $(if $(filter placed,$(FLAT_INPUTS)),$(foreach l,$(FLAT_LEVELS),\
  $(if $(wildcard build/$(l)/layout/placed.odb),$(call flat_netlist,$(l)) $(call flat_spef,$(l),$(1)))))

# Routed layouts are timed with the hand-off's SDC of the mode and corner, whose port budgets
# are resolved to the reference pins of the top's sign-off run. The committed SDC would
# resolve them again on the flat netlist, where the partitions' registers move the mean
# arrival by some 14 ps, so the port paths would not be those that the hand-off gives.
HANDOFF ?= build/handoff
flat_sdc = $(if $(filter routed,$(FLAT_INPUTS)),$(HANDOFF)/rxv_top/rxv_top_$(1)_$(2).sdc,constraints/rxv_top_$(1).sdc)
flat_sdc_files = $(if $(filter routed,$(FLAT_INPUTS)),$(call flat_sdc,$(1),$(2)) \
  $(HANDOFF)/rxv_top/rxv_common.sdc $(HANDOFF)/rxv_top/rxv_top_crossings.sdc)

define flat_run
$(FLAT_OUT)/$(1)_$(2)/status: $(call flat_built,$(2)) $(call flat_sdc_files,$(1),$(2)) scripts/flat_timing.tcl FORCE
	@rm -rf $$(@D) && mkdir -p $$(@D)
	@echo "flat timing: $(1) $(2) ($(FLAT_INPUTS))"
	@$$(call flat_session,$(1),$(2),$(call flat_sdc,$(1),$(2)),$$(@D))
endef
$(foreach m,$(FLAT_MODES),$(foreach c,$(FLAT_CORNERS),$(eval $(call flat_run,$(m),$(c)))))

# The sessions follow one another even under make -j, to keep to FLAT_THREADS.
$(FLAT_OUT)/func_FF/status: | $(FLAT_OUT)/func_SS/status
$(FLAT_OUT)/shift_SS/status: | $(FLAT_OUT)/func_FF/status
$(FLAT_OUT)/shift_FF/status: | $(FLAT_OUT)/shift_SS/status

# Checks
BUDGET_FILES := u_slice0:signoff/rxv_slice.toml u_slice1:signoff/rxv_slice.toml \
  u_slice2:signoff/rxv_slice.toml u_slice3:signoff/rxv_slice.toml u_hub:signoff/rxv_hub.toml
# Held or asynchronous in the functional mode, so no port budget covers them there
UNBUDGETED := 'scan_*' test_mode rst_n ring_rst_n
budget_args = $(foreach entry,$(1),--budgets $(subst :, ,$(entry))) --unbudgeted $(UNBUDGETED)

.PHONY: flat-timing partition-budgets check-timing-cases FORCE
FORCE:

flat-timing: $(foreach r,$(FLAT_RUNS),$(FLAT_OUT)/$(r)/status)
	@$(PYTHON) scripts/flat_timing.py $(foreach r,$(FLAT_RUNS),--run $(r) $(FLAT_OUT)/$(r)) \
	  > $(FLAT_OUT)/flat_timing.txt; status=$$?; cat $(FLAT_OUT)/flat_timing.txt; exit $$status

partition-budgets: $(FLAT_OUT)/func_SS/status
	@$(PYTHON) scripts/budgets.py --summary $(FLAT_OUT)/func_SS/summary.txt --status $< \
	  $(call budget_args,$(BUDGET_FILES)) > $(FLAT_OUT)/budgets.txt; status=$$?; cat $(FLAT_OUT)/budgets.txt; exit $$status

# Bad inputs: each must end in FAIL with its own fault
TIMING_CASES := $(FLAT_DIR)/cases
check-timing-cases: $(FLAT_OUT)/func_SS/status
	@rm -rf $(TIMING_CASES) && mkdir -p $(TIMING_CASES)/tight_uncertainty
	@$(call flat_session,func,SS,tests/cases/timing_tight_uncertainty.sdc,$(TIMING_CASES)/tight_uncertainty)
	@if $(PYTHON) scripts/flat_timing.py --run func_SS $(TIMING_CASES)/tight_uncertainty \
	  > $(TIMING_CASES)/tight_uncertainty.txt; then echo "timing_tight_uncertainty: passed a bad input"; exit 1; fi
	@grep -q "^FAIL  func_SS: setup WNS" $(TIMING_CASES)/tight_uncertainty.txt \
	  || { echo "timing_tight_uncertainty: no setup failure"; exit 1; }
	@if $(PYTHON) scripts/budgets.py --summary $(FLAT_OUT)/func_SS/summary.txt --status $(FLAT_OUT)/func_SS/status \
	  $(call budget_args,$(subst signoff/rxv_slice.toml,tests/cases/timing_slice_budget.toml,$(BUDGET_FILES))) \
	  > $(TIMING_CASES)/slice_budget.txt; then echo "timing_slice_budget: passed a bad input"; exit 1; fi
	@grep -q "^FAIL  u_slice0/.* (input): the top takes .* the budget in tests/cases/timing_slice_budget.toml is 100.0 ps" \
	  $(TIMING_CASES)/slice_budget.txt || { echo "timing_slice_budget: no input of u_slice0 failed"; exit 1; }
	@echo "timing cases: a tight SDC and a tight slice budget both failed"

# Forwarded clock
# core_clk_out against the mean clock arrival at every register of the block, the partitions'
# included, in the functional mode at each corner. Only the routed netlists have a clock tree.
LATENCY_DIR := build/clock_out_latency
LATENCY_CORNERS := SS TT FF

latency_inputs = $(foreach l,$(FLAT_LEVELS),NETLIST_$(l)=$(call flat_netlist,$(l)) SPEF_$(l)=$(call flat_spef,$(l),$(1)))
latency_session = CORNER=$(1) SDC=constraints/rxv_top_func.sdc OUT_DIR=$(2) PLATFORM_DIR=$(PLATFORM_DIR) \
  THREADS=$(FLAT_THREADS) PARASITICS=$(subst $(space),$(comma),$(strip $(foreach l,$(FLAT_LEVELS),$(l):$(call flat_spef_source,$(l),$(1))))) \
  $(3) $(FLAT_RUN) -log $(2)/session.log scripts/clock_out_latency.tcl > $(2)/session.out 2>&1

define latency_run
$(LATENCY_DIR)/$(1)/summary.txt: scripts/clock_out_latency.tcl FORCE
	@test "$(FLAT_INPUTS)" = routed || { echo "clock-out latency: a level has no routed netlist"; exit 1; }
	@rm -rf $$(@D) && mkdir -p $$(@D)
	@echo "clock-out latency: $(1)"
	@$$(call latency_session,$(1),$$(@D),$$(call latency_inputs,$(1))) || { tail -n 3 $$(@D)/session.out; exit 1; }
endef
$(foreach c,$(LATENCY_CORNERS),$(eval $(call latency_run,$(c))))

$(LATENCY_DIR)/TT/summary.txt: | $(LATENCY_DIR)/SS/summary.txt
$(LATENCY_DIR)/FF/summary.txt: | $(LATENCY_DIR)/TT/summary.txt

.PHONY: clock-out-latency check-latency-cases
clock-out-latency: $(foreach c,$(LATENCY_CORNERS),$(LATENCY_DIR)/$(c)/summary.txt)
	@for corner in $(LATENCY_CORNERS); do \
	  test "$$(tail -n 1 $(LATENCY_DIR)/$$corner/summary.txt)" = end \
	    || { echo "clock-out latency: no end line at $$corner"; exit 1; }; \
	done
	@awk '$$1 == "corner" {corner = $$2; corners[++count] = corner} \
	  $$1 == "parasitics" {inputs[corner] = $$2} $$1 == "port_ps" {port[corner] = $$4} \
	  $$1 == "register_mean_ps" {mean[corner] = $$2; registers[corner] = $$3} \
	  $$1 == "offset_ps" {offset[corner] = $$2} \
	  $$1 == "lag_ps" {lag[corner] = $$2} $$1 == "allowance_ps" {allowance[corner] = $$2} \
	  END {print "core_clk_out against the mean register clock arrival, functional mode, routed netlists"; \
	    for (i = 1; i <= count; i++) print "  " corners[i] " parasitics: " inputs[corners[i]]; print ""; \
	    printf "%-6s %8s %10s %10s %8s %8s %10s\n", "corner", "port", "mean", "registers", "offset", "lag", "allowance"; \
	    for (i = 1; i <= count; i++) {c = corners[i]; printf "%-6s %8s %10s %10s %8s %8s %10s\n", c, port[c], mean[c], registers[c], offset[c], lag[c], allowance[c]; \
	      if (lag[c] == "" || allowance[c] == "") missing = missing " " c; else if (lag[c] + 0 > allowance[c] + 0) over = over " " c} \
	    print "(ps; offset is the port less the mean of every register, midway between early and late; lag is the"; \
	    print "port less the mean of the top level registers, late arrivals, which the core port budgets allow for)"; \
	    if (missing != "") print "FAIL no lag or allowance at" missing; \
	    if (over != "") print "FAIL lag beyond the allowance at" over; \
	    if (missing == "" && over == "") print "PASS lag within the allowance at every corner"}' \
	  $(foreach c,$(LATENCY_CORNERS),$(LATENCY_DIR)/$(c)/summary.txt) > $(LATENCY_DIR)/latency.txt
	@cat $(LATENCY_DIR)/latency.txt
	@grep -q '^PASS lag within the allowance' $(LATENCY_DIR)/latency.txt

# Bad input: the session must fail on a missing SPEF
check-latency-cases:
	@rm -rf $(LATENCY_DIR)/cases && mkdir -p $(LATENCY_DIR)/cases
	@if $(call latency_session,SS,$(LATENCY_DIR)/cases,$(call latency_inputs,SS) SPEF_rxv_hub=$(LATENCY_DIR)/cases/absent.spef); then \
	  echo "latency case: passed without the hub's SPEF"; exit 1; fi
	@grep -q "missing input: $(LATENCY_DIR)/cases/absent.spef" $(LATENCY_DIR)/cases/session.out \
	  || { echo "latency case: failed, but not on the missing SPEF"; exit 1; }
	@echo "latency case: the session failed on the missing SPEF"

# Hold buffers of the routed top
# The routed session reads the database with the sign-off extraction at FF; the unbuffered
# session removes the buffers that the routed one listed and times hold on the estimate of
# the top's hold repair. Each writes status and, where inputs are absent, missing, so that
# the class table names the cause.
HOLD_DIR ?= build/hold_buffers
HOLD_ODB ?= build/rxv_top/layout/final.odb
HOLD_SPEF ?= build/signoff/rxv_top/parasitics/FF.spef
HOLD_SDC ?= constraints/rxv_top_func.sdc
HOLD_LIBS := rxv_slice=build/rxv_slice/abstract/rxv_slice_FF.lib rxv_hub=build/rxv_hub/abstract/rxv_hub_FF.lib

# Step, output folder, inputs that must exist, variables of the session
hold_session = mkdir -p $(2); for input in $(3); do test -f $$input || echo $$input >> $(2)/missing; done; \
  if test -f $(2)/missing; then echo 2 > $(2)/status; else \
  STEP=$(1) OUT_DIR=$(2) ODB=$(HOLD_ODB) SDC=$(HOLD_SDC) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(FLAT_THREADS) $(4) \
  $(FLAT_RUN) -log $(2)/session.log scripts/hold_buffers.tcl > $(2)/session.out 2>&1; echo $$? > $(2)/status; fi
hold_check = $(PYTHON) scripts/hold_buffers.py --routed $(1)/routed --unbuffered $(1)/unbuffered \
  $(foreach lib,$(HOLD_LIBS),--lib $(lib)) --classes $(1)/classes.tsv > $(1)/hold_buffers.txt

.PHONY: hold-buffers check-hold-cases
hold-buffers: scripts/hold_buffers.tcl scripts/hold_buffers.py
	@rm -rf $(HOLD_DIR) && mkdir -p $(HOLD_DIR)
	@echo "hold buffers: $(HOLD_ODB)"
	@$(call hold_session,routed,$(HOLD_DIR)/routed,$(HOLD_ODB) $(HOLD_SPEF) $(HOLD_SDC),SPEF=$(HOLD_SPEF))
	@$(call hold_session,unbuffered,$(HOLD_DIR)/unbuffered,$(HOLD_ODB) $(HOLD_SDC) $(HOLD_DIR)/routed/buffers.tsv,ROUTED_DIR=$(HOLD_DIR)/routed)
	@$(call hold_check,$(HOLD_DIR)); status=$$?; cat $(HOLD_DIR)/hold_buffers.txt; exit $$status

# Bad inputs: each must end in FAIL with its own fault. The cases read the placed top,
# which CI has, with a SPEF of tests/cases: the placed database has no routed net, a SPEF
# of another design, a SPEF with a net that the top lacks, and a SPEF that is not there.
HOLD_CASES := $(HOLD_DIR)_cases
HOLD_CASE_ODB := build/rxv_top/layout/placed.odb
HOLD_CASE_LIST := placed:spef_top_reset.spef:'rxv_top has no routed signal net' \
  other_design:spef_other_design.spef:'spef_other_design.spef is for design rxv_slice, the database for rxv_top' \
  unknown_net:spef_unknown_net.spef:'spef_unknown_net.spef: nets not in rxv_top: 1 (first no_such_net)'
check-hold-cases: $(HOLD_CASE_ODB)
	@rm -rf $(HOLD_CASES) && mkdir -p $(HOLD_CASES)
	@for entry in $(HOLD_CASE_LIST); do \
	  case=$${entry%%:*}; rest=$${entry#*:}; spef=$${rest%%:*}; fault=$${rest#*:}; \
	  if $(MAKE) --no-print-directory hold-buffers HOLD_DIR=$(HOLD_CASES)/$$case HOLD_ODB=$(HOLD_CASE_ODB) \
	    HOLD_SPEF=tests/cases/$$spef > $(HOLD_CASES)/$$case.txt 2>&1; then echo "hold case $$case: passed a bad input"; exit 1; fi; \
	  grep -q "^FAIL  routed session ended with exit code 1 (.*$$fault)" $(HOLD_CASES)/$$case.txt \
	    || { cat $(HOLD_CASES)/$$case.txt; echo "hold case $$case: no failure on $$fault"; exit 1; }; \
	  echo "hold case $$case: $$(grep '^FAIL' $(HOLD_CASES)/$$case.txt)"; \
	done
	@if $(MAKE) --no-print-directory hold-buffers HOLD_DIR=$(HOLD_CASES)/no_spef HOLD_ODB=$(HOLD_CASE_ODB) \
	  HOLD_SPEF=$(HOLD_CASES)/absent.spef > $(HOLD_CASES)/no_spef.txt 2>&1; then echo "hold case no_spef: passed a bad input"; exit 1; fi
	@grep -q "^FAIL  routed session: missing input $(HOLD_CASES)/absent.spef$$" $(HOLD_CASES)/no_spef.txt \
	  || { cat $(HOLD_CASES)/no_spef.txt; echo "hold case no_spef: failed, but not on the missing SPEF"; exit 1; }
	@echo "hold case no_spef: $$(grep '^FAIL' $(HOLD_CASES)/no_spef.txt)"
	@echo "hold cases: 4 bad inputs failed"
