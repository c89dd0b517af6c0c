# Hand-off views of both levels for chip integration, with the grid, the
# bumps, the power-virus stimulus, the IR reports and a manifest

handoff_default_goal := $(.DEFAULT_GOAL)

include tools/tools.mk
include flow/kit.mk
include tools/handoff.mk

HANDOFF_DIR := build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_LEVELS := atu_tile atu_top
HANDOFF_CORNERS := ss tt ff
HANDOFF_CORNER_ss := SS
HANDOFF_CORNER_tt := TT
HANDOFF_CORNER_ff := FF

# Corner libraries, and the tile's own view at the same corner for the top.
# The top takes the tile's final views, which the top's sign-off read.
HANDOFF_LIBS_ss := $(LIB_FILES)
HANDOFF_LIBS_tt := $(TYPICAL_LIB_FILES)
HANDOFF_LIBS_ff := $(FAST_LIB_FILES)
HANDOFF_TILE_VIEWS := build/atu_tile/final
HANDOFF_MACRO_LEFS_atu_tile :=
HANDOFF_MACRO_LEFS_atu_top := $(HANDOFF_TILE_VIEWS)/atu_tile.lef
HANDOFF_MACRO_LIBS_atu_top_ss := $(HANDOFF_TILE_VIEWS)/atu_tile.lib
HANDOFF_MACRO_LIBS_atu_top_tt := $(HANDOFF_TILE_VIEWS)/atu_tile_typical.lib
HANDOFF_MACRO_LIBS_atu_top_ff := $(HANDOFF_TILE_VIEWS)/atu_tile_fast.lib

# Parasitics that sign-off extracted, one file a corner. The views, the
# hand-off SPEF and the read-back all take these.
HANDOFF_SIGNOFF := build/signoff
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval HANDOFF_SPEF_$(level)_$(corner) ?= $(HANDOFF_SIGNOFF)/$(level)/parasitics/$(HANDOFF_CORNER_$(corner)).spef)))

HANDOFF_PHYSICAL_CELLS := $(FILL_CELLS) $(TAP_CELL)
HANDOFF_ENV = TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(HANDOFF_THREADS)

# IR reports per tile instance, from make ir-tiles. They may be absent, and
# the manifest then lists them as not built.
HANDOFF_IR := $(foreach tile,0 1 2 3 4 5 6 7,build/ir/u_tile_$(tile).rpt) build/ir/ir_tiles.rst

# Bumps as sign-off feeds them (signoff/atu_top.toml, [power])
HANDOFF_BUMP_OPTIONS := --pitch 50 --pad 16 --step 4

comma := ,

# $(call handoff_copy,SOURCE,DESTINATION,MADE_BY): copy and record where it came from
define handoff_copy
	@test -f $(1) || { echo "FAIL handoff: missing $(1)"; exit 1; }
	cp $(1) $(HANDOFF_DIR)/$(2)
	@printf '%s\t%s\t%s\n' '$(2)' '$(1)' '$(3)' >> $(HANDOFF_DIR)/sources.tsv

endef

# $(call handoff_made,FILE,MADE_BY)
define handoff_made
	@test -f $(HANDOFF_DIR)/$(1) || { echo "FAIL handoff: $(1) was not written"; exit 1; }
	@printf '%s\t%s\t%s\n' '$(1)' '' '$(2)' >> $(HANDOFF_DIR)/sources.tsv

endef

# $(call handoff_views,LEVEL,CORNER)
define handoff_views
	$(call layout,scripts/handoff_views.tcl,$(HANDOFF_DIR)/$(1)/logs/views_$(2).log,$(HANDOFF_ENV) LEVEL=$(1) CORNER=$(2) \
	    CORNER_LIBS="$(HANDOFF_LIBS_$(2))" MACRO_LEFS="$(HANDOFF_MACRO_LEFS_$(1))" MACRO_LIBS="$(HANDOFF_MACRO_LIBS_$(1)_$(2))" \
	    DATABASE=build/$(1)/6_final.odb SPEF=$(HANDOFF_SPEF_$(1)_$(2)) SDC=$(HANDOFF_DIR)/$(1)/$(1).view.sdc OUT_DIR=$(HANDOFF_DIR)/$(1))
	$(call handoff_made,$(1)/$(1)_$(2).lib,scripts/handoff_views.tcl at $(2) with $(HANDOFF_SPEF_$(1)_$(2)) (make handoff$(comma) $(1)/logs/views_$(2).log))
	$(call handoff_copy,$(HANDOFF_SPEF_$(1)_$(2)),$(1)/$(1)_$(2).spef,extraction by sign-off at $(2))

