# SYNTHESIS
SYNTH_THREADS ?= 4
SYNTH_EFFORT ?= medium
# The partition fills its rows and misses its clock before repair. The longest search takes 0.5% of its area off
# high effort's netlist, and high 0.2% off medium's, which the rows need (partition release 1.4 record).
DEMOD_SYNTH_EFFORT ?= max
SYNTH_RUN = gatesyn tools/synth.tcl

# LAYOUT
# The router takes OpenROAD's command line and scripts. Its threads stay pinned, since the machine is shared.
PNR_THREADS ?= 4
PNR_RUN = laypnr -no_init -no_splash -threads $(PNR_THREADS) -exit

# Hooks hold the router's own commands, which the stage scripts source where these variables are set.
export FLOW_HOOK_WIRES = tools/hooks/wires.tcl
export FLOW_HOOK_CONSTRAINTS = tools/hooks/constraints.tcl
export FLOW_HOOK_REPAIR = tools/hooks/repair.tcl
FLOW_HOOKS = $(FLOW_HOOK_WIRES) $(FLOW_HOOK_CONSTRAINTS) $(FLOW_HOOK_REPAIR)

# The routed timing gate's own hook, which no flow stage reads
export FLOW_HOOK_TIMING = tools/hooks/timing.tcl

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

# EQUIVALENCE
# Each level's last netlist is proved against its RTL from the stages that synthesis keeps. Scan is held off and
# its outputs are taken off both sides.
EQ = build/eq
EQ_BUDGET_S ?= 900
EQ_THREADS ?= 3
EQ_RUN = tools/eq/prove.sh
EQ_STD_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
EQ_SCAN = EQ_SCAN_PORTS=scan_out EQ_HOLD_LOW=scan_en EQ_BUDGET_S=$(EQ_BUDGET_S) EQ_THREADS=$(EQ_THREADS)

# CI takes both levels through detailed routing, so the routed netlists are the last ones.
EQ_DEMOD_NETLIST ?= $(DEMOD_FINAL)/$(DEMOD_TOP).v
EQ_CHIP_NETLIST ?= $(CHIP)/10_route.v

# The partition's RTL stays in the chip's list, since it declares the black box that stands for it.
EQ_CHIP_RTL = $(patsubst ./%,%,$(addprefix $(CHIP_RTL_ROOT)/,$(CHIP_DESIGN_FILES)))

.PHONY: eq-demod eq-chip
eq-demod: demod-final
	$(EQ_SCAN) EQ_TOP=$(DEMOD_TOP) EQ_DESIGN=$(DEMOD_JSON) EQ_RTL="$(DEMOD_RTL)" EQ_NETLIST=$(EQ_DEMOD_NETLIST) \
	EQ_STAGES=$(DEMOD)/synth/stages EQ_OUT=$(EQ)/$(DEMOD_TOP) \
	EQ_LIBS="$(EQ_STD_LIB) $(foreach m,$(DEMOD_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)" \
	$(EQ_RUN)

# The pads are read as the buffers that their Liberty functions describe, and the bond pads, pad fillers, corners
# and supply pads, which carry no logic, are left out of the netlist's copy.
eq-chip: chip-route
	$(EQ_SCAN) EQ_TOP=$(CHIP_TOP) EQ_DESIGN=$(CHIP_JSON) EQ_RTL="$(EQ_CHIP_RTL)" EQ_NETLIST=$(EQ_CHIP_NETLIST) \
	EQ_STAGES=$(CHIP)/synth/stages EQ_OUT=$(EQ)/$(CHIP_TOP) \
	EQ_LIBS="$(EQ_STD_LIB) $(CHIP_SRAM_DIR)/lib/$(CHIP_SRAM)_slow_1p08V_125C.lib" \
	EQ_BOXES=$(DEMOD_TOP) EQ_BOX_SCAN_PINS=$(DEMOD_TOP)/scan_in \
	EQ_PAD_LIB=$(CHIP_IO_LIB_DIR)/sg13g2_io_slow_1p08V_3p0V_125C.lib EQ_PAD_CELLS='sg13g2_IOPad\w*' \
	EQ_DROP_CELLS="bondpad_* sg13g2_Filler* sg13g2_Corner sg13g2_IOPad*Vdd sg13g2_IOPad*Vss" \
	$(EQ_RUN)

# MUTANTS EQUAL BY THEIR LOGIC
# Sign-off's own proof of these mutants of the chip's draw does not end at the chip's size, so each is proved on its
# unit instead. Sign-off names the packer's bit without its channel, so both channels are proved.
EQ_MUTANTS = build/eq/mutants
MUT_RUN = MUT_LIB=$(EQ_STD_LIB) MUT_THREADS=$(EQ_THREADS) tools/eq/prove_mutant.sh
MUT_PACK = MUT_TOP=brx_pack MUT_RTL="rtl/common/brx_clk_gate.sv rtl/chip/brx_pack.sv" MUT_FILE=rtl/chip/brx_pack.sv \
    MUT_CLOCKS=clk MUT_RESET="rst_n: 0" MUT_OLD="full[c]         = fill[c] >= 6'd32;"
