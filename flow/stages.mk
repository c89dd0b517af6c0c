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
export OUT THREADS PLATFORM_DIR TECH_LEF CELL_LEFS LIB_FILES SYNTH_LIBS DONT_USE SYNTH_DONT_USE PLACE_SITE TAP_CELL SYNTH_EFFORT
export TOP := $(LEVEL)
export SDC := constraints/$(LEVEL).func.sdc
export NETLIST := $(OUT)/synth/synth.v

DESIGN_JSON_atu_tile := designs/atu_tile.json
DESIGN_JSON_atu_top := design.json
RTL_FILES ?= $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON_$(LEVEL)))
export RTL_FILES

IMAGE_WIDTH ?= 400

LOAD := flow/load.tcl $(SDC) $(MACRO_LEFS) $(MACRO_LIBS)

# $(call signature,FILES,SETTINGS)
define signature
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' $(foreach name,$(2),$(name)=$($(name))); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

.PHONY: synth floorplan place views picture check equiv FORCE
synth: $(NETLIST)
floorplan: $(OUT)/1_floorplan.odb
place: $(OUT)/3_place.odb
views: $(OUT)/views/$(LEVEL).lef
picture: doc/images/$(LEVEL)_placed.png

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
$(OUT)/2_global.sig: $(OUT)/1_floorplan.odb $(LOAD) flow/place_global.tcl flow/scan_stitch.tcl FORCE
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
	$(call layout,flow/views.tcl,$(OUT)/views.log,STAGE_INPUT=$(OUT)/3_place.odb SDC=$(@D)/$(LEVEL).view.sdc VIEW_CORNER=slow)
	$(call layout,flow/views.tcl,$(OUT)/views_typical.log,STAGE_INPUT=$(OUT)/3_place.odb SDC=$(@D)/$(LEVEL).view.sdc VIEW_CORNER=typical LIB_FILES="$(TYPICAL_LIB_FILES)")
	$(call layout,flow/views.tcl,$(OUT)/views_fast.log,STAGE_INPUT=$(OUT)/3_place.odb SDC=$(@D)/$(LEVEL).view.sdc VIEW_CORNER=fast LIB_FILES="$(FAST_LIB_FILES)")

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
