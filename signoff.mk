# Whole sign-off of every level, the project's own checks, and the hand-off views

SIGNOFF_RUN_CORES ?= 8
HANDOFF := build/handoff

.PHONY: signoff signoff-levels own-checks own-checks-layout own-checks-runs handoff

# Partitions first, since the top's levels check reads their runs. The top's run times
# the partitions by their models of the sign-off extraction, so these are written between
# the partitions' runs and the top's. Every level runs even when one fails, and the target
# fails at the end. The own checks that read only the layouts can run beside the levels
# (make -j2). Flat timing and the budgets read the hand-off's SDC, which is resolved from
# the levels' runs, and idle power takes the runs' extraction where it exists, so under make
# signoff these wait for the levels, and a failed level leaves them out.
signoff: signoff-levels own-checks-layout own-checks-runs

# Levels named in SIGNOFF_RECORD renew their recorded figures in runs/signoff.csv, after a
# change that moves them; the file is then committed.
SIGNOFF_RECORD ?=

signoff-levels: gds $(PARTITION_VIEWS)
	@mkdir -p build/signoff
	@status=0; \
	for level in rxv_hub rxv_slice rxv_top; do \
	  if [ $$level = rxv_top ]; then \
	    $(MAKE) --no-print-directory $(foreach p,$(PNR_PARTITIONS),signoff-views-$(p)) \
	      || { echo "signoff: the partitions' models of the sign-off extraction failed"; status=1; }; \
	  fi; \
	  case " $(SIGNOFF_RECORD) " in *" $$level "*) record=--record ;; *) record= ;; esac; \
	  $(SIGNOFF) run signoff/$$level.toml $$record -j $(SIGNOFF_RUN_CORES) --out build/signoff/$$level \
	    > build/signoff/$$level.log 2>&1; \
	  tail -n 1 build/signoff/$$level.log; \
	  grep -q "^SIGNOFF PASS" build/signoff/$$level.log || status=1; \
	done; \
	exit $$status

OWN_RUN_CHECKS := flat-timing partition-budgets idle-power
OWN_LAYOUT_CHECKS := scan-sim reset-sim slvt-share equivalence
own_checks = status=0; \
	for target in $(1); do \
	  $(MAKE) --no-print-directory $$target || { echo "own check $$target failed"; status=1; }; \
	done; \
	exit $$status

own-checks: gds
	@$(call own_checks,$(OWN_RUN_CHECKS) $(OWN_LAYOUT_CHECKS))

own-checks-layout: gds
	@$(call own_checks,$(OWN_LAYOUT_CHECKS))

own-checks-runs: gds $(if $(filter signoff,$(MAKECMDGOALS)),| signoff-levels)
	@$(call own_checks,$(OWN_RUN_CHECKS))

# Hand-off
# Every file is copied under its own name, and the SDC files that the resolved SDCs source
# go along so that each level's folder reads alone. A copy is renewed whenever it differs
# from its source, also where the source is older, as when the hand-off takes another file.
handoff_files :=
define handoff_copy
$(HANDOFF)/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@cmp -s $(3) $$@ || { echo "cp $(3) $$@"; cp $(3) $$@; }

handoff_files += $(HANDOFF)/$(1)

endef

define handoff_level
$(call handoff_copy,$(1)/$(1).gds,build/$(1)/layout/final.gds,$$<)
$(call handoff_copy,$(1)/$(1).lef,build/$(1)/abstract/$(1).lef,$$<)
$(call handoff_copy,$(1)/$(1).v,build/$(1)/layout/final.odb,build/$(1)/layout/final.v)
$(foreach c,SS TT FF,$(call handoff_copy,$(1)/$(1)_$(c).lib,$(call handoff_model,$(1),$(c)),$$<))
$(foreach c,SS TT FF,$(call handoff_copy,$(1)/$(1)_$(c).spef,$(call handoff_spef,$(1),$(c)),$$<))
$(foreach f,rxv_common $(1)_crossings,$(call handoff_copy,$(1)/$(f).sdc,constraints/$(f).sdc,$$<))
$(foreach m,$(HANDOFF_MODES),$(foreach c,SS TT FF,$(call handoff_sdc,$(1),$(m),$(c))))
$(HANDOFF)/$(1)/$(1)_spares.csv: build/$(1)/layout/final.odb scripts/spare_list.py FORCE
	@mkdir -p $$(@D)
	@$(PYTHON) scripts/spare_list.py --def build/$(1)/layout/final.def --out $$@

