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
