# HAND-OFF
# The views are taken from the layouts that the whole sign-off runs judged, and from those runs' own folders. The
# target starts no flow stage: a missing input fails it by name. HANDOFF_BUILD=/path/to/another/build takes every
# input from another build folder, and each folder can also be set on its own.
HANDOFF ?= build/handoff
HANDOFF_BUILD ?= build
HANDOFF_DEMOD ?= $(HANDOFF_BUILD)/demod
HANDOFF_CHIP ?= $(HANDOFF_BUILD)/chip
HANDOFF_DEMOD_VIEWS ?= $(HANDOFF_DEMOD)/views
HANDOFF_DEMOD_SIGNOFF ?= $(HANDOFF_BUILD)/signoff/brx_demod
HANDOFF_CHIP_SIGNOFF ?= $(HANDOFF_BUILD)/signoff/brx_chip

# The commit of the layouts and of each whole run, as the reports name them.
HANDOFF_COMMIT ?= $(shell git rev-parse --short HEAD)
HANDOFF_DEMOD_RUN_COMMIT ?= $(HANDOFF_COMMIT)
HANDOFF_CHIP_RUN_COMMIT ?= $(HANDOFF_COMMIT)

HANDOFF_DEMOD_LEFS = $(DEMOD_LEFS)
HANDOFF_CHIP_LEFS = $(CHIP_PLATFORM)/lef/sg13g2_tech.lef $(CHIP_PLATFORM)/lef/sg13g2_stdcell.lef \
    $(CHIP_PLATFORM)/lef/sg13g2_io.lef $(CHIP_PLATFORM)/lef/bondpad_70x70.lef $(CHIP_SRAM_LEF) \
    $(HANDOFF_DEMOD_VIEWS)/brx_demod.lef

HANDOFF_ARGS = --out $(HANDOFF) --demod $(HANDOFF_DEMOD) --chip $(HANDOFF_CHIP) --demod-views $(HANDOFF_DEMOD_VIEWS) \
    --demod-signoff $(HANDOFF_DEMOD_SIGNOFF) --chip-signoff $(HANDOFF_CHIP_SIGNOFF) --constraints constraints \
    $(foreach lef,$(HANDOFF_DEMOD_LEFS),--demod-lef $(lef)) $(foreach lef,$(HANDOFF_CHIP_LEFS),--chip-lef $(lef)) \
    --commit $(HANDOFF_COMMIT) --demod-run-commit $(HANDOFF_DEMOD_RUN_COMMIT) --chip-run-commit $(HANDOFF_CHIP_RUN_COMMIT)

# The folder is emptied first, so that no view of an earlier hand-off stays behind.
.PHONY: handoff handoff-check handoff-cases
handoff:
	rm -rf $(HANDOFF)
	python3 flow/handoff.py build $(HANDOFF_ARGS)
	$(MAKE) --no-print-directory handoff-check

handoff-check:
	python3 flow/handoff.py check $(HANDOFF_ARGS)

handoff-cases:
	python3 -m pytest -q tests/handoff
