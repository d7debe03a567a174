include tools/tools.mk
include flow/demod.mk
-include flow/chip.mk

.PHONY: all
all: demod-place
