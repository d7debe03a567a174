include tools/tools.mk
include flow/demod.mk
include flow/chip.mk
include signoff.mk

.PHONY: all
all: demod-place
