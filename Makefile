FLOW_HOME ?= /opt/orfs/flow
KITS := asap7 ihp
STAGES := synth floorplan place scan detail cts groute route final gds image
PLACE_DENSITY := 0.60
SCAN_CHAINS := clk 8 pclk 1
IMAGE_WIDTH := 600
FLOORPLAN_IMAGE_WIDTH := 800
SIGNOFF_HELPERS := /opt/signoff
BUILD ?= build
# the layout that sign-off and the hand-off read, its scan chains and spare list, its sign-off configuration
# and design, and the folder of its views
FINAL := 8_final
FINAL_CHAINS := scan_chains.txt
FINAL_SPARES := spares.txt
VIEW_DIR := views

include tools/tools.mk

.PHONY: ci-flow images signoff views FORCE $(foreach kit,$(KITS),$(addsuffix -$(kit),$(STAGES) views floorplan-image))
.DELETE_ON_ERROR:

# the flow through global placement and scan stitching, one kit after the other; it fails on an
# unconstrained endpoint, a constraint that matches nothing or an unconnected supply
ci-flow: scan-asap7 scan-ihp
	@for kit in $(KITS); do cat $(BUILD)/$$kit/1_floorplan.checks $(BUILD)/$$kit/2_place.checks | sed "s/^/$$kit: /"; done \
	  | tee $(BUILD)/ci-flow.checks
	@test ! -s $(BUILD)/ci-flow.checks

images: $(foreach kit,$(KITS),image-$(kit) floorplan-image-$(kit))
$(addprefix floorplan-image-,$(KITS)):
	$(MAKE) --no-print-directory KIT=$(lastword $(subst -, ,$@)) floorplan-image

# every level from its sources to GDS, then the sign-off of each, one level at a time since a whole
# run takes most of the memory, the hand-off views on sign-off's parasitics, the floorplan targets and the
# project's own checks; a failure does not stop the rest, and the target fails at the end
SIGNOFF_OUT ?= $(BUILD)/signoff_full
# SIGNOFF_FLAGS=--release for a release
SIGNOFF_FLAGS ?=
signoff:
	@failed=""; for kit in $(KITS); do \
	  $(MAKE) --no-print-directory KIT=$$kit gds || { failed="$$failed $$kit:flow"; continue; }; \
	  signoff run -j $(THREADS) $(SIGNOFF_FLAGS) signoff/sova_$$kit.toml --out $(SIGNOFF_OUT)/$$kit || failed="$$failed $$kit:signoff"; \
	  $(MAKE) --no-print-directory KIT=$$kit VIEW_SIGNOFF=$(SIGNOFF_OUT)/$$kit handoff || failed="$$failed $$kit:views"; \
	  $(MAKE) --no-print-directory KIT=$$kit check-floorplan || failed="$$failed $$kit:floorplan"; \
	done; \
	$(MAKE) --no-print-directory project-checks || failed="$$failed project-checks"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# hand-off views of both kits; a kit's own target is handoff, since views names this one
views: views-asap7 views-ihp
$(addprefix views-,$(KITS)):
	$(MAKE) --no-print-directory KIT=$(lastword $(subst -, ,$@)) handoff

$(foreach kit,$(KITS),$(addsuffix -$(kit),$(STAGES))):
	$(MAKE) --no-print-directory KIT=$(lastword $(subst -, ,$@)) $(firstword $(subst -, ,$@))

ifdef KIT
include flow/$(KIT).mk

# the stages from the clock tree on hash the settings that they use, not the whole file
include flow/$(KIT)_route.mk

B := $(BUILD)/$(KIT)
DESIGN_JSON ?= designs/sova_$(KIT).json
SIGNOFF_CONFIG ?= signoff/sova_$(KIT).toml
VIEW_DESIGN ?= $(DESIGN_JSON)
ifeq ($(wildcard $(DESIGN_JSON)),)
$(error no design file $(DESIGN_JSON))
endif
design_of = $(shell python3 flow/design.py $(1) $(2))
design = $(call design_of,$(DESIGN_JSON),$(1))
TOP := $(call design,top)
RTL := $(call design,files)
INCLUDES := $(call design,includes)
DEFINES := $(call design,defines)
# a trial may name its own constraints on the command line; one in the environment, as a make of the
# other kit exports it, is not taken
ifneq ($(origin SDC),command line)
SDC := $(firstword $(call design,sdc))
endif

