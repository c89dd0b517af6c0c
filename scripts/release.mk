# Release run on the final databases: sign-off of each level, then the
# project's own checks, each run to the end, and one summary

release_default_goal := $(.DEFAULT_GOAL)

include tools/tools.mk
include flow/kit.mk

RELEASE_DIR := build/release
TARGETS_DIR := build/targets

# SIGNOFF_RUN= (empty) reuses the reports already in build/signoff, to try
# the checks without the hour that sign-off takes
SIGNOFF_RUN ?= yes
SIGNOFF_LEVELS := atu_tile atu_top

RELEASE_STEPS := $(addprefix signoff-,$(SIGNOFF_LEVELS)) ir-activity check-atu_tile check-atu_top \
    scan-shift reset-x flat-timing ir-tiles targets repair-buffers power-split mutant-proofs

# $(call release_step,NAME,COMMAND): the command's output goes to NAME.log and
# its exit code to NAME.status, and the release goes on whatever it returns
define release_step
	@echo "release: $(1)"
	@{ $(2); } > $(RELEASE_DIR)/$(1).log 2>&1; echo $$? > $(RELEASE_DIR)/$(1).status
	@grep -E '^(PASS|FAIL|SIGNOFF) |^[a-z_-]+: ([0-9]+ passed|PASS|FAIL)' $(RELEASE_DIR)/$(1).log | tail -4 || true

endef

# Sign-off, or the word skipped where SIGNOFF_RUN is empty. The old report
# goes first, so that a run which stops early leaves none to be read.
# SIGNOFF_ARGS=--record writes the run's figures into runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff_command = $(if $(SIGNOFF_RUN),rm -f build/signoff/$(1)/report.json && \
    signoff run signoff/$(1).toml -j $(THREADS) $(SIGNOFF_ARGS) --out build/signoff/$(1),echo skipped)

# Each level's own make, kept from remaking its placed database: the checks
# must look at the databases that sign-off read
check_command = $(MAKE) --no-print-directory -f flow/stages.mk LEVEL=$(1) -o build/$(1)/3_place.odb check

# Flat timing reads one parasitics file a level for both corners. Sign-off
# extracts the same parasitics for each of its corners, so its SS file serves.
RELEASE_FLAT_SPEF_atu_tile := build/signoff/atu_tile/parasitics/SS.spef
RELEASE_FLAT_SPEF_atu_top := build/signoff/atu_top/parasitics/SS.spef

.PHONY: release release-signoff release-activity release-checks targets

# The power-virus run on the routed netlists, which the IR table per tile
# instance needs, takes about 45 minutes on one thread and reads no sign-off
# result, so it runs beside the sign-off runs.
release:
	@rm -rf $(RELEASE_DIR) && mkdir -p $(RELEASE_DIR)
	@$(MAKE) --no-print-directory -j 2 release-signoff release-activity
	@$(MAKE) --no-print-directory release-checks

release-signoff:
	$(foreach level,$(SIGNOFF_LEVELS),$(call release_step,signoff-$(level),$(call signoff_command,$(level))))

release-activity:
	$(call release_step,ir-activity,$(MAKE) --no-print-directory $(IR_SAIF))

# Project checks on the final databases. Their outputs go below the release
# folder, away from those of a developer's own runs.
release-checks:
	@mkdir -p $(RELEASE_DIR)
	@rm -f $(foreach step,$(filter-out signoff-% ir-activity,$(RELEASE_STEPS)),$(RELEASE_DIR)/$(step).status)
	$(call release_step,check-atu_tile,$(call check_command,atu_tile))
	$(call release_step,check-atu_top,$(call check_command,atu_top))
	$(call release_step,scan-shift,$(MAKE) --no-print-directory scan-shift CHECK_DIR=$(RELEASE_DIR)/scan_check \
	    TILE_DB=build/atu_tile/6_final.odb TOP_DB=build/atu_top/6_final.odb)
	$(call release_step,reset-x,$(MAKE) --no-print-directory reset-x CHECK_DIR=$(RELEASE_DIR)/scan_check)
	$(call release_step,flat-timing,$(MAKE) --no-print-directory -j 2 flat-timing FLAT_TIMING_DIR=$(RELEASE_DIR)/flat_timing \
	    FLAT_TIMING_TOP_SPEF=$(RELEASE_FLAT_SPEF_atu_top) FLAT_TIMING_TILE_SPEF=$(RELEASE_FLAT_SPEF_atu_tile))
	$(call release_step,ir-tiles,$(MAKE) --no-print-directory ir-tiles && cp $(IR_TABLE) $(RELEASE_DIR)/ir_tiles.rst)
	$(call release_step,targets,$(MAKE) --no-print-directory targets)
	$(call release_step,repair-buffers,$(MAKE) --no-print-directory repair-buffers BUFFERS_DIR=$(RELEASE_DIR)/repair_buffers)
	$(call release_step,power-split,$(MAKE) --no-print-directory power-split POWER_DIR=$(RELEASE_DIR)/power)
	$(call release_step,mutant-proofs,$(MAKE) --no-print-directory mutant-proofs PROOF_DIR=$(RELEASE_DIR)/proofs)
	@python3 scripts/release_summary.py --dir $(RELEASE_DIR) --steps $(RELEASE_STEPS) \
	    $(foreach level,$(SIGNOFF_LEVELS),--signoff $(level)=build/signoff/$(level)) \
	    --output $(RELEASE_DIR)/summary.txt

