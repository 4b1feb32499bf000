# IHP SG13G2 settings for synthesis and layout

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2

export SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export RC_SETTINGS := $(PLATFORM_DIR)/setRC.tcl
export TRACKS := flow/tracks_ihp.tcl

# the kit's clock gates come only from the wrappers
export SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_dfrbpq_2
export LAYOUT_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_2
export SYNTH_LEF := 1
export CLOCK_GATE_CELLS := sg13g2_slgcp*

export SCAN_FLOP_FROM := sg13g2_dfrbp(q?)_([12])
export SCAN_FLOP_TO := sg13g2_sdfrbp\1_\2
export SCAN_ENABLE_PIN := SCE
export SCAN_IN_PIN := SCD
export SCAN_OUT_PIN := Q
# gate that holds each scan output at 0 outside test: cell, chain end, test_mode, output
export SCAN_OUT_GATE := sg13g2_and2_1 A B X

# outline fixed at RTL freeze, 1.4:1 at the starting utilization of that netlist, in um
export DIE_SIZE := 1381.440 986.580
export SITE := CoreSite
export TAP_CELL :=
export TAP_DISTANCE := 0
export CORE_MARGIN := 10.08
export PIN_LAYER_HORIZONTAL := Metal3
export PIN_LAYER_VERTICAL := Metal2
export SIGNAL_LAYERS := Metal2-Metal5
export CLOCK_LAYERS := Metal2-Metal5
export PDN_SCRIPT := flow/pdn_ihp.tcl
export PORT_BUFFER := sg13g2_buf_4
export TIE_HIGH := sg13g2_tiehi L_HI
export TIE_LOW := sg13g2_tielo L_LO
export TIME_UNIT_NS := 1

# spare islands for metal-only changes (specification, section Spare cells), by function, cell and count;
# the kit has no OAI22, so an OR2 ahead of an OAI21 stands in for it
export SPARE_CELLS := inv:sg13g2_inv_1:2 buf:sg13g2_buf_1:1 nand2:sg13g2_nand2_1:2 nor2:sg13g2_nor2_1:2 \
  aoi22:sg13g2_a22oi_1:1 oai21:sg13g2_o21ai_1:1 or2:sg13g2_or2_1:1 xor2:sg13g2_xor2_1:1 xnor2:sg13g2_xnor2_1:1 \
  mux2:sg13g2_mux2_1:1 flop:sg13g2_sdfrbpq_1:1 tielo:sg13g2_tielo:4 tiehi:sg13g2_tiehi:1
export SPARE_REACH_UM := 250
export SPARE_ROWS := 3
export SPARE_TIE_FANOUT := 8
export SPARE_TIE_HIGH_PINS := RESET_B
# the flops of the north islands on pclk, which clocks that band's registers, the others on clk
export SPARE_FLOP_CLOCKS := north:pclk

# picture: pins and the top straps
export IMAGE_LAYERS := Metal2 Metal3 TopMetal2
