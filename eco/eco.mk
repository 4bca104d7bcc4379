# ECO REVISION
# The floorplan revision is made on the routed base top: quad in moves to the north edge, and
# the tightened budgets are repaired with the clock tree, the partitions and every other pin
# unchanged. The base database is copied in, so the base build stays as it is. The repair may
# also use the SLVT cells.
ECO_WORK = $(PROJECT_DIR)/build/tl1_top_eco
ECO_RESULTS = $(ECO_WORK)/results/asap7/tl1_top/base
ECO_FINAL = $(PROJECT_DIR)/build/tl1_top_eco/final
ECO_BASE = $(call flow_results,tl1_top)

# Quad-in pins span the north edge from 5 um to 40 um, above the quad-in queue. Closer to the
# corner the router found more nets than tracks.
ECO_QUAD_IN_SPAN = 5 40

# Every quad-in input keeps 15 ps of hold at both corners, for flat timing's earlier port
# reference (6.5 ps at SS) and the difference between the repair's extraction and sign-off's.
# At 10 ps, sign-off read 2.4 ps on the quad inputs of the layouts of the partitions' recovery.
ECO_QUAD_IN_HOLD_MARGIN = 15

eco_make = $(subst WORK_HOME=$(call flow_work,tl1_top),WORK_HOME=$(ECO_WORK),$(call flow_make,tl1_top)) \
	FLOW_SDC_SOURCE=$(PROJECT_DIR)/constraints/tl1_top_eco.flow.sdc \
	ASAP7_USE_VT='RVT LVT SLVT' \
	ECO_FLOW_SCRIPTS=$(FLOW_MK_DIR)/scripts \
	ECO_REPAIR_TCL=$(PROJECT_DIR)/tools/eco_repair.tcl \
	ECO_QUAD_IN_SPAN='$(ECO_QUAD_IN_SPAN)' \
	ECO_QUAD_IN_HOLD_MARGIN=$(ECO_QUAD_IN_HOLD_MARGIN)

$(ECO_RESULTS)/6_final.inputs: STAGE_INPUTS = $(ECO_BASE)/6_final.odb $(ECO_BASE)/6_final.sdc \
	$(PROJECT_DIR)/eco/eco.mk $(PROJECT_DIR)/eco/tl1_top_eco.tcl $(PROJECT_DIR)/tools/eco_repair.tcl \
	$(FLOW_MK_DIR)/scripts/pin_util.tcl $(wildcard $(PROJECT_DIR)/constraints/tl1_top*.sdc)
$(ECO_RESULTS)/6_final.inputs: $(ECO_BASE)/6_final.odb

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_final.inputs
	mkdir -p $(@D)
	cp $(ECO_BASE)/6_final.odb $(@D)/6_base.odb
	cp $(ECO_BASE)/6_final.sdc $(@D)/6_base.sdc
	cp $(ECO_BASE)/1_2_yosys.v $(ECO_BASE)/1_2_yosys.sdc $(@D)/
	$(eco_make) run RUN_SCRIPT=$(PROJECT_DIR)/eco/tl1_top_eco.tcl RUN_LOG_NAME_STEM=6_eco

.PHONY: eco route-tl1_top_eco final-tl1_top_eco
route-tl1_top_eco: $(ECO_RESULTS)/6_final.odb

# FINAL LAYOUT
$(ECO_FINAL).inputs: STAGE_INPUTS = $(ECO_RESULTS)/6_final.odb $(FLOW_MK_DIR)/scripts/write_final_def.tcl
$(ECO_FINAL).inputs: $(ECO_RESULTS)/6_final.odb

final-tl1_top_eco: $(ECO_FINAL)/tl1_top.def $(ECO_FINAL)/tl1_top.gds
eco: final-tl1_top_eco

$(ECO_FINAL)/tl1_top.def $(ECO_FINAL)/tl1_top.gds &: $(ECO_FINAL).inputs
	mkdir -p $(ECO_FINAL)
	$(eco_make) run RUN_SCRIPT=$(FLOW_MK_DIR)/scripts/write_final_def.tcl \
		FINAL_DIR=$(ECO_FINAL) RUN_LOG_NAME_STEM=6_final_def
	$(eco_make) do-klayout_tech do-klayout do-gds-merged \
		RESULTS_DIR=$(ECO_FINAL) OBJECTS_DIR=$(ECO_WORK)/objects/final
	mv $(ECO_FINAL)/6_final.def $(ECO_FINAL)/tl1_top.def
	mv $(ECO_FINAL)/6_1_merged.gds $(ECO_FINAL)/tl1_top.gds

$(patsubst $(PROJECT_DIR)/%,%,$(addprefix $(ECO_FINAL)/tl1_top,.def .gds)): %: $(PROJECT_DIR)/% ;

# SIGN-OFF
# The revision has its own configuration, run side by side with the base top's. Give
# ECO_SIGNOFF_FLAGS=--record to write its figures where runs/signoff.csv has none yet.
ECO_SIGNOFF_FLAGS ?=
signoff-tl1_top_eco: | signoff-tl1_quadrant signoff-tl1_addr_tag
signoff-tl1_top_eco: build/tl1_top/synth/tl1_top.v build/tl1_top/final/tl1_top.def \
	build/tl1_top_eco/final/tl1_top.def build/tl1_top_eco/final/tl1_top.gds \
	$(foreach level,tl1_quadrant tl1_addr_tag,$(addprefix build/$(level)/views/$(level),.lef .gds _slow.lib _typical.lib _fast.lib))
	signoff run signoff/tl1_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) $(ECO_SIGNOFF_FLAGS) --out build/signoff/tl1_top_eco

# PICTURE
.PHONY: image-tl1_top_eco
image-tl1_top_eco:
	LAYOUT_DEF=$(ECO_FINAL)/tl1_top.def \
	LAYOUT_LEFS="$(FLOW_TECH_LEF) $(FLOW_CELL_LEFS) $(FLOW_MACRO_LEFS)" \
	LAYOUT_IMAGE=$(ECO_WORK)/tl1_top_eco_full.png \
	LAYOUT_WIDTH=$$(( 2 * $(or $(IMAGE_WIDTH),800) )) \
	QT_QPA_PLATFORM=offscreen openroad -exit $(PROJECT_DIR)/scripts/layout_image.tcl
	magick $(ECO_WORK)/tl1_top_eco_full.png -resize 50% -colors 64 PNG8:$(ECO_WORK)/tl1_top_eco.png
