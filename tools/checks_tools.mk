# OWN CHECKS IN SIMULATION
# Both runs are four-state, so that a register left without reset shows as X.
check-reset-x: $(RESET_X_FILES)
	mkdir -p $(OWN_CHECKS_DIR)/reset_x
	$(SIM_TOOL) sim --top reset_harness --cache $(OWN_CHECKS_DIR)/reset_x/cache -nospecify -v $(KIT_MODELS) \
	    $(RESET_X_FILES) > $(OWN_CHECKS_DIR)/reset_x/sim.log 2>&1 || { tail -n 30 $(OWN_CHECKS_DIR)/reset_x/sim.log; exit 1; }
	grep -E '^(core samples|RESET X)' $(OWN_CHECKS_DIR)/reset_x/sim.log
	grep -qx 'RESET X PASS' $(OWN_CHECKS_DIR)/reset_x/sim.log

# SCAN SHIFT
# The chain trace writes the lengths for the run even when it finds another fault, so that
# the shift shows what the fault does. No lengths means a broken chain, and no run.
# Arguments: output folder, netlists, chain plan, held inputs.
define scan_shift
mkdir -p $1
status=0; \
python3 checks/scan_chains.py $1 $2 $(addprefix --plan ,$3) $(addprefix --hold ,$4) | tee $1/trace.log || status=1; \
test -s $1/chains.args || exit 1; \
result=0; \
timeout $(SCAN_TIME_LIMIT) $(SIM_TOOL) sim --top scan_harness --cache $1/cache -nospecify -f $1/chains.args \
    $(addprefix -v ,$(CELL_MODELS)) $(SCAN_MODELS) $1/netlist_rvt.v $1/scan_dut.sv checks/scan_harness.sv \
    > $1/sim.log 2>&1 || result=$$?; \
test $$result -ne 124 || echo "FAULT the simulation ran over $(SCAN_TIME_LIMIT) s and was stopped"; \
test $$result -eq 0 || status=1; \
grep -E '^(chain [0-9]+ cycle|chain [0-9]+:|SCAN SHIFT)' $1/sim.log || tail -n 30 $1/sim.log; \
grep -qx 'SCAN SHIFT PASS' $1/sim.log || status=1; \
exit $$status
endef

check-scan: $(SCAN_NETLIST) $(SCAN_SOURCES)
	$(call scan_shift,$(OWN_CHECKS_DIR)/scan,$(SCAN_NETLIST),$(SCAN_PLAN),$(SCAN_HOLD))

check-scan-addr-tag: $(SCAN_ADDR_TAG_NETLIST) $(SCAN_SOURCES)
	$(call scan_shift,$(LAYOUT_CHECKS_DIR)/scan_addr_tag,$(SCAN_ADDR_TAG_NETLIST),$(SCAN_ADDR_TAG_PLAN),$(SCAN_ADDR_TAG_HOLD))

check-scan-hierarchy: $(SCAN_TOP_NETLISTS) $(SCAN_SOURCES)
	$(call scan_shift,$(LAYOUT_CHECKS_DIR)/scan_hierarchy,$(SCAN_TOP_NETLISTS),$(SCAN_TOP_PLAN),$(SCAN_TOP_HOLD))

# FLAT TIMING SESSIONS
# Each view of the flat timing is a session of its own in the layout tool.
$(FLAT_DIR)/%.tsv: $$(call flat_inputs,$$*)
	mkdir -p $(@D)
	FLAT_MODE=$(call flat_mode,$*) FLAT_CORNER=$(call flat_corner,$*) FLAT_TOP=tl1_top FLAT_OUT=$(abspath $(@D)/$*) \
	FLAT_SDC=$(call top_sdc,$(call flat_mode,$*)) FLAT_SPEF=$(SIGNOFF_TOP_OUT)/parasitics/$(call flat_corner,$*).spef \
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
	POWER_SDC=$(TOP_FUNC_SDC) POWER_SPEF=$(SIGNOFF_TOP_OUT)/parasitics/$(POWER_CORNER).spef \
	POWER_BLOCK_SPEFS="$(call block_spefs,$(POWER_CORNER))" POWER_NETLISTS="$(FINAL_NETLISTS)" \
	POWER_LIBS="$(call kit_libs,$(POWER_CORNER))" \
	$(PNR_TOOL) -exit checks/window_power.tcl > $(@D)/$*_power.log 2>&1 || { tail -n 20 $(@D)/$*_power.log; exit 1; }

# TIMING MODEL SESSIONS
# Each corner's model is timed in a layout tool session of its own, as flat timing is.
$(MODEL_DIR)/func_%.ports.tsv: $$(call model_inputs,$$*)
	MODEL_CORNER=$* MODEL_OUT=$(abspath $(@D)/func_$*) MODEL_FLAT_PORTS=$(FLAT_DIR)/func_$*.ports.tsv \
	MODEL_CELL=tl1_top MODEL_TOP=tl1_top_model MODEL_LIB=$(call model_lib,$*) MODEL_WRAPPER=$(MODEL_DIR)/wrapper_$*.v \
	MODEL_SDC=$(MODEL_TOP_SDC) MODEL_KIT_LIBS="$(call kit_libs,$*)" \
	$(PNR_TOOL) -exit checks/timing_models.tcl > $(@D)/func_$*.log 2>&1 || { tail -n 20 $(@D)/func_$*.log; exit 1; }
