# Maribo-IQC build, under build/ from committed files and the installed tools

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

PDK_ROOT ?= /opt/pdk
PLATFORM_DIR ?= /opt/orfs/flow/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
BUILD := build/flow
LANE := iqc_lane
TOP := maribo_iqc
STAMP := scripts/stamp.sh

# Kit views
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CELL_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_FAST := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
CELL_TYPICAL := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
LANE_SRAM := RM_IHPSG13_2P_512x32_c2_bm_bist
TOP_SRAM := RM_IHPSG13_1P_64x64_c2_bm_bist
sram_lef = $(SRAM_DIR)/lef/$(1).lef
sram_slow = $(SRAM_DIR)/lib/$(1)_slow_1p08V_125C.lib
sram_fast = $(SRAM_DIR)/lib/$(1)_fast_1p32V_m55C.lib
sram_typical = $(SRAM_DIR)/lib/$(1)_typ_1p20V_25C.lib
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
LANE_ABSTRACT := $(LANE_VIEWS)/$(LANE).lef $(foreach corner,slow fast typical,$(LANE_VIEWS)/$(LANE)_$(corner).lib)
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
$(BUILD)/$(TOP)/%: LEVEL := $(TOP)
$(BUILD)/$(TOP)/%: MACRO_LEF := $(call sram_lef,$(TOP_SRAM)) $(LANE_VIEWS)/$(LANE).lef
$(BUILD)/$(TOP)/%: SYNTH_LIBERTY := $(CELL_SLOW) $(call sram_slow,$(TOP_SRAM))
$(BUILD)/$(TOP)/%: SYNTH_MACRO_LEF := $(call sram_lef,$(TOP_SRAM))
$(BUILD)/$(TOP)/%: SLOW_LIBERTY := $(CELL_SLOW) $(call sram_slow,$(TOP_SRAM)) $(LANE_VIEWS)/$(LANE)_slow.lib
$(BUILD)/$(TOP)/%: FAST_LIBERTY := $(CELL_FAST) $(call sram_fast,$(TOP_SRAM)) $(LANE_VIEWS)/$(LANE)_fast.lib
$(BUILD)/$(TOP)/%: RTL = $(TOP_RTL)
$(BUILD)/$(TOP)/%: BLACKBOX := $(LANE)
$(BUILD)/$(TOP)/%: MACRO_SLOW := $(call sram_slow,$(TOP_SRAM))
$(BUILD)/$(TOP)/%: CLOCKS := clk reg_clk

CHECK_STAGE ?= placed.def
PICTURE_RESOLUTION ?= 4.0

export PLATFORM_DIR TECH_LEF CELL_LEF THREADS

.PHONY: all synth lane top early early-lane early-top check-floorplan check-floorplan-case ci-flow clean-flow FORCE
all: lane top

# Content stamps
# Each stage depends on a stamp of its committed inputs, which changes only
# when their content does.
$(BUILD)/%.sum: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(STAMP_INPUTS)

.SECONDEXPANSION:
FLOW_COMMON = flow/open.tcl flow/tracks.tcl flow/$(LEVEL)/settings.tcl constraints/$(LEVEL).sdc tools/tools.mk tools/pnr_stage.tcl
$(BUILD)/%/synth.sum: STAMP_INPUTS = $(RTL) designs/$(LEVEL).json constraints/$(LEVEL).sdc tools/synth.tcl tools/tools.mk
$(BUILD)/%/floorplan.sum: STAMP_INPUTS = $(FLOW_COMMON) flow/$(LEVEL)/floorplan.tcl
$(BUILD)/%/scan.sum: STAMP_INPUTS = $(FLOW_COMMON) flow/scan_swap.tcl
$(BUILD)/%/grid.sum: STAMP_INPUTS = $(FLOW_COMMON) flow/$(LEVEL)/grid.tcl
$(BUILD)/%/global.sum: STAMP_INPUTS = $(FLOW_COMMON) flow/global_place.tcl
$(BUILD)/%/detail.sum: STAMP_INPUTS = $(FLOW_COMMON) flow/detail_place.tcl
$(BUILD)/%/abstract.sum: STAMP_INPUTS = $(FLOW_COMMON) flow/abstract.tcl flow/timing_view.tcl

