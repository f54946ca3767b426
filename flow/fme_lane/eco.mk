# fme_lane routed ECO settings

# Routed ECO buffers (flow/eco_buffers.tcl), in ps at the flow's corners, as
# at the top (flow/aloft_fme/eco.mk)
# The routed tile enable reached 300 ps of slew at its far loads, and their
# mux then took 155 ps, 5.6 ps too long for the valid's budget (lane-final-8).
export ECO_CLOCK_SLEW_TARGET = 55
export ECO_SLEW_TARGET = 300
export ECO_HOLD_TARGET = 5
export ECO_SETUP_FLOOR = 10
export ECO_HOLD_STEP_FAST = 10
export ECO_HOLD_STEP_SLOW = 45
export ECO_CLOCK_GROUP_SPAN = 40
export ECO_SLEW_SPAN = 110
export ECO_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export ECO_SLEW_BUFFER = BUFx6f_ASAP7_75t_L
export ECO_HOLD_BUFFER = HB1xp67_ASAP7_75t_R
