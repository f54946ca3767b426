# Flow settings shared by both levels

export PLATFORM = asap7
export SYNTH_HDL_FRONTEND = slang

# Corners
# Synthesis maps at the slow corner, and repair runs at slow and fast.
export CORNER = WC
export CORNERS = slow fast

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

# Routing and reports
export MIN_ROUTING_LAYER = M2
export SKIP_REPORT_METRICS = 1
