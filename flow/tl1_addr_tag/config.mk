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
# Every 2.7 um the M5 straps and their M2 via stacks still took 13% of the M3 and M5 tracks
# beside and over the stack, where all vertical routes of the column pass, and global routing
# overflowed there by 4,767 tracks. Sign-off feeds each SRAM at its middle, so one wide pair
# there holds the SRAMs at 0.42%. The logic needs two pairs west of the stack, one of them
# next to the SRAM pins, and one strap of each net at the east core edge, without which the
# edge cells dropped 0.93%. The VSS strap there stays where the 2.7 um grid put it, because
# the released VSS pins end at its outer edge. Global routing still overflows by 1,550 tracks
# beside the two lowest SRAMs. That is the placement's demand, since the same placement with
# no M5 straps at all overflowed by 974.
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_partition.tcl
export M5_STRAPS = 0.12 0.072 10.608 5.316 2
export SRAM_M5_STRAPS = 0.312 0.072 5.376 1
export M5_SINGLE_STRAPS = VSS 0.12 32.7 VDD 0.12 32.34
export M6_STRAPS = 0.288 0.096 2.7 0.513

# ROUTING
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# PLACEMENT
# Sign-off asks for a buffer at every port. Those that feed logic in the cycle they arrive get
# one beside their pins after global placement, since DONT_BUFFER_PORTS leaves them bare.
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/port_buffers.tcl

# Stage 3 fans out over the whole column. At 0.70 the worst placed path gained 23 ps over 0.60,
# but the routed repair now works without the repair at global route, and on the new grid 0.60
# ended 10 ps better in setup after routing and with 1,162 tracks of global-route overflow
# against 1,690 at 0.70.
export PLACE_DENSITY = 0.60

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
