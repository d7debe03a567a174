include tools/tools.mk
include flow/demod.mk
include flow/chip.mk
include signoff.mk
include flow/handoff.mk

.PHONY: all
all: demod-place