# Synthesis
$(BUILD)/%/synth.v: $(BUILD)/%/synth.sum
	SYNTH_TOP=$(LEVEL) SYNTH_OUT=$(@D) SYNTH_FILES="$(RTL)" SYNTH_BLACKBOX="$(BLACKBOX)" \
	SYNTH_LIBERTY="$(SYNTH_LIBERTY)" SYNTH_LEF="$(TECH_LEF) $(CELL_LEF) $(SYNTH_MACRO_LEF)" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_SDC=constraints/$(LEVEL).sdc SIGNOFF_SDC_DIR=/opt/signoff \
	SYNTH_EFFORT=medium $(SYNTH) > $(@D)/synth.log 2>&1

# Layout stages, each from the database of the one before
stage = LEVEL=$(LEVEL) BUILD_DIR=$(@D) STAGE_IN=$(1) STAGE_SCRIPT=$(2) STAGE_CHECKS="$(PNR_CHECKS_$(3))" \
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

$(BUILD)/%/5_detail.odb: $(BUILD)/%/4_global.odb $(BUILD)/%/detail.sum
	$(call stage,$<,flow/detail_place.tcl,detail)

$(BUILD)/%/placed.def: $(BUILD)/%/5_detail.odb
	cp $(basename $<).def $@

# Pictures
$(BUILD)/%/placed.png: $(BUILD)/%/placed.def flow/picture.tcl
	LEVEL=$(LEVEL) MACRO_LEF="$(MACRO_LEF)" PICTURE_DEF=$< PICTURE_OUT=$@ PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > $(basename $@).log 2>&1

# Lane abstract for the top: LEF, and a timing view per corner, each in a
# session of its own
$(LANE_VIEWS)/$(LANE).lef: $(BUILD)/$(LANE)/5_detail.odb $(BUILD)/$(LANE)/abstract.sum
	@mkdir -p $(@D)
	$(call stage,$<,flow/abstract.tcl,abstract)

$(LANE_VIEWS)/$(LANE)_%.lib: $(BUILD)/$(LANE)/5_detail.odb $(BUILD)/$(LANE)/abstract.sum
	@mkdir -p $(@D)
	CORNER=$* CORNER_LIBERTY="$($(call upper,$*)_LIBERTY)" $(call stage,$<,flow/timing_view.tcl,abstract)

# Floorplan and scan check of a placed level
$(BUILD)/%/floorplan_check.txt: $(BUILD)/%/$$(CHECK_STAGE) scripts/check_floorplan.tcl flow/$$(LEVEL)/settings.tcl
	LEVEL=$(LEVEL) MACRO_LEF="$(MACRO_LEF)" CHECK_DEF=$< \
	openroad -exit -no_splash scripts/check_floorplan.tcl > $@.log 2>&1 || { grep -v '^\[INFO' $@.log; exit 1; }
	grep -v '^\[INFO' $@.log > $@

# The check must refuse a floorplan with a turned macro, macros inside each
# other's halo, a pin off the south edge and loose supply pins.
check-floorplan-case:
	LEVEL=$(LANE) MACRO_LEF="$(call sram_lef,$(LANE_SRAM))" CHECK_DEF=tests/cases/lane_floorplan_bad.def \
	openroad -exit -no_splash scripts/check_floorplan.tcl > $(BUILD)/floorplan_case.log 2>&1; \
	status=$$?; grep '^FAIL\|^floorplan check' $(BUILD)/floorplan_case.log; \
	if [ $$status -eq 0 ]; then echo "the floorplan check passed a bad floorplan"; exit 1; fi

