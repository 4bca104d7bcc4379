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
	    -f $(OWN_CHECKS_DIR)/scan/chains.args $(addprefix -v ,$(CELL_MODELS)) $(SCAN_FILES) \
	    > $(OWN_CHECKS_DIR)/scan/sim.log 2>&1 || status=1; \
	grep -E '^(chain [0-9]+ cycle|chain [0-9]+:|SCAN SHIFT)' $(OWN_CHECKS_DIR)/scan/sim.log || tail -n 30 $(OWN_CHECKS_DIR)/scan/sim.log; \
	grep -qx 'SCAN SHIFT PASS' $(OWN_CHECKS_DIR)/scan/sim.log || status=1; \
	exit $$status

# FLAT TIMING SESSIONS
# Each view of the flat timing is a session of its own in the layout tool.
$(FLAT_DIR)/%.tsv: $$(call flat_inputs,$$*)
	mkdir -p $(@D)
	FLAT_MODE=$(call flat_mode,$*) FLAT_CORNER=$(call flat_corner,$*) FLAT_TOP=tl1_top FLAT_OUT=$(abspath $(@D)/$*) \
	FLAT_SDC=constraints/tl1_top.$(call flat_mode,$*).sdc FLAT_SPEF=$(SIGNOFF_TOP_OUT)/parasitics/$(call flat_corner,$*).spef \
	FLAT_BLOCK_SPEFS="$(call block_spefs,$(call flat_corner,$*))" FLAT_NETLISTS="$(FINAL_NETLISTS)" \
	FLAT_LIBS="$(call kit_libs,$(call flat_corner,$*))" FLAT_PATHS=$(FLAT_PATHS) \
	FLAT_TYPICAL_ONLY="$(FLAT_TYPICAL_ONLY)" \
	$(PNR_TOOL) -exit checks/flat_timing.tcl > $(@D)/$*.log 2>&1 || { tail -n 20 $(@D)/$*.log; exit 1; }

# IDLE POWER RUNS
# The bench sets no timescale, and its clock's half period of 0.5 ns needs the precision that the
# design description gives. Activity counts from the window's start in ticks of 1 ps, and the
# run ends where the window closes.
$(POWER_DIR)/rtl.log: $$(BENCH_FILES) $$(KIT_MODELS)
	mkdir -p $(@D)
	$(SIM_TOOL) sim --top tl1_tb --timescale $(POWER_TIMESCALE) --cache $(POWER_DIR)/cache_rtl -nospecify -v $(KIT_MODELS) \
	    $(BENCH_FILES) +test=workload > $@.new 2>&1 || { tail -n 30 $@.new; exit 1; }
	mv $@.new $@

$(POWER_DIR)/%_nets.saif: $(POWER_DIR)/rtl.log $(POWER_FILES) $(CELL_MODELS)
	window="$$(python3 checks/idle_power.py window $(POWER_DIR)/rtl.log $*)" || { echo "$$window"; exit 1; }; \
	set -- $$window; \
	$(SIM_TOOL) sim --top tl1_tb --top power_window --timescale $(POWER_TIMESCALE) --threads 2 --cache $(POWER_DIR)/cache_$* \
	    -nospecify $(addprefix -v ,$(CELL_MODELS)) $(POWER_FILES) +test=workload +window_end_ns=$$2 \
	    --activity $@.new --activity-from $$(( $$1 * 1000 )) --activity-scope tl1_tb.dut \
	    > $(POWER_DIR)/$*.log 2>&1 || { tail -n 30 $(POWER_DIR)/$*.log; exit 1; }
	mv $@.new $@

# Each window is priced in a layout tool session of its own.
$(POWER_DIR)/%.tsv: $(POWER_DIR)/%_pins.saif $(POWER_INPUTS)
	POWER_OUT=$(abspath $(@D)/$*) POWER_TOP=tl1_top POWER_SAIF=$< POWER_SCOPE=tl1_tb/dut \
	POWER_SDC=constraints/tl1_top.func.sdc POWER_SPEF=$(SIGNOFF_TOP_OUT)/parasitics/$(POWER_CORNER).spef \
	POWER_BLOCK_SPEFS="$(call block_spefs,$(POWER_CORNER))" POWER_NETLISTS="$(FINAL_NETLISTS)" \
	POWER_LIBS="$(call kit_libs,$(POWER_CORNER))" \
	$(PNR_TOOL) -exit checks/window_power.tcl > $(@D)/$*_power.log 2>&1 || { tail -n 20 $(@D)/$*_power.log; exit 1; }
