# Synthesis rules, included by the project's Makefile or run alone with make -f tools/synth.mk

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
SYNTH_THREADS ?= 4
SYNTH_EFFORT ?= medium

# Combinational Vt flavours beside RVT and LVT
SYNTH_LOGIC_VT ?= SLVT

# Inner stages beside the netlist (build/<level>/synth/stages), for the equivalence check
SYNTH_STAGES ?=

# Extra sources, such as port-only models of a level that is not written yet
SYNTH_EXTRA_RTL ?=

SYNTH_LEVELS := rxv_hub rxv_slice rxv_top
SYNTH_RTL := rtl/rxv_pkg.sv $(filter-out rtl/rxv_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_MACRO_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

synth_macros_rxv_hub := $(SYNTH_MACRO_DIR)/fakeregfile_64x64.lib
synth_macros_rxv_slice := $(SYNTH_MACRO_DIR)/fakeram_256x128.lib $(SYNTH_MACRO_DIR)/fakeram_256x64.lib
synth_macros_rxv_top := views/core_pll/core_pll_ss.lib

synth_boxes_rxv_hub :=
synth_boxes_rxv_slice :=
synth_boxes_rxv_top := rxv_hub rxv_slice

.PHONY: synth $(addprefix synth-,$(SYNTH_LEVELS))

synth: $(addprefix synth-,$(SYNTH_LEVELS))

define synth_level
synth-$(1): $(BUILD)/$(1)/synth/$(1).v

$(BUILD)/$(1)/synth/$(1).v: $(SYNTH_RTL) $(SYNTH_EXTRA_RTL) $(wildcard constraints/*.sdc) tools/synth.tcl tools/synth.mk $(synth_macros_$(1))
	mkdir -p $(BUILD)/$(1)/synth
	start=$$$$(date +%s); \
	SYNTH_TOP=$(1) \
	SYNTH_OUT=$(BUILD)/$(1)/synth \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_LOGIC_VT="$(SYNTH_LOGIC_VT)" \
	SYNTH_MACRO_LIBS="$(synth_macros_$(1))" \
	SYNTH_BLACKBOXES="$(synth_boxes_$(1))" \
	SYNTH_RTL="$(SYNTH_RTL) $(SYNTH_EXTRA_RTL)" \
	SYNTH_SDC=constraints/$(1)_func.sdc \
	SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_STAGES=$(if $(SYNTH_STAGES),$(BUILD)/$(1)/synth/stages) \
	FLOW_HOME=$(FLOW_HOME) \
	gatesyn --run-record $(BUILD)/$(1)/synth/run.json tools/synth.tcl > $(BUILD)/$(1)/synth/synth.log 2>&1 \
	|| { tail -20 $(BUILD)/$(1)/synth/synth.log; exit 1; }; \
	echo "seconds $$$$(( $$$$(date +%s) - start ))" >> $(BUILD)/$(1)/synth/cell_count.rpt
	grep -h "FLOW-040" $(BUILD)/$(1)/synth/synth.log
	cat $(BUILD)/$(1)/synth/cell_count.rpt
endef

$(foreach level,$(SYNTH_LEVELS),$(eval $(call synth_level,$(level))))
