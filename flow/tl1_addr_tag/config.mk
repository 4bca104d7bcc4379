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
# A column of 606 sites by 1,069 rows. The tag SRAMs stand in one stack against the east
# edge, between the request pins of quadrants 1 and 2. Its lower edge lies on a row where
# the SRAMs' M4 pins also fall on M4 tracks.
export DIE_AREA = 0 0 $(ADDR_TAG_WIDTH) $(ADDR_TAG_HEIGHT)
export CORE_AREA = 1.08 1.08 33.804 289.71
export SRAM_STACK_Y = 120.96
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl

# POWER
# Sign-off adds each tag SRAM's 0.8 mW to its Liberty power, 3.6 mW in all, and the drop at the
# SRAM stack lies almost wholly in the M5 straps between the SRAMs' M4 bars and the M6 pins. It
# was 1.66% with M5 and M6 straps every 5.4 um and 0.87% with M5 straps every 2.7 um, against
# 0.8%. Wider M5 straps (0.216 um) overflowed global routing on M3 and M5, so the M6 straps,
# where routing uses a fifth of the tracks, are doubled instead to shorten the M5 spans.
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_partition.tcl
export M5_STRAPS = 0.12 0.072 2.7 0.3
export M6_STRAPS = 0.288 0.096 2.7 0.513

# ROUTING
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# PLACEMENT
# Sign-off asks for a buffer at every port. Those that feed logic in the cycle they arrive get
# one beside their pins after global placement, since DONT_BUFFER_PORTS leaves them bare.
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/port_buffers.tcl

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

# DETAILED ROUTE
# Sign-off found three fill_slot inputs 3.9 ps short, which the flow saw 9 ps clear. Their
# budgets still counted from the register that stood at the mean clock arrival when the tree
# was built, so the last repair reads the constraints again. That moved the flow's figure by
# 2.5 ps only, so the last repair also keeps 15 ps of setup margin.
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_refresh.tcl
export ROUTE_SETUP_MARGIN = 15

# FINISHING
# The kit's SRAM of this size has no layout, so the GDS merge takes it empty.
export GDS_ALLOW_EMPTY = fakeram7_64x28
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_rc.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_timing.tcl
