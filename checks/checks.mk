# project checks, included by the Makefile

.PHONY: xcheck xcheck-doctored check-floorplan check-floorplan-doctored

# four-state reset simulation on each kit's wrappers, with the kit's cell models
PDK_ROOT ?= /opt/pdk
XCHECK_MODELS_asap7 = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
XCHECK_MODELS_ihp = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v)
xcheck_files = $(shell python3 flow/design.py designs/sova_$(1).json files) $(XCHECK_MODELS_$(1)) tb/reset_xcheck.sv

xcheck:
	mkdir -p build/checks
	$(foreach kit,asap7 ihp,$(call SIM4,1,reset_xcheck) $(call xcheck_files,$(kit)) > build/checks/xcheck_$(kit).log 2>&1 \
	  || { tail -20 build/checks/xcheck_$(kit).log; exit 1; }; \
	  grep -q "XCHECK PASS" build/checks/xcheck_$(kit).log || exit 1; \
	  echo "$(kit): $$(tail -1 build/checks/xcheck_$(kit).log)";)

# the same check must fail when it judges the outputs before reset has acted, and when its writes are unprivileged
xcheck-doctored:
	mkdir -p build/checks
	! $(call SIM4,1,reset_xcheck) +check_in_reset $(call xcheck_files,asap7) > build/checks/xcheck_doctored.log 2>&1
	grep -m 2 "unknown clk control output" build/checks/xcheck_doctored.log
	! $(call SIM4,1,reset_xcheck) +unprivileged $(call xcheck_files,asap7) > build/checks/xcheck_unprivileged.log 2>&1
	grep -m 2 "refused with pslverr 1" build/checks/xcheck_unprivileged.log

ifdef KIT
PLACED_DEF ?= build/$(KIT)/3_scan.def
FLOORPLAN_TARGETS = python3 checks/floorplan_targets.py --kit $(KIT) --lef $(TECH_LEF) $(CELL_LEFS) \
  --settings Makefile flow/$(KIT).mk --spares build/$(KIT)/spares.txt

check-floorplan: $(PLACED_DEF)
	$(FLOORPLAN_TARGETS) --def $(PLACED_DEF)

# the check must fail on a layout with a square outline, an LLR pin on the east edge, a broken chain and a spare
# moved by one site
check-floorplan-doctored: $(PLACED_DEF)
	mkdir -p build/checks
	python3 checks/doctor_def.py floorplan $(PLACED_DEF) build/checks/doctored_$(KIT).def
	! $(FLOORPLAN_TARGETS) --def build/checks/doctored_$(KIT).def > build/checks/doctored_$(KIT).log
	grep -q "^FAIL outline" build/checks/doctored_$(KIT).log
	grep -q "llr_a\[0\] on the east edge" build/checks/doctored_$(KIT).log
	grep -q "^FAIL chain 0:" build/checks/doctored_$(KIT).log
	grep -q "^FAIL .* spares in .* islands fixed where the flow placed them" build/checks/doctored_$(KIT).log
	grep "^FAIL" build/checks/doctored_$(KIT).log
endif

.PHONY: project-checks project-checks-doctored

# the project's own sign-off scripts on both kits, every one of them run even after a failure
project-checks:
	status=0; \
	$(MAKE) -k --no-print-directory KIT=asap7 check-scan-shift check-vt-mix check-idle-power check-spares check-v1-spacing \
	  || status=1; \
	$(MAKE) -k --no-print-directory KIT=ihp check-scan-shift check-tm2-spacing check-idle-power check-em check-spares \
	  || status=1; \
	exit $$status

# each of them must fail on its planted fault
project-checks-doctored:
	status=0; \
	$(MAKE) -k --no-print-directory KIT=asap7 check-scan-shift-doctored check-vt-mix-doctored check-idle-power-doctored \
	  check-spares-doctored || status=1; \
	$(MAKE) -k --no-print-directory KIT=ihp check-scan-shift-doctored check-tm2-spacing-doctored check-em-doctored \
	  check-idle-power-doctored check-spares-doctored || status=1; \
	exit $$status

