# Bench runs under the tile probe (make -f tests/virus/virus.mk TARGET)

virus_default_goal := $(.DEFAULT_GOAL)

include tools/tools.mk
include tools/sim.mk

VIRUS_DIR := build/virus
VIRUS_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json)
CELL_MODEL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# 16 lanes, 8 tiles' rescales, key and value inversion, length, the bench
# and 8 tiles' inputs
VIRUS_PASSES := 36

.PHONY: virus-duty virus-weakened probe-runs FORCE

$(VIRUS_DIR)/cells.v: design.json
	mkdir -p $(VIRUS_DIR)
	python3 scripts/scan/cell_models.py --models $(CELL_MODEL_DIR) --output $@ $(VIRUS_RTL)

# PROBE_BREAK=head runs a copy of the RTL whose table builder never writes
# the head constants, and PROBE_BREAK=key_end one whose spine gives the tiles
# a key end with every key beat, to see the tile-input check fail.
PROBE_BREAK ?=
BROKEN_FILE_head := atu_table_build.sv
BROKEN_EDIT_head := s/source_head_we <= head_pending;/source_head_we <= 1'b0;/
BROKEN_FILE_key_end := atu_tile_spine.sv
BROKEN_EDIT_key_end := s/key_end     <= key_end_in;/key_end     <= key_valid_in;/
BROKEN_FILE := $(BROKEN_FILE_$(PROBE_BREAK))
VIRUS_SOURCES = $(if $(PROBE_BREAK),$(patsubst rtl/$(BROKEN_FILE),$(VIRUS_DIR)/broken/$(BROKEN_FILE),$(VIRUS_RTL)),$(VIRUS_RTL))

$(VIRUS_DIR)/broken/$(BROKEN_FILE): rtl/$(BROKEN_FILE) FORCE
	mkdir -p $(dir $@)
	sed "$(BROKEN_EDIT_$(PROBE_BREAK))" $< > $@
	! cmp -s $< $@

FORCE:

# $(call virus_run,NAME,PLUSARGS)
define virus_run
	rm -rf $(VIRUS_DIR)/$(1) && mkdir -p $(VIRUS_DIR)/$(1)
	printf '%s\n' $(if $(findstring +test=,$(2)),,+test=power_virus) $(2) $(VIRUS_DIR)/cells.v $(VIRUS_SOURCES) tb/atu_tb.sv \
	    tests/virus/atu_virus_probe.sv > $(VIRUS_DIR)/$(1)/files.f
	$(call simulate,$(VIRUS_DIR)/$(1)/files.f,atu_virus_probe,$(VIRUS_DIR)/$(1)/sim.log) \
	    || echo "FAIL virus $(1): the simulator exited with status $$?" >> $(VIRUS_DIR)/$(1)/sim.log
	grep -q '^BENCH PASS' $(VIRUS_DIR)/$(1)/sim.log && echo "PASS bench $(1): BENCH PASS" >> $(VIRUS_DIR)/$(1)/sim.log \
	    || echo "FAIL bench $(1): no BENCH PASS" >> $(VIRUS_DIR)/$(1)/sim.log
endef

virus-duty: $(VIRUS_DIR)/cells.v $(if $(PROBE_BREAK),$(VIRUS_DIR)/broken/$(BROKEN_FILE))
	$(call virus_run,clean,)
	@python3 scripts/check_lines.py --name virus-duty --passes $(VIRUS_PASSES) $(VIRUS_DIR)/clean/sim.log

# Each weakened copy of the stimulus must fail the check of the duty that it
# misses.
virus-weakened: $(VIRUS_DIR)/cells.v
	python3 model/atu_cases.py --weaken repeat_beat --out $(VIRUS_DIR)/cases
	$(call virus_run,repeat_beat,+cases=$(VIRUS_DIR)/cases/power_virus_repeat_beat.hex)
	python3 model/atu_cases.py --weaken flat_block --out $(VIRUS_DIR)/cases
	$(call virus_run,flat_block,+cases=$(VIRUS_DIR)/cases/power_virus_flat_block.hex)
	python3 model/atu_cases.py --weaken key_gap --out $(VIRUS_DIR)/cases
	$(call virus_run,key_gap,+cases=$(VIRUS_DIR)/cases/power_virus_key_gap.hex)
	@status=0; \
	for pair in repeat_beat:'FAIL virus value inversion' flat_block:'FAIL virus rescales' key_gap:'FAIL virus lanes'; do \
	    weakness=$${pair%%:*}; expected=$${pair#*:}; \
	    if grep -q "^$$expected" $(VIRUS_DIR)/$$weakness/sim.log; then \
	        echo "PASS virus-weakened $$weakness: $$(grep -c '^FAIL' $(VIRUS_DIR)/$$weakness/sim.log) FAIL lines, first:"; \
	        grep -m 1 "^$$expected" $(VIRUS_DIR)/$$weakness/sim.log; \
	    else \
	        echo "FAIL virus-weakened $$weakness: no line '$$expected' in $(VIRUS_DIR)/$$weakness/sim.log"; status=1; \
	    fi; \
	done; exit $$status

# Every bench run but the random-start one, which needs the simulator's own
# random initialization, under the probe: the inputs that the mutant proofs
# assume hold in each.
probe-runs: $(VIRUS_DIR)/cells.v
	$(call virus_run,sustained,+test=sustained)
	$(call virus_run,power_virus,+test=power_virus)
	$(call virus_run,reset_core,+test=reset_core)
	$(call virus_run,reset_axil,+test=reset_axil)
	$(call virus_run,reset_both,+test=reset_both)
	$(call virus_run,stream_errors,+test=stream_errors)
	$(call virus_run,stalls,+test=stalls +seed=3)
	$(call virus_run,key_end_late,+test=key_end_late)
	$(call virus_run,axil,+test=axil)
	$(call virus_run,random,+test=random)
	$(call virus_run,value_scale,+test=value_scale)
	@python3 scripts/check_lines.py --name probe-runs --passes 126 \
	    $(addprefix $(VIRUS_DIR)/,$(addsuffix /sim.log,sustained power_virus reset_core reset_axil reset_both \
	    stream_errors stalls key_end_late axil random value_scale))

.DEFAULT_GOAL := $(virus_default_goal)
