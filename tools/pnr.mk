# Layout through placement with laypnr, one session per stage

PNR_THREADS ?= 8
PNR ?= laypnr
PNR_RUN = $(PNR) -no_splash -threads $(PNR_THREADS) -exit
IMAGE_RUN ?= openroad -no_splash -exit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3

PNR_LEVELS := rxv_hub rxv_slice rxv_top
PNR_PARTITIONS := rxv_hub rxv_slice
PNR_CORNERS := SS TT FF

# Inputs of a level
NETLIST_rxv_hub ?= build/rxv_hub/synth/rxv_hub.v
NETLIST_rxv_slice ?= build/rxv_slice/synth/rxv_slice.v
NETLIST_rxv_top ?= build/rxv_top/synth/rxv_top.v
FUNC_SDC_rxv_hub ?= constraints/rxv_hub_func.sdc
FUNC_SDC_rxv_slice ?= constraints/rxv_slice_func.sdc
FUNC_SDC_rxv_top ?= constraints/rxv_top_func.sdc
SHIFT_SDC_rxv_hub ?= constraints/rxv_hub_shift.sdc
SHIFT_SDC_rxv_slice ?= constraints/rxv_slice_shift.sdc
SHIFT_SDC_rxv_top ?= constraints/rxv_top_shift.sdc

PARTITION_VIEWS := $(foreach p,$(PNR_PARTITIONS),build/$(p)/abstract/$(p).lef \
  $(foreach c,$(PNR_CORNERS),build/$(p)/abstract/$(p)_$(c).lib))
PLL_VIEWS := $(wildcard views/core_pll/core_pll*)

# Level inputs beyond the flow scripts
pnr_inputs_rxv_hub = $(NETLIST_rxv_hub) $(FUNC_SDC_rxv_hub)
pnr_inputs_rxv_slice = $(NETLIST_rxv_slice) $(FUNC_SDC_rxv_slice)
pnr_inputs_rxv_top = $(NETLIST_rxv_top) $(FUNC_SDC_rxv_top) $(PARTITION_VIEWS) $(PLL_VIEWS)

pnr_env = LEVEL=$(1) LAYOUT_DIR=build/$(1)/layout PLATFORM_DIR=$(PLATFORM_DIR) \
  THREADS=$(if $(2),$(2),$(PNR_THREADS)) NETLIST=$(NETLIST_$(1)) FUNC_SDC=$(FUNC_SDC_$(1)) \
  SHIFT_SDC=$(SHIFT_SDC_$(1)) VIEWS_DIR=build/$(1)/abstract

# A stage runs again only when the content of its inputs changes. Its hash file is
# rewritten only then, so its date moves only then. The thread count is part of a stage's
# settings, so a run with another PNR_THREADS redoes every stage.
pnr_settings = $(PNR_THREADS) $(PLATFORM_DIR) $(shell $(PNR) -version 2>/dev/null)
define pnr_hash
	@mkdir -p $(@D)
	@{ echo '$(if $(3),$(3),$(pnr_settings)) $(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# The constraints that a stage reads: the functional SDC and the files that it sources
stage_constraints = $(FUNC_SDC_$(1)) $(wildcard constraints/rxv_common.sdc constraints/$(1)_crossings.sdc)

# Stage rules: level, stage, previous stage
define pnr_stage
build/$(1)/layout/$(2).hash: $(if $(3),build/$(1)/layout/$(3).odb,$(pnr_inputs_$(1))) FORCE
	$$(call pnr_hash,flow/setup.tcl flow/spare_mix.tcl flow/$(1).tcl flow/$(2).tcl $(if $(filter final,$(2)),flow/clock_out_lag.tcl) $$(call stage_constraints,$(1)) $(if $(3),build/$(1)/layout/$(3).odb,$(pnr_inputs_$(1))),$(NETLIST_$(1)) $(FUNC_SDC_$(1)))

build/$(1)/layout/$(2).odb: build/$(1)/layout/$(2).hash
	@mkdir -p build/$(1)/layout/logs
	@echo "$(1): $(2)"
	@start=$$$$(date +%s); \
	$(call pnr_env,$(1)) $(PNR_RUN) -log build/$(1)/layout/logs/$(2).log flow/$(2).tcl \
	  > build/$(1)/layout/logs/$(2).out 2>&1 || { tail -n 20 build/$(1)/layout/logs/$(2).out; exit 1; }; \
	echo "$(2) $$$$(( $$$$(date +%s) - start ))" >> build/$(1)/layout/logs/times
	@test -f $$@
endef

PNR_STAGE_PAIRS := pins:floorplan taps:pins grid:taps scan:grid global_place:scan \
  stitch:global_place repair_design:stitch placed:repair_design spares:placed cts:spares \
  global_route:cts detailed_route:global_route eco:detailed_route final:eco
$(foreach level,$(PNR_LEVELS),\
  $(eval $(call pnr_stage,$(level),floorplan,)) \
  $(foreach pair,$(PNR_STAGE_PAIRS),\
    $(eval $(call pnr_stage,$(level),$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair)))))))

