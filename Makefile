include tools/tools.mk
include flow/demod.mk
include flow/chip.mk
include signoff.mk
include flow/handoff.mk
include flow/eco.mk

.PHONY: all
all: demod-place