handoff_files += $(HANDOFF)/$(1)/$(1)_spares.csv

endef

# Parasitics: the sign-off run's extraction, which the sign-off timing, its budgets and
# make flat-timing read. The layout flow's own (build/LEVEL/parasitics) is another
# extractor's, with some 5 % more capacitance.
handoff_spef = build/signoff/$(1)/parasitics/$(2).spef

# Timing models: written from the same extraction (build/LEVEL/signoff_views), the top's
# over the partitions' models of it. The flow's views in build/LEVEL/abstract, which the
# top's layout reads, come from the flow's SPEF and are not handed over.
handoff_model = build/$(1)/signoff_views/$(1)_$(2).lib

# Constraints
# The committed SDC of each mode takes its port budgets from the sign-off command's procedure file,
# which the hand-off cannot hold. The hand-off has one SDC for each mode and corner instead,
# with every budget resolved to the reference pin that at_mean_arrival chooses on the routed
# layout at that corner, in a session that reads what the sign-off timing reads: the routed
# netlist, the corner's libraries and SPEF, and the partitions' models for the top. The
# choice must be the sign-off run's own (its effective.sdc). The committed SDC of a mode
# is left out, since it does not read alone; rxv_common.sdc and the crossings come along,
# as the resolved SDC sources them from its folder.
HANDOFF_MODES := func shift
BUDGET_DIR := build/handoff_budgets
budget_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach f,L R SL SRAM,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(f)_1x_220121a.lef) \
  $(if $(filter rxv_top,$(1)),views/core_pll/core_pll.lef build/rxv_hub/abstract/rxv_hub.lef build/rxv_slice/abstract/rxv_slice.lef) \
  $(foreach m,fakeram_256x128 fakeram_256x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(m).lef)
budget_libs = views/core_pll/core_pll_$(call lower,$(2)).lib \
  $(if $(filter rxv_top,$(1)),$(call handoff_model,rxv_hub,$(2)) $(call handoff_model,rxv_slice,$(2)))
lower = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))
# In OpenROAD the kit's clock gates pass no rising edge where they are held open, as in the
# shift mode, since the condition of the falling-only arc disables the default arc. The
# sign-off timing reads a copy of the sequential libraries without that condition, and so do
# the budget sessions; with the kit's own, the shift mode's pins differ from the sign-off run's.
budget_seq = $(foreach f,R L SL,$(BUDGET_DIR)/liberty/asap7sc7p5t_SEQ_$(f)VT_$(1)_nldm_220123.lib)
$(BUDGET_DIR)/liberty/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	@$(PYTHON) -c 'import re, sys; text, count = re.subn(r"(combinational_fall;\s*)when : \"\(ENA\) \+ \(!ENA \* SE\)\";", r"\1", open(sys.argv[1]).read()); \
	  sys.exit(f"{sys.argv[1]}: no clock gate arc to mend") if not count else open(sys.argv[2], "w").write(text)' $< $@.new
	@mv $@.new $@

budget_inputs = $(call budget_seq,$(3)) build/$(1)/layout/final.v $(call handoff_spef,$(1),$(3)) constraints/$(1)_$(2).sdc \
  constraints/rxv_common.sdc constraints/$(1)_crossings.sdc $(call budget_libs,$(1),$(3)) \
  $(filter-out $(PLATFORM_DIR)/%,$(call budget_lefs,$(1)))

