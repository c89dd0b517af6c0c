# Granite-ATU: synthesis, floorplan, scan, placement, clock tree, routing and
# GDS of the tile and the top.
# Each level's stages live in flow/stages.mk and rerun only when the content
# of their inputs or settings changes.

LEVEL_MAKE = $(MAKE) --no-print-directory -f flow/stages.mk
THREADS ?= 8

.PHONY: all tile top tile-% top-% check early equiv clean ci layout layout-tile layout-top signoff

all: tile top

tile:
	$(LEVEL_MAKE) LEVEL=atu_tile views picture check

top: tile
	$(LEVEL_MAKE) LEVEL=atu_top place picture check

tile-%:
	$(LEVEL_MAKE) LEVEL=atu_tile $*

top-%: tile
	$(LEVEL_MAKE) LEVEL=atu_top $*

# Floorplan and scan targets of both placed levels
check: tile
	$(LEVEL_MAKE) LEVEL=atu_top check

# Constraints and taps of each placed level, against the sign-off limits
early: all
	signoff run signoff/atu_tile.toml --early build/atu_tile/3_place.def --out build/signoff_early/atu_tile
	signoff run signoff/atu_top.toml --early build/atu_top/3_place.def --out build/signoff_early/atu_top

# Equivalence of each level's routed netlist with its RTL
equiv: layout
	$(LEVEL_MAKE) LEVEL=atu_tile equiv
	$(LEVEL_MAKE) LEVEL=atu_top equiv

# Clock tree, routing, GDS, final views and pictures of each level. The top
# reads the tile's final views and GDS.
layout: layout-tile layout-top

layout-tile:
	$(LEVEL_MAKE) LEVEL=atu_tile gds final-views final-picture

layout-top: layout-tile tile
	$(LEVEL_MAKE) LEVEL=atu_top gds final-picture

# Release run: sign-off of each level, one at a time, then the project's
# own checks on the signed databases, with one summary
signoff: layout
	$(MAKE) --no-print-directory release

clean:
	rm -rf build/atu_tile build/atu_top build/signoff_early build/signoff

# Checks of every landing (.ci/run)
ci:
	scripts/ci.sh

# Scan shift simulation and control outputs after reset
include scripts/checks.mk

# Static IR drop: the top grid with lumped tiles, and the drop at each tile instance
include scripts/ir.mk

# Flat timing across the hierarchy, each level alone beside it
include scripts/flat_timing.mk

# Sign-off and every check above, with a summary in build/release
include scripts/release.mk

# Hand-off views of both levels, their read-back and a close view of the routed top
include scripts/handoff.mk

# Mutant proofs, and the power-virus duty and the proofs' assumptions in the bench runs
include scripts/proofs.mk
include tests/virus/virus.mk

# Repair buffers of the routed top by class
include scripts/buffers.mk

# The top's clk trunk, drawn from the routed DEF (Python with KLayout's module)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)
TRUNK_IMAGE := doc/images/atu_top_trunk.png
.PHONY: trunk-picture
trunk-picture: $(TRUNK_IMAGE)
$(TRUNK_IMAGE): build/atu_top/6_final.def scripts/trunk_picture.py
	$(KLAYOUT_PYTHON) scripts/trunk_picture.py --def build/atu_top/6_final.def --output $@ --width 260

# The tile's trunk with its local trees and clock gates
TILE_TRUNK_IMAGE := doc/images/atu_tile_trunk.png
.PHONY: tile-trunk-picture
tile-trunk-picture: $(TILE_TRUNK_IMAGE)
$(TILE_TRUNK_IMAGE): build/atu_tile/6_final.def scripts/trunk_picture.py
	$(KLAYOUT_PYTHON) scripts/trunk_picture.py --def build/atu_tile/6_final.def --local --output $@ --width 300

# Power by unit and class at both levels, at virus and sustained activity
include scripts/power.mk

# Lockstep simulation of the frozen release RTL against the working RTL
include scripts/lockstep.mk
