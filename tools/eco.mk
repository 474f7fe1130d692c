# Metal-only ECO of a routed level with laypnr: make metal-eco-LEVEL ECO=NAME reads eco/LEVEL/NAME.patch

ECO ?= rehearsal
$(foreach l,$(PNR_LEVELS),$(eval ECO_PARASITICS_$(l) ?= build/signoff/$(l)/parasitics))

eco_dir = build/$(1)/metal_eco/$(ECO)
eco_patch = eco/$(1)/$(ECO).patch
eco_inputs = flow/setup.tcl flow/$(1).tcl flow/metal_eco.tcl $(call eco_patch,$(1)) \
  build/$(1)/layout/final.odb build/$(1)/layout/final.def \
  $(ECO_PARASITICS_$(1))/SS.spef $(ECO_PARASITICS_$(1))/FF.spef $(view_inputs_$(1))

# The start database and the partitions' layouts are read, never made here: an ECO must not
# route a level again.
define metal_eco
$(call eco_dir,$(1))/final.hash: FORCE
	@for file in $(call eco_inputs,$(1)); do test -f $$$$file || { echo "$(1) metal ECO: no $$$$file"; exit 1; }; done
	$$(call pnr_hash,$(call eco_inputs,$(1)),$(ECO))

$(call eco_dir,$(1))/final.odb: $(call eco_dir,$(1))/final.hash
	@mkdir -p $(call eco_dir,$(1))/logs
	@rm -f $(addprefix $(call eco_dir,$(1))/final.,odb def v spef gds) $(call eco_dir,$(1))/reports/*
	@echo "$(1): metal ECO $(ECO)"
	@start=$$$$(date +%s); \
	$(call pnr_env,$(1)) ECO_DIR=$(call eco_dir,$(1)) PATCH=$(call eco_patch,$(1)) \
	  SPEF_SS=$(ECO_PARASITICS_$(1))/SS.spef SPEF_FF=$(ECO_PARASITICS_$(1))/FF.spef \
	  $(PNR_RUN) -log $(call eco_dir,$(1))/logs/metal_eco.log flow/metal_eco.tcl \
	  > $(call eco_dir,$(1))/logs/metal_eco.out 2>&1 \
	  || { grep "^metal_eco: refused" $(call eco_dir,$(1))/logs/metal_eco.out || tail -n 20 $(call eco_dir,$(1))/logs/metal_eco.out; exit 1; }; \
	echo "metal_eco $$$$(( $$$$(date +%s) - start ))" >> $(call eco_dir,$(1))/logs/times
	@grep -q "^route_violations 0$$$$" $(call eco_dir,$(1))/reports/summary.txt \
	  || { grep "^route_violations" $(call eco_dir,$(1))/reports/summary.txt; echo "$(1): router violations after the ECO"; exit 1; }
	@test -f $$@

$(call eco_dir,$(1))/final.gds: $(call eco_dir,$(1))/final.odb flow/stream.py
	@echo "$(1): metal ECO $(ECO) gds"
	@for file in $(stream_gds_$(1)); do test -f $$$$file || { echo "$(1) metal ECO: no $$$$file"; exit 1; }; done
	@$(PYTHON_EXE) flow/stream.py --def $(call eco_dir,$(1))/final.def --top $(1) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(addprefix --lef ,$(STREAM_CELL_LEFS) $(stream_lefs_$(1))) \
	  $(addprefix --gds ,$(STREAM_CELL_GDS) $(stream_gds_$(1))) \
	  --black-box 'fake.*|core_pll' --out $$@.new > $(call eco_dir,$(1))/logs/stream.log 2>&1 \
	  || { tail -n 20 $(call eco_dir,$(1))/logs/stream.log; exit 1; }
	@mv $$@.new $$@

$(call eco_dir,$(1))/reports/rerouted.txt: $(call eco_dir,$(1))/final.odb scripts/eco_nets.py
	@$(PYTHON) scripts/eco_nets.py --start build/$(1)/layout/final.def --eco $(call eco_dir,$(1))/final.def \
	  --patch $(call eco_patch,$(1)) > $$@.new && mv $$@.new $$@

.PHONY: metal-eco-$(1)
metal-eco-$(1): $(call eco_dir,$(1))/final.gds $(call eco_dir,$(1))/reports/rerouted.txt
	@cat $(call eco_dir,$(1))/reports/summary.txt $(call eco_dir,$(1))/reports/rerouted.txt
endef
$(foreach level,$(PNR_LEVELS),$(eval $(call metal_eco,$(level))))

# Nets that can take a spare inverter pair, on the sign-off SPEF of the routed level
define eco_candidates
.PHONY: eco-candidates-$(1)
eco-candidates-$(1):
	@mkdir -p build/$(1)/metal_eco/logs
	@$(call pnr_env,$(1)) SPEF_SS=$(ECO_PARASITICS_$(1))/SS.spef SPEF_FF=$(ECO_PARASITICS_$(1))/FF.spef \
	  CANDIDATES=build/$(1)/metal_eco/candidates.txt $(PNR_RUN) -log build/$(1)/metal_eco/logs/candidates.log \
	  scripts/eco_candidates.tcl > build/$(1)/metal_eco/logs/candidates.out 2>&1 \
	  || { tail -n 20 build/$(1)/metal_eco/logs/candidates.out; exit 1; }
	@grep "^eco_candidates:" build/$(1)/metal_eco/logs/candidates.out
	@head -n 21 build/$(1)/metal_eco/candidates.txt
endef
$(foreach level,$(PNR_LEVELS),$(eval $(call eco_candidates,$(level))))

# Patch refusals on a small DEF, in the stage's check-only mode: case:message
ECO_CASES := missing_cell:'line 3: no cell u_missing in the database' \
  add_cell:"line 2: 'add' would add, move or change a cell" \
  move_cell:"line 2: 'move' would add, move or change a cell" \
  short_line:"line 3: cannot parse 'connect spare_g001_inv1 A'" \
  unknown_line:"line 2: cannot parse 'route n_mid'" \
  unknown_pin:'line 2: cell spare_g001_inv1 (INVx1_ASAP7_75t_R) has no pin Z' \
  supply_net:'line 2: net VDD is a supply net' \
  connected_pin:'line 1: spare_g001_inv1/A is on net spare_g001_low, disconnect it first' \
  two_drivers:'as a whole: net n_mid would have 2 drivers' \
  open_input:'line 1: input u_sink/A is left open'
ECO_CASE_DIR := build/eco_cases
ECO_CHECK = LEVEL=rxv_slice LAYOUT_DIR=$(ECO_CASE_DIR) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=1 ECO_CHECK_ONLY=1 \
  ECO_DEF=tests/cases/eco_small.def $(PNR) -no_splash -threads 1 -exit flow/metal_eco.tcl

.PHONY: check-eco-cases
check-eco-cases:
	@rm -rf $(ECO_CASE_DIR) && mkdir -p $(ECO_CASE_DIR)
	@PATCH=tests/cases/eco_good.patch ECO_DIR=$(ECO_CASE_DIR)/good $(ECO_CHECK) > $(ECO_CASE_DIR)/good.txt 2>&1 \
	  || { tail -n 3 $(ECO_CASE_DIR)/good.txt; echo "eco_good: refused a good patch"; exit 1; }
	@grep -q "^metal_eco: patch accepted, 8 lines on 4 nets" $(ECO_CASE_DIR)/good.txt \
	  || { echo "eco_good: not accepted as 8 lines on 4 nets"; exit 1; }
	@for entry in $(ECO_CASES); do \
	  case=$${entry%%:*}; message=$${entry#*:}; \
	  if PATCH=tests/cases/eco_$$case.patch ECO_DIR=$(ECO_CASE_DIR)/$$case $(ECO_CHECK) > $(ECO_CASE_DIR)/$$case.txt 2>&1; then \
	    echo "eco_$$case: accepted a bad patch"; exit 1; fi; \
	  grep -qF "metal_eco: refused, tests/cases/eco_$$case.patch $$message" $(ECO_CASE_DIR)/$$case.txt \
	    || { tail -n 3 $(ECO_CASE_DIR)/$$case.txt; echo "eco_$$case: not refused on: $$message"; exit 1; }; \
	  test ! -e $(ECO_CASE_DIR)/$$case || { echo "eco_$$case: refused, but wrote $(ECO_CASE_DIR)/$$case"; exit 1; }; \
	done
	@echo "eco cases: 1 good patch accepted, 10 bad patches refused"