export FLOW_BUILD := $(B)
export TOP SDC PLACE_DENSITY SCAN_CHAINS
export NETLIST := $(B)/synth/netlist.v

.PHONY: synth floorplan place scan detail cts groute route final gds image floorplan-image handoff cell-breakdown \
  cell-breakdown-doctored ir-edge-feed

synth: $(B)/synth/netlist.v
floorplan: $(B)/1_floorplan.odb
place: $(B)/2_place.odb
scan: $(B)/3_scan.odb
detail: $(B)/4_detail.odb
cts: $(B)/5_cts.odb
groute: $(B)/6_groute.odb
route: $(B)/7_route.odb
final: $(B)/8_final.odb
gds: $(B)/$(FINAL).gds
image: doc/layout_$(KIT).png
floorplan-image: doc/floorplan_$(KIT).png

# A stage runs again when the content of its inputs or settings changes, not their dates: its
# .inputs file holds their hashes and is rewritten only when one differs.
define inputs
$(B)/$(1).inputs: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# synthesis
$(eval $(call inputs,synth,$(RTL) $(SDC) tools/synth.tcl tools/tools.mk flow/$(KIT).mk,$(TOP) $(DEFINES) $(INCLUDES)))
$(B)/synth/netlist.v: $(B)/synth.inputs
	rm -rf $(B)/synth
	mkdir -p $(B)/synth
	SYNTH_OUT=$(B)/synth SYNTH_TOP='$(TOP)' SYNTH_FILES='$(RTL)' SYNTH_INCLUDES='$(INCLUDES)' \
	  SYNTH_DEFINES='$(DEFINES)' SYNTH_SDC=$(SDC) SYNTH_SDC_DIR=$(SIGNOFF_HELPERS) \
	  $(call SYNTH,$(B)/synth) > $(B)/synth/synth.log 2>&1 || { tail -20 $(B)/synth/synth.log; exit 1; }
	$(call SYNTH_SUMMARY,$(B)/synth/synth.log)

# every layout stage reads the constraints and the kit's settings
LAYOUT_INPUTS := $(SDC) flow/$(KIT).mk flow/setup.tcl

# floorplan: the kit's fixed outline, scan flops, rows, taps, pins, power grid
FLOORPLAN_SCRIPTS := flow/floorplan.py flow/pins.py flow/netlist.py flow/floorplan.tcl flow/scan_swap.tcl \
  $(PDN_SCRIPT) $(wildcard $(TRACKS))
$(eval $(call inputs,floorplan,$(B)/synth/netlist.v $(LAYOUT_INPUTS) $(FLOORPLAN_SCRIPTS),$(DIE_SIZE)))
$(B)/1_floorplan.odb: $(B)/floorplan.inputs
	python3 flow/floorplan.py --netlist $(NETLIST) --lef $(TECH_LEF) $(CELL_LEFS) --site $(SITE) \
	  --die $(DIE_SIZE) --margin $(CORE_MARGIN) \
	  --scan-from '$(SCAN_FLOP_FROM)' --scan-to '$(SCAN_FLOP_TO)' \
	  --json $(B)/floorplan.json --tcl $(B)/floorplan.tcl
	python3 flow/pins.py --netlist $(NETLIST) --floorplan $(B)/floorplan.json --tech-lef $(TECH_LEF) \
	  --horizontal $(PIN_LAYER_HORIZONTAL) --vertical $(PIN_LAYER_VERTICAL) --tcl $(B)/pins.tcl
	$(call LAYOUT,$(B)/1_floorplan.log) flow/floorplan.tcl > /dev/null

