include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
include $(FLOW_DIR)/geometry.mk

export DESIGN_NAME = tl1_top
export DESIGN_NICKNAME = tl1_top
LEVEL_DIR = $(FLOW_DIR)/tl1_top

# PARTITIONS
# Views of the routed partitions: abstracts, timing models written one corner a session, and
# their GDS for the merge.
QUADRANT_VIEWS ?= $(abspath $(FLOW_DIR)/../build/tl1_quadrant/views)
ADDR_TAG_VIEWS ?= $(abspath $(FLOW_DIR)/../build/tl1_addr_tag/views)
export ADDITIONAL_LEFS = $(QUADRANT_VIEWS)/tl1_quadrant.lef $(ADDR_TAG_VIEWS)/tl1_addr_tag.lef
export ADDITIONAL_LIBS =
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) \
  $(QUADRANT_VIEWS)/tl1_quadrant_slow.lib $(ADDR_TAG_VIEWS)/tl1_addr_tag_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) \
  $(QUADRANT_VIEWS)/tl1_quadrant_fast.lib $(ADDR_TAG_VIEWS)/tl1_addr_tag_fast.lib
export ADDITIONAL_GDS = $(QUADRANT_VIEWS)/tl1_quadrant.gds $(ADDR_TAG_VIEWS)/tl1_addr_tag.gds

# FLOORPLAN
# The address/tag column stands on both the track grid of the partitions and the site grid of
# the rows, 8.32 um west of the quadrants.
export TOP_ADDR_TAG_ORIGIN = 1.728 12.48

# 5,771 sites by 1,269 rows, which end under the halo above quadrant 3. The address/tag column stands on the west, the quadrants are
# stacked east of it with plain channels, and the east strip holds the final gather.
export DIE_AREA = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA = 1.08 1.08 312.714 343.71
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export SCAN_CHAINS = 10:clk 11:clk 12:clk 13:pclk

# POWER
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# ROUTING
# Signals reach M7, which crosses the quadrants. M8 and M9 carry the supply mesh.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# Fences hold the fill and line request registers beside their pins during global placement,
# and a setup repair follows the repair of slew.
export PLACE_DENSITY = 0.55
export PRE_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/place.tcl
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/place_stitch.tcl
export POST_RESIZE_TCL = $(LEVEL_DIR)/place_repair.tcl

# CLOCK TREE
# The top has no SRAM. Its own step after the tree clocks the quad-in and fill registers ahead
# of the mean, puts the scan chains in order by clock leaf, and repairs timing.
export POST_CTS_TCL = $(LEVEL_DIR)/cts.tcl
export PORT_CLOCK_LEAD = 30

# Sign-off asks for a buffer at every port. Every input gets one beside its pin after global
# placement. The hold repair left rst_n and presetn on a register, and four scan inputs run
# straight into the partitions.
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/port_buffers.tcl
export PORT_BUFFER_ANY_LOAD = 1

# GLOBAL ROUTE
# The shared settings skip the repair at global route. At the top it also buffered 21,000 nets
# that run into or over the partitions for sharper edges, and global routing then overflowed.

# DETAILED ROUTE
export POST_DETAIL_ROUTE_TCL = $(TOP_ROUTE_REPAIR_TCL)

# FINISHING
# The partitions' GDS come in through their views. M8 and M9 get their resistance for the
# final report's drop analysis.
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_rc.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_timing.tcl
