SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.SECONDEXPANSION:

LEVELS := tl1_quadrant tl1_addr_tag tl1_top
comma := ,

# The files of a level, in the order of its design description.
design_files = $(shell python3 -c 'import glob, json, sys; print(*(f for p in json.load(open(sys.argv[1]))["files"] for f in sorted(glob.glob(p))))' designs/$(1).json)
bench_files = $(shell python3 -c 'import glob, json, sys; print(*(f for p in json.load(open(sys.argv[1]))["bench"]["files"] for f in sorted(glob.glob(p))))' designs/$(1).json)
bench_runs = $(shell python3 -c 'import json, sys; print(*(a.replace(" +", ",").lstrip("+").replace("=", "-") for a in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' designs/$(1).json)

BLACK_BOXES_tl1_top := tl1_addr_tag tl1_quadrant
CLOCKS_tl1_quadrant := clk
CLOCKS_tl1_addr_tag := clk
CLOCKS_tl1_top := clk pclk

SYNTH_NETLISTS := $(foreach level,$(LEVELS),build/$(level)/synth/$(level).v)
PLACED_NETLISTS := $(foreach level,$(LEVELS),build/$(level)/placed/$(level).v)

.PHONY: all synth synth-summary equiv bench model signoff signoff-all $(foreach level,$(LEVELS),signoff-$(level)) early test test-quadrant clean FORCE
all: synth

include tools/tools.mk
-include flow/flow.mk
-include checks/checks.mk
-include eco/eco.mk
-include flow/handoff.mk

# The top's own repair settings and routed repair count among the inputs of its layout stages.
$(call flow_results,tl1_top)/3_place.inputs: STAGE_INPUTS += $(TOP_REPAIR_TCL)
$(call flow_results,tl1_top)/6_final.inputs: STAGE_INPUTS += $(TOP_REPAIR_TCL) $(TOP_ROUTE_REPAIR_TCL)

