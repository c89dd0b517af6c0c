# Stages of one level: make -f flow/stages.mk LEVEL=atu_tile place
#
# Each stage keeps a signature of its inputs' content and of the settings it
# reads, and runs again only when that signature changes.

include tools/tools.mk

comma := ,
empty :=
space := $(empty) $(empty)
include flow/kit.mk
include flow/$(LEVEL)/config.mk

OUT := build/$(LEVEL)
export MACRO_LEFS MACRO_LIBS
STREAM_GDS ?= $(CELL_GDS)
export FILL_CELLS
export CLOCK_GATE_CELL OUT THREADS PLATFORM_DIR TECH_LEF CELL_LEFS LIB_FILES FAST_LIB_FILES SYNTH_LIBS DONT_USE SYNTH_DONT_USE PLACE_SITE TAP_CELL SYNTH_EFFORT
export TOP := $(LEVEL)
export SDC := constraints/$(LEVEL).func.sdc
export NETLIST := $(OUT)/synth/synth.v

DESIGN_JSON_atu_tile := designs/atu_tile.json
DESIGN_JSON_atu_top := design.json
RTL_FILES ?= $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON_$(LEVEL)))
export RTL_FILES

IMAGE_WIDTH ?= 400

LOAD := flow/load.tcl tools/layout.tcl $(SDC) $(MACRO_LEFS) $(MACRO_LIBS)

# $(call signature,FILES,SETTINGS)
define signature
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' $(foreach name,$(2),$(name)=$($(name))); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

.PHONY: synth floorplan place views picture check equiv cts grt route eco final gds final-views final-picture FORCE
synth: $(NETLIST)
floorplan: $(OUT)/1_floorplan.odb
place: $(OUT)/3_place.odb
views: $(OUT)/views/$(LEVEL).lef
picture: doc/images/$(LEVEL)_placed.png
cts: $(OUT)/4_cts.odb
grt: $(OUT)/5_1_grt.odb
route: $(OUT)/5_2_route.odb
eco: $(OUT)/5_3_eco.odb
final: $(OUT)/6_final.odb
gds: $(OUT)/6_final.gds
final-views: $(OUT)/final/$(LEVEL).lef
final-picture: doc/images/$(LEVEL)_routed.png

# Synthesis
SYNTH_SETTINGS := TOP RTL_FILES SYNTH_LIBS DONT_USE SYNTH_DONT_USE SYNTH_BLACKBOX SYNTH_UNIT_SIZE SYNTH_EFFORT
$(OUT)/synth.sig: $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl FORCE
	$(call signature,$(filter-out FORCE,$^),$(SYNTH_SETTINGS))

$(NETLIST): $(OUT)/synth.sig
	@mkdir -p $(@D)
	$(call synthesize,$(@D),SYNTH_OUT=$(@D) LEF_FILES="$(TECH_LEF) $(CELL_LEFS)")

# Floorplan, pins, taps, power grid and scan flops
FLOORPLAN_SCRIPTS := flow/$(LEVEL)/floorplan.tcl flow/$(LEVEL)/power_grid.tcl flow/scan_swap.tcl
$(OUT)/1_floorplan.sig: $(NETLIST) $(LOAD) $(FLOORPLAN_SCRIPTS) FORCE
	$(call signature,$(filter-out FORCE,$^),$(FLOORPLAN_SETTINGS))

$(OUT)/1_floorplan.odb: $(OUT)/1_floorplan.sig
	$(call layout,flow/$(LEVEL)/floorplan.tcl,$(OUT)/1_floorplan.log,STAGE_INPUT=netlist)

# First global placement and scan stitching by location
PLACE_GUIDE ?=
export PLACE_GUIDE
$(OUT)/2_global.sig: $(OUT)/1_floorplan.odb $(LOAD) flow/place_global.tcl flow/scan_stitch.tcl $(PLACE_GUIDE) FORCE
	$(call signature,$(filter-out FORCE,$^),$(GLOBAL_SETTINGS))

