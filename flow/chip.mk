CHIP = build/chip
CHIP_STAMPS = $(CHIP)/stamps
CHIP_SCRIPTS = flow/chip
CHIP_TOP = brx_chip

# KIT
CHIP_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
CHIP_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CHIP_STD_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
CHIP_IO_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
CHIP_SRAM = RM_IHPSG13_1P_256x32_c2_bm_bist
CHIP_SRAM_LEF = $(CHIP_SRAM_DIR)/lef/$(CHIP_SRAM).lef

# PARTITION VIEWS
# The partition flow writes the abstract. Before it exists, a local outline in
# the scratch folder can stand in for floorplan work.
CHIP_PARTITION_VIEWS ?= $(if $(wildcard build/demod/views/brx_demod.lef),build/demod/views,$(if $(wildcard $(CHIP)/scratch/brx_demod.lef),$(CHIP)/scratch,build/demod/views))
CHIP_PARTITION_LEF = $(CHIP_PARTITION_VIEWS)/brx_demod.lef
CHIP_PARTITION_LIB = $(CHIP_PARTITION_VIEWS)/brx_demod_$(1).lib

# LIBERTY BY CORNER
# The kit's SRAM and pad views are characterized at their own temperatures and
# I/O voltages beside the cells' corners.
CHIP_LIBS_SLOW = $(CHIP_STD_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(CHIP_IO_LIB_DIR)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $(CHIP_SRAM_DIR)/lib/$(CHIP_SRAM)_slow_1p08V_125C.lib \
    $(call CHIP_PARTITION_LIB,slow)
CHIP_LIBS_FAST = $(CHIP_STD_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(CHIP_IO_LIB_DIR)/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $(CHIP_SRAM_DIR)/lib/$(CHIP_SRAM)_fast_1p32V_m55C.lib \
    $(call CHIP_PARTITION_LIB,fast)

# SOURCES
# The design's file list wins where it exists. The partition is synthesized on
# its own and enters the top as a black box of its abstract, so its sources
# stay out of the top's synthesis.
# With CHIP_RTL_COMMIT set, the RTL and the file list come from that commit,
# unpacked under the build folder, so that edits in progress in the work tree
# stay out of the run.
CHIP_RTL_ROOT = $(if $(CHIP_RTL_COMMIT),$(CHIP)/rtl/$(CHIP_RTL_COMMIT),.)
ifneq ($(CHIP_RTL_COMMIT),)
$(shell test -d $(CHIP_RTL_ROOT) || (mkdir -p $(CHIP_RTL_ROOT) && git archive $(CHIP_RTL_COMMIT) rtl designs | tar -x -C $(CHIP_RTL_ROOT)))
endif
CHIP_JSON = $(CHIP_RTL_ROOT)/designs/brx_chip.json
CHIP_DESIGN_FILES = $(if $(wildcard $(CHIP_JSON)),$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CHIP_JSON)),$(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/chip/*.sv)))
CHIP_RTL = $(patsubst ./%,%,$(addprefix $(CHIP_RTL_ROOT)/,$(filter-out rtl/demod/%,$(CHIP_DESIGN_FILES))))
CHIP_FUNC_SDC = constraints/brx_chip_func.sdc
CHIP_SDCS = $(CHIP_FUNC_SDC) constraints/brx_chip_shift.sdc constraints/brx_chip_bist.sdc

# SYNTHESIS SETTINGS
CHIP_SYNTH_SETTINGS = CHIP_DONT_USE CHIP_KEEP_MODULES SYNTH_EFFORT
CHIP_DONT_USE = sg13g2_IOPad* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
CHIP_KEEP_MODULES = brx_sync* brx_clk_gate*

# FLOORPLAN SETTINGS
# The seal ring as the kit draws it ends 36.4 um inside the die edge, and the
# deck recommends 25 um from it to a bond pad (Pad.dR), so the bond pads stand
# 61.5 um in. The core ring of 16 um stands 2 um clear of the pad cells on the
# west and east. On the south the gap carries the 33 pad nets of the sample
# and output buses to the lower channel, and on the north the three clock and
# reset nets to the upper one; the ring's TopMetal2 there lies over the
# partitions' outer 15.12 um (four rows' height), where the top has no rows. The
# spine's height is derived in the specification's floorplan section.
CHIP_FLOORPLAN_SETTINGS = CHIP_SEAL_SPACE CHIP_RING_GAP CHIP_SOUTH_GAP CHIP_NORTH_GAP CHIP_RING_BAND CHIP_CHANNEL CHIP_SPINE_HEIGHT
CHIP_SEAL_SPACE = 61.5
CHIP_RING_GAP = 18
CHIP_SOUTH_GAP = 9.8
CHIP_NORTH_GAP = 4
CHIP_RING_BAND = 15.12
CHIP_CHANNEL = 29.76
CHIP_SPINE_HEIGHT = 257.04

# SCAN SETTINGS
CHIP_SCAN_SETTINGS = CHIP_SCAN_FLOPS
CHIP_SCAN_FLOPS = sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2 \
    sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2

# PLACEMENT SETTINGS
CHIP_PLACE_SETTINGS = CHIP_PLACE_DENSITY CHIP_PLACE_SEED CHIP_PLACE_DONT_USE CHIP_ROUTING_LAYERS \
    CHIP_DECAP_PITCH CHIP_DECAP_ARRAY_SHARE CHIP_DECAP_WINDOW CHIP_DECAP_WINDOW_STEP
CHIP_PLACE_DENSITY = 0.80
CHIP_PLACE_SEED = 1
# The top's rows are less than half full outside the spine, so its decap array keeps the denser grid of
# 41.28 um and a share of 4.5%. With the partition's 48.96 um and 4.3%, the spine's test-mode hold repair took
# 4,501 buffers in one run and global routing stopped on congestion.
CHIP_DECAP_PITCH = 41.28
CHIP_DECAP_ARRAY_SHARE = 0.045
CHIP_PLACE_DONT_USE = sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate*
CHIP_ROUTING_LAYERS = Metal2-TopMetal1

# REPAIR SETTINGS
CHIP_REPAIR_SETTINGS = CHIP_SETUP_MARGIN CHIP_MAX_UTILIZATION CHIP_PLACE_DONT_USE CHIP_ROUTING_LAYERS
CHIP_SETUP_MARGIN = 0.1
# The repairs' utilization counts the partitions and the SRAMs with the top's cells against the whole core. With
# the four result packers of release 1.6 in the top, placement left it at 96.1%, and the repairs found no room
# under 95% after placement and under 97% on the global routes. At 98% the top routed with the rows 96.6% full
# (release 1.6 record).
CHIP_MAX_UTILIZATION = 98

# CLOCK TREE SETTINGS
CHIP_CTS_SETTINGS = CHIP_CTS_ROOT_BUFFER CHIP_CTS_BUFFERS CHIP_CTS_CLUSTER_SIZE CHIP_CTS_CLUSTER_DIAMETER \
    CHIP_CTS_MAX_SKEW CHIP_SETUP_MARGIN CHIP_HOLD_MARGIN CHIP_PLACE_DONT_USE CHIP_ROUTING_LAYERS CHIP_SRAM_CLOCK_ADVANCE \
    CHIP_SPARE_REACH
CHIP_CTS_ROOT_BUFFER = sg13g2_buf_16
CHIP_CTS_BUFFERS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
CHIP_CTS_CLUSTER_SIZE = 8
# The top's registers are spread thinly along the spine, so a 60 um cluster
# held about three sinks and the tree took over 1,000 buffers.
CHIP_CTS_CLUSTER_DIAMETER = 100
CHIP_CTS_MAX_SKEW = 0.15
# Hold into the SRAMs' inputs needs this margin at the fast corner.
CHIP_HOLD_MARGIN = 0.1
# The SRAMs' clock pins join a branch of the tree that arrives this much ahead of the registers at the slow
# corner, as in the partition.
CHIP_SRAM_CLOCK_ADVANCE = 0.6

# ROUTING SETTINGS
CHIP_ROUTE_SETTINGS = CHIP_GRT_ADJUSTMENTS CHIP_ROUTE_SETUP_MARGIN CHIP_TEST_HOLD_MARGIN CHIP_MAX_UTILIZATION CHIP_DECAP_TILE CHIP_DECAP_SHARE CHIP_SPARE_REACH CHIP_SPARE_SHARE \
    CHIP_ANTENNA_MARGIN CHIP_FILL_CELLS CHIP_SETUP_MARGIN CHIP_HOLD_MARGIN CHIP_PLACE_DONT_USE CHIP_ROUTING_LAYERS \
    CHIP_CAP_MARGIN CHIP_PIN_SPAN
CHIP_GRT_ADJUSTMENTS = Metal2 0.3 Metal3 0.1 Metal4 0.15 Metal5 0.1 TopMetal1 0.1
# A read-data path from a west partition to the register file lost 0.15 ns
# from global to detailed routes, but a margin of 0.15 ns at global routing
# took enough cells into the spine's centre that detailed routing failed.
CHIP_ROUTE_SETUP_MARGIN = 0.1
# The test mode's capture paths need no margin for the SRAMs, and the full one
# took 700 buffers into the spine's centre, where routing then failed.
CHIP_TEST_HOLD_MARGIN = 0.03
# Two nets, one of them from a partition's read-data pin, came out up to 5%
# over their 300 fF limit once extracted, with 15% of margin on the global
# routes.
CHIP_CAP_MARGIN = 25
CHIP_PIN_SPAN = 1000
CHIP_DECAP_TILE = 25
CHIP_DECAP_SHARE = 0.05
CHIP_SPARE_REACH = 120
CHIP_SPARE_SHARE = 0.012
CHIP_ANTENNA_MARGIN = 30
CHIP_FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ECO SETTINGS
# The routed repair aims a little past zero on the extracted wires, as in the partition. Each corner's RC is
# sign-off's.
CHIP_ECO_SETTINGS = CHIP_ECO_SETUP_MARGIN CHIP_ECO_HOLD_MARGIN CHIP_ECO_RC_SCALES CHIP_DONT_USE CHIP_ROUTING_LAYERS \
    CHIP_ANTENNA_MARGIN CHIP_FILL_CELLS
CHIP_ECO_SETUP_MARGIN = 0.05
CHIP_ECO_HOLD_MARGIN = 0.05
CHIP_ECO_RC_SCALES = slow 1.12 fast 0.88

# FINAL SETTINGS
# Windows short of decap after routing take more in the gaps that no Metal1
# wire crosses. The window and step are the layout check's, and the share
# stands half a point above the specification's 4%.
CHIP_FINAL_SETTINGS = CHIP_DECAP_WINDOW CHIP_DECAP_WINDOW_STEP CHIP_DECAP_WINDOW_SHARE CHIP_DECAP_CLEARANCE CHIP_FILL_CELLS
CHIP_DECAP_WINDOW = 100
CHIP_DECAP_WINDOW_STEP = 10
CHIP_DECAP_WINDOW_SHARE = 0.045
CHIP_DECAP_CLEARANCE = 0.2

# CONTENT STAMPS
# A stamp changes only when its file's content does, so a stage is redone only
# where an input really changed, whatever the file dates say.
chip_stamp = $(addprefix $(CHIP_STAMPS)/,$(addsuffix .md5,$(1)))

$(CHIP_STAMPS)/%.md5: % chip-force
	@mkdir -p $(dir $@)
	@md5sum < $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

define chip_settings
$(CHIP)/settings/$(1).txt: chip-force
	@mkdir -p $$(dir $$@)
	@printf '%s\n' $$(foreach name,$(2),"$$(name)=$$($$(name))") > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call chip_settings,floorplan,$(CHIP_FLOORPLAN_SETTINGS)))
$(eval $(call chip_settings,synth,$(CHIP_SYNTH_SETTINGS)))
$(eval $(call chip_settings,scan,$(CHIP_SCAN_SETTINGS)))
$(eval $(call chip_settings,place,$(CHIP_PLACE_SETTINGS)))
$(eval $(call chip_settings,repair,$(CHIP_REPAIR_SETTINGS)))
$(eval $(call chip_settings,cts,$(CHIP_CTS_SETTINGS)))
$(eval $(call chip_settings,route,$(CHIP_ROUTE_SETTINGS)))
$(eval $(call chip_settings,eco,$(CHIP_ECO_SETTINGS)))
$(eval $(call chip_settings,final,$(CHIP_FINAL_SETTINGS)))

# The partition's views are stamped where they lie, without a rule that would
# rerun the partition flow from here. make demod-views writes them.
CHIP_VIEW_STAMPS = $(addprefix $(CHIP_STAMPS)/views/,brx_demod.lef brx_demod_slow.lib brx_demod_fast.lib)

$(CHIP_STAMPS)/views/%: chip-force
	@mkdir -p $(dir $@)
	@test -f $(CHIP_PARTITION_VIEWS)/$* || (echo "no partition view $(CHIP_PARTITION_VIEWS)/$*: make demod-views"; exit 1)
	@md5sum < $(CHIP_PARTITION_VIEWS)/$* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PRECIOUS: $(CHIP_STAMPS)/%.md5 $(CHIP_STAMPS)/views/%
.PHONY: chip-force
chip-force: ;

# SYNTHESIS
CHIP_NETLIST = $(CHIP)/synth/$(CHIP_TOP).v
CHIP_SYNTH_MACRO_LIBS = $(CHIP_IO_LIB_DIR)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $(CHIP_SRAM_DIR)/lib/$(CHIP_SRAM)_slow_1p08V_125C.lib $(call CHIP_PARTITION_LIB,slow)
CHIP_LEFS = $(CHIP_PLATFORM)/lef/sg13g2_io.lef $(CHIP_PLATFORM)/lef/bondpad_70x70.lef $(CHIP_SRAM_LEF) $(CHIP_PARTITION_LEF)

$(CHIP_NETLIST): $(call chip_stamp,$(CHIP_RTL) $(CHIP_FUNC_SDC) tools/synth.tcl) $(CHIP_VIEW_STAMPS) \
    $(CHIP)/settings/synth.txt
	@mkdir -p $(CHIP)/synth $(CHIP)/logs
	SYNTH_TOP=$(CHIP_TOP) SYNTH_OUT=$@ SYNTH_REPORTS=$(CHIP)/synth SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_STD_LIB=$(CHIP_STD_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
	SYNTH_MACRO_LIBS="$(CHIP_SYNTH_MACRO_LIBS)" \
	SYNTH_TECH_LEF=$(CHIP_PLATFORM)/lef/sg13g2_tech.lef SYNTH_STD_LEF=$(CHIP_PLATFORM)/lef/sg13g2_stdcell.lef \
	SYNTH_MACRO_LEFS="$(CHIP_LEFS)" SYNTH_DONT_USE="$(CHIP_DONT_USE)" SYNTH_KEEP_MODULES="$(CHIP_KEEP_MODULES)" \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_FILES="$(CHIP_RTL)" SYNTH_SDC=$(CHIP_FUNC_SDC) SYNTH_SDC_DIR=/opt/signoff \
	$(SYNTH_RUN) > $(CHIP)/logs/1_synth.log 2>&1 || (tail -20 $(CHIP)/logs/1_synth.log; exit 1)

# LAYOUT STAGES
# Every stage reads the libraries and the functional constraints, and saves
# its own database; stages that the open viewer or sign-off read also leave
# a DEF.
CHIP_LOAD = $(CHIP_SCRIPTS)/load.tcl
chip_inputs = $(call chip_stamp,$(1) $(CHIP_LOAD) $(CHIP_FUNC_SDC)) $(CHIP_VIEW_STAMPS) \
    $(addprefix $(CHIP)/settings/,$(addsuffix .txt,$(2)))

CHIP_ENV = CHIP_RESULTS=$(CHIP) CHIP_FLOW=$(CHIP_SCRIPTS) CHIP_SPINE_HEIGHT=$(CHIP_SPINE_HEIGHT) \
    CHIP_SEAL_SPACE=$(CHIP_SEAL_SPACE) CHIP_RING_GAP=$(CHIP_RING_GAP) CHIP_SOUTH_GAP=$(CHIP_SOUTH_GAP) CHIP_NORTH_GAP=$(CHIP_NORTH_GAP) CHIP_RING_BAND=$(CHIP_RING_BAND) CHIP_CHANNEL=$(CHIP_CHANNEL) CHIP_NETLIST=$(CHIP_NETLIST) CHIP_SDC=$(CHIP_FUNC_SDC) \
    PLATFORM_DIR=$(CHIP_PLATFORM) CHIP_SRAM_LEF=$(CHIP_SRAM_LEF) CHIP_PARTITION_LEF=$(CHIP_PARTITION_LEF) \
    CHIP_LIBS_SLOW="$(CHIP_LIBS_SLOW)" CHIP_LIBS_FAST="$(CHIP_LIBS_FAST)" \
    CHIP_SCAN_FLOPS="$(CHIP_SCAN_FLOPS)" CHIP_PLACE_DENSITY=$(CHIP_PLACE_DENSITY) CHIP_PLACE_SEED=$(CHIP_PLACE_SEED) \
    CHIP_DONT_USE="$(CHIP_PLACE_DONT_USE)" CHIP_ROUTING_LAYERS=$(CHIP_ROUTING_LAYERS) \
    CHIP_SETUP_MARGIN=$(CHIP_SETUP_MARGIN) CHIP_MAX_UTILIZATION=$(CHIP_MAX_UTILIZATION) \
    CHIP_CTS_ROOT_BUFFER=$(CHIP_CTS_ROOT_BUFFER) CHIP_CTS_BUFFERS="$(CHIP_CTS_BUFFERS)" \
    CHIP_CTS_CLUSTER_SIZE=$(CHIP_CTS_CLUSTER_SIZE) CHIP_CTS_CLUSTER_DIAMETER=$(CHIP_CTS_CLUSTER_DIAMETER) \
    CHIP_CTS_MAX_SKEW=$(CHIP_CTS_MAX_SKEW) CHIP_HOLD_MARGIN=$(CHIP_HOLD_MARGIN) CHIP_SRAM_CLOCK_ADVANCE=$(CHIP_SRAM_CLOCK_ADVANCE) \
    CHIP_GRT_ADJUSTMENTS="$(CHIP_GRT_ADJUSTMENTS)" CHIP_DECAP_TILE=$(CHIP_DECAP_TILE) \
    CHIP_DECAP_SHARE=$(CHIP_DECAP_SHARE) CHIP_SPARE_REACH=$(CHIP_SPARE_REACH) CHIP_SPARE_SHARE=$(CHIP_SPARE_SHARE) \
    CHIP_ANTENNA_MARGIN=$(CHIP_ANTENNA_MARGIN) CHIP_FILL_CELLS="$(CHIP_FILL_CELLS)" CHIP_MODE_SDCS="$(CHIP_SDCS)" \
    CHIP_SHIFT_SDC=constraints/brx_chip_shift.sdc CHIP_TEST_HOLD_MARGIN=$(CHIP_TEST_HOLD_MARGIN) \
    CHIP_ROUTE_SETUP_MARGIN=$(CHIP_ROUTE_SETUP_MARGIN) CHIP_CAP_MARGIN=$(CHIP_CAP_MARGIN) CHIP_PIN_SPAN=$(CHIP_PIN_SPAN) \
    CHIP_DECAP_WINDOW=$(CHIP_DECAP_WINDOW) CHIP_DECAP_WINDOW_STEP=$(CHIP_DECAP_WINDOW_STEP) \
    CHIP_DECAP_WINDOW_SHARE=$(CHIP_DECAP_WINDOW_SHARE) CHIP_DECAP_CLEARANCE=$(CHIP_DECAP_CLEARANCE) \
    CHIP_DECAP_PITCH=$(CHIP_DECAP_PITCH) CHIP_DECAP_ARRAY_SHARE=$(CHIP_DECAP_ARRAY_SHARE)

define chip_run
	@mkdir -p $(CHIP)/logs $(CHIP)/reports
	$(CHIP_ENV) $(3) $(PNR_RUN) -log $(CHIP)/logs/$(1).log $(CHIP_SCRIPTS)/$(2) > /dev/null 2>&1 \
	    || (tail -30 $(CHIP)/logs/$(1).log; exit 1)
endef

$(CHIP)/2_floorplan.odb: $(call chip_inputs,$(CHIP_NETLIST) $(addprefix $(CHIP_SCRIPTS)/,floorplan.tcl pad_ring.tcl macros.tcl power_grid.tcl),floorplan)
	$(call chip_run,2_floorplan,floorplan.tcl)

$(CHIP)/3_scan_swap.odb: $(call chip_inputs,$(CHIP)/2_floorplan.odb $(CHIP_SCRIPTS)/scan_swap.tcl,scan)
	$(call chip_run,3_scan_swap,scan_swap.tcl)

$(CHIP)/4_global_place.odb: $(call chip_inputs,$(CHIP)/3_scan_swap.odb $(CHIP_SCRIPTS)/global_place.tcl flow/decap_array.tcl,place)
	$(call chip_run,4_global_place,global_place.tcl)

$(CHIP)/5_scan_stitch.odb: $(call chip_inputs,$(CHIP)/4_global_place.odb $(CHIP_NETLIST) $(addprefix $(CHIP_SCRIPTS)/,scan_stitch.tcl synchronizers.tcl),scan)
	$(call chip_run,5_scan_stitch,scan_stitch.tcl)

$(CHIP)/6_repair.odb: $(call chip_inputs,$(CHIP)/5_scan_stitch.odb $(CHIP_NETLIST) $(addprefix $(CHIP_SCRIPTS)/,repair.tcl synchronizers.tcl),place repair)
	$(call chip_run,6_repair,repair.tcl)

$(CHIP)/7_placed.odb: $(call chip_inputs,$(CHIP)/6_repair.odb $(addprefix $(CHIP_SCRIPTS)/,detail_place.tcl placement_report.tcl),place)
	$(call chip_run,7_placed,detail_place.tcl)

# From the clock tree on, each stage also reports every mode.
CHIP_MODE_INPUTS = $(CHIP_SCRIPTS)/modes.tcl $(CHIP_SDCS)

$(CHIP)/8_cts.odb: $(call chip_inputs,$(CHIP)/7_placed.odb $(CHIP_SCRIPTS)/cts.tcl $(CHIP_SCRIPTS)/spares.tcl flow/memory_clocks.tcl $(CHIP_MODE_INPUTS),cts)
	$(call chip_run,8_cts,cts.tcl)

$(CHIP)/9_global_route.odb: $(call chip_inputs,$(CHIP)/8_cts.odb $(CHIP_SCRIPTS)/global_route.tcl $(CHIP_SCRIPTS)/spares.tcl $(CHIP_MODE_INPUTS),route)
	$(call chip_run,9_global_route,global_route.tcl)

$(CHIP)/10_route.odb: $(call chip_inputs,$(CHIP)/9_global_route.odb $(CHIP_SCRIPTS)/detail_route.tcl $(CHIP_MODE_INPUTS),route)
	$(call chip_run,10_route,detail_route.tcl)

$(CHIP)/10_eco.odb: $(call chip_inputs,$(CHIP)/10_route.odb $(CHIP_SCRIPTS)/eco.tcl flow/corner_spef.tcl $(FLOW_HOOK_TIMING),eco)
	$(call chip_run,10_eco,eco.tcl,CHIP_RCX_RULES=$(CHIP_RCX_RULES) CHIP_ECO_SETUP_MARGIN=$(CHIP_ECO_SETUP_MARGIN) \
	    CHIP_ECO_HOLD_MARGIN=$(CHIP_ECO_HOLD_MARGIN) CHIP_ECO_RC_SCALES="$(CHIP_ECO_RC_SCALES)")

$(CHIP)/11_final.odb: $(call chip_inputs,$(CHIP)/10_eco.odb $(CHIP_SCRIPTS)/final.tcl flow/decap_windows.tcl,final)
	$(call chip_run,11_final,final.tcl)

# Each stage writes its DEF beside its database. The check below gives these
# rules a recipe, so that make reads the DEF's new date and redoes what
# depends on it.
$(CHIP)/2_floorplan.def: $(CHIP)/2_floorplan.odb
	@test -f $@
$(CHIP)/7_placed.def: $(CHIP)/7_placed.odb
	@test -f $@
$(CHIP)/8_cts.def: $(CHIP)/8_cts.odb
	@test -f $@
$(CHIP)/10_route.def: $(CHIP)/10_route.odb
	@test -f $@
$(CHIP)/10_eco.def: $(CHIP)/10_eco.odb
	@test -f $@
$(CHIP)/11_final.def: $(CHIP)/11_final.odb
	@test -f $@
$(CHIP)/reports/scan_chains.txt: $(CHIP)/5_scan_stitch.odb
	@test -f $@

# The router draws no pictures, so the open viewer reads the DEF instead.
CHIP_VIEW_RUN = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 4 -exit
# um per pixel of the whole-die pictures, about 850 pixels across
CHIP_PICTURE_RESOLUTION = 4.0
CHIP_VIEW_LEFS = $(CHIP_PLATFORM)/lef/sg13g2_tech.lef $(CHIP_PLATFORM)/lef/sg13g2_stdcell.lef $(CHIP_LEFS)

$(CHIP)/%.png: $(call chip_stamp,$(CHIP)/%.def $(CHIP_SCRIPTS)/picture.tcl)
	CHIP_VIEW_LEFS="$(CHIP_VIEW_LEFS)" CHIP_PICTURE_DEF=$(CHIP)/$*.def CHIP_PICTURE=$@ \
	CHIP_PICTURE_RESOLUTION=$(CHIP_PICTURE_RESOLUTION) \
	$(CHIP_VIEW_RUN) -log $(CHIP)/logs/$*_picture.log $(CHIP_SCRIPTS)/picture.tcl > /dev/null 2>&1 \
	    || (tail -20 $(CHIP)/logs/$*_picture.log; exit 1)

# GDS
# The router's DEF is streamed with the cells', pads', SRAMs' and the
# partition's own layouts, the kit's seal ring is placed around the die, and
# fill is added in the top cell, over the partitions' metal too, since they
# bring none. Until the partition's GDS exists, the partition stays an empty
# cell and the GDS is incomplete. The final folder also keeps the routed
# netlist, with its scan chains and buffers. The cell layouts go by absolute
# paths, because the DEF reader looks for relative ones beside the DEF and
# leaves a macro empty where it finds none.
CHIP_FINAL ?= $(CHIP)/final
CHIP_PARTITION_GDS = build/demod/final/brx_demod.gds
CHIP_GDS_FILES = $(CHIP_PLATFORM)/gds/sg13g2_stdcell.gds $(CHIP_PLATFORM)/gds/sg13g2_io.gds \
    $(CHIP_PLATFORM)/gds/bondpad_70x70.gds $(CHIP_SRAM_DIR)/gds/$(CHIP_SRAM).gds $(wildcard $(CHIP_PARTITION_GDS))
CHIP_KLAYOUT = KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout PDK=ihp-sg13g2 klayout -n sg13g2 -zz
CHIP_FILL_KEEP_OUT = RM_IHPSG13 sg13g2_IOPad sg13g2_Corner bondpad
CHIP_FILL_OVER = brx_demod
CHIP_FILL_THREADS = 4

# The seal ring's PCell takes the die's height as its width.
$(CHIP)/gds/sealring.gds: $(CHIP)/11_final.def
	@mkdir -p $(dir $@)
	$(CHIP_KLAYOUT) -r $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py \
	    $$(awk '/^DIEAREA/ {printf "-rd width=%g -rd height=%g", ($$8 - $$4) / 1000, ($$7 - $$3) / 1000}' $<) \
	    -rd output=$(abspath $@) > $(CHIP)/logs/11_sealring.log 2>&1 || (tail -20 $(CHIP)/logs/11_sealring.log; exit 1)

$(CHIP)/gds/brx_chip_unfilled.gds: $(CHIP)/11_final.def $(CHIP)/gds/sealring.gds $(call chip_stamp,$(CHIP_SCRIPTS)/stream.py) \
    $(CHIP_GDS_FILES)
	CHIP_STREAM_DEF=$< CHIP_STREAM_LEFS="$(abspath $(CHIP_VIEW_LEFS))" CHIP_STREAM_GDS="$(abspath $(CHIP_GDS_FILES))" \
	CHIP_STREAM_MAP=$(CHIP_PLATFORM)/sg13g2.map CHIP_SEAL_RING=$(CHIP)/gds/sealring.gds CHIP_STREAM_OUT=$@ \
	CHIP_STREAM_ABSENT="$(if $(wildcard $(CHIP_PARTITION_GDS)),,brx_demod)" \
	klayout -zz -r $(CHIP_SCRIPTS)/stream.py > $(CHIP)/logs/11_stream.log 2>&1 || (tail -20 $(CHIP)/logs/11_stream.log; exit 1)

$(CHIP_FINAL)/brx_chip.gds: $(CHIP)/gds/brx_chip_unfilled.gds $(call chip_stamp,$(CHIP_SCRIPTS)/fill.py)
	@mkdir -p $(dir $@)
	CHIP_FILL_IN=$< CHIP_FILL_OUT=$@ CHIP_FILL_KEEP_OUT="$(CHIP_FILL_KEEP_OUT)" CHIP_FILL_OVER="$(CHIP_FILL_OVER)" \
	CHIP_FILL_THREADS=$(CHIP_FILL_THREADS) \
	klayout -zz -r $(CHIP_SCRIPTS)/fill.py > $(CHIP)/logs/12_fill.log 2>&1 || (tail -20 $(CHIP)/logs/12_fill.log; exit 1)

$(CHIP_FINAL)/brx_chip.def: $(CHIP)/11_final.def
	@mkdir -p $(dir $@)
	cp $< $@
	cp $(CHIP)/11_final.v $(CHIP_FINAL)/brx_chip.v

# PARASITICS
# Each corner's SPEF of the routed top stands beside its netlist, for hand-off and for flat timing. The kit's
# extraction rules hold a single nominal model, so every corner is extracted with that one file.
CHIP_RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

$(CHIP_FINAL)/brx_chip_%.spef: $(call chip_inputs,$(CHIP)/11_final.odb $(CHIP_SCRIPTS)/spef.tcl,)
	@mkdir -p $(dir $@)
	$(call chip_run,13_spef_$*,spef.tcl,CHIP_SPEF_DB=$(CHIP)/11_final.odb CHIP_RCX_RULES=$(CHIP_RCX_RULES) CHIP_SPEF_OUT=$@)

# CHECKS
.PHONY: chip-synth chip-floorplan chip-place chip-cts chip-global-route chip-route chip-gds chip-spef chip-check chip-check-route
chip-synth: $(CHIP_NETLIST)
chip-floorplan: $(CHIP)/2_floorplan.odb $(CHIP)/2_floorplan.png
chip-place: $(CHIP)/7_placed.def $(CHIP)/7_placed.png
chip-cts: $(CHIP)/8_cts.def
chip-global-route: $(CHIP)/9_global_route.odb
chip-route: $(CHIP)/10_route.def $(CHIP)/10_eco.def
chip-gds: $(CHIP_FINAL)/brx_chip.def $(CHIP_FINAL)/brx_chip.gds
chip-spef: $(foreach c,slow typ fast,$(CHIP_FINAL)/brx_chip_$(c).spef)
chip-check: $(CHIP)/7_placed.def $(CHIP)/settings/floorplan.txt
	python3 flow/check_chip_floorplan.py --def $(CHIP)/7_placed.def --netlist $(CHIP_NETLIST) --settings $(CHIP)/settings/floorplan.txt --pending signoff/pending \
	    --limits signoff/brx_chip.limits.toml $(foreach lef,$(CHIP_VIEW_LEFS),--lef $(lef))

# The layout's own targets are read from whatever DEF and sign-off reports lie there, so that the check never
# starts a flow stage. The drop of both levels is summed for each rail.
CHIP_LAYOUT_DEF ?= $(CHIP_FINAL)/brx_chip.def
CHIP_IR_PARTITION ?= build/signoff/brx_demod/report.json
CHIP_IR_TOP ?= build/signoff/brx_chip/report.json
CHIP_LAYOUT_REPORTS ?= $(CHIP)/reports

.PHONY: chip-check-layout
chip-check-layout:
	@mkdir -p $(CHIP_LAYOUT_REPORTS)
	status=0; \
	python3 flow/check_layout.py top --def $(CHIP_LAYOUT_DEF) --report $(CHIP_LAYOUT_REPORTS)/layout_targets.txt \
	    $(foreach lef,$(CHIP_VIEW_LEFS),--lef $(lef)) || status=1; \
	python3 flow/check_layout.py ir --partition-report $(CHIP_IR_PARTITION) --top-report $(CHIP_IR_TOP) \
	    --report $(CHIP_LAYOUT_REPORTS)/ir_split.txt || status=1; \
	exit $$status

# The routed layout is also held to its row fill.
chip-check-route: $(CHIP_FINAL)/brx_chip.def $(CHIP)/settings/floorplan.txt
	python3 flow/check_chip_floorplan.py --def $(CHIP_FINAL)/brx_chip.def --netlist $(CHIP_NETLIST) --settings $(CHIP)/settings/floorplan.txt --pending signoff/pending --routed \
	    --limits signoff/brx_chip.limits.toml $(foreach lef,$(CHIP_VIEW_LEFS),--lef $(lef))
