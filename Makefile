# Maribo-IQC build, under build/ from committed files and the installed tools

# Product
# Both products build from one source. PRODUCT=4k selects the 4,096-point
# derivative's levels, lane macro and define. Each level keeps its folder
# build/flow/LEVEL, and the 4K's other build folders take a suffix.
PRODUCT ?= base
ifeq ($(PRODUCT),base)
LANE := iqc_lane
TOP := maribo_iqc
LANE_SRAM := RM_IHPSG13_2P_512x32_c2_bm_bist
PRODUCT_DEFINES :=
PRODUCT_SUFFIX :=
else ifeq ($(PRODUCT),4k)
LANE := iqc_lane_4k
TOP := maribo_iqc_4k
LANE_SRAM := RM_IHPSG13_2P_1024x32_c2_bm_bist
PRODUCT_DEFINES := IQC_4K
PRODUCT_SUFFIX := -4k
else
$(error PRODUCT must be base or 4k, not $(PRODUCT))
endif

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

PDK_ROOT ?= /opt/pdk
PLATFORM_DIR ?= /opt/orfs/flow/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
BUILD := build/flow
STAMP := scripts/stamp.sh

# Kit views
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CELL_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_FAST := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
CELL_TYPICAL := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
TOP_SRAM := RM_IHPSG13_1P_64x64_c2_bm_bist
sram_lef = $(SRAM_DIR)/lef/$(1).lef
sram_slow = $(SRAM_DIR)/lib/$(1)_slow_1p08V_125C.lib
sram_fast = $(SRAM_DIR)/lib/$(1)_fast_1p32V_m55C.lib
sram_typical = $(SRAM_DIR)/lib/$(1)_typ_1p20V_25C.lib
sram_gds = $(SRAM_DIR)/gds/$(1).gds
CELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
upper = $(shell echo $(1) | tr a-z A-Z)

# Cells that synthesis leaves alone: scan flops come with the scan swap,
# latches and clock gates only where the RTL or the flow places them, and
# the kit's probe and hold cells never.
DONT_USE := sg13g2_sdf* sg13g2_dll* sg13g2_dlh* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# RTL, as the design descriptions list it
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
LANE_RTL ?= $(call design_files,$(LANE))
TOP_RTL ?= $(call design_files,$(TOP))

# Per level: macro views, the hardened lane at the top, synthesis inputs.
# The top is synthesized with the lane as a black box of its RTL ports, and
# laid out with the lane's abstract.
LANE_VIEWS := $(BUILD)/$(LANE)/abstract
LANE_ABSTRACT := $(LANE_VIEWS)/$(LANE).lef $(foreach corner,slow fast typical,$(LANE_VIEWS)/$(LANE)_$(corner).lib) \
	$(LANE_VIEWS)/scan_chains.txt
LANE_GDS := $(BUILD)/$(LANE)/final.gds
$(BUILD)/$(LANE)/%: LEVEL := $(LANE)
$(BUILD)/$(LANE)/%: MACRO_LEF := $(call sram_lef,$(LANE_SRAM))
$(BUILD)/$(LANE)/%: SYNTH_LIBERTY := $(CELL_SLOW) $(call sram_slow,$(LANE_SRAM))
$(BUILD)/$(LANE)/%: SYNTH_MACRO_LEF := $(call sram_lef,$(LANE_SRAM))
$(BUILD)/$(LANE)/%: SLOW_LIBERTY := $(CELL_SLOW) $(call sram_slow,$(LANE_SRAM))
$(BUILD)/$(LANE)/%: FAST_LIBERTY := $(CELL_FAST) $(call sram_fast,$(LANE_SRAM))
$(BUILD)/$(LANE)/%: TYPICAL_LIBERTY := $(CELL_TYPICAL) $(call sram_typical,$(LANE_SRAM))
$(BUILD)/$(LANE)/%: RTL = $(LANE_RTL)
$(BUILD)/$(LANE)/%: BLACKBOX :=
$(BUILD)/$(LANE)/%: MACRO_SLOW := $(call sram_slow,$(LANE_SRAM))
$(BUILD)/$(LANE)/%: CLOCKS := clk
$(BUILD)/$(LANE)/%: GDS_CELLS := $(CELL_GDS) $(call sram_gds,$(LANE_SRAM))
$(BUILD)/$(TOP)/%: LEVEL := $(TOP)
$(BUILD)/$(TOP)/%: MACRO_LEF := $(call sram_lef,$(TOP_SRAM)) $(LANE_VIEWS)/$(LANE).lef
$(BUILD)/$(TOP)/%: SYNTH_LIBERTY := $(CELL_SLOW) $(call sram_slow,$(TOP_SRAM))
$(BUILD)/$(TOP)/%: SYNTH_MACRO_LEF := $(call sram_lef,$(TOP_SRAM))
$(BUILD)/$(TOP)/%: SLOW_LIBERTY := $(CELL_SLOW) $(call sram_slow,$(TOP_SRAM)) $(LANE_VIEWS)/$(LANE)_slow.lib
$(BUILD)/$(TOP)/%: FAST_LIBERTY := $(CELL_FAST) $(call sram_fast,$(TOP_SRAM)) $(LANE_VIEWS)/$(LANE)_fast.lib
$(BUILD)/$(TOP)/%: TYPICAL_LIBERTY := $(CELL_TYPICAL) $(call sram_typical,$(TOP_SRAM)) $(LANE_VIEWS)/$(LANE)_typical.lib
$(BUILD)/$(TOP)/%: RTL = $(TOP_RTL)
$(BUILD)/$(TOP)/%: BLACKBOX := $(LANE)
$(BUILD)/$(TOP)/%: MACRO_SLOW := $(call sram_slow,$(TOP_SRAM))
$(BUILD)/$(TOP)/%: CLOCKS := clk reg_clk
$(BUILD)/$(TOP)/%: GDS_CELLS := $(CELL_GDS) $(call sram_gds,$(TOP_SRAM)) $(LANE_GDS)

# The top's final database and chain reports
TOP_DB = $(BUILD)/$(TOP)/11_hold.odb
TOP_CHAINS = $(BUILD)/$(TOP)/scan_chains.txt
TOP_ORDER = $(BUILD)/$(TOP)/scan_order.txt

# The core clock's functional period, which the benches, the netlist runs
# and the own checks take from the top's constraints
CORE_PERIOD := $(shell sed -n 's/^set functional_core_period \([0-9.]*\)$$/\1/p' constraints/$(TOP).sdc)
ifeq ($(CORE_PERIOD),)
$(error no functional core period in constraints/$(TOP).sdc)
endif

CHECK_STAGE ?= placed.def
PICTURE_RESOLUTION ?= 4.0

export PLATFORM_DIR TECH_LEF CELL_LEF THREADS

.PHONY: all synth layout lane top early early-lane early-top check-floorplan check-floorplan-case ci-flow clean-flow pictures FORCE
all: lane top

# Content stamps
# Each stage depends on a stamp of its committed inputs, which changes only
# when their content does.
$(BUILD)/%.sum: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(STAMP_INPUTS)

# Each stage stamp is named outright. A stamp that only the pattern rule above
# finds is an intermediate file, and make then counts its FORCE against every
# further target that shares it: the second hold check of a level, and all
# that follows it, ran again on every call.
STAGE_STAMPS := synth floorplan scan grid global stitch spares detail cts groute route eco capture test hold abstract
$(foreach level,$(LANE) $(TOP),$(foreach stage,$(STAGE_STAMPS),$(BUILD)/$(level)/$(stage).sum)):

.SECONDEXPANSION:
FLOW_COMMON = $(strip flow/open.tcl flow/corners.tcl flow/tracks.tcl flow/$(LEVEL)/settings.tcl constraints/$(LEVEL).sdc tools/tools.mk \
	tools/pnr_stage.tcl tools/pnr_hooks.tcl $(LEVEL_SOURCES_$(LEVEL)))
# The 4K lane's stage scripts source the base lane's, and the 4K top's the
# base top's, with release 1.5's pin list.
LEVEL_SOURCES_iqc_lane_4k = $(wildcard flow/iqc_lane/*.tcl)
LEVEL_SOURCES_maribo_iqc_4k = $(wildcard flow/maribo_iqc/*.tcl) flow/maribo_iqc/pins_release_1.5.txt
$(BUILD)/%/synth.sum: STAMP_INPUTS = $(strip $(RTL) $(wildcard rtl/*.svh)) designs/$(LEVEL).json constraints/$(LEVEL).sdc tools/synth.tcl tools/tools.mk
$(BUILD)/%/floorplan.sum: STAMP_INPUTS = $(FLOW_COMMON) flow/$(LEVEL)/floorplan.tcl $(wildcard flow/$(LEVEL)/pins_*.txt)
$(BUILD)/%/scan.sum: STAMP_INPUTS = $(FLOW_COMMON) flow/scan_swap.tcl
$(BUILD)/%/grid.sum: STAMP_INPUTS = $(FLOW_COMMON) flow/$(LEVEL)/grid.tcl
$(BUILD)/%/global.sum: STAMP_INPUTS = $(FLOW_COMMON) flow/global_place.tcl
$(BUILD)/%/stitch.sum: STAMP_INPUTS = $(FLOW_COMMON) flow/scan_procs.tcl flow/$(LEVEL)/scan_stitch.tcl
$(BUILD)/%/spares.sum: STAMP_INPUTS = $(FLOW_COMMON) flow/spare_procs.tcl flow/$(LEVEL)/spares.tcl
$(BUILD)/%/detail.sum: STAMP_INPUTS = $(FLOW_COMMON) flow/detail_place.tcl
$(BUILD)/%/cts.sum: STAMP_INPUTS = $(FLOW_COMMON) flow/clock_tree.tcl
$(BUILD)/%/groute.sum: STAMP_INPUTS = $(FLOW_COMMON) flow/global_route.tcl
$(BUILD)/%/route.sum: STAMP_INPUTS = $(FLOW_COMMON) flow/detail_route.tcl
$(BUILD)/%/eco.sum: STAMP_INPUTS = $(FLOW_COMMON) flow/eco.tcl
$(BUILD)/%/capture.sum: STAMP_INPUTS = $(FLOW_COMMON) flow/capture_repair.tcl
$(BUILD)/%/test.sum: STAMP_INPUTS = $(FLOW_COMMON) flow/test_eco.tcl
$(BUILD)/%/hold.sum: STAMP_INPUTS = $(FLOW_COMMON) flow/hold_check.tcl flow/hold_eco.tcl
$(BUILD)/%/abstract.sum: STAMP_INPUTS = $(FLOW_COMMON) flow/abstract.tcl flow/timing_view.tcl

# Synthesis
# A product's define is passed only where it has one, so that the base runs
# the same commands as before.
synth_defines = $(if $(PRODUCT_DEFINES),SYNTH_DEFINES="$(PRODUCT_DEFINES)" )
equiv_defines = $(if $(PRODUCT_DEFINES),EQUIV_DEFINES="$(PRODUCT_DEFINES)" )

$(BUILD)/%/synth.v: $(BUILD)/%/synth.sum
	SYNTH_TOP=$(LEVEL) SYNTH_OUT=$(@D) SYNTH_FILES="$(RTL)" SYNTH_BLACKBOX="$(BLACKBOX)" \
	SYNTH_LIBERTY="$(SYNTH_LIBERTY)" SYNTH_LEF="$(TECH_LEF) $(CELL_LEF) $(SYNTH_MACRO_LEF)" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_SDC=constraints/$(LEVEL).sdc SIGNOFF_SDC_DIR=/opt/signoff \
	$(synth_defines)SYNTH_EFFORT=medium $(SYNTH) > $(@D)/synth.log 2>&1

# Layout stages, each from the database of the one before
stage = LEVEL=$(LEVEL) BUILD_DIR=$(@D) STAGE_IN=$(1) STAGE_SCRIPT=$(2) STAGE_CHECKS="$(PNR_CHECKS_$(3))" \
	LANE_CHAINS=$(LANE_VIEWS)/scan_chains.txt \
	MACRO_LEF="$(MACRO_LEF)" SLOW_LIBERTY="$(SLOW_LIBERTY)" FAST_LIBERTY="$(FAST_LIBERTY)" \
	$(PNR) > $(basename $@).log 2>&1

$(BUILD)/$(TOP)/1_floorplan.odb: $(LANE_ABSTRACT)
$(BUILD)/%/1_floorplan.odb: $(BUILD)/%/synth.v $(BUILD)/%/floorplan.sum
	$(call stage,$<,flow/$(LEVEL)/floorplan.tcl,floorplan)

$(BUILD)/%/2_scan.odb: $(BUILD)/%/1_floorplan.odb $(BUILD)/%/scan.sum
	$(call stage,$<,flow/scan_swap.tcl,scan)

$(BUILD)/%/3_grid.odb: $(BUILD)/%/2_scan.odb $(BUILD)/%/grid.sum
	$(call stage,$<,flow/$(LEVEL)/grid.tcl,grid)

$(BUILD)/%/4_global.odb: $(BUILD)/%/3_grid.odb $(BUILD)/%/global.sum
	$(call stage,$<,flow/global_place.tcl,global)

$(BUILD)/%/5_stitch.odb: $(BUILD)/%/4_global.odb $(BUILD)/%/stitch.sum
	$(call stage,$<,flow/$(LEVEL)/scan_stitch.tcl,stitch)

$(BUILD)/%/6_detail.odb: $(BUILD)/%/5_stitch.odb $(BUILD)/%/detail.sum
	$(call stage,$<,flow/detail_place.tcl,detail)

# Spare cells for later changes in the metal and via layers, on free sites
$(BUILD)/%/6_spares.odb: $(BUILD)/%/6_detail.odb $(BUILD)/%/spares.sum
	$(call stage,$<,flow/$(LEVEL)/spares.tcl,spares)

$(BUILD)/%/placed.def: $(BUILD)/%/6_spares.odb
	cp $(basename $<).def $@

$(BUILD)/%/7_cts.odb: $(BUILD)/%/6_spares.odb $(BUILD)/%/cts.sum
	$(call stage,$<,flow/clock_tree.tcl,cts)

$(BUILD)/%/7_capture.odb: $(BUILD)/%/7_cts.odb $(BUILD)/%/capture.sum
	$(call stage,$<,flow/capture_repair.tcl,capture)

$(BUILD)/%/8_groute.odb: $(BUILD)/%/7_capture.odb $(BUILD)/%/groute.sum
	$(call stage,$<,flow/global_route.tcl,groute)

$(BUILD)/%/9_route.odb: $(BUILD)/%/8_groute.odb $(BUILD)/%/route.sum
	$(call stage,$<,flow/detail_route.tcl,route)

# Electrical ECO on the routed database, with the routed stage's checks
$(BUILD)/%/10_eco.odb: $(BUILD)/%/9_route.odb $(BUILD)/%/eco.sum
	$(call stage,$<,flow/eco.tcl,route)

# Capture-mode repair, for the paths that only the test modes use
$(BUILD)/%/10_test.odb: $(BUILD)/%/10_eco.odb $(BUILD)/%/test.sum
	$(call stage,$<,flow/test_eco.tcl,test)

# Hold at each corner by sign-off's timer on the ECOs' result, and a hold
# ECO at the endpoints that it finds short
hold_check = LEVEL=$(LEVEL) MACRO_LEF="$(MACRO_LEF)" CORNER_LIBERTY="$(1)" HOLD_DEF=$(@D)/10_test.def \
	HOLD_CORNER=$(2) HOLD_OUT=$@ \
	openroad -exit -no_splash -threads $(THREADS) flow/hold_check.tcl > $(basename $@).log 2>&1 \
	|| { tail -20 $(basename $@).log; exit 1; }

$(BUILD)/%/11_hold_fast.txt: $(BUILD)/%/10_test.odb $(BUILD)/%/hold.sum
	$(call hold_check,$(FAST_LIBERTY),fast)

$(BUILD)/%/11_hold_slow.txt: $(BUILD)/%/10_test.odb $(BUILD)/%/hold.sum
	$(call hold_check,$(SLOW_LIBERTY),slow)

$(BUILD)/%/11_hold.odb: $(BUILD)/%/10_test.odb $(BUILD)/%/11_hold_fast.txt $(BUILD)/%/11_hold_slow.txt
	HOLD_LISTS="$(@D)/11_hold_fast.txt $(@D)/11_hold_slow.txt" SLEW_LIST=$(@D)/11_hold_slow_slew.txt \
	  $(call stage,$<,flow/hold_eco.tcl,route)

# The finished database's setup at the slow corner in capture mode, which
# the layout's own reports leave out, for the correlation with sign-off
$(BUILD)/%/11_capture_ends.txt: $(BUILD)/%/11_hold.odb flow/mode_report.tcl
	IQC_MODE=capture REPORT_OUT=$@ $(call stage,$<,flow/mode_report.tcl,capture)
	@grep -q '^mode report written' $(basename $@).log || { tail -20 $(basename $@).log; rm -f $@; exit 1; }

# The lane's SRAM read paths into their capture flops, with the macros'
# clocks against the registers' mean, at placement (ideal clocks), global
# route and on the finished database
read_paths = READ_PATH_WIRES=$(1) REPORT_OUT=$@ $(call stage,$<,flow/read_paths.tcl,abstract)

$(BUILD)/%/6_read_paths.txt: $(BUILD)/%/6_spares.odb flow/read_paths.tcl
	$(call read_paths,placement)

$(BUILD)/%/8_read_paths.txt: $(BUILD)/%/8_groute.odb flow/read_paths.tcl
	$(call read_paths,global)

$(BUILD)/%/11_read_paths.txt: $(BUILD)/%/11_hold.odb flow/read_paths.tcl
	$(call read_paths,routed)

.PHONY: read-paths
read-paths: $(foreach stage,6 8 11,$(BUILD)/$(LANE)/$(stage)_read_paths.txt)
	@cat $^

$(BUILD)/%/final.def: $(BUILD)/%/11_hold.odb
	cp $(basename $<).def $@
	cp $(basename $<).v $(basename $@).v

# GDS: the routed DEF with the layouts of the kit's cells, the SRAMs and, at
# the top, the lane
$(BUILD)/%/final.gds: $(BUILD)/%/final.def flow/gds_merge.py $$(GDS_CELLS)
	KLAYOUT_LEF="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEF)" KLAYOUT_GDS="$(GDS_CELLS)" \
	KLAYOUT_TECH=$(PLATFORM_DIR)/sg13g2.lyt KLAYOUT_DEF=$< KLAYOUT_OUT=$@ \
	klayout -zz -r flow/gds_merge.py > $(basename $@).gds.log 2>&1 || { tail -20 $(basename $@).gds.log; exit 1; }

# Pictures
$(BUILD)/%/placed.png: $(BUILD)/%/placed.def flow/picture.tcl
	LEVEL=$(LEVEL) MACRO_LEF="$(MACRO_LEF)" PICTURE_DEF=$< PICTURE_OUT=$@ PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > $(basename $@).log 2>&1

# Pictures of the routed levels for the documents, small enough to commit
doc/images/%.png: $(BUILD)/%/final.def flow/routed_picture.tcl
	@mkdir -p $(@D)
	LEVEL=$* MACRO_LEF="$(MACRO_LEF_$*)" PICTURE_DEF=$< PICTURE_OUT=$@ PICTURE_RESOLUTION=$(PICTURE_RESOLUTION_$*) \
	PICTURE_HIDE="$(PICTURE_HIDE_$*)" \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/routed_picture.tcl > $(BUILD)/$*/picture.log 2>&1
	python3 -c 'import os, sys; size = os.path.getsize(sys.argv[1]); sys.exit(0 if size < 300000 else "%s is %d bytes" % (sys.argv[1], size))' $@

# Congestion map of a level after global routing, drawn from OpenROAD's
# heat map of the same placement (see flow/congestion_picture.tcl). At the top
# only the band is drawn, since the lanes close every layer below TopMetal2.
$(BUILD)/%/8_groute.def: $(BUILD)/%/8_groute.odb ;
$(BUILD)/%/congestion.png: $(BUILD)/%/8_groute.def flow/congestion_picture.tcl scripts/heat_map.py
	LEVEL=$(LEVEL) MACRO_LEF="$(MACRO_LEF)" PICTURE_DEF=$< PICTURE_OUT=$(basename $@).csv QT_QPA_PLATFORM=offscreen \
	openroad -gui -no_splash flow/congestion_picture.tcl > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }
	python3 scripts/heat_map.py $(basename $@).csv $@ --def $< --lef $(MACRO_LEF) $(HEAT_MAP_$(LEVEL))

HEAT_MAP_$(LANE) := --um-per-pixel 2.2
HEAT_MAP_$(TOP) := --um-per-pixel 2.4 --below $(LANE)

MACRO_LEF_$(LANE) := $(call sram_lef,$(LANE_SRAM))
MACRO_LEF_$(TOP) := $(call sram_lef,$(TOP_SRAM)) $(LANE_VIEWS)/$(LANE).lef
PICTURE_RESOLUTION_$(LANE) := 2.2
PICTURE_RESOLUTION_$(TOP) := 3.0
PICTURE_HIDE_$(LANE) := Metal1
PICTURE_HIDE_$(TOP) := Metal1 TopMetal2
pictures: doc/images/$(LANE).png doc/images/$(TOP).png

# Lane abstract for the top: LEF, and a timing view per corner, each in a
# session of its own
$(LANE_VIEWS)/$(LANE).lef: $(BUILD)/$(LANE)/11_hold.odb $(BUILD)/$(LANE)/abstract.sum
	@mkdir -p $(@D)
	$(call stage,$<,flow/abstract.tcl,abstract)

# The lane's views read its routed wires as sign-off extracts them, by
# OpenROAD's own extractor, so that the top times the lanes as flat timing
# and sign-off do.
$(LANE_VIEWS)/$(LANE)_%.spef: $(BUILD)/$(LANE)/final.def flow/extract.tcl flow/corners.tcl
	@mkdir -p $(@D)
	MACRO_LEF="$(MACRO_LEF)" EXTRACT_DEF=$< EXTRACT_OUT=$@ EXTRACT_CORNER=$* \
	openroad -exit -no_splash -threads $(THREADS) flow/extract.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(LANE_VIEWS)/$(LANE)_%.lib: $(BUILD)/$(LANE)/11_hold.odb $(BUILD)/$(LANE)/abstract.sum $(LANE_VIEWS)/$(LANE)_%.spef
	@mkdir -p $(@D)
	CORNER=$* CORNER_LIBERTY="$($(call upper,$*)_LIBERTY)" VIEW_SPEF=$(LANE_VIEWS)/$(LANE)_$*.spef \
	  $(call stage,$<,flow/timing_view.tcl,abstract)

$(TOP_CHAINS) $(TOP_ORDER): $(BUILD)/$(TOP)/5_stitch.odb ;