# Equivalence of the placed netlist with the RTL
$(BUILD)/%/equiv.txt: $(BUILD)/%/4_global.odb
	EQUIV_RTL="$(RTL)" EQUIV_LIBERTY="$(CELL_SLOW)" EQUIV_MACRO_LIBERTY="$(MACRO_SLOW)" \
	EQUIV_STAGES=$(@D)/stages EQUIV_CLOCKS="$(CLOCKS)" EQUIV_RESET=rst_n EQUIV_BLACKBOX="$(BLACKBOX)" \
	$(EQUIV) $(LEVEL) $(@D)/4_global.v $(@D)/equiv > $@.log 2>&1 || { cat $@.log; exit 1; }
	mv $@.log $@

# Sign-off's early checks: constraints and taps before routing
EARLY_LANE ?= $(BUILD)/$(LANE)/placed.def
EARLY_TOP ?= $(BUILD)/$(TOP)/placed.def
early: early-lane early-top
early-lane: $(EARLY_LANE)
	signoff run signoff/$(LANE).toml --early $<
early-top: $(EARLY_TOP)
	signoff run signoff/$(TOP).toml --early $<

# Continuous integration: the lane through placement, its floorplan check,
# the equivalence of its global placement netlist with the RTL, and the early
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
	$(MAKE) early EARLY_LANE=$(BUILD)/$(LANE)/4_global.def EARLY_TOP=$(BUILD)/$(TOP)/synth.v

# Level targets
lane: $(BUILD)/$(LANE)/placed.def $(BUILD)/$(LANE)/placed.png $(BUILD)/$(LANE)/floorplan_check.txt
top: $(BUILD)/$(TOP)/placed.def $(BUILD)/$(TOP)/placed.png $(BUILD)/$(TOP)/floorplan_check.txt
synth: $(BUILD)/$(LANE)/synth.v $(BUILD)/$(TOP)/synth.v
lane-%: $(BUILD)/$(LANE)/%
	@true
top-%: $(BUILD)/$(TOP)/%
	@true

clean-flow:
	rm -rf $(BUILD)

# Bench in the simulator, every test of the design description or TESTS
SIM_BUILD := build/sim
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
bench_field = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open("designs/$(TOP).json"))["bench"][sys.argv[1]]))' $(1))
BENCH_FILES = $(call bench_field,files)
TESTS ?= $(patsubst +test=%,%,$(call bench_field,plusargs))
BENCH_MODELS := tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.sv tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv

.PHONY: sim
sim:
	@mkdir -p $(SIM_BUILD)
	@printf '%s\n' $(TOP_RTL) $(filter %_pkg.sv,$(BENCH_FILES)) $(BENCH_MODELS) $(filter-out %_pkg.sv,$(BENCH_FILES)) $(CELL_MODELS) > $(SIM_BUILD)/files.f
	@failed=0; for test in $(TESTS); do \
	  $(SIMULATE) -f $(SIM_BUILD)/files.f --top maribo_iqc_tb +test=$$test > $(SIM_BUILD)/$$test.log 2>&1; \
	  status=$$?; last=$$(tail -1 $(SIM_BUILD)/$$test.log); echo "$$test: $$last"; \
	  if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then failed=$$((failed + 1)); fi; \
	done; [ $$failed -eq 0 ]

# Continuous integration: model, vectors, bench with its mutants, then the flow
.PHONY: ci model-test vectors-check ci-bench
model-test:
	python3 model/test_iqc_model.py

# The committed vector files must be what the model writes today.
vectors-check:
	python3 tests/cases/make_vectors.py
	git diff --exit-code --stat -- tests/cases

ci-bench:
	signoff lock
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants --out build/ci/$(TOP) -j $(THREADS)
	signoff run signoff/$(LANE).toml --only lock,design,bench --out build/ci/$(LANE) -j $(THREADS)

ci: model-test vectors-check ci-bench ci-flow