MUT_BIST = MUT_TOP=brx_demod_bist MUT_RTL="rtl/common/brx_mbist.sv rtl/demod/brx_demod_bist.sv" \
    MUT_FILE=rtl/demod/brx_demod_bist.sv MUT_CLOCKS=clk MUT_RESET="rst_n: 0"

# The partition's draw of release 1.4: bit 2 of the tap update's sum inverted where it is compared with 131071.
MUT_EQ_RUN = MUT_LIB="$(EQ_STD_LIB) $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib" \
    MUT_THREADS=$(EQ_THREADS) tools/eq/prove_mutant.sh
MUT_EQ = MUT_TOP=brx_eq MUT_RTL="rtl/common/brx_clk_gate.sv rtl/common/brx_sram_512x64.sv rtl/demod/brx_eq_lane.sv \
    rtl/demod/brx_slicer.sv rtl/demod/brx_eq.sv" MUT_FILE=rtl/demod/brx_eq.sv MUT_CLOCKS=clk MUT_RESET="rst_n: 0" \
    MUT_OLD="    if (sum > 26'sd131071) begin"

# The settle counter's hold term: 'state != IDLE' stuck at 1 for settle alone, while state keeps the whole condition.
MUT_BIST_SETTLE_OLD = end else if (!bist_start && (state != IDLE)) begin\n      state <= engine_busy ? STOP : IDLE;
MUT_BIST_SETTLE_NEW = end else if (!bist_start) begin\n      if (state != IDLE) state <= engine_busy ? STOP : IDLE;

.PHONY: eq-mutants eq-mutants-faults
eq-mutants:
	status=0; \
	for chan in 0 1; do \
	    $(MUT_PACK) MUT_NEW="full[c]         = (fill[c] | ((c == $$chan) ? 6'd8 : 6'd0)) >= 6'd32;" \
	        MUT_OUT=$(EQ_MUTANTS)/pack_fill3_chan$$chan $(MUT_RUN) || status=1; \
	done; \
	$(MUT_BIST) MUT_OLD='$(MUT_BIST_SETTLE_OLD)' MUT_NEW='$(MUT_BIST_SETTLE_NEW)' \
	    MUT_OUT=$(EQ_MUTANTS)/bist_settle $(MUT_RUN) || status=1; \
	$(MUT_EQ) MUT_NEW="    if ((sum ^ 26'sd4) > 26'sd131071) begin" MUT_OUT=$(EQ_MUTANTS)/eq_tap_bit2 $(MUT_EQ_RUN) || status=1; \
	exit $$status

# Each proof must fail on a change of the same line that does reach the outputs: bit 5 of the fill, the settle
# counter never cleared in its idle state, and bit 17 of the tap update's sum.
eq-mutants-faults:
	status=0; \
	if $(MUT_PACK) MUT_NEW="full[c]         = (fill[c] | ((c == 0) ? 6'd32 : 6'd0)) >= 6'd32;" \
	    MUT_OUT=$(EQ_MUTANTS)/fault_pack_fill5 $(MUT_RUN); then echo "FAIL fill bit 5 proved equal"; status=1; fi; \
	if $(MUT_BIST) MUT_OLD="IDLE: begin\n          settle <= '0;" MUT_NEW="IDLE: begin" \
	    MUT_OUT=$(EQ_MUTANTS)/fault_bist_settle $(MUT_RUN); then echo "FAIL settle never cleared proved equal"; status=1; fi; \
	if $(MUT_EQ) MUT_NEW="    if ((sum ^ 26'sd131072) > 26'sd131071) begin" MUT_OUT=$(EQ_MUTANTS)/fault_eq_tap_bit17 \
	    $(MUT_EQ_RUN); then echo "FAIL tap sum bit 17 proved equal"; status=1; fi; \
	exit $$status

# FLAT TIMING
# Each level's netlist and SPEF are taken from its whole sign-off run, so that flat timing reads the extraction that
# sign-off judges: a corner's own RC, and no wire on the pad nets. The routed top and the partition are timed
# together, in one router session for each mode and corner. The same sessions with the partition's timing view in
# place of its netlist give the views' reading beside it. A session needs a single thread, so four run side by
# side. The reports are written afresh on every call, and the check reads whatever sessions ended.
FLAT ?= build/flat
FLAT_SIGNOFF_TOP ?= build/signoff/brx_chip
FLAT_SIGNOFF_PARTITION ?= build/signoff/brx_demod
FLAT_MODES = func shift bist
FLAT_CORNERS = slow fast
FLAT_JOBS ?= 4
FLAT_THREADS = 1
FLAT_PATH_COUNT ?= 10
FLAT_PARTITIONS = u_demod0 u_demod1 u_demod2 u_demod3
FLAT_RUN = laypnr -no_init -no_splash -threads $(FLAT_THREADS) -exit
flat_sessions = $(foreach m,$(FLAT_MODES),$(foreach c,$(FLAT_CORNERS),$(FLAT)/$(1)_$(m)_$(c).txt))