$(LANE_VIEWS)/scan_chains.txt: $(BUILD)/$(LANE)/5_stitch.odb
	@mkdir -p $(@D)
	cp $(BUILD)/$(LANE)/scan_chains.txt $@

# Floorplan and scan check of a placed level. An item that fails is accepted
# only as a listed miss of its product, a row floorplan:ITEM in signoff/pending
# for the base and floorplan-4k:ITEM for the 4K, and its FAIL line is still
# printed.
FLOORPLAN_MISS := floorplan$(PRODUCT_SUFFIX)
$(BUILD)/%/floorplan_check.txt: $(BUILD)/%/$$(CHECK_STAGE) scripts/check_floorplan.tcl flow/$$(LEVEL)/settings.tcl $$(LEVEL_SOURCES_$$(LEVEL))
	LEVEL=$(LEVEL) MACRO_LEF="$(MACRO_LEF)" CHECK_DEF=$< LANE_CHAINS=$(LANE_VIEWS)/scan_chains.txt \
	openroad -exit -no_splash scripts/check_floorplan.tcl > $@.log 2>&1 || { grep -v '^\[INFO' $@.log; \
	  grep -q '^floorplan check: FAIL' $@.log || exit 1; \
	  for item in $$(sed -n 's/^FAIL  \([a-z_]*\):.*/\1/p' $@.log); do \
	    grep -q "^$(FLOORPLAN_MISS):$$item " signoff/pending || { echo "floorplan check: $$item failed and is not listed in signoff/pending"; exit 1; }; \
	  done; echo "floorplan check: every failed item is a listed miss in signoff/pending"; }
	grep -v '^\[INFO' $@.log > $@

# The check must refuse a floorplan with a turned macro, macros inside each
# other's halo, a pin off the south edge, loose supply pins and more nets
# than the corridor's bound beside the stack, and scan chains that end on a
# functional flop, stop short or mix clocks. The bad floorplans are the base
# lane's, and both products run the one check script on them.
CASE_LANE := iqc_lane
CASE_LANE_SRAM := RM_IHPSG13_2P_512x32_c2_bm_bist

check-floorplan-case:
	@mkdir -p $(BUILD)
	LEVEL=$(CASE_LANE) MACRO_LEF="$(call sram_lef,$(CASE_LANE_SRAM))" CHECK_DEF=tests/cases/lane_floorplan_bad.def \
	openroad -exit -no_splash scripts/check_floorplan.tcl > $(BUILD)/floorplan_case.log 2>&1; \
	status=$$?; grep '^FAIL\|^floorplan check' $(BUILD)/floorplan_case.log; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL  corridor' $(BUILD)/floorplan_case.log; then \
	  echo "the floorplan check passed a bad floorplan"; exit 1; fi
	LEVEL=$(CASE_LANE) MACRO_LEF="$(call sram_lef,$(CASE_LANE_SRAM))" CHECK_DEF=tests/cases/lane_scan_bad.def \
	openroad -exit -no_splash scripts/check_floorplan.tcl > $(BUILD)/scan_case.log 2>&1; \
	status=$$?; grep '^FAIL  scan\|^floorplan check' $(BUILD)/scan_case.log; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL  scan_chains' $(BUILD)/scan_case.log; then \
	  echo "the floorplan check passed bad scan chains"; exit 1; fi

# Equivalence of the placed and stitched netlist with the RTL
$(BUILD)/%/equiv.txt: $(BUILD)/%/6_detail.odb tools/equiv.sh
	EQUIV_RTL="$(RTL)" EQUIV_LIBERTY="$(CELL_SLOW)" EQUIV_MACRO_LIBERTY="$(MACRO_SLOW)" \
	EQUIV_STAGES=$(@D)/stages EQUIV_CLOCKS="$(CLOCKS)" EQUIV_RESET=rst_n EQUIV_BLACKBOX="$(BLACKBOX)" \
	EQUIV_REMOVE_PORTS=scan_out $(equiv_defines)$(EQUIV) $(LEVEL) $(@D)/6_detail.v $(@D)/equiv > $@.log 2>&1 || { cat $@.log; exit 1; }
	mv $@.log $@

# Sign-off's early checks: constraints and taps before routing
EARLY_LANE ?= $(BUILD)/$(LANE)/placed.def
EARLY_TOP ?= $(BUILD)/$(TOP)/placed.def
early: early-lane early-top
early-lane: $(EARLY_LANE)
	signoff run signoff/$(LANE).toml --early $<
early-top: $(EARLY_TOP)
	signoff run signoff/$(TOP).toml --early $<

# Continuous integration of the flow, for the product that PRODUCT names:
# the lane through placement and scan stitching, its floorplan and scan
# check, the equivalence of its stitched netlist with the RTL, and the early
# checks of both levels, the top on its synthesized netlist. The floorplan
# check reads the legalized placement, as global placement alone still
# leaves cells in the halos.
ci-flow:
	$(MAKE) $(BUILD)/$(LANE)/placed.def
	$(MAKE) $(BUILD)/$(LANE)/floorplan_check.txt
	cat $(BUILD)/$(LANE)/floorplan_check.txt
	$(MAKE) check-floorplan-case
	$(MAKE) $(BUILD)/$(LANE)/equiv.txt
	tail -1 $(BUILD)/$(LANE)/equiv.txt
	$(MAKE) $(BUILD)/$(TOP)/synth.v
	$(MAKE) early EARLY_LANE=$(BUILD)/$(LANE)/placed.def EARLY_TOP=$(BUILD)/$(TOP)/synth.v

# Level targets
lane: $(BUILD)/$(LANE)/placed.def $(BUILD)/$(LANE)/placed.png $(BUILD)/$(LANE)/floorplan_check.txt
top: $(BUILD)/$(TOP)/placed.def $(BUILD)/$(TOP)/placed.png $(BUILD)/$(TOP)/floorplan_check.txt
synth: $(BUILD)/$(LANE)/synth.v $(BUILD)/$(TOP)/synth.v
layout: $(BUILD)/$(LANE)/final.gds $(LANE_ABSTRACT) $(BUILD)/$(TOP)/final.gds $(TOP_CHAINS) \
	$(BUILD)/$(LANE)/11_capture_ends.txt $(BUILD)/$(TOP)/11_capture_ends.txt
lane-%: $(BUILD)/$(LANE)/%
	@true
top-%: $(BUILD)/$(TOP)/%
	@true

clean-flow:
	rm -rf $(BUILD)

# Bench in the simulator, every test of the design description or TESTS.
# PRODUCT=4k runs the 4K's bench: its design description, define, lane SRAM
# model and vectors, in a folder of its own.
BENCH_TOP := $(TOP)
BENCH_DEFINES := $(if $(PRODUCT_DEFINES),$(call simulate_define,$(PRODUCT_DEFINES)))
BENCH_SRAM := $(LANE_SRAM)
SIM_BUILD := build/sim$(PRODUCT_SUFFIX)

CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
bench_field = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open("designs/$(BENCH_TOP).json"))["bench"][sys.argv[1]]))' $(1))
BENCH_RTL := $(call design_files,$(BENCH_TOP))
BENCH_FILES = $(call bench_field,files)
TESTS ?= $(patsubst +test=%,%,$(call bench_field,plusargs))
BENCH_MODELS := tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.sv tb/models/$(BENCH_SRAM).sv

# The bench runs the core clock at the first clock's period in the design
# description, as sign-off does.
BENCH_PERIOD := $(shell python3 -c 'import json; print(json.load(open("designs/$(BENCH_TOP).json"))["clocks"][0]["period_ns"])')

# File list of a bench run: its folder, then the SRAM models
sim_files = printf '%s\n' $(BENCH_RTL) $(filter %_pkg.sv,$(BENCH_FILES)) $(2) $(filter-out %_pkg.sv,$(BENCH_FILES)) $(CELL_MODELS) > $(1)/files.f

.PHONY: sim sim-model-error-case
sim:
	@mkdir -p $(SIM_BUILD)
	@$(call sim_files,$(SIM_BUILD),$(BENCH_MODELS))
	@failed=0; for test in $(TESTS); do \
	  $(SIMULATE_BENCH) -f $(SIM_BUILD)/files.f $(BENCH_DEFINES) --top maribo_iqc_tb +test=$$test +period_ns=$(BENCH_PERIOD) > $(SIM_BUILD)/$$test.log 2>&1; \
	  status=$$?; last=$$(tail -1 $(SIM_BUILD)/$$test.log); echo "$$test: $$last"; \
	  if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then failed=$$((failed + 1)); fi; \
	done; [ $$failed -eq 0 ]

# The workload run with a lane SRAM model whose same-word check fires on every
# update, while the bench's own checks still pass. It must end on a line
# other than BENCH PASS and with a non-zero exit status.
MODEL_CASE := $(SIM_BUILD)/model-error-case
MODEL_CASE_SRAM := $(MODEL_CASE)/$(BENCH_SRAM).sv

sim-model-error-case:
	@mkdir -p $(MODEL_CASE)
	sed -f tests/cases/model_error_same_word.sed tb/models/$(BENCH_SRAM).sv > $(MODEL_CASE_SRAM)
	@! cmp -s tb/models/$(BENCH_SRAM).sv $(MODEL_CASE_SRAM) || { echo "the recipe changed nothing"; exit 1; }
	@$(call sim_files,$(MODEL_CASE),$(filter-out %/$(BENCH_SRAM).sv,$(BENCH_MODELS)) $(MODEL_CASE_SRAM))
	@$(SIMULATE_BENCH) -f $(MODEL_CASE)/files.f $(BENCH_DEFINES) --top maribo_iqc_tb +test=workload +period_ns=$(BENCH_PERIOD) > $(MODEL_CASE)/run.log 2>&1; \
	status=$$?; last=$$(tail -1 $(MODEL_CASE)/run.log); echo "exit status $$status, last line: $$last"; \
	grep -q 'ports A and B access word' $(MODEL_CASE)/run.log || { echo "the planted model error did not fire"; exit 1; }; \
	if [ $$status -ne 0 ] && [ "$$last" != "BENCH PASS" ]; then echo "refused, as it should be"; \
	else echo "the bench passed a run with a model error"; exit 1; fi

# Bench runs on broken copies of the RTL, at the grade's period: the frame
# slip term tied low, a clearing write that wins over a slip in the same
# cycle, MBIST fail bits shown before done, the A table word's clock
# gate left shut through an MBIST run, rst_n asserted asynchronously again,
# which the SRAM models' pin check must see, the arbiter's access
# register loaded again as the core enters reset, which loses granted writes
# in the resets run's sweep, and the capture's tone delay line kept through
# the reset, which the sweep across an update sees as a count and writes
# after the reset. Each recipe must change
# exactly one line, and each run must end on a line other than BENCH PASS or
# with a non-zero exit status, with the bench reporting the fault named
# here.
BENCH_CASE := $(SIM_BUILD)/bench-case
BENCH_CASES := frame_slip_cut frame_error_clear_wins mbist_fail_early mbist_capture_gate_shut \
	reset_assert_async table_grant_reset capture_line_not_reset
case_module_frame_slip_cut := iqc_distributor
case_test_frame_slip_cut := frame_slips
case_says_frame_slip_cut := register 002 reads
case_module_frame_error_clear_wins := iqc_registers
case_test_frame_error_clear_wins := frame_slips
case_says_frame_error_clear_wins := register 002 reads
case_module_mbist_fail_early := iqc_mbist
case_test_mbist_fail_early := mbist_faults
case_says_mbist_fail_early := during the run: fail bits set
case_module_mbist_capture_gate_shut := iqc_lane
case_test_mbist_capture_gate_shut := mbist
case_says_mbist_capture_gate_shut := expected done with fail bits 0000
case_module_reset_assert_async := iqc_reset_sync
case_test_reset_assert_async := resets
case_says_reset_assert_async := between clock edges
case_module_table_grant_reset := iqc_table_arbiter
case_test_table_grant_reset := resets
case_says_table_grant_reset := lane write cut by rst_n
case_module_capture_line_not_reset := iqc_capture
case_test_capture_line_not_reset := resets
case_says_capture_line_not_reset := after an update cut by rst_n

# At 4,096 points also the two-port March with its descending elements in the
# ascending order, which only the SRAM model's order check sees, and the
# MBIST controller's clock left running outside a run, after which the
# two-port March's address pins move to their idle values with BIST_EN low.
# The base's March ends a run on its idle address, so there the open clock
# changes no pin.
ifeq ($(PRODUCT),4k)
BENCH_CASES += march_dual_down_ascending bist_clock_always_on
endif
case_module_march_dual_down_ascending := iqc_march_dual
case_test_march_dual_down_ascending := mbist
case_says_march_dual_down_ascending := has port A
case_module_bist_clock_always_on := iqc_lane_bist
case_test_bist_clock_always_on := mbist
case_says_bist_clock_always_on := BIST pins moved with BIST_EN low

.PHONY: sim-cases $(addprefix sim-case-,$(BENCH_CASES))
sim-cases: $(addprefix sim-case-,$(BENCH_CASES))

$(addprefix sim-case-,$(BENCH_CASES)): sim-case-%:
	@folder=$(BENCH_CASE)/$*; module=$(case_module_$*); rm -rf $$folder; mkdir -p $$folder; \
	sed -f tests/cases/$*.sed rtl/$$module.sv > $$folder/$$module.sv; \
	changed=$$(diff rtl/$$module.sv $$folder/$$module.sv | grep -c '^>'); \
	[ $$changed -eq 1 ] || { echo "$*: the recipe changed $$changed lines, not one"; exit 1; }; \
	printf '%s\n' $(BENCH_RTL) | sed "s|^rtl/$$module\.sv\$$|$$folder/$$module.sv|" > $$folder/rtl.f; \
	printf '%s\n' $(filter %_pkg.sv,$(BENCH_FILES)) $(BENCH_MODELS) $(filter-out %_pkg.sv,$(BENCH_FILES)) $(CELL_MODELS) \
	  | cat $$folder/rtl.f - > $$folder/files.f; \
	$(SIMULATE_BENCH) -f $$folder/files.f $(BENCH_DEFINES) --top maribo_iqc_tb +test=$(case_test_$*) +period_ns=$(BENCH_PERIOD) > $$folder/run.log 2>&1; \
	status=$$?; last=$$(tail -1 $$folder/run.log); echo "$*: exit status $$status, last line: $$last"; \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "$*: the bench passed it"; exit 1; fi; \
	grep -q '$(case_says_$*)' $$folder/run.log || { echo "$*: the run failed, but not on '$(case_says_$*)'"; exit 1; }; \
	echo "$*: refused, as it should be"

