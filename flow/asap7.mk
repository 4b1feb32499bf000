# ASAP7 settings for synthesis and layout

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_TAGS := R L SL
VT_NAMES := RVT LVT SLVT

lib_files = $(foreach vt,$(VT_NAMES),$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)

export SLOW_LIBS := $(call lib_files,SS)
export FAST_LIBS := $(call lib_files,FF)
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export RC_SETTINGS := $(PLATFORM_DIR)/setRC.tcl
export TRACKS := $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# flops without a scan twin, and weak drives that crowd the pins
export SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASR* SDF*
export LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASR*
export SYNTH_LEF :=
export CLOCK_GATE_CELLS := ICG*

# scan twins; SDFH has QN only, like the flops it replaces, so a chain inverts at every stage
export SCAN_FLOP_FROM := DFFHQNx([123])_ASAP7_75t_(R|L|SL)
export SCAN_FLOP_TO := SDFHx\1_ASAP7_75t_\2
export SCAN_ENABLE_PIN := SE
export SCAN_IN_PIN := SI
export SCAN_OUT_PIN := QN
# gate that holds each scan output at 0 outside test: cell, chain end, test_mode, output
export SCAN_OUT_GATE := AND2x2_ASAP7_75t_R A B Y

# outline fixed at RTL freeze, 1.4:1 at the starting utilization of that netlist, in um
export DIE_SIZE := 116.802 83.430
export SITE := asap7sc7p5t
export TAP_CELL := TAPCELL_ASAP7_75t_R
export TAP_DISTANCE := 25
export CORE_MARGIN := 2.16
export PIN_LAYER_HORIZONTAL := M4
export PIN_LAYER_VERTICAL := M5
export SIGNAL_LAYERS := M2-M7
export CLOCK_LAYERS := M4-M7
export PDN_SCRIPT := flow/pdn_asap7.tcl
export PORT_BUFFER := BUFx4_ASAP7_75t_R
export TIE_HIGH := TIEHIx1_ASAP7_75t_R H
export TIE_LOW := TIELOx1_ASAP7_75t_R L

# spare islands for metal-only changes (specification, section Spare cells), by function, cell and count
export SPARE_CELLS := inv:INVx1_ASAP7_75t_R:2 buf:BUFx2_ASAP7_75t_R:1 nand2:NAND2x1_ASAP7_75t_R:2 nor2:NOR2x1_ASAP7_75t_R:2 \
  aoi22:AOI22x1_ASAP7_75t_R:1 oai22:OAI22x1_ASAP7_75t_R:1 xor2:XOR2x1_ASAP7_75t_R:1 xnor2:XNOR2x1_ASAP7_75t_R:1 \
  flop:SDFHx1_ASAP7_75t_R:1 tielo:TIELOx1_ASAP7_75t_R:4
export SPARE_REACH_UM := 25
export SPARE_ROWS := 2
export SPARE_TIE_FANOUT := 8
export SPARE_TIE_HIGH_PINS :=
# the flops of the north islands on pclk, which clocks that band's registers, the others on clk
export SPARE_FLOP_CLOCKS := north:pclk

# the library times in picoseconds
export TIME_UNIT_NS := 0.001

# picture: pins and the top straps
export IMAGE_LAYERS := M4 M5 M9
