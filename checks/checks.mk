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

# the same check must fail when it judges the outputs before reset has acted
xcheck-doctored:
	mkdir -p build/checks
	! $(call SIM4,1,reset_xcheck) +check_in_reset $(call xcheck_files,asap7) > build/checks/xcheck_doctored.log 2>&1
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
