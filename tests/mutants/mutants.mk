# Mutant proofs

.PHONY: mutant-proofs

# Prove the request stage's reset mutant equal to the original outside reset, and see the proof fail on a 1-cycle reset
mutant-proofs:
	tests/mutants/run.sh