ifdef KIT
.PHONY: check-scan-shift check-scan-shift-doctored check-vt-mix check-vt-mix-doctored
.PHONY: check-idle-power check-idle-power-doctored check-tm2-spacing check-tm2-spacing-doctored
.PHONY: check-em check-em-doctored check-v1-spacing
.PHONY: check-spares check-spares-doctored

# The checks read the final layout (the stage that the sign-off configuration names) once it exists, else
# the placed one. They name no prerequisite, so that they never start a layout stage, and fail when a file
# is missing.
FINAL_STAGE ?= $(shell sed -n 's/^layout *= *"\(.*\)"/\1/p' signoff/sova_$(KIT).toml)
CHECK_STAGE ?= $(if $(wildcard $(B)/$(FINAL_STAGE).v),$(FINAL_STAGE),4_detail)
CHECK_WORK ?= $(BUILD)/checks/$(KIT)
CHECK_DESIGN ?= designs/sova_$(KIT).json
CHECK_CHAINS = $(B)/$(if $(filter $(FINAL),$(CHECK_STAGE)),$(FINAL_CHAINS),scan_chains.txt)
CHECK_THREADS ?= 4
TYPICAL_LIBS_asap7 = $(call lib_files,TT)
TYPICAL_LIBS_ihp = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
TYPICAL_CORNER_asap7 := TT 0.7 V 25 C
TYPICAL_CORNER_ihp := typ 1.2 V 25 C
CELL_MODELS = python3 checks/cell_models.py --liberty $(TYPICAL_LIBS_$(KIT)) --netlist $(1) --output $(2)

# scan shift through every chain, test_mode and scan_en high, both clocks at the shift period
SCAN_SHIFT = python3 checks/scan_shift.py --chains $(CHECK_CHAINS) --sdc constraints/$(KIT)/shift.sdc \
  --time-unit-ns $(TIME_UNIT_NS) $(if $(filter QN,$(SCAN_OUT_PIN)),--inverting) --jobs $(CHECK_THREADS)

check-scan-shift:
	mkdir -p $(CHECK_WORK)
	$(call CELL_MODELS,$(B)/$(CHECK_STAGE).v,$(CHECK_WORK)/cells.v)
	$(SCAN_SHIFT) --netlist $(B)/$(CHECK_STAGE).v --models $(CHECK_WORK)/cells.v --work $(CHECK_WORK)/scan_shift \
	  > $(CHECK_WORK)/scan_shift.log; status=$$?; cat $(CHECK_WORK)/scan_shift.log; exit $$status

# chains 1 and 2 with their scan inputs crossed at the first flop
check-scan-shift-doctored:
	mkdir -p $(CHECK_WORK)
	python3 checks/doctor_inputs.py crossed-chains $(B)/$(CHECK_STAGE).v $(CHECK_WORK)/crossed_chains.v \
	  --chains $(CHECK_CHAINS) --scan-in-pin $(SCAN_IN_PIN)
	$(call CELL_MODELS,$(CHECK_WORK)/crossed_chains.v,$(CHECK_WORK)/cells_crossed.v)
	! $(SCAN_SHIFT) --netlist $(CHECK_WORK)/crossed_chains.v --models $(CHECK_WORK)/cells_crossed.v \
	  --work $(CHECK_WORK)/scan_shift_doctored > $(CHECK_WORK)/scan_shift_doctored.log
	grep -q "^FAIL chain 1 " $(CHECK_WORK)/scan_shift_doctored.log
	grep -q "^FAIL chain 2 " $(CHECK_WORK)/scan_shift_doctored.log
	grep "^FAIL\|FIGURE scan_chains_failing" $(CHECK_WORK)/scan_shift_doctored.log

# ASAP7 Vt mix by cell count
check-vt-mix:
	@test $(KIT) = asap7 || { echo "the Vt mix applies to ASAP7 only"; exit 1; }
	mkdir -p $(CHECK_WORK)
	python3 checks/vt_mix.py --netlist $(B)/$(CHECK_STAGE).v > $(CHECK_WORK)/vt_mix.log; status=$$?; cat $(CHECK_WORK)/vt_mix.log; exit $$status

