# equivalence of the last netlist of ci-flow with the RTL, included by the Makefile

EQUIV_STAGE ?= 3_scan

ifdef KIT
.PHONY: ci-equiv

# The checker refuses paths through the build link and inputs in its working folder, so it runs in
# the real folder with its inputs one folder below. The scan outputs leave both designs, since only
# the netlist drives them, and scan_en is held at 0. The reference holds an x constant (see its
# findings), which may take any value.
ci-equiv: $(B)/$(EQUIV_STAGE).v $(B)/synth/netlist.v
	rm -rf $(B)/equiv
	mkdir -p $(B)/equiv/in
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix -I ,$(INCLUDES)) $(addprefix -D ,$(DEFINES)) \
	  --remove-port scan_out --findings $(B)/equiv/in/findings.txt -o $(B)/equiv/in/ref.v $(RTL) > $(B)/equiv/ref.log 2>&1
	python3 tools/drop_output.py scan_out < $(B)/$(EQUIV_STAGE).v > $(B)/equiv/in/net.v
	cp -r $(B)/synth/stages $(B)/equiv/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$$(printf "'%s', " $(SLOW_LIBS) | sed 's/, $$//')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'pclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1200"; \
	  echo "report_json: 'report.json'"; } > $(B)/equiv/job.yaml
	cd $$(realpath $(B)/equiv) && eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -5 eqcheck.log; exit 1; }
	grep -o "Verdict: [A-Z-]* (exit [0-9]*)" $(B)/equiv/eqcheck.log
endif