# global placement in the bands of the data flow, then the spare islands
PLACE_SCRIPTS := flow/bands.py flow/netlist.py flow/place.tcl flow/spares.py flow/spares.tcl
# STATE_ORDER=rotated on the command line places the rotated order of the comparison run
$(eval $(call inputs,place,$(B)/1_floorplan.odb $(LAYOUT_INPUTS) $(PLACE_SCRIPTS),$(PLACE_DENSITY) $(SPARE_CELLS) $(SPARE_REACH_UM) $(SPARE_ROWS) $(SPARE_TIE_FANOUT) $(SPARE_TIE_HIGH_PINS) $(SPARE_FLOP_CLOCKS)$(if $(STATE_ORDER), $(STATE_ORDER))))
$(B)/2_place.odb: $(B)/place.inputs
	python3 flow/bands.py --netlist $(NETLIST) $(if $(STATE_ORDER),--state-order $(STATE_ORDER)) \
	  --lef $(TECH_LEF) $(CELL_LEFS) --floorplan $(B)/floorplan.json --json $(B)/bands.json --tcl $(B)/bands.tcl
	python3 flow/spares.py --floorplan $(B)/floorplan.json --bands $(B)/bands.json --lef $(TECH_LEF) $(CELL_LEFS) --site $(SITE) \
	  --cells $(SPARE_CELLS) --reach-um $(SPARE_REACH_UM) --rows $(SPARE_ROWS) --json $(B)/spares_plan.json --tcl $(B)/spares_plan.tcl
	STAGE_INPUT=$(B)/1_floorplan.odb $(call LAYOUT,$(B)/2_place.log) flow/place.tcl > /dev/null
	$(call LAYOUT_UNMATCHED,$(B)/2_place.log) | sed 's/^/constraint that matches nothing: /' >> $(B)/2_place.checks || true

# scan chains stitched by location
$(eval $(call inputs,scan,$(B)/2_place.odb $(LAYOUT_INPUTS) flow/scan_stitch.tcl,$(SCAN_CHAINS)))
$(B)/3_scan.odb: $(B)/scan.inputs
	STAGE_INPUT=$(B)/2_place.odb $(call LAYOUT,$(B)/3_scan.log) flow/scan_stitch.tcl > /dev/null

# detailed placement and repair at the slow corner
$(eval $(call inputs,detail,$(B)/3_scan.odb $(LAYOUT_INPUTS) flow/detail.tcl,))
$(B)/4_detail.odb: $(B)/detail.inputs
	STAGE_INPUT=$(B)/3_scan.odb $(call LAYOUT,$(B)/4_detail.log) flow/detail.tcl > /dev/null

# clock tree through the clock gates, then setup and hold repair; from here on both corners are loaded,
# and the stages after it read the constraints on the built tree
TREE_CORNERS := STAGE_CORNERS='slow fast'
ON_TREE := $(TREE_CORNERS) CLOCK_TREE_BUILT=1
$(eval $(call inputs,cts,$(B)/4_detail.odb $(LAYOUT_INPUTS) flow/cts.tcl,$(CTS_MAX_SLEW) $(CTS_MAX_SKEW) $(CTS_CLUSTER_SIZE) $(CLOCK_WIRE_LAYER) $(HOLD_MARGIN) $(CAPACITANCE_FACTORS)))
$(B)/5_cts.odb: $(B)/cts.inputs
	STAGE_INPUT=$(B)/4_detail.odb $(TREE_CORNERS) $(call LAYOUT,$(B)/5_cts.log) flow/cts.tcl > /dev/null

# global route, repair on its wires, antennas
$(eval $(call inputs,groute,$(B)/5_cts.odb $(LAYOUT_INPUTS) flow/groute.tcl flow/downsize.tcl,$(ROUTING_ADJUSTMENTS) $(HOLD_MARGIN) $(SETUP_MARGIN) $(DOWNSIZE_MARGIN) $(DOWNSIZE_FAMILY) $(DOWNSIZE_THRESHOLDS) $(DOWNSIZE_SKIP) $(CAPACITANCE_FACTORS) $(DIODE_CELL)))
$(B)/6_groute.odb: $(B)/groute.inputs
	STAGE_INPUT=$(B)/5_cts.odb $(ON_TREE) $(call LAYOUT,$(B)/6_groute.log) flow/groute.tcl > /dev/null