# Release 2.1's bench as it stood, with its SRAM models and vectors, on the
# base's RTL of this checkout. From the reset change after release 3.0 its
# resets run fails on the beats that still leave in the cycles before the
# core enters reset, which its model drops at rst_n's fall. bench_21 takes the bench from git into folder
# $(1) and runs the tests $(3) on the RTL files $(2).
BENCH_21_COMMIT := 4c7d405
BENCH_21 := build/bench-2.1
bench_21_field = python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"][sys.argv[2]]))' $(1)/designs/maribo_iqc.json $(2)
bench_21 = rm -rf $(1) && mkdir -p $(1) && \
	git archive $(BENCH_21_COMMIT) tb tests/cases designs/maribo_iqc.json | tar -x -C $(1) && \
	files=$$($(call bench_21_field,$(1),files)) && \
	printf '%s\n' $(2) $$(printf '%s\n' $$files | grep '_pkg\.sv$$' | sed 's|^|$(1)/|') $(1)/tb/models/*.sv \
	  $$(printf '%s\n' $$files | grep -v '_pkg\.sv$$' | sed 's|^|$(1)/|') $(CELL_MODELS) > $(1)/files.f && \
	tests="$(3)" && [ -n "$$tests" ] || tests=$$($(call bench_21_field,$(1),plusargs) | sed 's/+test=//g'); \
	period=$$(python3 -c 'import json; print(json.load(open("designs/maribo_iqc.json"))["clocks"][0]["period_ns"])'); \
	failed=0; for test in $$tests; do \
	  $(SIMULATE_BENCH) -f $(1)/files.f --top maribo_iqc_tb +test=$$test +period_ns=$$period \
	    +vectors=$(1)/tests/cases > $(1)/$$test.log 2>&1; \
	  status=$$?; last=$$(tail -1 $(1)/$$test.log); echo "release 2.1 bench, $$test: $$last"; \
	  if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then failed=$$((failed + 1)); fi; \
	done; [ $$failed -eq 0 ]

.PHONY: bench-2.1 bench-2.1-case
bench-2.1:
	@$(call bench_21,$(BENCH_21),$(call design_files,maribo_iqc))

# The same bench on the base's final netlists of both levels in place of the
# RTL, with the cells' models and without their timing, each test as on the
# RTL. BENCH_21_TESTS picks tests; all of them by default.
.PHONY: bench-2.1-netlist
bench-2.1-netlist: SIMULATE_BENCH = $(SIMULATE_NETLIST) --stop-after-errors 1
bench-2.1-netlist: $(BUILD)/iqc_lane/final.v $(BUILD)/maribo_iqc/final.v
	@test "$(PRODUCT)" = base || { echo "release 2.1's bench runs on the base product"; exit 1; }
	@$(call bench_21,$(BENCH_21)-netlist,rtl/iqc_pkg.sv $(BUILD)/iqc_lane/final.v $(BUILD)/maribo_iqc/final.v,$(BENCH_21_TESTS))

# The same bench on a lane netlist whose first exclusive-or is an or must fail
# its workload test.
.PHONY: bench-2.1-netlist-case
bench-2.1-netlist-case: SIMULATE_BENCH = $(SIMULATE_NETLIST) --stop-after-errors 1
bench-2.1-netlist-case: $(BUILD)/iqc_lane/final.v $(BUILD)/maribo_iqc/final.v
	@test "$(PRODUCT)" = base || { echo "release 2.1's bench runs on the base product"; exit 1; }
	@mkdir -p $(BENCH_21)-netlist-case-files
	sed -f tests/cases/handoff_flat_gate.sed $(BUILD)/iqc_lane/final.v > $(BENCH_21)-netlist-case-files/iqc_lane.v
	@test "$$(diff $(BUILD)/iqc_lane/final.v $(BENCH_21)-netlist-case-files/iqc_lane.v | grep -c '^>')" -eq 1 \
	  || { echo "the recipe must change exactly one line of the netlist"; exit 1; }
	@if $(call bench_21,$(BENCH_21)-netlist-case,rtl/iqc_pkg.sv $(BENCH_21)-netlist-case-files/iqc_lane.v $(BUILD)/maribo_iqc/final.v,workload); \
	then echo "release 2.1's bench passed the broken netlist"; exit 1; fi; \
	echo "refused, as it should be"

# The same bench on a copy of the RTL whose MBIST fail bits show before done
# must fail its mbist_faults test.
BENCH_21_CASE := $(BENCH_21)-case

bench-2.1-case:
	@mkdir -p $(BENCH_21_CASE)-rtl
	sed -f tests/cases/mbist_fail_early.sed rtl/iqc_mbist.sv > $(BENCH_21_CASE)-rtl/iqc_mbist.sv
	@! cmp -s rtl/iqc_mbist.sv $(BENCH_21_CASE)-rtl/iqc_mbist.sv || { echo "the recipe changed nothing"; exit 1; }
	@if $(call bench_21,$(BENCH_21_CASE),$(patsubst rtl/iqc_mbist.sv,$(BENCH_21_CASE)-rtl/iqc_mbist.sv,$(call design_files,maribo_iqc)),mbist_faults); \
	then echo "release 2.1's bench passed the broken RTL"; exit 1; fi; \
	grep -q 'during the run: fail bits set' $(BENCH_21_CASE)/mbist_faults.log || { echo "the run failed, but not on the early fail bits"; exit 1; }; \
	echo "refused, as it should be"

# Continuous integration: model, vectors, the bench of both products with
# the tops' coverage and mutants, and the flow of each product
.PHONY: ci model-test vectors-check ci-bench
model-test:
	python3 model/test_iqc_model.py

# The committed vector files of both products must be what the model writes
# today, and no written file may be left out of the repository.
vectors-check:
	python3 tests/cases/make_vectors.py
	git diff --exit-code --stat -- tests/cases
	@untracked=$$(git ls-files --others --exclude-standard -- tests/cases); \
	[ -z "$$untracked" ] || { echo "vector files not in the repository: $$untracked"; exit 1; }

ci-bench:
	signoff lock
	signoff run signoff/maribo_iqc.toml --only lock,design,bench,coverage,mutants --out build/ci/maribo_iqc -j $(THREADS)
	signoff run signoff/iqc_lane.toml --only lock,design,bench --out build/ci/iqc_lane -j $(THREADS)
	signoff run signoff/maribo_iqc_4k.toml --only lock,design,bench,coverage,mutants --out build/ci/maribo_iqc_4k -j $(THREADS)
	signoff run signoff/iqc_lane_4k.toml --only lock,design,bench --out build/ci/iqc_lane_4k -j $(THREADS)

CI_PRODUCTS := base 4k

ci: model-test vectors-check ci-bench
	$(foreach product,$(CI_PRODUCTS),$(MAKE) PRODUCT=$(product) ci-flow &&) true

# Netlist checks in the four-state simulator: no control output unknown after
# reset, the full MBIST run, scan shift through every chain with the lanes'
# clocks apart, and scan capture with every SRAM output unknown. NETLIST picks
# the netlists of reset and MBIST (synth or final), SCAN_STAGE those of scan.
# Each *-case target feeds its check a broken netlist made by a recipe in
# tests/cases/ and passes only when the check refuses it. Every bench runs the
# core clock at CORE_PERIOD, and the scan bench gives it to the capture edge.
NETLIST_BUILD := build/netlist$(PRODUCT_SUFFIX)
NETLIST ?= synth
SCAN_STAGE ?= 5_stitch
MBIST_STUCK ?= 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14
SKEW_PS ?= 700
NETLIST_MACROS := tests/netlist/netlist_macro_pkg.sv tests/netlist/$(LANE_SRAM).sv \
	tests/netlist/RM_IHPSG13_1P_64x64_c2_bm_bist.sv
netlist_pair = $(BUILD)/$(TOP)/$(1).v $(BUILD)/$(LANE)/$(1).v

# The product's defines for every simulation of its netlists
product_simulate_defines = $(foreach define,$(PRODUCT_DEFINES),$(call simulate_define,$(define)) )

# The final netlists come with final.def, and a stage's netlist with its
# database.
$(BUILD)/%/final.v: $(BUILD)/%/final.def ;
$(BUILD)/%.v: $(BUILD)/%.odb ;

# One simulation: run folder, bench top, design files, plusargs. It passes on
# exit 0 with the bench's PASS line last.
netlist_sim = mkdir -p $(NETLIST_BUILD)/$(1) && \
	printf '%s\n' rtl/iqc_pkg.sv $(3) $(CELL_MODELS) tests/netlist/$(2).sv > $(NETLIST_BUILD)/$(1)/files.f && \
	{ $(SIMULATE_NETLIST) $(product_simulate_defines)-f $(NETLIST_BUILD)/$(1)/files.f --top $(2) +period_ns=$(CORE_PERIOD) $(4) > $(NETLIST_BUILD)/$(1)/run.log 2>&1; \
	status=$$?; grep -E '^(ERROR|NOTE|MBIST|lanes|stuck|chain|scan|clock)' $(NETLIST_BUILD)/$(1)/run.log | grep -v -E ' (PASS|FAIL)' | head -60; \
	grep -E ' (PASS|FAIL)' $(NETLIST_BUILD)/$(1)/run.log | tail -1; \
	[ $$status -eq 0 ] && tail -1 $(NETLIST_BUILD)/$(1)/run.log | grep -q ' PASS'; }

# A case target's run must fail.
netlist_case = if ( $(call netlist_sim,$(1),$(2),$(3),$(4)) ); then \
	echo "the $(2) check passed a broken netlist"; exit 1; else echo "refused, as it should be"; fi

.PHONY: netlist netlist-cases netlist-tool netlist-reset netlist-mbist netlist-shift netlist-capture \
	netlist-reset-case netlist-mbist-case netlist-mbist-last-case netlist-shift-case netlist-capture-case
netlist: netlist-reset netlist-mbist netlist-shift netlist-capture
LAST_READ_CASE_4k := netlist-mbist-last-case
netlist-cases: netlist-reset-case netlist-mbist-case netlist-shift-case netlist-capture-case $(LAST_READ_CASE_$(PRODUCT))

netlist-tool:
	@test -n "$(SIMULATE_NETLIST)" || { echo "SIMULATE_NETLIST, the simulator's netlist command, is not set"; exit 1; }

# Reset: the RTL, then the netlists with the lane as its own netlist
netlist-reset: netlist-tool $(call netlist_pair,$(NETLIST))
	@echo "reset check, RTL"
	@$(call netlist_sim,reset-rtl,reset_x_tb,$(filter-out rtl/iqc_pkg.sv,$(TOP_RTL)) $(NETLIST_MACROS))
	@echo "reset check, $(NETLIST) netlists"
	@$(call netlist_sim,reset-$(NETLIST),reset_x_tb,$(call netlist_pair,$(NETLIST)) $(NETLIST_MACROS))

netlist-reset-case: netlist-tool $(call netlist_pair,$(NETLIST))
	@mkdir -p $(NETLIST_BUILD)/reset-case
	sed -f tests/cases/netlist_reset_lane_open.sed $(BUILD)/$(TOP)/$(NETLIST).v > $(NETLIST_BUILD)/reset-case/top.v
	@$(call netlist_case,reset-case,reset_x_tb,$(NETLIST_BUILD)/reset-case/top.v $(BUILD)/$(LANE)/$(NETLIST).v $(NETLIST_MACROS))

# MBIST: one clean run, then one with a stuck cell in each listed table, and
# one with a stuck-at-1 cell in each of MBIST_LAST_WORDS (table:word), a word
# that the closing r0 element reads last. In the base these are the top words
# of a table's last port, in lane 3's spur table and the top's second capture
# table. The 4K's two-port March ends with port B reading word 1022 and port A
# word 1023 of every lane table, so lane 3 takes one of each. Its cells read
# wrong at their word's last read alone, since a cell stuck from the start
# fails the first r0 already.
MBIST_LAST_WORDS_base := 11:511 14:63
MBIST_LAST_WORDS_4k := 10:1022 11:1023 14:63
# The 4K's runs also plant a fault of one port at a time in lane table 4 (lane
# 1's B table), each of which must set that table's fail bit alone: a read bit
# of port A and of port B stuck, an address bit of each port stuck, and a write
# of each port coupling into the next word (tests/netlist/netlist_macro_pkg.sv).
MBIST_PORT_FAULTS_base :=
MBIST_PORT_FAULTS_4k := 1 2 3 4 5 6
MBIST_PORT_FAULTS := $(MBIST_PORT_FAULTS_$(PRODUCT))
MBIST_PORT_TABLE := 4
MBIST_LAST_WORDS ?= $(MBIST_LAST_WORDS_$(PRODUCT))
LAST_READ_ARG_4k := +stuck_last_read
last_word_args = +stuck=$${cell%:*} +stuck_address=$${cell\#*:} +stuck_value=1$(if $(LAST_READ_ARG_$(PRODUCT)), $(LAST_READ_ARG_$(PRODUCT)))

netlist-mbist: netlist-tool $(call netlist_pair,$(NETLIST))
	@echo "MBIST, $(NETLIST) netlists"
	@$(call netlist_sim,mbist-$(NETLIST),mbist_tb,$(call netlist_pair,$(NETLIST)) $(NETLIST_MACROS))
	@failed=0; for table in $(MBIST_STUCK); do \
	  $(call netlist_sim,mbist-$(NETLIST)-stuck$$table,mbist_tb,$(call netlist_pair,$(NETLIST)) $(NETLIST_MACROS),+stuck=$$table) \
	    || failed=$$((failed + 1)); \
	done; \
	for cell in $(MBIST_LAST_WORDS); do \
	  $(call netlist_sim,mbist-$(NETLIST)-last$${cell%:*},mbist_tb,$(call netlist_pair,$(NETLIST)) $(NETLIST_MACROS),$(last_word_args)) \
	    || failed=$$((failed + 1)); \
	done; \
	for fault in $(MBIST_PORT_FAULTS); do \
	  $(call netlist_sim,mbist-$(NETLIST)-port$$fault,mbist_tb,$(call netlist_pair,$(NETLIST)) $(NETLIST_MACROS),+stuck=$(MBIST_PORT_TABLE) +port_fault=$$fault) \
	    || failed=$$((failed + 1)); \
	done; [ $$failed -eq 0 ]

# Lane 1's B comparator never reaches its fail pin, so a stuck cell in that table goes unreported.
netlist-mbist-case: netlist-tool $(call netlist_pair,$(NETLIST))
	@mkdir -p $(NETLIST_BUILD)/mbist-case
	sed -f tests/cases/netlist_mbist_fail_lost.sed $(BUILD)/$(LANE)/$(NETLIST).v > $(NETLIST_BUILD)/mbist-case/lane.v
	@$(call netlist_case,mbist-case,mbist_tb,$(BUILD)/$(TOP)/$(NETLIST).v $(NETLIST_BUILD)/mbist-case/lane.v $(NETLIST_MACROS),+stuck=4)

# The 4K's last-word fault planted a read early, from the ninth of its word's
# ten reads, which the run must refuse as not on the last read alone.
netlist-mbist-last-case: netlist-tool $(call netlist_pair,$(NETLIST))
	@cell=$(lastword $(filter 11:%,$(MBIST_LAST_WORDS))); \
	$(call netlist_case,mbist-last-case,mbist_tb,$(call netlist_pair,$(NETLIST)) $(NETLIST_MACROS),$(last_word_args) +stuck_from_read=9)
	@grep -q 'stuck word read 10 times' $(NETLIST_BUILD)/mbist-last-case/run.log \
	  || { echo "the run failed, but not on the read count"; exit 1; }

# Scan: the stitched netlists with lanes 1 to 3 behind a clock delay. With
# SCAN_LANES_ONLY=1 the top's synthesized netlist stands in for a top not yet
# stitched, and only the lanes' segments are shifted and captured.
SCAN_TOP = $(if $(SCAN_LANES_ONLY),$(BUILD)/$(TOP)/synth.v,$(BUILD)/$(TOP)/$(SCAN_STAGE).v)
SCAN_LANE = $(BUILD)/$(LANE)/$(SCAN_STAGE).v
SCAN_ARGS = +lane_chains=$(BUILD)/$(LANE)/scan_chains.txt +lane_order=$(BUILD)/$(LANE)/scan_order.txt \
	$(if $(SCAN_LANES_ONLY),,+top_chains=$(TOP_CHAINS) +top_order=$(TOP_ORDER)) \
	+skew_ps=$(SKEW_PS)
skew_lanes = sed -E 's/^( *)$(LANE) u_lane([123]) \(/\1iqc_lane_skewed u_lane\2 (/' $(1) > $(2)

scan_files = $(NETLIST_BUILD)/$(1)/top.v $(2) tests/netlist/lane_skewed.sv $(NETLIST_MACROS)

netlist-shift: netlist-tool $(SCAN_TOP) $(SCAN_LANE)
	@mkdir -p $(NETLIST_BUILD)/shift
	@$(call skew_lanes,$(SCAN_TOP),$(NETLIST_BUILD)/shift/top.v)
	@$(call netlist_sim,shift,scan_tb,$(call scan_files,shift,$(SCAN_LANE)),$(SCAN_ARGS) +mode=shift)

netlist-capture: netlist-tool $(SCAN_TOP) $(SCAN_LANE)
	@mkdir -p $(NETLIST_BUILD)/capture
	@$(call skew_lanes,$(SCAN_TOP),$(NETLIST_BUILD)/capture/top.v)
	@$(call netlist_sim,capture,scan_tb,$(call scan_files,capture,$(SCAN_LANE)),$(SCAN_ARGS) +mode=capture)

# Shift with every lockup latch held open: the skew loses a bit at each lane boundary.
netlist-shift-case: netlist-tool $(SCAN_TOP) $(SCAN_LANE)
	@mkdir -p $(NETLIST_BUILD)/shift-case
	@$(call skew_lanes,$(SCAN_TOP),$(NETLIST_BUILD)/shift-case/top.v)
	sed -f tests/cases/netlist_scan_latch_open.sed $(SCAN_LANE) > $(NETLIST_BUILD)/shift-case/lane.v
	@$(call netlist_case,shift-case,scan_tb,$(call scan_files,shift-case,$(NETLIST_BUILD)/shift-case/lane.v),$(SCAN_ARGS) +mode=shift)

# Capture with lane 2 cut off from test_mode: its SRAM capture flops load the unknown read data.
netlist-capture-case: netlist-tool $(SCAN_TOP) $(SCAN_LANE)
	@mkdir -p $(NETLIST_BUILD)/capture-case
	@$(call skew_lanes,$(SCAN_TOP),$(NETLIST_BUILD)/capture-case/skewed.v)
	sed -f tests/cases/netlist_capture_test_mode.sed $(NETLIST_BUILD)/capture-case/skewed.v > $(NETLIST_BUILD)/capture-case/top.v
	@$(call netlist_case,capture-case,scan_tb,$(call scan_files,capture-case,$(SCAN_LANE)),$(SCAN_ARGS) +mode=capture)

# Netlist simulations with routed delays: the MBIST run, clean and with a
# stuck cell in each table, and scan capture, on sign-off's netlists of both
# levels with the delays of one corner (SDF_CORNER, slow or fast). The SDF is
# written from sign-off's extraction of that corner. The lanes are plain
# instances here, so their clocks arrive as routed. A run passes on the
# bench's PASS line and a full annotation, with every timing check violation
# either in the bench's settling time or on a line of SDF_ACCEPTED.
SDF_BUILD := build/sdf$(PRODUCT_SUFFIX)
SDF_CORNER ?= slow
SDF_NETLISTS = $(TOP_SIGNOFF)/layout/final.v $(LANE_SIGNOFF)/layout/final.v
SDF_FILE = $(SDF_BUILD)/$(SDF_CORNER).sdf
SDF_RUNS := $(SDF_BUILD)/$(SDF_CORNER)
SDF_ACCEPTED := tests/netlist/sdf_accepted.txt

# Violations before these times are counted apart. The MBIST bench holds
# rst_n low for four core cycles while the nets settle from unknown through
# the delays. The scan bench holds no reset and starts its clock at 60 ns.
SDF_SETTLE_NS_mbist_tb := $(shell python3 -c 'print(round(4 * $(CORE_PERIOD), 3))')
SDF_SETTLE_NS_scan_tb := 0

# Wires into the top's 179 output pins of under a picosecond are not applied.
SDF_OUTPUT_PINS := 179

.PHONY: netlist-sdf netlist-sdf-cases netlist-sdf-tool netlist-sdf-mbist netlist-sdf-capture \
	netlist-sdf-mbist-case netlist-sdf-capture-case netlist-sdf-capture-cycle-case netlist-sdf-capture-early-case
netlist-sdf: netlist-sdf-mbist netlist-sdf-capture
SCAN_EN_EARLY_CASE_4k_slow := netlist-sdf-capture-early-case
netlist-sdf-cases: netlist-sdf-mbist-case netlist-sdf-capture-case netlist-sdf-capture-cycle-case \
	$(SCAN_EN_EARLY_CASE_$(PRODUCT)_$(SDF_CORNER))

netlist-sdf-tool:
	@test -n "$(SIMULATE_SDF)" || { echo "SIMULATE_SDF, the simulator's command with delays, is not set"; exit 1; }
	@test -n "$(SDF_TRIPLE_$(SDF_CORNER))" || { echo "no SDF corner $(SDF_CORNER): slow, fast or typical"; exit 1; }

$(SDF_BUILD)/%.sum: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(SDF_NETLISTS) $(TOP_SIGNOFF)/parasitics/$(corner_$*).spef $(LANE_SIGNOFF)/parasitics/$(corner_$*).spef \
	  || { echo "the $* SDF needs sign-off's netlists and extraction of both levels"; exit 1; }

# Each SRAM's read path is copied from its functional clock pin to its BIST
# clock pin, which the kit's timing views leave without one. The same
# session writes the mean clock arrival of the top's own registers (.arrival).
$(SDF_BUILD)/%.sdf: $(SDF_BUILD)/%.sum scripts/write_sdf.tcl scripts/sdf_bist_paths.py
	SDF_TOP=$(TOP) SDF_LANE=$(LANE) SDF_LIBERTY="$(liberty_$*)" \
	SDF_TOP_NETLIST=$(TOP_SIGNOFF)/layout/final.v SDF_LANE_NETLIST=$(LANE_SIGNOFF)/layout/final.v \
	SDF_TOP_SPEF=$(TOP_SIGNOFF)/parasitics/$(corner_$*).spef SDF_LANE_SPEF=$(LANE_SIGNOFF)/parasitics/$(corner_$*).spef \
	SDF_OUT=$(@D)/$*.sta.sdf SDF_ARRIVAL_OUT=$(@D)/$*.arrival \
	sta -no_splash -exit -threads $(CHECK_THREADS) scripts/write_sdf.tcl > $(@D)/$*.log 2>&1; \
	grep -q '^sdf written' $(@D)/$*.log || { tail -20 $(@D)/$*.log; echo "the $* SDF was not written"; exit 1; }
	grep '^clock arrival written' $(@D)/$*.log || { tail -20 $(@D)/$*.log; echo "the $* clock arrival was not measured"; exit 1; }
	python3 scripts/sdf_bist_paths.py $(@D)/$*.sta.sdf $@ $(foreach macro,$(LANE_SRAM) $(TOP_SRAM),--macro $(macro))
	rm -f $(@D)/$*.sta.sdf
$(SDF_BUILD)/%.arrival: $(SDF_BUILD)/%.sdf
	@test -s $@ || { echo "no clock arrival beside the $* SDF: remove $< to write both"; exit 1; }

# One simulation with delays: run folder, bench top, design files, plusargs,
# SDF file. It prints its time, the bench's verdict and the timing checks.
sdf_sim = mkdir -p $(SDF_RUNS)/$(1) && \
	printf '%s\n' rtl/iqc_pkg.sv $(3) $(CELL_MODELS) tests/netlist/$(2).sv > $(SDF_RUNS)/$(1)/files.f && \
	{ start=$$SECONDS; \
	$(SIMULATE_SDF) $(product_simulate_defines)$(call simulate_define,ROUTED_DELAYS) -f $(SDF_RUNS)/$(1)/files.f --top $(2) \
	  $(call sdf_annotate,$(SDF_TRIPLE_$(SDF_CORNER)),$(2).dut,$(5),$(SDF_RUNS)/$(1)/violations.tsv) \
	  +period_ns=$(CORE_PERIOD) $(4) > $(SDF_RUNS)/$(1)/run.log 2>&1; \
	status=$$?; echo "$(SDF_CORNER) $(1): $$((SECONDS - start)) s"; \
	grep -E '^(ERROR|NOTE|MBIST|lanes|stuck|chain|scan|clock)' $(SDF_RUNS)/$(1)/run.log | grep -v -E ' (PASS|FAIL)' | head -60; \
	verdict=$$(grep -E ' (PASS|FAIL)' $(SDF_RUNS)/$(1)/run.log | tail -1); echo "$$verdict"; \
	$(SDF_TIMING_CHECKS) $(SDF_RUNS)/$(1)/run.log $(SDF_RUNS)/$(1)/violations.tsv --accepted $(SDF_ACCEPTED) \
	  --settle-ns $(SDF_SETTLE_NS_$(2)) --wires-missing $(SDF_OUTPUT_PINS) --sdf $(5) > $(SDF_RUNS)/$(1)/timing.txt; \
	timing=$$?; cat $(SDF_RUNS)/$(1)/timing.txt; \
	[ $$status -eq 0 ] && [[ "$$verdict" == *" PASS"* ]] && [ $$timing -eq 0 ]; }

sdf_case = if ( $(call sdf_sim,$(1),$(2),$(3),$(4),$(5)) ); then \
	echo "the $(2) run with delays passed a broken SDF"; exit 1; else echo "refused, as it should be"; fi

SDF_MACRO_MODELS := $(NETLIST_MACROS) tests/netlist/netlist_sram_timing.svh
SDF_DESIGN = $(SDF_NETLISTS) $(NETLIST_MACROS)

netlist-sdf-mbist: netlist-sdf-tool $(SDF_FILE) $(SDF_MACRO_MODELS)
	@echo "MBIST with $(SDF_CORNER) delays"
	@$(call sdf_sim,mbist,mbist_tb,$(SDF_DESIGN),,$(SDF_FILE))
	@failed=0; for table in $(MBIST_STUCK); do \
	  $(call sdf_sim,mbist-stuck$$table,mbist_tb,$(SDF_DESIGN),+stuck=$$table,$(SDF_FILE)) || failed=$$((failed + 1)); \
	done; \
	for cell in $(MBIST_LAST_WORDS); do \
	  $(call sdf_sim,mbist-last$${cell%:*},mbist_tb,$(SDF_DESIGN),$(last_word_args),$(SDF_FILE)) || failed=$$((failed + 1)); \
	done; \
	for fault in $(MBIST_PORT_FAULTS); do \
	  $(call sdf_sim,mbist-port$$fault,mbist_tb,$(SDF_DESIGN),+stuck=$(MBIST_PORT_TABLE) +port_fault=$$fault,$(SDF_FILE)) || failed=$$((failed + 1)); \
	done; [ $$failed -eq 0 ]

# Scan capture counts the drop of scan_en from the mean clock arrival of the
# top's own registers at the corner, which the SDF's session measures.
SDF_ARRIVAL = $(SDF_BUILD)/$(SDF_CORNER).arrival
SDF_CAPTURE_ARGS = $(SCAN_ARGS) +mode=capture +clock_arrival_ns=$$(cat $(SDF_ARRIVAL))

netlist-sdf-capture: netlist-sdf-tool $(SDF_FILE) $(SDF_ARRIVAL) $(SDF_MACRO_MODELS) $(TOP_CHAINS) $(BUILD)/$(LANE)/scan_chains.txt
	@echo "scan capture with $(SDF_CORNER) delays"
	@$(call sdf_sim,capture,scan_tb,$(SDF_DESIGN),$(SDF_CAPTURE_ARGS),$(SDF_FILE))

# Lane 2's table A reads bit 5 at 8.2 ns, so that at the 8.138 ns period its
# comparator takes the word read a cycle before. The read is late only for
# the new period: the same run with CORE_PERIOD=8.68 passes at both corners,
# since the wire, gate and setup time in front of the capture flop add less
# than 0.48 ns at slow (at 8.0 ns the fast corner's run passed at 8.138 ns).
# The 4K lane clocks its macros early, so its case reads at 8.9 ns, late for
# 8.68 ns at both corners and in time with CORE_PERIOD=9.5.
SDF_SLOW_READ_base := tests/cases/sdf_mbist_slow_read.sed
SDF_SLOW_READ_4k := tests/cases/sdf_mbist_slow_read_4k.sed
netlist-sdf-mbist-case: netlist-sdf-tool $(SDF_FILE) $(SDF_MACRO_MODELS)
	@mkdir -p $(SDF_RUNS)/mbist-case
	sed -f $(SDF_SLOW_READ_$(PRODUCT)) $(SDF_FILE) > $(SDF_RUNS)/mbist-case/case.sdf
	@! cmp -s $(SDF_FILE) $(SDF_RUNS)/mbist-case/case.sdf || { echo "the recipe changed nothing"; exit 1; }
	@$(call sdf_case,mbist-case,mbist_tb,$(SDF_DESIGN),,$(SDF_RUNS)/mbist-case/case.sdf)
	@grep -q '^MBIST_STATUS 00010040' $(SDF_RUNS)/mbist-case/run.log || { echo "the run failed, but not on table 6"; exit 1; }

# A lane 1 scan flop given a setup time on its scan input of 45 ns, past the
# 40 ns period, so that every bit shifted into it violates
netlist-sdf-capture-case: netlist-sdf-tool $(SDF_FILE) $(SDF_ARRIVAL) $(SDF_MACRO_MODELS)
	@mkdir -p $(SDF_RUNS)/capture-case
	sed -f tests/cases/sdf_capture_slow_shift.sed $(SDF_FILE) > $(SDF_RUNS)/capture-case/case.sdf
	@! cmp -s $(SDF_FILE) $(SDF_RUNS)/capture-case/case.sdf || { echo "the recipe changed nothing"; exit 1; }
	@$(call sdf_case,capture-case,scan_tb,$(SDF_DESIGN),$(SDF_CAPTURE_ARGS),$(SDF_RUNS)/capture-case/case.sdf)
	@grep -q 'FAIL at .* SCD of u_lane1.beat_bin\[1\]' $(SDF_RUNS)/capture-case/timing.txt \
	  || { echo "the run failed, but not on the flop given the long setup time"; exit 1; }

# Lane 1's ar_xi product flops given a setup time on D of 7.5 ns, which the
# shift cycles meet and the capture cycle at the core period does not
netlist-sdf-capture-cycle-case: netlist-sdf-tool $(SDF_FILE) $(SDF_ARRIVAL) $(SDF_MACRO_MODELS)
	@mkdir -p $(SDF_RUNS)/capture-cycle-case
	sed -f tests/cases/sdf_capture_slow_cycle.sed $(SDF_FILE) > $(SDF_RUNS)/capture-cycle-case/case.sdf
	@! cmp -s $(SDF_FILE) $(SDF_RUNS)/capture-cycle-case/case.sdf || { echo "the recipe changed nothing"; exit 1; }
	@$(call sdf_case,capture-cycle-case,scan_tb,$(SDF_DESIGN),$(SDF_CAPTURE_ARGS),$(SDF_RUNS)/capture-cycle-case/case.sdf)
	@grep -q 'FAIL at .* D of u_lane1.u_datapath.ar_xi\[' $(SDF_RUNS)/capture-cycle-case/timing.txt \
	  || { echo "the run failed, but not on the flops given the long setup time"; exit 1; }

# scan_en dropped with the clock pin's last shift edge, on the true SDF, so
# that it reaches the top's scan flops before that edge does. The bench once
# dropped it 1 ns after the pin's edge, which reached four of the top's flops
# within their setup time on the 4K's first layouts at slow (run 035), and
# none on the released ones (run 036). The case is listed for the 4K at slow,
# where it was first found.
SCAN_EN_EARLY_ARRIVAL_NS := -1
netlist-sdf-capture-early-case: netlist-sdf-tool $(SDF_FILE) $(SDF_MACRO_MODELS)
	@test -n "$(SCAN_EN_EARLY_CASE_$(PRODUCT)_$(SDF_CORNER))" \
	  || { echo "the early scan_en case is defined on the 4K's slow delays (PRODUCT=4k SDF_CORNER=slow)"; exit 1; }
	@$(call sdf_case,capture-early-case,scan_tb,$(SDF_DESIGN),$(SCAN_ARGS) +mode=capture +clock_arrival_ns=$(SCAN_EN_EARLY_ARRIVAL_NS),$(SDF_FILE))
	@grep -q 'FAIL at .* \$$setup SCE of ' $(SDF_RUNS)/capture-early-case/timing.txt \
	  || { echo "the run failed, but not on the setup time of scan_en"; exit 1; }

# Lane power with routed delays
# The locked bench's workload runs on sign-off's netlists of both levels
# twice, with the typical corner's routed delays and without delays, and each
# run writes lane 0's activity by net over the whole run. The routed lane is
# then figured at the typical corner with its extraction and each activity,
# so that the difference is the power of glitches, which sign-off's run
# without delays leaves out. A run passes on the bench's PASS line, and the
# run with delays also on a full annotation, with every violation after the
# bench's reset on a line of SDF_ACCEPTED. LANE_SIGNOFF and TOP_SIGNOFF pick
# other netlists, and LANE_POWER_BUILD keeps their figures apart.
LANE_POWER_BUILD ?= build/lane-power$(PRODUCT_SUFFIX)
POWER_SCOPE := maribo_iqc_tb.dut.u_lane0
POWER_ANNOTATED_PCT := 95
POWER_FILES = rtl/iqc_pkg.sv $(SDF_NETLISTS) $(filter %_pkg.sv,$(BENCH_FILES)) $(BENCH_MODELS) \
	$(filter-out %_pkg.sv,$(BENCH_FILES)) $(CELL_MODELS)
POWER_INPUTS = $(POWER_FILES) designs/$(TOP).json

# The bench releases its reset in the thirteenth core cycle.
POWER_SETTLE_NS := $(shell python3 -c 'print(round(13 * $(CORE_PERIOD), 3))')

# One workload run in the target's folder: simulator command, its options,
# further plusargs. It prints its time and the bench's verdict, and keeps the
# activity only if the run passed.
power_sim = mkdir -p $(@D) && printf '%s\n' $(POWER_FILES) > $(@D)/files.f && \
	{ start=$$SECONDS; \
	$(1) -f $(@D)/files.f $(BENCH_DEFINES) --top maribo_iqc_tb $(call simulate_activity,$@.part,$(POWER_SCOPE)) $(2) \
	  +test=workload +period_ns=$(CORE_PERIOD) $(3) > $(@D)/run.log 2>&1; \
	status=$$?; echo "$(@D): $$((SECONDS - start)) s"; \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(@D)/run.log | tail -1); echo "$$verdict"; \
	[ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] || { rm -f $@.part; exit 1; }; }

# The run with delays is judged as the netlist runs are, with the SRAM
# models timed at their pins: SDF file, run folder.
power_timing = $(SDF_TIMING_CHECKS) $(2)/run.log $(2)/violations.tsv --accepted $(SDF_ACCEPTED) \
	--settle-ns $(POWER_SETTLE_NS) --wires-missing $(SDF_OUTPUT_PINS) --sdf $(1) \
	$(foreach macro,$(LANE_SRAM) $(TOP_SRAM),--shell-macro $(macro)) > $(2)/timing.txt

# Prerequisites that name sign-off's folders expand late, since the checks
# below set those folders.
$(LANE_POWER_BUILD)/delays/lane0.saif: $(SDF_BUILD)/typical.sdf $$(POWER_INPUTS)
	@test -n "$(SIMULATE_SDF_SHELLS)" || { echo "SIMULATE_SDF_SHELLS, the simulator's command with delays, is not set"; exit 1; }
	@$(call power_sim,$(SIMULATE_SDF_SHELLS),$(call sdf_annotate,$(SDF_TRIPLE_typical),maribo_iqc_tb.dut,$<,$(@D)/violations.tsv),+routed_delays)
	@$(call power_timing,$<,$(@D)); status=$$?; cat $(@D)/timing.txt; [ $$status -eq 0 ] || { rm -f $@.part; exit 1; }
	@mv $@.part $@

$(LANE_POWER_BUILD)/no-delays/lane0.saif: $$(POWER_INPUTS)
	@test -n "$(SIMULATE_NETLIST)" || { echo "SIMULATE_NETLIST, the simulator's netlist command, is not set"; exit 1; }
	@$(call power_sim,$(SIMULATE_NETLIST))
	@mv $@.part $@

# Power of the routed lane with each activity. A run's entry is its label,
# activity and the workload's cycles as the bench counted them: label, run
# folder.
lane_power_entry = {$(1) $(2)/lane0.saif $$(sed -n 's/^workload: .* \([0-9]*\) cycles$$/\1/p' $(2)/run.log)}
lane_power_run = mkdir -p $(1) && \
	POWER_OUT=$(1) POWER_RUNS="$(2)" POWER_PERIOD_NS=$(CORE_PERIOD) POWER_ANNOTATED_PCT=$(POWER_ANNOTATED_PCT) \
	POWER_LIBERTY="$(CELL_TYPICAL) $(call sram_typical,$(LANE_SRAM))" POWER_LANE=$(LANE) POWER_SCOPE=$(POWER_SCOPE) \
	POWER_NETLIST=$(LANE_SIGNOFF)/layout/final.v POWER_SPEF=$(call lane_spef,$(corner_typical)) POWER_CORNER=$(corner_typical) \
	POWER_SDC=constraints/$(LANE).sdc sta -no_splash -exit -threads $(CHECK_THREADS) scripts/lane_power.tcl > $(1)/power.log 2>&1; \
	status=$$?; grep -q '^power run complete' $(1)/power.log || { grep -v '^Warning' $(1)/power.log | tail -20; echo "the power run did not reach its end"; exit 1; }; \
	grep '^\(pass\|FAIL\)' $(1)/lane_power.txt; [ $$status -eq 0 ]

# Both runs must carry the same workload: the bench's workload line, its
# beats, tone updates and latency, equal but for its cycle count.
lane_power_workload = sed -n 's/^workload: \(.*\), [0-9]* cycles$$/\1/p' $(1)/run.log
lane_power_same = delays="$$($(call lane_power_workload,$(1)))"; plain="$$($(call lane_power_workload,$(2)))"; \
	if [ -n "$$delays" ] && [ "$$delays" = "$$plain" ]; then echo "pass  both runs: $$delays"; \
	else echo "FAIL  the runs' workloads differ: '$$delays' with delays, '$$plain' without"; exit 1; fi

$(LANE_POWER_BUILD)/lane_power.txt: $(LANE_POWER_BUILD)/delays/lane0.saif $(LANE_POWER_BUILD)/no-delays/lane0.saif scripts/lane_power.tcl \
	constraints/$(LANE).sdc $$(LANE_SIGNOFF)/layout/final.v $$(call lane_spef,$$(corner_typical))
	@$(call lane_power_same,$(@D)/delays,$(@D)/no-delays)
	@$(call lane_power_run,$(@D),$(call lane_power_entry,delays,$(@D)/delays) $(call lane_power_entry,no-delays,$(@D)/no-delays)) || { rm -f $@; exit 1; }

.PHONY: lane-power-delays lane-power-delays-case lane-power-delays-sdf-case lane-power-delays-span-case
lane-power-delays: $(LANE_POWER_BUILD)/lane_power.txt
	@sed -n '/^$$/,$$p' $<

# The run with delays given another beat count in its workload line must be
# refused by the workload comparison, and its activity stretched to a
# duration 1% longer by the span comparison.
.PHONY: lane-power-delays-span-case
lane-power-delays-span-case: $(LANE_POWER_BUILD)/lane_power.txt
	@mkdir -p $(LANE_POWER_BUILD)/span-case/delays
	sed 's/^workload: \([0-9]*\) beats in/workload: 1\1 beats in/' $(LANE_POWER_BUILD)/delays/run.log > $(LANE_POWER_BUILD)/span-case/delays/run.log
	@! cmp -s $(LANE_POWER_BUILD)/delays/run.log $(LANE_POWER_BUILD)/span-case/delays/run.log || { echo "the recipe changed nothing"; exit 1; }
	@if ( $(call lane_power_same,$(LANE_POWER_BUILD)/span-case/delays,$(LANE_POWER_BUILD)/no-delays) ); then \
	  echo "the workload comparison passed runs with different beats"; exit 1; fi
	awk '/^\(DURATION [0-9]+\)$$/ { sub(/[0-9]+/, int($$2 * 1.01)) } { print }' $(LANE_POWER_BUILD)/delays/lane0.saif > $(LANE_POWER_BUILD)/span-case/delays/lane0.saif
	@cp $(LANE_POWER_BUILD)/delays/run.log $(LANE_POWER_BUILD)/span-case/delays/run.log
	@! cmp -s $(LANE_POWER_BUILD)/delays/lane0.saif $(LANE_POWER_BUILD)/span-case/delays/lane0.saif || { echo "the recipe changed nothing"; exit 1; }
	@if ( $(call lane_power_run,$(LANE_POWER_BUILD)/span-case,$(call lane_power_entry,delays,$(LANE_POWER_BUILD)/span-case/delays) $(call lane_power_entry,no-delays,$(LANE_POWER_BUILD)/no-delays)) ); then \
	  echo "the power run passed runs of different lengths"; exit 1; fi
	@grep -q '^FAIL  delays and no-delays: runs of .* apart' $(LANE_POWER_BUILD)/span-case/lane_power.txt || { echo "the power run failed, but not on the runs' spans"; exit 1; }
	@echo "refused, as it should be"

# The activity with delays as a run of the RTL would give it: only nets that
# keep an RTL name, which leaves out every net that synthesis and the layout
# made. The power run must refuse it on its coverage.
lane-power-delays-case: $(LANE_POWER_BUILD)/lane_power.txt tests/cases/lane_power_rtl_names.awk
	@mkdir -p $(LANE_POWER_BUILD)/case/delays
	awk -f tests/cases/lane_power_rtl_names.awk $(LANE_POWER_BUILD)/delays/lane0.saif > $(LANE_POWER_BUILD)/case/delays/lane0.saif
	@cp $(LANE_POWER_BUILD)/delays/run.log $(LANE_POWER_BUILD)/case/delays/run.log
	@! cmp -s $(LANE_POWER_BUILD)/delays/lane0.saif $(LANE_POWER_BUILD)/case/delays/lane0.saif || { echo "the recipe changed nothing"; exit 1; }
	@if ( $(call lane_power_run,$(LANE_POWER_BUILD)/case,$(call lane_power_entry,delays,$(LANE_POWER_BUILD)/case/delays) $(call lane_power_entry,no-delays,$(LANE_POWER_BUILD)/no-delays)) ); then \
	  echo "the power run passed an activity that leaves out most of the lane"; exit 1; fi
	@grep -q '^FAIL  delays: activity of' $(LANE_POWER_BUILD)/case/lane_power.txt || { echo "the power run failed, but not on coverage"; exit 1; }
	@echo "refused, as it should be"

# The typical SDF with every path and wire taken out, so that only the
# timing checks remain. The bench's watchdog ends the run after 2 us, and
# the judge must refuse it for having no delays.
POWER_SDF_CASE := $(LANE_POWER_BUILD)/sdf-case

lane-power-delays-sdf-case: $(SDF_BUILD)/typical.sdf $$(POWER_INPUTS) tests/cases/sdf_no_delays.sed
	@mkdir -p $(POWER_SDF_CASE)
	sed -f tests/cases/sdf_no_delays.sed $< > $(POWER_SDF_CASE)/case.sdf
	@! cmp -s $< $(POWER_SDF_CASE)/case.sdf || { echo "the recipe changed nothing"; exit 1; }
	@printf '%s\n' $(POWER_FILES) > $(POWER_SDF_CASE)/files.f
	@$(SIMULATE_SDF_SHELLS) -f $(POWER_SDF_CASE)/files.f $(BENCH_DEFINES) --top maribo_iqc_tb \
	  $(call sdf_annotate,$(SDF_TRIPLE_typical),maribo_iqc_tb.dut,$(POWER_SDF_CASE)/case.sdf,$(POWER_SDF_CASE)/violations.tsv) \
	  +test=workload +period_ns=$(CORE_PERIOD) +watchdog_us=2 > $(POWER_SDF_CASE)/run.log 2>&1; \
	$(call power_timing,$(POWER_SDF_CASE)/case.sdf,$(POWER_SDF_CASE)) && { echo "the judge passed a run without delays"; exit 1; }; \
	grep '^FAIL' $(POWER_SDF_CASE)/timing.txt; \
	grep -q '^FAIL  the SDF applied 0 paths and 0 wires' $(POWER_SDF_CASE)/timing.txt \
	  || { echo "the run failed, but not for its missing delays"; exit 1; }
	@echo "refused, as it should be"

# Checks of our own across the levels: flat timing of the top with the four
# routed lanes, clock latency by level, hold buffers, utilization and lane
# channels, and static drop under the MBIST run. They read the lane's
# sign-off output and the top's, or, until the top is signed off, its latest
# database with placement-estimated wires. Each *-case target feeds its check
# a bad input from tests/cases/ and passes only when the check refuses it.
CHECK_BUILD := build/checks$(PRODUCT_SUFFIX)
CHECK_THREADS ?= 4
LANE_SIGNOFF ?= build/signoff/$(LANE)
TOP_SIGNOFF ?= build/signoff/$(TOP)
include tests/cases/check_limits_tight.mk

# Product
# The 4K's generated documents stand in doc/4k beside the base's, and the
# scripts that write them take the product. The base's mutant draw leaves
# survivors that proofs and directed tests cover. The 4K's survivors are
# read from sign-off's report of its top, and each must be covered here.
ifeq ($(PRODUCT),4k)
GENERATED := doc/4k
PRODUCT_OPTION := --product 4k
MUTANT_CHECKS := mutant-survivors
else
GENERATED := doc
PRODUCT_OPTION :=
MUTANT_CHECKS := mutant-proofs mutant-tests
endif

# Limits
# The port budgets count from the mean clock arrival, so a register far from
# its level's mean, or a lane whose mean sits off the top's, spends budget
# that the lane ports were given. We hold both to the 300 ps that sign-off
# allows a port register.
SKEW_LIMIT_NS := 0.3
CHANNEL_LIMIT_UM := 25
# Signal transitions, the specification's limit
MAX_SLEW_NS ?= 2.0
IR_LANE_LIMIT_PCT := 2.0
IR_TOP_LIMIT_PCT := 1.0

# Corners
FLAT_MODES := func shift capture mbist
FLAT_CORNERS := slow fast
corner_slow := slow_1p08V_125C
corner_fast := fast_1p32V_m40C
corner_typical := typ_1p20V_25C
liberty_slow := $(CELL_SLOW) $(call sram_slow,$(LANE_SRAM)) $(call sram_slow,$(TOP_SRAM))
liberty_fast := $(CELL_FAST) $(call sram_fast,$(LANE_SRAM)) $(call sram_fast,$(TOP_SRAM))
liberty_typical := $(CELL_TYPICAL) $(call sram_typical,$(LANE_SRAM)) $(call sram_typical,$(TOP_SRAM))

# The top's data: its sign-off output once there is one, else its latest
# database, with wires estimated from the placement
TOP_SIGNED := $(wildcard $(TOP_SIGNOFF)/layout/final.v)
TOP_ESTIMATE_DEF ?= $(firstword $(wildcard $(BUILD)/$(TOP)/final.def $(BUILD)/$(TOP)/8_groute.def $(BUILD)/$(TOP)/7_cts.def))
TOP_ESTIMATE := $(CHECK_BUILD)/top_estimate
TOP_NETLIST := $(if $(TOP_SIGNED),$(TOP_SIGNOFF)/layout/final.v,$(TOP_ESTIMATE)/final.v)
TOP_LAYOUT := $(if $(TOP_SIGNED),$(TOP_SIGNOFF)/layout/final.def,$(TOP_ESTIMATE_DEF))
top_spef = $(if $(TOP_SIGNED),$(TOP_SIGNOFF)/parasitics/$(1).spef,$(TOP_ESTIMATE)/estimate.spef)
lane_spef = $(LANE_SIGNOFF)/parasitics/$(1).spef
TOP_MACRO_LEF := $(call sram_lef,$(TOP_SRAM)) $(LANE_VIEWS)/$(LANE).lef

.PHONY: checks checks-cases check-flat-timing check-skew check-slew check-layout-targets check-ir-mbist \
	check-flat-timing-case check-skew-case check-slew-case check-layout-targets-case check-ir-mbist-case
checks: check-flat-timing check-skew check-slew check-layout-targets check-pins check-ir-mbist check-lane-budgets \
	$(MUTANT_CHECKS) product-proofs timing-correlation docs-current
checks-cases: check-flat-timing-case check-skew-case check-slew-case check-layout-targets-case check-pins-case check-ir-mbist-case \
	check-lane-budgets-case lane-budgets-case $(addsuffix -case,$(MUTANT_CHECKS)) product-proofs-case timing-correlation-case \
	docs-current-case sim-cases

# Input stamps, rewritten only when the content of the files changes, so that
# the checks never ask the flow to rebuild what they read
$(CHECK_BUILD)/top_estimate.sum: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(TOP_ESTIMATE_DEF) $(TOP_MACRO_LEF) || { echo "the top has no database to estimate from"; exit 1; }

$(CHECK_BUILD)/flat.sum: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(LANE_SIGNOFF)/layout/final.v $(foreach c,$(FLAT_CORNERS),$(call lane_spef,$(corner_$(c)))) \
	  $(if $(TOP_SIGNED),$(TOP_NETLIST) $(foreach c,$(FLAT_CORNERS),$(call top_spef,$(corner_$(c))))) \
	  || { echo "flat timing lacks the files above"; exit 1; }

$(CHECK_BUILD)/layout.sum: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(LANE_SIGNOFF)/layout/final.def $(TOP_LAYOUT) $(TOP_MACRO_LEF) || { echo "the layout checks lack the files above"; exit 1; }

$(CHECK_BUILD)/ir.sum: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(LANE_SIGNOFF)/layout/final.v $(LANE_SIGNOFF)/layout/final.def $(call lane_spef,typ_1p20V_25C) \
	  $(if $(TOP_SIGNED),$(TOP_NETLIST) $(call top_spef,typ_1p20V_25C)) $(TOP_LAYOUT) $(TOP_MACRO_LEF) \
	  || { echo "the drop check lacks the files above"; exit 1; }

$(TOP_ESTIMATE)/final.v: $(CHECK_BUILD)/top_estimate.sum scripts/estimate_parasitics.tcl
	MACRO_LEF="$(TOP_MACRO_LEF)" LIBERTY="$(CELL_SLOW) $(call sram_slow,$(TOP_SRAM)) $(LANE_VIEWS)/$(LANE)_slow.lib" \
	ESTIMATE_DEF=$(TOP_ESTIMATE_DEF) ESTIMATE_OUT=$(@D) \
	openroad -exit -no_splash -threads $(CHECK_THREADS) scripts/estimate_parasitics.tcl > $(@D).log 2>&1 || { tail -20 $(@D).log; exit 1; }
$(TOP_ESTIMATE)/estimate.spef: $(TOP_ESTIMATE)/final.v ;

# Flat timing, one run for each mode and corner (func_slow and so on). A run
# that stops before its end fails here; its annotation and slacks are judged
# below. Each run also lists the slew and load of every pin, and the run of
# func measures the clock latency of every register.
flat_run = mkdir -p $(1) && \
	FLAT_SDC=$(FLAT_SDC_DIR)/$(TOP)_$(2).sdc FLAT_MODE=$(2) FLAT_CORNER=$(corner_$(3)) FLAT_TOP=$(TOP) FLAT_LANE=$(LANE) FLAT_REPORT=$(1)/timing \
	FLAT_LIBERTY="$(liberty_$(3))" FLAT_TOP_NETLIST=$(TOP_NETLIST) FLAT_TOP_SPEF=$(call top_spef,$(corner_$(3))) \
	FLAT_LANE_NETLIST=$(LANE_SIGNOFF)/layout/final.v FLAT_LANE_SPEF=$(call lane_spef,$(corner_$(3))) \
	FLAT_CLOCKS=$(if $(filter func,$(2)),1,0) FLAT_SKEW_LIMIT=$(SKEW_LIMIT_NS) \
	FLAT_PORT_GROUPS="$(LANE_PORT_GROUPS)" FLAT_TOP_DATA=$(if $(TOP_SIGNED),signoff,estimate) $(4) \
	sta -no_splash -exit -threads $(CHECK_THREADS) scripts/flat_timing.tcl > $(1)/run.log 2>&1; \
	grep -q '^flat run complete' $(1)/run.log || { grep -v '^Warning' $(1)/run.log | tail -20; echo "flat timing did not run to its end"; exit 1; }

# The top's constraints of each mode, resolved as sign-off and the hand-off
# resolve them: the port budgets stand at the mean clock arrival of the top's
# own registers, in a session that reads the lanes as their views. Flat
# timing then counts them from the same register, where the helper would
# take the mean over the lanes' registers as well.
FLAT_SDC_DIR := $(CHECK_BUILD)/flat/sdc
$(FLAT_SDC_DIR)/$(TOP)_%.sdc: $(CHECK_BUILD)/flat.sum $(TOP_NETLIST) scripts/handoff_sdc.tcl constraints/$(TOP).sdc $(LANE_ABSTRACT)
	@$(call resolve_sdc,$(TOP),$*,$(TOP_NETLIST),$(call top_spef,$(corner_slow)),$(call top_spef,$(corner_fast)),$@.log)

FLAT_RUNS := $(foreach m,$(FLAT_MODES),$(foreach c,$(FLAT_CORNERS),$(CHECK_BUILD)/flat/$(m)_$(c)/timing.txt))
$(CHECK_BUILD)/flat/%/timing.txt: $(CHECK_BUILD)/flat.sum $(TOP_NETLIST) scripts/flat_timing.tcl $(FLAT_SDC_DIR)/$(TOP)_$$(word 1,$$(subst _, ,$$*)).sdc
	@$(call flat_run,$(@D),$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)))

check-flat-timing: $(FLAT_RUNS)
	@head -1 $< | cut -c7-
	@grep -h '^\(pass\|FAIL\)' $^
	@for run in $^; do grep -q '^pass  annotation' $$run && grep -q '^pass  hold' $$run && grep -q '^pass  setup' $$run || failed=1; \
	  case $$run in */func_*|*/mbist_*) grep -q '^pass  reset setup' $$run && grep -q '^pass  reset hold' $$run \
	    && ! grep -q '^FAIL  reset' $$run || failed=1;; esac; done; \
	[ -z "$$failed" ] || { echo "flat timing: FAIL (worst paths across the lanes' boundaries in $(CHECK_BUILD)/flat/*/timing.txt)"; exit 1; }
	@echo "flat timing: pass"

