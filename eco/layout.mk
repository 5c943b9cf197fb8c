# Metal-only ECO of the routed top, from its DEF and an edit list

ECO_START_DEF ?=
ECO_EDITS ?=
ECO_ROUTING_LAYERS ?= Metal2-Metal5
ECO_LAYER_ADJUSTMENTS ?=
ECO_BUILD ?= $(BUILD)/$(TOP)_eco
ECO_LANE_VIEWS ?= $(LANE_VIEWS)
ECO_THREADS ?= 4

$(ECO_BUILD)/%: LEVEL := $(TOP)
$(ECO_BUILD)/%: THREADS = $(ECO_THREADS)
$(ECO_BUILD)/%: MACRO_LEF = $(call sram_lef,$(TOP_SRAM)) $(ECO_LANE_VIEWS)/$(LANE).lef
$(ECO_BUILD)/%: SLOW_LIBERTY = $(CELL_SLOW) $(call sram_slow,$(TOP_SRAM)) $(ECO_LANE_VIEWS)/$(LANE)_slow.lib
$(ECO_BUILD)/%: FAST_LIBERTY = $(CELL_FAST) $(call sram_fast,$(TOP_SRAM)) $(ECO_LANE_VIEWS)/$(LANE)_fast.lib

ECO_LAYOUT_INPUTS := tools/tools.mk tools/pnr_stage.tcl tools/pnr_hooks.tcl flow/$(TOP)/settings.tcl \
	constraints/$(TOP).sdc $(ECO_LANE_VIEWS)/$(LANE).lef

.PHONY: eco-layout eco-compare-case eco-route-case eco-layout-inputs
eco-layout-inputs:
	@test -n "$(ECO_START_DEF)" || { echo "ECO_START_DEF must name the routed DEF that the ECO starts from"; exit 1; }
	@test -f "$(ECO_EDITS)" || { echo "ECO_EDITS must name the edit list"; exit 1; }

# Edit session: the patched DEF, with the changed nets unrouted, and their list
$(ECO_BUILD)/patched.def: $(ECO_START_DEF) $(ECO_EDITS) $(ECO_BUILD)/start.txt flow/metal_eco.tcl $(ECO_LAYOUT_INPUTS) | eco-layout-inputs
	@mkdir -p $(@D)
	ECO_EDITS=$(ECO_EDITS) $(call stage,$(ECO_START_DEF),flow/metal_eco.tcl,metal_edit) \
	  || { tail -20 $(basename $@).log; exit 1; }

$(ECO_BUILD)/changed_nets.txt: $(ECO_BUILD)/patched.def ;

# Scratch session: the changed nets routed, everything else held. Both of
# the router's reports, of the route and of the whole design after it, must
# be empty.
# Blockages beside the clock trunks, which keep new wires at the trunks'
# own spacing (CTS_NDR_0) wherever no wire lies there already: layer, wire
# width, least spacing and the trunks' spacing, in database units
ECO_TRUNK_CLEARANCES ?= Metal3:200:210:440 Metal5:200:210:440
$(ECO_BUILD)/clearances.txt: $(ECO_BUILD)/patched.def $(ECO_BUILD)/changed_nets.txt scripts/trunk_clearances.py
	python3 scripts/trunk_clearances.py $< $@ --layers $(ECO_TRUNK_CLEARANCES) --changed $(@D)/changed_nets.txt \
	  > $(@D)/clearances.log 2>&1 \
	  || { cat $(@D)/clearances.log; exit 1; }
	cat $(@D)/clearances.log

$(ECO_BUILD)/scratch.def: $(ECO_BUILD)/patched.def $(ECO_BUILD)/changed_nets.txt $(ECO_BUILD)/clearances.txt flow/metal_eco_route.tcl \
	$(ECO_LAYOUT_INPUTS) $(ECO_LANE_VIEWS)/$(LANE)_slow.lib $(ECO_LANE_VIEWS)/$(LANE)_fast.lib
	ECO_CHANGED_NETS=$(@D)/changed_nets.txt ECO_ROUTING_LAYERS=$(ECO_ROUTING_LAYERS) ECO_CLEARANCES=$(@D)/clearances.txt \
	  ECO_LAYER_ADJUSTMENTS="$(ECO_LAYER_ADJUSTMENTS)" \
	  $(call stage,$<,flow/metal_eco_route.tcl,route) \
	  || { tail -20 $(basename $@).log; exit 1; }
	@for report in $(@D)/scratch_drc.rpt $(@D)/scratch_check.rpt; do \
	  test -f $$report && ! test -s $$report || { echo "violations in $$report"; exit 1; }; \
	done

# The changed nets' new wiring in the patched DEF
$(ECO_BUILD)/final.def: $(ECO_BUILD)/scratch.def $(ECO_BUILD)/patched.def $(ECO_BUILD)/changed_nets.txt \
	scripts/def_splice.py
	python3 scripts/def_splice.py $(@D)/patched.def $< $(@D)/changed_nets.txt $@ > $(@D)/splice.log 2>&1 \
	  || { cat $(@D)/splice.log; exit 1; }

