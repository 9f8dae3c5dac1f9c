# Survivors of sign-off's mutant draws, settled by unit bench or by proof

include tools/mutants.mk

MUTANT_CASES := tests/cases/mutants/mutants.toml
MUTANT_OUT ?= build/mutants_settle
MUTANT_PROOF_WALL_S ?= 600

# Every case, or one with MUTANT_ONLY=NAME
.PHONY: test-mutants
test-mutants:
	MUTANT_SIM='$(MUTANT_SIM)' MUTANT_PROOF=$(MUTANT_PROOF) MUTANT_LIBS="$(SLOW_LIBS)" \
	  MUTANT_PROOF_WALL_S=$(MUTANT_PROOF_WALL_S) \
	  python3 tests/mutants/run_mutants.py --cases $(MUTANT_CASES) --out $(MUTANT_OUT) \
	  $(addprefix --only ,$(MUTANT_ONLY))
