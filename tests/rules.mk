# Reference model and testbench

MODEL_DIR := build/refmodel
MODEL_FILES := model/kmb_model_pkg.sv model/kmb_model_check.sv

.PHONY: test refmodel bench bench-kmb_top bench-kmb_join

# Test command: the model's self-check, then the bench at both levels, on
# revision A's RTL and on revision B's
test: refmodel bench bench-revb

# Check the reference model's join walk against the brute-force map
refmodel: $(MODEL_DIR)/check.ok
$(MODEL_DIR)/check.ok: $(MODEL_FILES)
	@mkdir -p $(MODEL_DIR)
	$(call sim_check,$(MODEL_FILES),kmb_model_check,1) 2>&1 | tee $(MODEL_DIR)/check.log
	@grep -q '^[0-9]* passed, 0 failed$$' $(MODEL_DIR)/check.log
	@touch $@

# Bench runs as sign-off judges them, at each level
bench: bench-kmb_top bench-kmb_join
bench-kmb_top bench-kmb_join: bench-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench

# Coverage and mutants as sign-off measures them, at each level
# Each level writes to a folder of its own under $(CHECK_OUT), so that the
# level's default sign-off folder is left to the whole run
CHECK_OUT ?= build
CHECK_JOBS ?= 4
LEVEL_CONFIGS := kmb_top kmb_join

.PHONY: coverage mutants $(addprefix coverage-,$(LEVEL_CONFIGS)) $(addprefix mutants-,$(LEVEL_CONFIGS))
coverage: $(addprefix coverage-,$(LEVEL_CONFIGS))
mutants: $(addprefix mutants-,$(LEVEL_CONFIGS))

$(addprefix coverage-,$(LEVEL_CONFIGS)): coverage-%:
	$(SIGNOFF) run signoff/$*.toml --only coverage -j $(CHECK_JOBS) --out $(CHECK_OUT)/coverage/$*

$(addprefix mutants-,$(LEVEL_CONFIGS)): mutants-%:
	$(SIGNOFF) run signoff/$*.toml --only mutants -j $(CHECK_JOBS) --out $(CHECK_OUT)/mutants/$*

# Bad-input tests of the layer-by-layer comparison of revisions A and B
.PHONY: test-xor
test-xor:
	PLATFORM_DIR=$(PLATFORM_DIR) bash tests/xor/run_tests.sh
