# fme_lane flow settings

include flow/common.mk

export DESIGN_NAME = fme_lane
export DESIGN_NICKNAME = fme_lane

# Sources
export RTL_DIR ?= rtl
export VERILOG_FILES = $(RTL_DIR)/fme_lane.sv $(wildcard $(RTL_DIR)/lane_*.sv) \
                       $(RTL_DIR)/fme_sram_64x256.sv $(RTL_DIR)/fme_sram_128x64.sv \
                       $(RTL_DIR)/fme_clock_gate.sv
export SDC_FILE = constraints/fme_lane_func.sdc

# SRAM macros
SRAMS = fakeram7_64x256 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)

# Corners
# The SRAMs have a typical view only, so the same file serves every corner.
# The typical corner serves only the lane's views for the top.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
export CORE_UTILIZATION = 54
export CORE_ASPECT_RATIO = 0.625
export CORE_MARGIN = 1.0
# The pins are fixed with the outline, since the top's channels are planned
# around them; the flow then leaves them where they are.
export FOOTPRINT_TCL = flow/fme_lane/pins.tcl
export MACRO_PLACEMENT_TCL = flow/fme_lane/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = flow/scan_flops.tcl
export PDN_TCL = flow/fme_lane/pdn.tcl

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = flow/scan_chains.tcl
export SCAN_CHAINS = 8
export POST_DETAIL_PLACE_TCL = flow/supplies.tcl
# Placement parasitics read the window banks' read data nets short: routed,
# their slew reached 0.386 ns against the limit of 0.32 (run lane-final-1).
# Global routing reads them short too: a tile decoder net of 70 loads stood
# at 249 ps there and at 332 ps extracted (lane-final-7), so repair aims 30%
# under each limit.
export SLEW_MARGIN = 30
# The BIST write data of each window bank reached 145 to 163 gates from one
# buffer, and one such net routed to 0.478 ns (lane-final-6). Repair from the
# clock tree stage on splits every net of more than 100 loads.
export REPAIR_MAX_FANOUT = 100
# The scan enable's port kept eight SE pins on its own net, with no buffer
# between pin and logic, and their hold in shift read -53.9 ps (lane-final-6).
export SCAN_EN_PORT_BUFFER = BUFx12f_ASAP7_75t_R

# Hold margin
# Hold inside a lane reads worse in the flat timing of the whole block than in
# the lane alone (u_lane7: -0.5 ps against +1.2 ps, top-route-20), and the
# routed lane kept only 1.2 ps of the 8 ps that repair left (lane-final-7).
export HOLD_SLACK_MARGIN = 15

# Routing
export MAX_ROUTING_LAYER = M6

# Routed ECO: no swap through a cell with less hold slack than this, in ps
export ECO_SWAP_HOLD_FLOOR = 10
