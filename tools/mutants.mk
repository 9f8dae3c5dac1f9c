# Tool settings for the mutant tests

# Unit bench on four threads; the runner fills in the files, top and seed
MUTANT_SIM = $(SIM_RUN) --threads 4 {files} --top {top} --seed {seed}

# Equivalence of a mutated unit with its original
MUTANT_PROOF = tools/mutant_proof.sh
