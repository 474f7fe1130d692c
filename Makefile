# Tinos-RXV build

.DEFAULT_GOAL := place

-include tools/synth.mk
include tools/pnr.mk
-include model/murphi/model.mk
include ci.mk