# the most used RVT cells turned into SLVT
check-vt-mix-doctored:
	@test $(KIT) = asap7 || { echo "the Vt mix applies to ASAP7 only"; exit 1; }
	mkdir -p $(CHECK_WORK)
	python3 checks/doctor_inputs.py slvt $(B)/$(CHECK_STAGE).v $(CHECK_WORK)/slvt.v
	! python3 checks/vt_mix.py --netlist $(CHECK_WORK)/slvt.v > $(CHECK_WORK)/vt_mix_doctored.log
	grep "^FAIL SLVT" $(CHECK_WORK)/vt_mix_doctored.log

# IHP TopMetal2 spacing of wide lines, on the DEF and, for the final layout, on the GDS
PYTHON_EXE ?= python3
TM2_SPACING = $(PYTHON_EXE) checks/tm2_spacing.py --lef $(TECH_LEF) $(CELL_LEFS) --map $(PLATFORM_DIR)/sg13g2.map

check-tm2-spacing:
	@test $(KIT) = ihp || { echo "TopMetal2 spacing applies to IHP only"; exit 1; }
	mkdir -p $(CHECK_WORK)
	$(TM2_SPACING) --def $(B)/$(CHECK_STAGE).def > $(CHECK_WORK)/tm2_spacing.log; status=$$?; cat $(CHECK_WORK)/tm2_spacing.log; exit $$status
	$(if $(filter $(FINAL_STAGE),$(CHECK_STAGE)),$(TM2_SPACING) --gds $(B)/$(CHECK_STAGE).gds > $(CHECK_WORK)/tm2_spacing_gds.log; \
	  status=$$?; cat $(CHECK_WORK)/tm2_spacing_gds.log; exit $$status)

# a second strap 4 um beside the first TopMetal2 strap
check-tm2-spacing-doctored:
	@test $(KIT) = ihp || { echo "TopMetal2 spacing applies to IHP only"; exit 1; }
	mkdir -p $(CHECK_WORK)
	python3 checks/doctor_inputs.py close-strap $(B)/$(CHECK_STAGE).def $(CHECK_WORK)/close_strap.def
	! $(TM2_SPACING) --def $(CHECK_WORK)/close_strap.def > $(CHECK_WORK)/tm2_spacing_doctored.log
	grep "^FAIL TM2.bR" $(CHECK_WORK)/tm2_spacing_doctored.log
	$(if $(filter $(FINAL_STAGE),$(CHECK_STAGE)),$(PYTHON_EXE) checks/doctor_inputs.py close-strap-gds $(B)/$(CHECK_STAGE).gds \
	  $(CHECK_WORK)/close_strap.gds && ! $(TM2_SPACING) --gds $(CHECK_WORK)/close_strap.gds > $(CHECK_WORK)/tm2_spacing_gds_doctored.log \
	  && grep "^FAIL TM2.bR" $(CHECK_WORK)/tm2_spacing_gds_doctored.log)

# ASAP7 V1 corner spacing at the rail stacks over the whole die, since the deck checks it in a sample of windows
check-v1-spacing:
	@test $(KIT) = asap7 || { echo "the V1 corner spacing of the rail stacks applies to ASAP7 only"; exit 1; }
	mkdir -p $(CHECK_WORK)
	$(PYTHON_EXE) runs/v1_stack_spacing.py $(B)/$(FINAL).gds > $(CHECK_WORK)/v1_spacing.log; status=$$?; \
	  cat $(CHECK_WORK)/v1_spacing.log; exit $$status

# IHP grid current density, on the currents of the sign-off command's static analysis at the typical corner. The
# fast corner draws the most, so the currents are scaled by the ratio of its full-load power to the typical
# corner's, which the idle power check measures on the same layout and activity (checks/README.rst). The check
# therefore runs after that one, and fails if that run read another layout.
EM_SIGNOFF ?= $(BUILD)/signoff_full/ihp
EM_SCALE = $(shell sed -n 's/^FIGURE fast_over_typical //p' $(CHECK_WORK)/idle_power.log 2>/dev/null)
EM_CHECK = python3 checks/em_ihp.py --def $(B)/$(CHECK_STAGE).def --lef $(TECH_LEF) --scale $(EM_SCALE) \
  --basis "the fast corner's power over the typical one"