check-skew: $(CHECK_BUILD)/flat/func_slow/timing.txt $(CHECK_BUILD)/flat/func_fast/timing.txt
	@cat $(foreach t,$^,$(dir $(t))timing.clocks.txt)
	@! grep -q '^FAIL' $(foreach t,$^,$(dir $(t))timing.clocks.txt) || { echo "clock latency: FAIL"; exit 1; }
	@echo "clock latency: pass"

# The flat run with setup and hold uncertainty beyond the slacks found, with
# the reset registers' paths bounded beyond theirs, and with two nets cut
# from the lane's parasitics, one of them across the lane boundary
check-flat-timing-case: $(CHECK_BUILD)/flat.sum $(TOP_NETLIST) $(FLAT_SDC_DIR)/$(TOP)_func.sdc
	@$(call flat_run,$(CHECK_BUILD)/flat-case,func,slow,FLAT_EXTRA_SDC=tests/cases/flat_timing_tight.sdc)
	@grep '^\(pass\|FAIL\)' $(CHECK_BUILD)/flat-case/timing.txt
	@grep -q '^FAIL  setup' $(CHECK_BUILD)/flat-case/timing.txt && grep -q '^FAIL  hold' $(CHECK_BUILD)/flat-case/timing.txt \
	  || { echo "flat timing passed constraints it can't meet"; exit 1; }
	@echo "refused, as it should be"
	@$(call flat_run,$(CHECK_BUILD)/flat-reset-case,func,slow,FLAT_EXTRA_SDC=tests/cases/flat_reset_late.sdc)
	@grep '^\(pass\|FAIL\)  reset' $(CHECK_BUILD)/flat-reset-case/timing.txt
	@grep -q '^FAIL  reset setup' $(CHECK_BUILD)/flat-reset-case/timing.txt && grep -q '^FAIL  reset hold' $(CHECK_BUILD)/flat-reset-case/timing.txt \
	  || { echo "flat timing passed reset paths it can't meet"; exit 1; }
	@echo "refused, as it should be"
	@mkdir -p $(CHECK_BUILD)/annotation-case
	awk -f tests/cases/spef_cut_nets.awk $(call lane_spef,$(corner_slow)) > $(CHECK_BUILD)/annotation-case/lane.spef
	@[ $$(grep -c '^\*D_NET' $(CHECK_BUILD)/annotation-case/lane.spef) -lt $$(grep -c '^\*D_NET' $(call lane_spef,$(corner_slow))) ] \
	  || { echo "the recipe cut no net"; exit 1; }
	@$(call flat_run,$(CHECK_BUILD)/annotation-case,func,slow,FLAT_LANE_SPEF=$(CHECK_BUILD)/annotation-case/lane.spef)
	@grep '^\(pass\|FAIL\)  annotation' $(CHECK_BUILD)/annotation-case/timing.txt
	@grep -q '^FAIL  annotation .* [1-9][0-9]* drivers partly annotated, [1-9][0-9]* with loads unannotated' $(CHECK_BUILD)/annotation-case/timing.txt \
	  || { echo "flat timing passed parasitics with nets cut out"; exit 1; }
	@echo "refused, as it should be"

