export PLATFORM = asap7
export DESIGN_NAME = kelibia_det
export DESIGN_NICKNAME = kelibia_det

export SDC_FILE = constraints/func.sdc
export SCAN_PORTS_FREE = 1

# libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export MACRO_NAMES = fakeregfile_128x64 fakeregfile_64x64 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export MACRO_LIB_FILES = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LIBS = $(MACRO_LIB_FILES)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIB_FILES)
export GDS_ALLOW_EMPTY = fake.*

# floorplan
# outline, fixed at RTL freeze: the largest 1.6:1 die within the frozen area, the core on the site and row grid about
# 2 um inside it
export DIE_AREA = 0 0 228.8 143
export CORE_AREA = 2.052 2.16 226.692 140.94
export POST_FLOORPLAN_TCL = flow/floorplan.tcl
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = flow/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# synthesis leaves buffer trees for layout to rebuild, so they go before placement instead of a repair on no wires
export REMOVE_ABC_BUFFERS = 1

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scan_stitch.tcl
export PLACE_PINS_ARGS = -min_distance 4 -min_distance_in_tracks
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY_LB_ADDON = 0.2
export POST_GLOBAL_PLACE_TCL = flow/global_place.tcl
export POST_RESIZE_TCL = flow/vt_bound.tcl
export POST_DETAIL_PLACE_TCL = flow/place_report.tcl
export SKIP_REPORT_METRICS = 1

# clock tree
export FLOW_SDC = constraints/func.sdc
export PRE_CTS_TCL = flow/cts_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/cts.tcl

# global route
export POST_GLOBAL_ROUTE_TCL = flow/global_route.tcl

# repair margins at both corners, in ps
# a repair to zero setup slack left 10 ps at SS after routing (run 019), and routing takes 2 to 3 ps from hold
export SETUP_SLACK_MARGIN = 30
export HOLD_SLACK_MARGIN = 12

# final report
export PRE_FINAL_REPORT_TCL = flow/final_rc.tcl
export POST_FINAL_REPORT_TCL = flow/final_timing.tcl
