# Equivalence proofs of the mutants that the partition's mutants check leaves alive
PYTHON ?= python3
PROOF_JOBS ?= 3

.PHONY: mutant-proofs mutant-proofs-negative

mutant-proofs:
	$(PYTHON) tests/proofs/run_proofs.py prove --jobs $(PROOF_JOBS)

mutant-proofs-negative:
	$(PYTHON) tests/proofs/run_proofs.py negative --jobs $(PROOF_JOBS)