em_currents = $(foreach net,VDD VSS,--current $(net) $(1)/$(net).current.csv)

check-em:
	@test $(KIT) = ihp || { echo "current density applies to IHP only, since the ASAP7 kit gives no limits"; exit 1; }
	@cmp -s $(B)/$(CHECK_STAGE).def $(CHECK_WORK)/idle_power/inputs/$(CHECK_STAGE).def \
	  || { echo "FAIL current density: the fast corner's power was not measured on this layout (make check-idle-power)"; exit 1; }
	@test -n "$(EM_SCALE)" || { echo "FAIL current density: no fast-corner power in $(CHECK_WORK)/idle_power.log"; exit 1; }
	mkdir -p $(CHECK_WORK)
	$(EM_CHECK) $(call em_currents,$(EM_SIGNOFF)/ir) > $(CHECK_WORK)/em.log; status=$$?; cat $(CHECK_WORK)/em.log; exit $$status

# the first VDD rail segment at 1 mA
check-em-doctored:
	@test $(KIT) = ihp || { echo "current density applies to IHP only, since the ASAP7 kit gives no limits"; exit 1; }
	mkdir -p $(CHECK_WORK)/em_doctored
	awk -F, -v OFS=, 'NR == 2 && $$1 == "Metal1" && $$4 == "Metal1" { $$7 = "1.0e-03" } 1' $(EM_SIGNOFF)/ir/VDD.current.csv \
	  > $(CHECK_WORK)/em_doctored/VDD.current.csv
	! $(EM_CHECK) --current VDD $(CHECK_WORK)/em_doctored/VDD.current.csv --current VSS $(EM_SIGNOFF)/ir/VSS.current.csv \
	  > $(CHECK_WORK)/em_doctored.log
	grep "^FAIL VDD Metal1:" $(CHECK_WORK)/em_doctored.log

# idle against full-load power, from the workload run on the netlist, at the typical corner
# A stage for which the flow wrote a SPEF is routed, and the check extracts it again with the kit's rules.
# From the clock-tree stage on, the clocks run through the tree.
TREE_STAGES := 5_cts 6_groute 7_route 8_final
IDLE_POWER = python3 checks/idle_power.py --design $(CHECK_DESIGN) --netlist $(B)/$(CHECK_STAGE).v \
  --models $(CHECK_WORK)/cells.v --def $(B)/$(CHECK_STAGE).def $(if $(wildcard $(B)/$(CHECK_STAGE).spef),--rcx-rules $(RCX_RULES)) \
  $(if $(filter $(TREE_STAGES),$(CHECK_STAGE)),--clock-tree) \
  --lef $(TECH_LEF) $(CELL_LEFS) --liberty $(TYPICAL_LIBS_$(KIT)) --corner "$(TYPICAL_CORNER_$(KIT))" \
  --sdc constraints/$(KIT)/func.sdc --rc $(RC_SETTINGS) --work $(CHECK_WORK)/idle_power --jobs $(CHECK_THREADS) \
  $(if $(filter ihp,$(KIT)),--fast-liberty $(FAST_LIBS))

check-idle-power:
	mkdir -p $(CHECK_WORK)
	$(call CELL_MODELS,$(B)/$(CHECK_STAGE).v,$(CHECK_WORK)/cells.v)
	$(IDLE_POWER) > $(CHECK_WORK)/idle_power.log; status=$$?; cat $(CHECK_WORK)/idle_power.log; exit $$status

# the load window taken as the idle one; the activity of the last run is used again
check-idle-power-doctored:
	mkdir -p $(CHECK_WORK)
	$(call CELL_MODELS,$(B)/$(CHECK_STAGE).v,$(CHECK_WORK)/cells.v)
	! $(IDLE_POWER) --reuse --idle load_from_ns load_to_ns > $(CHECK_WORK)/idle_power_doctored.log
	grep "^FAIL idle power [0-9.]* % of full load" $(CHECK_WORK)/idle_power_doctored.log