# CONTENT STAMPS
# Each stage depends on a stamp that is rewritten only when the content of its inputs or a tool version changes,
# so a checkout or a restored build folder with new dates redoes nothing.
%.inputs: FORCE
	@mkdir -p $(@D)
	@{ echo '$(TOOL_VERSIONS)'; sha256sum $(STAGE_INPUTS) /dev/null; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# SYNTHESIS
$(foreach level,$(LEVELS),$(eval build/$(level)/synth/$(level).inputs: STAGE_INPUTS = \
    designs/$(level).json tools/synth.tcl constraints/$(level).func.sdc constraints/$(level).interface.sdc \
    $$(call design_files,$(level))))

synth: $(SYNTH_NETLISTS)

synth-summary: $(SYNTH_NETLISTS)
	@python3 tools/synth_summary.py $(LEVELS)

# EQUIVALENCE
$(foreach level,$(LEVELS),$(eval build/$(level)/equiv/synth.inputs: STAGE_INPUTS = \
    tools/equiv.sh build/$(level)/synth/$(level).v $$(call design_files,$(level))))
$(foreach level,$(LEVELS),$(eval build/$(level)/equiv/synth.inputs: build/$(level)/synth/$(level).v))

equiv: $(foreach level,$(LEVELS),equiv-$(level))

equiv-%: build/%/equiv/synth.txt
	@cat $<

# TESTBENCH
# The clock gates are kit cells, which come from the kit's own model.
KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_FILES = $(call design_files,tl1_top) model/sram/fakeram_256x64.sv model/sram/fakeram7_64x28.sv $(call bench_files,tl1_top)

build/sim/bench.inputs: STAGE_INPUTS = designs/tl1_top.json $(KIT_MODELS) $(BENCH_FILES) $(filter-out tests/cases/faults,$(wildcard tests/cases/*))

bench: $(foreach run,$(call bench_runs,tl1_top),build/sim/$(run).log)

# MODEL
model:
	@test -x model/murphi/run.sh || { echo "model/murphi/run.sh is missing"; exit 1; }
	model/murphi/run.sh

# SIGN-OFF
# The two partitions are signed off side by side, and then the base top and the ECO revision,
# which both need the partitions' whole runs. Each run has a fixed number of jobs, so that two
# fit the machine and a run repeats. The layouts of the top and of the ECO revision are built
# while the partitions' runs go on.
SIGNOFF_JOBS ?= 7
SIGNOFF_FLAGS ?=
SIGNOFF_LEVEL_JOBS = 4

signoff:
	+$(MAKE) -k -j $(SIGNOFF_LEVEL_JOBS) --no-print-directory signoff-all

signoff-all: signoff-tl1_quadrant signoff-tl1_addr_tag signoff-tl1_top signoff-tl1_top_eco \
    signoff-checks-base signoff-checks-eco

signoff-tl1_top: | signoff-tl1_quadrant signoff-tl1_addr_tag

# Each level names the files of its configuration, so that make builds them or says which is missing.
$(foreach level,$(LEVELS),$(eval signoff-$(level): build/$(level)/synth/$(level).v \
    build/$(level)/final/$(level).def build/$(level)/final/$(level).gds))

# The top is timed and checked on the views of both partitions.
signoff-tl1_top: $(foreach level,tl1_quadrant tl1_addr_tag,$(addprefix build/$(level)/views/$(level), \
    .lef .gds _slow.lib _typical.lib _fast.lib))

$(foreach level,$(LEVELS),signoff-$(level)):
	signoff run signoff/$(subst signoff-,,$@).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The own layout checks of each revision read its sign-off outputs.
.PHONY: signoff-checks-base signoff-checks-eco
signoff-checks-base: | signoff-tl1_quadrant signoff-tl1_addr_tag signoff-tl1_top
	$(MAKE) -k own-checks-layout REVISION=base

signoff-checks-eco: | signoff-tl1_quadrant signoff-tl1_addr_tag signoff-tl1_top_eco
	$(MAKE) -k own-checks-layout REVISION=eco

# RELEASE
# Every configuration with the release bars, then the hand-off views of both revisions, and the
# top's timing models of each revision against flat timing.
.PHONY: release
release:
	+$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release
	+$(MAKE) --no-print-directory handoff
	+$(MAKE) --no-print-directory check-timing-models REVISION=base
	+$(MAKE) --no-print-directory check-timing-models REVISION=eco

early: $(foreach level,$(LEVELS),early-$(level))

early-%: build/$$*/synth/$$*.v $$(EARLY_LAYOUT_$$*) FORCE
	signoff run signoff/$*.toml -j 4 --early $(or $(EARLY_LAYOUT_$*),$<) --out build/signoff/$*.early

# PLACED NETLIST
$(foreach level,$(LEVELS),$(eval PLACED_DB_$(level) = $$(call flow_results,$(level))/3_place.odb))
$(foreach level,$(LEVELS),$(eval build/$(level)/placed/$(level).inputs: STAGE_INPUTS = $$(PLACED_DB_$(level))))
$(foreach level,$(LEVELS),$(eval build/$(level)/equiv/placed.inputs: STAGE_INPUTS = \
    tools/equiv.sh build/$(level)/placed/$(level).v build/$(level)/synth/$(level).v $$(call design_files,$(level))))
$(foreach level,$(LEVELS),$(eval build/$(level)/equiv/placed.inputs: build/$(level)/placed/$(level).v))

# CONTINUOUS INTEGRATION
# The bench on RTL at every level with coverage and the drawn mutants, the quadrant through placement with its netlist proved against the RTL, the own
# checks, and the constraints of every level held to their limits. Every stage runs even after one fails, and any failure fails
# the test. The level runs write to folders of their own, so they go side by side, and the layout steps run beside them.
# The top's run has the most mutants to simulate, so it gets the most jobs.
FUNCTION_JOBS = 4
FUNCTION_JOBS_tl1_top = 5

.PHONY: test-layout
test:
	+$(MAKE) -k -j 4 -O $(foreach level,$(LEVELS),function-$(level)) test-layout

test-layout:
	@status=0; \
	$(MAKE) synth || status=1; \
	$(MAKE) test-quadrant || status=1; \
	$(MAKE) -k own-checks || status=1; \
	$(MAKE) -k -j 3 -O early || status=1; \
	exit $$status

# The RTL is frozen, so coverage runs with the mutants.
function-%: FORCE
	signoff run signoff/$*.toml -j $(or $(FUNCTION_JOBS_$*),$(FUNCTION_JOBS)) --only lock,design,bench,coverage,mutants \
	    --out build/signoff/$*.function

test-quadrant: build/tl1_quadrant/synth/tl1_quadrant.v
	$(MAKE) place-tl1_quadrant
	$(MAKE) build/tl1_quadrant/equiv/placed.txt
	$(MAKE) check-floorplan-tl1_quadrant

EARLY_LAYOUT_tl1_quadrant = $(call flow_results,tl1_quadrant)/3_place.def

clean:
	rm -rf $(foreach level,$(LEVELS),build/$(level)/synth build/$(level)/equiv) build/sim build/signoff
