# aloft_fme routed ECO settings

# Routed ECO buffers (flow/eco_buffers.tcl), in ps at the flow's corners
# Clock slew is judged at the slow corner, where it reads about 5% above the
# typical corner that sign-off limits to 60 ps.
export ECO_CLOCK_SLEW_TARGET = 55
export ECO_SLEW_TARGET = 300
export ECO_HOLD_TARGET = 5
export ECO_SETUP_FLOOR = 10
export ECO_HOLD_STEP_FAST = 10
# An HB1xp67 at a register's D pin took 42.8 ps at SS (top-route-14)
export ECO_HOLD_STEP_SLOW = 45
export ECO_CLOCK_GROUP_SPAN = 40
export ECO_SLEW_SPAN = 110
export ECO_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export ECO_SLEW_BUFFER = BUFx6f_ASAP7_75t_L
export ECO_HOLD_BUFFER = HB1xp67_ASAP7_75t_R

# Final threshold swaps (flow/eco.tcl with ECO_FINAL=1), in ps
# No hold buffer follows them, so a cell with less hold slack than this is
# left as it is.
export ECO_SWAP_HOLD_FLOOR = 10