# Worst slew and load of each level in every run, and the pins over the
# slew limit
check-slew: $(FLAT_RUNS) scripts/slew_table.tcl
	@tclsh scripts/slew_table.tcl $(MAX_SLEW_NS) $(dir $(FLAT_RUNS))

# The slew table with a limit below every run's worst slew
check-slew-case: $(FLAT_RUNS) scripts/slew_table.tcl
	@mkdir -p $(CHECK_BUILD)/slew-case
	@if tclsh scripts/slew_table.tcl $(CASE_MAX_SLEW_NS) $(dir $(FLAT_RUNS)) > $(CHECK_BUILD)/slew-case/table.txt; then \
	  cat $(CHECK_BUILD)/slew-case/table.txt; echo "the slew check passed a limit below its figures"; exit 1; fi
	@cat $(CHECK_BUILD)/slew-case/table.txt
	@! grep '^FAIL' $(CHECK_BUILD)/slew-case/table.txt | grep -qv '^FAIL  \S\+ \+\S\+ \+\(lane\|top\) ' \
	  || { echo "refused for another reason"; exit 1; }
	@[ $$(grep -c '^FAIL  \S\+ \+\S\+ \+\(lane\|top\) ' $(CHECK_BUILD)/slew-case/table.txt) -eq $$(( 2 * $(words $(FLAT_RUNS)) )) ] \
	  || { echo "a run passed a limit below its figures"; exit 1; }
	@echo "refused, as it should be"

# The latency check with a tightened limit
check-skew-case: $(CHECK_BUILD)/flat.sum $(TOP_NETLIST) $(FLAT_SDC_DIR)/$(TOP)_func.sdc
	@$(call flat_run,$(CHECK_BUILD)/skew-case,func,slow,FLAT_SKEW_LIMIT=$(CASE_SKEW_LIMIT_NS))
	@grep '^\(pass\|FAIL\)' $(CHECK_BUILD)/skew-case/timing.clocks.txt
	@grep -q '^FAIL' $(CHECK_BUILD)/skew-case/timing.clocks.txt || { echo "the latency check passed a limit below its figures"; exit 1; }
	@echo "refused, as it should be"

# Flow against sign-off: the slack of the flow's worst 20 endpoints of each
# level, setup at slow (in the flow's own mode and in capture) and hold at
# fast, beside sign-off's slack at the same endpoints in the same modes. The
# flow leaves scan_en free, so it also times the lanes' scan_en pins and the
# scan flops' enable pins (SCE) at the core clock; sign-off holds scan_en in
# every mode and times them nowhere, so those endpoints are listed and not
# compared (one that sign-off does time is compared). The case shifts the
# flow's lane setup slacks by 1 ns.
CORRELATION := $(CHECK_BUILD)/correlation
CORRELATION_HELD := scan_en */scan_en */SCE
correlation = python3 scripts/timing_correlation.py --level $(1) --setup $(2) --hold $(BUILD)/$(1)/11_hold_ends.txt \
	--capture $(BUILD)/$(1)/11_capture_ends.txt \
	--signoff $(4)/timing --out $(3) $(foreach pattern,$(CORRELATION_HELD),--held '$(pattern)')

.PHONY: timing-correlation timing-correlation-case
timing-correlation: $(BUILD)/$(LANE)/11_capture_ends.txt $(BUILD)/$(TOP)/11_capture_ends.txt
	@mkdir -p $(CORRELATION)
	@failed=0; \
	$(call correlation,$(LANE),$(BUILD)/$(LANE)/11_setup_ends.txt,$(CORRELATION)/$(LANE).txt,$(LANE_SIGNOFF)) || failed=1; \
	$(call correlation,$(TOP),$(BUILD)/$(TOP)/11_setup_ends.txt,$(CORRELATION)/$(TOP).txt,$(TOP_SIGNOFF)) || failed=1; \
	[ $$failed -eq 0 ]

timing-correlation-case: $(BUILD)/$(LANE)/11_capture_ends.txt
	@mkdir -p $(CORRELATION)/case
	@awk -f tests/cases/correlation_shifted.awk $(BUILD)/$(LANE)/11_setup_ends.txt > $(CORRELATION)/case/setup_ends.txt
	@if $(call correlation,$(LANE),$(CORRELATION)/case/setup_ends.txt,$(CORRELATION)/case/$(LANE).txt,$(LANE_SIGNOFF)) > /dev/null; then \
	  echo "the correlation passed slacks 1 ns off sign-off's"; exit 1; fi
	@grep '^correlation' $(CORRELATION)/case/$(LANE).txt
	@echo "refused, as it should be"

# Hold buffers, utilization, channels and, at the top, the die shape
layout_check = LEVEL=$(1) MACRO_LEF="$(2)" CHECK_DEF=$(3) CHANNEL_LIMIT_UM=$(CHANNEL_LIMIT_UM) $(4) \
	openroad -exit -no_splash scripts/check_layout_targets.tcl > $(5) 2>&1; \
	status=$$?; grep -h '^\(pass\|FAIL\)' $(5); grep -q '^layout targets' $(5) || { tail -20 $(5); echo "the layout check did not run to its end"; exit 2; }; \
	[ $$status -eq 0 ]

$(CHECK_BUILD)/layout/%.txt: $(CHECK_BUILD)/layout.sum scripts/check_layout_targets.tcl flow/$$*/settings.tcl
	@mkdir -p $(@D)
	@$(call layout_check,$*,$(MACRO_LEF_$*),$(if $(filter $(LANE),$*),$(LANE_SIGNOFF)/layout/final.def,$(TOP_LAYOUT)),,$@.log); \
	status=$$?; mv $@.log $@; [ $$status -ne 2 ]

check-layout-targets: $(CHECK_BUILD)/layout/$(LANE).txt $(CHECK_BUILD)/layout/$(TOP).txt
	@echo "top from $(TOP_LAYOUT)"
	@grep -h '^\(pass\|FAIL\)' $^
	@! grep -q '^FAIL' $^ || { echo "layout targets: FAIL"; exit 1; }
	@echo "layout targets: pass"

# The top with 10,000 delay cells added as hold buffers, a lane moved 30 um east,
# the die made 500 um taller and a spare group removed
check-layout-targets-case: $(CHECK_BUILD)/layout.sum
	@mkdir -p $(CHECK_BUILD)/layout-case
	@if ( $(call layout_check,$(TOP),$(MACRO_LEF_$(TOP)),$(TOP_LAYOUT),CHECK_EDIT=tests/cases/layout_targets_bad.tcl,$(CHECK_BUILD)/layout-case/$(TOP).txt) ); then \
	  echo "the layout check passed a bad layout"; exit 1; fi
	@for rule in hold_buffers utilization channels shape spares; do \
	  grep -q "^FAIL  $(TOP) $$rule" $(CHECK_BUILD)/layout-case/$(TOP).txt || { echo "the layout check missed the bad $$rule"; exit 1; }; done
	@echo "refused, as it should be"

# Top pins against release 1.5
# Release 2.0 takes release 1.5's place in the chip, so the top must keep
# the die area and every pin's name, direction, use, layer, shape, place and
# order. A pin that has to move is listed in PIN_MOVES with its reason.
# The 4K has a die of its own, so each of its signal pins is held to its
# edge instead: the edge, the order along it and the distance from the
# nearer corner, or from the middle for clk and rst_n, which the floorplan
# keeps on the 0.48 um site grid. Its supply pins are its own grid's.
ifeq ($(PRODUCT),4k)
PINS_REFERENCE := flow/maribo_iqc/pins_release_1.5.txt
PINS_ON_DIE := --on-own-die --centred clk --centred rst_n --centre-tolerance 0.24
else
PINS_REFERENCE := flow/$(TOP)/pins_release_1.5.txt
PINS_ON_DIE :=
endif
PIN_MOVES := flow/$(TOP)/pin_moves.txt
PINS_CHECK := $(CHECK_BUILD)/pins
pins_check = python3 scripts/check_pins.py --reference $(PINS_REFERENCE) --moves $(PIN_MOVES) $(PINS_ON_DIE) $(1) > $(2)

$(CHECK_BUILD)/pins.sum: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(BUILD)/$(TOP)/final.def $(wildcard $(PIN_MOVES)) || { echo "the pin check has no routed top"; exit 1; }

$(PINS_CHECK)/$(TOP).txt: $(CHECK_BUILD)/pins.sum scripts/check_pins.py $(PINS_REFERENCE)
	@mkdir -p $(@D)
	@$(call pins_check,$(BUILD)/$(TOP)/final.def,$@); \
	status=$$?; [ $$status -ne 2 ] || { cat $@; exit 1; }

.PHONY: check-pins check-pins-case
check-pins: $(PINS_CHECK)/$(TOP).txt
	@echo "top from $(BUILD)/$(TOP)/final.def"
	@grep -v '^pass' $<
	@tail -1 $< | grep -q '^pins: pass'

# The top with in_valid moved 4 um north along the west edge. The check must
# refuse it on in_valid's place, and on a place that the unmoved top does
# not already give.
check-pins-case: $(PINS_CHECK)/$(TOP).txt tests/cases/top_pins_moved.awk
	@mkdir -p $(PINS_CHECK)/case
	@awk -f tests/cases/top_pins_moved.awk $(BUILD)/$(TOP)/final.def > $(PINS_CHECK)/case/$(TOP).def
	@$(call pins_check,$(PINS_CHECK)/case/$(TOP).def,$(PINS_CHECK)/case/$(TOP).txt); \
	[ $$? -eq 1 ] || { tail -2 $(PINS_CHECK)/case/$(TOP).txt; echo "the pin check did not refuse a moved pin"; exit 1; }
	@grep '^FAIL  in_valid placed' $(PINS_CHECK)/case/$(TOP).txt | grep -vxFf $< \
	  || { echo "the pin check missed the moved in_valid"; exit 1; }
	@echo "refused, as it should be"

# Static drop under the MBIST run
# The flat netlists run the whole MBIST in the simulator, and the drop is
# taken over the top controller's 640 cycles from the rise of BIST_EN, in
# which all 15 macros run at once. Power and drop are figured at the typical
# corner, as sign-off figures them for the workload, and each lane's run
# reads u_lane0's activity, since all four run the same test. In the 4K the
# lanes run both ports of every macro at once in that window.
MBIST_WINDOW_NS := $(shell python3 -c 'print(round(640 * $(CORE_PERIOD), 3))')
MBIST_START := mbist_tb/dut/u_wide_tables.u_reference.u_macro/A_BIST_EN
IR_SUPPLY_V := 1.2
IR_ANNOTATED_PCT := 95
IR_LIBERTY_$(LANE) := $(CELL_TYPICAL) $(call sram_typical,$(LANE_SRAM))
IR_LIBERTY_$(TOP) := $(CELL_TYPICAL) $(call sram_typical,$(TOP_SRAM)) $(LANE_VIEWS)/$(LANE)_typical.lib

$(CHECK_BUILD)/mbist/window.vcd: $(CHECK_BUILD)/ir.sum $(TOP_NETLIST) scripts/vcd_window.py tests/netlist/mbist_tb.sv $(NETLIST_MACROS)
	@test -n "$(SIMULATE_DUMP)" || { echo "SIMULATE_DUMP, the simulator's option for a VCD file, is not set"; exit 1; }
	@mkdir -p $(@D)
	@printf '%s\n' rtl/iqc_pkg.sv $(TOP_NETLIST) $(LANE_SIGNOFF)/layout/final.v $(NETLIST_MACROS) $(CELL_MODELS) \
	  tests/netlist/mbist_tb.sv > $(@D)/files.f
	@$(SIMULATE_NETLIST) -f $(@D)/files.f $(BENCH_DEFINES) --top mbist_tb +period_ns=$(CORE_PERIOD) $(SIMULATE_DUMP) $(@D)/mbist.vcd > $(@D)/run.log 2>&1; \
	status=$$?; verdict=$$(grep -E ' (PASS|FAIL)' $(@D)/run.log | tail -1); echo "$$verdict"; \
	[ $$status -eq 0 ] && [[ "$$verdict" == "MBIST PASS"* ]] \
	  || { rm -f $(@D)/mbist.vcd; echo "the MBIST run failed, so it gives no activity"; exit 1; }
	python3 scripts/vcd_window.py $(@D)/mbist.vcd $@ --start $(MBIST_START) --length-ns $(MBIST_WINDOW_NS)
	rm -f $(@D)/mbist.vcd

ir_run = mkdir -p $(2) && MACRO_LEF="$(MACRO_LEF_$(1))" IR_LIBERTY="$(IR_LIBERTY_$(1))" IR_LEVEL=$(1) IR_OUT=$(2) IR_LIMIT_PCT=$(3) \
	IR_SUPPLY_V=$(IR_SUPPLY_V) IR_DEF=$(4) IR_SPEF=$(5) IR_VCD=$(CHECK_BUILD)/mbist/window.vcd IR_SCOPE=$(6) \
	IR_ANNOTATED_PCT=$(IR_ANNOTATED_PCT) $(7) openroad -exit -no_splash -threads $(CHECK_THREADS) scripts/ir_drop.tcl > $(2).log 2>&1; \
	grep -q '^drop run complete' $(2).log || { grep -v '^\[\|^Warning' $(2).log | tail -20; echo "the drop analysis did not run to its end"; exit 1; }

$(CHECK_BUILD)/ir/$(LANE)/ir.txt: $(CHECK_BUILD)/mbist/window.vcd scripts/ir_drop.tcl constraints/$(LANE).sdc
	@$(call ir_run,$(LANE),$(@D),$(IR_LANE_LIMIT_PCT),$(LANE_SIGNOFF)/layout/final.def,$(call lane_spef,typ_1p20V_25C),mbist_tb/dut/u_lane0)

$(CHECK_BUILD)/ir/$(TOP)/ir.txt: $(CHECK_BUILD)/ir/$(LANE)/ir.txt scripts/ir_drop.tcl constraints/$(TOP).sdc
	@$(call ir_run,$(TOP),$(@D),$(IR_TOP_LIMIT_PCT),$(TOP_LAYOUT),$(call top_spef,typ_1p20V_25C),mbist_tb/dut,IR_BLOCK_MASTER=$(LANE) IR_BLOCK_POWER_FILE=$(CHECK_BUILD)/ir/$(LANE)/power.txt)

check-ir-mbist: $(CHECK_BUILD)/ir/$(LANE)/ir.txt $(CHECK_BUILD)/ir/$(TOP)/ir.txt
	@echo "top from $(TOP_LAYOUT)"
	@grep -h '^\(pass\|FAIL\)\|draws' $^
	@! grep -q '^FAIL' $^ || { echo "MBIST drop: FAIL"; exit 1; }
	@echo "MBIST drop: pass"

# The lane's drop held to a tightened limit
check-ir-mbist-case: $(CHECK_BUILD)/mbist/window.vcd
	@mkdir -p $(CHECK_BUILD)/ir-case
	@$(call ir_run,$(LANE),$(CHECK_BUILD)/ir-case,$(CASE_IR_LIMIT_PCT),$(LANE_SIGNOFF)/layout/final.def,$(call lane_spef,typ_1p20V_25C),mbist_tb/dut/u_lane0)
	@grep -h '^\(pass\|FAIL\)' $(CHECK_BUILD)/ir-case/ir.txt
	@grep -q '^FAIL  $(LANE) VDD' $(CHECK_BUILD)/ir-case/ir.txt || { echo "the drop check passed a limit below its figure"; exit 1; }
	@echo "refused, as it should be"

# Power of the workload run by window
# Sign-off's own runs give the whole run. The frames, and the rest before
# and after them, are read from the workload on the final netlists by a
# monitor beside the locked bench, and each is run at the lane and then at
# the top with the lanes at that run's figure. At each level the frames and
# the rest, weighted by their lengths, must give the whole run within
# POWER_TOLERANCE_PCT.
POWER_BUILD := $(CHECK_BUILD)/power
POWER_WINDOWS := frames before after
POWER_TOLERANCE_PCT := 1
POWER_SIGNOFF_$(LANE) := $(LANE_SIGNOFF)
POWER_SIGNOFF_$(TOP) := $(TOP_SIGNOFF)
POWER_LIBERTY_$(LANE) := $(CELL_TYPICAL) $(call sram_typical,$(LANE_SRAM)) $(call sram_typical,$(TOP_SRAM))
POWER_LIBERTY_$(TOP) := $(POWER_LIBERTY_$(LANE)) $(LANE_VIEWS)/$(LANE)_typical.lib
POWER_RUNS := $(foreach level,$(LANE) $(TOP),$(foreach window,$(POWER_WINDOWS),$(POWER_BUILD)/runs/$(level)-$(window)/report.json))
POWER_UNITS := $(foreach level,$(LANE) $(TOP),$(foreach window,whole $(POWER_WINDOWS),$(POWER_BUILD)/units/$(level)-$(window).tsv))
power_level = $(firstword $(subst -, ,$(1)))

$(POWER_BUILD)/signoff.sum: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(foreach level,$(LANE) $(TOP),$(foreach file,report.json layout/final.v power/instances.tsv,$(POWER_SIGNOFF_$(level))/$(file))) \
	  || { echo "the power windows read sign-off's runs of both levels, with their netlists and power tables"; exit 1; }

$(POWER_BUILD)/windows.txt: $(POWER_BUILD)/signoff.sum tests/netlist/frames_monitor.sv $(BENCH_FILES) $(BENCH_MODELS)
	@printf '%s\n' rtl/iqc_pkg.sv $(filter %_pkg.sv,$(BENCH_FILES)) $(BENCH_MODELS) $(TOP_SIGNOFF)/layout/final.v \
	  $(LANE_SIGNOFF)/layout/final.v $(CELL_MODELS) $(filter-out %_pkg.sv,$(BENCH_FILES)) tests/netlist/frames_monitor.sv > $(@D)/workload.f
	@$(SIMULATE_NETLIST) -f $(@D)/workload.f $(BENCH_DEFINES) --top maribo_iqc_tb --top frames_monitor +test=workload +period_ns=$(CORE_PERIOD) \
	  > $(@D)/workload.log 2>&1; status=$$?; grep -E '^(workload:|WINDOW|BENCH)' $(@D)/workload.log; \
	[ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(@D)/workload.log || { echo "the workload run on the final netlists failed"; exit 1; }
	@grep '^WINDOW ' $(@D)/workload.log > $@

# One window's sign-off run: configuration, output folder
power_run = mkdir -p $(dir $(2)) && signoff run $(1) --only power --out $(2) -j $(CHECK_THREADS) > $(2).log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|ERROR) |note: activity is counted|^figures' $(2).log; \
	[ $$status -eq 0 ] && grep -q '^PASS  power' $(2).log || { echo "the power run of $(1) failed"; exit 1; }