# fill and detailed route
$(eval $(call inputs,route,$(B)/6_groute.odb $(LAYOUT_INPUTS) flow/route.tcl flow/extraction.tcl $(ROUTED_REPAIR_SCRIPT) $(STACK_SCRIPT),$(FILL_CELLS) $(ROUTED_SETUP_MARGIN) $(HOLD_MARGIN) $(RCX_RULES) $(CUT_RESISTANCE)))
$(B)/7_route.odb: $(B)/route.inputs
	STAGE_INPUT=$(B)/6_groute.odb $(ON_TREE) $(call LAYOUT,$(B)/7_route.log) flow/route.tcl > /dev/null

# final database, DEF and netlist, checks and extracted timing at both corners
$(eval $(call inputs,final,$(B)/7_route.odb $(LAYOUT_INPUTS) flow/final.tcl flow/extraction.tcl,$(RCX_RULES) $(CUT_RESISTANCE) $(CAPACITANCE_FACTORS)))
$(B)/8_final.odb: $(B)/final.inputs
	STAGE_INPUT=$(B)/7_route.odb $(ON_TREE) $(call LAYOUT,$(B)/8_final.log) flow/final.tcl > /dev/null

# each stage's DEF and netlist come with its database
$(foreach stage,1_floorplan 2_place 3_scan 4_detail 5_cts 6_groute 7_route 8_final,$(eval $(B)/$(stage).def $(B)/$(stage).v: $(B)/$(stage).odb))

# layout stream, from a final DEF with the cells' own layouts
define gds_stage
$$(eval $$(call inputs,$(1)_gds,$$(B)/$(1).def flow/gds.py $$(KLAYOUT_TECH) $$(CELL_GDS),))
$$(B)/$(1).gds: $$(B)/$(1)_gds.inputs
	klayout -b -r flow/gds.py -rd tech=$$(KLAYOUT_TECH) -rd map='$$(KLAYOUT_MAP)' -rd lefs='$$(TECH_LEF) $$(CELL_LEFS)' \
	  -rd cells='$$(CELL_GDS)' -rd layout_def=$$(B)/$(1).def -rd out=$$@ > $$(B)/$(1).gds.log 2>&1 || { tail -5 $$(B)/$(1).gds.log; exit 1; }
	tail -1 $$(B)/$(1).gds.log
endef
$(eval $(call gds_stage,8_final))

# hand-off views: layout, abstract, netlist, scan chains, spare cells, the constraints of each mode, and parasitics and
# a timing model in each mode for every sign-off corner
V := $(B)/$(VIEW_DIR)
VIEW_WORK := $(B)/$(VIEW_DIR)_work
VIEW_MODES := func shift
VIEW_CORNERS := slow typical fast
VIEW_JOBS ?= 4
VIEW_FILES := $(addprefix $(V)/$(TOP),.gds .lef .v _scan_chains.txt _spares.txt $(VIEW_MODES:%=_%.sdc) $(VIEW_CORNERS:%=_%.spef)) \
  $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(V)/$(TOP)_$(mode)_%.lib))

# Liberty as sign-off reads it, with run-time copies of the files that LIBERTY_UNGATED names
VIEW_LIBERTY := $(B)/views_liberty
view_liberty = $(foreach lib,$(1),$(if $(filter $(LIBERTY_UNGATED),$(notdir $(lib))),$(VIEW_LIBERTY)/$(notdir $(lib)),$(lib)))
VIEW_LIBS_slow := $(call view_liberty,$(SLOW_LIBS))
VIEW_LIBS_typical := $(call view_liberty,$(TYPICAL_LIBS))
VIEW_LIBS_fast := $(call view_liberty,$(FAST_LIBS))
ifneq ($(LIBERTY_UNGATED),)
$(VIEW_LIBERTY)/%.lib: $(LIB_DIR)/%.lib flow/clock_gate_liberty.py
	mkdir -p $(@D)
	python3 flow/clock_gate_liberty.py $< $@
endif

$(V)/$(TOP).gds: $(B)/$(FINAL).gds
	mkdir -p $(@D)
	cp $< $@
$(V)/$(TOP).v: $(B)/$(FINAL).odb
	mkdir -p $(@D)
	cp $(B)/$(FINAL).v $@
