# Equivalence of a stage's netlist with the RTL, by eqcheck; the final,
# routed one unless EQUIV_STAGE names another.
# eqcheck refuses paths through links and inputs in its working folder, so it
# runs in the real build folder with its inputs one folder below.

EQUIV_DIR = $(realpath $(OUT))/equiv
EQUIV_WALL ?= 1800
EQUIV_STAGE ?= 6_final

equiv: $(OUT)/$(EQUIV_STAGE).odb tools/equiv_netlist.tcl
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	STAGE_INPUT=$(OUT)/$(EQUIV_STAGE).odb EQUIV_NETLIST=$(EQUIV_DIR)/in/netlist.v \
	    $(LAYOUT_TOOL) -exit tools/equiv_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1
	$(SYNTH_TOOL) ref --top $(TOP) $(foreach lib,$(LIB_FILES),--lib $(lib)) $(foreach box,$(SYNTH_BLACKBOX),--blackbox $(box)) \
	    --remove-port 'scan_out' --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
	    > $(EQUIV_DIR)/ref.log 2>&1
	cp -r $(OUT)/synth/stages $(EQUIV_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(LIB_FILES),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(EQUIV_CLOCKS))]"; \
	  echo "constants: {scan_en: 0}"; \
	  $(if $(word 2,$(EQUIV_CLOCKS)),echo "control_rule: off";) \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: $(EQUIV_WALL)"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: 'report.json'"; } > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status
