# Unit benches of the register file, the join control and the join core,
# each run on the RTL and then on copies with one fault planted, which its
# own checks must catch

UNIT_FAULT_CASES := tests/cases/unit/faults.toml
UNIT_OUT ?= build/unit
UNIT_SIM ?= $(MUTANT_SIM)

# Every bench and fault, or one fault with UNIT_ONLY=NAME
.PHONY: test-unit
test-unit:
	@mkdir -p $(UNIT_OUT)
	UNIT_SIM='$(UNIT_SIM)' python3 tests/unit/run_faults.py --cases $(UNIT_FAULT_CASES) --out $(UNIT_OUT)/faults \
	  $(addprefix --only ,$(UNIT_ONLY)) 2>&1 | tee $(UNIT_OUT)/faults.log
