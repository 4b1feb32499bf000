# IHP SG13G2 settings from the clock tree to the layout stream

# clock tree: slew at the register pins under the typical corner's limit of 150 ps even at the slow
# corner, registers within the port spread, and clusters of 8, since the library's fanout limit of 8
# binds the tree too
export CTS_MAX_SLEW := 0.14
export CTS_MAX_SKEW := 0.15
export CTS_CLUSTER_SIZE := 8
export CLOCK_WIRE_LAYER :=
export HOLD_MARGIN := 0.03

# sign-off reads the slow corner with 1.12 times the nominal capacitance and the fast one with 0.88,
# and global routing keeps 0.15 ns in hand for what detailed routing adds
export CAPACITANCE_FACTORS := slow 1.12 fast 0.88
export SETUP_MARGIN := 0.15

# sizing down where a cell keeps this much slack at every pin: the cell families by name without the
# size, threshold voltages from regular up, and cells left as they are
export DOWNSIZE_MARGIN := 0.3
export DOWNSIZE_FAMILY := _[0-9]+$$
export DOWNSIZE_THRESHOLDS :=
export DOWNSIZE_SKIP := ^sg13g2_(slgcp|lgcp|tie|fill|decap|antenna)

# global routing capacity kept back on each layer
export ROUTING_ADJUSTMENTS := Metal2 0.3 Metal3 0.3 Metal4 0.15 Metal5 0.15

# fill cells only, since decap cells break M1.b
export DIODE_CELL := sg13g2_antennanp
export FILL_CELLS := sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
# Setup and hold repaired once more on the extracted routes, with a setup margin that covers sign-off's
# 1.12 times the capacitance at the slow corner: on a row-select path of two weak drivers on 0.2 pF nets
# the repair's nominal extraction read +0.18 ns where sign-off read -0.14 ns.
export ROUTED_SETUP_MARGIN := 0.35
# resistance of one cut in ohms, as the kit's LEF and sign-off's extraction give it, where the platform's
# wire values take a tenth; the LEF leaves Via3's commented out, and the other thin-metal cuts give it
export CUT_RESISTANCE := Cont 22 Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2
export STACK_SCRIPT :=
# extraction rules that sign-off reads, nominal only
export RCX_RULES := $(PLATFORM_DIR)/IHP_rcx_patterns.rules

# layout stream and views
export KLAYOUT_TECH := $(PLATFORM_DIR)/sg13g2.lyt
export KLAYOUT_MAP := $(PLATFORM_DIR)/sg13g2.map
export CELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
export TYPICAL_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# sign-off's names of the slow, typical and fast corners, whose parasitics the views take
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_typical := typ_1p20V_25C
SIGNOFF_CORNER_fast := fast_1p32V_m40C
# The layout tool's models missed flat timing on sign-off's parasitics by up to 48.6 ps on the optimistic side on the
# layouts of release 1.3 (34.6 ps on those of release 1.1), so every port arc is moved by 55 ps, about one percent of the
# clock period, to the pessimistic side. Their largest pessimism, 95.1 ps on a hold arc at the slow corner of release
# 1.4, stays within the view check's tolerance of 0.1 ns.
VIEW_MARGIN_NS := 0.055
# The latest clock-to-output of pready at the slow corner is 73.9 ps earlier in the layout tool's model, derated as the
# chip derates it, than in flat timing on the layout of release 1.4, and that of llr_ready 53.8 ps. Both paths pass a
# NAND2 whose other input test_mode holds at 1 in func, on a net with a 0.59 ns slew: sign-off's timer takes that pin's
# slew into the gate's output slew, as flat timing does, and the layout tool's timer, which writes the model, leaves it
# out (0.22 against 0.12 ns at the NAND2 of pready). Every latest clock-to-output therefore carries 85 ps; on that layout
# those arcs then lie 15.3 to 90.7 ps on the pessimistic side.
VIEW_LATE_OUTPUT_MARGIN_NS := 0.085

# picture of the routed layout: the two top signal layers and the top straps
export ROUTED_IMAGE_LAYERS := Metal4 Metal5 TopMetal2
