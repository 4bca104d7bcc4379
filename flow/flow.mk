FLOW_MK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR ?= $(abspath $(FLOW_MK_DIR)/..)
FLOW_THREADS ?= 4

# Each level reads its netlist and flow constraints, and builds under build/LEVEL. Any of
# these may be given per level on the command line, for a trial in a scratch folder.
flow_work = $(or $(FLOW_WORK_$1),$(PROJECT_DIR)/build/$1)
flow_results = $(call flow_work,$1)/results/asap7/$1/base
flow_netlist = $(or $(FLOW_NETLIST_$1),$(PROJECT_DIR)/build/$1/synth/$1.v)
flow_sdc = $(or $(FLOW_SDC_$1),$(PROJECT_DIR)/constraints/$1.flow.sdc)
flow_abstract = $(call flow_work,$1)/abstract
flow_final = $(PROJECT_DIR)/build/$1/final

# The platform sets its own list of cells to avoid after the design's settings, so ours goes on
# the command line. DFFHQx4 has no scan twin. SDF and ICG cells are the scan swap's and the
# netlist's own, and must stay usable for sizing.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*

# The stock flow would rebuild the netlist from RTL. The -o options mark its synthesis outputs
# as current, and the rules below refresh them and drop the database built from them.
flow_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_MK_DIR)/$1/config.mk \
	WORK_HOME=$(call flow_work,$1) \
	OPENROAD_EXE=$(PNR_TOOL) \
	NUM_CORES=$(FLOW_THREADS) \
	SYNTH_NETLIST_FILES=$(call flow_netlist,$1) \
	SDC_FILE=$(call flow_results,$1)/1_2_yosys.sdc \
	FLOW_SDC_SOURCE=$(call flow_sdc,$1) \
	QUADRANT_ABSTRACT=$(call flow_abstract,tl1_quadrant) \
	ADDR_TAG_ABSTRACT=$(call flow_abstract,tl1_addr_tag) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	-o $(call flow_results,$1)/1_2_yosys.v \
	-o $(call flow_results,$1)/1_2_yosys.sdc

FLOW_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
FLOW_TECH_LEF = $(FLOW_LEF_DIR)/asap7_tech_1x_201209.lef
FLOW_CELL_LEFS = $(FLOW_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(FLOW_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef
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

$(call flow_results,$1)/3_place.odb: $(call flow_results,$1)/1_2_yosys.v $(call flow_results,$1)/1_2_yosys.sdc
	$(call flow_make,$1) place

abstract-$1: $(call flow_results,$1)/3_place.odb
	grep -v set_driving_cell $(call flow_results,$1)/3_place.sdc > $(call flow_results,$1)/3_place_abstract.sdc
	$(call flow_make,$1) run RUN_SCRIPT=$(FLOW_MK_DIR)/scripts/write_abstract.tcl CORNERS=slow \
		ABSTRACT_DIR=$(call flow_abstract,$1) RUN_LOG_NAME_STEM=3_abstract_slow
	$(call flow_make,$1) run RUN_SCRIPT=$(FLOW_MK_DIR)/scripts/write_abstract.tcl CORNERS=fast \
		ABSTRACT_DIR=$(call flow_abstract,$1) RUN_LOG_NAME_STEM=3_abstract_fast

# FINAL LAYOUT
# Sign-off reads the layout from build/LEVEL/final, wherever the flow ran. The DEF is written
# again from the final database, and the GDS is streamed from the same folder, because the
# layer map finds its LEFs relative to the DEF. Both take the level's name once streamed.
.PHONY: final-$1
final-$1: $(call flow_results,$1)/6_final.odb
	mkdir -p $(call flow_final,$1)
	$(call flow_make,$1) run RUN_SCRIPT=$(FLOW_MK_DIR)/scripts/write_final_def.tcl \
		FINAL_DIR=$(call flow_final,$1) RUN_LOG_NAME_STEM=6_final_def
	$(call flow_make,$1) do-klayout_tech do-klayout do-gds-merged \
		RESULTS_DIR=$(call flow_final,$1) OBJECTS_DIR=$(call flow_work,$1)/objects/final
	mv $(call flow_final,$1)/6_final.def $(call flow_final,$1)/$1.def
	mv $(call flow_final,$1)/6_1_merged.gds $(call flow_final,$1)/$1.gds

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

floorplan-tl1_top place-tl1_top: \
	$(call flow_abstract,tl1_quadrant)/tl1_quadrant.lef \
	$(call flow_abstract,tl1_addr_tag)/tl1_addr_tag.lef