$(V)/$(TOP)_scan_chains.txt: $(B)/$(FINAL).odb
	mkdir -p $(@D)
	cp $(B)/$(FINAL_CHAINS) $@
$(V)/$(TOP)_spares.txt: $(B)/$(FINAL).odb
	mkdir -p $(@D)
	cp $(B)/$(FINAL_SPARES) $@
$(V)/$(TOP)_%.sdc: constraints/$(KIT)/%.sdc
	mkdir -p $(@D)
	cp $< $@

# Parasitics as sign-off extracts them at each corner. make signoff names the folder of its own run. Otherwise the
# sign-off command extracts them in a run of the views' own, which empties its folder first, so that run is never
# started in a folder named from outside.
VIEW_SIGNOFF ?= $(B)/$(VIEW_DIR)_signoff
VIEW_SIGNOFF_SPEF := $(foreach corner,$(VIEW_CORNERS),$(VIEW_SIGNOFF)/parasitics/$(SIGNOFF_CORNER_$(corner)).spef)
ifeq ($(origin VIEW_SIGNOFF),file)
$(VIEW_SIGNOFF_SPEF) &: $(B)/$(FINAL).def $(SIGNOFF_CONFIG)
	mkdir -p $(VIEW_WORK)
	signoff run -j $(VIEW_JOBS) $(SIGNOFF_CONFIG) --only parasitics --out $(VIEW_SIGNOFF) > $(VIEW_WORK)/signoff.log 2>&1 \
	  || { tail -5 $(VIEW_WORK)/signoff.log; exit 1; }
	grep "parasitics" $(VIEW_WORK)/signoff.log | tail -1
endif

define view_parasitics
$(V)/$(TOP)_$(1).spef: $(VIEW_SIGNOFF)/parasitics/$(SIGNOFF_CORNER_$(1)).spef
	mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_parasitics,$(corner))))

$(V)/$(TOP).lef: $(B)/$(FINAL).odb flow/abstract.tcl
	mkdir -p $(@D) $(VIEW_WORK)
	VIEW_INPUT=$< VIEW_LEF=$@ $(call LAYOUT,$(VIEW_WORK)/abstract.log) flow/abstract.tcl > /dev/null

# a model's constraints leave out set_driving_cell, which would count the clock port's driver into every arc
$(VIEW_WORK)/%.sdc: constraints/$(KIT)/%.sdc
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

# each model as the layout tool writes it, then with the kit's margin on its port arcs
define view_model
$(V)/$(TOP)_$(1)_$(2).lib: $(B)/$(FINAL).odb $(V)/$(TOP)_$(2).spef $(VIEW_WORK)/$(1).sdc flow/views.tcl flow/model_margin.py flow/$(KIT)_route.mk \
  $(filter $(VIEW_LIBERTY)/%,$(VIEW_LIBS_$(2)))
	VIEW_LIBS='$(VIEW_LIBS_$(2))' VIEW_INPUT=$(B)/$(FINAL).odb VIEW_SPEF=$(V)/$(TOP)_$(2).spef VIEW_SDC=$(VIEW_WORK)/$(1).sdc \
	  VIEW_NAME=$(TOP)_$(KIT)_$(1)_$(2) VIEW_LIB=$(VIEW_WORK)/$(1)_$(2).lib $$(call LAYOUT,$(VIEW_WORK)/$(1)_$(2).log) flow/views.tcl > /dev/null
	python3 flow/model_margin.py --margin-ns $(VIEW_MARGIN_NS) --late-output-margin-ns $(VIEW_LATE_OUTPUT_MARGIN_NS) \
	  $(VIEW_WORK)/$(1)_$(2).lib $$@
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_model,$(mode),$(corner)))))

# the views are read back and their models held against flat timing before they are handed over
handoff: $(VIEW_FILES)
	$(MAKE) --no-print-directory -j $(VIEW_JOBS) flat-timing
	$(MAKE) --no-print-directory check-views
	ls -l $(V)

