SYNTH_TOOL := gatesyn
PNR_TOOL := /usr/local/bin/laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# LAYOUT OPTIONS
# The hook after detailed routing, which uses the router's own repair command, and the clock
# tree option that copies a clock gate next to each group of its registers.
export ROUTE_REPAIR_TCL := $(abspath tools/route_repair.tcl)
export CTS_GATE_COPIES := -clone_clock_gates

# Hold repair settings of every level.
export HOLD_REPAIR_TCL := $(abspath tools/hold_repair.tcl)

# The top's repair settings, read at placement, after the clock tree and after detailed routing,
# and its routed repair.
export TOP_REPAIR_TCL := $(abspath tools/top_repair.tcl)
export TOP_ROUTE_REPAIR_TCL := $(abspath tools/top_route_repair.tcl)

TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version; $(PNR_TOOL) -version; $(SIM_TOOL) --version; $(EQUIV_TOOL) --version)

# SYNTHESIS
# A failed run leaves its log and no netlist. Any SDC line that synthesis could not apply (SDC-002) fails it too.
$(SYNTH_NETLISTS): build/%.v: build/%.inputs
	rm -rf $(@D)/stages $(@D)/hints $@
	$(SYNTH_TOOL) tools/synth.tcl $(notdir $*) $(@D) constraints/$(notdir $*).func.sdc \
	    "$(BLACK_BOXES_$(notdir $*))" $(call design_files,$(notdir $*)) > $(@D)/synth.log 2>&1 \
	    || { tail -n 30 $(@D)/synth.log; rm -f $@; exit 1; }
	! grep -E '\[SDC-00[0-9]\]' $(@D)/synth.log || { rm -f $@; exit 1; }
	grep -E '\[FLOW-04[0-9]\]' $(@D)/synth.log

# EQUIVALENCE
# Both netlists are proved against the RTL, with the hints of their synthesis run.
build/%/equiv/synth.txt: build/%/equiv/synth.inputs
	tools/equiv.sh $* build/$*/synth/$*.v build/$*/synth/hints build/$*/equiv/synth \
	    "$(CLOCKS_$*)" "$(BLACK_BOXES_$*)" $(call design_files,$*) > $@.new
	mv $@.new $@

build/%/equiv/placed.txt: build/%/equiv/placed.inputs
	tools/equiv.sh $* build/$*/placed/$*.v build/$*/synth/hints build/$*/equiv/placed \
	    "$(CLOCKS_$*)" "$(BLACK_BOXES_$*)" $(call design_files,$*) > $@.new
	mv $@.new $@

# SIMULATION
# A run's name is its plusargs, with '-' for '=' and ',' between them (test-random,seed-2).
build/sim/%.log: build/sim/bench.inputs
	$(SIM_TOOL) sim --top tl1_tb --timescale 1ns/1ps --cache build/sim/cache -nospecify -v $(KIT_MODELS) $(BENCH_FILES) $(addprefix +,$(subst $(comma), ,$(subst -,=,$*))) \
	    > $@.new 2>&1 || { tail -n 30 $@.new; exit 1; }
	grep -qx 'BENCH PASS' $@.new && ! grep -q 'BENCH FAIL' $@.new || { tail -n 30 $@.new; exit 1; }
	mv $@.new $@

# PLACED NETLIST
# OpenROAD cannot read the router's database, so the placed block is handed on as Verilog.
$(PLACED_NETLISTS): build/%.v: build/%.inputs
	printf 'read_db %s\nwrite_verilog %s\n' $(PLACED_DB_$(notdir $*)) $@ > $(basename $@).tcl
	$(PNR_TOOL) -no_init -exit $(basename $@).tcl > $(basename $@).log 2>&1 || { tail -n 20 $(basename $@).log; exit 1; }
