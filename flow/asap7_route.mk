# ASAP7 settings from the clock tree to the layout stream

# clock tree: slew at the register pins under the typical corner's limit of 60 ps even at the slow
# corner, registers within the port spread, and clock wires priced on M5, where they are routed
export CTS_MAX_SLEW := 50
export CTS_MAX_SKEW := 40
export CTS_CLUSTER_SIZE :=
export CLOCK_WIRE_LAYER := M5
export HOLD_MARGIN := 5

# one set of wire values serves every corner
export CAPACITANCE_FACTORS :=
export SETUP_MARGIN := 0

# sizing down where a cell keeps this much slack at every pin: the cell families by name without the
# size and flavour, flavours from regular on, and cells left as they are
export DOWNSIZE_MARGIN := 15
export DOWNSIZE_FAMILY := x[0-9]+|_75t_(R|L|SL)$$
export DOWNSIZE_THRESHOLDS := _75t_R$$ _75t_L$$ _75t_SL$$
export DOWNSIZE_SKIP := ^(ICG|TIE|FILLER|DECAP|TAPCELL)

# global routing capacity kept back on each layer
export ROUTING_ADJUSTMENTS := M2 0.0 M3 0.05 M4 0.1 M5 0.1 M6 0.1 M7 0.1

# the kit has no antenna rules
export DIODE_CELL :=
# fill and decap of each flavour, since a row's gaps take the implant of their neighbours
export FILL_CELLS := $(foreach vt,$(VT_TAGS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) \
  DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))
# no repair on the extracted routes, since it would move cells after the rail stacks are laid
export ROUTED_SETUP_MARGIN :=
# the platform's wire values give the cuts the resistance that sign-off's extraction takes
export CUT_RESISTANCE :=
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
# rail stacks moved clear of the cells' own V1 cuts, and V1 blocked around them, before detailed routing
export STACK_SCRIPT := flow/stacks_asap7.tcl

# layout stream and views
export KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
export KLAYOUT_MAP :=
export CELL_GDS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export TYPICAL_LIBS := $(call lib_files,TT)

# sign-off's names of the slow, typical and fast corners, whose parasitics the views take
SIGNOFF_CORNER_slow := SS
SIGNOFF_CORNER_typical := TT
SIGNOFF_CORNER_fast := FF
# The layout tool's models missed flat timing on sign-off's parasitics by up to 3.5 ps on the optimistic side, so
# every port arc is moved by about half a percent of the clock period to the pessimistic side.
VIEW_MARGIN_NS := 0.005
VIEW_LATE_OUTPUT_MARGIN_NS := $(VIEW_MARGIN_NS)
# Sign-off times with copies of the sequential libraries in which the clock arc of an enabled clock gate has no
# condition, since the timer otherwise passes no edge through a gate whose test enable is held at 1. The views'
# models and their check read the same copies.
LIBERTY_UNGATED := asap7sc7p5t_SEQ_%

# picture of the routed layout: the two top signal layers and the top straps
export ROUTED_IMAGE_LAYERS := M6 M7 M9
