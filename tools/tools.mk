# SYNTHESIS
SYNTH_THREADS ?= 4
SYNTH_EFFORT ?= medium
SYNTH_RUN = gatesyn tools/synth.tcl

# LAYOUT
# The router takes OpenROAD's command line and scripts. Its threads stay pinned, since the machine is shared.
PNR_THREADS ?= 4
PNR_RUN = laypnr -no_init -no_splash -threads $(PNR_THREADS) -exit

# Hooks hold the router's own commands, which the stage scripts source where these variables are set.
export FLOW_HOOK_WIRES = tools/hooks/wires.tcl
export FLOW_HOOK_CONSTRAINTS = tools/hooks/constraints.tcl
FLOW_HOOKS = $(FLOW_HOOK_WIRES) $(FLOW_HOOK_CONSTRAINTS)

TOOL_VERSIONS = gatesyn --version; laypnr -version; klayout -v

# GATE-LEVEL SIMULATION
# The checks run on the flow's final netlists unless told otherwise. The chip's netlist holds the partitions as
# instances, so it is simulated with the partition's netlist beside it.
GATE_DEMOD_NETLIST ?= build/demod/final/brx_demod.v
GATE_DEMOD_CHAINS ?= build/demod/reports/scan_chains.txt
GATE_CHIP_NETLIST ?= build/chip/final/brx_chip.v
GATE_CHIP_CHAINS ?= build/chip/reports/scan_chains.txt
GATE_RUN = GATE_DEMOD_NETLIST=$(GATE_DEMOD_NETLIST) GATE_DEMOD_CHAINS=$(GATE_DEMOD_CHAINS) \
    GATE_CHIP_NETLIST=$(GATE_CHIP_NETLIST) GATE_CHIP_CHAINS=$(GATE_CHIP_CHAINS) tools/run_gate.sh

.PHONY: gate-scan-demod gate-bist-demod gate-reset-demod gate-scan-chip gate-bist-chip gate-reset-chip
.PHONY: gate-demod gate-chip gate-faults
gate-scan-demod:
	$(GATE_RUN) scan demod

gate-bist-demod:
	$(GATE_RUN) bist demod

gate-reset-demod:
	$(GATE_RUN) reset demod rtl
	$(GATE_RUN) reset demod

gate-scan-chip:
	$(GATE_RUN) scan chip

gate-bist-chip:
	$(GATE_RUN) bist chip

gate-reset-chip:
	$(GATE_RUN) reset chip rtl
	$(GATE_RUN) reset chip

gate-demod: gate-scan-demod gate-bist-demod gate-reset-demod
gate-chip: gate-scan-chip gate-bist-chip gate-reset-chip

gate-faults:
	GATE_DEMOD_NETLIST=$(GATE_DEMOD_NETLIST) GATE_DEMOD_CHAINS=$(GATE_DEMOD_CHAINS) \
	GATE_CHIP_NETLIST=$(GATE_CHIP_NETLIST) GATE_CHIP_CHAINS=$(GATE_CHIP_CHAINS) tools/run_gate_faults.sh