define handoff_sdc
$(BUDGET_DIR)/$(1)_$(2)_$(3).txt: $(call budget_inputs,$(1),$(2),$(3)) scripts/handoff_budgets.tcl
	@mkdir -p $$(@D)
	@rm -f $$@
	@LEVEL=$(1) CORNER=$(3) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=1 NETLIST=build/$(1)/layout/final.v \
	  SPEF=$(call handoff_spef,$(1),$(3)) SDC=constraints/$(1)_$(2).sdc RECORD=$$@ SEQ_DIR=$(BUDGET_DIR)/liberty \
	  LIBERTY="$(call budget_libs,$(1),$(3))" LEF="$(call budget_lefs,$(1))" \
	  $(BUDGET_RUN) scripts/handoff_budgets.tcl > $(BUDGET_DIR)/$(1)_$(2)_$(3).log 2>&1 \
	  || { tail -n 5 $(BUDGET_DIR)/$(1)_$(2)_$(3).log; echo "handoff: the budget session of $(1) $(2) $(3) failed"; exit 1; }

$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc: $(BUDGET_DIR)/$(1)_$(2)_$(3).txt scripts/handoff_sdc.py FORCE
	@commit=$$$$(git rev-parse HEAD) || exit 1; \
	if [ -n "$$$$(git status --porcelain)" ]; then commit="$$$$commit-dirty"; fi; \
	$(PYTHON) scripts/handoff_sdc.py --level $(1) --mode $(2) --corner $(3) --commit $$$$commit \
	  --sdc constraints/$(1)_$(2).sdc --record $$< --effective build/signoff/$(1)/timing/$(2)/$(3)/effective.sdc \
	  --layout "build/$(1)/layout/final.odb sha256 $$$$(sha256sum build/$(1)/layout/final.odb | cut -d ' ' -f 1)" \
	  --layout "$(1).v (build/$(1)/layout/final.v) sha256 $$$$(sha256sum build/$(1)/layout/final.v | cut -d ' ' -f 1)" \
	  --layout "$(1)_$(3).spef ($(call handoff_spef,$(1),$(3))) sha256 $$$$(sha256sum $(call handoff_spef,$(1),$(3)) | cut -d ' ' -f 1)" \
	  --out $$@

