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

# The top's folder as its sign-off configuration names it, which keys the report's inputs
HANDOFF_CHIP_KEY ?= build/chip
HANDOFF_CHIP_STAMPS ?= $(HANDOFF_BUILD)/chip/stamps/views

# The commit of the layouts and of each whole run, as the reports name them.
HANDOFF_COMMIT ?= $(shell git rev-parse --short HEAD)
HANDOFF_DEMOD_RUN_COMMIT ?= $(HANDOFF_COMMIT)
HANDOFF_CHIP_RUN_COMMIT ?= $(HANDOFF_COMMIT)

HANDOFF_DEMOD_LEFS = $(DEMOD_LEFS)
HANDOFF_CHIP_LEFS = $(CHIP_PLATFORM)/lef/sg13g2_tech.lef $(CHIP_PLATFORM)/lef/sg13g2_stdcell.lef \
    $(CHIP_PLATFORM)/lef/sg13g2_io.lef $(CHIP_PLATFORM)/lef/bondpad_70x70.lef $(CHIP_SRAM_LEF) \
    $(HANDOFF_DEMOD_VIEWS)/brx_demod.lef

HANDOFF_ARGS = --out $(HANDOFF) --demod $(HANDOFF_DEMOD) --chip $(HANDOFF_CHIP) --demod-views $(HANDOFF_DEMOD_VIEWS) \
    --demod-signoff $(HANDOFF_DEMOD_SIGNOFF) --chip-signoff $(HANDOFF_CHIP_SIGNOFF) \
    --chip-key $(HANDOFF_CHIP_KEY) --chip-stamps $(HANDOFF_CHIP_STAMPS) --constraints constraints \
    $(foreach lef,$(HANDOFF_DEMOD_LEFS),--demod-lef $(lef)) $(foreach lef,$(HANDOFF_CHIP_LEFS),--chip-lef $(lef)) \
    --commit $(HANDOFF_COMMIT) --demod-run-commit $(HANDOFF_DEMOD_RUN_COMMIT) --chip-run-commit $(HANDOFF_CHIP_RUN_COMMIT)

# The folder is emptied first, so that no view of an earlier hand-off stays behind.
.PHONY: handoff handoff-check handoff-cases
handoff:
	$(if $(filter-out $(abspath .) / $(abspath ..),$(abspath $(HANDOFF))),,$(error HANDOFF=$(HANDOFF) must be a folder of its own))
	rm -rf $(HANDOFF)
	python3 flow/handoff.py build $(HANDOFF_ARGS)
	python3 flow/pinout.py --def $(HANDOFF)/def/brx_chip.def --pad-ring flow/chip/pad_ring.tcl --commit $(HANDOFF_COMMIT) \
	    --csv $(HANDOFF)/reports/brx_chip_pinout.csv
	$(MAKE) --no-print-directory handoff-check

handoff-check:
	python3 flow/handoff.py check $(HANDOFF_ARGS)

handoff-cases:
	python3 -m pytest -q tests/handoff

# GATE-LEVEL CHECKS ON THE HAND-OFF
# Scan, BIST and reset run on the hand-off's own netlists and stitch reports, then each check once on a copy with
# a fault, which it must fail.
HANDOFF_CHIP_UNCHAINED ?= tests/gate/unchained_chip.txt
HANDOFF_RTL ?= rtl
HANDOFF_GATE = GATE_DEMOD_NETLIST=$(HANDOFF)/netlist/brx_demod.v GATE_CHIP_NETLIST=$(HANDOFF)/netlist/brx_chip.v \
    GATE_DEMOD_CHAINS=$(HANDOFF)/scan/brx_demod_scan_chains.txt GATE_CHIP_CHAINS=$(HANDOFF)/scan/brx_chip_scan_chains.txt \
    GATE_CHIP_UNCHAINED=$(HANDOFF_CHIP_UNCHAINED) GATE_RTL_DIR=$(HANDOFF_RTL)

.PHONY: handoff-gate
handoff-gate:
	status=0; \
	$(MAKE) --no-print-directory gate-demod gate-chip $(HANDOFF_GATE) || status=1; \
	$(MAKE) --no-print-directory gate-faults $(HANDOFF_GATE) || status=1; \
	exit $$status

# PINOUT
# The integration notes' tables of pads and partition pins are written from the layouts and the ring script, and
# are written again whenever the floorplan changes.
.PHONY: pinout
pinout:
	python3 flow/pinout.py --def $(HANDOFF_CHIP)/final/brx_chip.def --pad-ring flow/chip/pad_ring.tcl \
	    --commit $(HANDOFF_COMMIT) --rst doc/pinout.rst \
	    --partition-lef $(HANDOFF_DEMOD_VIEWS)/brx_demod.lef --partition-rst doc/partition_pins.rst
