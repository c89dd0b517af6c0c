# Static IR drop of the top's grid with lumped tiles, and the drop at each
# tile instance

ir_default_goal := $(.DEFAULT_GOAL)

include tools/tools.mk
include flow/kit.mk

IR_DIR := build/ir
IR_THREADS ?= 4

# Lumped check of the top's grid
GRID_STAGE ?= 5_1_grt
GRID_DB ?= build/atu_top/$(GRID_STAGE).odb
GRID_DEF ?= $(GRID_DB:.odb=.def)
GRID_DIR ?= $(IR_DIR)/top_grid
TILE_SIGNOFF ?= build/signoff/atu_tile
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
TOP_IR ?= build/signoff/atu_top/ir
TOP_IR_SCALE ?= 1.0
TILE_IR ?= $(TILE_SIGNOFF)/ir
IR_TABLE ?= $(IR_DIR)/ir_tiles.rst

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

	python3 scripts/ir_tiles.py --top $(GRID_DIR) --top-scale $(POWER_SCALE) --tile $(TILE_IR) \
	    --top-limits signoff/atu_top.limits.toml --tile-limits signoff/atu_tile.limits.toml \
	    --output $(GRID_DIR)/ir_tiles.rst

ir-tiles:
	python3 scripts/ir_tiles.py --top $(TOP_IR) --top-scale $(TOP_IR_SCALE) --tile $(TILE_IR) \
	    --top-limits signoff/atu_top.limits.toml --tile-limits signoff/atu_tile.limits.toml \
	    --output $(IR_TABLE)

.DEFAULT_GOAL := $(ir_default_goal)
