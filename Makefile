# Tinos-RXV build

.DEFAULT_GOAL := place

-include tools/synth.mk
include tools/pnr.mk
-include tools/sim.mk
-include tools/timing.mk
-include tools/power.mk
-include tools/equivalence.mk
include tools/eco.mk
-include model/murphi/model.mk
include ci.mk
include signoff.mk
