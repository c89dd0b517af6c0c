# Lockstep simulation of the frozen release RTL against the working RTL

lockstep_default_goal := $(.DEFAULT_GOAL)

LOCKSTEP_DIR := build/lockstep
LOCKSTEP_FROZEN ?= b119337
LOCKSTEP_SEEDS ?= 1 2 3
LOCKSTEP_RANDOM_START ?= 4
LOCKSTEP_CYCLES ?= 100000
LOCKSTEP_THREADS ?= 3

# LOCKSTEP_OVERLAY=DIR runs a candidate whose files in DIR replace or join
# the working RTL; LOCKSTEP_FAULT=NAME adds one of the harness's known faults.
LOCKSTEP_OVERLAY ?=
LOCKSTEP_FAULT ?=
LOCKSTEP_FAULTS ?= ctx_bit pin_hold readout_gate readout_reset table_gate
# Faults that only a random start state shows run from one
LOCKSTEP_FAULTS_RANDOM_START ?= readout_reset

lockstep_options = --frozen $(LOCKSTEP_FROZEN) --threads $(LOCKSTEP_THREADS) --cycles $(LOCKSTEP_CYCLES) \
    $(if $(LOCKSTEP_OVERLAY),--overlay $(LOCKSTEP_OVERLAY))

.PHONY: lockstep lockstep-bench lockstep-fault lockstep-formal

# Every seed prints two PASS lines, the ports and the traffic. Only the
# four-state seeds see an unknown output.
lockstep: lockstep-four-state
	python3 tests/lockstep/lockstep.py --out $(LOCKSTEP_DIR)/run $(lockstep_options) \
	    --seeds "$(LOCKSTEP_SEEDS)" --random-start "$(LOCKSTEP_RANDOM_START)" $(if $(LOCKSTEP_FAULT),--fault $(LOCKSTEP_FAULT))
	@python3 scripts/check_lines.py --name lockstep \
	    --passes $$(( 2 * $(words $(LOCKSTEP_SEEDS) $(LOCKSTEP_RANDOM_START)) )) \
	    $(foreach seed,$(LOCKSTEP_SEEDS),$(LOCKSTEP_DIR)/run/seed_$(seed).log) \
	    $(foreach seed,$(LOCKSTEP_RANDOM_START),$(LOCKSTEP_DIR)/run/random_start_$(seed).log)

# The locked bench's runs with the pair in place of atu_top
lockstep-bench:
	python3 tests/lockstep/lockstep.py --out $(LOCKSTEP_DIR)/bench $(lockstep_options) --bench
	@python3 scripts/check_lines.py --name lockstep-bench \
	    --passes $(shell python3 -c 'import json; print(len(json.load(open("design.json"))["bench"]["plusargs"]))') \
	    $(LOCKSTEP_DIR)/bench/verdict.txt

# Each known fault must make the run fail: a mismatch at the ports or at a
# unit output, or one of the design's own gate assertions
lockstep-fault:
	mkdir -p $(LOCKSTEP_DIR)
	@for fault in $(LOCKSTEP_FAULTS); do \
	    case " $(LOCKSTEP_FAULTS_RANDOM_START) " in \
	        *" $$fault "*) start='--seeds "" --random-start 4'; run=random_start_4;; \
	        *) start='--seeds 1'; run=seed_1;; \
	    esac; \
	    eval python3 tests/lockstep/lockstep.py --out $(LOCKSTEP_DIR)/fault_$$fault $(lockstep_options) $$start \
	        --fault $$fault > $(LOCKSTEP_DIR)/fault_$$fault.log 2>&1; \
	    log=$(LOCKSTEP_DIR)/fault_$$fault/$$run.log; \
	    if grep -q '^LOCKSTEP \(INTERNAL \)\?MISMATCH\|Assertion failed' $$log && grep -q '^FAIL ' $$log; then \
	        echo "PASS lockstep-fault $$fault: seen as $$( { grep -m1 -A1 '^LOCKSTEP MISMATCH' $$log; \
	            grep -m1 '^LOCKSTEP INTERNAL MISMATCH' $$log; grep -m1 'Assertion failed' $$log; } | tr -s ' \n' ' ')"; \
	    else \
	        echo "FAIL lockstep-fault $$fault: no mismatch reported (see $(LOCKSTEP_DIR)/fault_$$fault)"; \
	    fi; \
	done > $(LOCKSTEP_DIR)/fault_verdict.txt
	@python3 scripts/check_lines.py --name lockstep-fault --passes $(words $(LOCKSTEP_FAULTS)) $(LOCKSTEP_DIR)/fault_verdict.txt

# Unit proof of the readout chain, frozen against working, and the same
# proof on a known fault, which must be refuted
LOCKSTEP_PROOF_ENGINE ?= smtbmc z3
LOCKSTEP_PROOF_FAULT ?= pin_hold

lockstep-formal:
	mkdir -p $(LOCKSTEP_DIR)
	-python3 tests/lockstep/unit_equiv.py --out $(LOCKSTEP_DIR)/unit_readout_chain --frozen $(LOCKSTEP_FROZEN) \
	    $(if $(LOCKSTEP_OVERLAY),--overlay $(LOCKSTEP_OVERLAY)) --engine "$(LOCKSTEP_PROOF_ENGINE)" \
	    > $(LOCKSTEP_DIR)/unit_verdict.txt 2>&1
	-python3 tests/lockstep/unit_equiv.py --out $(LOCKSTEP_DIR)/unit_readout_chain_fault --frozen $(LOCKSTEP_FROZEN) \
	    $(if $(LOCKSTEP_OVERLAY),--overlay $(LOCKSTEP_OVERLAY)) --engine "$(LOCKSTEP_PROOF_ENGINE)" \
	    --fault $(LOCKSTEP_PROOF_FAULT) >> $(LOCKSTEP_DIR)/unit_verdict.txt 2>&1
	@python3 scripts/check_lines.py --name lockstep-formal --passes 2 $(LOCKSTEP_DIR)/unit_verdict.txt

# The same seeds in the four-state simulator
include tools/lockstep.mk

.DEFAULT_GOAL := $(lockstep_default_goal)
