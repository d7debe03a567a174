# METAL-ONLY ECO
# Release 1.2 is release 1.1's routed top with spare cells rewired. The frozen design's RTL and scripts stay as
# they are, so the release 1.1 build comes first and the change is a stage on its final database. The patches in
# eco/ change a copy of the RTL, the bench and the model in the build folder. That copy is synthesized for the
# equivalence proof of the rewired netlist, and its bench is the one that sign-off runs.
ECO = build/eco
ECO_SRC = $(ECO)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_COPIED = $(shell git ls-files rtl tb model designs 2>/dev/null || find rtl tb model designs -type f)
ECO_JSON = $(ECO_SRC)/designs/brx_chip.json
ECO_RTL = $(addprefix $(ECO_SRC)/,$(filter-out rtl/demod/%,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/brx_chip.json)))
ECO_FINAL = $(ECO)/final
ECO_START = $(CHIP)/11_final.odb

# SOURCES
# The cases are written again by the patched model, as tests/cases are by the released one.
$(ECO_JSON): $(call chip_stamp,$(ECO_PATCHES) $(ECO_COPIED) flow/eco_design.py)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	tar -cf - $(ECO_COPIED) | tar -xf - -C $(ECO_SRC)
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	cd $(ECO_SRC) && $(PYTHON) -m model.vectors --out tests/cases > /dev/null
	python3 flow/eco_design.py --root $(ECO_SRC) --design designs/brx_chip.json --out $@

# SYNTHESIS
# The same script and settings as the released top, on the patched copy.
ECO_NETLIST = $(ECO)/synth/$(CHIP_TOP).v