# spare cells of the final layout: content, reach, tie-off, the placement of the placed DEF kept, and a register of
# pclk in every north island, from its spare flop or from a pclk leaf with room within the leaf reach; ASAP7 sets no
# fanout limit
SPARE_STEP_UM_asap7 := 0.5
SPARE_STEP_UM_ihp := 5
SPARE_LEAF_REACH_UM_asap7 := 12.5
SPARE_LEAF_REACH_UM_ihp := 60
SPARE_LEAF_FANOUT_asap7 := 0
SPARE_LEAF_FANOUT_ihp := 8
SPARES_CHECK = python3 checks/spares.py --placed $(PLACED_DEF) --list $(B)/spares.txt --bands $(B)/bands.json \
  --floorplan $(B)/floorplan.json --lef $(TECH_LEF) $(CELL_LEFS) --reach-um $(SPARE_REACH_UM) \
  --control-bands west east mac north --control-fraction 0.5 --step-um $(SPARE_STEP_UM_$(KIT)) \
  --tie-fanout $(SPARE_TIE_FANOUT) --flop-clocks $(SPARE_FLOP_CLOCKS) --leaf-fanout $(SPARE_LEAF_FANOUT_$(KIT)) \
  --leaf-reach-um $(SPARE_LEAF_REACH_UM_$(KIT))

# before the clock tree the flip-flops' clocks sit on the root net
check-spares:
	mkdir -p $(CHECK_WORK)
	$(SPARES_CHECK) --final $(B)/$(FINAL).def $(if $(filter $(TREE_STAGES),$(FINAL)),,--before-tree) > $(CHECK_WORK)/spares.log; status=$$?; cat $(CHECK_WORK)/spares.log; exit $$status

# the first spare of the final DEF moved by one site, then one NAND2 input moved from its tie to the first logic net,
# then the flop of one north island moved onto the clk leaf of the nearest clk spare flop, with every pclk tree buffer
# moved south by four leaf reaches, so that the island has neither a pclk flop nor a pclk leaf in reach
SPARE_REWIRED_PIN := spare_datapath_0_0_nand2_0 A
SPARE_REGISTER_ISLAND := spare_north_0_4
SPARE_CLOCK_SHIFT_UM_asap7 := 50
SPARE_CLOCK_SHIFT_UM_ihp := 240
check-spares-doctored:
	mkdir -p $(CHECK_WORK)
	awk '/^ROW / && !step { for (i = 1; i < NF; i++) if ($$i == "STEP") step = $$(i + 1) } \
	  /^COMPONENTS / { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && !moved && $$2 ~ /^spare_/ && $$4 == "+" && $$5 == "FIXED" { $$7 += step; moved = 1; $$0 = "    " $$0 } \
	  { print } END { exit !moved }' $(B)/$(FINAL).def > $(CHECK_WORK)/spare_moved.def
	! $(SPARES_CHECK) --final $(CHECK_WORK)/spare_moved.def > $(CHECK_WORK)/spares_moved.log
	grep -q "^  spare_[a-z0-9_]* moved from" $(CHECK_WORK)/spares_moved.log
	grep -q "^FAIL content: 1 fault " $(CHECK_WORK)/spares_moved.log
	grep "^FAIL placement: 1 moved, 0 resized, 0 re-oriented, 0 not fixed, 0 missing, 0 added" $(CHECK_WORK)/spares_moved.log
	awk -v pin="( $(SPARE_REWIRED_PIN) )" '/^NETS / { inside = 1 } /^END NETS/ { inside = 0 } \
	  inside && (at = index($$0, pin)) { $$0 = substr($$0, 1, at - 1) substr($$0, at + length(pin) + 1); removed++ } \
	  inside && !added && $$1 == "-" && $$2 !~ /^spare_/ { sub(/- [^ ]+/, "& " pin); added = 1 } \
	  { print } END { exit !(added && removed == 1) }' $(B)/$(FINAL).def > $(CHECK_WORK)/spare_rewired.def
	! $(SPARES_CHECK) --final $(CHECK_WORK)/spare_rewired.def > $(CHECK_WORK)/spares_rewired.log
	grep -q "^  $(SPARE_REWIRED_PIN) on .*, not a tie$$" $(CHECK_WORK)/spares_rewired.log
	grep "^FAIL tie-off: 1 of [0-9]* inputs off their island's ties" $(CHECK_WORK)/spares_rewired.log
	python3 checks/doctor_def.py spare-clock $(B)/$(FINAL).def $(CHECK_WORK)/spare_clock.def --island $(SPARE_REGISTER_ISLAND) \
	  --clock pclk --other-clock clk --shift-um $(SPARE_CLOCK_SHIFT_UM_$(KIT)) --lef $(TECH_LEF) $(CELL_LEFS)
	! $(SPARES_CHECK) --final $(CHECK_WORK)/spare_clock.def > $(CHECK_WORK)/spares_clock.log
	grep -q "^  $(SPARE_REGISTER_ISLAND)_flop_0 CLK traces to port clk, not on the pclk tree$$" $(CHECK_WORK)/spares_clock.log
	grep -q "^FAIL tie-off: 0 of [0-9]* inputs off their island's ties, 1 of [0-9]* clock pins off" $(CHECK_WORK)/spares_clock.log
	grep -q "^  $(SPARE_REGISTER_ISLAND) has no spare flop of pclk, and " $(CHECK_WORK)/spares_clock.log
	grep -q "^FAIL spares: tie-off, registers$$" $(CHECK_WORK)/spares_clock.log
	grep "^FAIL registers: 1 of [0-9]* islands" $(CHECK_WORK)/spares_clock.log