endef

.PHONY: handoff handoff-start handoff-atu_tile handoff-atu_top handoff-common handoff-check \
    handoff-check-atu_tile handoff-check-atu_top handoff-picture

handoff: handoff-atu_tile handoff-atu_top handoff-common
	python3 scripts/handoff_manifest.py $(HANDOFF_DIR) --sources $(HANDOFF_DIR)/sources.tsv \
	    --signoff $(HANDOFF_SIGNOFF)/atu_tile/report.json $(HANDOFF_SIGNOFF)/atu_top/report.json \
	    --signed-outputs $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_SIGNOFF)/$(level)/layout/final.v \
	        $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SPEF_$(level)_$(corner)))) \
	    --not-built $(filter-out $(wildcard $(HANDOFF_IR)),$(HANDOFF_IR)) --output $(HANDOFF_DIR)/MANIFEST.rst

handoff-start:
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	@: > $(HANDOFF_DIR)/sources.tsv

handoff-atu_tile handoff-atu_top: handoff-%: handoff-start
	@for file in build/$*/6_final.odb build/$*/6_final.def constraints/$*.func.sdc \
	    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SPEF_$*_$(corner))) \
	    $(HANDOFF_MACRO_LEFS_$*) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_MACRO_LIBS_$*_$(corner))); do \
	    test -f $$file || { echo "FAIL handoff: missing $$file"; exit 1; }; done
	mkdir -p $(HANDOFF_DIR)/$*/logs $(HANDOFF_DIR)/$*/grid

	# Liberty at each corner in a session of its own, on sign-off's extraction at that corner
	grep -v '^set_driving_cell' constraints/$*.func.sdc > $(HANDOFF_DIR)/$*/$*.view.sdc
	$(call handoff_made,$*/$*.view.sdc,constraints/$*.func.sdc without set_driving_cell (make handoff))
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_views,$*,$(corner)))
	$(call handoff_made,$*/$*.lef,scripts/handoff_views.tcl at ss (make handoff$(comma) $*/logs/views_ss.log))

	# Netlists from the DEF that sign-off read, written as sign-off wrote its own
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(HANDOFF_MACRO_LEFS_$*)" DEF=build/$*/6_final.def \
	    PHYSICAL_CELLS="$(HANDOFF_PHYSICAL_CELLS)" OUT=$(HANDOFF_DIR)/$*/$* \
	    openroad -no_splash -threads 1 -exit scripts/handoff_netlist.tcl > $(HANDOFF_DIR)/$*/logs/netlist.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/$*/logs/netlist.log; exit 1; }
	$(foreach file,$*.v $*.physical.v,$(call handoff_made,$*/$(file),scripts/handoff_netlist.tcl from build/$*/6_final.def (make handoff$(comma) $*/logs/netlist.log)))

	# Layout, database and constraints of the final stage
	$(call handoff_copy,build/$*/6_final.gds,$*/$*.gds,make $*: stage gds (build/$*/6_final_gds.log))
	$(call handoff_copy,build/$*/6_final.def,$*/$*.def,make $*: stage final (build/$*/6_final.log)$(comma) the layout that sign-off read)
	$(call handoff_copy,build/$*/6_final.odb,$*/$*.odb,make $*: stage final (build/$*/6_final.log))
	$(call handoff_copy,build/$*/6_final.sdc,$*/$*.final.sdc,make $*: stage final (build/$*/6_final.log))
	$(call handoff_copy,constraints/$*.func.sdc,$*/$*.func.sdc,repository)
	$(call handoff_copy,constraints/$*.shift.sdc,$*/$*.shift.sdc,repository)
	$(call handoff_copy,build/$*/scan_chains.txt,$*/scan_chains.txt,make $*: stage global placement (build/$*/2_global.log))

	# Power grid: its script, settings and special nets
	$(call handoff_copy,flow/$*/power_grid.tcl,$*/grid/power_grid.tcl,repository)
	$(call handoff_copy,flow/$*/config.mk,$*/grid/config.mk,repository)
	python3 scripts/handoff_grid_def.py build/$*/6_final.def > $(HANDOFF_DIR)/$*/grid/$*.grid.def
	$(call handoff_made,$*/grid/$*.grid.def,scripts/handoff_grid_def.py from build/$*/6_final.def (make handoff))

