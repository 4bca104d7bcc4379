# OWN CHECKS
# Checks of what sign-off does not measure. Each leaves its log in build/own_checks and
# fails on a fault or when it cannot run.
OWN_CHECKS_DIR := build/own_checks

# The kit's cell models, which cover RVT alone, and empty modules for its physical cells.
CELL_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v) \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v

.PHONY: own-checks check-reset-x check-scan
own-checks: check-reset-x check-scan

# RESET TO KNOWN OUTPUTS
# RESET_X_RTL names a copy of the rtl folder to check in its place, such as one under test.
RESET_X_DESIGN = $(if $(RESET_X_RTL),$(patsubst rtl/%,$(RESET_X_RTL)/%,$(call design_files,tl1_top)),$(call design_files,tl1_top))
RESET_X_FILES = $(RESET_X_DESIGN) $(wildcard model/sram/*.sv) checks/reset_harness.sv

# SCAN SHIFT
# The placed quadrant, written from its database by the rule of the placed netlists. A chain of
# the plan is INDEX:CLOCK, or INDEX:CLOCK:INSTANCE.CHAIN where a partition's chain is joined whole
# to the level's ports. Held inputs keep their value through the shift, and the other functional
# inputs are random. A simulation still running after SCAN_TIME_LIMIT seconds is stopped and fails.
SCAN_NETLIST = build/tl1_quadrant/placed/tl1_quadrant.v
SCAN_PLAN = 0:clk 1:clk
SCAN_HOLD = rst=0
SCAN_MODELS = model/sram/fakeram_256x64.sv model/sram/fakeram7_64x28.sv
SCAN_SOURCES = checks/scan_chains.py checks/scan_harness.sv
SCAN_TIME_LIMIT = 600

# OWN CHECKS ON LAYOUTS
# These need routed levels, or placed ones for an estimate, so CI leaves them out.
.PHONY: own-checks-layout own-checks-layout-base own-checks-layout-eco check-flat-timing check-hierarchy-skew \
	check-channels check-utilization check-slvt check-idle-power check-scan-addr-tag check-scan-hierarchy \
	check-eco-budgets
own-checks-layout: check-flat-timing check-hierarchy-skew check-channels check-utilization check-slvt \
	check-idle-power check-scan-addr-tag check-scan-hierarchy

# REVISION OF THE TOP
# REVISION=eco checks the ECO revision of the top, with its own constraints and layout, into a
# folder of its own. The partitions are the same in both revisions. Both revisions can run side
# by side, as own-checks-layout-base and own-checks-layout-eco.
REVISION = base
ECO_SIGNOFF_OUT = build/signoff/tl1_top_eco
TOP_SHIFT_SDC = constraints/tl1_top.shift.sdc
ifeq ($(REVISION),base)
LAYOUT_CHECKS_DIR = $(OWN_CHECKS_DIR)
SIGNOFF_TOP_OUT = build/signoff/tl1_top
TOP_FUNC_SDC = constraints/tl1_top.func.sdc
TOP_SOURCED_SDC = constraints/tl1_top.interface.sdc
CHANNEL_DEF = $(firstword $(wildcard $(call flow_final,tl1_top)/tl1_top.def) $(call flow_results,tl1_top)/3_place.def)
else ifeq ($(REVISION),eco)
LAYOUT_CHECKS_DIR = $(OWN_CHECKS_DIR)/eco
SIGNOFF_TOP_OUT = $(ECO_SIGNOFF_OUT)
TOP_FUNC_SDC = constraints/tl1_top_eco.func.sdc
TOP_SOURCED_SDC = constraints/tl1_top.func.sdc constraints/tl1_top.interface.sdc constraints/tl1_top_eco.budgets.sdc
CHANNEL_DEF = $(call flow_final,tl1_top_eco)/tl1_top.def
own-checks-layout: check-eco-budgets
else
$(error REVISION is $(REVISION), where base or eco is expected)
endif
top_sdc = $(if $(filter func,$1),$(TOP_FUNC_SDC),$(TOP_SHIFT_SDC))

own-checks-layout-base own-checks-layout-eco: own-checks-layout-%:
	$(MAKE) own-checks-layout REVISION=$*

KIT_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
kit_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(KIT_LIB_DIR)/asap7sc7p5t_,AO_$(vt)_$1_nldm_211120.lib.gz \
	INVBUF_$(vt)_$1_nldm_220122.lib.gz OA_$(vt)_$1_nldm_211120.lib.gz SEQ_$(vt)_$1_nldm_220123.lib \
	SIMPLE_$(vt)_$1_nldm_211120.lib.gz)) $(KIT_LIB_DIR)/fakeram_256x64.lib $(KIT_LIB_DIR)/fakeram7_64x28.lib

# Each level's sign-off output, which holds its final netlist and extracted parasitics.
SIGNOFF_ADDR_TAG_OUT = build/signoff/tl1_addr_tag
SIGNOFF_QUADRANT_OUT = build/signoff/tl1_quadrant
FINAL_NETLISTS = $(SIGNOFF_TOP_OUT)/layout/final.v $(SIGNOFF_ADDR_TAG_OUT)/layout/final.v \
	$(SIGNOFF_QUADRANT_OUT)/layout/final.v
block_spefs = u_addr_tag=$(SIGNOFF_ADDR_TAG_OUT)/parasitics/$1.spef \
	$(foreach quadrant,0 1 2 3,u_quadrant$(quadrant)=$(SIGNOFF_QUADRANT_OUT)/parasitics/$1.spef)
corner_spefs = $(SIGNOFF_TOP_OUT)/parasitics/$1.spef $(foreach pair,$(call block_spefs,$1),$(lastword $(subst =, ,$(pair))))

# Sign-off writes these files, so a missing one stops the check with its name.
$(sort $(FINAL_NETLISTS) $(foreach corner,SS FF TT,$(call corner_spefs,$(corner)))):
	@echo "FAULT $@ is missing: sign off its level, or name another output folder"
	@exit 1

# SCAN SHIFT OF THE SIGNED-OFF LEVELS
# The address/tag partition on its own, and the top with both partitions linked in, one quadrant
# module for all four instances. Every top chain runs from the top's own ports, in the order
# that Trnava-TL1 interface gives in section Scan.
SCAN_ADDR_TAG_NETLIST = $(SIGNOFF_ADDR_TAG_OUT)/layout/final.v
SCAN_ADDR_TAG_PLAN = 0:clk 1:clk
SCAN_ADDR_TAG_HOLD = rst=0
SCAN_TOP_NETLISTS = $(FINAL_NETLISTS)
SCAN_TOP_PLAN = 0:clk:u_quadrant0.0 1:clk:u_quadrant0.1 2:clk:u_quadrant1.0 3:clk:u_quadrant1.1 \
	4:clk:u_quadrant2.0 5:clk:u_quadrant2.1 6:clk:u_quadrant3.0 7:clk:u_quadrant3.1 \
	8:clk:u_addr_tag.0 9:clk:u_addr_tag.1 10:clk 11:clk 12:clk 13:pclk
SCAN_TOP_HOLD = rst_n=1 presetn=1

# FLAT TIMING
# Every level at once, one session for each mode and corner, since a session with several
# corners mixes their delays.
FLAT_DIR = $(LAYOUT_CHECKS_DIR)/flat_timing
FLAT_MODES = func shift
FLAT_CORNERS = SS FF
FLAT_VIEWS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
FLAT_PATHS = 5
FLAT_TYPICAL_ONLY = fakeram_256x64 fakeram7_64x28
flat_mode = $(word 1,$(subst _, ,$1))
flat_corner = $(word 2,$(subst _, ,$1))
flat_inputs = checks/flat_timing.tcl $(FINAL_NETLISTS) $(call corner_spefs,$(call flat_corner,$1)) \
	$(call top_sdc,$(call flat_mode,$1)) $(TOP_SOURCED_SDC) $(call kit_libs,$(call flat_corner,$1))

check-flat-timing: $(FLAT_VIEWS:%=$(FLAT_DIR)/%.tsv)
	python3 checks/flat_timing.py --paths 3 $(FLAT_DIR) $(FLAT_VIEWS) | tee $(FLAT_DIR)/summary.log

# SKEW ACROSS THE HIERARCHY
# The functional sessions of the flat timing give the arrival at every clk register and SRAM.
SKEW_LIMIT = 100
SKEW_DIR = $(LAYOUT_CHECKS_DIR)/hierarchy_skew

check-hierarchy-skew: $(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/func_$(corner).tsv)
	mkdir -p $(SKEW_DIR)
	python3 checks/hierarchy_skew.py --limit $(SKEW_LIMIT) $(FLAT_DIR) $(foreach corner,$(FLAT_CORNERS),func_$(corner)) \
	    | tee $(SKEW_DIR)/skew.log

# PLAIN CHANNELS
# The top's routed DEF, or for the base revision its placed one until it is routed. A gap whose
# area is 1% or more top registers is a logic strip, not a channel.
CHANNEL_LIMIT = 12
CHANNEL_STRIP = 1
CHANNEL_DIR = $(LAYOUT_CHECKS_DIR)/channels
partition_lef = $(firstword $(wildcard build/$1/views/$1.lef) $(call flow_abstract,$1)/$1.lef)

check-channels:
	mkdir -p $(CHANNEL_DIR)
	python3 checks/channels.py --limit $(CHANNEL_LIMIT) --strip $(CHANNEL_STRIP) $(CHANNEL_DEF) $(FLOW_CELL_LEFS) \
	    $(call partition_lef,tl1_quadrant) $(call partition_lef,tl1_addr_tag) | tee $(CHANNEL_DIR)/channels.log

# UTILIZATION
# Each partition's routed DEF, or its placed one until it is routed. The targets and the band of
# three points come from the floorplan check.
UTILIZATION_DIR = $(LAYOUT_CHECKS_DIR)/utilization
UTILIZATION_LAYOUTS = $(foreach level,tl1_quadrant tl1_addr_tag,\
	$(level)=$(firstword $(wildcard $(call flow_final,$(level))/$(level).def) $(call flow_results,$(level))/3_place.def))

check-utilization:
	mkdir -p $(UTILIZATION_DIR)
	python3 checks/utilization.py $(addprefix --lef ,$(FLOW_CELL_LEFS) $(FLOW_LEF_DIR)/fakeram_256x64.lef \
	    $(FLOW_LEF_DIR)/fakeram7_64x28.lef) $(UTILIZATION_LAYOUTS) | tee $(UTILIZATION_DIR)/utilization.log

# SLVT SHARE
# The final layout of every level, the revision's top among them, and the hierarchy with its
# four quadrants.
SLVT_LIMIT = 32
SLVT_DIR = $(LAYOUT_CHECKS_DIR)/slvt
SLVT_LAYOUTS = tl1_quadrant*4=$(call flow_final,tl1_quadrant)/tl1_quadrant.def \
	tl1_addr_tag=$(call flow_final,tl1_addr_tag)/tl1_addr_tag.def \
	tl1_top=$(call flow_final,$(if $(filter eco,$(REVISION)),tl1_top_eco,tl1_top))/tl1_top.def

check-slvt:
	mkdir -p $(SLVT_DIR)
	python3 checks/slvt_share.py --limit $(SLVT_LIMIT) $(foreach layout,$(SLVT_LAYOUTS),'$(layout)') | tee $(SLVT_DIR)/slvt.log

# IDLE POWER
# The workload run on the final netlists, with the activity of its full-load and idle windows,
# priced at the typical corner as sign-off prices power. The RTL run gives the windows.
POWER_LIMIT = 15
POWER_CORNER = TT
POWER_DIR = $(LAYOUT_CHECKS_DIR)/idle_power
POWER_TIMESCALE = $(shell python3 -c 'import json; print(json.load(open("designs/tl1_top.json"))["bench"]["timescale"])')
POWER_FILES = $(POWER_DIR)/netlist.v model/sram/fakeram_256x64.sv model/sram/fakeram7_64x28.sv \
	$(call bench_files,tl1_top) checks/power_window.sv
POWER_INPUTS = checks/window_power.tcl $(FINAL_NETLISTS) $(call corner_spefs,$(POWER_CORNER)) \
	$(TOP_FUNC_SDC) $(TOP_SOURCED_SDC) $(call kit_libs,$(POWER_CORNER))

$(POWER_DIR)/netlist.v: $(FINAL_NETLISTS) checks/idle_power.py
	python3 checks/idle_power.py netlist --top tl1_top $@ $(FINAL_NETLISTS)

# The judge reads each window's span from its SAIF, so the files stay.
.SECONDARY: $(foreach window,load idle,$(POWER_DIR)/$(window)_nets.saif $(POWER_DIR)/$(window)_pins.saif)

$(POWER_DIR)/%_pins.saif: $(POWER_DIR)/%_nets.saif $(FINAL_NETLISTS) checks/idle_power.py
	python3 checks/idle_power.py pins --top tl1_top --scope tl1_tb/dut $@ $< $(FINAL_NETLISTS)

check-idle-power: $(POWER_DIR)/load.tsv $(POWER_DIR)/idle.tsv
	python3 checks/idle_power.py judge --limit $(POWER_LIMIT) $(POWER_DIR) | tee $(POWER_DIR)/summary.log

# TIMING MODELS OF THE TOP
# Each hand-off model of the revision's top, as the only cell of a wrapper under the top's own
# functional constraints, against the functional sessions of the flat timing, port by port. A
# model may read a port at most MODEL_TOLERANCE kinder, a fifth of the hold uncertainty. Hold at
# the scan inputs of the partitions' chains is shown and not judged, since the partitions' own
# models keep nominal delay arcs, and so is setup at the resets, whose bound ignores the clock
# latency that a model folds into its checks (run record Timing models of the top).
MODEL_DIR = $(LAYOUT_CHECKS_DIR)/timing_models
MODEL_CORNERS = SS FF
MODEL_TOLERANCE = 1.6
MODEL_UNJUDGED = hold:scan_in\[[0-9]\] setup:rst_n setup:presetn
MODEL_REFERENCE_CELL = DFFHQNx1_ASAP7_75t_R
MODEL_TOP_SDC = $(if $(filter eco,$(REVISION)),constraints/tl1_top_eco.func.sdc,constraints/tl1_top.func.sdc)
model_lib = $(HANDOFF_DIR)/$(REVISION)/tl1_top/tl1_top_$(if $(filter SS,$1),slow,fast).lib
model_inputs = checks/timing_models.tcl $(MODEL_DIR)/wrapper_$1.v $(call model_lib,$1) $(FLAT_DIR)/func_$1.tsv \
	$(MODEL_TOP_SDC) $(TOP_SOURCED_SDC) $(call kit_libs,$1)

.PHONY: check-timing-models
check-timing-models: $(MODEL_CORNERS:%=$(MODEL_DIR)/func_%.ports.tsv)
	python3 checks/timing_models.py judge --tolerance $(MODEL_TOLERANCE) $(foreach item,$(MODEL_UNJUDGED),--unjudged '$(item)') \
	    $(FLAT_DIR) $(MODEL_DIR) $(MODEL_CORNERS:%=func_%) | tee $(MODEL_DIR)/summary.log

$(MODEL_DIR)/wrapper_%.v: $$(call model_lib,$$*) checks/timing_models.py
	mkdir -p $(@D)
	python3 checks/timing_models.py wrapper --lib $< --cell tl1_top --top tl1_top_model \
	    $(foreach clock,clk pclk,--register $(MODEL_REFERENCE_CELL):$(clock)) $@

# ECO PORT BUDGETS
# The ECO's budgets of quad in and texels out, held on the constraints as sign-off read them.
# Sign-off binds the first port entry that matches, which is the locked base limit, so its own
# check does not see a budget that falls back to the base one. It writes its audit at SS alone,
# so FF is read from the constraints that its timer wrote out.
ECO_BUDGETS_OUT = $(if $(filter eco,$(REVISION)),$(SIGNOFF_TOP_OUT),$(ECO_SIGNOFF_OUT))
ECO_BUDGETS = quad_in_=500 texel_out_=550
ECO_BUDGET_FILES = $(ECO_BUDGETS_OUT)/timing/func/SS/audit.tsv $(ECO_BUDGETS_OUT)/timing/func/FF/effective.sdc

check-eco-budgets:
	mkdir -p $(OWN_CHECKS_DIR)/eco/eco_budgets
	python3 checks/eco_budgets.py --design designs/tl1_top.json --netlist $(ECO_BUDGETS_OUT)/layout/final.v \
	    $(addprefix --budget ,$(ECO_BUDGETS)) $(ECO_BUDGET_FILES) | tee $(OWN_CHECKS_DIR)/eco/eco_budgets/budgets.log

include tools/checks_tools.mk

# CELL COUNTS
# Each level's cells by kind, as placed and as routed. The ECO revision is made on the routed base
# top, so it has no placement of its own.
.PHONY: cell-kinds
cell-kinds:
	python3 $(PROJECT_DIR)/scripts/cell_kinds.py \
		$(foreach level,$(LEVELS),--level $(level) placed=$(call flow_results,$(level))/3_place.def \
		routed=$(call flow_final,$(level))/$(level).def) \
		--level tl1_top_eco routed=$(call flow_final,tl1_top_eco)/tl1_top.def

# BUFFERS OF THE TOP BY NET CLASS
# Hold, repair and port buffers of the top as placed and as routed, and of the ECO revision, each
# traced to the ports, partition pins or registers at the ends of its chain.
BUFFER_CLASS_VIEWS = $(call flow_views,tl1_quadrant)/tl1_quadrant.lef $(call flow_views,tl1_addr_tag)/tl1_addr_tag.lef
.PHONY: buffer-classes
buffer-classes:
	@for layout in $(call flow_results,tl1_top)/3_place.def $(call flow_final,tl1_top)/tl1_top.def \
	    $(call flow_final,tl1_top_eco)/tl1_top.def; do \
	  echo "$$layout"; \
	  python3 $(PROJECT_DIR)/scripts/buffer_classes.py $$layout $(BUFFER_CLASS_VIEWS) \
	    $(addprefix --cell-lef ,$(FLOW_CELL_LEFS)) || exit 1; \
	done

# HOLD BUFFERS OF THE PARTITIONS BY CAUSE
# Each partition's routed hold buffers, by what drives each chain of them and what it feeds.
HOLD_CAUSE_LEFS = $(FLOW_CELL_LEFS) $(FLOW_LEF_DIR)/fakeram_256x64.lef $(FLOW_LEF_DIR)/fakeram7_64x28.lef
.PHONY: hold-causes
hold-causes:
	@for layout in $(call flow_final,tl1_quadrant)/tl1_quadrant.def $(call flow_final,tl1_addr_tag)/tl1_addr_tag.def; do \
	  python3 $(PROJECT_DIR)/scripts/hold_causes.py $$layout $(HOLD_CAUSE_LEFS) || exit 1; \
	done

# GLOBAL-ROUTE OVERFLOW
# Where a level's global routing overflowed, from the router's congestion report, with the
# overflow by direction and height. OVERFLOW_WINDOW gives a range of heights to draw (um).
OVERFLOW_LEVEL ?= tl1_addr_tag
.PHONY: overflow-image
overflow-image:
	python3 $(PROJECT_DIR)/scripts/overflow_map.py $(call flow_final,$(OVERFLOW_LEVEL))/$(OVERFLOW_LEVEL).def \
		$(call flow_work,$(OVERFLOW_LEVEL))/reports/asap7/$(OVERFLOW_LEVEL)/base/congestion.rpt \
		$(call flow_work,$(OVERFLOW_LEVEL))/$(OVERFLOW_LEVEL)_overflow.ppm \
		$(addprefix --lef ,$(FLOW_MACRO_LEFS)) $(if $(OVERFLOW_WINDOW),--window $(OVERFLOW_WINDOW))
	magick $(call flow_work,$(OVERFLOW_LEVEL))/$(OVERFLOW_LEVEL)_overflow.ppm -colors 16 \
		PNG8:$(call flow_work,$(OVERFLOW_LEVEL))/$(OVERFLOW_LEVEL)_overflow.png