# Targets of the specification that sign-off doesn't measure. The tile's
# final utilization may stray 2 points from 72%, about three steps of its
# outline grid. The insertion delay that the top assumed for the tile may
# differ from the tile's own on sign-off's parasitics by the hold uncertainty
# (8 ps). Two groups of registers that exchange data (axil_clk against clk,
# a tile's registers against the top's) are aligned to within the skew that
# the tree builder may leave between two registers of one tree (25 ps). Their
# delay buffers move a gap by 24.6 ps at SS and 14.2 ps at FF, so a closer
# bound could not be met at both corners.
# The registers behind each clock gate must arrive, on average, within half
# a hold cell's delay at FF (an HB2xp67 gives about 20 ps) of the free
# registers' mean, and their latest within the tree's own skew limit (25 ps)
# of it, at SS and FF (floorplan and clocking document, Clock gates).
GATED_MEAN_BOUND ?= 10
GATED_LATEST_BOUND ?= 25
# The free registers of clk lie within the tree's own skew limit of one
# another, at SS and FF (floorplan and clocking document, Clocks)
FREE_SPREAD_BOUND ?= 25
UTILIZATION_TARGET ?= 72
UTILIZATION_TOLERANCE ?= 2
SLVT_LIMIT ?= 32
CHANNEL_MAX ?= 10
INSERTION_TOLERANCE ?= 8
ALIGNMENT_TOLERANCE ?= 25
TARGETS_THREADS ?= 4
TARGETS_LOCKUP_CELL ?= DLLx1_ASAP7_75t_L
TARGETS_TILE_DB ?= build/atu_tile/6_final.odb
TARGETS_TOP_DB ?= build/atu_top/6_final.odb
TARGETS_TILE_SPEF_SS ?= build/signoff/atu_tile/parasitics/SS.spef
TARGETS_TILE_SPEF_FF ?= build/signoff/atu_tile/parasitics/FF.spef
TARGETS_TOP_SPEF_SS ?= build/signoff/atu_top/parasitics/SS.spef
TARGETS_TOP_SPEF_FF ?= build/signoff/atu_top/parasitics/FF.spef
TARGETS_LIBS_SS = $(LIB_FILES)
TARGETS_LIBS_FF = $(FAST_LIB_FILES)
TARGETS_VIEW_SS ?= build/atu_tile/final/atu_tile.lib
TARGETS_VIEW_FF ?= build/atu_tile/final/atu_tile_fast.lib
TARGETS_INSERTION_SS ?= build/atu_tile/final/atu_tile_slow.insertion
TARGETS_INSERTION_FF ?= build/atu_tile/final/atu_tile_fast.insertion

TARGETS_ENV = THREADS=$(TARGETS_THREADS) UTILIZATION_TARGET=$(UTILIZATION_TARGET) \
    UTILIZATION_TOLERANCE=$(UTILIZATION_TOLERANCE) SLVT_LIMIT=$(SLVT_LIMIT) CHANNEL_MAX=$(CHANNEL_MAX) \
    INSERTION_TOLERANCE=$(INSERTION_TOLERANCE) ALIGNMENT_TOLERANCE=$(ALIGNMENT_TOLERANCE) \
    GATED_MEAN_BOUND=$(GATED_MEAN_BOUND) GATED_LATEST_BOUND=$(GATED_LATEST_BOUND) \
    FREE_SPREAD_BOUND=$(FREE_SPREAD_BOUND)