# A configuration is written again only when its text changes.
power_config = python3 scripts/power_windows.py config --windows $(POWER_BUILD)/windows.txt --out $(1).new $(2) $(PRODUCT_OPTION) && \
	{ cmp -s $(1).new $(1) && rm $(1).new || mv $(1).new $(1); }

$(POWER_BUILD)/configs/$(LANE)-%.toml: $(POWER_BUILD)/windows.txt signoff/power/$(LANE).toml.in scripts/power_windows.py
	@mkdir -p $(@D)
	@$(call power_config,$@,--template signoff/power/$(LANE).toml.in --level $(LANE) --window $*)

$(POWER_BUILD)/configs/$(TOP)-%.toml: $(POWER_BUILD)/runs/$(LANE)-%/report.json $(POWER_BUILD)/windows.txt \
	  signoff/power/$(TOP).toml.in scripts/power_windows.py
	@mkdir -p $(@D)
	@$(call power_config,$@,--template signoff/power/$(TOP).toml.in --level $(TOP) --window $* --lane-report $<)

$(POWER_BUILD)/runs/%/report.json: $(POWER_BUILD)/configs/%.toml $(POWER_BUILD)/signoff.sum
	@echo "power over the $(lastword $(subst -, ,$*)) window at $(call power_level,$*)"
	@$(call power_run,$<,$(@D))

# Unit tables: level, run folder, output
power_units = mkdir -p $(dir $(3)) && python3 scripts/power_units.py --level $(1) --netlist $(2)/layout/final.v \
	--instances $(2)/power/instances.tsv --liberty $(POWER_LIBERTY_$(1)) --out $(3)

$(POWER_BUILD)/units/%-whole.tsv: $(POWER_BUILD)/signoff.sum scripts/power_units.py
	@$(call power_units,$*,$(POWER_SIGNOFF_$*),$@)

$(POWER_BUILD)/units/%.tsv: $(POWER_BUILD)/runs/%/report.json scripts/power_units.py
	@$(call power_units,$(call power_level,$*),$(POWER_BUILD)/runs/$*,$@)

# Summary and check: runs folder, units folder, output
power_summary = python3 scripts/power_windows.py summary --windows $(POWER_BUILD)/windows.txt --lane-signoff $(LANE_SIGNOFF) \
	--top-signoff $(TOP_SIGNOFF) --runs $(1) --units $(2) --period-ns $(CORE_PERIOD) --tolerance-pct $(POWER_TOLERANCE_PCT) --out $(3) \
	$(PRODUCT_OPTION)

.PHONY: power-windows power-windows-case
power-windows: $(POWER_RUNS) $(POWER_UNITS) scripts/power_windows.py
	@$(call power_summary,$(POWER_BUILD)/runs,$(POWER_BUILD)/units,$(POWER_BUILD)/summary.txt)
	@echo "summary in $(POWER_BUILD)/summary.txt"

# The block's frames with each lane at its whole-run figure, as a window set
# at the top alone would give: the weighted windows must miss the whole run.
POWER_CASE := $(POWER_BUILD)/case
power-windows-case: $(POWER_RUNS) $(POWER_UNITS) scripts/power_windows.py tests/cases/power_lanes_whole_run.sed
	@rm -rf $(POWER_CASE) && mkdir -p $(POWER_CASE)/runs $(POWER_CASE)/units
	sed -f tests/cases/power_lanes_whole_run.sed $(POWER_BUILD)/configs/$(TOP)-frames.toml > $(POWER_CASE)/$(TOP)-frames.toml
	@! cmp -s $(POWER_BUILD)/configs/$(TOP)-frames.toml $(POWER_CASE)/$(TOP)-frames.toml || { echo "the recipe changed nothing"; exit 1; }
	@$(call power_run,$(POWER_CASE)/$(TOP)-frames.toml,$(POWER_CASE)/runs/$(TOP)-frames)
	@$(call power_units,$(TOP),$(POWER_CASE)/runs/$(TOP)-frames,$(POWER_CASE)/units/$(TOP)-frames.tsv)
	@for run in $(filter-out $(TOP)-frames,$(foreach level,$(LANE) $(TOP),$(addprefix $(level)-,$(POWER_WINDOWS)))); do \
	  ln -s $(CURDIR)/$(POWER_BUILD)/runs/$$run $(POWER_CASE)/runs/$$run; done
	@for table in $(filter-out %/$(TOP)-frames.tsv,$(POWER_UNITS)); do ln -s $(CURDIR)/$$table $(POWER_CASE)/units/; done
	@if $(call power_summary,$(POWER_CASE)/runs,$(POWER_CASE)/units,$(POWER_CASE)/summary.txt); then \
	  echo "the check passed windows that miss the whole run"; exit 1; fi
	@grep -E '^FAIL  $(TOP)(,| frames:)' $(POWER_CASE)/summary.txt
	@grep -q '^FAIL  $(TOP) frames: lanes count' $(POWER_CASE)/summary.txt \
	  && grep -q '^FAIL  $(TOP), the block: frames and rest weighted' $(POWER_CASE)/summary.txt \
	  || { echo "refused for another reason"; exit 1; }
	@echo "refused, as it should be"

# Test description for the chip's test controller, with its flop-by-flop
# scan order, from the final layout's scan reports and DEFs, the constraints,
# and the MBIST runs of the bench on the RTL and of the netlist bench on the
# final netlists. The runs are remade whenever what they simulate changes.
TEST_DESCRIPTION := $(GENERATED)/test_description.rst
TEST_SCAN_ORDER := $(GENERATED)/test_scan_order.txt
TEST_BUILD := build/test_description$(PRODUCT_SUFFIX)
TEST_BENCH_LOGS := $(SIM_BUILD)/mbist.log $(SIM_BUILD)/mbist_faults.log
TEST_NETLIST_LOG := $(NETLIST_BUILD)/mbist-final/run.log
TEST_STUCK_LOGS := $(foreach table,$(MBIST_STUCK),$(NETLIST_BUILD)/mbist-final-stuck$(table)/run.log)
test_description = python3 scripts/test_description.py \
	--lane-chains $(1) --lane-order $(2) --lane-def $(BUILD)/$(LANE)/final.def \
	--top-chains $(3) --top-order $(TOP_ORDER) --top-def $(4) \
	--sdc constraints/$(TOP).sdc --signoff signoff/$(TOP).toml \
	--bench-mbist $(SIM_BUILD)/mbist.log --bench-faults $(SIM_BUILD)/mbist_faults.log \
	--netlist-mbist $(TEST_NETLIST_LOG) --netlist-stuck $(TEST_STUCK_LOGS) --out $(5) --order-out $(6) $(PRODUCT_OPTION)
TEST_INPUTS := $(BUILD)/$(LANE)/scan_chains.txt $(BUILD)/$(LANE)/scan_order.txt $(BUILD)/$(LANE)/final.def \
	$(TOP_CHAINS) $(TOP_ORDER) $(BUILD)/$(TOP)/final.def \
	$(TEST_BENCH_LOGS) $(TEST_NETLIST_LOG) $(TEST_STUCK_LOGS)

$(TEST_BENCH_LOGS): $(SIM_BUILD)/%.log: $(TOP_RTL) $(BENCH_FILES) $(BENCH_MODELS)
	$(MAKE) sim TESTS=$*

$(TEST_NETLIST_LOG): $(call netlist_pair,final) tests/netlist/mbist_tb.sv $(NETLIST_MACROS)
	$(MAKE) netlist-mbist NETLIST=final

$(TEST_STUCK_LOGS): $(TEST_NETLIST_LOG) ;

.PHONY: test-description test-description-case
test-description: scripts/test_description.py $(TEST_INPUTS)
	$(call test_description,$(BUILD)/$(LANE)/scan_chains.txt,$(BUILD)/$(LANE)/scan_order.txt,$(TOP_CHAINS),$(BUILD)/$(TOP)/final.def,$(TEST_DESCRIPTION),$(TEST_SCAN_ORDER))

# The generator must refuse a lane segment of 150 flops, a segment that ends
# on a flop instead of its lockup latch, a chain line it cannot read and a top
# DEF that is missing.
test-description-case: scripts/test_description.py $(TEST_INPUTS)
	@mkdir -p $(TEST_BUILD)
	sed -f tests/cases/scan_report_long_segment.sed $(BUILD)/$(LANE)/scan_chains.txt > $(TEST_BUILD)/long_chains.txt
	sed -f tests/cases/scan_report_no_latch.sed $(BUILD)/$(LANE)/scan_order.txt > $(TEST_BUILD)/no_latch_order.txt
	sed -f tests/cases/scan_report_unreadable.sed $(TOP_CHAINS) > $(TEST_BUILD)/unreadable_chains.txt
	@for case in long no_latch unreadable missing; do \
	  chains=$(BUILD)/$(LANE)/scan_chains.txt; order=$(BUILD)/$(LANE)/scan_order.txt; \
	  top_chains=$(TOP_CHAINS); def=$(BUILD)/$(TOP)/final.def; \
	  case $$case in \
	    long) chains=$(TEST_BUILD)/long_chains.txt; expected='lane segment 3 has 150 flops, over 149' ;; \
	    no_latch) order=$(TEST_BUILD)/no_latch_order.txt; expected='segment 5 does not end in a lockup latch' ;; \
	    unreadable) top_chains=$(TEST_BUILD)/unreadable_chains.txt; expected='unreadable chain line' ;; \
	    missing) def=$(TEST_BUILD)/missing.def; expected='cannot read $(TEST_BUILD)/missing.def' ;; \
	  esac; \
	  if $(call test_description,$$chains,$$order,$$top_chains,$$def,$(TEST_BUILD)/$$case.rst,$(TEST_BUILD)/$$case.txt) \
	    2> $(TEST_BUILD)/$$case.log; then echo "the generator took the $$case case"; exit 1; fi; \
	  cat $(TEST_BUILD)/$$case.log; \
	  grep -qF "$$expected" $(TEST_BUILD)/$$case.log || { echo "the $$case case failed for another reason"; exit 1; }; \
	done
	@echo "refused, as it should be"

# Lane budgets
# The lane budgets table gives each lane port group's budget, as the lane's
# constraints set it in every mode, beside the worst slack that flat timing
# finds through the group's pins at each lane, setup at the slow corner and
# hold at the fast one. Every lane pin must fall in exactly one group.
LANE_PORT_GROUPS := bin_ res_ tap_ tbl_ bist_ cfg_ rst_n scan_in scan_out scan_en test_mode clk
LANE_BUDGETS := $(CHECK_BUILD)/lane_budgets
LANE_BUDGET_SDC := $(foreach m,$(FLAT_MODES),$(LANE_BUDGETS)/sdc/$(m).sdc)
lane_budgets = python3 scripts/lane_budgets.py $(1) --groups "$(LANE_PORT_GROUPS)" --modes "$(FLAT_MODES)" $(2) $(PRODUCT_OPTION)

# The lane's constraints in one mode, as the timer reads them
budget_read = mkdir -p $(dir $(1)) && BUDGET_MODE=$(2) BUDGET_SDC=$(3) BUDGET_OUT=$(1) BUDGET_LANE=$(LANE) \
	BUDGET_NETLIST=$(LANE_SIGNOFF)/layout/final.v BUDGET_LIBERTY="$(CELL_SLOW) $(call sram_slow,$(LANE_SRAM))" \
	sta -no_splash -exit scripts/lane_budgets.tcl > $(1).log 2>&1; \
	grep -q '^budgets written' $(1).log || { grep -v '^Warning' $(1).log | tail -20; echo "the lane's constraints could not be read"; exit 1; }

$(LANE_BUDGETS)/sdc/%.sdc: constraints/$(LANE).sdc scripts/lane_budgets.tcl $(CHECK_BUILD)/flat.sum
	@$(call budget_read,$@,$*,constraints/$(LANE).sdc)

.PHONY: lane-budgets lane-budgets-case check-lane-budgets check-lane-budgets-case
lane-budgets: $(FLAT_RUNS) $(LANE_BUDGET_SDC) scripts/lane_budgets.py
	$(call lane_budgets,table,--budgets $(LANE_BUDGETS)/sdc --flat $(CHECK_BUILD)/flat --out $(GENERATED)/lane_budgets.rst)

# The flat runs' reports with one taken away, with one line cut short, and
# with a lane pin that falls in no group
lane-budgets-case: $(FLAT_RUNS) $(LANE_BUDGET_SDC) scripts/lane_budgets.py
	@rm -rf $(LANE_BUDGETS)/table-case && mkdir -p $(LANE_BUDGETS)/table-case
	@for run in $(patsubst $(CHECK_BUILD)/flat/%/timing.txt,%,$(FLAT_RUNS)); do \
	  for bad in missing cut ungrouped; do \
	    mkdir -p $(LANE_BUDGETS)/table-case/$$bad/$$run; \
	    cp $(CHECK_BUILD)/flat/$$run/timing.lane_ports.txt $(LANE_BUDGETS)/table-case/$$bad/$$run/; \
	  done; \
	done
	@rm $(LANE_BUDGETS)/table-case/missing/mbist_fast/timing.lane_ports.txt
	@sed -f tests/cases/lane_ports_cut.sed $(CHECK_BUILD)/flat/capture_slow/timing.lane_ports.txt \
	  > $(LANE_BUDGETS)/table-case/cut/capture_slow/timing.lane_ports.txt
	@sed -f tests/cases/lane_ports_ungrouped.sed $(CHECK_BUILD)/flat/shift_fast/timing.lane_ports.txt \
	  > $(LANE_BUDGETS)/table-case/ungrouped/shift_fast/timing.lane_ports.txt
	@for bad in missing:'missing report' cut:'unparsable line' ungrouped:'do not cover the lane'; do \
	  if $(call lane_budgets,table,--budgets $(LANE_BUDGETS)/sdc --flat $(LANE_BUDGETS)/table-case/$${bad%%:*} \
	    --out $(LANE_BUDGETS)/table-case/$${bad%%:*}.rst) 2> $(LANE_BUDGETS)/table-case/$${bad%%:*}.log; then \
	    echo "the table was written from bad reports ($${bad%%:*})"; exit 1; fi; \
	  cat $(LANE_BUDGETS)/table-case/$${bad%%:*}.log; \
	  grep -q "$${bad#*:}" $(LANE_BUDGETS)/table-case/$${bad%%:*}.log || { echo "refused for another reason"; exit 1; }; \
	done
	@echo "refused, as it should be"

# The committed table's budgets against the lane's constraints
check-lane-budgets: $(LANE_BUDGET_SDC) scripts/lane_budgets.py
	@$(call lane_budgets,check,--budgets $(LANE_BUDGETS)/sdc --doc $(GENERATED)/lane_budgets.rst)

# The table against constraints that give the bin_ inputs another budget
check-lane-budgets-case: $(CHECK_BUILD)/flat.sum scripts/lane_budgets.tcl scripts/lane_budgets.py
	@for mode in $(FLAT_MODES); do \
	  $(call budget_read,$(LANE_BUDGETS)/check-case/sdc/$$mode.sdc,$$mode,tests/cases/lane_budgets_changed.sdc) || exit 1; \
	done
	@if $(call lane_budgets,check,--budgets $(LANE_BUDGETS)/check-case/sdc --doc $(GENERATED)/lane_budgets.rst) 2> $(LANE_BUDGETS)/check-case/check.log; then \
	  echo "the check passed a table that the constraints no longer give"; exit 1; fi
	@cat $(LANE_BUDGETS)/check-case/check.log
	@grep -q "differ from the lane's constraints" $(LANE_BUDGETS)/check-case/check.log || { echo "refused for another reason"; exit 1; }
	@echo "refused, as it should be"

# Sign-off of both levels from a clean build: the layout to GDS, the sign-off
# command on the lane and then the top, and the project's own checks. Every
# step runs, and every own check within it; the target fails if any did.
# SIGNOFF_FLAGS=--release holds both levels to the release bars.
.PHONY: signoff handoff
signoff: layout
	@failed=0; \
	signoff run signoff/$(LANE).toml -j $(THREADS) $(SIGNOFF_FLAGS) || failed=$$((failed + 1)); \
	signoff run signoff/$(TOP).toml -j $(THREADS) $(SIGNOFF_FLAGS) || failed=$$((failed + 1)); \
	$(MAKE) netlist netlist-cases NETLIST=final SCAN_STAGE=final || failed=$$((failed + 1)); \
	$(MAKE) -k checks checks-cases || failed=$$((failed + 1)); \
	echo "signoff: $$failed of 4 steps failed"; [ $$failed -eq 0 ]

# Hand-off views for chip integration, from the routed levels and the
# sign-off command's extraction
HANDOFF := build/handoff$(PRODUCT_SUFFIX)
HANDOFF_MODES := func shift capture mbist
HANDOFF_SDC := $(foreach level,$(LANE) $(TOP),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(level)_$(mode).sdc))
TOP_VIEWS := $(BUILD)/$(TOP)/views
TOP_ABSTRACT := $(TOP_VIEWS)/$(TOP).lef $(foreach corner,slow fast typical,$(TOP_VIEWS)/$(TOP)_$(corner).lib)

$(TOP_VIEWS)/$(TOP).lef: $(TOP_DB) $(BUILD)/$(TOP)/abstract.sum
	@mkdir -p $(@D)
	$(call stage,$<,flow/abstract.tcl,abstract)

# The top's timing views read sign-off's extraction of their corner, stamped
# so that a view is written again only when that extraction changes.
$(TOP_VIEWS)/signoff_%.sum: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(TOP_SIGNOFF)/parasitics/$(corner_$*).spef \
	  || { echo "the top's $* view reads sign-off's extraction: run make signoff first"; exit 1; }

$(TOP_VIEWS)/$(TOP)_%.lib: $(TOP_DB) $(BUILD)/$(TOP)/abstract.sum $(TOP_VIEWS)/signoff_%.sum
	@mkdir -p $(@D)
	CORNER=$* CORNER_LIBERTY="$($(call upper,$*)_LIBERTY)" VIEW_SPEF=$(TOP_SIGNOFF)/parasitics/$(corner_$*).spef \
	  $(call stage,$<,flow/timing_view.tcl,abstract)

handoff: layout $(TOP_ABSTRACT) $(HANDOFF_SDC)
	@mkdir -p $(HANDOFF)
	cp $(BUILD)/$(LANE)/final.gds $(HANDOFF)/$(LANE).gds
	cp $(BUILD)/$(TOP)/final.gds $(HANDOFF)/$(TOP).gds
	cp $(filter-out %.txt,$(LANE_ABSTRACT)) $(TOP_ABSTRACT) $(HANDOFF)/
	cat $(BUILD)/$(LANE)/final.v $(BUILD)/$(TOP)/final.v > $(HANDOFF)/$(TOP)_flat.v
	for level in $(LANE):$(LANE_SIGNOFF) $(TOP):$(TOP_SIGNOFF); do \
	  name=$${level%%:*}; folder=$${level#*:}; \
	  for spef in $$folder/parasitics/*.spef; do \
	    test -f $$spef || { echo "no extraction of $$name: run make signoff first"; exit 1; }; \
	    cp $$spef $(HANDOFF)/$${name}_$$(basename $$spef); \
	  done; \
	  cp constraints/$$name.sdc $(HANDOFF)/; \
	done
	cp $(BUILD)/$(LANE)/scan_order.txt $(HANDOFF)/$(LANE)_scan_order.txt
	cp $(BUILD)/$(LANE)/scan_chains.txt $(HANDOFF)/$(LANE)_scan_chains.txt
	cp $(TOP_ORDER) $(HANDOFF)/$(TOP)_scan_order.txt
	cp $(TOP_CHAINS) $(HANDOFF)/$(TOP)_scan_chains.txt
	cp $(addprefix $(GENERATED)/,lane_budgets.rst test_description.rst test_scan_order.txt) $(HANDOFF)/
	@{ echo "# Written by make handoff: the commit that these views were made from"; \
	  echo "commit $$(git rev-parse HEAD)"; \
	  changes=$$(git status --porcelain); \
	  if [ -z "$$changes" ]; then echo "uncommitted changes: none"; \
	  else echo "uncommitted changes:"; echo "$$changes" | sed 's/^/  /'; fi; } > $(HANDOFF)/commit.txt
	cat $(HANDOFF)/commit.txt
	ls -l $(HANDOFF)

# Checks of the hand-off views
# The LEF of each level against its GDS, and the top's slow and fast timing
# views against flat timing of the routed levels with sign-off's extraction,
# in the same port environment. Each check writes its file when it has run,
# and the target fails on any FAIL line in them.
VIEW_CHECK := $(CHECK_BUILD)/views
VIEW_TOLERANCE_UM := 0.005
VIEW_TIMING_PS := 50
VIEW_TIMING_PCT := 5
VIEW_CORNERS := slow fast
VIEW_MAP := $(PLATFORM_DIR)/sg13g2.map
KIT_LAYERS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
view_lef_$(LANE) := $(LANE_VIEWS)/$(LANE).lef
view_lef_$(TOP) := $(TOP_VIEWS)/$(TOP).lef

.PHONY: handoff-check-views handoff-check-views-case

lef_gds_check = VIEW_LEF=$(1) VIEW_GDS=$(2) VIEW_MAP=$(VIEW_MAP) VIEW_LAYER_PROPERTIES=$(KIT_LAYERS) \
	VIEW_TOLERANCE_UM=$(VIEW_TOLERANCE_UM) klayout -b -r scripts/check_lef_gds.py > $(3) 2>&1; \
	status=$$?; grep -h '^\(pass\|FAIL\|note\)' $(3) | head -40; \
	grep -q '^view check complete' $(3) || { tail -5 $(3); echo "the LEF check did not run to its end"; exit 2; }; \
	[ $$status -eq 0 ]

$(VIEW_CHECK)/lef_%.txt: $$(view_lef_$$*) $(BUILD)/%/final.gds scripts/check_lef_gds.py
	@mkdir -p $(@D)
	@$(call lef_gds_check,$<,$(BUILD)/$*/final.gds,$@.log); status=$$?; mv $@.log $@; [ $$status -ne 2 ]

# Sign-off's netlists and extraction, stamped so that the flat side reruns
# only when they change
$(VIEW_CHECK)/signoff.sum: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(foreach folder,$(LANE_SIGNOFF) $(TOP_SIGNOFF),$(folder)/layout/final.v \
	  $(foreach corner,$(VIEW_CORNERS),$(folder)/parasitics/$(corner_$(corner)).spef)) \
	  || { echo "the view check reads sign-off's netlists and extraction: run make signoff first"; exit 1; }

