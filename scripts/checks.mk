# Scan shift simulation of the placed levels, and known control outputs
# after reset in the RTL

# Rules here must not become the default goal of a Makefile that includes this
checks_default_goal := $(.DEFAULT_GOAL)

include tools/tools.mk
include tools/sim.mk

CHECK_DIR := build/scan_check
CELL_MODEL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# The furthest stage of each level that is not older than the stage before
# it. While the flow reruns a level, its later databases are left from the
# previous run and are skipped.
CHECK_STAGES := 3_place 4_cts 5_1_grt 5_2_route 6_final
latest_db = $(shell db=; for stage in $(CHECK_STAGES); do next=build/$(1)/$$stage.odb; \
    [ -f $$next ] || break; [ -z "$$db" ] || [ ! $$next -ot $$db ] || break; db=$$next; done; echo $$db)

# SCAN_BREAK=CHAIN:POSITION leaves one flop out of a tile chain in the copy
# of the netlist, to see the check fail.
SCAN_BREAK ?=

.PHONY: scan-shift reset-x

scan-shift: TILE_DIR := $(CHECK_DIR)/atu_tile
scan-shift: TOP_DIR := $(CHECK_DIR)/atu_top
scan-shift: TILE_DB := $(call latest_db,atu_tile)
scan-shift: TOP_DB := $(call latest_db,atu_top)
scan-shift:
	@test -n "$(TILE_DB)" || { echo "FAIL scan-shift: no placed database in build/atu_tile"; exit 1; }
	@test -n "$(TOP_DB)" || { echo "FAIL scan-shift: no placed database in build/atu_top"; exit 1; }
	rm -rf $(TILE_DIR) $(TOP_DIR) && mkdir -p $(TILE_DIR) $(TOP_DIR)

	# Netlists and cell models
	$(call layout,scripts/scan/netlist.tcl,$(TILE_DIR)/netlist.log,DB=$(TILE_DB) NETLIST=$(TILE_DIR)/netlist.v)
	$(call layout,scripts/scan/netlist.tcl,$(TOP_DIR)/netlist.log,DB=$(TOP_DB) NETLIST=$(TOP_DIR)/netlist.v)
	python3 scripts/scan/cell_models.py --models $(CELL_MODEL_DIR) --output $(CHECK_DIR)/cells.v $(TILE_DIR)/netlist.v $(TOP_DIR)/netlist.v
	$(if $(SCAN_BREAK),python3 scripts/scan/chains.py --netlist $(TILE_DIR)/netlist.v --top atu_tile --cells $(CHECK_DIR)/cells.v \
	    --report build/atu_tile/scan_chains.txt --json $(TILE_DIR)/unchanged.json --svh $(TILE_DIR)/unchanged.svh > /dev/null)
	$(if $(SCAN_BREAK),mv $(TILE_DIR)/netlist.v $(TILE_DIR)/unchanged.v && \
	    python3 scripts/scan/break_chain.py --netlist $(TILE_DIR)/unchanged.v --trace $(TILE_DIR)/unchanged.json \
	    --at $(SCAN_BREAK) --output $(TILE_DIR)/netlist.v)

	# Chains traced back from scan_out, against the flow's chain reports
	-python3 scripts/scan/chains.py --netlist $(TILE_DIR)/netlist.v --top atu_tile --cells $(CHECK_DIR)/cells.v \
	    --report build/atu_tile/scan_chains.txt --json $(TILE_DIR)/chains.json --svh $(TILE_DIR)/scan_chains.svh \
	    > $(TILE_DIR)/trace.log 2>&1
	-python3 scripts/scan/chains.py --netlist $(TOP_DIR)/netlist.v --top atu_top --cells $(CHECK_DIR)/cells.v \
	    --report build/atu_top/scan_chains.txt --block atu_tile=$(TILE_DIR)/netlist.v:$(TILE_DIR)/chains.json \
	    --json $(TOP_DIR)/chains.json --svh $(TOP_DIR)/scan_chains.svh > $(TOP_DIR)/trace.log 2>&1

	# Shift through the tile alone, then through the top with every tile
	printf '%s\n' +incdir+$(TILE_DIR) $(CHECK_DIR)/cells.v $(TILE_DIR)/netlist.v scripts/scan/scan_shift_tb.sv > $(TILE_DIR)/files.f
	printf '%s\n' +incdir+$(TOP_DIR) +define+ATU_TOP $(CHECK_DIR)/cells.v $(TILE_DIR)/netlist.v $(TOP_DIR)/netlist.v \
	    scripts/scan/scan_shift_tb.sv > $(TOP_DIR)/files.f
	-$(call simulate,$(TILE_DIR)/files.f,scan_shift_tb,$(TILE_DIR)/sim.log)
	-$(call simulate,$(TOP_DIR)/files.f,scan_shift_tb,$(TOP_DIR)/sim.log)

	@echo "scan-shift: $(TILE_DB) and $(TOP_DB)"
	@python3 scripts/check_lines.py --name scan-shift --passes 32 \
	    $(TILE_DIR)/trace.log $(TILE_DIR)/sim.log $(TOP_DIR)/trace.log $(TOP_DIR)/sim.log

# RESET_X_DROP=SIGNAL removes the reset assignment of one register in a copy
# of the RTL, to see the check fail.
RESET_X_DROP ?=
RESET_X_DIR := $(CHECK_DIR)/reset_x
RESET_X_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json)

reset-x:
	rm -rf $(RESET_X_DIR) && mkdir -p $(RESET_X_DIR)
	python3 scripts/scan/cell_models.py --models $(CELL_MODEL_DIR) --output $(RESET_X_DIR)/cells.v $(RESET_X_RTL)
	$(if $(RESET_X_DROP),python3 scripts/xcheck/drop_reset.py --signal $(RESET_X_DROP) --output $(RESET_X_DIR)/rtl $(RESET_X_RTL))
	printf '%s\n' $(RESET_X_DIR)/cells.v $(if $(RESET_X_DROP),$(addprefix $(RESET_X_DIR)/rtl/,$(notdir $(RESET_X_RTL))),$(RESET_X_RTL)) \
	    scripts/xcheck/reset_x_tb.sv > $(RESET_X_DIR)/files.f
	-$(call simulate,$(RESET_X_DIR)/files.f,reset_x_tb,$(RESET_X_DIR)/sim.log)
	@grep '^outputs unknown' $(RESET_X_DIR)/sim.log || true
	@python3 scripts/check_lines.py --name reset-x --passes 13 $(RESET_X_DIR)/sim.log

.DEFAULT_GOAL := $(checks_default_goal)