# Timing and congestion report at the slow corner
define pnr_report
build/$(1)/layout/timing.hash: build/$(1)/layout/placed.odb FORCE
	$$(call pnr_hash,flow/setup.tcl flow/$(1).tcl flow/timing.tcl $(FUNC_SDC_$(1)) build/$(1)/layout/placed.odb,)

build/$(1)/layout/reports/timing.rpt: build/$(1)/layout/timing.hash
	@echo "$(1): timing"
	@start=$$$$(date +%s); \
	$(call pnr_env,$(1)) $(PNR_RUN) -log build/$(1)/layout/logs/timing.log flow/timing.tcl \
	  > build/$(1)/layout/logs/timing.out 2>&1 || { tail -n 20 build/$(1)/layout/logs/timing.out; exit 1; }; \
	echo "timing $$$$(( $$$$(date +%s) - start ))" >> build/$(1)/layout/logs/times
	@test -f $$@
endef
$(foreach level,$(PNR_LEVELS),$(eval $(call pnr_report,$(level))))

# Views of every level: abstract and one timing view per corner, each in its own session.
# The partitions' views serve the top's flow, and every level's go to the hand-off. The
# abstract keeps the real shapes in a band of ABSTRACT_EDGE um along the edges.
# Views and parasitics came out the same on 4 threads as on 8, so VIEW_THREADS is left out
# of their hashes.
ABSTRACT_EDGE := 2.0
VIEW_THREADS ?= $(PNR_THREADS)
VIEW_RUN = $(PNR) -no_splash -threads $(VIEW_THREADS) -exit
view_settings = $(PLATFORM_DIR) $(shell $(PNR) -version 2>/dev/null)
view_inputs_rxv_top := $(PARTITION_VIEWS) $(PLL_VIEWS)
view_constraints = $(stage_constraints)

define pnr_views
build/$(1)/abstract/$(1).hash: build/$(1)/layout/final.odb $(view_inputs_$(1)) FORCE
	$$(call pnr_hash,flow/setup.tcl flow/$(1).tcl flow/abstract.tcl flow/abstract_pins.py $(call view_constraints,$(1)) build/$(1)/layout/final.odb $(view_inputs_$(1)),$(ABSTRACT_EDGE),$$(view_settings))

build/$(1)/abstract/$(1).lef: build/$(1)/abstract/$(1).hash
	@mkdir -p build/$(1)/layout/logs
	@echo "$(1): abstract"
	@$(call pnr_env,$(1),$(VIEW_THREADS)) VIEW=lef ABSTRACT_EDGE=$(ABSTRACT_EDGE) $(VIEW_RUN) -log build/$(1)/layout/logs/abstract_lef.log \
	  flow/abstract.tcl > build/$(1)/layout/logs/abstract_lef.out 2>&1 || { tail -n 20 build/$(1)/layout/logs/abstract_lef.out; exit 1; }
	@$(PYTHON) flow/abstract_pins.py --edge $(ABSTRACT_EDGE) build/$(1)/abstract/$(1).raw.lef $$@ \
	  >> build/$(1)/layout/logs/abstract_lef.out 2>&1 || { tail -n 5 build/$(1)/layout/logs/abstract_lef.out; exit 1; }

build/$(1)/abstract/$(1)_%.lib: build/$(1)/abstract/$(1).hash
	@mkdir -p build/$(1)/layout/logs
	@echo "$(1): timing view $$*"
	@$(call pnr_env,$(1),$(VIEW_THREADS)) VIEW=$$* $(VIEW_RUN) -log build/$(1)/layout/logs/abstract_$$*.log flow/abstract.tcl \
	  > build/$(1)/layout/logs/abstract_$$*.out 2>&1 || { tail -n 20 build/$(1)/layout/logs/abstract_$$*.out; exit 1; }
