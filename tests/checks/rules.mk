# Bad-input tests of the project's own checks: reset, equivalence and the flow gate

CHECK_FAULTS_DIR := build/check_faults

.PHONY: test-checks test-check-reset test-check-equiv test-flow-gate
test-checks: test-check-reset test-check-equiv test-flow-gate

# Patched RTL, and its netlist from the flow's synthesis, against the
# reset check. The design as it is runs first and must pass.
test-check-reset: $(CHECK_CELLS)
	@mkdir -p $(CHECK_FAULTS_DIR)
	CHECK_FAULTS_DIR=$(CHECK_FAULTS_DIR) RTL_SIM="$(CHECK_RTL_SIM)" GATE_SIM="$(CHECK_GATE_SIM)" SYNTH_RUN="$(SYNTH_RUN)" \
	  CHECK_CELLS="$(CHECK_CELLS)" SRAM_MODEL=$(SRAM_MODEL) JOIN_RTL="$(JOIN_RTL)" TOP_RTL="$(TOP_RTL)" \
	  JOIN_NETLIST=$(JOIN_DIR)/synth.v TOP_NETLIST=$(TOP_DIR)/synth.v JOIN_SDC=$(JOIN_SDC) TOP_SDC=$(TOP_SDC) \
	  SLOW_LIBS="$(SLOW_LIBS)" TOP_PARTITION_LIB=$(TOP_PARTITION_LIB) DONT_USE="$(DONT_USE)" \
	  KEEP_CELLS="$(KEEP_CELLS)" TOP_KEEP_CELLS="$(TOP_KEEP_CELLS)" \
	  bash tests/checks/reset_faults.sh 2>&1 | tee $(CHECK_FAULTS_DIR)/reset.log

# Changed gates, a wall budget too short and a missing netlist against the
# equivalence driver, on the partition's routed netlist
test-check-equiv:
	@mkdir -p $(CHECK_FAULTS_DIR)
	CHECK_FAULTS_DIR=$(CHECK_FAULTS_DIR) EQUIV_DRIVER=$(CHECK_EQUIV) EQUIV_NETLIST_GOOD=$(JOIN_CHECK)/netlist.v \
	  JOIN_RTL="$(JOIN_RTL)" SLOW_LIBS="$(SLOW_LIBS)" \
	  bash tests/checks/equiv_faults.sh 2>&1 | tee $(CHECK_FAULTS_DIR)/equiv.log

# Routed reports with misses, listed and not, and reports cut short
test-flow-gate:
	@mkdir -p $(CHECK_FAULTS_DIR)
	CHECK_FAULTS_DIR=$(CHECK_FAULTS_DIR) bash tests/checks/flow_gate.sh 2>&1 | tee $(CHECK_FAULTS_DIR)/flow_gate.log