port_timing = mkdir -p $(@D) && PORT_SIDE=$(1) PORT_TOP=$(TOP) PORT_LANE=$(LANE) PORT_OUT=$@ PORT_CORE_PERIOD=$(CORE_PERIOD) $(2) \
	sta -no_splash -exit -threads $(CHECK_THREADS) scripts/port_timing.tcl > $@.log 2>&1; \
	grep -q '^port timing complete' $@.log || { grep -v '^Warning' $@.log | tail -20; rm -f $@; echo "port timing did not run to its end"; exit 1; }

$(VIEW_CHECK)/timing/view_%.txt: $(TOP_VIEWS)/$(TOP)_%.lib scripts/port_timing.tcl
	@$(call port_timing,view,PORT_LIBERTY="$(CELL_$(call upper,$*))" PORT_VIEW=$<)

$(VIEW_CHECK)/timing/flat_%.txt: $(VIEW_CHECK)/signoff.sum scripts/port_timing.tcl
	@$(call port_timing,flat,PORT_LIBERTY="$(liberty_$*)" \
	  PORT_TOP_NETLIST=$(TOP_SIGNOFF)/layout/final.v PORT_TOP_SPEF=$(TOP_SIGNOFF)/parasitics/$(corner_$*).spef \
	  PORT_LANE_NETLIST=$(LANE_SIGNOFF)/layout/final.v PORT_LANE_SPEF=$(LANE_SIGNOFF)/parasitics/$(corner_$*).spef)

port_compare = python3 scripts/compare_port_timing.py $(1) $(2) --corner $(3) --tolerance-ps $(VIEW_TIMING_PS) \
	--tolerance-pct $(VIEW_TIMING_PCT) --report $(4) > $(5) 2>&1; \
	status=$$?; grep -q '^view timing' $(5) || { cat $(5); echo "the timing comparison did not run to its end"; exit 2; }; \
	[ $$status -eq 0 ]

$(VIEW_CHECK)/timing/%.txt: $(VIEW_CHECK)/timing/view_%.txt $(VIEW_CHECK)/timing/flat_%.txt scripts/compare_port_timing.py
	@$(call port_compare,$<,$(word 2,$^),$*,$(@D)/$*.arcs.txt,$@.log); status=$$?; mv $@.log $@; [ $$status -ne 2 ]

VIEW_RESULTS := $(foreach level,$(LANE) $(TOP),$(VIEW_CHECK)/lef_$(level).txt) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECK)/timing/$(corner).txt)

handoff-check-views: $(VIEW_RESULTS)
	@cat $^
	@! grep -q '^FAIL' $^ || { echo "hand-off views: FAIL (arcs beyond tolerance in $(VIEW_CHECK)/timing/*.arcs.txt)"; exit 1; }
	@echo "hand-off views: pass"

# The top's LEF with in_valid moved 3 um off the west edge and the die width
# changed by 3 um, its GDS with an NWell box 0.24 um past the west edge and
# with no die box, and its slow timing view with the delay tables of reg_ack
# scaled by 1.5. Each check must refuse its copy for the planted faults.
gds_case = CASE_FAULT=$(1) CASE_GDS=$(BUILD)/$(TOP)/final.gds CASE_OUT=$(VIEW_CHECK)/case/$(TOP)_$(1).gds \
	klayout -b -r tests/cases/view_gds_past_edge.py > $(VIEW_CHECK)/case/$(1).log 2>&1 || { cat $(VIEW_CHECK)/case/$(1).log; exit 1; }

handoff-check-views-case: $(TOP_VIEWS)/$(TOP).lef $(BUILD)/$(TOP)/final.gds $(TOP_VIEWS)/$(TOP)_slow.lib $(VIEW_CHECK)/timing/slow.txt \
	$(VIEW_CHECK)/lef_$(TOP).txt tests/cases/view_gds_past_edge.py
	@mkdir -p $(VIEW_CHECK)/case
	@! grep -q '^reg_ack ' $(VIEW_CHECK)/timing/slow.arcs.txt || { echo "reg_ack is beyond tolerance in the view as written, so the case proves nothing"; exit 1; }
	@grep -q '^pass  $(TOP) die edges' $(VIEW_CHECK)/lef_$(TOP).txt || { echo "the GDS as written reaches past the die, so the case proves nothing"; exit 1; }
	sed -f tests/cases/view_lef_moved_pin.sed $(TOP_VIEWS)/$(TOP).lef > $(VIEW_CHECK)/case/$(TOP).lef
	@if ( $(call lef_gds_check,$(VIEW_CHECK)/case/$(TOP).lef,$(BUILD)/$(TOP)/final.gds,$(VIEW_CHECK)/case/lef.txt) ); then \
	  echo "the LEF check passed a bad LEF"; exit 1; fi
	@grep -q '^FAIL  $(TOP) outline' $(VIEW_CHECK)/case/lef.txt && grep -q '^FAIL  $(TOP) pin in_valid displaced' $(VIEW_CHECK)/case/lef.txt \
	  || { echo "the LEF check missed the moved pin or the changed size"; exit 1; }
	@$(call gds_case,west_nwell)
	@if ( $(call lef_gds_check,$(TOP_VIEWS)/$(TOP).lef,$(VIEW_CHECK)/case/$(TOP)_west_nwell.gds,$(VIEW_CHECK)/case/west_nwell.txt) ); then \
	  echo "the LEF check passed a GDS with NWell past the west edge"; exit 1; fi
	@grep -q '^FAIL  $(TOP) NWell.drawing (31/0) past the die: west 0.240 um' $(VIEW_CHECK)/case/west_nwell.txt \
	  || { echo "the LEF check missed the NWell past the west edge"; exit 1; }
	@$(call gds_case,no_die_box)
	@if ( $(call lef_gds_check,$(TOP_VIEWS)/$(TOP).lef,$(VIEW_CHECK)/case/$(TOP)_no_die_box.gds,$(VIEW_CHECK)/case/no_die_box.txt) ); then \
	  echo "the LEF check passed a GDS without a die box"; exit 1; fi
	@grep -q 'no single die box' $(VIEW_CHECK)/case/no_die_box.txt || { echo "the LEF check did not stop on the missing die box"; exit 1; }
	@rm -f $(VIEW_CHECK)/case/$(TOP)_west_nwell.gds $(VIEW_CHECK)/case/$(TOP)_no_die_box.gds
	awk -f tests/cases/view_liberty_slow_output.awk $(TOP_VIEWS)/$(TOP)_slow.lib > $(VIEW_CHECK)/case/$(TOP)_slow.lib
	@$(MAKE) --no-print-directory $(VIEW_CHECK)/case/view_slow.txt
	@if ( $(call port_compare,$(VIEW_CHECK)/case/view_slow.txt,$(VIEW_CHECK)/timing/flat_slow.txt,slow,$(VIEW_CHECK)/case/slow.arcs.txt,$(VIEW_CHECK)/case/slow.txt) ); then \
	  cat $(VIEW_CHECK)/case/slow.txt; echo "the timing check passed a bad view"; exit 1; fi
	@grep -v '^\(pass\|view\)' $(VIEW_CHECK)/case/slow.txt; grep '^reg_ack ' $(VIEW_CHECK)/case/slow.arcs.txt
	@[ $$(grep -c '^reg_ack .*out_m' $(VIEW_CHECK)/case/slow.arcs.txt) -eq 4 ] || { echo "the timing check missed the slow reg_ack"; exit 1; }
	@echo "refused, as it should be"

$(VIEW_CHECK)/case/view_slow.txt: $(VIEW_CHECK)/case/$(TOP)_slow.lib scripts/port_timing.tcl
	@$(call port_timing,view,PORT_LIBERTY="$(CELL_SLOW)" PORT_VIEW=$<)

# Hand-off constraints and checks
# Each level's constraints are written once for every mode, with the port
# budgets resolved at the routed clock trees, so that the files need
# neither the sign-off helper nor the mode variable. The checks read only
# the hand-off files: the flat netlist is proven equal to the RTL, and a
# fresh timing session of the flat netlist must give the top's sign-off
# figures within HANDOFF_TOLERANCE_NS. Each *-case target feeds its check a
# bad input from tests/cases/ and passes only when the check refuses it.
HANDOFF_CHECK := $(CHECK_BUILD)/handoff
HANDOFF_TOLERANCE_NS := 0.02
handoff_spef = $(foreach c,$(FLAT_CORNERS),$(1)/parasitics/$(corner_$(c)).spef)

# Constraints by mode, in a session with both corners. A level's own
# macros and, at the top, the lanes are read as block views, since the
# mean clock arrival leaves them out, as it does in sign-off.
HANDOFF_LIBERTY_$(LANE)_slow := $(CELL_SLOW) $(call sram_slow,$(LANE_SRAM))
HANDOFF_LIBERTY_$(LANE)_fast := $(CELL_FAST) $(call sram_fast,$(LANE_SRAM))
HANDOFF_LIBERTY_$(TOP)_slow := $(CELL_SLOW) $(call sram_slow,$(TOP_SRAM)) $(LANE_VIEWS)/$(LANE)_slow.lib
HANDOFF_LIBERTY_$(TOP)_fast := $(CELL_FAST) $(call sram_fast,$(TOP_SRAM)) $(LANE_VIEWS)/$(LANE)_fast.lib
# resolve_sdc LEVEL, MODE, NETLIST, SLOW SPEF, FAST SPEF, LOG: the level's
# constraints of one mode written to $@ with the port budgets resolved
resolve_sdc = mkdir -p $(@D) $(dir $(6)); \
	SDC_LEVEL=$(1) SDC_MODE=$(2) SDC_OUT=$@ SDC_NETLIST=$(3) \
	SDC_LEF="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEF_$(1))" \
	SDC_LIBERTY_SLOW="$(HANDOFF_LIBERTY_$(1)_slow)" SDC_LIBERTY_FAST="$(HANDOFF_LIBERTY_$(1)_fast)" \
	SDC_SPEF_SLOW=$(4) SDC_SPEF_FAST=$(5) \
	openroad -exit -no_splash -threads $(CHECK_THREADS) scripts/handoff_sdc.tcl > $(6) 2>&1; \
	grep -q '^constraints written' $(6) \
	  || { rm -f $@; grep -v '^\[INFO' $(6) | tail -20; echo "$@ was not written"; exit 1; }
handoff_spef_corner = $(1)/parasitics/$(corner_$(2)).spef
handoff_sdc = @$(call resolve_sdc,$(1),$(2),$(BUILD)/$(1)/final.v,$(call handoff_spef_corner,$(3),slow),$(call handoff_spef_corner,$(3),fast),$(HANDOFF_CHECK)/sdc/$(@F).log)

$(HANDOFF)/$(LANE)_%.sdc: $(BUILD)/$(LANE)/final.v scripts/handoff_sdc.tcl constraints/$(LANE).sdc $(call handoff_spef,$(LANE_SIGNOFF))
	$(call handoff_sdc,$(LANE),$*,$(LANE_SIGNOFF))

$(HANDOFF)/$(TOP)_%.sdc: $(BUILD)/$(TOP)/final.v $(LANE_ABSTRACT) scripts/handoff_sdc.tcl constraints/$(TOP).sdc $(call handoff_spef,$(TOP_SIGNOFF))
	$(call handoff_sdc,$(TOP),$*,$(TOP_SIGNOFF))

# Equivalence, level by level: the flat netlist is split into its two
# modules, the lane is proven against its RTL, and the top against its RTL
# with the lane as a black box compared at its pins. One proof of the lane
# module covers all four instances, and each level keeps the hints of its
# own synthesis.
HANDOFF_EQUIV_RTL_$(LANE) = $(LANE_RTL)
HANDOFF_EQUIV_RTL_$(TOP) = $(TOP_RTL)
HANDOFF_EQUIV_SRAM_$(LANE) := $(LANE_SRAM)
HANDOFF_EQUIV_SRAM_$(TOP) := $(TOP_SRAM)
HANDOFF_EQUIV_CLOCKS_$(LANE) := clk
HANDOFF_EQUIV_CLOCKS_$(TOP) := clk reg_clk
HANDOFF_EQUIV_BLACKBOX_$(TOP) := $(LANE)

handoff_proof = EQUIV_RTL="$(HANDOFF_EQUIV_RTL_$(1))" EQUIV_LIBERTY="$(CELL_SLOW)" \
	EQUIV_MACRO_LIBERTY="$(call sram_slow,$(HANDOFF_EQUIV_SRAM_$(1)))" EQUIV_STAGES=$(BUILD)/$(1)/stages \
	EQUIV_CLOCKS="$(HANDOFF_EQUIV_CLOCKS_$(1))" EQUIV_RESET=rst_n EQUIV_BLACKBOX="$(HANDOFF_EQUIV_BLACKBOX_$(1))" \
	EQUIV_REMOVE_PORTS=scan_out $(equiv_defines)$(EQUIV) $(1) $(2)/$(1).v $(2)/$(1) > $(2)/$(1).log 2>&1; \
	echo "$(1): $$(grep '^proof: ' $(2)/$(1).log || echo 'proof: did not run')" | tee -a $(2)/verdicts.txt;
handoff_equiv = rm -rf $(2) && mkdir -p $(2) && python3 scripts/split_netlist.py $(1) $(2) $(LANE) $(TOP) || exit 1; \
	$(foreach level,$(LANE) $(TOP),$(call handoff_proof,$(level),$(2))) \
	[ "$$(grep -c ': proof: equal$$' $(2)/verdicts.txt)" -eq 2 ]

.PHONY: handoff-check-equiv handoff-check-equiv-case handoff-check-timing handoff-check-timing-case
handoff-check-equiv:
	@test -f $(HANDOFF)/$(TOP)_flat.v || { echo "no hand-off netlist: run make handoff first"; exit 1; }
	@$(call handoff_equiv,$(HANDOFF)/$(TOP)_flat.v,$(HANDOFF_CHECK)/equiv) || { echo "hand-off netlist equivalence: FAIL"; exit 1; }
	@echo "hand-off netlist equivalence: pass"

# One gate of the lane's datapath changed in the flat netlist
handoff-check-equiv-case:
	@test -f $(HANDOFF)/$(TOP)_flat.v || { echo "no hand-off netlist: run make handoff first"; exit 1; }
	@mkdir -p $(HANDOFF_CHECK)/equiv-case
	sed -f tests/cases/handoff_flat_gate.sed $(HANDOFF)/$(TOP)_flat.v > $(HANDOFF_CHECK)/equiv-case/flat.v
	@test "$$(diff $(HANDOFF)/$(TOP)_flat.v $(HANDOFF_CHECK)/equiv-case/flat.v | grep -c '^>')" -eq 1 \
	  || { echo "the recipe must change exactly one line of the netlist"; exit 1; }
	@if ( $(call handoff_equiv,$(HANDOFF_CHECK)/equiv-case/flat.v,$(HANDOFF_CHECK)/equiv-case/proof) ); then \
	  echo "the proof passed a broken netlist"; exit 1; fi
	@grep -q '^$(LANE): proof: different$$' $(HANDOFF_CHECK)/equiv-case/proof/verdicts.txt \
	  || { echo "the lane's proof did not find the broken gate"; exit 1; }
	@echo "refused, as it should be"

# Timing, one session for each mode and corner: setup at slow, hold at
# fast. A run that stops before its end fails here, and its figures are
# judged by handoff-check-timing. The runs read the hand-off as it stands
# and always run again.
handoff_check_slow := setup
handoff_check_fast := hold
handoff_timing = mkdir -p $(1) && \
	TIMING_MODE=$(2) TIMING_CORNER=$(corner_$(3)) TIMING_CHECK=$(handoff_check_$(3)) TIMING_TOP=$(TOP) TIMING_LANE=$(LANE) \
	TIMING_REPORT=$(1)/timing TIMING_TOLERANCE_NS=$(HANDOFF_TOLERANCE_NS) TIMING_LIBERTY="$(liberty_$(3))" \
	TIMING_NETLIST=$(HANDOFF)/$(TOP)_flat.v TIMING_SDC=$(HANDOFF)/$(TOP)_$(2).sdc \
	TIMING_TOP_SPEF=$(HANDOFF)/$(TOP)_$(corner_$(3)).spef TIMING_LANE_SPEF=$(HANDOFF)/$(LANE)_$(corner_$(3)).spef \
	TIMING_SIGNOFF_REPORT=$(TOP_SIGNOFF)/report.json $(4) \
	sta -no_splash -exit -threads $(CHECK_THREADS) scripts/handoff_timing.tcl > $(1)/run.log 2>&1; \
	grep -q '^hand-off timing complete' $(1)/run.log \
	  || { grep -v '^Warning' $(1)/run.log | tail -20; echo "hand-off timing did not run to its end"; exit 1; }

HANDOFF_TIMING_RUNS := $(foreach m,$(HANDOFF_MODES),$(foreach c,$(FLAT_CORNERS),$(HANDOFF_CHECK)/timing/$(m)_$(c)/timing.txt))
$(HANDOFF_CHECK)/timing/%/timing.txt: FORCE
	@$(call handoff_timing,$(@D),$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)))

handoff-check-timing: $(HANDOFF_TIMING_RUNS)
	@grep -h '^\(pass\|FAIL\|note\)' $^
	@! grep -q '^FAIL' $^ || { echo "hand-off timing: FAIL (paths in $(HANDOFF_CHECK)/timing/*/timing.txt)"; exit 1; }
	@echo "hand-off timing: pass, every figure within $(HANDOFF_TOLERANCE_NS) ns of sign-off"