handoff-common: handoff-start handoff-atu_top
	mkdir -p $(HANDOFF_DIR)/atu_top/grid $(HANDOFF_DIR)/stimulus $(HANDOFF_DIR)/ir

	# Bump feed points, checked against the sign-off configuration
	python3 scripts/bump_sources.py build/atu_top/6_final.def $(HANDOFF_BUMP_OPTIONS) > $(HANDOFF_DIR)/atu_top/grid/bump_sources.toml
	python3 scripts/handoff_bumps.py $(HANDOFF_DIR)/atu_top/grid/bump_sources.toml signoff/atu_top.toml
	$(call handoff_made,atu_top/grid/bump_sources.toml,scripts/bump_sources.py $(HANDOFF_BUMP_OPTIONS) from build/atu_top/6_final.def (make handoff))

	# Power-virus stimulus: the bench run and its expected results
	$(call handoff_copy,tests/cases/power_virus.hex,stimulus/power_virus.hex,model/atu_cases.py (repository))
	$(call handoff_copy,tb/atu_tb.sv,stimulus/atu_tb.sv,repository)

	# IR reports per tile instance, where make ir-tiles has written them
	$(foreach file,$(wildcard $(HANDOFF_IR)),$(call handoff_copy,$(file),ir/$(notdir $(file)),make ir-tiles))

# Read-back of both levels' views against their layouts and sign-off figures.
# Each view can be swapped for another file to see the check fail.
$(foreach level,$(HANDOFF_LEVELS),\
    $(eval HANDOFF_LEF_$(level) ?= $(HANDOFF_DIR)/$(level)/$(level).lef)\
    $(eval HANDOFF_NETLIST_$(level) ?= $(HANDOFF_DIR)/$(level)/$(level).v)\
    $(eval HANDOFF_PHYSICAL_NETLIST_$(level) ?= $(HANDOFF_DIR)/$(level)/$(level).physical.v)\
    $(foreach corner,$(HANDOFF_CORNERS),$(eval HANDOFF_LIB_$(level)_$(corner) ?= $(HANDOFF_DIR)/$(level)/$(level)_$(corner).lib)))
HANDOFF_CHECK_DIR := $(HANDOFF_DIR)/check
HANDOFF_MODES := func shift
HANDOFF_PORT_TOLERANCE_PS ?= 5
HANDOFF_PIN_TOLERANCE_UM ?= 0.001
HANDOFF_UNTIMED_PORTS_atu_top := clk axil_clk rst_n axil_rst_n scan_en
HANDOFF_UNTIMED_PORTS_atu_tile := clk scan_en

# $(call port_probe,LEVEL,CORNER,MODE,SDC,SIGNOFF_FACTS)
define port_probe
	$(call layout,scripts/handoff_port_probe.tcl,$(HANDOFF_CHECK_DIR)/$(1)/probe_$(3)_$(2).log,$(HANDOFF_ENV) MODE=$(if $(strip $(5)),signoff,view) \
	    CORNER_LIBS="$(HANDOFF_LIBS_$(2))" MACRO_LEFS="$(HANDOFF_MACRO_LEFS_$(1))" MACRO_LIBS="$(HANDOFF_MACRO_LIBS_$(1)_$(2))" \
	    DATABASE=build/$(1)/6_final.odb SPEF=$(HANDOFF_SPEF_$(1)_$(2)) SDC=$(strip $(4)) FACTS=$(strip $(5)) DERATE_SDC=$(HANDOFF_CHECK_DIR)/$(1)/derates.sdc \
	    UNTIMED_PORTS="$(HANDOFF_UNTIMED_PORTS_$(1))" AXIL_PORTS="s_axil_*" OUT=$(HANDOFF_CHECK_DIR)/$(1)/ports_$(3)_$(2).tsv)

endef

handoff-check: handoff-check-atu_tile handoff-check-atu_top