endef
$(foreach level,$(PNR_LEVELS),$(eval $(call pnr_views,$(level))))

# Timing models from the whole sign-off run's extraction, one corner a session, for the
# hand-off and the top's sign-off. They can be built only after that level's sign-off run,
# and the top's read the partitions' models of the same extraction. The top's layout keeps
# the views above, so that it need not wait for the partitions' sign-off.
signoff_spef = build/signoff/$(1)/parasitics/$(2).spef
signoff_view_macros_rxv_top = views/core_pll/core_pll_$(call view_lower,$(1)).lib \
  $(foreach p,$(PNR_PARTITIONS),build/$(p)/signoff_views/$(p)_$(1).lib)
view_lower = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))

define signoff_view
build/$(1)/signoff_views/$(1)_$(2).hash: build/$(1)/layout/final.odb $(call signoff_spef,$(1),$(2)) $(call signoff_view_macros_$(1),$(2)) FORCE
	$$(call pnr_hash,flow/setup.tcl flow/$(1).tcl flow/abstract.tcl $(call view_constraints,$(1)) build/$(1)/layout/final.odb $(call signoff_spef,$(1),$(2)) $(call signoff_view_macros_$(1),$(2)),$(2),$$(view_settings))

build/$(1)/signoff_views/$(1)_$(2).lib: build/$(1)/signoff_views/$(1)_$(2).hash
	@mkdir -p build/$(1)/layout/logs
	@echo "$(1): sign-off timing view $(2)"
	@$(call pnr_env,$(1),$(VIEW_THREADS)) VIEW=$(2) VIEWS_DIR=build/$(1)/signoff_views SPEF=$(call signoff_spef,$(1),$(2)) \
	  $(if $(signoff_view_macros_$(1)),MACRO_LIBERTY="$(call signoff_view_macros_$(1),$(2))") \
	  $(VIEW_RUN) -log build/$(1)/layout/logs/signoff_view_$(2).log flow/abstract.tcl \
	  > build/$(1)/layout/logs/signoff_view_$(2).out 2>&1 || { tail -n 20 build/$(1)/layout/logs/signoff_view_$(2).out; exit 1; }
	@test -f $$@
endef
$(foreach level,$(PNR_LEVELS),$(foreach corner,$(PNR_CORNERS),$(eval $(call signoff_view,$(level),$(corner)))))

.PHONY: signoff-views $(foreach l,$(PNR_LEVELS),signoff-views-$(l))
$(foreach l,$(PNR_LEVELS),$(eval signoff-views-$(l): $(foreach c,$(PNR_CORNERS),build/$(l)/signoff_views/$(l)_$(c).lib)))
signoff-views: $(foreach l,$(PNR_LEVELS),signoff-views-$(l))

# Parasitics of every level at each corner, one session a corner. Each corner is extracted
# with its own libraries loaded, since the extraction's result depends on the libraries in
# the session. The platform has one set of rules for every corner.
RC_RULES_SS ?= $(PLATFORM_DIR)/rcx_patterns.rules
RC_RULES_TT ?= $(PLATFORM_DIR)/rcx_patterns.rules
RC_RULES_FF ?= $(PLATFORM_DIR)/rcx_patterns.rules

define pnr_parasitics
build/$(1)/parasitics/$(2).hash: build/$(1)/layout/final.odb $(view_inputs_$(1)) FORCE
	$$(call pnr_hash,flow/setup.tcl flow/$(1).tcl flow/parasitics.tcl $(PLATFORM_DIR)/setRC.tcl $(RC_RULES_$(2)) build/$(1)/layout/final.odb $(view_inputs_$(1)),$(2),$$(view_settings))

build/$(1)/parasitics/$(2).spef: build/$(1)/parasitics/$(2).hash
	@mkdir -p build/$(1)/layout/logs
	@echo "$(1): parasitics $(2)"
	@$(call pnr_env,$(1),$(VIEW_THREADS)) CORNER=$(2) RC_RULES=$(RC_RULES_$(2)) SPEF_OUT=$$@.new $(VIEW_RUN) \
	  -log build/$(1)/layout/logs/parasitics_$(2).log flow/parasitics.tcl > build/$(1)/layout/logs/parasitics_$(2).out 2>&1 \
	  || { tail -n 20 build/$(1)/layout/logs/parasitics_$(2).out; exit 1; }
	@mv $$@.new $$@