$(ECO_NETLIST): $(ECO_JSON) $(call chip_stamp,$(CHIP_FUNC_SDC) tools/synth.tcl) $(CHIP_VIEW_STAMPS) $(CHIP)/settings/synth.txt
	@mkdir -p $(ECO)/synth $(ECO)/logs
	SYNTH_TOP=$(CHIP_TOP) SYNTH_OUT=$@ SYNTH_REPORTS=$(ECO)/synth SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_STD_LIB=$(CHIP_STD_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
	SYNTH_MACRO_LIBS="$(CHIP_SYNTH_MACRO_LIBS)" \
	SYNTH_TECH_LEF=$(CHIP_PLATFORM)/lef/sg13g2_tech.lef SYNTH_STD_LEF=$(CHIP_PLATFORM)/lef/sg13g2_stdcell.lef \
	SYNTH_MACRO_LEFS="$(CHIP_LEFS)" SYNTH_DONT_USE="$(CHIP_DONT_USE)" SYNTH_KEEP_MODULES="$(CHIP_KEEP_MODULES)" \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_FILES="$(ECO_RTL)" SYNTH_SDC=$(CHIP_FUNC_SDC) SYNTH_SDC_DIR=/opt/signoff \
	$(SYNTH_RUN) > $(ECO)/logs/1_synth.log 2>&1 || (tail -20 $(ECO)/logs/1_synth.log; exit 1)

# REWIRING
# Spare cells take the new logic on release 1.1's final database, and only the nets whose pins changed are routed
# again. No cell is added, removed or moved.
$(ECO)/12_eco.odb: $(ECO_START) $(call chip_stamp,flow/eco/descriptor_count.tcl $(CHIP_LOAD) $(CHIP_FUNC_SDC)) \
    $(CHIP_VIEW_STAMPS) $(CHIP)/settings/route.txt
	@mkdir -p $(ECO)/logs $(ECO)/reports
	$(CHIP_ENV) ECO_START=$(ECO_START) ECO_RESULTS=$(ECO) $(PNR_RUN) -log $(ECO)/logs/12_eco.log \
	    flow/eco/descriptor_count.tcl > /dev/null 2>&1 || (tail -30 $(ECO)/logs/12_eco.log; exit 1)

$(ECO)/12_eco.def: $(ECO)/12_eco.odb
	@test -f $@

# GDS AND PARASITICS
# The die, seal ring and partitions are those of release 1.1. The chains are unchanged, since the rewired spare
# flops join none.
$(ECO_FINAL)/brx_chip.def: $(ECO)/12_eco.def $(CHIP)/reports/scan_chains.txt
	@mkdir -p $(dir $@) $(ECO)/reports
	cp $< $@
	cp $(ECO)/12_eco.v $(ECO_FINAL)/brx_chip.v
	cp $(CHIP)/reports/scan_chains.txt $(ECO)/reports/scan_chains.txt

$(ECO)/gds/brx_chip_unfilled.gds: $(ECO)/12_eco.def $(CHIP)/gds/sealring.gds $(call chip_stamp,$(CHIP_SCRIPTS)/stream.py) \
    $(CHIP_GDS_FILES)
	@mkdir -p $(dir $@)
	CHIP_STREAM_DEF=$< CHIP_STREAM_LEFS="$(abspath $(CHIP_VIEW_LEFS))" CHIP_STREAM_GDS="$(abspath $(CHIP_GDS_FILES))" \
	CHIP_STREAM_MAP=$(CHIP_PLATFORM)/sg13g2.map CHIP_SEAL_RING=$(CHIP)/gds/sealring.gds CHIP_STREAM_OUT=$@ \
	CHIP_STREAM_ABSENT="$(if $(wildcard $(CHIP_PARTITION_GDS)),,brx_demod)" \
	klayout -zz -r $(CHIP_SCRIPTS)/stream.py > $(ECO)/logs/12_stream.log 2>&1 || (tail -20 $(ECO)/logs/12_stream.log; exit 1)

$(ECO_FINAL)/brx_chip.gds: $(ECO)/gds/brx_chip_unfilled.gds $(call chip_stamp,$(CHIP_SCRIPTS)/fill.py)
	@mkdir -p $(dir $@)
	CHIP_FILL_IN=$< CHIP_FILL_OUT=$@ CHIP_FILL_KEEP_OUT="$(CHIP_FILL_KEEP_OUT)" CHIP_FILL_OVER="$(CHIP_FILL_OVER)" \
	CHIP_FILL_THREADS=$(CHIP_FILL_THREADS) \
	klayout -zz -r $(CHIP_SCRIPTS)/fill.py > $(ECO)/logs/13_fill.log 2>&1 || (tail -20 $(ECO)/logs/13_fill.log; exit 1)

$(ECO_FINAL)/brx_chip_%.spef: $(ECO)/12_eco.odb $(call chip_stamp,$(CHIP_SCRIPTS)/spef.tcl)
	@mkdir -p $(dir $@)
	$(call chip_run,14_eco_spef_$*,spef.tcl,CHIP_SPEF_DB=$(ECO)/12_eco.odb CHIP_RCX_RULES=$(CHIP_RCX_RULES) CHIP_SPEF_OUT=$@)

$(ECO)/12_eco.png: $(call chip_stamp,$(ECO)/12_eco.def $(CHIP_SCRIPTS)/picture.tcl)
	CHIP_VIEW_LEFS="$(CHIP_VIEW_LEFS)" CHIP_PICTURE_DEF=$(ECO)/12_eco.def CHIP_PICTURE=$@ \
	CHIP_PICTURE_RESOLUTION=$(CHIP_PICTURE_RESOLUTION) \
	$(CHIP_VIEW_RUN) -log $(ECO)/logs/12_eco_picture.log $(CHIP_SCRIPTS)/picture.tcl > /dev/null 2>&1 \
	    || (tail -20 $(ECO)/logs/12_eco_picture.log; exit 1)

.PHONY: eco-src eco-synth eco-route eco-gds eco-spef
eco-src: $(ECO_JSON)
eco-synth: $(ECO_NETLIST)
eco-route: $(ECO_FINAL)/brx_chip.def
eco-gds: $(ECO_FINAL)/brx_chip.def $(ECO_FINAL)/brx_chip.gds $(ECO_NETLIST)
eco-spef: $(foreach c,slow typ fast,$(ECO_FINAL)/brx_chip_$(c).spef)

# SIGN-OFF
# Release 1.1's levels are built first, then the ECO, its whole sign-off run and the project's own checks on its
# layout: the routed floorplan, layout targets and IR split, flat timing, the gate-level checks on its netlist with
# the patched RTL beside it, scan capture against release 1.1's top, and equivalence with the patched RTL.
ECO_SIGNOFF = build/signoff/brx_chip_eco
ECO_GATE = GATE_CHIP_NETLIST=$(ECO_FINAL)/brx_chip.v GATE_CHIP_CHAINS=$(ECO)/reports/scan_chains.txt \
    GATE_CHIP_UNCHAINED=eco/unchained_chip.txt GATE_RTL_DIR=$(ECO_SRC)/rtl GATE_OUT=$(ECO)/gate
ECO_CAPTURE = GATE_CAPTURE_NETLIST=$(ECO_FINAL)/brx_chip.v GATE_CAPTURE_CHAINS=$(ECO)/reports/scan_chains.txt \
    GATE_CAPTURE_REFERENCE=$(CHIP_FINAL)/brx_chip.v GATE_CAPTURE_REFERENCE_CHAINS=$(CHIP)/reports/scan_chains.txt \
    GATE_OUT=$(ECO)/gate

.PHONY: signoff-eco eco-check-route eco-check-layout eco-flat-timing eco-gate
signoff-eco:
	$(MAKE) demod-route demod-final demod-views chip-route chip-gds eco-gds eco-spef
	status=0; \
	signoff run signoff/brx_chip_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) eco-check-route || status=1; \
	$(MAKE) eco-check-layout || status=1; \
	$(MAKE) eco-flat-timing || status=1; \
	$(MAKE) eco-gate || status=1; \
	$(MAKE) eq-eco || status=1; \
	exit $$status

# The synchronizers whose first stages the chains must avoid are release 1.1's. The ECO's own is made of spare
# flops, which stand outside the chains.
eco-check-route: $(ECO_FINAL)/brx_chip.def $(CHIP)/settings/floorplan.txt
	python3 flow/check_chip_floorplan.py --def $(ECO_FINAL)/brx_chip.def --netlist $(CHIP_NETLIST) \
	    --settings $(CHIP)/settings/floorplan.txt --pending signoff/pending --routed \
	    --limits signoff/brx_chip.limits.toml $(foreach lef,$(CHIP_VIEW_LEFS),--lef $(lef))

eco-check-layout:
	$(MAKE) --no-print-directory chip-check-layout CHIP_LAYOUT_DEF=$(ECO_FINAL)/brx_chip.def \
	    CHIP_IR_TOP=$(ECO_SIGNOFF)/report.json CHIP_LAYOUT_REPORTS=$(ECO)/reports

eco-flat-timing:
	$(MAKE) --no-print-directory flat-timing FLAT=$(ECO)/flat FLAT_SIGNOFF_TOP=$(ECO_SIGNOFF)

# Capture runs on the ECO's netlist and on release 1.1's top from the same build, and the copy without the test-mode
# hold-off must fail it.
eco-gate:
	status=0; \
	$(MAKE) --no-print-directory gate-chip $(ECO_GATE) || status=1; \
	$(MAKE) --no-print-directory gate-capture gate-capture-fault $(ECO_CAPTURE) || status=1; \
	exit $$status
