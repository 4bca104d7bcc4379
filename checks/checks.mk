# OWN CHECKS
# Checks of what sign-off does not measure. Each leaves its log in build/own_checks and
# fails on a fault or when it cannot run.
OWN_CHECKS_DIR := build/own_checks

.PHONY: own-checks check-reset-x check-scan check-slvt
own-checks: check-reset-x check-scan check-slvt

# RESET TO KNOWN OUTPUTS
# RESET_X_RTL names a copy of the rtl folder to check in its place, such as one under test.
RESET_X_DESIGN = $(if $(RESET_X_RTL),$(patsubst rtl/%,$(RESET_X_RTL)/%,$(call design_files,tl1_top)),$(call design_files,tl1_top))
RESET_X_FILES = $(RESET_X_DESIGN) $(wildcard model/sram/*.sv) checks/reset_harness.sv

# SCAN SHIFT
# The placed quadrant, written from its database by the rule of the placed netlists.
SCAN_NETLIST = build/tl1_quadrant/placed/tl1_quadrant.v
SCAN_CELL_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v) \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
SCAN_FILES = model/sram/fakeram_256x64.sv $(OWN_CHECKS_DIR)/scan/netlist_rvt.v checks/scan_harness.sv

# SLVT SHARE
# Every level that has been placed, at its placed DEF.
SLVT_LIMIT = 32
SLVT_LAYOUTS = $(foreach level,$(LEVELS),$(level)=$(call flow_results,$(level))/3_place.def)

check-slvt:
	python3 checks/slvt_share.py --limit $(SLVT_LIMIT) $(SLVT_LAYOUTS)

include tools/checks_tools.mk