endif

ifdef KIT
.PHONY: check-views check-views-doctored flat-timing

# the hand-off views read back, at a driver's slew and the port load of the constraints. Like the other
# checks it names no prerequisite, and make handoff runs it once the views and their flat timing are built.
VIEW_SLEW_NS_asap7 := 0.02
VIEW_SLEW_NS_ihp := 0.1
VIEW_LOAD_FF_asap7 := 4
VIEW_LOAD_FF_ihp := 10
VIEW_CELL_LIBERTY_asap7 = $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
VIEW_CELL_LIBERTY_ihp = $(TYPICAL_LIBS)
VIEW_SUPPLY_LAYER_asap7 := M9
VIEW_SUPPLY_LAYER_ihp := TopMetal2
# A model may be later than flat timing by this much on any arc, and never earlier: the kit's margin and the largest
# pessimism of the layout tool's own models, on the inputs of high fanout, with a few picoseconds to spare. On ASAP7
# that pessimism reached 20.8 ps on the hold of ext_ready, whose path ends in AO32x1 cells with A2 and A3 on one net,
# where the layout tool's timer gives half the fall delay that sign-off's timer and flat timing give.
VIEW_TOLERANCE_NS_asap7 := 0.03
VIEW_TOLERANCE_NS_ihp := 0.1
view_models = $(foreach mode,$(VIEW_MODES),--models $(mode) $(VIEW_CORNERS:%=$(1)/$(TOP)_$(mode)_%.lib))
VIEW_FLAT := $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(VIEW_WORK)/flat_$(mode)_%.tsv))
VIEW_CHECK = python3 checks/views.py --top $(TOP) --rtl $(call design_of,$(VIEW_DESIGN),files) --cell-liberty $(VIEW_CELL_LIBERTY_$(KIT)) \
  --supply-layer $(VIEW_SUPPLY_LAYER_$(KIT)) --corners $(VIEW_CORNERS) --netlist $(V)/$(TOP).v \
  --slew-ns $(VIEW_SLEW_NS_$(KIT)) --load-ff $(VIEW_LOAD_FF_$(KIT)) --tolerance-ns $(VIEW_TOLERANCE_NS_$(KIT)) \
  $(foreach mode,$(VIEW_MODES),--constraints $(mode) $(VIEW_WORK)/$(mode).sdc) \
  $(foreach flat,$(VIEW_FLAT),--flat $(subst _, ,$(patsubst $(VIEW_WORK)/flat_%.tsv,%,$(flat))) $(flat))

# Flat timing of the hand-off netlist on sign-off's parasitics, in each mode at every corner, read by the same
# constraints as the models but for the input delays, which the timing script replaces.
$(VIEW_WORK)/flat_%.sdc: $(VIEW_WORK)/%.sdc
	grep -v set_input_delay $< > $@