# $(call targets_session,LOG,ENVIRONMENT): make goes on after a failed
# session, whose log then holds its FAIL line
define targets_session
	-$(call layout,scripts/targets.tcl,$(TARGETS_DIR)/$(1).log,$(TARGETS_ENV) $(2))

endef

TILE_FIGURE = $$(sed -n 's/^figure $(1) //p' $(TARGETS_DIR)/area_atu_tile.log)

# Cells and channels of each level, the tile's insertion delay, the
# alignment of axil_clk at the top, and the free and gated registers' arrivals
# at both levels, one corner a session. The tile's own
# constraints leave out the driving cells here, as its timing view does.
targets:
	@rm -rf $(TARGETS_DIR) && mkdir -p $(TARGETS_DIR)
	grep -v '^set_driving_cell' constraints/atu_tile.func.sdc > $(TARGETS_DIR)/atu_tile.view.sdc
	$(call targets_session,area_atu_tile,TARGET=area LEVEL=atu_tile DB=$(TARGETS_TILE_DB))
	$(call targets_session,area_atu_top,TARGET=area LEVEL=atu_top DB=$(TARGETS_TOP_DB) \
	    TILE_CELLS=$(call TILE_FIGURE,cells) TILE_SLVT_CELLS=$(call TILE_FIGURE,slvt_cells))
	$(foreach corner,SS FF,$(call targets_session,insertion_$(corner),TARGET=insertion CORNER=$(corner) LEVEL=atu_tile \
	    DB=$(TARGETS_TILE_DB) SPEF=$(TARGETS_TILE_SPEF_$(corner)) SDC=$(TARGETS_DIR)/atu_tile.view.sdc \
	    LIB_FILES="$(TARGETS_LIBS_$(corner))" MACRO_LIBS= VIEW_LIB=$(TARGETS_VIEW_$(corner)) TREE_SIGNATURE=build/atu_top/4_cts.sig \
	    INSERTION_FILE=$(TARGETS_INSERTION_$(corner)) ROUTED_SIGNATURE=build/atu_top/5_3_eco.sig))
	$(foreach corner,SS FF,$(call targets_session,clocks_$(corner),TARGET=clocks CORNER=$(corner) LEVEL=atu_top \
	    DB=$(TARGETS_TOP_DB) SPEF=$(TARGETS_TOP_SPEF_$(corner)) SDC=constraints/atu_top.func.sdc \
	    LIB_FILES="$(TARGETS_LIBS_$(corner))" MACRO_LIBS=$(TARGETS_VIEW_$(corner)) \
	    TILE_INSERTION=$$(sed -n 's/^figure insertion_ps //p' $(TARGETS_DIR)/insertion_$(corner).log)))
	$(foreach corner,SS FF,$(call targets_session,gates_$(corner),TARGET=gates CORNER=$(corner) LEVEL=atu_top \
	    DB=$(TARGETS_TOP_DB) SPEF=$(TARGETS_TOP_SPEF_$(corner)) SDC=constraints/atu_top.func.sdc \
	    LIB_FILES="$(TARGETS_LIBS_$(corner))" MACRO_LIBS=$(TARGETS_VIEW_$(corner)) CLOCK_GATE_CELL="$(CLOCK_GATE_CELL)" \
	    LOCKUP_CELL=$(TARGETS_LOCKUP_CELL) TILE_INSERTION=$$(sed -n 's/^figure insertion_ps //p' $(TARGETS_DIR)/insertion_$(corner).log)))
	$(foreach corner,SS FF,$(call targets_session,tile_gates_$(corner),TARGET=gates CORNER=$(corner) LEVEL=atu_tile \
	    DB=$(TARGETS_TILE_DB) SPEF=$(TARGETS_TILE_SPEF_$(corner)) SDC=$(TARGETS_DIR)/atu_tile.view.sdc \
	    LIB_FILES="$(TARGETS_LIBS_$(corner))" MACRO_LIBS= CLOCK_GATE_CELL="$(CLOCK_GATE_CELL)" LOCKUP_CELL=$(TARGETS_LOCKUP_CELL)))
	@python3 scripts/check_lines.py --name targets --passes 23 \
	    $(foreach session,area_atu_tile area_atu_top insertion_SS insertion_FF clocks_SS clocks_FF gates_SS gates_FF tile_gates_SS tile_gates_FF,$(TARGETS_DIR)/$(session).log)

.DEFAULT_GOAL := $(release_default_goal)