# The functional constraints with the core clock period cut, and a session
# that leaves out the lanes' parasitics
handoff-check-timing-case:
	@test -f $(HANDOFF)/$(TOP)_func.sdc || { echo "no hand-off constraints: run make handoff first"; exit 1; }
	@mkdir -p $(HANDOFF_CHECK)/timing-case
	sed -f tests/cases/handoff_clock_cut.sed $(HANDOFF)/$(TOP)_func.sdc > $(HANDOFF_CHECK)/timing-case/$(TOP)_func.sdc
	@! cmp -s $(HANDOFF)/$(TOP)_func.sdc $(HANDOFF_CHECK)/timing-case/$(TOP)_func.sdc || { echo "the recipe changed nothing"; exit 1; }
	@$(call handoff_timing,$(HANDOFF_CHECK)/timing-case/period,func,slow,TIMING_SDC=$(HANDOFF_CHECK)/timing-case/$(TOP)_func.sdc)
	@$(call handoff_timing,$(HANDOFF_CHECK)/timing-case/parasitics,func,slow,TIMING_LANE_SPEF=)
	@grep -h '^\(pass\|FAIL\)' $(HANDOFF_CHECK)/timing-case/*/timing.txt
	@grep -q '^FAIL  setup' $(HANDOFF_CHECK)/timing-case/period/timing.txt || { echo "hand-off timing passed a cut clock period"; exit 1; }
	@grep -q '^FAIL  parasitics' $(HANDOFF_CHECK)/timing-case/parasitics/timing.txt \
	  || { echo "hand-off timing passed without the lanes' parasitics"; exit 1; }
	@echo "refused, as it should be"

# Proofs of the mutants that survive the top's draw
# Each mutant is proven on the smallest unit around its instance that makes
# the claim true. The unit's RTL gets the mutant's patch on that instance
# alone, is synthesized as a level is, and is proven against the unit's own
# RTL from reset with scan_en held low. Each unit takes clk and rst_n
# straight from the lane's ports, so its proof starts as the lane's does,
# and holds whatever its other inputs do. Every mutant sits in a lane, and
# the four lanes are one module, so one proof covers the mutant in any lane. A
# proof's verdict must be the one listed here: 107 changes the A table's
# BIST address pins in cycles where no BIST port is enabled, which its
# second proof shows to be the only change. 27, 94 and 107 survive release
# 2.0's draw. Release 2.1's draw leaves 96 and 108, the same changes as 94
# and 107 in other lanes. The draw after the reset change leaves 109, the
# same change as 108 in the same lane.
MUTANT_BUILD := build/mutants$(PRODUCT_SUFFIX)
MUTANT_RTL = $(LANE_RTL) tests/cases/mutants/iqc_lane_bist_used.sv
MUTANT_PROOFS := 27 94 107-pins 107 96 108-pins 108 109-pins 109
mutant_patch = $(firstword $(subst -, ,$(1)))
mutant_unit_27 := iqc_lane_north
mutant_path_27 := u_bist.u_march
mutant_verdict_27 := equal
mutant_unit_94 := iqc_lane_north
mutant_path_94 := u_bist.u_march
mutant_verdict_94 := equal
mutant_unit_107-pins := iqc_lane_bist
mutant_path_107-pins := u_march
mutant_verdict_107-pins := different
mutant_unit_107 := iqc_lane_bist_used
mutant_path_107 := u_bist.u_march
mutant_verdict_107 := equal
mutant_unit_96 := iqc_lane_north
mutant_path_96 := u_bist.u_march
mutant_verdict_96 := equal
mutant_unit_108-pins := iqc_lane_bist
mutant_path_108-pins := u_march
mutant_verdict_108-pins := different
mutant_unit_108 := iqc_lane_bist_used
mutant_path_108 := u_bist.u_march
mutant_verdict_108 := equal
mutant_unit_109-pins := iqc_lane_bist
mutant_path_109-pins := u_march
mutant_verdict_109-pins := different
mutant_unit_109 := iqc_lane_bist_used
mutant_path_109 := u_bist.u_march
mutant_verdict_109 := equal
mutant_unit_2 := iqc_lane_bist
mutant_path_2 := u_march
mutant_unit_address := iqc_lane_bist_used
mutant_path_address := u_bist.u_march

$(MUTANT_BUILD)/%/rtl/files.f: tests/cases/mutants/$$(call mutant_patch,$$*).patch scripts/mutant_rtl.py $$(MUTANT_RTL)
	rm -rf $(@D)
	python3 scripts/mutant_rtl.py --top $(mutant_unit_$*) --instance $(mutant_path_$*) --patch $< --out $(@D) $(MUTANT_RTL)

$(MUTANT_BUILD)/%/synth.v: $(MUTANT_BUILD)/%/rtl/files.f constraints/$(LANE).sdc tools/synth.tcl tools/tools.mk
	SYNTH_TOP=$(mutant_unit_$*) SYNTH_OUT=$(@D) SYNTH_FILES="$$(cat $<)" SYNTH_BLACKBOX= \
	SYNTH_LIBERTY="$(CELL_SLOW) $(call sram_slow,$(LANE_SRAM))" \
	SYNTH_LEF="$(TECH_LEF) $(CELL_LEF) $(call sram_lef,$(LANE_SRAM))" SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_SDC=constraints/$(LANE).sdc SIGNOFF_SDC_DIR=/opt/signoff SYNTH_EFFORT=medium \
	$(SYNTH) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

$(MUTANT_BUILD)/%/verdict.txt: $(MUTANT_BUILD)/%/synth.v tools/equiv.sh
	EQUIV_RTL="$(MUTANT_RTL)" EQUIV_LIBERTY="$(CELL_SLOW)" EQUIV_MACRO_LIBERTY="$(call sram_slow,$(LANE_SRAM))" \
	EQUIV_STAGES=$(@D)/stages EQUIV_CLOCKS=clk EQUIV_RESET=rst_n EQUIV_BUDGET_S=600 \
	$(EQUIV) $(mutant_unit_$*) $< $(@D)/proof > $(@D)/proof.log 2>&1; \
	echo "$* on $(mutant_unit_$*): $$(grep '^proof: ' $(@D)/proof.log || echo 'proof: did not run')" \
	  "$$(grep '^proof time: ' $(@D)/proof.log)" > $@

.PHONY: mutant-proofs mutant-proofs-case
mutant-proofs: $(foreach mutant,$(MUTANT_PROOFS),$(MUTANT_BUILD)/$(mutant)/verdict.txt)
	@cat $^
	@failed=0; $(foreach mutant,$(MUTANT_PROOFS),grep -q ': proof: $(mutant_verdict_$(mutant))' $(MUTANT_BUILD)/$(mutant)/verdict.txt \
	  || { echo "$(mutant): the proof must give $(mutant_verdict_$(mutant))"; failed=1; };) \
	[ $$failed -eq 0 ] || { echo "mutant proofs: FAIL"; exit 1; }
	@echo "mutant proofs: pass"

# Mutant 2 of the same draw, which the bench catches, must be told apart,
# and so must an address fault of 107's unit, where the macro takes the
# address.
mutant-proofs-case: $(MUTANT_BUILD)/2/verdict.txt $(MUTANT_BUILD)/address/verdict.txt
	@cat $^
	@for verdict in $^; do \
	  grep -q ': proof: different' $$verdict || { echo "the proof passed a mutant with an effect"; exit 1; }; \
	done
	@echo "refused, as it should be"

# Directed tests of the survivors that have an effect
# The locked bench never rewrites reference rows 0 or 1 after row 2, so
# mutant 105 of release 2.1's draw, in which every snoop write loads early
# entry 2, survives it. A test runs its unit alone, on the RTL, where it must
# pass, and on a copy with the mutant's patch, where it must fail on its own
# check and not on a build error.
MUTANT_TEST_BUILD := build/mutant-tests$(PRODUCT_SUFFIX)
MUTANT_TESTS := matcher_rewrite
mutant_test_patch_matcher_rewrite := 105
mutant_test_instance_matcher_rewrite := u_matcher
mutant_test_rtl_matcher_rewrite := rtl/iqc_pkg.sv rtl/iqc_clock_gate.sv rtl/iqc_matcher.sv
mutant_test_says_matcher_rewrite := MATCHER

# Exit status and last line of a run, kept whatever the run gives
mutant_test_run = $(SIMULATE) -f $(1)/files.f --top $(2)_tb > $(1)/run.log 2>&1; \
	echo "exit $$?: $$(tail -1 $(1)/run.log)" > $(1)/result.txt

$(MUTANT_TEST_BUILD)/%/rtl/result.txt: tests/unit/%_tb.sv $$(mutant_test_rtl_$$*) $(CELL_MODELS)
	rm -rf $(@D)
	mkdir -p $(@D)
	printf '%s\n' $(mutant_test_rtl_$*) $< $(CELL_MODELS) > $(@D)/files.f
	$(call mutant_test_run,$(@D),$*)

$(MUTANT_TEST_BUILD)/%/mutant/result.txt: tests/unit/%_tb.sv tests/cases/mutants/$$(mutant_test_patch_$$*).patch \
	scripts/mutant_rtl.py $$(mutant_test_rtl_$$*) $(CELL_MODELS)
	rm -rf $(@D)
	python3 scripts/mutant_rtl.py --top $*_tb --instance $(mutant_test_instance_$*) \
	  --patch tests/cases/mutants/$(mutant_test_patch_$*).patch --out $(@D)/rtl $(mutant_test_rtl_$*) $<
	{ cat $(@D)/rtl/files.f; printf '%s\n' $(CELL_MODELS); } > $(@D)/files.f
	$(call mutant_test_run,$(@D),$*)

.PHONY: mutant-tests mutant-tests-case
mutant-tests: $(foreach test,$(MUTANT_TESTS),$(MUTANT_TEST_BUILD)/$(test)/rtl/result.txt) mutant-tests-case
	@failed=0; $(foreach test,$(MUTANT_TESTS),echo "$(test) on the RTL: $$(cat $(MUTANT_TEST_BUILD)/$(test)/rtl/result.txt)"; \
	  grep -qx 'exit 0: $(mutant_test_says_$(test)) PASS.*' $(MUTANT_TEST_BUILD)/$(test)/rtl/result.txt \
	  || { echo "$(test) must pass on the RTL"; failed=1; };) \
	[ $$failed -eq 0 ] || { echo "mutant tests: FAIL"; exit 1; }
	@echo "mutant tests: pass"

# Each test on its mutant
mutant-tests-case: $(foreach test,$(MUTANT_TESTS),$(MUTANT_TEST_BUILD)/$(test)/mutant/result.txt)
	@failed=0; $(foreach test,$(MUTANT_TESTS),echo "$(test) on mutant $(mutant_test_patch_$(test)): $$(cat $(MUTANT_TEST_BUILD)/$(test)/mutant/result.txt)"; \
	  grep 'ERROR at' $(MUTANT_TEST_BUILD)/$(test)/mutant/run.log; \
	  if grep -q '^exit 0: ' $(MUTANT_TEST_BUILD)/$(test)/mutant/result.txt; then \
	    echo "$(test) passed mutant $(mutant_test_patch_$(test))"; failed=1; \
	  elif ! grep -q '$(mutant_test_says_$(test)) FAIL' $(MUTANT_TEST_BUILD)/$(test)/mutant/run.log; then \
	    echo "$(test) failed on mutant $(mutant_test_patch_$(test)), but not on its own check"; failed=1; \
	  fi;) \
	[ $$failed -eq 0 ] || exit 1
	@echo "refused, as it should be"

# Survivors of a product's own draw
# Sign-off's report of the top names every mutant that the benches miss, and
# each must be covered by a proof or a directed test above, listed here. The
# 4K's draw leaves none with this bench. The case plants one more survivor in
# a copy of the report.
MUTANT_COVERED_base := 27 94 96 105 107 108 109
MUTANT_COVERED_4k :=
MUTANT_SURVIVORS := $(CHECK_BUILD)/mutant-survivors
mutant_survivors = mkdir -p $(MUTANT_SURVIVORS) && \
	python3 scripts/mutant_survivors.py $(1) $(foreach mutant,$(MUTANT_COVERED_$(PRODUCT)),--covered $(mutant)) > $(2); \
	status=$$?; cat $(2); [ $$status -eq 0 ]

.PHONY: mutant-survivors mutant-survivors-case
mutant-survivors: scripts/mutant_survivors.py
	@$(call mutant_survivors,$(TOP_SIGNOFF)/report.json,$(MUTANT_SURVIVORS)/survivors.txt)

mutant-survivors-case: scripts/mutant_survivors.py tests/cases/mutant_report_survivor.py
	@mkdir -p $(MUTANT_SURVIVORS)/case
	python3 tests/cases/mutant_report_survivor.py $(TOP_SIGNOFF)/report.json $(MUTANT_SURVIVORS)/case/report.json
	@if ( $(call mutant_survivors,$(MUTANT_SURVIVORS)/case/report.json,$(MUTANT_SURVIVORS)/case/survivors.txt) ); then \
	  echo "the check passed a survivor that nothing covers"; exit 1; fi
	@grep -q '^FAIL  survivor 999 (control) has no proof or test' $(MUTANT_SURVIVORS)/case/survivors.txt \
	  || { echo "refused for another reason"; exit 1; }
	@echo "refused, as it should be"

# Two-port March sequencer of the 4K's lanes
# The unit test runs the sequencer with a behavioural two-port memory and a
# comparator, clean and with planted faults, and must end in its pass line.
# Its case runs the test on a copy that stops after the first pass, and must
# fail on the run's cycle count.
MARCH_DUAL_BUILD := build/march
MARCH_DUAL_FILES := rtl/iqc_march_dual.sv rtl/iqc_march_check.sv tests/unit/march_dual_tb.sv

.PHONY: unit-march-dual unit-march-dual-case
unit-march-dual: $(MARCH_DUAL_FILES)
	@folder=$(MARCH_DUAL_BUILD)/rtl; rm -rf $$folder; mkdir -p $$folder; \
	printf '%s\n' $(MARCH_DUAL_FILES) > $$folder/files.f; \
	$(SIMULATE_BENCH) -f $$folder/files.f --top march_dual_tb > $$folder/run.log 2>&1; status=$$?; \
	grep -E '^(start to done|escapes|[0-9]+ faults|ERROR)' $$folder/run.log; \
	[ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$folder/run.log || { echo "march_dual: FAIL, see $$folder/run.log"; exit 1; }
	@echo "march_dual: pass"

unit-march-dual-case: $(MARCH_DUAL_FILES) tests/cases/march_dual_one_pass.sed
	@folder=$(MARCH_DUAL_BUILD)/case; rm -rf $$folder; mkdir -p $$folder; \
	sed -f tests/cases/march_dual_one_pass.sed rtl/iqc_march_dual.sv > $$folder/iqc_march_dual.sv; \
	changed=$$(diff rtl/iqc_march_dual.sv $$folder/iqc_march_dual.sv | grep -c '^>'); \
	[ $$changed -eq 1 ] || { echo "march_dual_one_pass: the recipe changed $$changed lines, not one"; exit 1; }; \
	printf '%s\n' $$folder/iqc_march_dual.sv $(filter-out rtl/iqc_march_dual.sv,$(MARCH_DUAL_FILES)) > $$folder/files.f; \
	if $(SIMULATE_BENCH) -f $$folder/files.f --top march_dual_tb > $$folder/run.log 2>&1; then \
	  echo "march_dual passed a sequencer without its second pass"; exit 1; \
	fi; \
	grep -E '^ERROR' $$folder/run.log | head -5; \
	grep -q 'cycles, 10251 expected' $$folder/run.log \
	  || { echo "march_dual failed without its second pass, but not on the cycle count"; exit 1; }
	@echo "refused, as it should be"

# Products that the sign-off RTL check leaves to random cycles
# The check compares the synthesized netlist with the RTL register by
# register, and leaves the upper bits of the lane's eight products and the
# top's partial products and their sum to random cycles. The lane's
# netlist is proven here register by register, which covers those points.
# The top's netlist can't be paired that way, since its set flops stand as
# complements of clear flops behind a reset that passes a test_mode choice,
# so it is proven from reset with registers free, and the engine, which
# holds every such point of the top, is synthesized alone and proven
# register by register.
PRODUCT_BUILD := build/products$(PRODUCT_SUFFIX)
ENGINE_RTL := rtl/iqc_pkg.sv rtl/iqc_clock_gate.sv rtl/iqc_engine.sv

$(PRODUCT_BUILD)/engine/synth.v: $(ENGINE_RTL) constraints/$(TOP).sdc tools/synth.tcl tools/tools.mk
	@mkdir -p $(@D)
	SYNTH_TOP=iqc_engine SYNTH_OUT=$(@D) SYNTH_FILES="$(ENGINE_RTL)" SYNTH_BLACKBOX= SYNTH_LIBERTY="$(CELL_SLOW)" \
	SYNTH_LEF="$(TECH_LEF) $(CELL_LEF)" SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_SDC=constraints/$(TOP).sdc SIGNOFF_SDC_DIR=/opt/signoff $(synth_defines)SYNTH_EFFORT=medium \
	$(SYNTH) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

product_proof = EQUIV_LIBERTY="$(CELL_SLOW)" EQUIV_BUDGET_S=600 $(equiv_defines)$(EQUIV) $(1) $(2) $(3) > $(3).log 2>&1; \
	echo "$(4): $$(grep '^proof: ' $(3).log || echo 'proof: did not run') $$(grep '^proof time: ' $(3).log)" | tee -a $(PRODUCT_BUILD)/$(5)

.PHONY: product-proofs product-proofs-case
product-proofs: $(BUILD)/$(LANE)/synth.v $(BUILD)/$(TOP)/synth.v $(PRODUCT_BUILD)/engine/synth.v
	@rm -f $(PRODUCT_BUILD)/verdicts.txt
	@EQUIV_RTL="$(LANE_RTL)" EQUIV_MACRO_LIBERTY="$(call sram_slow,$(LANE_SRAM))" EQUIV_STAGES=$(BUILD)/$(LANE)/stages \
	  EQUIV_CLOCKS=clk EQUIV_REGISTERS=paired \
	  $(call product_proof,$(LANE),$(BUILD)/$(LANE)/synth.v,$(PRODUCT_BUILD)/lane,lane netlist by register,verdicts.txt)
	@EQUIV_RTL="$(ENGINE_RTL)" EQUIV_STAGES=$(PRODUCT_BUILD)/engine/stages EQUIV_CLOCKS=clk EQUIV_REGISTERS=paired \
	  $(call product_proof,iqc_engine,$(PRODUCT_BUILD)/engine/synth.v,$(PRODUCT_BUILD)/engine/proof,engine alone by register,verdicts.txt)
	@EQUIV_RTL="$(TOP_RTL)" EQUIV_MACRO_LIBERTY="$(call sram_slow,$(TOP_SRAM))" EQUIV_STAGES=$(BUILD)/$(TOP)/stages \
	  EQUIV_CLOCKS="clk reg_clk" EQUIV_RESET=rst_n EQUIV_BLACKBOX=$(LANE) \
	  $(call product_proof,$(TOP),$(BUILD)/$(TOP)/synth.v,$(PRODUCT_BUILD)/top,top netlist from reset,verdicts.txt)
	@[ "$$(grep -c ': proof: equal' $(PRODUCT_BUILD)/verdicts.txt)" -eq 3 ] || { echo "product proofs: FAIL"; exit 1; }
	@echo "product proofs: pass"

# One gate inside the radix-4 product that feeds the lane's u_datapath.ar_xr[20]
product-proofs-case: $(BUILD)/$(LANE)/synth.v
	@mkdir -p $(PRODUCT_BUILD)/case
	sed -f tests/cases/lane_product_gate.sed $< > $(PRODUCT_BUILD)/case/synth.v
	@test "$$(diff $< $(PRODUCT_BUILD)/case/synth.v | grep -c '^>')" -eq 1 \
	  || { echo "the recipe must change exactly one line of the netlist"; exit 1; }
	@rm -f $(PRODUCT_BUILD)/case/verdicts.txt
	@EQUIV_RTL="$(LANE_RTL)" EQUIV_MACRO_LIBERTY="$(call sram_slow,$(LANE_SRAM))" EQUIV_STAGES=$(BUILD)/$(LANE)/stages \
	  EQUIV_CLOCKS=clk EQUIV_REGISTERS=paired \
	  $(call product_proof,$(LANE),$(PRODUCT_BUILD)/case/synth.v,$(PRODUCT_BUILD)/case/lane,lane netlist by register,case/verdicts.txt)
	@grep -q ': proof: different' $(PRODUCT_BUILD)/case/verdicts.txt || { echo "the proof passed a broken product"; exit 1; }
	@echo "refused, as it should be"

# Every command the build needs must be installed.
.PHONY: tools-check
tools-check:
	@for tool in signoff $(TOOL_COMMANDS) openroad sta klayout python3; do \
	  command -v $$tool > /dev/null || { echo "missing command: $$tool"; exit 1; }; \
	done

# The generated documents of the hand-off against what the final layout gives
# now: the test description with its flat scan order, and the lane budgets
# table. Each is generated again under build/ and must equal the committed
# file (release 1.2 handed off the test description of release 1.1's layout).
# The case changes one scan position in a copy of the committed order.
DOCS_CHECK := $(CHECK_BUILD)/docs
GENERATED_DOCS := test_description.rst test_scan_order.txt lane_budgets.rst
docs_compare = status=0; for file in $(GENERATED_DOCS); do \
	  if [ ! -f $(1)/$$file ] || [ ! -f $(DOCS_CHECK)/$$file ]; then echo "FAIL  $$file: missing"; status=1; \
	  elif cmp -s $(1)/$$file $(DOCS_CHECK)/$$file; then echo "pass  $$file equals the final layout's"; \
	  else echo "FAIL  $$file differs from the final layout's ($(DOCS_CHECK)/$$file)"; status=1; fi; \
	done; [ $$status -eq 0 ]

.PHONY: docs-current docs-current-case
$(DOCS_CHECK)/generated.txt: scripts/test_description.py $(TEST_INPUTS) $(FLAT_RUNS) $(LANE_BUDGET_SDC) scripts/lane_budgets.py
	@mkdir -p $(DOCS_CHECK)
	@rm -f $@
	@$(call test_description,$(BUILD)/$(LANE)/scan_chains.txt,$(BUILD)/$(LANE)/scan_order.txt,$(TOP_CHAINS),$(BUILD)/$(TOP)/final.def,$(DOCS_CHECK)/test_description.rst,$(DOCS_CHECK)/test_scan_order.txt) > $(DOCS_CHECK)/generate.log 2>&1 \
	  || { cat $(DOCS_CHECK)/generate.log; exit 1; }
	@$(call lane_budgets,table,--budgets $(LANE_BUDGETS)/sdc --flat $(CHECK_BUILD)/flat --out $(DOCS_CHECK)/lane_budgets.rst) >> $(DOCS_CHECK)/generate.log 2>&1 \
	  || { cat $(DOCS_CHECK)/generate.log; exit 1; }
	@echo "generated from the final layout" > $@

docs-current: $(DOCS_CHECK)/generated.txt
	@$(call docs_compare,$(GENERATED))
	@echo "generated documents: current"

docs-current-case: $(DOCS_CHECK)/generated.txt
	@rm -rf $(DOCS_CHECK)/case && mkdir -p $(DOCS_CHECK)/case
	@cp $(addprefix $(GENERATED)/,$(GENERATED_DOCS)) $(DOCS_CHECK)/case/
	@sed -i '3s/^\([0-9]*\) \([0-9]*\) /\1 9\2 /' $(DOCS_CHECK)/case/test_scan_order.txt
	@! cmp -s $(GENERATED)/test_scan_order.txt $(DOCS_CHECK)/case/test_scan_order.txt || { echo "the recipe changed nothing"; exit 1; }
	@if ( $(call docs_compare,$(DOCS_CHECK)/case) ); then echo "the check passed a changed scan order"; exit 1; fi
	@echo "refused, as it should be"

# Release 2.1 identity of the base product
# Release 3.0's base came out of the shared source as release 2.1 built it.
# Release 2.1's files are taken from git and built in a folder of their own,
# the base is built from this checkout, and each level's synthesized
# netlist, placed DEF with spares and final DEF must be the same byte for
# byte. Run with -j 2 to build both at once. It passes at release 3.0's
# commit 17a3432. The reset change after it gives the base new netlists, so
# the check is kept for that release and is not run by CI.
RELEASE_COMMIT := 4c7d405
RELEASE_BUILD := build/release-2.1
RELEASE_FLOW := $(RELEASE_BUILD)/build/flow
IDENTITY_LEVELS := iqc_lane maribo_iqc
IDENTITY_FILES := synth.v 6_spares.def final.def
identity_targets = $(foreach level,$(IDENTITY_LEVELS),$(1)/$(level)/final.def)

# Every file of two build folders compared: reference, candidate
identity_compare = differ=0; for level in $(IDENTITY_LEVELS); do for file in $(IDENTITY_FILES); do \
	  if cmp -s $(1)/$$level/$$file $(2)/$$level/$$file; then \
	    echo "same     $$level $$file, $$(stat -c %s $(1)/$$level/$$file) bytes"; \
	  else echo "DIFFERS  $$level $$file: $$(cmp $(1)/$$level/$$file $(2)/$$level/$$file 2>&1)"; differ=1; fi; \
	done; done; [ $$differ -eq 0 ]

$(RELEASE_BUILD)/Makefile:
	rm -rf $(@D) $(@D).part
	mkdir -p $(@D).part/build
	git archive $(RELEASE_COMMIT) | tar -x -C $(@D).part
	mv $(@D).part $(@D)

.PHONY: base-identity base-identity-case identity-release identity-base
identity-release: $(RELEASE_BUILD)/Makefile
	$(MAKE) -C $(RELEASE_BUILD) $(call identity_targets,build/flow)

identity-base:
	$(MAKE) PRODUCT=base $(call identity_targets,$(BUILD))

base-identity: identity-release identity-base
	@echo "base product against release 2.1 (commit $(RELEASE_COMMIT), built in $(RELEASE_BUILD))"
	@$(call identity_compare,$(RELEASE_FLOW),$(BUILD)) || { echo "base identity: FAIL"; exit 1; }
	@echo "base identity: pass"

# Release 2.1's own files with the lane's A macro renamed in its netlist, as
# a wrapper would rename it: the comparison must name that file alone.
IDENTITY_CASE := build/identity-case

base-identity-case: identity-release
	@rm -rf $(IDENTITY_CASE)
	@for level in $(IDENTITY_LEVELS); do mkdir -p $(IDENTITY_CASE)/$$level; for file in $(IDENTITY_FILES); do \
	  ln -s $(abspath $(RELEASE_FLOW))/$$level/$$file $(IDENTITY_CASE)/$$level/$$file; done; done
	@rm $(IDENTITY_CASE)/iqc_lane/synth.v
	sed -f tests/cases/identity_renamed_macro.sed $(RELEASE_FLOW)/iqc_lane/synth.v > $(IDENTITY_CASE)/iqc_lane/synth.v
	@changed=$$(diff $(RELEASE_FLOW)/iqc_lane/synth.v $(IDENTITY_CASE)/iqc_lane/synth.v | grep -c '^>'); \
	[ $$changed -eq 1 ] || { echo "the recipe changed $$changed lines, not one"; exit 1; }
	@if ( $(call identity_compare,$(RELEASE_FLOW),$(IDENTITY_CASE)) ) > $(IDENTITY_CASE)/compare.txt; then \
	  cat $(IDENTITY_CASE)/compare.txt; echo "the identity check passed a changed netlist"; exit 1; fi
	@cat $(IDENTITY_CASE)/compare.txt
	@[ $$(grep -c '^DIFFERS' $(IDENTITY_CASE)/compare.txt) -eq 1 ] && grep -q '^DIFFERS  iqc_lane synth.v' $(IDENTITY_CASE)/compare.txt \
	  || { echo "the check failed, but not on the lane's netlist alone"; exit 1; }
	@echo "refused, as it should be"
