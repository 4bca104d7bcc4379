FLOW_MK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR ?= $(abspath $(FLOW_MK_DIR)/..)
FLOW_THREADS ?= 4

# A routed level keeps the thread count of its signed-off run, so that make builds the same
# layout again.
FLOW_THREADS_tl1_quadrant = 8
FLOW_THREADS_tl1_addr_tag = 4
FLOW_THREADS_tl1_top = 4
flow_threads = $(or $(FLOW_THREADS_$1),$(FLOW_THREADS))

# Each level reads its netlist and flow constraints, and builds under build/LEVEL. Any of
# these may be given per level on the command line, for a trial in a scratch folder.
flow_work = $(or $(FLOW_WORK_$1),$(PROJECT_DIR)/build/$1)
flow_results = $(call flow_work,$1)/results/asap7/$1/base
flow_netlist = $(or $(FLOW_NETLIST_$1),$(PROJECT_DIR)/build/$1/synth/$1.v)
flow_sdc = $(or $(FLOW_SDC_$1),$(PROJECT_DIR)/constraints/$1.flow.sdc)
flow_logs = $(call flow_work,$1)/logs/asap7/$1/base
flow_abstract = $(call flow_work,$1)/abstract
flow_final = $(PROJECT_DIR)/build/$1/final
flow_views = $(PROJECT_DIR)/build/$1/views

# The platform sets its own list of cells to avoid after the design's settings, so ours goes on
# the command line. DFFHQx4 has no scan twin. SDF and ICG cells are the scan swap's and the
# netlist's own, and must stay usable for sizing.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*

# The stock flow would rebuild the netlist from RTL. The -o options mark its synthesis outputs
# as current, and the rules below refresh them and drop the database built from them. The flow
# runs serially even under a parallel make, because goals such as do-klayout_tech do-klayout
# do-gds-merged on one command line depend on each other without saying so.
flow_make = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_MK_DIR)/$1/config.mk \
	WORK_HOME=$(call flow_work,$1) \
	OPENROAD_EXE=$(PNR_TOOL) \
	NUM_CORES=$(call flow_threads,$1) \
	SYNTH_NETLIST_FILES=$(call flow_netlist,$1) \
	SDC_FILE=$(call flow_results,$1)/1_2_yosys.sdc \
	FLOW_SDC_SOURCE=$(call flow_sdc,$1) \
	QUADRANT_ABSTRACT=$(call flow_abstract,tl1_quadrant) \
	ADDR_TAG_ABSTRACT=$(call flow_abstract,tl1_addr_tag) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	-o $(call flow_results,$1)/1_2_yosys.v \
	-o $(call flow_results,$1)/1_2_yosys.sdc