# Nets whose wiring or connections differ from the start DEF, which must be
# the changed nets and nothing else
$(ECO_BUILD)/wiring_diff.txt: $(ECO_BUILD)/final.def $(ECO_BUILD)/changed_nets.txt $(ECO_START_DEF) \
	scripts/def_compare.py
	python3 scripts/def_compare.py $(ECO_START_DEF) $< $(@D)/changed_nets.txt > $(@D)/compare.log 2>&1 \
	  || { cat $(@D)/compare.log; exit 1; }
	cp $(@D)/compare.log $@

eco-layout: $(ECO_BUILD)/wiring_diff.txt
	@grep -v '^pass' $<

# Bad inputs for the checks: the first wire of a net outside the changed
# list moved by a track, whose net's name goes to standard error, and the
# first placed cell moved by a site
ECO_LAYOUT_CASE := $(ECO_BUILD)/case
eco_move_wire = awk 'NR == FNR { changed[$$1]; next } \
	/^NETS / { nets = 1 } /^    - / { name = $$2 } \
	nets && !done && /^ *\+ ROUTED / && !(name in changed) && match($$0, /\( [0-9]+ /) { \
	  $$0 = substr($$0, 1, RSTART + 1) (substr($$0, RSTART + 2, RLENGTH - 3) + 480) substr($$0, RSTART + RLENGTH - 1); \
	  done = 1; print name > "/dev/stderr" } \
	{ print }' $(1) $(2)
eco_move_cell = awk '/^COMPONENTS / { components = 1 } \
	components && !done && match($$0, /\+ PLACED \( [0-9]+ /) { \
	  $$0 = substr($$0, 1, RSTART + 10) (substr($$0, RSTART + 11, RLENGTH - 12) + 480) substr($$0, RSTART + RLENGTH - 1); \
	  done = 1 } \
	{ print }' $(1)
eco_one_line = test "$$(diff $(1) $(2) | grep -c '^>')" -eq 1 \
	|| { echo "the recipe must change exactly one line of $(1)"; exit 1; }

# The compare must refuse a final DEF with either change.
eco_case_compare = python3 scripts/def_compare.py $(ECO_START_DEF) $(1) $(ECO_BUILD)/changed_nets.txt \
	> $(1:.def=.log) 2>&1; \
	status=$$?; grep '^FAIL\|^metal ECO compare' $(1:.def=.log); \
	if [ $$status -ne 1 ] || ! grep -qF "$(2)" $(1:.def=.log); then echo "the compare passed $(3)"; exit 1; fi

eco-compare-case: $(ECO_BUILD)/final.def $(ECO_BUILD)/changed_nets.txt
	@mkdir -p $(ECO_LAYOUT_CASE)
	$(call eco_move_wire,$(ECO_BUILD)/changed_nets.txt,$<) \
	  > $(ECO_LAYOUT_CASE)/wire.def 2> $(ECO_LAYOUT_CASE)/wire_net.txt
	$(call eco_move_cell,$<) > $(ECO_LAYOUT_CASE)/cell.def
	@$(call eco_one_line,$<,$(ECO_LAYOUT_CASE)/wire.def)
	@$(call eco_one_line,$<,$(ECO_LAYOUT_CASE)/cell.def)
	@$(call eco_case_compare,$(ECO_LAYOUT_CASE)/wire.def,FAIL  wiring: net $$(cat $(ECO_LAYOUT_CASE)/wire_net.txt) differs,a moved wire)
	@$(call eco_case_compare,$(ECO_LAYOUT_CASE)/cell.def,FAIL  components: ,a moved cell)
	@echo "refused, as it should be"

# The scratch session's check of the whole design must find a held net's
# wire moved in the patched DEF.
$(ECO_LAYOUT_CASE)/route/refused.txt: $(ECO_BUILD)/patched.def $(ECO_BUILD)/changed_nets.txt $(ECO_BUILD)/clearances.txt \
	flow/metal_eco_route.tcl FORCE
	@mkdir -p $(@D)
	@rm -f $@ $(@D)/scratch_check.rpt
	$(call eco_move_wire,$(ECO_BUILD)/changed_nets.txt,$<) > $(@D)/patched.def 2> $(@D)/wire_net.txt
	@$(call eco_one_line,$<,$(@D)/patched.def)
	-ECO_CHANGED_NETS=$(ECO_BUILD)/changed_nets.txt ECO_ROUTING_LAYERS=$(ECO_ROUTING_LAYERS) ECO_CLEARANCES=$(ECO_BUILD)/clearances.txt \
	  ECO_LAYER_ADJUSTMENTS="$(ECO_LAYER_ADJUSTMENTS)" \
	  $(call stage,$(@D)/patched.def,flow/metal_eco_route.tcl,route)
	@grep -A1 '^violation' $(@D)/scratch_check.rpt | head -6
	@grep -qF "net:$$(cat $(@D)/wire_net.txt)" $(@D)/scratch_check.rpt \
	  || { echo "the scratch check passed a moved wire"; exit 1; }
	@echo "refused, as it should be" | tee $@

eco-route-case: $(ECO_LAYOUT_CASE)/route/refused.txt