endef
$(foreach level,$(PNR_LEVELS),$(foreach corner,$(PNR_CORNERS),$(eval $(call pnr_parasitics,$(level),$(corner)))))

# GDS
STREAM_CELL_LEFS := $(foreach f,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(f)_1x_220121a.lef)
STREAM_CELL_GDS := $(foreach f,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(f)_220121a.gds)
stream_lefs_rxv_hub := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
stream_lefs_rxv_slice := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
stream_lefs_rxv_top := views/core_pll/core_pll.lef $(foreach p,$(PNR_PARTITIONS),build/$(p)/abstract/$(p).lef)
stream_gds_rxv_top := $(foreach p,$(PNR_PARTITIONS),build/$(p)/layout/final.gds)
PYTHON_EXE ?= /opt/eda/bin/python

build/rxv_top/layout/final.gds: $(stream_gds_rxv_top)
build/%/layout/final.gds: build/%/layout/final.odb flow/stream.py
	@echo "$*: gds"
	@$(PYTHON_EXE) flow/stream.py --def build/$*/layout/final.def --top $* \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(addprefix --lef ,$(STREAM_CELL_LEFS) $(stream_lefs_$*)) \
	  $(addprefix --gds ,$(STREAM_CELL_GDS) $(stream_gds_$*)) \
	  --black-box 'fake.*|core_pll' --out $@.new > build/$*/layout/logs/stream.log 2>&1 \
	  || { tail -n 20 build/$*/layout/logs/stream.log; exit 1; }
	@mv $@.new $@

# Floorplan and scan rules on the placed design
CHECK_LEFS := $(foreach f,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(f)_1x_220121a.lef) \
  $(wildcard $(PLATFORM_DIR)/lef/fakeram_256x*.lef) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
check_lefs_rxv_top = views/core_pll/core_pll.lef $(foreach p,$(PNR_PARTITIONS),build/$(p)/abstract/$(p).lef)

build/%/layout/reports/floorplan_check.txt: build/%/layout/spares.odb scripts/check_floorplan.py flow/%.tcl
	@PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/check_floorplan.py --level $* --def build/$*/layout/spares.def \
	  --settings flow/$*.tcl --limits signoff/$*.limits.toml $(if $(filter $*,$(PNR_PARTITIONS)),--partition) \
	  $(addprefix --lef ,$(CHECK_LEFS) $(check_lefs_$*)) > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@

# Pictures
build/%/images/placed.png: build/%/layout/placed.odb flow/images.tcl
	@mkdir -p $(@D)
	LEVEL=$* LAYOUT_DIR=build/$*/layout PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DIR=$(@D) IMAGE_STAGE=placed \
	  VIEWS_DIR=build/$*/abstract QT_QPA_PLATFORM=offscreen \
	  $(IMAGE_RUN) -log build/$*/layout/logs/images.log flow/images.tcl > /dev/null

build/%/images/final.png: build/%/layout/final.odb flow/images.tcl
	@mkdir -p $(@D)
	LEVEL=$* LAYOUT_DIR=build/$*/layout PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DIR=$(@D) IMAGE_STAGE=final \
	  VIEWS_DIR=build/$*/abstract QT_QPA_PLATFORM=offscreen \
	  $(IMAGE_RUN) -log build/$*/layout/logs/images_final.log flow/images.tcl > /dev/null

# Targets
.PHONY: place images FORCE $(foreach l,$(PNR_LEVELS),floorplan-$(l) place-$(l))
FORCE:

$(foreach l,$(PNR_LEVELS),$(eval floorplan-$(l): build/$(l)/layout/floorplan.odb))
$(foreach l,$(PNR_LEVELS),$(eval place-$(l): build/$(l)/layout/reports/timing.rpt build/$(l)/layout/reports/floorplan_check.txt))

place: $(foreach l,$(PNR_LEVELS),place-$(l))

.PHONY: route gds $(foreach l,$(PNR_LEVELS),route-$(l) gds-$(l))
$(foreach l,$(PNR_LEVELS),$(eval route-$(l): build/$(l)/layout/final.odb))
$(foreach l,$(PNR_LEVELS),$(eval gds-$(l): build/$(l)/layout/final.gds))
route: $(foreach l,$(PNR_LEVELS),route-$(l))
gds: $(foreach l,$(PNR_LEVELS),gds-$(l))
images: $(foreach l,$(PNR_LEVELS),build/$(l)/images/placed.png build/$(l)/images/final.png)