handoff_files += $(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc

endef

$(foreach level,rxv_hub rxv_slice rxv_top,$(eval $(call handoff_level,$(level))))

$(foreach f,core_pll.lef core_pll_ss.lib core_pll_tt.lib core_pll_ff.lib core_pll.v,\
  $(eval $(call handoff_copy,core_pll/$(f),views/core_pll/$(f),$$<)))

# The manifest names the commit of the checkout, marked dirty when the checkout differs
# from it, and is written anew on every run. Files that the hand-off no longer holds are
# removed from the folder.
handoff: $(HANDOFF)/manifest.txt

$(HANDOFF)/manifest.txt: $(handoff_files) FORCE
	@commit=$$(git rev-parse HEAD) || exit 1; \
	changed=$$(git status --porcelain | wc -l); \
	if [ "$$changed" -gt 0 ]; then commit="$$commit-dirty"; fi; \
	{ echo "# Tinos-RXV hand-off, written by make handoff"; \
	  echo "# file, commit of the checkout, sha256"; \
	  if [ "$$changed" -gt 0 ]; then echo "# dirty: $$changed paths differ from the commit (git status --porcelain)"; fi; \
	  for file in $(patsubst $(HANDOFF)/%,%,$(handoff_files)); do \
	    sum=$$(sha256sum $(HANDOFF)/$$file | cut -d " " -f 1) || exit 1; \
	    echo "$$file $$commit $$sum"; \
	  done; } > $@.new
	@mv $@.new $@
	@cd $(HANDOFF) && find . -type f ! -name manifest.txt ! -name .present | sed 's|^\./||' | sort > .present; \
	sed -n 's/^\([^#][^ ]*\) .*/\1/p' manifest.txt | sort | comm -23 .present - | while read -r stale; do \
	  echo "handoff: removed $$stale, which the hand-off no longer holds"; rm -f "$$stale"; \
	done; \
	rm -f .present
	@echo "handoff: $$(grep -c -v '^#' $@) files in $(HANDOFF), listed in $@"

# Models of the two extractions compared on the arcs that the level above times: clock
# tree paths, clock to output and input setup and hold, at SS and FF
MODEL_DIFF := build/model_diff/model_diff.txt
model_pairs = $(foreach p,$(PNR_LEVELS),$(foreach c,SS FF,$(p):$(c)))
model_pair = $(subst :, ,$(1))

.PHONY: model-diff
model-diff: $(foreach pair,$(model_pairs),build/$(word 1,$(call model_pair,$(pair)))/abstract/$(subst :,_,$(pair)).lib \
  $(call handoff_model,$(word 1,$(call model_pair,$(pair))),$(word 2,$(call model_pair,$(pair))))) scripts/model_diff.py
	@mkdir -p $(dir $(MODEL_DIFF))
	@status=0; { $(foreach pair,$(model_pairs),$(PYTHON) scripts/model_diff.py --name "$(call model_pair,$(pair))" \
	  --before build/$(word 1,$(call model_pair,$(pair)))/abstract/$(subst :,_,$(pair)).lib \
	  --after $(call handoff_model,$(word 1,$(call model_pair,$(pair))),$(word 2,$(call model_pair,$(pair)))) || status=1; echo;) \
	  } > $(MODEL_DIFF); cat $(MODEL_DIFF); exit $$status

# Hand-off check
# The flat timing of the top from build/handoff alone, in one fresh session for each mode
# and corner of make flat-timing: the partitions' and the top's netlists and SPEF, the kit's
# and the memories' libraries, the PLL's view, the top's hand-off SDC of the mode and corner,
# and each partition's crossings inside it, as scripts/flat_timing.tcl applies them. The
# session ends at any SDC line not applied, and an SDC may source files of its own folder
# only. The figures must be those of make flat-timing on the same files within 0.5 ps.
# Nothing is built here: a file that the hand-off lacks fails the check.
HANDOFF_CHECK := build/handoff_check
HANDOFF_TOLERANCE := 0.5
# Where the inputs come from: handoff, or layout for the bad case below
handoff_netlist = $(HANDOFF)/$(1)/$(1).v
handoff_parasitics = $(HANDOFF)/$(1)/$(1)_$(2).spef
handoff_pll = $(HANDOFF)/core_pll/core_pll_$(call lower,$(1)).lib
handoff_crossings = $(HANDOFF)/$(1)/$(1)_crossings.sdc

# Mode, corner, SDC, output folder, where the inputs come from
handoff_check_inputs = $(3) $(call $(5)_pll,$(2)) $(foreach l,rxv_slice rxv_hub,$(call $(5)_crossings,$(l))) \
  $(foreach l,$(FLAT_LEVELS),$(call $(5)_netlist,$(l)) $(call $(5)_parasitics,$(l),$(2)))
handoff_session = for input in $(call handoff_check_inputs,$(1),$(2),$(3),$(4),$(5)); do \
    test -f $$input || echo $$input >> $(4)/missing; done; \
  if test -f $(4)/missing; then echo 2 > $(4)/status; else \
  MODE=$(1) CORNER=$(2) SDC=$(3) OUT_DIR=$(4) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(FLAT_THREADS) \
  INPUTS=handoff CLOCKS=propagated SDC_ALONE=1 \
  PARASITICS=$(subst $(space),$(comma),$(foreach l,$(FLAT_LEVELS),$(l):handoff)) \
  PLL_LIB=$(call $(5)_pll,$(2)) $(foreach l,rxv_slice rxv_hub,CROSSINGS_$(l)=$(call $(5)_crossings,$(l))) \
  $(foreach l,$(FLAT_LEVELS),NETLIST_$(l)=$(call $(5)_netlist,$(l)) SPEF_$(l)=$(call $(5)_parasitics,$(l),$(2))) \
  $(call HANDOFF_RUN,$(1),$(4)/run.json) -log $(4)/session.log scripts/flat_timing.tcl > $(4)/session.out 2>&1; \
  echo $$? > $(4)/status; fi

define handoff_check_run
$(HANDOFF_CHECK)/$(1)_$(2)/status: scripts/flat_timing.tcl FORCE
	@rm -rf $$(@D) && mkdir -p $$(@D)
	@echo "handoff check: $(1) $(2)"
	@$$(call handoff_session,$(1),$(2),$(HANDOFF)/rxv_top/rxv_top_$(1)_$(2).sdc,$$(@D),handoff)
endef
$(foreach m,$(FLAT_MODES),$(foreach c,$(FLAT_CORNERS),$(eval $(call handoff_check_run,$(m),$(c)))))

# One session at a time, to keep to FLAT_THREADS
$(HANDOFF_CHECK)/func_FF/status: | $(HANDOFF_CHECK)/func_SS/status
$(HANDOFF_CHECK)/shift_SS/status: | $(HANDOFF_CHECK)/func_FF/status
$(HANDOFF_CHECK)/shift_FF/status: | $(HANDOFF_CHECK)/shift_SS/status

# Each level's SDC of each mode and corner, read alone in a session of its own
HANDOFF_READS :=
define handoff_read_run
$(HANDOFF_CHECK)/read/$(1)_$(2)_$(3)/status: scripts/handoff_read.tcl FORCE
	@rm -rf $$(@D) && mkdir -p $$(@D)
	@LEVEL=$(1) MODE=$(2) CORNER=$(3) HANDOFF=$(HANDOFF) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=1 OUT_DIR=$$(@D) \
	  $(call HANDOFF_READ_RUN,$(1),$(2),$$(@D)/run.json) -log $$(@D)/session.log scripts/handoff_read.tcl \
	  > $$(@D)/session.out 2>&1; echo $$$$? > $$@

HANDOFF_READS += $(1)_$(2)_$(3)
endef
$(foreach l,rxv_hub rxv_slice rxv_top,$(foreach m,$(HANDOFF_MODES),$(foreach c,SS TT FF,\
  $(eval $(call handoff_read_run,$(l),$(m),$(c))))))

.PHONY: handoff-check check-handoff-cases
handoff-check: $(foreach r,$(HANDOFF_READS),$(HANDOFF_CHECK)/read/$(r)/status) $(foreach r,$(FLAT_RUNS),$(HANDOFF_CHECK)/$(r)/status)
	@$(PYTHON) tools/handoff_check.py --handoff $(HANDOFF) --libraries $(PLATFORM_DIR)/lib/NLDM \
	  --tolerance $(HANDOFF_TOLERANCE) $(foreach r,$(HANDOFF_READS),--read $(r) $(HANDOFF_CHECK)/read/$(r)) \
	  $(foreach r,$(FLAT_RUNS),--run $(r) $(HANDOFF_CHECK)/$(r) $(FLAT_DIR)/routed/$(r)) \
	  > $(HANDOFF_CHECK)/handoff_check.txt; status=$$?; cat $(HANDOFF_CHECK)/handoff_check.txt; exit $$status

# Bad input: a top SDC that sources a file which its folder lacks must end the session and
# fail the check. The session fails at the SDC, so it runs on the routed netlists, the layout
# flow's SPEF and the committed views, which a build without sign-off runs has too.
HANDOFF_CASES := $(HANDOFF_CHECK)/cases
layout_netlist = build/$(1)/layout/final.v
layout_parasitics = build/$(1)/layout/final.spef
layout_pll = views/core_pll/core_pll_$(call lower,$(1)).lib
layout_crossings = constraints/$(1)_crossings.sdc
check-handoff-cases:
	@rm -rf $(HANDOFF_CASES) && mkdir -p $(HANDOFF_CASES)/missing_source
	@$(call handoff_session,func,SS,tests/cases/handoff_missing_source.sdc,$(HANDOFF_CASES)/missing_source,layout)
	@if $(PYTHON) tools/handoff_check.py --handoff $(HANDOFF) --libraries $(PLATFORM_DIR)/lib/NLDM --no-manifest \
	  --run func_SS $(HANDOFF_CASES)/missing_source - > $(HANDOFF_CASES)/missing_source.txt; then \
	  echo "handoff_missing_source: passed a bad input"; exit 1; fi
	@grep -q "^FAIL  func_SS: the session ended at .*tests/cases/sdc.tcl" $(HANDOFF_CASES)/missing_source.txt \
	  || { cat $(HANDOFF_CASES)/missing_source.txt; echo "handoff_missing_source: failed, but not on the missing file"; exit 1; }
	@echo "handoff case: an SDC that sources a missing file failed the check"

# Placements, pins and grid of the routed top, for the integration notes
LAYOUT_FIGURES := build/layout_figures/rxv_top.txt
CELL_LEFS := $(foreach f,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(f)_1x_220121a.lef)

.PHONY: layout-figures
layout-figures: $(LAYOUT_FIGURES)
	@cat $<

$(LAYOUT_FIGURES): build/rxv_top/layout/final.def scripts/layout_figures.py scripts/check_floorplan.py \
  views/core_pll/core_pll.lef $(PARTITION_VIEWS)
	@mkdir -p $(@D)
	@$(PYTHON) scripts/layout_figures.py --def $< $(foreach f,$(CELL_LEFS),--lef $(f)) \
	  $(foreach p,rxv_hub rxv_slice,--lef build/$(p)/abstract/$(p).lef) \
	  --pll-lef views/core_pll/core_pll.lef > $@.new && mv $@.new $@

# Spare cells of every routed level: count and area by kind, share of the standard-cell
# area, groups and spread, with a picture of the groups over the routed cells. The layouts
# are read from SPARE_LAYOUTS, so another build folder can be read without writing to it.
# The rule builds nothing, so a level that has not been routed fails the check.
SPARE_LAYOUTS ?= build
SPARE_DIR ?= build/spare_cells
SPARE_MIX ?= flow/spare_mix.tcl
spare_lefs = $(CHECK_LEFS) $(if $(filter rxv_top,$(1)),views/core_pll/core_pll.lef \
  $(foreach p,$(PNR_PARTITIONS),$(SPARE_LAYOUTS)/$(p)/abstract/$(p).lef))
spare_layout = $(SPARE_LAYOUTS)/$(1)/layout/final

.PHONY: spare-cells check-spare-cases
spare-cells: scripts/spare_cells.py scripts/spare_cells.tcl $(SPARE_MIX)
	@mkdir -p $(SPARE_DIR)
	@status=0; \
	$(foreach level,$(PNR_LEVELS),rm -f $(SPARE_DIR)/$(level).*; \
	  $(PYTHON) scripts/spare_cells.py --level $(level) --def $(call spare_layout,$(level)).def \
	    --odb $(call spare_layout,$(level)).odb --mix $(SPARE_MIX) $(addprefix --lef ,$(call spare_lefs,$(level))) \
	    --boxes $(SPARE_DIR)/$(level).boxes > $(SPARE_DIR)/$(level).txt 2>&1 || status=1; \
	  if [ -f $(SPARE_DIR)/$(level).boxes ]; then \
	    LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(call spare_lefs,$(level))" \
	    DEF=$(call spare_layout,$(level)).def BOXES=$(SPARE_DIR)/$(level).boxes IMAGE=$(SPARE_DIR)/$(level).png \
	    QT_QPA_PLATFORM=offscreen $(IMAGE_RUN) scripts/spare_cells.tcl \
	      > $(SPARE_DIR)/$(level).image.out 2>&1 && test -s $(SPARE_DIR)/$(level).png \
	      || { echo "FAIL  picture of $(level): see $(SPARE_DIR)/$(level).image.out" >> $(SPARE_DIR)/$(level).txt; status=1; }; \
	  fi;) \
	{ echo "# Spare cells of the routed levels in $(SPARE_LAYOUTS), written by make spare-cells"; \
	  for level in $(PNR_LEVELS); do \
	    grep "^summary" $(SPARE_DIR)/$$level.txt || echo "summary  $$level  not measured"; \
	    grep "^FAIL" $(SPARE_DIR)/$$level.txt | sed "s/^/$$level: /"; \
	    grep -q "^[0-9][0-9]* failed$$" $(SPARE_DIR)/$$level.txt \
	      || echo "$$level: FAIL  the check ended early, see $(SPARE_DIR)/$$level.txt"; \
	  done; } > $(SPARE_DIR)/summary.txt; \
	cat $(SPARE_DIR)/summary.txt; \
	exit $$status

# Kept inputs: the small block passes, and each bad copy fails on its own fault (DEF:mix:fault)
SPARE_CASE_DIR := build/spare_cases
SPARE_CASE_CHECK = $(PYTHON) scripts/spare_cells.py --level small \
  $(foreach f,R L,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(f)_1x_220121a.lef) --lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
SPARE_CASES := no_spare:flow:'spare cells present (0 named spare_*)' \
  group_short:flow:'spare_g000 lacks xor2' \
  absent:flow:'DEF tests/cases/spare_absent.def present' \
  unparsed:flow:"unparsed line: tests/cases/spare_unparsed.def:14: '- u_gate\[5\] ICGx8DC_ASAP7_75t_R'" \
  good:unparsed:"unparsed line: tests/cases/spare_mix_unparsed.tcl:20: 'lappend spare_mix xnor2" \
  name_off:flow:'every spare named spare_g<NNN>_<kind> (spare_g7_inv1)' \
  kind_off:flow:"every spare's kind in the mix (spare_g000_xnor2 of kind xnor2)" \
  master_off:flow:"spare_g000_buf4 is BUFx4f_ASAP7_75t_R, not BUFx4_ASAP7_75t_R" \
  far:flow:'largest distance to a complete group 34.704 um, u_far (BUFx2_ASAP7_75t_R) at 56.135 3.105' \
  share_high:flow:'spare share 10.28%'

check-spare-cases:
	@rm -rf $(SPARE_CASE_DIR) && mkdir -p $(SPARE_CASE_DIR)
	@$(SPARE_CASE_CHECK) --def tests/cases/spare_good.def --mix flow/spare_mix.tcl > $(SPARE_CASE_DIR)/good.txt \
	  || { cat $(SPARE_CASE_DIR)/good.txt; echo "spare_good: failed a good input"; exit 1; }
	@for entry in $(SPARE_CASES); do \
	  case=$${entry%%:*}; rest=$${entry#*:}; mix=$${rest%%:*}; fault=$${rest#*:}; out=$(SPARE_CASE_DIR)/$$case-$$mix.txt; \
	  if [ $$mix = flow ]; then path=flow/spare_mix.tcl; else path=tests/cases/spare_mix_$$mix.tcl; fi; \
	  if $(SPARE_CASE_CHECK) --def tests/cases/spare_$$case.def --mix $$path > $$out; then \
	    echo "spare_$$case with $$path: passed a bad input"; exit 1; fi; \
	  grep "^FAIL" $$out | grep -qF "$$fault" || { cat $$out; echo "spare_$$case with $$path: no failure on $$fault"; exit 1; }; \
	done
	@if $(SPARE_CASE_CHECK) --def tests/cases/spare_good.def --odb tests/cases/spare_absent.odb --mix flow/spare_mix.tcl \
	  > $(SPARE_CASE_DIR)/absent_odb.txt; then echo "spare_good without its database: passed a bad input"; exit 1; fi
	@grep -qxF "FAIL  database tests/cases/spare_absent.odb present" $(SPARE_CASE_DIR)/absent_odb.txt \
	  || { echo "spare_good without its database: no failure on the database"; exit 1; }
	@echo "spare cases: 1 good input passed, 11 bad inputs failed"