# picture of the routed layout, written again with a palette of its most frequent colours to stay small
$(eval $(call inputs,image,$(B)/$(FINAL).def flow/image.tcl flow/png_palette.py,$(ROUTED_IMAGE_LAYERS) $(IMAGE_WIDTH)))
doc/layout_$(KIT).png: $(B)/image.inputs
	IMAGE_DEF=$(B)/$(FINAL).def IMAGE=$(B)/layout.png IMAGE_WIDTH=$(IMAGE_WIDTH) IMAGE_LAYERS='$(ROUTED_IMAGE_LAYERS)' \
	  $(call VIEW,$(B)/image.log) flow/image.tcl > /dev/null
	python3 flow/png_palette.py $(B)/layout.png $@

# placement picture with the cells coloured by unit, to hold the floorplan against the data flow
FLOORPLAN_IMAGE_SCRIPTS := flow/floorplan_image.py flow/netlist.py flow/png_palette.py
$(eval $(call inputs,floorplan_image,$(B)/$(FINAL).def $(FLOORPLAN_IMAGE_SCRIPTS) $(TECH_LEF) $(CELL_LEFS),$(FLOORPLAN_IMAGE_WIDTH)))
doc/floorplan_$(KIT).png: $(B)/floorplan_image.inputs
	python3 flow/floorplan_image.py --def $(B)/$(FINAL).def --lef $(TECH_LEF) $(CELL_LEFS) --width $(FLOORPLAN_IMAGE_WIDTH) \
	  --title $(basename $(notdir $(DESIGN_JSON))) --png $(B)/floorplan.png > $(B)/floorplan_image.log || { cat $(B)/floorplan_image.log; exit 1; }
	head -1 $(B)/floorplan_image.log
	python3 flow/png_palette.py $(B)/floorplan.png $@

# instances by function and by the step that added them, in the synthesized netlist and the final
# layout; a cell that fits no class, or several, fails the target
CELL_BREAKDOWN = python3 flow/cell_breakdown.py --lef $(TECH_LEF) $(CELL_LEFS) --liberty $(SLOW_LIBS)
cell-breakdown:
	$(CELL_BREAKDOWN) --layouts $(NETLIST) $(B)/$(FINAL).v $(B)/$(FINAL).def

# it must fail on a final netlist in which one repair buffer has a name of no class
cell-breakdown-doctored:
	mkdir -p $(B)/checks
	sed '0,/ rebuffer\([0-9]*\) /s// unnamed\1 /' $(B)/$(FINAL).v > $(B)/checks/doctored_final.v
	! $(CELL_BREAKDOWN) --layouts $(B)/checks/doctored_final.v > /dev/null 2> $(B)/checks/doctored_breakdown.log
	grep "unnamed[0-9]* .* fits 0 classes" $(B)/checks/doctored_breakdown.log

# Static drop with each supply net fed only at the die-edge ends of its top straps, both ends or the
# south or west end alone. It is an analysis for chip integration, so a drop over the limit does not
# fail the target, and a drop that was not computed does.
IR_EDGE_FEEDS ?= both one
IR_EDGE_THREADS ?= 4
IR_EDGE_OUT := $(B)/ir_edge_feed
ir-edge-feed: $(B)/$(FINAL).def runs/ir_edge_feed.py runs/ir_edge_feed.toml
	mkdir -p $(IR_EDGE_OUT)
	for feed in $(IR_EDGE_FEEDS); do \
	  python3 runs/ir_edge_feed.py sources --def $(B)/$(FINAL).def --lef $(TECH_LEF) --ends $$feed --toml $(IR_EDGE_OUT)/$$feed.toml || exit 1; \
	  signoff run -j $(IR_EDGE_THREADS) -v -D kit=$(KIT) -D feed=$$feed --only power,ir --out $(IR_EDGE_OUT)/$$feed \
	    runs/ir_edge_feed.toml > $(IR_EDGE_OUT)/$$feed.log 2>&1; \
	  echo "$(KIT), feed $$feed:"; \
	  python3 runs/ir_edge_feed.py summary $(IR_EDGE_OUT)/$$feed/report.json || { tail -20 $(IR_EDGE_OUT)/$$feed.log; exit 1; }; \
	done

endif

include tools/equiv.mk
-include checks/checks.mk
