# Whole sign-off of every level, the project's own checks, and the hand-off views

SIGNOFF_RUN_CORES ?= 8
HANDOFF := build/handoff

.PHONY: signoff signoff-levels own-checks handoff

# Partitions first, since the top's levels check reads their runs. Every level runs even
# when one fails, and the target fails at the end.
signoff: signoff-levels own-checks

# Levels named in SIGNOFF_RECORD renew their recorded figures in runs/signoff.csv, after a
# change that moves them; the file is then committed.
SIGNOFF_RECORD ?=

signoff-levels: gds $(PARTITION_VIEWS)
	@mkdir -p build/signoff
	@status=0; \
	for level in rxv_hub rxv_slice rxv_top; do \
	  case " $(SIGNOFF_RECORD) " in *" $$level "*) record=--record ;; *) record= ;; esac; \
	  $(SIGNOFF) run signoff/$$level.toml $$record -j $(SIGNOFF_RUN_CORES) --out build/signoff/$$level \
	    > build/signoff/$$level.log 2>&1; \
	  tail -n 1 build/signoff/$$level.log; \
	  grep -q "^SIGNOFF PASS" build/signoff/$$level.log || status=1; \
	done; \
	exit $$status

own-checks: gds
	@status=0; \
	for target in scan-sim reset-sim flat-timing partition-budgets slvt-share idle-power equivalence; do \
	  $(MAKE) --no-print-directory $$target || { echo "own check $$target failed"; status=1; }; \
	done; \
	exit $$status

# Hand-off
# Every file is copied under its own name, and the SDC files that a mode sources go along
# so that each level's folder reads alone.
handoff_files :=
define handoff_copy
$(HANDOFF)/$(1): $(2)
	@mkdir -p $$(@D)
	cp $(3) $$@

handoff_files += $(HANDOFF)/$(1)

endef

define handoff_level
$(call handoff_copy,$(1)/$(1).gds,build/$(1)/layout/final.gds,$$<)
$(call handoff_copy,$(1)/$(1).lef,build/$(1)/abstract/$(1).lef,$$<)
$(call handoff_copy,$(1)/$(1).v,build/$(1)/layout/final.odb,build/$(1)/layout/final.v)
$(foreach c,SS TT FF,$(call handoff_copy,$(1)/$(1)_$(c).lib,build/$(1)/abstract/$(1)_$(c).lib,$$<))
$(foreach c,SS TT FF,$(call handoff_copy,$(1)/$(1)_$(c).spef,build/$(1)/parasitics/$(c).spef,$$<))
$(foreach f,$(1)_func $(1)_shift rxv_common $(1)_crossings,$(call handoff_copy,$(1)/$(f).sdc,constraints/$(f).sdc,$$<))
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
