DEMOD = build/demod
DEMOD_STAMPS = $(DEMOD)/stamps
DEMOD_SCRIPTS = flow/demod
DEMOD_TOP = brx_demod

# KIT
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
STDCELL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export STD_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export STD_LIB_DIR = $(PLATFORM_DIR)/lib
export SRAM_DIR
export DEMOD_MACROS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

# SOURCES
# DEMOD_COMMIT=REV takes the RTL of that commit, unpacked under the build folder, so that edits in progress
# stay out of a run. The design file list wins where it exists; otherwise the common wrappers come before the
# partition.
DEMOD_SOURCE = $(if $(DEMOD_COMMIT),$(DEMOD)/source/$(DEMOD_COMMIT)/)
ifneq ($(DEMOD_COMMIT),)
$(shell mkdir -p $(DEMOD_SOURCE) && git archive $(DEMOD_COMMIT) rtl designs | tar -x -C $(DEMOD_SOURCE))
endif
DEMOD_JSON = $(DEMOD_SOURCE)designs/brx_demod.json
DEMOD_RTL = $(if $(wildcard $(DEMOD_JSON)),$(addprefix $(DEMOD_SOURCE),$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DEMOD_JSON))),$(sort $(wildcard $(DEMOD_SOURCE)rtl/common/*.sv)) $(sort $(wildcard $(DEMOD_SOURCE)rtl/demod/*.sv)))
DEMOD_FUNC_SDC = constraints/brx_demod_func.sdc
DEMOD_SDCS = $(DEMOD_FUNC_SDC) constraints/brx_demod_shift.sdc constraints/brx_demod_bist.sdc

# SYNTHESIS SETTINGS
DEMOD_SYNTH_SETTINGS = SYNTH_DONT_USE SYNTH_KEEP_MODULES DEMOD_SYNTH_EFFORT
export SYNTH_DONT_USE = sg13g2_IOPad* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
export SYNTH_KEEP_MODULES = brx_sync* brx_clk_gate*

# FLOORPLAN SETTINGS
# The outline is the height that the chip's 7 mm2 die leaves each partition row and the width that the side
# corridors leave (the specification's floorplan section). Core rows stop one row short of the north edge, which
# meets the spine's rows, and reach the south edge, which faces the pad ring's gap.
DEMOD_FLOORPLAN_SETTINGS = DIE_AREA CORE_MARGIN_X CORE_MARGIN_Y CORE_MARGIN_SOUTH MACRO_HALO_SIDE MACRO_HALO_PINS MACRO_PIN_BAND \
    PIN_LAYER PIN_WINDOW_MARGIN \
    MIN_ROUTING_LAYER MAX_ROUTING_LAYER PDN_RAIL_WIDTH PDN_TM1_WIDTH PDN_TM1_PITCH \
    PDN_SRAM_M5_WIDTH PDN_SRAM_M5_PITCH
export DIE_AREA = 0 0 1364.64 574.56
export CORE_MARGIN_X = 2.88
export CORE_MARGIN_Y = 3.78
export CORE_MARGIN_SOUTH = 0
# With the SRAMs clocked ahead of their input registers, few hold buffers stand in front of their pins, and
# rows 4 um from the pin edge routed without a band kept half empty (partition area record). The sides carry
# no pins and keep 5 um.
export MACRO_HALO_SIDE = 5
export MACRO_HALO_PINS = 4
export MACRO_PIN_BAND = 0
export PIN_LAYER = Metal2
export PIN_WINDOW_MARGIN = 20
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PDN_RAIL_WIDTH = 0.44
# The TopMetal1 straps of each net stand 30 um apart, so that no rail ends more than 30 um beyond a via stack
# where the rows stop at a macro halo; at 60 um those rail ends dropped 41 mV in a trial.
export PDN_TM1_WIDTH = 4.0
export PDN_TM1_PITCH = 30.0
export PDN_SRAM_M5_WIDTH = 3.0
export PDN_SRAM_M5_PITCH = 20.0

# SCAN SETTINGS
DEMOD_SCAN_SETTINGS = SCAN_CHAINS SCAN_FLOPS
export SCAN_CHAINS = 4
export SCAN_FLOPS = sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2 \
    sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2

# PLACEMENT SETTINGS
DEMOD_PLACE_SETTINGS = PLACE_DENSITY PLACE_SEED DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER SPARE_PITCH SPARE_SHARE \
    DECAP_TILE DECAP_SHARE DECAP_PITCH DECAP_ARRAY_SHARE DECAP_WINDOW DECAP_WINDOW_STEP
export PLACE_DENSITY = 0.70
# The placer's seed moves paths within about 0.3 ns in rows this full. With the search over symbols 3 to
# 15, seeds 2 and 3 filled the rows past the global-route repair's bound of 95%, and seed 1 ended the
# routed repair 0.09 ns over (partition release 1.5 record).
export PLACE_SEED = 1
# A grid of 196 um gives seven columns and three lines of clusters, which leave every point of the core within
# 195 um of a cluster's centre, under the 200 um that the specification allows. Clock and hold buffers come
# later, so the clusters take 1.1% of the instances here, which two sets a cluster give; at 1.2% the partition's
# 32,000 instances took a third set, 1.8% (partition release 1.6 record).
export SPARE_PITCH = 196
export SPARE_SHARE = 0.011
# The decap array's grid of 86 um gives 2.3% of the row length, and the windows short of 2.0% of the row area
# still free take the rest. The rows end 97% full, and an array at 4.5% of the free rows left the routed
# partition 0.5 ns short of setup where one at 3% met (partition area record). With the acquisition's
# interpolation the array takes 2.0%: at 2.5% the electrical repair on the global routes found the rows 95.5%
# full in every attempt (partition release 1.4 record). The passes by tile of 50 um after placement and by
# window after routing top up towards 4.1% of the logic area where gaps remain. With the timing discriminator of
# release 1.6 the logic grew by about 12,000 um2, and the array goes to a grid of 172 um and 1.0%: at 2.0% the
# placement's repair found no room (partition release 1.6 record).
export DECAP_TILE = 50
export DECAP_SHARE = 0.041
export DECAP_PITCH = 172
export DECAP_ARRAY_SHARE = 0.010

# REPAIR SETTINGS
DEMOD_REPAIR_SETTINGS = SETUP_SLACK_MARGIN DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MAX_UTILIZATION RECOVER_AREA
export SETUP_SLACK_MARGIN = 0.0
# After setup repair on the placement, cells on paths with slack to spare are made smaller, for all of them
# (percent of the paths): that gave back about 3,000 um2 of rows in the 574.56 um outline (partition area record).
export RECOVER_AREA = 100
# The electrical repair may fill the rows to 97%: the outline routed at 93% (partition area record), and at
# release 1.6 at 97%, where a limit of 95% or 96% left the repair on the global routes short of room
# (partition release 1.6 record).
export MAX_UTILIZATION = 97
export DONT_USE_CELLS = sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate*

# CLOCK TREE SETTINGS
# Hold into the SRAMs' inputs needs a tenth of a nanosecond in hand at sign-off.
DEMOD_CTS_SETTINGS = CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_MAX_SKEW \
    HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN DONT_USE_CELLS SRAM_CLOCK_ADVANCE
export CTS_ROOT_BUFFER = sg13g2_buf_16
export CTS_BUFFERS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_MAX_SKEW = 0.15
export HOLD_SLACK_MARGIN = 0.1
# The SRAMs' clock pins join a branch of the tree that arrives this much ahead of the registers at the slow
# corner, which covers most of their input hold and gives the read paths as much again.
export SRAM_CLOCK_ADVANCE = 0.6

# ROUTING SETTINGS
DEMOD_ROUTE_SETTINGS = GRT_LAYER_ADJUSTMENTS MIN_ROUTING_LAYER MAX_ROUTING_LAYER DONT_USE_CELLS \
    SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN ANTENNA_MARGIN
export GRT_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export ANTENNA_MARGIN = 30

# ECO SETTINGS
# The routed repair aims a little past zero, since sign-off's extraction read the routed partition up to 0.1 ns
# better than the flow's (routed gate record). Each corner's RC is sign-off's.
DEMOD_ECO_SETTINGS = ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_RC_SCALES MAX_UTILIZATION DONT_USE_CELLS
export ECO_SETUP_MARGIN = 0.05
export ECO_HOLD_MARGIN = 0.05
export ECO_RC_SCALES = slow 1.12 fast 0.88

# FINAL SETTINGS
# Windows short of decap after routing take more in the gaps that no Metal1 wire crosses. The window and step are
# the layout check's, and the share stands half a point above the specification's 4%.
DEMOD_FINAL_SETTINGS = DECAP_WINDOW DECAP_WINDOW_STEP DECAP_WINDOW_SHARE DECAP_CLEARANCE
export DECAP_WINDOW = 100
export DECAP_WINDOW_STEP = 10
export DECAP_WINDOW_SHARE = 0.045
export DECAP_CLEARANCE = 0.2

# CONTENT STAMPS
# Each input's stamp changes only when its content does, so a stage is redone only where an input really changed.
demod_stamp = $(addprefix $(DEMOD_STAMPS)/,$(addsuffix .md5,$(1)))

.PRECIOUS: $(DEMOD_STAMPS)/%.md5
$(DEMOD_STAMPS)/%.md5: % demod-force
	@mkdir -p $(dir $@)
	@md5sum < $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The settings of a stage are stamped like a file.
define demod_settings
$(DEMOD)/settings/$(1).txt: demod-force
	@mkdir -p $$(dir $$@)
	@printf '%s\n' $$(foreach name,$(2),"$$(name)=$$($$(name))") > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call demod_settings,synth,$(DEMOD_SYNTH_SETTINGS)))
$(eval $(call demod_settings,floorplan,$(DEMOD_FLOORPLAN_SETTINGS)))
$(eval $(call demod_settings,scan,$(DEMOD_SCAN_SETTINGS)))
$(eval $(call demod_settings,place,$(DEMOD_PLACE_SETTINGS)))
$(eval $(call demod_settings,repair,$(DEMOD_REPAIR_SETTINGS)))
$(eval $(call demod_settings,cts,$(DEMOD_CTS_SETTINGS)))
$(eval $(call demod_settings,route,$(DEMOD_ROUTE_SETTINGS)))
$(eval $(call demod_settings,eco,$(DEMOD_ECO_SETTINGS)))
$(eval $(call demod_settings,final,$(DEMOD_FINAL_SETTINGS)))

.PHONY: demod-force
demod-force: ;

# STAGES
export DEMOD_BUILD = $(DEMOD)
export DEMOD_NETLIST = $(DEMOD)/synth/$(DEMOD_TOP).v
export DEMOD_SDC = $(DEMOD_FUNC_SDC)
export DEMOD_SHIFT_SDC = constraints/brx_demod_shift.sdc
DEMOD_LIBRARIES = $(DEMOD_SCRIPTS)/libraries.tcl

$(DEMOD_NETLIST): $(call demod_stamp,$(DEMOD_RTL) $(DEMOD_FUNC_SDC) tools/synth.tcl $(DEMOD)/settings/synth.txt)
	@mkdir -p $(DEMOD)/synth $(DEMOD)/logs
	SYNTH_TOP=$(DEMOD_TOP) SYNTH_OUT=$@ SYNTH_REPORTS=$(DEMOD)/synth SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_STD_LIB=$(STDCELL_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	SYNTH_MACRO_LIBS="$(foreach m,$(DEMOD_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)" \
	SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_STD_LEF=$(STD_LEF) \
	SYNTH_MACRO_LEFS="$(foreach m,$(DEMOD_MACROS),$(SRAM_DIR)/lef/$(m).lef)" \
	SYNTH_EFFORT=$(DEMOD_SYNTH_EFFORT) SYNTH_FILES="$(DEMOD_RTL)" SYNTH_SDC=$(DEMOD_FUNC_SDC) SYNTH_SDC_DIR=/opt/signoff \
	$(SYNTH_RUN) > $(DEMOD)/logs/1_synth.log 2>&1 || (tail -20 $(DEMOD)/logs/1_synth.log; exit 1)

demod_stage_inputs = $(call demod_stamp,$(1) $(DEMOD_LIBRARIES) $(DEMOD_FUNC_SDC) $(FLOW_HOOKS)) $(addprefix $(DEMOD)/settings/,$(addsuffix .txt,$(2)))

define demod_run
	@mkdir -p $(DEMOD)/logs $(DEMOD)/reports
	$(3) $(PNR_RUN) -log $(DEMOD)/logs/$(1).log $(DEMOD_SCRIPTS)/$(2) > /dev/null 2>&1 \
	    || (tail -30 $(DEMOD)/logs/$(1).log; exit 1)
endef

$(DEMOD)/2_floorplan.odb: $(call demod_stage_inputs,$(DEMOD_NETLIST) $(addprefix $(DEMOD_SCRIPTS)/,floorplan.tcl macros.tcl pins.tcl pdn.tcl),floorplan)
	$(call demod_run,2_floorplan,floorplan.tcl)

$(DEMOD)/3_scan_swap.odb: $(call demod_stage_inputs,$(DEMOD)/2_floorplan.odb $(DEMOD_SCRIPTS)/scan_swap.tcl,scan)
	$(call demod_run,3_scan_swap,scan_swap.tcl)

$(DEMOD)/4_global_place.odb: $(call demod_stage_inputs,$(DEMOD)/3_scan_swap.odb $(DEMOD_SCRIPTS)/global_place.tcl flow/decap_array.tcl,place)
	$(call demod_run,4_global_place,global_place.tcl)

$(DEMOD)/5_scan_stitch.odb: $(call demod_stage_inputs,$(DEMOD)/4_global_place.odb $(DEMOD_NETLIST) $(DEMOD_SCRIPTS)/scan_stitch.tcl,scan)
	$(call demod_run,5_scan_stitch,scan_stitch.tcl)

$(DEMOD)/6_repair.odb: $(call demod_stage_inputs,$(DEMOD)/5_scan_stitch.odb $(DEMOD_SCRIPTS)/repair.tcl $(DEMOD_SCRIPTS)/reset_tree.tcl,repair)
	$(call demod_run,6_repair,repair.tcl)

$(DEMOD)/7_placed.odb: $(call demod_stage_inputs,$(DEMOD)/6_repair.odb $(DEMOD_SCRIPTS)/detail_place.tcl $(DEMOD_SCRIPTS)/decap.tcl,place)
	$(call demod_run,7_placed,detail_place.tcl)

$(DEMOD)/7_placed.def: $(DEMOD)/7_placed.odb
	@test -f $@

$(DEMOD)/8_cts.odb: $(call demod_stage_inputs,$(DEMOD)/7_placed.odb $(DEMOD_SCRIPTS)/cts.tcl flow/memory_clocks.tcl,cts)
	$(call demod_run,8_cts,cts.tcl,DEMOD_CORNERS="slow fast")

$(DEMOD)/8_cts.def: $(DEMOD)/8_cts.odb
	@test -f $@

$(DEMOD)/9_global_route.odb: $(call demod_stage_inputs,$(DEMOD)/8_cts.odb $(DEMOD_SCRIPTS)/global_route.tcl $(DEMOD_SCRIPTS)/decap.tcl $(DEMOD_SHIFT_SDC),route)
	$(call demod_run,9_global_route,global_route.tcl,DEMOD_CORNERS="slow typ fast")

$(DEMOD)/10_route.odb: $(call demod_stage_inputs,$(DEMOD)/9_global_route.odb $(DEMOD_SCRIPTS)/detail_route.tcl,route)
	$(call demod_run,10_route,detail_route.tcl,DEMOD_CORNERS="slow fast")

$(DEMOD)/10_route.def: $(DEMOD)/10_route.odb
	@test -f $@

# ECO
# The routed database is timed on its extracted wires and repaired where it misses, and only the nets whose
# cells changed are routed again.
$(DEMOD)/10_eco.odb: $(call demod_stage_inputs,$(DEMOD)/10_route.odb $(DEMOD_SCRIPTS)/eco.tcl flow/corner_spef.tcl,route eco)
	$(call demod_run,10_eco,eco.tcl,DEMOD_CORNERS="slow fast")

$(DEMOD)/10_eco.def: $(DEMOD)/10_eco.odb
	@test -f $@

$(DEMOD)/2_floorplan.def: $(DEMOD)/2_floorplan.odb
	@test -f $@

# FINAL
# The final database gets its fill, and the GDS is streamed from its DEF with the kit's layer map and the cells'
# own layouts.
export DEMOD_FINAL = $(DEMOD)/final
DEMOD_FINAL_DEF = $(DEMOD_FINAL)/$(DEMOD_TOP).def
DEMOD_GDS = $(DEMOD_FINAL)/$(DEMOD_TOP).gds
DEMOD_CELL_GDS = $(STDCELL_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(DEMOD_MACROS),$(SRAM_DIR)/gds/$(m).gds)

$(DEMOD)/11_final.odb: $(call demod_stage_inputs,$(DEMOD)/10_eco.odb $(DEMOD_SCRIPTS)/final.tcl flow/decap_windows.tcl,final)
	@mkdir -p $(DEMOD_FINAL)
	$(call demod_run,11_final,final.tcl)

$(DEMOD_FINAL_DEF): $(DEMOD)/11_final.odb
	@test -f $@

$(DEMOD_GDS): $(call demod_stamp,$(DEMOD_FINAL_DEF) $(DEMOD_SCRIPTS)/stream.py)
	klayout -zz -r $(DEMOD_SCRIPTS)/stream.py -rd design=$(DEMOD_FINAL_DEF) -rd out=$@ \
	    -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd lefs="$(DEMOD_LEFS)" \
	    -rd cells="$(DEMOD_CELL_GDS)" > $(DEMOD)/logs/12_stream.log 2>&1 || (tail -20 $(DEMOD)/logs/12_stream.log; exit 1)

# PICTURES
# The open viewer draws a DEF with the cells' LEF outlines; a routed picture 800 pixels wide stays under 300 kB.
DEMOD_LEFS = $(TECH_LEF) $(STD_LEF) $(foreach m,$(DEMOD_MACROS),$(SRAM_DIR)/lef/$(m).lef)
DEMOD_PICTURE_WIDTH = 800

$(DEMOD)/%.png: $(DEMOD_STAMPS)/$(DEMOD)/%.def.md5 $(call demod_stamp,$(DEMOD_SCRIPTS)/picture.py)
	klayout -zz -r $(DEMOD_SCRIPTS)/picture.py -rd design=$(DEMOD)/$*.def -rd lefs="$(DEMOD_LEFS)" -rd out=$@ \
	    -rd width=$(DEMOD_PICTURE_WIDTH) > $(DEMOD)/logs/$*_picture.log 2>&1 || (tail -20 $(DEMOD)/logs/$*_picture.log; exit 1)

# VIEWS
# The abstract and the timing views come from the final database, so they carry its pins, grid, tree latency and
# extracted wires. Each timing view is written in a session with only its own corner loaded.
DEMOD_VIEWS = $(DEMOD)/views
DEMOD_VIEW_SOURCE ?= $(DEMOD)/11_final.odb
DEMOD_VIEW_ESTIMATE ?= 0
export RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

$(DEMOD_VIEWS)/$(DEMOD_TOP).sdc: $(call demod_stamp,$(DEMOD_FUNC_SDC))
	@mkdir -p $(dir $@)
	grep -v '^ *set_driving_cell' $(DEMOD_FUNC_SDC) > $@

$(DEMOD_VIEWS)/$(DEMOD_TOP).lef: $(call demod_stage_inputs,$(DEMOD_VIEW_SOURCE) $(DEMOD_SCRIPTS)/abstract.tcl,)
	@mkdir -p $(dir $@)
	$(call demod_run,13_abstract,abstract.tcl,DEMOD_VIEW_DB=$(DEMOD_VIEW_SOURCE) DEMOD_LEF_OUT=$@)

$(DEMOD_VIEWS)/$(DEMOD_TOP)_%.lib: $(call demod_stage_inputs,$(DEMOD_VIEW_SOURCE) $(DEMOD_VIEWS)/$(DEMOD_TOP).sdc $(DEMOD_SCRIPTS)/timing_view.tcl,)
	@mkdir -p $(dir $@)
	$(call demod_run,13_timing_view_$*,timing_view.tcl,DEMOD_VIEW_DB=$(DEMOD_VIEW_SOURCE) DEMOD_CORNERS=$* \
	    DEMOD_VIEW_SDC=$(DEMOD_VIEWS)/$(DEMOD_TOP).sdc DEMOD_LIB_OUT=$@ DEMOD_VIEW_ESTIMATE=$(DEMOD_VIEW_ESTIMATE))

# PARASITICS
# Each corner's SPEF is extracted from the same database as the views, for a top that is timed flat. The kit's
# extraction rules hold a single nominal model, so every corner is extracted with that one file.
DEMOD_RCX_RULES = $(RCX_RULES)

$(DEMOD_VIEWS)/$(DEMOD_TOP)_%.spef: $(call demod_stage_inputs,$(DEMOD_VIEW_SOURCE) $(DEMOD_SCRIPTS)/spef.tcl,)
	@mkdir -p $(dir $@)
	$(call demod_run,13_spef_$*,spef.tcl,DEMOD_VIEW_DB=$(DEMOD_VIEW_SOURCE) DEMOD_CORNERS=$* \
	    DEMOD_RCX_RULES=$(DEMOD_RCX_RULES) DEMOD_SPEF_OUT=$@)

# CHECKS
$(DEMOD)/3_scan_swap.def: $(DEMOD)/3_scan_swap.odb
	@test -f $@

.PHONY: demod-synth demod-floorplan demod-place demod-cts demod-route demod-final demod-views demod-spef demod-check
demod-synth: $(DEMOD_NETLIST)
demod-floorplan: $(DEMOD)/2_floorplan.odb $(DEMOD)/2_floorplan.png
demod-place: $(DEMOD)/7_placed.def $(DEMOD)/7_placed.png
demod-cts: $(DEMOD)/8_cts.def
demod-route: $(DEMOD)/10_route.def $(DEMOD)/10_route.png
demod-final: $(DEMOD_FINAL_DEF) $(DEMOD_GDS)
demod-views: $(DEMOD_VIEWS)/$(DEMOD_TOP).lef $(foreach c,slow typ fast,$(DEMOD_VIEWS)/$(DEMOD_TOP)_$(c).lib)
demod-spef: $(foreach c,slow typ fast,$(DEMOD_VIEWS)/$(DEMOD_TOP)_$(c).spef)

# The layout's own targets are read from whatever DEFs lie there, so that the check never starts a flow stage.
DEMOD_LAYOUT_DEF ?= $(DEMOD_FINAL_DEF)
DEMOD_START_DEF ?= $(DEMOD)/3_scan_swap.def

.PHONY: demod-check-layout
demod-check-layout:
	@mkdir -p $(DEMOD)/reports
	python3 flow/check_layout.py partition --def $(DEMOD_LAYOUT_DEF) --start-def $(DEMOD_START_DEF) \
	    --scan-flops "$(SCAN_FLOPS)" --report $(DEMOD)/reports/layout_targets.txt $(foreach lef,$(DEMOD_LEFS),--lef $(lef))

demod-check: $(DEMOD)/7_placed.def $(DEMOD)/3_scan_swap.def $(DEMOD)/settings/floorplan.txt $(DEMOD)/settings/scan.txt
	python3 flow/check_floorplan.py --def $(DEMOD)/7_placed.def --start-def $(DEMOD)/3_scan_swap.def \
	    --netlist $(DEMOD_NETLIST) --settings $(DEMOD)/settings/floorplan.txt --settings $(DEMOD)/settings/scan.txt \
	    --pending signoff/pending \
	    --lef $(TECH_LEF) --lef $(STD_LEF) $(foreach m,$(DEMOD_MACROS),--lef $(SRAM_DIR)/lef/$(m).lef)
