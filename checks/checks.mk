# project checks, included by the Makefile

.PHONY: xcheck xcheck-doctored check-floorplan check-floorplan-doctored

# four-state reset simulation on the ASAP7 wrappers, with the kit's clock gate model
XCHECK_RTL = $(shell python3 flow/design.py designs/sova_asap7.json files)
XCHECK_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
xcheck:
	mkdir -p build/checks
	$(call SIM4,1,reset_xcheck) $(XCHECK_RTL) $(XCHECK_MODELS) tb/reset_xcheck.sv > build/checks/xcheck.log 2>&1 \
	  || { tail -20 build/checks/xcheck.log; exit 1; }
	grep -q "XCHECK PASS" build/checks/xcheck.log
	tail -1 build/checks/xcheck.log

# the same check must fail when it judges the outputs before reset has acted
xcheck-doctored:
	mkdir -p build/checks
	! $(call SIM4,1,reset_xcheck) +check_in_reset $(XCHECK_RTL) $(XCHECK_MODELS) tb/reset_xcheck.sv > build/checks/xcheck_doctored.log 2>&1
	grep -m 2 "unknown clk control output" build/checks/xcheck_doctored.log

ifdef KIT
PLACED_DEF ?= build/$(KIT)/3_scan.def
FLOORPLAN_TARGETS = python3 checks/floorplan_targets.py --kit $(KIT) --lef $(TECH_LEF) $(CELL_LEFS) \
  --settings Makefile flow/$(KIT).mk

check-floorplan: $(PLACED_DEF)
	$(FLOORPLAN_TARGETS) --def $(PLACED_DEF)

# the check must fail on a layout with a square outline, an LLR pin on the east edge and a broken chain
check-floorplan-doctored: $(PLACED_DEF)
	mkdir -p build/checks
	python3 checks/doctor_def.py $(PLACED_DEF) build/checks/doctored_$(KIT).def
	! $(FLOORPLAN_TARGETS) --def build/checks/doctored_$(KIT).def > build/checks/doctored_$(KIT).log
	grep -q "^FAIL outline" build/checks/doctored_$(KIT).log
	grep -q "llr_a\[0\] on the east edge" build/checks/doctored_$(KIT).log
	grep -q "^FAIL chain 0:" build/checks/doctored_$(KIT).log
	grep "^FAIL" build/checks/doctored_$(KIT).log
endif