$(OUT)/2_global.odb: $(OUT)/2_global.sig
	$(call layout,flow/place_global.tcl,$(OUT)/2_global.log,STAGE_INPUT=$(OUT)/1_floorplan.odb)

# Repair and legal placement
$(OUT)/3_place.sig: $(OUT)/2_global.odb $(LOAD) flow/place.tcl flow/report.tcl FORCE
	$(call signature,$(filter-out FORCE,$^),$(PLACE_SETTINGS))

$(OUT)/3_place.odb: $(OUT)/3_place.sig
	$(call layout,flow/place.tcl,$(OUT)/3_place.log,STAGE_INPUT=$(OUT)/2_global.odb)

# Abstract and timing view of a hardened level
$(OUT)/views.sig: $(OUT)/3_place.odb $(LOAD) flow/views.tcl FORCE
	$(call signature,$(filter-out FORCE,$^),)

$(OUT)/views/$(LEVEL).lef: $(OUT)/views.sig
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $(SDC) > $(@D)/$(LEVEL).view.sdc
	$(call layout,flow/views.tcl,$(OUT)/views.log,STAGE_INPUT=$(OUT)/3_place.odb SDC=$(@D)/$(LEVEL).view.sdc VIEW_DIR=$(@D) VIEW_CORNER=slow)
	$(call layout,flow/views.tcl,$(OUT)/views_typical.log,STAGE_INPUT=$(OUT)/3_place.odb SDC=$(@D)/$(LEVEL).view.sdc VIEW_DIR=$(@D) VIEW_CORNER=typical LIB_FILES="$(TYPICAL_LIB_FILES)")
	$(call layout,flow/views.tcl,$(OUT)/views_fast.log,STAGE_INPUT=$(OUT)/3_place.odb SDC=$(@D)/$(LEVEL).view.sdc VIEW_DIR=$(@D) VIEW_CORNER=fast LIB_FILES="$(FAST_LIB_FILES)")

# Stages from the clock tree on time both corners. A level with blocks reads
# their views from the blocks' final databases there.
LATE_MACRO_LIBS ?= $(MACRO_LIBS)
LATE_MACRO_FAST_LIBS ?=
LATE := CORNERS="slow fast" MACRO_LIBS="$(LATE_MACRO_LIBS)" MACRO_FAST_LIBS="$(LATE_MACRO_FAST_LIBS)"
LATE_LOAD := flow/load.tcl tools/layout.tcl $(SDC) $(MACRO_LEFS) $(LATE_MACRO_LIBS) $(LATE_MACRO_FAST_LIBS)

# Clock tree, then setup and hold repair
$(OUT)/4_cts.sig: $(OUT)/3_place.odb $(LATE_LOAD) flow/clock_tree.tcl flow/clock_alignment.tcl flow/$(LEVEL)/clock_tree.tcl $(wildcard flow/$(LEVEL)/clock_trunk.tcl) $(filter %.insertion,$(TILE_INSERTION_FILES)) flow/report.tcl FORCE
	$(call signature,$(filter-out FORCE,$^),$(CTS_SETTINGS))

$(OUT)/4_cts.odb: $(OUT)/4_cts.sig
	$(call layout,flow/clock_tree.tcl,$(OUT)/4_cts.log,STAGE_INPUT=$(OUT)/3_place.odb $(LATE))

# Global routing and repair on its estimates
$(OUT)/5_1_grt.sig: $(OUT)/4_cts.odb $(LATE_LOAD) flow/route_global.tcl flow/report.tcl FORCE
	$(call signature,$(filter-out FORCE,$^),$(CTS_SETTINGS) $(ROUTE_SETTINGS))

$(OUT)/5_1_grt.odb: $(OUT)/5_1_grt.sig
	$(call layout,flow/route_global.tcl,$(OUT)/5_1_grt.log,STAGE_INPUT=$(OUT)/4_cts.odb $(LATE) CLOCK_TREE_BUILT=1)

