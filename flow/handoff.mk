# HAND-OFF VIEWS
# Each level of each revision gets its merged GDS, abstract, timing models at three corners, the
# final netlist with and without supply pins, the extracted parasitics of each corner and the
# constraints of each mode as sign-off read them, all taken from the sign-off run that passed
# the level. The partitions are the same in both revisions and are handed over once, under
# base. The manifest holds each file's digest, the commit and the sign-off verdict, and fails
# when the GDS is not the one that the run judged.
HANDOFF_DIR = build/handoff
HANDOFF_LEVELS = base/tl1_quadrant base/tl1_addr_tag base/tl1_top eco/tl1_top
HANDOFF_CORNERS = SS TT FF

handoff_revision = $(firstword $(subst /, ,$1))
handoff_level = $(lastword $(subst /, ,$1))
handoff_run = build/signoff/$(if $(filter eco,$(call handoff_revision,$1)),tl1_top_eco,$(call handoff_level,$1))
handoff_gds = $(if $(filter eco,$(call handoff_revision,$1)),build/tl1_top_eco/final/tl1_top.gds,build/$(call handoff_level,$1)/final/$(call handoff_level,$1).gds)
handoff_views = $(strip $(if $(filter eco,$(call handoff_revision,$1)),build/tl1_top_eco/views, \
	$(if $(filter tl1_top,$(call handoff_level,$1)),build/tl1_top/handoff_views,build/$(call handoff_level,$1)/views)))
handoff_note_eco = --note 'the partitions are those of base/tl1_quadrant and base/tl1_addr_tag' \
	--note 'quad in on the north edge; awaits the multiprocessor owner'"'"'s approval'

.PHONY: handoff $(addprefix handoff-,$(subst /,-,$(HANDOFF_LEVELS)))
handoff: $(addprefix handoff-,$(subst /,-,$(HANDOFF_LEVELS)))

define handoff_level_rule
handoff-$(subst /,-,$1): $(addprefix $(call handoff_views,$1)/$(call handoff_level,$1),.lef _slow.lib _typical.lib _fast.lib)
	rm -rf $(HANDOFF_DIR)/$1
	mkdir -p $(HANDOFF_DIR)/$1
	cp $(call handoff_gds,$1) $(HANDOFF_DIR)/$1/$(call handoff_level,$1).gds
	cp $(addprefix $(call handoff_views,$1)/$(call handoff_level,$1),.lef _slow.lib _typical.lib _fast.lib) $(HANDOFF_DIR)/$1/
	cp $(call handoff_run,$1)/layout/final.v $(HANDOFF_DIR)/$1/$(call handoff_level,$1).v
	cp $(call handoff_run,$1)/layout/final.pg.v $(HANDOFF_DIR)/$1/$(call handoff_level,$1).pg.v
	$(foreach corner,$(HANDOFF_CORNERS),cp $(call handoff_run,$1)/parasitics/$(corner).spef \
		$(HANDOFF_DIR)/$1/$(call handoff_level,$1)_$(corner).spef &&) true
	$(foreach mode,func shift,cp $(call handoff_run,$1)/timing/$(mode)/SS/effective.sdc \
		$(HANDOFF_DIR)/$1/$(call handoff_level,$1)_$(mode).sdc &&) true
	python3 scripts/handoff_manifest.py --revision $(call handoff_revision,$1) --level $(call handoff_level,$1) \
		--report $(call handoff_run,$1)/report.json --gds-source $(call handoff_gds,$1) \
		$(if $(filter eco,$(call handoff_revision,$1)),$(handoff_note_eco)) $(HANDOFF_DIR)/$1
endef
$(foreach item,$(HANDOFF_LEVELS),$(eval $(call handoff_level_rule,$(item))))

# TOP VIEWS
# The top's abstract and timing models are written one corner a session from constraints
# without the driving cell, on the routed database of each revision and the parasitics that its
# sign-off run extracted. The partitions' views keep their own script. The typical session is
# given the platform's typical libraries and the partitions' typical models, which the flow's
# settings do not list.
HANDOFF_PARTITION_TYPICAL = $(PROJECT_DIR)/build/tl1_quadrant/views/tl1_quadrant_typical.lib \
	$(PROJECT_DIR)/build/tl1_addr_tag/views/tl1_addr_tag_typical.lib

# top_views_rule: folder, results folder, make command, sign-off output
define top_views_rule
$1.inputs: STAGE_INPUTS = $2/6_final.odb $2/6_final.sdc $(FLOW_MK_DIR)/scripts/write_top_views.tcl \
	$(HANDOFF_PARTITION_TYPICAL) $(addprefix $4/parasitics/,SS.spef TT.spef FF.spef)
$1.inputs: $2/6_final.odb

$(addprefix $1/tl1_top,.lef _slow.lib _typical.lib _fast.lib) &: $1.inputs
	mkdir -p $1
	grep -v set_driving_cell $2/6_final.sdc > $2/6_final_views.sdc
	$3 run RUN_SCRIPT=$(FLOW_MK_DIR)/scripts/write_top_views.tcl CORNERS=slow \
		VIEWS_DIR=$1 VIEWS_SPEF=$4/parasitics/SS.spef VIEWS_LEF=1 RUN_LOG_NAME_STEM=views_slow
	$3 run RUN_SCRIPT=$(FLOW_MK_DIR)/scripts/write_top_views.tcl CORNERS=typical \
		TYPICAL_LIB_FILES='$$$$(TC_NLDM_LIB_FILES) $(HANDOFF_PARTITION_TYPICAL)' \
		VIEWS_DIR=$1 VIEWS_SPEF=$4/parasitics/TT.spef RUN_LOG_NAME_STEM=views_typical
	$3 run RUN_SCRIPT=$(FLOW_MK_DIR)/scripts/write_top_views.tcl CORNERS=fast \
		VIEWS_DIR=$1 VIEWS_SPEF=$4/parasitics/FF.spef RUN_LOG_NAME_STEM=views_fast

$(patsubst $(PROJECT_DIR)/%,%,$(addprefix $1/tl1_top,.lef _slow.lib _typical.lib _fast.lib)): %: $(PROJECT_DIR)/% ;
endef
$(eval $(call top_views_rule,$(PROJECT_DIR)/build/tl1_top/handoff_views,$(call flow_results,tl1_top),$(call flow_make,tl1_top),$(PROJECT_DIR)/$(call handoff_run,base/tl1_top)))
$(eval $(call top_views_rule,$(PROJECT_DIR)/build/tl1_top_eco/views,$(ECO_RESULTS),$(eco_make),$(PROJECT_DIR)/$(call handoff_run,eco/tl1_top)))