# Cells come from the platform's copy of the kit's Liberty, which the partition's flow and sign-off read. The
# top's flow reads the kit's later revision, whose worst path in the partition is 0.15 ns slower.
flat_libs = $(STD_LIB_DIR)/sg13g2_stdcell_$(1).lib $(CHIP_IO_LIB_DIR)/sg13g2_io_$(2).lib \
    $(foreach m,$(sort $(CHIP_SRAM) $(DEMOD_MACROS)),$(CHIP_SRAM_DIR)/lib/$(m)_$(3).lib)
FLAT_LIBS_slow = $(call flat_libs,slow_1p08V_125C,slow_1p08V_3p0V_125C,slow_1p08V_125C)
FLAT_LIBS_fast = $(call flat_libs,fast_1p32V_m40C,fast_1p32V_3p6V_m40C,fast_1p32V_m55C)

# A sign-off run leaves its netlist in layout/ and one SPEF for each corner in parasitics/.
FLAT_SIGNOFF_CORNER_slow = slow_1p08V_125C
FLAT_SIGNOFF_CORNER_fast = fast_1p32V_m40C
flat_netlist = $(FLAT_SIGNOFF_$(1))/layout/final.v
flat_spef = $(FLAT_SIGNOFF_$(1))/parasitics/$(FLAT_SIGNOFF_CORNER_$(2)).spef
FLAT_INPUTS = $(foreach level,TOP PARTITION,$(call flat_netlist,$(level)) \
    $(foreach c,$(FLAT_CORNERS),$(call flat_spef,$(level),$(c))))

# A session's name is its reading, mode and corner.
flat_word = $(word $(1),$(subst _, ,$*))

$(FLAT)/%.txt:
	@mkdir -p $(FLAT)
	FLAT_MODE=$(call flat_word,2) FLAT_CORNER=$(call flat_word,3) FLAT_LIBS="$(FLAT_LIBS_$(call flat_word,3))" \
	FLAT_PARTITION_VIEW=$(if $(filter views,$(call flat_word,1)),$(call CHIP_PARTITION_LIB,$(call flat_word,3))) \
	FLAT_SDC=constraints/brx_chip_$(call flat_word,2).sdc FLAT_TOP=$(CHIP_TOP) \
	FLAT_TOP_NETLIST=$(call flat_netlist,TOP) FLAT_PARTITION_NETLIST=$(call flat_netlist,PARTITION) \
	FLAT_TOP_SPEF=$(call flat_spef,TOP,$(call flat_word,3)) FLAT_PARTITION_SPEF=$(call flat_spef,PARTITION,$(call flat_word,3)) \
	FLAT_PARTITIONS="$(FLAT_PARTITIONS)" FLAT_EMPTY_CELLS="bondpad_* sg13g2_Filler* sg13g2_Corner" \
	FLAT_PAD_CELLS="bondpad_* sg13g2_IOPad*" FLAT_PATH_COUNT=$(FLAT_PATH_COUNT) FLAT_REPORT=$@ \
	$(FLAT_RUN) -log $(FLAT)/$*.log flow/flat_timing.tcl > /dev/null 2>&1 || (tail -20 $(FLAT)/$*.log; exit 1)

flat_join = for session in $(call flat_sessions,$(reading)); do if test -f $$session; then cat $$session; fi; done \
    > $(FLAT)/$(reading)_timing.txt;

# Both levels' sign-off runs must have ended first. A session that stops leaves its section out or cut short,
# which the check fails.
.PHONY: flat-timing
flat-timing:
	@for file in $(FLAT_INPUTS); do \
	    test -s $$file || { echo "flat timing: FAIL, no $$file from a sign-off run"; exit 1; }; \
	done
	@mkdir -p $(FLAT)
	rm -f $(call flat_sessions,flat) $(call flat_sessions,views) $(FLAT)/flat_timing.txt $(FLAT)/views_timing.txt
	status=0; \
	$(MAKE) --no-print-directory -j $(FLAT_JOBS) $(call flat_sessions,flat) $(call flat_sessions,views) || status=1; \
	$(foreach reading,flat views,$(flat_join)) \
	python3 flow/check_flat_timing.py --report $(FLAT)/flat_timing.txt --views $(FLAT)/views_timing.txt \
	    --pending signoff/pending --modes "$(FLAT_MODES)" --corners "$(FLAT_CORNERS)" || status=1; \
	exit $$status