# Detailed routing
$(OUT)/5_2_route.sig: $(OUT)/5_1_grt.odb $(LATE_LOAD) flow/route_detail.tcl FORCE
	$(call signature,$(filter-out FORCE,$^),$(ROUTE_SETTINGS))

$(OUT)/5_2_route.odb: $(OUT)/5_2_route.sig
	$(call layout,flow/route_detail.tcl,$(OUT)/5_2_route.log,STAGE_INPUT=$(OUT)/5_1_grt.odb $(LATE) CLOCK_TREE_BUILT=1)

# Repair on extracted parasitics, routed again, where a level sets ROUTE_ECO
$(OUT)/5_3_eco.sig: $(OUT)/5_2_route.odb $(LATE_LOAD) flow/route_eco.tcl flow/hold_recovery.tcl flow/extract.tcl flow/clock_alignment.tcl $(wildcard flow/$(LEVEL)/route_eco.tcl) $(filter %.insertion,$(TILE_INSERTION_FILES)) FORCE
	$(call signature,$(filter-out FORCE,$^),$(CTS_SETTINGS) $(ROUTE_SETTINGS) $(ECO_SETTINGS))

$(OUT)/5_3_eco.odb: $(OUT)/5_3_eco.sig
	$(call layout,flow/route_eco.tcl,$(OUT)/5_3_eco.log,STAGE_INPUT=$(OUT)/5_2_route.odb $(LATE) CLOCK_TREE_BUILT=1)

ROUTED_FUNC := $(OUT)/$(if $(ROUTE_ECO),5_3_eco,5_2_route).odb

# Shift mode: timed and repaired for hold with its own constraints
SHIFT_SDC := constraints/$(LEVEL).shift.sdc
$(OUT)/5_4_shift.sig: $(ROUTED_FUNC) $(LATE_LOAD) $(SHIFT_SDC) flow/route_shift.tcl FORCE
	$(call signature,$(filter-out FORCE,$^),$(CTS_SETTINGS) $(ROUTE_SETTINGS) $(SHIFT_SETTINGS))

$(OUT)/5_4_shift.odb: $(OUT)/5_4_shift.sig
	$(call layout,flow/route_shift.tcl,$(OUT)/5_4_shift.log,STAGE_INPUT=$(ROUTED_FUNC) $(LATE) CLOCK_TREE_BUILT=1 SDC=$(SHIFT_SDC))

# Functional setup guarded against the shift stage's hold cells, where
# SHIFT_GUARD is set (no level sets it)
ifneq ($(SHIFT_GUARD),)
$(OUT)/5_5_guard.sig: $(OUT)/5_4_shift.odb $(LATE_LOAD) flow/shift_guard.tcl flow/extract.tcl FORCE
	$(call signature,$(filter-out FORCE,$^),$(ROUTE_SETTINGS) SHIFT_GUARD)

$(OUT)/5_5_guard.odb: $(OUT)/5_5_guard.sig
	$(call layout,flow/shift_guard.tcl,$(OUT)/5_5_guard.log,STAGE_INPUT=$(OUT)/5_4_shift.odb $(LATE) CLOCK_TREE_BUILT=1)

ROUTED := $(OUT)/5_5_guard.odb
else
ROUTED := $(OUT)/5_4_shift.odb
endif

# Fillers, final database, netlist and parasitics
$(OUT)/6_final.sig: $(ROUTED) $(LATE_LOAD) $(SHIFT_SDC) flow/finish.tcl flow/final_report.tcl flow/report.tcl FORCE
	$(call signature,$(filter-out FORCE,$^),FILL_CELLS)