handoff-check-atu_tile handoff-check-atu_top: handoff-check-%:
	@for file in $(HANDOFF_LEF_$*) $(HANDOFF_NETLIST_$*) $(HANDOFF_PHYSICAL_NETLIST_$*) $(HANDOFF_DIR)/$*/$*.view.sdc \
	    build/$*/6_final.def build/$*/6_final.odb $(HANDOFF_SIGNOFF)/$*/layout/final.v $(HANDOFF_SIGNOFF)/$*/layout/final.pg.v \
	    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LIB_$*_$(corner)) $(HANDOFF_SPEF_$*_$(corner)) \
	        $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SIGNOFF)/$*/timing/$(mode)/$(HANDOFF_CORNER_$(corner))/sta.tsv \
	            $(HANDOFF_SIGNOFF)/$*/timing/$(mode)/$(HANDOFF_CORNER_$(corner))/effective.sdc)); do \
	    test -f $$file || { echo "FAIL handoff-check: missing $$file"; exit 1; }; done
	rm -rf $(HANDOFF_CHECK_DIR)/$* && mkdir -p $(HANDOFF_CHECK_DIR)/$*

	# Netlists against those that sign-off wrote from the same DEF and read
	python3 scripts/handoff_netlist_compare.py $(HANDOFF_NETLIST_$*) $(HANDOFF_SIGNOFF)/$*/layout/final.v \
	    --output $(HANDOFF_CHECK_DIR)/$*/netlist_compare.txt
	python3 scripts/handoff_netlist_compare.py $(HANDOFF_PHYSICAL_NETLIST_$*) $(HANDOFF_SIGNOFF)/$*/layout/final.pg.v \
	    --physical-cells $(HANDOFF_PHYSICAL_CELLS) --output $(HANDOFF_CHECK_DIR)/$*/physical_netlist_compare.txt

	# Abstract read into an empty database, against the layout
	$(call layout,scripts/handoff_lef_check.tcl,$(HANDOFF_CHECK_DIR)/$*/lef_check.log,TECH_LEF=$(TECH_LEF) LEF=$(HANDOFF_LEF_$*) MACRO=$* OUT=$(HANDOFF_CHECK_DIR)/$*/lef_shapes.tsv)
	python3 scripts/handoff_lef_compare.py $(HANDOFF_CHECK_DIR)/$*/lef_shapes.tsv build/$*/6_final.def \
	    --tolerance-um $(HANDOFF_PIN_TOLERANCE_UM) --output $(HANDOFF_CHECK_DIR)/$*/lef_compare.txt

	# Port timing: the view's constraints with budgets from the clock pin, and sign-off's own in each mode
	grep '^set_timing_derate' constraints/$*.func.sdc > $(HANDOFF_CHECK_DIR)/$*/derates.sdc
	$(foreach corner,$(HANDOFF_CORNERS),$(call port_probe,$*,$(corner),view,$(HANDOFF_DIR)/$*/$*.view.sdc,))
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call port_probe,$*,$(corner),$(mode),\
	    $(HANDOFF_SIGNOFF)/$*/timing/$(mode)/$(HANDOFF_CORNER_$(corner))/effective.sdc,$(HANDOFF_SIGNOFF)/$*/timing/$(mode)/$(HANDOFF_CORNER_$(corner))/sta.tsv)))
	python3 scripts/handoff_port_timing.py --level $* --corners $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CORNER_$(corner))) \
	    --liberty $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LIB_$*_$(corner))) \
	    --view-probe $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK_DIR)/$*/ports_view_$(corner).tsv) \
	    $(foreach mode,$(HANDOFF_MODES),--signoff $(mode) $(HANDOFF_SIGNOFF)/$*/timing/$(mode) \
	        $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK_DIR)/$*/ports_$(mode)_$(corner).tsv)) \
	    $(LIBERTY_EARLY_OPTION) --tolerance-ps $(HANDOFF_PORT_TOLERANCE_PS) --output $(HANDOFF_CHECK_DIR)/$*/port_timing.txt

# Close view of the routed top, where tile 0's key wires cross the spine to
# its pins. M7 is hidden along with the power layers M8 and M9,
# since its straps and the spine's vertical buses cover every cell below.
DETAIL_IMAGE := doc/images/atu_top_detail.png
DETAIL_AREA ?= 20 1140 36 1156
DETAIL_WIDTH ?= 400
DETAIL_HIDDEN ?= V6 M7 V7 M8 V8 M9

handoff-picture: $(DETAIL_IMAGE)

$(DETAIL_IMAGE): build/atu_top/6_final.def scripts/handoff_picture.tcl
	@mkdir -p $(HANDOFF_DIR)
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS=$(HANDOFF_TILE_VIEWS)/atu_tile.lef \
	    DEF=build/atu_top/6_final.def IMAGE=$@ IMAGE_WIDTH=$(DETAIL_WIDTH) AREA="$(DETAIL_AREA)" HIDDEN_LAYERS="$(DETAIL_HIDDEN)" \
	    openroad -exit scripts/handoff_picture.tcl > $(HANDOFF_DIR)/picture.log 2>&1 || { tail -20 $(HANDOFF_DIR)/picture.log; exit 1; }

.DEFAULT_GOAL := $(handoff_default_goal)