# STAGE INPUTS
# Placement and the routing stages are redone when the content of what they read changes,
# through the project's content stamps. A level's own folder counts for both.
flow_config = $(FLOW_MK_DIR)/flow.mk $(FLOW_MK_DIR)/common.mk $(FLOW_MK_DIR)/geometry.mk $(wildcard $(FLOW_MK_DIR)/$1/*) \
	$(sort $(call flow_sdc,$1) $(wildcard $(PROJECT_DIR)/constraints/$1.*.sdc))
FLOW_PLACE_SCRIPTS = $(addprefix $(FLOW_MK_DIR)/scripts/, set_rc.tcl check_constraints.tcl scan_swap.tcl \
	pdn_partition.tcl pin_util.tcl place_settings.tcl scan_stitch.tcl port_buffers.tcl place_checks.tcl \
	place_report.tcl check_clock_gates.tcl)
FLOW_ROUTE_SCRIPTS = $(addprefix $(FLOW_MK_DIR)/scripts/, set_rc.tcl cts_sram_clock.tcl cts_repair.tcl \
	scan_reorder.tcl clock_report.tcl grt_report.tcl route_refresh.tcl final_rc.tcl final_timing.tcl) \
	$(ROUTE_REPAIR_TCL) $(HOLD_REPAIR_TCL)

FLOW_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
FLOW_TECH_LEF = $(FLOW_LEF_DIR)/asap7_tech_1x_201209.lef
FLOW_CELL_LEFS = $(addprefix $(FLOW_LEF_DIR)/asap7sc7p5t_28_,R_1x_220121a.lef L_1x_220121a.lef SL_1x_220121a.lef)
FLOW_MACRO_LEFS = $(FLOW_LEF_DIR)/fakeram_256x64.lef $(FLOW_LEF_DIR)/fakeram7_64x28.lef \
	$(wildcard $(call flow_abstract,tl1_quadrant)/*.lef $(call flow_abstract,tl1_addr_tag)/*.lef)

# The layout's Verilog reader takes no parameters on an instance. The netlist keeps them on
# the partitions in the top, at their default values, so the copy drops them.
define flow_level
$(call flow_results,$1)/1_2_yosys.v: $(call flow_netlist,$1)
	mkdir -p $$(@D)
	sed -E 's/^( +[A-Za-z_][A-Za-z0-9_]*) #\(.*\) ([^ ]+ \()$$$$/\1 \2/' $$< > $$@
	rm -f $$(@D)/1_synth.*

$(call flow_results,$1)/1_2_yosys.sdc: $(call flow_sdc,$1) $(wildcard $(PROJECT_DIR)/constraints/$1.*.sdc)
	mkdir -p $$(@D)
	echo "source $(call flow_sdc,$1)" > $$@
	rm -f $$(@D)/1_synth.*

.PHONY: floorplan-$1 place-$1 clean-place-$1
floorplan-$1: $(call flow_results,$1)/1_2_yosys.v $(call flow_results,$1)/1_2_yosys.sdc
	$(call flow_make,$1) floorplan

place-$1: $(call flow_results,$1)/1_2_yosys.v $(call flow_results,$1)/1_2_yosys.sdc
	$(call flow_make,$1) place

# A step again, such as make flow-tl1_quadrant-do-2_4_floorplan_pdn.
flow-$1-%: $(call flow_results,$1)/1_2_yosys.v $(call flow_results,$1)/1_2_yosys.sdc
	$(call flow_make,$1) $$*

clean-place-$1:
	$(call flow_make,$1) clean_floorplan clean_place

# ABSTRACT
# The top is placed on a LEF and on timing views of the placed partition. Each corner's view
# is written in a session of its own, from constraints without the driving cell, which the
# model would otherwise count into every arc.
.PHONY: abstract-$1
$(call flow_abstract,$1)/$1.lef: $(call flow_results,$1)/3_place.odb
	$(MAKE) abstract-$1

$(call flow_results,$1)/3_place.inputs: STAGE_INPUTS = $(call flow_results,$1)/1_2_yosys.v \
	$(call flow_results,$1)/1_2_yosys.sdc $(call flow_config,$1) $(FLOW_PLACE_SCRIPTS)
$(call flow_results,$1)/3_place.inputs: $(call flow_results,$1)/1_2_yosys.v $(call flow_results,$1)/1_2_yosys.sdc

# The synthesis database is made again too, since it holds the cell LEFs that the settings
# name, and later stages read no others.
$(call flow_results,$1)/3_place.odb: $(call flow_results,$1)/3_place.inputs
	rm -f $(call flow_results,$1)/1_synth.*
	$(call flow_make,$1) clean_floorplan clean_place
	$(call flow_make,$1) place

abstract-$1: $(call flow_results,$1)/3_place.odb
	grep -v set_driving_cell $(call flow_results,$1)/3_place.sdc > $(call flow_results,$1)/3_place_abstract.sdc
	$(call flow_make,$1) run RUN_SCRIPT=$(FLOW_MK_DIR)/scripts/write_abstract.tcl CORNERS=slow \
		ABSTRACT_DIR=$(call flow_abstract,$1) RUN_LOG_NAME_STEM=3_abstract_slow
	$(call flow_make,$1) run RUN_SCRIPT=$(FLOW_MK_DIR)/scripts/write_abstract.tcl CORNERS=fast \
		ABSTRACT_DIR=$(call flow_abstract,$1) RUN_LOG_NAME_STEM=3_abstract_fast

# ROUTING
# Clock tree, global and detailed routing, fill cells and the final report, from the placed
# database. The placement is marked current, since the rule above keeps it so.
$(call flow_results,$1)/6_final.inputs: STAGE_INPUTS = $(call flow_results,$1)/3_place.odb \
	$(call flow_config,$1) $(FLOW_ROUTE_SCRIPTS)
$(call flow_results,$1)/6_final.inputs: $(call flow_results,$1)/3_place.odb

$(call flow_results,$1)/6_final.odb: $(call flow_results,$1)/6_final.inputs
	$(call flow_make,$1) clean_cts clean_route clean_finish
	$(call flow_make,$1) -o $(call flow_results,$1)/3_place.odb -o $(call flow_results,$1)/3_place.sdc \
		$(call flow_logs,$1)/6_report.log $(call flow_results,$1)/6_final.sdc

.PHONY: route-$1
route-$1: $(call flow_results,$1)/6_final.odb

# FINAL LAYOUT
# Sign-off reads the layout from build/LEVEL/final, wherever the flow ran. The DEF is written
# again from the final database, and the GDS is streamed from the same folder, because the
# layer map finds its LEFs relative to the DEF. Both take the level's name once streamed.
$(call flow_final,$1).inputs: STAGE_INPUTS = $(call flow_results,$1)/6_final.odb \
	$(FLOW_MK_DIR)/scripts/write_final_def.tcl
$(call flow_final,$1).inputs: $(call flow_results,$1)/6_final.odb

.PHONY: final-$1
final-$1: $(call flow_final,$1)/$1.def $(call flow_final,$1)/$1.gds

$(call flow_final,$1)/$1.def $(call flow_final,$1)/$1.gds &: $(call flow_final,$1).inputs
	mkdir -p $(call flow_final,$1)
	$(call flow_make,$1) run RUN_SCRIPT=$(FLOW_MK_DIR)/scripts/write_final_def.tcl \
		FINAL_DIR=$(call flow_final,$1) RUN_LOG_NAME_STEM=6_final_def
	$(call flow_make,$1) do-klayout_tech do-klayout do-gds-merged \
		RESULTS_DIR=$(call flow_final,$1) OBJECTS_DIR=$(call flow_work,$1)/objects/final
	mv $(call flow_final,$1)/6_final.def $(call flow_final,$1)/$1.def
	mv $(call flow_final,$1)/6_1_merged.gds $(call flow_final,$1)/$1.gds

# VIEWS
# The top is timed and checked on views of the routed partition, with the extraction of the
# final report, which is the same at every corner on this kit. As for the abstract, each
# corner's model is written in a session of its own, from constraints without the driving cell.
# The flow's settings list no typical libraries, so that session is given the platform's.
$(call flow_views,$1).inputs: STAGE_INPUTS = $(call flow_results,$1)/6_final.odb \
	$(call flow_results,$1)/6_final.sdc $(call flow_results,$1)/6_final.spef $(call flow_final,$1)/$1.gds \
	$(FLOW_MK_DIR)/scripts/write_views.tcl
$(call flow_views,$1).inputs: $(call flow_results,$1)/6_final.odb $(call flow_final,$1)/$1.gds

.PHONY: views-$1
views-$1: $(addprefix $(call flow_views,$1)/$1,.lef .gds _slow.lib _typical.lib _fast.lib)

$(addprefix $(call flow_views,$1)/$1,.lef .gds _slow.lib _typical.lib _fast.lib) &: $(call flow_views,$1).inputs
	mkdir -p $(call flow_views,$1)
	grep -v set_driving_cell $(call flow_results,$1)/6_final.sdc > $(call flow_results,$1)/6_final_views.sdc
	$(call flow_make,$1) run RUN_SCRIPT=$(FLOW_MK_DIR)/scripts/write_views.tcl CORNERS=slow \
		VIEWS_DIR=$(call flow_views,$1) VIEWS_LEF=1 RUN_LOG_NAME_STEM=views_slow
	$(call flow_make,$1) run RUN_SCRIPT=$(FLOW_MK_DIR)/scripts/write_views.tcl CORNERS=typical \
		TYPICAL_LIB_FILES='$$$$(TC_NLDM_LIB_FILES) $$$$(ADDITIONAL_LIBS)' \
		VIEWS_DIR=$(call flow_views,$1) RUN_LOG_NAME_STEM=views_typical
	$(call flow_make,$1) run RUN_SCRIPT=$(FLOW_MK_DIR)/scripts/write_views.tcl CORNERS=fast \
		VIEWS_DIR=$(call flow_views,$1) RUN_LOG_NAME_STEM=views_fast
	cp $(call flow_final,$1)/$1.gds $(call flow_views,$1)/$1.gds

# Synthesis and the sign-off targets name the netlist, the layout and the views relative to the
# project's root, and the rules here by their full paths.
$(PROJECT_DIR)/build/$1/synth/$1.v: build/$1/synth/$1.v ;
$(patsubst $(PROJECT_DIR)/%,%,$(addprefix $(call flow_final,$1)/$1,.def .gds)): %: $(PROJECT_DIR)/% ;
$(patsubst $(PROJECT_DIR)/%,%,$(addprefix $(call flow_views,$1)/$1,.lef .gds _slow.lib _typical.lib _fast.lib)): \
	%: $(PROJECT_DIR)/% ;

# CHECKS AND PICTURES
.PHONY: check-floorplan-$1 image-$1
check-floorplan-$1:
	python3 $(PROJECT_DIR)/scripts/check_floorplan.py $1 $(call flow_results,$1)/3_place.def \
		$(FLOW_CELL_LEFS) $(FLOW_MACRO_LEFS)

# Cells under a pixel are not drawn, so the picture is drawn at twice the width and then
# reduced to a small palette image.
image-$1:
	LAYOUT_DEF=$(call flow_results,$1)/3_place.def \
	LAYOUT_LEFS="$(FLOW_TECH_LEF) $(FLOW_CELL_LEFS) $(FLOW_MACRO_LEFS)" \
	LAYOUT_IMAGE=$(call flow_work,$1)/$1_place_full.png \
	LAYOUT_WIDTH=$$$$(( 2 * $(or $(IMAGE_WIDTH),800) )) \
	QT_QPA_PLATFORM=offscreen openroad -exit $(PROJECT_DIR)/scripts/layout_image.tcl
	magick $(call flow_work,$1)/$1_place_full.png -resize 50% -colors 64 PNG8:$(call flow_work,$1)/$1_place.png

.PHONY: congestion-image-$1
congestion-image-$1:
	LAYOUT_DEF=$(call flow_results,$1)/3_place.def \
	LAYOUT_LEFS="$(FLOW_TECH_LEF) $(FLOW_CELL_LEFS) $(FLOW_MACRO_LEFS)" \
	LAYOUT_IMAGE=$(call flow_work,$1)/$1_congestion_full.png \
	LAYOUT_WIDTH=$(or $(IMAGE_WIDTH),800) \
	QT_QPA_PLATFORM=offscreen openroad -exit $(FLOW_MK_DIR)/scripts/congestion_image.tcl
	magick $(call flow_work,$1)/$1_congestion_full.png -resize 50% -colors 64 PNG8:$(call flow_work,$1)/$1_congestion.png
endef

$(foreach level,tl1_quadrant tl1_addr_tag tl1_top,$(eval $(call flow_level,$(level))))

# The top's stages are built on the views of the routed partitions.
FLOW_PARTITION_VIEWS = $(foreach level,tl1_quadrant tl1_addr_tag, \
	$(addprefix $(call flow_views,$(level))/$(level),.lef .gds _slow.lib _typical.lib _fast.lib))
floorplan-tl1_top place-tl1_top: $(FLOW_PARTITION_VIEWS)
$(call flow_results,tl1_top)/3_place.inputs: STAGE_INPUTS += $(FLOW_PARTITION_VIEWS)
$(call flow_results,tl1_top)/3_place.inputs: $(FLOW_PARTITION_VIEWS)
