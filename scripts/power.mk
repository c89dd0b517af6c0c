# Power by unit and class at both levels: sign-off's power-virus table, and
# our own analysis of the sustained workload on the same layouts

power_default_goal := $(.DEFAULT_GOAL)

include tools/tools.mk
include tools/sim.mk
include tools/ir.mk
include tools/power.mk
include flow/kit.mk

POWER_DIR ?= build/power
POWER_SIGNOFF ?= build/signoff

# Gate-level run of the sustained workload
POWER_SIM_DIR ?= $(POWER_DIR)/activity
POWER_TILE_DB ?= build/atu_tile/6_final.odb
POWER_TOP_DB ?= build/atu_top/6_final.odb
POWER_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
POWER_BENCH ?= tb/atu_tb.sv
POWER_PLUSARGS := +test=sustained +period_ns=0.8333
POWER_SAIF ?= $(POWER_SIM_DIR)/sustained.saif
POWER_WINDOW ?= $(POWER_SIM_DIR)/window

.PHONY: power-split power-sustained

# Census of the top's repair buffers, to split the hold buffers by class
POWER_BUFFERS_DB ?= build/atu_top/6_final.odb
POWER_BUFFERS ?= $(POWER_DIR)/buffers/atu_top.tsv

$(POWER_BUFFERS): $(POWER_BUFFERS_DB) scripts/repair_buffers.tcl
	mkdir -p $(@D)
	$(call layout,scripts/repair_buffers.tcl,$(@D)/atu_top.log,DB=$(POWER_BUFFERS_DB) OUTPUT=$@.part)
	mv $@.part $@

# Sign-off's table at power-virus activity, checked against its figures
power-split: $(POWER_BUFFERS)
	python3 scripts/power_split.py split --signoff $(POWER_SIGNOFF) --top-buffers $(POWER_BUFFERS) \
	    --top $(POWER_SIGNOFF)/atu_top/power/instances.tsv --top-clocks $(POWER_SIGNOFF)/atu_top/power/clocks.log \
	    --top-activity $(POWER_SIGNOFF)/atu_top/activity/activity.tcl \
	    --tile $(POWER_SIGNOFF)/atu_tile/power/instances.tsv --tile-clocks $(POWER_SIGNOFF)/atu_tile/power/clocks.log \
	    --tile-activity $(POWER_SIGNOFF)/atu_tile/activity/activity.tcl \
	    --title "Power at power-virus activity (sign-off)" --output $(POWER_DIR)/virus.rst > $(POWER_DIR)/virus.log \
	    || { cat $(POWER_DIR)/virus.log; exit 1; }
	@echo "power-split: $(POWER_DIR)/virus.rst"

# Gate netlists of both levels, without fillers, decaps and taps, under the
# bench, as in the IR run of each tile instance
$(POWER_SIM_DIR)/files.f: $(POWER_TILE_DB) $(POWER_TOP_DB) $(POWER_BENCH)
	rm -rf $(POWER_SIM_DIR) && mkdir -p $(POWER_SIM_DIR)
	$(call layout,scripts/scan/netlist.tcl,$(POWER_SIM_DIR)/atu_tile.log,DB=$(POWER_TILE_DB) NETLIST=$(POWER_SIM_DIR)/atu_tile.v)
	$(call layout,scripts/scan/netlist.tcl,$(POWER_SIM_DIR)/atu_top.log,DB=$(POWER_TOP_DB) NETLIST=$(POWER_SIM_DIR)/atu_top.v)
	python3 scripts/scan/cell_models.py --models $(POWER_CELL_MODELS) --output $(POWER_SIM_DIR)/cells.v \
	    $(POWER_SIM_DIR)/atu_tile.v $(POWER_SIM_DIR)/atu_top.v
	cp $(POWER_BENCH) $(POWER_SIM_DIR)/bench.sv
	printf '%s\n' $(IR_SIM_TIMESCALE) $(POWER_SIM_DIR)/bench.sv $(POWER_SIM_DIR)/cells.v $(POWER_SIM_DIR)/atu_tile.v \
	    $(POWER_SIM_DIR)/atu_top.v $(POWER_PLUSARGS) > $@

# The window runs from the job's first key beat to its last value beat, the
# interval of the bench's cycles-per-token figure. The bench prints no times
# for this test, so a second root module prints the bench's own at the end.
$(POWER_WINDOW): $(POWER_SIM_DIR)/files.f
	printf '%s\n' 'module power_window;' \
	    '  final $$display("FIGURE window_ns %0.3f %0.3f", atu_tb.key_first_ns, atu_tb.value_last_ns);' \
	    'endmodule' > $(POWER_SIM_DIR)/window.sv
	cat $< > $(POWER_SIM_DIR)/window.f
	echo $(POWER_SIM_DIR)/window.sv >> $(POWER_SIM_DIR)/window.f
	-$(call simulate_roots,$(POWER_SIM_DIR)/window.f,atu_tb power_window,$(POWER_SIM_DIR)/bench.log)
	python3 scripts/power_split.py window --log $(POWER_SIM_DIR)/bench.log --output $@

