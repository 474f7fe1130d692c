# Protocol model check

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
BUILD ?= build
MODEL_BUILD ?= $(BUILD)/murphi
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
MODEL_NAMES := messages slice_loop

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

# Both models end in a quiet state with no rule left to fire, so deadlock is
# checked by each model's liveness property and the built-in check is off.
$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --value-type int32_t --deadlock-detection off --pack-state off --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A run that times out, crashes or reports anything but a clean result fails
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier FORCE
	rm -f $@
	timeout $(MODEL_TIMEOUT) $< > $@.part 2>&1 || { tail -n 40 $@.part; exit 1; }
	grep -q "No error found" $@.part || { tail -n 40 $@.part; exit 1; }
	mv $@.part $@
	@grep -a -E "states, .* rules fired" $@ | sed 's/^[[:space:]]*/$*: /'

.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c) $(MODEL_NAMES:%=$(MODEL_BUILD)/%.verifier)

.PHONY: FORCE
FORCE:
