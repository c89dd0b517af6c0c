# Static IR drop of the top's grid with lumped tiles, and of each tile
# instance from its own activity

ir_default_goal := $(.DEFAULT_GOAL)

include tools/tools.mk
include tools/sim.mk
include tools/ir.mk
include flow/kit.mk

IR_DIR ?= build/ir
IR_THREADS ?= 4

# Lumped check of the top's grid
GRID_STAGE ?= 5_1_grt
GRID_DB ?= build/atu_top/$(GRID_STAGE).odb
GRID_DEF ?= $(GRID_DB:.odb=.def)
GRID_DIR ?= $(IR_DIR)/top_grid
TILE_SIGNOFF ?= build/signoff/atu_tile
TILE_IR ?= $(TILE_SIGNOFF)/ir
TILE_TYPICAL_LIB ?= build/atu_tile/final/atu_tile_typical.lib
POWER_SCALE ?= 1.25
TOP_POWER ?= area
INPUT_ACTIVITY ?= 0.1
STREAM_ACTIVITY ?= 1.0
SOURCE_SIZE ?= 1.6

# 0.401 ohm a square at the 40 nm width of M8 and M9 in the technology LEF
GRID_M8_M9_RESISTANCE ?= 0.010025

GRID_ENV = GRID_DB=$(GRID_DIR)/top.odb SDC=constraints/atu_top.func.sdc \
    LIB_FILES="$(TYPICAL_LIB_FILES)" MACRO_LIBS="$(TILE_TYPICAL_LIB)" PLATFORM_DIR=$(PLATFORM_DIR) \
    THREADS=$(IR_THREADS) OUT_DIR=$(GRID_DIR) SOURCES=$(GRID_DIR)/sources.toml \
    SOURCE_LAYER=M9 SOURCE_SIZE=$(SOURCE_SIZE) POWER_NET=VDD GROUND_NET=VSS SUPPLY_VOLTS=0.7 \
    TILE_MASTER=atu_tile TILE_POWER_MW=$$(cat $(GRID_DIR)/tile_power_mw) TILE_CELL_AREA_UM2=$$(cat $(GRID_DIR)/tile_cell_area_um2) \
    POWER_SCALE=$(POWER_SCALE) TOP_POWER=$(TOP_POWER) \
    INPUT_ACTIVITY=$(INPUT_ACTIVITY) STREAM_ACTIVITY=$(STREAM_ACTIVITY) \
    GRID_M8_M9_RESISTANCE=$(GRID_M8_M9_RESISTANCE)

# IR report per tile instance
IR_TILE_DB ?= build/atu_tile/6_final.odb
IR_TILE_SPEF ?= build/atu_tile/6_final.spef
IR_TILE_SDC ?= constraints/atu_tile.func.sdc
IR_TOP_DB ?= build/atu_top/6_final.odb
TOP_IR ?= build/signoff/atu_top/ir
TOP_IR_SCALE ?= 1.0
IR_TOP_ACTIVITY_LOG ?= build/signoff/atu_top/activity/run.log
IR_INSTANCES := $(foreach index,0 1 2 3 4 5 6 7,u_tile_$(index))
IR_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
IR_BENCH ?= tb/atu_tb.sv
IR_SIM_DIR ?= $(IR_DIR)/activity
IR_SAIF ?= $(IR_SIM_DIR)/virus.saif
IR_WINDOW ?= $(IR_SIM_DIR)/window
IR_SAIF_SCOPE := atu_tb.dut
IR_PLUSARGS := +test=power_virus +period_ns=0.8333
IR_TABLE ?= $(IR_DIR)/ir_tiles.rst

# A tile's pins each get a signal net from the netlist that was simulated,
# so all but a few renamed nets must be annotated.
IR_MIN_ANNOTATED ?= 0.98

IR_TILE_ENV = LIB_FILES="$(TYPICAL_LIB_FILES)" TILE_DB=$(IR_TILE_DB) TILE_SPEF=$(IR_TILE_SPEF) TILE_SDC=$(IR_TILE_SDC) \
    SAIF=$(IR_SAIF) THREADS=$(IR_THREADS) POWER_SCALE=$(POWER_SCALE) TOP_ROUTING_LEVEL=6 \
    POWER_NET=VDD GROUND_NET=VSS SUPPLY_VOLTS=0.7

.PHONY: top-grid-check ir-tiles

