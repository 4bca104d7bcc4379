FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_SCRIPTS := $(FLOW_DIR)/scripts

export PLATFORM = asap7

# LIBRARIES
# The first Vt gives taps, ties and fillers. The list follows the synthesis libraries.
export ASAP7_USE_VT ?= RVT LVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The netlist comes from our own synthesis, so the flow's Yosys step never runs.
export SYNTH_HIERARCHICAL = 0

# PARASITICS
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/set_rc.tcl

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/check_constraints.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
# Keep-out around every macro, for its pins' access and its supply grid.
export MACRO_KEEPOUT = 1.08
export MACRO_PLACE_HALO = $(MACRO_KEEPOUT) $(MACRO_KEEPOUT)
export MACRO_ROWS_HALO_X = $(MACRO_KEEPOUT)
export MACRO_ROWS_HALO_Y = $(MACRO_KEEPOUT)
export TIE_SEPARATION = 5

# Keep the netlist's buffers at the floorplan. They come from a synthesis that saw the
# same clock, and removing them only makes the placer guess longer wires.
export REMOVE_ABC_BUFFERS = 0

# PLACEMENT
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/place_settings.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS ?= 0:clk 1:clk
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_checks.tcl

# Partition ports face registers on both sides, so a port buffer only adds delay.
export DONT_BUFFER_PORTS = 1

# CLOCK TREE
# Hold into the SRAMs needs about 50 ps at every corner, and a block loses 4 to 6 ps more in
# flat timing than alone.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_sram_clock.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl
export SKIP_REPORT_METRICS = 1

# GLOBAL ROUTE
# No repair at global route. The stock repair there keeps hold in hand at ends that already meet
# its margin, on parasitics that the detailed routes replace. In release 1.1 it put 879 hold
# buffers into the quadrant for 345 ends, the worst 4.8 ps under the margin. Timing is repaired
# once more after detailed routing, on extracted parasitics.
export SKIP_INCREMENTAL_REPAIR = 1

# DETAILED ROUTE
# A last repair on extracted parasitics, then the changed nets are routed again.
export POST_DETAIL_ROUTE_TCL = $(ROUTE_REPAIR_TCL)
