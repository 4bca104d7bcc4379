include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
include $(FLOW_DIR)/geometry.mk

export DESIGN_NAME = tl1_quadrant
export DESIGN_NICKNAME = tl1_quadrant
LEVEL_DIR = $(FLOW_DIR)/tl1_quadrant

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# FLOORPLAN
# 4,141 sites by 272 rows. The SRAM row's lower edge sits on row 116, where the macros'
# M4 pins also fall on M4 tracks, and its upper edge 0.12 um under the core's.
export DIE_AREA = 0 0 $(QUADRANT_WIDTH) $(QUADRANT_HEIGHT)
export CORE_AREA = 1.08 1.08 224.694 74.52
export SRAM_ROW_Y = 32.4
# A pair's SRAMs stand 16.362 um apart, so that the back edges of neighbouring pairs keep
# the 72 nm that M4 asks beside wide metal. At 16.416 um they stood 20 nm apart.
export SRAM_PAIR_GAP = 16.362
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl

# POWER
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_partition.tcl

# ROUTING
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# PLACEMENT
# Utilization is 53% with the SRAMs counted, but they fill a third of the core, so the
# standard cells stand at about 30% of what is left. The placer's target density
# leaves room near the banks' SRAM pins for the hold buffers.
export PLACE_DENSITY = 0.50

# Sign-off asks for a buffer at every port. The inputs that feed logic in the cycle they arrive,
# and the scan outputs, get one beside their pins after global placement, since
# DONT_BUFFER_PORTS leaves them bare.
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/port_buffers.tcl

# GLOBAL ROUTE
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_report.tcl

# FINISH
# The platform has no layout for the SRAM. Its cells stay empty in the GDS, and sign-off takes
# them as black boxes.
export GDS_ALLOW_EMPTY = fakeram_256x64
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_rc.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_timing.tcl