$(OUT)/6_final.odb: $(OUT)/6_final.sig
	$(call layout,flow/finish.tcl,$(OUT)/6_final.log,STAGE_INPUT=$(ROUTED) $(LATE) CLOCK_TREE_BUILT=1)
	$(call layout,flow/final_report.tcl,$(OUT)/6_final_report.log,STAGE_INPUT=$@ SPEF=$(OUT)/6_final.spef $(LATE) CLOCK_TREE_BUILT=1)
	$(call layout,flow/final_report.tcl,$(OUT)/6_final_shift_report.log,STAGE_INPUT=$@ SPEF=$(OUT)/6_final.spef $(LATE) CLOCK_TREE_BUILT=1 \
	    SDC=$(SHIFT_SDC) REPORT_NAME=6_final_shift)

# GDS by the open tools, with every cell's own layout as an instance
$(OUT)/6_final.gds: $(OUT)/6_final.odb flow/stream.py $(STREAM_GDS)
	klayout -zz -r flow/stream.py -rd def_file=$(OUT)/6_final.def -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd gds="$(STREAM_GDS)" -rd out=$@ \
	    > $(OUT)/6_final_gds.log 2>&1 || { tail -20 $(OUT)/6_final_gds.log; exit 1; }
	@tail -1 $(OUT)/6_final_gds.log

# Abstract and timing views of the final database, one corner a session
FINAL_VIEW = SPEF=$(OUT)/6_final.spef CLOCK_TREE_BUILT=1 VIEW_DIR=$(OUT)/final
$(OUT)/final.sig: $(OUT)/6_final.odb $(LOAD) flow/views.tcl FORCE
	$(call signature,$(filter-out FORCE,$^),)

$(OUT)/final/$(LEVEL).lef: $(OUT)/final.sig
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $(SDC) > $(@D)/$(LEVEL).view.sdc
	$(call layout,flow/views.tcl,$(OUT)/final_views_slow.log,STAGE_INPUT=$(OUT)/6_final.odb SDC=$(@D)/$(LEVEL).view.sdc $(FINAL_VIEW) VIEW_CORNER=slow)
	$(call layout,flow/views.tcl,$(OUT)/final_views_typical.log,STAGE_INPUT=$(OUT)/6_final.odb SDC=$(@D)/$(LEVEL).view.sdc $(FINAL_VIEW) VIEW_CORNER=typical LIB_FILES="$(TYPICAL_LIB_FILES)")
	$(call layout,flow/views.tcl,$(OUT)/final_views_fast.log,STAGE_INPUT=$(OUT)/6_final.odb SDC=$(@D)/$(LEVEL).view.sdc $(FINAL_VIEW) VIEW_CORNER=fast LIB_FILES="$(FAST_LIB_FILES)")

# Picture of the routed level
doc/images/$(LEVEL)_routed.png: $(OUT)/6_final.odb flow/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF=$(OUT)/6_final.def IMAGE=$@ IMAGE_WIDTH=$(IMAGE_WIDTH) \
	    openroad -exit flow/picture.tcl > $(OUT)/picture_routed.log 2>&1 || { tail -20 $(OUT)/picture_routed.log; exit 1; }

# Picture of the placed level, from the DEF by the open tools
doc/images/$(LEVEL)_placed.png: $(OUT)/3_place.odb flow/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF=$(OUT)/3_place.def IMAGE=$@ IMAGE_WIDTH=$(IMAGE_WIDTH) \
	    openroad -exit flow/picture.tcl > $(OUT)/picture.log 2>&1 || { tail -20 $(OUT)/picture.log; exit 1; }

# Floorplan and scan targets of the placed level
check: $(OUT)/3_place.odb scripts/check_floorplan.tcl
	DEF=$(OUT)/3_place.def openroad -exit scripts/check_floorplan.tcl 2>&1 | tee $(OUT)/check_floorplan.log | grep -E '^(PASS|FAIL)'
	@grep -q '^PASS $(LEVEL) floorplan' $(OUT)/check_floorplan.log

include tools/equiv.mk
