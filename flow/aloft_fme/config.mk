# aloft_fme flow settings

include flow/common.mk

export DESIGN_NAME = aloft_fme
export DESIGN_NICKNAME = aloft_fme

# Sources
# The lanes come in as hard macros, and the SRAM wrappers belong to them.
export RTL_DIR ?= rtl
export VERILOG_FILES = $(RTL_DIR)/aloft_fme.sv \
                       $(filter-out $(RTL_DIR)/fme_lane.sv $(RTL_DIR)/fme_sram_%.sv,$(wildcard $(RTL_DIR)/fme_*.sv))
export SDC_FILE = constraints/aloft_fme_func.sdc

# Lane views
LANE_VIEWS = build/flow_fme_lane/results/asap7/fme_lane/views
export ADDITIONAL_LEFS = $(LANE_VIEWS)/fme_lane.lef
export ADDITIONAL_LIBS = $(LANE_VIEWS)/fme_lane_slow.lib
export ADDITIONAL_GDS = build/flow_fme_lane/results/asap7/fme_lane/base/6_final.gds

# Corners
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_VIEWS)/fme_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_VIEWS)/fme_lane_fast.lib

# Floorplan
# The outline follows from the lane abstract, so outline.tcl sets the die and
# core areas before the floorplan is made.
export PRE_FLOORPLAN_TCL = flow/aloft_fme/outline.tcl
export FOOTPRINT_TCL = flow/aloft_fme/pins.tcl
export MACRO_PLACEMENT_TCL = flow/aloft_fme/macros.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export POST_FLOORPLAN_TCL = flow/scan_flops.tcl
# The strips are found from the placed lanes, so the regions follow macro
# placement.
export POST_MACRO_PLACE_TCL = flow/aloft_fme/regions.tcl
export PDN_TCL = flow/aloft_fme/pdn.tcl

# Placement
# The strip regions hold the units through global placement only, because
# the legalizer would keep every new buffer out of them. The chains are
# stitched at the same point.
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = flow/aloft_fme/global_place_done.tcl
export SCAN_CHAINS = 33
export SCAN_FABRIC_CLOCK = fabric_clk
export SCAN_FIRST_STAGES = *capture* *stage?0?*
export POST_DETAIL_PLACE_TCL = flow/supplies.tcl

# Clock tree
# The top builds the core clock's trunk itself before the tree builder runs,
# and holds the lane clock pins off the builder's net: each lane gets a tap
# of its own once the register tree stands, delayed so that the lane's
# registers meet the top's (clock_taps.tcl).
# Setup repair sees the functional mode only, and the chains are reordered by
# clock leaf once the tree stands. The strips' registers hang on branches
# whose arrivals differ by up to 100 ps, so hold repair may use the kit's
# smallest hold buffer and more than the default share of new buffers. The
# larger ones take about 200 ps each at SS, and two of them on the shared
# stem of w_src_valid cost its registers 188 ps of setup after the tree
# stage (top-route-10).
export PRE_CTS_TCL = flow/aloft_fme/cts_prepare.tcl
export POST_TREE_TCL = flow/aloft_fme/clock_taps.tcl
export SCAN_SETUP_REPAIR = 0
export SCAN_REORDER = 1
export HOLD_BUFFER_CELLS = HB1xp67*
export HOLD_MAX_BUFFER_PERCENT = 60
# Hold is repaired on estimated parasitics. Routed and extracted, lane 7's
# result pins into their relay lost 23.6 ps of hold at FF against global
# routing (top-route-10). Repair therefore takes the lanes' own arcs 15%
# early instead of 5%, about 24 ps on the 233 ps from a lane's clock pin to
# its result pins at FF. A margin of 25 ps on every path instead put 10,929
# hold buffers on the top, mostly on scan inputs.
export HOLD_MACRO_CELLS = */fme_lane
export HOLD_MACRO_EARLY_DERATE = 0.85

# Routing
# Repair aims 20% under each slew limit. Routed, 424 pins exceeded 320 ps,
# most on nets that global routing sent round a lane (top-route-10).
export MAX_ROUTING_LAYER = M7
export SLEW_MARGIN = 20
export PRE_GLOBAL_ROUTE_TCL = flow/aloft_fme/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = flow/aloft_fme/global_route_done.tcl

# Reports
export PRE_FINAL_REPORT_TCL = flow/aloft_fme/final_layer_rc.tcl

# Routed ECO
# Its settings are kept apart, so that a change to them reruns the ECO alone.
include flow/aloft_fme/eco.mk
