# Top global routing settings

# Give the channels more of their tracks
# The top routes every bus between lanes through channels of 12 µm and
# strips of 20 to 30 µm, where the stock reduction of 0.25 left 151 global
# cells over capacity after 30 rounds. With 0.15 the overflow cleared after
# 21 rounds (top-route-1).
set_global_routing_layer_adjustment M2-M7 0.15

# Limit the repair after global routing
# The top's setup misses at this point come from its clock tree (top-cts-2),
# and repairing every one of its 2,562 endpoints on global-routing
# parasitics ran for over 15 minutes without moving the worst slack. Only
# the worst 5% are repaired here.
set ::env(TNS_END_PERCENT) 5

# Repair setup only after global routing
# Hold at the top waits for a clock tree that balances it against the lanes
# (top-cts-2). With this tree the relays miss hold by up to 210 ps, and
# repairing them on global-routing parasitics ran for 20 minutes with
# buffers alone.
rename repair_timing_helper repair_timing_setup_and_hold
proc repair_timing_helper {args} {
  repair_timing_setup_and_hold -setup {*}$args
}
