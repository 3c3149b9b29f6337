# Formal proofs beside sign-off

.PHONY: mutant-proofs

# Prove that the mutants which the bench cannot tell apart change no output
# PROOF_BREAK=1 proves in each place a mutant that does change an output, so every proof fails.
PROOF_BREAK ?= 0
# The ob_ready proof has taken from 870 s to 1300 s of pdr on a loaded machine.
PROOF_LIMIT ?= 2400
mutant-proofs:
	$(PYTHON) tests/formal/mutant_proofs.py --out $(BUILD)/formal/mutants --limit $(PROOF_LIMIT) \
	  $(if $(filter 1,$(PROOF_BREAK)),--break)
