# Flat timing of atu_top across its hierarchy, each level alone beside it

flat_timing_default_goal := $(.DEFAULT_GOAL)

include tools/tools.mk
include flow/kit.mk

# Inputs. The defaults are the final databases' files; any of them can be
# given on make's command line to time other ones.
FLAT_TIMING_TOP_NETLIST ?= build/atu_top/6_final.v
FLAT_TIMING_TOP_SPEF ?= build/atu_top/6_final.spef
FLAT_TIMING_TILE_NETLIST ?= build/atu_tile/6_final.v
FLAT_TIMING_TILE_SPEF ?= build/atu_tile/6_final.spef
FLAT_TIMING_TILE_LIB_slow ?= build/atu_tile/final/atu_tile.lib
FLAT_TIMING_TILE_LIB_fast ?= build/atu_tile/final/atu_tile_fast.lib
FLAT_TIMING_LIBS_slow = $(LIB_FILES)
FLAT_TIMING_LIBS_fast = $(FAST_LIB_FILES)

# Threads of each session. Sessions run side by side under make -j.
FLAT_TIMING_THREADS ?= 4
FLAT_TIMING_DIR := build/flat_timing

FLAT_TIMING_VIEWS := flat top tile
FLAT_TIMING_MODES := func shift
FLAT_TIMING_CORNERS := slow fast
FLAT_TIMING_LOGS := $(foreach view,$(FLAT_TIMING_VIEWS),$(foreach mode,$(FLAT_TIMING_MODES),\
    $(foreach corner,$(FLAT_TIMING_CORNERS),$(FLAT_TIMING_DIR)/$(view)/$(mode)_$(corner).log)))

.PHONY: flat-timing flat-timing-sessions $(FLAT_TIMING_LOGS)

# One session: build/flat_timing/VIEW/MODE_CORNER.log, reports beside it in
# build/flat_timing/VIEW/MODE_CORNER/. A failed session is judged by the
# summary, so make goes on to the others.
flat_timing_word = $(word $(1),$(subst /, ,$(subst _, ,$*)))
$(FLAT_TIMING_LOGS): $(FLAT_TIMING_DIR)/%.log:
	@rm -rf $(basename $@) && mkdir -p $(@D)
	@echo "flat-timing: $(basename $@)"
	-@VIEW=$(call flat_timing_word,1) MODE=$(call flat_timing_word,2) CORNER=$(call flat_timing_word,3) \
	    OUT=$(basename $@) THREADS=$(FLAT_TIMING_THREADS) \
	    SDC=constraints/$(if $(filter tile,$(call flat_timing_word,1)),atu_tile,atu_top).$(call flat_timing_word,2).sdc \
	    LIB_FILES="$(FLAT_TIMING_LIBS_$(call flat_timing_word,3))" \
	    TOP_NETLIST=$(FLAT_TIMING_TOP_NETLIST) TOP_SPEF=$(FLAT_TIMING_TOP_SPEF) \
	    TILE_NETLIST=$(FLAT_TIMING_TILE_NETLIST) TILE_SPEF=$(FLAT_TIMING_TILE_SPEF) \
	    TILE_LIB=$(FLAT_TIMING_TILE_LIB_$(call flat_timing_word,3)) \
	    REFERENCE_RESULT=$(FLAT_TIMING_DIR)/top/$(call flat_timing_word,2)_$(call flat_timing_word,3)/result.txt \
	    $(LAYOUT_TOOL) -exit scripts/flat_timing.tcl > $@ 2>&1; echo "exit code $$?" >> $@
	@grep -E '^(PASS|FAIL) ' $@ || echo "no verdict in $@"

# A flat session takes its port references from the top's own session
$(foreach mode,$(FLAT_TIMING_MODES),$(foreach corner,$(FLAT_TIMING_CORNERS),\
    $(eval $(FLAT_TIMING_DIR)/flat/$(mode)_$(corner).log: $(FLAT_TIMING_DIR)/top/$(mode)_$(corner).log)))

flat-timing-sessions: $(FLAT_TIMING_LOGS)

# Summary: every session must pass, which for the flat view means no
# negative setup or hold slack.
flat-timing: flat-timing-sessions
	@{ printf '%-5s %-6s %-5s %9s %10s %9s %9s %9s %9s %9s %9s %10s %9s %6s\n' view mode corner \
	    setup_wns setup_tns hold_wns hold_tns setup_in setup_out hold_in hold_out tile_setup tile_hold time_s; \
	  for log in $(FLAT_TIMING_LOGS); do result=$${log%.log}/result.txt; \
	    if [ -f $$result ]; then awk '{ value[$$1] = $$2 } END { \
	      printf "%-5s %-6s %-5s %9s %10s %9s %9s %9s %9s %9s %9s %10s %9s %6s\n", value["view"], value["mode"], value["corner"], \
	      value["setup_wns_ps"], value["setup_tns_ps"], value["hold_wns_ps"], value["hold_tns_ps"], \
	      value["boundary_setup_in_ps"], value["boundary_setup_out_ps"], value["boundary_hold_in_ps"], \
	      value["boundary_hold_out_ps"], value["tile_setup_wns_ps"], value["tile_hold_wns_ps"], value["seconds"] }' $$result; \
	    else echo "$$log: no result"; fi; done; } | tee $(FLAT_TIMING_DIR)/summary.txt
	@python3 scripts/check_lines.py --name flat-timing --passes $(words $(FLAT_TIMING_LOGS)) $(FLAT_TIMING_LOGS)

.DEFAULT_GOAL := $(flat_timing_default_goal)
