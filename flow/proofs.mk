# Equivalence proofs of surviving mutants of the top's draw

PROOF_OUT := build/proofs

.PHONY: prove-mutants prove-mutant-90 prove-mutant-109

prove-mutants: prove-mutant-90 prove-mutant-109

# Histogram bank 0: every operation writes its word back
prove-mutant-90:
	bash flow/scripts/prove_mutant.sh tests/cases/mutant_90.patch tb/aff_histogram_proof.sv histogram_proof \
		"smtbmc z3" $(PROOF_OUT)/mutant_90

# Bank slice: the bank address moves while the chip enable is low
prove-mutant-109:
	bash flow/scripts/prove_mutant.sh tests/cases/mutant_109.patch tb/aff_bank_slice_proof.sv slice_proof \
		"abc pdr" $(PROOF_OUT)/mutant_109
