# OWN CHECKS IN SIMULATION
# Both runs are four-state, so that a register left without reset shows as X.
check-reset-x: $(RESET_X_FILES)
	mkdir -p $(OWN_CHECKS_DIR)/reset_x
	$(SIM_TOOL) sim --top reset_harness --cache $(OWN_CHECKS_DIR)/reset_x/cache -nospecify -v $(KIT_MODELS) \
	    $(RESET_X_FILES) > $(OWN_CHECKS_DIR)/reset_x/sim.log 2>&1 || { tail -n 30 $(OWN_CHECKS_DIR)/reset_x/sim.log; exit 1; }
	grep -E '^(core samples|RESET X)' $(OWN_CHECKS_DIR)/reset_x/sim.log
	grep -qx 'RESET X PASS' $(OWN_CHECKS_DIR)/reset_x/sim.log

# The chain trace writes the lengths for the run even when it finds another fault, so that
# the shift shows what the fault does. No lengths means a broken chain, and no run.
check-scan: $(SCAN_NETLIST) checks/scan_chains.py checks/scan_harness.sv
	mkdir -p $(OWN_CHECKS_DIR)/scan
	status=0; \
	python3 checks/scan_chains.py $(SCAN_NETLIST) $(OWN_CHECKS_DIR)/scan | tee $(OWN_CHECKS_DIR)/scan/trace.log || status=1; \
	test -s $(OWN_CHECKS_DIR)/scan/chains.args || exit 1; \
	$(SIM_TOOL) sim --top scan_harness --cache $(OWN_CHECKS_DIR)/scan/cache -nospecify \
	    -f $(OWN_CHECKS_DIR)/scan/chains.args $(addprefix -v ,$(SCAN_CELL_MODELS)) $(SCAN_FILES) \
	    > $(OWN_CHECKS_DIR)/scan/sim.log 2>&1 || status=1; \
	grep -E '^(chain [0-9]+ cycle|chain [0-9]+:|SCAN SHIFT)' $(OWN_CHECKS_DIR)/scan/sim.log || tail -n 30 $(OWN_CHECKS_DIR)/scan/sim.log; \
	grep -qx 'SCAN SHIFT PASS' $(OWN_CHECKS_DIR)/scan/sim.log || status=1; \
	exit $$status