# The floorplan check on kept inputs: the small block passes, each bad copy fails on its fault
FLOORPLAN_CASES := sram_r90:orientation plain_flop:plain pin_side:'pins res_' pin_channel:'pin channel'
CASE_CHECK = PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/check_floorplan.py --level small --partition \
  --limits signoff/rxv_slice.limits.toml --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  --lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef

# The top's rules on a small top with partitions of its own: case:settings:fault
FLOORPLAN_TOP_CASES := die_wide:die_wide:'die aspect 1.617' die_narrow:die_narrow:'die aspect 1.583' \
  channel_13:small_top:'channel of 13.000 um between u_east_south and u_column' \
  open_gap:small_top:'channel of 43.000 um between u_east_south and u_east_north at x 75.000-125.000' \
  pll_short:small_top:'channel of 43.000 um between u_east_south and u_east_north at x 75.000-85.000' \
  partition_overlap:small_top:'no two partitions overlap (u_middle and u_south)' \
  small_top:no_partition_views:'0 partitions placed' small_top:no_pll_halo:'PLL halo set (u_pll)'
CASE_TOP_CHECK = PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/check_floorplan.py --level small_top \
  --limits signoff/rxv_top.limits.toml --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  --lef views/core_pll/core_pll.lef --lef tests/cases/floorplan_small_top.lef

.PHONY: check-floorplan-cases
check-floorplan-cases:
	@$(CASE_CHECK) --def tests/cases/floorplan_small.def --settings tests/cases/floorplan_small.tcl > /dev/null \
	  || { echo "floorplan_small: failed a good input"; exit 1; }
	@for entry in $(FLOORPLAN_CASES); do \
	  case=$${entry%%:*}; fault=$${entry#*:}; \
	  if $(CASE_CHECK) --def tests/cases/floorplan_$$case.def --settings tests/cases/floorplan_small.tcl > build/floorplan_$$case.txt; then \
	    echo "floorplan_$$case: passed a bad input"; exit 1; fi; \
	  grep -q "^FAIL .*$$fault" build/floorplan_$$case.txt || { echo "floorplan_$$case: no failure on $$fault"; exit 1; }; \
	done
	@if $(CASE_CHECK) --def tests/cases/floorplan_small.def --settings tests/cases/floorplan_top_layer_m8.tcl > build/floorplan_top_layer_m8.txt; then \
	  echo "floorplan_top_layer_m8: passed a bad input"; exit 1; fi
	@grep -q "^FAIL  top routing layer M8" build/floorplan_top_layer_m8.txt
	@$(CASE_CHECK) --def tests/cases/floorplan_small_cut.def --settings tests/cases/floorplan_cut_keepout.tcl > /dev/null \
	  || { echo "floorplan_small_cut: failed a good input"; exit 1; }
	@if $(CASE_CHECK) --def tests/cases/floorplan_small.def --settings tests/cases/floorplan_cut_keepout.tcl > build/floorplan_cut_keepout.txt; then \
	  echo "floorplan_cut_keepout: passed a bad input"; exit 1; fi
	@grep -q "^FAIL .*u_bitmap cut blockage on V4" build/floorplan_cut_keepout.txt
	@$(CASE_TOP_CHECK) --def tests/cases/floorplan_small_top.def --settings tests/cases/floorplan_small_top.tcl \
	  > build/floorplan_small_top.txt || { echo "floorplan_small_top: failed a good input"; exit 1; }
	@test "$$(grep -c '^pass  channel of' build/floorplan_small_top.txt)" = 6 \
	  || { echo "floorplan_small_top: not its six channels"; exit 1; }
	@for entry in $(FLOORPLAN_TOP_CASES); do \
	  case=$${entry%%:*}; rest=$${entry#*:}; settings=$${rest%%:*}; fault=$${rest#*:}; \
	  if $(CASE_TOP_CHECK) --def tests/cases/floorplan_$$case.def --settings tests/cases/floorplan_$$settings.tcl \
	    > build/floorplan_$$case-$$settings.txt; then \
	    echo "floorplan_$$case with floorplan_$$settings: passed a bad input"; exit 1; fi; \
	  grep -qF "FAIL  $$fault" build/floorplan_$$case-$$settings.txt \
	    || { echo "floorplan_$$case with floorplan_$$settings: no failure on $$fault"; exit 1; }; \
	done
	@echo "floorplan cases: 3 good inputs passed, 14 bad inputs failed"
