# Scan check against planted faults

SCAN_FAULTS_DIR := build/scan_faults

# Revision B's routed netlists as the scan check writes them: run make
# check-scan-revb first. They are not prerequisites here, so that this
# test never starts the flow.
.PHONY: test-scan-faults
test-scan-faults: $(CHECK_CELLS)
	@mkdir -p $(SCAN_FAULTS_DIR)
	SCAN_FAULTS_DIR=$(SCAN_FAULTS_DIR) GATE_SIM="$(CHECK_GATE_SIM)" CHECK_CELLS="$(CHECK_CELLS)" SRAM_MODEL=$(SRAM_MODEL) \
	  TOP_NETLIST=$(TOP_REVB_CHECK)/netlist.v JOIN_NETLIST=$(JOIN_REVB_CHECK)/netlist.v \
	  TOP_CHAINS=$(TOP_REVB_DIR)/scan_chains.txt JOIN_CHAINS=$(JOIN_REVB_DIR)/scan_chains.txt \
	  bash tests/scan/run_tests.sh 2>&1 | tee $(SCAN_FAULTS_DIR)/run.log