top-grid-check:
	@for file in $(GRID_DB) $(GRID_DEF) $(TILE_SIGNOFF)/report.json $(TILE_IR)/VDD.voltage.csv $(TYPICAL_LIB_FILES) $(TILE_TYPICAL_LIB); do \
	    test -f $$file || { echo "FAIL top-grid-check: missing $$file"; exit 1; }; done
	rm -rf $(GRID_DIR) && mkdir -p $(GRID_DIR)

	# Copy of the database, its bumps and the tile's power at virus activity
	cp $(GRID_DB) $(GRID_DIR)/top.odb
	python3 scripts/bump_sources.py $(GRID_DEF) --pitch 50 --pad 16 --step 4 > $(GRID_DIR)/sources.toml
	python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"][sys.argv[2]])' \
	    $(TILE_SIGNOFF)/report.json power_mw > $(GRID_DIR)/tile_power_mw
	python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"][sys.argv[2]])' \
	    $(TILE_SIGNOFF)/report.json cell_area_um2 > $(GRID_DIR)/tile_cell_area_um2

	# One session a net, as in sign-off
	$(call layout,flow/atu_top/grid_check.tcl,$(GRID_DIR)/VDD.log,$(GRID_ENV) NET=VDD)
	$(call layout,flow/atu_top/grid_check.tcl,$(GRID_DIR)/VSS.log,$(GRID_ENV) NET=VSS)

	python3 scripts/ir_tiles.py lumped --top $(GRID_DIR) --top-scale $(POWER_SCALE) --tile $(TILE_IR) \
	    --top-limits signoff/atu_top.limits.toml --tile-limits signoff/atu_tile.limits.toml \
	    --output $(GRID_DIR)/ir_tiles.rst

# Gate netlists of both levels, without fillers, decaps and taps, under the
# bench, run once whole and once cut to the virus window
$(IR_SIM_DIR)/files.f: $(IR_TILE_DB) $(IR_TOP_DB) $(IR_BENCH)
	rm -rf $(IR_SIM_DIR) && mkdir -p $(IR_SIM_DIR)
	$(call layout,scripts/scan/netlist.tcl,$(IR_SIM_DIR)/atu_tile.log,DB=$(IR_TILE_DB) NETLIST=$(IR_SIM_DIR)/atu_tile.v)
	$(call layout,scripts/scan/netlist.tcl,$(IR_SIM_DIR)/atu_top.log,DB=$(IR_TOP_DB) NETLIST=$(IR_SIM_DIR)/atu_top.v)
	python3 scripts/scan/cell_models.py --models $(IR_CELL_MODELS) --output $(IR_SIM_DIR)/cells.v \
	    $(IR_SIM_DIR)/atu_tile.v $(IR_SIM_DIR)/atu_top.v
	cp $(IR_BENCH) $(IR_SIM_DIR)/bench.sv
	printf '%s\n' $(IR_SIM_TIMESCALE) $(IR_SIM_DIR)/bench.sv $(IR_SIM_DIR)/cells.v $(IR_SIM_DIR)/atu_tile.v \
	    $(IR_SIM_DIR)/atu_top.v $(IR_PLUSARGS) > $@

$(IR_SIM_DIR)/window: $(IR_SIM_DIR)/files.f
	-$(call simulate,$<,atu_tb,$(IR_SIM_DIR)/bench.log)
	python3 scripts/ir_tiles.py window --log $(IR_SIM_DIR)/bench.log --output $@

$(IR_SIM_DIR)/virus.saif: $(IR_SIM_DIR)/window
	$(call simulate_activity,$(IR_SIM_DIR)/files.f,atu_tb,$(IR_SAIF_SCOPE),$$(cut -d' ' -f1 $<),$$(cut -d' ' -f2 $<),$@.part,$(IR_SIM_DIR)/virus.log)
	mv $@.part $@

# One session a tile instance and rail, at the power of the limit. The
# voltage file is the target, since the log is left behind by a failed run.
$(IR_DIR)/%/VDD.voltage.csv: $(IR_SAIF) $(IR_TILE_DB) $(IR_TILE_SPEF) scripts/ir_tile.tcl
	mkdir -p $(@D) && rm -f $@
	$(call layout,scripts/ir_tile.tcl,$(@D)/VDD.log,$(IR_TILE_ENV) SCOPE=atu_tb/dut/$* NET=VDD OUT_DIR=$(@D))

$(IR_DIR)/%/VSS.voltage.csv: $(IR_SAIF) $(IR_TILE_DB) $(IR_TILE_SPEF) scripts/ir_tile.tcl
	mkdir -p $(@D) && rm -f $@
	$(call layout,scripts/ir_tile.tcl,$(@D)/VSS.log,$(IR_TILE_ENV) SCOPE=atu_tb/dut/$* NET=VSS OUT_DIR=$(@D))

ir-tiles: $(foreach instance,$(IR_INSTANCES),$(foreach net,VDD VSS,$(IR_DIR)/$(instance)/$(net).voltage.csv))
	python3 scripts/ir_tiles.py instances --instances-dir $(IR_DIR) --saif $(IR_SAIF) \
	    --window $(IR_WINDOW) --activity-log $(IR_TOP_ACTIVITY_LOG) \
	    --top $(TOP_IR) --top-scale $(TOP_IR_SCALE) --tile-scale $(POWER_SCALE) --min-annotated $(IR_MIN_ANNOTATED) \
	    --top-limits signoff/atu_top.limits.toml --tile-limits signoff/atu_tile.limits.toml \
	    --reports $(IR_DIR) --output $(IR_TABLE)

.DEFAULT_GOAL := $(ir_default_goal)