$(POWER_SAIF): $(POWER_WINDOW)
	$(call simulate_activity,$(POWER_SIM_DIR)/files.f,atu_tb,atu_tb.dut,$$(cut -d' ' -f1 $<),$$(cut -d' ' -f2 $<),$@.part,$(POWER_SIM_DIR)/sustained.log)
	mv $@.part $@


# Sustained power of the top's own cells, and of each tile instance from
# its own activity in the same run
POWER_SUSTAINED_DIR ?= $(POWER_DIR)/sustained
POWER_TILE_INSTANCES := $(foreach index,0 1 2 3 4 5 6 7,u_tile_$(index))
POWER_TILE_VIEWS ?= build/atu_tile/final
POWER_TOP_ENV = LIB_FILES="$(TYPICAL_LIB_FILES) $(POWER_TILE_VIEWS)/atu_tile_typical.lib" DB=$(POWER_TOP_DB) \
    SDC=constraints/atu_top.func.sdc SPEF=$(POWER_SIGNOFF)/atu_top/parasitics/TT.spef
POWER_TILE_ENV = LIB_FILES="$(TYPICAL_LIB_FILES)" DB=$(POWER_TILE_DB) \
    SDC=constraints/atu_tile.func.sdc SPEF=$(POWER_SIGNOFF)/atu_tile/parasitics/TT.spef
POWER_MIN_ANNOTATED ?= 0.98

$(POWER_SUSTAINED_DIR)/atu_top.tsv: $(POWER_SAIF) scripts/power.tcl
	mkdir -p $(@D)
	$(call layout,scripts/power.tcl,$(@D)/atu_top.log,$(POWER_TOP_ENV) \
	    ACTIVITY=$(POWER_SAIF) SCOPE=atu_tb/dut TABLE=$@.part OUTPUTS=$(@D)/atu_top.outputs.tsv)
	mv $@.part $@

$(POWER_SUSTAINED_DIR)/u_tile_%.tsv: $(POWER_SAIF) scripts/power.tcl
	mkdir -p $(@D)
	$(call layout,scripts/power.tcl,$(@D)/u_tile_$*.log,$(POWER_TILE_ENV) \
	    ACTIVITY=$(POWER_SAIF) SCOPE=atu_tb/dut/u_tile_$* TABLE=$@.part OUTPUTS=$(@D)/u_tile_$*.outputs.tsv)
	mv $@.part $@

# The clock cells come from sign-off's listing of the same layouts.
power-sustained: $(POWER_SUSTAINED_DIR)/atu_top.tsv $(foreach instance,$(POWER_TILE_INSTANCES),$(POWER_SUSTAINED_DIR)/$(instance).tsv) \
    $(POWER_BUFFERS)
	python3 scripts/power_split.py split --min-annotated $(POWER_MIN_ANNOTATED) --top-buffers $(POWER_BUFFERS) \
	    --top $(POWER_SUSTAINED_DIR)/atu_top.tsv --top-clocks $(POWER_SIGNOFF)/atu_top/power/clocks.log \
	    --top-activity $(POWER_SUSTAINED_DIR)/atu_top.outputs.tsv --top-log $(POWER_SUSTAINED_DIR)/atu_top.log \
	    --tile $(foreach instance,$(POWER_TILE_INSTANCES),$(POWER_SUSTAINED_DIR)/$(instance).tsv) \
	    --tile-clocks $(POWER_SIGNOFF)/atu_tile/power/clocks.log \
	    --tile-activity $(foreach instance,$(POWER_TILE_INSTANCES),$(POWER_SUSTAINED_DIR)/$(instance).outputs.tsv) \
	    --tile-log $(foreach instance,$(POWER_TILE_INSTANCES),$(POWER_SUSTAINED_DIR)/$(instance).log) \
	    --title "Power at sustained activity, $$(awk '{print $$1 " ps to " $$2 " ps"}' $(POWER_WINDOW))" \
	    --output $(POWER_DIR)/sustained.rst > $(POWER_DIR)/sustained.log || { cat $(POWER_DIR)/sustained.log; exit 1; }
	@echo "power-sustained: $(POWER_DIR)/sustained.rst"


.DEFAULT_GOAL := $(power_default_goal)
