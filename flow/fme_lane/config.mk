# fme_lane flow settings

export DESIGN_NAME = fme_lane
export DESIGN_NICKNAME = fme_lane
export PLATFORM = asap7

# Sources
export RTL_DIR ?= rtl
export VERILOG_FILES = $(RTL_DIR)/fme_lane.sv $(wildcard $(RTL_DIR)/lane_*.sv) \
                       $(RTL_DIR)/fme_sram_64x256.sv $(RTL_DIR)/fme_sram_128x64.sv \
                       $(RTL_DIR)/fme_clock_gate.sv
export SDC_FILE = constraints/fme_lane_func.sdc
export SYNTH_HDL_FRONTEND = slang

# SRAM macros
SRAMS = fakeram7_64x256 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)

# Corners
# The SRAMs have a typical view only, so the same file serves every corner.
# The typical corner serves only the lane's views for the top.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# The SDC gives its period through a variable, which the flow's own parser
# cannot read, so ABC gets the period here.
export ABC_CLOCK_PERIOD_IN_PS = 925.9
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The stock adder map and the generic ABC pass inside synth both cost speed
# at this size.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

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

# Clock tree
# Port budgets follow the tree, so timing is repaired only after the
# constraints have been read again against it.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = flow/cts_prepare.tcl
export POST_CTS_TCL = flow/cts_finish.tcl
export REPAIR_SDC = $(SDC_FILE)
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 8

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Reports
export SKIP_REPORT_METRICS = 1
