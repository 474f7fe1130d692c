# Whole sign-off of every level, the project's own checks, and the hand-off views

SIGNOFF_RUN_CORES ?= 8
HANDOFF := build/handoff

.PHONY: signoff signoff-levels own-checks handoff

# Partitions first, since the top's levels check reads their runs. Every level runs even
# when one fails, and the target fails at the end.
signoff: signoff-levels own-checks

signoff-levels: gds $(PARTITION_VIEWS)
	@status=0; \
	for level in rxv_hub rxv_slice rxv_top; do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_RUN_CORES) --out build/signoff/$$level \
	    > build/signoff/$$level.log 2>&1; \
	  tail -n 1 build/signoff/$$level.log; \
	  grep -q "^SIGNOFF PASS" build/signoff/$$level.log || status=1; \
	done; \
	exit $$status

own-checks: gds
	@status=0; \
	for target in scan-sim reset-sim flat-timing partition-budgets slvt-share idle-power eqcheck; do \
	  $(MAKE) --no-print-directory $$target || { echo "own check $$target failed"; status=1; }; \
	done; \
	exit $$status

# Hand-off views of each level
define handoff_level
$(HANDOFF)/$(1)/$(1).gds: build/$(1)/layout/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: build/$(1)/layout/final.odb
	@mkdir -p $$(@D)
	cp build/$(1)/layout/final.v $$@

$(HANDOFF)/$(1)/$(1).spef: build/$(1)/layout/final.odb
	@mkdir -p $$(@D)
	cp build/$(1)/layout/final.spef $$@

$(HANDOFF)/$(1)/$(1)_func.sdc: constraints/$(1)_func.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_shift.sdc: constraints/$(1)_shift.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

handoff: $(addprefix $(HANDOFF)/$(1)/$(1),.gds .v .spef _func.sdc _shift.sdc)
endef
$(foreach level,rxv_hub rxv_slice rxv_top,$(eval $(call handoff_level,$(level))))

# Partitions hand off their abstract and timing views too
define handoff_views
$(HANDOFF)/$(1)/$(1).lef: build/$(1)/abstract/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_%.lib: build/$(1)/abstract/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

handoff: $(HANDOFF)/$(1)/$(1).lef $(foreach c,SS TT FF,$(HANDOFF)/$(1)/$(1)_$(c).lib)
endef
$(foreach level,rxv_hub rxv_slice,$(eval $(call handoff_views,$(level))))