define view_flat
$(VIEW_WORK)/flat_$(1)_$(2).tsv: $(V)/$(TOP).v $(V)/$(TOP)_$(2).spef $(VIEW_WORK)/flat_$(1).sdc checks/views_flat.tcl \
  $(filter $(VIEW_LIBERTY)/%,$(VIEW_LIBS_$(2)))
	FLAT_LIBS='$(VIEW_LIBS_$(2))' FLAT_NETLIST=$(V)/$(TOP).v FLAT_SPEF=$(V)/$(TOP)_$(2).spef FLAT_SDC=$(VIEW_WORK)/flat_$(1).sdc \
	  FLAT_SLEW_NS=$(VIEW_SLEW_NS_$(KIT)) FLAT_LOAD_FF=$(VIEW_LOAD_FF_$(KIT)) FLAT_OUTPUT=$$@.part \
	  sta -no_splash -threads 1 -exit checks/views_flat.tcl > $(VIEW_WORK)/flat_$(1)_$(2).log 2>&1 \
	  && grep -q "^FLAT DONE" $(VIEW_WORK)/flat_$(1)_$(2).log || { tail -5 $(VIEW_WORK)/flat_$(1)_$(2).log; exit 1; }
	mv $$@.part $$@
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_flat,$(mode),$(corner)))))
flat-timing: $(VIEW_FLAT)

check-views:
	mkdir -p $(VIEW_WORK)
	$(VIEW_CHECK) --lef $(V)/$(TOP).lef $(call view_models,$(V)) > $(VIEW_WORK)/check.log; status=$$?; cat $(VIEW_WORK)/check.log; exit $$status

# the slow func model written with the fast corner's arcs, the typical shift model with the setup of llr_valid
# 0.1 ns earlier and the earliest clock-to-output of ext_valid 0.1 ns later, and an abstract with llr_a[0] moved to
# the east edge and scan_out[8] left out
VIEW_DOCTORED := $(VIEW_WORK)/doctored
check-views-doctored:
	mkdir -p $(VIEW_DOCTORED)
	cp $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(V)/$(TOP)_$(mode)_%.lib)) $(VIEW_DOCTORED)
	python3 checks/doctor_inputs.py fast-arcs $(V)/$(TOP)_func_fast.lib $(VIEW_DOCTORED)/$(TOP)_func_slow.lib \
	  --header $(V)/$(TOP)_func_slow.lib
	python3 checks/doctor_inputs.py optimistic-arcs $(V)/$(TOP)_shift_typical.lib $(VIEW_DOCTORED)/$(TOP)_shift_typical.lib \
	  --setup llr_valid --early ext_valid
	python3 checks/doctor_inputs.py moved-pin $(V)/$(TOP).lef $(VIEW_DOCTORED)/$(TOP).lef
	! $(VIEW_CHECK) --lef $(VIEW_DOCTORED)/$(TOP).lef $(call view_models,$(VIEW_DOCTORED)) > $(VIEW_WORK)/check_doctored.log
	grep -q "^FAIL func: clock-to-output" $(VIEW_WORK)/check_doctored.log
	grep -q "^FAIL func: largest setup at the clk inputs" $(VIEW_WORK)/check_doctored.log
	grep -q "^FAIL func slow: model against flat timing" $(VIEW_WORK)/check_doctored.log
	grep -q "^FAIL shift typical: model against flat timing" $(VIEW_WORK)/check_doctored.log
	grep -q "^     optimistic by .* setup llr_valid rise from clk" $(VIEW_WORK)/check_doctored.log
	grep -q "^     optimistic by .* clock to output min ext_valid rise from clk" $(VIEW_WORK)/check_doctored.log
	grep -q "^pass shift slow: model against flat timing" $(VIEW_WORK)/check_doctored.log
	grep -q "^     llr_a\[0\] on the east edge, stated west" $(VIEW_WORK)/check_doctored.log
	grep -q "^     missing scan_out\[8\]" $(VIEW_WORK)/check_doctored.log
	grep -q "^pass shift: clock-to-output" $(VIEW_WORK)/check_doctored.log
	grep -A3 "^FAIL" $(VIEW_WORK)/check_doctored.log
endif
