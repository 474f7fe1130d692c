# Equivalence of each level's routed netlist with its RTL, by eqcheck

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
EQCHECK_THREADS ?= 3
EQCHECK_BUDGET ?= 1800
EQCHECK_BUILD ?= build/eqcheck
EQCHECK_LEVELS := rxv_slice rxv_hub rxv_top

# Libraries as in synthesis: slow corner, no SLVT flops
eqcheck_lib_dir := $(FLOW_HOME)/platforms/asap7/lib/NLDM
eqcheck_cells := \
  $(foreach vt,RVT LVT SLVT,$(eqcheck_lib_dir)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(foreach group,SIMPLE AO OA,$(eqcheck_lib_dir)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz)) \
  $(foreach vt,RVT LVT,$(eqcheck_lib_dir)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

eqcheck_macros_rxv_slice := $(eqcheck_lib_dir)/fakeram_256x128.lib $(eqcheck_lib_dir)/fakeram_256x64.lib
eqcheck_macros_rxv_hub := $(eqcheck_lib_dir)/fakeregfile_64x64.lib
eqcheck_macros_rxv_top := views/core_pll/core_pll_ss.lib

# The hardened blocks and the PLL are compared at their pins
eqcheck_boxes_rxv_slice :=
eqcheck_boxes_rxv_hub :=
eqcheck_boxes_rxv_top := rxv_hub rxv_slice core_pll

# Clocks
# The top's core clock leaves the PLL box, which eqcheck cannot name as a clock (it takes top
# inputs only). The box output is a free input of both designs, so the core registers are still
# compared.
eqcheck_clocks_rxv_slice := clk ring_clk
eqcheck_clocks_rxv_hub := clk ring_clk
eqcheck_clocks_rxv_top := ref_clk ring_clk

# The slice's FIFO can read past its five entries, where the RTL gives x. The synthesized logic
# may return anything there, so x in the RTL is taken as a don't-care for that level.
eqcheck_x_rxv_slice := dont_care
eqcheck_x_rxv_hub := free
eqcheck_x_rxv_top := free

# One level's proof: level, routed netlist, work folder
eqcheck_run = $(PYTHON) tools/eqcheck_level.py --level $(1) --design designs/$(1).json \
  --synth $(EQCHECK_BUILD)/synth/$(1)/synth/$(1).v --netlist $(2) --work $(3) \
  $(addprefix --lib ,$(eqcheck_cells) $(eqcheck_macros_$(1))) $(addprefix --blackbox ,$(eqcheck_boxes_$(1))) \
  $(addprefix --clock ,$(eqcheck_clocks_$(1))) --golden-x $(eqcheck_x_$(1)) \
  --threads $(EQCHECK_THREADS) --budget $(EQCHECK_BUDGET)

.PHONY: equivalence equivalence-cases $(addprefix equivalence-,$(EQCHECK_LEVELS)) \
  $(addprefix equivalence-synth-,$(EQCHECK_LEVELS))

# Routed netlists come from the final layout stage
build/%/layout/final.v: build/%/layout/final.odb ;

# Synthesis runs again with its inner stages, into a folder of its own so that the layout's
# inputs stay untouched. The netlist is the same as the layout's, byte for byte.
define eqcheck_level
equivalence-synth-$(1):
	@mkdir -p $(EQCHECK_BUILD)
	@$(MAKE) --no-print-directory -f tools/synth.mk BUILD=$(EQCHECK_BUILD)/synth SYNTH_STAGES=1 \
	  SYNTH_THREADS=$(EQCHECK_THREADS) synth-$(1) > $(EQCHECK_BUILD)/synth-$(1).log 2>&1 \
	  || { cat $(EQCHECK_BUILD)/synth-$(1).log; exit 1; }

equivalence-$(1): build/$(1)/layout/final.v equivalence-synth-$(1)
	@mkdir -p $(EQCHECK_BUILD)
	@start=$$$$(date +%s); \
	$(call eqcheck_run,$(1),build/$(1)/layout/final.v,$(EQCHECK_BUILD)/$(1)) > $(EQCHECK_BUILD)/$(1).log 2>&1; \
	status=$$$$?; \
	echo "seconds $$$$(( $$$$(date +%s) - start ))" >> $(EQCHECK_BUILD)/$(1).log; \
	cat $(EQCHECK_BUILD)/$(1).log; \
	exit $$$$status
endef
$(foreach level,$(EQCHECK_LEVELS),$(eval $(call eqcheck_level,$(level))))

# Every level in turn, so that the thread count holds under make -j. A failed level does not stop
# the others. The inner make reads the same file as this one.
eqcheck_makefile := $(firstword $(MAKEFILE_LIST))
equivalence:
	@status=0; \
	for level in $(EQCHECK_LEVELS); do \
	  $(MAKE) --no-print-directory -f $(eqcheck_makefile) equivalence-$$level || status=1; \
	done; \
	exit $$status

# Bad input: the routed hub with the NOR2 that drives hdr_ready (_05343_) made a NAND2. The
# check must find the difference and name that cell.
eqcheck_case := tests/cases/equivalence_hub_gate_changed.v
equivalence-cases: equivalence-synth-rxv_hub
	@mkdir -p $(EQCHECK_BUILD)
	@if $(call eqcheck_run,rxv_hub,$(eqcheck_case),$(EQCHECK_BUILD)/case_hub_gate_changed) \
	    > $(EQCHECK_BUILD)/case_hub_gate_changed.log 2>&1; then \
	  cat $(EQCHECK_BUILD)/case_hub_gate_changed.log; \
	  echo "$(eqcheck_case): passed, where the changed gate must fail it"; exit 1; \
	fi; \
	cat $(EQCHECK_BUILD)/case_hub_gate_changed.log; \
	grep -q '^rtl_synth exit 0 ' $(EQCHECK_BUILD)/case_hub_gate_changed.log \
	  || { echo "$(eqcheck_case): the RTL step did not pass, so the case proves nothing"; exit 1; }; \
	grep -q '^synth_final exit 1 .*suspect cell _05343_ ' $(EQCHECK_BUILD)/case_hub_gate_changed.log \
	  || { echo "$(eqcheck_case): no difference at _05343_"; exit 1; }; \
	echo "$(eqcheck_case): failed as expected"
