# Lockstep seeds in the four-state simulator (poppy), which also sees an
# unknown output after reset

tools_lockstep_default_goal := $(.DEFAULT_GOAL)

include tools/tools.mk
include tools/sim.mk

LOCKSTEP_FOUR_STATE_SEEDS ?= 1 2

.PHONY: lockstep-four-state

lockstep-four-state:
	python3 tests/lockstep/lockstep.py --out $(LOCKSTEP_DIR)/four_state $(lockstep_options) --prepare-only \
	    $(if $(LOCKSTEP_FAULT),--fault $(LOCKSTEP_FAULT))
	@for seed in $(LOCKSTEP_FOUR_STATE_SEEDS); do \
	    log=$(LOCKSTEP_DIR)/four_state/seed_$$seed.log; \
	    { printf '%s\n' +seed=$$seed +cycles=$(LOCKSTEP_CYCLES); cat $(LOCKSTEP_DIR)/four_state/files.f; } \
	        > $(LOCKSTEP_DIR)/four_state/seed_$$seed.f; \
	    $(call simulate,$(LOCKSTEP_DIR)/four_state/seed_$$seed.f,lockstep_tb,$$log) \
	        || echo "FAIL lockstep four-state seed $$seed: the simulator exited with status $$?" >> $$log; \
	done
	@python3 scripts/check_lines.py --name lockstep-four-state --passes $$(( 2 * $(words $(LOCKSTEP_FOUR_STATE_SEEDS)) )) \
	    $(foreach seed,$(LOCKSTEP_FOUR_STATE_SEEDS),$(LOCKSTEP_DIR)/four_state/seed_$(seed).log)

.DEFAULT_GOAL := $(tools_lockstep_default_goal)
