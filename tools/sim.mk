# Gate-level simulation checks with poppy, through tools/sim_check.sh: scan shift and reset from unknown

SIM ?= poppy
SIM_THREADS ?= 2
SIM_TIMEOUT ?= 600
PYTHON ?= python3
SIM_LEVELS := rxv_slice rxv_hub rxv_top
sim_check = SIM=$(SIM) SIM_THREADS=$(SIM_THREADS) SIM_TIMEOUT=$(1) PYTHON=$(PYTHON) tools/sim_check.sh
SIM_CHECK = $(call sim_check,$(SIM_TIMEOUT))
comma := ,

# Scan shift on the routed netlists, or on the stitched ones with SCAN_STAGE=stitch
SCAN_STAGE ?= final
SCAN_SEED ?= 1
scan_netlist = build/$(1)/layout/$(SCAN_STAGE).v
scan_chains = build/$(1)/layout/reports/scan_chains.tsv
scan_inputs_rxv_slice = --netlist $(call scan_netlist,rxv_slice) --chains $(call scan_chains,rxv_slice)
scan_inputs_rxv_hub = --netlist $(call scan_netlist,rxv_hub) --chains $(call scan_chains,rxv_hub)
scan_inputs_rxv_top = --netlist $(call scan_netlist,rxv_top) --chains $(call scan_chains,rxv_top) \
  $(foreach p,rxv_hub rxv_slice,--partition $(p)=$(call scan_netlist,$(p))$(comma)$(call scan_chains,$(p)))

# Reset on the routed netlist once it exists, the synthesized one until then, or RESET_STAGE's
RESET_STAGE ?=
reset_netlist = $(if $(RESET_STAGE),build/$(1)/layout/$(RESET_STAGE).v,$(firstword $(wildcard build/$(1)/layout/final.v) build/$(1)/synth/$(1).v))
reset_inputs_rxv_slice = --netlist $(call reset_netlist,rxv_slice)
reset_inputs_rxv_hub = --netlist $(call reset_netlist,rxv_hub)
reset_inputs_rxv_top = --netlist $(call reset_netlist,rxv_top) \
  --partition $(call reset_netlist,rxv_hub) --partition $(call reset_netlist,rxv_slice)

.PHONY: scan-sim reset-sim check-sim-cases $(foreach l,$(SIM_LEVELS),scan-sim-$(l) reset-sim-$(l))

define sim_level
scan-sim-$(1):
	@$$(SIM_CHECK) scan build/scan_sim/$(1) --level $(1) $$(scan_inputs_$(1)) --seed $$(SCAN_SEED)

reset-sim-$(1):
	@$$(SIM_CHECK) reset build/reset_sim/$(1) --level $(1) $$(reset_inputs_$(1))
endef
$(foreach level,$(SIM_LEVELS),$(eval $(call sim_level,$(level))))

# One level after the other, each on SIM_THREADS threads, also under make -j
scan-sim: $(addprefix scan-sim-,$(SIM_LEVELS))
reset-sim: $(addprefix reset-sim-,$(SIM_LEVELS))
.NOTPARALLEL: scan-sim reset-sim check-sim-cases

# Kept inputs: each good block passes, each bad one fails on its fault
# Case arguments: kind, name, pass or fail, line expected in the output, time-out if not
# SIM_TIMEOUT, check arguments
SCAN_CASE = --level scan_small --own-chains 2 --chains tests/cases/scan_small_chains.tsv
RESET_CASE = --level reset_small --settings tests/cases/reset_small.toml
define sim_case
	@mkdir -p build/sim_cases
	@$(call sim_check,$(or $(5),$(SIM_TIMEOUT))) $(1) build/sim_cases/$(2) $(6) > build/sim_cases/$(2).txt 2>&1; \
	status=$$?; \
	grep -q -- '$(4)' build/sim_cases/$(2).txt || { cat build/sim_cases/$(2).txt; echo "$(2): no line '$(4)'"; exit 1; }; \
	if [ $(3) = pass ]; then test $$status -eq 0; else test $$status -ne 0; fi \
	  || { echo "$(2): exit status $$status"; exit 1; }; \
	echo "$(2): $$(grep -m1 -- '$(4)' build/sim_cases/$(2).txt)"
endef

check-sim-cases:
	$(call sim_case,scan,scan_small,pass,^PASS scan_small scan shift,,$(SCAN_CASE) --netlist tests/cases/scan_small.v)
	$(call sim_case,scan,scan_spare,pass,^PASS scan_small scan shift,,$(SCAN_CASE) --netlist tests/cases/scan_spare.v)
	$(call sim_case,scan,scan_off_chain,fail,1 scan flops are on no chain. first core_reg_5,,$(SCAN_CASE) --netlist tests/cases/scan_off_chain.v)
	$(call sim_case,scan,scan_skip,fail,scan_out\[1\] latency 3,,$(SCAN_CASE) --netlist tests/cases/scan_skip.v)
	$(call sim_case,scan,scan_gate_closed,fail,scan_out\[0\] no latency fits,,$(SCAN_CASE) --netlist tests/cases/scan_gate_closed.v)
	$(call sim_case,scan,scan_bad_pin,fail,^FAIL scan_small scan shift: the simulator exited,,$(SCAN_CASE) --netlist tests/cases/scan_bad_pin.v)
	$(call sim_case,scan,scan_unparsed,fail,^FAIL scan_small scan shift: .*unparsed line,,--level scan_small --own-chains 2 --chains tests/cases/scan_unparsed_chains.tsv --netlist tests/cases/scan_small.v)
	$(call sim_case,scan,scan_missing,fail,^FAIL scan_small scan shift: missing netlist,,$(SCAN_CASE) --netlist tests/cases/scan_none.v)
	$(call sim_case,scan,scan_time_out,fail,^FAIL scan_small scan shift: time-out,0.001,$(SCAN_CASE) --netlist tests/cases/scan_small.v)
	$(call sim_case,reset,reset_small,pass,^PASS reset_small reset,,$(RESET_CASE) --netlist tests/cases/reset_small.v)
	$(call sim_case,reset,reset_stuck_valid,fail,out_valid is x,,$(RESET_CASE) --netlist tests/cases/reset_stuck_valid.v)
	@echo "simulation cases: 3 good inputs passed, 8 bad inputs failed"

# PLL simulation model from unknown inputs, and a model that stalls at time 0 in one simulator
.PHONY: check-pll-model check-pll-model-cases
check-pll-model:
	@tools/pll_model_check.sh views/core_pll/core_pll.v build/pll_model

check-pll-model-cases:
	@mkdir -p build/pll_model_cases
	@PLL_MODEL_TIMEOUT=20 tools/pll_model_check.sh tests/cases/core_pll_time0_stall.v build/pll_model_cases/stall \
	  > build/pll_model_cases/stall.txt 2>&1; \
	status=$$?; \
	grep -q '^FAIL core_pll model in icarus: time-out' build/pll_model_cases/stall.txt \
	  || { cat build/pll_model_cases/stall.txt; echo "core_pll_time0_stall: no time-out in icarus"; exit 1; }; \
	test $$status -ne 0 || { echo "core_pll_time0_stall: exit status 0"; exit 1; }; \
	echo "core_pll_time0_stall: $$(grep -m1 '^FAIL' build/pll_model_cases/stall.txt)"
