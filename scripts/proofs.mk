# Mutant proofs (make -f scripts/proofs.mk mutant-proofs)

proofs_default_goal := $(.DEFAULT_GOAL)

PROOF_DIR := build/proofs
PROOF_TIMEOUT ?= 1800

.PHONY: mutant-proofs

# The survivors must be proved, and the three checks on bad inputs must fail.
mutant-proofs:
	python3 tests/formal/mutant_proofs.py --out $(PROOF_DIR) --timeout $(PROOF_TIMEOUT)

.DEFAULT_GOAL := $(proofs_default_goal)
