include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
include $(FLOW_DIR)/geometry.mk

export DESIGN_NAME = tl1_addr_tag
export DESIGN_NICKNAME = tl1_addr_tag
LEVEL_DIR = $(FLOW_DIR)/tl1_addr_tag

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x28.lef

# LIBRARIES
# Layout may swap cells to SLVT. Synthesis maps to RVT and LVT, and without SLVT the clock-gate
# enables of the tap address unit and its stage 1 products stayed 14 to 36 ps short after
# routing. With it, 23% of the cells are SLVT, under the 32% that the specification allows.
export ASAP7_USE_VT = RVT LVT SLVT

export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

# FLOORPLAN
# A column of 600 sites by 1,069 rows. The tag SRAMs stand in one stack against the east
# edge, between the request pins of quadrants 1 and 2. Its lower edge lies on a row where
# the SRAMs' M4 pins also fall on M4 tracks.
export DIE_AREA = 0 0 $(ADDR_TAG_WIDTH) $(ADDR_TAG_HEIGHT)
export CORE_AREA = 1.08 1.08 33.48 289.71
export SRAM_STACK_Y = 120.96
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl

# POWER
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_partition.tcl

# ROUTING
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# PLACEMENT
# Stage 3 fans out over the whole column. A denser placement keeps its cone tighter. At 0.70
# the worst placed path gained 23 ps over 0.60, with the same congestion.
export PLACE_DENSITY = 0.70

# CLOCK TREE
# The tap address unit's gates each clock eight registers spread along the column, so a gate
# drove a subtree of its own and was clocked about 120 ps before its registers, which left
# its late enable short of the clock. Copies of each gate next to its registers clock them
# from the leaves.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets $(CTS_GATE_COPIES)

# GLOBAL ROUTE
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_report.tcl

# FINISHING
# The kit's SRAM of this size has no layout, so the GDS merge takes it empty.
export GDS_ALLOW_EMPTY = fakeram7_64x28
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_rc.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_timing.tcl
